{
  "top": "surcoat_tdi",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_1024x64.sv",
    "rtl/mbist_engine.sv",
    "rtl/adc_framing.sv",
    "rtl/desc_fifo.sv",
    "rtl/slot_table.sv",
    "rtl/bank_queue.sv",
    "rtl/bank_datapath.sv",
    "rtl/slice_scheduler.sv",
    "rtl/line_drain.sv",
    "rtl/tdi_slice.sv",
    "rtl/ring_node.sv",
    "rtl/config_regs.sv",
    "rtl/tap_ctrl.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/row_sequencer.sv",
    "rtl/line_intake.sv",
    "rtl/drain_control.sv",
    "rtl/realign_buffer.sv",
    "rtl/interp_control.sv",
    "rtl/band_interp.sv",
    "rtl/out_packer.sv",
    "rtl/surcoat_tdi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "tap_tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "spec": "doc/plan.rst",
  "model": "model/surcoat_tdi.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "tdi_slice"
  ],
  "platform": "ihp-sg13g2",
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "bench": {
    "top": "surcoat_tdi_tb",
    "files": [
      "tb/surcoat_tdi_tb_pkg.sv",
      "tb/adc_model.sv",
      "tb/surcoat_tdi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=bursty +seed=2",
      "+test=warmup +seed=3",
      "+test=reset_alone +seed=4",
      "+test=reset_min +seed=5",
      "+test=ring +seed=6",
      "+test=mbist_imaging +seed=7",
      "+test=mbist_reset +seed=8",
      "+test=framing +seed=9",
      "+test=tap +seed=10",
      "+test=mbist_fault +seed=11 +sram_fault=u_slice2.u_sram1:517:37:1",
      "+test=mbist_fault +seed=12 +sram_fault=*"
    ]
  },
  "flow": {
    "config": "flow/surcoat_tdi/config.mk",
    "sdc": [
      "sdc/surcoat_tdi/func.sdc"
    ]
  }
}
