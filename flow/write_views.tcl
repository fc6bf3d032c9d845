# Slice views for the top's trial

source [file dirname [info script]]/common.tcl

# Read the constraints without port drivers, which the top supplies
set ::env(SDC_NO_PORT_DRIVERS) 1
load_stage 4_place

# Write the abstract with every routing layer closed over the core
write_abstract_lef -bloat_occupied_layers $results_dir/$design.lef

# Write a timing model at the slow corner with ideal clocks
estimate_parasitics -placement
write_timing_model -library_name ${design}_trial $results_dir/${design}_trial.lib
