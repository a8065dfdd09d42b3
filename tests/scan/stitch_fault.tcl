# Seeded stitch fault

set lane_database $::env(FAULT_DATABASE)
set lane_corners {SS TT FF}
source flow/stb_lane/setup.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Lift the marks that the stage sets after its stitch, except where the
# repaired database itself is the case
if {$::env(FAULT) ne "repaired"} {
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
}

# Seed the fault
puts "stitch_fault: seeding $::env(FAULT)"
switch $::env(FAULT) {
  none -
  repaired {}
  port_load {
    # Move one register's data input onto the chain's output port
    set out_net [[$block findBTerm {scan_out[0]}] getNet]
    foreach inst [$block getInsts] {
      if {[string match {*g_entry*word*} [$inst getName]] && [$inst findITerm D] ne "NULL"} {
        set moved [$inst findITerm D]
        break
      }
    }
    puts "stitch_fault: [[$moved getInst] getName]/D moved to scan_out\[0\]"
    $moved disconnect
    $moved connect $out_net
  }
  dont_touch {
    # Mark the output buffer of chain 0
    set buffer [$block findInst scan_chain_0_out]
    if {$buffer eq "NULL"} {
      error "stitch_fault: no scan_chain_0_out"
    }
    $buffer setDoNotTouch 1
  }
  default {
    error "stitch_fault: no fault named $::env(FAULT)"
  }
}

# Stitch again as the clock tree stage does
set chains [scan_restitch_by_leaf {0 1 2} scan_in scan_out {*stage1*} FF]
scan_check_chains $chains scan_in scan_out
puts "stitch_fault: the stitch passed"
