# Clock offsets by endpoint group

set offset_limit 120.0
set level $::env(HANDOFF_DESIGN)
set out $::env(OFFSETS_OUT)

# Stop with the reason on anything that cannot be read or measured
proc fail_now {message} {
  puts "offsets: $message"
  puts "OFFSETS FAIL"
  exit 1
}

# Name each group: level, key, clock, instance pattern, pin, scheduled offset, reason.
# An offset is a number of ps, or none.
set groups {
  stb_top bank_clock core_clk {^u_plane_buffer\.g_lane\[\d\]\.g_bank\[\d\]\.u_bank\.u_ram$} clk none
    "Each bank hangs on the tap of the column that its clock pin faces, or on the middle tap, and is padded to the latest branch of core_clk."
  stb_top lane_core_clock core_clk {^u_lane\d$} core_clk none
    "Each lane pin has its own driver beside its column tap. No pin is padded, so the lane's registers land after the top's sinks by the trunk delay alone, inside the 100 ps window."
  stb_top lane_tx_clock tx_clk* {^u_lane\d$} tx_clk none
    "Each tx_clk enters from its own port straight above its lane, with no tree of the top's between."
  stb_top intake_write rast_clk {^u_intake_fifo\.} * none
    "The rast_clk trunk taps each intake slice, and the pointer crossing is bounded at 150 ps whatever the latency."
  stb_top intake_read core_clk {^u_intake_fifo\.} * none
    "The read side is a core_clk column branch. Its pointer crossing is bounded with the clock latency ignored."
  stb_top port_flash core_clk {^u_(flash_sequencer\.flash_(rdy|last)|column_check\.flash_alarm)} * none
    "Port budgets count from the mean arrival at the port registers, so an offset would only move the budget."
  stb_top port_dose rast_clk {^u_intake_fifo\.g_slice\[\d\]\.u_slice\.g_entry} * none
    "The entries capture dose_data from the port. Their budget counts from the mean rast_clk arrival."
  stb_top register_port_ctl ctl_clk {^u_register_port\.} * none
    "The register port is a four-phase handshake through synchronizers, timed on one small ctl_clk tree."
  stb_top register_port_core core_clk {^u_register_port\.} * none
    "The core side of the handshake is reached through two-flop synchronizers, so no path depends on its latency."
  stb_top reset_sync_core core_clk {^u_reset_control\.} * none
    "The reset inputs are asynchronous and bounded with the clock latency ignored."
  stb_top reset_sync_rast rast_clk {^u_reset_control\.} * none
    "The reset inputs are asynchronous and bounded with the clock latency ignored."
  stb_top reset_sync_ctl ctl_clk {^u_reset_control\.} * none
    "The reset inputs are asynchronous and bounded with the clock latency ignored."
  stb_lane tracker_loop core_clk {^u_tracker\.} * none
    "The fit test, pick and headroom update close in one cycle, so the loop needs its registers on one balanced branch."
  stb_lane pattern_write core_clk {^u_pattern_fifo\.} * none
    "The entries open their gates only on a write, and the Gray pointer crossing is bounded with the latency ignored."
  stb_lane pattern_read tx_clk {^u_pattern_fifo\.(read_|sending|dropping|u_write_sync|u_clear_sync)} * none
    "The read side sits on the lane's own tx_clk tree, which is held to 150 ps from its pin."
  stb_lane port_pattern tx_clk {^u_pattern_fifo\.pat_} * none
    "The pattern registers stand under their pins. The port budget counts from the mean tx_clk arrival."
  stb_lane port_input core_clk {^u_input\.} * none
    "The input registers capture top data up to 100 ps late by the budget between the levels, with no offset."
  stb_lane port_output core_clk {^(u_profile\.|prof_valid|u_pattern_fifo\.drop_pulse)} * none
    "The column check takes the profile a cycle after prof_valid, within the output budget."
  stb_lane reset_sync_tx tx_clk {^u_(tx_reset_sync|tx_notice_sync)\.} * none
    "The raw tx reset is bounded at 650 ps with the clock latency ignored."
  stb_lane reset_core core_clk {^core_reset_n} * none
    "The core reset arrives synchronized from the top and is registered once more, within the input budget."
}

# Take a seeded schedule when one is given, to see the check fail
if {[info exists ::env(OFFSETS_SEED)] && $::env(OFFSETS_SEED) ne ""} {
  lassign $::env(OFFSETS_SEED) seed_key seed_offset
  set seeded {}
  foreach {group_level key clock pattern pin offset reason} $groups {
    if {$key eq $seed_key} {
      set offset $seed_offset
    }
    lappend seeded $group_level $key $clock $pattern $pin $offset $reason
  }
  set groups $seeded
  puts "offsets: seeded an offset of $seed_offset ps on $seed_key"
}

# Check every scheduled offset against the limit before measuring
set over {}
foreach {group_level key clock pattern pin offset reason} $groups {
  if {$offset eq "none"} {
    continue
  }
  if {![string is double -strict $offset]} {
    fail_now "$key has an offset that is not a number: $offset"
  }
  if {abs($offset) > $offset_limit} {
    lappend over "$key $offset ps"
  }
}
if {[llength $over]} {
  fail_now "scheduled offsets beyond $offset_limit ps: [join $over {, }]"
}
puts "offsets: every scheduled offset is within $offset_limit ps"

# Read the final layout at SS with its wires
source [file join [file dirname [info script]] .. .. flow handoff setup.tcl]
if {$corner ne "SS"} {
  fail_now "the offsets are measured at SS, not $corner"
}

# List the rising-edge clock pins of each clock with their instance names
proc clock_pins {clock pin_name} {
  set found {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set instance [get_full_name [get_cells -of_objects $pin]]
    set name [get_property $pin lib_pin_name]
    if {$pin_name eq "*" || $name eq $pin_name} {
      lappend found $instance $pin
    }
  }
  return $found
}

# Measure each group of this level, late arrival of the rising edge in ps
set channel [open $out w]
puts $channel "level,group,clock,pins,offset,mean_ps,min_ps,max_ps,reason"
set measured 0
foreach {group_level key clock_pattern pattern pin offset reason} $groups {
  if {$group_level ne $level} {
    continue
  }
  set arrivals {}
  foreach clock [get_clocks $clock_pattern] {
    foreach {instance clock_pin} [clock_pins [get_name $clock] $pin] {
      if {![regexp $pattern $instance]} {
        continue
      }
      set arrival [get_property $clock_pin arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        fail_now "$key: no arrival at [get_full_name $clock_pin]"
      }
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    fail_now "$key: no clock pin of $clock_pattern matches $pattern"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  puts [format "offsets: %-20s %-12s %5d pins  offset %-5s  mean %6.1f  min %6.1f  max %6.1f ps" \
    $key $clock_pattern [llength $arrivals] $offset $mean $low $high]
  puts $channel [format {%s,%s,%s,%d,%s,%.1f,%.1f,%.1f,"%s"} $level $key $clock_pattern [llength $arrivals] \
    $offset $mean $low $high $reason]
  incr measured
}
close $channel
if {!$measured} {
  fail_now "no group belongs to $level"
}
puts "OFFSETS PASS"
