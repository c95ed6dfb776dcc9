# Clock balancing after the tree, shared by the clock tree and global route stages

# Leaf nets of the register tree: nets below the root, through the tree's buffers, that clock
# plain (ungated) registers.
proc leaf_nets {root_net} {
    set leaves {}
    set pending [list $root_net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set has_register 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match BUF* $master]} {
                set output [[$iterm getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            } elseif {[string match SDF* $master] || [string match DFF* $master]} {
                set has_register 1
            }
        }
        if {$has_register} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc tree_registers {net} {
    set registers {}
    set gates {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            switch -glob [[$inst getMaster] getName] {
                BUF* {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend pending $output
                    }
                }
                ICG* { lappend gates $inst }
                SDF* - DFF* { lappend registers [$inst getName]/CLK }
            }
        }
    }
    return [list $registers $gates]
}

# Nets that the balance's buffers make are clock nets, so that no repair buffers them as data.
# insert_buffer returns the buffer, whose name gets a number appended.
proc mark_clock_buffer {buffer} {
    set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            $net setSigType CLOCK
        }
    }
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc net_arrival {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match SDF* $master] || [string match DFF* $master]} {
            lappend pins [[$iterm getInst] getName]/CLK
        }
    }
    if {[llength $pins] == 0} {
        return ""
    }
    return [mean_arrival $pins]
}

proc is_register {inst} {
    return [string match {[SD][DF]F*} [[$inst getMaster] getName]]
}

# Spread leaves
# Where a clock's registers are sparse, the tree builder's leaves can reach well beyond its cluster
# diameter: at the top, hclk leaves of a BUFx8 and 15 to 22 registers stretched over up to 190 um
# of the deskew strip and gave 159 ps of clock slew at TT. Each leaf of the named clocks whose
# registers span more than leaf_span along either axis gets one buffer for each run of registers
# within leaf_group_span along that axis, so that every register of the leaf stays one buffer
# deeper than before and none is left on the long wire.
proc split_spread_leaves {clocks leaf_span group_span buffer_cell} {
    set block [ord::get_db_block]
    set count 0
    foreach clock $clocks {
        set port_net [[$block findBTerm [get_name [get_property [get_clocks $clock] sources]]] getNet]
        foreach net [leaf_nets $port_net] {
            set sinks {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {![is_register $inst]} continue
                lassign [$iterm getAvgXY] found x y
                lappend sinks [list [$inst getName]/[[$iterm getMTerm] getName] $x $y]
            }
            if {[llength $sinks] < 2} continue
            set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
            set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
            set span_x [expr {([lindex $xs end] - [lindex $xs 0]) / 1000.0}]
            set span_y [expr {([lindex $ys end] - [lindex $ys 0]) / 1000.0}]
            if {max($span_x, $span_y) <= $leaf_span} continue
            set axis [expr {$span_y > $span_x ? 2 : 1}]
            set groups {}
            set group {}
            set start ""
            foreach sink [lsort -integer -index $axis $sinks] {
                set position [expr {[lindex $sink $axis] / 1000.0}]
                if {$start ne "" && $position - $start > $group_span} {
                    lappend groups $group
                    set group {}
                    set start ""
                }
                if {$start eq ""} {
                    set start $position
                }
                lappend group $sink
            }
            lappend groups $group
            foreach group $groups {
                set sum_x 0.0
                set sum_y 0.0
                foreach sink $group {
                    set sum_x [expr {$sum_x + [lindex $sink 1]}]
                    set sum_y [expr {$sum_y + [lindex $sink 2]}]
                }
                set size [llength $group]
                set pins {}
                foreach sink $group {
                    lappend pins [get_pins [lindex $sink 0]]
                }
                incr count
                set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
                    -buffer_name leaf_split_$count -net_name leaf_split_net_$count \
                    -location [list [expr {$sum_x / $size / 1000.0}] [expr {$sum_y / $size / 1000.0}]]]
                mark_clock_buffer $buffer
            }
            puts [format "%s: %d registers over %.1f x %.1f um split into %d groups" \
                [$net getName] [llength $sinks] $span_x $span_y [llength $groups]]
        }
    }
    puts "$count leaf split buffers"
}

# Far registers
# Sink clustering can leave a register far from its leaf driver: in run R1.1 two row-2 histogram
# registers hung on a row-0 leaf 114 um away and read 100 ps of clock slew at TT, beyond what any
# driver size mends. A register further than reach from its leaf driver moves to the nearest leaf
# of the same ungated tree, which keeps its clock and enable.
proc rejoin_far_registers {clocks reach} {
    set block [ord::get_db_block]
    set moved 0
    foreach clock $clocks {
        set port_net [[$block findBTerm [get_name [get_property [get_clocks $clock] sources]]] getNet]
        set drivers {}
        foreach net [leaf_nets $port_net] {
            lassign [[$net getFirstOutput] getAvgXY] found x y
            lappend drivers [list $net $x $y]
        }
        foreach entry $drivers {
            lassign $entry net driver_x driver_y
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] || ![is_register [$iterm getInst]]} continue
                lassign [$iterm getAvgXY] found x y
                set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / 1000.0}]
                if {$distance <= $reach} continue
                set best $net
                set best_distance $distance
                foreach other $drivers {
                    lassign $other other_net other_x other_y
                    set other_distance [expr {(abs($x - $other_x) + abs($y - $other_y)) / 1000.0}]
                    if {$other_distance < $best_distance} {
                        set best $other_net
                        set best_distance $other_distance
                    }
                }
                if {$best eq $net} continue
                $iterm disconnect
                $iterm connect $best
                incr moved
                puts [format "%s: %.1f um from %s, moved to %s at %.1f um" [[$iterm getInst] getName] \
                    $distance [$net getName] [$best getName] $best_distance]
            }
        }
    }
    puts "$moved far registers moved to a nearer leaf"
}

# Clock gate balance
# The tree builder drives the clock gates from a tree of their own, and the registers behind
# a gate came out about 35 ps ahead of the ungated ones. Buffers ahead of each gate's clock
# pin bring the mean of its registers to the median of the ungated registers of its clock.
# A gate whose registers arrive more than gate_late_window after that median instead moves its
# clock pin one buffer up the tree, once: at the top, the registers of a few histogram and
# read-data gates arrived 40 to 60 ps after the median and set the upper end of core_clk's skew.
# Without a parasitics command the deficits are measured once and not checked again, and no
# gate moves.
proc balance_clock_gates {prefix parasitics} {
    global clock_delay_buffer clock_delay_step gate_late_window
    set delay_count 0
    foreach clock [all_clocks] {
        if {[get_property $clock is_virtual]} continue
        set port_net [[[ord::get_db_block] findBTerm [get_name [get_property $clock sources]]] getNet]
        lassign [tree_registers $port_net] plain gates
        if {[llength $gates] == 0 || [llength $plain] == 0} continue
        set arrivals [lsort -real [lmap pin $plain {get_property [get_pins $pin] arrival_max_rise}]]
        set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
        if {$parasitics ne "" && [info exists gate_late_window]} {
            set moved 0
            foreach gate $gates {
                set gated [lindex [tree_registers [[$gate findITerm GCLK] getNet]] 0]
                if {[llength $gated] == 0} continue
                set late [expr {[mean_arrival $gated] - $target}]
                if {$late <= $gate_late_window} continue
                set clock_iterm [$gate findITerm CLK]
                set driver [[$clock_iterm getNet] getFirstOutput]
                if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
                set parent [[[$driver getInst] findITerm A] getNet]
                if {$parent eq "NULL" || $parent eq $port_net} continue
                $clock_iterm disconnect
                $clock_iterm connect $parent
                puts [format "%s: registers %.1f ps after the median, clock pin moved from %s to %s" \
                    [$gate getName] $late [[$driver getNet] getName] [$parent getName]]
                incr moved
            }
            if {$moved > 0} {
                eval $parasitics
            }
        }
        for {set pass 0} {$pass < ($parasitics eq "" ? 1 : 3)} {incr pass} {
            set added 0
            foreach gate $gates {
                set gated [lindex [tree_registers [[$gate findITerm GCLK] getNet]] 0]
                if {[llength $gated] == 0} continue
                set deficit [expr {$target - [mean_arrival $gated]}]
                set count [expr {int(round($deficit / $clock_delay_step))}]
                lassign [$gate getLocation] x y
                for {set index 0} {$index < $count} {incr index} {
                    incr delay_count
                    set buffer [insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins [$gate getName]/CLK] \
                        -buffer_name ${prefix}_$delay_count -net_name ${prefix}_net_$delay_count \
                        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]]
                    mark_clock_buffer $buffer
                    incr added
                }
            }
            puts [format "%s: median of ungated registers %.1f ps, %d delay buffers added in pass %d" \
                [get_name $clock] $target $added $pass]
            if {$added == 0} break
            if {$parasitics ne ""} {
                eval $parasitics
            }
        }
    }
}

# Port register groups
# Registers on port paths must lie within 30 ps of their clock's mean arrival. Each one that is
# further out moves to the leaf net within reach whose registers arrive nearest the mean, and
# one still early takes delay buffers ahead of its clock pin. Registers are found by walking the
# netlist from the ports through combinational cells.
proc port_registers {} {
    global port_register_inputs port_register_outputs
    set port_registers {}
    set block [ord::get_db_block]
    foreach pattern $port_register_inputs {
        foreach port [get_ports $pattern] {
            set pending [list [[$block findBTerm [get_name $port]] getNet]]
            set seen {}
            while {[llength $pending] > 0} {
                set net [lindex $pending 0]
                set pending [lrange $pending 1 end]
                if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
                dict set seen [$net getName] 1
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} continue
                    set inst [$iterm getInst]
                    if {[is_register $inst]} {
                        dict set port_registers [$inst getName] $inst
                    } elseif {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
                        foreach output [$inst getITerms] {
                            if {[$output isOutputSignal]} {
                                lappend pending [$output getNet]
                            }
                        }
                    }
                }
            }
        }
    }
    foreach pattern $port_register_outputs {
        foreach port [get_ports $pattern] {
            set pending [list [[$block findBTerm [get_name $port]] getNet]]
            set seen {}
            while {[llength $pending] > 0} {
                set net [lindex $pending 0]
                set pending [lrange $pending 1 end]
                if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
                dict set seen [$net getName] 1
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} continue
                set inst [$driver getInst]
                if {[is_register $inst]} {
                    dict set port_registers [$inst getName] $inst
                } elseif {![[$inst getMaster] isBlock]} {
                    foreach input [$inst getITerms] {
                        if {[$input isInputSignal]} {
                            lappend pending [$input getNet]
                        }
                    }
                }
            }
        }
    }
    return $port_registers
}

# Sinks on a clock net. A leaf takes moved registers only up to port_register_leaf_sinks, about
# the tree's cluster size: leaves that took 89 registers broke the clock-pin slew limit.
proc leaf_sinks {net} {
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr sinks
        }
    }
    return $sinks
}

# Moves change clock nets behind the parasitics estimator's back, which needs a parasitics
# command to follow them; without one (after global route) only delay buffers are added.
proc balance_port_registers {prefix parasitics} {
    global clock_delay_buffer clock_delay_step port_register_window port_register_reach \
        port_register_leaf_sinks
    set port_registers [port_registers]
    puts "registers on port paths: [dict size $port_registers]"
    set delay_count 0
    foreach clock [all_clocks] {
        if {[get_property $clock is_virtual]} continue
        set port_net [[[ord::get_db_block] findBTerm [get_name [get_property $clock sources]]] getNet]
        lassign [tree_registers $port_net] plain gates
        set all_registers $plain
        foreach gate $gates {
            lappend all_registers {*}[lindex [tree_registers [[$gate findITerm GCLK] getNet]] 0]
        }
        if {[llength $all_registers] == 0} continue
        set mean [mean_arrival $all_registers]
        set leaves {}
        set leaf_names {}
        foreach net [leaf_nets $port_net] {
            set arrival [net_arrival $net]
            if {$arrival ne ""} {
                lappend leaves [list $net $arrival]
                dict set leaf_names [$net getName] 1
            }
        }
        set moved 0
        set delayed 0
        set moved_names {}
        dict for {name inst} $port_registers {
            set clock_iterm [$inst findITerm CLK]
            set current_net [$clock_iterm getNet]
            if {[lsearch -exact $all_registers $name/CLK] < 0} continue
            set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
            if {abs($arrival - $mean) <= $port_register_window} continue
            lassign [$inst getLocation] x y
            set best ""
            set best_error [expr {abs($arrival - $mean)}]
            foreach leaf $leaves {
                lassign $leaf net leaf_arrival
                if {[leaf_sinks $net] >= $port_register_leaf_sinks} continue
                set driver [[$net getFirstOutput] getInst]
                lassign [$driver getLocation] driver_x driver_y
                if {(abs($driver_x - $x) + abs($driver_y - $y)) / 1000.0 > $port_register_reach} continue
                set error [expr {abs($leaf_arrival - $mean)}]
                if {$error < $best_error - 5} {
                    set best $net
                    set best_error $error
                }
            }
            # Registers behind a clock gate stay on it.
            if {$parasitics ne "" && $best ne "" && [dict exists $leaf_names [$current_net getName]]} {
                $clock_iterm disconnect
                $clock_iterm connect $best
                dict set moved_names $name 1
                incr moved
            }
        }
        if {$parasitics ne ""} {
            eval $parasitics
        }
        dict for {name inst} $port_registers {
            if {[lsearch -exact $all_registers $name/CLK] < 0} continue
            set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
            set count [expr {int(round(($mean - $arrival - $port_register_window / 2.0) / $clock_delay_step))}]
            lassign [$inst getLocation] x y
            for {set index 0} {$index < $count} {incr index} {
                incr delay_count
                set buffer [insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins $name/CLK] \
                    -buffer_name ${prefix}_$delay_count -net_name ${prefix}_net_$delay_count \
                    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]]
                mark_clock_buffer $buffer
                incr delayed
            }
        }
        if {$parasitics ne ""} {
            eval $parasitics
        }
        puts [format "%s: mean arrival %.1f ps, %d port registers moved to other leaves, %d delay buffers" \
            [get_name $clock] $mean $moved $delayed]
    }
}

# Hold repair
# Hold repair may use the level's delay cells, which the other repairs must not take. The
# buffer trees of the inputs with the tightest setup budget stay untouched, so that a hold buffer
# goes on the branch that needs it instead of on the shared trunk.
proc repair_hold {} {
    global hold_protected_inputs hold_delay_cells hold_margin hold_buffer_percent
    set protected_nets {}
    foreach port [get_ports -quiet $hold_protected_inputs] {
        set pending [list [[[ord::get_db_block] findBTerm [get_name $port]] getNet]]
        while {[llength $pending] > 0} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            lappend protected_nets [get_nets [$net getName]]
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [string match {[BI][UN][FV]*} [[[$iterm getInst] getMaster] getName]]} {
                    lappend pending [[[$iterm getInst] findITerm Y] getNet]
                }
            }
        }
    }
    if {[llength $protected_nets] > 0} {
        set_dont_touch $protected_nets
    }
    unset_dont_use [get_lib_cells $hold_delay_cells]
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
    set_dont_use [get_lib_cells $hold_delay_cells]
    if {[llength $protected_nets] > 0} {
        unset_dont_touch $protected_nets
    }
}
