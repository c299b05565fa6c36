# Block clock trees: clk_core from the band to the tiles' clock pins, whose
# views give their insertion delay as sink delay, and to the top's registers;
# clk_cfg to the register block. Then the budgets against the trees and
# setup and hold repair at both corners. The tree is built for balance
# alone: built for timing it clocked the north end band 230 ps after the
# band, to the loss of every path from the north interface to the band
# (-130 ps).

source flow/common.tcl
set design padauk_rel
read_kit_corners
read_lef $build/rel_tile/views/rel_tile.lef
read_liberty -corner slow $build/rel_tile/views/rel_tile_slow.lib
read_liberty -corner fast $build/rel_tile/views/rel_tile_fast.lib
read_db $build/padauk_rel/2_place.odb
set ::flow_port_margin $top_port_margin
set ::flow_north_shift $top_north_shift
set ::flow_change_margin $top_change_margin
read_sdc [layout_sdc padauk_rel]
set_wires
set_repair_cells

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  {*}[router_options skew_bound $top_clock_skew] {*}[router_options balance_only]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the far groups' own feeds (see clock_groups.tcl)
source flow/top/clock_groups.tcl
proc region_middle {name} {
  set box [lindex [[[ord::get_db_block] findRegion $name] getBoundaries] 0]
  return [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}
proc region_center_x {name} {
  set box [lindex [[[ord::get_db_block] findRegion $name] getBoundaries] 0]
  return [expr {([$box xMin] + [$box xMax]) / 2000.0}]
}
set root_net [[ord::get_db_block] findNet clknet_0_clk_core]
set x_mid [expr {[[[ord::get_db_block] getDieArea] xMax] / 2000.0}]
# name, registers, the region at the chain's end, and an offset from the
# band's mean arrival at the fast corner. The north interface's handshake
# registers no longer come early for their inputs' hold: 20 ps early at FF,
# they stood 55 ps before the mean at SS, over the port skew limit (33 ps),
# and the ECO stage pads those inputs instead.
set group_specs {
  {north {u_north.*} north 0}
  {link_7 {u_link_7.*} link_7 0}
  {link_6 {u_link_6.*} link_6 0}
  {link_5 {u_link_5.*} link_5 0}
  {north_link {u_north_link.*} north_link 0}
}
set groups {}
set offsets [dict create]
set regions [dict create]
foreach spec $group_specs {
  lassign $spec name patterns region offset
  lappend groups $name $patterns
  dict set offsets $name $offset
  dict set regions $name $region
}
set heads [dict create]
set lane 0
foreach {name pattern} $groups {
  set points {}
  set x [expr {$x_mid - 14.0 - 1.5 * $lane}]
  set region [dict get $regions $name]
  foreach channel {link_5 link_6 link_7 north} {
    if {[region_middle $channel] >= [region_middle $region] - 1.0} break
    lappend points [list $x [region_middle $channel]]
  }
  lappend points [list [region_center_x $region] [region_middle $region]]
  dict set heads $name [feed_group $name $pattern $root_net $points]
  incr lane
}
puts "clock groups: removed [remove_unloaded_buffers] clock buffers of the first tree"
# each group's own tree below its chain
set feeds {}
foreach {name pattern} $groups { lappend feeds ${name}_feed }
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  {*}[router_options skew_bound 10] {*}[router_options balance_only] -clk_nets $feeds
set_propagated_clock [all_clocks]
foreach {name pattern} $groups {
  puts "clock groups: [settle_group_tree ${name}_feed [dict get $regions $name]] buffers of the $name tree into its region"
}
set delays [dict create]
foreach {name pattern} $groups { dict set delays $name 0 }
set tile_insertion [tile_view_insertion $build/rel_tile/views/rel_tile_slow.lib]
set top_pins [group_clock_pins [list *]]
set tile_delays [dict create]
for {set k 0} {$k < 8} {incr k} { dict set tile_delays u_tile_$k 0 }
# Tuned at the fast corner, where wire counts for most against the cells:
# balanced at the slow one, the north band came 78 ps late at the fast one
# and its inputs missed hold; at the slow corner the groups then come a
# little early, which costs their inputs some setup slack, which they have.
for {set round 0} {$round < 6} {incr round} {
  set means [measure_groups $groups]
  lassign [dict get $means band] band_slow band_fast
  set changed 0
  foreach {name pattern} $groups {
    lassign [dict get $means $name] slow fast
    puts [format "clock group %s round %d: %.1f ps (SS), %.1f ps (FF) against the band's %.1f ps, %.1f ps; %d delay cells" \
      $name $round $slow $fast $band_slow $band_fast [dict get $delays $name]]
    # about 11 ps a delay cell at the fast corner
    set add [expr {int(round(($band_fast + [dict get $offsets $name] - $fast) / 11.0))}]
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
  # the tiles at the slow corner, where their port paths are timed, about
  # 26 ps a delay buffer there, against the mean of all the top's registers
  # as the budgets count it (the band's alone read 18 ps late)
  set top_mean [mean_corner_arrival $top_pins slow 4]
  for {set k 0} {$k < 8} {incr k} {
    set tile u_tile_$k
    set arrival [pin_arrival $tile/clk_core slow]
    set gap [expr {$top_mean - $arrival - $tile_insertion}]
    puts [format "tile clock %s round %d: registers at %.1f ps (SS) against the top's %.1f ps; %d delay buffers" \
      $tile $round [expr {$arrival + $tile_insertion}] $top_mean [dict get $tile_delays $tile]]
    set add [expr {int(round($gap / 26.0))}]
    for {set j 0} {$j < $add} {incr j} {
      delay_tile_clock $tile [dict get $tile_delays $tile]
      dict incr tile_delays $tile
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
    -buffer_name cfg_delay -net_name cfg_delay_net
  incr delays
  estimate_parasitics -placement
}
puts "clk_cfg: $delays delay buffers, mean arrival [format %.1f [mean_arrival clk_cfg]] ps against [format %.1f [mean_arrival clk_core]] ps of clk_core (SS)"
detailed_placement

source flow/spares.tcl
hold_spare_flops

set ::clock_tree_built 1
read_sdc [layout_sdc padauk_rel]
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
