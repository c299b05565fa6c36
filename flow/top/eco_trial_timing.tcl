# Trial of the metal change on planned spares, on estimated wires

source flow/common.tcl
set design padauk_rel
read_kit SS
read_lef $build/rel_tile/views/rel_tile.lef
read_liberty $build/rel_tile/views/rel_tile_slow.lib
read_db $::env(BASE_ODB)
set out $::env(OUT)
file mkdir $out
set ::clock_tree_built 1
read_sdc constraints/padauk_rel_1600_func.sdc
set_wires

# endpoints that the change joins
set groups {
  rdata {u_regs.axi_rdata*/D}
  rresp {u_regs.axi_rresp*/D}
  bresp {u_regs.axi_bresp*/D}
  seq {u_probes.g_entry*seq_q*/D}
  wait {u_probes.wait_on*/D}
}
proc slacks {label} {
  global groups out
  estimate_parasitics -placement
  set lines {}
  dict for {group pattern} $groups {
    foreach delay {max min} {
      set paths [find_timing_paths -to [get_pins $pattern] -path_delay $delay -group_path_count 1]
      set slack [expr {[get_property [lindex $paths 0] slack] * 1.0}]
      lappend lines [format "%s %s %s %.1f ps at %s" $label $group [expr {$delay eq "max" ? "setup" : "hold"}] \
        $slack [get_full_name [get_property [lindex $paths 0] endpoint]]]
    }
  }
  set from_port [find_timing_paths -from [get_ports axi_araddr*] -path_delay max -group_path_count 1]
  lappend lines [format "%s araddr setup %.1f ps at %s" $label [get_property $from_port slack] \
    [get_full_name [get_property $from_port endpoint]]]
  lappend lines [format "%s worst setup %.1f ps, worst hold %.1f ps" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  foreach line $lines { puts $line }
  return $lines
}

set before [slacks before]
report_checks -path_delay max -from [get_ports axi_araddr*] -to [get_pins {u_regs.axi_rdata\[0\]*/D}] \
  -format full -fields {fanout cap input_pins} -digits 1 > $out/before_rdata0.rpt

source scripts/eco_map.tcl
set mapped [eco_map $::env(CHANGE) $::env(ANCHORS)]

set after [slacks after]
report_checks -path_delay max -from [get_ports axi_araddr*] -to [get_pins {u_regs.axi_rdata\[0\]*/D}] \
  -format full -fields {fanout cap input_pins} -digits 1 > $out/after_rdata0.rpt
report_checks -path_delay max -to [get_pins {u_probes.g_entry*seq_q*/D}] \
  -format full -fields {fanout cap input_pins} -digits 1 > $out/after_seq.rpt
report_checks -path_delay max -through [get_pins -of_objects [get_cells spare*] -filter "direction == output"] \
  -group_path_count 5 -endpoint_path_count 1 -format full -fields {fanout cap input_pins} -digits 1 > $out/after_spares.rpt

set file [open $out/trial.txt w]
set count {}
foreach item $mapped {
  lassign $item gate spare distance
  set master [[[[ord::get_db_block] findInst $spare] getMaster] getName]
  dict incr count $master
  puts $file [format "gate %-12s %-28s %-22s %6.1f um" $gate $spare $master $distance]
}
dict for {master n} $count { puts $file "cells $master $n" }
foreach line [concat $before $after] { puts $file $line }
puts $file "changed nets [dict size $eco_changed]"
close $file
puts [exec cat $out/trial.txt]
write_verilog $out/eco.v
