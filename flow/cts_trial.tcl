# Trial clock tree

source [file dirname [info script]]/common.tcl
load_stage 4_place
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# Take the SRAMs' clock pins off the tree
# The tree builder gives SRAMs a tree of their own and clocks them well
# ahead of the flops, so each SRAM is hung on a leaf of the register tree
# afterwards instead. Slices at the top stay on the tree as its sinks.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] || [[$iterm getMTerm] getName] in {clk CLK}} {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
        lappend macro_clocks [list $iterm [$net getName]]
        $iterm disconnect
      }
    }
  }
}

# Build the tree with the level's buffers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# Give the root net of a clock net, following tree buffers upward
proc tree_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^clk(buf|load)} [$driver getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Give each SRAM a leaf of its own, fed like the nearest leaf of its clock's tree
# Hung on that leaf itself, an SRAM slowed the leaf's flops and came up to
# 20 um of wire late, so a copy of the leaf buffer beside the clock pin
# drives the SRAM alone, from the same parent net.
set macro_leaf 0
foreach item $macro_clocks {
  lassign $item iterm root_name
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf} [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    # Take only leaves that drive flops, not those that drive clock gates
    set drives_flop 0
    foreach load [$net getITerms] {
      set master [[$load getInst] getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set drives_flop 1
        break
      }
    }
    if {!$drives_flop || [tree_root $net] ne $root_name} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  if {$best eq ""} {
    $iterm connect [$block findNet $root_name]
    puts "clock: [[$iterm getInst] getName] on the root net $root_name"
    continue
  }

  # Copy the leaf buffer next to the SRAM's clock pin
  set parent [[$best findITerm A] getNet]
  set leaf [odb::dbInst_create $block [$best getMaster] clkbuf_macro_$macro_leaf]
  set leaf_net [odb::dbNet_create $block clknet_macro_$macro_leaf]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $parent
  [$leaf findITerm Y] connect $leaf_net
  $iterm connect $leaf_net
  $leaf setLocation $x $y
  $leaf setPlacementStatus PLACED
  incr macro_leaf
  puts [format "clock: [[$iterm getInst] getName] on [$leaf getName], fed from %s beside [$best getName], %.1f um away" \
    [$parent getName] [ord::dbu_to_microns $best_distance]]
}

detailed_placement

# Time the ports against the built tree, as sign-off does
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Repair setup and hold behind the tree, where the level asks for it
if {[info exists tree_hold_margin]} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $tree_setup_margin
  repair_timing -hold -hold_margin $tree_hold_margin
  detailed_placement
}
save_stage 5_cts_trial

# Report insertion delay and skew at the slow corner
estimate_parasitics -placement
set report $results_dir/reports/5_cts_trial_clock.rpt
report_clock_latency -digits 1 > $report
report_clock_latency -digits 1
if {[info exists fast_corner] && $fast_corner && ![info exists single_corner]} {
  puts "slow corner:"
  report_clock_latency -corner slow -digits 1
  report_clock_latency -corner slow -digits 1 >> $report
}
report_clock_skew -digits 1 >> $report

# Sum up the late rising-edge arrivals at flops and macros, derates included
# Clock gates are no sinks; the SRAMs and slices are listed apart. The late
# arrival is the slowest corner's.
set arrivals {register {} macro {}}
foreach pin [get_pins -hierarchical -filter "is_clock == 1 && direction == input"] {
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  if {$inst eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
  dict lappend arrivals $kind [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
}
set summary [open $report a]
set all_late {}
dict for {kind items} $arrivals {
  if {[llength $items] == 0} {
    continue
  }
  set late [lsort -real -index 0 $items]
  lappend all_late {*}$late
  set line [format "insertion %s: %d pins, late %.1f to %.1f ps, latest %s, limit %d ps" $kind \
    [llength $items] [lindex $late 0 0] [lindex $late end 0] [lindex $late end 1] $insertion_limit_ps]
  puts $line
  puts $summary $line
}
set all_late [lsort -real -index 0 $all_late]
set line [format "late arrivals %.1f to %.1f ps, spread %.1f ps" [lindex $all_late 0 0] [lindex $all_late end 0] \
  [expr {[lindex $all_late end 0] - [lindex $all_late 0 0]}]]
puts $line
puts $summary $line
close $summary

report_clock_skew -digits 1
report_design_area
report_design_area >> $report
report_wns
report_tns
report_worst_slack -min
report_wns >> $report
report_tns >> $report
report_worst_slack -min >> $report
