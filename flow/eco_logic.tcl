# Functional ECO: the changed registers' cones from the patched netlist, in free sites beside them
source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(ECO_PREFIX)

# Fill of what the new cells left free, in a session of its own: filler_placement reuses the
# placer's grid from the legalization, which knows nothing of the fill cells put back after it.
if {$::env(PHASE) eq "FILL"} {
    set fill_cells {}
    foreach flavour {R L SL} {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fill_cells ${cell}_ASAP7_75t_$flavour
        }
    }
    filler_placement $fill_cells
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    check_placement
    write_db $::env(OUTPUT)
    exit
}

# Cone from flow/eco_cone.py
set changed {}
set boundary {}
set reused {}
set cone_cells {}
set file [open $::env(CONE)]
while {[gets $file line] >= 0} {
    set fields [split $line " "]
    switch [lindex $fields 0] {
        changed { lappend changed [lrange $fields 1 end] }
        boundary { dict set boundary [lindex $fields 1] [lrange $fields 2 end] }
        reused { dict set boundary [lindex $fields 1] [list net [lindex $fields 2]] }
        cell { lappend cone_cells [lrange $fields 1 end] }
        default { error "unparsed cone line: $line" }
    }
}
close $file
if {[llength $changed] == 0} {
    error "the cone names no changed register"
}

# Start places, to prove at the end that no cell moved
set start_places {}
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# The database escapes brackets that are part of a name
proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc center {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A signal and every net before or behind buffers of it; any of them serves as the signal
proc buffered_nets {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUFx* [[$driver getMaster] getName]]} break
        set input [[$driver findITerm A] getNet]
        if {$input eq "NULL"} break
        set net $input
    }
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUFx* [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $nets
}

proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [center $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    error "net [$net getName] has no driver"
}

# Boundary signals in the database
# A register's output or a port may sit behind buffers; each cone input later takes the buffered
# copy nearest its cell.
set boundary_nets {}
dict for {net source} $boundary {
    lassign $source kind pin
    if {$kind eq "port"} {
        set bterm [$block findBTerm $pin]
        if {$bterm eq "NULL"} {
            error "no port $pin"
        }
        set db_net [$bterm getNet]
    } elseif {$kind eq "net"} {
        set db_net [$block findNet $pin]
        if {$db_net eq "NULL"} {
            error "the reused net $pin of $net is not in the database"
        }
    } else {
        set inst [find_inst $kind]
        set db_net [[$inst findITerm $pin] getNet]
    }
    dict set boundary_nets $net [buffered_nets $db_net]
}

# Changed registers, and their old next-state nets
set old_inputs {}
set lost {}
set targets {}
foreach item $changed {
    lassign $item name pin net
    set iterm [[find_inst $name] findITerm $pin]
    lappend old_inputs [$iterm getNet]
    dict set lost [[$iterm getNet] getName] 1
    dict set targets $net [list $iterm]
}

# New cells and nets
# Cone nets keep the patched netlist's name behind the prefix, so that a net can be traced back.
set new_insts {}
set new_nets {}
set index 0
proc new_net {name} {
    global block prefix new_nets
    set db_net [$block findNet $prefix$name]
    if {$db_net eq "NULL"} {
        set db_net [odb::dbNet_create $block $prefix$name]
        lappend new_nets $db_net
    }
    return $db_net
}
foreach cell $cone_cells {
    set master_name [lindex $cell 0]
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master ${prefix}cell_$index]
    incr index
    lappend new_insts $inst
    foreach {pin net} [lrange $cell 2 end] {
        if {[dict exists $boundary_nets $net]} {
            continue
        }
        [$inst findITerm $pin] connect [new_net $net]
    }
    dict set cell_pins $inst [lrange $cell 2 end]
}

# Registers take the new next-state nets
foreach item $changed {
    lassign $item name pin net
    set iterm [[find_inst $name] findITerm $pin]
    $iterm disconnect
    $iterm connect [new_net $net]
}

# Initial places, pulled to the pins that each cell joins
set points {}
foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach {pin net} [dict get $cell_pins $inst] {
        if {[dict exists $boundary_nets $net]} {
            lassign [driver_point [lindex [dict get $boundary_nets $net] 0]] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    foreach item $changed {
        lassign $item name pin net
        if {[lsearch -exact [dict get $cell_pins $inst] $net] >= 0} {
            lassign [center [[find_inst $name] findITerm $pin]] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    dict set points $inst [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : {}}]
}
for {set pass 0} {$pass < 30} {incr pass} {
    foreach inst $new_insts {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} continue
                if {[dict exists $points $peer]} {
                    set point [dict get $points $peer]
                    if {$point eq {}} continue
                } else {
                    set point [center $other]
                }
                incr sum_x [lindex $point 0]
                incr sum_y [lindex $point 1]
                incr count
            }
        }
        set own [dict get $points $inst]
        if {$own ne {}} {
            incr sum_x [expr {2 * [lindex $own 0]}]
            incr sum_y [expr {2 * [lindex $own 1]}]
            incr count 2
        }
        if {$count} {
            dict set points $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}

# Boundary inputs join the buffered copy nearest their cell
foreach inst $new_insts {
    lassign [dict get $points $inst] x y
    foreach {pin net} [dict get $cell_pins $inst] {
        if {![dict exists $boundary_nets $net]} continue
        set best ""
        set best_distance 0
        foreach candidate [dict get $boundary_nets $net] {
            lassign [driver_point $candidate] driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
        [$inst findITerm $pin] connect $best
    }
}

# Dead logic of the old next-state functions
# A cell whose outputs drive nothing any more goes, and its inputs are looked at in turn. Only
# plain logic and buffers are swept; registers, clock cells, macros and ports stay.
proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}
set removed {}
set stack $old_inputs
while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[loads $net] > 0} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} continue
    set master [$driver getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE" || [string match ICG* [$master getName]]} continue
    set alive 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]] > 0} {
            set alive 1
        }
    }
    if {$alive} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    lappend removed "[$driver getName] [$master getName]"
    odb::dbInst_destroy $driver
    lappend stack {*}$inputs
    foreach input $inputs {
        dict set lost [$input getName] 1
    }
}

# Nets that lost every pin go
set gone_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        lappend gone_nets [$net getName]
        odb::dbNet_destroy $net
    }
}

# Fill gives way
# Every fill and decap cell is taken out, the new cells are legalized with every start cell locked,
# and each fill cell that no new cell overlaps goes back under its own name. The FILL phase then
# fills what is left.
set start_cells [lmap inst [$block getInsts] {expr {[string match $prefix* [$inst getName]] ? [continue] : $inst}}]
set fills {}
set kept {}
foreach inst $start_cells {
    set name [[$inst getMaster] getName]
    if {![string match FILLER* $name] && ![string match DECAP* $name]} continue
    lappend fills [list [$inst getName] [$inst getMaster] [$inst getLocation] [$inst getOrient]]
    dict set kept $inst 0
}
foreach fill $fills {
    odb::dbInst_destroy [$block findInst [lindex $fill 0]]
}
set start_cells [lmap inst $start_cells {expr {[dict exists $kept $inst] ? [continue] : $inst}}]
foreach inst $start_cells {
    $inst setPlacementStatus LOCKED
}
foreach inst $new_insts {
    lassign [dict get $points $inst] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
detailed_placement

# Repair of the changed nets only
# A cone input may now run from a small driver at the ports to the slave, so repair_design buffers
# the changed nets, with every other net and every start cell held by dont_touch, and the buffers
# are legalized like the cone. The margins cover the routed detours that the placement's estimate
# misses: without them, a 16-pin net that two cone inputs joined read 392 ps at SS once routed,
# against a limit of 320 ps.
set clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set changed_net [dict exists $lost [$net getName]]
    foreach iterm [$net getITerms] {
        if {[lsearch -exact $new_insts [$iterm getInst]] >= 0} {
            set changed_net 1
            break
        }
    }
    if {!$changed_net} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
# A start cell that loads a changed net stays free, since a buffer may go in ahead of it; one that
# the repair resized anyway gets its own master back.
set loads_of_changed {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch] || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            dict set loads_of_changed [$iterm getInst] 1
        }
    }
}
set masters {}
foreach inst $start_cells {
    dict set masters $inst [$inst getMaster]
    if {![dict exists $loads_of_changed $inst]} {
        $inst setDoNotTouch 1
    }
}
repair_design -slew_margin $::env(ECO_REPAIR_MARGIN) -cap_margin $::env(ECO_REPAIR_MARGIN)
foreach net $held_nets {
    $net setDoNotTouch 0
}
foreach inst $start_cells {
    $inst setDoNotTouch 0
    if {[$inst getMaster] ne [dict get $masters $inst]} {
        puts "eco_logic: [$inst getName] keeps [[dict get $masters $inst] getName], not [[$inst getMaster] getName]"
        $inst swapMaster [dict get $masters $inst]
    }
}
set new_insts [lmap inst [$block getInsts] {expr {[dict exists $start_places [$inst getName]] ? [continue] : $inst}}]
foreach inst $new_insts {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
foreach inst $new_insts {
    $inst setPlacementStatus PLACED
}
set taken {}
foreach fill $fills {
    lassign $fill name master location orient
    lassign $location x y
    set x_end [expr {$x + [$master getWidth]}]
    set clear 1
    foreach inst $new_insts {
        set box [$inst getBBox]
        if {[$box yMin] == $y && [$box xMin] < $x_end && [$box xMax] > $x} {
            set clear 0
        }
    }
    if {$clear} {
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend start_cells $inst
    } else {
        lappend taken "$name [$master getName]"
    }
}
foreach inst $start_cells {
    $inst setPlacementStatus PLACED
}

# Every start cell that is left keeps its place
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name]} continue
    lassign [dict get $start_places $name] location orient status
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        puts "moved: $name from $location to [$inst getLocation]"
        incr moved
    }
}
if {$moved} {
    error "$moved start cells moved"
}

# Nets to route again: every net whose pins changed
set touched $lost
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] 1
        }
    }
}
foreach name [dict keys $touched] {
    if {[$block findNet $name] eq "NULL"} {
        dict unset touched $name
    }
}
set file [open $::env(ECO_NETS) w]
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $file $name
}
close $file
set file [open $::env(ECO_LOG) w]
puts $file "# changed registers"
foreach item $changed {
    puts $file "changed [lindex $item 0]"
}
puts $file "# cells added"
foreach inst $new_insts {
    puts $file "added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
puts $file "# cells removed"
foreach item $removed {
    puts $file "removed $item"
}
puts $file "# fill taken by the new cells"
foreach item $taken {
    puts $file "fill $item"
}
close $file
write_db $::env(OUTPUT)
puts "eco_logic: [llength $changed] registers, [llength $new_insts] cells added, [llength $removed] removed,\
    [llength $taken] fill cells taken, [dict size $touched] nets to route"
