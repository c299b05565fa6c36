# ECO stage, after the SLVT twins (setup_lift.tcl), before the hold trim
# (hold_trim.tcl): a register whose input path still reads under
# top_setup_lift at SS with no cell on it that could take an SLVT twin
# (u_north.out_rd[0], whose path from prb_out_ready shares every gate with
# its hold path and with the hold
# path to u_north.out_used[1]) takes its clock from a later leaf of its
# own group's tree within top_skew_reach of it. At SS (CORNER = slow)
# each such leaf is tried, and the one that gives the most setup at the
# register's input while the register's own paths keep top_setup_lift is
# written to build/padauk_rel/setup_skew.txt;
# at FF (CORNER = fast) the move stays only where the register's input and
# output keep top_hold_margin of hold, and the two clock nets are routed
# again. The budgets' reference registers, the registers nearest the mean
# clock arrival at each corner, may change with the move.

source flow/common.tcl
set design padauk_rel
set corner $::env(CORNER)
read_kit [dict get {slow SS fast FF} $corner]
read_lef $build/rel_tile/views/rel_tile.lef
read_liberty $build/rel_tile/views/rel_tile_$corner.lib
read_db $build/padauk_rel/5_eco.odb
read_spef $build/padauk_rel/5_eco.spef
set ::clock_tree_built 1
read_sdc [layout_sdc padauk_rel]
set list_file $build/padauk_rel/setup_skew.txt
set block [ord::get_db_block]

proc pin_of {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { error "setup skew: no pin $name" }
  return $pin
}
proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
# the register's clock pin onto NET (a dbNet)
proc move_clock {inst net} {
  set iterm [$inst findITerm CLK]
  $iterm disconnect
  $iterm connect $net
}
# the worst setup slack of the register's own launched paths
proc out_setup {name} {
  set worst 1e9
  foreach pin {QN Q} {
    if {![catch {sta::find_pin $name/$pin} p] && $p ne "NULL" && $p ne ""} {
      set worst [expr {min($worst, [get_property $p slack_max])}]
    }
  }
  return $worst
}
proc out_hold {name} {
  set worst 1e9
  foreach pin {QN Q} {
    if {![catch {sta::find_pin $name/$pin} p] && $p ne "NULL" && $p ne ""} {
      set worst [expr {min($worst, [get_property $p slack_min])}]
    }
  }
  return $worst
}

if {$corner eq "slow"} {
  set out [open $list_file w]
  foreach path [find_timing_paths -path_delay max -slack_max $top_setup_lift -group_path_count 100 -endpoint_path_count 1] {
    set end_pin [get_property $path endpoint]
    set end [get_full_name $end_pin]
    set slack [get_property $path slack]
    set inst [$block findInst [file dirname $end]]
    if {$inst eq "NULL" || [[$inst getMaster] findMTerm CLK] eq "NULL"} continue
    set twins 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [$block findInst [file dirname [get_full_name $pin]]]
      if {$cell eq "NULL" || [$cell isDoNotTouch]} continue
      if {[regexp {^(.*)_ASAP7_75t_L$} [[$cell getMaster] getName] - base] && [[ord::get_db] findMaster ${base}_ASAP7_75t_SL] ne "NULL"} { incr twins }
    }
    if {$twins > 0} continue
    set name [$inst getName]
    set clock_iterm [$inst findITerm CLK]
    set old_net [$clock_iterm getNet]
    # leaves of the same tree: nets named like the register's own leaf
    if {![regexp {^clknet_leaf_[0-9]+_(.*)$} [$old_net getName] - tree]} continue
    lassign [centre [$inst getBBox]] x y
    set best ""
    set best_slack $slack
    foreach net [$block getNets] {
      if {$net eq $old_net || ![regexp "^clknet_leaf_\[0-9\]+_$tree\$" [$net getName]]} continue
      set driver ""
      foreach iterm [$net getITerms] { if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm } }
      if {$driver eq ""} continue
      lassign [centre [[$driver getInst] getBBox]] dx dy
      if {abs($dx - $x) + abs($dy - $y) > $top_skew_reach * 1000} continue
      move_clock $inst $net
      set now [get_property $end_pin slack_max]
      set own [out_setup $name]
      move_clock $inst $old_net
      if {$now > $best_slack && $own >= $top_setup_lift} {
        set best [$net getName]
        set best_slack $now
      }
    }
    if {$best eq ""} {
      puts [format "setup skew: %s stays on %s (%.2f ps)" $name [$old_net getName] $slack]
      continue
    }
    puts $out [list $name [$old_net getName] $best $slack $best_slack]
    puts [format "setup skew: %s from %s to %s, %.2f to %.2f ps at SS before routing" $name [$old_net getName] $best $slack $best_slack]
  }
  close $out
  exit
}

set moves {}
set in [open $list_file]
while {[gets $in line] >= 0} {
  lassign $line name old new
  set inst [$block findInst $name]
  move_clock $inst [$block findNet $new]
  set hold_in [get_property [pin_of $name/D] slack_min]
  set hold_out [out_hold $name]
  if {min($hold_in, $hold_out) < $top_hold_margin} {
    move_clock $inst [$block findNet $old]
    puts [format "setup skew: %s stays on %s (hold %.1f ps in, %.1f ps out at FF)" $name $old $hold_in $hold_out]
    continue
  }
  puts [format "setup skew: %s moves to %s (hold %.1f ps in, %.1f ps out at FF before routing)" $name $new $hold_in $hold_out]
  lappend moves $old $new
}
close $in
puts "setup skew: [expr {[llength $moves] / 2}] registers moved"
if {[llength $moves] == 0} { exit }

set_wires
set_routing_layers -signal M2-$top_max_layer -clock M2-$top_max_layer
remove_fillers
global_route -start_incremental
foreach name [lsort -unique $moves] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/padauk_rel/reports/5_eco_setup_skew_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_max_layer
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
check_placement
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

save_stage 5_eco
write_verilog $build/padauk_rel/5_eco.v
write_spef $build/padauk_rel/5_eco.spef
read_spef $build/padauk_rel/5_eco.spef
report_stage 5_eco_setup_skew
