# Kit and stage set-up

set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set results_dir $::env(FLOW_RESULTS)
set level $::env(FLOW_LEVEL)
file mkdir $results_dir/reports

source $flow_dir/$level/settings.tcl

# Kit views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {L R SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [list $platform_dir/lef/fakeram_256x128.lef $platform_dir/lef/fakeram_32x46.lef]

# Give the kit's Liberty files of one process corner, SS or FF, macros last
proc corner_libraries {process} {
  set files {}
  foreach vt {LVT RVT SLVT} {
    lappend files $::platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    lappend files $::platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    lappend files $::platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    lappend files $::platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    lappend files $::platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  }
  lappend files $::platform_dir/lib/NLDM/fakeram_256x128.lib
  lappend files $::platform_dir/lib/NLDM/fakeram_32x46.lib
  return $files
}
set liberty_files [corner_libraries SS]
if {$level eq "top"} {
  lappend liberty_files $::env(FLOW_SLICE_LIB)
}

# Read the slow corner alone, or the slow and fast corners where the level
# asks for both and the stage times more than one view, or the fast corner
# alone for a fast view
# The SRAMs have one typical view, which serves both corners.
if {[info exists fast_corner] && $fast_corner && ![info exists single_corner]} {
  define_corners slow fast
  foreach lib $liberty_files {
    read_liberty -corner slow $lib
  }
  foreach lib [corner_libraries FF] {
    read_liberty -corner fast $lib
  }
  # Time the slice with its fast view, or with its slow view where no fast one is written
  if {$level eq "top"} {
    set slice_fast_lib $::env(FLOW_SLICE_LIB)
    if {[info exists ::env(FLOW_SLICE_FAST_LIB)] && [file exists $::env(FLOW_SLICE_FAST_LIB)]} {
      set slice_fast_lib $::env(FLOW_SLICE_FAST_LIB)
    } else {
      puts "flow: no fast view of the slice, its slow view stands in at the fast corner"
    }
    read_liberty -corner fast $slice_fast_lib
  }
} elseif {[info exists single_corner] && $single_corner eq "fast"} {
  foreach lib [corner_libraries FF] {
    read_liberty $lib
  }
} else {
  foreach lib $liberty_files {
    read_liberty $lib
  }
}

# Read the previous stage's checkpoint
proc load_stage {name} {
  read_db $::results_dir/$name.odb
  read_sdc $::env(FLOW_SDC)
  set_layer_wire_values
}

# Write the checkpoint of this stage
# Cells added by a stage get no supply of their own, so every stage joins
# them to the supply nets and stops if any supply pin is still open.
proc save_stage {name} {
  if {[llength [[ord::get_db_block] getGlobalConnects]] > 0} {
    global_connect
  }
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open > 0 && $name ne "1_floorplan"} {
    error "$open supply pins are not connected"
  }
  write_db $::results_dir/$name.odb
  write_def $::results_dir/$name.def
}

# Set layer and wire parasitics
proc set_layer_wire_values {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}
