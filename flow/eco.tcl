# ECO on the routed design: electrical and timing repair on extracted parasitics
# A routed design with no slew, capacitance, setup or hold miss on its extracted parasitics
# passes through unchanged. Otherwise the repair runs, and since the detailed router routes
# every net that has a guide, every signal net loses its wires and the whole design is routed
# again on the global route's guides, the repaired nets on their new ones.
source $::env(FLOW_DIR)/load.tcl
set clock_tree_built 1
source $platform/setRC.tcl
source $::env(FLOW_DIR)/clock_procs.tcl
set block [ord::get_db_block]

# Extracted parasitics for both corners, and the SDC after them
# The platform has one set of extraction rules, so both corners read the same SPEF.
# at_mean_arrival picks each port's reference register from the arrivals at the time the SDC is
# read, so the SDC is read once the wires are, as in the final stage and in sign-off: read before
# them, it chose a core_clk register 25 ps ahead of the mean on run T17, and on run T18 this
# stage's repair left the fec_ready paths 14.9 ps short at SS by sign-off's reference. A set_load
# read after the parasitics is timed wrongly until they are read again.
set spef $build/eco.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
foreach corner $corners {
    read_spef -corner $corner $spef
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $spef
}
report_check_types -max_slew -max_capacitance -violators

set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
puts [format "extracted: %d slew and %d capacitance misses, setup %.1f ps, hold %.1f ps" \
    $slew_misses $cap_misses [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}]]
# The extraction drops the router's patches from the wires, so a design that passes goes on as
# the routed database itself, not as this session's copy.
# A level may leave a small setup miss to the threshold-swap stage that follows (eco_swap_reach
# in its settings, in ps), since those swaps keep every wire, where this stage's repair routes the
# whole design again: on the top that took about an hour in run T13, and moved every wire.
set swap_reach [expr {[info exists eco_swap_reach] ? $eco_swap_reach * 1e-12 : 0}]
if {$slew_misses == 0 && $cap_misses == 0 && $setup_slack >= -$swap_reach && $hold_slack >= 0} {
    if {$setup_slack < 0} {
        puts "setup within the threshold swaps' reach: the routed design passes through to them"
    } else {
        puts "nothing to repair: the routed design passes through"
    }
    file copy -force $::env(INPUT) $::env(OUTPUT)
    exit
}

# Snapshot of every net's pins, to find the nets the repair changes
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}
set before [net_pins]
set locations [dict create]
foreach inst [$block getInsts] {
    dict set locations [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# The margins are the level's settings (eco_slew_margin in percent, route_setup_margin in ps):
# the route that follows changes wires that the extraction read.
set slew_margin [expr {[info exists eco_slew_margin] ? $eco_slew_margin : 0}]
set setup_margin [expr {[info exists route_setup_margin] ? $route_setup_margin : 0}]
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold
detailed_placement

# Nets whose pins changed, or whose cells moved or changed size, for the log
set after [net_pins]
set touched [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
        dict set touched $name $net
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $locations $name] &&
        [dict get $locations $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set touched [$net getName] $net
        }
    }
}
puts "nets that the repair touched: [dict size $touched]"
global_route -end_incremental
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
}
puts "nets routed again: $rerouted"
detailed_route -output_drc $build/eco_drc.rpt -verbose 1

write_db $::env(OUTPUT)
