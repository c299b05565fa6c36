# Tile views for the block: the abstract LEF, and the Liberty of one corner
# a session (CORNER = slow, typical or fast)

source flow/common.tcl
set design rel_tile
set corner $::env(CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
read_kit $kit_corner
read_db $build/rel_tile/$::env(VIEW_STAGE).odb
# no drivers at the pins (the constraints leave them out with timing_view
# set): a driver, the clock's above all, would count into every arc
set ::timing_view 1
read_sdc [layout_sdc rel_tile]
set_wires
set_input_transition 0 [get_ports clk_core]
if {$::env(VIEW_STAGE) eq "4_route"} {
  set ::clock_tree_built 1
  read_sdc [layout_sdc rel_tile]
  set_input_transition 0 [get_ports clk_core]
  read_spef $build/rel_tile/4_route.spef
} else {
  estimate_parasitics -placement
}

file mkdir $build/rel_tile/views
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/rel_tile/views/rel_tile.lef
}
write_timing_model -library_name rel_tile_$corner $build/rel_tile/views/rel_tile_$corner.lib
