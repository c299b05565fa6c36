# Metal change of the routed base block: mapping onto spares

source flow/common.tcl
set design padauk_rel
read_kit
read_lef $build/rel_tile/views/rel_tile.lef
read_db $::env(BASE)/5_eco.odb
set out $::env(OUT)

source scripts/eco_map.tcl
set mapped [eco_map $::env(CHANGE) $out/anchors.tcl]

# spares used
set report [open $out/spares.txt w]
foreach item $mapped {
  lassign $item gate spare distance
  set master [[[[ord::get_db_block] findInst $spare] getMaster] getName]
  puts $report [format "%-14s %-30s %-22s %6.1f um" $gate $spare $master $distance]
}
close $report

# The changed nets lose their wires; the router session lays them again
# with every other wire held.
set nets [open $out/nets.txt w]
dict for {name net} $eco_changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts $nets $name
}
close $nets
puts "metal change: [llength $mapped] spares used, [dict size $eco_changed] nets to route"
write_def $out/patched.def
