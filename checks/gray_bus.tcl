# Gray pointer buses of the elastic buffers, from the launching register into the first synchronizer stage
source checks/load_routed.tcl

set prefixes [list ""]
if {$level eq "edasich_cdr"} {
    set prefixes {}
    foreach lane $lanes {
        lappend prefixes u_lane$lane/
    }
}
set delay_max 700
set spread_max 120
set summary [open $reports/gray_bus_${level}_$corner.txt w]
set header [format "%-9s %-6s %3s %-20s %-60s %8s %10s" instance bus bit clocks launch delay_ps arrival_ps]
puts $header
puts $summary $header

# Bits
# Synthesis merges the Gray MSB with the binary counter's MSB, so each bit's launching register is
# found from the worst path into the first stage rather than by name. Delay counts from the
# launching register's clock pin, arrival from the clock's edge at its port, both late.
set verdicts {}
foreach prefix $prefixes {
    set instance [expr {$prefix eq "" ? $level : [string trimright $prefix /]}]
    foreach {bus synchronizer} {write u_write_pointer_sync read u_read_pointer_sync} {
        set stages [get_cells -quiet ${prefix}u_elastic_buffer.$synchronizer.stage1_reg*]
        set delays {}
        set arrivals {}
        foreach stage $stages {
            regexp {stage1_reg\[(\d+)\]} [get_full_name $stage] -> bit
            set data [get_pins [get_full_name $stage]/D]
            set path [lindex [find_timing_paths -to $data -path_delay max] 0]
            if {$path eq ""} {
                lappend verdicts [format "FAIL  %-9s %-6s bit %s has no timed path" $instance $bus $bit]
                continue
            }

            # A pin's arrival query invalidates the path, so the path is read out first.
            set launch [get_cells -of_objects [get_property $path startpoint]]
            set arrival [get_property [lindex [get_property $path points] end] arrival]
            set clocks "[get_name [get_property $path startpoint_clock]]>[get_name [get_property $path endpoint_clock]]"
            set launch_clock [get_pins -of_objects $launch -filter "is_register_clock == 1"]
            set delay [expr {$arrival - [get_property $launch_clock arrival_max_rise]}]
            lappend delays $delay
            lappend arrivals $arrival
            set line [format "%-9s %-6s %3s %-20s %-60s %8.1f %10.1f" $instance $bus $bit $clocks \
                [string range [get_full_name $launch] [string length $prefix] end] $delay $arrival]
            puts $line
            puts $summary $line
        }

        # Bus
        if {[llength $stages] != 4 || [llength $delays] != 4} {
            lappend verdicts [format "FAIL  %-9s %-6s %d first stages and %d timed bits, 4 expected" \
                $instance $bus [llength $stages] [llength $delays]]
            continue
        }
        set delay [tcl::mathfunc::max {*}$delays]
        set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
        set verdict [expr {$delay <= $delay_max && $spread <= $spread_max ? "PASS" : "FAIL"}]
        lappend verdicts [format "%s  %-9s %-6s delay %.1f ps (at most %d), spread %.1f ps (at most %d)" \
            $verdict $instance $bus $delay $delay_max $spread $spread_max]
    }
}

set failures 0
foreach line $verdicts {
    if {[string match FAIL* $line]} {
        incr failures
    }
    puts $line
    puts $summary $line
}
close $summary

if {$failures} {
    puts "Gray bus $level $corner: $failures failed"
    exit 1
}
puts "Gray bus $level $corner: all passed"
