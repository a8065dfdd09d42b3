# Top clock reports

# Return the mean of the early and late rising arrivals at a pin, at the
# slow corner where several are loaded
proc pin_arrival {pin} {
  if {[llength [sta::scenes]] > 1} {
    sta::redirect_string_begin
    report_arrival -scene SS -digits 3 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\(\S+ \^\) r (\S+):(\S+)} $text -> early late]} {
      error "clocks: no rising arrival at [get_full_name $pin]"
    }
  } else {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
  }
  expr {($early + $late) / 2.0}
}

# Write each clock's insertion and skew at the registers and banks, and the
# arrival at each lane pin. Clock gates are no sinks, and the lanes count
# apart, since their own trees start at their pins.
proc report_top_clocks {stage file} {
  set channel [open $file w]
  set result {}
  foreach clock [get_clocks *] {
    set name [get_full_name $clock]
    set arrivals {}
    foreach pin [all_registers -clock_pins -rise_clock $clock] {
      set ref_name [get_property [get_property $pin instance] ref_name]
      if {[string match ICG* $ref_name] || $ref_name eq "stb_lane"} {
        continue
      }
      lappend arrivals [list [pin_arrival $pin] [get_full_name $pin]]
    }
    if {![llength $arrivals]} {
      continue
    }
    set sorted [lsort -real -index 0 $arrivals]
    set sum 0.0
    foreach entry $sorted {
      set sum [expr {$sum + [lindex $entry 0]}]
    }
    set first [lindex $sorted 0]
    set last [lindex $sorted end]
    set skew [expr {[lindex $last 0] - [lindex $first 0]}]
    set line [format "%s: %s %d sinks, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
      $stage $name [llength $sorted] [lindex $first 0] [lindex $last 0] \
      [expr {$sum / [llength $sorted]}] $skew]
    puts "clocks: $line"
    puts $channel $line
    puts $channel "  earliest [lindex $first 1], latest [lindex $last 1]"
    dict set result $name skew $skew
  }

  # List the lane pins of every clock
  foreach lane {0 1 2 3} {
    foreach pin_name {core_clk tx_clk} {
      set pin [get_pins u_lane$lane/$pin_name]
      set line [format "%s: u_lane%d/%s arrives at %.1f ps" $stage $lane $pin_name [pin_arrival $pin]]
      puts "clocks: $line"
      puts $channel $line
    }
  }

  # List the banks, which hang on the register tree
  foreach bank [get_cells -filter "ref_name == fakeram_256x64" *] {
    set pin [get_pins -of_objects $bank -filter "lib_pin_name == clk"]
    set line [format "%s: %s arrives at %.1f ps" $stage [get_full_name $pin] [pin_arrival $pin]]
    puts $channel $line
  }
  close $channel
  return $result
}

# Return the latest rising arrival at a pin at SS with the late derate, the
# figure that the specification's latency budget gives
proc late_arrival {pin} {
  if {[llength [sta::scenes]] > 1} {
    sta::redirect_string_begin
    report_arrival -scene SS -digits 3 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\(\S+ \^\) r (\S+):(\S+)} $text -> early late]} {
      error "clocks: no rising arrival at [get_full_name $pin]"
    }
    return $late
  }
  get_property $pin arrival_max_rise
}

# Return the register and bank clock pins below a clock net, through the
# buffers and clock gates of the tree
proc sinks_below {net} {
  set found {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set ref_name [get_property $cell ref_name]
    if {[string match BUF* $ref_name] || [string match ICG* $ref_name]} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      lappend found {*}[sinks_below [get_nets -of_objects $output]]
    } elseif {$ref_name ne "stb_lane"} {
      lappend found $pin
    }
  }
  return $found
}

# Return the earliest and latest late arrival at a group of pins
proc late_spread {pins} {
  set arrivals [lmap pin $pins {late_arrival $pin}]
  list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

# Return the branches that the tree builder padded or gated, as a dict from
# branch name to {cells sinks}. A padded branch lists its padding buffers
# from the tap down and then its head, if the head is a clock gate; a gate
# without padding lists itself.
proc top_clock_branches {} {
  set block [ord::get_db_block]
  set chains [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(.+)_pad([0-9]+)_buf$} [$inst getName] -> branch index]} {
      dict lappend chains $branch [list $index $inst]
    }
  }
  set branches [dict create]
  set padded_heads {}
  dict for {branch pads} $chains {
    set cells [lmap pair [lsort -integer -decreasing -index 0 $pads] {lindex $pair 1}]
    set last [get_cells [[lindex $cells end] getName]]
    set net [get_nets -of_objects [get_pins -of_objects $last -filter "direction == output"]]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set head [get_cells -of_objects $pin]
      if {[string match ICG* [get_property $head ref_name]]} {
        lappend cells [$block findInst [get_full_name $head]]
        lappend padded_heads [get_full_name $head]
      }
    }
    dict set branches $branch [list $cells [sinks_below $net]]
  }
  foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
    set name [get_full_name $gate]
    if {$name in $padded_heads} {
      continue
    }
    set output [get_pins -of_objects $gate -filter "direction == output"]
    dict set branches $name [list [list [$block findInst $name]] [sinks_below [get_nets -of_objects $output]]]
  }
  return $branches
}

# Move a cell one threshold flavour faster or slower, and return its new
# master's name, or an empty string at the end of the range
proc shift_flavour {inst direction} {
  set order {R L SL}
  if {![regexp {^(\w+_ASAP7_75t_)(R|L|SL)$} [[$inst getMaster] getName] -> base flavour]} {
    return ""
  }
  set index [expr {[lsearch -exact $order $flavour] + ($direction eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set master $base[lindex $order $index]
  $inst swapMaster [[ord::get_db] findMaster $master]
  return $master
}

# Bring the top sinks of a clock into the window of the latency budget at SS
# with the late derate, branch by branch. A branch past the high end is sped
# up by moving its padding buffers, from the tap down, and then its clock
# gate to a faster threshold flavour. A branch before the low end has its
# padding buffers slowed the other way and then sized down. Flavour changes
# keep the routing; a change of size moves pins, so it is only measured here
# and taken back, and the caller applies the returned {cell master} pairs
# where it routes again. A change that takes the branch's other end out of
# the window is taken back.
proc balance_top_clock {clock low high} {
  set db [ord::get_db]
  set clock_pins {}
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    dict set clock_pins [get_full_name $pin] 1
  }
  set swapped 0
  set resizes {}
  dict for {branch entry} [top_clock_branches] {
    lassign $entry cells sinks
    if {![llength $sinks] || ![dict exists $clock_pins [get_full_name [lindex $sinks 0]]]} {
      continue
    }
    lassign [late_spread $sinks] earliest latest
    set before [format "%.1f to %.1f ps" $earliest $latest]
    if {$latest > $high} {
      foreach inst $cells {
        while {$latest > $high} {
          set master [[$inst getMaster] getName]
          if {[shift_flavour $inst faster] eq ""} {
            break
          }
          lassign [late_spread $sinks] new_earliest new_latest
          if {$new_earliest < $low} {
            $inst swapMaster [$db findMaster $master]
            break
          }
          lassign [list $new_earliest $new_latest] earliest latest
          incr swapped
        }
      }
    } elseif {$earliest < $low} {
      set pads [lsearch -all -inline -glob [lmap inst $cells {$inst getName}] *_pad*_buf]
      foreach name $pads {
        set inst [[ord::get_db_block] findInst $name]
        while {$earliest < $low} {
          set master [[$inst getMaster] getName]
          if {[shift_flavour $inst slower] eq ""} {
            break
          }
          lassign [late_spread $sinks] new_earliest new_latest
          if {$new_latest > $high} {
            $inst swapMaster [$db findMaster $master]
            break
          }
          lassign [list $new_earliest $new_latest] earliest latest
          incr swapped
        }
        # Size the buffer down, one step at a time, measuring each step
        set sizes {BUFx4f BUFx4 BUFx3 BUFx2}
        set original [[$inst getMaster] getName]
        if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_\w+)$} $original -> size suffix]} {
          continue
        }
        set chosen ""
        for {set index [expr {[lsearch -exact $sizes $size] + 1}]} \
          {$earliest < $low && $index > 0 && $index < [llength $sizes]} {incr index} {
          set master [lindex $sizes $index]$suffix
          $inst swapMaster [$db findMaster $master]
          lassign [late_spread $sinks] new_earliest new_latest
          if {$new_latest > $high} {
            break
          }
          lassign [list $new_earliest $new_latest $master] earliest latest chosen
        }
        $inst swapMaster [$db findMaster $original]
        if {$chosen ne ""} {
          lappend resizes $name $chosen
        }
      }
    } else {
      continue
    }
    puts [format "clocks: %s branch %s from %s to %.1f to %.1f ps" $clock $branch $before $earliest $latest]
  }
  puts "clocks: $clock threshold changes: $swapped, size changes: [expr {[llength $resizes] / 2}]"

  # Report where the clock's top sinks now stand, with the sizes applied
  foreach {name master} $resizes {
    set inst [[ord::get_db_block] findInst $name]
    set original [[$inst getMaster] getName]
    $inst swapMaster [$db findMaster $master]
    lappend originals $inst $original
  }
  set sinks {}
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    set ref_name [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match ICG* $ref_name] && $ref_name ne "stb_lane"} {
      lappend sinks $pin
    }
  }
  lassign [late_spread $sinks] earliest latest
  puts [format "clocks: %s top sinks at SS, late derate, %.1f to %.1f ps, window %.0f to %.0f ps with the margins" \
    $clock $earliest $latest $low $high]
  if {[llength $resizes]} {
    foreach {inst original} $originals {
      $inst swapMaster [$db findMaster $original]
    }
  }
  return $resizes
}
