{
  "top": "rel_tile",
  "files": [
    "rtl/rel_pkg.sv",
    "rtl/rel_clock_gate.sv",
    "rtl/rel_release_table.sv",
    "rtl/rel_match_array.sv",
    "rtl/rel_oldest_select.sv",
    "rtl/rel_compact.sv",
    "rtl/rel_replay_record.sv",
    "rtl/rel_command_out.sv",
    "rtl/rel_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    }
  ],
  "reset": {
    "port": "rst_sync_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rel_tile_tb",
    "files": [
      "tb/rel_ref_pkg.sv",
      "tb/rel_slice_agent.sv",
      "tb/rel_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=traffic",
      "+test=replay",
      "+test=full_ring",
      "+test=reset",
      "+test=errors",
      "+test=hold",
      "+test=virus"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rel_ref_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/rel_tile_func.sdc"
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
