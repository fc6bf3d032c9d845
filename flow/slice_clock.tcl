# Clock latency inside the routed slice

# The figure is the flat clock check's inside part, read on the slice alone:
# each register and SRAM clock pin midway between its early and late rising
# arrival, counted from the earliest cell input on the clk net, at the slow
# corner with the extracted parasitics of the routed slice.
set single_corner slow
source [file dirname [info script]]/common.tcl
set report_file $results_dir/reports/slice_clock.rpt
set spef $results_dir/${design}_slow.spef
foreach path [list $results_dir/final.odb $spef] {
  if {![file readable $path]} {
    puts "slice_clock: FAIL, cannot read $path"
    exit 1
  }
}
read_db $results_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $spef
set block [ord::get_db_block]

# Give a pin's arrival midway between early and late, ps
proc clock_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  foreach arrival [list $early $late] {
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      puts "slice_clock: FAIL, no clock arrival at [get_full_name $pin]"
      exit 1
    }
  }
  return [expr {($early + $late) / 2.0}]
}

# Find the clock entry, the earliest cell input on the clk net
set entry ""
foreach pin [get_pins -quiet -of_objects [get_nets clk] -filter "direction == input"] {
  set arrival [clock_arrival $pin]
  if {$entry eq "" || $arrival < $entry} {
    set entry $arrival
    set entry_pin [get_full_name $pin]
  }
}
if {$entry eq ""} {
  puts "slice_clock: FAIL, the clock reaches no cell"
  exit 1
}

# Measure every flop and SRAM clock pin from the entry
set sinks [all_registers -rise_clock clk -edge_triggered -clock_pins]
if {[llength $sinks] == 0} {
  puts "slice_clock: FAIL, no register clock pin found"
  exit 1
}
set items {}
set sram_items {}
foreach pin $sinks {
  set item [list [expr {[clock_arrival $pin] - $entry}] [get_full_name $pin]]
  lappend items $item
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sram_items $item
  }
}
set srams [llength $sram_items]
set items [lsort -real -index 0 $items]
set earliest [lindex $items 0 0]
set latest [lindex $items end 0]

# Give the routed length of a net, um
proc net_length {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    return 0.0
  }
  return [expr {[[$net getWire] getLength] / double([$::block getDbUnitsPerMicron])}]
}

# Walk from a sink up to the entry, one stage a line
proc branch {sink_name} {
  set lines {}
  set pin [get_pins $sink_name]
  while {1} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set net_name [get_full_name $net]
    set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    set length [net_length $net_name]
    if {[llength $driver] == 0} {
      lappend lines [format "  %-44s %-24s %7.1f ps  fanout %4d  wire %6.1f um" \
        port:$net_name "" [expr {[clock_arrival $pin] - $::entry}] $fanout $length]
      break
    }
    set cell [get_cells -of_objects $driver]
    set inst [$::block findInst [get_full_name $cell]]
    set location ""
    if {$inst ne "NULL"} {
      lassign [$inst getLocation] x y
      set units [$::block getDbUnitsPerMicron]
      set location [format "(%.1f, %.1f)" [expr {$x / double($units)}] [expr {$y / double($units)}]]
    }
    lappend lines [format "  %-44s %-24s %7.1f ps  fanout %4d  wire %6.1f um  %s" \
      [get_full_name $cell] [get_property $cell ref_name] [expr {[clock_arrival $driver] - $::entry}] \
      $fanout $length $location]
    set input ""
    foreach candidate {A CLK} {
      set found [get_pins -quiet [get_full_name $cell]/$candidate]
      if {[llength $found] == 1} {
        set input $found
        break
      }
    }
    if {$input eq ""} {
      break
    }
    set pin $input
  }
  return [lreverse $lines]
}

# Write the report
set report [open $report_file w]
set text [format "slice_clock: %d sinks, %d SRAMs, entry %s\n" [llength $sinks] $srams $entry_pin]
append text [format "slice_clock: inside latest %.1f ps (%s), earliest %.1f ps, skew %.1f ps\n" \
  $latest [lindex $items end 1] $earliest [expr {$latest - $earliest}]]
append text "slice_clock: latest sinks\n"
foreach item [lrange [lreverse $items] 0 11] {
  append text [format "  %7.1f ps  %s\n" {*}$item]
}
append text "slice_clock: SRAM clock pins\n"
foreach item [lsort -real -index 0 $sram_items] {
  append text [format "  %7.1f ps  %s\n" {*}$item]
}
append text "slice_clock: latest branch, arrival at each driver's output from the entry\n"
append text "[join [branch [lindex $items end 1]] \n]\n"
puts -nonewline $text
puts -nonewline $report $text
close $report
puts [format "FIGURE slice_clock_inside_ps %.1f" $latest]
puts [format "FIGURE slice_clock_skew_ps %.1f" [expr {$latest - $earliest}]]
puts "slice_clock: report in $report_file"
