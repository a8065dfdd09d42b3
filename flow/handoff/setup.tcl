# Handoff setup

set platform $::env(PLATFORM_DIR)
set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
set_thread_count $::env(HANDOFF_THREADS)
source [file join [file dirname [info script]] .. lib timing.tcl]

# Read the cells of every flavour at this corner, then the macros' views
foreach tag {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}_${corner}_nldm_${date}.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
}
foreach library $::env(HANDOFF_MACRO_LIBS) {
  read_liberty $library
}

# Read the final layout as the flow closed it
puts "handoff: reading $::env(HANDOFF_ODB) at corner $corner"
read_db $::env(HANDOFF_ODB)

# Read one mode's constraints behind the built tree, then the final wires
set ::clock_tree_built 1
proc read_mode {sdc} {
  read_sdc_checked $sdc
  set_propagated_clock [all_clocks]
}
read_mode $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)
