# Map slice synthesis

# arguments: output folder, SDC, then the RTL files
set out_dir [lindex $argv 0]
set sdc [lindex $argv 1]
set sources [lrange $argv 2 end]
set top omu_slice
file mkdir $out_dir

source [file join [file dirname [info script]] synth_common.tcl]

# read the RTL
read_rtl -top $top {*}$sources
link_design $top

# read the functional constraints
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $sdc

# Keep every clock gate cell, enabled or not, because each gates a bank's or a table's registers
set clock_gates [get_cells -hierarchical -filter "ref_name == $::env(SYNTH_CLOCK_GATE)"]
puts "synth_slice: [llength $clock_gates] clock gate cells kept"
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

# map for the slow corner
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

write_results $out_dir $top
