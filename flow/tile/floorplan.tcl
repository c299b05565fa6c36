# Tile floorplan: outline from the cell area, pins by edge, taps, grid

source flow/common.tcl
source flow/scan.tcl
set design rel_tile
read_kit
read_verilog $build/rel_tile/synth/synth.v
link_design rel_tile
read_sdc [layout_sdc rel_tile]
set_wires

# scan twins first, so that the outline counts them
swap_scan_flops scan_en

# outline: cell area over the utilization, twice as wide as high, an even
# number of rows, on the site grid
set block [ord::get_db_block]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
}
set row 0.270
set site 0.054
# The core is frozen at the size that the frozen RTL's cells gave at the
# target utilization (specification, RTL freeze), so that a later RTL fix
# keeps the block's floorplan; the utilization is printed for the check.
set core_w $tile_core_width
set core_h $tile_core_height
set rows [expr {int(round($core_h / $row))}]
set margin 1.08
set die_w [expr {$core_w + 2 * $margin}]
set die_h [expr {$core_h + 2 * $margin}]
puts "tile: cells [format %.1f $area] um2, core [format %.3f $core_w] x [format %.3f $core_h] um, $rows rows, [format %.1f [expr {100.0 * $area / $core_w / $core_h}]]% utilization"
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $margin $margin [expr {$margin + $core_w}] [expr {$margin + $core_h}]]
source $platform/openRoad/make_tracks.tcl

# Pins stay where release 1.3 placed them (slice side west, commands east,
# band side in three windows between the block's M5 strap columns, the
# clock at the middle of the band edge), so that the block's ports, which
# stand beside them, do not move between releases.
source flow/tile/pin_positions.tcl
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND} && [$term getFirstPinPlacementStatus] eq "NONE"} {
    error "tile floorplan: pin [$term getName] has no position"
  }
}

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# power grid: M1 and M2 rails, M5 and M6 straps; the M6 straps are the
# pins and lie symmetric about the horizontal midline
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name tile -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $tile_m5_pitch -offset 0.300
set m6_pitch $tile_m6_pitch
set m6_pairs [expr {int(($core_h - 1.0) / $m6_pitch)}]
set m6_offset [expr {($core_h - $m6_pairs * $m6_pitch) / 2.0}]
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

save_stage 1_floorplan
