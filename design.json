{
  "top": "columbine_dcr",
  "files": [
    "rtl/acq_ctrl.sv",
    "rtl/axi_slave.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/columbine_dcr.sv",
    "rtl/corr_bank.sv",
    "rtl/correlator.sv",
    "rtl/fe_capture.sv",
    "rtl/fe_decimator.sv",
    "rtl/fe_fifo.sv",
    "rtl/frame_sync.sv",
    "rtl/loop_filter.sv",
    "rtl/mem_window.sv",
    "rtl/msg_queue.sv",
    "rtl/power_unit.sv",
    "rtl/reg_bank.sv",
    "rtl/region_match.sv",
    "rtl/reset_delay.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_sync_async.sv",
    "rtl/snapshot_ctrl.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/symbol_select.sv",
    "rtl/sync_2ff.sv",
    "rtl/trk_channel.sv",
    "rtl/viterbi_acs.sv",
    "rtl/viterbi_traceback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.82,
      "target_ns": 12.82
    },
    {
      "port": "axi_clk",
      "period_ns": 25.64,
      "target_ns": 25.64
    },
    {
      "port": "FE_CLK",
      "period_ns": 30.547,
      "target_ns": 30.547
    },
    {
      "port": "scan_clk",
      "period_ns": null,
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
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fe_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "columbine_dcr_tb",
    "files": [
      "tb/columbine_dcr_tb.sv",
      "tb/axi_lite_master.sv",
      "tb/fe_source.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=acq",
      "+test=fe",
      "+test=trk",
      "+test=dec",
      "+test=reset",
      "+test=axi",
      "+test=queue",
      "+test=workload",
      "+test=link",
      "+test=select"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/columbine",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Columbine-DCR requirements",
      "Fundamentals of GPS Receivers, chapter 12"
    ]
  }
}
