# Lane chains
# Chains 0 to 2 share the lane_clk flops in three bands from north to south, and chain 3 holds
# the core_clk flops. The ADC capture flops, on the falling edge, lead chain 0: a falling-edge
# flop ahead of rising-edge ones passes each bit on half a cycle later, so nothing is lost and
# no lockup latch is needed.
set east [expr {[[$block getDieArea] xMax] / 1000.0}]
set column_width 4.0

set falling {}
set rising {}
foreach member [dict get $flops lane_clk] {
    if {[lindex $member 3] eq "fall"} {
        lappend falling $member
    } else {
        lappend rising $member
    }
}
set share [expr {double([llength $falling] + [llength $rising]) / 3}]
set rising [lsort -real -decreasing -index 1 $rising]
set first_count [expr {round($share) - [llength $falling]}]
set second_end [expr {round(2 * $share) - [llength $falling] - 1}]
set lane_bands [list \
    [lrange $rising 0 [expr {$first_count - 1}]] \
    [lrange $rising $first_count $second_end] \
    [lrange $rising [expr {$second_end + 1}] end]]

set chain0 [concat [snake $falling $east $column_width] [snake [lindex $lane_bands 0] $east $column_width]]
stitch 0 [port_net {scan_in[0]}] $chain0 {scan_out[0]} $report
stitch 1 [port_net {scan_in[1]}] [snake [lindex $lane_bands 1] $east $column_width] {scan_out[1]} $report
stitch 2 [port_net {scan_in[2]}] [snake [lindex $lane_bands 2] $east $column_width] {scan_out[2]} $report
stitch 3 [port_net {scan_in[3]}] [snake [dict get $flops core_clk] $east $column_width] {scan_out[3]} $report

if {[dict size $flops] != 2} {
    error "scan flops on clocks [dict keys $flops], expected lane_clk and core_clk"
}
