# Top chains
# Chain 24+N continues partition N's core_clk chain through the core_clk flops of row N, the
# flops nearest that partition in y. Chain 32 holds the hclk flops. The partitions' lane_clk
# chains pass through the top in the netlist.
set column_width 4.0
set rows {}
foreach lane {0 1 2 3 4 5 6 7} {
    set box [[$block findInst u_lane$lane] getBBox]
    lappend rows [list $lane [expr {([$box yMin] + [$box yMax]) / 2000.0}] [expr {[$box xMax] / 1000.0}]]
}

set row_flops [dict create]
foreach member [dict get $flops core_clk] {
    set nearest ""
    set distance 1e9
    foreach row $rows {
        set gap [expr {abs([lindex $member 1] - [lindex $row 1])}]
        if {$gap < $distance} {
            set distance $gap
            set nearest [lindex $row 0]
        }
    }
    dict lappend row_flops $nearest $member
}

foreach row $rows {
    lassign $row lane center east
    set chain [expr {24 + $lane}]
    set members [snake [dict get $row_flops $lane] $east $column_width]
    stitch $chain [instance_pin_net u_lane$lane {scan_out[3]}] $members "scan_out\[$chain\]" $report
}

set host_head [[$block findBTerm {scan_in[32]}] getBBox]
stitch 32 [port_net {scan_in[32]}] [snake [dict get $flops hclk] [expr {[$host_head xMin] / 1000.0}] $column_width] {scan_out[32]} $report

if {[dict size $flops] != 2} {
    error "scan flops on clocks [dict keys $flops], expected core_clk and hclk"
}
