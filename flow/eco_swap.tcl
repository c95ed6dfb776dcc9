# ECO by threshold swaps on the routed design
# The ECO stage before this one repairs and routes again when it must, and that route can leave a
# few picoseconds of setup that its repair did not see: in run T11 one clock gate's enable missed
# by 1.8 ps after it. A cell's threshold variants share its pins and outline, so swapping one for
# another leaves every wire valid. Where setup misses on the extracted parasitics while hold is
# met, this stage swaps thresholds only, toward the faster ones.
# The extraction drops the router's patches from the wires, so the run is two sessions: CHOOSE
# reads the routed design, extracts it and lists the swaps that the repair makes; APPLY reads the
# routed design again, makes those swaps, writes it and checks it on a fresh extraction. With
# nothing to swap, the routed design passes through.
source $::env(FLOW_DIR)/load.tcl
set clock_tree_built 1
source $platform/setRC.tcl
set block [ord::get_db_block]
set swaps $build/eco_swaps.txt
# A cell swap tells the global router which nets changed, which needs its grid.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -start_incremental

# The SDC is read after the extracted wires, as in the ECO stage (flow/eco.tcl), so that each
# port's reference register is the one that sign-off chooses.
proc extracted_figures {} {
    global build corners platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/eco_swap.spef
    foreach corner $corners {
        read_spef -corner $corner $build/eco_swap.spef
    }
    if {![info exists ::sdc_read]} {
        read_sdc $::env(SDC)
        set_propagated_clock [all_clocks]
        foreach corner $corners {
            read_spef -corner $corner $build/eco_swap.spef
        }
        set ::sdc_read 1
    }
    return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

if {$::env(PHASE) eq "CHOOSE"} {
    lassign [extracted_figures] slew_misses cap_misses setup hold
    puts [format "extracted: %d slew and %d capacitance misses, setup %.1f ps, hold %.1f ps" \
        $slew_misses $cap_misses $setup $hold]
    set chosen {}
    # Swaps toward faster thresholds sharpen edges and leave pin loads alike, so they run
    # whatever slew and capacitance misses remain: in run T13 three slew misses at partition
    # pins kept this stage from the one swap that a 5.2 ps setup miss needed.
    if {$setup < 0 && $hold >= 0} {
        set masters [dict create]
        foreach inst [$block getInsts] {
            dict set masters [$inst getName] [[$inst getMaster] getName]
        }
        # The repair's threshold move takes any cell of the same function and outline as a twin:
        # on run T18 it gave a hold buffer (HB2xp67, R) a BUFx2 of the SL threshold in its place,
        # which takes out the hold delay that the ECO stage put there. Each round's changes that
        # are not a threshold swap are undone, those cells are held, and the repair runs again, up
        # to five rounds; the swaps of the last round are kept.
        set held {}
        for {set round 1} {$round <= 5} {incr round} {
            repair_timing -setup -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_size_down \
                -skip_buffering -skip_buffer_removal -skip_last_gasp
            set chosen {}
            set other {}
            foreach inst [$block getInsts] {
                set name [$inst getName]
                set master [[$inst getMaster] getName]
                if {![dict exists $masters $name]} {
                    error "the repair added $name; only threshold swaps are allowed here"
                }
                set old [dict get $masters $name]
                if {$master eq $old} continue
                regsub {_ASAP7_75t_(R|L|SL)$} $old {} old_base
                regsub {_ASAP7_75t_(R|L|SL)$} $master {} new_base
                if {$old_base ne $new_base} {
                    lappend other [list $name $old $master]
                } else {
                    lappend chosen [list $name $master]
                }
            }
            if {[llength $other] == 0} {
                break
            }
            set db [ord::get_db]
            foreach change [concat $other $chosen] {
                set name [lindex $change 0]
                set inst [$block findInst $name]
                $inst swapMaster [$db findMaster [dict get $masters $name]]
            }
            foreach change $other {
                lassign $change name old master
                puts "round $round: the repair changed $name from $old to $master, which is not a threshold swap; undone and held"
                lappend held $name
                [$block findInst $name] setDoNotTouch 1
            }
            set chosen {}
            puts [format "round %d undone: setup %.1f ps" $round [expr {[sta::worst_slack_cmd max] * 1e12}]]
        }
        if {[llength $other] > 0} {
            error "after five rounds the repair still changes cells other than by threshold"
        }
        puts "[llength $held] cells held from the repair"
    }
    set file [open $swaps w]
    foreach swap $chosen {
        puts $file $swap
    }
    close $file
    puts "[llength $chosen] threshold swaps chosen"
} else {
    set file [open $swaps r]
    set chosen [split [string trim [read $file]] \n]
    close $file
    if {[llength $chosen] == 0} {
        puts "nothing to swap: the routed design passes through"
        file copy -force $::env(INPUT) $::env(OUTPUT)
        exit
    }
    set db [ord::get_db]
    foreach swap $chosen {
        lassign $swap name master
        set inst [$block findInst $name]
        puts "$name: [[$inst getMaster] getName] to $master"
        $inst swapMaster [$db findMaster $master]
    }
    write_db $::env(OUTPUT)
    lassign [extracted_figures] slew_misses cap_misses setup hold
    puts [format "after %d swaps: %d slew and %d capacitance misses, setup %.1f ps, hold %.1f ps" \
        [llength $chosen] $slew_misses $cap_misses $setup $hold]
}
