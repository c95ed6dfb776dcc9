# Top power grid: M8 and M9 straps, M1 and M2 rails with M5, M6 and M7 straps for the top's
# cells, M5 to M7 straps over each SRAM, and vias down to the partitions' M6 pins
source $::env(FLOW_DIR)/load.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 strap offset
# The M8 straps lie centred on the M6 VDD and VSS pins of the partitions, over every other
# strap pair; the partition pitch is a whole number of M8 pitches. pdngen measures a strap
# offset to the strap's centre.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_master [[ord::get_db] findMaster cdr_lane]
set vdd_centres {}
foreach mpin [[$lane_master findMTerm VDD] getMPins] {
    foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M6" || [$box getDX] < [$box getDY]} continue
        lappend vdd_centres [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
}
set vdd_centres [lsort -real -unique $vdd_centres]
set lane_strap_pitch [expr {[lindex $vdd_centres 1] - [lindex $vdd_centres 0]}]
set lane_m8_offset [lindex $vdd_centres 0]
set m8_spacing [expr {$lane_strap_pitch / 2 - $m8_width}]
set lane_y [expr {double([lindex [[$block findInst u_lane0] getLocation] 1]) / $dbu}]
set lane_x_um [expr {double([lindex [[$block findInst u_lane0] getLocation] 0]) / $dbu}]
set tech [[ord::get_db] getTech]
set core_y [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set m8_offset [expr {fmod($lane_y + $lane_m8_offset - $core_y, $strap_pitch)}]
puts [format "partition straps at %.3f um pitch, M8 offset %.3f um in the partitions, %.3f um in the core" \
    $lane_strap_pitch $lane_m8_offset $m8_offset]

# Core grid
# The M5 straps reach the M8 straps through M6 and M7 straps. A via stack straight from M5 to
# M8 leaves M6 landings taller than the deck's 640 nm and V7 cuts without M7 enclosure, since
# the kit's M8_M7 via rule encloses nothing on M7.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing [expr {$m6_pitch / 2 - $m6_width}] \
    -pitch $m6_pitch -offset [expr {$m6_pitch / 4}]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
    -pitch $m7_pitch -offset [expr {$m7_pitch / 4}]
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $strap_pitch \
    -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
    -pitch $m9_pitch -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The vias through V6 and V8 need wider cut pitches than pdngen's defaults to keep the
# deck's cut spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions
# M8 straps over each partition meet its M6 pins through short M7 straps; a via stack along
# the whole pin would bar M7, which carries the top's signals over the partitions.
define_pdn_grid -name lanes -macro -cells cdr_lane -voltage_domains CORE -halo $macro_halo \
    -grid_over_boundary
add_pdn_stripe -grid lanes -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
    -pitch $m7_pitch -offset [expr {$m7_pitch / 4}]
add_pdn_stripe -grid lanes -layer M8 -width $m8_width -spacing $m8_spacing -pitch $strap_pitch \
    -offset $lane_m8_offset -starts_with POWER
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lanes -layers {M7 M8}
add_pdn_connect -grid lanes -layers {M8 M9} -cut_pitch 0.114

# SRAMs
# The core grid stops sram_grid_halo short of each SRAM, not at the placement halo: with the
# placement halo there, no M5 strap reached the row next to a deskew SRAM's halo, whose rails
# ran 12 um to the next strap and read 2.46% of drop on VSS.
# M5 straps across each SRAM meet its M4 supply pins, and M6 and M7 straps carry them to the
# M8 straps above, as in the core grid but four times as dense: at the core grid's pitch the
# current of a deskew SRAM (4 mW) crossed on one M7 strap of each rail, and its supply pin read
# 3.8% (VDD) and 4.3% (VSS) of drop.
define_pdn_grid -name srams -macro -cells {fakeregfile_64x64 fakeram7_256x32} \
    -voltage_domains CORE -halo $sram_grid_halo -grid_over_boundary
add_pdn_stripe -grid srams -layer M5 -width $sram_strap_width -spacing 0.072 -pitch 2.16 \
    -offset $sram_strap_offset
add_pdn_stripe -grid srams -layer M6 -width $m6_width -spacing [expr {$sram_m6_pitch / 2 - $m6_width}] \
    -pitch $sram_m6_pitch -offset [expr {$sram_m6_pitch / 4}]
add_pdn_stripe -grid srams -layer M7 -width $m7_width -spacing [expr {$sram_m7_pitch / 2 - $m7_width}] \
    -pitch $sram_m7_pitch -offset [expr {$sram_m7_pitch / 4}]
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid srams -layers {M7 M8}

pdngen

# Port strip
# The rows west of the partition column are narrower than the M9 pitch: the VSS strap there
# takes the strip's M8 VSS pieces, but no VDD strap crosses them, and pdngen joins them by an
# M9 sliver at the die edge instead. Each strip piece of VDD is carried on its own M8 track over
# the partition, where the partitions' M8 straps take other tracks, to the first VDD strap,
# and the slivers and their vias are removed.
set lane_west [expr {round($lane_x_um * $dbu)}]
set m9_straps [dict create VDD {} VSS {}]
set m89_via [$block findVia via8_9_1600_1600_14_14_114_114]
if {$m89_via eq "NULL"} {
    error "no M8 to M9 via of the grid found"
}
set removed 0
foreach rail {VDD VSS} {
    foreach swire [[$block findNet $rail] getSWires] {
        set slivers {}
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            if {[$box getDX] < round($m9_width * $dbu)} {
                lappend slivers [list [$box xMin] [$box xMax]]
                odb::dbSBox_destroy $box
                incr removed
            } else {
                dict lappend m9_straps $rail [list [$box xMin] [$box xMax]]
            }
        }
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            foreach sliver $slivers {
                lassign $sliver x0 x1
                if {[$box xMin] >= $x0 && [$box xMax] <= $x1} {
                    odb::dbSBox_destroy $box
                    break
                }
            }
        }
    }
}
# The slivers were also made pins: each pin is drawn again without them.
foreach rail {VDD VSS} {
    foreach bterm [[$block findNet $rail] getBTerms] {
        foreach bpin [$bterm getBPins] {
            set kept {}
            set dropped 0
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getName] eq "M9" && [$box getDX] < round($m9_width * $dbu)} {
                    incr dropped
                } else {
                    lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            if {$dropped == 0} continue
            set status [$bpin getPlacementStatus]
            odb::dbBPin_destroy $bpin
            set bpin [odb::dbBPin_create $bterm]
            foreach box $kept {
                odb::dbBox_create $bpin {*}$box
            }
            $bpin setPlacementStatus $status
        }
    }
}
set bridged 0
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M8" || [$box xMax] >= $lane_west} continue
        set target ""
        foreach strap [lsort -integer -index 0 [dict get $m9_straps VDD]] {
            if {[lindex $strap 0] > [$box xMax]} {
                set target $strap
                break
            }
        }
        if {$target eq ""} {
            error "no VDD strap east of the port strip"
        }
        lassign $target x0 x1
        set y0 [$box yMin]
        set y1 [$box yMax]
        odb::dbSBox_create $swire [$tech findLayer M8] [$box xMax] $y0 $x1 $y1 STRIPE
        odb::dbSBox_create $swire $m89_via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
        incr bridged
    }
}
puts "port strip: $bridged VDD pieces carried to an M9 strap, $removed M9 slivers removed"

# SRAM column
# The M9 straps over the SRAM column and the one west of it are widened about their centres,
# so the bumps on them stay put: the deskew SRAMs draw their current from bump rows up to 25 um
# away along these straps. pdngen can't draw them itself, since a wider strap at the die's west
# edge leaves no room for the VDD sliver that it draws beside the port strip. The strap at the
# east edge stays as it is, inside the die.
set column_x 1e9
foreach inst [$block getInsts] {
    if {[lsearch $::env(MACROS) [[$inst getMaster] getName]] < 0} continue
    set column_x [expr {min($column_x, [[$inst getBBox] xMin])}]
}
set half_width [expr {round($column_m9_width * $dbu / 2)}]
set die_east [[$block getDieArea] xMax]
set widened 0
foreach rail {VDD VSS} {
    foreach swire [[$block findNet $rail] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            if {$centre < $column_x - round($m9_pitch * $dbu / 2) || $centre + $half_width > $die_east} continue
            odb::dbSBox_create $swire [$box getTechLayer] [expr {$centre - $half_width}] [$box yMin] \
                [expr {$centre + $half_width}] [$box yMax] STRIPE
            odb::dbSBox_destroy $box
            incr widened
        }
    }
}
puts "SRAM column: $widened M9 straps widened to $column_m9_width um"

write_db $::env(OUTPUT)
