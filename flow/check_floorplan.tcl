# Floorplan and scan targets on a placed database and the level's settings
set design $::env(DESIGN)
source $::env(SETTINGS)
read_db $::env(INPUT)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
proc check {name passed figure} {
    global failures
    if {$passed} {
        puts [format "PASS  %-22s %s" $name $figure]
    } else {
        puts [format "FAIL  %-22s %s" $name $figure]
        incr failures
    }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Utilization
# Cells, taps and macros over the core, as sign-off counts it; the partition holds 58%.
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
if {[info exists utilization_target]} {
    check utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
        [format "%.1f%% (target %g +- %g)" $utilization $utilization_target $utilization_tolerance]
} else {
    puts [format "INFO  %-22s %.1f%%" utilization $utilization]
}

# Keep-outs
# No standard cell may stand within the halo of a macro.
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keepout [$macro getBBox]
        set halo [expr {round($macro_halo * $dbu)}]
        if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo &&
            [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
            incr intruders
        }
    }
}
check keep-outs [expr {$intruders == 0}] \
    "$intruders cells within $macro_halo um of [llength $macros] macros"

# Pin sides
proc side {bterm} {
    global die
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    return inside
}
if {$design eq "cdr_lane"} {
    set sides {
        west {adc_data* phase_code* lane_clk lane_rst_n}
        east {*}
    }
} else {
    set sides {
        west {lane*}
        south {scan_in?32? scan_out?32? scan_en test_mode}
        east {fec_* core_clk core_rst_n scan_in* scan_out*}
        north {h*}
    }
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    incr counted
    foreach {wanted patterns} $sides {
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
                break
            }
        }
        if {$matched} break
    }
    if {[side $bterm] ne $wanted} {
        lappend misplaced "$name ([side $bterm], wanted $wanted)"
    }
}
check pin-sides [expr {[llength $misplaced] == 0}] \
    [string trim "[expr {$counted - [llength $misplaced]}] of $counted pins on their edge [lrange $misplaced 0 4]"]

# Macro orientation
# The deskew SRAM's pins face west toward its partition, the histogram SRAM's face east.
set wrong {}
set srams 0
foreach macro $macros {
    set master [[$macro getMaster] getName]
    if {$master eq "cdr_lane"} continue
    incr srams
    set box [$macro getBBox]
    set west 0
    set east 0
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        if {[$pin xMin] == [$box xMin]} { incr west }
        if {[$pin xMax] == [$box xMax]} { incr east }
    }
    set facing [expr {$west > $east ? "west" : "east"}]
    set wanted [dict get {fakeregfile_64x64 west fakeram7_256x32 east} $master]
    if {$facing ne $wanted} {
        lappend wrong "[$macro getName] faces $facing"
    }
}
check macro-orientation [expr {[llength $wrong] == 0}] \
    [string trim "[expr {$srams - [llength $wrong]}] of $srams SRAMs face their logic $wrong"]

# Scan cells
# Every register is a scan cell with its scan input connected and its enable on scan_en, except
# the synchronizer stages, the reset synchronizers' DFFASRHQNx1 and the spare flops, which stay
# out of the chains. A spare flop's clock pin must be tied, not on a clock tree.
# The chains themselves are traced and shifted by the scan shift simulation.
set scan_flops 0
set synchronizer_flops 0
set reset_flops 0
set spare_flops 0
set plain {}
set unstitched {}
set clocked_spares {}
set scan_enable [$block findNet scan_en]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]] && [regexp {^(SDF|DFF)} $name]} {
        incr spare_flops
        set clock_net [[$inst findITerm CLK] getNet]
        if {$clock_net eq "NULL" || ![string match spare_*_tie_net_* [$clock_net getName]]} {
            lappend clocked_spares [$inst getName]
        }
    } elseif {[string match DFFASRHQN* $name]} {
        incr reset_flops
    } elseif {[string match SDF* $name]} {
        incr scan_flops
        set si [[$inst findITerm SI] getNet]
        set se [[$inst findITerm SE] getNet]
        if {$si eq "NULL" || $se eq "NULL"} {
            lappend unstitched [$inst getName]
        }
    } elseif {[string match DFF* $name] || [string match ASYNC* $name]} {
        if {[regexp {stage[12]_reg} [$inst getName]]} {
            incr synchronizer_flops
        } else {
            lappend plain [$inst getName]
        }
    }
}
check scan-cells [expr {[llength $plain] == 0}] \
    [string trim "$scan_flops scan cells, $synchronizer_flops synchronizer stages, $reset_flops in reset synchronizers, $spare_flops spare flops, [llength $plain] plain registers [lrange $plain 0 4]"]
check spare-clocks [expr {[llength $clocked_spares] == 0}] \
    [string trim "[expr {$spare_flops - [llength $clocked_spares]}] of $spare_flops spare flops with a tied clock pin [lrange $clocked_spares 0 4]"]
check scan-stitched [expr {[llength $unstitched] == 0 && $scan_flops > 0}] \
    [string trim "[expr {$scan_flops - [llength $unstitched]}] of $scan_flops scan cells with scan input and enable connected [lrange $unstitched 0 4]"]

# Routing layers
# Signals stay at or below the level's top layer; above it only supply straps.
set top_signal [lindex $signal_layers 1]
set top_routing [[[$db getTech] findLayer $top_signal] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_routing} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
set supply_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                lappend supply_layers [[$box getTechLayer] getName]
            }
        }
    }
}
set supply_layers [lsort -unique -dictionary $supply_layers]
set top_supply [lindex $supply_layers end]
set wanted_supply [expr {$design eq "cdr_lane" ? $top_signal : "M9"}]
check signal-layers [expr {[llength $high_pins] == 0 && $top_signal eq [expr {$design eq "cdr_lane" ? "M6" : "M7"}]}] \
    "signals up to $top_signal, [llength $high_pins] pins above it"
check supply-layers [expr {$top_supply eq $wanted_supply}] \
    "grid on $supply_layers"

# Channels between the partitions
if {$design ne "cdr_lane"} {
    set boxes {}
    foreach macro $macros {
        if {[[$macro getMaster] getName] eq "cdr_lane"} {
            lappend boxes [list [[$macro getBBox] yMin] [[$macro getBBox] yMax]]
        }
    }
    set boxes [lsort -integer -index 0 $boxes]
    set widest 0.0
    for {set index 1} {$index < [llength $boxes]} {incr index} {
        set gap [expr {([lindex $boxes $index 0] - [lindex $boxes [expr {$index - 1}] 1]) / $dbu}]
        set widest [expr {max($widest, $gap)}]
    }
    check channels [expr {$widest <= $channel_max && [llength $boxes] == $partition_count}] \
        [format "%d partitions, widest channel %.2f um (at most %g)" [llength $boxes] $widest $channel_max]
}

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
