# Slice views for the top's trial

# Load one corner a session, since a view written with several corners loaded
# takes the slow clock-to-output into its fast arcs too
set single_corner [expr {$::env(FLOW_STAGE) eq "views_fast" ? "fast" : "slow"}]
source [file dirname [info script]]/common.tcl

# Read the constraints without port drivers, which the top supplies
set ::env(SDC_NO_PORT_DRIVERS) 1

# Take the trial tree, so that the model carries the slice's clock latency
# The top's tree balances its own registers against that latency.
set ::clock_tree_built 1
load_stage 5_cts_trial
set_propagated_clock [all_clocks]

# Write the abstract with every routing layer closed over the core
if {$single_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results_dir/${design}_trial.lef
}

# Write the timing model of this corner
estimate_parasitics -placement
if {$single_corner eq "slow"} {
  write_timing_model -library_name ${design}_trial $results_dir/${design}_trial.lib
} else {
  write_timing_model -library_name ${design}_trial_fast $results_dir/${design}_trial_fast.lib
}
