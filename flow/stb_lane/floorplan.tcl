# Lane floorplan

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# Check that the constraints time every endpoint of the netlist
check_constraints

# Add up the cell area as it will be once the flops have their scan twins
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $name -> drive flavour]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
  incr cell_count
}

# Size the core at 58%, at the 42 um height of the lane row in the top's die
set utilization 0.58
set die_height 42.0
set margin_x 0.54
set margin_y 0.54
set core_height [expr {$die_height - 2 * $margin_y}]
set core_width [expr {$cell_area / $utilization / $core_height}]
set die_width [expr {ceil($core_width + 2 * $margin_x)}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $platform/openRoad/make_tracks.tcl
set_lane_layers
set figures [design_figures]
puts [format "floorplan: %d cells, %.1f um2 with scan, die %.1f x %.1f um, core %.1f um2, %.1f%% utilization" \
  $cell_count $cell_area $die_width $die_height [dict get $figures core_area] \
  [expr {100.0 * $cell_area / [dict get $figures core_area]}]]

# Build the power grid
source [file join [file dirname [info script]] pdn.tcl]

# Place the pins clear of the M5 straps
source [file join [file dirname [info script]] pins.tcl]

# Hold each beam's pattern output registers and their port drivers in a
# strip under that beam's pins, and the control outputs under the center
# group of pins. The 700 ps output budget leaves them no room to stand back.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($units)}]
set core_right [expr {[$core xMax] / double($units)}]
set core_bottom [expr {[$core yMin] / double($units)}]
set core_top [expr {[$core yMax] / double($units)}]
set core_width [expr {$core_right - $core_left}]
set strip_bottom [expr {$core_top - 4 * 0.27}]
set half_pitch [expr {$step * $track_pitch / 2}]
set output_groups {}
foreach name $north {
  if {[regexp {^pat_data\[(\d+)\]$} $name -> bit]} {
    dict lappend output_groups beam[expr {$bit / 16}] $name
  } else {
    dict lappend output_groups control $name
  }
}
set spans {}
dict for {group ports} $output_groups {
  set xs {}
  foreach port $ports {
    lappend xs [dict get $north_x $port]
  }
  set xs [lsort -real $xs]
  lappend spans [list $group [expr {[lindex $xs 0] - $half_pitch}] [expr {[lindex $xs end] + $half_pitch}]]
}

# Split the overlap of neighbouring spans at its middle, on the site grid,
# since sign-off takes a cell in two regions as misplaced
set spans [lsort -real -index 1 $spans]
set site_width 0.054
for {set index 1} {$index < [llength $spans]} {incr index} {
  lassign [lindex $spans [expr {$index - 1}]] left_group left_low left_high
  lassign [lindex $spans $index] group low high
  if {$low < $left_high} {
    set middle [expr {round(($low + $left_high) / 2 / $site_width) * $site_width}]
    lset spans [expr {$index - 1}] [list $left_group $left_low $middle]
    lset spans $index [list $group $middle $high]
  }
}

set output_cells {}
foreach span $spans {
  lassign $span group low high
  set outputs {}
  foreach port [dict get $output_groups $group] {
    if {[[$block findBTerm $port] getIoType] eq "OUTPUT"} {
      lappend outputs $port
    }
  }
  set cells [port_driver_cells $outputs]
  region_create output_$group $cells [list $low $strip_bottom $high $core_top]
  lappend output_cells {*}$cells
}

# Hold the pattern FIFO and the expander in a band under the strip
set region_density 0.60
set pattern_cells {}
foreach cell [region_cells {u_pattern_fifo.* u_expander.*}] {
  if {$cell ni $output_cells} {
    lappend pattern_cells $cell
  }
}
set band_height [expr {[region_area $pattern_cells $region_density] / $core_width}]
set band_bottom [expr {$strip_bottom - $band_height}]
region_create pattern $pattern_cells [list $core_left $band_bottom $core_right $strip_bottom]

# Hold the tracker loop in a compact region, twice as wide as high, at the
# center of the rest of the core. At the bands' density of 0.60 its small
# gates left a global route edge a track over capacity where the M5 straps'
# via stacks cut the horizontal tracks, so it gets more room. At 0.52, with
# the scan enable buffers inside, the loop missed setup at global route.
set tracker_density 0.56
set tracker_cells [region_cells {u_tracker.*}]
set tracker_area [region_area $tracker_cells $tracker_density]
set tracker_height [expr {min(sqrt($tracker_area / 2.0), $band_bottom - $core_bottom)}]
set tracker_width [expr {$tracker_area / $tracker_height}]
set tracker_x [expr {($core_left + $core_right - $tracker_width) / 2}]
set tracker_y [expr {($core_bottom + $band_bottom - $tracker_height) / 2}]
region_create tracker $tracker_cells [list $tracker_x $tracker_y \
  [expr {$tracker_x + $tracker_width}] [expr {$tracker_y + $tracker_height}]]

# Save the floorplan
write_db $build/floorplan.odb
puts "floorplan: wrote $build/floorplan.odb"
