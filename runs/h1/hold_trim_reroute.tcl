# Trial h1 of the ECO stage's hold trim, not in the build: in place of
# flow/top/hold_trim.tcl at commit 40ba6ab (the same two rounds, fast then
# slow), with every weaker drive of a gate's own outline, whose pins may
# differ (INVx1 to INVxp67 or INVxp33, the xp5 gates to xp33, x1 to xp67),
# and the changed cells' signal nets routed again. Run record "Release
# 1.4: hold at FF by the flow's timer" gives its figures.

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
# the slower variants of a cell in its own outline: its LVT twin if it is
# SLVT, and the weaker drives of its family (LVT and SLVT as the cell is)
# whose outline is the same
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
      if {$other ne "NULL" && [$other getWidth] == [$master getWidth] && [$other getHeight] == [$master getHeight]} {
        lappend found $other
      }
    }
  }
  return $found
}
proc drive_of {name} {
  regexp {x[0-9p]+f?(?=_ASAP7)} $name drive
  return $drive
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
set rerouted {}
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
    if {[drive_of $variant] ne [drive_of [$master getName]]} { lappend rerouted $name }
    set deficit [expr {$deficit - $gain}]
    puts [format "hold trim: %s %s from %s to %s (%.2f ps at FF, setup %.1f ps at SS)" $end $name [$master getName] $variant $gain $setup]
  }
}
set out [open $kept_file a]
foreach item $refused { puts $out $item }
close $out
puts "hold trim: [dict size $changed] cells changed, [llength $refused] variants refused"
if {[dict size $changed] == 0} { exit }

set_wires
if {[llength $rerouted]} {
  # a weaker drive's pins differ: the cell's signal nets are routed again
  set_routing_layers -signal M2-$top_max_layer -clock M2-$top_max_layer
  remove_fillers
  global_route -start_incremental
  set nets {}
  foreach name $rerouted {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend nets [$net getName] }
    }
  }
  foreach name [lsort -unique $nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build/padauk_rel/reports/5_eco_hold_trim_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_max_layer
  filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
  check_placement
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
save_stage 5_eco
write_verilog $build/padauk_rel/5_eco.v
write_spef $build/padauk_rel/5_eco.spef
read_spef $build/padauk_rel/5_eco.spef
report_stage 5_eco_hold_trim
