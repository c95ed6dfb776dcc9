# Lane partition settings by stage

# Floorplan
# The core is a 2:1 rectangle whose height comes from the first placement, so that the
# placed design measures 58% utilization.
set core_height 60.75
set core_margin 0.54
set macro_halo 2.16
set utilization_target 58
set utilization_tolerance 2
set pin_layer M4
set signal_layers {M2 M6}

# Power grid
# The M6 straps are the block's supply pins. Their pitch of 4.32 um is a whole number of
# rows and of M4 tracks, so the top stacks partitions at a multiple of it and its M8 straps
# at twice the pitch meet every partition's VDD and VSS straps alike.
set strap_pitch 4.32
set strap_offset 1.08
set strap_width 0.288

# Spare cells
# Islands stand in from the east edge at the depth where run L11 placed the units they serve: the
# loop filter and registers about 22 um in, the marker aligner 15 and the elastic buffer 8.
set spare_kits {
    lane {INVx2 3 NAND2x1 3 NOR2x1 3 NAND3x1 1 AND2x2 1 OR2x2 1 AO21x1 2 AOI21x1 2 OAI21x1 2 AOI22x1 1
          XOR2x1 2 BUFx4f 2 SDFHx1 3 TIEHIx1 1}
}
set spare_control_inset 22
set spare_marker_inset 15
set spare_core_inset 8
set spare_tie_fanout 12
set spare_island_width 5.4
set spare_island_reach 4

# Placement
set place_density 0.66

# Clock tree
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 30
set hold_margin 10
set hold_buffer_percent 40
set hold_protected_inputs {}
set hold_delay_cells {*/HB*}
set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_delay_step 15
set port_register_window 10
set port_register_reach 30
set port_register_leaf_sinks 24
set port_register_inputs {adc_data* scan_in*}
set port_register_outputs {phase_code* rx_data* rx_valid rx_marker hist_bin* hist_valid scan_out*}

# Routing
set clock_layers {M4 M6}
set route_adjustments {M2 0.3 M3 0.2 M4 0.1 M5 0.1 M6 0.1}
