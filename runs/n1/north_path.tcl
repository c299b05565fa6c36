# N1: prb_in_valid to u_north.in_used[1] and the north inputs' worst paths, one corner a session (DIR, STAGE, CORNER)
source flow/common.tcl
set design padauk_rel
set corner $::env(CORNER)
read_kit [dict get {slow SS fast FF} $corner]
read_lef $build/rel_tile/views/rel_tile.lef
read_liberty $build/rel_tile/views/rel_tile_$corner.lib
read_db $::env(DIR)/$::env(STAGE).odb
read_spef $::env(DIR)/$::env(STAGE).spef
set ::clock_tree_built 1
read_sdc constraints/padauk_rel_1600_func.sdc
set kind [expr {$corner eq "slow" ? "max" : "min"}]
report_checks -path_delay $kind -from [get_ports prb_in_valid] -to [get_pins {u_north.in_used[1]$_DFFE_PP_/D}] -format full_clock_expanded -digits 4
report_checks -path_delay $kind -through [get_ports {prb_in_* fab_credit prb_out_ready}] -format end -group_path_count 5 -digits 4
puts [format "n1 %s worst %s %.2f ps" $corner $kind [expr {[sta::worst_slack_cmd $kind] * 1e12}]]
