# Trial patch of the slice

# Route net _12592_ through inverters 1 and 2 of module m04, its load on inverter 2
join_pin spare_slice_m04_inv1 A _12592_
join_pin spare_slice_m04_inv1 Y eco_trial_inverted
join_pin spare_slice_m04_inv2 A eco_trial_inverted
join_pin spare_slice_m04_inv2 Y eco_trial_restored
join_pin _51941_ C2 eco_trial_restored

# Clock flop 0 of module m04 from its leaf, and load it from the nearest register
join_clock spare_slice_m04_flop0 clknet_leaf_79_clk
join_pin spare_slice_m04_flop0 D _05130_

# Put the flop into that register's chain, behind it
join_chain spare_slice_m04_flop0 {u_alloc.free_bit_q\[0\]$_DFFE_PP_} \
  {u_alloc.free_bit_q\[1\]$_DFFE_PP_} net3079 eco_trial_scan
