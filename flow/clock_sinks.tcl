# Partition and SRAM clock pins hung from the register tree at their target arrival
source $::env(FLOW_DIR)/load.tcl
set clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/clock_procs.tcl
source $::env(FLOW_DIR)/clock_sink_procs.tcl
estimate_parasitics -placement

# The tree builder gives the partitions a macro tree of their own, balanced with the register
# tree by chains of delay buffers, and the clock tree stage hangs each SRAM on a leaf through a
# buffer halfway. In run T11 the partitions' registers arrived 346.6 to 425.0 ps and the SRAM
# pins 379.0 to 447.1 ps, where the top's registers spread over 328.5 to 389.6 ps. Here each of
# those sinks loses its own buffers and is hung again from the net of the register tree that
# brings it nearest its target, through one buffer near the pin.
set block [ord::get_db_block]
set root_net [[$block findBTerm $clock_sink_clock] getNet]
set target [register_median $root_net]
set sinks [clock_sinks $root_net $target]
puts [format "%s: register median %.1f ps, %d other sinks" $clock_sink_clock $target [llength $sinks]]

# Before
foreach sink $sinks {
    lassign $sink iterm wanted
    puts [format "before  %-40s %7.1f ps, target %7.1f ps" [pin_name $iterm] [pin_arrival $iterm] $wanted]
}

# Own buffers off
foreach sink $sinks {
    lassign $sink iterm wanted
    set buffers [own_buffers $iterm]
    if {[llength $buffers] == 0} continue
    set parent [[[lindex $buffers end] findITerm A] getNet]
    $iterm disconnect
    $iterm connect $parent
}
puts "buffers left without loads and removed: [remove_dangling_buffers $root_net]"
estimate_parasitics -placement

# Hang each sink
# The estimate of a sink's arrival from a net is the net's driver arrival, a fixed buffer delay
# and a wire term; after each pass the measured error of each sink corrects its own estimate.
set candidates {}
foreach net [tree_nets $root_net] {
    if {[$net getFirstOutput] eq "NULL"} continue
    lappend candidates $net
}
set sink_buffers {}
set corrections {}
set count 0
foreach sink $sinks {
    lassign $sink iterm wanted
    lassign [$iterm getAvgXY] found pin_x pin_y
    set buffer [insert_buffer -buffer_cell $clock_sink_buffer -load_pins [get_pins [pin_name $iterm]] \
        -buffer_name ${clock_sink_clock}_sink_[incr count] -net_name ${clock_sink_clock}_sink_net_$count \
        -location [list [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0}]]]
    mark_clock_buffer $buffer
    dict set sink_buffers [pin_name $iterm] [$block findInst [get_full_name $buffer]]
    dict set corrections [pin_name $iterm] 0.0
}

for {set pass 0} {$pass < 3} {incr pass} {
    set arrivals {}
    foreach net $candidates {
        set arrival [net_driver_arrival $net]
        if {$arrival ne ""} {
            dict set arrivals [$net getName] $arrival
        }
    }
    set moved 0
    foreach sink $sinks {
        lassign $sink iterm wanted
        set name [pin_name $iterm]
        set buffer [dict get $sink_buffers $name]
        lassign [$iterm getAvgXY] found pin_x pin_y
        set input [$buffer findITerm A]
        set current [$input getNet]
        set error [expr {[pin_arrival $iterm] - $wanted}]
        if {abs($error) <= $clock_sink_window && $pass > 0} continue
        if {$pass > 0} {
            set driver [[$current getFirstOutput] getInst]
            set estimate [expr {[dict get $arrivals [$current getName]] + $clock_sink_buffer_delay + \
                $clock_sink_wire_delay * [distance_um $driver $pin_x $pin_y]}]
            dict set corrections $name [expr {[pin_arrival $iterm] - $estimate}]
        }
        set best ""
        set best_error 1e9
        foreach net $candidates {
            if {![dict exists $arrivals [$net getName]]} continue
            set driver [[$net getFirstOutput] getInst]
            set distance [distance_um $driver $pin_x $pin_y]
            if {$distance > $clock_sink_reach} continue
            set estimate [expr {[dict get $arrivals [$net getName]] + $clock_sink_buffer_delay + \
                $clock_sink_wire_delay * $distance + [dict get $corrections $name]}]
            # Early is mended by delay buffers afterwards, late is not.
            set miss [expr {$estimate > $wanted ? 2 * ($estimate - $wanted) : $wanted - $estimate}]
            if {$miss < $best_error} {
                set best $net
                set best_error $miss
            }
        }
        if {$best eq "" || $best eq $current} continue
        $input disconnect
        $input connect $best
        set driver [[$best getFirstOutput] getInst]
        lassign [$driver getLocation] driver_x driver_y
        set distance [distance_um $driver $pin_x $pin_y]
        set share [expr {$distance > 2 * $clock_sink_near ? 0.5 : 1.0}]
        $buffer setLocation [expr {int($pin_x + ($driver_x - $pin_x) * (1 - $share))}] \
            [expr {int($pin_y + ($driver_y - $pin_y) * (1 - $share))}]
        incr moved
    }
    estimate_parasitics -placement
    puts "pass $pass: $moved sinks hung from another net"
    if {$moved == 0 && $pass > 0} break
}
puts "buffers left without loads and removed: [remove_dangling_buffers $root_net]"
estimate_parasitics -placement

# Early sinks take delay buffers ahead of their own buffer.
set delays 0
foreach sink $sinks {
    lassign $sink iterm wanted
    set buffer [dict get $sink_buffers [pin_name $iterm]]
    set early [expr {$wanted - [pin_arrival $iterm]}]
    set steps [expr {int(round(($early - $clock_sink_window / 2.0) / $clock_delay_step))}]
    lassign [$buffer getLocation] x y
    for {set index 0} {$index < $steps} {incr index} {
        set delay [insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins [$buffer getName]/A] \
            -buffer_name ${clock_sink_clock}_sink_delay_[incr delays] \
            -net_name ${clock_sink_clock}_sink_delay_net_$delays -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]]
        mark_clock_buffer $delay
    }
}
estimate_parasitics -placement

# After
set target [register_median $root_net]
foreach sink $sinks {
    lassign $sink iterm wanted
    puts [format "after   %-40s %7.1f ps, target %7.1f ps" [pin_name $iterm] [pin_arrival $iterm] $wanted]
}
puts [format "%s: register median %.1f ps after, %d delay buffers" $clock_sink_clock $target $delays]

# Non-default rules off the clock's nets
# With the tree's nine rules kept on core_clk's nets, the global route stage's repair stopped
# after this stage with GRT-0228 (an edge usage of 65535) in a trial of run T12; without them it
# ran.
foreach net [tree_nets $root_net] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

detailed_placement
check_placement -verbose
write_db $::env(OUTPUT)
