{
  "top": "padauk_rel",
  "files": [
    "rtl/rel_pkg.sv",
    "rtl/rel_clock_gate.sv",
    "rtl/rel_reset_sync.sv",
    "rtl/rel_release_table.sv",
    "rtl/rel_match_array.sv",
    "rtl/rel_oldest_select.sv",
    "rtl/rel_compact.sv",
    "rtl/rel_replay_record.sv",
    "rtl/rel_command_out.sv",
    "rtl/rel_tile.sv",
    "rtl/rel_tile_link.sv",
    "rtl/rel_token_rx.sv",
    "rtl/rel_merge_node.sv",
    "rtl/rel_group_table.sv",
    "rtl/rel_flush_queue.sv",
    "rtl/rel_probe_buffer.sv",
    "rtl/rel_north_link.sv",
    "rtl/rel_north_if.sv",
    "rtl/rel_mask_control.sv",
    "rtl/rel_status.sv",
    "rtl/rel_regs.sv",
    "rtl/padauk_rel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "clk_cfg",
      "period_ns": 1.25,
      "target_ns": 1.25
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
      "tb/sys/rel_sys_pkg.sv",
      "tb/sys/rel_sys_slice.sv",
      "tb/sys/rel_sys_north.sv",
      "tb/sys/rel_sys_axi.sv",
      "tb/sys/padauk_rel_sys_tb.sv"
    ],
    "inc": [
      "tb/sys"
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
      "constraints/padauk_rel_1600_func.sdc"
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
