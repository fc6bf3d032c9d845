# Trial patch of the top

# Route net _13399_ through inverters 1 and 2 of module m14, its load on inverter 2
join_pin spare_top_m14_inv1 A _13399_
join_pin spare_top_m14_inv1 Y eco_trial_inverted
join_pin spare_top_m14_inv2 A eco_trial_inverted
join_pin spare_top_m14_inv2 Y eco_trial_restored
join_pin _34075_ A1 eco_trial_restored

# Clock flop 0 of module m14 from its leaf, and load it from the nearest register
join_clock spare_top_m14_flop0 clknet_leaf_50_clock_logic_delay_4_clock
join_pin spare_top_m14_flop0 D _09547_

# Put the flop into that register's chain, behind it
join_chain spare_top_m14_flop0 {u_rsp_merge.entry_filled\[8\]$_SDFFE_PP0P_} \
  {u_qry.head_data\[25\]$_DFFE_PP_} net4144 eco_trial_scan
