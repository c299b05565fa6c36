# ECO stage, after setup recovery: hold paths that this timer still reads
# under 0.5 ps at FF, one corner a session. The view path from prb_out_ready
# to u_north.out_used[1] read -0.8 ps here, and in the flat and metal
# change checks, where the sign-off read +2.0 ps, and no delay cell fitted
# the 11 ps of setup it had at SS. On such a path an input of a gate whose
# inputs are interchangeable (AND, OR, NAND, NOR of two to four inputs)
# changes places with another input of that gate where that gives the path
# the most hold: at FF (CORNER = fast) each swap is tried and kept in
# build/padauk_rel/hold_swap.txt where the path gains 0.5 ps or more and
# the net that comes the other way keeps the hold margin; at SS (CORNER =
# slow) each listed swap stays only where the gate's paths keep 3 ps of
# setup, and the nets of the swapped pins are routed again.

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
set list_file $build/padauk_rel/hold_swap.txt

# pins by their full names, which hold brackets
proc pin_of {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { error "hold swap: no pin $name" }
  return $pin
}
proc swap_pins {inst a b} {
  set pin_a [pin_of $inst/$a]
  set pin_b [pin_of $inst/$b]
  set net_a [get_nets -of_objects $pin_a]
  set net_b [get_nets -of_objects $pin_b]
  disconnect_pin $net_a $pin_a
  disconnect_pin $net_b $pin_b
  connect_pin $net_a $pin_b
  connect_pin $net_b $pin_a
}

if {$corner eq "fast"} {
  set out [open $list_file w]
  set done {}
  foreach path [find_timing_paths -path_delay min -slack_max 0.5 -group_path_count 50 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set points {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "input"} continue
      if {[catch {get_property $pin instance} inst] || $inst eq ""} continue
      if {[catch {get_name [get_property $inst liberty_cell]} cell]} continue
      lappend points [list [get_full_name $inst] [file tail [get_full_name $pin]] $cell]
    }
    set best ""
    set best_slack [expr {$slack + 0.5}]
    foreach point [lreverse $points] {
      lassign $point name own cell
      if {$name in $done} continue
      if {![regexp {^(AND|OR|NAND|NOR)([234])x} $cell - - inputs]} continue
      foreach other [lrange {A B C D} 0 [expr {$inputs - 1}]] {
        if {$other eq $own} continue
        swap_pins $name $own $other
        set now [get_property [pin_of $end] slack_min]
        # the net that came the other way, now on the path's old pin
        set back [get_property [pin_of $name/$own] slack_min]
        if {$now > $best_slack && $back >= $top_hold_margin} {
          set best [list $name $own $other]
          set best_slack $now
        }
        swap_pins $name $other $own
      }
    }
    if {$best eq ""} continue
    lassign $best name own other
    swap_pins $name $own $other
    lappend done $name
    puts $out [list $name $own $other $end $slack $best_slack]
    puts [format "hold swap: %s %s with %s, %s from %.2f to %.2f ps at FF" $name $own $other $end $slack $best_slack]
  }
  close $out
  exit
}

set_wires
set_routing_layers -signal M2-$top_max_layer -clock M2-$top_max_layer
remove_fillers
global_route -start_incremental
set kept 0
set in [open $list_file]
while {[gets $in line] >= 0} {
  lassign $line name own other end
  swap_pins $name $own $other
  set setup [get_property [pin_of $name/Y] slack_max]
  if {$setup < 3.0} {
    swap_pins $name $other $own
    puts [format "hold swap: %s %s with %s undone, %.1f ps of setup at SS" $name $own $other $setup]
    continue
  }
  puts [format "hold swap: %s %s with %s kept, %.1f ps of setup at SS" $name $own $other $setup]
  incr kept
}
close $in
puts "hold swap: $kept swaps kept"
if {$kept == 0} { exit }
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/padauk_rel/reports/5_eco_hold_swap_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_max_layer
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
check_placement
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

save_stage 5_eco
write_verilog $build/padauk_rel/5_eco.v
write_spef $build/padauk_rel/5_eco.spef
read_spef $build/padauk_rel/5_eco.spef
report_stage 5_eco_hold_swap
