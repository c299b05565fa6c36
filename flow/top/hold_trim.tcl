# ECO stage, last step, after the clock leaf step (setup_skew.tcl): hold at
# FF on the paths that this timer reads under top_hold_floor. The budgets
# count from the register nearest the mean clock arrival, and the metal
# change's block, whose clock nets carry other loads, reads the north
# inputs' hold against another register than the base block does. A cell
# on such a path becomes slower in its own outline with no wire changed:
# an SLVT cell takes its LVT twin (same pins), and a gate a weaker drive of
# its family whose every pin shape holds the present one's (OAI21xp5 to
# OAI21xp33, INVxp67 to INVxp33, AOI21xp5 to AOI21xp33), so that every
# wire still lands on its pin. No wire is routed again here: a router pass
# moves neighbours and clock trunks, and with them the registers that the
# budgets count from. Each
# corner is read in a session of its own: at FF (CORNER = fast) each such
# variant of each cell on each path, and of the register at its end, is
# tried and its gain at the path's end written to
# build/padauk_rel/hold_trim.txt; at SS (CORNER = slow) each endpoint,
# worst first, takes the variants of the largest gain first until its
# slack reaches top_hold_floor, and a variant stays only where every path
# through the cell keeps top_setup_lift of setup at SS. A variant refused
# is listed in build/padauk_rel/hold_trim_kept.txt and is not tried again
# in the next round.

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
set list_file $build/padauk_rel/hold_trim.txt
set kept_file $build/padauk_rel/hold_trim_kept.txt
set block [ord::get_db_block]
set db [ord::get_db]

proc pin_of {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { error "hold trim: no pin $name" }
  return $pin
}
# the boxes of a pin of a master, as {layer xMin yMin xMax yMax}
proc pin_boxes {master pin} {
  set boxes {}
  set mterm [$master findMTerm $pin]
  if {$mterm eq "NULL"} { return {} }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}
# every signal pin shape of master a lies within a shape of the same pin
# of master b, on the same layer
proc pins_hold {a b} {
  foreach mterm [$a getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set theirs [pin_boxes $b [$mterm getName]]
    if {![llength $theirs]} { return 0 }
    foreach box [pin_boxes $a [$mterm getName]] {
      lassign $box layer x0 y0 x1 y1
      set held 0
      foreach other $theirs {
        lassign $other l2 u0 v0 u1 v1
        if {$l2 eq $layer && $u0 <= $x0 && $v0 <= $y0 && $u1 >= $x1 && $v1 >= $y1} { set held 1; break }
      }
      if {!$held} { return 0 }
    }
  }
  return 1
}
# the slower variants of a cell in its own outline that leave every wire
# on its pin: its LVT twin if it is SLVT, and the weaker drives of its
# family (LVT and SLVT as the cell is) whose outline is the same and whose
# pins hold the cell's own
proc variants {inst} {
  global db
  set master [$inst getMaster]
  if {![regexp {^(.*?)(x[0-9p]+f?)_ASAP7_75t_(L|SL)$} [$master getName] - family drive vt]} { return {} }
  set found {}
  if {$vt eq "SL"} {
    set twin [$db findMaster ${family}${drive}_ASAP7_75t_L]
    if {$twin ne "NULL"} { lappend found $twin }
  }
  set weaker_drives {x1 {xp67 xp33} xp67 {xp33} xp5 {xp33}}
  if {![dict exists $weaker_drives $drive]} { return $found }
  foreach weaker [dict get $weaker_drives $drive] {
    foreach v [lsort -unique [list $vt L]] {
      set other [$db findMaster ${family}${weaker}_ASAP7_75t_$v]
      if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} continue
      if {[pins_hold $master $other]} { lappend found $other }
    }
  }
  return $found
}
# the worst setup (SS) or hold (FF) slack of every path through the cell
proc cell_slack {inst kind} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} continue
    set slack [get_property [pin_of [$inst getName]/[[$iterm getMTerm] getName]] $kind]
    if {$slack ne "" && $slack ne "INF"} { set worst [expr {min($worst, $slack)}] }
  }
  return $worst
}

# variants refused in an earlier round are not tried again
set kept {}
if {[file exists $kept_file]} {
  set in [open $kept_file]
  while {[gets $in line] >= 0} { if {$line ne ""} { lappend kept $line } }
  close $in
}

if {$corner eq "fast"} {
  set out [open $list_file w]
  set count 0
  set ends 0
  foreach path [find_timing_paths -path_delay min -slack_max $top_hold_floor -group_path_count 300 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    incr ends
    set insts {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [$block findInst [file dirname [get_full_name $pin]]]
      if {$inst ne "NULL"} { lappend insts $inst }
    }
    # the register at the path's end, whose hold time is the variant's too
    set last [$block findInst [file dirname $end]]
    if {$last ne "NULL"} { lappend insts $last }
    foreach inst $insts {
      if {[$inst isDoNotTouch] || [string match spare* [$inst getName]]} continue
      set clock 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
      }
      if {$clock} continue
      set master [$inst getMaster]
      foreach other [variants $inst] {
        if {[lsearch -exact $kept [list [$inst getName] [$other getName]]] >= 0} continue
        $inst swapMaster $other
        set gain [expr {[get_property [pin_of $end] slack_min] - $slack}]
        $inst swapMaster $master
        if {$gain < 0.1} continue
        puts $out [list $end $slack [$inst getName] [$other getName] $gain]
        incr count
      }
    }
  }
  close $out
  puts "hold trim: $count variants on $ends paths under $top_hold_floor ps at FF"
  exit
}

# SS: by endpoint, worst first
set candidates {}
set slacks {}
set in [open $list_file]
while {[gets $in line] >= 0} {
  lassign $line end slack inst master gain
  dict lappend candidates $end [list $inst $master $gain]
  dict set slacks $end $slack
}
close $in
set changed {}
set refused {}
foreach end [lsort -command {apply {{a b} { upvar slacks s; expr {[dict get $s $a] < [dict get $s $b] ? -1 : 1} }}} [dict keys $candidates]] {
  set deficit [expr {$top_hold_floor - [dict get $slacks $end]}]
  foreach item [lsort -real -decreasing -index 2 [dict get $candidates $end]] {
    if {$deficit <= 0} break
    lassign $item name variant gain
    if {[dict exists $changed $name]} {
      if {[dict get $changed $name] eq $variant} { set deficit [expr {$deficit - $gain}] }
      continue
    }
    set inst [$block findInst $name]
    set master [$inst getMaster]
    $inst swapMaster [$db findMaster $variant]
    set setup [cell_slack $inst slack_max]
    if {$setup < $top_setup_lift} {
      $inst swapMaster $master
      lappend refused [list $name $variant]
      puts [format "hold trim: %s %s stays %s (%s: setup %.1f ps at SS)" $end $name [$master getName] $variant $setup]
      continue
    }
    dict set changed $name $variant
    set deficit [expr {$deficit - $gain}]
    puts [format "hold trim: %s %s from %s to %s (%.2f ps at FF, setup %.1f ps at SS)" $end $name [$master getName] $variant $gain $setup]
  }
}
set out [open $kept_file a]
foreach item $refused { puts $out $item }
close $out
puts "hold trim: [dict size $changed] cells changed, [llength $refused] variants refused"
if {[dict size $changed] == 0} { exit }

# the wires are as they were; the parasitics are extracted again from them
set_wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
save_stage 5_eco
write_verilog $build/padauk_rel/5_eco.v
write_spef $build/padauk_rel/5_eco.spef
read_spef $build/padauk_rel/5_eco.spef
report_stage 5_eco_hold_trim
