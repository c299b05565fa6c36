# Kit views and wire models, read by every stage

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)
source flow/settings.tcl

# The router's own options and steps stand in the hook file that PNR_HOOKS
# names (tools/). Without it the stages use OpenROAD's commands alone, and
# the block's ECO stage stops.
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
proc router_options {purpose args} {
  if {[llength [info procs ::options_$purpose]] == 0} { return {} }
  return [::options_$purpose {*}$args]
}

# The block's width and the tile's offset in it: the tile plus a stub margin
# on each side, on the 2.16 um grid that rows (0.27 um) and M4 tracks share,
# so that the tiles' pins stay on the block's tracks. The tile's floorplan
# reads the offset too, to keep its band pins clear of the block's straps.
proc block_width {tile_w} {
  global top_stub
  set grid 2.16
  return [expr {$grid * ceil(($tile_w + 2 * $top_stub) / $grid)}]
}
proc tile_offset {tile_w} {
  set grid 2.16
  return [expr {$grid * round(([block_width $tile_w] - $tile_w) / 2.0 / $grid)}]
}

# The layout closes at the grade that make names (LAYOUT_GRADE), the
# 1.6 GHz one; the 1.5 GHz grade signs off on the same layout.
proc layout_sdc {design} {
  set grade [expr {[info exists ::env(LAYOUT_GRADE)] ? $::env(LAYOUT_GRADE) : 1600}]
  if {$grade == 1500} { return constraints/${design}_func.sdc }
  return constraints/${design}_${grade}_func.sdc
}

proc read_kit {{corner SS}} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach vt {LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*] {
        read_liberty $lib
      }
    }
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_2*.lib*]
}

# slow and fast corners in one session, for the tree and its repairs
proc read_kit_corners {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  define_corners slow fast
  foreach {corner kit} {slow SS fast FF} {
    foreach vt {LVT SLVT} {
      foreach group {SEQ INVBUF SIMPLE AO OA} {
        foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit}_nldm_2*.lib*] {
          read_liberty -corner $corner $lib
        }
      }
    }
    read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${kit}_nldm_2*.lib*]
  }
}

proc set_wires {} {
  global platform
  source $platform/setRC.tcl
  # clock wires on M5, whose resistance is far below the platform's estimate
  set_wire_rc -clock -layer M5
  # The extractor reads each cut layer's resistance from the database in
  # ohms, where the platform's values land in kilohms, so its vias came out
  # 1,000 times too light against the sign-off's extraction, which sets the
  # kit's values.
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

# cells that repair may not use: RVT (the limits' port driver only), the
# flop without a scan twin and the cells the platform bars
proc set_repair_cells {} {
  set_dont_use {*_ASAP7_75t_R DFFHQx4* *DFFASRHQN* *x1p5_* *xp33_*}
}

proc save_stage {name} {
  global build design
  # cells that repair resized or added since the last connection (the
  # block's scan output buffers, upsized to BUFx16f, had none)
  global_connect
  write_db $build/$design/$name.odb
  write_def $build/$design/$name.def
}

# netlist and estimated parasitics, for timing across the levels
proc save_netlist {name} {
  global build design
  write_verilog $build/$design/$name.v
  estimate_parasitics -placement -spef_file $build/$design/$name.spef
}

proc report_stage {name} {
  global build design
  set dir $build/$design/reports
  file mkdir $dir
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $dir/$name.setup.rpt
  report_checks -path_delay min -group_path_count 5 > $dir/$name.hold.rpt
  report_wns > $dir/$name.summary.rpt
  report_tns >> $dir/$name.summary.rpt
  report_worst_slack -max >> $dir/$name.summary.rpt
  report_worst_slack -min >> $dir/$name.summary.rpt
  report_design_area >> $dir/$name.summary.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/$name.electrical.rpt
  puts "stage $name: [exec cat $dir/$name.summary.rpt]"
  # the worst slacks as the timer holds them, for the checks that judge them
  puts "stage exact $name: setup [format %.17g [sta::worst_slack_cmd max]] s, hold [format %.17g [sta::worst_slack_cmd min]] s"
}
