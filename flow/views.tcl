# Timing view of a level at one corner: the partition for the top, the top for the chip
source $::env(FLOW_DIR)/load.tcl

# The view is written without port drivers: write_timing_model would count the clock port's
# driver into every arc.
set port_drivers 0
if {[string match *6_final* $::env(INPUT)] || [string match *4_cts* $::env(INPUT)]} {
    set clock_tree_built 1
}
read_sdc $::env(SDC)
source $platform/setRC.tcl

# A routed partition is extracted; an earlier one is estimated from its placement. Once the
# clock trees are built they are propagated, so the view carries their insertion.
if {[string match *6_final* $::env(INPUT)]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}
if {[llength [get_cells -quiet clkbuf*]] > 0} {
    set_propagated_clock [all_clocks]
}

# Input edges
# The level's parent holds every net into a data input to 60 ps, and the view states that bound
# as each input pin's max_transition, so the parent's repair keeps to it and its sign-off checks
# it. Setup checks and delays from the inputs are written for that edge, hold checks for an ideal
# one, which is the sharper bound for hold.
set input_transition 60
set data_inputs [all_inputs -no_clocks]
set_input_transition -max $input_transition $data_inputs
set_input_transition -min 0 $data_inputs

# The clock pins' insertion is written for a 20 ps edge, about what the parent's own buffer at
# each pin gives. An ideal edge put the lane's core_clk insertion at 52 ps, where the flat top of
# run T11 read 65 to 75 ps from the lane's first clock buffer.
set clock_inputs {}
foreach port [all_inputs] {
    if {[lsearch -exact $data_inputs $port] < 0} {
        lappend clock_inputs $port
    }
}
set_input_transition 20 $clock_inputs

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(OUTPUT)

# Input pin limits
set data_names {}
foreach port $data_inputs {
    lappend data_names [get_full_name $port]
}
set view [open $::env(OUTPUT)]
set lines [split [read $view] \n]
close $view
set view [open $::env(OUTPUT) w]
set group ""
foreach line $lines {
    if {[regexp {^\s*(pin|bus)\(} $line]} {
        set group $line
    }
    puts $view $line
    if {[regexp {^(\s*)direction : input;} $line -> indent] && [string match *pin(* $group]} {
        set name [regsub {^\s*pin\("?([^")]*)"?\).*} $group {\1}]
        if {[lsearch -exact $data_names $name] >= 0} {
            puts $view "${indent}max_transition : $input_transition;"
        }
    }
}
close $view
