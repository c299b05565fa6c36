# Clock feeds of the block's far register groups. The tree builder balances
# by its own estimate of the wires, which over the tiles falls short of the
# routes: with global routes the north end band and the channels of tiles 5
# to 7 came 90 to 145 ps after the band. Each such group gets its own chain
# of buffers from the root, one in each channel on its way, and then delay
# cells at the chain's head until its registers meet the band's mean
# arrival at the slow corner, by global routes. Chains of buffers scale
# between the corners like the rest of the tree.

# the clock pins of a group's registers
proc group_clock_pins {pattern} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
    set master [$inst getMaster]
    if {![regexp {^(SDF|DFF)} [$master getName]]} continue
    lappend pins [$inst findITerm CLK]
  }
  return $pins
}

# the buffers that drive a group's clock pins; where a buffer drives other
# pins as well, the group's pins move to a buffer of their own beside it
proc group_leaves {name pins} {
  set block [ord::get_db_block]
  array set nets {}
  array set members {}
  foreach pin $pins {
    set members([$pin getInst]) 1
    set nets([[$pin getNet] getName]) [$pin getNet]
  }
  set result {}
  set split 0
  foreach key [array names nets] {
    set net $nets($key)
    set leaf ""
    set mixed 0
    foreach term [$net getITerms] {
      if {[$term getIoType] eq "OUTPUT"} {
        set leaf [$term getInst]
      } elseif {![info exists members([$term getInst])]} {
        set mixed 1
      }
    }
    if {$leaf eq ""} { error "clock net [$net getName] has no driver" }
    if {!$mixed} {
      lappend result $leaf
      continue
    }
    set own [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] "${name}_leaf_$split"]
    lassign [$leaf getLocation] x y
    $own setLocation $x $y
    $own setPlacementStatus PLACED
    set own_net [odb::dbNet_create $block "${name}_leaf_$split"]
    $own_net setSigType CLOCK
    [$own findITerm Y] connect $own_net
    foreach term [$net getITerms] {
      if {[$term getIoType] ne "OUTPUT" && [info exists members([$term getInst])]} {
        $term disconnect
        $term connect $own_net
      }
    }
    lappend result $own
    incr split
  }
  return $result
}

# mean clock arrival of a list of clock pins (odb iterms) at the corner timed
proc mean_pin_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$count ? $sum / $count : 0.0}]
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
  set leaves [group_leaves $name $pins]
  # the net that the chain drives
  set feed [odb::dbNet_create $block "${name}_feed"]
  $feed setSigType CLOCK
  foreach leaf $leaves {
    set input [$leaf findITerm A]
    $input disconnect
    $input connect $feed
  }
  # buffers from the group back to the root
  set next $feed
  set first ""
  set index [llength $points]
  foreach point [lreverse $points] {
    incr index -1
    set inst [odb::dbInst_create $block $master "${name}_chain_$index"]
    place_at $inst {*}$point
    [$inst findITerm Y] connect $next
    set net [odb::dbNet_create $block "${name}_chain_$index"]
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
  puts "clock group $name: [llength $pins] registers, [llength $leaves] leaf buffers, [llength $points] chain buffers"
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
  set net [odb::dbNet_create $block "${name}_delay_$count"]
  $net setSigType CLOCK
  $input disconnect
  $input connect $net
  [$inst findITerm Y] connect $net
  [$inst findITerm A] connect $root
  return $inst
}

# mean arrival (slow corner) of each group and of the band, by global routes
proc measure_groups {groups} {
  global top_max_layer
  detailed_placement
  global_connect
  set_routing_layers -signal M2-$top_max_layer -clock M2-$top_max_layer
  global_route -congestion_iterations 30 -allow_congestion
  estimate_parasitics -global_routing
  set result [dict create band [mean_pin_arrival [group_clock_pins "u_groups.*"]]]
  foreach {name pattern} $groups {
    dict set result $name [mean_pin_arrival [group_clock_pins $pattern]]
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
