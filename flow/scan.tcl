# Scan insertion

# Swap every flop for its scan twin, tying scan enable to scan_en
# ASAP7's scan flops have only QN: a DFFHQN keeps its output net, and a
# DFFHQx4 gets an inverter behind QN to rebuild Q.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm scan_en] getNet]
  set swapped 0
  set inverted 0
  set missing {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || ![$master isSequential]} {
      continue
    }
    if {[regexp {^ICG} $master_name]} {
      continue
    }
    if {[regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
      set scan_name SDFH${drive}_ASAP7_75t_$vt
      set output QN
    } elseif {[regexp {^DFFHQ(x\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
      set scan_name SDFH${drive}_ASAP7_75t_$vt
      set output Q
    } else {
      lappend missing "[$inst getName] ($master_name)"
      continue
    }

    # Record the old connections
    set name [$inst getName]
    set data_net [[$inst findITerm D] getNet]
    set clock_net [[$inst findITerm CLK] getNet]
    set output_net [[$inst findITerm $output] getNet]
    odb::dbInst_destroy $inst

    # Build the scan flop in its place
    set flop [odb::dbInst_create $block [$db findMaster $scan_name] $name]
    [$flop findITerm D] connect $data_net
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SE] connect $enable_net
    if {$output eq "QN"} {
      if {$output_net ne "NULL"} {
        [$flop findITerm QN] connect $output_net
      }
    } else {
      set inverse_net [odb::dbNet_create $block ${name}_scan_inverse]
      [$flop findITerm QN] connect $inverse_net
      set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_scan_inverter]
      [$inverter findITerm A] connect $inverse_net
      if {$output_net ne "NULL"} {
        [$inverter findITerm Y] connect $output_net
      }
      incr inverted
    }
    incr swapped
  }
  if {[llength $missing] > 0} {
    error "flops without a scan twin: [join $missing {, }]"
  }
  puts "scan: swapped $swapped flops, $inverted with an inverter for Q"
}

# Give the instance's centre in microns
proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Stitch the scan flops into chains by location
# The flops are cut into strips by x, one a chain with equal counts. Each
# chain runs south along the west half of its strip and back north along the
# east half, so it starts and ends at the north edge where the scan pins are.
# A chain's head is the port scan_in[i] in a slice, or the scan_out[i] pin of
# the last slice at the top; its tail is the port scan_out[i].
proc stitch_scan_chains {chains head_instance report_file} {
  set block [ord::get_db_block]

  # Collect the scan flops and their places
  # Spare flops stay out of the chains: their clocks are tied.
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lassign [centre_of $inst] x y
      lappend flops [list [$inst getName] $x $y]
    }
  }
  set count [llength $flops]
  if {$count < $chains} {
    error "only $count scan flops for $chains chains"
  }
  set flops [lsort -integer -index 1 $flops]

  set report [open $report_file w]
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    # Take this chain's strip
    set length [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
    set strip [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length

    # Order it down the west half and up the east half
    set half [expr {$length / 2}]
    set west [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set east [lsort -integer -increasing -index 2 [lrange $strip $half end]]
    set order [concat $west $east]

    # Start the chain at a buffer on its scan input port, or at the last slice
    # Chains are stitched after the ports were buffered, and sign-off wants a
    # buffer between every port and its logic. The top's own segment follows
    # the slices, so that slice 0 keeps the scan input ports as the RTL has it.
    if {$head_instance eq ""} {
      set previous_net [port_buffer $block [[$block findBTerm "scan_in\[$chain\]"] getNet] \
        scan_in_buffer_$chain [lindex $order 0 0]]
    } else {
      set previous_net [[[$block findInst $head_instance] findITerm "scan_out\[$chain\]"] getNet]
    }
    set names {}
    foreach item $order {
      set flop [$block findInst [lindex $item 0]]
      [$flop findITerm SI] connect $previous_net
      set output [$flop findITerm QN]
      set previous_net [$output getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block [lindex $item 0]_scan_out]
        $output connect $previous_net
      }
      lappend names [lindex $item 0]
    }

    # Move the scan output port onto a buffer after the last flop
    set tail [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$tail getNet]
    $tail disconnect
    set previous_net [port_buffer $block $previous_net scan_out_buffer_$chain [lindex $order end 0]]
    $tail connect $previous_net
    remove_dead_ties $old_net

    puts $report "chain $chain length $length [join $names { }]"
  }
  close $report
  puts "scan: stitched $count flops into $chains chains"
}

# Give the output net of a new buffer on a net, placed at a flop
proc port_buffer {block net name flop_name} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set box [[$block findInst $flop_name] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $output
}

# Remove a net that drives nothing any more, with the tie cells and port buffers on it
# A tied scan output was buffered with the other ports before stitching, so
# the buffer and its tie cell would otherwise stay behind with no load.
proc remove_dead_ties {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    return
  }
  odb::dbNet_destroy $net
  foreach driver $drivers {
    set master [[$driver getMaster] getName]
    if {[regexp {^TIE} $master]} {
      odb::dbInst_destroy $driver
    } elseif {[regexp {^BUF} $master]} {
      set input_net [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      remove_dead_ties $input_net
    }
  }
}

# Run the swap as its own stage
if {[info exists ::env(FLOW_STAGE)] && $::env(FLOW_STAGE) eq "scan"} {
  source [file dirname [info script]]/common.tcl
  load_stage 2_pdn
  swap_scan_flops
  save_stage 3_scan
}
