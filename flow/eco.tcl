# Timing ECO on the routed database

# The timing repair runs once, with one round of slew buffering. A second
# stage buffers, round by round on routed and extracted wires, the nets that
# the first stage's cells and wires left over the slew target, which only an
# extraction of the routed result can show, and stops if one stays over.

source [file dirname [info script]]/common.tcl
source $flow_dir/corner_report.tcl
source $flow_dir/route_checks.tcl
set stage $::env(FLOW_STAGE)
set source_stage [dict get {6_2_eco 6_route 6_3_slew 6_2_eco} $stage]
set timing_report $results_dir/reports/${stage}_timing.rpt
file delete -force $timing_report

set ::clock_tree_built 1
load_stage $source_stage
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]

# Time the routed wires as extracted
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/${stage}_before.spef
read_spef $results_dir/${stage}_before.spef
set_case_analysis 0 [get_ports scan_en]
report_corner_slack "$stage routed" $timing_report


# Give a pin's clock arrival at one corner, midway between early and late, ps
proc clock_pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "eco: no clock arrival at [get_full_name $pin] at the $corner corner"
  }
  return [expr {($early + $late) / 2.0}]
}

# Lower the outputs' hold budget by the gap between the two mean clock arrivals
# The top's constraints count from the mean arrival at its own registers.
# Flat timing counts from the mean over the slices' registers as well, which
# lies later, so the outputs need that much more hold at the top alone.
proc set_port_hold_offset {} {
  set top_arrivals [::clock_arrival::sinks clk]
  set offset 0.0
  foreach corner {slow fast} {
    lassign [read_slice_clock $corner] slice_registers slice_mean
    set top_pins [dict get $top_arrivals $corner]
    set sum [tcl::mathop::+ {*}[dict values $top_pins]]
    set count [dict size $top_pins]
    foreach pin [get_pins u_slice_*/clk] {
      set sum [expr {$sum + $slice_registers * ([clock_pin_arrival $pin $corner] + $slice_mean)}]
      incr count $slice_registers
    }
    set gap [expr {$sum / $count - [::clock_arrival::mean $top_pins]}]
    puts [format "eco: %s corner, flat mean clock arrival %.1f ps after the top's own" $corner $gap]
    set offset [expr {max($offset, $gap)}]
  }
  set_output_delay {*}[at_mean_arrival clk] -min [expr {-$offset}] [all_outputs]
  puts [format "eco: output hold repaired against a budget %.1f ps later" $offset]
}

# Read the slice's register count and mean clock arrival at one corner
proc read_slice_clock {corner} {
  set path [file dirname $::env(FLOW_SLICE_LIB)]/omu_slice_${corner}_clock.txt
  if {![file exists $path]} {
    error "eco: $path is missing"
  }
  set channel [open $path]
  set line [gets $channel]
  close $channel
  if {[scan $line "registers %d mean %f" registers mean] != 2} {
    error "eco: $path reads '$line'"
  }
  return [list $registers $mean]
}

# Note every cell's master and place, to find what the repair changes
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}
set before [cell_places]

global_route -start_incremental

if {$stage eq "6_2_eco"} {
  # Repair setup in the func mode, then hold with scan_en free
  # As at global routing, hold repair runs with no setup check from scan_en.
  repair_timing -setup -setup_margin $eco_setup_margin
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  if {$level eq "top"} {
    set_port_hold_offset
  }
  repair_timing -hold -hold_margin $eco_hold_margin
  if {$level eq "top"} {
    set_output_delay {*}[at_mean_arrival clk] -min 0 [all_outputs]
  }
  set_case_analysis 0 [get_ports scan_en]
  report_corner_slack "$stage repair" $timing_report
}

# Find the nets whose slew breaks the ECO's target, with the worst slew (ps) and the pins over
# Free scan_en for the check, since its case analysis leaves the scan enable
# tree's nets constant and unchecked, where sign-off read 327 ps on one (r24).
# The target lies under the Liberty's 320 ps, for the gap between this
# extraction and sign-off's.
proc slew_violators {} {
  set_max_transition $::eco_slew_limit [current_design]
  unset_case_analysis [get_ports scan_en]
  with_output_to_variable slew_text {report_check_types -max_slew -violators}
  set_case_analysis 0 [get_ports scan_en]
  set nets [dict create]
  foreach line [split $slew_text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name slew]} {
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} {
        error "eco: slew report names a pin that is not found: $pin_name"
      }
      set net_name [get_full_name [get_nets -of_objects $pin]]
      set worst $slew
      set pins {}
      if {[dict exists $nets $net_name]} {
        lassign [dict get $nets $net_name] worst pins
        set worst [expr {max($worst, $slew)}]
      }
      dict set nets $net_name [list $worst [concat $pins [list [get_full_name $pin]]]]
    }
  }
  return $nets
}

# Give a pin's place in microns
proc pin_place {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Buffer each listed net between its driver and the loads over the target, and give the buffer count
# Design repair on the top's routes would buffer thousands of channel wires
# that meet their limits, so only the nets that break one get a buffer. The
# buffers drive only the loads over the target: a buffer that drove every load
# of a net whose loads lay on both sides of its driver left the far one at
# 318 ps in each of three rounds.
proc buffer_slew_nets {nets} {
  set buffers 0
  dict for {net_name entry} $nets {
    lassign $entry slew over_pins
    set driver ""
    set loads {}
    set far {}
    foreach pin [get_pins -of_objects [get_nets $net_name]] {
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      } else {
        lappend loads $pin
        if {[get_full_name $pin] in $over_pins} {
          lappend far $pin
        }
      }
    }
    if {$driver eq "" || [llength $loads] == 0} {
      puts "eco: net $net_name breaks its slew limit and has no cell driver, left as it is"
      continue
    }

    # Take every load when the driver's own pin is over
    if {[llength $far] == 0 || [get_full_name $driver] in $over_pins} {
      set far $loads
    }
    lassign [pin_place $driver] driver_x driver_y
    set centre_x 0.0
    set centre_y 0.0
    foreach pin $far {
      lassign [pin_place $pin] x y
      set centre_x [expr {$centre_x + $x / [llength $far]}]
      set centre_y [expr {$centre_y + $y / [llength $far]}]
    }

    # Space the buffers evenly, at most eco_slew_span apart, nearest the driver first
    # One buffer halfway along 312 um left its 156 um far half at 349 ps. Each
    # new buffer drives the far loads, so the chain grows towards them.
    set length [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
    set count [expr {max(1, int(ceil($length / $::eco_slew_span)) - 1)}]
    for {set index 1} {$index <= $count} {incr index} {
      set share [expr {double($index) / ($count + 1)}]
      set x [expr {$driver_x + $share * ($centre_x - $driver_x)}]
      set y [expr {$driver_y + $share * ($centre_y - $driver_y)}]
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $far -location [list $x $y] \
        -buffer_name eco_slew -net_name eco_slew
      incr buffers
    }
  }
  return $buffers
}

# Legalize the changed cells, route their nets again and give the nets' names
# Every unchanged cell is locked, so that its wires stay good.
proc route_changes {before label} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Drop the wires of every net on a new, resized or moved cell
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $label, [llength [dict keys $touched]] nets to route again"
  global_route -end_incremental

  # Route the dropped nets in detail and stop on any violation
  set drc_report $::results_dir/reports/${::stage}_drc.rpt
  detailed_route -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer \
    -output_drc $drc_report -verbose 1
  set violations [detailed_route_num_drvs]
  set macro_markers [macro_only_markers $drc_report]
  foreach marker $macro_markers {
    puts "eco: marker between fixed macros alone, from the floorplan: $marker"
  }
  set wire_violations [expr {$violations - [llength $macro_markers]}]
  if {$wire_violations != 0} {
    error "the ECO's detailed routing left $wire_violations violations, see $drc_report"
  }
  set antennas [check_antennas -report_file $::results_dir/reports/${::stage}_antenna.rpt]
  if {$antennas != 0} {
    error "the ECO left $antennas antenna violations"
  }
  puts "eco: $label, no router or antenna violations"
  return [dict keys $touched]
}

# Extract the routed wires and time them
proc extract_wires {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::results_dir/$name.spef
  read_spef $::results_dir/$name.spef
}

# Recheck the slew of every net that a round routed again
proc recheck_touched {touched label} {
  set over [slew_violators]
  set missed 0
  foreach net_name $touched {
    if {[dict exists $over $net_name]} {
      puts [format "eco: %s, net %s still over the target at %.1f ps" $label $net_name [lindex [dict get $over $net_name] 0]]
      incr missed
    }
  }
  puts "eco: $label, [llength $touched] nets rechecked, $missed over the target, [dict size $over] over in all"
  return $over
}

# Buffer the slew misses that hold repair left, then route the stage's changes
# This follows hold repair, whose delay cells can leave a long net over its limit.
if {$stage eq "6_2_eco"} {
  set over [slew_violators]
  puts "eco: round 1, [buffer_slew_nets $over] buffers on [dict size $over] nets over the target"
  report_corner_slack "$stage slew repair" $timing_report
  set touched [route_changes $before "round 1"]
  save_stage $stage
  extract_wires $stage
  recheck_touched $touched "round 1"
}

# Buffer again on the routed and extracted wires, round by round, until no net is over
# Each round's buffers and new wires are timed before the next, and a net
# still over the target after the last round stops the flow.
if {$stage eq "6_3_slew"} {
  set over [slew_violators]
  set round 0
  while {[dict size $over] > 0 && $round < $eco_slew_rounds} {
    incr round
    if {$round > 1} {
      set before [cell_places]
      global_route -start_incremental
    }
    puts "eco: round $round, [buffer_slew_nets $over] buffers on [dict size $over] nets over the target"
    set touched [route_changes $before "round $round"]
    extract_wires ${stage}_round$round
    set over [recheck_touched $touched "round $round"]
  }
  if {$round == 0} {
    global_route -end_incremental
    puts "eco: no net over the target, no round needed"
  }
  if {[dict size $over] > 0} {
    dict for {net_name entry} $over {
      puts [format "eco: net %s at %.1f ps, over the target of %s ps" $net_name [lindex $entry 0] $eco_slew_limit]
    }
    error "eco: [dict size $over] nets over the slew target after $round rounds"
  }
  save_stage $stage
  extract_wires $stage
}

# Report the timing on extracted wires
report_corner_slack "$stage extracted" $timing_report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $results_dir/reports/${stage}_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $results_dir/reports/${stage}_paths.rpt
