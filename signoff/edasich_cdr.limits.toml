# edasich_cdr: the top level, eight cdr_lane partitions and 16 SRAMs
kind = "block"
kit = "asap7"

# planned size of the top's own logic 12,000 cells; the ceiling is twice that
cells = 24000

[timing]
max_delay_ns = 0.7

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.0267]

# lane0_clk to lane7_clk: 1.107 GHz within 200 ppm
[[timing.clock]]
name = ["lane*_clk"]
modes = ["func"]
period_ns = 0.903
uncertainty_ns = [0.008, 0.0271]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# front-end ports, west edge
[[timing.port]]
name = ["lane*_adc_data*"]
modes = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = ["lane*_phase_code*"]
modes = ["func"]
output_ns = [0.0, 0.360]

# FEC port, east edge; fec_ready takes the same external delay as the word
[[timing.port]]
name = ["fec_data*", "fec_valid", "fec_ready"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# AHB-Lite slave, north edge; requests take the same external delay as the response
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hmastlock", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# the top's share of the 3% static drop; each lane takes the other 0.8%
[limits]
ir_drop_pct = 2.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the drop analysis: two-port 4 mW, single-port 2 mW
[power.macro_mw]
fakeregfile_64x64 = 4.0
fakeram7_256x32 = 2.0

# eight lanes of 48 bits per lane_clk cycle, sustained, as the workload run prints it
[[goal]]
figure = "bench_throughput_gbps"
min = 425.0

# outline at RTL freeze: 177.552 x 544.32 um, eight partitions of 123.66 x 61.83 um at a 64.8 um
# pitch with the SRAM, deskew and row-slice columns east of them
[[goal]]
figure = "die_area_um2"
max = 96650
