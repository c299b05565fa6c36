# N1: move the north chain's tap from the root to a trunk buffer (TAP), in a copy of a routed block (BASE, OUT)
source flow/common.tcl
set design padauk_rel
read_kit
read_lef $build/rel_tile/views/rel_tile.lef
read_db $::env(BASE)/5_eco.odb
set block [ord::get_db_block]
set tap_net [[[$block findInst $::env(TAP)] findITerm Y] getNet]
set root [$block findNet clknet_0_clk_core]
set removed 0
if {$::env(DROP_DELAYS)} {
  foreach inst [$block getInsts] {
    if {[string match north_delay_* [$inst getName]]} { odb::dbInst_destroy $inst; incr removed }
  }
  foreach net [$block getNets] {
    if {[string match north_delay_*_out [$net getName]]} { odb::dbNet_destroy $net }
  }
  set head [[$block findInst north_chain_0] findITerm A]
} else {
  # the chain's first cell on the root
  foreach term [$root getITerms] {
    if {[string match north_* [[$term getInst] getName]]} { set head $term }
  }
}
$head disconnect
$head connect $tap_net
puts "n1: removed $removed delay cells, [[$head getInst] getName] now on [$tap_net getName]"
set nets [open $::env(OUT)/nets.txt w]
foreach net [list $root $tap_net] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts $nets [$net getName]
}
close $nets
write_def $::env(OUT)/patched.def
