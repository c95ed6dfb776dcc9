# Slew at the SRAM clock pins of the routed top, at one corner
# Each of the 24 clock pins (rclk and wclk of the eight deskew register files, clk of the eight
# histogram SRAMs) is compared with the macro's own Liberty limit: the pin's max_transition, or
# the library's default_max_transition where the pin has none. A pin over that limit fails. The
# 60 ps that the statement sets for register clock pins at the typical corner is printed beside
# it for comparison; it is no limit for a macro pin, so it decides nothing here.
# The top is read alone, with the partitions as their Liberty views of the same corner: the SRAM
# clock nets are the top's own, so the partitions' netlists would change nothing here.
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set reports $::env(REPORTS)
file mkdir $reports
foreach file [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(LANE_LIB)] {
    if {![file isfile $file] || [file size $file] == 0} {
        puts "FAIL  input $file is missing or empty"
        exit 1
    }
}
suppress_msg 1212
set process [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
    foreach release {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
        lassign [split $release _] group date
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$date.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
foreach macro {fakeregfile_64x64 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_liberty $::env(LANE_LIB)
suppress_msg 198
read_verilog $::env(TOP_NETLIST)
link_design edasich_cdr
read_spef $::env(TOP_SPEF)
set clock_tree_built 1
read_sdc constraints/edasich_cdr_func.sdc
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
        set_propagated_clock $clock
    }
}

set expected_pins 24
set register_bar_ps 60.0

# Macro limits, read from the same Liberty files that the session loaded
# SRAM_LIMIT_PS replaces every macro limit; it is there only for the failing case.
proc liberty_limits {path} {
    set stream [open $path r]
    set text [read $stream]
    close $stream
    if {![regexp {time_unit\s*:\s*"1(ns|ps)"} $text -> unit]} {
        puts "FAIL  $path: no time_unit of 1ns or 1ps"
        exit 1
    }
    set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
    if {![regexp {default_max_transition\s*:\s*([0-9.eE+-]+)} $text -> default]} {
        puts "FAIL  $path: no default_max_transition"
        exit 1
    }
    set limits [dict create default [expr {$default * $scale}]]
    # A pin's own max_transition stands before the next pin group.
    foreach {block name} [regexp -all -inline {pin\s*\(\s*(\w+)\s*\)\s*\{} $text] {
        set start [string first $block $text]
        set next [string first "pin(" $text [expr {$start + [string length $block]}]]
        if {$next < 0} {
            set next [string length $text]
        }
        set body [string range $text $start $next]
        if {[regexp {max_transition\s*:\s*([0-9.eE+-]+)} $body -> value]} {
            dict set limits $name [expr {$value * $scale}]
        }
    }
    return $limits
}
set macro_limits [dict create]
foreach macro {fakeregfile_64x64 fakeram7_256x32} {
    dict set macro_limits $macro [liberty_limits $platform/lib/NLDM/$macro.lib]
}

set failures 0
set rows {}
set pins {}
foreach sram [get_cells -quiet * -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
        if {![string match *clk [get_property $pin lib_pin_name]]} continue
        lappend pins $pin
    }
}
if {[llength $pins] != $expected_pins} {
    puts "FAIL  [llength $pins] SRAM clock pins found, $expected_pins expected"
    incr failures
}

set header [format "%-36s %-18s %9s %9s %9s %9s %9s" pin macro rise_ps fall_ps limit_ps bar_ps verdict]
puts $header
lappend rows $header
set worst 0.0
foreach pin [lsort -dictionary -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $pins] {
    set name [get_full_name $pin]
    set macro [get_property [get_cells -of_objects $pin] ref_name]
    set lib_pin [get_property $pin lib_pin_name]
    set limits [dict get $macro_limits $macro]
    set limit [dict get $limits default]
    if {[dict exists $limits $lib_pin]} {
        set limit [dict get $limits $lib_pin]
    }
    if {[info exists ::env(SRAM_LIMIT_PS)]} {
        set limit $::env(SRAM_LIMIT_PS)
    }
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]
            || [string match -nocase *inf* "$rise $fall"]} {
        puts "FAIL  $name: slew not timed ($rise, $fall)"
        incr failures
        continue
    }
    # Slews are reported in the session's time unit, which the SDC sets to ps.
    set slew [expr {max($rise, $fall)}]
    set worst [expr {max($worst, $slew)}]
    set verdict PASS
    if {$slew > $limit} {
        set verdict FAIL
        incr failures
    }
    set bar [expr {$slew > $register_bar_ps ? "over" : "within"}]
    set row [format "%-36s %-18s %9.1f %9.1f %9.1f %9s %9s" $name $macro $rise $fall $limit $bar $verdict]
    puts $row
    lappend rows $row
}

set summary [open $reports/sram_clock_pins_$corner.txt w]
puts $summary [join $rows "\n"]
close $summary
puts [format "worst SRAM clock-pin slew at %s: %.1f ps over %d pins" $corner $worst [llength $pins]]
if {$failures} {
    puts "SRAM clock pins $corner: $failures failed"
    exit 1
}
puts "SRAM clock pins $corner: all passed"
