{
  "top": "cdec",
  "files": [
    "rtl/cdec_pkg.sv",
    "rtl/cdec_sync.sv",
    "rtl/cdec_reset_sync.sv",
    "rtl/cdec_clock_gate.sv",
    "rtl/cdec_sram_512.sv",
    "rtl/cdec_sram_256.sv",
    "rtl/cdec_burst_writer.sv",
    "rtl/cdec_bank_scheduler.sv",
    "rtl/cdec_depuncture_walk.sv",
    "rtl/cdec_depuncture_stream.sv",
    "rtl/cdec_depuncture_combine.sv",
    "rtl/cdec_depuncture.sv",
    "rtl/cdec_branch_metric.sv",
    "rtl/cdec_acs_unit.sv",
    "rtl/cdec_acs_array.sv",
    "rtl/cdec_traceback.sv",
    "rtl/cdec_reversal.sv",
    "rtl/cdec_viterbi.sv",
    "rtl/cdec_crc.sv",
    "rtl/cdec_check_fifo.sv",
    "rtl/cdec_check.sv",
    "rtl/cdec_regport_counter.sv",
    "rtl/cdec_context_table.sv",
    "rtl/cdec_regport.sv",
    "rtl/cdec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.82,
      "target_ns": 12.82
    },
    {
      "port": "reg_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cdec_tb",
    "files": [
      "tb/cdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=schemes",
      "+test=ir",
      "+test=noise",
      "+test=drops",
      "+test=backpressure +seed=1",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=registers",
      "+test=ack_reset",
      "+test=cuts",
      "+test=stalled_drops"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cdec_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cdec.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
