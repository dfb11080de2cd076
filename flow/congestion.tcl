# Congestion map of a placed stage from its DEF
#
# The router's own session keeps no per-gcell usage to read back, so OpenROAD routes the placed design
# again on the same layers and adjustment, and its routing heatmap is written as a table and a picture.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(FLOW_INPUT)

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -verbose

gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $::env(FLOW_CONGESTION).csv
gui::set_heatmap Routing ShowNumbers 0
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {{Heat Maps/Routing Congestion} true} $::env(FLOW_CONGESTION).png
