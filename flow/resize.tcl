# Port buffers and electrical repair on the global placement
source $::env(FLOW_DIR)/load.tcl
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Every switching port gets a buffer of its own level; at the top, the ports wired to partition
# pins get theirs in the row strip west of the partition column.
buffer_ports

# Branches of their own
# Named pins of a high-fanout input's tree leave it for a buffer of their own at their centroid,
# driven from the input's port buffer, so that the repair builds them a short tree instead of
# reaching them through the long one. At the top, scan_en reaches every register's scan enable
# and the eight partition pins, whose registers take it half a shift cycle later: in run T9 the
# partition pins sat at the end of a chain of 30 buffers through the top's registers.
if {[info exists branch_pins]} {
    set block [ord::get_db_block]
    dict for {port pattern} $branch_pins {
        set root [[$block findBTerm $port] getNet]
        set loads {}
        foreach iterm [$root getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            set root [[[[lindex $loads 0] getInst] findITerm Y] getNet]
        }
        set net [odb::dbNet_create $block ${port}_branch]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $branch_buffer] ${port}_branch_buffer]
        [$buffer findITerm A] connect $root
        [$buffer findITerm Y] connect $net
        set sum_x 0
        set sum_y 0
        set pins [get_pins $pattern]
        foreach pin $pins {
            set iterm [$block findITerm [get_full_name $pin]]
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
            set old [$iterm getNet]
            $iterm disconnect
            $iterm connect $net
            # A buffer of the old tree that drove these pins alone goes with them.
            set rest [$old getITerms]
            if {[llength $rest] == 1 && [[lindex $rest 0] isOutputSignal] && [llength [$old getBTerms]] == 0} {
                set driver [[lindex $rest 0] getInst]
                if {[string match BUF* [[$driver getMaster] getName]]} {
                    odb::dbInst_destroy $driver
                    odb::dbNet_destroy $old
                }
            }
        }
        set count [llength $pins]
        $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $buffer setPlacementStatus PLACED
        puts "$port: $count pins of $pattern on a branch of their own"
    }
    estimate_parasitics -placement
}

# Buffers beside partition pins
# The named partition input pins each take a buffer of their own beside the pin, so that the
# wire into the pin is a few microns long and its slew no longer depends on how the long net
# behind it is routed. In run T13 three such pins, fed by nets that run the column's length
# (scan_en, test_mode) or from the register block (reg_host_reset), passed the views' 60 ps
# input limit on the global route's parasitics and missed it after extraction (up to 104.2 ps).
if {[info exists partition_pin_buffers]} {
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster $partition_pin_buffer]
    set buffered 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            set listed 0
            foreach pattern $partition_pin_buffers {
                if {[string match $pattern $pin]} {
                    set listed 1
                    break
                }
            }
            set net [$iterm getNet]
            if {!$listed || $net eq "NULL"} continue
            set name [$inst getName]_[regsub -all {[^A-Za-z0-9_]} $pin _]_pin
            set pin_net [odb::dbNet_create $block $name]
            set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
            [$buffer findITerm A] connect $net
            $iterm disconnect
            $iterm connect $pin_net
            [$buffer findITerm Y] connect $pin_net
            lassign [$iterm getAvgXY] found x y
            $buffer setLocation [expr {$x + round($partition_pin_buffer_offset * [$block getDbUnitsPerMicron])}] $y
            $buffer setPlacementStatus PLACED
            incr buffered
        }
    }
    puts "$buffered partition input pins buffered beside the pin"
    estimate_parasitics -placement
}
repair_design
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout TIELOx1_ASAP7_75t_L/L

# Setup repair on the placement's parasitics; its threshold swaps bring SLVT in only on
# failing paths.
repair_timing -setup -repair_tns 100

write_db $::env(OUTPUT)
