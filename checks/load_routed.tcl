# Libraries of one corner, the routed netlists with their parasitics and the functional SDC
set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set corner $::env(CORNER)
set lanes {0 1 2 3 4 5 6 7}
set reports $::env(REPORTS)
file mkdir $reports

# Inputs
# A missing lane netlist would link the partitions as black boxes, and a missing SPEF would
# leave their nets at zero wire, so both stop the run.
set inputs [list $::env(LANE_NETLIST) $::env(LANE_SPEF)]
if {$level eq "edasich_cdr"} {
    lappend inputs $::env(TOP_NETLIST) $::env(TOP_SPEF)
}
foreach file $inputs {
    if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} {
        puts "FAIL  input $file is missing or empty"
        exit 1
    }
}

# Liberty
# The kit's Liberty warns of timing groups on output ports thousands of times.
suppress_msg 1212
set process [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
    foreach release {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
        lassign [split $release _] group date
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$date.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
if {$level eq "edasich_cdr"} {
    foreach macro {fakeregfile_64x64 fakeram7_256x32} {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
}

# Netlists
# Taps, fill and decaps have no Liberty and link as empty boxes, one warning each, so the
# warning is dropped and the partitions are checked for cells instead.
suppress_msg 198
if {$level eq "edasich_cdr"} {
    read_verilog $::env(TOP_NETLIST)
}
read_verilog $::env(LANE_NETLIST)
link_design $level
if {$level eq "edasich_cdr"} {
    foreach lane $lanes {
        if {[llength [get_cells -quiet u_lane$lane/*]] == 0} {
            puts "FAIL  u_lane$lane has no cells: the lane netlist did not link"
            exit 1
        }
    }
}

# Parasitics
if {$level eq "edasich_cdr"} {
    read_spef $::env(TOP_SPEF)
    foreach lane $lanes {
        read_spef -path u_lane$lane $::env(LANE_SPEF)
    }
} else {
    read_spef $::env(LANE_SPEF)
}

# Constraints
# The SDC places its port budgets at the mean arrival of the built trees.
set clock_tree_built 1
set sdc constraints/${level}_func.sdc
if {[info exists ::env(CHECK_SDC)]} {
    set sdc $::env(CHECK_SDC)
}
read_sdc $sdc
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
        set_propagated_clock $clock
    }
}

# A pin's arrival query on a stale timing graph crashes the session, so time it all first.
worst_slack -max

# Parasitics coverage
# Dummy clock loads, unread outputs and unused inputs have no net to annotate. Any other driver
# without parasitics would be timed at zero wire, and stops the run.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [lrange [split [string trim [sta::redirect_string_end]] \n] 1 end]
set loaded {}
foreach name $unannotated {
    set name [string trim $name]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend loaded $name
    }
}
if {[llength $loaded]} {
    puts "FAIL  [llength $loaded] drivers with loads but no parasitics: [lrange $loaded 0 9]"
    exit 1
}
puts "parasitics: [llength $unannotated] drivers without loads and without parasitics"
