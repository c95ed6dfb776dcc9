# cdr_lane: one lane partition (hardened, eight copies at the top)
kind = "block"
kit = "asap7"

# planned size 27,000 cells; the ceiling is twice that
cells = 54000

[timing]
max_delay_ns = 0.7

# lane_clk: 1.107 GHz within 200 ppm, so the shortest period is 0.90316 ns
[[timing.clock]]
name = ["lane_clk"]
modes = ["func"]
period_ns = 0.903
uncertainty_ns = [0.008, 0.0271]

# core_clk: 1.125 GHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.0267]

# scan shift: 200 MHz on every clock port
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# the lane's share of the 3% static drop; the top takes the other 2.2%
[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# ADC port to phase-code port, in lane_clk cycles, as the lane bench prints it
[[goal]]
figure = "bench_loop_latency_cycles"
max = 9

# outline at RTL freeze: 123.66 x 61.83 um, the die that 58% placed utilization gives
[[goal]]
figure = "die_area_um2"
max = 7646
