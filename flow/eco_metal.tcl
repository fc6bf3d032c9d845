# Metal-only ECO

source [file dirname [info script]]/common.tcl
source $flow_dir/route_checks.tcl
set stage $::env(FLOW_STAGE)
set base_db $::env(ECO_BASE)
set touched_file $results_dir/touched_nets.txt
set removed_file $results_dir/removed_nets.txt
set dont_touch_file $results_dir/dont_touch_cells.txt

# Read the kit's views and a DEF into an empty database
proc read_layout {def} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  if {$::level eq "top"} {
    read_lef $::env(FLOW_SLICE_LEF)
  }
  read_def $def
}

# Give the text of a file as a list of its lines
proc read_lines {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  return $lines
}

# Write a list to a file, one item a line
proc write_lines {path items} {
  set file [open $path w]
  foreach item $items {
    puts $file $item
  }
  close $file
}

# Apply the patch to the base database
if {$stage eq "eco_patch"} {
  read_db $base_db
  set block [ord::get_db_block]
  set touched [dict create]
  set patched_cells [dict create]

  # Note every cell's master and place, to prove that the patch moves nothing
  proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $places
  }
  set before [cell_places]

  # Find a cell pin, and clear dont_touch on its cell
  # The database refuses to change the connections of a dont_touch cell.
  proc patch_pin {inst_name pin_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco: no cell $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "eco: cell $inst_name ([[$inst getMaster] getName]) has no pin $pin_name"
    }
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      error "eco: $inst_name/$pin_name is a supply pin"
    }
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      puts "eco: dont_touch cleared on $inst_name"
    }
    dict set ::patched_cells $inst_name 1
    return $iterm
  }

  # Give a net's driver, an output pin or an input port, or NULL
  proc net_driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    return NULL
  }

  # Cut a pin from its net
  proc cut_pin {inst_name pin_name} {
    set iterm [patch_pin $inst_name $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "eco: $inst_name/$pin_name is on no net"
    }
    if {[$net isSpecial]} {
      error "eco: $inst_name/$pin_name is on the special net [$net getName]"
    }
    $iterm disconnect
    dict set ::touched [$net getName] 1
    puts "eco: cut $inst_name/$pin_name from [$net getName]"
  }

  # Join a pin to a net, created if it is new, after cutting it from its own
  proc join_pin {inst_name pin_name net_name} {
    set iterm [patch_pin $inst_name $pin_name]
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
      puts "eco: new net $net_name"
    } elseif {[$net isSpecial]} {
      error "eco: $net_name is a special net"
    }
    if {[$iterm isOutputSignal] && [net_driver $net] ne "NULL"} {
      error "eco: $net_name has a driver already, $inst_name/$pin_name cannot drive it"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $iterm disconnect
      dict set ::touched [$old getName] 1
    }
    $iterm connect $net
    dict set ::touched $net_name 1
    puts "eco: joined $inst_name/$pin_name to $net_name[expr {$old eq "NULL" ? "" : " from [$old getName]"}]"
  }

  # Join a flop's clock pin to a leaf net of the clock tree
  proc join_clock {inst_name net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      error "eco: $net_name is no clock net"
    }
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
        incr sinks
      }
    }
    if {$sinks == 0} {
      error "eco: $net_name clocks no register, so it is no leaf of the tree"
    }
    join_pin $inst_name CLK $net_name
  }

  # Put a flop into a scan chain between two flops, with its enable on a scan enable net
  # The next flop's scan input moves from the previous flop's output onto the
  # new flop's output, a new net that the patch names.
  proc join_chain {inst_name previous next scan_enable_net output_net} {
    set block [ord::get_db_block]
    set previous_net [[patch_pin $previous QN] getNet]
    set next_net [[patch_pin $next SI] getNet]
    if {$previous_net eq "NULL" || $next_net eq "NULL" || [$previous_net getName] ne [$next_net getName]} {
      error "eco: $next/SI is not on the output net of $previous"
    }
    set enable [$block findNet $scan_enable_net]
    if {$enable eq "NULL"} {
      error "eco: no scan enable net $scan_enable_net"
    }
    join_pin $inst_name SI [$previous_net getName]
    join_pin $inst_name SE $scan_enable_net
    join_pin $inst_name QN $output_net
    join_pin $next SI $output_net
    dict set ::chain_inserts $previous $inst_name
  }
  set chain_inserts [dict create]

  # Apply the patch
  puts "eco: patch $::env(ECO_PATCH)"
  source $::env(ECO_PATCH)
  if {[dict size $touched] == 0} {
    error "eco: the patch touches no net"
  }

  # Stop if the patch added, removed, resized or moved a cell
  if {[cell_places] ne $before} {
    error "eco: the patch changed cells or their places, which a metal-only fix must keep"
  }

  # Drop the wires of every touched net, and nets that the patch left without pins
  set routed {}
  set removed {}
  foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
      puts "eco: net $name has no pins left, removed"
      odb::dbNet_destroy $net
      lappend removed $name
      continue
    }
    lappend routed $name
  }
  puts "eco: [llength $routed] nets to route: [join $routed { }]"
  puts "eco: cells of the patch: [join [lsort [dict keys $patched_cells]] { }]"
  write_lines $touched_file $routed
  write_lines $removed_file $removed

  # Write the scan chains with each new flop behind its previous flop
  # The scan shift simulation reads the chains from this list.
  set chains_in [file dirname $base_db]/reports/scan_chains.txt
  set chains {}
  foreach line [read_lines $chains_in] {
    if {![regexp {^chain (\d+) length (\d+) (.*)$} $line -> chain length flops]} {
      error "eco: $chains_in reads '$line'"
    }
    set flops [split $flops " "]
    set index 0
    while {$index < [llength $flops]} {
      set flop [lindex $flops $index]
      if {[dict exists $chain_inserts $flop]} {
        set flops [linsert $flops [expr {$index + 1}] [dict get $chain_inserts $flop]]
        dict unset chain_inserts $flop
        puts "eco: chain $chain takes [lindex $flops [expr {$index + 1}]] behind $flop"
      }
      incr index
    }
    lappend chains "chain $chain length [llength $flops] [join $flops { }]"
  }
  if {[dict size $chain_inserts] > 0} {
    error "eco: no chain holds [join [dict keys $chain_inserts] { }]"
  }
  write_lines $results_dir/reports/scan_chains.txt $chains

  # Note the cells that keep dont_touch, which the DEF does not carry
  set kept {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend kept [$inst getName]
    }
  }
  write_lines $dont_touch_file $kept
  puts "eco: [llength $kept] cells keep dont_touch"

  # Write the patched database and the netlist that the patch gives
  set fillers {}
  foreach vt {R L SL} {
    lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
  }
  write_db $results_dir/patched.odb
  write_def $results_dir/patched.def
  write_verilog -remove_cells $fillers $results_dir/patched.v
}

# Route the touched nets in a scratch session, with every other net held
# The router moves neighbours and clock trunks of routed nets whatever their
# wire status or dont_touch, so each held net becomes a special net whose
# wires and vias are special shapes, which the router keeps as obstacles.
# The session starts from the DEF, since reading the database here crashed.
if {$stage eq "eco_route"} {
  read_layout $results_dir/patched.def
  set block [ord::get_db_block]
  set touched [read_lines $touched_file]
  foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      error "eco: touched net $name is missing or special"
    }
  }

  # Make every held net special, with its wire's shapes as special wires
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set held 0
  set boxes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $touched} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set special [odb::dbSWire_create $net ROUTED]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $special $via $x $y NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr boxes
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
  }
  puts "eco: $held nets held as special nets, $boxes shapes"

  # Route the touched nets on the level's layers, clocks on M4 and above
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  set congestion_report $results_dir/reports/eco_congestion.rpt
  file delete -force $congestion_report
  global_route -congestion_report_file $congestion_report -verbose
  if {[file exists $congestion_report]} {
    puts "eco: global routing reports congestion, see $congestion_report"
  }
  set drc_report $results_dir/reports/eco_drc.rpt
  file delete -force $drc_report
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $drc_report -verbose 1

  # Stop on any violation but those between two fixed macros
  set violations [detailed_route_num_drvs]
  set macro_markers [macro_only_markers $drc_report]
  foreach marker $macro_markers {
    puts "eco: marker between fixed macros alone, from the floorplan: $marker"
  }
  set wire_violations [expr {$violations - [llength $macro_markers]}]
  if {$wire_violations != 0} {
    error "eco: detailed routing left $wire_violations violations, see $drc_report"
  }
  foreach name $touched {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      error "eco: net $name was not routed"
    }
  }
  puts "eco: [llength $touched] nets routed, no router violations"
  write_def $results_dir/routed.def
}

# Read the spliced DEF into the final session and write the result
if {$stage eq "eco_final"} {
  read_layout $results_dir/spliced.def
  set block [ord::get_db_block]

  # Set the layers' resistance and capacitance, which the DEF does not carry
  # Extraction with the values that the LEF lacks guessed from the layer sizes
  # put the slice's clock leaves 4.6 ps later than the base's.
  set_layer_wire_values

  # Set dont_touch again on the cells that kept it
  foreach name [read_lines $dont_touch_file] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: no cell $name to set dont_touch on"
    }
    $inst setDoNotTouch 1
  }

  # Fill any gap in the rows
  # The patch moves no cell, so the base's fillers fill every row and none is
  # expected here; a filler added would change the base layers.
  set fillers {}
  foreach vt {R L SL} {
    lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
  }
  set cells [llength [$block getInsts]]
  filler_placement $fillers
  set added [expr {[llength [$block getInsts]] - $cells}]
  if {$added != 0} {
    error "eco: $added fillers were needed, so the base's rows were not full"
  }
  puts "eco: rows full, no filler added"
  check_placement -verbose

  # Stop on any antenna violation
  set antennas [check_antennas -report_file $results_dir/reports/eco_antenna.rpt]
  if {$antennas != 0} {
    error "eco: $antennas antenna violations"
  }

  # Write the final database, its DEF and the netlist without fillers
  save_stage final
  write_verilog -remove_cells $fillers $results_dir/final.v
}
