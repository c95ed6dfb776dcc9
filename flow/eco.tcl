# ECO on the routed design: electrical and timing repair on extracted parasitics, then an
# incremental route of the nets it touched
source $::env(FLOW_DIR)/load.tcl
set clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/clock_procs.tcl
set block [ord::get_db_block]

# Extracted parasitics for both corners
# The platform has one set of extraction rules, so both corners read the same SPEF.
set spef $build/eco.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
foreach corner $corners {
    read_spef -corner $corner $spef
}
report_check_types -max_slew -max_capacitance -violators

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
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_hold
detailed_placement

# Nets whose pins changed, or whose cells moved or changed size, lose their wires and are routed
# again.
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
set changed 0
dict for {name net} $touched {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr changed
}
puts "nets to route again: $changed"
global_route -end_incremental
detailed_route -output_drc $build/eco_drc.rpt -verbose 1

write_db $::env(OUTPUT)
