# Clock tree and timing repair

source [file dirname [info script]]/common.tcl
source $flow_dir/corner_report.tcl
load_stage 4_place
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set timing_report $results_dir/reports/5_cts_timing.rpt
file delete -force $timing_report

# Take the SRAMs' clock pins off the tree
# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the flops, so each SRAM is hung on a leaf of the register tree
# once the tree stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked] && [[$iterm getMTerm] getName] ni {clk CLK}} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend macro_clocks [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}

# Give the clock gates the tree buffers' threshold flavour
# Synthesis maps each gate to the RVT cell, which was the slowest stage of
# the latest branch (39 ps of its 200 ps).
set gate_swaps 0
foreach inst [$block getInsts] {
  if {[regexp {^(ICG.*_ASAP7_75t)_(R|L|SL)$} [[$inst getMaster] getName] -> base flavour]
      && $flavour ne $clock_gate_flavour} {
    set master [[ord::get_db] findMaster ${base}_$clock_gate_flavour]
    if {$master eq "NULL"} {
      error "cts: no cell ${base}_$clock_gate_flavour"
    }
    $inst swapMaster $master
    incr gate_swaps
  }
}
puts "clock: $gate_swaps clock gates given the $clock_gate_flavour flavour"

# Build the register tree
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# Let the root buffer drive the tree's first level itself
# The root buffer sits at the clk pin on the north edge and drives one
# buffer at the centre of the sinks, 50 um south, which only repeats it.
proc merge_root_repeater {block root_name} {
  set root [$block findInst $root_name]
  if {$root eq "NULL"} {
    error "cts: no root buffer $root_name"
  }
  set root_net [[$root findITerm Y] getNet]
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![regexp {^clkbuf} [[lindex $loads 0] getName]]} {
    puts "clock: $root_name drives [llength $loads] loads, kept as it is"
    return
  }
  set repeater [lindex $loads 0]
  set next_net [[$repeater findITerm Y] getNet]
  [$repeater findITerm A] disconnect
  [$repeater findITerm Y] disconnect
  puts "clock: [$repeater getName] removed, $root_name drives [$next_net getName]"
  odb::dbInst_destroy $repeater
  [$root findITerm Y] disconnect
  odb::dbNet_destroy $root_net
  [$root findITerm Y] connect $next_net
}
merge_root_repeater $block clkbuf_0_clk

# Give the root net above a clock net, through the tree's buffers
proc clock_root_net {net} {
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

# Give the tree buffer nearest a point that drives flops under a root net
proc nearest_flop_leaf {root_name x y} {
  set best ""
  set best_distance 1e18
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^clkbuf} [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set drives_flop 0
    foreach load [$net getITerms] {
      set master [[$load getInst] getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set drives_flop 1
        break
      }
    }
    if {!$drives_flop || [clock_root_net $net] ne $root_name} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  return $best
}

# Hang each SRAM on a copy of its nearest flop leaf, placed at its clock pin
# A copy fed from the leaf's own parent keeps the SRAM in step with the flops
# without loading the leaf.
set macro_leaf 0
foreach item $macro_clocks {
  lassign $item iterm root_name
  lassign [$iterm getAvgXY] found x y
  set leaf [nearest_flop_leaf $root_name $x $y]
  if {$leaf eq ""} {
    $iterm connect [$block findNet $root_name]
    puts "clock: [[$iterm getInst] getName] on the root net $root_name"
    continue
  }
  set parent [[$leaf findITerm A] getNet]
  set copy [odb::dbInst_create $block [$leaf getMaster] clkbuf_macro_$macro_leaf]
  set copy_net [odb::dbNet_create $block clknet_macro_$macro_leaf]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $parent
  [$copy findITerm Y] connect $copy_net
  $iterm connect $copy_net
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  incr macro_leaf
  puts "clock: [[$iterm getInst] getName] on [$copy getName], fed from [$parent getName] beside [$leaf getName]"
}

detailed_placement

# Time the ports against the built tree, as sign-off does
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_slack "5_cts tree" $timing_report

# Repair setup, then hold, at the slow and fast corners together
repair_timing -setup -setup_margin $tree_setup_margin
report_corner_slack "5_cts setup repair" $timing_report
repair_timing -hold -hold_margin $tree_hold_margin
report_corner_slack "5_cts hold repair" $timing_report
detailed_placement
check_placement -verbose

save_stage 5_cts

# Report the tree and the timing after legalization
estimate_parasitics -placement
report_corner_slack "5_cts legal" $timing_report
set clock_report $results_dir/reports/5_cts_clock.rpt
report_clock_latency -digits 1 > $clock_report
report_clock_latency -corner slow -digits 1 >> $clock_report
report_clock_skew -digits 1 >> $clock_report
report_clock_latency -corner slow -digits 1
report_clock_skew -digits 1
report_insertion $clock_report $insertion_limit_ps
report_design_area
report_design_area >> $clock_report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $results_dir/reports/5_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
  >> $results_dir/reports/5_cts_paths.rpt
