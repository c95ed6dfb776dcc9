# Lane functional constraints with bit 0 of the write pointer held back by 500 ps of wire
source constraints/cdr_lane_func.sdc

set stage [get_pins {u_elastic_buffer.u_write_pointer_sync.stage1_reg[0]*/D}]
set driver [get_pins -of_objects [get_nets -of_objects $stage] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $stage 500
