{
  "top": "northing_ecc",
  "files": [
    "rtl/northing_ecc_pkg.sv",
    "rtl/northing_signature_pkg.sv",
    "rtl/buffer_credit_return.sv",
    "rtl/buffer_queue_memory.sv",
    "rtl/clock_gate.sv",
    "rtl/log_device_counters.sv",
    "rtl/log_saturating_counter.sv",
    "rtl/northing_buffer.sv",
    "rtl/northing_clocking.sv",
    "rtl/northing_ecc.sv",
    "rtl/northing_log.sv",
    "rtl/northing_pace.sv",
    "rtl/northing_read.sv",
    "rtl/northing_regs.sv",
    "rtl/northing_ring.sv",
    "rtl/northing_scrub.sv",
    "rtl/northing_write.sv",
    "rtl/read_classify.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/rs_encoder.sv",
    "rtl/rs_locate.sv",
    "rtl/rs_syndrome.sv",
    "rtl/scrub_pace_receiver.sv",
    "rtl/scrub_slots.sv",
    "rtl/scrub_walk.sv",
    "rtl/sram_32x46_2p.sv",
    "rtl/sram_64x64_2p.sv",
    "rtl/sync_cell.sv",
    "rtl/write_arbiter.sv",
    "rtl/write_egress_fifo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "ref_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
      "port": "ref_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "northing_ecc_tb",
    "files": [
      "tb/northing_ecc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=drain",
      "+test=scrub_race",
      "+test=wait_bound",
      "+test=ring",
      "+test=log",
      "+test=resets +verilator+rand+reset+2",
      "+test=phases",
      "+test=pace_slow",
      "+test=scrub",
      "+test=random +seed=5"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/northing_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/northing_ecc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gbytes_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
