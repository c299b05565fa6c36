# Block ECO on the routed database: the last setup and hold misses of the
# routed block, repaired on extracted wires and routed again in place, then
# fill and extraction (stage 5_eco). Hold repaired on the global routes
# misjudges the clock by up to 30 ps against extraction, both ways.

source flow/common.tcl
set design padauk_rel
read_kit_corners
read_lef $build/rel_tile/views/rel_tile.lef
read_liberty -corner slow $build/rel_tile/views/rel_tile_slow.lib
read_liberty -corner fast $build/rel_tile/views/rel_tile_fast.lib
read_db $build/padauk_rel/4_route.odb
set ::clock_tree_built 1
read_sdc constraints/padauk_rel_func.sdc
set_wires
set_repair_cells
set_routing_layers -signal M2-$top_max_layer -clock M2-$top_max_layer

remove_fillers
repair_routed_timing -setup_margin $top_setup_margin -hold_margin $top_hold_margin \
  -extract_args "-ext_model_file $platform/rcx_patterns.rules" \
  -route_args "-bottom_routing_layer M2 -top_routing_layer $top_max_layer"
# scan_en, held by case analysis in the functional mode, is left alone by
# repair, which had put delay cells into its tree (0.40 ns at SE pins of the
# north band, over the 0.32 ns limit): every buffer of its tree becomes a
# BUFx4f, and the changed cells are placed and routed again
set strong [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set todo [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
set swapped 0
while {[llength $todo]} {
  set net [lindex $todo 0]
  set todo [lrange $todo 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB)} $master]} continue
    if {$master ne [$strong getName] && ![string match BUFx6f* $master] && ![string match BUFx8* $master] && ![string match {BUFx1[0-6]*} $master]} {
      $inst swapMaster $strong
      incr swapped
    }
    lappend todo [[$inst findITerm Y] getNet]
  }
}
puts "scan_en tree: $swapped buffers made BUFx4f"
global_route -start_incremental
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/padauk_rel/reports/5_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_max_layer

filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
check_placement

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
save_stage 5_eco
write_verilog $build/padauk_rel/5_eco.v
write_spef $build/padauk_rel/5_eco.spef
report_stage 5_eco
