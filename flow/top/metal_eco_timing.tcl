# Metal change: timing at one corner and mode

source flow/common.tcl
set design padauk_rel
set corner $::env(CORNER)
read_kit [dict get {slow SS typical TT fast FF} $corner]
read_lef $build/rel_tile/views/rel_tile.lef
read_liberty $build/rel_tile/views/rel_tile_$corner.lib
set dir $::env(DIR)
read_db $dir/final.odb
read_spef $dir/final.spef
set ::clock_tree_built 1
read_sdc constraints/padauk_rel_$::env(MODE).sdc

set out $dir/reports/timing_$::env(MODE)_$corner
file mkdir $dir/reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out.setup.rpt
report_checks -path_delay min -group_path_count 10 > $out.hold.rpt
# paths through the change's cells (none in a base without spares)
set eco_pins {}
set spares [get_cells -quiet spare*]
if {[llength $spares]} {
  set eco_pins [get_pins -of_objects $spares -filter "direction == output"]
  report_checks -path_delay max -through $eco_pins -group_path_count 10 -endpoint_path_count 1 > $out.eco_setup.rpt
  report_checks -path_delay min -through $eco_pins -group_path_count 10 -endpoint_path_count 1 > $out.eco_hold.rpt
}
# the worst slack of the paths through the change in s, or none
proc through {delay} {
  global eco_pins
  if {[llength $eco_pins] == 0} { return "none" }
  set worst "none"
  # the worst path of each path group
  foreach path [find_timing_paths -path_delay $delay -through $eco_pins] {
    if {$worst eq "none" || [$path slack] < $worst} { set worst [$path slack] }
  }
  return $worst
}
proc ps {value} {
  if {$value eq "none"} { return "none" }
  return [format "%.1f ps" [expr {$value * 1e12}]]
}
proc exact {value} {
  if {$value eq "none"} { return "none s" }
  return [format "%.17g s" $value]
}
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set setup_change [through max]
set hold_change [through min]
puts [format "eco timing %s %s: worst setup %s, worst hold %s; through the change: setup %s, hold %s" \
  $::env(MODE) $corner [ps $setup] [ps $hold] [ps $setup_change] [ps $hold_change]]
# the figures as the timer holds them, which make eco-check judges
puts [format "eco exact %s %s: setup %s, hold %s, change_setup %s, change_hold %s" \
  $::env(MODE) $corner [exact $setup] [exact $hold] [exact $setup_change] [exact $hold_change]]

# slew and load limits: a base net that the change taps carries more wire
report_check_types -max_slew -max_capacitance -violators > $out.electrical.rpt
set slew_misses 0
set load_misses 0
set section ""
foreach line [split [read [open $out.electrical.rpt]] "\n"] {
  if {[string match "*max slew*" $line]} { set section slew }
  if {[string match "*max capacitance*" $line]} { set section load }
  if {[string match "*VIOLATED*" $line]} {
    if {$section eq "slew"} { incr slew_misses } elseif {$section eq "load"} { incr load_misses }
  }
}
puts [format "eco electrical %s %s: %d pins over the slew limit, %d over the load limit" \
  $::env(MODE) $corner $slew_misses $load_misses]
