# Power of one level at the typical corner from a testbench run's switching
# activity on its routed netlist (VCD = the dump, SCOPE = the netlist's
# instance in it)

source flow/common.tcl
set design $::env(DESIGN)
set handoff $::env(HANDOFF)
read_kit TT
if {$design eq "padauk_rel"} {
  read_lef $handoff/rel_tile/rel_tile.lef
  read_liberty $handoff/rel_tile/rel_tile_typical.lib
}
# LAYOUT: the hand-off folder when it is not named for the design, such as
# the block's metal change (padauk_rel_eco)
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : $design}]
read_verilog $handoff/$layout/$design.v
link_design $design
read_spef $handoff/$layout/${design}_typical.spef
read_sdc $handoff/$layout/${design}_func_typical_netlist.sdc
with_output_to_variable text { read_vcd -scope $::env(SCOPE) $::env(VCD) }
puts $text
if {![regexp {Annotated ([0-9]+) pin} $text - pins] || $pins == 0} {
  error "power: the dump gives no pin of $design an activity"
}
report_power -digits 4
