# Block clock trees: clk_core from the band to the tiles' clock pins, whose
# views give their insertion delay as sink delay, and to the top's registers;
# clk_cfg to the register block. Then the budgets against the trees and
# setup and hold repair at both corners. The tree is built for balance
# alone (-no_timing): built for timing it clocked the north end band 230 ps
# after the band, to the loss of every path from the north interface to the
# band (-130 ps).

source flow/common.tcl
set design padauk_rel
read_kit_corners
read_lef $build/rel_tile/views/rel_tile.lef
read_liberty -corner slow $build/rel_tile/views/rel_tile_slow.lib
read_liberty -corner fast $build/rel_tile/views/rel_tile_fast.lib
read_db $build/padauk_rel/2_place.odb
read_sdc constraints/padauk_rel_func.sdc
set_wires
set_repair_cells

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew $top_clock_skew -no_timing

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the far groups' own feeds (see clock_groups.tcl)
source flow/top/clock_groups.tcl
proc region_middle {name} {
  set box [lindex [[[ord::get_db_block] findRegion $name] getBoundaries] 0]
  return [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}
set root_net [[ord::get_db_block] findNet clknet_0_clk_core]
set x_mid [expr {[[[ord::get_db_block] getDieArea] xMax] / 2000.0}]
set groups {north u_north.* link_7 u_link_7.* link_6 u_link_6.* link_5 u_link_5.*}
set heads [dict create]
set lane 0
foreach {name pattern} $groups {
  set points {}
  set x [expr {$x_mid - 14.0 - 1.5 * $lane}]
  foreach channel {link_5 link_6 link_7 north} {
    lappend points [list $x [region_middle $channel]]
    if {$channel eq $name} break
  }
  lset points end 0 $x_mid
  dict set heads $name [feed_group $name $pattern $root_net $points]
  incr lane
}
puts "clock groups: removed [remove_unloaded_buffers] clock buffers of the first tree"
set delays [dict create]
foreach {name pattern} $groups { dict set delays $name 0 }
for {set round 0} {$round < 6} {incr round} {
  set means [measure_groups $groups]
  set target [dict get $means band]
  set changed 0
  foreach {name pattern} $groups {
    set gap [expr {$target - [dict get $means $name]}]
    puts [format "clock group %s round %d: %.1f ps against %.1f ps of the band, %d delay cells" $name $round [dict get $means $name] $target [dict get $delays $name]]
    # about 25 ps a delay cell at the slow corner
    set add [expr {int(round($gap / 25.0))}]
    for {set k 0} {$k < $add} {incr k} {
      dict set heads $name [delay_head $name [dict get $heads $name] [dict get $delays $name]]
      dict incr delays $name
      set changed 1
    }
    for {set k 0} {$k > $add && [dict get $delays $name] > 0} {incr k -1} {
      dict set heads $name [undelay_head [dict get $heads $name]]
      dict incr delays $name -1
      set changed 1
    }
  }
  if {!$changed} break
}
detailed_placement
global_connect
estimate_parasitics -placement

# clk_cfg's tree (100 registers) is far shallower than clk_core's, whose
# leaves wait for the tiles' insertion delay; the two are synchronous and
# their registers exchange data. Buffers of the tree's own kind at the
# clk_cfg pin bring its registers to clk_core's mean arrival, so that the
# crossing needs no hold buffers (the first tree left it 270 ps early).
proc mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$count ? $sum / $count : 0.0}]
}
set cfg_pin [[ord::get_db_block] findBTerm clk_cfg]
set cfg_box [$cfg_pin getBBox]
set cfg_x [expr {[$cfg_box xMax] / 1000.0 + 2.0}]
set cfg_y [expr {([$cfg_box yMin] + [$cfg_box yMax]) / 2000.0}]
set delays 0
while {$delays < 40} {
  set gap [expr {[mean_arrival clk_core] - [mean_arrival clk_cfg]}]
  if {$gap < 12.0} break
  insert_buffer -net clk_cfg -buffer_cell BUFx6f_ASAP7_75t_L \
    -location [list [expr {$cfg_x + 0.6 * ($delays % 8)}] [expr {$cfg_y + 0.27 * ($delays / 8)}]] \
    -buffer_name cfg_delay -net_name cfg_delay
  incr delays
  estimate_parasitics -placement
}
puts "clk_cfg: $delays delay buffers, mean arrival [format %.1f [mean_arrival clk_cfg]] ps against [format %.1f [mean_arrival clk_core]] ps of clk_core (SS)"
detailed_placement

set ::clock_tree_built 1
read_sdc constraints/padauk_rel_func.sdc
estimate_parasitics -placement

# setup only: hold is repaired once, on the global routes, where the
# north end band's clock reads as it will be routed; repaired here as well,
# its inputs got 2.3 times the delay that they need
repair_timing -setup -setup_margin $top_setup_margin
detailed_placement
check_placement
estimate_parasitics -placement

save_stage 3_cts
report_stage 3_cts
report_clock_skew > $build/padauk_rel/reports/3_cts.skew.rpt
report_clock_latency > $build/padauk_rel/reports/3_cts.latency.rpt
