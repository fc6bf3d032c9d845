# Trial patch of the top

# Route net _12696_ through inverters 1 and 2 of module m14, its load on inverter 2
join_pin spare_top_m14_inv1 A _12696_
join_pin spare_top_m14_inv1 Y eco_trial_inverted
join_pin spare_top_m14_inv2 A eco_trial_inverted
join_pin spare_top_m14_inv2 Y eco_trial_restored
join_pin _33103_ A1 eco_trial_restored

# Clock flop 0 of module m14 from its leaf, and load it from the nearest register
# Its scan pins stay tied: every chain link near the module runs through a
# hold cell, which a metal-only fix cannot add for the two new links.
join_clock spare_top_m14_flop0 clknet_leaf_150_clock_logic_delay_4_clock
join_pin spare_top_m14_flop0 D _01220_
