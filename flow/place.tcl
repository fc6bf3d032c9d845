# Placement

source [file dirname [info script]]/common.tcl
source $flow_dir/scan.tcl
source $flow_dir/spares.tcl
load_stage 3_scan

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Fence the top's link stations into the channel and its logic to the west end
if {$level eq "top"} {
  source $flow_dir/top/stations.tcl
  fence_link_stations
  fence_top_logic
}

# Buffer every port but the clock, so that no port meets logic directly
buffer_ports

# Reserve the places of the spare modules
reserve_spares

# Place for wire length to order the scan chains
global_placement -density $place_density
if {$level eq "slice"} {
  stitch_scan_chains $scan_chains "" $results_dir/reports/scan_chains.txt
} else {
  stitch_scan_chains $scan_chains $last_slice $results_dir/reports/scan_chains.txt
}

# Place again with timing and routing demand in view
global_placement -incremental -timing_driven -routability_driven -density $place_density

# Put the spare modules in at their reserved places
insert_spares

# Repair slew, capacitance and fanout, including the scan enable tree
estimate_parasitics -placement
repair_design

# Legalize, then fix the spare modules where they stand
detailed_placement
fix_spares $results_dir/reports/spares.txt

# Repair setup, then hold with a margin, where the level asks for it
# Hold is repaired against ideal clocks here, so the margin stands in for
# the skew that the tree adds.
# At the top, setup is repaired with scan_en held low, as in the func mode,
# because the slice's scan enable tree is far longer than a cycle; hold is
# then repaired with scan_en free, so that shift paths get their buffers,
# and with no setup check from scan_en, whose misses would otherwise make
# hold repair take its buffers back.
if {[info exists place_setup_margin]} {
  estimate_parasitics -placement
  if {$level eq "top"} {
    set_case_analysis 0 [get_ports scan_en]
  }
  repair_timing -setup -setup_margin $place_setup_margin
  if {$level eq "top"} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
  }
  repair_timing -hold -hold_margin $place_hold_margin
  detailed_placement
}
check_placement -verbose
check_spares $results_dir/reports/spares.txt

save_stage 4_place

# Report area and timing at the slow corner
estimate_parasitics -placement

# Time the top as the func mode does, with scan_en low
if {$level eq "top"} {
  set_case_analysis 0 [get_ports scan_en]
}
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
report_worst_slack -min

# Count cells by threshold voltage, against the SLVT share
array set vt_count {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    incr vt_count($vt)
  }
}
set vt_total [expr {$vt_count(L) + $vt_count(R) + $vt_count(SL)}]
set vt_line [format "cells %d: LVT %d, RVT %d, SLVT %d (%.1f%%)" $vt_total $vt_count(L) $vt_count(R) \
  $vt_count(SL) [expr {100.0 * $vt_count(SL) / $vt_total}]]
puts $vt_line
set area_report [open $results_dir/reports/4_place_area.rpt a]
puts $area_report $vt_line
close $area_report

# Write the worst paths with the clock expanded
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $results_dir/reports/4_place_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
  >> $results_dir/reports/4_place_paths.rpt

# Report hold at the top with scan_en free as well, for the shift paths
if {$level eq "top"} {
  unset_case_analysis [get_ports scan_en]
  puts "scan_en free:"
  report_worst_slack -min
}

# Route globally to judge congestion, outside the checkpoint
file delete -force $results_dir/reports/4_place_congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $results_dir/reports/4_place_congestion.rpt
