# ECO stage, after the hold step: setup paths under the keep margin at SS give back
# hold delay cells that FF does not need. Run at SS first (the candidates,
# build/padauk_rel/setup_recover.txt), then at FF (the cells whose removal
# keeps hold at the margin go, the nets are routed again and the stage is
# saved anew). Each corner is read in a session of its own, as the sign-off
# reads them.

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
set list_file $build/padauk_rel/setup_recover.txt

proc cell_delay {inst} {
  set arrival_in [get_property [get_pins [$inst getName]/A] arrival_max_rise]
  set arrival_out [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
  return [expr {$arrival_out - $arrival_in}]
}

if {$corner eq "slow"} {
  set out [open $list_file w]
  set count 0
  foreach path [find_timing_paths -path_delay max -slack_max $top_setup_keep -group_path_count 200 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      if {[file tail $name] ne "Y"} continue
      set inst [[ord::get_db_block] findInst [file dirname $name]]
      if {$inst eq "NULL" || ![regexp {^(hold|view_fix)} [$inst getName]]} continue
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      puts $out [list $end $slack [$inst getName] [cell_delay $inst]]
      incr count
    }
  }
  close $out
  puts "setup recovery: $count hold cells on setup paths under $top_setup_keep ps"
  exit
}

# FF: per endpoint, the largest cells first, until its setup reaches the
# keep margin; a cell goes only where every hold path through it keeps the
# margin without it
set candidates {}
set in [open $list_file]
while {[gets $in line] >= 0} {
  lassign $line end slack inst delay
  dict lappend candidates $end [list $inst $delay $slack]
}
close $in
set removed {}
dict for {end cells} $candidates {
  set deficit [expr {$top_setup_keep - [lindex $cells 0 2]}]
  foreach item [lsort -real -decreasing -index 1 $cells] {
    if {$deficit <= 0} break
    lassign $item name slow_delay
    # the view cell stays (the block's view needs it), at most made SLVT
    if {[lsearch -exact $removed $name] >= 0 || [string match view_fix* $name]} continue
    set inst [[ord::get_db_block] findInst $name]
    set hold [get_property [get_pins $name/Y] slack_min]
    set fast_delay [cell_delay $inst]
    if {$hold - $fast_delay < $top_hold_margin} {
      puts [format "setup recovery: %s keeps %s (hold %.1f ps, %.1f ps at FF)" $end $name $hold $fast_delay]
      continue
    }
    puts [format "setup recovery: %s loses %s (%.1f ps at SS, hold %.1f ps less %.1f)" $end $name $slow_delay $hold $fast_delay]
    lappend removed $name
    set deficit [expr {$deficit - $slow_delay}]
  }
}
# where a cell must stay, its SLVT twin is faster at SS by about twice what
# it gives up at FF; it takes the cell's place with no new wire
set swapped {}
dict for {end cells} $candidates {
  set deficit [expr {$top_setup_keep - [lindex $cells 0 2]}]
  foreach item $cells {
    lassign $item name slow_delay
    if {[lsearch -exact $removed $name] >= 0} { set deficit [expr {$deficit - $slow_delay}] }
  }
  foreach item [lsort -real -decreasing -index 1 $cells] {
    if {$deficit <= 0} break
    set name [lindex $item 0]
    if {[lsearch -exact $removed $name] >= 0 || [lsearch -exact $swapped $name] >= 0} continue
    set inst [[ord::get_db_block] findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_L$} $master - base]} continue
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    set hold [get_property [get_pins $name/Y] slack_min]
    if {$hold < $top_hold_margin} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      puts [format "setup recovery: %s keeps %s as it is (hold %.1f ps as SLVT)" $end $name $hold]
      continue
    }
    puts [format "setup recovery: %s gets %s as SLVT (hold %.1f ps)" $end $name $hold]
    lappend swapped $name
    set deficit [expr {$deficit - 3.0}]
  }
}
puts "setup recovery: [llength $removed] hold cells removed, [llength $swapped] made SLVT"
if {[llength $removed] + [llength $swapped] == 0} { exit }

if {[llength $removed]} {
  set_wires
  set_routing_layers -signal M2-$top_max_layer -clock M2-$top_max_layer
  remove_fillers
  remove_buffers {*}$removed
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build/padauk_rel/reports/5_eco_recover_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_max_layer
  filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
  check_placement
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

save_stage 5_eco
write_verilog $build/padauk_rel/5_eco.v
write_spef $build/padauk_rel/5_eco.spef
read_spef $build/padauk_rel/5_eco.spef
report_stage 5_eco
