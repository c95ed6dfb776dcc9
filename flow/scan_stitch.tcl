# Scan chains stitched by location on the global placement
source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]

# Clock of each scan flop
# The clock net is followed back through clock gates and buffers to its port.
proc clock_port {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            return [[lindex $bterms 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            ICG* { set net [[$inst findITerm CLK] getNet] }
            BUF* { set net [[$inst findITerm A] getNet] }
            default { error "clock net [$net getName] driven by [$inst getName]" }
        }
    }
    error "clock net [$net getName] too deep"
}

set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master] || [string match spare_* [$inst getName]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    set edge [expr {[string match SDFL* $master] ? "fall" : "rise"}]
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list [expr {$x / 1000.0}] [expr {$y / 1000.0}] $inst $edge]
}
dict for {clock members} $flops {
    puts "scan flops on $clock: [llength $members]"
}

# Order within a chain
# The chain leaves its head towards the far side along the upper half of its flops and comes
# back along the lower half, in columns that alternate direction, so that it ends near its
# head again.
proc snake {members head_x column_width} {
    if {[llength $members] == 0} {
        return {}
    }
    set by_y [lsort -real -index 1 $members]
    set half [expr {[llength $by_y] / 2}]
    set lower [lrange $by_y 0 [expr {$half - 1}]]
    set upper [lrange $by_y $half end]
    set xs [lsort -real [lmap member $members {lindex $member 0}]]
    set from_east [expr {$head_x > ([lindex $xs 0] + [lindex $xs end]) / 2}]
    set ordered {}
    foreach part [list $upper $lower] outbound {1 0} {
        set columns [dict create]
        foreach member $part {
            dict lappend columns [expr {int(floor([lindex $member 0] / $column_width))}] $member
        }
        set keys [lsort -integer [dict keys $columns]]
        if {$from_east == $outbound} {
            set keys [lreverse $keys]
        }
        set up 0
        foreach key $keys {
            set column [lsort -real -index 1 [dict get $columns $key]]
            if {!$up} {
                set column [lreverse $column]
            }
            lappend ordered {*}$column
            set up [expr {!$up}]
        }
    }
    return $ordered
}

# Chain ends
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc instance_pin_net {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "${inst_name}_$pin"]
        $iterm connect $net
    }
    return $net
}

# The output port is driven by a buffer from the tie cell in the netlist; that buffer's input
# moves to the chain's last flop.
proc connect_tail {port net} {
    set port_net [port_net $port]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} {
                error "$port is driven by [$inst getName]"
            }
            set input [$inst findITerm A]
            $input disconnect
            $input connect $net
            return
        }
    }
    error "$port has no driver"
}

proc stitch {chain head_net members tail_port report} {
    set previous $head_net
    foreach member $members {
        set inst [lindex $member 2]
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            error "[$inst getName] is already on a chain"
        }
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
            [$inst findITerm QN] connect $previous
        }
        puts $report "$chain [$inst getName] [lindex $member 3]"
    }
    connect_tail $tail_port $previous
    puts "chain $chain: [llength $members] flops"
}

proc split_by_y {members count} {
    set sorted [lsort -real -decreasing -index 1 $members]
    set groups {}
    set size [expr {double([llength $sorted]) / $count}]
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {round($index * $size)}]
        set last [expr {round(($index + 1) * $size) - 1}]
        lappend groups [lrange $sorted $first $last]
    }
    return $groups
}

set report [open $::env(BUILD_DIR)/scan_chains.txt w]
source $::env(FLOW_DIR)/scan_chains_$design.tcl
close $report

# Every scan flop is on a chain
set unstitched 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        incr unstitched
    }
}
if {$unstitched > 0} {
    error "$unstitched scan flops are on no chain"
}

write_db $::env(OUTPUT)
