# Link station and top logic regions

# Give the box of a slice's link pins in microns
proc link_pin_box {slice} {
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  foreach iterm [[$::block findInst $slice] getITerms] {
    if {![regexp {^(req_|rsp_|rst_n$)} [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    set x0 [expr {min($x0, [ord::dbu_to_microns [$box xMin]])}]
    set y0 [expr {min($y0, [ord::dbu_to_microns [$box yMin]])}]
    set x1 [expr {max($x1, [ord::dbu_to_microns [$box xMax]])}]
    set y1 [expr {max($y1, [ord::dbu_to_microns [$box yMax]])}]
  }
  return [list $x0 $y0 $x1 $y1]
}

# Round a height to the row grid of the core
proc row_snap {y} {
  set row 0.27
  return [expr {$::core_y0 + round(($y - $::core_y0) / $row) * $row}]
}

set block [ord::get_db_block]
set fenced {}

# Make an inclusive region with one box and put the named instances in it
proc fence_instances {name box instances} {
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $instances {
    $group addInst $inst
    dict set ::fenced [$inst getName] $name
  }
  puts [format "region %-16s %4d cells in %7.2f %7.2f %7.2f %7.2f" $name [llength $instances] $x0 $y0 $x1 $y1]
}

# Give the x in microns of the slice pin that a station flop drives or samples
# The pin hangs on the flop's data or output net, or one inverter or buffer away.
proc served_pin_x {flop} {
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {D Q QN}} {
      continue
    }
    set nets [list $net]
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $flop && [regexp {^(INV|BUF)} [[$cell getMaster] getName]]} {
        foreach pin [$cell getITerms] {
          if {[$pin getNet] ne "NULL" && [$pin getNet] ne $net && [[$pin getMTerm] getSigType] eq "SIGNAL"} {
            lappend nets [$pin getNet]
          }
        }
      }
    }
    foreach candidate $nets {
      foreach pin [$candidate getITerms] {
        if {[[[$pin getInst] getMaster] isBlock]} {
          lassign [$pin getAvgXY] found x y
          return [ord::dbu_to_microns $x]
        }
      }
    }
  }
  error "[$flop getName] drives or samples no slice pin"
}

# Fence the link stations into the central channel
# The channel between the slice rows holds four bands: the second stations
# of the south row next to its pins, the first stations of the south row,
# the first stations of the north row and the second stations of the north
# row next to its pins. A second station spans its slice's link pins; a
# first station stands halfway from the crossbar at the east side of the
# top logic to those pins, and spans half as much, so every bit's two hops
# are about equal.
proc fence_link_stations {} {
  set core [$::block getCoreArea]
  set ::core_y0 [ord::dbu_to_microns [$core yMin]]
  set halo $::macro_halo
  set south_top [ord::dbu_to_microns [[[$::block findInst u_slice_0] getBBox] yMax]]
  set north_bottom [ord::dbu_to_microns [[[$::block findInst u_slice_7] getBBox] yMin]]
  set channel_low [row_snap [expr {$south_top + $halo}]]
  set channel_high [row_snap [expr {$north_bottom - $halo}]]
  set band [expr {($channel_high - $channel_low) / 4.0}]
  set crossbar_x [lindex $::top_logic_box 2]
  set channel_west [expr {[lindex $::slice_columns 0] - $::channel_width + $halo}]

  # Sort the station flops by slice and station, and a second station's flops by the x of their pins
  # A second station is fenced in parts of up to eight flops, each part over
  # its own pins, so that every flop stands within a few microns of the pin
  # it serves.
  set stations {}
  set seconds {}
  foreach inst [$::block getInsts] {
    # Names keep the escapes of the netlist, as in g_link\[3\].u_first
    if {![regexp {^g_link\\?\[(\d+)\\?\]\.(u_first|u_second)\.} [$inst getName] -> slice station]} {
      continue
    }
    if {$station eq "u_first"} {
      dict lappend stations [list $slice u_first 0] $inst
    } else {
      dict lappend seconds $slice [list [served_pin_x $inst] $inst]
    }
  }
  set part_span {}
  dict for {slice flops} $seconds {
    set flops [lsort -real -index 0 $flops]
    # Start a new part when one is full or at a gap between pin groups
    set parts {}
    set members {}
    foreach item $flops {
      if {[llength $members] == $::station_part_size ||
          ([llength $members] > 0 && [lindex $item 0] - [lindex $members end 0] > 4.0)} {
        lappend parts $members
        set members {}
      }
      lappend members $item
    }
    lappend parts $members
    for {set part 0} {$part < [llength $parts]} {incr part} {
      set members [lindex $parts $part]
      set low [lindex $members 0 0]
      set high [lindex $members end 0]
      set x0 [expr {$part == 0 ? $low - 1.0 : ($low + [lindex $parts $part-1 end 0]) / 2.0}]
      set x1 [expr {$part == [llength $parts] - 1 ? $high + 1.0 : ($high + [lindex $parts $part+1 0 0]) / 2.0}]
      dict set part_span [list $slice u_second $part] [list $x0 $x1]
      foreach item $members {
        dict lappend stations [list $slice u_second $part] [lindex $item 1]
      }
    }
  }

  # Take along the inverters and buffers that serve one station flop alone
  # Synthesis keeps some flops with an inverted output and an inverter
  # behind them; fenced into the top logic, such an inverter would pull
  # each hop back to the west end.
  set claimed {}
  foreach key [dict keys $stations] {
    set cells [dict get $stations $key]
    foreach flop $cells {
      foreach iterm [$flop getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getName] in {CLK SE SI}} {
          continue
        }
        if {[llength [$net getITerms]] != 2} {
          continue
        }
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {$cell ne $flop && ![dict exists $claimed $cell] && [regexp {^(INV|BUF)} [[$cell getMaster] getName]]} {
            dict lappend stations $key $cell
            dict set claimed $cell 1
          }
        }
      }
    }
  }

  foreach key [lsort [dict keys $stations]] {
    lassign $key slice station part
    set name u_slice_$slice
    lassign [link_pin_box $name] pin_x0 pin_y0 pin_x1 pin_y1
    set north [expr {[[$::block findInst $name] getOrient] eq "MX"}]
    set region station_${slice}_[string range $station 2 end]
    if {$station eq "u_second"} {
      lassign [dict get $part_span $key] x0 x1
      set bands [expr {$north ? {3 4} : {0 1}}]
      append region _$part
    } else {
      set centre [expr {($crossbar_x + ($pin_x0 + $pin_x1) / 2.0) / 2.0}]
      set half [expr {($pin_x1 - $pin_x0) / 4.0}]
      set x0 [expr {max($channel_west, $centre - $half)}]
      set x1 [expr {$x0 + 2.0 * $half}]
      set bands [expr {$north ? {2 3} : {1 2}}]
    }
    set y0 [row_snap [expr {$channel_low + [lindex $bands 0] * $band}]]
    set y1 [row_snap [expr {$channel_low + [lindex $bands 1] * $band}]]
    fence_instances $region [list $x0 $y0 $x1 $y1] [dict get $stations $key]
  }
}

# Fence the rest of the top's logic into its area at the west end
# Taps, ties and cells already placed stay out of the region.
proc fence_top_logic {} {
  set members {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [dict exists $::fenced [$inst getName]] || [$inst isFixed]} {
      continue
    }
    if {[regexp {^(TAPCELL|TIE)} [$master getName]]} {
      continue
    }
    lappend members $inst
  }
  fence_instances top_logic $::top_logic_box $members
}
