# Trial spares in free sites of a copy of the routed base block

source flow/common.tcl
set design padauk_rel
read_kit
read_lef $build/rel_tile/views/rel_tile.lef
read_liberty $build/rel_tile/views/rel_tile_slow.lib
read_db $::env(BASE_ODB)
set block [ord::get_db_block]
set out $::env(OUT)
file mkdir $out
set_routing_layers -signal M2-$top_max_layer -clock M2-$top_max_layer
# The spares' tie and clock nets are routed in the copy as the base flow
# would route them: neighbours may move, so that the spares' pins are
# reached, which a held route around the old wires does not give.
global_route -start_incremental

# clusters: name, clock of the flops, instance beside which they stand, mix
set band_mix {
  INVx2_ASAP7_75t_L 12 BUFx4f_ASAP7_75t_L 4 NAND2x1_ASAP7_75t_L 12 NOR2x1_ASAP7_75t_L 12
  AO21x1_ASAP7_75t_L 8 OAI21xp5_ASAP7_75t_L 8 AO22x1_ASAP7_75t_L 16 SDFHx1_ASAP7_75t_L 4
  TIEHIx1_ASAP7_75t_L 1 TIELOx1_ASAP7_75t_L 1
}
set edge_mix {
  INVx2_ASAP7_75t_L 4 BUFx4f_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 4 NOR2x1_ASAP7_75t_L 4
  AO21x1_ASAP7_75t_L 3 OAI21xp5_ASAP7_75t_L 2 AO22x1_ASAP7_75t_L 2 SDFHx1_ASAP7_75t_L 2
  TIEHIx1_ASAP7_75t_L 1 TIELOx1_ASAP7_75t_L 1
}
set gates_mix {
  INVx2_ASAP7_75t_L 2 BUFx4f_ASAP7_75t_L 3 NAND2x1_ASAP7_75t_L 3 NOR2x1_ASAP7_75t_L 3
  AO21x1_ASAP7_75t_L 2 AO22x1_ASAP7_75t_L 2 TIEHIx1_ASAP7_75t_L 1 TIELOx1_ASAP7_75t_L 1
}
# beside an instance, or at a point (um) in a channel or end band
set clusters [list \
  [list regs_write clk_cfg {u_regs.aw_word\[0\]$_DFFE_PP_} $edge_mix] \
  [list regs_read clk_cfg {u_regs.axi_rdata\[0\]$_DFFE_PP_} $edge_mix] \
  [list regs_resp clk_cfg {u_regs.axi_rresp\[1\]$_DFFE_PP_} $edge_mix] \
  [list flush {clk_core clk_cfg} {u_flush.enq_seq\[3\]$_SDFFE_PP0P_} $band_mix] \
  [list probes {clk_core clk_cfg} {u_flush.busy\[50\]$_SDFFE_PP0P_} $band_mix] \
  [list south "" {at 74 2} $gates_mix] \
  [list channel0 "" {at 121 66.7} $gates_mix] \
  [list channel1 "" {at 121 131} $gates_mix] \
  [list band_east "" {at 118 262} $gates_mix] \
  [list band_middle "" {at 70 266} $gates_mix] \
]

# free runs of sites: neighbouring fillers of one row, merged
proc free_runs {x0 y0 x1 y1} {
  global block
  set rows {}
  foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} continue
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set runs {}
  dict for {y items} $rows {
    set items [lsort -integer -index 0 $items]
    set run {}
    foreach item $items {
      lassign $item a b inst
      if {[llength $run] && [lindex $run 1] == $a} {
        lset run 1 $b
        lset run 3 [concat [lindex $run 3] $inst]
      } else {
        if {[llength $run]} { lappend runs $run }
        set run [list $a $b $y [list $inst] [$inst getOrient]]
      }
    }
    if {[llength $run]} { lappend runs $run }
  }
  return $runs
}

set report [open $out/spares.txt w]
set routed_nets {}
foreach cluster $clusters {
  lassign $cluster name clock near mix
  if {[lindex $near 0] eq "at"} {
    set tx [expr {round([lindex $near 1] * 1000)}]
    set ty [expr {round([lindex $near 2] * 1000)}]
    set where "at [lrange $near 1 2]"
  } else {
    set anchor [$block findInst $near]
    if {$anchor eq "NULL"} { error "trial spares: no instance $near" }
    lassign [$anchor getLocation] tx ty
    set where "beside [$anchor getName]"
  }
  set cells {}
  foreach {master count} $mix {
    for {set k 0} {$k < $count} {incr k} { lappend cells $master }
  }
  set need 0
  foreach master $cells { incr need [[[ord::get_db] findMaster $master] getWidth] }

  # the nearest free sites, widest cells first, in a window grown until
  # the whole mix fits
  set cells [lsort -command {apply {{a b} {
    expr {[[[ord::get_db] findMaster $b] getWidth] - [[[ord::get_db] findMaster $a] getWidth]}
  }}} $cells]
  for {set half 5000} {$half <= 60000} {incr half 5000} {
    set runs [free_runs [expr {$tx - $half}] [expr {$ty - $half}] [expr {$tx + $half}] [expr {$ty + $half}]]
    set spots {}
    foreach master_name $cells {
      set width [[[ord::get_db] findMaster $master_name] getWidth]
      set best -1
      set best_d 0
      for {set r 0} {$r < [llength $runs]} {incr r} {
        lassign [lindex $runs $r] a b y
        if {$b - $a < $width} continue
        set d [expr {abs($a - $tx) + abs($y - $ty)}]
        if {$best < 0 || $d < $best_d} { set best $r; set best_d $d }
      }
      if {$best < 0} break
      lappend spots [list $master_name {*}[lrange [lindex $runs $best] 0 4]]
      lset runs $best 0 [expr {[lindex $runs $best 0] + $width}]
    }
    if {[llength $spots] == [llength $cells]} break
  }
  if {[llength $spots] != [llength $cells]} { error "trial spares: no room for the mix of $name" }
  set placed {}
  set used_fillers {}
  set index 0
  foreach spot $spots {
    lassign $spot master_name a b y fillers orient
    set master [[ord::get_db] findMaster $master_name]
    set width [$master getWidth]
    set kind [lindex [split $master_name _] 0]
    set inst [odb::dbInst_create $block $master spare_${name}_[string tolower $kind]_$index]
    incr index
    $inst setOrient $orient
    $inst setLocation $a $y
    $inst setPlacementStatus PLACED
    lappend placed $inst
    foreach filler $fillers {
      set box [$filler getBBox]
      if {[$box xMax] > $a && [$box xMin] < $a + $width && [lsearch -exact $used_fillers $filler] < 0} {
        lappend used_fillers $filler
      }
    }
  }
  foreach filler $used_fillers { odb::dbInst_destroy $filler }

  # ties and clock
  set low [odb::dbNet_create $block spare_${name}_tielo]
  set high [odb::dbNet_create $block spare_${name}_tiehi]
  # each flop on the nearest leaf of its clock, the clocks taken in turn
  set leaves {}
  foreach clock_name $clock {
    set best ""
    set best_d 0
    foreach net [$block getNets] {
      if {![string match clknet_leaf_*_$clock_name [$net getName]]} continue
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        lassign [[$iterm getInst] getLocation] cx cy
        set d [expr {abs($cx - $tx) + abs($cy - $ty)}]
        if {$best eq "" || $d < $best_d} { set best $net; set best_d $d }
      }
    }
    lappend leaves $best
  }
  set flops 0
  set distances {}
  foreach inst $placed {
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    lappend distances [expr {(abs($x - $tx) + abs($y - $ty)) / 1000.0}]
    if {[string match TIELO* $master]} { [$inst findITerm L] connect $low; continue }
    if {[string match TIEHI* $master]} { [$inst findITerm H] connect $high; continue }
    foreach iterm [$inst getITerms] {
      if {[$iterm isSpecial] || [$iterm getIoType] ne "INPUT"} continue
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect [lindex $leaves [expr {$flops % [llength $leaves]}]]
        incr flops
      } else {
        $iterm connect $low
      }
    }
    if {![string match SDF* $master]} { $inst setDoNotTouch 1 }
  }
  lappend routed_nets [$low getName]
  foreach leaf $leaves { lappend routed_nets [$leaf getName] }
  set distances [lsort -real $distances]
  puts $report [format "%s %d cells %s, %.1f to %.1f um (Manhattan), clock leaves %s" $name [llength $placed] \
    $where [lindex $distances 0] [lindex $distances end] [expr {[llength $leaves] ? [lmap leaf $leaves {$leaf getName}] : "none"}]]
}
close $report

global_connect
global_route -end_incremental
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_max_layer
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
check_placement
write_db $out/5_eco.odb
write_def $out/5_eco.def
write_verilog $out/5_eco.v
set file [open $out/new_nets.txt w]
puts $file [join $routed_nets "\n"]
close $file
puts [exec cat $out/spares.txt]
