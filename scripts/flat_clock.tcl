# Flat clock insertion delay and skew across both levels

set check_name flat_clock
source [file join [file dirname [file normalize [info script]]] flat_load.tcl]
set report_file [setting FLAT_REPORT]
set insertion_limit [setting FLAT_INSERTION_LIMIT_PS]
set skew_limit [setting FLAT_SKEW_LIMIT_PS]
set top_part_limit [setting FLAT_TOP_PART_LIMIT_PS]
set slice_part_limit [setting FLAT_SLICE_PART_LIMIT_PS]

# Give a pin's arrival of the rising clock edge from the clk port, midway
# between its early and late arrivals as sign-off's own clock figures are, so
# the SDC's 5% derate widens neither the latency nor the skew
if {[llength [get_clocks -quiet clk]] != 1} {
  fail "no clock clk"
}
proc clock_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  foreach arrival [list $early $late] {
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      fail "no clock arrival at [get_full_name $pin]"
    }
  }
  return [expr {($early + $late) / 2.0}]
}

# Find where the clock enters each slice: the cells on its clk port's net
foreach slice $slices {
  set net [get_nets -quiet $slice/clk]
  if {[llength $net] != 1} {
    fail "no clock net inside $slice"
  }
  set entry($slice) ""
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property $pin is_hierarchical]} {
      continue
    }
    set arrival [clock_arrival $pin]
    if {$entry($slice) eq "" || $arrival < $entry($slice)} {
      set entry($slice) $arrival
      set entry_pin($slice) [get_full_name $pin]
    }
  }
  if {$entry($slice) eq ""} {
    fail "the clock of $slice reaches no cell"
  }
}

# Collect every flop and SRAM clock pin
# Clock gates are cells of the tree, not registers, and are not among them.
set sinks [all_registers -rise_clock clk -edge_triggered -clock_pins]
if {[llength $sinks] == 0} {
  fail "no register clock pin found"
}

# Stop on registers that this check does not measure
set others [concat [all_registers -fall_clock clk -edge_triggered -clock_pins] \
                   [all_registers -level_sensitive -clock_pins]]
if {[llength $others] > 0} {
  fail "[llength $others] falling-edge registers or latches are not measured here, for example\
    [get_full_name [lindex $others 0]]"
}

# Measure each sink, and the inside part of each slice's sinks from its entry
set parts [concat top $slices]
foreach part $parts {
  set sink_count($part) 0
  set srams($part) 0
}
set earliest ""
set latest ""
foreach pin $sinks {
  set name [get_full_name $pin]
  set arrival [clock_arrival $pin]
  set part top
  regexp {^(u_slice_\d+)/} $name -> part
  if {![info exists sink_count($part)]} {
    fail "sink $name lies in no known part"
  }
  incr sink_count($part)
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr srams($part)
  }
  if {$earliest eq "" || $arrival < $earliest} {
    set earliest $arrival
    set earliest_pin $name
  }
  if {$latest eq "" || $arrival > $latest} {
    set latest $arrival
    set latest_pin $name
  }
  if {![info exists low($part)] || $arrival < $low($part)} {
    set low($part) $arrival
  }
  if {![info exists high($part)] || $arrival > $high($part)} {
    set high($part) $arrival
    set high_pin($part) $name
  }
}

# Print the table of parts and judge each limit
set misses 0
proc judge {ok text} {
  if {$ok} {
    puts "$::check_name: ok    $text"
  } else {
    puts "$::check_name: MISS  $text"
    incr ::misses
  }
}
set table "| part | sinks | SRAMs | earliest (ps) | latest (ps) | clock entry (ps) | inside, latest (ps) |\n"
foreach part $parts {
  if {$sink_count($part) == 0} {
    judge 0 "$part has clock sinks"
    continue
  }
  if {$part eq "top"} {
    append table [format "| top | %d | %d | %.1f | %.1f | | |\n" $sink_count($part) $srams($part) $low($part) $high($part)]
    continue
  }
  set inside [expr {$high($part) - $entry($part)}]
  append table [format "| %s | %d | %d | %.1f | %.1f | %.1f | %.1f |\n" $part $sink_count($part) $srams($part) \
    $low($part) $high($part) $entry($part) $inside]
  judge [expr {$entry($part) <= $top_part_limit}] \
    [format "%s clock entry at %.1f ps, at most %s (%s)" $part $entry($part) $top_part_limit $entry_pin($part)]
  judge [expr {$inside <= $slice_part_limit}] \
    [format "%s inside part %.1f ps, at most %s (%s)" $part $inside $slice_part_limit $high_pin($part)]
}
set skew [expr {$latest - $earliest}]
puts -nonewline $table
judge [expr {$latest <= $insertion_limit}] \
  [format "insertion delay %.1f ps at the latest of %d sinks, at most %s (%s)" $latest [llength $sinks] $insertion_limit $latest_pin]
judge [expr {$skew <= $skew_limit}] \
  [format "skew %.1f ps from %.1f (%s) to %.1f, at most %s" $skew $earliest $earliest_pin $latest $skew_limit]
puts [format "FIGURE flat_clock_insertion_ps %.1f" $latest]
puts [format "FIGURE flat_clock_skew_ps %.1f" $skew]

# Keep the table and the latency report
set report [open $report_file w]
puts $report "Flat clock insertion delay and skew, $mode mode, $corner corner, midway between early and late arrivals"
puts $report "top netlist $top_netlist, slice netlist $slice_netlist"
puts $report "top parasitics $top_spef, slice parasitics $slice_spef"
puts $report ""
puts -nonewline $report $table
puts $report [format "insertion delay %.1f ps (%s)" $latest $latest_pin]
puts $report [format "earliest %.1f ps (%s)" $earliest $earliest_pin]
puts $report [format "skew %.1f ps" $skew]
close $report
report_clock_latency >> $report_file
puts "$check_name: report in $report_file"

if {$misses > 0} {
  fail "$misses misses"
}
puts "$check_name: PASS"
