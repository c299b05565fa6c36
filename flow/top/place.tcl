# Block placement: global placement around the fixed tiles, block scan
# chains by location, legalization and repair

source flow/common.tcl
source flow/scan.tcl
set design padauk_rel
read_kit
read_lef $build/rel_tile/views/rel_tile.lef
read_liberty $build/rel_tile/views/rel_tile_slow.lib
read_db $build/padauk_rel/1_floorplan.odb
read_sdc constraints/padauk_rel_func.sdc
set_wires
set_repair_cells

# a buffer at every port that meets the top's logic; the west and east ports
# run straight to their tile pins, 4 um away, and keep no cell at all: the
# stubs hold none, and repair and hold buffers on these nets were legalized
# into the channels, up to 60 um away (-370 ps)
set tile_nets {}
foreach term [[ord::get_db_block] getBTerms] {
  if {[regexp {^(rel_req_|swp_|dgc_|wbk_)} [$term getName]]} {
    lappend tile_nets [[$term getNet] getName]
  }
}
set_dont_touch [get_nets $tile_nets]
buffer_ports -inputs -outputs

# the north ports' buffers join the north region: left out, they were
# placed at the end of the north band, 50 um from their pins
set north_group [[ord::get_db_block] findGroup north]
foreach term [[ord::get_db_block] getBTerms] {
  if {![regexp {^(fab_|prb_)} [$term getName]]} continue
  foreach iterm [[$term getNet] getITerms] {
    $north_group addInst [$iterm getInst]
  }
}

# a first placement without the edge pins, then the pins by their cells
global_placement -density $top_place_density -skip_io
source flow/top/pins.tcl
place_edge_pins
global_placement -density $top_place_density -timing_driven -routability_driven

set block [ord::get_db_block]
set tiles {}
for {set k 0} {$k < 8} {incr k} {
  lappend tiles [$block findInst "u_tile_$k"]
}
stitch_block_chains 16 $tiles 4 clk_cfg

# the scan output buffers join the supplies
global_connect

detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
check_placement
estimate_parasitics -placement

save_stage 2_place
save_netlist 2_place
report_stage 2_place
