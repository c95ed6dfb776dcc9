# Probe: port budgets with the reference register chosen with and without parasitics
#
# The SDC's at_mean_arrival picks, as each port's reference pin, the register whose clock
# arrival is nearest the mean at the time the SDC is read. The flow's stages from the clock
# tree on read the SDC before they estimate or extract parasitics, so the choice is made on
# arrivals without wires. ORDER=parasitics_first (the default) loads a routed top as sign-off
# does (parasitics, SDC, parasitics again); ORDER=sdc_first loads it in the flow stages' order,
# reports once without parasitics (as the final stage's summary did before it read its
# extraction back) and once with them. Each prints the chosen reference pins and their
# arrivals, the mean core_clk arrival and the worst setup and hold slack.
#
# Not a check: it judges nothing and is run by hand, with the loader's environment, e.g.
#   DESIGN=edasich_cdr BUILD_DIR=build/edasich_cdr SDC=constraints/edasich_cdr.sdc \
#   MACROS="fakeregfile_64x64 fakeram7_256x32" BLOCKS=cdr_lane FLOW_DIR=flow \
#   PLATFORM_DIR=$FLOW_HOME/platforms/asap7 THREADS=2 CORNER=slow ORDER=sdc_first \
#   INPUT=build/edasich_cdr/6_final.odb SPEF=build/edasich_cdr/6_final_slow.spef \
#   openroad -exit -no_splash -no_init -threads 2 tests/port_reference_probe.tcl
source $::env(FLOW_DIR)/load.tcl
set clock_tree_built 1
source $platform/setRC.tcl
set order [expr {[info exists ::env(ORDER)] ? $::env(ORDER) : "parasitics_first"}]

proc summary {label} {
    puts [format "%s mean_core_clk_ps %.1f" $label [mean_clock_arrival core_clk]]
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        set pin $::clock_arrival::chosen($key)
        set clock [lindex [split $key ,] 0]
        set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
        puts [format "%s reference %s at %.1f ps" $label $key [sta::time_sta_ui [lindex $arrival 1]]]
    }
    puts [format "%s setup_wns_ps %.1f" $label [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts [format "%s hold_wns_ps %.1f" $label [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

switch $order {
    parasitics_first {
        read_spef $::env(SPEF)
        read_sdc $::env(SDC)
        set_propagated_clock [all_clocks]
        # A set_load read after the parasitics is timed wrongly until they are read again.
        read_spef $::env(SPEF)
        summary parasitics_first
    }
    sdc_first {
        read_sdc $::env(SDC)
        set_propagated_clock [all_clocks]
        summary sdc_first,no_parasitics
        read_spef $::env(SPEF)
        summary sdc_first,parasitics
    }
    default {
        error "ORDER is parasitics_first or sdc_first, not $order"
    }
}
