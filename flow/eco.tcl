# Timing ECO on the routed database

# The timing repair runs once, and a second round buffers the nets whose slew
# the first round's own cells and wires left over the target, which only an
# extraction of the routed result can show.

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

# Note every cell's master and place, to find what the repair changes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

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

# Buffer each net whose slew breaks the ECO's target, between its driver and loads
# This follows hold repair, whose delay cells can leave a long net over its limit.
# Design repair on the top's routes would buffer thousands of channel wires
# that meet their limits, so only the nets that break one get a buffer. The
# target lies 5% under the Liberty's 320 ps, for the gap between this
# extraction and sign-off's.
# Free scan_en for the check, since its case analysis leaves the scan enable
# tree's nets constant and unchecked, where sign-off read 327 ps on one (r24)
set_max_transition $eco_slew_limit [current_design]
unset_case_analysis [get_ports scan_en]
with_output_to_variable slew_text {report_check_types -max_slew -violators}
set_case_analysis 0 [get_ports scan_en]
set slew_nets [dict create]
foreach line [split $slew_text "\n"] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      error "eco: slew report names a pin that is not found: $pin_name"
    }
    dict set slew_nets [get_full_name [get_nets -of_objects $pin]] 1
  }
}
set slew_buffers 0
foreach net_name [dict keys $slew_nets] {
  set net [$block findNet $net_name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isOutputSignal]} {
      set driver [list $x $y]
    } else {
      lappend loads [list $x $y]
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    puts "eco: net $net_name breaks its slew limit and has no cell driver, left as it is"
    continue
  }
  set load_x 0
  set load_y 0
  foreach load $loads {
    set load_x [expr {$load_x + [lindex $load 0]}]
    set load_y [expr {$load_y + [lindex $load 1]}]
  }
  set driver_x [ord::dbu_to_microns [lindex $driver 0]]
  set driver_y [ord::dbu_to_microns [lindex $driver 1]]
  set centre_x [ord::dbu_to_microns [expr {$load_x / [llength $loads]}]]
  set centre_y [ord::dbu_to_microns [expr {$load_y / [llength $loads]}]]

  # Space the buffers evenly, at most eco_slew_span apart, nearest the driver first
  # One buffer halfway along 312 um left its 156 um far half at 349 ps. Each
  # new buffer drives the net's loads, so the chain grows towards them.
  set length [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
  set count [expr {max(1, int(ceil($length / $eco_slew_span)) - 1)}]
  for {set index 1} {$index <= $count} {incr index} {
    set share [expr {double($index) / ($count + 1)}]
    set x [expr {$driver_x + $share * ($centre_x - $driver_x)}]
    set y [expr {$driver_y + $share * ($centre_y - $driver_y)}]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net $net_name -location [list $x $y] \
      -buffer_name eco_slew -net_name eco_slew
    incr slew_buffers
  }
}
puts "eco: $slew_buffers buffers on nets over their slew limit"
report_corner_slack "$stage slew repair" $timing_report

# Legalize the new and resized cells alone
# Every other cell is locked, so that its wires stay good.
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
puts "eco: [llength [dict keys $touched]] nets to route again"
global_route -end_incremental

# Route the dropped nets in detail and stop on any violation
set drc_report $results_dir/reports/${stage}_drc.rpt
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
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
set antennas [check_antennas -report_file $results_dir/reports/${stage}_antenna.rpt]
if {$antennas != 0} {
  error "the ECO left $antennas antenna violations"
}
puts "eco: no router or antenna violations"

save_stage $stage

# Report the timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/$stage.spef
read_spef $results_dir/$stage.spef
report_corner_slack "$stage extracted" $timing_report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $results_dir/reports/${stage}_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $results_dir/reports/${stage}_paths.rpt
