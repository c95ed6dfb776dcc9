# Top settings by stage

# Floorplan
# Partitions stack on the west edge at their height plus a channel, rounded up to half the
# M8 strap pitch, which is the partitions' own M6 strap pitch.
set partition_count 8
set channel_min 0.54
set channel_max 12
# The ports wired to partition pins take their buffers in a strip of rows west of the column.
set port_strip 3.24
set south_margin 4.32
set north_height 21.6
set east_margin 2.16
set deskew_strip 10.8
set sram_gap 1.728
set slice_strip 15.12
set macro_halo 2.16
set pin_layer_horizontal M4
set pin_layer_vertical M5
set signal_layers {M2 M7}

# Power grid
set strap_pitch 8.64
set m6_width 0.288
set m6_pitch 8.64
set sram_m6_pitch 2.16
set sram_m7_pitch 2.16
set m7_width 0.288
set m7_pitch 8.64
set m8_width 1.6
set m9_width 1.6
set m9_pitch 21.6
set sram_strap_width 0.12
# The deck allows M9 up to 4 um wide (M9.W.5).
set column_m9_width 3.6
# The sign-off model draws a macro's current at the middle of each M4 pin. At 1.924 um the SRAM
# grid's VSS and VDD M5 straps lie 0.096 um either side of the middle of the 8.36 um deskew SRAM
# (fakeregfile_64x64), so each pin carries its current only 0.1 um along M4.
set sram_strap_offset 1.924
set sram_grid_halo 0.27

# Spare cells
# The north kit carries a fix of the size of release 1.1's cone; the row kit a small control fix.
set spare_kits {
    north {INVx2 4 NAND2x1 5 NOR2x1 5 NAND3x1 1 AND2x2 2 OR2x2 1 AO21x1 3 AOI21x1 2 OAI21x1 2 AOI22x1 1
           OA21x2 1 OR4x1 3 XOR2x1 1 BUFx4f 3 BUFx6f 5 BUFx12f 1 SDFHx1 2 TIEHIx1 1}
    ports {INVx2 2 NAND2x1 2 NOR2x1 2 BUFx4f 2 BUFx6f 4 BUFx12f 1 TIEHIx1 1}
    row {INVx2 2 NAND2x1 2 NOR2x1 2 AND2x2 1 OR2x2 1 AO21x1 1 AOI21x1 1 OAI21x1 1 AOI22x1 1 XOR2x1 1
         BUFx4f 2 SDFHx1 2 TIEHIx1 1}
}
set spare_tie_fanout 12
set spare_island_width 5.4
set spare_island_reach 4
# Row islands sit just above their deskew SRAM, clear of its halo.
set spare_row_offset 3.5

# Placement
set place_density 0.55
# The partitions' scan enables take a branch of scan_en of their own.
set branch_pins {scan_en u_lane*/scan_en}
set branch_buffer BUFx12f_ASAP7_75t_L
# Partition input pins that take a buffer of their own beside the pin (flow/resize.tcl): the
# shared scan and test controls, the core reset and the register handshake, all on the
# partition's east edge, where the buffer sits just outside it.
set partition_pin_buffers {scan_en test_mode core_rst_n reg_req reg_write reg_addr* reg_wdata* reg_host_reset reg_host_pending reg_host_flush}
set partition_pin_buffer BUFx4_ASAP7_75t_L
set partition_pin_buffer_offset 0.5

# Clock tree
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 30
# hclk's 432 registers are sparse along the deskew strip, where the tree's leaves reached 190 um.
set clock_split_clocks {hclk}
# core_clk registers further than this from their leaf driver move to the nearest leaf.
set clock_rejoin_clocks {core_clk}
set clock_rejoin_reach 60
set clock_leaf_span 60
set clock_group_span 40
set clock_split_buffer BUFx4_ASAP7_75t_L
# core_clk registers behind a gate may arrive at most this much after the median of the ungated
# ones before the gate's clock pin moves up the tree.
set gate_late_window 20
# The SRAMs' 50 ps input hold at every corner left 32 ps misses at FF after repair at 10 ps of
# margin.
set hold_margin 20
set hold_buffer_percent 40
set hold_protected_inputs {fec_ready}
# HB3 and HB4 took 156 to 172 ps at the slow corner on SRAM inputs that share their net with the
# histogram increment, so the top's hold repair keeps to the two smaller delay cells.
set hold_delay_cells {*/HB1xp67* */HB2xp67*}
set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_sram_buffer BUFx8_ASAP7_75t_L
set clock_delay_step 15
set port_register_window 10
set port_register_reach 30
set port_register_leaf_sinks 22
set port_register_inputs {fec_ready hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready hresetn scan_in*}
set port_register_outputs {fec_data* fec_valid hreadyout hresp hrdata* scan_out*}
# Partition and SRAM clock pins of core_clk, hung from the register tree after the tree stage.
# The estimate of a sink's arrival from a tree net adds a buffer's delay and a wire term to the
# net's driver arrival; a sink further than twice clock_sink_near from its driver gets its buffer
# halfway.
set clock_sink_clock core_clk
set clock_sink_masters {cdr_lane fakeregfile_64x64 fakeram7_256x32}
set clock_sink_buffer BUFx8_ASAP7_75t_L
set clock_sink_buffer_delay 20
set clock_sink_wire_delay 0.5
set clock_sink_reach 80
set clock_sink_near 10
set clock_sink_window 10
# In run T11 the SRAM clock pins arrived 23 to 91 ps after the register median, and a trial that
# hung them at the median read setup 118 ps short at global route on the histogram SRAMs' write
# data before repair (28 ps after).
set clock_sink_sram_offset 20

# Clock ECO on the routed design
# Register leaves and clock pins further than the window from the register median are moved
# toward it where their slack allows, keeping the margin.
set clock_eco_clocks {core_clk}
set clock_eco_window 30
set clock_eco_margin 10
set clock_eco_sizes {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

# Routing
# Setup is repaired at global route and in the ECO stage to 10 ps of margin: sign-off read the
# fec_ready paths 1.8 ps (T11) and 5.2 ps (T13) short after the flow's last repair had passed
# them. The ECO stage repairs slew and capacitance to 10% of margin, as global route does, for
# the route that follows it, and leaves setup misses of up to 15 ps with slew, capacitance and
# hold met to the threshold swaps, which keep every wire.
set route_setup_margin 10
set eco_slew_margin 10
set eco_swap_reach 15
set clock_layers {M4 M7}
set route_adjustments {M2 0.3 M3 0.2 M4 0.1 M5 0.1 M6 0.1 M7 0.1}
