# Timing ECO on the routed database

source [file dirname [info script]]/common.tcl
source $flow_dir/corner_report.tcl
source $flow_dir/route_checks.tcl
set timing_report $results_dir/reports/6_2_eco_timing.rpt
file delete -force $timing_report

set ::clock_tree_built 1
load_stage 6_route
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]

# Time the routed wires as extracted
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/6_2_eco_before.spef
read_spef $results_dir/6_2_eco_before.spef
set_case_analysis 0 [get_ports scan_en]
report_corner_slack "6_2_eco routed" $timing_report

# Note every cell's master and place, to find what the repair changes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair setup in the func mode, then hold with scan_en free
# As at global routing, hold repair runs with no setup check from scan_en.
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin
set_case_analysis 0 [get_ports scan_en]
report_corner_slack "6_2_eco repair" $timing_report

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
set drc_report $results_dir/reports/6_2_eco_drc.rpt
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
set antennas [check_antennas -report_file $results_dir/reports/6_2_eco_antenna.rpt]
if {$antennas != 0} {
  error "the ECO left $antennas antenna violations"
}
puts "eco: no router or antenna violations"

save_stage 6_2_eco

# Report the timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/6_2_eco.spef
read_spef $results_dir/6_2_eco.spef
report_corner_slack "6_2_eco extracted" $timing_report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $results_dir/reports/6_2_eco_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $results_dir/reports/6_2_eco_paths.rpt
