# Metal change: gates mapped onto spare cells

proc eco_registers {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set dollar [string first {$} $name]
    if {$dollar > 0} { dict set registers [string range $name 0 [expr {$dollar - 1}]] $inst }
  }
  return $registers
}

proc eco_find_inst {name} {
  global eco_register_insts
  if {[dict exists $eco_register_insts $name]} { return [dict get $eco_register_insts $name] }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "metal change: no instance $name" }
  return $inst
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# the gates' kinds, by master name, and their output pins
set eco_kinds {INV {^INVx} BUF {^BUFx} NAND2 {^NAND2x} NOR2 {^NOR2x} AO21 {^AO21x} AO22 {^AO22x}
  OAI21 {^OAI21x} SDFH {^SDFHx} TIEHI {^TIEHI} TIELO {^TIELO}}
set eco_outputs {INV Y BUF Y NAND2 Y NOR2 Y AO21 Y AO22 Y OAI21 Y OAI22 Y SDFH QN TIEHI H TIELO L}

# Spare kinds that can stand in for a gate's kind, with the spare's pins on
# the gate's pins or on a tie: a cluster short of NOR2s still has OAI21s.
# The gate's own kind comes first; another kind is taken only where it
# stands 10 um nearer.
set eco_forms {
  NOR2 {{NOR2 {A A B B}} {OAI21 {A1 A A2 B B tie:1}} {OAI22 {A1 A A2 B B1 tie:1 B2 tie:1}}}
  NAND2 {{NAND2 {A A B B}} {OAI21 {A1 A A2 tie:0 B B}} {OAI22 {A1 A A2 tie:0 B1 B B2 tie:0}}}
  INV {{INV {A A}} {NAND2 {A A B tie:1}} {NOR2 {A A B tie:0}}}
  BUF {{BUF {A A}} {AO21 {A1 A A2 tie:1 B tie:0}}}
  AO21 {{AO21 {A1 A1 A2 A2 B B}} {AO22 {A1 A1 A2 A2 B1 B B2 tie:1}}}
  AO22 {{AO22 {A1 A1 A2 A2 B1 B1 B2 B2}}}
  SDFH {{SDFH {D D}}}
}
set eco_kinds [dict merge $eco_kinds {OAI22 {^OAI22x}}]

proc eco_clock_of {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { return "" }
  regexp {(clk_[a-z]+)$} [[$clock getNet] getName] - name
  return $name
}

proc eco_spares {} {
  global eco_kinds
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    dict for {kind pattern} $eco_kinds {
      if {[regexp $pattern $master]} { dict lappend spares $kind $inst }
    }
  }
  return $spares
}

proc eco_nearest_spare {kind point} {
  global eco_free
  set best ""
  set best_d 0
  foreach inst [expr {[dict exists $eco_free $kind] ? [dict get $eco_free $kind] : {}}] {
    set d [eco_distance [eco_center $inst] $point]
    if {$best eq "" || $d < $best_d} { set best $inst; set best_d $d }
  }
  return $best
}

# the spare that serves a gate of a kind best: its own kind nearest to the
# point, or another kind that can stand in
proc eco_take_form {kind point clock} {
  global eco_forms eco_free
  set best ""
  set best_cost 0
  set penalty 0
  foreach form [dict get $eco_forms $kind] {
    lassign $form spare_kind pins
    if {[dict exists $eco_free $spare_kind]} {
      foreach inst [dict get $eco_free $spare_kind] {
        if {$clock ne "" && [eco_clock_of $inst] ne $clock} continue
        set cost [expr {[eco_distance [eco_center $inst] $point] + $penalty}]
        if {$best eq "" || $cost < $best_cost} { set best [list $inst $spare_kind $pins]; set best_cost $cost }
      }
    }
    set penalty 10000
  }
  if {$best eq ""} { error "metal change: no free spare for a $kind $clock" }
  lassign $best inst spare_kind
  dict set eco_free $spare_kind [lsearch -all -inline -not -exact [dict get $eco_free $spare_kind] $inst]
  return $best
}

# the free spare of a kind nearest to a point (a flop of the given clock)
proc eco_take_spare {kind point clock} {
  global eco_free
  if {![dict exists $eco_free $kind]} { error "metal change: no spare $kind at all" }
  set best ""
  set best_d 0
  foreach inst [dict get $eco_free $kind] {
    if {$clock ne "" && [eco_clock_of $inst] ne $clock} continue
    set d [eco_distance [eco_center $inst] $point]
    if {$best eq "" || $d < $best_d} { set best $inst; set best_d $d }
  }
  if {$best eq ""} { error "metal change: no free spare $kind $clock" }
  dict set eco_free $kind [lsearch -all -inline -not -exact [dict get $eco_free $kind] $best]
  return $best
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return [$iterm getInst] }
  }
  return ""
}

# An anchor's net: the root (driven by a gate, not a buffer) where its loads
# move, else the candidate nearest to the point, a stage of buffering
# counted as 40 um of wire; never a port's own net,
# and a register's own output only where no gate or buffer gives the value
# (a register output loaded further slows the paths that start there).
proc eco_anchor_net {name point {root 0}} {
  global eco_anchors eco_anchor_depth
  if {![dict exists $eco_anchors $name]} { error "metal change: anchor $name has no net" }
  set best ""
  set best_d 0
  foreach net_name [dict get $eco_anchors $name] {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver [eco_driver $net]
    if {$driver eq ""} continue
    set master [[$driver getMaster] getName]
    if {$root && [regexp {^(BUF|HB|INV)} $master]} continue
    set d [eco_distance [eco_center $driver] $point]
    if {[regexp {^(SDF|DFF)} $master]} { set d [expr {$d + 1000000000}] }
    # each cell stage of a buffered copy counts as 40 um of wire
    if {[dict exists $eco_anchor_depth $net_name]} {
      set d [expr {$d + 40000 * [dict get $eco_anchor_depth $net_name]}]
    }
    if {$best eq "" || $d < $best_d} { set best $net; set best_d $d }
  }
  if {$best eq ""} { error "metal change: anchor $name has no usable net" }
  return $best
}

proc eco_read {path} {
  set gates {}
  set in [open $path]
  while {[gets $in line] >= 0} {
    if {[lindex $line 0] ne "gate"} continue
    lassign $line - name kind near output
    lappend gates [list $name $kind $near $output [lrange $line 5 end]]
  }
  close $in
  return $gates
}

proc eco_net {name} {
  global eco_nets
  if {![dict exists $eco_nets $name]} {
    dict set eco_nets $name [odb::dbNet_create [ord::get_db_block] eco_$name]
  }
  return [dict get $eco_nets $name]
}

# Spare tie nets are kept from repair; the change lifts that on every net
# it touches while it joins them, and eco_map puts it back.
proc eco_changed {net} {
  global eco_changed eco_kept_nets
  if {$net eq "NULL" || $net eq ""} return
  if {[$net isDoNotTouch]} {
    dict set eco_kept_nets [$net getName] $net
    $net setDoNotTouch 0
  }
  dict set eco_changed [$net getName] $net
}

proc eco_tie {value point} {
  set kind [expr {$value ? "TIEHI" : "TIELO"}]
  set pin [expr {$value ? "H" : "L"}]
  set best ""
  set best_d 0
  foreach inst [dict get [eco_spares] $kind] {
    set d [eco_distance [eco_center $inst] $point]
    if {$best eq "" || $d < $best_d} { set best $inst; set best_d $d }
  }
  set iterm [$best findITerm $pin]
  if {[$iterm getNet] eq "NULL"} { $iterm connect [odb::dbNet_create [ord::get_db_block] [$best getName]_net] }
  return [$iterm getNet]
}

# map the change; returns the list of {gate spare distance_um} and fills
# eco_changed with every net whose pins changed
proc eco_map {change anchors_file} {
  global eco_register_insts eco_free eco_nets eco_changed eco_anchors eco_anchor_depth eco_outputs eco_used eco_kept_nets
  set eco_anchors {}
  set eco_anchor_depth {}
  source $anchors_file
  set eco_register_insts [eco_registers]
  set eco_free [eco_spares]
  # spares that an earlier route could not reach
  if {[info exists ::env(SPARE_EXCLUDE)] && [file exists $::env(SPARE_EXCLUDE)]} {
    set in [open $::env(SPARE_EXCLUDE)]
    set excluded [split [string trim [read $in]]]
    close $in
    dict for {kind insts} $eco_free {
      dict set eco_free $kind [lmap inst $insts {expr {[$inst getName] in $excluded ? [continue] : $inst}}]
    }
  }
  set eco_nets {}
  set eco_changed {}
  set eco_kept_nets {}
  set eco_used {}
  set gates [eco_read $change]
  set old {}

  # spares and outputs
  foreach gate $gates {
    lassign $gate name kind near output
    if {[string match gate:* $near]} {
      set point [eco_center [lindex [dict get $eco_used [string range $near 5 end]] 0]]
    } elseif {[string match at:* $near]} {
      set point [lmap v [split [string range $near 3 end] ,] {expr {round($v * 1000)}}]
    } elseif {[string match anchor:* $near]} {
      set point [eco_center [eco_driver [eco_anchor_net [string range $near 7 end] {0 0} 1]]]
    } else {
      set point [eco_center [eco_find_inst $near]]
    }
    set clock ""
    if {[regexp {^(\w+)@(\w+)$} $kind - kind clock]} {
      lset gates [lsearch -exact -index 0 $gates $name] 1 $kind
    } elseif {$kind eq "SDFH"} {
      set clock [eco_clock_of [eco_find_inst $near]]
    }
    lassign [eco_take_form $kind $point $clock] spare spare_kind pin_map
    # spare gates are kept from repair; the change lifts that while it joins them
    set keep [$spare isDoNotTouch]
    $spare setDoNotTouch 0
    dict set eco_used $name [list $spare $point $keep $pin_map]
    set out_term [$spare findITerm [dict get $eco_outputs $spare_kind]]
    lassign [split $output :] form what
    switch $form {
      new {
        if {[$out_term getNet] ne "NULL"} {
          dict set eco_nets $what [$out_term getNet]
        } else {
          $out_term connect [eco_net $what]
        }
        eco_changed [eco_net $what]
      }
      d {
        set d_term [[eco_find_inst $what] findITerm D]
        dict set old $what [$d_term getNet]
        eco_changed [$d_term getNet]
        $d_term disconnect
        $out_term connect [eco_net $name]
        $d_term connect [eco_net $name]
        eco_changed [eco_net $name]
      }
      loads {
        set root [eco_anchor_net $what $point 1]
        eco_changed $root
        $out_term connect [eco_net $name]
        foreach iterm [$root getITerms] {
          if {[$iterm getIoType] eq "OUTPUT"} continue
          $iterm disconnect
          $iterm connect [eco_net $name]
        }
        eco_changed $root
        eco_changed [eco_net $name]
      }
      default { error "metal change: output $output of $name" }
    }
  }

  # inputs: the spare's tie connections give way to the change's nets
  set report {}
  foreach gate $gates {
    lassign $gate name kind near output pins
    lassign [dict get $eco_used $name] spare point keep pin_map
    set here [eco_center $spare]
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
      if {[$iterm isSpecial] || [$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
      if {$kind eq "SDFH" && [[$iterm getMTerm] getName] in {CLK SI SE}} continue
      eco_changed [$iterm getNet]
      $iterm disconnect
    }
    set gate_nets {}
    foreach pin $pins {
      lassign [split $pin =] pin_name source
      lassign [split $source :] form what
      switch $form {
        new { set net [eco_net $what] }
        anchor {
          set root [expr {[string match loads:* $output] && "loads:$what" eq $output}]
          set net [eco_anchor_net $what $here $root]
          if {!$root} { set net [eco_anchor_tap $what $net $here] }
        }
        qn { set net [[[eco_find_inst $what] findITerm QN] getNet] }
        old { set net [dict get $old $what] }
        tie { set net [eco_tie $what $here] }
        default { error "metal change: input $pin of $name" }
      }
      dict set gate_nets $pin_name $net
    }
    dict for {spare_pin source} $pin_map {
      if {[string match tie:* $source]} {
        set net [eco_tie [string range $source 4 end] $here]
      } elseif {[dict exists $gate_nets $source]} {
        set net [dict get $gate_nets $source]
      } else {
        error "metal change: $name has no pin $source"
      }
      set iterm [$spare findITerm $spare_pin]
      eco_changed $net
      $iterm connect $net
    }
    lappend report [list $name [$spare getName] [expr {[eco_distance $here $point] / 1000.0}]]
  }
  if {[info exists ::eco_tap_report]} { set report [concat $report $::eco_tap_report] }
  set report [concat $report [eco_repeat_long_nets 80000]]
  dict for {name item} $eco_used {
    lassign $item spare point keep
    $spare setDoNotTouch $keep
  }
  dict for {name net} $eco_kept_nets { $net setDoNotTouch 1 }
  return $report
}

# A gate that stands far from an anchor's driver takes the anchor through
# a spare buffer beside that driver, shared by every far gate of the anchor,
# so that the base's own paths through the anchor carry one pin more and no
# long wire (a spare 75 um from the flush counters slowed their paths into
# the merge tree by 31 ps).
proc eco_anchor_tap {name net here} {
  global eco_taps
  if {![info exists eco_taps]} { set eco_taps {} }
  set driver [eco_driver $net]
  if {$driver eq ""} { return $net }
  set from [eco_center $driver]
  if {[eco_distance $from $here] <= 15000} { return $net }
  if {[dict exists $eco_taps $name] && [dict get $eco_taps $name base] eq $net} {
    return [dict get $eco_taps $name tap]
  }
  set buffer [eco_nearest_spare BUF $from]
  if {$buffer eq "" || [eco_distance [eco_center $buffer] $from] > 10000} { return $net }
  eco_take_spare BUF [eco_center $buffer] ""
  set keep [$buffer isDoNotTouch]
  $buffer setDoNotTouch 0
  foreach iterm [$buffer getITerms] {
    if {[$iterm isSpecial] || [$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
    eco_changed [$iterm getNet]
    $iterm disconnect
  }
  set tap [eco_net ${name}_tap]
  eco_changed $net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $tap
  $buffer setDoNotTouch $keep
  eco_changed $tap
  dict set eco_taps $name [dict create base $net tap $tap]
  lappend ::eco_tap_report [list ${name}_tap [$buffer getName] [expr {[eco_distance [eco_center $buffer] $from] / 1000.0}]]
  return $tap
}

# A new net whose loads stand farther than the limit from its driver gets
# spare buffers on the way, about evenly spaced, one chain for each group
# of loads that lie within the limit of one another. The change's own
# repeaters fit the floorplan it was written for; these cover a spare base
# whose spares stand elsewhere.
proc eco_repeat_long_nets {limit} {
  global eco_nets
  set report {}
  set count 0
  dict for {name net} $eco_nets {
    set driver ""
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} continue
    set from [eco_center $driver]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} continue
      if {[eco_distance $from [eco_center [$iterm getInst]]] > $limit} { lappend far $iterm }
    }
    while {[llength $far]} {
      set first [lindex $far 0]
      set group {}
      set rest {}
      foreach iterm $far {
        if {[eco_distance [eco_center [$first getInst]] [eco_center [$iterm getInst]]] <= $limit} {
          lappend group $iterm
        } else {
          lappend rest $iterm
        }
      }
      set far $rest
      set x 0
      set y 0
      foreach iterm $group {
        lassign [eco_center [$iterm getInst]] ix iy
        incr x $ix
        incr y $iy
      }
      set to [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
      set steps [expr {int(ceil([eco_distance $from $to] / double($limit)))}]
      set source $net
      for {set k 1} {$k < $steps} {incr k} {
        set point [list [expr {round([lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $k / double($steps))}] \
          [expr {round([lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $k / double($steps))}]]
        # a buffer farther than half the limit from its point would lengthen
        # the net, so that point goes without
        set buffer [eco_nearest_spare BUF $point]
        if {$buffer eq "" || [eco_distance [eco_center $buffer] $point] > $limit / 2} continue
        eco_take_spare BUF [eco_center $buffer] ""
        set keep [$buffer isDoNotTouch]
        $buffer setDoNotTouch 0
        foreach iterm [$buffer getITerms] {
          if {[$iterm isSpecial] || [$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
          eco_changed [$iterm getNet]
          $iterm disconnect
        }
        set repeated [eco_net ${name}_repeat_[incr count]]
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $repeated
        $buffer setDoNotTouch $keep
        eco_changed $repeated
        lappend report [list ${name}_repeat_$count [$buffer getName] [expr {[eco_distance [eco_center $buffer] $point] / 1000.0}]]
        set source $repeated
      }
      if {$source ne $net} {
        foreach iterm $group {
          set inst [$iterm getInst]
          set keep [$inst isDoNotTouch]
          $inst setDoNotTouch 0
          $iterm disconnect
          $iterm connect $source
          $inst setDoNotTouch $keep
        }
      }
    }
  }
  return $report
}
