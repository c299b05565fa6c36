# ECO stage, after setup recovery: the last slews. The sign-off reads slews
# on long wires up to a third over the flow's extraction (0.322 ns at the
# input of a slew buffer whose net the flow read well under 0.30 ns), so a
# pin over 240 ps here is mended on the routed block, at SS in a session
# of its own: a net routed more than half again as long as its pins' box
# (that net ran 279 um round the channel between tiles 5 and 6 for 60 um)
# is routed anew, its driver taken off and put back so that its global
# route is made again too; a buffer that drives a net over the limit and
# is not of the strongest kind becomes a BUFx12f. Nothing else moves but
# the cells that the placer makes room for.

source flow/common.tcl
set design padauk_rel
read_kit SS
read_lef $build/rel_tile/views/rel_tile.lef
read_liberty $build/rel_tile/views/rel_tile_slow.lib
read_db $build/padauk_rel/5_eco.odb
read_spef $build/padauk_rel/5_eco.spef
set ::clock_tree_built 1
read_sdc [layout_sdc padauk_rel]
set block [ord::get_db_block]

set_max_transition 240 [current_design]
with_output_to_variable slews { report_check_types -max_slew -violators }
set nets {}
foreach line [split $slews "\n"] {
  if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+} $line - inst_name pin_name slew]} continue
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} continue
  set net [[$inst findITerm $pin_name] getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [dict exists $nets [$net getName]]} continue
  dict set nets [$net getName] $slew
}

proc net_box {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

set reroute {}
set upsize {}
dict for {name slew} $nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  set box [net_box $net]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
  }
  puts [format "slew fix: %s %.0f ps, routed %.1f um, pins' box %.1f um" $name $slew [expr {$length / 1000.0}] [expr {$box / 1000.0}]]
  if {$driver eq ""} continue
  if {$length > 1.5 * $box + 10000} { lappend reroute [list $net $driver] }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![$inst isDoNotTouch] && [regexp {^BUFx(2|3|4|4f|5|6f|8|10)_ASAP7_75t_(L|SL)$} $master - - vt]} {
    lappend upsize [list $inst BUFx12f_ASAP7_75t_$vt]
  }
}
puts "slew fix: [dict size $nets] nets over 240 ps, [llength $reroute] routed anew, [llength $upsize] drivers made BUFx12f"
if {[llength $reroute] + [llength $upsize] == 0} { exit }

set_wires
set_routing_layers -signal M2-$top_max_layer -clock M2-$top_max_layer
remove_fillers
global_route -start_incremental
foreach item $upsize {
  lassign $item inst master
  $inst swapMaster [[ord::get_db] findMaster $master]
}
foreach item $reroute {
  lassign $item net driver
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  $driver disconnect
  $driver connect $net
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/padauk_rel/reports/5_eco_slew_fix_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_max_layer
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
check_placement
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

save_stage 5_eco
write_verilog $build/padauk_rel/5_eco.v
write_spef $build/padauk_rel/5_eco.spef
read_spef $build/padauk_rel/5_eco.spef
foreach item $reroute {
  set net [lindex $item 0]
  set wire [$net getWire]
  puts [format "slew fix: %s routed %.1f um" [$net getName] [expr {$wire eq "NULL" ? 0 : [$wire getLength] / 1000.0}]]
}
report_stage 5_eco_slew_fix
