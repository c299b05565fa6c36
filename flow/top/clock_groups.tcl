# Clock feeds of the block's far register groups. The tree builder balances
# by its own estimate of the wires, which over the tiles falls short of the
# routes: with global routes the north end band and the channels of tiles 5
# to 7 came 90 to 145 ps after the band. Each such group gets its own chain
# of buffers from the root, one in each channel on its way, and then delay
# cells at the chain's head until its registers meet the band's mean
# arrival at the slow corner, by global routes. Chains of buffers scale
# between the corners like the rest of the tree.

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

# feed_group NAME PATTERN ROOT_NET POINTS: a chain of buffers from ROOT_NET
# through POINTS ({x y} each, the last by the group) to the inputs of the
# group's leaf buffers. Returns the chain's first instance.
proc feed_group {name pattern root_net points} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set pins [group_clock_pins $pattern]
  # the net that the chain drives: the group's clock pins themselves, which
  # get a tree of their own below it
  set feed [odb::dbNet_create $block "${name}_feed"]
  $feed setSigType CLOCK
  foreach pin $pins {
    $pin disconnect
    $pin connect $feed
  }
  set leaves {}
  # buffers from the group back to the root
  set next $feed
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
  # the chain's head on the root net
  set head_net $next
  foreach term [$head_net getITerms] {
    $term disconnect
    $term connect $root_net
  }
  odb::dbNet_destroy $head_net
  puts "clock group $name: [llength $pins] registers, [llength $points] chain buffers"
  return $first
}

# add a delay buffer before a chain's head
proc delay_head {name head count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set input [$head findITerm A]
  set root [$input getNet]
  lassign [$head getLocation] x y
  set inst [odb::dbInst_create $block $master "${name}_delay_$count"]
  $inst setLocation [expr {$x - 600 * ($count % 6) - 600}] [expr {$y + 270 * ($count / 6)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_delay_${count}_out"]
  $net setSigType CLOCK
  $input disconnect
  $input connect $net
  [$inst findITerm Y] connect $net
  [$inst findITerm A] connect $root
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

# remove the delay buffer at a chain's head; returns the new head
proc undelay_head {head} {
  set input [$head findITerm A]
  set root [$input getNet]
  set out_net [[$head findITerm Y] getNet]
  set next ""
  foreach term [$out_net getITerms] {
    if {[$term getIoType] ne "OUTPUT"} { set next $term }
  }
  odb::dbInst_destroy $head
  $next disconnect
  odb::dbNet_destroy $out_net
  $next connect $root
  return [$next getInst]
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
