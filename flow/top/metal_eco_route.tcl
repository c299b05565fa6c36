# Metal change: router session
# Every net but the change's is special wiring in this DEF, since the
# router moves neighbours and clock trunks of regular nets even where their
# wires are fixed.

source flow/common.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $build/rel_tile/views/rel_tile.lef
read_def $::env(HELD_DEF)
set_routing_layers -signal M2-$top_max_layer -clock M2-$top_max_layer
global_route -allow_congestion
detailed_route -output_drc $::env(DRC_REPORT) -bottom_routing_layer M2 -top_routing_layer $top_max_layer
write_def $::env(ROUTED_DEF)
