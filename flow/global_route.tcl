# Global route, clock balance and timing repair on its parasitics
source $::env(FLOW_DIR)/load.tcl
set clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/clock_procs.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30 -congestion_report_file $build/congestion.rpt -verbose
estimate_parasitics -global_routing

# Clock balance again
# The clock tree stage balanced on placement parasitics; the routed clock nets moved the
# mean arrival by about 40 ps and left port registers up to 90 ps from it.
# The inserted buffers are legalized at once, which needs the detailed placer set up first.
global_route -start_incremental
detailed_placement
balance_clock_gates clock_delay_route {}
balance_port_registers port_delay_route {}
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_balance.rpt
estimate_parasitics -global_routing
report_clock_latency

# Repair
# The global route's parasitics read slews about 5% under the extracted ones: a BUFx10 on 60
# pins of the partition passed here at 310 ps and read 336 ps after extraction, against the
# 320 ps limit. Slew and capacitance are repaired here with margins for that.
# A level may also repair setup to a margin (route_setup_margin in its settings) for what the
# detailed route and extraction take from the global route's figure.
set setup_margin [expr {[info exists route_setup_margin] ? $route_setup_margin : 0}]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_incremental.rpt

write_db $::env(OUTPUT)
set parasitics_ready 1
source $::env(FLOW_DIR)/report.tcl
