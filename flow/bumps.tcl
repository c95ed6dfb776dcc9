# Flip-chip bumps as feed points for the top's drop analysis
# Each rail's bumps stand on a 50 um grid, the VDD and VSS grids offset by half a pitch in both
# directions. A bump is a 16 um pad, taken as feed points on every M9 strap of its rail under
# the pad, at the pad's centre and 6 um above and below it.
source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set bump_pitch 50.0
set pad_half 8.0
set pad_points {-6.0 0.0 6.0}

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
foreach rail {VDD VSS} offset {25.0 50.0} {
    set points {}
    set bumps 0
    for {set x $offset} {$x < $die_width - $pad_half} {set x [expr {$x + $bump_pitch}]} {
        for {set y $offset} {$y < $die_height - $pad_half} {set y [expr {$y + $bump_pitch}]} {
            set under 0
            foreach strap [dict get $straps $rail] {
                lassign $strap strap_x strap_bottom strap_top
                if {abs($strap_x - $x) > $pad_half} continue
                foreach dy $pad_points {
                    set point_y [expr {$y + $dy}]
                    if {$point_y < $strap_bottom || $point_y > $strap_top} continue
                    lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
                    incr under
                }
            }
            if {$under == 0} {
                error "no $rail strap under the bump at $x $y"
            }
            incr bumps
        }
    }
    puts "$rail: $bumps bumps, [llength $points] feed points"
    puts $output "$rail = \[\n    [join $points ",\n    "],\n\]"
}
close $output
