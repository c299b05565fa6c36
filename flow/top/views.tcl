# Block views for the die: the abstract LEF, and the Liberty of one corner a
# session (CORNER = slow, typical or fast), from the block after its ECO
# (LAYOUT and STAGE name another layout's folder and files, such as the
# metal change's padauk_rel_eco and final), without pin drivers in the
# constraints (timing_view; the tile's constraints leave them out the same way)

source flow/common.tcl
set design padauk_rel
set corner $::env(CORNER)
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "padauk_rel"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_eco"}]
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
read_kit $kit_corner
read_lef $build/rel_tile/views/rel_tile.lef
read_liberty $build/rel_tile/views/rel_tile_$corner.lib
read_db $build/$layout/$stage.odb
set ::timing_view 1
set ::clock_tree_built 1
read_sdc [layout_sdc padauk_rel]
set_wires
set_input_transition 0 [get_ports {clk_core clk_cfg}]
read_spef $build/$layout/$stage.spef

set views $build/$layout/views
file mkdir $views
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/padauk_rel.lef
}
write_timing_model -library_name padauk_rel_$corner $views/padauk_rel_$corner.lib
