# Mean clock arrival of each register group of the routed block against the
# mean of all the block's own registers (the port budgets' reference), at one
# corner (DIR, STAGE, CORNER). The tiles' registers count at their clock
# pin's arrival plus the view's insertion delay.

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
source flow/top/clock_groups.tcl

# midpoint of early and late at each register's clock pin
proc arrivals {pins} {
  set found {}
  foreach pin $pins {
    set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    with_output_to_variable text [list report_arrival -digits 6 [get_pins $name]]
    if {[regexp {\(clk_core \^\) r ([0-9.]+):([0-9.]+)} $text - early late]} {
      lappend found [expr {($early + $late) / 2.0}]
    }
  }
  return $found
}
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

set groups {
  band {u_groups.* u_probes.* u_flush.* g_rx* g_level* u_root.* u_status.* u_mask.*}
  north {u_north.*}
  north_link {u_north_link.*}
  link_5 {u_link_5.*}
  link_6 {u_link_6.*}
  link_7 {u_link_7.*}
}
set all [arrivals [group_clock_pins [list *]]]
set reference [mean $all]
puts [format "clock offsets %s %s: %d registers, mean %.1f ps" $::env(STAGE) $corner [llength $all] $reference]
foreach {name patterns} $groups {
  set values [arrivals [group_clock_pins $patterns]]
  puts [format "clock offset %-10s %s: %4d registers, %+6.1f ps (%.1f to %.1f)" $name $corner [llength $values] \
    [expr {[mean $values] - $reference}] [expr {[tcl::mathfunc::min {*}$values] - $reference}] [expr {[tcl::mathfunc::max {*}$values] - $reference}]]
}
set tile_lib $build/rel_tile/views/rel_tile_$corner.lib
for {set k 0} {$k < 8} {incr k} {
  set pin [lindex [arrivals [list [[[ord::get_db_block] findInst u_tile_$k] findITerm clk_core]]] 0]
  puts [format "clock offset %-10s %s: %+6.1f ps" u_tile_$k $corner [expr {$pin + [tile_view_insertion $tile_lib] - $reference}]]
}

# the north inputs' worst paths
set kind [expr {$corner eq "slow" ? "max" : "min"}]
report_checks -path_delay $kind -through [get_ports {prb_in_* fab_credit prb_out_ready}] -format end -group_path_count 5 -digits 4
set path [lindex [find_timing_paths -path_delay $kind -through [get_ports {prb_in_* fab_credit prb_out_ready}]] 0]
puts [format "north inputs %s %s: %.2f ps" $corner $kind [get_property $path slack]]
