{
  "top": "snap_cycler",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/book_bank.sv",
    "rtl/queue_ram.sv",
    "rtl/oe_pass.sv",
    "rtl/metal_id.sv",
    "rtl/axi_regs.sv",
    "rtl/walk_mux.sv",
    "rtl/walk_lane.sv",
    "rtl/walk_datapath.sv",
    "rtl/snap_packer.sv",
    "rtl/init_sweep.sv",
    "rtl/event_counters.sv",
    "rtl/upd_port.sv",
    "rtl/steer.sv",
    "rtl/delta_queue.sv",
    "rtl/drain.sv",
    "rtl/bank_engine.sv",
    "rtl/seq_base_mem.sv",
    "rtl/walk_ctrl.sv",
    "rtl/snap_cycler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.851,
      "target_ns": 0.851
    },
    {
      "port": "axi_clk",
      "period_ns": 1.702,
      "target_ns": 1.702
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "snap_cycler_tb",
    "files": [
      "tb/snap_cycler_checker.sv",
      "tb/snap_cycler_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=bank_rate+group_retire +seed=2",
      "+test=freeze_window+pass_wrap +seed=3",
      "+test=drain+pass_enable +seed=4",
      "+test=drain_edges +seed=5",
      "+test=overflow+pass_rewalk+owed_rewalks +seed=6",
      "+test=schedule+pass_schedule+schedule_cut +seed=7",
      "+test=resets+pass_core_reset+pass_axi_reset +seed=8",
      "+test=reset_transfer +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=backpressure+rewalk_hold+rewalk_stream+rewalk_header+rewalk_drain +seed=10",
      "+test=review +seed=11",
      "+test=axi +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/snap_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "ingest_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
