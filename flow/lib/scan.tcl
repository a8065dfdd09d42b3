# Scan insertion by database edits

# Swap every DFFHQN flop for its SDFH twin, with SE on the enable port. SI
# stays open until the chains are stitched after the first placement.
proc scan_swap_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [port_net $enable_port]
  set swapped 0
  set refused {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $name -> drive flavour]} {
      if {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
        lappend refused "[$inst getName] ($name)"
      }
      continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
      lappend refused "[$inst getName] ($name)"
      continue
    }

    # Note the pins' nets and the place, then rebuild under the same name
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $inst_name]
    if {$group ne "NULL"} {
      $group addInst $scan
    }
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $scan setOrient $orient
      $scan setLocation $x $y
      $scan setPlacementStatus $status
    }
    incr swapped
  }
  if {[llength $refused]} {
    puts "scan: flops without a scan twin: [lrange $refused 0 9]"
    error "scan: [llength $refused] flops cannot be swapped"
  }
  puts "scan: swapped $swapped flops to their scan twins"
  return $swapped
}

# Return the net of a port, made on first use
proc port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# Return the center of an instance in microns
proc inst_center {inst} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

# Follow a clock pin back through buffers and clock gates to its port
proc clock_source_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next "NULL"
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# Order cells along columns, up one and down the next
proc serpentine_order {insts columns} {
  set placed {}
  foreach inst $insts {
    lassign [inst_center $inst] x y
    lappend placed [list $inst $x $y]
  }
  set placed [lsort -real -index 1 $placed]
  set count [llength $placed]
  set ordered {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last [expr {($column + 1) * $count / $columns - 1}]
    set slice [lsort -real -index 2 [lrange $placed $first $last]]
    if {$column % 2} {
      set slice [lreverse $slice]
    }
    foreach entry $slice {
      lappend ordered [lindex $entry 0]
    }
  }
  return $ordered
}

# Put each synchronizer's second stage right behind its first stage, so that
# the first stage's output reaches no scan input but its own second stage's
proc pair_synchronizer_stages {flops first_pattern} {
  set block [ord::get_db_block]
  set seconds [dict create]
  foreach inst $flops {
    set name [$inst getName]
    if {[string match $first_pattern $name]} {
      set partner [$block findInst [string map {stage1 stage2} $name]]
      if {$partner eq "NULL" || [lsearch -exact $flops $partner] < 0} {
        error "scan: no second stage beside $name"
      }
      dict set seconds $name $partner
    }
  }
  set partners [dict values $seconds]
  set ordered {}
  foreach inst $flops {
    if {[lsearch -exact $partners $inst] >= 0} {
      continue
    }
    lappend ordered $inst
    if {[dict exists $seconds [$inst getName]]} {
      lappend ordered [dict get $seconds [$inst getName]]
    }
  }
  puts "scan: [dict size $seconds] synchronizers stitched first stage to second"
  return $ordered
}

# Stitch the scan flops into chains by location. Each entry of the plan gives
# a clock port and the chain numbers of its domain, which share the domain's
# flops evenly from west to east.
proc scan_stitch_chains {plan in_port out_port sync_first_pattern} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set width [expr {[[$block getCoreArea] dx] / double($units)}]

  # Sort the scan flops by clock domain
  set domains {}
  set strays {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set port [clock_source_port [$inst findITerm CLK]]
    if {![dict exists $plan $port]} {
      lappend strays "[$inst getName] ($port)"
      continue
    }
    dict lappend domains $port $inst
  }
  if {[llength $strays]} {
    puts "scan: flops outside the planned domains: [lrange $strays 0 9]"
    error "scan: [llength $strays] flops have no chain"
  }

  # Order each domain and cut it into its chains, never between the two
  # stages of a synchronizer
  set lengths {}
  dict for {port chains} $plan {
    if {![dict exists $domains $port]} {
      error "scan: no flops on $port"
    }
    set flops [dict get $domains $port]
    set columns [expr {max(2, 2 * round($width / 8.0))}]
    set ordered [pair_synchronizer_stages [serpentine_order $flops $columns] $sync_first_pattern]
    set count [llength $ordered]
    set chain_count [llength $chains]
    set starts {}
    for {set index 0} {$index <= $chain_count} {incr index} {
      set start [expr {$index * $count / $chain_count}]
      while {$start > 0 && $start < $count && [string match $sync_first_pattern [[lindex $ordered [expr {$start - 1}]] getName]]} {
        incr start
      }
      lappend starts $start
    }
    for {set index 0} {$index < $chain_count} {incr index} {
      set chain [lindex $chains $index]
      set first [lindex $starts $index]
      set last [expr {[lindex $starts [expr {$index + 1}]] - 1}]
      set members [lrange $ordered $first $last]

      # Move a synchronizer's first stage off the end of the chain
      set tail [expr {[llength $members] - 1}]
      while {$tail >= 0 && [string match $sync_first_pattern [[lindex $members $tail] getName]]} {
        incr tail -1
      }
      if {$tail < 0} {
        error "scan: chain $chain holds only synchronizer first stages"
      }
      set members [concat [lreplace $members $tail $tail] [list [lindex $members $tail]]]

      scan_connect_chain $members "${in_port}\[$chain\]" "${out_port}\[$chain\]" \
        scan_chain_${chain}_out
      dict set lengths $chain [llength $members]
      puts "scan: chain $chain on $port, [llength $members] flops, ends at [[lindex $members end] getName]"
    }
  }
  return $lengths
}

# Join the flops of one chain from its input port to its output port
proc scan_connect_chain {members in_port out_port buffer_name} {
  set block [ord::get_db_block]
  set previous [port_net $in_port]
  foreach inst $members {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $previous
    }
  }

  # Stop if the output port also feeds logic, which the new chain end would
  # then drive
  set out_net [port_net $out_port]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      error "scan: $out_port also drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }

  # Free the output port from its placeholder driver
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[$driver isDoNotTouch]} {
      error "scan: [$driver getName] drives $out_port but is marked don't-touch"
    }
    $iterm disconnect
    set loads 0
    foreach other [$driver getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $driver
    }
  }

  # Drive the output port through a buffer beside the last flop
  set last [lindex $members end]
  regexp {_ASAP7_75t_(R|L|SL)$} [[$last getMaster] getName] -> flavour
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$flavour]
  set buffer [odb::dbInst_create $block $master $buffer_name]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set box [$last getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# Split loads across the longer side into as few parts as the fanout allows
proc split_by_location {loads fanout} {
  set count [llength $loads]
  set parts [expr {($count + $fanout - 1) / $fanout}]
  if {$parts <= 1} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach entry $loads {
    lappend xs [lindex $entry 1]
    lappend ys [lindex $entry 2]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set index [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted [lsort -real -index $index $loads]
  set cut [expr {round(double($count) * ($parts / 2) / $parts)}]
  concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $fanout] \
    [split_by_location [lrange $sorted $cut end] $fanout]
}

# Build a buffer tree on a static input by location, in place of any buffers
# that placement put there. The tree is kept from repair, because the enable
# is held by case analysis and never timed there.
proc scan_enable_tree {port fanout buffer_master} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_master]
  set root [port_net $port]
  $root setDoNotTouch 0

  # Collect the sinks behind the buffers already on the net
  set loads {}
  set nets [list $root]
  set old_buffers {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend old_buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend loads [list $iterm {*}[inst_center $inst]]
      }
    }
  }
  foreach inst $old_buffers {
    set net [[$inst findITerm Y] getNet]
    foreach entry $loads {
      set iterm [lindex $entry 0]
      if {[$iterm getNet] eq $net} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  foreach entry $loads {
    set iterm [lindex $entry 0]
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect $root
    }
  }

  set sinks [llength $loads]
  set buffers {}
  set tree_nets [list $root]
  set level 0
  while {[llength $loads] > $fanout} {
    incr level
    set next {}
    set index 0
    foreach group [split_by_location $loads $fanout] {
      set name "${port}_tree_${level}_$index"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "${name}_net"]
      [$buffer findITerm Y] connect $net
      lappend tree_nets $net
      set x 0.0
      set y 0.0
      foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $net
        set x [expr {$x + [lindex $entry 1]}]
        set y [expr {$y + [lindex $entry 2]}]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      $buffer setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
      $buffer setPlacementStatus PLACED
      lappend buffers $name
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
    }
    set loads $next
  }
  foreach entry $loads {
    set iterm [lindex $entry 0]
    if {[$iterm getNet] ne $root} {
      $iterm connect $root
    }
  }
  foreach name $buffers {
    [$block findInst $name] setDoNotTouch 1
  }
  foreach net $tree_nets {
    $net setDoNotTouch 1
  }
  puts "scan: $port drives $sinks pins through [llength $buffers] buffers in $level levels, [llength $old_buffers] old buffers removed"
  return [llength $buffers]
}

# Return the scan inputs and the scan output ports that a net reaches,
# through any buffers that repair put on it
proc scan_next {net out_port} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match "${out_port}\\\[*" [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Trace every chain from its input port to its output port and fail on a
# break, a fork or a length other than the stitched one
proc scan_check_chains {lengths in_port out_port} {
  set block [ord::get_db_block]
  dict for {chain length} $lengths {
    set net [port_net "${in_port}\[$chain\]"]
    set count 0
    while 1 {
      set next [scan_next $net $out_port]
      if {[llength $next] != 1} {
        error "scan: chain $chain breaks or forks after $count flops"
      }
      set next [lindex $next 0]
      if {[string match *BTerm* $next]} {
        if {[$next getName] ne "${out_port}\[$chain\]"} {
          error "scan: chain $chain ends at [$next getName]"
        }
        break
      }
      incr count
      if {$count > $length} {
        error "scan: chain $chain runs past its $length flops"
      }
      set net [[$next findITerm QN] getNet]
    }
    if {$count != $length} {
      error "scan: chain $chain holds $count flops, not $length"
    }
    puts "scan: chain $chain traced from port to port, $count flops"
  }
}

# Return the flops of one chain in order from its input port, and add the
# names of the buffers on its hops to the named list
proc scan_chain_flops {chain in_port out_port buffers_name} {
  upvar 1 $buffers_name buffers
  set net [port_net "${in_port}\[$chain\]"]
  set flops {}
  while 1 {
    set buffers [concat $buffers [scan_hop_buffers $net]]
    set next [scan_next $net $out_port]
    if {[llength $next] != 1} {
      error "scan: chain $chain breaks or forks after [llength $flops] flops"
    }
    set next [lindex $next 0]
    if {[string match *BTerm* $next]} {
      break
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

# Return the names of the buffers and inverters that a net feeds, as far as
# scan_next follows them
proc scan_hop_buffers {net} {
  set names {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend names [$inst getName]
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $names
}

# Return the name of the cell that drives a flop's clock pin
proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

# Count the hops of a chain between flops on different clock leaves
proc leaf_changes {flops} {
  set changes 0
  set previous ""
  foreach inst $flops {
    set leaf [clock_leaf $inst]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

# Stitch each chain again after the clock tree, so that neighbors share a
# clock leaf. The leaves' groups follow the chain's route by their mean
# position on it, and keep their flops in the chain's order. Length, ports
# and the synchronizer pairs stay as stitched at placement.
proc scan_restitch_by_leaf {chains in_port out_port sync_first_pattern corner} {
  set block [ord::get_db_block]
  set lengths {}
  set old_buffers {}
  set worst_skew 0.0
  set worst_hop ""
  foreach chain $chains {
    set flops [scan_chain_flops $chain $in_port $out_port old_buffers]
    set before [leaf_changes $flops]

    # Group the flops by leaf and order the groups by mean position
    set groups [dict create]
    set sums [dict create]
    set position 0
    foreach inst $flops {
      set leaf [clock_leaf $inst]
      dict lappend groups $leaf $inst
      dict incr sums $leaf $position
      incr position
    }
    set order {}
    dict for {leaf members} $groups {
      lappend order [list $leaf [expr {double([dict get $sums $leaf]) / [llength $members]}]]
    }
    # Keep the chain's ends: the group of the old first flop goes first and
    # the group of the old last flop goes last, so that the paths from the
    # scan input and to the scan output keep the flops that placement put next
    # to their ports. With the groups by mean position alone, a lane chain
    # began 27 um from its input on the lane's latest leaf, and the hold
    # buffers that this input then needed failed flat timing at the top.
    set first_leaf [clock_leaf [lindex $flops 0]]
    set last_leaf [clock_leaf [lindex $flops end]]
    set leaves {}
    foreach entry [lsort -real -index 1 $order] {
      lappend leaves [lindex $entry 0]
    }
    set middle [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $leaves $first_leaf] $last_leaf]
    set ordered [dict get $groups $first_leaf]
    set tail {}
    if {$last_leaf ne $first_leaf} {
      set tail [dict get $groups $last_leaf]
    } elseif {[llength $middle] > 0} {
      # Both ends share a leaf: its first half opens the chain and its second
      # half closes it
      set half [expr {[llength $ordered] / 2}]
      set tail [lrange $ordered $half end]
      set ordered [lrange $ordered 0 [expr {$half - 1}]]
    }
    foreach leaf $middle {
      lappend ordered {*}[dict get $groups $leaf]
    }
    lappend ordered {*}$tail
    set ordered [pair_synchronizer_stages $ordered $sync_first_pattern]
    if {[llength $ordered] != [llength $flops]} {
      error "scan: chain $chain holds [llength $ordered] flops after regrouping, not [llength $flops]"
    }
    if {[string match $sync_first_pattern [[lindex $ordered end] getName]]} {
      error "scan: chain $chain ends on [[lindex $ordered end] getName] after regrouping"
    }

    # Measure the hops between leaves, capture minus launch arrival
    set previous ""
    foreach inst $ordered {
      if {$previous ne "" && [clock_leaf $inst] ne [clock_leaf $previous]} {
        set clock [clock_source_port [$inst findITerm CLK]]
        set launch [clock_pin_arrival [get_pins [$previous getName]/CLK] $clock $corner]
        set capture [clock_pin_arrival [get_pins [$inst getName]/CLK] $clock $corner]
        if {$capture - $launch > $worst_skew} {
          set worst_skew [expr {$capture - $launch}]
          set worst_hop "[$previous getName] to [$inst getName]"
        }
      }
      set previous $inst
    }

    # Rename the old output buffer, since the new end gets its own. Repair
    # may have hung functional loads on it, so it goes only with the buffers
    # that are left without loads.
    set old [$block findInst scan_chain_${chain}_out]
    if {$old ne "NULL"} {
      $old rename scan_chain_${chain}_out_old
      lappend old_buffers scan_chain_${chain}_out_old
    }
    scan_connect_chain $ordered "${in_port}\[$chain\]" "${out_port}\[$chain\]" \
      scan_chain_${chain}_out
    dict set lengths $chain [llength $ordered]
    puts "scan: chain $chain regrouped by clock leaf, [llength $ordered] flops,\
      [dict size $groups] leaves, leaf changes $before before and [leaf_changes $ordered] after"
  }
  puts [format "scan: worst hop between leaves at %s, capture %.1f ps after launch, %s" \
    $corner $worst_skew [expr {$worst_hop eq "" ? "none" : $worst_hop}]]

  # Remove the buffers that the old hops leave without loads
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach name [lsort -unique $old_buffers] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      set loads 0
      if {$net ne "NULL"} {
        set loads [expr {[llength [$net getBTerms]] + [llength [$net getITerms]] - 1}]
      }
      if {$loads == 0} {
        if {[$inst isDoNotTouch]} {
          error "scan: $name is left without loads but marked don't-touch"
        }
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        incr removed
        set found 1
      }
    }
  }
  puts "scan: removed $removed buffers left without loads"
  return $lengths
}

# List the hold buffers between a scan input port and the first flop of its
# chain, from the port side. The path may hold only single-load buffers up to
# the flop's SI pin; those named hold* are listed, the port's own input
# buffer is passed over.
proc scan_input_hold_chain {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  set net [$bterm getNet]
  set chain {}
  set start 1
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > [expr {$start ? 1 : 0}]} {
      return [list $chain ""]
    }
    set iterm [lindex $loads 0]
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      return [list $chain "$name/SI"]
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [list $chain ""]
    }
    if {[string match hold* $name]} {
      lappend chain $name
    }
    set start 0
    set net [[$inst findITerm Y] getNet]
  }
}

# Take hold buffers off the end of a scan input's chain while the first
# flop's hold slack, over every corner loaded, stays at or above the margin
# without them. Each buffer's own delay is read on the worst hold path. With
# count set, only count the first buffer of each chain that could go.
proc trim_scan_input_hold {ports margin {count 0}} {
  set trimmed 0
  foreach port $ports {
    lassign [scan_input_hold_chain $port] chain pin
    if {$pin eq ""} {
      puts "scan: $port does not run through buffers to a scan input, left as it is"
      continue
    }
    while {[llength $chain] > 0} {
      set last [lindex $chain end]
      set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay min -group_path_count 1] 0]
      set slack [get_property $path slack]
      set before ""
      set after ""
      foreach point [get_property $path points] {
        set name [get_full_name [get_property $point pin]]
        if {$name eq "$last/A"} {
          set before [get_property $point arrival]
        } elseif {$name eq "$last/Y"} {
          set after [get_property $point arrival]
        }
      }
      if {$before eq "" || $after eq ""} {
        break
      }
      set delay [expr {$after - $before}]
      if {$slack - $delay < $margin} {
        break
      }
      if {$count} {
        incr trimmed
        break
      }
      remove_buffers [get_cells $last]
      puts [format "scan: %s: removed %s, hold at %s %.1f ps, %.1f ps without it" \
        $port $last $pin $slack [expr {$slack - $delay}]]
      set chain [lrange $chain 0 end-1]
      incr trimmed
    }
  }
  return $trimmed
}
