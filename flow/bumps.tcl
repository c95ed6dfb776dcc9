# Flip-chip bumps as feed points for the top's drop analysis
# Each rail's bumps stand in columns over every other M9 strap of that rail (43.2 um apart) and
# 50 um apart along the column, the VSS rows offset by 25 um from the VDD rows. Over the SRAM
# and row-slice column, the densest load of the die, every M9 strap of each rail carries a
# column (21.6 um apart), so that both rails have bumps over it. A bump is a 16 um pad, taken
# as feed points on the M9 strap under its centre, at the pad's centre and 6 um above and below
# it.
source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set bump_pitch 50.0
set pad_half 8.0
set pad_points {-6.0 0.0 6.0}

# West edge of the SRAM and row-slice column: the westmost SRAM
set column_west 1e9
foreach inst [$block getInsts] {
    if {[lsearch $::env(MACROS) [[$inst getMaster] getName]] < 0} continue
    set column_west [expr {min($column_west, double([[$inst getBBox] xMin]) / $dbu)}]
}
if {$column_west == 1e9} {
    error "no SRAM found for the slice column"
}

# M9 straps of each rail
set straps [dict create VDD {} VSS {}]
foreach rail {VDD VSS} {
    foreach swire [[$block findNet $rail] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            dict lappend straps $rail [list \
                [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
}

set output [open $::env(OUTPUT) w]
puts $output "# Bump feed points for the drop analysis, written by flow/bumps.tcl from the top's grid"
puts $output "\[power.sources\]"
foreach rail {VDD VSS} row_offset {25.0 50.0} {
    set points {}
    set bumps 0
    set columns [lsort -real -index 0 [dict get $straps $rail]]
    foreach strap $columns index [lsearch -all $columns *] {
        lassign $strap x strap_bottom strap_top
        if {$index % 2 != 0 && $x < $column_west} continue
        for {set y $row_offset} {$y < $die_height - $pad_half} {set y [expr {$y + $bump_pitch}]} {
            foreach dy $pad_points {
                set point_y [expr {$y + $dy}]
                if {$point_y < $strap_bottom || $point_y > $strap_top} {
                    error "the $rail strap at $x um ends below the bump at $y um"
                }
                lappend points [format {["M9", %.3f, %.3f]} $x $point_y]
            }
            incr bumps
        }
    }
    if {$bumps == 0} {
        error "no $rail bumps"
    }
    puts "$rail: $bumps bumps, [llength $points] feed points"
    puts $output "$rail = \[\n    [join $points ",\n    "],\n\]"
}
close $output
