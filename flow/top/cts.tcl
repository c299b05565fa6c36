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
# name, registers and the region of each group
set group_specs {
  {north {u_north.*} north}
  {link_7 {u_link_7.*} link_7}
  {link_6 {u_link_6.*} link_6}
  {link_5 {u_link_5.*} link_5}
  {north_link {u_north_link.*} north_link}
}
set groups {}
set regions [dict create]
foreach spec $group_specs {
  lassign $spec name patterns region
  lappend groups $name $patterns
  dict set regions $name $region
}

# each group's branch: from the trunk buffer nearest to its region, once
# the first tree's buffers that fed only the groups are gone, a buffer in
# each channel on the way and one in the region
foreach {name pattern} $groups {
  puts "clock group $name: [feed_group $name $pattern] registers"
}
puts "clock groups: removed [remove_unloaded_buffers] clock buffers of the first tree"
foreach {name pattern} $groups {
  set region [dict get $regions $name]
  set tap [nearest_trunk [region_center_x $region] [region_middle $region]]
  lassign [$tap getLocation] tap_x tap_y
  set tap_y [expr {$tap_y / 1000.0}]
  set points {}
  foreach channel {link_5 link_6 link_7 north} {
    set y [region_middle $channel]
    if {$y <= $tap_y + 10.0 || $y >= [region_middle $region] - 1.0} continue
    lappend points [list [expr {$tap_x / 1000.0}] $y]
  }
  lappend points [list [region_center_x $region] [region_middle $region]]
  dict set heads $name [branch_group $name [[$tap findITerm Y] getNet] $points]
  puts "clock group $name: branch from [$tap getName], [llength $points] buffers"
}
# each group's own tree below its branch
set feeds {}
foreach {name pattern} $groups { if {$name ne "north" || ![info exists ::env(X_NORTH_BUFS)]} { lappend feeds ${name}_feed } }
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  {*}[router_options skew_bound 10] {*}[router_options balance_only] -clk_nets $feeds
if {[info exists ::env(X_NORTH_BUFS)]} {
  clock_tree_synthesis -root_buf [lindex $::env(X_NORTH_BUFS) end] -buf_list $::env(X_NORTH_BUFS) \
    {*}[router_options skew_bound 10] {*}[router_options balance_only] -clk_nets north_feed
}
set_propagated_clock [all_clocks]
foreach {name pattern} $groups {
  puts "clock groups: [settle_group_tree ${name}_feed [dict get $regions $name]] buffers of the $name tree into its region"
}
set stages [dict create]
set moves [dict create]
foreach {name pattern} $groups {
  dict set stages $name 0
  dict set moves $name {}
}
set tile_insertion [tile_view_insertion $build/rel_tile/views/rel_tile_slow.lib]
set top_pins [group_clock_pins [list *]]
# The tiles' clock pins keep release 1.2's delay buffers, since the tiles'
# port budgets are derived from their registers' offsets to the mean.
set tile_delays {u_tile_3 1 u_tile_4 1 u_tile_6 1}
dict for {tile count} $tile_delays {
  for {set k 0} {$k < $count} {incr k} { delay_tile_clock $tile $k }
}
# A group is judged on the mean of its offsets at both corners, since its
# branch scales as the tree does. Late, its branch moves one buffer up the
# trunk (about 30 ps); early, it takes one more buffer (about 20 ps). A
# group that has gone both ways is left where it stands.
for {set round 0} {$round < 8} {incr round} {
  set means [measure_groups $groups]
  lassign [dict get $means band] band_slow band_fast
  set changed 0
  foreach {name pattern} $groups {
    lassign [dict get $means $name] slow fast
    set late [expr {$fast - $band_fast}]
    puts [format "clock group %s round %d: %.1f ps (SS), %.1f ps (FF) against the band's %.1f ps, %.1f ps; tap %s, %d more buffers" \
      $name $round $slow $fast $band_slow $band_fast [[branch_tap [dict get $heads $name]] getName] [dict get $stages $name]]
    set history [dict get $moves $name]
    if {"up" in $history && "stage" in $history} continue
    if {$late > 15.0} {
      if {[tap_up [dict get $heads $name]]} {
        dict lappend moves $name up
        set changed 1
      }
    } elseif {$late < -10.0} {
      dict set heads $name [branch_stage $name [dict get $heads $name] [dict get $stages $name]]
      dict incr stages $name
      dict lappend moves $name stage
      set changed 1
    }
  }
  set top_mean [mean_corner_arrival $top_pins slow 4]
  for {set k 0} {$k < 8} {incr k} {
    set arrival [pin_arrival u_tile_$k/clk_core slow]
    puts [format "tile clock u_tile_%d round %d: registers at %.1f ps (SS) against the top's %.1f ps" \
      $k $round [expr {$arrival + $tile_insertion}] $top_mean]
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
