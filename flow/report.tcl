# Timing and cell figures of a stage
if {![info exists parasitics_ready]} {
    estimate_parasitics -placement
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Cells by kind
set counts [dict create cells 0 buffers 0 inverters 0 ties 0 taps 0 flops 0 slvt 0 macros 0 spares 0]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        dict incr counts macros
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* $name]} {
        dict incr counts taps
        continue
    }
    dict incr counts cells
    if {[string match spare_* [$inst getName]]} {
        dict incr counts spares
    }
    switch -glob $name {
        BUF* - HB* { dict incr counts buffers }
        INV* { dict incr counts inverters }
        TIE* { dict incr counts ties }
        DFF* - SDF* { dict incr counts flops }
    }
    if {[string match *_SL $name]} {
        dict incr counts slvt
    }
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
}

set summary [open $build/[file rootname [file tail $::env(OUTPUT)]]_summary.txt w]
foreach line [list \
    [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
    [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
    [format "core_area_um2 %.1f" $core_area] \
    [format "cell_area_um2 %.1f" $cell_area] \
    [format "macro_area_um2 %.1f" $macro_area] \
    [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]] \
    "cells [dict get $counts cells]" \
    "cells_without_buffers_ties [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]" \
    "buffers [dict get $counts buffers]" \
    "inverters [dict get $counts inverters]" \
    "ties [dict get $counts ties]" \
    "flops [dict get $counts flops]" \
    "taps [dict get $counts taps]" \
    "macros [dict get $counts macros]" \
    "spares [dict get $counts spares]" \
    [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]] {
    puts $line
    puts $summary $line
}
close $summary

# fec_ready fan-out
# fec_ready reaches every row's output pop unregistered; its budget is what the port's
# external delay leaves of the core_clk cycle.
if {[llength [get_ports -quiet fec_ready]]} {
    report_checks -from [get_ports fec_ready] -path_delay max -fields {fanout cap slew} -digits 1
    set paths [find_timing_paths -from [get_ports fec_ready] -path_delay max \
        -group_path_count 10000 -endpoint_path_count 1]
    set slack [get_property [lindex $paths 0] slack]
    set line [format "fec_ready_endpoints %d\nfec_ready_slack_ps %.1f" [llength $paths] $slack]
    puts $line
    set summary [open $build/[file rootname [file tail $::env(OUTPUT)]]_summary.txt a]
    puts $summary $line
    close $summary
}
