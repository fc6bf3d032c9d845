# Floorplan

source [file dirname [info script]]/common.tcl

# Read the netlist
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
if {$level eq "top"} {
  read_lef $::env(FLOW_SLICE_LEF)
}
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_sdc $::env(FLOW_SDC)
set_layer_wire_values

set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27

# Round a length in microns to the nearest multiple of a step
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Find instances of a master, ordered by the first number in their names
proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set number 0
      regexp {(\d+)} [$inst getName] -> number
      lappend found [list $number [$inst getName]]
    }
  }
  set names {}
  foreach item [lsort -integer -index 0 [lsort -index 1 $found]] {
    lappend names [lindex $item 1]
  }
  return $names
}

# Give a master's width and height in microns
proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Place one macro with its lower left corner on the macro grid
proc place_on_grid {name x y orientation} {
  set x [snap $x $::macro_x_step]
  set y [snap $y $::macro_y_step]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$::block findInst $name] setPlacementStatus FIRM
  puts [format "macro %-40s %8.3f %8.3f %s" $name $x $y $orientation]
}

# Stop on a slice height other than whole rows and 0.07 um, which the last rail's vias need
if {$level eq "slice" && abs(fmod($die_height - 0.07 + 0.001, $row_height) - 0.001) > 0.0005} {
  error "slice height $die_height um is not whole rows of $row_height um and 0.07 um"
}

# Check the slice's abstract against the slice settings that the top's outline follows
if {$level eq "top"} {
  lassign [master_size $slice_master] abstract_width abstract_height
  if {abs($abstract_width - $slice_width) > 0.001 || abs($abstract_height - $slice_height) > 0.001} {
    error "the slice's abstract is $abstract_width x $abstract_height um, its settings give $slice_width x $slice_height um"
  }
}

# Outline and rows
lassign $core_margin margin_bottom margin_top margin_left margin_right
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_left $margin_bottom [expr {$die_width - $margin_right}] [expr {$die_height - $margin_top}]] \
  -site $site
source $platform_dir/openRoad/make_tracks.tcl
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

if {$level eq "slice"} {
  # Place the banks on the south edge, pin edges facing their logic columns
  # Banks 0 and 1 face the west column pair, banks 2 and 3 the east pair;
  # banks 1 and 2 stand back to back at the centre, and banks 0 and 3
  # touch the core edges, so no narrow row is left beside a bank.
  lassign [master_size $bank_master] bank_width bank_height
  set bank_sites [expr {int(ceil($bank_width / $site_width))}]
  set centre_x [snap [expr {($core_x0 + $core_x1) / 2.0}] $macro_x_step]
  set bank_slots [list \
    [list $core_x0 MY] \
    [list [expr {$centre_x - $bank_sites * $site_width}] R0] \
    [list $centre_x MY] \
    [list [expr {$core_x1 - $bank_sites * $site_width}] R0]]
  set banks [instances_of $bank_master]
  if {[llength $banks] != [llength $bank_slots]} {
    error "expected [llength $bank_slots] instances of $bank_master, found [llength $banks]"
  }
  foreach name $banks slot $bank_slots {
    place_on_grid $name [lindex $slot 0] $core_y0 [lindex $slot 1]
  }

  # Place the bitmap over the east logic columns, pins facing west
  # The middle of the north band is the only east-west corridor over the
  # banks: a bitmap there overflowed global routing (295% at its pin edge),
  # and one at the east end slowed the bitmap port's paths to the descent
  # core, so it stands between the two.
  lassign [master_size $bitmap_master] bitmap_width bitmap_height
  set bitmaps [instances_of $bitmap_master]
  if {[llength $bitmaps] != 1} {
    error "expected one instance of $bitmap_master, found [llength $bitmaps]"
  }
  set bitmap_y [expr {$core_y0 + $bank_height + $bitmap_gap}]
  place_on_grid [lindex $bitmaps 0] [expr {$centre_x + $bitmap_offset}] $bitmap_y R0
} else {
  # Place the slices in two rows; the north row is mirrored so every pin edge faces the channel
  # Slices 0 to 3 run west to east in the south row and 4 to 7 east to west
  # in the north row, so the scan chain through them is a loop that starts
  # and ends next to the top's logic.
  set slices [instances_of $slice_master]
  if {[llength $slices] != 2 * [llength $slice_columns]} {
    error "expected [expr {2 * [llength $slice_columns]}] instances of $slice_master, found [llength $slices]"
  }
  set columns [llength $slice_columns]
  foreach name $slices {
    set index [lsearch -exact $slices $name]
    if {$index < $columns} {
      place_on_grid $name [lindex $slice_columns $index] [lindex $slice_rows 0] R0
    } else {
      place_on_grid $name [lindex $slice_columns [expr {2 * $columns - 1 - $index}]] [lindex $slice_rows 1] MX
    }
  }

  # Keep standard cells off the slices and their halos
  foreach name $slices {
    set box [[$block findInst $name] getBBox]
    create_blockage -region [list \
      [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo}] [expr {[ord::dbu_to_microns [$box yMin]] - $macro_halo}] \
      [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo}] [expr {[ord::dbu_to_microns [$box yMax]] + $macro_halo}]]
  }
}

# Cut rows around macros, then add taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Track positions of the pin layer along the pin edge
set pin_track_offset [dict get $pin_tracks offset]
set pin_track_pitch [dict get $pin_tracks pitch]
set used_tracks {}

# Tell whether a pin track is free of supply straps and other pins
proc track_free {track} {
  if {[lsearch -exact $::used_tracks $track] >= 0} {
    return 0
  }
  set position [expr {$::pin_track_offset + $track * $::pin_track_pitch}]
  foreach {low high} $::pin_keep_out {
    if {$position > $low && $position < $high} {
      return 0
    }
  }
  return 1
}

# Place ports evenly between two positions along the pin edge
proc place_pin_span {ports low high} {
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set step [expr {($high - $low) / $count}]
  set index 0
  foreach port $ports {
    set position [expr {$low + ($index + 0.5) * $step}]
    set track [expr {int(round(($position - $::pin_track_offset) / $::pin_track_pitch))}]
    set shift 0
    while {![track_free [expr {$track + $shift}]]} {
      set shift [expr {$shift > 0 ? -$shift : 1 - $shift}]
    }
    set track [expr {$track + $shift}]
    # Keep one empty track on each side of a pin
    lappend ::used_tracks [expr {$track - 1}] $track [expr {$track + 1}]
    set position [expr {$::pin_track_offset + $track * $::pin_track_pitch}]
    # Keep the pin shape inside the die, flush with its edge
    if {$::pin_edge eq "north"} {
      set location [list $position [expr {$::die_height - [lindex $::pin_size 1] / 2.0}]]
    } else {
      set location [list [expr {[lindex $::pin_size 0] / 2.0}] $position]
    }
    place_pin -pin_name $port -layer $::pin_layer -location $location -pin_size $::pin_size
    incr index
  }
}

# Collect ports by name pattern, in bit order
proc ports_matching {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [lsearch -exact $::placed_ports $name] < 0} {
      lappend names $name
    }
  }
  set names [lsort -dictionary $names]
  lappend ::placed_ports {*}$names
  return $names
}

# Place the pins by interface
set placed_ports {}
foreach group $pin_groups {
  lassign $group pattern low high
  place_pin_span [ports_matching $pattern] $low $high
}
set left_over [ports_matching *]
if {[llength $left_over] > 0} {
  error "ports outside every pin group: $left_over"
}

save_stage 1_floorplan
