# Top outline, partitions, SRAMs and pins
source $::env(FLOW_DIR)/load.tcl
read_sdc $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {round($value * $::dbu)}]
}
proc snap {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Sizes from the views
set lane_master [$db findMaster cdr_lane]
set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]
set deskew_master [$db findMaster fakeregfile_64x64]
set histogram_master [$db findMaster fakeram7_256x32]
set sram_width [expr {double([$deskew_master getWidth]) / $dbu}]

# Partition pitch
set pitch [snap [expr {$lane_height + $channel_min}] [expr {$strap_pitch / 2}]]
set channel [expr {$pitch - $lane_height}]
if {$channel > $channel_max} {
    error "channel of $channel um between partitions exceeds $channel_max um"
}

# Outline
# West to east: the partitions, the deskew strip, the two SRAMs back to back, and the row
# slice logic by the FEC pins; the AHB region lies north of the rows. A grid of 0.432 um
# keeps every macro's M4 and M5 pins on the top's tracks.
set grid 0.432
set core_margin 1.08
set strip_right [expr {$core_margin + $port_strip}]
set lane_x [snap [expr {$strip_right + $macro_halo}] $grid]
set deskew_x [snap [expr {$lane_x + $lane_width + $deskew_strip}] $grid]
set histogram_x [snap [expr {$deskew_x + $sram_width + $sram_gap}] $grid]
set die_width [snap [expr {$histogram_x + $sram_width + $slice_strip + $east_margin}] $grid]
set rows_top [expr {$south_margin + $partition_count * $pitch}]
set die_height [snap [expr {$rows_top + $north_height}] 2.16]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, partition pitch %.2f um, channel %.2f um" $die_width $die_height $pitch $channel]

# Partitions and SRAMs
# Each row holds its partition, the deskew SRAM with its pins facing west toward the
# partition, and the histogram SRAM mirrored so that its pins face east toward the slice.
proc place_fixed {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus FIRM
}

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {![regexp {(\d+)} $name -> lane]} continue
    set row_y [expr {$south_margin + $lane * $pitch}]
    switch $master {
        cdr_lane {
            place_fixed $inst $lane_x $row_y R0
        }
        fakeregfile_64x64 {
            set height [expr {double([$deskew_master getHeight]) / $dbu}]
            set y [snap [expr {$row_y + ($lane_height - $height) / 2}] 2.16]
            place_fixed $inst $deskew_x $y R0
        }
        fakeram7_256x32 {
            set height [expr {double([$histogram_master getHeight]) / $dbu}]
            set y [snap [expr {$row_y + ($lane_height - $height) / 2}] 2.16]
            place_fixed $inst $histogram_x $y MY
        }
    }
}

# Keep-out over the partition column
# No top cell stands in the channels or beside a partition: the column loses its rows and is
# blocked for placement. West of it, a strip of rows holds the buffers of the ports that are
# wired to the partitions' front-end pins.
set column_left [um $strip_right]
set column_right [um [expr {$lane_x + $lane_width + $macro_halo}]]
set column_top [um $rows_top]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $column_right || [$box yMin] >= $column_top} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set west_sites [expr {($column_left - [$box xMin]) / $site_width}]
    set east_sites [expr {([$box xMax] - $column_right) / $site_width}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] \
        $orient HORIZONTAL $west_sites $site_width
    odb::dbRow_create $block $name $site [expr {[$box xMax] - $east_sites * $site_width}] [$box yMin] \
        $orient HORIZONTAL $east_sites $site_width
}
odb::dbBlockage_create $block $column_left 0 $column_right $column_top

# Pins
# place_pin reports every pin whose centre it moves in by half the pin's length.
suppress_message PPL 70
proc place_on_edge {name side position} {
    global die_width die_height pin_layer_horizontal pin_layer_vertical
    set track 0.048
    set offset 0.012
    set position [expr {$offset + round(($position - $offset) / $track) * $track}]
    switch $side {
        west { set location [list 0 $position]; set layer $pin_layer_horizontal; set size {0.24 0.024} }
        east { set location [list $die_width $position]; set layer $pin_layer_horizontal; set size {0.24 0.024} }
        south { set location [list $position 0]; set layer $pin_layer_vertical; set size {0.024 0.24} }
        north { set location [list $position $die_height]; set layer $pin_layer_vertical; set size {0.024 0.24} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

proc spread {names side from to} {
    set step [expr {($to - $from) / ([llength $names] + 1)}]
    set index 0
    foreach name $names {
        incr index
        place_on_edge $name $side [expr {$from + $index * $step}]
    }
}

proc bits {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach port [get_ports $pattern] {
            lappend group [get_full_name $port]
        }
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}

# Front-end pins face their partition's own pins on the west edge.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cdr_lane"} continue
    set west_edge [[$inst getBBox] xMin]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        if {[$box xMin] != $west_edge || [$iterm getNet] eq "NULL"} continue
        foreach bterm [[$iterm getNet] getBTerms] {
            place_on_edge [$bterm getName] west [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
    }
}

# FEC word by row on the east edge, each row's word with the chain ports of its partition and
# row slice; the clock, reset and handshake at the middle, where the core_clk trunk starts and
# fec_ready fans out north and south. The chain ports sat on the south edge in run T11, up to
# 500 um from partition 7, and their wires reached the partitions' pins with 200 to 640 ps edges.
for {set lane 0} {$lane < $partition_count} {incr lane} {
    set row_y [expr {$south_margin + $lane * $pitch}]
    set low [expr {48 * $lane}]
    set names [lrange [bits fec_data*] $low [expr {$low + 47}]]
    foreach chain [list [expr {3 * $lane}] [expr {3 * $lane + 1}] [expr {3 * $lane + 2}] [expr {24 + $lane}]] {
        lappend names scan_in\[$chain\] scan_out\[$chain\]
    }
    spread $names east [expr {$row_y + 2.16}] [expr {$row_y + $lane_height - 2.16}]
}
set middle [expr {$south_margin + $partition_count / 2 * $pitch - $channel / 2}]
spread [bits {core_rst_n fec_valid core_clk fec_ready}] east [expr {$middle - 1.5}] [expr {$middle + 1.5}]

# AHB on the north edge with hclk at its middle, scan enable, test mode and the hclk chain on the
# south edge.
set host [bits {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready hreadyout hresp hrdata*}]
set half [expr {[llength $host] / 2}]
spread [concat [lrange $host 0 [expr {$half - 1}]] hclk [lrange $host $half end]] north $core_margin [expr {$die_width - $core_margin}]
spread [bits {scan_en test_mode scan_in[32] scan_out[32]}] south [expr {$lane_x + $lane_width}] [expr {$die_width - $core_margin}]

set unplaced 0
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
        incr unplaced
        puts "unplaced pin [$bterm getName]"
    }
}
if {$unplaced} {
    error "$unplaced pins without a place"
}

write_db $::env(OUTPUT)
