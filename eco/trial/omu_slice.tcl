# Trial patch of the slice

# Route net _36954_ through inverters 1 and 2 of module m04, its loads on inverter 2
join_pin spare_slice_m04_inv1 A _36954_
join_pin spare_slice_m04_inv1 Y eco_trial_inverted
join_pin spare_slice_m04_inv2 A eco_trial_inverted
join_pin spare_slice_m04_inv2 Y eco_trial_restored
join_pin _70257_ A2 eco_trial_restored
join_pin _70257_ A3 eco_trial_restored

# Clock flop 0 of module m04 from its leaf, and load it from the nearest register
join_clock spare_slice_m04_flop0 clknet_leaf_111_clk
join_pin spare_slice_m04_flop0 D _07099_

# Put the flop into that register's chain, behind it
join_chain spare_slice_m04_flop0 {g_port\[3\].u_update.buffer_owner_q\[1\]$_DFFE_PP_} \
  {u_split.state_q\[0\]$_SDFFE_PP0P_} net5070 eco_trial_scan
