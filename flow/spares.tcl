# Spare cells for later metal-only fixes: clusters of tied gates and scan
# flops put into free sites after the last detailed placement. A spare is
# named spare_REGION_PLACE_TYPE_N; the floorplan check reads region and type
# from the name.

# cluster mixes: type, cell and count
# The block's NAND2 and NOR2 spares are x1: a change's decode or counter
# on NAND2xp5 and NOR2xp33 spares drove its nets at 150 to 470 ps a stage.
# Channels and end bands carry BUFx4f for the change's long nets.
set spare_mix_small {
  INV INVx2 2 BUF BUFx2 2 BUF BUFx4f 3 NAND2 NAND2x1 3 NOR2 NOR2x1 3 AO21 AO21x1 1
  AO22 AO22x1 2 OAI21 OAI21xp5 1 OAI22 OAI22xp5 1 TIEHI TIEHIx1 1 TIELO TIELOx1 1
}
set spare_mix_tile {
  INV INVx2 3 BUF BUFx2 2 NAND2 NAND2xp5 4 NOR2 NOR2xp33 3 AO21 AO21x1 2
  AO22 AO22x1 4 OAI21 OAI21xp5 2 OAI22 OAI22xp5 2 TIEHI TIEHIx1 1 TIELO TIELOx1 1
}
# The kit has no 2-input multiplexer: an AO22 with an inverter on the
# select makes one, so the control units' clusters carry AO22s and
# inverters for it.
set spare_mix_unit {
  INV INVx2 6 BUF BUFx2 2 BUF BUFx4f 2 NAND2 NAND2x1 8 NOR2 NOR2x1 8
  AO21 AO21x1 4 AO22 AO22x1 14 OAI21 OAI21xp5 3 OAI22 OAI22xp5 2
  TIEHI TIEHIx1 2 TIELO TIELOx1 3
}
# The edge columns are 4 um wide and hold the register block's port
# registers; their clusters are smaller, to leave room beside those
# registers for the repair of the port's paths.
set spare_mix_column {
  INV INVx2 4 BUF BUFx2 1 BUF BUFx4f 1 NAND2 NAND2x1 5 NOR2 NOR2x1 7
  AO21 AO21x1 3 AO22 AO22x1 4 OAI21 OAI21xp5 2 OAI22 OAI22xp5 1
  TIEHI TIEHIx1 1 TIELO TIELOx1 2
}

proc is_spare {inst} {
  string match spare_* [$inst getName]
}

# Cluster at x y (um): the mix's cells and FLOPS scan flops of CLOCK ("core"
# or "cfg"), stacked around the point for the legalizer. Returns the new
# instances.
proc add_spare_cluster {region place x y mix flops clock} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set cells {}
  foreach {type cell count} $mix {
    for {set k 0} {$k < $count} {incr k} { lappend cells $type ${cell}_ASAP7_75t_L }
  }
  for {set k 0} {$k < $flops} {incr k} { lappend cells SDFH_$clock SDFHx1_ASAP7_75t_L }
  set row [ord::microns_to_dbu 0.27]
  set per_row [expr {max(4, int(sqrt([llength $cells] / 2)))}]
  set x0 [ord::microns_to_dbu $x]
  set y0 [ord::microns_to_dbu $y]
  set made {}
  set counts [dict create]
  set i 0
  foreach {type cell} $cells {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} { error "spares: no cell $cell" }
    set n [expr {[dict exists $counts $type] ? [dict get $counts $type] : 0}]
    dict set counts $type [expr {$n + 1}]
    set inst [odb::dbInst_create $block $master "spare_${region}_${place}_${type}_$n"]
    set col [expr {$i % $per_row - $per_row / 2}]
    set line [expr {$i / $per_row - [llength $cells] / 2 / $per_row / 2}]
    $inst setLocation [expr {$x0 + $col * 324}] [expr {$y0 + $line * $row}]
    $inst setPlacementStatus PLACED
    lappend made $inst
    incr i
  }
  return $made
}

# Legalize the spares alone: every other cell is locked for the step, and
# afterwards each must stand where it stood, or the step fails.
proc legalize_spares {} {
  set block [ord::get_db_block]
  set before [dict create]
  set status [dict create]
  foreach inst [$block getInsts] {
    if {[is_spare $inst]} continue
    dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    dict set status [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] ne "UNPLACED"} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  set moved {}
  foreach inst [$block getInsts] {
    if {[is_spare $inst]} {
      $inst setPlacementStatus FIRM
      continue
    }
    $inst setPlacementStatus [dict get $status [$inst getName]]
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $before [$inst getName]]} {
      lappend moved [$inst getName]
    }
  }
  if {[llength $moved]} {
    error "spares: [llength $moved] functional cells moved, such as [lindex $moved 0]"
  }
  puts "spares: legalized, [dict size $before] functional cells in place"
}

# Tie each spare gate's inputs to a tie cell of its cluster (gates take the
# cluster's tie cells in turn) and each spare flop's D to a tie-low cell;
# outputs stay open. Gates and tie cells are held from repair at once.
proc tie_spares {} {
  set block [ord::get_db_block]
  set clusters [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_[^_]+_[^_]+)_(.+)_[0-9]+$} [$inst getName] - cluster type]} continue
    dict lappend clusters $cluster [list $type $inst]
  }
  set tied 0
  dict for {cluster members} $clusters {
    set ties {}
    set lows {}
    foreach member $members {
      lassign $member type inst
      if {$type ni {TIEHI TIELO}} continue
      set net [odb::dbNet_create $block "[$inst getName]_net"]
      [$inst findITerm [expr {$type eq "TIEHI" ? "H" : "L"}]] connect $net
      lappend ties $net
      if {$type eq "TIELO"} { lappend lows $net }
    }
    if {![llength $lows]} { error "spares: cluster $cluster has no tie-low cell" }
    set turn 0
    set low 0
    foreach member $members {
      lassign $member type inst
      if {$type in {TIEHI TIELO}} {
        $inst setDoNotTouch 1
        continue
      }
      if {[string match SDFH* $type]} {
        [$inst findITerm D] connect [lindex $lows [expr {$low % [llength $lows]}]]
        incr low
        continue
      }
      set net [lindex $ties [expr {$turn % [llength $ties]}]]
      incr turn
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
          incr tied
        }
      }
      $inst setDoNotTouch 1
    }
    foreach net $ties { $net setDoNotTouch 1 }
  }
  puts "spares: [dict size $clusters] clusters, $tied gate inputs tied"
}

# Scan chains as stitched, from each scan input to its scan output: the
# chain's length (with TILE_LENGTHS for a block's tile chains), its clock,
# and its flops whose scan output runs straight to the next flop's SI.
proc trace_chains {count {tile_lengths {}}} {
  set block [ord::get_db_block]
  set chains {}
  for {set k 0} {$k < $count} {incr k} {
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set length 0
    set clock ""
    set points {}
    set done 0
    for {set step 0} {$step < 100000 && !$done} {incr step} {
      set next ""
      set todo [list $net]
      set seen {}
      while {[llength $todo] && $next eq ""} {
        set here [lindex $todo 0]
        set todo [lrange $todo 1 end]
        if {$here eq "NULL" || $here in $seen} continue
        lappend seen $here
        foreach bterm [$here getBTerms] {
          if {[$bterm getName] eq "scan_out\[$k\]"} { set done 1 }
        }
        foreach iterm [$here getITerms] {
          set inst [$iterm getInst]
          set pin [[$iterm getMTerm] getName]
          if {$pin eq "SI"} {
            set next [list flop $inst $iterm]
            break
          }
          if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> j]} {
            set next [list tile $inst $j]
            break
          }
          if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
              if {[$out isOutputSignal]} { lappend todo [$out getNet] }
            }
          }
        }
      }
      if {$done} break
      if {$next eq ""} { error "spares: scan chain $k broken after $length flops" }
      lassign $next kind inst extra
      # a flop whose QN net itself reaches the next SI may take a spare after it
      if {[llength $points] && [llength [lindex $points end 1]] && $kind eq "flop" && [$extra getNet] eq $net} {
        lset points end 2 $extra
      }
      if {$kind eq "flop"} {
        incr length
        set clock [expr {[string match *clk_cfg* [[[$inst findITerm CLK] getNet] getName]] ? "cfg" : "core"}]
        lassign [$inst getLocation] x y
        lappend points [list $inst [list $x $y] ""]
        set net [[$inst findITerm QN] getNet]
      } else {
        incr length [lindex $tile_lengths $extra]
        lappend points [list $inst {} ""]
        set net [[$inst findITerm "scan_out\[$extra\]"] getNet]
      }
    }
    set places {}
    foreach point $points {
      lassign $point inst xy successor
      if {$successor ne ""} { lappend places [list $inst {*}$xy $successor] }
    }
    lappend chains [list $length $clock $places]
  }
  return $chains
}

# Each spare flop joins a chain of its clock next to a nearby flop of it.
# The chain is chosen by count: only chains shorter than the clock's
# longest take one (any, once all are equal), so the spread of lengths
# never grows; among those, the pair of spare and chain with the nearest
# flop goes first. Clock on CLOCK_NETS (core, cfg), SE as the neighbour's.
# Returns the chains' lengths.
proc stitch_spare_flops {count clock_nets {tile_lengths {}}} {
  set block [ord::get_db_block]
  set chains [trace_chains $count $tile_lengths]
  set spares {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_.*_SDFH_([a-z]+)_[0-9]+$} [$inst getName] - clock]} continue
    [$inst findITerm CLK] connect [$block findNet [dict get $clock_nets $clock]]
    lappend spares [list $inst $clock]
  }
  set lengths [lmap chain $chains { lindex $chain 0 }]
  while {[llength $spares]} {
    set best ""
    foreach entry $spares {
      lassign $entry inst clock
      lassign [$inst getLocation] sx sy
      set mine {}
      for {set k 0} {$k < $count} {incr k} {
        if {[lindex $chains $k 1] eq $clock} { lappend mine $k }
      }
      if {![llength $mine]} { error "spares: no chain of clock $clock for [$inst getName]" }
      set longest [tcl::mathfunc::max {*}[lmap k $mine { lindex $lengths $k }]]
      set shortest [tcl::mathfunc::min {*}[lmap k $mine { lindex $lengths $k }]]
      foreach k $mine {
        if {$longest != $shortest && [lindex $lengths $k] == $longest} continue
        foreach place [lindex $chains $k 2] {
          lassign $place flop fx fy successor
          set d [expr {abs($fx - $sx) + abs($fy - $sy)}]
          if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $entry $k $place] }
        }
      }
    }
    if {$best eq ""} { error "spares: no place in a chain for the spare flops" }
    lassign $best d entry k place
    lassign $entry inst clock
    lassign $place flop fx fy successor
    set net [[$flop findITerm QN] getNet]
    $successor disconnect
    [$inst findITerm SI] connect $net
    [$inst findITerm SE] connect [[$flop findITerm SE] getNet]
    set out [odb::dbNet_create $block "[$inst getName]_scan"]
    [$inst findITerm QN] connect $out
    $successor connect $out
    # the spare now stands before the successor and may take the next spare
    set places [lindex $chains $k 2]
    set at [lsearch -exact -index 0 $places $flop]
    lassign [$inst getLocation] ix iy
    set places [lreplace $places $at $at [list $flop $fx $fy [$inst findITerm SI]] [list $inst $ix $iy $successor]]
    lset chains $k 2 $places
    lset lengths $k [expr {[lindex $lengths $k] + 1}]
    set spares [lsearch -all -inline -not -exact $spares $entry]
    puts [format "spares: %s on chain %d after %s, %.1f um away" [$inst getName] $k [$flop getName] [expr {$d / 1000.0}]]
  }
  return $lengths
}

# Spare flops are held from repair only once the clock tree stands: the
# tree builder stops on a dont_touch sink.
proc hold_spare_flops {} {
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_spare $inst] && [string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr held
    }
  }
  puts "spares: $held spare flops held from repair"
}

# the block's region at x y (um): the end bands, the band, a channel
# between two tiles, or an edge column beside a tile
proc block_region {x y} {
  global top_end_band top_north_band
  set block [ord::get_db_block]
  set die_h [expr {[[$block getDieArea] yMax] / 1000.0}]
  if {$y < $top_end_band} { return south }
  if {$y >= $die_h - $top_north_band} { return north }
  for {set k 0} {$k < 8} {incr k} {
    set box [[$block findInst u_tile_$k] getBBox]
    if {$y >= [$box yMin] / 1000.0 && $y < [$box yMax] / 1000.0} { return column$k }
    if {$k < 7} {
      set next [[$block findInst u_tile_[expr {$k + 1}]] getBBox]
      if {$y >= [$box yMax] / 1000.0 && $y < [$next yMin] / 1000.0} {
        return [expr {$k == 3 ? "band" : "channel$k"}]
      }
    }
  }
  error "spares: no region at $x $y"
}

# the lower and upper edges (um) of the block's region at height y
proc region_span {y} {
  global top_end_band top_north_band
  set block [ord::get_db_block]
  set die_h [expr {[[$block getDieArea] yMax] / 1000.0}]
  set edges [list 0.0 $top_end_band [expr {$die_h - $top_north_band}] $die_h]
  for {set k 0} {$k < 8} {incr k} {
    set box [[$block findInst u_tile_$k] getBBox]
    lappend edges [expr {[$box yMin] / 1000.0}] [expr {[$box yMax] / 1000.0}]
  }
  set edges [lsort -real -unique $edges]
  for {set k 1} {$k < [llength $edges]} {incr k} {
    if {$y < [lindex $edges $k]} { return [lrange $edges $k-1 $k] }
  }
  error "spares: no region at height $y"
}

# The cell nearest the median point of a group of cells: those matching
# PATTERN (a regular expression on the instance name) between x0 and x1
# (um), or with FROM "inputs", the gates that drive their D pins, found
# back through buffers and inverters. The median keeps a few cells far
# from the rest of their group from pulling the cluster off it.
proc group_anchor {pattern x0 x1 {from cells}} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $pattern [string map {\\ {}} [$inst getName]]]} continue
    lassign [$inst getLocation] x y
    if {$x < $x0 * 1000 || $x >= $x1 * 1000} continue
    if {$from eq "inputs"} {
      set d [$inst findITerm D]
      if {$d eq "NULL" || [$d getNet] eq "NULL"} continue
      set gate [driver_gate [$d getNet]]
      if {$gate eq ""} continue
      lassign [$gate getLocation] x y
    }
    lappend cells [list $x $y]
  }
  if {![llength $cells]} { error "spares: no cells of $pattern" }
  set middle [expr {[llength $cells] / 2}]
  set mx [lindex [lsort -integer [lmap c $cells { lindex $c 0 }]] $middle]
  set my [lindex [lsort -integer [lmap c $cells { lindex $c 1 }]] $middle]
  set best [lindex [lsort -real -index 2 [lmap c $cells {
    list {*}$c [expr {hypot([lindex $c 0] - $mx, [lindex $c 1] - $my)}]
  }]] 0]
  return [list [expr {[lindex $best 0] / 1000.0}] [expr {[lindex $best 1] / 1000.0}]]
}

proc driver_gate {net} {
  for {set hop 0} {$hop < 8 && $net ne "NULL"} {incr hop} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# the middle of the pins whose names match PATTERN, on the south edge
proc pin_middle {pattern} {
  set xs {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp $pattern [$bterm getName]]} continue
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      if {[$box yMin] == 0} { lappend xs [expr {([$box xMin] + [$box xMax]) / 2}] }
    }
  }
  if {![llength $xs]} { error "spares: no south pins of $pattern" }
  return [expr {[lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]] / 1000.0}]
}
