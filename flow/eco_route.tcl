# Route of an ECO's changed nets, every other net's wiring held
# INPUT is the changed design, whose changed nets have no wires, NETS names those nets one a
# line, and OUTPUT is INPUT with their wires. Beside OUTPUT: the violations by iteration.
# On a routed database the router reads every net's wires back and judges them again. The clock
# nets' pin stubs, tapered to the default rule when routed, then break their non-default spacing
# (on release 1.0, 470 of 489 markers after a first iteration), a net with wires may not be ripped
# up in the first three iterations, and the later ones move clock nets and their neighbours. Here
# the route runs on a scratch copy in which every other signal net is special, its wires and the
# router's patches turned into special wires: the router neither rips up nor re-routes a special
# net, and keeps clear of its shapes. Only the changed nets' wires go back into INPUT.
source $::env(FLOW_DIR)/settings_$::env(DESIGN).tcl
set_thread_count $::env(THREADS)
set held_wires [file join $::env(FLOW_DIR) eco_route.py]
set round [expr {[info exists ::env(ROUTE_ROUND)] ? $::env(ROUTE_ROUND) : 1}]
set stem [file rootname $::env(OUTPUT)]_$round
set scratch ${stem}_scratch.odb
set routed ${stem}_routed.odb
set drc ${stem}_drc.rpt

# Scratch copy
exec openroad -python -exit -no_splash $held_wires hold $::env(INPUT) $::env(NETS) $scratch >@ stdout 2>@ stderr
read_db $scratch

# Route
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -verbose
file delete -force $drc
# Every round but the last stops early: a marker that stays after it is most often a held
# neighbour in the way of a new wire, which the next round releases.
set last_round [expr {$round >= $::env(ROUTE_ROUNDS)}]
set iterations [expr {$last_round ? {} : [list -droute_end_iter $::env(ROUTE_ROUND_ITERATIONS)]}]
tee -file ${stem}_route.log [list detailed_route -output_drc $drc -verbose 1 {*}$iterations]
write_db $routed

# Violations by iteration, from the router's log
set file [open ${stem}_route.log r]
set log [read $file]
close $file
set summary [open ${stem}_violations.rpt w]
puts $summary "iteration violations"
set iteration ""
foreach line [split $log \n] {
    if {[regexp {Start (\d+)\w* [a-z ]+ iteration} $line -> iteration]} {
        continue
    }
    if {$iteration ne "" && [regexp {Number of violations = (\d+)} $line -> count]} {
        puts $summary "$iteration $count"
    }
}
set file [open $drc r]
set left [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts $summary "left $left"
close $summary
# Next round with the neighbours that the markers name released
if {$left > 0 && !$last_round} {
    set input ${stem}_released.odb
    set nets ${stem}_nets.txt
    exec openroad -python -exit -no_splash $held_wires release $::env(INPUT) $drc $::env(NETS) $input \
        ${stem}_released.txt >@ stdout 2>@ stderr
    exec cat $::env(NETS) ${stem}_released.txt > $nets
    set next [expr {$round + 1}]
    exec env INPUT=$input NETS=$nets ROUTE_ROUND=$next openroad -exit -no_splash -no_init -threads $::env(THREADS) \
        -log [file rootname $::env(OUTPUT)]_$next.log $::env(FLOW_DIR)/eco_route.tcl >@ stdout 2>@ stderr
    exit
}
if {$left > 0} {
    error "the route of the changed nets left $left violations: $drc"
}

# Wires into INPUT, and the comparison with it
exec openroad -python -exit -no_splash $held_wires splice $::env(INPUT) $routed $::env(NETS) $::env(OUTPUT) >@ stdout 2>@ stderr
exec openroad -python -exit -no_splash $held_wires check $::env(INPUT) $::env(OUTPUT) $::env(NETS) >@ stdout 2>@ stderr
