# Top level settings

set design omu_top

# Outline
set die_width 828.0
set die_height 262.29
# Margins bottom, top, left and right
# The rows start at 4.05 um (15 rows, 75 sites) and end 943 rows up, just
# over the north slice row's top edge.
set core_margin {4.05 3.63 4.0 4.0}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 1.0
# Slices sit on a 0.432 um grid in x, where sites (0.054) and the slice's M5
# tracks (0.048) meet, so its pins lie on the top's tracks.
set macro_x_step 0.432
set macro_y_step 0.27

# Slices: two rows of four, 12 um channels
# The planned corners (x 68, 260, 452 and 644 um, y 4 and 137.28 um) are
# moved down to the macro grid, so no channel grows past 12 um.
set slice_master omu_slice
set slice_columns {67.824 259.632 451.44 643.248}
set slice_rows {4.05 137.16}
set top_logic_box {4.0 4.05 56.0 258.66}

# Pins on the west edge
set pin_layer M4
set pin_edge west
set pin_tracks {offset 0.012 pitch 0.048}
set pin_size {0.5 0.024}
set pin_keep_out {}

# Pin groups: port pattern, then span along the west edge in um
# The clock pin sits at the middle of the edge, in line with the central
# channel that carries the clock spine.
set pin_groups {
  {ray_data* 8.0 108.0}
  {ray_valid 110.0 111.0}
  {ray_ready 111.0 112.0}
  {scan_in* 114.0 118.0}
  {scan_out* 118.0 122.0}
  {stat_* 123.0 126.0}
  {rst_n 128.0 129.0}
  {clk 130.72 131.72}
  {scan_en 138.0 139.0}
  {qry_req_valid 141.0 142.0}
  {qry_req_ready 142.0 143.0}
  {qry_req_data* 145.0 198.0}
  {qry_rsp_valid 200.0 201.0}
  {qry_rsp_ready 201.0 202.0}
  {qry_rsp_data* 204.0 260.0}
}

# Supply grid
set rail_pitch 0.54
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 5.4
set mesh_width 1.6
set mesh_pitch 50.0
# Centre of each rail's first row of bumps, um from the die's south edge
set bump_row_vdd 9.0
set bump_row_vss 34.0
set supply_pin_layer M9
set m6_m7_cut_pitch {0.078 0.078}
set m8_m9_cut_pitch {0.114 0.114}

# Routing
set min_routing_layer M2
set max_routing_layer M7

# Scan
set scan_chains 16
set last_slice u_slice_7

# Placement
set place_density 0.6
# Flops in each fenced part of a second link station
set station_part_size 8
# Repair and report at the slow and the fast corner
set fast_corner 1
# Repair timing at placement: setup slack to aim for, and hold slack to keep in ps
set place_setup_margin 0
set place_hold_margin 20

# Clock tree
# The spine and its branches are built by script; the tree builder fills
# in only below the taps and the clock gates.
set spine_buffer BUFx16f_ASAP7_75t_SL
set spine_step 150.0
# Lane pitch between the spine's runs in the central channel, um (six rows)
set spine_lane 1.62
set tap_buffer BUFx12f_ASAP7_75t_SL
set delay_buffer BUFx4f_ASAP7_75t_L
# Delay buffers at the head of the top logic's tap and of each column's
# station tap, trimmed by measurement so the top's registers land among the
# slices' registers. With 5 and 6 buffers, flat timing of the routed views
# put the top's registers at 547 to 621 ps, the slices' at 541 to 578 ps;
# with 4 and 1 (2 in the last column), once the slice pins lost their own
# drivers, at 503 to 543 ps and 509 to 556 ps.
set logic_branch_stage 2
set logic_delay_buffers 4
set station_delay_buffers {1 1 1 2}
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_cluster_size 30
set clock_cluster_diameter 50
set insertion_limit_ps 400
# Slack margins of the repair behind the tree, ps
set tree_setup_margin 0
set tree_hold_margin 10

# Routing repair
# Design repair on the global routes found 6,237 long wires and 5 slew misses,
# and its 21,819 buffers overflowed the central channel, where the placed
# top already met setup; the placement's design repair stands.
set route_design_repair 0

# Timing ECO on the routed database, slack margins in ps
# Flat timing reads hold inside a slice a few ps worse than the slice alone,
# so hold keeps 10 ps in hand.
# The top's chains end at station flops up to 600 um from the scan output
# pins, and those wires came out of an ECO with no setup margin 3.4 ps short
# at extraction, so setup keeps 15 ps in hand.
set eco_setup_margin 15
# Sign-off's extraction read station paths 12 to 17 ps worse than the ECO's
# (+2.7 ps against +19.4 ps with a margin of 20), so the top keeps 30 ps of
# hold in hand.
set eco_hold_margin 30

# Slew target of the ECO's buffering, ps, 5% under the Liberty's 320 ps
set eco_slew_limit 304
# Longest wire between the ECO's slew buffers, um
set eco_slew_span 100.0
