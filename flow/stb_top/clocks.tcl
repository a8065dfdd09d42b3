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
