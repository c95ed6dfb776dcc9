{
  "top": "cdr_lane",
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
    "rtl/cdr_lane.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "lane_clk", "period_ns": 0.903, "target_ns": 0.903},
    {"port": "core_clk", "period_ns": 0.888, "target_ns": 0.888}
  ],
  "reset": {"port": "lane_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "core_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "cdr_lane_tb",
    "files": ["tb/cdr_lane_tb.sv"],
    "inc": [],
    "data": ["tests/cases/lane_vectors.hex", "tests/cases/lane_expected.hex"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=vectors",
      "+test=lock",
      "+test=ppm_plus",
      "+test=ppm_minus",
      "+test=latency",
      "+test=marker_errors",
      "+test=lane_reset",
      "+test=core_reset",
      "+test=registers",
      "+test=reset_handshake"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cdr_lane.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/cdr_lane.sdc"]},
  "goal": {"figure": "bench_loop_latency_cycles", "claimed": 7},
  "lineage": {"kind": "own", "documents": [
    "Design of Synchronization Algorithms for Burst QPSK Receiver",
    "Design of Digital PLL with Asymmetry Compensator in High Speed DVD Systems",
    "The Optimization of Timing Recovery Loop for an MQASK All Digital Receivers"
  ]}
}
