# Setup and hold of the changed block at one corner and grade (CORNER,
# MODE), on its extracted parasitics, one session each

source flow/common.tcl
set design padauk_rel
set corner $::env(CORNER)
read_kit [dict get {slow SS typical TT fast FF} $corner]
read_lef $build/rel_tile/views/rel_tile.lef
read_liberty $build/rel_tile/views/rel_tile_$corner.lib
set dir $::env(DIR)
read_db $dir/final.odb
read_spef $dir/final.spef
set ::clock_tree_built 1
read_sdc constraints/padauk_rel_$::env(MODE).sdc

set out $dir/reports/timing_$::env(MODE)_$corner
file mkdir $dir/reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out.setup.rpt
report_checks -path_delay min -group_path_count 10 > $out.hold.rpt
# paths through the change's cells
set eco_pins [get_pins -of_objects [get_cells spare*] -filter "direction == output"]
report_checks -path_delay max -through $eco_pins -group_path_count 10 -endpoint_path_count 1 > $out.eco_setup.rpt
report_checks -path_delay min -through $eco_pins -group_path_count 10 -endpoint_path_count 1 > $out.eco_hold.rpt
set through_max [find_timing_paths -path_delay max -through $eco_pins]
set through_min [find_timing_paths -path_delay min -through $eco_pins]
puts [format "eco timing %s %s: worst setup %.1f ps, worst hold %.1f ps; through the change: setup %.1f ps, hold %.1f ps" \
  $::env(MODE) $corner [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
  [get_property [lindex $through_max 0] slack] [get_property [lindex $through_min 0] slack]]
