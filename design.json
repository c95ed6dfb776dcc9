{
  "top": "edasich_cdr",
  "files": [
    "rtl/synchronizer.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/crossing_reset.v",
    "rtl/adc_capture.v",
    "rtl/ffe.v",
    "rtl/timing_filter.v",
    "rtl/slicer.v",
    "rtl/phase_detector.v",
    "rtl/loop_filter.v",
    "rtl/marker_aligner.v",
    "rtl/histogram_tap.v",
    "rtl/elastic_buffer.v",
    "rtl/lane_registers.v",
    "rtl/cdr_lane.v",
    "rtl/sram_2p_64x64.v",
    "rtl/sram_1p_256x32.v",
    "rtl/deskew_lane.v",
    "rtl/deskew_control.v",
    "rtl/fec_output.v",
    "rtl/histogram_lane.v",
    "rtl/lane_bridge.v",
    "rtl/ahb_slave.v",
    "rtl/top_registers.v",
    "rtl/edasich_cdr.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "lane0_clk", "period_ns": 0.903, "target_ns": 0.903},
    {"port": "lane1_clk", "period_ns": 0.903, "target_ns": 0.903},
    {"port": "lane2_clk", "period_ns": 0.903, "target_ns": 0.903},
    {"port": "lane3_clk", "period_ns": 0.903, "target_ns": 0.903},
    {"port": "lane4_clk", "period_ns": 0.903, "target_ns": 0.903},
    {"port": "lane5_clk", "period_ns": 0.903, "target_ns": 0.903},
    {"port": "lane6_clk", "period_ns": 0.903, "target_ns": 0.903},
    {"port": "lane7_clk", "period_ns": 0.903, "target_ns": 0.903},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": true},
    {"port": "lane0_rst_n", "active": "low", "sync": false},
    {"port": "lane1_rst_n", "active": "low", "sync": false},
    {"port": "lane2_rst_n", "active": "low", "sync": false},
    {"port": "lane3_rst_n", "active": "low", "sync": false},
    {"port": "lane4_rst_n", "active": "low", "sync": false},
    {"port": "lane5_rst_n", "active": "low", "sync": false},
    {"port": "lane6_rst_n", "active": "low", "sync": false},
    {"port": "lane7_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "edasich_cdr_tb",
    "files": ["rtl/macro/fakeregfile_64x64.v", "rtl/macro/fakeram7_256x32.v", "tb/edasich_cdr_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ppm_plus",
      "+test=ppm_minus",
      "+test=skew",
      "+test=fec_stall",
      "+test=lane_reset",
      "+test=core_reset",
      "+test=hreset,bus_error",
      "+test=timeout",
      "+test=histogram",
      "+test=relock",
      "+test=reset_corners"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cdr_lane.py",
  "macros": ["cdr_lane", "fakeregfile_64x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/edasich_cdr.sdc"]},
  "goal": {"figure": "bench_throughput_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": [
    "Design of Synchronization Algorithms for Burst QPSK Receiver",
    "Design of Digital PLL with Asymmetry Compensator in High Speed DVD Systems",
    "The Optimization of Timing Recovery Loop for an MQASK All Digital Receivers"
  ]}
}
