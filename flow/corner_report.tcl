# Timing by corner

# Print setup and hold slack of each loaded corner, in ps, and add the lines
# to a report file
proc report_corner_slack {label report} {
  set file [open $report a]
  foreach scene [sta::scenes] {
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set total [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    set line [format "slack %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
      $label [$scene name] [expr {min($setup, 0.0)}] $total $hold]
    if {$setup > 0} {
      append line [format " (worst setup slack %.1f ps)" $setup]
    }
    puts $line
    puts $file $line
  }
  close $file
}

# Print the late rising arrivals at register and SRAM clock pins, and their
# spread, and add the lines to a report file
# Clock gates are no sinks. The late arrival is the slowest corner's.
proc report_insertion {report limit_ps} {
  set block [ord::get_db_block]
  set arrivals {register {} macro {}}
  foreach pin [get_pins -hierarchical -filter "is_clock == 1 && direction == input"] {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {$inst eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
    dict lappend arrivals $kind [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
  set file [open $report a]
  set all_late {}
  dict for {kind items} $arrivals {
    if {[llength $items] == 0} {
      continue
    }
    set late [lsort -real -index 0 $items]
    lappend all_late {*}$late
    set line [format "insertion %s: %d pins, late %.1f to %.1f ps, latest %s, limit %d ps" $kind \
      [llength $items] [lindex $late 0 0] [lindex $late end 0] [lindex $late end 1] $limit_ps]
    puts $line
    puts $file $line
  }
  set all_late [lsort -real -index 0 $all_late]
  set line [format "insertion all: late %.1f to %.1f ps, spread %.1f ps" [lindex $all_late 0 0] \
    [lindex $all_late end 0] [expr {[lindex $all_late end 0] - [lindex $all_late 0 0]}]]
  puts $line
  puts $file $line
  close $file
}
