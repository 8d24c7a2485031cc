{
  "top": "sf_slice",
  "files": [
    "rtl/sf_pkg.sv",
    "rtl/sf_bank_pkg.sv",
    "rtl/sf_sync.sv",
    "rtl/sf_clock_gate.sv",
    "rtl/sf_checks_on.sv",
    "rtl/sf_sram_tag.sv",
    "rtl/sf_sram_victim.sv",
    "rtl/sf_bank_way.sv",
    "rtl/sf_bank_fifo.sv",
    "rtl/sf_bank_plru.sv",
    "rtl/sf_bank_pending.sv",
    "rtl/sf_bank_credit.sv",
    "rtl/sf_bank_decide.sv",
    "rtl/sf_bank.sv",
    "rtl/sf_ingress_channel.sv",
    "rtl/sf_ingress.sv",
    "rtl/sf_inflight.sv",
    "rtl/sf_dispatch.sv",
    "rtl/sf_binv.sv",
    "rtl/sf_egress_capture.sv",
    "rtl/sf_egress.sv",
    "rtl/sf_regs_counter.sv",
    "rtl/sf_regs.sv",
    "rtl/sf_ring.sv",
    "rtl/sf_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_ring",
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
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sf_slice_tb",
    "files": [
      "tb/sf_ref_pkg.sv",
      "tb/sf_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=region",
      "+test=races",
      "+test=store",
      "+test=ecc",
      "+test=reset_mid",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7",
      "+test=random +seed=17",
      "+test=random +seed=2",
      "+test=workload",
      "+test=latency",
      "+test=sweep"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/sf_ref_pkg.sv",
  "macros": [
    "sf_bank",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sf_slice/config.mk",
    "sdc": [
      "constraints/sf_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
