# Top clock trunks and trees

set start_database $::env(RESULTS_DIR)/place.odb
set top_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clocks.tcl]
set reports $results/reports
file mkdir $reports
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Estimate clock wires on M6, where the router puts the trunk and the upper
# tree levels
set_wire_rc -clock -layer M6

# Create a placed buffer between two nets. Its name ends in _buf, because
# a cell and a net of one name stop the netlist reader at sign-off.
proc clock_buffer {name master_name input output x y} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${name}_buf]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Create a clock net
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Return the clock pin of a register, gate or bank
proc clock_pin {inst} {
  set pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == CLK"]
  if {$pin eq ""} {
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == clk"]
  }
  return $pin
}

# Return the mean arrival at a list of clock pins
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival $pin]}]
  }
  expr {$sum / max([llength $pins], 1)}
}

# Return the clock pins of a list of registers, gates or banks
proc clock_pins {insts} {
  lmap inst $insts {clock_pin $inst}
}

# Return the registers behind a clock gate
proc gated_registers {gate} {
  set found {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
      lappend found [$iterm getInst]
    }
  }
  return [registers_below $found]
}

# Follow clock buffers down to the registers
proc registers_below {insts} {
  set found {}
  foreach inst $insts {
    set master_name [[$inst getMaster] getName]
    if {[string match SDF* $master_name] || [string match DFF* $master_name]} {
      lappend found $inst
    } elseif {[string match BUF* $master_name]} {
      set loads {}
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [$iterm getInst]
        }
      }
      lappend found {*}[registers_below $loads]
    }
  }
  return $found
}

# Delay a group of sinks until its mean arrival reaches the target, one
# buffer at a time in front of its head pin, and return the new head. Each
# group is one branch of a tree, so the buffers go where that branch leaves
# its tap.
proc pad_branch {name head pins target} {
  set block [ord::get_db_block]
  set added 0
  while {[mean_arrival $pins] < $target - 8.0 && $added < 6} {
    set index 0
    while {[$block findNet ${name}_pad$index] ne "NULL"} {
      incr index
    }
    set tap_net [$head getNet]
    set net [clock_net ${name}_pad$index]
    lassign [inst_center [$head getInst]] x y
    $head disconnect
    $head connect $net
    set buffer [clock_buffer ${name}_pad$index BUFx4f_ASAP7_75t_R $tap_net $net $x $y]
    set head [$buffer findITerm A]
    incr added
    estimate_parasitics -placement
  }
  return [list $head $added]
}

# Collect the lanes and the banks, in name order
set lanes {}
set banks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    stb_lane {lappend lanes [list [$inst getName] $inst]}
    fakeram_256x64 {lappend banks [list [$inst getName] $inst]}
  }
}
set lanes [lmap pair [lsort -dictionary -index 0 $lanes] {lindex $pair 1}]
set banks [lmap pair [lsort -dictionary -index 0 $banks] {lindex $pair 1}]

# Find the lane pins, the bank pair under each lane and the top row of the
# bank strip, where the trunk buffers stand
set halo 1.0
set strip_top 0
foreach bank $banks {
  set strip_top [expr {max($strip_top, [[$bank getBBox] yMax])}]
}
set top_row 0
set bottom_row [[$block getDieArea] yMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $strip_top} {
    set top_row [expr {max($top_row, [$box yMin])}]
  }
  set bottom_row [expr {min($bottom_row, [$box yMin])}]
}
set top_row [expr {$top_row / double($micron)}]
set bottom_row [expr {$bottom_row / double($micron)}]
set lane_pins {}
set pair_edges {}
foreach lane $lanes {
  set pin [[$lane findITerm core_clk] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $micron}]
  lappend lane_pins $x
  set west 1e9
  set east -1e9
  foreach bank $banks {
    lassign [inst_center $bank] bank_x
    set lane_box [$lane getBBox]
    if {$bank_x * $micron > [$lane_box xMin] && $bank_x * $micron < [$lane_box xMax]} {
      set west [expr {min($west, [[$bank getBBox] xMin] / double($micron))}]
      set east [expr {max($east, [[$bank getBBox] xMax] / double($micron))}]
    }
  }
  lappend pair_edges [list $west $east]
}

# Move each clock gate to the middle of its registers, so that its tree
# starts where the registers are
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set registers [gated_registers $inst]
  set sum_x 0.0
  set sum_y 0.0
  foreach register $registers {
    lassign [inst_center $register] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $registers]
  $inst setLocation [expr {round($sum_x / $count * $micron)}] [expr {round($sum_y / $count * $micron)}]
}
detailed_placement

# Sort the core_clk sinks into five columns: one for each lane, with the
# borders in the middle of the channels, and the central logic between bank
# pairs 1 and 2, which gets a tap of its own so that no column tree crosses a
# bank pair. A bank counts by its clock pin, which faces the logic that
# writes it. The banks and lanes come off the net until the trees are built.
set core_net [port_net core_clk]
set channel_edges {}
for {set index 1} {$index < 4} {incr index} {
  set west_box [[lindex $lanes [expr {$index - 1}]] getBBox]
  set east_box [[lindex $lanes $index] getBBox]
  lappend channel_edges [expr {([$west_box xMax] + [$east_box xMin]) / 2.0 / $micron}]
}
set middle_west [lindex [lindex $pair_edges 1] 1]
set middle_east [lindex [lindex $pair_edges 2] 0]
proc sink_column {x} {
  global channel_edges middle_west middle_east
  if {$x >= $middle_west - 0.5 && $x <= $middle_east + 0.5} {
    return middle
  }
  set column 0
  foreach edge $channel_edges {
    if {$x > $edge} {
      incr column
    }
  }
  return $column
}
set columns {0 1 middle 2 3}
set column_sinks [dict create]
foreach column $columns {
  dict set column_sinks $column {}
}
set bank_pins {}
set gated_nets {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "fakeram_256x64"} {
    lappend bank_pins $iterm
    $iterm disconnect
    continue
  }
  if {$master_name eq "stb_lane"} {
    $iterm disconnect
    continue
  }
  if {[string match ICG* $master_name]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
  lassign [inst_center $inst] x
  dict lappend column_sinks [sink_column $x] $iterm
}
puts "clocks: core_clk sinks by column [lmap column $columns {llength [dict get $column_sinks $column]}],\
  [llength $bank_pins] banks held apart"

# Build the core_clk trunk: a root beside the port, a center buffer at the
# top of the strip, a branch between each pair of lanes, and for each lane a
# column tap beside its bank pair, on the side that faces the branch, with a
# driver of its own for the lane pin next to it. Mirrored distances keep the
# wire from the root to every tap equal. The middle tap hangs on the center
# buffer. The trunk and the trees are SLVT, because with RVT and LVT buffers
# the top's registers came 75 ps above their 350 ps cap and the lane pins
# 50 ps too late for the lane's registers to share the top's window.
set trunk_master BUFx16f_ASAP7_75t_SL
set branch_master BUFx16f_ASAP7_75t_SL
set tap_master BUFx12f_ASAP7_75t_SL
set cell_width 1.0
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($micron)}]
set port_box [[$block findBTerm core_clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $micron}]
set center_x [expr {([lindex $lane_pins 1] + [lindex $lane_pins 2]) / 2.0}]
set branch_xs [list [expr {([lindex $lane_pins 0] + [lindex $lane_pins 1]) / 2.0}] \
  [expr {([lindex $lane_pins 2] + [lindex $lane_pins 3]) / 2.0}]]
set trunk_net [clock_net core_clk_trunk]
set spine_net [clock_net core_clk_spine]
clock_buffer core_clk_root $trunk_master $core_net $trunk_net $port_x $bottom_row
clock_buffer core_clk_center $trunk_master $trunk_net $spine_net $center_x $top_row
set tap_nets [dict create]
set lane_nets {}
set trunk_names {root center}
foreach branch {0 1} {
  set branch_x [lindex $branch_xs $branch]
  set branch_net [clock_net core_clk_branch$branch]
  clock_buffer core_clk_branch$branch $branch_master $spine_net $branch_net $branch_x $top_row
  lappend trunk_names branch$branch
  foreach lane [list [expr {2 * $branch}] [expr {2 * $branch + 1}]] {
    lassign [lindex $pair_edges $lane] west east
    if {[lindex $lane_pins $lane] < $branch_x} {
      set tap_x [expr {$east + $halo}]
    } else {
      set tap_x [expr {$west - $halo - $cell_width}]
    }
    set tap_net [clock_net core_clk_tap$lane]
    clock_buffer core_clk_tap$lane $tap_master $branch_net $tap_net $tap_x $top_row
    set lane_net [clock_net core_clk_lane$lane]
    clock_buffer core_clk_lane$lane $tap_master $branch_net $lane_net $tap_x [expr {$top_row - $row_height}]
    lappend trunk_names tap$lane lane$lane
    dict set tap_nets $lane $tap_net
    lappend lane_nets $lane_net
    puts [format "clocks: tap %d at %.2f um, branch at %.2f um, lane pin at %.2f um" \
      $lane $tap_x $branch_x [lindex $lane_pins $lane]]
  }
}
set middle_net [clock_net core_clk_tap_middle]
clock_buffer core_clk_tap_middle $tap_master $spine_net $middle_net [expr {$center_x + 2.0}] $top_row
lappend trunk_names tap_middle
dict set tap_nets middle $middle_net
dict for {column tap_net} $tap_nets {
  foreach iterm [dict get $column_sinks $column] {
    $iterm disconnect
    $iterm connect $tap_net
  }
}
puts [format "clocks: middle tap at %.2f um, between %.2f and %.2f um" [expr {$center_x + 2.0}] $middle_west $middle_east]

# Build the rast_clk trunk along the south edge the same way: a root beside
# the port, a branch under each pair of lanes and a tap at each intake slice
# for the four clock gates of its entries. The pointers, synchronizers and
# other free registers hang on a middle tap beside the root.
set rast_net [port_net rast_clk]
set slice_gates {{} {} {} {}}
set rast_free {}
foreach iterm [$rast_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] &&
      [regexp {g_slice\\?\[([0-9])} [$inst getName] match slice]} {
    lset slice_gates $slice [concat [lindex $slice_gates $slice] [list $iterm]]
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  } else {
    lappend rast_free $iterm
  }
}
puts "clocks: rast_clk gates by slice [lmap gates $slice_gates {llength $gates}], [llength $rast_free] free sinks"
set port_box [[$block findBTerm rast_clk] getBBox]
set rast_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $micron}]
set rast_trunk [clock_net rast_clk_trunk]
clock_buffer rast_clk_root $trunk_master $rast_net $rast_trunk $rast_x $bottom_row
set rast_names {root}
set rast_slice_nets {}
foreach branch {0 1} {
  set branch_net [clock_net rast_clk_branch$branch]
  clock_buffer rast_clk_branch$branch $branch_master $rast_trunk $branch_net [lindex $branch_xs $branch] $bottom_row
  lappend rast_names branch$branch
  foreach slice [list [expr {2 * $branch}] [expr {2 * $branch + 1}]] {
    set gates [lindex $slice_gates $slice]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $gates {
      lassign [inst_center [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $gates]
    set slice_net [clock_net rast_clk_slice$slice]
    clock_buffer rast_clk_slice$slice $tap_master $branch_net $slice_net \
      [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    lappend rast_names slice$slice
    lappend rast_slice_nets $slice_net
    foreach iterm $gates {
      $iterm disconnect
      $iterm connect $slice_net
    }
    puts [format "clocks: rast_clk slice %d tap at %.2f um for %d gates" $slice [expr {$sum_x / $count}] $count]
  }
}
set rast_middle [clock_net rast_clk_tap_middle]
clock_buffer rast_clk_tap_middle $tap_master $rast_trunk $rast_middle [expr {$rast_x + 2.0}] $bottom_row
lappend rast_names tap_middle
foreach iterm $rast_free {
  $iterm disconnect
  $iterm connect $rast_middle
}

# Legalize both trunks, then fix them
set trunk_insts [concat [lmap name $trunk_names {$block findInst core_clk_${name}_buf}] \
  [lmap name $rast_names {$block findInst rast_clk_${name}_buf}]]
global_connect
detailed_placement
foreach inst $trunk_insts {
  $inst setPlacementStatus FIRM
}

# Build the trees below the taps, behind the gates and on ctl_clk. The
# rast_clk slice taps drive their four gates directly.
foreach iterm [[port_net ctl_clk] getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set tree_nets [concat [lmap net [dict values $tap_nets] {$net getName}] $gated_nets rast_clk_tap_middle ctl_clk]
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tree_nets \
  -buf_list {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf BUFx12f_ASAP7_75t_SL -max_skew 30 -apply_ndr root_only
puts "clocks: trees built on [llength $tree_nets] nets"

# Hang each bank on the tap of its column, to be delayed to the registers
# that write it, and each lane pin on its own driver
foreach iterm $bank_pins {
  set box [$iterm getBBox]
  set column [sink_column [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]]
  $iterm connect [dict get $tap_nets $column]
}
foreach lane $lanes {
  regexp {([0-9]+)$} [$lane getName] match index
  [$lane findITerm core_clk] connect [$block findNet core_clk_lane$index]
}

# Move the clock gates up onto their taps. The builder puts them at the
# leaves, under as many levels as the free registers, and their own trees
# then come on top.
dict for {column tap_net} $tap_nets {
  foreach iterm [dict get $column_sinks $column] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      $iterm disconnect
      $iterm connect $tap_net
    }
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Split each tree into branches: the free registers below the tree's own
# root, each clock gate with its registers, and each bank
proc branch_name {inst} {
  string map {. _ [ _ ] _ \\ {}} [$inst getName]
}
set branches {}
set tap_list [concat [lmap net [dict values $tap_nets] {list core_clk $net}] \
  [lmap net $rast_slice_nets {list rast_clk $net}] [list [list rast_clk $rast_middle]]]
foreach entry $tap_list {
  lassign $entry clock tap_net
  foreach iterm [$tap_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] getName] eq "stb_lane"} {
      continue
    }
    set master_name [[$inst getMaster] getName]
    if {$master_name eq "fakeram_256x64"} {
      lappend branches $clock [branch_name $inst] $iterm [clock_pins [list $inst]]
    } elseif {[string match ICG* $master_name]} {
      lappend branches $clock [branch_name $inst] $iterm [clock_pins [gated_registers $inst]]
    } else {
      lappend branches $clock ${clock}_free_[llength $branches] $iterm [clock_pins [registers_below [list $inst]]]
    }
  }
}

# Pad every branch up to the latest one of its clock, so that each clock's
# top sinks share one window
set targets [dict create]
foreach {clock name head pins} $branches {
  if {[llength $pins]} {
    set latest [expr {[dict exists $targets $clock] ? [dict get $targets $clock] : 0.0}]
    dict set targets $clock [expr {max($latest, [mean_arrival $pins])}]
  }
}
dict for {clock target} $targets {
  puts [format "clocks: %s branches padded to %.1f ps" $clock $target]
}

# Pad in rounds, since each buffer unloads its tap and moves the branches
# padded before it
for {set round 1} {$round <= 4} {incr round} {
  set padded {}
  set added 0
  foreach {clock name head pins} $branches {
    if {[llength $pins]} {
      lassign [pad_branch $name $head $pins [dict get $targets $clock]] head count
      incr added $count
    }
    lappend padded $clock $name $head $pins
  }
  set branches $padded
  puts "clocks: padding round $round added $added buffers"
  if {$added == 0} {
    break
  }
}
set latest 0.0
foreach {clock name head pins} $branches {
  if {[llength $pins]} {
    set arrival [mean_arrival $pins]
    puts [format "clocks: %s at %.1f ps, target %.1f ps" $name $arrival [dict get $targets $clock]]
    set latest [expr {max($latest, $arrival)}]
  }
}

# Stop when a padded branch ends past the top sinks' 340 ps (specification,
# section Clock trees and latency budget). Sign-off read a build whose
# branches reached 344.5 ps here at 358.7 ps, over the 350 ps cap.
puts [format "clocks: latest padded branch at %.1f ps, limit 340.0 ps" $latest]
if {$latest > 340.0} {
  error [format "clocks: a padded branch reaches %.1f ps, past 340 ps" $latest]
}

# Report the lane pins. No lane pin is padded (specification, section Clock
# trees and latency budget): each takes the trunk's own delay, and the clock
# targets check measures the window across the hierarchy on the final layout.
foreach lane $lanes {
  set pin [get_pins [$lane getName]/core_clk]
  puts [format "clocks: %s/core_clk at %.1f ps, not padded" [$lane getName] [pin_arrival $pin]]
}

# Legalize the tree cells
detailed_placement
estimate_parasitics -placement
report_top_clocks cts $reports/cts_clocks.rpt

# Stitch the top's own chains again so that neighbors share a clock leaf,
# which takes the tree's skew off most hops before shift hold is repaired
set chains [scan_restitch_by_leaf {0 1 2 3} scan_in scan_out {*stage1*} FF]
detailed_placement
scan_check_chains $chains scan_in scan_out

# Read the constraints again, so that the port budgets follow the tree
set ::clock_tree_built 1
read_sdc_checked $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing "cts before repair" $reports/cts_before_repair.rpt

# Put a buffer between every data port and the logic that it meets, and
# keep setup repair from taking it out again. The port keeps its own net and
# the logic moves to a new one, since a net that kept the port's name without
# the port would join it again in the netlist.
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set port [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [regexp {^(core_clk|rast_clk|ctl_clk|tx_clk\[[0-9]\]|scan_en)$} $port]} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set name [string map {[ _ ] {}} $port]_port
  set inner [odb::dbNet_create $block ${name}_net]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    clock_buffer $name BUFx2_ASAP7_75t_R $net $inner $x $y
  } else {
    clock_buffer $name BUFx2_ASAP7_75t_R $inner $net $x $y
  }
  [$block findInst ${name}_buf] setDoNotTouch 1
  lappend port_buffers $name
}
puts "cts: [llength $port_buffers] ports buffered"
global_connect
detailed_placement

# Repair setup, then hold at both corners with 3 ps beyond the constraints'
# 10 ps of uncertainty. What the routed wires take later is repaired on them.
# The scan enable's tree is built, so repair may now size and buffer it too.
[port_net scan_en] setDoNotTouch 0
foreach inst [$block getInsts] {
  if {[string match scan_en_tree* [$inst getName]]} {
    $inst setDoNotTouch 0
    [[$inst findITerm Y] getNet] setDoNotTouch 0
  }
}
repair_design_and_enable 10
repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin 3 -skip_pin_swap -skip_gate_cloning
puts "cts: functional setup and hold repaired"

# Repair hold on the chains and the ports, which only the shift constraints
# time, then go back to the functional constraints
read_sdc_checked $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin 3 -skip_pin_swap -skip_gate_cloning
report_stage_timing "cts shift" $reports/cts_shift_timing.rpt
read_sdc_checked $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning
puts "cts: shift hold repaired"

# Legalize and check
detailed_placement
check_placement -verbose
check_cells_placed
global_connect
check_supplies {VDD VSS}
check_constraints
estimate_parasitics -placement
report_top_clocks cts $reports/cts_clocks.rpt
report_stage_timing cts $reports/cts_timing.rpt
set figures [design_figures]
puts [format "cts: %d cells, %.1f um2, %.1f%% utilization" \
  [dict get $figures cells] [dict get $figures cell_area] [dict get $figures utilization]]

write_db $results/cts.odb
write_def $results/cts.def
puts "cts: wrote $results/cts.odb and cts.def"
