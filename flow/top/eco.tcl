# Block ECO on the routed database: the last setup and hold misses of the
# routed block, repaired on extracted wires and routed again in place, then
# fill and extraction (5_eco_repair; hold_paths.tcl and hold_fix.tcl end
# the stage). Hold repaired on the global routes
# misjudges the clock by up to 30 ps against extraction, both ways.

source flow/common.tcl
set design padauk_rel
read_kit_corners
read_lef $build/rel_tile/views/rel_tile.lef
read_liberty -corner slow $build/rel_tile/views/rel_tile_slow.lib
read_liberty -corner fast $build/rel_tile/views/rel_tile_fast.lib
read_db $build/padauk_rel/4_route.odb
set ::clock_tree_built 1
set ::flow_port_margin $top_port_margin
set ::flow_north_shift $top_north_shift
set ::flow_change_margin $top_change_margin
read_sdc [layout_sdc padauk_rel]
set_wires
set_repair_cells
set_routing_layers -signal M2-$top_max_layer -clock M2-$top_max_layer

remove_fillers

if {[llength [info procs repair_routed]] == 0} {
  error "ECO stage: no repair on extracted wires, since PNR_HOOKS names no hook file with repair_routed"
}
repair_routed $top_setup_margin $top_hold_margin "-ext_model_file $platform/rcx_patterns.rules" \
  "-bottom_routing_layer M2 -top_routing_layer $top_max_layer"
# Hold misses that repair leaves: it put buffers before the same few scan
# inputs round after round (u_groups slot to slot, -9.9 ps at FF). Each such
# path gets a delay cell, sized to the miss, where setup keeps 3 ps after
# the cell's delay at SS, in up to three passes, and never on a port's net.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/padauk_rel/5_eco_hold.spef
read_spef $build/padauk_rel/5_eco_hold.spef
# delay cells by their delay at FF and at SS, in ps, about
set delay_cells {
  BUFx2_ASAP7_75t_L {7 15} HB1xp67_ASAP7_75t_L {11 24} HB2xp67_ASAP7_75t_L {18 41}
  HB3xp67_ASAP7_75t_L {26 53} HB4xp67_ASAP7_75t_L {35 78}
}
# The cell goes on the path's latest input pin whose setup slack allows it,
# so that a store's data input is padded on its own branch and not at the
# flop's D pin, which its enable's later paths share.
proc hold_pin_for {path delay} {
  set points [lreverse [get_property $path points]]
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "input"} continue
    if {[catch {get_property $pin instance} inst] || $inst eq ""} continue
    set name [get_full_name $pin]
    set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
    if {$db_inst eq "NULL" || [[$db_inst getMaster] isBlock] || [$db_inst isDoNotTouch]} continue
    set net [[$db_inst findITerm [file tail $name]] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} continue
    if {[get_property $pin slack_max] >= $delay + 3.0} { return $name }
  }
  return ""
}
set padded 0
for {set pass 0} {$pass < 3} {incr pass} {
  set count 0
  foreach path [find_timing_paths -path_delay min -slack_max $top_hold_pad -group_path_count 500 -endpoint_path_count 1] {
    # ends that meet the hold margin get an HB1 at the pin only where setup
    # has 60 ps to spare (scan inputs, mostly)
    if {[get_property $path slack] >= $top_hold_margin} {
      if {$pass > 0} continue
      set pin [get_property $path endpoint]
      if {[get_property $pin slack_max] < 60} continue
      set name [get_full_name $pin]
      set inst [[ord::get_db_block] findInst [file dirname $name]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
      set iterm [$inst findITerm [file tail $name]]
      lassign [$inst getLocation] x y
      insert_buffer -net [[$iterm getNet] getName] -load_pins [list $name] -buffer_cell HB1xp67_ASAP7_75t_L \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name hold_pin -net_name hold_pin_net
      incr count
      continue
    }
    # the smallest cell that covers the miss, or the largest that setup allows
    set need [expr {$top_hold_pad - [get_property $path slack]}]
    set choices {}
    foreach {cell delays} $delay_cells {
      set choices [linsert $choices 0 $cell $delays]
      if {[lindex $delays 0] >= $need} break
    }
    set name ""
    foreach {cell delays} $choices {
      set name [hold_pin_for $path [lindex $delays 1]]
      if {$name ne ""} break
    }
    if {$name eq ""} continue
    set inst [[ord::get_db_block] findInst [file dirname $name]]
    set iterm [$inst findITerm [file tail $name]]
    lassign [$inst getLocation] x y
    insert_buffer -net [[$iterm getNet] getName] -load_pins [list $name] -buffer_cell $cell \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name hold_pin -net_name hold_pin_net
    incr count
  }
  incr padded $count
  if {$count == 0} break
}
puts "hold misses left by repair: $padded pins given a delay cell"

# Where no delay cell fits beside a late path (the north handshake
# registers' inputs share their first gates with prb_in_ready), SLVT cells
# on the path become LVT, a few ps slower at both corners, while setup
# keeps 1.5 ps there.
set slowed 0
foreach path [find_timing_paths -path_delay min -slack_max $top_hold_margin -group_path_count 200 -endpoint_path_count 1] {
  set end [get_property $path endpoint]
  foreach point [lreverse [get_property $path points]] {
    if {[get_property $end slack_min] >= $top_hold_margin} break
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    if {[catch {get_property $pin instance} inst] || $inst eq ""} continue
    if {[catch {get_name [get_property $inst liberty_cell]} cell]} continue
    if {![regexp {^(.*)_ASAP7_75t_SL$} $cell - base]} continue
    replace_cell $inst ${base}_ASAP7_75t_L
    if {[get_property $pin slack_max] < 1.5} {
      replace_cell $inst $cell
      continue
    }
    incr slowed
  }
}
puts "hold misses left by repair: $slowed SLVT cells made LVT"

# Hold repair pads a path for its fast corner in coarse steps, and an HB4
# on a north input then cost 78 ps at SS (-0.9 ps by sign-off) where hold
# at FF had 21 ps to spare. Delay cells on paths near the setup margin step
# down in size, the smallest to a BUFx2, while the fast corner keeps the
# hold margin at their output.
set smaller {HB4xp67 HB3xp67 HB3xp67 HB2xp67 HB2xp67 HB1xp67 HB1xp67 BUFx2}
set trimmed 0
set seen {}
foreach path [find_timing_paths -path_delay max -slack_max [expr {$top_setup_margin + $top_port_margin}] -group_path_count 2000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    if {[catch {get_property $pin instance} inst] || $inst eq ""} continue
    set name [get_full_name $inst]
    if {$name in $seen} continue
    lappend seen $name
    if {[catch {get_name [get_property $inst liberty_cell]} cell]} continue
    if {![regexp {^(HB[1234]xp67)_ASAP7_75t_(L|SL)$} $cell - size vt]} continue
    while {[dict exists $smaller $size]} {
      set next [dict get $smaller $size]
      replace_cell $inst ${next}_ASAP7_75t_$vt
      if {[get_property $pin slack_min] < $top_hold_margin} {
        replace_cell $inst ${size}_ASAP7_75t_$vt
        break
      }
      set size $next
      incr trimmed
    }
  }
}
puts "delay cells on late paths: $trimmed steps down in size"

# any port left without a buffer gets one
set restored 0
foreach term [[ord::get_db_block] getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match clk_* [$term getName]]} continue
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|HB)} [$master getName]]} { set bare 1 }
  }
  if {!$bare} continue
  set box [$term getBBox]
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]] \
    -buffer_name port_buffer -net_name port_buffer_net
  incr restored
}
puts "ports without a buffer after repair: $restored given one"

# scan_en, held by case analysis in the functional mode, is left alone by
# repair, which had put delay cells into its tree (0.40 ns at SE pins of the
# north band, over the 0.32 ns limit): every buffer of its tree becomes a
# BUFx4f, and the changed cells are placed and routed again
set strong [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set todo [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
set swapped 0
while {[llength $todo]} {
  set net [lindex $todo 0]
  set todo [lrange $todo 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB)} $master]} continue
    if {$master ne [$strong getName] && ![string match BUFx6f* $master] && ![string match BUFx8* $master] && ![string match {BUFx1[0-6]*} $master]} {
      $inst swapMaster $strong
      incr swapped
    }
    lappend todo [[$inst findITerm Y] getNet]
  }
}
puts "scan_en tree: $swapped buffers made BUFx4f"

# Buffers whose loads see a slew near the limit, by global routes, get a
# stronger cell of their kind (one pin of the first whole sign-off read
# 0.333 ns against 0.32 ns)
proc slew_violators {} {
  with_output_to_variable slews { report_check_types -max_slew -violators }
  set found {}
  foreach line [split $slews "\n"] {
    if {[regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line - inst_name pin_name]} {
      lappend found [list $inst_name $pin_name]
    }
  }
  return $found
}
proc strong_buffer {master} {
  expr {![regexp {^(BUF|HB)} $master] || [string match BUFx4f* $master] || [regexp {^BUFx(6f|8|1[0-6])} $master]}
}
estimate_parasitics -global_routing
set_max_transition 270 [current_design]
set upsized 0
set block [ord::get_db_block]
foreach violator [slew_violators] {
  lassign $violator inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} continue
  set term [$inst findITerm $pin_name]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
  foreach other [[$term getNet] getITerms] {
    if {[$other getIoType] ne "OUTPUT"} continue
    set driver [$other getInst]
    if {![strong_buffer [[$driver getMaster] getName]]} {
      $driver swapMaster $strong
      incr upsized
    }
  }
}
puts "slews near the limit: $upsized drivers made BUFx4f"

# The tiles' scan inputs see the chain only in shift: a gate beside each
# holds it low outside shift, as the RTL ties it (the equivalence checks
# compare the tiles' pins with scan_en at 0). Its enable comes from the
# scan_en net of the nearest scan flop.
set block [ord::get_db_block]
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}
set gates 0
for {set k 0} {$k < 8} {incr k} {
  set tile [$block findInst u_tile_$k]
  for {set j 0} {$j < 4} {incr j} {
    set pin [$tile findITerm "scan_in\[$j\]"]
    set box [$pin getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_d 0
    foreach flop $flops {
      lassign [$flop getLocation] fx fy
      set d [expr {abs($fx - $px) + abs($fy - $py)}]
      if {$best eq "" || $d < $best_d} { set best $flop; set best_d $d }
    }
    set gate [odb::dbInst_create $block $and_master "u_tile_${k}_scan_in_gate_$j"]
    $gate setLocation $px $py
    $gate setPlacementStatus PLACED
    set chain [$pin getNet]
    $pin disconnect
    [$gate findITerm A] connect $chain
    [$gate findITerm B] connect [[$best findITerm SE] getNet]
    set gated [odb::dbNet_create $block "u_tile_${k}_scan_in_gated_$j"]
    [$gate findITerm Y] connect $gated
    $pin connect $gated
    incr gates
  }
}
global_connect
puts "scan inputs of the tiles: $gates gates"
global_route -start_incremental
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/padauk_rel/reports/5_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_max_layer

filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
check_placement

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
# the timer takes the extraction only as a SPEF read back: straight after
# extraction it read 9 ps of slew at the end of a 250 um net, which the
# sign-off read at 0.393 ns
write_spef $build/padauk_rel/5_eco_check.spef
read_spef $build/padauk_rel/5_eco_check.spef

# Slews read again on the extracted wires, against 300 ps, 20 ps inside
# the limit: by global routes a long leg of the north link, whose driver is
# already strong, read under the limit and stood at 0.354 ns. Such a net
# gets a buffer halfway, and the changed nets are routed again.
# scan_en is held by case analysis in both modes, so its tree has no
# timing and only its slews count; sign-off reads them up to a third over
# the flow's (0.696 ns where the flow read 0.514 on one net of 19 SE pins
# over 124 x 171 um, which a buffer halfway had not cured). A net of the
# tree with a slew over 200 ps here has its loads split in halves across
# the longer side of their box, until a net holds at most 16 loads within
# 80 um (half perimeter). A half whose load nearest its middle stands
# farther than 25 um from the net's driver gets a BUFx4f there; a nearer
# half stays on the net. Split down to 12 loads within 50 um and buffered
# at every half, one net in the channel between tiles 5 and 6 took 13
# buffers, and a link leg through that channel, rerouted round them,
# doubled in length (-6 ps at 1.6 GHz).
proc scan_tree_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set todo [list [[$block findBTerm scan_en] getNet]]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      lappend todo [[$inst findITerm Y] getNet]
    }
  }
  return $nets
}
proc split_scan_loads {net_name from iterms depth} {
  set xs [lindex $from 0]
  set ys [lindex $from 1]
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set w [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set h [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$depth >= 6 || [llength $iterms] < 2 || ([llength $iterms] <= 16 && $w + $h <= 80000)} { return 0 }
  # the longer side of the loads' own box
  set lx {}
  set ly {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend lx $x
    lappend ly $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$lx] - [tcl::mathfunc::min {*}$lx] >= [tcl::mathfunc::max {*}$ly] - [tcl::mathfunc::min {*}$ly] ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms { lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] [$iterm getInst] $iterm] }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set added 0
  foreach part [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]] {
    if {[llength $part] == 0} continue
    set sx 0.0
    set sy 0.0
    foreach item $part {
      lassign [[lindex $item 1] getLocation] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set cx [expr {$sx / [llength $part]}]
    set cy [expr {$sy / [llength $part]}]
    set best ""
    set best_d 0
    foreach item $part {
      lassign [[lindex $item 1] getLocation] x y
      set d [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$best eq "" || $d < $best_d} { set best [list $x $y]; set best_d $d }
    }
    set part_iterms [lmap item $part { lindex $item 2 }]
    if {abs([lindex $best 0] - [lindex $from 0]) + abs([lindex $best 1] - [lindex $from 1]) <= 25000} {
      incr added [split_scan_loads $net_name $from $part_iterms [expr {$depth + 1}]]
      continue
    }
    set pins [lmap iterm $part_iterms { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    insert_buffer -net $net_name -load_pins $pins -buffer_cell BUFx4f_ASAP7_75t_L \
      -location [list [expr {[lindex $best 0] / 1000.0}] [expr {[lindex $best 1] / 1000.0}]] \
      -buffer_name scan_tree -net_name scan_tree_net
    incr added
    set part_net [[lindex $part_iterms 0] getNet]
    incr added [split_scan_loads [$part_net getName] $best $part_iterms [expr {$depth + 1}]]
  }
  return $added
}
remove_fillers
global_route -start_incremental
set block [ord::get_db_block]

# The north group's clock: balanced with the band at FF by the tree stage,
# the routed group stood 21 ps before the mean of the port registers at SS
# and its earliest register 31.8 ps (the 1.6 GHz grade allows 31.25). The
# first buffer of its chain from the root becomes a BUFx6f: 4.5 ps later at
# SS and 0.4 ps at FF, by the timer on release 1.4's layout. A delay
# buffer before the chain (24 ps at SS, 15 at FF) cost the north inputs
# more setup in hold padding than it gave them (-5.8 ps at 1.6 GHz), and
# asked of the tree stage's rounds it changed the tiles' delay buffers and
# the tree's repair, and the routed block missed setup by 200 ps.
set chain_head [$block findInst north_chain_0]
if {$chain_head eq "NULL"} { error "ECO stage: no north_chain_0 in the north group's clock chain" }
$chain_head swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
foreach pin {A Y} {
  set wire [[[$chain_head findITerm $pin] getNet] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "north clock group: north_chain_0 made a BUFx6f"

set scan_nets [scan_tree_nets]
set_max_transition 200 [current_design]
set scan_split {}
foreach violator [slew_violators] {
  lassign $violator inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} continue
  set net [[$inst findITerm $pin_name] getNet]
  if {$net eq "NULL" || [$net getName] ni $scan_nets || [$net getName] in $scan_split} continue
  lappend scan_split [$net getName]
}
set scan_buffers 0
foreach net_name $scan_split {
  set net [$block findNet $net_name]
  $net setDoNotTouch 0
  set loads {}
  set from {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      lappend loads $iterm
    } else {
      set from [[$iterm getInst] getLocation]
    }
  }
  if {$from eq ""} continue
  incr scan_buffers [split_scan_loads $net_name $from $loads 0]
}
puts "scan_en tree: [llength $scan_split] nets over 200 ps split by place, $scan_buffers buffers"

set_max_transition 300 [current_design]
set halved 0
set nets_done $scan_split
foreach violator [slew_violators] {
  lassign $violator inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} continue
  set net [[$inst findITerm $pin_name] getNet]
  if {$net eq "NULL" || [$net getName] in $nets_done || [$net getSigType] eq "CLOCK"} continue
  if {[string match scan_tree_net* [$net getName]]} continue
  lappend nets_done [$net getName]
  foreach other [$net getITerms] {
    if {[$other getIoType] ne "OUTPUT"} continue
    # a spare's own net (its driver held) is left to the sign-off's reading
    if {[[$other getInst] isDoNotTouch]} continue
    lassign [[$other getInst] getLocation] x0 y0
    lassign [$inst getLocation] x1 y1
    $net setDoNotTouch 0
    insert_buffer -net [$net getName] -buffer_cell BUFx4f_ASAP7_75t_L \
      -location [list [expr {($x0 + $x1) / 2000.0}] [expr {($y0 + $y1) / 2000.0}]] \
      -buffer_name slew_half -net_name slew_half_net
    incr halved
  }
}
puts "slews over 300 ps on extracted wires: $halved nets buffered halfway"
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/padauk_rel/reports/5_eco_slew_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_max_layer
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
check_placement
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
save_stage 5_eco_repair
write_spef $build/padauk_rel/5_eco_repair.spef
