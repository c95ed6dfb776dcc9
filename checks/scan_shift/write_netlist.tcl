# Netlist of one database for the shift simulation
read_db $::env(INPUT)
write_verilog $::env(OUTPUT)
