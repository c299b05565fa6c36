# Layout picture of a level from its DEF (DESIGN, STAGE, IMAGE; ROUTES set
# shows the wires too)

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)
set design $::env(DESIGN)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$design eq "padauk_rel"} {
  read_lef $build/rel_tile/views/rel_tile.lef
}
read_def $build/$design/$::env(STAGE).def
# cells and pins, without the grid that would hide them
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
if {![info exists ::env(ROUTES)]} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/*" visible true
} else {
  # the routes, without fillers and taps
  gui::set_display_controls "Instances/Physical/*" visible false
}
save_image -width $::env(WIDTH) $::env(IMAGE)
