# edasich_cdr constraints in ps and fF, common to the flow and both sign-off modes
set lanes {0 1 2 3 4 5 6 7}

# Clocks
set core_period 888
set lane_period 903
set host_period 2500
set core_setup_uncertainty 26.7
set lane_setup_uncertainty 27.1
set host_setup_uncertainty 75
if {[info exists scan_shift] && $scan_shift} {
    # Shift runs every clock port at the 200 MHz scan rate.
    set core_period 5000
    set lane_period 5000
    set host_period 5000
    set core_setup_uncertainty 150
    set lane_setup_uncertainty 150
    set host_setup_uncertainty 150
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
foreach lane $lanes {
    create_clock -name lane${lane}_clk -period $lane_period [get_ports lane${lane}_clk]
    set_clock_uncertainty -setup $lane_setup_uncertainty [get_clocks lane${lane}_clk]
}
create_clock -name hclk -period $host_period [get_ports hclk]
set_clock_uncertainty -setup $host_setup_uncertainty [get_clocks hclk]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their delays take 10%.
foreach macro {fakeregfile_64x64 fakeram7_256x32} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Port drivers and loads
# Views and flat runs that must not count a port driver into the clock arcs set
# port_drivers 0.
if {![info exists port_drivers] || $port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Front ends, laneN_clk at the mean arrival of its port registers
# Sign-off judges these budgets from the mean arrival. The lane captures the ADC word on the
# falling edge, so the capture also holds when the front end times it from the clock pin, for
# any tree insertion from 200 to 350 ps.
source /opt/signoff/sdc.tcl
foreach lane $lanes {
    set front_end [at_mean_arrival lane${lane}_clk]
    set_input_delay -max 320 {*}$front_end [get_ports lane${lane}_adc_data*]
    set_input_delay -min 0 {*}$front_end [get_ports lane${lane}_adc_data*]
    set_output_delay -max 360 {*}$front_end [get_ports lane${lane}_phase_code*]
    set_output_delay -min 0 {*}$front_end [get_ports lane${lane}_phase_code*]
}

# FEC port, core_clk at the mean arrival
set fec_outputs [get_ports {fec_data* fec_valid}]
set_output_delay -max 445 {*}[at_mean_arrival core_clk] $fec_outputs
set_output_delay -min 0 {*}[at_mean_arrival core_clk] $fec_outputs
set_input_delay -max 445 {*}[at_mean_arrival core_clk] [get_ports fec_ready]
set_input_delay -min 0 {*}[at_mean_arrival core_clk] [get_ports fec_ready]

# AHB-Lite, hclk at the mean arrival
# hresetn is released on an hclk edge and serves as a synchronous reset, so it is an
# ordinary hclk input.
set host_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready hresetn}]
set host_outputs [get_ports {hreadyout hresp hrdata*}]
set_input_delay -max 1100 {*}[at_mean_arrival hclk] $host_inputs
set_input_delay -min 0 {*}[at_mean_arrival hclk] $host_inputs
set_output_delay -max 1100 {*}[at_mean_arrival hclk] $host_outputs
set_output_delay -min 0 {*}[at_mean_arrival hclk] $host_outputs

# Resets and test mode
# The lane and core resets and test_mode reach only the asynchronous pins of the reset
# synchronizers, whose release is retimed there, so they are bounded instead of timed.
set_input_delay 0 -clock core_clk [get_ports {core_rst_n test_mode}]
foreach lane $lanes {
    set_input_delay 0 -clock lane${lane}_clk [get_ports lane${lane}_rst_n]
}
set asynchronous_inputs [get_ports {core_rst_n test_mode lane*_rst_n}]
set_max_delay 700 -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

# Scan
# Chains 3N to 3N+2 pass through lane N on laneN_clk, chains 24 to 31 hold each row's core_clk
# registers and chain 32 the hclk registers. The tester's budgets count from each clock's mean
# arrival, like the other port budgets, and apply while the chains shift.
# In functional mode the chip's test access logic holds the chain inputs steady and ignores the
# outputs, yet the ports keep a nominal 50 ps there. The library conditions the scan flops' scan
# input checks on scan enable, but OpenSTA applies them whatever scan_en holds, so the chain
# inputs stay timed in that mode. A chain's first register in each partition is a falling-edge
# ADC register, half a lane_clk cycle from the port.
set scan_delay [expr {[info exists scan_shift] && $scan_shift ? 300 : 50}]
proc scan_ports {direction chains} {
    set names {}
    foreach chain $chains {
        lappend names scan_${direction}\[$chain\]
    }
    return [get_ports $names]
}
foreach lane $lanes {
    set chains [list [expr {3 * $lane}] [expr {3 * $lane + 1}] [expr {3 * $lane + 2}]]
    set tester [at_mean_arrival lane${lane}_clk]
    set_input_delay -max $scan_delay {*}$tester [scan_ports in $chains]
    set_input_delay -min 0 {*}$tester [scan_ports in $chains]
    set_output_delay -max $scan_delay {*}$tester [scan_ports out $chains]
    set_output_delay -min 0 {*}$tester [scan_ports out $chains]
}
set core_chains {24 25 26 27 28 29 30 31}
set tester [at_mean_arrival core_clk]
set_input_delay -max $scan_delay {*}$tester [scan_ports in $core_chains]
set_input_delay -min 0 {*}$tester [scan_ports in $core_chains]
set_output_delay -max $scan_delay {*}$tester [scan_ports out $core_chains]
set_output_delay -min 0 {*}$tester [scan_ports out $core_chains]
set tester [at_mean_arrival hclk]
set_input_delay -max $scan_delay {*}$tester [scan_ports in 32]
set_input_delay -min 0 {*}$tester [scan_ports in 32]
set_output_delay -max $scan_delay {*}$tester [scan_ports out 32]
set_output_delay -min 0 {*}$tester [scan_ports out 32]

# Scan enable
# The tester drives scan_en from its own 200 MHz shift clock, 500 to 600 ps after the edge, and
# the shift clocks come from the same tester, so scan_en is timed from a virtual clock of that
# period that is not asynchronous to the others. In sign-off shift mode the virtual clock's edge
# stands at the registers' mean core_clk arrival of the corner, from which every port budget of
# the top counts. scan_en is left free in the flow and in shift mode, so that the gated registers
# get a shift clock and their shift paths are timed and repaired. Functional mode holds it at 0
# and has no scan clock.
if {![info exists scan_shift] || $scan_shift} {
    create_clock -name scan_clk -period 5000
    if {[info exists scan_shift]} {
        set_clock_latency [mean_clock_arrival core_clk] [get_clocks scan_clk]
    }
    set_input_delay -max 600 -clock scan_clk [get_ports scan_en]
    set_input_delay -min 500 -clock scan_clk [get_ports scan_en]
}
# The flow runs the functional clocks, against which the shift clock has no common period, so it
# bounds scan_en instead. The partitions' falling-edge ADC registers take scan_en half a shift
# cycle after the tester's edge: 2500 ps less the 150 ps shift uncertainty and about 450 ps of
# mean core_clk arrival at the slow corner, where that edge stands. A bound of 3500 ps left a
# tree of 1.5 ns that missed this by 1.4 ns in shift mode. A bound of 1900 ps was tighter than
# the shift-mode check by 169 ps or more: on run T13's routed design the flow read -41.1 ps
# against it where sign-off's shift mode read +128.1 ps at SS over every shift path, and the
# flow's miss alone sent the design through a full repair and route again. At 2000 ps the flow
# keeps 69 ps or more to the shift-mode check.
if {![info exists scan_shift]} {
    set_max_delay 2000 -from [get_ports scan_en]
}

# Crossings
# Every crossing between the asynchronous clocks (lane words and pointers into core_clk,
# the register handshakes with hclk, the histogram and control handshakes between hclk and
# core_clk) is bounded to 700 ps without clock latency. Hold is dropped because the
# receiving stage samples freely.
foreach lane $lanes {
    foreach {from to} [list lane${lane}_clk core_clk core_clk lane${lane}_clk lane${lane}_clk hclk hclk lane${lane}_clk] {
        set_max_delay 700 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
        set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
}
foreach {from to} {core_clk hclk hclk core_clk} {
    set_max_delay 700 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
