# Clock sinks other than registers: partition clock pins and SRAM clock pins
# Each such sink hangs from the register tree through a buffer of its own. A partition's pin aims
# at the register tree's median less the partition's own insertion, which its slow timing view
# gives as max_clock_tree_path. An SRAM's pin aims clock_sink_sram_offset after the median, since
# the histogram increments that end at the SRAMs' inputs need the time.

proc view_insertion {master pin} {
    set path build/$master/${master}_slow.lib
    set view [open $path]
    set text [read $view]
    close $view
    set start [string first "pin(\"$pin\")" $text]
    set arc [string first "max_clock_tree_path" $text $start]
    set next_pin [string first "pin(" $text [expr {$start + 4}]]
    if {$start < 0 || $arc < 0 || ($next_pin >= 0 && $arc > $next_pin) ||
        ![regexp -start $arc {cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> insertion]} {
        error "no max_clock_tree_path for $pin in $path"
    }
    return $insertion
}

# Buffers on ungated nets of a clock, from its port net down
proc tree_nets {root_net} {
    set nets {}
    set pending [list $root_net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    return $nets
}

proc is_clock_sink {iterm} {
    global clock_sink_masters
    set master [[$iterm getInst] getMaster]
    return [expr {[lsearch $clock_sink_masters [$master getName]] >= 0 &&
        ([[$iterm getMTerm] getSigType] eq "CLOCK" || [regexp {^(core_)?[rw]?clk$} [[$iterm getMTerm] getName]])}]
}

# Sinks of a clock with their target arrival at the pin
proc clock_sinks {root_net target} {
    global clock_sink_sram_offset
    set sinks {}
    foreach net [tree_nets $root_net] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![is_clock_sink $iterm]} continue
            set master [[$iterm getInst] getMaster]
            set insertion [expr {-$clock_sink_sram_offset}]
            if {[lsearch $::env(BLOCKS) [$master getName]] >= 0} {
                set insertion [view_insertion [$master getName] [[$iterm getMTerm] getName]]
            }
            lappend sinks [list $iterm [expr {$target - $insertion}]]
        }
    }
    return $sinks
}

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc pin_arrival {iterm} {
    return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

# Median arrival of a clock's registers, gated ones included
proc register_median {root_net} {
    lassign [tree_registers $root_net] registers gates
    foreach gate $gates {
        lappend registers {*}[lindex [tree_registers [[$gate findITerm GCLK] getNet]] 0]
    }
    set arrivals [lsort -real [lmap pin $registers {get_property [get_pins $pin] arrival_max_rise}]]
    return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

# The chain of buffers that drives one sink alone
proc own_buffers {iterm} {
    set buffers {}
    set net [$iterm getNet]
    while {[llength [$net getITerms]] == 2} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        lappend buffers $inst
        set net [[$inst findITerm A] getNet]
    }
    return $buffers
}

proc remove_dangling_buffers {root_net} {
    set removed 0
    while 1 {
        set dangling {}
        foreach net [tree_nets $root_net] {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [llength [$net getITerms]] > 1} continue
            lappend dangling [$driver getInst] $net
        }
        if {[llength $dangling] == 0} break
        foreach {inst net} $dangling {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
    }
    return $removed
}

proc net_driver_arrival {net} {
    set driver [$net getFirstOutput]
    return [get_property [get_pins [pin_name $driver]] arrival_max_rise]
}

proc distance_um {inst x y} {
    lassign [$inst getLocation] inst_x inst_y
    return [expr {(abs($inst_x - $x) + abs($inst_y - $y)) / 1000.0}]
}
