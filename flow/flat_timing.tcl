# Timing of the whole block in one netlist: the block's netlist with every
# tile's own netlist and parasitics in place of its timing view, at one
# corner a session (CORNER = slow or fast, STAGE = the stage's files,
# LAYOUT = their folder, padauk_rel unless the metal change's)

source flow/common.tcl
set design padauk_rel
set corner $::env(CORNER)
set stage $::env(STAGE)
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "padauk_rel"}]
set tile_stage [expr {[info exists ::env(TILE_STAGE)] ? $::env(TILE_STAGE) : $stage}]
read_kit [dict get {slow SS fast FF typical TT} $corner]
read_verilog $build/rel_tile/$tile_stage.v
read_verilog $build/$layout/$stage.v
link_design -hier padauk_rel
read_spef $build/$layout/$stage.spef
for {set k 0} {$k < 8} {incr k} {
  read_spef -path u_tile_$k $build/rel_tile/$tile_stage.spef
}
# behind the trees the budgets count from the propagated clocks
if {$stage ne "2_place"} { set ::clock_tree_built 1 }

set dir $build/$layout/flat
file mkdir $dir
# The block's own register nearest the mean arrival of the block's own
# registers, as the sign-off counts it with the tiles as macros
proc own_reference {} {
  set sum 0.0
  set arrivals {}
  foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_tile_* $name]} continue
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {[regexp {\(clk_core \^\) r ([0-9.]+):([0-9.]+)} $text - early late]} {
      set arrival [expr {($early + $late) / 2.0}]
      lappend arrivals [list $name $arrival]
      set sum [expr {$sum + $arrival}]
    }
  }
  set mean [expr {$sum / [llength $arrivals]}]
  set best [lindex [lsort -real -index 1 [lmap item $arrivals { list [lindex $item 0] [expr {abs([lindex $item 1] - $mean)}] }]] 0]
  puts "flat reference: [lindex $best 0], [llength $arrivals] own registers, mean [format %.1f $mean] ps"
  return [get_pins [lindex $best 0]]
}

# both modes of both grades (the 1.6 GHz grade's files carry its prefix)
set label [expr {$layout eq "padauk_rel" ? $stage : "$layout $stage"}]
foreach mode {func shift 1600_func 1600_shift} {
  unset -nocomplain ::flat_core_reference
  read_sdc constraints/padauk_rel_$mode.sdc
  if {$stage ne "2_place"} {
    set ::flat_core_reference [own_reference]
    read_sdc constraints/padauk_rel_$mode.sdc
  }
  set out $dir/${stage}_${mode}_$corner
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $out.setup.rpt
  report_checks -path_delay min -group_path_count 20 > $out.hold.rpt
  # paths between the tiles and the band: tile pins to and from the top's registers
  report_checks -path_delay max -through [get_pins -hierarchical u_tile_*/tok_*] -group_path_count 5 > $out.band_setup.rpt
  report_checks -path_delay max -through [get_pins -hierarchical u_tile_*/stat_*] -group_path_count 5 >> $out.band_setup.rpt
  report_checks -path_delay max -through [get_pins -hierarchical u_tile_*/rel_hold] -group_path_count 5 >> $out.band_setup.rpt
  set wns [sta::worst_slack_cmd max]
  set whs [sta::worst_slack_cmd min]
  puts "flat $label $mode $corner: worst setup slack [format %.1f [expr {$wns * 1e12}]] ps, worst hold slack [format %.1f [expr {$whs * 1e12}]] ps"
  # the figures as the timer holds them, which make flat judges
  puts "flat exact $label $mode $corner: setup [format %.17g $wns] s, hold [format %.17g $whs] s"
}
