# Synthesis settings of both levels

# pin the thread count
set_thread_count $::env(SYNTH_THREADS)

# read the slow libraries, standard cells first and the SRAMs last
foreach library $::env(SYNTH_LIBS) {
  read_liberty $library
}
read_lef $::env(SYNTH_LEFS)

# bar cells without a scan twin and those the platform bars
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -low $::env(SYNTH_TIE_LOW) -high $::env(SYNTH_TIE_HIGH)

# Keep every register of the source under its own name and polarity, so that
# the register-by-register check against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# name the synchronous reset
set_reset_inputs rst_n

# report the results of one level
proc write_results {out_dir top} {
  write_netlist $out_dir/$top.v
  write_register_record $out_dir/$top.registers.tsv
  report_checks -path_count 10 > $out_dir/timing.rpt
  report_worst_slack -max > $out_dir/worst_slack.rpt
  report_tns -max > $out_dir/tns.rpt
  report_cell_usage > $out_dir/cells.rpt
  report_design_area > $out_dir/area.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
  write_summary $out_dir $top
}

# write cell counts, threshold mix, area and worst slack
proc write_summary {out_dir top} {
  set counts [dict create cells 0 registers 0 clock_gates 0 macros 0 L 0 R 0 SL 0]
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match fakeram_* $master] || $master eq "omu_slice"} {
      dict incr counts macros
      continue
    }
    dict incr counts cells
    if {[regexp {^(DFF|SDF)} $master]} {
      dict incr counts registers
    }
    if {[string match ICG* $master]} {
      dict incr counts clock_gates
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
      dict incr counts $flavour
    }
  }
  set area_file [open $out_dir/area.rpt]
  set area_text [read $area_file]
  close $area_file
  regexp {([0-9.]+)} $area_text -> area
  set cells [dict get $counts cells]
  set share [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 0.0}]
  set summary [open $out_dir/summary.txt w]
  puts $summary "design $top"
  puts $summary "cells $cells"
  puts $summary "registers [dict get $counts registers]"
  puts $summary "clock_gates [dict get $counts clock_gates]"
  puts $summary "macros [dict get $counts macros]"
  puts $summary "area_um2 $area"
  puts $summary "lvt_cells [dict get $counts L]"
  puts $summary "rvt_cells [dict get $counts R]"
  puts $summary "slvt_cells [dict get $counts SL]"
  puts $summary [format "slvt_percent %.1f" $share]
  puts $summary [format "worst_slack_ps %.1f" [worst_slack -max]]
  puts $summary [format "total_negative_slack_ps %.1f" [total_negative_slack -max]]
  close $summary
  set summary [open $out_dir/summary.txt]
  puts "synthesis summary of $top:"
  puts [read $summary]
  close $summary
}
