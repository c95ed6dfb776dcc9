# Spare-cell islands, placed and fixed ahead of global placement
source $::env(FLOW_DIR)/load.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc inst_box {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "spares: no instance $name"
    }
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc macros_of {master} {
    set boxes {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            set box [$inst getBBox]
            lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
    return [lsort -real -index 1 $boxes]
}

# Mean place of a port bus, or of some of its bits
proc port_centre {pattern {first 0} {count 0}} {
    set points {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        if {![string match $pattern $name]} continue
        if {$count > 0} {
            regexp {\[(\d+)\]} $name -> bit
            if {$bit < $first || $bit >= $first + $count} continue
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend points [list [um [$box xCenter]] [um [$box yCenter]]]
    }
    if {[llength $points] == 0} {
        error "spares: no port $pattern"
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Island targets
# Each island sits at the logic it serves, found from the partitions, SRAMs and ports of the
# floorplan (doc/specification.rst, Spare cells).
set islands {}
if {$design eq "edasich_cdr"} {
    set lanes {}
    for {set row 0} {$row < $partition_count} {incr row} {
        lappend lanes [inst_box u_lane$row]
    }
    set deskew_srams [macros_of fakeregfile_64x64]
    set histogram_srams [macros_of fakeram7_256x32]
    set core [$block getCoreArea]

    # The bridge strip lies between the partitions and the deskew SRAMs, the SRAM column gaps
    # between one row's deskew SRAM and the next, and the row logic east of the histogram SRAMs.
    set strip_x [expr {([lindex $lanes 0 2] + [lindex $deskew_srams 0 0]) / 2}]
    set column_x [expr {([lindex $deskew_srams 0 0] + [lindex $deskew_srams 0 2]) / 2}]
    set slice_x [expr {([lindex $histogram_srams 0 2] + [um [$core xMax]]) / 2}]

    # The slave and the top registers gather the eight bridges toward the AHB pins, in the strip
    # in the channels above partitions 5 and 4.
    set ahb_y [expr {([lindex $lanes 5 3] + [lindex $lanes 6 1]) / 2}]
    set registers_y [expr {([lindex $lanes 4 3] + [lindex $lanes 5 1]) / 2}]
    lappend islands [list ahb north $strip_x $ahb_y]

    # The AHB inputs run east along the north band and turn south into the strip past partition 7,
    # so their repeaters for a fix go at that corner.
    set band_y [expr {([lindex $lanes end 3] + [um [$core yMax]]) / 2}]
    lappend islands [list ports ports $strip_x $band_y]
    lappend islands [list registers north $strip_x $registers_y]

    # Deskew control drives fec_valid and takes fec_ready, at the middle of the east edge.
    lappend islands [list deskew_control row $column_x [lindex [port_centre fec_ready] 1]]

    for {set row 0} {$row < $partition_count} {incr row} {
        set sram_top [lindex $deskew_srams $row 3]
        lappend islands [list row$row row $column_x [expr {$sram_top + $spare_row_offset}]]
        lappend islands [list fec$row row $slice_x [lindex [port_centre fec_data* [expr {48 * $row}] 48] 1]]
    }
} else {
    set east [um [[$block getCoreArea] xMax]]
    lappend islands [list control lane [expr {$east - $spare_control_inset}] [lindex [port_centre reg_wdata*] 1]]
    lappend islands [list marker lane [expr {$east - $spare_marker_inset}] [lindex [port_centre rx_marker] 1]]
    lappend islands [list core lane [expr {$east - $spare_core_inset}] [lindex [port_centre rx_data*] 1]]
}

# Free sites
# A row's free intervals are what the taps, macros with their halos and the islands already
# placed leave of it.
set occupied {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        lappend occupied [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    } else {
        lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc row_free {row x_low x_high} {
    set box [$row getBBox]
    set low [expr {max($x_low, [$box xMin])}]
    set high [expr {min($x_high, [$box xMax])}]
    set taken {}
    foreach other $::occupied {
        lassign $other ox0 oy0 ox1 oy1
        if {$oy1 <= [$box yMin] || $oy0 >= [$box yMax] || $ox1 <= $low || $ox0 >= $high} continue
        lappend taken [list $ox0 $ox1]
    }
    set free {}
    set start $low
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span ox0 ox1
        if {$ox0 > $start} {
            lappend free [list $start $ox0]
        }
        set start [expr {max($start, $ox1)}]
    }
    if {$start < $high} {
        lappend free [list $start $high]
    }
    return $free
}

# Cells of an island
# Inputs are tied low through TIELO cells of the RVT library, so that the resize stage's tie
# repair, which works on the LVT ones, leaves them shared. The spare TIEHI cells are RVT for the
# same reason.
proc island_cells {island kit} {
    set cells {}
    foreach {type count} [dict get $::spare_kits $kit] {
        for {set index 1} {$index <= $count} {incr index} {
            set flavour [expr {[string match TIE* $type] ? "R" : "L"}]
            lappend cells [list spare_${island}_${type}_$index ${type}_ASAP7_75t_$flavour]
        }
    }
    return $cells
}

proc spare_inputs {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

# Placement
# Rows are taken nearest the target first, each filled over at most spare_island_width around it.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set counts {}
set spare_cells {}
set total 0
foreach island $islands {
    lassign $island name kit target_x target_y
    set cells [island_cells $name $kit]
    set inputs 0
    foreach cell $cells {
        incr inputs [llength [spare_inputs [$db findMaster [lindex $cell 1]]]]
    }
    set ties [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
    set all {}
    for {set index 1} {$index <= $ties} {incr index} {
        lappend all [list spare_${name}_tie_$index TIELOx1_ASAP7_75t_R]
    }
    lappend all {*}$cells

    set half [expr {round($spare_island_width / 2.0 * $dbu)}]
    set x_low [expr {round($target_x * $dbu) - $half}]
    set x_high [expr {round($target_x * $dbu) + $half}]
    set y [expr {round($target_y * $dbu)}]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= $x_low || [$box xMin] >= $x_high} continue
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$distance > $spare_island_reach * $dbu} continue
        lappend rows [list $row $distance]
    }
    set pending $all
    foreach entry [lsort -integer -index 1 $rows] {
        if {[llength $pending] == 0} break
        set row [lindex $entry 0]
        set origin [lindex [$row getOrigin] 0]
        foreach span [row_free $row $x_low $x_high] {
            lassign $span low high
            set x [expr {$origin + (($low - $origin + $site_width - 1) / $site_width) * $site_width}]
            while {[llength $pending] > 0} {
                lassign [lindex $pending 0] inst_name master_name
                set master [$db findMaster $master_name]
                if {$x + [$master getWidth] > $high} break
                set inst [odb::dbInst_create $block $master $inst_name]
                $inst setOrient [$row getOrient]
                $inst setLocation $x [[$row getBBox] yMin]
                $inst setPlacementStatus FIRM
                set box [$inst getBBox]
                lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                set x [expr {$x + [$master getWidth]}]
                set pending [lrange $pending 1 end]
            }
        }
    }
    if {[llength $pending] > 0} {
        error "spares: island $name has no room for [llength $pending] cells within $spare_island_reach um of its target"
    }

    # Tie nets
    set tie_index 0
    set load_count $spare_tie_fanout
    foreach cell $cells {
        set inst [$block findInst [lindex $cell 0]]
        foreach pin [spare_inputs [$inst getMaster]] {
            if {$load_count == $spare_tie_fanout} {
                incr tie_index
                set net [odb::dbNet_create $block spare_${name}_tie_net_$tie_index]
                [[$block findInst spare_${name}_tie_$tie_index] findITerm L] connect $net
                set load_count 0
            }
            [$inst findITerm $pin] connect $net
            incr load_count
        }
    }

    foreach cell $all {
        dict incr counts [regsub {_ASAP7.*} [lindex $cell 1] ""] 1
    }
    lappend spare_cells {*}$all
    incr total [llength $all]
    puts [format "island %-15s %-6s at (%.1f, %.1f) um: %d cells, %d tie cells" $name $kit $target_x $target_y \
        [llength $all] $ties]
}

# Supplies, then dont_touch
# global_connect skips dont_touch cells, so the supplies come first. Flops stay free of
# dont_touch: the tree builder stops on one (ODB-0370).
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach cell $spare_cells {
    if {![string match SDF* [lindex $cell 1]]} {
        [$block findInst [lindex $cell 0]] setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match spare_*_tie_net_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}

dict for {type count} $counts {
    puts [format "spares %-10s %d" $type $count]
}
puts "spares total $total"

write_db $::env(OUTPUT)
