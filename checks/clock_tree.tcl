# Clock insertion and skew by partition instance, from each clock's port
source checks/load_routed.tcl

# Sinks
# Insertion is the late arrival of the register's active edge less that edge's arrival at the
# clock port, so the port's driving cell counts as part of the tree. Skew is the spread of the
# late insertions; the derates between early and late are left to setup and hold. Clock gates
# are no sinks, the SRAMs' clock pins are.
set insertions [dict create]
set registers [dict create]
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
            set insertion [expr {[get_property $pin arrival_max_$edge] - $origin}]
            dict lappend insertions [list $name $group] $insertion

            # all_registers returns the SRAMs' read clock pins as well, so they are kept out of
            # the top's own registers.
            if {$group ne $level || ![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
                dict lappend registers [list $name $group] $insertion
            }
        }
    }
}
set unclocked {}
set sram_pins [dict create]
foreach sram [get_cells -quiet * -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $sram -filter "lib_pin_name =~ *clk"] {
        if {![llength [get_property $pin clocks]]} {
            lappend unclocked [get_full_name $pin]
        }
        foreach clock [get_property $pin clocks] {
            set source [lindex [get_property $clock sources] 0]
            set insertion [expr {[get_property $pin arrival_max_rise] - [get_property $source arrival_max_rise]}]
            dict lappend insertions [list [get_name $clock] $level] $insertion
            dict set sram_pins [get_name $clock] [get_full_name $pin] $insertion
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

# core_clk arrivals at the top
# These rows show where the skew builds up: each partition's core_clk pin and the registers
# behind it, every SRAM clock pin and the top's own registers. They set no limit, but a pin that
# is missing or not timed fails the check instead of printing a number.
set failures 0
proc finite {values} {
    foreach value $values {
        if {![string is double -strict $value] || [string match -nocase *inf* $value]
                || [string match -nocase *nan* $value]} {
            return 0
        }
    }
    return [llength $values]
}
proc median {sorted} {
    set middle [expr {[llength $sorted] / 2}]
    if {[llength $sorted] % 2} {
        return [lindex $sorted $middle]
    }
    return [expr {([lindex $sorted $middle - 1] + [lindex $sorted $middle]) / 2.0}]
}
proc arrival_row {group sinks pin sorted} {
    set columns [list $pin - - - - - -]
    if {[llength $sorted]} {
        set first [lindex $sorted 0]
        set last [lindex $sorted end]
        set columns [list $pin $first [median $sorted] $last - - [expr {$last - $first}]]
        if {$pin ne "-"} {
            lset columns 4 [expr {$first - $pin}]
            lset columns 5 [expr {$last - $pin}]
        }
    }
    set columns [lmap value $columns {expr {$value eq "-" ? "-" : [format %.1f $value]}}]
    return [format "%-30s %6d %8s %8s %9s %8s %10s %10s %8s" $group $sinks {*}$columns]
}
if {$level eq "edasich_cdr"} {
    set clock core_clk
    set origin [get_property [lindex [get_property [get_clocks $clock] sources] 0] arrival_max_rise]
    set lines [list [format "%-30s %6s %8s %8s %9s %8s %10s %10s %8s" "$clock arrival" sinks pin_ps \
        min_ps median_ps max_ps own_min_ps own_max_ps skew_ps]]

    # Partitions
    # The partition's core_clk pin is hierarchical and has no timing node (its arrival reads
    # -INF), so the pin is timed at the partition's first clock cell input, which the net
    # reaches through both SPEFs.
    foreach lane $lanes {
        set instance u_lane$lane
        if {[get_pins -quiet $instance/$clock] eq ""} {
            lappend lines [format "FAIL  %-10s %-12s no %s pin" $clock $instance $clock]
            incr failures
            continue
        }
        set entries {}
        set net [get_nets -quiet $instance/$clock]
        if {$net ne ""} {
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                if {![get_property $pin is_hierarchical]} {
                    lappend entries [get_property $pin arrival_max_rise]
                }
            }
        }
        set times {}
        if {[dict exists $registers [list $clock $instance]]} {
            set times [dict get $registers [list $clock $instance]]
        }
        if {![finite $entries] || ![finite [list $origin]] || ![finite $times]} {
            lappend lines [format "FAIL  %-10s %-12s pin or registers not timed: %d pin loads, %d registers" \
                $clock $instance [llength $entries] [llength $times]]
            incr failures
            continue
        }
        set entry [expr {[tcl::mathfunc::min {*}$entries] - $origin}]
        lappend lines [arrival_row $instance [llength $times] $entry [lsort -real $times]]
    }

    # SRAM clock pins
    set srams {}
    if {[dict exists $sram_pins $clock]} {
        set srams [dict get $sram_pins $clock]
    }
    if {![dict size $srams]} {
        lappend lines [format "FAIL  %-10s %-12s no SRAM clock pins found" $clock $level]
        incr failures
    }
    foreach name [lsort -dictionary [dict keys $srams]] {
        set time [dict get $srams $name]
        if {![finite [list $time]]} {
            lappend lines [format "FAIL  %-10s %-12s %s not timed: %s" $clock $level $name $time]
            incr failures
            continue
        }
        lappend lines [arrival_row $name 1 $time {}]
    }

    # Top registers and all sinks
    # Each SRAM clock pin counts once here, so the all row can have fewer sinks than the limit
    # lines below, which take the SRAMs' read clock pins twice.
    set times {}
    if {[dict exists $registers [list $clock $level]]} {
        set times [dict get $registers [list $clock $level]]
    }
    if {[finite $times]} {
        lappend lines [arrival_row "$level registers" [llength $times] - [lsort -real $times]]
    } else {
        lappend lines [format "FAIL  %-10s %-12s own registers not found or not timed" $clock $level]
        incr failures
    }
    set times [dict values $srams]
    dict for {key values} $registers {
        if {[lindex $key 0] eq $clock} {
            lappend times {*}$values
        }
    }
    if {[finite $times]} {
        lappend lines [arrival_row all [llength $times] - [lsort -real $times]]
    } else {
        lappend lines [format "FAIL  %-10s %-12s sinks not found or not timed" $clock all]
        incr failures
    }

    foreach line $lines {
        puts $line
        puts $summary $line
    }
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
