# Lane pins

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($units)}]
set die_height [expr {[[$block getDieArea] dy] / double($units)}]
set pin_layer M5
set track_offset 0.012
set track_pitch 0.048
set corner_gap 1.0
set strap_clearance 0.072

# Return the names of the ports that match each pattern, failing on none
proc port_names {args} {
  set names {}
  foreach pattern $args {
    set ports [get_ports $pattern]
    if {[llength $ports] == 0} {
      error "pins: no port matches $pattern"
    }
    foreach port $ports {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# Return the x of the M5 track nearest to a point
proc track_x {x} {
  global track_offset track_pitch
  expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}
}

# Find the columns of the M5 straps, which no pin may stand in
set columns {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $pin_layer} {
        lappend columns [list [expr {[$box xMin] / double($units) - $strap_clearance}] \
          [expr {[$box xMax] / double($units) + $strap_clearance}]]
      }
    }
  }
}
set columns [lsort -unique $columns]

# Return the free M5 track nearest to a point, outside the straps and the
# tracks already taken
proc free_track_x {x} {
  global columns taken track_pitch
  set start [track_x $x]
  for {set offset 0} {$offset < 64} {incr offset} {
    foreach candidate [list [expr {$start + $offset * $track_pitch}] [expr {$start - $offset * $track_pitch}]] {
      set key [format %.3f $candidate]
      if {[dict exists $taken $key]} {
        continue
      }
      set blocked 0
      foreach column $columns {
        if {$candidate > [lindex $column 0] && $candidate < [lindex $column 1]} {
          set blocked 1
          break
        }
      }
      if {!$blocked} {
        dict set taken $key 1
        return $candidate
      }
    }
  }
  error "pins: no free track near $x um"
}
set taken {}

# List the north pins from west to east: beams 0 to 3, the controls and the
# clock at the center, then beams 4 to 7, each beam's ticks 0 to 15 together
set north {}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend north "pat_data\[$bit\]"
}
lappend north pat_first pat_valid tx_clk tx_rst_n
for {set bit 64} {$bit < 128} {incr bit} {
  lappend north "pat_data\[$bit\]"
}
set north_ports [port_names pat_data* pat_first pat_valid tx_clk tx_rst_n]
if {[lsort $north_ports] ne [lsort $north]} {
  error "pins: north ports differ from the pin order"
}

# Spread the north pins evenly on whole tracks, tx_clk at the center. A pin
# that would stand on a strap moves to the nearest free track.
set step [expr {int(($die_width - 2 * $corner_gap) / $track_pitch / [llength $north])}]
set clock_index [lsearch -exact $north tx_clk]
set centre [track_x [expr {$die_width / 2}]]
set moved 0
set north_x {}
set index 0
foreach name $north {
  set ideal [expr {$centre + ($index - $clock_index) * $step * $track_pitch}]
  set x [free_track_x $ideal]
  if {abs($x - $ideal) > 0.001} {
    incr moved
  }
  place_pin -pin_name $name -layer $pin_layer -location [list $x $die_height] \
    -force_to_die_boundary
  dict set north_x $name $x
  incr index
}
puts "pins: [llength $north] north pins every [expr {$step * $track_pitch}] um, $moved moved off the straps"

# Put core_clk at the center of the south edge
set taken {}
place_pin -pin_name core_clk -layer $pin_layer -location [list [free_track_x $centre] 0] \
  -force_to_die_boundary

# Give each south group its stretch of the edge, in fractions of the width
set south_groups {
  {0.02 0.22 {scan_en scan_in* scan_out* core_rst_n cfg_orders* pb_ceiling*}}
  {0.22 0.64 {pb_word* pb_valid pb_first}}
  {0.64 0.98 {prof_tick* prof_valid lane_status}}
}
foreach group $south_groups {
  lassign $group from to patterns
  set names [port_names {*}$patterns]
  set_io_pin_constraint -pin_names $names \
    -region bottom:[expr {$from * $die_width}]-[expr {$to * $die_width}]
  puts "pins: [llength $names] south pins between [format %.1f [expr {$from * $die_width}]] and [format %.1f [expr {$to * $die_width}]] um"
}
set excludes {}
foreach column $columns {
  lappend excludes -exclude bottom:[lindex $column 0]-[lindex $column 1]
}
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 2 -min_distance_in_tracks \
  -exclude left:* -exclude right:* -exclude top:* {*}$excludes

# Fail on any port left without a pin
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "pins: ports without a pin: $missing"
}
