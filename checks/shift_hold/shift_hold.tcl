# Hold check on every scan input in shift mode
source $::env(FLOW_DIR)/load.tcl
source $::env(SHIFT_SDC)

set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        lappend names [$inst getName]/SI
    }
}
if {[llength $names] == 0} {
    error "no scan registers in $::env(INPUT)"
}

# A scan input has a hold check only if a clocked path arrives and its register is clocked;
# either way the pin's early slack stays infinite without one.
set missing {}
foreach name $names {
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
        error "no pin $name"
    }
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) >= 1e20} {
        lappend missing $name
    }
}

foreach name [lrange $missing 0 19] {
    puts "no shift hold check: $name"
}
puts "scan inputs checked [llength $names], with a hold check [expr {[llength $names] - [llength $missing]}], without [llength $missing]"
if {[llength $missing] > 0} {
    error "[llength $missing] scan inputs have no hold check in shift mode"
}
