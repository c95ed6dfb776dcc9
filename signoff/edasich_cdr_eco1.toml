# edasich_cdr release 1.1: release 1.0's routed top with a functional ECO in the AHB slave (ERROR on
# unmapped addresses and on writes to read-only top registers). The entries from [[mode]] on are
# release 1.0's (signoff/edasich_cdr.toml), since an included file cannot be overridden; the limits
# are the same locked file.
include = ["signoff/edasich_cdr.limits.toml", "signoff/edasich_cdr_bumps.toml"]
name = "edasich_cdr-eco1"
design = "build/eco1/design.json"
patience = 4

# The patched RTL's netlist from release 1.0's synthesis, and the ECO's layout
[files]
synth = "build/eco1/1_synth.v"
odb = "build/eco1/6_final.odb"
gds = "build/eco1/6_final.gds"

# The ECO starts from release 1.0's routed top, which 'make signoff' builds
[frozen]
start = "build/edasich_cdr/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_23916_", "_23917_", "_23918_", "_23920_", "_23960_", "_23961_", "_24906_", "_24907_", "_24908_", "_24909_", "_24910_", "_24911_", "_24912_", "_24913_", "_24914_", "_24915_", "_24924_", "_24926_", "_24927_"]
reason = "the gates of the six changed registers' old next-state logic that drive nothing once the new cones are in (build/eco1/eco_logic.txt lists them); the ECO stage removes them"

# The ECO's own targets
# cells_added: the six registers' cones hold 35 cells once 32 proved nets of release 1.0 are reused,
# and the repair of the changed nets buffers those that now run from the north edge to the slave
# (19 buffers in seven nets in run E3). 60 covers both with a few cells to spare, far below a second
# copy of the slave's decode.
[[goal]]
figure = "cells_added"
max = 60

# cells_moved: every cell of release 1.0 keeps its place; the stage locks them around legalization.
[[goal]]
figure = "cells_moved"
max = 0

# nets_rerouted: the route takes the cone's and the repair's new nets, the nets that gained or lost
# a pin and the held neighbours that its markers release (104 in run E3), and sign-off also counts
# the nets of the 19 swept gates. 130 is that with a small margin, 0.4% of the top's 33,000 nets.
[[goal]]
figure = "nets_rerouted"
max = 130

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

# The tester drives scan_en 500 to 600 ps after its shift clock's edge, which sign-off counts
# from the registers' mean clock arrival, like every port budget of the top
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
# Signals into a partition's pins are synchronized inside the partition, whose own sign-off
# judges those crossings, so they are taken here on that reason.
[[crossing]]
scheme = "other"
from = ["row[*].u_bridge.reg_write", "row[*].u_bridge.reg_wdata", "row[*].u_bridge.reg_req", "row[*].u_bridge.reg_addr", "row[*].u_bridge.u_crossing.pending", "row[*].u_bridge.u_crossing.flush", "row[6].u_bridge.reg_host_reset", "lane*_rst_n", "core_rst_n"]
to = ["u_lane*.reg_write", "u_lane*.reg_wdata", "u_lane*.reg_req", "u_lane*.reg_addr", "u_lane*.reg_host_pending", "u_lane*.reg_host_flush", "u_lane*.reg_host_reset", "u_lane*.lane_rst_n", "u_lane*.core_rst_n"]
reason = "partition inputs, synchronized or held and qualified inside the partition, whose own sign-off checks them"

[[crossing]]
scheme = "synchroniser"
from = ["row[*].u_bridge.clear_request", "row[*].u_bridge.freeze_row", "row[*].u_bridge.histogram_request", "row[*].u_histogram.clear_acknowledge", "row[*].u_histogram.read_acknowledge", "u_core_crossing.flush", "u_core_crossing.pending", "u_deskew_control.aligned", "u_deskew_control.marker_seen", "u_deskew_control.overflow_sticky", "u_deskew_control.realign_count_gray", "u_lane*.lane_active", "u_lane*.reg_ack", "u_lane*.reg_lane_flush", "u_lane*.reg_lane_pending", "u_lane*.reg_lane_reset", "u_top_registers.deskew_enable", "u_top_registers.realign_request", "u_top_registers.u_crossing.flush", "u_top_registers.u_crossing.pending", "row[6].u_bridge.reg_host_reset"]
reason = "request and acknowledge toggles, reset, pending and flush flags, status bits and the Gray realign count, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_first", "u_core_reset.u_second"]
reason = "core reset pin into its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.u_second"]
reason = "the core reset reaches the host side only through the flag synchronizers of crossing_reset"

[[crossing]]
scheme = "qualified"
from = ["row[*].u_bridge.histogram_address"]
reason = "held by the bridge from the histogram request toggle until its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["row[*].u_histogram.read_data", "u_lane*.reg_rdata"]
reason = "read data held until the acknowledge, sampled by the bridge only after the synchronized acknowledge"

# AHB inputs that the slave does not read, as the interface states: only word transfers in a
# 64 KB window are served, NONSEQ and SEQ are alike, and bursts, protection and locking are ignored
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "haddr[16]", "haddr[17]", "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]", "haddr[24]", "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]", "hburst", "hmastlock", "hprot", "htrans[0]"]
reason = "the slave decodes haddr[15:2] only and ignores hburst, hprot, hmastlock and the NONSEQ or SEQ distinction, as the interface specifies"
