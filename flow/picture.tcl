# Layout picture

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set results_dir [file normalize $::env(FLOW_RESULTS)]
set stage $::env(FLOW_PICTURE_STAGE)

# Read the kit and the stage's DEF
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeram_32x46.lef
if {[info exists ::env(FLOW_SLICE_LEF)] && [file exists $::env(FLOW_SLICE_LEF)]} {
  read_lef $::env(FLOW_SLICE_LEF)
}
read_def $results_dir/$stage.def

# Draw cells, macros and pins, without the supply nets that would hide them
save_image -resolution $::env(FLOW_PICTURE_RESOLUTION) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $results_dir/$stage.png
