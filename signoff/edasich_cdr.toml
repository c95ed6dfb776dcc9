# edasich_cdr: the top level with eight cdr_lane partitions and 16 SRAMs
include = ["signoff/edasich_cdr.limits.toml", "signoff/edasich_cdr_bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/edasich_cdr/1_synth.v"
odb = "build/edasich_cdr/6_final.odb"
gds = "build/edasich_cdr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/edasich_cdr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edasich_cdr_shift.sdc"]

[[macro]]
name = "cdr_lane"
lef = "build/cdr_lane/cdr_lane.lef"
gds = "build/cdr_lane/6_final.gds"
lib = { slow = "build/cdr_lane/cdr_lane_slow.lib", fast = "build/cdr_lane/cdr_lane_fast.lib", typical = "build/cdr_lane/cdr_lane_typical.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macro/fakeram7_256x32.v"]

# Shift mode keeps the functional port budgets
[[timing.port]]
name = ["lane*_adc_data*"]
modes = ["shift"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = ["lane*_phase_code*"]
modes = ["shift"]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["fec_data*", "fec_valid", "fec_ready"]
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hmastlock", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*"]
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# hresetn is released on an hclk edge, so it is timed like the other AHB inputs
[[timing.port]]
name = ["hresetn"]
input_ns = [0.0, 1.1]

# The tester drives scan_en 500 to 600 ps after its shift clock's edge
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.5, 0.6]

# The tester's chain budgets apply while the chains shift; in functional mode the chain ports
# keep only the period
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.0]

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
