{
  "top": "surcoat_tdi",
  "files": [
    "build/eco/rtl/sync_2ff.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/clock_mux.sv",
    "build/eco/rtl/sram_1024x64.sv",
    "build/eco/rtl/mbist_engine.sv",
    "build/eco/rtl/adc_framing.sv",
    "build/eco/rtl/desc_fifo.sv",
    "build/eco/rtl/slot_table.sv",
    "build/eco/rtl/bank_queue.sv",
    "build/eco/rtl/bank_datapath.sv",
    "build/eco/rtl/slice_scheduler.sv",
    "build/eco/rtl/line_drain.sv",
    "build/eco/rtl/tdi_slice.sv",
    "build/eco/rtl/ring_node.sv",
    "build/eco/rtl/config_regs.sv",
    "build/eco/rtl/tap_ctrl.sv",
    "build/eco/rtl/mbist_ctrl.sv",
    "build/eco/rtl/row_sequencer.sv",
    "build/eco/rtl/line_intake.sv",
    "build/eco/rtl/drain_control.sv",
    "build/eco/rtl/realign_buffer.sv",
    "build/eco/rtl/interp_control.sv",
    "build/eco/rtl/band_interp.sv",
    "build/eco/rtl/out_packer.sv",
    "build/eco/rtl/surcoat_tdi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.523,
      "target_ns": 9.523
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
      "build/eco/tb/surcoat_tdi_tb_pkg.sv",
      "build/eco/tb/adc_model.sv",
      "build/eco/tb/surcoat_tdi_tb.sv"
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
