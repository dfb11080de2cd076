{
  "top": "bert_rx",
  "files": [
    "build/pause/src/rtl/bert_rx_pkg.sv",
    "build/pause/src/rtl/axi_regs.sv",
    "build/pause/src/rtl/burst_histogram.sv",
    "build/pause/src/rtl/clock_gate.sv",
    "build/pause/src/rtl/deskew.sv",
    "build/pause/src/rtl/error_log.sv",
    "build/pause/src/rtl/fec_syndrome.sv",
    "build/pause/src/rtl/flit_aligner.sv",
    "build/pause/src/rtl/flit_checker.sv",
    "build/pause/src/rtl/flit_crc.sv",
    "build/pause/src/rtl/lane_decoder.sv",
    "build/pause/src/rtl/lane_fifo.sv",
    "build/pause/src/rtl/lane_front.sv",
    "build/pause/src/rtl/reset_sync.sv",
    "build/pause/src/rtl/rf_64x64.sv",
    "build/pause/src/rtl/sram_256x128.sv",
    "build/pause/src/rtl/sram_256x64.sv",
    "build/pause/src/rtl/sync_cell.sv",
    "build/pause/src/rtl/trigger_unit.sv",
    "build/pause/src/rtl/bert_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8887,
      "target_ns": 0.8887
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.7774,
      "target_ns": 1.7774
    },
    {
      "port": "rx_clk0",
      "period_ns": 0.9996,
      "target_ns": 0.9996
    },
    {
      "port": "rx_clk1",
      "period_ns": 0.9996,
      "target_ns": 0.9996
    },
    {
      "port": "rx_clk2",
      "period_ns": 0.9996,
      "target_ns": 0.9996
    },
    {
      "port": "rx_clk3",
      "period_ns": 0.9996,
      "target_ns": 0.9996
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bert_rx_tb",
    "files": [
      "build/pause/src/tb/models/fakeram_256x64.v",
      "build/pause/src/tb/models/fakeram_256x128.v",
      "build/pause/src/tb/models/fakeregfile_64x64.v",
      "build/pause/src/tb/bert_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/pause/src/tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload +cases=build/pause/src/tests/cases",
      "+test=nrz +cases=build/pause/src/tests/cases",
      "+test=skew +cases=build/pause/src/tests/cases",
      "+test=skew_wide +cases=build/pause/src/tests/cases",
      "+test=offset +cases=build/pause/src/tests/cases",
      "+test=errors +cases=build/pause/src/tests/cases",
      "+test=axi +cases=build/pause/src/tests/cases",
      "+test=resets +cases=build/pause/src/tests/cases",
      "+test=clock_stop +cases=build/pause/src/tests/cases",
      "+test=ref_search +cases=build/pause/src/tests/cases",
      "+test=os_damage +cases=build/pause/src/tests/cases",
      "+test=capture +cases=build/pause/src/tests/cases"
    ],
    "timescale": "1ps/100fs"
  },
  "spec": "doc/plan.rst",
  "model": "build/pause/src/model/bert_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bert_rx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_trigger_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
