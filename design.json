{
  "top": "nadir_demod",
  "files": [
    "rtl/nadir_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_512x32.sv",
    "rtl/elastic_buffer.sv",
    "rtl/marker_detect.sv",
    "rtl/deskew_ctrl.sv",
    "rtl/frame_timing.sv",
    "rtl/lane_receive.sv",
    "rtl/gain_loop.sv",
    "rtl/pilot_energy.sv",
    "rtl/snr_divider.sv",
    "rtl/combiner.sv",
    "rtl/combine_path.sv",
    "rtl/header_decode.sv",
    "rtl/soft_demap.sv",
    "rtl/read_strip.sv",
    "rtl/deinterleaver.sv",
    "rtl/dec_output.sv",
    "rtl/cfg_port.sv",
    "rtl/nadir_demod.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.411,
      "target_ns": 9.411
    },
    {
      "port": "lane_clk0",
      "period_ns": 9.999,
      "target_ns": 9.999
    },
    {
      "port": "lane_clk1",
      "period_ns": 9.999,
      "target_ns": 9.999
    },
    {
      "port": "lane_clk2",
      "period_ns": 9.999,
      "target_ns": 9.999
    },
    {
      "port": "lane_clk3",
      "period_ns": 9.999,
      "target_ns": 9.999
    },
    {
      "port": "test_clk",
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
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nadir_demod_tb",
    "files": [
      "tests/nadir_demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=eight_resets +ppm=100 +seed=1",
      "+test=eight_resets +ppm=-100 +seed=2",
      "+test=rep_change +ppm=-100 +seed=3",
      "+test=lane_reset +seed=4",
      "+test=core_reset_access +ppm=-100 +seed=5",
      "+test=fade +ppm=0 +seed=6",
      "+test=mid_writes +seed=7",
      "+test=cfg_backpressure +ppm=-100 +seed=8",
      "+test=low_snr +seed=9",
      "+test=clean +ppm=100 +seed=10 +period_ns=9.41176",
      "+test=marker_loss +ppm=-100 +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nadir_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/nadir_demod.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mslot_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
