# Clock insertion and skew by partition instance, from each clock's port
source checks/load_routed.tcl

# Sinks
# Insertion is the late arrival of the register's active edge less that edge's arrival at the
# clock port, so the port's driving cell counts as part of the tree. Skew is the spread of the
# late insertions; the derates between early and late are left to setup and hold. Clock gates
# are no sinks, the SRAMs' clock pins are.
set insertions [dict create]
foreach clock [all_clocks] {
    if {[get_property $clock is_virtual]} continue
    set name [get_name $clock]
    set source [lindex [get_property $clock sources] 0]
    foreach edge {rise fall} {
        set origin [get_property $source arrival_max_$edge]
        foreach pin [all_registers -${edge}_clock $name -edge_triggered -clock_pins] {
            set group [lindex [split [get_full_name $pin] /] 0]
            if {![regexp {^u_lane[0-7]$} $group]} {
                set group $level
            }
            dict lappend insertions [list $name $group] [expr {[get_property $pin arrival_max_$edge] - $origin}]
        }
    }
}
set unclocked {}
foreach sram [get_cells -quiet * -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $sram -filter "lib_pin_name =~ *clk"] {
        if {![llength [get_property $pin clocks]]} {
            lappend unclocked [get_full_name $pin]
        }
        foreach clock [get_property $pin clocks] {
            set source [lindex [get_property $clock sources] 0]
            dict lappend insertions [list [get_name $clock] $level] \
                [expr {[get_property $pin arrival_max_rise] - [get_property $source arrival_max_rise]}]
        }
    }
}

# Table
set summary [open $reports/clock_tree_${level}_$corner.txt w]
set header [format "%-10s %-12s %6s %10s %10s %8s" clock instance sinks min_ps max_ps skew_ps]
puts $header
puts $summary $header
foreach key [lsort -dictionary [dict keys $insertions]] {
    set times [lsort -real [dict get $insertions $key]]
    set line [format "%-10s %-12s %6d %10.1f %10.1f %8.1f" {*}$key [llength $times] \
        [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
    puts $line
    puts $summary $line
}

# Limits
# core_clk counts every register and SRAM of the whole design, each lane clock its own
# partition. The lane alone takes its share: 120 ps of core_clk's 590 and all but the top's
# 15 ps of lane_clk's 350.
if {$level eq "edasich_cdr"} {
    set limits [list core_clk $level 590 100]
    foreach lane $lanes {
        lappend limits core_clk u_lane$lane 590 100
    }
    lappend limits core_clk * 590 100
    foreach lane $lanes {
        lappend limits lane${lane}_clk u_lane$lane 350 80
    }
} else {
    set limits {core_clk * 120 100 lane_clk * 335 80}
}
set failures 0
if {[llength $unclocked]} {
    set line "FAIL  [llength $unclocked] SRAM clock pins without a clock: [lrange $unclocked 0 3]"
    puts $line
    puts $summary $line
    incr failures
}
foreach {name groups insertion_max skew_max} $limits {
    set times {}
    dict for {key values} $insertions {
        if {[lindex $key 0] eq $name && [string match $groups [lindex $key 1]]} {
            lappend times {*}$values
        }
    }
    set where [expr {$groups eq "*" ? "all" : $groups}]
    if {![llength $times]} {
        set line [format "FAIL  %-10s %-12s no register clock pins found" $name $where]
        incr failures
    } else {
        set times [lsort -real $times]
        set insertion [lindex $times end]
        set skew [expr {$insertion - [lindex $times 0]}]
        set verdict [expr {$insertion <= $insertion_max && $skew <= $skew_max ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            incr failures
        }
        set line [format "%s  %-10s %-12s insertion %.1f ps (at most %g), skew %.1f ps (at most %g), %d sinks" \
            $verdict $name $where $insertion $insertion_max $skew $skew_max [llength $times]]
    }
    puts $line
    puts $summary $line
}
close $summary

if {$failures} {
    puts "clock tree $level $corner: $failures failed"
    exit 1
}
puts "clock tree $level $corner: all passed"
