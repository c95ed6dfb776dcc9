# Libraries of one corner, the level's settings and a checkpoint
set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN)
set build $::env(BUILD_DIR)
source $::env(FLOW_DIR)/settings_$design.tcl
set_thread_count $::env(THREADS)

# Liberty of each corner; the SRAMs have a typical view only
# Repair after the clock tree loads the slow and the fast corner together; views and reports
# load one.
source $platform/liberty_suppressions.tcl
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : [list $corner]}]
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    set process [dict get {slow SS typical TT fast FF} $corner]
    # The releases are the platform's own; the FF corner also ships a later SIMPLE release.
    foreach vt {RVT LVT SLVT} {
        foreach release {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
            lassign [split $release _] group date
            read_liberty {*}$corner_args $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$date.lib.gz
        }
        read_liberty {*}$corner_args $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    foreach macro $::env(MACROS) {
        read_liberty {*}$corner_args $platform/lib/NLDM/$macro.lib
    }
    foreach block $::env(BLOCKS) {
        read_liberty {*}$corner_args build/$block/${block}_$corner.lib
    }
}
set corner [lindex $corners 0]

# Checkpoint
# A database carries its technology and cells; the netlist needs them read first.
if {[file extension $::env(INPUT)] eq ".odb"} {
    read_db $::env(INPUT)
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $::env(MACROS) {
        read_lef $platform/lef/$macro.lef
    }
    foreach block $::env(BLOCKS) {
        read_lef build/$block/$block.lef
    }
    read_verilog $::env(INPUT)
    link_design $design
}

# Cells kept out of repair, as in synthesis
# The narrow cells crowd the pins, the scan and gating cells come only from the RTL and the
# scan step, and DFFHQx4 and DFFLQx4 have no scan twin.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}]
