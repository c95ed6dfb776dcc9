# Clock ECO on the routed top: delay buffers ahead of early leaves and sinks, larger drivers for
# late ones
# The tree stages balance on estimated parasitics, which did not hold after routing in run T11
# (core_clk skew 118.6 ps at SS). Here the routed design is extracted, and every register leaf
# and every partition or SRAM clock pin that lies further than clock_eco_window from the register
# median of its clock is moved toward it: an early one takes delay buffers ahead of its driver, a
# late one a larger driver. An edit is made only where the slack it costs is there, judged on the
# extracted parasitics at both corners. Only the nets that an edit touches lose their wires and
# are routed again. As in the threshold swap stage, CHOOSE extracts and lists the edits, and APPLY
# reads the routed design again, makes them and routes.
source $::env(FLOW_DIR)/load.tcl
set clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/clock_procs.tcl
source $::env(FLOW_DIR)/clock_sink_procs.tcl
set block [ord::get_db_block]
set edits_file $build/clock_eco_edits.txt
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

proc extract_for_corners {name} {
    global build corners platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/$name.spef
    foreach corner $corners {
        read_spef -corner $corner $build/$name.spef
    }
}

# Worst slacks at an instance: setup and hold at its data inputs and from its outputs
proc data_slacks {inst} {
    set slacks [dict create in_setup 1e9 in_hold 1e9 out_setup 1e9 out_hold 1e9]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND CLOCK} || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins [pin_name $iterm]]
        if {[$iterm isInputSignal] && [get_property $pin is_clock]} continue
        set side [expr {[$iterm isInputSignal] ? "in" : "out"}]
        foreach {check property} {setup slack_max hold slack_min} {
            foreach edge {rise fall} {
                set slack [get_property $pin ${property}_$edge]
                if {$slack ne "" && $slack < [dict get $slacks ${side}_$check]} {
                    dict set slacks ${side}_$check $slack
                }
            }
        }
    }
    return $slacks
}

# The net one buffer up the tree from a clock net, or nothing at the port
proc parent_net {net} {
    set upper [$net getFirstOutput]
    if {$upper eq "NULL" || ![string match BUF* [[[$upper getInst] getMaster] getName]]} {
        return ""
    }
    set parent [[[$upper getInst] findITerm A] getNet]
    if {[$parent getFirstOutput] eq "NULL"} {
        return ""
    }
    return $parent
}

# Groups: each register leaf of the ungated tree, and each partition or SRAM clock pin through its
# own buffer. A group is moved by its driver: delay buffers go ahead of it, or it grows one size.
proc clock_groups {root_net target} {
    set groups {}
    foreach net [leaf_nets $root_net] {
        set arrival [net_arrival $net]
        if {$arrival eq ""} continue
        set insts {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [is_register [$iterm getInst]]} {
                lappend insts [$iterm getInst]
            }
        }
        lappend groups [list [[$net getFirstOutput] getInst] [expr {$arrival - $target}] $insts]
    }
    foreach sink [clock_sinks $root_net $target] {
        lassign $sink iterm wanted
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        lappend groups [list [$driver getInst] [expr {[pin_arrival $iterm] - $wanted}] [list [$iterm getInst]]]
    }
    return $groups
}

proc larger_master {master} {
    global clock_eco_sizes
    regexp {^(BUFx[0-9a-z]+)_(ASAP7_75t_[A-Z]+)$} $master -> size flavour
    set index [lsearch $clock_eco_sizes $size]
    if {$index < 0 || $index == [llength $clock_eco_sizes] - 1} {
        return ""
    }
    return [lindex $clock_eco_sizes [expr {$index + 1}]]_$flavour
}

if {$::env(PHASE) eq "CHOOSE"} {
    extract_for_corners clock_eco
    set edits {}
    foreach clock $clock_eco_clocks {
        set root_net [[$block findBTerm $clock] getNet]
        set target [register_median $root_net]
        foreach group [clock_groups $root_net $target] {
            lassign $group driver offset insts
            if {abs($offset) <= $clock_eco_window} continue
            set slacks [dict create in_setup 1e9 in_hold 1e9 out_setup 1e9 out_hold 1e9]
            foreach inst $insts {
                dict for {key value} [data_slacks $inst] {
                    if {$value < [dict get $slacks $key]} {
                        dict set slacks $key $value
                    }
                }
            }
            set hold [expr {min([dict get $slacks in_hold], [dict get $slacks out_hold])}]
            set setup [expr {min([dict get $slacks in_setup], [dict get $slacks out_setup])}]
            if {$offset < 0} {
                # A later clock costs hold at the group's inputs and setup from its outputs.
                set steps [expr {int(round((-$offset - $clock_eco_window / 2.0) / $clock_delay_step))}]
                set room [expr {min([dict get $slacks in_hold], [dict get $slacks out_setup]) - $clock_eco_margin}]
                set steps [expr {min($steps, int(floor($room / $clock_delay_step)))}]
                set verdict [expr {$steps > 0 ? "delay $steps" : "no room"}]
                if {$steps > 0} {
                    lappend edits [list delay [$driver getName] $steps]
                }
            } else {
                # An earlier clock costs setup at the group's inputs and hold from its outputs. A
                # late group moves its driver's input up the tree while that keeps it within the
                # window, and takes a larger driver otherwise.
                set room [expr {min([dict get $slacks in_setup], [dict get $slacks out_hold]) - $clock_eco_margin}]
                set levels 0
                set gain 0.0
                set net [[$driver findITerm A] getNet]
                while {$levels < 3} {
                    set parent [parent_net $net]
                    if {$parent eq ""} break
                    set step_gain [expr {[net_driver_arrival $net] - [net_driver_arrival $parent]}]
                    if {$offset - $gain - $step_gain < -$clock_eco_window || $gain + $step_gain > $room} break
                    set gain [expr {$gain + $step_gain}]
                    incr levels
                    set net $parent
                    if {$offset - $gain <= $clock_eco_window} break
                }
                set master [larger_master [[$driver getMaster] getName]]
                if {$levels > 0} {
                    set verdict [format "up %d levels, %.1f ps earlier" $levels $gain]
                    lappend edits [list lift [$driver getName] $levels]
                } elseif {$master ne "" && $room > 0} {
                    set verdict "resize $master"
                    lappend edits [list resize [$driver getName] $master]
                } else {
                    set verdict "left late"
                }
            }
            puts [format "%s: %-45s %+7.1f ps from the median %.1f ps, hold %.1f, setup %.1f ps: %s" \
                $clock [$driver getName] $offset $target $hold $setup $verdict]
        }
    }
    set file [open $edits_file w]
    foreach edit $edits {
        puts $file $edit
    }
    close $file
    puts "[llength $edits] clock edits chosen"
    exit
}

# APPLY
set file [open $edits_file r]
set edits [split [string trim [read $file]] \n]
close $file
if {[llength $edits] == 0} {
    puts "no clock edits: the routed design passes through"
    file copy -force $::env(INPUT) $::env(OUTPUT)
    exit
}
global_route -start_incremental
set touched {}
set new_insts {}
set count 0
set db [ord::get_db]
foreach edit $edits {
    lassign $edit action name argument
    set inst [$block findInst $name]
    switch $action {
        delay {
            lassign [$inst getLocation] x y
            for {set step 0} {$step < $argument} {incr step} {
                set buffer [insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins $name/A] \
                    -buffer_name clock_eco_[incr count] -net_name clock_eco_net_$count \
                    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]]
                mark_clock_buffer $buffer
                lappend new_insts [$block findInst [get_full_name $buffer]]
            }
        }
        resize {
            $inst swapMaster [$db findMaster $argument]
            lappend new_insts $inst
        }
        lift {
            set input [$inst findITerm A]
            set old [$input getNet]
            set net $old
            for {set level 0} {$level < $argument} {incr level} {
                set net [parent_net $net]
            }
            $input disconnect
            $input connect $net
            dict set touched [$old getName] $old
            dict set touched [$net getName] $net
        }
    }
    puts "$action $name $argument"
}

# Only the new and resized cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
global_route -end_incremental
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "[llength $new_insts] cells added or resized, [dict size $touched] nets routed again"
detailed_route -output_drc $build/clock_eco_drc.rpt -verbose 1
write_db $::env(OUTPUT)

# Check on a fresh extraction
extract_for_corners clock_eco_after
foreach clock $clock_eco_clocks {
    set root_net [[$block findBTerm $clock] getNet]
    set target [register_median $root_net]
    set offsets [lsort -real [lmap group [clock_groups $root_net $target] {lindex $group 1}]]
    puts [format "%s after: register median %.1f ps, groups from %+.1f to %+.1f ps" $clock $target \
        [lindex $offsets 0] [lindex $offsets end]]
}
puts [format "after the clock ECO: %d slew and %d capacitance misses, setup %.1f ps, hold %.1f ps" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
