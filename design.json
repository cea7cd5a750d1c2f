{
  "top": "gaillardia_rtr",
  "files": [
    "rtl/gaillardia_rtr.sv",
    "rtl/rtr_arbiter.sv",
    "rtl/rtr_clock_gate.sv",
    "rtl/rtr_config.sv",
    "rtl/rtr_crossbar.sv",
    "rtl/rtr_ecc_decode.sv",
    "rtl/rtr_ecc_encode.sv",
    "rtl/rtr_ecc_update.sv",
    "rtl/rtr_input_unit.sv",
    "rtl/rtr_lockstep.sv",
    "rtl/rtr_reset_sync.sv",
    "rtl/rtr_route.sv",
    "rtl/rtr_safety.sv",
    "rtl/rtr_sram_64x64.sv",
    "rtl/rtr_switch.sv",
    "rtl/rtr_switch_allocator.sv",
    "rtl/rtr_switch_update.sv",
    "rtl/rtr_sync_2ff.sv",
    "rtl/rtr_tx_pins.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_noc",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_safe",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_noc_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_safe_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gaillardia_rtr_tb",
    "files": [
      "tb/gaillardia_rtr_code_pkg.sv",
      "tb/gaillardia_rtr_model_pkg.sv",
      "tb/gaillardia_rtr_tb_sender.sv",
      "tb/gaillardia_rtr_tb_sink.sv",
      "tb/gaillardia_rtr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=contention",
      "+test=packets",
      "+test=ecc",
      "+test=retry",
      "+test=fatal",
      "+test=config",
      "+test=reset_noc",
      "+test=reset_safe",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=4"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "RAS design for the IBM eServer z900"
    ]
  }
}
