# Netlist and placement parasitics of a placed database, in the layout of a sign-off folder
source $::env(FLOW_DIR)/load.tcl
source $platform/setRC.tcl

set folder $::env(OUTPUT)
file mkdir $folder/layout $folder/parasitics
write_verilog $folder/layout/final.v

# ASAP7 has one set of layer RC, so both corners read the same estimate.
estimate_parasitics -placement -spef_file $folder/parasitics/slow.spef
file copy -force $folder/parasitics/slow.spef $folder/parasitics/fast.spef
