# Top level setup

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set_thread_count $::env(NUM_CORES)

# Share the layout checks with the lane
set flow_lib [file normalize [file join [file dirname [info script]] .. lib]]
source [file join $flow_lib checks.tcl]
source [file join $flow_lib timing.tcl]
source [file join $flow_lib scan.tcl]

# Read the technology, the cells of every Vt and the macros
# Stages after the floorplan start from the previous database instead.
if {[info exists start_database]} {
  read_db $start_database
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $::env(LANE_LEF)
}

# Read the slow corner, or the slow and the fast corner where a stage
# repairs hold. The banks have one typical view, read at both.
if {![info exists top_corners]} {
  set top_corners {SS}
}
if {[llength $top_corners] > 1} {
  define_corners {*}$top_corners
}
foreach timing_corner $top_corners {
  set scene [expr {[llength $top_corners] > 1 ? [list -corner $timing_corner] : {}}]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty {*}$scene [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${timing_corner}_nldm_*.lib.gz]
    }
    read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${timing_corner}_nldm_220123.lib
  }
  read_liberty {*}$scene $platform/lib/NLDM/fakeram_256x64.lib
  if {$::env(LANE_LIB) ne ""} {
    read_liberty {*}$scene [string map [list _SS.lib _${timing_corner}.lib] $::env(LANE_LIB)]
  }
}
puts "setup: corners $top_corners"

# Read the netlist, with the lanes as black boxes
if {![info exists start_database]} {
  read_verilog $::env(SYNTH_NETLIST)
  link_design stb_top
}

# Read the constraints, failing on any pattern that matches nothing
read_sdc_checked $::env(SDC_FILE)

# Set wire values, with resistance on the two supply layers above M7
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Keep repair off weak, scan and gating cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Route signals on M2 to M7 and leave M8 and M9 to the supply
# The floorplan stage sets them itself once it has made the tracks.
set signal_layers M2-M7
if {[info exists start_database]} {
  set_routing_layers -signal $signal_layers -clock $signal_layers
}

# Fail on any two macros that overlap
proc check_macro_overlaps {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach first $macros {
    set a [$first getBBox]
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        error "checks: macros [$first getName] and [$second getName] overlap"
      }
    }
  }
  puts "checks: no two of [llength $macros] macros overlap"
}

# Count the markers in a detailed router's report
proc drc_marker_count {file} {
  if {![file exists $file]} {
    error "checks: no router report $file"
  }
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# Fill the rows with plain fillers of every threshold flavour, since a gap
# must match the implant of its neighbors
proc fill_rows {} {
  set fillers {}
  foreach flavour {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  }
  filler_placement -prefix FILLER_ $fillers
  global_connect
}

# Repair slew, capacitance and fanout, the scan enable's tree included. Under
# its case analysis the enable is a constant, which repair leaves alone.
proc repair_design_and_enable {margin} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $margin -cap_margin $margin
  set_case_analysis 0 [get_ports scan_en]
}
