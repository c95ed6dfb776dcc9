# Detailed route
source $::env(FLOW_DIR)/load.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

detailed_route -output_drc $build/route_drc.rpt -verbose 1

write_db $::env(OUTPUT)
