# l4: other end registers for the hold paths that the flow's timer reads
# under 0.5 ps at FF after the clock leaf step, by the hold step's rule;
# run at FF (CORNER = fast), then SS (CORNER = slow), on a copy of a block
# after its ECO stage (BUILD). Not part of the ECO stage (run record
# Release 1.4: setup at 1.6 GHz on the north inputs).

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
set list_file $build/padauk_rel/hold_ends.txt
set block [ord::get_db_block]

proc others {master} {
  set list {}
  foreach size {1 2 3 4} {
    foreach vt {L SL} {
      if {"SDFHx${size}_ASAP7_75t_$vt" ne $master} { lappend list SDFHx${size}_ASAP7_75t_$vt }
    }
  }
  return $list
}
proc out_slack {flop delay} {
  set worst 1e9
  foreach pin [get_pins -of_objects $flop -filter "direction == output"] {
    set worst [expr {min($worst, [get_property $pin $delay])}]
  }
  return $worst
}

if {$corner eq "fast"} {
  set out [open $list_file w]
  foreach path [find_timing_paths -path_delay min -slack_max 0.5 -group_path_count 100 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    set flop [get_property $end instance]
    set inst [$block findInst [get_full_name $flop]]
    set master [get_name [get_property $flop liberty_cell]]
    # spare flops are held (dont_touch), and a metal change needs them as built
    if {$inst eq "NULL" || [$inst isDoNotTouch] || ![regexp {^SDFHx\d_ASAP7_75t_(L|SL)$} $master]} continue
    set slack [get_property $path slack]
    set holds {}
    foreach other [others $master] {
      replace_cell $flop $other
      lappend holds $other [expr {min([get_property $end slack_min], [out_slack $flop slack_min])}]
    }
    replace_cell $flop $master
    puts $out [list [get_full_name $end] $slack $holds]
    puts [format "hold ends: %s %.2f ps at FF" [get_full_name $end] $slack]
  }
  close $out
  exit
}

set changed 0
set in [open $list_file]
while {[gets $in line] >= 0} {
  lassign $line end slack holds
  set pin [get_pins $end]
  set flop [get_property $pin instance]
  set name [get_full_name $flop]
  set master [get_name [get_property $flop liberty_cell]]
  set best ""
  set best_hold $slack
  foreach {other hold} $holds {
    if {$hold <= $best_hold} continue
    replace_cell $flop $other
    set setup [expr {min([get_property $pin slack_max], [out_slack $flop slack_max])}]
    replace_cell $flop $master
    if {$setup < 3.0} continue
    set best $other
    set best_hold $hold
  }
  if {$best eq ""} {
    puts [format "hold ends: %s stays %s (%.2f ps at FF)" $name $master $slack]
    continue
  }
  replace_cell $flop $best
  incr changed
  puts [format "hold ends: %s from %s to %s, %.2f to %.2f ps at FF" $name $master $best $slack $best_hold]
}
close $in
puts "hold ends: $changed registers changed"
if {$changed == 0} { exit }

set_wires
set_routing_layers -signal M2-$top_max_layer -clock M2-$top_max_layer
remove_fillers
global_route -start_incremental
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/padauk_rel/reports/5_eco_hold_ends_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_max_layer
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
check_placement
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

save_stage 5_eco
write_verilog $build/padauk_rel/5_eco.v
write_spef $build/padauk_rel/5_eco.spef
read_spef $build/padauk_rel/5_eco.spef
report_stage 5_eco_hold_ends
