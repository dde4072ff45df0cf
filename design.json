{
  "top": "palila_nmpc",
  "files": [
    "rtl/nmpc_pkg.sv",
    "rtl/condense_pkg.sv",
    "rtl/model_pkg.sv",
    "rtl/port_pkg.sv",
    "rtl/bcast_hub.sv",
    "rtl/bist_port.sv",
    "rtl/cdc_fifo_store.sv",
    "rtl/cdc_path_reset.sv",
    "rtl/clock_gate.sv",
    "rtl/condense_program.sv",
    "rtl/condense_seq.sv",
    "rtl/condense_term.sv",
    "rtl/fp_add.sv",
    "rtl/fp_mul.sv",
    "rtl/lane_regfile.sv",
    "rtl/main_seq.sv",
    "rtl/model_eval.sv",
    "rtl/model_lane_program.sv",
    "rtl/model_lane_seq.sv",
    "rtl/model_memory.sv",
    "rtl/model_program.sv",
    "rtl/model_sequencer.sv",
    "rtl/nmpc_lane.sv",
    "rtl/palila_nmpc.sv",
    "rtl/pkt_core_link.sv",
    "rtl/pkt_decoder.sv",
    "rtl/pkt_writer.sv",
    "rtl/port_link.sv",
    "rtl/port_regs.sv",
    "rtl/port_state.sv",
    "rtl/port_unit.sv",
    "rtl/qp_clamp.sv",
    "rtl/qp_issue.sv",
    "rtl/qp_stage.sv",
    "rtl/qp_unit.sv",
    "rtl/reset_sync.sv",
    "rtl/result_queue.sv",
    "rtl/scalar_bitfield.sv",
    "rtl/scalar_datapath.sv",
    "rtl/scalar_scratch.sv",
    "rtl/sram_256x32.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.45,
      "target_ns": 6.45
    },
    {
      "port": "clk_fabric",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "palila_tb",
    "files": [
      "tb/palila_tb_pkg.sv",
      "tb/palila_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=packets",
      "+test=reset_fabric",
      "+test=reset_core",
      "+test=reset_both +seed=3",
      "+test=overrun",
      "+test=port_repairs",
      "+test=bist",
      "+test=fp_edges",
      "+test=packets_during_step",
      "+test=workload_flagged"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/nmpc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/implement.sdc"
    ]
  },
  "goal": {
    "figure": "bench_step_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}