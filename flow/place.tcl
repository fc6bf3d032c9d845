# Placement

source [file dirname [info script]]/common.tcl
source $flow_dir/scan.tcl
load_stage 3_scan

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Place for wire length to order the scan chains
global_placement -density $place_density
if {$level eq "slice"} {
  stitch_scan_chains $scan_chains "" $results_dir/reports/scan_chains.txt
} else {
  stitch_scan_chains $scan_chains $first_slice $results_dir/reports/scan_chains.txt
}

# Place again with timing and routing demand in view
global_placement -incremental -timing_driven -routability_driven -density $place_density

# Repair slew, capacitance and fanout, including the scan enable tree
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
check_placement -verbose

save_stage 4_place

# Report area and timing at the slow corner
estimate_parasitics -placement
report_design_area > $results_dir/reports/4_place_area.rpt
report_design_area
report_wns > $results_dir/reports/4_place_timing.rpt
report_tns >> $results_dir/reports/4_place_timing.rpt
report_worst_slack -min >> $results_dir/reports/4_place_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  >> $results_dir/reports/4_place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  >> $results_dir/reports/4_place_timing.rpt
report_wns
report_tns

# Route globally to judge congestion, outside the checkpoint
file delete -force $results_dir/reports/4_place_congestion.rpt
global_route -allow_congestion -congestion_report_file $results_dir/reports/4_place_congestion.rpt
