# Global and detailed routing

source [file dirname [info script]]/common.tcl
source $flow_dir/corner_report.tcl
source $flow_dir/route_checks.tcl
set timing_report $results_dir/reports/6_route_timing.rpt

# Time the ports against the built tree, as sign-off does
set ::clock_tree_built 1

# Route signals on M2 to M5 and clocks on M4 and M5, under the slice's M5 straps
# Clocks on the upper layers see about a third of the M2 resistance per um.
set clock_routing_layer M4
set route_layers $min_routing_layer-$max_routing_layer
set clock_layers $clock_routing_layer-$max_routing_layer

# Global routing capacity cut per layer
# The kit's cut of 0.25 on every layer left 288 gcell edges over the cut
# capacity after the tree, and 0.1 on M2 and M3 still 2. With no cut no edge
# is over, and detailed routing closes in about two minutes.
set layer_adjustments {M2 0.0 M3 0.0 M4 0.0 M5 0.0}

# Route globally, or route again after edits, and stop on any overflow
# The router writes its congestion report only when some gcell edge is over
# its adjusted capacity, so a report after the route means overflow.
proc global_route_checked {report args} {
  file delete -force $report
  global_route -congestion_report_file $report -verbose {*}$args
  if {![grt::have_routes]} {
    error "global routing left nets without routes"
  }
  if {[file exists $report]} {
    set overflow [llength [regexp -all -inline {violation type:} [read_text $report]]]
    puts "route: $overflow gcell edges over capacity, see $report"
    error "global routing left overflow"
  }
  puts "route: no overflow"
}

proc global_route_end_checked {report} {
  global_route_checked $report -end_incremental
}

if {$::env(FLOW_STAGE) eq "6_1_global"} {
  file delete -force $timing_report
  load_stage 5_cts
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $route_layers -clock $clock_layers
  dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  # Route globally, and stop on any overflow
  set congestion_report $results_dir/reports/6_1_global_congestion.rpt
  global_route_checked $congestion_report
  estimate_parasitics -global_routing
  set_case_analysis 0 [get_ports scan_en]
  report_corner_slack "6_1_global routed" $timing_report

  # Repair slew, capacitance and fanout on the global routes, where the level asks for it
  if {$route_design_repair} {
    repair_design
    global_route -start_incremental
    detailed_placement
    global_route_end_checked $congestion_report
    estimate_parasitics -global_routing
    report_corner_slack "6_1_global design repair" $timing_report
  }

  # Repair setup in the func mode, then hold with scan_en free
  # Setup from scan_en into the slices' long scan enable trees misses by far
  # in the func mode, where scan_en is constant; the shift mode gives it 10 ns.
  # Hold repair runs without that setup check, or it would take its buffers back.
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $tree_setup_margin
  report_corner_slack "6_1_global setup repair" $timing_report
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  repair_timing -hold -hold_margin $tree_hold_margin
  set_case_analysis 0 [get_ports scan_en]
  report_corner_slack "6_1_global hold repair" $timing_report
  global_route -start_incremental
  detailed_placement
  global_route_end_checked $congestion_report
  check_placement -verbose

  save_stage 6_1_global

  # Report the timing on the final global routes
  estimate_parasitics -global_routing
  report_corner_slack "6_1_global legal" $timing_report
  report_design_area
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $results_dir/reports/6_1_global_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    >> $results_dir/reports/6_1_global_paths.rpt
} else {
  load_stage 6_1_global
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $route_layers -clock $clock_layers

  # Route in detail, with wire on M1 only where the router reaches pins
  set drc_report $results_dir/reports/6_route_drc.rpt
  file delete -force $drc_report
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $drc_report -verbose 1

  # Stop on any violation left by the router, but those between two fixed macros
  # A marker between the abstracts of two macros, with no wire in it, comes
  # from the floorplan and no routing can mend it, so it is listed and passed.
  set violations [detailed_route_num_drvs]
  set macro_markers [macro_only_markers $drc_report]
  foreach marker $macro_markers {
    puts "route: marker between fixed macros alone, from the floorplan: $marker"
  }
  set wire_violations [expr {$violations - [llength $macro_markers]}]

  # Route the nets of any remaining marker again, once
  # A short left after the router's last pass is usually cleared by taking
  # the wires of its nets up and routing them anew from their guides.
  if {$wire_violations != 0} {
    set nets [marker_nets $drc_report]
    puts "route: $wire_violations router violations remain, routing [llength $nets] nets again: [join $nets { }]"
    foreach name $nets {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    file rename -force $drc_report $results_dir/reports/6_route_drc_first.rpt
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
      -output_drc $drc_report -verbose 1
    set violations [detailed_route_num_drvs]
    set macro_markers [macro_only_markers $drc_report]
    set wire_violations [expr {$violations - [llength $macro_markers]}]
  }
  if {$wire_violations != 0} {
    puts "route: $wire_violations router violations remain, see $drc_report"
    error "detailed routing left $wire_violations violations"
  }
  puts "route: no router violations on wires ([llength $macro_markers] between fixed macros alone)"

  # Stop on any antenna violation
  set antennas [check_antennas -report_file $results_dir/reports/6_route_antenna.rpt]
  if {$antennas != 0} {
    puts "route: $antennas antenna violations, see $results_dir/reports/6_route_antenna.rpt"
    error "antenna check failed"
  }
  puts "route: no antenna violations"

  save_stage 6_route

  # Report the timing on extracted wires, after the checkpoint is written
  # Extraction drops the router's patches, so it follows the checkpoint.
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $results_dir/6_route.spef
  read_spef $results_dir/6_route.spef
  set_case_analysis 0 [get_ports scan_en]
  report_corner_slack "6_route extracted" $timing_report
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $results_dir/reports/6_route_paths.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $results_dir/reports/6_route_paths.rpt
}
