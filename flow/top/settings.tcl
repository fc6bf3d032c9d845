# Top level settings

set design omu_top

# Outline
# The die follows the slice's outline, read from the slice's settings, the
# width of the channels between partitions and the width of the top logic.
set slice_master omu_slice
set slice_reader [interp create]
$slice_reader eval [list source [file join [file dirname [file normalize [info script]]] .. slice settings.tcl]]
set slice_width [$slice_reader eval {set die_width}]
set slice_height [$slice_reader eval {set die_height}]
interp delete $slice_reader
set channel_width 12.0
set top_logic_width 52.0
set edge_margin 4.0
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 1.0
set row_height 0.27
# Slices sit on a 0.432 um grid in x, where sites (0.054) and the slice's M5
# tracks (0.048) meet, so its pins lie on the top's tracks.
set macro_x_step 0.432
set macro_y_step 0.27

# Round a length to the nanometre, or down or up to a grid
proc nanometres {value} {
  return [expr {round($value * 1000.0) / 1000.0}]
}
proc grid_floor {value step} {
  return [nanometres [expr {floor($value / $step + 1e-6) * $step}]]
}
proc grid_ceil {value step} {
  return [nanometres [expr {ceil($value / $step - 1e-6) * $step}]]
}

# Slices: two rows of four
# The first column and the column pitch are moved down to the macro grid,
# so no channel grows past the channel width. The rows start a whole number
# of rows over the south edge, and the north row is moved down to the row
# grid.
set first_column [grid_floor [expr {$edge_margin + $top_logic_width + $channel_width}] $macro_x_step]
set column_pitch [grid_floor [expr {$slice_width + $channel_width}] $macro_x_step]
set slice_columns {}
for {set column 0} {$column < 4} {incr column} {
  lappend slice_columns [nanometres [expr {$first_column + $column * $column_pitch}]]
}
set south_row [grid_ceil $edge_margin $row_height]
set north_row [grid_floor [expr {$south_row + $slice_height + $channel_width}] $macro_y_step]
set slice_rows [list $south_row $north_row]

# Die and core
# The core's rows run from the south row up to the first row boundary over
# the north slice row's top edge. The die ends 3.63 um over the core, the
# north margin that the die of 262.29 um had at the 121.3 um slice.
set north_margin 3.63
set core_top [nanometres [expr {$south_row + [grid_ceil [expr {$north_row + $slice_height - $south_row}] $row_height]}]]
set die_width [nanometres [expr {2 * $edge_margin + $top_logic_width + 4 * ($slice_width + $channel_width)}]]
set die_height [nanometres [expr {$core_top + $north_margin}]]
# Margins bottom, top, left and right
set core_margin [list $south_row $north_margin $edge_margin $edge_margin]
set top_logic_box [list $edge_margin $south_row [nanometres [expr {$edge_margin + $top_logic_width}]] $core_top]

# Pins on the west edge
set pin_layer M4
set pin_edge west
set pin_tracks {offset 0.012 pitch 0.048}
set pin_size {0.5 0.024}
set pin_keep_out {}

# Clock pin at the row boundary nearest the middle of the central channel,
# in line with the clock spine
set channel_middle [expr {($south_row + $slice_height + $north_row) / 2.0}]
set clock_pin_y [nanometres [expr {$south_row + round(($channel_middle - $south_row) / $row_height) * $row_height}]]

# Pin groups: port pattern, then span along the west edge in um from the clock pin
# The ray ports lie south of the clock pin and the query ports north of it.
set pin_groups {}
foreach {pattern low high} {
  ray_data* -123.22 -23.22
  ray_valid -21.22 -20.22
  ray_ready -20.22 -19.22
  scan_in* -17.22 -13.22
  scan_out* -13.22 -9.22
  stat_* -8.22 -5.22
  rst_n -3.22 -2.22
  clk -0.5 0.5
  scan_en 6.78 7.78
  qry_req_valid 9.78 10.78
  qry_req_ready 10.78 11.78
  qry_req_data* 13.78 66.78
  qry_rsp_valid 68.78 69.78
  qry_rsp_ready 69.78 70.78
  qry_rsp_data* 72.78 128.78
} {
  lappend pin_groups [list $pattern [nanometres [expr {$clock_pin_y + $low}]] [nanometres [expr {$clock_pin_y + $high}]]]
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

# Slew target of the ECO's buffering, ps, 10% under the Liberty's 320 ps
# At 304 ps, sign-off's extraction read 327.3 ps on a scan enable branch to
# a far station that the ECO had left under its target (run r24).
set eco_slew_limit 288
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
