# Fill and final database

source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
load_stage 6_3_slew
set_propagated_clock [all_clocks]

# Fill the rows with plain fillers of every threshold flavour
# Each flavour's implant needs fillers of its own. Decap cells placed after
# routing can break spacing to the wires, so none are used.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fillers

# Join the fillers to the supplies and check the rows and the spare modules
global_connect
check_placement -verbose
source $flow_dir/spares.tcl
check_spares $results_dir/reports/spares.txt

# Write the final database, its DEF and the netlist without fillers
save_stage final
write_verilog -remove_cells $fillers $results_dir/final.v

# Report the area of the routed level
set area_report $results_dir/reports/final_area.rpt
report_design_area
report_design_area > $area_report
set filler_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    incr filler_count
  }
}
puts "fillers: $filler_count"
set file [open $area_report a]
puts $file "fillers: $filler_count"
close $file
