# Block floorplan: tiles in one column with the band between tiles 3 and 4,
# pins beside the tile pins they feed, taps and the grid up to M9

source flow/common.tcl
source flow/scan.tcl
set design padauk_rel
read_kit
read_lef $build/rel_tile/views/rel_tile.lef
read_liberty $build/rel_tile/views/rel_tile_slow.lib
read_verilog $build/padauk_rel/synth/synth.v
link_design padauk_rel
read_sdc [layout_sdc padauk_rel]
set_wires

swap_scan_flops scan_en {u_core_sync.* u_cfg_sync.*}

set block [ord::get_db_block]
set db [ord::get_db]
set tile_master [$db findMaster rel_tile]
set tile_w [expr {[$tile_master getWidth] / 1000.0}]
set tile_h [expr {[$tile_master getHeight] / 1000.0}]

# the top's own cell area, which the band, channels and end bands hold
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
}

# Widths: see block_width and tile_offset
set grid 2.16
set row 0.270
set die_w [block_width $tile_w]
set tile_x [tile_offset $tile_w]

# Heights: channels and end bands as set, the band from the whole of the
# top's area at its utilization. The channels and end bands are left to
# repeaters, clock buffers and the registers placed there: a band sized for
# what the channels could not hold (21.6 um) spilled 10,000 cells of the top
# into the pin stubs beside the tiles, where their routes overflowed.
# The outline is frozen (specification, RTL freeze), so the band takes the
# height that the frozen die leaves; its utilization is printed below.
set band_h [expr {$top_die_height - $top_end_band - $top_north_band - 8 * $tile_h - [tcl::mathop::+ {*}$top_channels]}]
set slots {}
set y $top_end_band
for {set k 0} {$k < 8} {incr k} {
  lappend slots $y
  set y [expr {$y + $tile_h}]
  if {$k == 3} {
    set band_lo $y
    set y [expr {$y + $band_h}]
    set band_hi $y
  } elseif {$k < 7} {
    set y [expr {$y + [lindex $top_channels $k]}]
  }
}
set die_h [expr {$y + $top_north_band}]
puts "block: top cells [format %.1f $area] um2, die [format %.3f $die_w] x [format %.3f $die_h] um, band [format %.2f $band_h] um, [format %.1f [expr {100.0 * $area / $band_h / $die_w}]]% of the band's area"

# Bumps: one array of bump_pitch shared by both rails, as many sites as the
# outline holds with their pads inside, centred, in a checkerboard with VDD
# at the south-west site. bumps.tcl lists every site with its rail and
# where its own M9 straps lie under its pad.
set bump_columns [expr {int(floor(($die_w - $bump_pad) / $bump_pitch)) + 1}]
set bump_rows [expr {int(floor(($die_h - $bump_pad) / $bump_pitch)) + 1}]
set bump_x0 [expr {($die_w - ($bump_columns - 1) * $bump_pitch) / 2.0}]
set bump_y0 [expr {($die_h - ($bump_rows - 1) * $bump_pitch) / 2.0}]
set m9_step [expr {$top_m9_pitch / 2.0}]
set fh [open $build/padauk_rel/bumps.tcl w]
puts $fh "set bump_pitch $bump_pitch\nset bump_pad $bump_pad"
puts $fh "set bump_x0 [format %.3f $bump_x0]\nset bump_y0 [format %.3f $bump_y0]\nset bump_columns $bump_columns\nset bump_rows $bump_rows"
puts $fh "set bump_straps_VDD {[expr {-$m9_step}] $m9_step}"
puts $fh "set bump_straps_VSS {[expr {-2 * $m9_step}] 0.0 [expr {2 * $m9_step}]}"
set counts {VDD 0 VSS 0}
for {set row 0} {$row < $bump_rows} {incr row} {
  for {set column 0} {$column < $bump_columns} {incr column} {
    set rail [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    dict incr counts $rail
    puts $fh [format "lappend bump_sites {%s %.3f %.3f}" $rail \
      [expr {$bump_x0 + $column * $bump_pitch}] [expr {$bump_y0 + $row * $bump_pitch}]]
  }
}
close $fh
puts "bumps: $bump_columns x $bump_rows sites from ([format %.2f $bump_x0], [format %.2f $bump_y0]), VDD [dict get $counts VDD], VSS [dict get $counts VSS]"

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_w $die_h] -core_area [list 0 0 $die_w $die_h]
source $platform/openRoad/make_tracks.tcl

# tiles: 0 to 3 upright, 4 to 7 mirrored, band-facing pins toward the band
for {set k 0} {$k < 8} {incr k} {
  set orient [expr {$k < 4 ? "R0" : "MX"}]
  place_macro -macro_name "u_tile_$k" -location [list $tile_x [lindex $slots $k]] -orientation $orient
}

# Regions for the registers that must sit at an edge: the north interface in
# the north end band, and each tile's channel registers in a short piece of
# the channel by the middle of the tile's band-facing edge, where its clock
# pin is. The rest of the top's logic is drawn to the band by its nets.
# Placement keeps other cells out of a region, so each is kept small.
# the gates that feed a pin, back to the registers, tiles and ports
proc fanin_gates {iterm_or_net seen_var} {
  upvar $seen_var seen
  set found {}
  set todo [list $iterm_or_net]
  while {[llength $todo]} {
    set item [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    set net [expr {[string match *dbNet* $item] ? $item : [$item getNet]}]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TIE)} [$master getName]]} continue
      if {[info exists seen([$inst getName])]} continue
      set seen([$inst getName]) 1
      lappend found $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend todo $input }
      }
    }
  }
  return $found
}

# registers by name, with the gates that feed them and the ports named
proc region_for {name x0 y0 x1 y1 pattern {ports {}} {with_gates 1}} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  set members {}
  foreach inst [$block getInsts] {
    # instance names keep the escapes of the netlist
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach one $pattern {
      if {[string match $one $inst_name] && ($with_gates || [regexp {^(SDF|DFF)} [[$inst getMaster] getName]])} {
        lappend members $inst
        break
      }
    }
  }
  array set seen {}
  set gates {}
  if {!$with_gates} { set members_only $members; set members {} }
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend gates {*}[fanin_gates $iterm seen] }
    }
  }
  foreach term [$block getBTerms] {
    if {[$term getIoType] ne "OUTPUT" || [$term getNet] eq "NULL"} continue
    foreach pattern $ports {
      if {[string match $pattern [$term getName]]} {
        lappend gates {*}[fanin_gates [$term getNet] seen]
        break
      }
    }
  }
  if {!$with_gates} { set members $members_only }
  foreach inst [concat $members $gates] {
    $group addInst $inst
  }
  puts "region $name: [llength $members] registers and [llength $gates] gates"
}
# the north region leaves both ends of the north band free, where the
# clock tree's buffers for it can stand: the first tree, with the region
# across the whole band, clocked it 85 ps after the mean
region_for north $top_north_gap [expr {$die_h - $top_north_band}] [expr {$die_w - $top_north_gap}] $die_h "u_north.*" {prb_* fab_*}
set link_x0 [expr {$die_w / 2.0 - $top_link_width / 2.0}]
set link_x1 [expr {$die_w / 2.0 + $top_link_width / 2.0}]
# The band's registers toward the north interface stand at the band's north
# edge, beside the channel registers of tile 4: drawn by their loads in the
# north band, they stood up to 370 um from the logic that feeds them. A
# region closes its rows to all other cells, so it holds these registers
# alone.
region_for band_io [expr {$link_x0 - 43.2}] [expr {$band_hi - $top_channel}] $link_x0 $band_hi \
  {u_flush.flush_data* u_flush.flush_valid* u_flush.credit_q* u_probes.out_data* u_probes.out_valid* u_probes.in_data_q* u_probes.in_valid_q* u_probes.out_credit_q* u_probes.in_credit*} {} 0
# The token receivers' buffers stand at the band's edges, east of tiles 3
# and 4's channel registers, by the merge tree that reads them: drawn by
# their channel registers, tile 6's spread over the channel between tiles 5
# and 6, 130 um from the tree (-68 ps). Their input registers stay free to
# stand between the channel and the band, which halves the far tiles' hop.
proc rx_patterns {tiles} {
  set patterns {}
  foreach k $tiles {
    foreach part {store rd wr used credit err_outside} { lappend patterns "g_rx?$k?.u_rx.$part*" }
  }
  return $patterns
}
region_for rx_north $link_x1 [expr {$band_hi - 2 * $top_channel}] [expr {$link_x1 + 43.2}] $band_hi [rx_patterns {4 5 6 7}]
region_for rx_south $link_x1 $band_lo [expr {$link_x1 + 43.2}] [expr {$band_lo + 2 * $top_channel}] [rx_patterns {0 1 2 3}]
# The link stage halfway to the north interface stands in the channel
# between tiles 5 and 6, west of tile 6's channel registers and straight
# above the band's registers toward the north, so that both of its legs run
# north-south over two tiles. That channel is twice as high as the others:
# at 4.32 um the stage's 263 registers overflowed its horizontal tracks
# (usage 22 of 17 in a global routing cell), and spread over both sides of
# tile 6's registers their legs ran diagonally and took repair's buffers
# into the stubs.
set north_link_y0 [expr {[lindex $slots 6] - [lindex $top_channels 5]}]
set north_link_y1 [lindex $slots 6]
set gap $top_channel
region_for north_link [expr {$top_stub + $gap}] $north_link_y0 [expr {$link_x0 - $gap}] $north_link_y1 {u_north_link.*} {} 0
# each tile's channel registers fill the piece of its channel (or of the
# band, for tiles 3 and 4) in front of its band pins
for {set k 0} {$k < 8} {incr k} {
  set height $top_channel
  if {$k < 3} { set height [lindex $top_channels $k] }
  if {$k == 7} { set height [lindex $top_channels 6] }
  if {$k < 4} {
    set y0 [expr {[lindex $slots $k] + $tile_h}]
  } else {
    set y0 [expr {[lindex $slots $k] - $height}]
  }
  region_for "link_$k" $link_x0 $y0 $link_x1 [expr {$y0 + $height}] "u_link_$k.*"
}

# Soft blockages keep the rest of the top's logic in the band: placement
# had spread it over the channels beside the regions, and the token inputs'
# loops ran 300 um through them. Repair and clock buffers may still stand
# there.
proc soft_blockage {x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] [ord::microns_to_dbu $x0] \
    [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  $blockage setSoft
}
for {set k 0} {$k < 7} {incr k} {
  if {$k == 3} continue
  set y0 [expr {[lindex $slots $k] + $tile_h}]
  set y1 [lindex $slots [expr {$k + 1}]]
  # the link stage's region fills the west of the channel between tiles 5
  # and 6 but for a gap at each end
  if {$k == 5} {
    soft_blockage 0 $y0 [expr {$top_stub + $gap}] $y1
    soft_blockage [expr {$link_x0 - $gap}] $y0 $link_x0 $y1
    soft_blockage $link_x0 $y0 $link_x1 [expr {$y1 - $top_channel}]
    soft_blockage $link_x1 $y0 $die_w $y1
    continue
  }
  soft_blockage 0 $y0 $link_x0 $y1
  soft_blockage $link_x1 $y0 $die_w $y1
}
soft_blockage 0 0 $die_w $top_end_band
soft_blockage 0 [expr {$die_h - $top_north_band}] $top_north_gap $die_h
soft_blockage [expr {$die_w - $top_north_gap}] [expr {$die_h - $top_north_band}] $die_w $die_h

# taps beside the tiles as in the open rows
# Rows stop short of the tiles, so that no rail of the block meets a tile's
# obstruction (the router counted each such end as a short).
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $top_row_halo -halo_width_y 0.27

# The pin stubs beside the tiles hold only their taps and the ports'
# buffers: a cell there reaches
# the rest of the block only up or down the stub, since the tiles block M2 to
# M6 and M7 runs north-south. Repeaters go to the channels.
# The blockages leave the end caps at both ends of each stub row free.
set cap [[$db findMaster TAPCELL_ASAP7_75t_L] getWidth]
set tile_x0 [ord::microns_to_dbu [expr {$tile_x - $top_row_halo}]]
set tile_x1 [ord::microns_to_dbu [expr {$tile_x + $tile_w + $top_row_halo}]]
set die_x1 [ord::microns_to_dbu $die_w]
set edge [ord::microns_to_dbu $top_port_column]
for {set k 0} {$k < 8} {incr k} {
  set y0 [ord::microns_to_dbu [lindex $slots $k]]
  set y1 [ord::microns_to_dbu [expr {[lindex $slots $k] + $tile_h}]]
  odb::dbBlockage_create $block $edge $y0 [expr {$tile_x0 - $cap}] $y1
  odb::dbBlockage_create $block [expr {$tile_x1 + $cap}] $y0 [expr {$die_x1 - $edge}] $y1
  # the column at the die's edge stays open for the west and east ports'
  # buffers, which placement puts there by hand and fixes
}
# Beside tiles 3 and 4 that column takes no cells in global placement: the
# group table spilled 280 cells into it beside the band, and global routing
# overflowed there (137% near the band's south-east corner). Repair and
# legalization may still use it.
foreach k {3 4} {
  set y0 [lindex $slots $k]
  set y1 [expr {$y0 + $tile_h}]
  soft_blockage 0 $y0 $top_port_column $y1
  soft_blockage [expr {$die_w - $top_port_column}] $y0 $die_w $y1
}

# West and east pins beside the tile pin that each one feeds, on the same
# layer and track. The pins on the north and south edges and at the band's
# west end stay where release 1.3 placed them, so that the block's ports
# do not move between releases.
foreach term [$block getBTerms] {
  set name [$term getName]
  set net [$term getNet]
  set tile_pin ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} { set tile_pin $iterm }
    }
  }
  if {[regexp {^(rel_req_|swp_|dgc_|wbk_)} $name] && $tile_pin ne ""} {
    set box [$tile_pin getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    set x [expr {[regexp {^(dgc_|wbk_)} $name] ? $die_w : 0}]
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.144 0.024} -force_to_die_boundary
  }
}
source flow/top/edge_pin_positions.tcl
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND} && [$term getFirstPinPlacementStatus] eq "NONE"} {
    error "block floorplan: pin [$term getName] has no position"
  }
}

# Power: M1 and M2 rails and M5 and M6 straps where the top's cells sit, M7
# straps over everything (they take the tiles' M6 pins), and M8 and M9 from
# the bumps. Both rails share one bump array in a checkerboard, so every bump
# column carries bumps of both rails and M9 has straps of both under every
# pad.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name block -pins M9
add_pdn_stripe -grid block -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid block -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# A pair of M7 straps, one of each rail, crosses every tile's middle, where
# the analysis feeds the tile's whole current into its pins: at a 1.0 um
# offset the nearest straps stood 1.7 and 2.4 um away, and each tile's node
# read about 5 mV above the grid around it.
set m7_offset [expr {fmod($tile_x + $tile_w / 2.0 - 0.372, $top_m7_pitch)}]
add_pdn_stripe -grid block -layer M7 -width 0.544 -spacing 0.2 -pitch $top_m7_pitch -offset $m7_offset
# Each offset is the centre line of the first strap. M8 starts by the south
# edge in the bump rows' phase: begun at the first bump row, it had left
# the south end of tile 0 to M7 alone.
set m8_offset [expr {$bump_y0 - $top_m8_pitch * floor(($bump_y0 - $top_m8_width) / $top_m8_pitch)}]
add_pdn_stripe -grid block -layer M8 -width $top_m8_width -spacing 1.0 -pitch $top_m8_pitch -offset $m8_offset -starts_with POWER
# M9 carries no signals, so it is filled with 2 um straps that alternate
# between the rails every half top_m9_pitch, with a VSS strap centred under
# every bump column. A pad then covers three VSS and two VDD straps, each
# rail's centred on it, and joins those of its own rail.
set m9_first [expr {$bump_x0 - $m9_step * floor(($bump_x0 - $top_m9_width / 2.0) / $m9_step)}]
set m9_rail [expr {int(round(($bump_x0 - $m9_first) / $m9_step)) % 2 ? "POWER" : "GROUND"}]
add_pdn_stripe -grid block -layer M9 -width $top_m9_width -spacing [expr {$m9_step - $top_m9_width}] \
  -pitch $top_m9_pitch -offset $m9_first -starts_with $m9_rail
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid block -layers {M7 M8}
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name tiles -macro -cells rel_tile -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}
pdngen

save_stage 1_floorplan
