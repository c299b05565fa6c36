# The ECO stage's hold step: each hold path under the target at FF (from
# hold_paths.tcl) gets a delay cell on its latest pin whose setup at SS can
# take it, or else another size or flavour of its end register, and SLVT
# cells on it become LVT for what remains, all judged by single-corner
# sessions as the sign-off's; then the changed nets are routed again
# (stage 5_eco)

source flow/common.tcl
set design padauk_rel
read_kit_corners
read_lef $build/rel_tile/views/rel_tile.lef
read_liberty -corner slow $build/rel_tile/views/rel_tile_slow.lib
read_liberty -corner fast $build/rel_tile/views/rel_tile_fast.lib
read_db $build/padauk_rel/5_eco_repair.odb
set ::clock_tree_built 1
read_sdc [layout_sdc padauk_rel]
set_wires
set_repair_cells
set_routing_layers -signal M2-$top_max_layer -clock M2-$top_max_layer

set setup [dict create]
set in [open $build/padauk_rel/hold_setup.txt]
while {[gets $in line] >= 0} { dict set setup {*}$line }
close $in

# delay cells by their delay at FF and at SS, in ps, about; an SLVT cell
# made LVT gains about 1.5 ps at FF and costs about 3 ps at SS
set delay_cells {BUFx2_ASAP7_75t_L {7 15} HB1xp67_ASAP7_75t_L {11 24} HB2xp67_ASAP7_75t_L {18 41}}
set block [ord::get_db_block]
proc db_inst {pin} {
  return [[ord::get_db_block] findInst [file dirname $pin]]
}
proc free_pin {pin} {
  set inst [db_inst $pin]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} { return 0 }
  set net [[$inst findITerm [file tail $pin]] getNet]
  return [expr {$net ne "NULL" && [$net getSigType] ne "CLOCK" && [llength [$net getBTerms]] == 0 && ![$net isDoNotTouch]}]
}

remove_fillers
set padded 0
set swapped 0
set slowed 0
set short 0
set in [open $build/padauk_rel/hold_paths.txt]
while {[gets $in line] >= 0} {
  lassign $line slack pins flop_hold
  set need [expr {$top_hold_target - $slack}]
  set latest [lreverse $pins]

  # a delay cell: the smallest that covers the need, or the largest that fits
  set choices {}
  foreach {cell delays} $delay_cells {
    set choices [linsert $choices 0 $cell $delays]
    if {[lindex $delays 0] >= $need} break
  }
  set placed 0
  foreach {cell delays} $choices {
    lassign $delays fast slow
    if {$fast > $need + 4.0} continue
    for {set k 0} {$k < [llength $latest]} {incr k} {
      lassign [lindex $latest $k] name direction
      if {$direction ne "input" || ![dict exists $setup $name] || ![free_pin $name]} continue
      if {[dict get $setup $name] < $slow + 3.0} continue
      set inst [db_inst $name]
      lassign [$inst getLocation] x y
      insert_buffer -net [[[$inst findITerm [file tail $name]] getNet] getName] -load_pins [list $name] -buffer_cell $cell \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name hold_fix -net_name hold_fix_net
      # the pins after it lose that setup slack
      foreach item [lrange $latest 0 $k] {
        set after [lindex $item 0]
        if {[dict exists $setup $after]} { dict set setup $after [expr {[dict get $setup $after] - $slow}] }
      }
      set need [expr {$need - $fast}]
      incr padded
      set placed 1
      break
    }
    if {$placed} break
  }

  # else, on a path that misses hold by the sign-off's reading or nearly
  # (under 1 ps), another register at the end: the one with the most hold
  # slack whose setup keeps 3 ps. Swapped to chase the target on 59 paths
  # at 3 to 5 ps, the registers behind prb_out_ready left the block's view
  # 4.3 ps off the routed hold timing.
  set end [lindex $pins end 0]
  if {!$placed && $need > 0 && $slack < 1.0 && ![[db_inst $end] isDoNotTouch]} {
    set best ""
    set best_hold $slack
    foreach {other hold} $flop_hold {
      if {![dict exists $setup $end/$other] || [dict get $setup $end/$other] < 3.0} continue
      if {$hold > $best_hold} { set best $other; set best_hold $hold }
    }
    if {$best ne ""} {
      [db_inst $end] swapMaster [[ord::get_db] findMaster $best]
      set need [expr {$top_hold_target - $best_hold}]
      incr swapped
    }
  }

  # SLVT cells on the path, latest first
  for {set k 0} {$k < [llength $latest] && $need > 0} {incr k} {
    lassign [lindex $latest $k] name direction
    if {$direction ne "output" || ![dict exists $setup $name] || [dict get $setup $name] < 6.0} continue
    set inst [db_inst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_SL$} $master - base]} continue
    $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
    foreach item [lrange $latest 0 $k] {
      set after [lindex $item 0]
      if {[dict exists $setup $after]} { dict set setup $after [expr {[dict get $setup $after] - 3.0}] }
    }
    set need [expr {$need - 1.5}]
    incr slowed
  }
  if {$need > 0} { incr short }
}
close $in
puts "hold paths under the target: $padded delay cells, $swapped registers changed, $slowed SLVT cells made LVT, $short paths still short by estimate"

# The view writer reads the hold arc from prb_out_ready to
# u_north.out_used[1] up to 4.8 ps away from the timer (a gate with
# state-dependent arcs lies on that path; an OAI22 in release 1.2's block),
# and that path is the port's worst hold path. A delay cell on an input pin
# of the hold path that the port's setup path to the same register does not
# pass gives it more hold, so that another path, which the view reads as
# the timer does, becomes the worst.
set view_paths {{prb_out_ready u_north.out_used\[1\]*/D}}
set view_padded 0
foreach item $view_paths {
  lassign $item from to
  set end [get_pins $to]
  if {[llength $end] != 1} { error "hold_fix: [llength $end] pins match $to" }
  set pins {}
  foreach delay {min max} {
    set paths [find_timing_paths -from [get_ports $from] -to $end -path_delay $delay -group_path_count 1]
    if {[llength $paths] != 1} { error "hold_fix: no $delay path from $from to $to" }
    set names {}
    foreach point [get_property [lindex $paths 0] points] {
      set pin [get_property $point pin]
      lappend names [list [get_full_name $pin] [get_property $pin direction]]
    }
    dict set pins $delay $names
  }
  # the hold path's pin with the most setup by the single-corner readings,
  # off the port's setup path where one has room; an LVT cell (up to 28 ps
  # at SS) where that leaves 25 ps, the SLVT one (about 5 ps at FF, 15 at
  # SS) where it leaves 10 ps, none otherwise
  set setup_pins [lmap item [dict get $pins max] {lindex $item 0}]
  set target ""
  set room -1e9
  foreach off {1 0} {
    foreach item [dict get $pins min] {
      lassign $item name direction
      if {$direction ne "input" || ![free_pin $name]} continue
      if {$off && [lsearch -exact $setup_pins $name] >= 0} continue
      # a pin that the readings left out: this session's timing, which read
      # such pins up to 15 ps better than the sign-off
      if {[dict exists $setup $name]} {
        set pin_room [dict get $setup $name]
      } else {
        set pin_room [expr {[get_property [get_pins $name] slack_max] - 15.0}]
      }
      if {$pin_room > $room} { set target $name; set room $pin_room }
    }
    if {$room >= 25} break
  }
  if {$target eq ""} {
    puts "view path $from to $to: no cell, no free pin on the hold path"
    continue
  }
  if {$room >= 55} {
    set cell BUFx2_ASAP7_75t_L
  } elseif {$room >= 25} {
    set cell BUFx2_ASAP7_75t_SL
  } else {
    puts [format "view path %s to %s: no cell, the best pin %s has %.1f ps of setup" $from $to $target $room]
    continue
  }
  set inst [db_inst $target]
  lassign [$inst getLocation] x y
  insert_buffer -net [[[$inst findITerm [file tail $target]] getNet] getName] -load_pins [list $target] -buffer_cell $cell \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name view_fix -net_name view_fix_net
  puts "view path $from to $to: $cell at $target"
  incr view_padded
}

global_route -start_incremental
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/padauk_rel/reports/5_eco_hold_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_max_layer
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
check_placement
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

save_stage 5_eco
write_verilog $build/padauk_rel/5_eco.v
write_spef $build/padauk_rel/5_eco.spef
# the stage's report reads its SPEF back, which then serves both corners:
# timed straight after extraction, the fast corner read hold 7 ps worse
# than a fresh session does
read_spef $build/padauk_rel/5_eco.spef
report_stage 5_eco
