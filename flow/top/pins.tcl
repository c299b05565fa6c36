# The block's pins on the north and south edges and at the band's west end:
# the north ports over the north region, the register and scan ports on
# the south edge, the clocks, resets and the rest beside the band. Pins on
# the north and south edges (M5) keep out of the columns of the block's M5
# straps, which run up to those edges. Placed once in the floorplan and
# again after a first global placement: placed by their cells, all still at
# the origin, the north pins crowded the west end of their range and their
# port buffers overflowed there.

proc place_edge_pins {} {
  global top_north_gap top_m5_pitch top_m5_keepout
  set block [ord::get_db_block]
  set die_w [expr {[[$block getDieArea] xMax] / 1000.0}]
  set band_lo [expr {[[[$block findInst u_tile_3] getBBox] yMax] / 1000.0}]
  set band_hi [expr {[[[$block findInst u_tile_4] getBBox] yMin] / 1000.0}]
  set north {}
  set south {}
  set band_west {}
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {[regexp {^(rel_req_|swp_|dgc_|wbk_)} $name]} continue
    if {[regexp {^(fab_|prb_)} $name]} {
      lappend north $name
    } elseif {[regexp {^(axi_|scan_)} $name]} {
      lappend south $name
    } else {
      lappend band_west $name
    }
  }
  set_io_pin_constraint -pin_names $north -region top:[expr {$top_north_gap + 1}]-[expr {$die_w - $top_north_gap - 1}]
  set_io_pin_constraint -pin_names $south -region bottom:*
  set_io_pin_constraint -pin_names $band_west -region left:[expr {$band_lo + 2}]-[expr {$band_hi - 2}]
  set excludes {}
  lassign $top_m5_keepout keep_lo keep_hi
  for {set x 0.0} {$x < $die_w} {set x [expr {$x + $top_m5_pitch}]} {
    set lo [expr {max(0.0, $x + $keep_lo)}]
    set hi [expr {min($die_w, $x + $keep_hi)}]
    lappend excludes -exclude top:$lo-$hi -exclude bottom:$lo-$hi
  }
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks {*}$excludes
}
