# Probe: every instance of a database with its master and place, for tests/placement_shift.py
#   INPUT=db.odb OUTPUT=places.txt openroad -exit -no_init tests/placement_shift_probe.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(OUTPUT) w]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    puts $out [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] [$inst getOrient]]
}
close $out
puts "instances [llength [$block getInsts]]"
