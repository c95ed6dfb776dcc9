# Clock trees, then timing repair with the propagated clocks at the slow and fast corners
source $::env(FLOW_DIR)/load.tcl
read_sdc $::env(SDC)
source $platform/setRC.tcl

# The platform estimates clock wires at 51 ohm/um; the trees are routed on M5 and M6.
set_wire_rc -clock -layer M5

source $::env(FLOW_DIR)/clock_procs.tcl

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the
# registers. Their clock pins leave the net for the build and are then joined to the nearest
# leaf net of the register tree.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[lsearch $::env(MACROS) [[$inst getMaster] getName]] < 0} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
            lappend sram_clock_pins [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

if {[info exists clock_rejoin_clocks]} {
    rejoin_far_registers $clock_rejoin_clocks $clock_rejoin_reach
    estimate_parasitics -placement
}

# Leaves of sparse clocks that reach beyond the tree's cluster diameter are split.
if {[info exists clock_split_clocks]} {
    split_spread_leaves $clock_split_clocks $clock_leaf_span $clock_group_span $clock_split_buffer
    estimate_parasitics -placement
}

# Each SRAM joins the leaf net that gives it the earliest estimated arrival: the leaf driver's
# own arrival plus 1 ps for each micron to the pin.
set sram_joins {}
foreach entry $sram_clock_pins {
    lassign $entry iterm root_net
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_cost 1e18
    foreach net [leaf_nets $root_net] {
        set driver [$net getFirstOutput]
        set inst [$driver getInst]
        lassign [$inst getLocation] x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
        if {$distance > 60} continue
        set arrival [get_property [get_pins [$inst getName]/[[$driver getMTerm] getName]] arrival_max_rise]
        set cost [expr {$arrival + $distance}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf net for [[$iterm getInst] getName]"
    }
    $iterm connect $best
    lappend sram_joins [list $iterm $best $pin_x $pin_y]
    puts [format "%s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$best getName] $best_distance]
}

# A buffer halfway along each SRAM's wire splits it, so that the SRAM's pin and wire do not slow
# the leaf's registers: leaves that drove an SRAM 40 to 56 um away read 70 to 130 ps of clock
# slew at TT. The buffers go in once every SRAM has its leaf and the parasitics follow the new
# connections.
estimate_parasitics -placement
set sram_buffers 0
foreach join $sram_joins {
    lassign $join iterm net pin_x pin_y
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    set buffer [insert_buffer -buffer_cell $clock_sram_buffer \
        -load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
        -buffer_name sram_clock_[incr sram_buffers] -net_name sram_clock_net_$sram_buffers \
        -location [list [expr {($driver_x + $pin_x) / 2000.0}] [expr {($driver_y + $pin_y) / 2000.0}]]]
    mark_clock_buffer $buffer
}
puts "$sram_buffers SRAM clock pins buffered halfway to their leaf driver"

# Port budgets count from the registers' mean clock arrival once the tree is built, so the
# constraints are read again.
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

balance_clock_gates clock_delay {estimate_parasitics -placement}
balance_port_registers port_delay {estimate_parasitics -placement}
report_clock_latency

# Repair after the tree
repair_design
repair_timing -setup -repair_tns 100
repair_hold
detailed_placement

# Legalization and repair move the tree's buffers and gates: in a trial of the top, registers
# behind 30 gates arrived 15 to 73 ps after the median of the ungated ones once they had run,
# though the balance above had left none more than 20 ps late. The gates are balanced once more
# on the legal placement, and the delay buffers that this adds are legalized.
if {[info exists gate_late_window]} {
    estimate_parasitics -placement
    balance_clock_gates clock_delay_legal {estimate_parasitics -placement}
    detailed_placement
}
check_placement -verbose

write_db $::env(OUTPUT)
source $::env(FLOW_DIR)/report.tcl
