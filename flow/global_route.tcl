# Global route, timing repair on its parasitics
source $::env(FLOW_DIR)/load.tcl
set clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30 -congestion_report_file $build/congestion.rpt -verbose

estimate_parasitics -global_routing
repair_design
repair_timing -setup -repair_tns 100
# Hold repair may use the platform's delay cells, which the other repairs must not take.
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use [get_lib_cells */HB*]
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/congestion_incremental.rpt

write_db $::env(OUTPUT)
set parasitics_ready 1
source $::env(FLOW_DIR)/report.tcl
