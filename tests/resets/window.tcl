# Core reset against the intake write pointer, and the intake clear against
# the first transfer after it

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

# Intake clear against the first transfer after it (design review DR-63). The
# write pointer's step from its old value to 0 may change several bits; the
# first transfer after a clear steps it to 1 one rast_clk period later at the
# earliest. Some core_clk edge must take 0 on all three first stages, clear of
# both steps, and the clear notice must stand at the read side from before the
# first clear until the second stage has passed that 0 on. The notice falls
# two rast_clk edges before the first clear and rises two after the last.

# Return the largest value that a report_edges check arc prints
proc arc_value {from to role} {
  sta::redirect_string_begin
  report_edges -from $from -to $to
  set text [sta::redirect_string_end]
  set values {}
  set take 0
  foreach line [split $text "\n"] {
    if {[regexp {^\S.*->.*\s(\S+)$} $line -> kind]} {
      set take [expr {$kind eq $role}]
    } elseif {$take && [regexp {^\s+[\^v] -> [\^v] (\S+)$} $line -> figures]} {
      foreach value [split $figures ":"] {
        if {![string is double -strict $value]} {
          puts "window: cannot read the $role arc line '$line'"
          puts "WINDOW FAIL"
          exit 1
        }
        lappend values $value
      }
    }
  }
  if {![llength $values]} {
    puts "window: no $role arc from [get_full_name $from] to [get_full_name $to]"
    puts "WINDOW FAIL"
    exit 1
  }
  return [tcl::mathfunc::max {*}$values]
}

set clear_data [get_pins u_intake_fifo.u_clear_sync.stage1*/D]
if {[llength $pointer_data] != 3 || [llength $clear_data] != 1} {
  puts "window: expected 3 pointer and 1 clear notice first stages, found [llength $pointer_data] and [llength $clear_data]"
  puts "WINDOW FAIL"
  exit 1
}
report_checks -path_delay max -to $clear_data -format full_clock_expanded

set setup 0.0
set hold 0.0
foreach pin [concat $pointer_data $clear_data] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  set setup [expr {max($setup, [arc_value [get_pins $cell/CLK] $pin setup])}]
  set hold [expr {max($hold, [arc_value [get_pins $cell/CLK] $pin hold])}]
}
set rast_period [get_property [get_clocks rast_clk] period]
set core_period [get_property [get_clocks core_clk] period]
set step_late [expr {max([extreme $pointer_data arrival_max_rise max], [extreme $pointer_data arrival_max_fall max])}]
set step_early [expr {min([extreme $pointer_data arrival_min_rise min], [extreme $pointer_data arrival_min_fall min])}]
set notice_late [expr {max([extreme $clear_data arrival_max_rise max], [extreme $clear_data arrival_max_fall max])}]
set notice_early [expr {min([extreme $clear_data arrival_min_rise min], [extreme $clear_data arrival_min_fall min])}]
set stage_clock [concat $pointer_clock [get_pins u_intake_fifo.u_clear_sync.stage1*/CLK]]
set stage_skew [expr {[extreme $stage_clock arrival_max_rise max] - [extreme $stage_clock arrival_min_rise min]}]
puts [format "window: rast_clk pin to pointer first stages %.1f to %.1f ps, to the notice stage %.1f to %.1f ps" \
  $step_early $step_late $notice_early $notice_late]
puts [format "window: first stages setup %.1f ps, hold %.1f ps, core_clk skew among them %.1f ps" \
  $setup $hold $stage_skew]

# Each period loses 3% to jitter, as the constraints' setup uncertainty.
set rast_short [expr {0.97 * $rast_period}]
set core_long [expr {1.03 * $core_period}]
# A 0 at all three first stages for longer than a core_clk period
set zero_margin [expr {$rast_short + $step_early - $step_late - $setup - $hold - $stage_skew - $core_long}]
# The notice's fall taken no later than the earliest edge that can take a bit
# of the pointer's step to 0
set notice_before [expr {2 * $rast_short + $step_early - $hold - $notice_late - $setup - $stage_skew}]
# The 0 passed to the second stage before the notice's rise reaches its own
set notice_after [expr {2 * $rast_short + $notice_early - $step_late - $setup - $hold - $stage_skew - $core_long}]
puts [format "window: intake clear margins: zero %.1f ps, notice before %.1f ps, notice after %.1f ps" \
  $zero_margin $notice_before $notice_after]
puts "CLEAR $corner [format %.1f $zero_margin] [format %.1f $notice_before] [format %.1f $notice_after]"
