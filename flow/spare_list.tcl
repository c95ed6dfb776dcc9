# List of a level's spare cells for the chip team
read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set list [open $::env(OUTPUT) w]
puts $list "instance,cell,island,x_um,y_um,orientation,input_nets"
set count 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set name [$inst getName]
    if {![regexp {^spare_(.+)_(tie|[A-Z][A-Za-z0-9]*)_\d+$} $name -> island]} continue
    lassign [$inst getLocation] x y
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [[$iterm getMTerm] getName]=[[$iterm getNet] getName]
        }
    }
    puts $list [format "%s,%s,%s,%.3f,%.3f,%s,%s" $name [[$inst getMaster] getName] $island \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] [join $inputs " "]]
    incr count
}
close $list
if {$count == 0} {
    error "no spare cells in $::env(INPUT)"
}
puts "$count spare cells listed"
