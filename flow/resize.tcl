# Port buffers and electrical repair on the global placement
source $::env(FLOW_DIR)/load.tcl
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Every switching port gets a buffer of its own level; at the top, the ports wired to partition
# pins get theirs in the row strip west of the partition column.
buffer_ports
repair_design
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout TIELOx1_ASAP7_75t_L/L

# Setup repair on the placement's parasitics; its threshold swaps bring SLVT in only on
# failing paths.
repair_timing -setup -repair_tns 100

write_db $::env(OUTPUT)
