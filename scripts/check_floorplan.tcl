# Floorplan and scan targets of a placed level, or of the block after a
# metal change (LAYOUT, its folder, and STAGE, its files)

# FAULT plants a defect first, so that the check is seen to fail: pin,
# orient, chain, balance, supply, float (an unused spare gate's input left
# open), south (a spare flop moved into the south end band) or unlisted (the
# first spare of SPARES_USED left off the list)

source flow/settings.tcl
set build $::env(BUILD)
set design $::env(DESIGN)
set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : $design}]
read_db $build/$layout/$::env(STAGE).odb

# Spares that a metal change has used (SPARES_USED: the change's list, one
# logic name and spare a line) have their inputs and outputs on the change's
# nets, so the tie-off and open-output checks leave them out.
set used {}
if {[info exists ::env(SPARES_USED)]} {
  set list [open $::env(SPARES_USED)]
  foreach line [split [read $list] "\n"] {
    if {[llength $line] >= 2} { lappend used [lindex $line 1] }
  }
  close $list
  if {[llength $used] == 0} {
    puts "MISS spares: no used spare read from $::env(SPARES_USED)"
    exit 1
  }
}
if {$fault eq "unlisted"} {
  set used [lrange $used 1 end]
}

set block [ord::get_db_block]
set misses 0
set checks 0
proc miss {text} {
  global misses
  incr misses
  puts "MISS $text"
}
proc pass {text} {
  global checks
  incr checks
  puts "ok   $text"
}
proc um {dbu} { expr {$dbu / 1000.0} }
set die [$block getDieArea]
set core [$block getCoreArea]

# planted defects
if {$fault eq "pin"} {
  set term [lindex [$block getBTerms] 0]
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set w [expr {[$box xMax] - [$box xMin]}]
      set h [expr {[$box yMax] - [$box yMin]}]
      set x [expr {([$die xMin] + [$die xMax]) / 2}]
      set y [expr {([$die yMin] + [$die yMax]) / 2}]
      odb::dbBox_create $pin [$box getTechLayer] $x $y [expr {$x + $w}] [expr {$y + $h}]
      odb::dbBox_destroy $box
    }
  }
}
if {$fault eq "orient"} {
  set inst [$block findInst u_tile_5]
  $inst setPlacementStatus PLACED
  $inst setOrient R0
}
if {$fault eq "chain"} {
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      [$inst findITerm SI] disconnect
      break
    }
  }
}
# one tile chain leaves the first block chain for the end of the second
if {$fault eq "balance"} {
  set tile [$block findInst u_tile_0]
  set tile_in [$tile findITerm "scan_in\[0\]"]
  set chain_net [$tile_in getNet]
  set tile_net [[$tile findITerm "scan_out\[0\]"] getNet]
  foreach iterm [$tile_net getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $chain_net
  }
  $tile_in disconnect
  foreach iterm [[[$block findBTerm "scan_out\[1\]"] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set last [[$iterm getInst] findITerm A] }
  }
  $tile_in connect [$last getNet]
  $last disconnect
  $last connect $tile_net
}
if {$fault eq "supply"} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      [$inst findITerm VDD] disconnect
      break
    }
  }
}

if {$fault eq "float"} {
  foreach inst [$block getInsts] {
    if {[string match spare_*_NAND2_* [$inst getName]] && [$inst getName] ni $used} {
      $inst setDoNotTouch 0
      [[$inst findITerm A] getNet] setDoNotTouch 0
      [$inst findITerm A] disconnect
      break
    }
  }
}
if {$fault eq "south"} {
  foreach inst [$block getInsts] {
    if {[string match spare_*_SDFH_* [$inst getName]]} {
      $inst setDoNotTouch 0
      $inst setPlacementStatus PLACED
      $inst setLocation [lindex [$inst getLocation] 0] 0
      break
    }
  }
}

# pin edges: each pin's edge of the die, from where its shape touches
proc pin_edge {term} {
  global die
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMin] <= [$die xMin]} { return [list west [[$box getTechLayer] getName]] }
      if {[$box xMax] >= [$die xMax]} { return [list east [[$box getTechLayer] getName]] }
      if {[$box yMax] >= [$die yMax]} { return [list north [[$box getTechLayer] getName]] }
      if {[$box yMin] <= [$die yMin]} { return [list south [[$box getTechLayer] getName]] }
    }
  }
  return [list none none]
}
proc check_pins {rules} {
  global block
  set wrong {}
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    lassign [pin_edge $term] edge layer
    set want ""
    foreach {pattern side layers} $rules {
      if {[regexp $pattern $name]} {
        set want $side
        break
      }
    }
    if {$want eq ""} {
      lappend wrong "$name has no rule"
    } elseif {$edge ne $want || [lsearch $layers $layer] < 0} {
      lappend wrong "$name on $edge $layer, wanted $want [join $layers /]"
    }
  }
  if {[llength $wrong]} {
    miss "pins: [llength $wrong] off their edge, such as [lindex $wrong 0]"
  } else {
    pass "pins: every pin on its edge and layer"
  }
}

# supplies: every cell's VDD and VSS pins on the VDD and VSS nets
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set sig [[$iterm getMTerm] getSigType]
    if {$sig ne "POWER" && $sig ne "GROUND"} continue
    set net [$iterm getNet]
    set want [expr {$sig eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open]} {
  miss "supplies: [llength $open] supply pins unconnected, such as [lindex $open 0]"
} else {
  pass "supplies: every supply pin on VDD or VSS"
}

# scan chains: follow each from its scan input to its scan output, through
# the buffers and inverters that repair put on the way
proc chain_step {net k} {
  set todo [list $net]
  set seen {}
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {$net eq "NULL" || [lsearch -exact $seen $net] >= 0} continue
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$k\]"} { return [list end {} {}] }
    }
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI"} { return [list flop $inst [[$inst findITerm QN] getNet]] }
      if {[regexp {^scan_in\[([0-9]+)\]$} $pin -> j] && [[$inst getMaster] isBlock]} {
        return [list tile [list $inst $j] [[$inst findITerm "scan_out\[$j\]"] getNet]]
      }
      # the block's ECO stage gates each tile's scan input with scan_en (B)
      set gate [expr {$pin eq "A" && [string match u_tile_*_scan_in_gate_* [$inst getName]]}]
      if {[$iterm isInputSignal] && ([regexp {^(BUF|INV|HB)} $master] || $gate)} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} { lappend todo [$out getNet] }
        }
      }
    }
  }
  return [list broken {} {}]
}
proc follow_chain {k} {
  global block
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set flops {}
  set tiles {}
  for {set step 0} {$step < 100000} {incr step} {
    lassign [chain_step $net $k] kind item net
    switch $kind {
      end { return [list ok $flops $tiles] }
      flop { lappend flops $item }
      tile { lappend tiles $item }
      default { return [list broken $flops $tiles] }
    }
  }
  return [list loop $flops $tiles]
}

# The chains of one clock are balanced: the longest is at most one
# indivisible piece longer than the shortest, a tile chain at the block
# (tile_lengths, the tile's own record) and a flop in the tile.
proc check_chains {count tile_lengths} {
  global block
  set seen 0
  set bad {}
  set mixed {}
  set lengths [dict create]
  set unit [expr {[llength $tile_lengths] ? [tcl::mathfunc::max {*}$tile_lengths] : 1}]
  for {set k 0} {$k < $count} {incr k} {
    lassign [follow_chain $k] state flops tiles
    if {$state ne "ok"} { lappend bad "chain $k $state after [llength $flops] flops" }
    incr seen [llength $flops]
    set clocks {}
    foreach inst $flops {
      set clock [[[$inst findITerm CLK] getNet] getName]
      if {[string match *clk_cfg* $clock]} { lappend clocks clk_cfg } else { lappend clocks clk_core }
    }
    set length [llength $flops]
    foreach tile $tiles {
      lappend clocks clk_core
      incr length [lindex $tile_lengths [lindex $tile 1]]
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] > 1} { lappend mixed $k }
    dict lappend lengths [lindex $clocks 0] $length
    puts "chain $k: [llength $flops] flops and [llength $tiles] tile chains, $length in all ([join $clocks])"
  }
  set uneven {}
  dict for {clock list} $lengths {
    set spread [expr {[tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list]}]
    if {$spread > $unit} { lappend uneven "$clock chains of [tcl::mathfunc::min {*}$list] to [tcl::mathfunc::max {*}$list] flops" }
  }
  set total 0
  set plain 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { incr total }
    if {[string match DFF* $master] && ![string match *_sync.* [$inst getName]]} { incr plain }
  }
  if {[llength $bad]} {
    miss "chains: [join $bad {, }]"
  } elseif {$seen != $total} {
    miss "chains: $seen of $total scan flops on a chain"
  } elseif {$plain} {
    miss "chains: $plain flops without scan outside the synchronizers"
  } elseif {[llength $mixed]} {
    miss "chains: chains [join $mixed {, }] mix clk_core and clk_cfg"
  } elseif {[llength $uneven]} {
    miss "chains: [join $uneven {, }], more than $unit apart"
  } else {
    set longest [tcl::mathfunc::max {*}[concat {*}[dict values $lengths]]]
    pass "chains: $count chains through all $total scan flops, one clock each, the longest $longest flops and each clock's within $unit"
  }
  return [dict get $lengths clk_core]
}

# the tile's record of its chains, which the block's stitching read
proc tile_record {} {
  global build
  set file $build/rel_tile/scan_chains.txt
  if {![file exists $file]} {
    miss "chains: no record of the tile's chains ($file)"
    return {}
  }
  set record [open $file]
  set lengths [string trim [read $record]]
  close $record
  return $lengths
}

# utilization of the placed core
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}

if {$design eq "rel_tile"} {
  set core_w [um [expr {[$core xMax] - [$core xMin]}]]
  set core_h [um [expr {[$core yMax] - [$core yMin]}]]
  set util [expr {$area / ($core_w * $core_h * 1.0e6)}]
  set rows [llength [$block getRows]]
  if {abs($core_w / $core_h - 1.0 / $tile_aspect) > 0.05} {
    miss "outline: core aspect [format %.3f [expr {$core_w / $core_h}]], wanted [expr {1.0 / $tile_aspect}]"
  } else {
    pass "outline: core [format %.3f $core_w] x [format %.3f $core_h] um, aspect [format %.3f [expr {$core_w / $core_h}]]"
  }
  if {$rows % 2} { miss "rows: $rows, not even" } else { pass "rows: $rows" }
  if {$tile_utilization != 0.62 || $util < 0.60 || $util > 0.70} {
    miss "utilization: [format %.3f $util] placed, floorplan setting $tile_utilization"
  } else {
    pass "utilization: [format %.3f $util] placed from a floorplan at $tile_utilization"
  }
  check_pins {
    {^(rel_req_|swp_)} west {M4 M6}
    {^(dgc_|wbk_)} east {M4 M6}
    {.} north {M5}
  }
  set recorded [tile_record]
  set traced [check_chains 4 {}]
  if {$traced ne $recorded} {
    miss "chains: the tile's record gives $recorded flops, the chains have $traced"
  } else {
    pass "chains: the tile's record matches its chains"
  }
  if {$tile_max_layer ne "M6"} { miss "layers: the tile routes to $tile_max_layer" } else { pass "layers: the tile routes on M1 to M6" }
} else {
  # tiles in one column, 0 to 3 upright and 4 to 7 mirrored, south to north
  set last -1
  set gaps {}
  set column {}
  for {set k 0} {$k < 8} {incr k} {
    set inst [$block findInst "u_tile_$k"]
    if {$inst eq "NULL"} { miss "tiles: u_tile_$k missing"; continue }
    set box [$inst getBBox]
    set want [expr {$k < 4 ? "R0" : "MX"}]
    if {[$inst getOrient] ne $want} { miss "tiles: u_tile_$k is [$inst getOrient], wanted $want" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { miss "tiles: u_tile_$k is not fixed" }
    lappend column [$box xMin]
    if {$last >= 0} { lappend gaps [um [expr {[$box yMin] - $last}]] }
    set last [$box yMax]
    if {$k == 0} { set south [um [$box yMin]] }
  }
  set north [um [expr {[$die yMax] - $last}]]
  if {[llength [lsort -unique $column]] != 1} { miss "tiles: not in one column" }
  set band [lindex $gaps 3]
  set channels [lreplace $gaps 3 3]
  set wide [lmap g $channels { if {$g > 10.0} { set g } else { continue } }]
  if {[llength $wide] || $south > 10.0 || $north > 10.0} {
    miss "channels: [join $channels {, }] um, end bands $south and $north um; 10 um at most"
  } else {
    pass "channels: [lindex $channels 0] um, end bands $south and $north um, band $band um between u_tile_3 and u_tile_4"
  }
  set free [expr {[um [expr {[$die xMax] - [$die xMin]}]] * [um [expr {[$die yMax] - [$die yMin]}]] - 8 * 0.0}]
  check_pins {
    {^(rel_req_|swp_|clk_|rst_)} west {M4}
    {^(dgc_|wbk_)} east {M4}
    {^(fab_|prb_)} north {M5}
    {^(axi_|scan_)} south {M5}
  }
  set tile_lengths [tile_record]
  if {[llength $tile_lengths]} { check_chains 16 $tile_lengths }

  # bumps: one array for both rails, every site inside the outline used,
  # half of them a rail
  source $build/padauk_rel/bumps.tcl
  set width [um [$die xMax]]
  set height [um [$die yMax]]
  set counts {VDD 0 VSS 0}
  foreach site $bump_sites { dict incr counts [lindex $site 0] }
  set fit [expr {(int(floor(($width - $bump_pad) / $bump_pitch)) + 1) * (int(floor(($height - $bump_pad) / $bump_pitch)) + 1)}]
  if {[llength $bump_sites] != $fit || [dict get $counts VDD] != [dict get $counts VSS]} {
    miss "bumps: [llength $bump_sites] of $fit sites, VDD [dict get $counts VDD], VSS [dict get $counts VSS]"
  } else {
    pass "bumps: all $fit sites of the array inside the outline, [dict get $counts VDD] a rail"
  }
  if {$top_max_layer ne "M7"} { miss "layers: the top routes to $top_max_layer" } else { pass "layers: the top's signals route to M7" }
}

# Spare cells: counts by region and type, ties and open outputs, the spare
# flops' D, clock and scan enable, and where they stand
proc region_at {x y} {
  global block design top_end_band top_north_band
  if {$design eq "rel_tile"} { return tile }
  set die_h [um [[$block getDieArea] yMax]]
  if {$y < $top_end_band} { return south }
  if {$y >= $die_h - $top_north_band} { return north }
  for {set k 0} {$k < 8} {incr k} {
    set box [[$block findInst u_tile_$k] getBBox]
    if {$y >= [um [$box yMin]] && $y < [um [$box yMax]]} { return column$k }
    if {$k < 7 && $y >= [um [$box yMax]] && $y < [um [[[$block findInst u_tile_[expr {$k + 1}]] getBBox] yMin]]} {
      return [expr {$k == 3 ? "band" : "channel$k"}]
    }
  }
  return none
}
proc inst_region {inst} {
  set box [$inst getBBox]
  region_at [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# the port that a net comes from, back through buffers and inverters
proc source_port {net} {
  for {set hop 0} {$hop < 500 && $net ne "NULL"} {incr hop} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB|CLKBUF)} [[$inst getMaster] getName]]} { return "" }
      set next [[$inst findITerm A] getNet]
    }
    set net $next
  }
  return ""
}
proc tie_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set inst [$other getInst]
      if {[string match spare_* [$inst getName]] && [regexp {^TIE(HI|LO)} [[$inst getMaster] getName] - level]} {
        return [list [$inst getName] $level]
      }
      return ""
    }
  }
  return ""
}

# The band holds no clk_cfg register, but its clusters carry clk_cfg spare
# flops for configuration bits of the probe and flush units: such a bit
# from a register column missed its clk_core endpoints across the block.
# They join the clk_cfg chain as one run, entered once from the nearest
# clk_cfg flop.
set spare_flops_placed {band cfg}
set spare_flop_entries {}
set longest_run 0
set gate_types {INV INV BUF BUF NAND2 NAND2 NOR2 NOR2 AO21 AO21 AO22 AO22 OAI21 OAI21 OAI22 OAI22 TIEHI TIEHI TIELO TIELO}
set counts [dict create]
set clusters [dict create]
set functional 0
set flop_clocks [dict create]
set spare_list {}
set bad_name {}
set bad_tie {}
set bad_load {}
set bad_flop {}
set slvt 0
set longest_scan 0
set longest_at ""
set used_seen {}
set bad_used {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  if {![string match spare_* [$inst getName]]} {
    incr functional
    if {[string match SDFH* $master]} {
      set clock [expr {[string match *clk_cfg* [[[$inst findITerm CLK] getNet] getName]] ? "cfg" : "core"}]
      dict set flop_clocks [inst_region $inst] $clock 1
    }
    continue
  }
  lappend spare_list $inst
  if {[string match *_SL $master]} { incr slvt }
  if {![regexp {^spare_([a-z0-9]+)_([a-z0-9]+)_(.+)_[0-9]+$} [$inst getName] - region place type]} {
    lappend bad_name "[$inst getName] (no region, place and type)"
    continue
  }
  set where [inst_region $inst]
  if {$where ne $region} { lappend bad_name "[$inst getName] stands in $where" }
  regexp {^([A-Z]+[0-9]*)} $master - family
  if {[string match SDFH_* $type]} {
    if {$family ne "SDFH"} { lappend bad_name "[$inst getName] is a $master" }
  } elseif {![dict exists $gate_types $type] || $family ne $type} {
    lappend bad_name "[$inst getName] is a $master"
  }
  dict incr counts "$region $type"
  dict lappend clusters "${region}_$place" $type
  if {[string match TIE* $type]} continue
  set in_use [expr {[$inst getName] in $used}]
  if {$in_use} { lappend used_seen [$inst getName] }
  if {[string match SDFH_* $type]} {
    set clock [string range $type 5 end]
    set tie [tie_of [$inst findITerm D]]
    if {!$in_use && ($tie eq "" || [lindex $tie 1] ne "LO")} { lappend bad_flop "[$inst getName] D not on a spare tie-low cell" }
    set port [source_port [[$inst findITerm CLK] getNet]]
    if {$port ne "clk_$clock"} { lappend bad_flop "[$inst getName] clocked from '$port', wanted clk_$clock" }
    if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} { lappend bad_flop "[$inst getName] SE not on scan_en" }
    if {$where in {south north}} { lappend bad_flop "[$inst getName] in the $where end band" }
    dict lappend spare_flops $where [list $inst $clock]
    # the scan wire from the flop before it, back through the buffers that
    # repair may have put on the chain after placement
    set net [[$inst findITerm SI] getNet]
    foreach other [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
      if {![$other isOutputSignal]} continue
      for {set hop 0} {$hop < 20 && [regexp {^(BUF|INV|HB)} [[[$other getInst] getMaster] getName]]} {incr hop} {
        set back [[[$other getInst] findITerm A] getNet]
        if {$back eq "NULL"} break
        set found ""
        foreach candidate [$back getITerms] { if {[$candidate isOutputSignal]} { set found $candidate } }
        if {$found eq ""} break
        set other $found
      }
      lassign [[$other getInst] getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      set scan_wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      # the first of the band's clk_cfg spares comes from the register
      # columns, the others from the band's other clusters
      if {[dict exists $spare_flops_placed $where] && [dict get $spare_flops_placed $where] eq $clock} {
        if {[inst_region [$other getInst]] ne $where} {
          lappend spare_flop_entries "[$inst getName] [format %.1f [um $scan_wire]] um"
        } elseif {$scan_wire > $longest_run} {
          set longest_run $scan_wire
        }
        continue
      }
      if {$scan_wire > $longest_scan} { set longest_scan $scan_wire; set longest_at [$inst getName] }
    }
    continue
  }
  if {$in_use} {
    set drives 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} { set drives 1 }
    }
    if {!$drives} { lappend bad_used "[$inst getName] drives nothing" }
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set tie [tie_of $iterm]
      if {$tie eq "" || ![string match "spare_${region}_${place}_*" [lindex $tie 0]]} {
        lappend bad_tie "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { lappend bad_load "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
}
if {[info exists spare_flops]} {
  dict for {where flops} $spare_flops {
    foreach flop $flops {
      lassign $flop inst clock
      if {[dict exists $flop_clocks $where $clock]} continue
      if {[dict exists $spare_flops_placed $where] && [dict get $spare_flops_placed $where] eq $clock} continue
      lappend bad_flop "[$inst getName] in $where, which holds no clk_$clock flops"
    }
  }
}

# the table: spares by region and type
set types {INV BUF NAND2 NOR2 AO21 AO22 OAI21 OAI22 TIEHI TIELO SDFH_core SDFH_cfg}
set regions [lsort -unique [lmap key [dict keys $counts] { lindex $key 0 }]]
puts [format "spares %-9s%s %6s" region [join [lmap t $types { format %6s [string map {SDFH_ flop_} $t] }] ""] total]
set total 0
foreach region $regions {
  set row 0
  set line [format "spares %-9s" $region]
  foreach type $types {
    set n [expr {[dict exists $counts "$region $type"] ? [dict get $counts "$region $type"] : 0}]
    append line [format %6d $n]
    incr row $n
  }
  puts "$line [format %6d $row]"
  incr total $row
}
puts "spares: $total in [dict size $clusters] clusters beside $functional functional cells ([format %.2f [expr {100.0 * $total / max(1, $functional)}]]%), $slvt SLVT"

if {$total == 0} {
  miss "spares: none"
} elseif {[llength $bad_name]} {
  miss "spares: [llength $bad_name] misnamed or misplaced, such as [lindex $bad_name 0]"
} else {
  pass "spares: $total in [dict size $clusters] clusters, each named for its region and type"
}
set short {}
dict for {cluster kinds} $clusters {
  foreach need {INV BUF NAND2 NOR2 {AO21 AO22} {OAI21 OAI22} TIEHI TIELO} {
    set found 0
    foreach kind $need { if {$kind in $kinds} { set found 1 } }
    if {!$found} { lappend short "$cluster lacks [join $need /]" }
  }
}
if {[llength $short]} { miss "spares: [join [lrange $short 0 2] {, }]" } else { pass "spares: every cluster has inverters, buffers, NAND2, NOR2, AND-OR, OR-AND-invert and both tie cells" }
if {[llength $bad_tie]} {
  miss "spares: [llength $bad_tie] gate inputs not tied to their cluster's tie cells, such as [lindex $bad_tie 0]"
} elseif {[llength $bad_load]} {
  miss "spares: [llength $bad_load] gate outputs loaded, such as [lindex $bad_load 0]"
} elseif {[llength $used]} {
  pass "spares: every unused spare gate input on a tie cell of its cluster, every unused output open"
} else {
  pass "spares: every spare gate input on a tie cell of its cluster, every output open"
}
if {[llength $bad_flop]} {
  miss "spares: [llength $bad_flop] flop faults, such as [lindex $bad_flop 0]"
} elseif {[llength $used]} {
  pass "spares: every unused spare flop with D tied low, every spare flop on its region's clock and scan_en, in a region with flops of that clock"
} else {
  pass "spares: every spare flop with D tied low, its region's clock, scan_en, in a region with flops of that clock"
}
if {[llength $used]} {
  set missing [lmap name $used { if {$name in $used_seen} continue; set name }]
  if {[llength $missing]} {
    miss "spares: [llength $missing] of the change's [llength $used] spares not among the layout's spares, such as [lindex $missing 0]"
  } elseif {[llength $bad_used]} {
    miss "spares: [llength $bad_used] of the change's spares drive nothing, such as [lindex $bad_used 0]"
  } else {
    pass "spares: each of the change's [llength $used] spares drives a net, the other [expr {$total - [llength $used]}] are checked as unused"
  }
}

if {[llength $spare_flop_entries] > 1} {
  miss "spares: the band's clk_cfg spares enter their chain [llength $spare_flop_entries] times: [join $spare_flop_entries {, }]"
} elseif {$longest_run > 60000} {
  miss "spares: the band's clk_cfg spares stand up to [format %.1f [um $longest_run]] um apart in their chain, over 60 um"
} elseif {[llength $spare_flop_entries]} {
  pass "spares: the band's clk_cfg spares enter their chain once, at [lindex $spare_flop_entries 0] from the flop before it, and stand within [format %.1f [um $longest_run]] um of one another"
}
if {$longest_scan > 20000} {
  miss "spares: $longest_at is [format %.1f [um $longest_scan]] um from the flop before it in its chain, over 20 um"
} else {
  pass "spares: each spare flop within [format %.1f [um $longest_scan]] um of the flop before it in its chain"
}

# distance of each functional cell from the nearest cluster, in the tile;
# the control units' share of spares against the band's cells, in the block
set middles {}
dict for {cluster kinds} $clusters {
  set sx 0.0; set sy 0.0; set n 0
  foreach inst $spare_list {
    if {![string match "spare_${cluster}_*" [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]; incr n
  }
  lappend middles [list $cluster [expr {$sx / $n}] [expr {$sy / $n}]]
}
if {$design eq "rel_tile"} {
  set far 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set near 1e9
    foreach middle $middles {
      set near [expr {min($near, hypot($x - [lindex $middle 1], $y - [lindex $middle 2]))}]
    }
    set far [expr {max($far, $near)}]
  }
  if {$far > 25000} {
    miss "spares: a cell stands [format %.1f [um $far]] um from the nearest cluster, over 25 um"
  } else {
    pass "spares: every cell within [format %.1f [um $far]] um of a cluster"
  }
} else {
  set control 0
  foreach inst $spare_list {
    if {[regexp {^spare_[a-z0-9]+_(flush|probes|groups|mask|regs)[a-z0-9]*_} [$inst getName]]} { incr control }
  }
  set band_cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    if {[inst_region $inst] eq "band"} { incr band_cells }
  }
  set share [expr {100.0 * $control / max(1, $band_cells)}]
  if {$::env(STAGE) ne "2_place"} {
    # Past placement the band also holds the cells of the clock tree, repair
    # and hold fixes, which the 2.5% leaves out. A metal change adds and
    # moves no cell, so the placed layout's check holds for it.
    puts "spares: the control units' clusters hold $control beside the band's $band_cells cells after routing ([format %.2f $share]%), the share is checked on the placed layout"
  } elseif {$share < 2.5} {
    miss "spares: the control units' clusters hold $control, [format %.2f $share]% of the band's $band_cells cells"
  } else {
    pass "spares: the control units' clusters hold $control, [format %.2f $share]% of the band's $band_cells cells"
  }
}

puts "$checks passed, $misses failed"
if {$misses} { exit 1 }
