# Generates the stand-alone hand-off SDC of a level for one mode at one corner, and the slacks it must reproduce
source $::env(FLOW_DIR)/load.tcl
source $platform/setRC.tcl
set mode $::env(MODE)
set output $::env(OUTPUT)

# Parasitics
# The routed level reads its extraction; a trial database before routing is estimated. The
# helper times the design while the SDC is read, so the parasitics come first, as in sign-off.
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

# Constraints as sign-off reads them
set clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
        set_propagated_clock $clock
    }
}

# Applied constraints
# write_sdc puts each port delay on a line of its own, with its reference pin.
set applied [file rootname $output]_applied.sdc
write_sdc -no_timestamp -digits 4 $applied
set file [open $applied]
set lines [split [read $file] \n]
close $file

# Reference pins as numbers
# OpenSTA counts a port delay from the reference pin's late clock arrival for -max and its early
# arrival for -min, outputs included. The arrival is added to an input delay, since the data
# leaves that much later, and taken from an output delay, since the capture comes that much
# later. It counts from the clock's rising edge at its port, which the helper's pins see upright;
# a reference on a falling edge or a pin of several clocks stops the run.
set pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{([^{}]+)\}\] (.*)-reference_pin \[get_pins \{([^{}]+)\}\] (\[get_ports \{[^{}]+\}\])$}
set references {}
set written {}
foreach line $lines {
    if {![string match *-reference_pin* $line]} {
        lappend written $line
        continue
    }
    if {![regexp $pattern $line -> command delay clock flags name port]} {
        error "unparsed reference pin in $applied: $line"
    }
    if {[string match *-clock_fall* $flags]} {
        error "a reference pin on the falling edge of $clock is not handled: $line"
    }
    set pin [get_pins $name]
    set clocks [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]
    if {$clocks ne [list $clock]} {
        error "$name has the clocks {$clocks}, not $clock alone"
    }
    set edge [sta::time_sta_ui [[get_clocks $clock] time rise]]
    set early [expr {[get_property $pin arrival_min_rise] - $edge}]
    set late [expr {[get_property $pin arrival_max_rise] - $edge}]
    dict set references $clock $name [list $early $late]

    set sides [regexp -all -inline -- {-max|-min} $flags]
    if {![llength $sides]} {
        set sides {-max -min}
    }
    set flags [string trim [regsub -all -- {-max |-min } $flags ""]]
    foreach side $sides {
        set arrival [expr {$side eq "-max" ? $late : $early}]
        set moved [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
        lappend written [format "%s %.4f -clock \[get_clocks {%s}\] %s %s %s" $command $moved $clock $flags $side $port]
    }
}

# Stand-alone SDC
set file [open $output w]
puts $file "# $design, $mode mode at the $corner corner, written by flow/handoff_sdc.tcl from constraints/${design}_$mode.sdc"
puts $file "# The original counts the port budgets from each clock's mean register arrival, through the clock"
puts $file "# pin of the register named below; here they count from the clock port's edge, with that arrival"
puts $file "# added in, and hold only for this layout at this corner."
puts $file "set_units -time ps -capacitance fF"
dict for {clock pins} $references {
    dict for {name times} $pins {
        puts $file [format "# %s at %s: %.4f ps early, %.4f ps late" $clock $name {*}$times]
    }
}
foreach line $written {
    puts $file $line
}
close $file

# Slacks to reproduce
# The worst setup and hold slack of each path group, and of each port. The lane and core clocks
# have no common period, which OpenSTA repeats on every search; set_max_delay bounds their crossings.
suppress_message STA 1010
report_worst_slack -max
report_worst_slack -min

# Each group's worst slack is taken over the worst path of every endpoint. With a group path count
# of 1, OpenSTA gave the trial top's path delay group 313 to 399 ps from one search to the next,
# where its worst path has 291 ps.
set record [open [file rootname $output].slack w]
foreach group [sta::path_group_names] {
    foreach delay {max min} {
        set slack none
        foreach end [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
            set end_slack [get_property $end slack]
            if {$slack eq "none" || $end_slack < $slack} {
                set slack $end_slack
            }
        }
        puts $record [list group $group $delay $slack]
    }
}
foreach port [concat [all_inputs] [all_outputs]] {
    puts $record [list port [get_full_name $port] max [get_property $port slack_max]]
    puts $record [list port [get_full_name $port] min [get_property $port slack_min]]
}
close $record
