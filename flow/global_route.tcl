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
# Hold repair may use the platform's delay cells, which the other repairs must not take. The
# buffer trees of the inputs with the tightest setup budget stay untouched, so that a hold buffer
# goes on the branch that needs it instead of on the shared trunk.
set protected_nets {}
foreach port [get_ports -quiet $hold_protected_inputs] {
    set pending [list [[[ord::get_db_block] findBTerm [get_name $port]] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend protected_nets [get_nets [$net getName]]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match {[BI][UN][FV]*} [[[$iterm getInst] getMaster] getName]]} {
                lappend pending [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
}
if {[llength $protected_nets] > 0} {
    set_dont_touch $protected_nets
}
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use [get_lib_cells $hold_delay_cells]
if {[llength $protected_nets] > 0} {
    unset_dont_touch $protected_nets
}
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/congestion_incremental.rpt

write_db $::env(OUTPUT)
set parasitics_ready 1
source $::env(FLOW_DIR)/report.tcl
