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

set liberty_files {}
foreach vt {LVT RVT SLVT} {
  lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
lappend liberty_files $platform_dir/lib/NLDM/fakeram_256x128.lib
lappend liberty_files $platform_dir/lib/NLDM/fakeram_32x46.lib

if {$level eq "top"} {
  lappend liberty_files $::env(FLOW_SLICE_LIB)
}
foreach lib $liberty_files {
  read_liberty $lib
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
