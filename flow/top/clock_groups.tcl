# Clock feeds of the block's far register groups. The tree builder balances
# by its own estimate of the wires, which over the tiles falls short of the
# routes: with global routes the north end band and the channels of tiles 5
# to 7 came 90 to 145 ps after the band. Each such group gets a branch of
# the main tree instead: the group's own tree below a buffer in its region,
# fed from the trunk buffer nearest to it, and moved up the trunk or given
# another buffer on its way until its registers meet the band's mean
# arrival, by global routes. Release 1.2 fed them from the root through
# chains with delay cells at their head, which scaled between the corners
# unlike the tree: the north end band stood at the mean at FF and 23 ps
# before it at SS, where its inputs' setup is timed.

# the clock pins of a group's registers
proc group_clock_pins {patterns} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set hit 0
    foreach pattern $patterns { if {[string match $pattern $name]} { set hit 1; break } }
    if {!$hit} continue
    set master [$inst getMaster]
    if {![regexp {^(SDF|DFF)} [$master getName]]} continue
    lappend pins [$inst findITerm CLK]
  }
  return $pins
}

# remove clock buffers left without loads, repeatedly up the tree
proc remove_unloaded_buffers {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match clkbuf* [$inst getName]]} continue
      set out [$inst findITerm Y]
      set net [$out getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
      if {$net ne "NULL" && [llength [$net getBTerms]] > 0} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      incr removed
      set again 1
    }
  }
  return $removed
}

# place an instance at x y (microns), unplaced legal position left to the
# legalizer
proc place_at {inst x y} {
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

# a group's registers onto a clock net of their own, NAME_feed
proc feed_group {name pattern} {
  set block [ord::get_db_block]
  set pins [group_clock_pins $pattern]
  set feed [odb::dbNet_create $block "${name}_feed"]
  $feed setSigType CLOCK
  foreach pin $pins {
    $pin disconnect
    $pin connect $feed
  }
  return [llength $pins]
}

# a chain of buffers from TAP_NET through POINTS ({x y} each, the last by
# the group) to a group's feed net; returns the chain's first buffer
proc branch_group {name tap_net points} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set next [$block findNet ${name}_feed]
  set first ""
  set index [llength $points]
  foreach point [lreverse $points] {
    incr index -1
    set inst [odb::dbInst_create $block $master "${name}_chain_$index"]
    place_at $inst {*}$point
    [$inst findITerm Y] connect $next
    set net [odb::dbNet_create $block "${name}_chain_${index}_in"]
    $net setSigType CLOCK
    [$inst findITerm A] connect $net
    set next $net
    set first $inst
  }
  [$first findITerm A] disconnect
  odb::dbNet_destroy $next
  [$first findITerm A] connect $tap_net
  return $first
}

# The main tree's trunk: the clk_core buffers, from the root down, that
# drive another clock buffer or a tile's clock pin (never a tile pin's own
# delay buffers, which stay as released)
proc trunk_buffers {} {
  set block [ord::get_db_block]
  set found {}
  set nets [list [$block findNet clknet_0_clk_core]]
  foreach term [[lindex $nets 0] getITerms] {
    if {[$term getIoType] eq "OUTPUT"} { lappend found [$term getInst] }
  }
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach term [$net getITerms] {
        if {[$term getIoType] ne "INPUT"} continue
        set inst [$term getInst]
        if {![string match clkbuf_* [$inst getName]]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL"} continue
        set trunk 0
        foreach load [$out getITerms] {
          set name [[$load getInst] getName]
          if {[$load getIoType] eq "INPUT" && ([string match clkbuf_* $name] || [string match u_tile_* $name])} { set trunk 1 }
        }
        if {$trunk} {
          lappend found $inst
          lappend next $out
        }
      }
    }
    set nets $next
  }
  return $found
}

# the trunk buffer nearest to x y (microns)
proc nearest_trunk {x y} {
  set best ""
  set best_distance 1e9
  foreach inst [trunk_buffers] {
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix / 1000.0 - $x) + abs($iy / 1000.0 - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# the net that drives a branch's first buffer
proc branch_tap {head} {
  return [[$head findITerm A] getNet]
}

# move a branch one buffer up the trunk; returns 0 at the root
proc tap_up {head} {
  set tap [branch_tap $head]
  set driver ""
  foreach term [$tap getITerms] {
    if {[$term getIoType] eq "OUTPUT"} { set driver [$term getInst] }
  }
  if {$driver eq "" || [[$driver findITerm A] getNet] eq "NULL"} { return 0 }
  set up [[$driver findITerm A] getNet]
  if {[llength [$up getBTerms]]} { return 0 }
  [$head findITerm A] disconnect
  [$head findITerm A] connect $up
  return 1
}

# one more buffer of the tree's kind at the branch's head, halfway along
# its first wire; returns the new head
proc branch_stage {name head count} {
  set block [ord::get_db_block]
  set tap [branch_tap $head]
  set driver ""
  foreach term [$tap getITerms] {
    if {[$term getIoType] eq "OUTPUT"} { set driver [$term getInst] }
  }
  lassign [$head getLocation] hx hy
  lassign [$driver getLocation] dx dy
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] "${name}_branch_$count"]
  $inst setLocation [expr {($hx + $dx) / 2}] [expr {($hy + $dy) / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_branch_${count}_out"]
  $net setSigType CLOCK
  [$head findITerm A] disconnect
  [$head findITerm A] connect $net
  [$inst findITerm Y] connect $net
  [$inst findITerm A] connect $tap
  return $inst
}

# mean arrival of a group's clock pins at one corner, midway between early
# and late as the port budgets count it; every step-th pin
proc mean_corner_arrival {pins corner {step 1}} {
  set sum 0.0
  set count 0
  set index 0
  foreach pin $pins {
    if {[incr index] % $step} continue
    set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $name]]
    if {[regexp {\(clk_core \^\) r ([0-9.]+):([0-9.]+)} $text - early late]} {
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# mean arrival of each group and of the band at both corners, by global
# routes: {name {slow fast} ...}
proc measure_groups {groups} {
  global top_max_layer
  detailed_placement
  global_connect
  set_routing_layers -signal M2-$top_max_layer -clock M2-$top_max_layer
  global_route -congestion_iterations 30 -allow_congestion
  estimate_parasitics -global_routing
  # the band's registers, which hold most of the block's: the port budgets
  # count from the mean arrival of all registers
  set band [group_clock_pins {u_groups.* u_probes.* u_flush.* g_rx* g_level* u_root.* u_status.* u_mask.*}]
  set result [dict create band [list [mean_corner_arrival $band slow 8] [mean_corner_arrival $band fast 8]]]
  foreach {name pattern} $groups {
    set pins [group_clock_pins $pattern]
    dict set result $name [list [mean_corner_arrival $pins slow 2] [mean_corner_arrival $pins fast 2]]
  }
  return $result
}

# Put the buffers of a group's own tree at the middle of their loads and into
# the group's region: built outside it, where the region's rows were
# taken, the north band's tree had 105 ps of skew. Leaves first, then the
# levels above them.
proc settle_group_tree {feed region} {
  set block [ord::get_db_block]
  set group [$block findGroup $region]
  set buffers {}
  foreach inst [$block getInsts] {
    if {[string match "*_$feed" [$inst getName]] || [string match "*_${feed}_*" [$inst getName]]} {
      lappend buffers $inst
    }
  }
  # and the chain's last buffer, which drives the tree's root
  foreach term [[$block findNet $feed] getITerms] {
    if {[$term getIoType] eq "OUTPUT"} { lappend buffers [$term getInst] }
  }
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $buffers {
      set net [[$inst findITerm Y] getNet]
      set sx 0.0
      set sy 0.0
      set n 0
      foreach term [$net getITerms] {
        if {[$term getIoType] eq "OUTPUT"} continue
        lassign [[$term getInst] getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr n
      }
      if {!$n} continue
      $inst setLocation [expr {int($sx / $n)}] [expr {int($sy / $n)}]
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $buffers { $group addInst $inst }
  return [llength $buffers]
}

# The tiles' clock pins. The tiles' port budgets take their registers at the
# block's mean arrival (the tile's constraints allow 20 ps each way), but the
# tree builder, which takes a tile's insertion delay as its sink delay, left
# the tiles' registers 4 to 50 ps before the band's mean at the slow corner,
# unevenly (the last tile earliest): the west inputs of the last tile then
# missed setup by 9 to 13 ps while its outputs had 90 ps to spare. Each
# tile's pin gets delay buffers until its view's insertion delay brings its
# registers to the band's mean.

# the midpoint of the early and late insertion delay of a tile's view at a
# clock slew of 20 ps (the view's tables of min_clock_tree_path and
# max_clock_tree_path, rising edge)
proc tile_view_insertion {lib} {
  set text [read [set file [open $lib]]]
  close $file
  set found {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text]
    if {$at < 0} { error "tile view $lib: no $kind" }
    if {![regexp {cell_rise\(\w+\)\s*\{\s*values\("([^"]+)"\)} [string range $text $at end] - values]} {
      error "tile view $lib: no rising table for $kind"
    }
    set values [split $values ,]
    if {[llength $values] < 4} { error "tile view $lib: $kind has [llength $values] values" }
    # index 0, 5, 10, 20, 40 ps: the fourth entry
    lappend found [lindex $values 3]
  }
  return [expr {([lindex $found 0] + [lindex $found 1]) / 2.0}]
}

# arrival at a pin at one corner, midway between early and late
proc pin_arrival {name corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $name]]
  if {![regexp {\(clk_core \^\) r ([0-9.]+):([0-9.]+)} $text - early late]} {
    error "no clock arrival at $name ($corner)"
  }
  return [expr {($early + $late) / 2.0}]
}

# a delay buffer between a tile's clock pin and the net that fed it,
# beside the pin; returns the buffer
proc delay_tile_clock {tile count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set pin [[$block findInst $tile] findITerm clk_core]
  set net [$pin getNet]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inst [odb::dbInst_create $block $master "${tile}_clock_delay_$count"]
  $inst setLocation [expr {$x + 600 * $count}] $y
  $inst setPlacementStatus PLACED
  set out [odb::dbNet_create $block "${tile}_clock_delay_${count}_out"]
  $out setSigType CLOCK
  $pin disconnect
  $pin connect $out
  [$inst findITerm Y] connect $out
  [$inst findITerm A] connect $net
  return $inst
}
