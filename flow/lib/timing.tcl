# Timing checks and reports

# Read an SDC and fail on every object query that matched nothing. A typo in
# a port or pin pattern would otherwise drop its constraint with only a warning.
proc read_sdc_checked {file} {
  set ::sdc_misses {}
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename ::sta::$query ::sta::${query}_unchecked
    proc ::sta::$query {args} [string map [list QUERY $query] {
      set found [uplevel 1 [linsert $args 0 ::sta::QUERY_unchecked]]
      if {[lsearch -exact $args -quiet] >= 0} {
        return $found
      }

      # Check each pattern alone, because one that matches hides one that does not
      set options {}
      set patterns {}
      for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-of_objects -filter -hsc}} {
          lappend options $word [lindex $args [incr index]]
        } elseif {[string match -* $word]} {
          lappend options $word
        } else {
          lappend patterns {*}$word
        }
      }
      if {[lsearch -exact $options -of_objects] >= 0 || [llength $patterns] <= 1} {
        if {[llength $found] == 0} {
          lappend ::sdc_misses "QUERY $args"
        }
      } else {
        foreach pattern $patterns {
          if {[llength [uplevel 1 [list ::sta::QUERY_unchecked {*}$options -quiet $pattern]]] == 0} {
            lappend ::sdc_misses "QUERY $pattern"
          }
        }
      }
      return $found
    }]
    catch {rename ::$query {}}
    namespace eval :: [list namespace import -force ::sta::$query]
  }
  set status [catch {read_sdc $file} message]

  # Put the plain queries back
  foreach query $queries {
    rename ::sta::$query {}
    rename ::sta::${query}_unchecked ::sta::$query
    catch {rename ::$query {}}
    namespace eval :: [list namespace import -force ::sta::$query]
  }
  if {$status} {
    error "timing: reading $file failed: $message"
  }
  if {[llength $::sdc_misses]} {
    foreach miss $::sdc_misses {
      puts "timing: matches nothing in [file tail $file]: $miss"
    }
    error "timing: [llength $::sdc_misses] constraint queries match nothing"
  }
  puts "timing: read [file tail $file], every query matched"
}

# Fail on endpoints without a check, unclocked registers and loops. An
# endpoint that only a set_max_delay from an unclocked port reaches counts as
# unconstrained there, so such endpoints are kept when a path to them is timed.
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set text [sta::redirect_string_end]
  set faults {}
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb section]} {
      continue
    }
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      if {[string trim $line] ne ""} {
        lappend faults $line
      }
      continue
    }
    if {[string match "unconstrained endpoint*" $section]} {
      set objects [get_pins -quiet $name]
      if {[llength $objects] == 0} {
        set objects [get_ports -quiet $name]
      }
      set paths [find_timing_paths -path_delay max -to $objects]
      if {[llength $paths] && [get_property [lindex $paths 0] slack] < 1e6} {
        puts "timing: $name is bounded only by a path delay, [format %.1f [get_property [lindex $paths 0] slack]] ps slack"
        continue
      }
    }
    lappend faults "$section: $name"
  }
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] {
      puts "timing: $fault"
    }
    error "timing: the constraints leave [llength $faults] parts of the design untimed"
  }
  puts "timing: every endpoint is constrained"
}

# Describe a path by its ends, cell count and delay
proc describe_path {path} {
  set points [get_property $path points]
  set levels -1
  foreach point $points {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr levels
    }
  }
  set start [get_full_name [get_property [lindex $points 0] pin]]
  set end [get_full_name [get_property $path endpoint]]
  set delay [expr {[get_property [lindex $points end] arrival] \
    - [get_property [lindex $points 0] arrival]}]
  format "slack %.1f ps, %d levels, %.1f ps from %s to %s" \
    [get_property $path slack] [expr {max($levels, 0)}] $delay $start $end
}

# Write the stage's timing summary and worst paths
proc report_stage_timing {stage file} {
  set wns [expr {min([sta::time_sta_ui [sta::worst_slack_cmd max]], 0.0)}]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set channel [open $file w]
  puts $channel [format "%s: WNS %.1f ps, TNS %.1f ps, worst hold %.1f ps" \
    $stage $wns $tns $hold]

  # List the worst paths of each clock and of the path delays with their levels
  set result [dict create wns $wns tns $tns hold $hold]
  set groups {}
  foreach clock [get_clocks *] {
    lappend groups [get_full_name $clock]
  }
  lappend groups {path delay}
  foreach name $groups {
    if {[catch {find_timing_paths -path_delay max -path_group [list $name] \
        -group_path_count 5 -endpoint_path_count 1} paths] || [llength $paths] == 0} {
      continue
    }
    dict set result $name [get_property [lindex $paths 0] slack]
    puts $channel "\n$name"
    foreach path $paths {
      puts $channel "  [describe_path $path]"
    }
  }
  close $channel

  # Append the worst paths in full
  sta::redirect_file_append_begin $file
  report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -group_path_count 2 -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end

  puts [format "timing: %s WNS %.1f ps, TNS %.1f ps, worst hold %.1f ps" \
    $stage $wns $tns $hold]
  return $result
}

# Return a clock's arrival at a pin, midway between early and late, at one
# corner of several or at the only one
proc clock_pin_arrival {pin clock corner} {
  if {[llength [sta::scenes]] > 1} {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 3 $pin
    set text [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
      error "timing: no arrival of $clock at [get_full_name $pin]"
    }
  } else {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
  }
  expr {($early + $late) / 2.0}
}

# Write each clock's insertion delay and skew at the register clock pins,
# midway between the early and late arrivals, at the first corner. Clock
# gates are no sinks.
proc report_clock_trees {stage file} {
  set corner [expr {[info exists ::lane_corners] ? [lindex $::lane_corners 0] : ""}]
  set channel [open $file w]
  set result {}
  foreach clock [get_clocks *] {
    set name [get_full_name $clock]
    set arrivals {}
    foreach pin [all_registers -clock_pins -rise_clock $clock] {
      if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} {
        continue
      }
      lappend arrivals [list [clock_pin_arrival $pin $name $corner] [get_full_name $pin]]
    }
    if {![llength $arrivals]} {
      error "timing: clock $name reaches no register"
    }
    set sorted [lsort -real -index 0 $arrivals]
    set first [lindex $sorted 0]
    set last [lindex $sorted end]
    set sum 0.0
    foreach entry $sorted {
      set sum [expr {$sum + [lindex $entry 0]}]
    }
    set mean [expr {$sum / [llength $sorted]}]
    set skew [expr {[lindex $last 0] - [lindex $first 0]}]
    set line [format "%s: %s at %s, %d sinks, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
      $stage $name $corner [llength $sorted] [lindex $first 0] [lindex $last 0] $mean $skew]
    puts "timing: $line"
    puts $channel $line
    puts $channel "  earliest [lindex $first 1], latest [lindex $last 1]"
    dict set result $name [dict create min [lindex $first 0] max [lindex $last 0] mean $mean skew $skew]
  }
  close $channel
  return $result
}
