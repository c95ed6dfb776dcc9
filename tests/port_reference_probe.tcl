# Probe: port budgets with the reference register chosen on extracted parasitics
#
# The SDC's at_mean_arrival picks, as each port's reference pin, the register whose clock
# arrival is nearest the mean at the time the SDC is read. The flow's stages after the clock
# tree read the SDC before they estimate or extract parasitics, so the choice is made on
# arrivals without wires. This probe loads a routed top the other way round (parasitics, SDC,
# parasitics again, as sign-off does) and prints the chosen pins, the mean core_clk arrival and
# the worst setup and hold slack, to set beside the flow's final summary.
#
# Not a check: it judges nothing and is run by hand, with the loader's environment, e.g.
#   DESIGN=edasich_cdr BUILD_DIR=build/edasich_cdr SDC=constraints/edasich_cdr.sdc \
#   MACROS="fakeregfile_64x64 fakeram7_256x32" BLOCKS=cdr_lane FLOW_DIR=flow \
#   PLATFORM_DIR=$FLOW_HOME/platforms/asap7 THREADS=2 CORNER=slow \
#   INPUT=build/edasich_cdr/6_final.odb SPEF=build/edasich_cdr/6_final_slow.spef \
#   openroad -exit -no_splash -no_init -threads 2 tests/port_reference_probe.tcl
source $::env(FLOW_DIR)/load.tcl
set clock_tree_built 1
source $platform/setRC.tcl
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts "reference $key"
}
# A set_load read after the parasitics is timed wrongly until they are read again.
read_spef $::env(SPEF)
puts [format "mean_core_clk_ps %.1f" [mean_clock_arrival core_clk]]
report_checks -from [get_ports fec_ready] -path_delay min -digits 1
puts [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
