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
input_ns = [0.0, 0.345]
against = "pin"

[[timing.port]]
name = ["phase_code*"]
output_ns = [0.0, 0.385]
against = "pin"

[[timing.port]]
name = ["rx_data*", "rx_valid", "rx_marker", "hist_bin*", "hist_valid"]
output_ns = [0.0, 0.54]

# The tester drives scan_en 500 to 600 ps after its shift clock's edge, which sign-off counts
# from the registers' mean clock arrival (about 50 to 70 ps in the partition)
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.5, 0.5]

# The tester's chain budgets apply while the chains shift; in functional mode the chain ports
# keep a nominal 50 ps
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.05]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.05]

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

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
to = ["u_lane_registers.u_request_sync.stage1_reg"]
reason = "the host's request toggle from hclk"

[[crossing]]
scheme = "synchroniser"
from = ["reg_host_flush", "reg_host_pending", "reg_host_reset"]
to = ["u_lane_registers.u_handshake_reset.u_partner_sync.stage1_reg"]
reason = "the host side's reset, pending and flush flags"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_buffer.read_binary[3]", "u_elastic_buffer.read_gray", "u_elastic_buffer.u_read_reset.flush", "u_elastic_buffer.u_read_reset.pending", "u_elastic_buffer.u_write_reset.flush", "u_elastic_buffer.u_write_reset.pending", "u_elastic_buffer.write_binary[3]", "u_elastic_buffer.write_gray"]
reason = "the elastic buffer's Gray pointers (synthesis merged each pointer's top bit with its binary count) and the reset flags of both sides"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
to = ["u_lane_reset.u_first", "u_lane_reset.u_second"]
reason = "lane reset pin into its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_first", "u_core_reset.u_second"]
reason = "core reset pin into its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.u_second", "u_lane_reset.u_second"]
reason = "each side's reset reaches the other side only through the reset flag synchronizers of crossing_reset"

[[crossing]]
scheme = "qualified"
from = ["reg_wdata", "reg_write", "reg_addr"]
reason = "held by the host from the request toggle until the acknowledge, and used only in the access that the synchronized request starts"

[[crossing]]
scheme = "qualified"
from = ["u_elastic_buffer.entry[*].value"]
reason = "elastic buffer entries, read only once the synchronized write pointer has passed them"
