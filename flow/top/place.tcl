# Block placement: global placement around the fixed tiles, block scan
# chains by location, legalization and repair

source flow/common.tcl
source flow/scan.tcl
set design padauk_rel
read_kit
read_lef $build/rel_tile/views/rel_tile.lef
read_liberty $build/rel_tile/views/rel_tile_slow.lib
read_db $build/padauk_rel/1_floorplan.odb
set ::flow_port_margin $top_port_margin
set ::flow_north_shift $top_north_shift
read_sdc [layout_sdc padauk_rel]
set_wires
set_repair_cells

# a buffer at every port; those of the west and east ports, which run
# straight to their tile pins, stand in the column at the die's edge, each
# at its pin's height, and keep their place
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
# held from here on: the timing-driven placement below took out the
# buffers of 27 ports (prb_in_data[22] came to drive its inverter
# straight, 49 ps of port wire, -38.6 ps at SS), and repair gives no port
# its buffer back
# (the scan ports stay free for the stitching). Two north inputs still lost
# theirs with the nets held, and a BUFx2 put back at the pin then drove
# the north band's wire (-51 ps at SS): the north and south inputs' buffers
# are BUFx4f, and every port buffer is held as well.
set port_buffers {}
set strong_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
foreach term [[ord::get_db_block] getBTerms] {
  if {[regexp {^(clk_|scan_)} [$term getName]]} continue
  set net [$term getNet]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    if {[$term getIoType] eq "INPUT" && [regexp {^(fab_|prb_|axi_)} [$term getName]]} {
      $inst swapMaster $strong_buffer
    }
    # the west and east ports' buffers are held once they stand in the
    # edge columns (below)
    if {![regexp {^(rel_req_|swp_|dgc_|wbk_)} [$term getName]]} { lappend port_buffers [$inst getName] }
  }
}
set_dont_touch [get_cells $port_buffers]
# the north ports' buffers join the north region: left out, they were
# placed at the end of the north band, 50 um from their pins
set north_group [[ord::get_db_block] findGroup north]
foreach term [[ord::get_db_block] getBTerms] {
  if {![regexp {^(fab_|prb_)} [$term getName]]} continue
  foreach iterm [[$term getNet] getITerms] {
    $north_group addInst [$iterm getInst]
  }
}

# The placer's routing estimate takes the signal layers that routing uses:
# left to every layer, it counted M8 and M9, so a change of the power grid
# there moved the whole placement.
set_routing_layers -signal M2-$top_max_layer -clock M2-$top_max_layer

# a first placement without the pins, whose result the second one starts
# from: started at the fixed pins alone, the register block's read data
# went to the band, 280 um from its ports (-154 ps at clk_cfg after the tree)
global_placement -density $top_place_density -skip_io
global_placement -density $top_place_density -timing_driven -routability_driven

# each buffer on a free site of the row at its pin's height, from the die's
# edge inwards, fixed there
set block [ord::get_db_block]
set die_x [[$block getDieArea] xMax]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set width [$port_buffer getWidth]
set start [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getWidth]
set row_h [ord::microns_to_dbu 0.27]
set port_buffers {}
array set used {}
foreach term [$block getBTerms] {
  if {![regexp {^(rel_req_|swp_|dgc_|wbk_)} [$term getName]]} continue
  set box [$term getBBox]
  set west [expr {[$box xMin] == 0}]
  set row [expr {(([$box yMin] + [$box yMax]) / 2) / $row_h}]
  set key "$west,$row"
  set slot [expr {[info exists used($key)] ? $used($key) : 0}]
  set used($key) [expr {$slot + 1}]
  set x [expr {$west ? $start + $slot * $width : $die_x - $start - ($slot + 1) * $width}]
  set orient [expr {$row % 2 ? "MX" : "R0"}]
  foreach iterm [[$term getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    $inst setDoNotTouch 0
    $inst swapMaster $port_buffer
    $inst setOrient $orient
    $inst setLocation $x [expr {$row * $row_h}]
    $inst setPlacementStatus FIRM
    lappend port_buffers [$inst getName]
  }
}
# repair keeps them as they are: upsized, they no longer fit the columns
set_dont_touch [get_cells $port_buffers]

# The channel registers tap each tile's request handshake (the band counts
# acceptances). A buffer beside the pin takes that branch, so that the
# port's path to its tile carries one pin instead of 50 um of wire to the
# channel (rel_req_valid[4] to its tile missed 1.6 GHz by 5.8 ps).
for {set k 0} {$k < 8} {incr k} {
  foreach pin_name {rel_req_valid rel_req_ready} {
    set net [[[$block findInst u_tile_$k] findITerm $pin_name] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
      lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
    }
    if {[llength $loads] == 0} { error "placement: no tap on u_tile_$k/$pin_name" }
    insert_buffer -net [$net getName] -load_pins $loads -buffer_cell BUFx2_ASAP7_75t_L \
      -buffer_name tap_buffer -net_name tap_net
  }
}

# The other inputs' buffers (north, south, resets) stand at their pins, so
# that the port's own net is a short stub: placed by their loads, the south
# inputs' BUFx4f left wire on the port nets that the block's view lumps into
# the pin (rst_cfg_n's arcs read 12.8 ps off the routed timing)
set at_pins 0
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "INPUT" || [regexp {^(clk_|scan_|rel_req_|swp_|dgc_|wbk_)} [$term getName]]} continue
  set box [$term getBBox]
  foreach iterm [[$term getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setPlacementStatus PLACED
    incr at_pins
  }
}
puts "north, south and reset input buffers at their pins: $at_pins"
puts "port buffers of the west and east ports: [llength $port_buffers] in the edge columns, up to [tcl::mathfunc::max {*}[lmap {k v} [array get used] {set v}]] a row"

set block [ord::get_db_block]
set tiles {}
for {set k 0} {$k < 8} {incr k} {
  lappend tiles [$block findInst "u_tile_$k"]
}
# The west columns beside tiles 4 to 7 hold their port buffers alone. Left
# open, they took repair's buffers for the long nets between the band, the
# north link and the north interface, and 472 nets crossed the stub beside
# tile 4, where the router counts 489 tracks (global routing overflowed). Elsewhere the
# columns stay open to the slew buffers of the tiles' east pins, which
# blocked there stood 20 um away in the band.
# Each row of a column is blocked between its fixed cells (taps, end caps,
# port buffers), which a blockage may not cover.
set column [ord::microns_to_dbu $top_port_column]
set spans {}
foreach tile [lrange $tiles 4 7] {
  set box [$tile getBBox]
  lappend spans [list 0 $column [$box yMin] [$box yMax]]
}
set fixed [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set cell [$inst getBBox]
  if {[$cell xMin] >= $column && [$cell xMax] <= $die_x - $column} continue
  dict lappend fixed [$cell yMin] [list [$cell xMin] [$cell xMax]]
}
set blocked 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set row_y [$row_box yMin]
  foreach span $spans {
    lassign $span x0 x1 y0 y1
    if {$row_y < $y0 || $row_y >= $y1} continue
    if {[$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} continue
    set taken {}
    if {[dict exists $fixed $row_y]} {
      foreach piece [dict get $fixed $row_y] {
        lassign $piece a b
        if {$b > $x0 && $a < $x1} { lappend taken $piece }
      }
    }
    set x [expr {max($x0, [$row_box xMin])}]
    set end [expr {min($x1, [$row_box xMax])}]
    foreach piece [lsort -integer -index 0 $taken] {
      lassign $piece a b
      if {$a > $x} {
        odb::dbBlockage_create $block $x $row_y $a [expr {$row_y + [$row_box dy]}]
        incr blocked
      }
      set x [expr {max($x, $b)}]
    }
    if {$x < $end} {
      odb::dbBlockage_create $block $x $row_y $end [expr {$row_y + [$row_box dy]}]
      incr blocked
    }
  }
}
puts "west columns beside tiles 4 to 7: $blocked free pieces blocked"

# the tile's chains as its placement stitched them
set record [open $build/rel_tile/scan_chains.txt]
set tile_lengths [string trim [read $record]]
close $record
stitch_block_chains 16 $tiles $tile_lengths clk_cfg

# the scan output buffers join the supplies
global_connect

# Port nets stay as they are through every repair, so that each port keeps
# its buffer: repair took out the input buffers of a north input and two
# register-port inputs, and a BUFx2 put back by the ECO stage then drove all
# their loads (-49 ps at prb_in_valid).
# Only a net between a port and its one buffer is held: the clocks, and the
# scan inputs that the stitching took straight to a flop, are left free.
set held 0
foreach term [[ord::get_db_block] getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [string match clk_* [$term getName]]} continue
  set loads [$net getITerms]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    $net setDoNotTouch 0
    continue
  }
  $net setDoNotTouch 1
  incr held
}
puts "port nets held through repair: $held"

detailed_placement
estimate_parasitics -placement
# scan_en, held by case analysis in the functional mode, gets its buffers
# too (left alone, it reached SE pins in the north band at 0.40 ns, over the
# 0.32 ns limit)
# The legs of the north link (band to link stage to north interface) stay
# single wires. Repair strung up to six buffers on each, though they met
# setup by 190 ps and more, and those buffers filled the west end of the
# link stage's channel (global routing overflowed there, 160%).
set legs 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^(u_north_link\.|u_north\.(out_data_q|out_put|in_credit_q|fab_flush_valid|fab_flush_data)|u_probes\.(in_data_q|in_valid_q|out_credit_q)|u_flush\.(credit_q|err_credit))} $name]} continue
  # the reset's copy has a net of its own to every region
  if {[string match *rst_q* $name]} continue
  set d [$inst findITerm D]
  if {$d eq "NULL" || [$d getNet] eq "NULL"} continue
  # back through the polarity inverter to the launching register
  set net [$d getNet]
  for {set hop 0} {$hop < 3 && $net ne "NULL"} {incr hop} {
    $net setDoNotTouch 1
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(INV|BUF)} [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  incr legs
}
puts "north link legs kept as single wires: $legs"
repair_design {*}[router_options case_ports]
repair_timing -setup -setup_margin 0
detailed_placement
check_placement

# Spare clusters. The control units get clusters by the median of groups
# of their cells: the register block's write side, its read data in each
# edge column and its read response, the flush queue's counters and
# entries, the probe buffer's entries and its lookup (the gates that load
# the entries' seq_q and wait_on), the group table and the mask switch.
# The clusters in the band hold clk_cfg flops too, for configuration bits
# that steer the probe and flush units; a clk_cfg bit across the block
# missed its clk_core endpoints. The channels and end bands get small
# clusters without flops, the south end band's by the middle of each AXI
# channel's pins. The north end band's stand at its two ends, outside the
# north interface's region, whose input paths are the block's tightest.
source flow/spares.tcl
set die_w [expr {$die_x / 1000.0}]
set die_h [expr {[[$block getDieArea] yMax] / 1000.0}]
set units {
  flushcount {^u_flush\.(enq_seq|ret_seq|send_seq|credits)\[} all cells unit {core 1 cfg 1}
  flush {^u_flush\.g_entry} all cells unit {core 1 cfg 1}
  probeslookup {^u_probes\.g_entry\[[0-9]+\]\.(seq_q|wait_on)} all inputs unit {core 1 cfg 2}
  probes {^u_probes\.g_entry\[[0-9]+\]\.data_q} all cells unit {core 1 cfg 1}
  groupswest {^u_groups\.} west cells unit {core 2}
  groupseast {^u_groups\.} east cells unit {core 2}
  mask {^u_mask\.} all cells unit {core 2}
  regswrite {^u_regs\.(aw_|w_held|w_strb|axi_b|axi_awready|axi_wready)} east cells column {cfg 2}
  regsdataeast {^u_regs\.axi_rdata} east cells column {cfg 1}
  regsdatawest {^u_regs\.axi_rdata} west cells unit {cfg 2}
  regsresp {^u_regs\.(axi_rresp|axi_rvalid|axi_arready)} west cells column {cfg 2}
}
foreach {place pattern side from mix flops} $units {
  set x0 [expr {$side eq "east" ? $die_w / 2 : 0}]
  set x1 [expr {$side eq "west" ? $die_w / 2 : $die_w}]
  lassign [group_anchor $pattern $x0 $x1 $from] x y
  # a cluster spreads a few um around its point when legalized
  lassign [region_span $y] y0 y1
  set margin [expr {min(6.0, ($y1 - $y0) / 4)}]
  set y [expr {min(max($y, $y0 + $margin), $y1 - $margin)}]
  set region [block_region $x $y]
  add_spare_cluster $region $place $x $y [set spare_mix_$mix] 0 core
  foreach {clock count} $flops {
    add_spare_cluster $region $place $x $y {} $count $clock
  }
}
set link_x0 [expr {$die_w / 2.0 - $top_link_width / 2.0}]
set link_x1 [expr {$die_w / 2.0 + $top_link_width / 2.0}]
foreach k {0 1 2 4 5 6} {
  set y [expr {([[[$block findInst u_tile_$k] getBBox] yMax] + [[[$block findInst u_tile_[expr {$k + 1}]] getBBox] yMin]) / 2000.0}]
  # the link stage's region fills the west of the channel above tile 5
  # but for a gap at its east end
  set west [expr {$k == 5 ? $link_x0 - $top_channel / 2 : $link_x0 / 2}]
  add_spare_cluster channel$k west $west $y $spare_mix_small 0 core
  add_spare_cluster channel$k east [expr {($link_x1 + $die_w) / 2}] $y $spare_mix_small 0 core
}
set y [expr {$die_h - $top_north_band / 2}]
add_spare_cluster north west [expr {$top_north_gap / 2}] $y $spare_mix_small 0 core
add_spare_cluster north east [expr {$die_w - $top_north_gap / 2}] $y $spare_mix_small 0 core
foreach place {readdata readaddress write} pattern {{^axi_(r[a-z]+)} {^axi_ar} {^axi_(aw|w|b)}} {
  add_spare_cluster south $place [pin_middle $pattern] [expr {$top_end_band / 2}] $spare_mix_small 0 core
}
legalize_spares
tie_spares
set clock_nets [list core [[[$block findBTerm clk_core] getNet] getName] cfg [[[$block findBTerm clk_cfg] getNet] getName]]
set lengths [stitch_spare_flops 16 $clock_nets $tile_lengths]
puts "scan: block chains of [join $lengths {, }] flops with the spares"
global_connect
check_placement
estimate_parasitics -placement

save_stage 2_place
save_netlist 2_place
report_stage 2_place
