# Metal change of the routed base block, first session: the change's gates
# on spare cells, joined to the base nets. The nets whose pins change lose
# their wires here; the router step lays them again with every other wire
# held (metal_eco_route.tcl), and metal_eco_final.tcl reads the result.

source flow/common.tcl
set design padauk_rel
read_kit
read_lef $build/rel_tile/views/rel_tile.lef
read_db $::env(BASE)/5_eco.odb
set out $::env(OUT)

source scripts/eco_map.tcl
set mapped [eco_map $::env(CHANGE) $out/anchors.tcl]

# The change may place, add or remove no cell: the spares were placed
# with the base.
set report [open $out/spares.txt w]
foreach item $mapped {
  lassign $item gate spare distance
  set master [[[[ord::get_db_block] findInst $spare] getMaster] getName]
  puts $report [format "%-14s %-30s %-22s %6.1f um" $gate $spare $master $distance]
}
close $report

set nets [open $out/nets.txt w]
dict for {name net} $eco_changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts $nets $name
}
close $nets
puts "metal change: [llength $mapped] spares used, [dict size $eco_changed] nets to route"
write_def $out/patched.def
