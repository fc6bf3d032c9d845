# Top level, functional mode

# Units are ps and fF, as in the kit's Liberty

# clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan_en low, because at-speed capture runs with scan off
# The flow may set SDC_SCAN_ENABLE_FREE to time shift paths as well, for hold repair.
if {![info exists ::env(SDC_SCAN_ENABLE_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ray stream
set ray_inputs [get_ports {ray_valid ray_data[*]}]
set_input_delay {*}$outside -max 470 $ray_inputs
set_input_delay {*}$outside -min 0 $ray_inputs
set_output_delay {*}$outside -max 470 [get_ports ray_ready]
set_output_delay {*}$outside -min 0 [get_ports ray_ready]

# query port
set query_inputs [get_ports {qry_req_valid qry_req_data[*] qry_rsp_ready}]
set_input_delay {*}$outside -max 590 $query_inputs
set_input_delay {*}$outside -min 0 $query_inputs
set query_outputs [get_ports {qry_req_ready qry_rsp_valid qry_rsp_data[*]}]
set_output_delay {*}$outside -max 640 $query_outputs
set_output_delay {*}$outside -min 0 $query_outputs

# reset and status
set_input_delay {*}$outside -max 470 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set status_outputs [get_ports {stat_idle stat_map_full}]
set_output_delay {*}$outside -max 470 $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# scan chains
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 470 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 470 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
