# Parasitics of one routed level at one corner for the hand-off

source flow/common.tcl
set design $::env(DESIGN)
set corner $::env(CORNER)
read_kit [dict get {slow SS typical TT fast FF} $corner]
if {$design eq "padauk_rel"} {
  read_lef $build/rel_tile/views/rel_tile.lef
  read_liberty $build/rel_tile/views/rel_tile_$corner.lib
}
# LAYOUT: the layout's folder when it is not named for the design, such as
# the block's metal change (padauk_rel_eco)
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : $design}]
read_db $build/$layout/$::env(STAGE).odb

# The kit has one set of extraction rules, so every corner's SPEF holds the
# same resistance and capacitance; each is still extracted in a session with
# its own corner's cells, as chip integration reads them by corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT)
