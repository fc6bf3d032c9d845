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

# Build the tree with LVT buffers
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

# Hang each SRAM on the nearest leaf of its own clock's tree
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
    set drives_flop 0
    foreach load [$net getITerms] {
      if {[[$load getInst] getMaster] ne [$inst getMaster] && ![regexp {^clk} [[$load getInst] getName]]} {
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
      set best $net
    }
  }
  if {$best eq ""} {
    set best [$block findNet $root_name]
  }
  $iterm connect $best
  puts [format "clock: [[$iterm getInst] getName] on %s, %.1f um away" [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}

detailed_placement
save_stage 5_cts_trial

# Report insertion delay and skew at the slow corner
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set report $results_dir/reports/5_cts_trial_clock.rpt
report_clock_latency -digits 1 > $report
report_clock_skew -digits 1 >> $report
report_clock_latency -digits 1
report_clock_skew -digits 1
report_wns >> $report
report_tns >> $report
report_worst_slack -min >> $report
