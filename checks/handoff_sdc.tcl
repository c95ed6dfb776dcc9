# Stand-alone hand-off SDC against the slacks of the original SDC, on the same layout and corner
source $::env(FLOW_DIR)/load.tcl
source $platform/setRC.tcl
set sdc $::env(CHECK_SDC)
set record $::env(RECORD)
set tolerance 0.1

# Inputs
foreach file [list $sdc $record] {
    if {![file isfile $file] || [file size $file] == 0} {
        puts "FAIL  input $file is missing or empty"
        exit 1
    }
}

# The file must stand alone: no sign-off helper and no reference pin.
set file [open $sdc]
set text [read $file]
close $file
foreach word {/opt/signoff at_mean_arrival mean_clock_arrival -reference_pin} {
    if {[string first $word $text] >= 0} {
        puts "FAIL  $sdc still uses $word"
        exit 1
    }
}

# Parasitics and constraints
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}
read_sdc $sdc

# Slacks of the stand-alone file
# The worst setup and hold slack of each path group, and of each port, as flow/handoff_sdc.tcl
# records them. The lane and core clocks have no common period, which OpenSTA repeats on every
# search; set_max_delay bounds their crossings.
suppress_message STA 1010
report_worst_slack -max
report_worst_slack -min
set slacks {}
foreach group [sta::path_group_names] {
    foreach delay {max min} {
        set slack none
        foreach end [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
            set end_slack [get_property $end slack]
            if {$slack eq "none" || $end_slack < $slack} {
                set slack $end_slack
            }
        }
        dict set slacks [list group $group $delay] $slack
    }
}
foreach port [concat [all_inputs] [all_outputs]] {
    dict set slacks [list port [get_full_name $port] max] [get_property $port slack_max]
    dict set slacks [list port [get_full_name $port] min] [get_property $port slack_min]
}

# Comparison
# Both files must name the same path groups and ports; a slack matches within the tolerance,
# or as the same word where a group has no path or a port is unconstrained.
set file [open $record]
set lines [split [string trim [read $file]] \n]
close $file
set expected {}
foreach line $lines {
    if {[llength $line] != 4 || [lindex $line 0] ni {group port}} {
        puts "FAIL  unparsed line in $record: $line"
        exit 1
    }
    dict set expected [lrange $line 0 2] [lindex $line 3]
}
set rows {}
set mismatches {}
set ports 0
set largest 0.0
dict for {key original} $expected {
    lassign $key kind name delay
    set check [dict get {max setup min hold} $delay]
    if {![dict exists $slacks $key]} {
        lappend mismatches [format "FAIL  %s %s %s: in the original only" $check $kind $name]
        continue
    }
    set alone [dict get $slacks $key]
    dict unset slacks $key
    set same [expr {$alone eq $original}]
    if {!$same && [string is double -strict $original] && [string is double -strict $alone]} {
        set difference [expr {abs($alone - $original)}]
        set same [expr {$difference <= $tolerance}]
        if {$same} {
            set largest [expr {max($largest, $difference)}]
        }
    }
    if {$kind eq "port"} {
        incr ports
    }
    set line [format "%-5s %-5s %-5s %-30s original %12s  stand-alone %12s" \
        [expr {$same ? "PASS" : "FAIL"}] $check $kind $name $original $alone]
    if {!$same} {
        lappend mismatches $line
    } elseif {$kind eq "group"} {
        lappend rows $line
    }
}
dict for {key alone} $slacks {
    lassign $key kind name delay
    lappend mismatches [format "FAIL  %s %s %s: in the stand-alone file only" [dict get {max setup min hold} $delay] $kind $name]
}
if {$ports == 0} {
    lappend mismatches "FAIL  no port slack was compared"
}

foreach line $rows {
    puts $line
}
foreach line [lrange $mismatches 0 19] {
    puts $line
}
if {[llength $mismatches]} {
    puts "handoff SDC $sdc: [llength $mismatches] slacks differ from the original by more than $tolerance ps"
    exit 1
}
puts [format "PASS  ports: setup and hold of %d" [expr {$ports / 2}]]
puts [format "handoff SDC %s: every slack within %s ps of the original, the largest difference %.4f ps" $sdc $tolerance $largest]
