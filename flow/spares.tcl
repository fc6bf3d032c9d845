# Spare modules

# Cells of one module: kind, master, count and the tie cell of its inputs
# The masters are the design's usual drive strength and flavour. The flop is
# the scan flop that scan insertion puts in, so that a flop used by a fix can
# be stitched into a chain in metal.
set spare_kinds {
  flop SDFHx1 4 low
  nand NAND2x1 4 low
  inv INVx1 4 low
  aoi AOI22x1 2 low
  xor XOR2x1 1 low
  xnor XNOR2x1 1 low
  buf BUFx2 2 low
  nor NOR2x1 4 high
  oai OAI22x1 2 high
}
set spare_flavour R

# Give a spare cell's master
proc spare_master {kind} {
  if {$kind in {tielo tiehi}} {
    set name [string toupper $kind]x1
  } else {
    set name [dict get $::spare_master_of $kind]
  }
  return ${name}_ASAP7_75t_$::spare_flavour
}

set spare_master_of {}
foreach {kind master count tie} $spare_kinds {
  dict set spare_master_of $kind $master
}

# List a module's cells in row order: name suffix, kind and tie
# Each tie cell stands among the cells that it holds.
proc spare_cells {} {
  set cells {}
  set tie_placed {low 0 high 0}
  foreach {kind master count tie} $::spare_kinds {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list $kind$index $kind $tie]
      if {![dict get $tie_placed $tie] && [llength $cells] % 4 == 2} {
        lappend cells [list tie[string map {low lo high hi} $tie] tie[string map {low lo high hi} $tie] ""]
        dict set tie_placed $tie 1
      }
    }
  }
  foreach tie {low high} {
    if {![dict get $tie_placed $tie]} {
      lappend cells [list tie[string map {low lo high hi} $tie] tie[string map {low lo high hi} $tie] ""]
    }
  }
  return $cells
}

# Give the width of a master in database units
proc master_width {name} {
  return [[[ord::get_db] findMaster $name] getWidth]
}

# Place a module's cells in rows centred on a point, clear of fixed cells
# A module takes one row, or two where its region is narrow. Cells step over
# the tap cells in their row. Returns the cells' places, or an empty list if
# the module does not fit there.
proc spare_layout {module cx cy rows} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [ord::microns_to_dbu 0.27]
  set site_width [ord::microns_to_dbu 0.054]
  set cells [spare_cells]
  set total 0
  foreach cell $cells {
    incr total [master_width [spare_master [lindex $cell 1]]]
  }
  set row_width [expr {int(ceil(double($total) / $rows / $site_width)) * $site_width}]

  # Split the cells into rows of about equal width
  set row_cells {}
  set current {}
  set width 0
  foreach cell $cells {
    set cell_width [master_width [spare_master [lindex $cell 1]]]
    if {$width + $cell_width > $row_width && [llength $row_cells] < $rows - 1 && $width > 0} {
      lappend row_cells $current
      set current {}
      set width 0
    }
    lappend current $cell
    incr width $cell_width
  }
  lappend row_cells $current

  set x_centre [ord::microns_to_dbu $cx]
  set y_centre [ord::microns_to_dbu $cy]
  set first_row [expr {int(round(double($y_centre - [$core yMin]) / $row_height - $rows / 2.0))}]
  set places {}
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {[$core yMin] + ($first_row + $row) * $row_height}]
    set x [expr {[$core xMin] + int(round(double($x_centre - $row_width / 2 - [$core xMin]) / $site_width)) * $site_width}]
    set orient [row_orient $y]
    if {$orient eq ""} {
      return {}
    }
    foreach cell [lindex $row_cells $row] {
      set master [spare_master [lindex $cell 1]]
      set width [master_width $master]
      set x [free_site $x $y $width $row_height]
      if {$x < 0} {
        return {}
      }
      lappend places [list spare_$::level\_${module}_[lindex $cell 0] $master $x $y $orient [lindex $cell 2]]
      incr x $width
    }
  }
  return $places
}

# Give the orientation of the row at a height, or nothing outside the rows
proc row_orient {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return [$row getOrient]
    }
  }
  return ""
}

# Give the first x from a place on where a cell fits clear of fixed cells and halos
proc free_site {x y width height} {
  set site_width [ord::microns_to_dbu 0.054]
  set core [[ord::get_db_block] getCoreArea]
  set boxes {}
  if {[dict exists $::spare_obstacles $y]} {
    set boxes [dict get $::spare_obstacles $y]
  }
  for {set step 0} {$step < 40} {incr step} {
    set blocked 0
    foreach box $boxes {
      lassign $box x0 x1
      if {$x < $x1 && $x + $width > $x0} {
        set x [expr {[$core xMin] + int(ceil(double($x1 - [$core xMin]) / $site_width)) * $site_width}]
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      if {$x + $width > [$core xMax]} {
        return -1
      }
      return $x
    }
  }
  return -1
}

# Add a box to the obstacles of every row that it meets
# Obstacles are kept by row, as spans in x, and boxes over 1 um wide
# (macro halos and other modules) also in a list of their own.
proc add_obstacle {x0 y0 x1 y1} {
  set core [[ord::get_db_block] getCoreArea]
  set row_height [ord::microns_to_dbu 0.27]
  set first [expr {max(0, int(floor(double($y0 - [$core yMin]) / $row_height)))}]
  for {set row $first} {[$core yMin] + $row * $row_height < $y1} {incr row} {
    dict lappend ::spare_obstacles [expr {[$core yMin] + $row * $row_height}] [list $x0 $x1]
  }
  if {$x1 - $x0 > [ord::microns_to_dbu 1.0]} {
    lappend ::spare_wide_obstacles [list $x0 $y0 $x1 $y1]
  }
}

# Collect the fixed cells, and the macros with their halos
proc spare_collect_obstacles {} {
  set ::spare_obstacles {}
  set ::spare_wide_obstacles {}
  set halo [ord::microns_to_dbu $::macro_halo]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isFixed] && ![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    add_obstacle [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  }
}

# Give grid points over an area, so that every point of it lies within a distance of one
# The area is cut into equal parts, as few as keep each part's half diagonal
# within the distance, and a point stands at the centre of each part.
proc spare_grid {x0 y0 x1 y1 distance} {
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set columns [expr {int(ceil($width / ($distance * sqrt(2.0)) - 1e-9))}]
  set part_width [expr {$width / $columns}]
  set part_height [expr {sqrt(4.0 * $distance * $distance - $part_width * $part_width)}]
  set rows [expr {int(ceil($height / $part_height - 1e-9))}]
  set part_height [expr {$height / $rows}]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list [expr {$x0 + ($column + 0.5) * $part_width}] [expr {$y0 + ($row + 0.5) * $part_height}]]
    }
  }
  return $points
}

# Give the standard-cell areas of the slice: the north band and the logic columns between the banks
proc slice_spare_areas {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_x0 [ord::dbu_to_microns [$core xMin]]
  set core_x1 [ord::dbu_to_microns [$core xMax]]
  set core_y0 [ord::dbu_to_microns [$core yMin]]
  set core_y1 [ord::dbu_to_microns [$core yMax]]
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::bank_master} {
      set box [$inst getBBox]
      lappend banks [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
        [ord::dbu_to_microns [$box yMax]]]
    }
  }
  set banks [lsort -real -index 0 $banks]
  set band_y0 [expr {[tcl::mathfunc::max {*}[lmap bank $banks {lindex $bank 2}]] + $::macro_halo}]
  set areas [list [list band $core_x0 $band_y0 $core_x1 $core_y1]]
  for {set index 0} {$index < [llength $banks] - 1} {incr index} {
    set west [expr {[lindex $banks $index 1] + $::macro_halo}]
    set east [expr {[lindex $banks $index+1 0] - $::macro_halo}]
    if {$east - $west > 2 * $::macro_halo} {
      lappend areas [list column $west $core_y0 $east $band_y0]
    }
  }
  return $areas
}

# Plan the modules and reserve their places with placement blockages
# The places are reserved before global placement, and the cells are put in
# after scan stitching and the incremental placement, so that no tied flop
# joins a chain and no module leaves its grid place.
proc reserve_spares {} {
  set block [ord::get_db_block]
  spare_collect_obstacles
  set ::spare_plan {}
  set index 0

  # Plan the grid modules of each standard-cell area
  if {$::level eq "slice"} {
    set areas [slice_spare_areas]
  } else {
    set areas [list [concat top_logic $::top_logic_box]]
  }
  foreach area $areas {
    lassign $area area_name x0 y0 x1 y1
    foreach point [spare_grid $x0 $y0 $x1 $y1 $::spare_design_distance] {
      set module [format m%02d $index]
      set places [spare_nearby $module {*}$point 1 [list $x0 $y0 $x1 $y1]]
      if {$places eq ""} {
        error "no place for spare module $module near $point in $area_name"
      }
      dict set ::spare_plan $module [list [expr {$::level eq "top" ? "top_logic" : ""}] $places]
      incr index
    }
  }

  # Plan one module in each link station's region, in two rows
  # A second station is fenced in parts: its module goes to the part over the
  # middle of the station.
  if {$::level eq "top"} {
    for {set slice 0} {$slice < 8} {incr slice} {
      foreach station {first second} {
        set parts {}
        foreach region [$block getRegions] {
          if {[regexp "^station_${slice}_${station}(_\\d+)?\$" [$region getName]]} {
            set box [lindex [$region getBoundaries] 0]
            lappend parts [list [$region getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
              [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
          }
        }
        if {$parts eq ""} {
          error "no region of station $slice $station"
        }
        set west [tcl::mathfunc::min {*}[lmap part $parts {lindex $part 1}]]
        set east [tcl::mathfunc::max {*}[lmap part $parts {lindex $part 3}]]
        set middle [expr {($west + $east) / 2.0}]
        set chosen [lindex $parts 0]
        foreach part $parts {
          if {[lindex $part 1] <= $middle && $middle <= [lindex $part 3]} {
            set chosen $part
          }
        }
        lassign $chosen region x0 y0 x1 y1
        set module st$slice[string index $station 0]
        set places [spare_nearby $module [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] 2 \
          [list $x0 $y0 $x1 $y1]]
        if {$places eq ""} {
          error "no place for spare module $module in region $region"
        }
        dict set ::spare_plan $module [list $region $places]
      }
    }
  }

  # Reserve each module's box
  set ::spare_blockages {}
  set row_height [ord::microns_to_dbu 0.27]
  dict for {module plan} $::spare_plan {
    lassign $plan group places
    lassign [places_box $places] x0 y0 x1 y1
    lappend ::spare_blockages [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    puts [format "spares: module %-5s at %8.3f %8.3f %s" $module [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] \
      [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]] $group]
  }
  puts "spares: [dict size $::spare_plan] modules planned"
}

# Give the bounding box of planned cells in database units
proc places_box {places} {
  set x0 1e18
  set y0 1e18
  set x1 -1e18
  set y1 -1e18
  set row_height [ord::microns_to_dbu 0.27]
  foreach place $places {
    lassign $place name master x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x + [master_width $master])}]
    set y1 [expr {max($y1, $y + $row_height)}]
  }
  return [list [expr {int($x0)}] [expr {int($y0)}] [expr {int($x1)}] [expr {int($y1)}]]
}

# Lay a module out at a point, or at the nearest point around it where it fits inside a box
# Points are tried in rings of one row and 1 um, so a module that meets a
# macro's halo (the bitmap in the slice's band) moves the least it must.
proc spare_nearby {module cx cy rows box} {
  lassign $box bx0 by0 bx1 by1
  for {set ring 0} {$ring < 60} {incr ring} {
    foreach offset [ring_offsets $ring] {
      lassign $offset dx dy
      set x [expr {$cx + $dx * 1.0}]
      set y [expr {$cy + $dy * 0.27}]
      set places [spare_layout $module $x $y $rows]
      if {$places eq ""} {
        continue
      }
      lassign [places_box $places] x0 y0 x1 y1
      if {[ord::dbu_to_microns $x0] < $bx0 - 1e-6 || [ord::dbu_to_microns $x1] > $bx1 + 1e-6 ||
          [ord::dbu_to_microns $y0] < $by0 - 1e-6 || [ord::dbu_to_microns $y1] > $by1 + 1e-6} {
        continue
      }
      if {[overlaps_obstacle $x0 $y0 $x1 $y1]} {
        continue
      }
      add_obstacle $x0 $y0 $x1 $y1
      return $places
    }
  }
  return {}
}

# Give the offsets of one ring, nearest first
proc ring_offsets {ring} {
  set offsets {}
  for {set dx -$ring} {$dx <= $ring} {incr dx} {
    for {set dy -$ring} {$dy <= $ring} {incr dy} {
      if {max(abs($dx), abs($dy)) == $ring} {
        lappend offsets [list $dx $dy [expr {hypot($dx * 1.0, $dy * 0.27)}]]
      }
    }
  }
  return [lsort -real -index 2 $offsets]
}

# Tell whether a box meets a macro's halo or another module
# Tap cells are stepped over by the layout itself.
proc overlaps_obstacle {x0 y0 x1 y1} {
  foreach box $::spare_wide_obstacles {
    lassign $box ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $x1 > $ox0 && $y0 < $oy1 && $y1 > $oy0} {
      return 1
    }
  }
  return 0
}

# Put the modules in at their reserved places
# Inputs go to the module's tie cells and outputs stay open. The gates and
# ties get dont_touch, so that repair keeps them; the flops stay free, since a
# dont_touch flop stops the tree builder.
proc insert_spares {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  foreach blockage $::spare_blockages {
    odb::dbBlockage_destroy $blockage
  }
  set count 0
  dict for {module plan} $::spare_plan {
    lassign $plan group_name places
    set group ""
    if {$group_name ne ""} {
      set group [$block findGroup $group_name]
    }

    # Create the cells and the two tie nets
    set ties {}
    foreach tie {lo hi} {
      dict set ties [expr {$tie eq "lo" ? "low" : "high"}] [odb::dbNet_create $block spare_$::level\_${module}_tie$tie\_net]
    }
    foreach place $places {
      lassign $place name master x y orient tie
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {$group ne ""} {
        $group addInst $inst
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
          $iterm connect [dict get $ties $tie]
        } elseif {[regexp {^TIE(LO|HI)} $master -> polarity]} {
          $iterm connect [dict get $ties [expr {$polarity eq "LO" ? "low" : "high"}]]
        }
      }
      if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
      }
      incr count
    }
  }
  global_connect
  puts "spares: inserted $count cells in [dict size $::spare_plan] modules"
}

# Fix the modules where detailed placement left them and record their places
# The modules' boxes in um go beside the report, for the spare picture.
proc fix_spares {report_file} {
  set report [open $report_file w]
  set count 0
  set area 0.0
  set boxes {}
  foreach inst [lsort -command compare_names [spare_instances]] {
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    puts $report "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
    set box [$inst getBBox]
    set area [expr {$area + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
    incr count
    regexp {^spare_[a-z]+_([a-z0-9]+)_} [$inst getName] -> module
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $boxes $module]} {
      lassign [dict get $boxes $module] x0 y0 x1 y1
      set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set boxes $module $corners
  }
  close $report
  set module_report [open [file rootname $report_file]_modules.txt w]
  dict for {module corners} $boxes {
    puts $module_report "$module [join [lmap value $corners {ord::dbu_to_microns $value}] { }]"
  }
  close $module_report
  puts [format "spares: fixed %d cells of %.2f um2 in %d modules" $count $area [dict size $::spare_plan]]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Give the spare cells of the database
proc spare_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Stop unless every spare cell recorded at placement is in place, fixed and tied
proc check_spares {report_file} {
  set block [ord::get_db_block]
  set report [open $report_file]
  set expected 0
  set faults {}
  while {[gets $report line] >= 0} {
    lassign $line name master x y orient
    incr expected
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name missing"
      continue
    }
    lassign [$inst getLocation] now_x now_y
    if {[[$inst getMaster] getName] ne $master || $now_x != $x || $now_y != $y || [$inst getPlacementStatus] ne "FIRM"} {
      lappend faults "$name changed"
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare_*_tie*_net [$net getName]]} {
        lappend faults "$name/[$mterm getName] not tied"
      }
    }
  }
  close $report
  if {$expected == 0} {
    error "spares: $report_file lists no spare cell"
  }
  set extra [expr {[llength [spare_instances]] - $expected}]
  if {$extra != 0} {
    lappend faults "$extra spare cells more than recorded"
  }
  if {[llength $faults] > 0} {
    error "spares: [llength $faults] faults: [join [lrange $faults 0 9] {, }]"
  }
  puts "spares: all $expected spare cells in place, fixed and tied"
}
