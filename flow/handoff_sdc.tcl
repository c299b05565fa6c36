# Stand-alone constraints of one level, mode and corner for the hand-off

source flow/common.tcl
set design $::env(DESIGN)
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
read_kit [dict get {slow SS typical TT fast FF} $corner]
if {$design eq "padauk_rel"} {
  read_lef $build/rel_tile/views/rel_tile.lef
  read_liberty $build/rel_tile/views/rel_tile_$corner.lib
}
# LAYOUT: the layout's folder when it is not named for the design, such as
# the block's metal change (padauk_rel_eco)
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : $design}]
read_db $build/$layout/$::env(STAGE).odb
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc

# the mean arrival of each clock at this corner's registers
set means {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict set means $name [mean_clock_arrival $name]
}

# The port budgets count from a register's clock pin inside the level
# (-reference_pin). The netlist's copy keeps it, which only a timer that
# reads the netlist can resolve. The other copy, for the Liberty view, gives
# each budget from the clock's edge at the pin instead: the clock's mean
# arrival is added to an input delay and taken from an output delay. That
# leaves out the derates and the common path that the reference pin's own
# latency brings into each check.
write_sdc $out.timer
set in [open $out.timer]
set lines [split [read $in] "\n"]
close $in
file delete $out.timer

set head "# written by flow/handoff_sdc.tcl from the constraints as the timer read\n"
append head "# them, with nothing sourced; times in ps, loads in fF\n"
set pinned "# $design, mode $mode, corner $corner, for the routed netlist and SPEF:\n"
append pinned "# budgets from their reference pins\n$head"
set flat "# $design, mode $mode, corner $corner, for the Liberty view:\n"
append flat "# budgets from the clock pins\n$head"
dict for {name mean} $means {
  append flat "# $name: budgets from its mean arrival at the registers, [format %.2f $mean] ps\n"
}
foreach line $lines {
  if {[regexp {^# (generated-by|libraries):} $line]} continue
  if {[regexp {^\s*source } $line]} {
    error "handoff_sdc: a line refers outside the hand-off: $line"
  }
  append pinned "$line\n"
  set pattern {^(set_(input|output)_delay) (-?[0-9.]+) (.*-clock \[get_clocks \{(\S+)\}\].*?) -reference_pin \[get_pins \{[^\}]*\}\](.*)$}
  if {[regexp $pattern $line - command direction value rest clock tail]} {
    set shift [dict get $means $clock]
    set value [expr {$direction eq "input" ? $value + $shift : $value - $shift}]
    set line "$command [format %.4f $value] $rest$tail"
  }
  if {[string match *reference_pin* $line]} {
    error "handoff_sdc: a delay from a reference pin is left: $line"
  }
  append flat "$line\n"
}
foreach {file text} [list $out $flat $::env(OUT_NETLIST) $pinned] {
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
  puts "wrote $file"
}
