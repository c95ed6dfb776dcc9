# ECO by driver resizing on the routed design
# Two limits are judged here that the repair before this stage does not hold on extracted
# parasitics:
# - every register clock pin at most 60 ps of slew at the typical corner (the sign-off limit for
#   ASAP7). The tree stages size the clock buffers at the slow corner on estimated parasitics,
#   and no stage checks clock-pin slew at the typical corner: in run T14 one hclk leaf that the
#   leaf split drives from a BUFx4 across rows 4 and 5 and the top registers read 61.9 to
#   67.3 ps there.
# - every pin's slew limit at the slow and fast corners, which the ECO stage repairs on estimated
#   parasitics for the nets that it changes: in run T14 the net behind one of its buffers read
#   396.9 ps at the slow corner against 320 once routed.
# Each pin over its limit less the level's margin (eco_resize_margin, in percent) takes a larger
# driver on its net: the smallest size of the driver's family, at the same threshold voltage,
# that brings every load of that net and of the net ahead of the driver within the limits, judged
# on the same extraction with the larger cell in place. Where no size does it, the stage stops
# with an error.
# The run is four sessions, since the extraction drops the router's patches from the wires and
# the typical corner is judged on its own:
# - CLOCK (CORNER=typical): extract the routed design, write the SPEF, choose the clock drivers;
# - SLEW (CORNERS="slow fast"): read that SPEF, choose the other drivers;
# - APPLY: read the routed design again, resize, legalize the resized cells only, route the
#   design again, and report the extracted figures at the slow and fast corners;
# - CHECK (CORNER=typical): extract the result again, report the register clock pins' slew at the
#   typical corner, and stop with an error if one is over the limit.
# With nothing to resize, the routed design passes through.
source $::env(FLOW_DIR)/load.tcl
set clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set edits_file $build/eco_resize_edits.txt
set spef $build/eco_resize.spef
# The stage's own settings, kept here so that the stages before it do not follow them: the
# sign-off limit on register clock-pin slew at the typical corner for ASAP7, the margin in percent
# under each limit that the route of the resized nets may use, and the sizes that a clock driver
# (the clock ECO's list, clock_eco_sizes) and another buffer or inverter may take.
set clock_pin_slew_limit 60
set eco_resize_margin 10
set eco_resize_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24
    INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
# Clock gates of these clocks whose registers arrive more than the window after the median of the
# ungated ones at TT get a larger driver at their clock pin.
set clock_gate_late_clocks {core_clk}
set clock_gate_late_window 30
set margin [expr {$eco_resize_margin / 100.0}]
set clock_target [expr {$clock_pin_slew_limit * (1 - $margin)}]

# Register clock pins of the standard cells; the SRAMs and partitions are not registers here
proc register_clock_pins {} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
        if {[string match *_ASAP7_75t_* [$master getName]]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc slew_ps {pin} {
    return [expr {[get_property $pin slew_max] * 1.0}]
}

# The next larger sizes of a buffer or inverter, at the same threshold voltage
proc larger_sizes {master sizes} {
    if {![regexp {^((BUF|INV)x[0-9a-z]+)_ASAP7_75t_(R|L|SL)$} $master -> base kind vt]} {
        return {}
    }
    set index [lsearch -exact $sizes $base]
    if {$index < 0} {
        return {}
    }
    return [lmap size [lrange $sizes [expr {$index + 1}] end] {string cat $size _ASAP7_75t_ $vt}]
}

# A name for the timer, with its brackets escaped once
proc escaped {name} {
    return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

# A timer pin from a database pin, and the database nets on a cell's signal pins
proc timer_pin {iterm} {
    return [get_pins [escaped [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
}
proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

# The driving cell of the net on a timer pin
proc driver_of {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
        error "no driving cell on [$net getName], at [get_full_name $pin]"
    }
    return [$output getInst]
}

# The smallest larger size whose judged pins all meet their targets; the instance keeps it
proc resize_driver {inst sizes judge} {
    global db
    set original [[$inst getMaster] getName]
    foreach master [larger_sizes $original $sizes] {
        set cell [$db findMaster $master]
        if {$cell eq "NULL"} continue
        $inst swapMaster $cell
        set worst [{*}$judge $inst]
        if {$worst <= 0} {
            return $master
        }
    }
    $inst swapMaster [$db findMaster $original]
    return ""
}

proc write_edits {edits mode} {
    global edits_file
    set file [open $edits_file $mode]
    foreach edit $edits {
        puts $file $edit
    }
    close $file
}

switch $::env(PHASE) {
    CLOCK {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $spef
        read_spef $spef
        set pins [register_clock_pins]
        set over {}
        set worst 0
        foreach pin $pins {
            set slew [slew_ps $pin]
            set worst [expr {max($worst, $slew)}]
            if {$slew > $clock_target} {
                lappend over $pin
            }
        }
        puts [format "typical corner: %d register clock pins, worst slew %.1f ps, %d over %.1f ps" \
            [llength $pins] $worst [llength $over] $clock_target]
        # The worst register clock pin among a driver's loads, less the target: positive misses
        proc clock_excess {inst} {
            global clock_target
            set excess -1e9
            foreach net [signal_nets $inst] {
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set pin [timer_pin $iterm]
                    if {![get_property $pin is_register_clock]} continue
                    set excess [expr {max($excess, [slew_ps $pin] - $clock_target)}]
                }
            }
            return $excess
        }
        set edits {}
        set drivers [dict create]
        foreach pin $over {
            set driver [driver_of $pin]
            dict set drivers [$driver getName] $driver
        }
        dict for {name inst} $drivers {
            set old [[$inst getMaster] getName]
            set master [resize_driver $inst $clock_eco_sizes clock_excess]
            if {$master eq ""} {
                error "no size of $old at $name brings its register clock pins within $clock_target ps"
            }
            puts [format "clock driver %s: %s to %s, worst load %.1f ps" $name $old $master \
                [expr {[clock_excess $inst] + $clock_target}]]
            lappend edits [list $name $master]
        }

        # Late clock gates
        # The gate balance of the tree stage judges arrivals on estimated wires. On run T16 the
        # read-data registers of row 5's histogram came out 44 ps after the median of the ungated
        # core_clk registers at TT (70 ps at SS) behind a BUFx2 delay buffer, which set the upper
        # end of core_clk's skew. The driver of such a gate's clock pin takes the smallest larger
        # size that brings the gate's registers within the window of the median.
        if {$design eq "edasich_cdr"} {
            source $::env(FLOW_DIR)/clock_procs.tcl
            set block [ord::get_db_block]
            proc timer_names {names} {
                return [lmap name $names {escaped $name}]
            }
            proc gate_lateness {gate} {
                global gate_median
                lassign [tree_registers [[$gate findITerm GCLK] getNet]] registers
                return [expr {[mean_arrival [timer_names $registers]] - $gate_median}]
            }
            proc gate_excess {inst} {
                global late_gate clock_gate_late_window
                return [expr {[gate_lateness $late_gate] - $clock_gate_late_window}]
            }
            foreach clock $clock_gate_late_clocks {
                set port_net [[$block findBTerm $clock] getNet]
                set ungated {}
                foreach net [leaf_nets $port_net] {
                    foreach iterm [$net getITerms] {
                        if {![$iterm isOutputSignal] && [is_register [$iterm getInst]]} {
                            lappend ungated [get_property [timer_pin $iterm] arrival_max_rise]
                        }
                    }
                }
                set ungated [lsort -real $ungated]
                set gate_median [lindex $ungated [expr {[llength $ungated] / 2}]]
                lassign [tree_registers $port_net] registers gates
                foreach late_gate $gates {
                    set lateness [gate_lateness $late_gate]
                    if {$lateness <= $clock_gate_late_window} continue
                    set driver [[[$late_gate findITerm CLK] getNet] getFirstOutput]
                    if {$driver eq "NULL"} continue
                    set driver [$driver getInst]
                    set name [$driver getName]
                    set old [[$driver getMaster] getName]
                    set master [resize_driver $driver $clock_eco_sizes gate_excess]
                    if {$master eq ""} {
                        puts [format "late gate %s: %.1f ps after the %s median, no size of %s at %s helps" \
                            [$late_gate getName] $lateness $clock $old $name]
                        continue
                    }
                    puts [format "late gate %s: %.1f ps after the %s median, %s %s to %s, %.1f ps after" \
                        [$late_gate getName] $lateness $clock $name $old $master [gate_lateness $late_gate]]
                    lappend edits [list $name $master]
                }
            }
        }

        write_edits $edits w
        puts "[llength $edits] clock drivers chosen"
    }
    SLEW {
        read_spef -corner slow $spef
        read_spef -corner fast $spef
        # Rows of the timer's own report: pin, limit, slew and slack, worst first
        proc slew_rows {args} {
            global build
            set report $build/eco_resize_slew.rpt
            report_check_types -max_slew -no_line_splits -max_count 100000 {*}$args > $report
            set file [open $report r]
            set lines [split [read $file] \n]
            close $file
            set rows {}
            foreach line $lines {
                if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> name limit slew]} {
                    lappend rows [list $name $limit $slew]
                } elseif {[regexp {^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+|)$} [string trim $line]]} {
                    continue
                } else {
                    error "unread line in the slew report: $line"
                }
            }
            return $rows
        }
        # Every pin within the margin of its limit, at either corner
        set over {}
        set rows [slew_rows]
        foreach row $rows {
            lassign $row name limit slew
            if {$slew > $limit * (1 - $margin)} {
                lappend over $name
            }
        }
        if {[llength $rows] == 0} {
            error "no slew rows read from the timer's report"
        }
        puts "[llength $rows] pins read, [llength $over] over their slew limit less ${eco_resize_margin}%"
        # The worst load of a cell's nets against its limit less the margin: positive misses
        proc slew_excess {inst} {
            global margin
            set excess -1e9
            foreach net [signal_nets $inst] {
                foreach row [slew_rows -net [get_nets [escaped [$net getName]]]] {
                    lassign $row name limit slew
                    set excess [expr {max($excess, $slew - $limit * (1 - $margin))}]
                }
            }
            return $excess
        }
        set edits {}
        set drivers [dict create]
        foreach name $over {
            set driver [driver_of [get_pins [escaped $name]]]
            dict set drivers [$driver getName] $driver
        }
        dict for {name inst} $drivers {
            set old [[$inst getMaster] getName]
            set master [resize_driver $inst $eco_resize_sizes slew_excess]
            if {$master eq ""} {
                error "no size of $old at $name brings its loads within their slew limits"
            }
            puts [format "driver %s: %s to %s, worst load %.1f ps under its target" $name $old $master \
                [expr {-[slew_excess $inst]}]]
            lappend edits [list $name $master]
        }
        write_edits $edits a
        puts "[llength $edits] drivers chosen for slew"
    }
    APPLY {
        set file [open $edits_file r]
        set edits [split [string trim [read $file]] \n]
        close $file
        if {[llength $edits] == 0} {
            puts "nothing to resize: the routed design passes through"
            file copy -force $::env(INPUT) $::env(OUTPUT)
            exit
        }
        set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
        global_route -start_incremental
        set resized {}
        foreach edit $edits {
            lassign $edit name master
            set inst [$block findInst $name]
            puts "$name: [[$inst getMaster] getName] to $master"
            $inst swapMaster [$db findMaster $master]
            lappend resized $inst
        }
        # Only the resized cells move in legalization.
        set locked {}
        foreach inst [$block getInsts] {
            if {[lsearch -exact $resized $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        set touched [dict create]
        foreach inst $resized {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set touched [$net getName] $net
                }
            }
        }
        global_route -end_incremental
        # The global router gave the touched nets new guides. As in the ECO stage, every signal net
        # then loses its wires and the whole design is routed again on its guides: on run T14's
        # routed design, a route of the touched nets alone with every other wire kept left 708
        # violations after its first iteration (304 M1 and 291 M2 spacing), the pattern with which
        # the clock ECO's route stalled on run T13, where the ECO stage's route of the whole design
        # converges.
        puts "[llength $resized] cells resized, [dict size $touched] nets touched: [dict keys $touched]"
        set rerouted 0
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
        puts "nets routed again: $rerouted"
        set drc $build/eco_resize_drc.rpt
        file delete -force $drc
        detailed_route -output_drc $drc -verbose 1
        if {[file exists $drc] && [file size $drc] > 0} {
            error "the route of the resized cells' nets left violations: $drc"
        }
        write_db $::env(OUTPUT)
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $build/eco_resize_after.spef
        foreach corner $corners {
            read_spef -corner $corner $build/eco_resize_after.spef
        }
        report_check_types -max_slew -max_capacitance -violators
        puts [format "after the resize: %d slew and %d capacitance misses, setup %.1f ps, hold %.1f ps" \
            [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
            [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
    }
    CHECK {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $build/eco_resize_check.spef
        read_spef $build/eco_resize_check.spef
        set worst 0
        set over 0
        set pins [register_clock_pins]
        foreach pin $pins {
            set slew [slew_ps $pin]
            set worst [expr {max($worst, $slew)}]
            if {$slew > $clock_pin_slew_limit} {
                incr over
                puts [format "over the limit: %s %.1f ps" [get_full_name $pin] $slew]
            }
        }
        puts [format "typical corner after the resize: %d register clock pins, worst slew %.1f ps, %d over %.1f ps" \
            [llength $pins] $worst $over $clock_pin_slew_limit]
        if {$over > 0} {
            error "$over register clock pins over $clock_pin_slew_limit ps at the typical corner"
        }
    }
    default {
        error "unknown phase $::env(PHASE)"
    }
}
