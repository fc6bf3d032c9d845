# Map slice settings

set design omu_slice

# Timing corners: repair at the fast corner too, where hold binds
set fast_corner 1

# Outline
# The width follows the four banks and their logic columns. The height is
# the one number that the top's outline follows: 506 rows of 0.27 um, where
# the 12,778 um2 of cells, taps and SRAMs of the routed slice with the gather
# fill 52% of a core 179.98 um wide (12,778 / 0.52 / 179.98 = 136.53 um,
# rounded to whole rows), and 0.07 um over the last rail, so that its vias to
# the straps fit inside the core (at 121.23 um they were dropped and the top
# row dropped 2.7% on VDD).
set die_width 180.0
set die_height 136.69
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Group banks along the south edge, in pairs that face their logic columns
set bank_master fakeram_256x128
set bitmap_master fakeram_32x46

# Link pins on the north edge
set pin_layer M5
set pin_edge north

# Supply grid
set rail_pitch 0.54
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3
set supply_pin_layer M5

# Routing
set min_routing_layer M2
set max_routing_layer M5

# Scan
set scan_chains 16

# Placement
# A density of 0.55 cut the area that global routing fills past what detailed
# routing can take from 5.7 to 3.4% of the die, where 0.62 packed the north band
set place_density 0.55
# Slack margins of the placement repair, ps
set place_setup_margin 0
set place_hold_margin 20
set target_utilization 52.0
set utilization_tolerance 1.0

# Trial clock tree
# SLVT buffers in clusters of 48 within 60 um took the latest sink from 270
# to 224 ps; a hand-placed trunk left the gated branches 160 ps behind the rest.
set clock_buffers {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_cluster_size 48
set clock_cluster_diameter 60
# Threshold flavour of the clock gates, as of the tree's buffers
set clock_gate_flavour SL
set insertion_limit_ps 200
# Slack margins of the repair behind the tree, ps
set tree_setup_margin 0
set tree_hold_margin 10

# Routing repair
set route_design_repair 1

# Floorplan details
set core_margin {0 0 0 0}
# Macros sit on a 2.16 um grid in y, where rows (0.27) and M4 tracks (0.048)
# meet, so the SRAMs' M4 pins lie on tracks.
set macro_x_step 0.054
set macro_y_step 2.16
# A halo of 2 um left the router a short at the top corner of the channel
# beside a bank's pin edge, which routing its nets again did not clear
set macro_halo 3.0
# Bitmap west edge, east of the slice centre, and its gap over the banks
# At the 121.23 um outline a gap of one halo left 20 shorts between the
# bitmap's south-west corner and the pin edge of the bank below; 6 um routed clean.
set bitmap_offset 36.0
set bitmap_gap 6.0
set pin_tracks {offset 0.012 pitch 0.048}
set pin_size {0.024 0.5}

# Keep pins off the M5 supply straps, with 0.06 um to spare
set pin_keep_out {}
for {set strap $strap_offset} {$strap < $die_width} {set strap [expr {$strap + $strap_pitch}]} {
  lappend pin_keep_out [expr {$strap - 0.06}] [expr {$strap + 2 * $strap_width + $strap_spacing + 0.06}]
}

# Pin groups: port pattern, then span along the north edge in um
# Each chain's scan pins sit over its strip of the slice.
set pin_groups {}
set strip_width [expr {$die_width / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set middle [expr {($chain + 0.5) * $strip_width}]
  lappend pin_groups [list "scan_in\\\[$chain\\\]" [expr {$middle - 0.6}] $middle]
  lappend pin_groups [list "scan_out\\\[$chain\\\]" $middle [expr {$middle + 0.6}]]
}
# Interface spans are offsets from the edge's centre, where clk sits
set centre [expr {$die_width / 2.0}]
lappend pin_groups [list clk [expr {$centre - 0.5}] [expr {$centre + 0.5}]]
lappend pin_groups [list rst_n [expr {$centre - 3.0}] [expr {$centre - 2.0}]]
lappend pin_groups [list scan_en [expr {$centre + 2.0}] [expr {$centre + 3.0}]]
lappend pin_groups [list req_lane0* [expr {$centre - 82.0}] [expr {$centre - 43.0}]]
lappend pin_groups [list req_lane1* [expr {$centre - 43.0}] [expr {$centre - 4.0}]]
lappend pin_groups [list rsp_* [expr {$centre + 6.0}] [expr {$centre + 50.0}]]

# Timing ECO on the routed database, slack margins in ps
# Flat timing reads hold inside a slice a few ps worse than the slice alone,
# so hold keeps 10 ps in hand.
set eco_setup_margin 0
set eco_hold_margin 10

# Slew target of the ECO's buffering, ps, 5% under the Liberty's 320 ps
set eco_slew_limit 304
# Longest wire between the ECO's slew buffers, um
set eco_slew_span 100.0
# Slew buffering rounds of the second ECO stage, each routed and extracted
set eco_slew_rounds 3

# Spare modules
# Every standard cell lies within 25 um of a module's centre. The grid is
# laid out for 24 um, so that snapping a module to rows and sites, or moving
# it off a macro's halo, keeps the rule.
set spare_distance 25.0
set spare_design_distance 24.0
