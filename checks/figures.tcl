# SLVT share, partition utilization and channel widths of a level's database
set level $::env(LEVEL)
source $::env(SETTINGS)
if {![file isfile $::env(INPUT)]} {
    puts "FAIL  input $::env(INPUT) is missing"
    exit 1
}
read_db $::env(INPUT)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
set reports $::env(REPORTS)
file mkdir $reports
set summary [open $reports/figures_$level.txt w]
proc check {name passed figure} {
    global failures summary
    set line [format "%s  %-12s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure]
    if {!$passed} {
        incr failures
    }
    puts $line
    puts $summary $line
}

# Cells
# Fill and decaps come with the final stage. Leaving them out makes the utilization read as the
# floorplan check reads a placed database: cells, taps and macros over the core.
set cells 0
set slvt 0
set fill 0
set cell_area 0.0
set macro_area 0.0
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {$name eq "cdr_lane"} {
            lappend partitions [$inst getBBox]
        }
        continue
    }
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
        incr fill
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* $name]} continue
    incr cells
    if {[string match *_SL $name]} {
        incr slvt
    }
}
puts $summary "cells $cells slvt $slvt fill_and_decaps $fill"

# SLVT share
check slvt-share [expr {$cells > 0 && 100.0 * $slvt <= 32 * $cells}] \
    [format "%.1f%% of %d cells (at most 32%%)" [expr {$cells ? 100.0 * $slvt / $cells : 0}] $cells]

# Utilization
if {$level eq "cdr_lane"} {
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
    set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
    check utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
        [format "%.1f%% (target %g +- %g)" $utilization $utilization_target $utilization_tolerance]
}

# Channels between the partitions
if {$level eq "edasich_cdr"} {
    set spans {}
    foreach box $partitions {
        lappend spans [list [$box yMin] [$box yMax]]
    }
    set spans [lsort -integer -index 0 $spans]
    set widest 0.0
    for {set index 1} {$index < [llength $spans]} {incr index} {
        set gap [expr {([lindex $spans $index 0] - [lindex $spans [expr {$index - 1}] 1]) / $dbu}]
        set widest [expr {max($widest, $gap)}]
    }
    check channels [expr {[llength $spans] == $partition_count && $widest <= $channel_max}] \
        [format "%d partitions, widest channel %.2f um (at most %g)" [llength $spans] $widest $channel_max]
}
close $summary

if {$failures} {
    puts "figures $level: $failures failed"
    exit 1
}
puts "figures $level: all passed"
