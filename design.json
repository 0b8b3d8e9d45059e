{
  "top": "tme",
  "files": [
    "rtl/tme_pkg.sv",
    "rtl/tme_ram_1p.sv",
    "rtl/tme_ram_2p.sv",
    "rtl/tme_icg.sv",
    "rtl/tme_sync.sv",
    "rtl/tme_rst_sync.sv",
    "rtl/tme_hdr_in.sv",
    "rtl/tme_post_fifo.sv",
    "rtl/tme_issue.sv",
    "rtl/tme_context.sv",
    "rtl/tme_relaxed.sv",
    "rtl/tme_scan.sv",
    "rtl/tme_strict_free.sv",
    "rtl/tme_strict_queue.sv",
    "rtl/tme_strict.sv",
    "rtl/tme_match_out.sv",
    "rtl/tme_exc_out.sv",
    "rtl/tme.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.3,
      "target_ns": 1.3
    },
    {
      "port": "host_clk",
      "period_ns": 1.666,
      "target_ns": 1.666
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tme_tb",
    "files": [
      "model/tme_model.sv",
      "tb/tme_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=latency",
      "+test=strict",
      "+test=full",
      "+test=modes,switch",
      "+test=backpressure",
      "+test=resets",
      "+test=wake",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/tme_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tme_func.sdc"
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