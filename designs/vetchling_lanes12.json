{
  "top": "vetchling_lanes12",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1p_256x48.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/ingress_fifo.sv",
    "rtl/packet_parser.sv",
    "rtl/egress_packer.sv",
    "rtl/code_generator.sv",
    "rtl/correlator_lane.sv",
    "rtl/regenerator_lane.sv",
    "rtl/residual_fanout.sv",
    "rtl/combiner.sv",
    "rtl/regeneration_tree.sv",
    "rtl/residual_update.sv",
    "rtl/stage_scheduler.sv",
    "rtl/vetchling.sv",
    "rtl/vetchling_lanes12.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.548,
      "target_ns": 7.548
    },
    {
      "port": "ing_clk",
      "period_ns": 16.276,
      "target_ns": 16.276
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ing_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vetchling_tb",
    "files": [
      "tb/reference_model.sv",
      "tb/stimulus.sv",
      "tb/scoreboard.sv",
      "tb/vetchling_ports.sv",
      "tb/host.sv",
      "tb/tests.sv",
      "tb/vetchling_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=traffic +seed=1",
      "+test=traffic +seed=2",
      "+test=workload +seed=1",
      "+test=edges +seed=1",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=config+carry_rewrite +seed=1",
      "+test=overflow+buffer_order +seed=1",
      "+test=core_reset+short_core_reset +seed=1",
      "+test=ingress_reset+last_beat_reset +seed=1",
      "+test=saturation +seed=1",
      "+test=lanes +seed=1"
    ],
    "defines": {
      "BENCH_LANES": "12",
      "BENCH_TOP": "vetchling_lanes12"
    }
  },
  "spec": "doc/specification.rst",
  "model": "tb/reference_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/vetchling_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
