# Top level synthesis

# arguments: output folder, SDC, then the RTL files
set out_dir [lindex $argv 0]
set sdc [lindex $argv 1]
set sources [lrange $argv 2 end]
set top omu_top
file mkdir $out_dir

source [file join [file dirname [info script]] synth_common.tcl]

# read the RTL, with the hardened slice as a black box
read_rtl -top $top -blackbox omu_slice {*}$sources
link_design $top

# read the functional constraints
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $sdc

# keep the clock gate cells
set clock_gates [get_cells -hierarchical -filter "ref_name == $::env(SYNTH_CLOCK_GATE)"]
puts "synth_top: [llength $clock_gates] clock gate cells kept"
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

# map for the slow corner
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

write_results $out_dir $top
