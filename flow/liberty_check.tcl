# Port slacks of one level at one corner under a functional mode's hand-off
# constraints (MODE, func by default, or 1600_func): from the routed netlist with its SPEF (VIEW = layout), or from
# the level's Liberty cell alone (VIEW = liberty). DRIVE = bare drops the
# ports' driving cells, as the views were written; DRIVE = driven keeps them.
# COPY = netlist reads the netlist's copy of the constraints, as signed off.
# LAYOUT names the level's hand-off folder where it is not the level's name,
# as for the block's metal change (padauk_rel_eco).

source flow/common.tcl
set design $::env(DESIGN)
set corner $::env(CORNER)
set view $::env(VIEW)
set handoff $::env(HANDOFF)
set folder $handoff/[expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : $design}]
set lib [expr {[info exists ::env(LIB)] ? $::env(LIB) : "$folder/${design}_$corner.lib"}]
read_kit [dict get {slow SS typical TT fast FF} $corner]

# the constraints, less the design's name, which the one-cell netlist does
# not share
set copy [expr {[info exists ::env(COPY)] ? "_$::env(COPY)" : ""}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set in [open $folder/${design}_${mode}_$corner$copy.sdc]
set text [regsub -all -line {^current_design .*$} [read $in] ""]
close $in
if {$::env(DRIVE) eq "bare"} {
  set text [regsub -all -line {^set_driving_cell .*$} $text ""]
  append text "set_input_transition 0 \[all_inputs\]\n"
}
set copy $::env(OUT).sdc
set out [open $copy w]
puts -nonewline $out $text
close $out

if {$view eq "layout"} {
  if {$design eq "padauk_rel"} {
    read_lef $handoff/rel_tile/rel_tile.lef
    read_liberty $handoff/rel_tile/rel_tile_$corner.lib
  }
  read_verilog $folder/$design.v
  link_design $design
  read_spef $folder/${design}_$corner.spef
} else {
  read_lef $folder/$design.lef
  read_liberty $lib
  read_verilog $::env(CONTEXT)
  link_design ${design}_context
}
read_sdc $copy

set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  lappend ports [get_full_name $port]
}
set out [open $::env(OUT) w]
puts $out "port\tdirection\tmax_rise\tmax_fall\tmin_rise\tmin_fall"
foreach name [lsort -dictionary $ports] {
  set port [get_ports $name]
  set row [list $name [get_property $port direction]]
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    lappend row [get_property $port $property]
  }
  puts $out [join $row "\t"]
}
close $out
puts "wrote $::env(OUT): [llength $ports] ports"
