# The ECO's hold misses as the sign-off times them, one corner a session:
# with both corners loaded, the ECO read hold on the north handshake
# registers up to 5 ps off the sign-off's, both ways. At FF (CORNER = fast)
# the paths under the hold target with their pins, and the hold slack with
# each other register at the end; at SS (CORNER = slow) the setup slack of
# those pins and registers.

source flow/common.tcl
set design padauk_rel
set corner $::env(CORNER)
read_kit [dict get {slow SS fast FF} $corner]
read_lef $build/rel_tile/views/rel_tile.lef
read_liberty $build/rel_tile/views/rel_tile_$corner.lib
read_db $build/padauk_rel/5_eco_repair.odb
set ::clock_tree_built 1
read_sdc [layout_sdc padauk_rel]
read_spef $build/padauk_rel/5_eco_repair.spef

if {$corner eq "fast"} {
  set out [open $build/padauk_rel/hold_paths.txt w]
  set count 0
  foreach path [find_timing_paths -path_delay min -slack_max $top_hold_target -group_path_count 1000 -endpoint_path_count 1] {
    set pins {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      lappend pins [list [get_full_name $pin] [get_property $pin direction]]
    }
    # the endpoint's register in each other size and flavour, where a
    # delay cell finds no room: a larger flop loads the path more
    set flop_hold {}
    set end [get_property $path endpoint]
    set flop [get_property $end instance]
    set master [get_name [get_property $flop liberty_cell]]
    # spare flops are held (dont_touch), and a metal change needs them as built
    set held [[[ord::get_db_block] findInst [get_full_name $flop]] isDoNotTouch]
    if {!$held && [regexp {^SDFHx\d_ASAP7_75t_(L|SL)$} $master]} {
      foreach size {1 2 3 4} {
        foreach vt {L SL} {
          set other SDFHx${size}_ASAP7_75t_$vt
          if {$other eq $master} continue
          replace_cell $flop $other
          lappend flop_hold $other [get_property $end slack_min]
        }
      }
      replace_cell $flop $master
    }
    puts $out [list [get_property $path slack] $pins $flop_hold]
    incr count
  }
  close $out
  puts "hold paths under $top_hold_target ps at FF: $count"
} else {
  set in [open $build/padauk_rel/hold_paths.txt]
  set out [open $build/padauk_rel/hold_setup.txt w]
  set done {}
  while {[gets $in line] >= 0} {
    foreach item [lindex $line 1] {
      set name [lindex $item 0]
      if {[dict exists $done $name]} continue
      set pins [get_pins -quiet $name]
      if {[llength $pins] == 0} { set pins [get_ports -quiet $name] }
      if {[llength $pins] == 0} continue
      set slack [get_property $pins slack_max]
      dict set done $name $slack
      puts $out [list $name $slack]
    }
    # each other register at the end: setup at its D pin and after its output
    set end [lindex [lindex $line 1] end 0]
    set flop [get_cells [file dirname $end]]
    set master [get_name [get_property $flop liberty_cell]]
    foreach {other hold} [lindex $line 2] {
      replace_cell $flop $other
      set worst [get_property [get_pins $end] slack_max]
      foreach pin [get_pins -of_objects $flop -filter "direction == output"] {
        set worst [expr {min($worst, [get_property $pin slack_max])}]
      }
      puts $out [list $end/$other $worst]
    }
    if {[llength [lindex $line 2]]} { replace_cell $flop $master }
  }
  close $in
  close $out
  puts "setup slack at SS of [dict size $done] pins on those paths"
}
