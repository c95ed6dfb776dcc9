# Setup and hold of the top with its eight partitions flat
source checks/load_routed.tcl

# Worst paths
set paths $reports/flat_timing_${corner}_paths.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $paths

# Setup counts only at the slow corner; the fast corner is judged on hold alone.
set judged [dict get {slow {max min} fast {min}} $corner]
set rows [list [format "%-5s %9s  %s" check slack_ps "startpoint -> endpoint"]]
set lines {}
set failures 0
foreach delay {max min} {
    set check [dict get {max setup min hold} $delay]
    set ends [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        lappend lines [format "FAIL  %-5s no timed paths" $check]
        incr failures
        continue
    }
    foreach end [lrange $ends 0 9] {
        lappend rows [format "%-5s %9.1f  %s -> %s" $check [get_property $end slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    set wns [worst_slack -$delay]
    set tns [total_negative_slack -$delay]
    set verdict [expr {$delay ni $judged ? "INFO" : $wns >= 0 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failures
    }
    lappend lines [format "%s  %-5s WNS %.1f ps, TNS %.1f ps" $verdict $check $wns $tns]
}

# Phase code against laneN_clk at its pin
# The front end may count the phase-code budget from laneN_clk at the top's pin instead of the
# registers' mean arrival (design review, case 4): the code must then settle within the period
# less the external 360 ps and lane_clk's 27.1 ps setup uncertainty after the clock edge at the
# pin. The arrival at the port counts from that edge, tree included. Judged at the slow corner.
set external [expr {[info exists ::env(PHASE_CODE_EXTERNAL_PS)] ? $::env(PHASE_CODE_EXTERNAL_PS) : 360.0}]
set uncertainty 27.1
foreach lane $lanes {
    set ends [find_timing_paths -to [get_ports lane${lane}_phase_code*] -path_delay max \
        -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        lappend lines [format "FAIL  phase_code lane %d: no timed path" $lane]
        incr failures
        continue
    }
    set arrival [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
    set period [get_property [get_clocks lane${lane}_clk] period]
    set pin_slack [expr {$period - $external - $uncertainty - $arrival}]
    set verdict [expr {$corner ne "slow" ? "INFO" : $pin_slack >= 0 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failures
    }
    lappend lines [format "%s  phase_code lane %d: arrival %.1f ps after lane%d_clk at its pin, slack %.1f ps (%.0f ps external)" \
        $verdict $lane $arrival $lane $pin_slack $external]
}

set summary [open $reports/flat_timing_$corner.txt w]
foreach line [concat $rows $lines] {
    puts $line
    puts $summary $line
}
close $summary

if {$failures} {
    puts "flat timing $corner: $failures failed"
    exit 1
}
puts "flat timing $corner: all passed"
