# cdr_lane: the lane partition, hardened once and placed eight times
include = "signoff/cdr_lane.limits.toml"
design = "designs/cdr_lane.json"

[files]
synth = "build/cdr_lane/1_synth.v"
odb = "build/cdr_lane/6_final.odb"
gds = "build/cdr_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cdr_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdr_lane_shift.sdc"]

# Port budgets, derived from the top's in the specification
# ADC data and phase code are timed from lane_clk at its pin, since the
# front end launches and captures against the clock it supplies
[[timing.port]]
name = ["adc_data*"]
input_ns = [0.0, 0.33]
against = "pin"

[[timing.port]]
name = ["phase_code*"]
output_ns = [0.0, 0.37]
against = "pin"

[[timing.port]]
name = ["rx_data*", "rx_valid", "rx_marker", "hist_bin*", "hist_valid"]
output_ns = [0.0, 0.54]

# The tester drives scan_en 500 to 600 ps after its shift clock's edge
[[timing.port]]
name = ["scan_en"]
input_ns = [0.5, 0.6]

# The tester's chain budgets apply while the chains shift
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
