# ECO stage, after the last slews: setup at SS on the paths under
# top_setup_lift (the north inputs at 1.6 GHz), by threshold voltage alone. An LVT cell
# on such a path takes its SLVT twin, which has the same outline and pins,
# so that no wire changes. Each corner is read in a session of its own:
# at SS (CORNER = slow) every LVT cell on each path is tried and its gain
# at the path's end written to build/padauk_rel/setup_lift.txt; at FF
# (CORNER = fast) each endpoint takes the cells of the largest gain first
# until its slack reaches top_setup_lift, and a cell keeps its twin only
# where every hold path through it keeps top_hold_margin. A cell given
# back is listed in build/padauk_rel/setup_lift_kept.txt and is not tried
# again in the next round.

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
set list_file $build/padauk_rel/setup_lift.txt
set kept_file $build/padauk_rel/setup_lift_kept.txt
set block [ord::get_db_block]

proc pin_of {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { error "setup lift: no pin $name" }
  return $pin
}
proc twin_of {inst} {
  if {![regexp {^(.*)_ASAP7_75t_L$} [[$inst getMaster] getName] - base]} { return NULL }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
}

# cells given back in an earlier round stay as they are
set kept {}
if {[file exists $kept_file]} {
  set in [open $kept_file]
  while {[gets $in line] >= 0} { if {$line ne ""} { lappend kept $line } }
  close $in
}

if {$corner eq "slow"} {
  set out [open $list_file w]
  set count 0
  set ends 0
  foreach path [find_timing_paths -path_delay max -slack_max $top_setup_lift -group_path_count 300 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    incr ends
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      if {[get_property [get_property $point pin] direction] ne "output"} continue
      set inst [$block findInst [file dirname $name]]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || [lsearch -exact $kept [$inst getName]] >= 0} continue
      set net [[$inst findITerm [file tail $name]] getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      set twin [twin_of $inst]
      if {$twin eq "NULL"} continue
      set master [$inst getMaster]
      $inst swapMaster $twin
      set gain [expr {[get_property [pin_of $end] slack_max] - $slack}]
      $inst swapMaster $master
      if {$gain <= 0} continue
      puts $out [list $end $slack [$inst getName] $gain]
      incr count
    }
  }
  close $out
  puts "setup lift: $count LVT cells on $ends paths under $top_setup_lift ps at SS"
  exit
}

# FF: by endpoint, worst first
set candidates {}
set slacks {}
set in [open $list_file]
while {[gets $in line] >= 0} {
  lassign $line end slack inst gain
  dict lappend candidates $end [list $inst $gain]
  dict set slacks $end $slack
}
close $in
set swapped {}
set refused {}
foreach end [lsort -command {apply {{a b} { upvar slacks s; expr {[dict get $s $a] < [dict get $s $b] ? -1 : 1} }}} [dict keys $candidates]] {
  set deficit [expr {$top_setup_lift - [dict get $slacks $end]}]
  foreach item [lsort -real -decreasing -index 1 [dict get $candidates $end]] {
    if {$deficit <= 0} break
    lassign $item name gain
    if {[lsearch -exact $swapped $name] >= 0} { set deficit [expr {$deficit - $gain}]; continue }
    if {[lsearch -exact $refused $name] >= 0} continue
    set inst [$block findInst $name]
    set master [$inst getMaster]
    $inst swapMaster [twin_of $inst]
    set hold 1e9
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
      set hold [expr {min($hold, [get_property [pin_of $name/[[$iterm getMTerm] getName]] slack_min])}]
    }
    if {$hold < $top_hold_margin} {
      $inst swapMaster $master
      lappend refused $name
      puts [format "setup lift: %s keeps %s (hold %.1f ps as SLVT)" $end $name $hold]
      continue
    }
    lappend swapped $name
    set deficit [expr {$deficit - $gain}]
    puts [format "setup lift: %s gets %s as SLVT (%.1f ps at SS, hold %.1f ps)" $end $name $gain $hold]
  }
}
set out [open $kept_file a]
foreach name $refused { puts $out $name }
close $out
puts "setup lift: [llength $swapped] cells made SLVT, [llength $refused] kept"
if {[llength $swapped] == 0} { exit }

# the wires are as they were; the parasitics are extracted again from them
set_wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
save_stage 5_eco
write_verilog $build/padauk_rel/5_eco.v
write_spef $build/padauk_rel/5_eco.spef
read_spef $build/padauk_rel/5_eco.spef
report_stage 5_eco_setup_lift
