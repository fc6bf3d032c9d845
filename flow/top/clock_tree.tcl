# Top clock tree

source [file dirname [file dirname [file normalize [info script]]]]/common.tcl
load_stage 4_place
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]
set db [ord::get_db]

# Give a length in microns
proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Collect the fixed cells, taps among them, that a spine buffer must not cover
set site_width [ord::microns_to_dbu 0.054]
set row_height [ord::microns_to_dbu 0.27]
set core [$block getCoreArea]
set occupied {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Tell whether a box overlaps any box in the occupied list
proc box_free {x0 y0 x1 y1} {
  foreach box $::occupied {
    lassign $box a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 0
    }
  }
  return 1
}

# Put a spine cell on the free site nearest x y, in a row of the channel, and fix it there
# Fixed on legal sites, the spine keeps its balance through later legalization,
# which would otherwise push its buffers out of the crowded channel.
proc place_on_site {inst x y} {
  set width [[$inst getMaster] getWidth]
  set x_origin [$::core xMin]
  set y_origin [$::core yMin]
  set column [expr {round(([ord::microns_to_dbu $x] - $width / 2.0 - $x_origin) / $::site_width)}]
  set row [expr {round(([ord::microns_to_dbu $y] - $::row_height / 2.0 - $y_origin) / $::row_height)}]
  foreach column_shift {0 25 -25 50 -50 75 -75 100 -100} {
    foreach row_shift {0 1 -1 2 -2 3 -3 4 -4} {
      set x0 [expr {$x_origin + ($column + $column_shift) * $::site_width}]
      set try_row [expr {$row + $row_shift}]
      set y0 [expr {$y_origin + $try_row * $::row_height}]
      set x1 [expr {$x0 + $width}]
      set y1 [expr {$y0 + $::row_height}]
      set orient [row_orient $x0 $y0 $width]
      if {$orient ne "" && [box_free $x0 $y0 $x1 $y1]} {
        $inst setOrient $orient
        $inst setLocation $x0 $y0
        $inst setPlacementStatus FIRM
        lappend ::occupied [list $x0 $y0 $x1 $y1]
        return
      }
    }
  }
  error "no free site for [$inst getName] near $x $y"
}

# Give the orientation of the row that covers a cell placed at x0 y0, or nothing
proc row_orient {x0 y0 width} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y0 && [$box xMin] <= $x0 && [$box xMax] >= $x0 + $width} {
      return [$row getOrient]
    }
  }
  return ""
}

# Make one clock buffer centred at x y, fed from a net, and give its output net
set spine_cells {}
set spine_nets {}
proc clock_buffer {name master x y input_net} {
  set cell [$::db findMaster $master]
  set inst [odb::dbInst_create $::block $cell $name]
  set net [odb::dbNet_create $::block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  place_on_site $inst $x $y
  lappend ::spine_cells $inst
  lappend ::spine_nets $net
  return $net
}

# Run the clock along the channel from x0 to x1, with a buffer at most spine_step apart and one at x1
# Each run's buffers are kept as {x net} in run_taps(NAME).
proc clock_run {name x0 x1 y input_net} {
  set count [expr {max(1, int(ceil(abs($x1 - $x0) / $::spine_step)))}]
  set net $input_net
  set ::run_taps($name) {}
  for {set step 1} {$step <= $count} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / double($count)}]
    set net [clock_buffer ${name}_$step $::spine_buffer $x $y $net]
    lappend ::run_taps($name) [list $x $net]
  }
  return $net
}

# Add a chain of delay buffers at one place and give its last net
proc clock_delay {name count x y input_net} {
  set net $input_net
  for {set step 1} {$step <= $count} {incr step} {
    set net [clock_buffer ${name}_$step $::delay_buffer $x $y $net]
  }
  return $net
}

# Find the channel and the slice clock pins
set south_top [microns [[[$block findInst u_slice_0] getBBox] yMax]]
set north_bottom [microns [[[$block findInst u_slice_7] getBBox] yMin]]
set spine_y [expr {($south_top + $north_bottom) / 2.0}]
set slice_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    set iterm [$inst findITerm clk]
    lassign [$iterm getAvgXY] found x y
    dict set slice_pins [$inst getName] [list $iterm [microns $x] [microns $y]]
  }
}

# Take every sink off the clock net
set clock_net [[$block findBTerm clk] getNet]
set sinks [$clock_net getITerms]
foreach iterm $sinks {
  $iterm disconnect
}

# Column positions: the x of each column's slice clock pins
set columns {}
dict for {name pin} $slice_pins {
  set x [format %.3f [lindex $pin 1]]
  if {[lsearch -exact $columns $x] < 0} {
    lappend columns $x
  }
}
set columns [lsort -real $columns]
if {[llength $columns] != 4} {
  error "expected four columns of slice clock pins, found [llength $columns]"
}
lassign $columns column_0 column_1 column_2 column_3
set centre_x [expr {($column_1 + $column_2) / 2.0}]
set west_x [expr {($column_0 + $column_1) / 2.0}]
set east_x [expr {($column_2 + $column_3) / 2.0}]
puts [format "clock: spine at y %.2f, centre %.2f, nodes %.2f and %.2f, columns %s" $spine_y $centre_x $west_x $east_x $columns]

# Build the spine from the clk pin to the centre of the slice array
# The first buffer stands at the pin; the trunk then runs east along the
# middle of the central channel.
set pin_x [expr {[microns [[[lindex [[$block findBTerm clk] getBPins] 0] getBBox] xMax]] + 2.0}]
set root_net [clock_buffer clock_root $spine_buffer $pin_x $spine_y $clock_net]
set centre_net [clock_run clock_trunk $pin_x $centre_x $spine_y $root_net]

# Split into equal west and east branches, then into the four columns
# Every way from the centre to a slice clock pin has the same wire and the
# same buffers: one column pitch to a node, then half a pitch to the column.
# The trunk, the branches, the column runs and the logic run each keep a
# lane of their own, so that the router lays them side by side rather than
# weaving them round each other's buffers. On one lane the west way read
# 30 to 40 ps slower than the east one.
set branch_y [expr {$spine_y + $spine_lane}]
set column_y [expr {$spine_y - $spine_lane}]
set west_net [clock_run clock_west $centre_x $west_x $branch_y $centre_net]
set east_net [clock_run clock_east $centre_x $east_x $branch_y $centre_net]
set column_nets [list \
  [clock_run clock_column_0 $west_x $column_0 $column_y $west_net] \
  [clock_run clock_column_1 $west_x $column_1 $column_y $west_net] \
  [clock_run clock_column_2 $east_x $column_2 $column_y $east_net] \
  [clock_run clock_column_3 $east_x $column_3 $column_y $east_net]]

# Drive the two slice clock pins of each column from the column's buffer
# The pins lie within 8 um of it, so a driver at each pin would only add a
# stage. Without that stage the pins keep a margin under their budget for
# the spine's routed delay, which moved by up to 15 ps between routings.
dict for {name pin} $slice_pins {
  lassign $pin iterm x y
  set column [lsearch -exact $columns [format %.3f $x]]
  $iterm connect [lindex $column_nets $column]
}

# Branch back from the trunk to the top's own logic
# The branch leaves the trunk at its buffer logic_branch_stage, so the
# top's registers, with the tree below the tap, land close behind the
# slices' own registers; a chain of delay buffers trims the arrival.
lassign [lindex $run_taps(clock_trunk) [expr {$logic_branch_stage - 1}]] branch_x branch_net
set logic_x [expr {[lindex $top_logic_box 2] - 4.0}]
set logic_y [expr {$spine_y - 2 * $spine_lane}]
set logic_net [clock_run clock_logic $branch_x $logic_x $logic_y $branch_net]
set logic_net [clock_delay clock_logic_delay $logic_delay_buffers $logic_x $logic_y $logic_net]

# Give each column a station tap behind its own buffer
# Every column buffer then drives the same load, its two slice clock pins
# and the tap; a chain of delay buffers behind the tap buffer brings the
# stations up to the arrival of the slice's own registers.
set station_nets {}
for {set column 0} {$column < 4} {incr column} {
  set x [expr {[lindex $columns $column] + 3.0}]
  set tap [clock_buffer clock_station_$column $tap_buffer $x $spine_y [lindex $column_nets $column]]
  lappend station_nets [clock_delay clock_station_${column}_delay [lindex $station_delay_buffers $column] $x $spine_y $tap]
}
set tap_nets [list $logic_net {*}$station_nets]
set counts {0 0 0 0 0}
set sink_tap {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $slice_master} {
    continue
  }
  set tap 0
  if {[regexp {^g_link\\?\[\d+\\?\]\.u_(first|second)\.} [$inst getName]]} {
    lassign [$iterm getAvgXY] found x y
    set x [microns $x]
    set best 1e9
    for {set column 0} {$column < 4} {incr column} {
      set distance [expr {abs($x - [lindex $columns $column])}]
      if {$distance < $best} {
        set best $distance
        set tap [expr {$column + 1}]
      }
    }
  }
  $iterm connect [lindex $tap_nets $tap]
  dict set sink_tap [$inst getName] $tap
  lset counts $tap [expr {[lindex $counts $tap] + 1}]
}
puts "clock: top logic tap [lindex $counts 0] sinks, station taps [lrange $counts 1 end] sinks"

# Route the spine on M6 and M7 with double width and spacing, and keep it as built
create_ndr -name clock_spine -width *2 -spacing *2
set spine_names {}
foreach net $spine_nets {
  lappend spine_names [$net getName]
  assign_ndr -ndr clock_spine -net [$net getName]
}
set_net_routing -layers M6-M7 [get_nets $spine_names]
puts "clock: [llength $spine_cells] spine buffers"

# Build trees behind the clock gates first, then under the taps
# Only these nets are listed, so the spine stays as built. Built second,
# the tap trees see the gated trees' delay at each gate's clock pin and
# drive those pins earlier, which balances the gated registers against
# the free ones.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend gated_nets [$net getName]
    }
  }
}
# No tree may wait for hold, because the delay chains above set each
# tap's arrival and hold is repaired afterwards.
clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -no_tree_balance
clock_tree_synthesis -clk_nets [lmap net $tap_nets {$net getName}] -buf_list $clock_buffers \
  -root_buf $clock_root_buffer -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -no_tree_balance
foreach inst $spine_cells {
  set_dont_touch [get_cells [$inst getName]]
}
detailed_placement

# Time the ports against the built tree, as sign-off does
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup in the func mode, then hold with scan_en free
# Hold repair runs with no setup check from scan_en, whose func-mode misses
# into the slices' long scan enable trees would make it take its buffers
# back; scan_en is constant in the func mode and has 10 ns in shift.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $tree_setup_margin
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_timing -hold -hold_margin $tree_hold_margin
detailed_placement
check_placement -verbose
save_stage 5_cts

# Report the arrivals at the slow corner
# Write the late arrival at each slice clock pin and the spread of the
# top's registers, by tap, under a label for the parasitics in use.
set report [open $results_dir/reports/5_cts_clock.rpt w]
proc report_line {text} {
  puts $text
  puts $::report $text
}
proc report_arrivals {label} {
  set slice_arrivals {}
  foreach name [lsort [dict keys $::slice_pins]] {
    set pin [get_pins $name/clk]
    set late [get_property $pin arrival_max_rise]
    lappend slice_arrivals $late
    report_line [format "%s: %-10s clk early %.1f late %.1f ps" $label $name [get_property $pin arrival_min_rise] $late]
  }
  set groups {}
  foreach pin [get_pins -hierarchical -filter "is_clock == 1 && direction == input"] {
    set inst [$::block findInst [get_full_name [get_property $pin instance]]]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] ||
        [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set tap 0
    if {[dict exists $::sink_tap [$inst getName]]} {
      set tap [dict get $::sink_tap [$inst getName]]
    }
    set group [expr {$tap == 0 ? "top logic" : "station tap [expr {$tap - 1}]"}]
    dict lappend groups $group [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  set slice_arrivals [lsort -real $slice_arrivals]
  report_line [format "%s: slice clock pins late %.1f to %.1f ps" $label [lindex $slice_arrivals 0] [lindex $slice_arrivals end]]
  set all_late {}
  dict for {group items} $groups {
    set early [lsort -real -index 0 $items]
    set late [lsort -real -index 1 $items]
    lappend all_late [lindex $late 0 1] [lindex $late end 1]
    report_line [format "%s: %s, %d flops, early %.1f, late %.1f to %.1f ps" $label $group [llength $items] \
      [lindex $early 0 0] [lindex $late 0 1] [lindex $late end 1]]
  }
  set all_late [lsort -real $all_late]
  report_line [format "%s: top registers late %.1f to %.1f ps, spread %.1f ps" $label [lindex $all_late 0] \
    [lindex $all_late end] [expr {[lindex $all_late end] - [lindex $all_late 0]}]]
  foreach name [lsort [dict keys $::slice_pins]] {
    set line [format "%s: %-10s link slack" $label $name]
    foreach {direction pins} [list in [get_pins "$name/req_* $name/rst_n"] out [get_pins $name/rsp_*]] {
      foreach {check kind} {setup max hold min} {
        set path [lindex [find_timing_paths -through $pins -path_delay $kind -group_path_count 1] 0]
        append line [format ", %s %s %.1f" $direction $check [get_property $path slack]]
      }
    }
    report_line "$line ps"
  }
  with_output_to_variable text {report_wns; report_tns; report_worst_slack -min}
  foreach line [split [string trim $text] "\n"] {
    report_line "$label: $line"
  }
}

# Report on placement estimates, in the func mode
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
report_arrivals placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $results_dir/reports/5_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
  >> $results_dir/reports/5_cts_paths.rpt
unset_case_analysis [get_ports scan_en]
with_output_to_variable text {report_worst_slack -min}
report_line "placement, scan_en free: [string trim $text]"

# Route globally to judge congestion and the spine's layers, outside the checkpoint
file delete -force $results_dir/reports/5_cts_congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $results_dir/reports/5_cts_congestion.rpt

# Count the spine's global routes by layer
set spine_layers {}
foreach net $spine_nets {
  foreach guide [$net getGuides] {
    dict incr spine_layers [[$guide getLayer] getName]
  }
}
report_line "spine guides by layer: $spine_layers"

# Report again on global routes, priced by the kit's extraction rules
set_extraction_rules_file $platform_dir/rcx_patterns.rules
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
report_arrivals "global route"
close $report
