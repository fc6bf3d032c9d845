# Top level settings

set design omu_top

# Outline
set die_width 780.0
set die_height 252.0
# Margins bottom, top, left and right
# 14 rows at the bottom and the top, so both slice rows and the 12 um
# channel between them fit the row grid inside the 252 um die.
set core_margin {3.78 3.78 4.0 4.0}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 1.0
# Slices sit on a 0.432 um grid in x, where sites (0.054) and the slice's M5
# tracks (0.048) meet, so its pins lie on the top's tracks.
set macro_x_step 0.432
set macro_y_step 0.27

# Slices: two rows of four, 12 um channels
set slice_master omu_slice
set slice_columns {68.0 248.0 428.0 608.0}
set slice_rows {4.0 132.0}
set top_logic_box {4.0 4.0 56.0 248.0}

# Pins on the west edge
set pin_layer M4
set pin_edge west
set pin_tracks {offset 0.012 pitch 0.048}
set pin_size {0.5 0.024}
set pin_keep_out {}

# Pin groups: port pattern, then span along the west edge in um
set pin_groups {
  {clk 125.5 126.5}
  {rst_n 122.0 123.0}
  {scan_en 129.0 130.0}
  {stat_* 118.0 121.0}
  {ray_valid 114.0 115.0}
  {ray_ready 115.0 116.0}
  {ray_data* 8.0 96.0}
  {qry_req_valid 132.0 133.0}
  {qry_req_ready 133.0 134.0}
  {qry_req_data* 136.0 186.0}
  {qry_rsp_valid 188.0 189.0}
  {qry_rsp_ready 189.0 190.0}
  {qry_rsp_data* 192.0 242.0}
  {scan_in* 100.0 104.0}
  {scan_out* 104.0 108.0}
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
set supply_pin_layer M9
set m6_m7_cut_pitch {0.078 0.078}
set m8_m9_cut_pitch {0.114 0.114}

# Routing
set min_routing_layer M2
set max_routing_layer M7

# Scan
set scan_chains 16
set first_slice u_slice_0

# Placement
set place_density 0.6

# Trial clock tree
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_cluster_size 20
set clock_cluster_diameter 50
set insertion_limit_ps 350
