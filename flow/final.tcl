# Fill, supply connections and the final views of the routed design
source $::env(FLOW_DIR)/load.tcl

# Each threshold flavour has its own fill and decap cells, which must abut cells of the same
# implant.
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
write_def [file rootname $::env(OUTPUT)].def
write_verilog [file rootname $::env(OUTPUT)].v

# The report times the extracted wires, read back from the SPEF, since extraction alone does not
# annotate the timer. The SDC follows them: at_mean_arrival picks each port's reference register
# from the arrivals at the time the SDC is read, and without wires it chose one 25 ps ahead of
# the mean on run T17. A set_load read after the parasitics is timed wrongly until they are read
# again.
set clock_tree_built 1
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $::env(OUTPUT)]_slow.spef
write_spef $spef
read_spef $spef
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $spef
set parasitics_ready 1
source $::env(FLOW_DIR)/report.tcl
