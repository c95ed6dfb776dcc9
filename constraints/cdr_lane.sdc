# cdr_lane constraints in ps and fF, common to the flow and both sign-off modes

# Clocks
set lane_period 903
set core_period 888
set lane_setup_uncertainty 27.1
set core_setup_uncertainty 26.7
if {[info exists scan_shift] && $scan_shift} {
    # Shift runs every clock port at the 200 MHz scan rate.
    set lane_period 5000
    set core_period 5000
    set lane_setup_uncertainty 150
    set core_setup_uncertainty 150
}

create_clock -name lane_clk -period $lane_period [get_ports lane_clk]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $lane_setup_uncertainty [get_clocks lane_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drivers and loads
# The timing views leave the drivers out (port_drivers 0), since write_timing_model would
# count the clock port's driver into every arc of the view.
if {![info exists port_drivers] || $port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets
# Each is derived from the top's: the external delay at the top's pin plus 25 ps for the top's
# port buffer and wire on the front end, and a share of the 700 ps crossing bound or of the
# core_clk cycle for the core-side ports.
#
#   ports                                    clock at the top       top's share      partition
#   adc_data                                 laneN_clk at its pin   320 + 25 buffer  input 345
#   phase_code                               laneN_clk at its pin   360 + 25 buffer  output 385
#   rx_data rx_valid rx_marker hist_*        core_clk, mean         row registers    output 540
#   reg_req reg_write reg_addr reg_wdata     hclk into lane_clk     250 of 700       450 from pin
#   reg_host_reset/pending/flush             hclk into lane_clk     250 of 700       450 from pin
#   reg_ack reg_rdata reg_lane_* lane_active lane_clk into hclk     350 of 700       350 to pin
#   lane_rst_n core_rst_n test_mode          asynchronous           400 of 700       300 from pin
#   scan_en scan_in scan_out                 core_clk               -                300

# Front end, lane_clk at its pin
# The word is captured on the falling edge, so the budget holds for any tree insertion.
set_input_delay -max 345 -clock lane_clk [get_ports adc_data*]
set_input_delay -min 0 -clock lane_clk [get_ports adc_data*]
set_output_delay -max 385 -clock lane_clk [get_ports phase_code*]
set_output_delay -min 0 -clock lane_clk [get_ports phase_code*]

# Core-side word and histogram sample, core_clk at the mean arrival
source /opt/signoff/sdc.tcl
set core_outputs [get_ports {rx_data* rx_valid rx_marker hist_bin* hist_valid}]
set_output_delay -max 540 {*}[at_mean_arrival core_clk] $core_outputs
set_output_delay -min 0 {*}[at_mean_arrival core_clk] $core_outputs

# Register handshake from hclk
# These inputs come from the top's hclk registers. The request is synchronized and the
# address and data are held until the acknowledge, so each path is bounded, not timed.
set host_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* reg_host_reset reg_host_pending reg_host_flush}]
set_input_delay 0 -clock lane_clk $host_inputs
set_max_delay 450 -ignore_clock_latency -from $host_inputs
set_false_path -hold -from $host_inputs

# Register handshake to hclk
# The top synchronizes the acknowledge, the reset flags and the activity toggle, and samples
# the read data only after the acknowledge; each path is bounded to its share of 700 ps.
set host_outputs [get_ports {reg_ack reg_rdata* reg_lane_reset reg_lane_pending reg_lane_flush lane_active}]
set_output_delay 0 -clock lane_clk $host_outputs
set_max_delay 350 -ignore_clock_latency -to $host_outputs
set_false_path -hold -to $host_outputs

# Resets and test mode
# Both resets and test_mode reach only the asynchronous pins of the reset synchronizers,
# whose release is retimed there, so they are bounded instead of timed.
set_input_delay 0 -clock lane_clk [get_ports lane_rst_n]
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock lane_clk [get_ports test_mode]
set asynchronous_inputs [get_ports {lane_rst_n core_rst_n test_mode}]
set_max_delay 300 -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

# Scan
# Chains 0 to 2 hold the lane_clk registers and chain 3 the core_clk registers. The tester's
# budgets count from each clock's mean arrival, like the other port budgets. They apply while
# the chains shift; in functional mode the tester does not sample scan_out, so the chain ports
# keep a nominal 50 ps.
set scan_delay [expr {[info exists scan_shift] && $scan_shift ? 300 : 50}]
set lane_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set lane_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set lane_tester [at_mean_arrival lane_clk]
set core_tester [at_mean_arrival core_clk]
set_input_delay -max $scan_delay {*}$core_tester [get_ports {scan_in[3]}]
set_input_delay -min 0 {*}$core_tester [get_ports {scan_in[3]}]
set_input_delay -max $scan_delay {*}$lane_tester $lane_chain_inputs
set_input_delay -min 0 {*}$lane_tester $lane_chain_inputs
set_output_delay -max $scan_delay {*}$core_tester [get_ports {scan_out[3]}]
set_output_delay -min 0 {*}$core_tester [get_ports {scan_out[3]}]
set_output_delay -max $scan_delay {*}$lane_tester $lane_chain_outputs
set_output_delay -min 0 {*}$lane_tester $lane_chain_outputs

# Scan enable
# The tester drives scan_en from its own 200 MHz shift clock, 500 to 600 ps after the edge, and
# the shift clocks come from the same tester, so scan_en is timed from a virtual clock of that
# period that is not asynchronous to the others. scan_en is left free in the flow and in sign-off
# shift mode, so that the gated registers get a shift clock and their shift paths are timed and
# repaired; the flow bounds it to 2000 ps, since it never switches at the functional rate.
# Functional mode holds it at 0 and has no scan clock.
if {![info exists scan_shift] || $scan_shift} {
    create_clock -name scan_clk -period 5000
    set_input_delay -max 600 -clock scan_clk [get_ports scan_en]
    set_input_delay -min 500 -clock scan_clk [get_ports scan_en]
}
if {![info exists scan_shift]} {
    set_max_delay 2000 -from [get_ports scan_en]
}

# Lane to core and back
# The elastic buffer's Gray pointers, the entries they qualify and the reset flags of both
# sides cross between the asynchronous clocks. Each crossing is bounded to 700 ps without
# clock latency, and its hold check is dropped because the receiving stage samples freely.
set_max_delay 700 -ignore_clock_latency -from [get_clocks lane_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks core_clk]
set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk]
