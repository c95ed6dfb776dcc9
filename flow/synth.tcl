# Synthesis to the ASAP7 slow corner
yosys -import
package require json

set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# Sources
set description [json::json2dict [read [open $::env(DESIGN_JSON)]]]
foreach file [dict get $description files] {
    read_verilog -defer $file
}

# Cells of the three threshold flavours, and the macros
# ABC maps to LVT and RVT only: SLVT costs no area, so ABC would take it anywhere. Timing
# repair later swaps in SLVT where a path needs it.
set liberty_args {}
set stat_args {}
foreach vt {LVT RVT SLVT} {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_SS_nldm_*.lib*]] {
        read_liberty -lib $file
        lappend stat_args -liberty $file
        if {![string match *_SEQ_* $file] && $vt ne "SLVT"} {
            lappend liberty_args -liberty $file
        }
    }
}
foreach macro $::env(MACROS) {
    read_liberty -lib $lib_dir/$macro.lib
}

# Hierarchy
hierarchy -top $design
foreach block $::env(BLACKBOXES) {
    blackbox $block
}
hierarchy -check -top $design

# Generic synthesis
# Adders become Kogge-Stone carry trees, and ABC runs only once, on the slow-corner cells.
synth -top $design -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
yosys rename -wire
opt -purge

# Flip-flops
# DFFHQx4 and DFFLQx4 have no scan twin, so registers map to the DFFHQN and DFFLQN
# cells that the scan step swaps for SDFH and SDFL.
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# Logic
set constraints $::env(BUILD_DIR)/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.9"
close $file
abc -D $::env(ABC_PERIOD) -script $::env(FLOW_DIR)/abc.script -constr $constraints \
    {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge

# Constants
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Cell counts
# Buffers and ties are counted apart, as sign-off counts a design's size without them.
tee -q -o $::env(BUILD_DIR)/synth_stat.txt stat {*}$stat_args
set counts [dict create cells 0 buffers 0 ties 0 flops 0 slvt 0]
foreach line [split [read [open $::env(BUILD_DIR)/synth_stat.txt]] "\n"] {
    if {![regexp {^\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_\S+)$} $line -> count cell]} continue
    dict incr counts cells $count
    switch -glob $cell {
        BUF* { dict incr counts buffers $count }
        TIE* { dict incr counts ties $count }
        DFF* { dict incr counts flops $count }
    }
    if {[string match *_SL $cell]} {
        dict incr counts slvt $count
    }
}
set summary [open $::env(BUILD_DIR)/synth_cells.txt w]
dict for {name count} $counts {
    puts $summary "$name $count"
}
puts $summary "cells_without_buffers_ties [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]"
close $summary

# Canonical order
# Some passes leave the module's cells and wires in an order that follows the heap's layout, which
# the thread count, the process's environment and its address layout change, and write_verilog
# numbers the private names (_NNNNN_) in that order: the top's netlist came out different under
# each, with the same cells of each type and a few hundred buffers and wires numbered otherwise.
# Each private cell and wire is therefore named from the public wires around it (autoname, which
# leaves none unnamed), the module is sorted by those names, and the names are made private again
# in that order, so that write_verilog numbers them by it. Public names, the registers' among
# them, are kept.
setattr -set canonical_private 1 w:\$* c:\$*
autoname
select -assert-none w:\$* c:\$*
sort
yosys rename -hide a:canonical_private
setattr -unset canonical_private
write_verilog -noattr -noexpr -nohex -nodec $::env(OUTPUT)
