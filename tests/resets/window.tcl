# Core reset against the intake write pointer

# Return a setting from the environment, or stop
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "window: $name is not set"
    puts "WINDOW FAIL"
    exit 1
  }
  return $::env($name)
}

set platform [setting PLATFORM_DIR]
set corner [setting WINDOW_CORNER]
set bound [setting WINDOW_RESET_BOUND]

# Read the cells, the banks and the lane at one corner
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty [setting WINDOW_LANE_LIB]

# Read the routed top with its wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef [setting WINDOW_LANE_LEF]
read_def [setting WINDOW_DEF]
read_sdc [setting WINDOW_SDC]
read_spef [setting WINDOW_SPEF]
set_propagated_clock [all_clocks]

# Return the extreme of one arrival property over some pins
proc extreme {pins property pick} {
  set values {}
  foreach pin $pins {
    set value [get_property $pin $property]
    if {![string is double -strict $value]} {
      puts "window: no $property at [get_full_name $pin]"
      puts "WINDOW FAIL"
      exit 1
    }
    lappend values $value
  }
  if {![llength $values]} {
    puts "window: no pins for $property"
    puts "WINDOW FAIL"
    exit 1
  }
  return [tcl::mathfunc::$pick {*}$values]
}

# Find the first stages of the reset and of the write pointer
set reset_data [get_pins u_reset_control.u_core_sync.stage1*/D]
set reset_clock [get_pins u_reset_control.u_core_sync.stage1*/CLK]
set pointer_data [get_pins u_intake_fifo.u_write_sync.stage1*/D]
set pointer_clock [get_pins u_intake_fifo.u_write_sync.stage1*/CLK]
puts "window: $corner corner, [llength $reset_data] reset and [llength $pointer_data] pointer first stages"

# Report the reset's path, which also brings the arrivals up to date
report_checks -path_delay max -to $reset_data -format full_clock_expanded

# Measure from the clock edges and the reset's fall at the pins
set reset_late [extreme $reset_data arrival_max_fall max]
set pointer_early [expr {min([extreme $pointer_data arrival_min_rise min], [extreme $pointer_data arrival_min_fall min])}]
set capture_reset_early [extreme $reset_clock arrival_min_rise min]
set capture_pointer_late [extreme $pointer_clock arrival_max_rise max]
set reset_slack [extreme $reset_data slack_max_fall min]
set reset_setup [expr {$bound - $reset_slack - [extreme $reset_data arrival_max_fall max]}]
puts [format "window: reset pin to first stage, latest %.1f ps (bound %.1f ps)" $reset_late $bound]
puts [format "window: rast_clk pin to pointer first stage, earliest %.1f ps" $pointer_early]
puts [format "window: core_clk at the reset stage from %.1f ps, at the pointer stages up to %.1f ps" \
  $capture_reset_early $capture_pointer_late]
puts [format "window: setup of the reset stage %.1f ps" $reset_setup]

# The reset's first stage takes the fall no later than a pointer stage takes
# the next flash's first step when the fall leads the rast_clk edge by more
# than this. The pointer stage's hold time is left out.
set skew [expr {$capture_pointer_late - $capture_reset_early}]
set layout_window [expr {$reset_late + $reset_setup - $pointer_early + $skew}]
set bound_window [expr {$bound - $pointer_early + $skew}]
puts [format "window: lead needed on this layout %.1f ps, under the bound %.1f ps" $layout_window $bound_window]
puts "WINDOW $corner [format %.1f $layout_window] [format %.1f $bound_window]"
