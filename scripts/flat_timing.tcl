# Flat setup and hold slack across both levels

set check_name flat_timing
source [file join [file dirname [file normalize [info script]]] flat_load.tcl]
set report_file [setting FLAT_REPORT]

# Give the part of the design that holds an endpoint: a slice instance, the
# top's own logic or the top's output ports
proc part_of {name} {
  if {[regexp {^(u_slice_\d+)/} $name -> slice]} {
    return $slice
  }
  if {[string first / $name] < 0} {
    return ports
  }
  return top
}

# Take the worst setup and hold slack of every endpoint, by the part it ends in
# Slack beyond 1e20 ps marks an endpoint that no path of this mode reaches.
set parts [concat ports top $slices]
foreach part $parts {
  foreach side {setup hold} {
    set worst($part,$side) ""
    set worst_pin($part,$side) ""
    set failing($part,$side) 0
    set total($part,$side) 0.0
  }
}
set endpoint_count 0
set unreached {}
foreach pin [sta::endpoints] {
  incr endpoint_count
  set name [get_full_name $pin]
  set part [part_of $name]
  if {![info exists worst($part,setup)]} {
    fail "endpoint $name lies in no known part"
  }
  foreach {side property} {setup slack_max hold slack_min} {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack]} {
      fail "$side slack of $name is unreadable ($slack)"
    }
    if {$slack > 1e20} {
      if {$side eq "setup"} {
        lappend unreached $name
      }
      continue
    }
    if {$worst($part,$side) eq "" || $slack < $worst($part,$side)} {
      set worst($part,$side) $slack
      set worst_pin($part,$side) $name
    }
    if {$slack < 0} {
      incr failing($part,$side)
      set total($part,$side) [expr {$total($part,$side) + $slack}]
    }
  }
}
if {$endpoint_count == 0} {
  fail "no timing endpoint found"
}
puts "$check_name: $endpoint_count endpoints, [llength $unreached] reached by no path in $mode mode"
if {[llength $unreached] > 0} {
  puts "$check_name: unreached endpoints include [lrange $unreached 0 7]"
}

# Print the table of parts and sum up the whole design
set misses 0
set table "| part | setup WNS (ps) | setup TNS (ps) | failing | hold WNS (ps) | hold TNS (ps) | failing |\n"
foreach side {setup hold} {
  set all_worst($side) ""
  set all_total($side) 0.0
  set all_failing($side) 0
}
foreach part $parts {
  set row "| $part"
  foreach side {setup hold} {
    if {$worst($part,$side) eq ""} {
      puts "$check_name: MISS, no $side path ends in $part"
      incr misses
      append row " | none | | "
      continue
    }
    append row [format " | %.1f | %.1f | %d" $worst($part,$side) $total($part,$side) $failing($part,$side)]
    if {$all_worst($side) eq "" || $worst($part,$side) < $all_worst($side)} {
      set all_worst($side) $worst($part,$side)
    }
    set all_total($side) [expr {$all_total($side) + $total($part,$side)}]
    incr all_failing($side) $failing($part,$side)
    if {$worst($part,$side) < 0} {
      puts "$check_name: MISS, $side slack [format %.1f $worst($part,$side)] ps in $part at $worst_pin($part,$side)"
      incr misses
    }
  }
  append table "$row |\n"
}
append table [format "| all | %.1f | %.1f | %d | %.1f | %.1f | %d |\n" \
  $all_worst(setup) $all_total(setup) $all_failing(setup) $all_worst(hold) $all_total(hold) $all_failing(hold)]
puts -nonewline $table

# Take the worst paths across each slice's edge, into it and out of it
set crossing "| slice | in, setup (ps) | in, hold (ps) | out, setup (ps) | out, hold (ps) |\n"
foreach slice $slices {
  set row "| $slice"
  foreach direction {input output} {
    set pins {}
    foreach pin [get_pins -quiet -filter "direction == $direction" $slice/*] {
      if {[get_full_name $pin] ne "$slice/clk"} {
        lappend pins $pin
      }
    }
    foreach delay {max min} {
      set slack ""
      if {[llength $pins] > 0} {
        foreach path [find_timing_paths -path_delay $delay -through $pins -group_path_count 1] {
          set path_slack [get_property $path slack]
          if {$slack eq "" || $path_slack < $slack} {
            set slack $path_slack
          }
        }
      }
      if {$slack eq ""} {
        puts "$check_name: MISS, no $delay path crosses the $direction pins of $slice"
        incr misses
        append row " | none"
      } else {
        append row [format " | %.1f" $slack]
      }
    }
  }
  append crossing "$row |\n"
}
puts -nonewline $crossing
# Time scan_en from its port to the pins it reaches, in shift mode, where it is free
# Its settle time runs from the port to the latest arrival at the ends of its worst paths,
# which are the scan enables, clock gate test enables and SRAM chip enables.
proc pin_arrival {pin delay} {
  set rise [get_property $pin arrival_${delay}_rise]
  set fall [get_property $pin arrival_${delay}_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    fail "arrival at [get_full_name $pin] is unreadable ($rise, $fall)"
  }
  return [expr {$delay eq "max" ? max($rise, $fall) : min($rise, $fall)}]
}

if {$mode eq "shift"} {
  set scan_enable [get_ports -quiet scan_en]
  if {[llength $scan_enable] != 1} {
    fail "no scan_en port"
  }
  foreach {side delay} {setup max hold min} {
    set ends [find_timing_paths -from $scan_enable -path_delay $delay -group_path_count 5000 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      puts "$check_name: MISS, no $side path starts at scan_en"
      incr misses
      continue
    }
    set start [pin_arrival $scan_enable $delay]
    set scan_worst($side) ""
    set scan_settle($side) ""
    foreach path_end $ends {
      set slack [get_property $path_end slack]
      set delay_ps [expr {[pin_arrival [get_property $path_end endpoint] $delay] - $start}]
      if {$scan_worst($side) eq "" || $slack < $scan_worst($side)} {
        set scan_worst($side) $slack
      }
      if {$scan_settle($side) eq "" || ($delay eq "max" && $delay_ps > $scan_settle($side))
          || ($delay eq "min" && $delay_ps < $scan_settle($side))} {
        set scan_settle($side) $delay_ps
      }
    }
    puts [format "$check_name: scan_en %s, %d paths, worst slack %.1f ps, %s delay from the port %.1f ps" \
      $side [llength $ends] $scan_worst($side) [expr {$delay eq "max" ? "longest" : "shortest"}] $scan_settle($side)]
    if {$scan_worst($side) < 0} {
      puts [format "$check_name: MISS, %s slack %.1f ps from scan_en" $side $scan_worst($side)]
      incr misses
    }
  }
  if {[info exists scan_settle(setup)]} {
    puts [format "FIGURE flat_shift_%s_scan_en_settle_ps %.1f" $corner $scan_settle(setup)]
  }
}

puts [format "FIGURE flat_%s_%s_setup_wns_ps %.1f" $mode $corner $all_worst(setup)]
puts [format "FIGURE flat_%s_%s_setup_tns_ps %.1f" $mode $corner $all_total(setup)]
puts [format "FIGURE flat_%s_%s_hold_wns_ps %.1f" $mode $corner $all_worst(hold)]
puts [format "FIGURE flat_%s_%s_hold_tns_ps %.1f" $mode $corner $all_total(hold)]

# Keep the table and the worst paths of each side
set report [open $report_file w]
puts $report "Flat timing, $mode mode, $corner corner"
puts $report "top netlist $top_netlist, slice netlist $slice_netlist"
puts $report "top parasitics $top_spef, slice parasitics $slice_spef"
puts $report ""
puts -nonewline $report $table
puts $report ""
puts -nonewline $report $crossing
if {[info exists scan_settle(setup)] && [info exists scan_settle(hold)]} {
  puts $report ""
  puts $report "| signal | setup WNS (ps) | longest delay (ps) | hold WNS (ps) | shortest delay (ps) |"
  puts $report [format "| scan_en | %.1f | %.1f | %.1f | %.1f |" \
    $scan_worst(setup) $scan_settle(setup) $scan_worst(hold) $scan_settle(hold)]
}
close $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap input_pins} -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 3 -fields {slew cap input_pins} -digits 1 >> $report_file

# Add the worst failing path of each part and side
foreach part $parts {
  foreach {side delay} {setup max hold min} {
    if {$worst($part,$side) eq "" || $worst($part,$side) >= 0} {
      continue
    }
    set name $worst_pin($part,$side)
    set end [expr {$part eq "ports" ? [get_ports $name] : [get_pins $name]}]
    report_checks -path_delay $delay -to $end -fields {slew cap input_pins} -digits 1 >> $report_file
  }
}
puts "$check_name: report in $report_file"

if {$misses > 0} {
  fail "$misses misses in $mode mode at the $corner corner"
}
puts "$check_name: PASS, $mode mode at the $corner corner"
