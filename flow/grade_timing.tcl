# Worst setup and hold of one level's routed stage under a mode's
# constraints at one corner (DESIGN, STAGE, MODE such as 1600_func, CORNER)

source flow/common.tcl
set design $::env(DESIGN)
set stage $::env(STAGE)
set corner $::env(CORNER)
read_kit [dict get {slow SS typical TT fast FF} $corner]
if {$design eq "padauk_rel"} {
  read_lef $build/rel_tile/views/rel_tile.lef
  read_liberty $build/rel_tile/views/rel_tile_$corner.lib
}
read_db $build/$design/$stage.odb
read_spef $build/$design/$stage.spef
set ::clock_tree_built 1
read_sdc constraints/${design}_$::env(MODE).sdc

set out $build/$design/reports/grade_$::env(MODE)_${stage}_$corner
report_checks -path_delay max -group_path_count 10 > $out.setup.rpt
report_checks -path_delay min -group_path_count 10 > $out.hold.rpt
puts [format "grade timing %s %s %s %s: worst setup %.1f ps, worst hold %.1f ps" $design $stage $::env(MODE) $corner \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
