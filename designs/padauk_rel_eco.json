{
  "top": "padauk_rel",
  "files": [
    "build/eco/rtl/rel_pkg.sv",
    "build/eco/rtl/rel_clock_gate.sv",
    "build/eco/rtl/rel_reset_sync.sv",
    "build/eco/rtl/rel_release_table.sv",
    "build/eco/rtl/rel_match_array.sv",
    "build/eco/rtl/rel_oldest_select.sv",
    "build/eco/rtl/rel_compact.sv",
    "build/eco/rtl/rel_replay_record.sv",
    "build/eco/rtl/rel_command_out.sv",
    "build/eco/rtl/rel_tile.sv",
    "build/eco/rtl/rel_tile_link.sv",
    "build/eco/rtl/rel_token_rx.sv",
    "build/eco/rtl/rel_merge_node.sv",
    "build/eco/rtl/rel_group_table.sv",
    "build/eco/rtl/rel_flush_queue.sv",
    "build/eco/rtl/rel_probe_buffer.sv",
    "build/eco/rtl/rel_north_link.sv",
    "build/eco/rtl/rel_north_if.sv",
    "build/eco/rtl/rel_mask_control.sv",
    "build/eco/rtl/rel_status.sv",
    "build/eco/rtl/rel_regs.sv",
    "build/eco/rtl/padauk_rel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    },
    {
      "port": "clk_cfg",
      "period_ns": 1.3334,
      "target_ns": 1.3334
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "padauk_rel_sys_tb",
    "files": [
      "build/eco/tb/sys/rel_sys_pkg.sv",
      "build/eco/tb/sys/rel_sys_slice.sv",
      "build/eco/tb/sys/rel_sys_north.sv",
      "build/eco/tb/sys/rel_sys_axi.sv",
      "build/eco/tb/sys/padauk_rel_sys_tb.sv"
    ],
    "inc": [
      "build/eco/tb/sys"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=traffic",
      "+test=replay",
      "+test=full_rings",
      "+test=rotated",
      "+test=probes",
      "+test=registers",
      "+test=mask_change",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=both_resets",
      "+test=reset_sweep",
      "+test=virus"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rel_ref_pkg.sv",
  "macros": [
    "rel_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/padauk_rel_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_virus_commands_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
