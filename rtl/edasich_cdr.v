// Top level of edasich-cdr: eight lane partitions on the west edge, a row slice east of each with
// its deskew buffer, histogram, register bridge and 48-bit share of the FEC output, the deskew
// control at the middle of the row column and the AHB region at the north end.

module edasich_cdr (
  // lane 0
  input          lane0_clk,
  input          lane0_rst_n,
  input  [143:0] lane0_adc_data,
  output [7:0]   lane0_phase_code,

  // lane 1
  input          lane1_clk,
  input          lane1_rst_n,
  input  [143:0] lane1_adc_data,
  output [7:0]   lane1_phase_code,

  // lane 2
  input          lane2_clk,
  input          lane2_rst_n,
  input  [143:0] lane2_adc_data,
  output [7:0]   lane2_phase_code,

  // lane 3
  input          lane3_clk,
  input          lane3_rst_n,
  input  [143:0] lane3_adc_data,
  output [7:0]   lane3_phase_code,

  // lane 4
  input          lane4_clk,
  input          lane4_rst_n,
  input  [143:0] lane4_adc_data,
  output [7:0]   lane4_phase_code,

  // lane 5
  input          lane5_clk,
  input          lane5_rst_n,
  input  [143:0] lane5_adc_data,
  output [7:0]   lane5_phase_code,

  // lane 6
  input          lane6_clk,
  input          lane6_rst_n,
  input  [143:0] lane6_adc_data,
  output [7:0]   lane6_phase_code,

  // lane 7
  input          lane7_clk,
  input          lane7_rst_n,
  input  [143:0] lane7_adc_data,
  output [7:0]   lane7_phase_code,

  // core and FEC
  input          core_clk,
  input          core_rst_n,
  output [383:0] fec_data,
  output         fec_valid,
  input          fec_ready,

  // AHB-Lite
  input          hclk,
  input          hresetn,
  input          hsel,
  input  [31:0]  haddr,
  input  [1:0]   htrans,
  input          hwrite,
  input  [2:0]   hsize,
  input  [2:0]   hburst,
  input  [3:0]   hprot,
  input          hmastlock,
  input  [31:0]  hwdata,
  input          hready,
  output         hreadyout,
  output         hresp,
  output [31:0]  hrdata,

  // scan
  input          scan_en,
  input          test_mode,
  input  [32:0]  scan_in,
  output [32:0]  scan_out
);

  // Scan chains
  // Each partition's three lane_clk chains pass straight through, scan_in[3N+2:3N] to
  // scan_out[3N+2:3N]. Its core_clk chain starts at scan_in[24+N] and continues through the
  // row's own core_clk registers to scan_out[24+N]; the hclk registers form chain 32. The top's
  // own chains are stitched at scan insertion.
  wire [7:0] lane_core_scan_out;

  assign scan_out[32:24] = 9'd0;

  // Lane partition outputs
  wire [383:0] rx_data;
  wire [7:0]   rx_valid;
  wire [7:0]   rx_marker;
  wire [63:0]  sample_bin;
  wire [7:0]   sample_valid;
  wire [7:0]   lane_active;

  // Lane register handshakes
  wire [7:0]   reg_req;
  wire [7:0]   reg_write;
  wire [47:0]  reg_addr;
  wire [255:0] reg_wdata;
  wire [7:0]   reg_ack;
  wire [255:0] reg_rdata;
  wire [7:0]   reg_lane_reset;
  wire [7:0]   reg_lane_pending;
  wire [7:0]   reg_lane_flush;
  wire [7:0]   reg_host_reset;
  wire [7:0]   reg_host_pending;
  wire [7:0]   reg_host_flush;

  // Deskew tree
  wire [55:0]  readable_count;
  wire [7:0]   step_marker;
  wire [7:0]   overflow;
  wire [7:0]   started;
  wire [7:0]   lane_flush;
  wire         step;
  wire         clear;
  wire [383:0] word_data;
  wire [7:0]   word_valid;

  // Memories
  wire [7:0]   deskew_write_enable;
  wire [47:0]  deskew_write_address;
  wire [511:0] deskew_write_data;
  wire [7:0]   deskew_read_enable;
  wire [47:0]  deskew_read_address;
  wire [511:0] deskew_read_data;
  wire [7:0]   histogram_enable;
  wire [7:0]   histogram_write_enable;
  wire [63:0]  histogram_sram_address;
  wire [255:0] histogram_write_data;
  wire [255:0] histogram_read_data;

  // hclk to core_clk
  wire         core_reset;
  wire         core_pending;
  wire         core_flush;
  wire         core_hold;
  wire         core_clear;
  wire         host_reset;
  wire         host_pending;
  wire         host_flush;
  wire         host_hold;
  wire         host_clear;
  wire         deskew_enable;
  wire         realign_request;
  wire         aligned;
  wire [7:0]   marker_seen;
  wire [7:0]   overflow_sticky;
  wire [7:0]   realign_count_gray;
  wire [7:0]   freeze_row;
  wire [7:0]   clear_request;
  wire [7:0]   clear_acknowledge;
  wire [7:0]   histogram_request;
  wire [63:0]  histogram_address;
  wire [7:0]   histogram_acknowledge;
  wire [255:0] histogram_data;

  // AHB region
  wire         register_write;
  wire [9:0]   register_index;
  wire [15:0]  register_write_data;
  wire [31:0]  register_read_data;
  wire [15:0]  timeout_limit;
  wire [7:0]   lane_start;
  wire [7:0]   histogram_start;
  wire         access_write;
  wire [5:0]   access_address;
  wire [31:0]  access_write_data;
  wire [7:0]   histogram_bin;
  wire         access_timeout;
  wire [7:0]   access_done;
  wire [7:0]   access_error;
  wire [255:0] access_read_data;
  wire [7:0]   clear_start;
  wire [7:0]   clear_busy;
  wire [7:0]   freeze;
  wire [7:0]   bridge_timed_out;
  wire [7:0]   lane_in_reset;
  wire [7:0]   lane_running;

  // Lane partitions
  cdr_lane u_lane0 (
    .lane_clk         (lane0_clk),
    .lane_rst_n       (lane0_rst_n),
    .adc_data         (lane0_adc_data),
    .phase_code       (lane0_phase_code),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .rx_data          (rx_data[47:0]),
    .rx_valid         (rx_valid[0]),
    .rx_marker        (rx_marker[0]),
    .hist_bin         (sample_bin[7:0]),
    .hist_valid       (sample_valid[0]),
    .reg_req          (reg_req[0]),
    .reg_write        (reg_write[0]),
    .reg_addr         (reg_addr[5:0]),
    .reg_wdata        (reg_wdata[31:0]),
    .reg_ack          (reg_ack[0]),
    .reg_rdata        (reg_rdata[31:0]),
    .reg_lane_reset   (reg_lane_reset[0]),
    .reg_lane_pending (reg_lane_pending[0]),
    .reg_lane_flush   (reg_lane_flush[0]),
    .reg_host_reset   (reg_host_reset[0]),
    .reg_host_pending (reg_host_pending[0]),
    .reg_host_flush   (reg_host_flush[0]),
    .lane_active      (lane_active[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          ({scan_in[24], scan_in[2:0]}),
    .scan_out         ({lane_core_scan_out[0], scan_out[2:0]})
  );

  cdr_lane u_lane1 (
    .lane_clk         (lane1_clk),
    .lane_rst_n       (lane1_rst_n),
    .adc_data         (lane1_adc_data),
    .phase_code       (lane1_phase_code),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .rx_data          (rx_data[95:48]),
    .rx_valid         (rx_valid[1]),
    .rx_marker        (rx_marker[1]),
    .hist_bin         (sample_bin[15:8]),
    .hist_valid       (sample_valid[1]),
    .reg_req          (reg_req[1]),
    .reg_write        (reg_write[1]),
    .reg_addr         (reg_addr[11:6]),
    .reg_wdata        (reg_wdata[63:32]),
    .reg_ack          (reg_ack[1]),
    .reg_rdata        (reg_rdata[63:32]),
    .reg_lane_reset   (reg_lane_reset[1]),
    .reg_lane_pending (reg_lane_pending[1]),
    .reg_lane_flush   (reg_lane_flush[1]),
    .reg_host_reset   (reg_host_reset[1]),
    .reg_host_pending (reg_host_pending[1]),
    .reg_host_flush   (reg_host_flush[1]),
    .lane_active      (lane_active[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          ({scan_in[25], scan_in[5:3]}),
    .scan_out         ({lane_core_scan_out[1], scan_out[5:3]})
  );

  cdr_lane u_lane2 (
    .lane_clk         (lane2_clk),
    .lane_rst_n       (lane2_rst_n),
    .adc_data         (lane2_adc_data),
    .phase_code       (lane2_phase_code),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .rx_data          (rx_data[143:96]),
    .rx_valid         (rx_valid[2]),
    .rx_marker        (rx_marker[2]),
    .hist_bin         (sample_bin[23:16]),
    .hist_valid       (sample_valid[2]),
    .reg_req          (reg_req[2]),
    .reg_write        (reg_write[2]),
    .reg_addr         (reg_addr[17:12]),
    .reg_wdata        (reg_wdata[95:64]),
    .reg_ack          (reg_ack[2]),
    .reg_rdata        (reg_rdata[95:64]),
    .reg_lane_reset   (reg_lane_reset[2]),
    .reg_lane_pending (reg_lane_pending[2]),
    .reg_lane_flush   (reg_lane_flush[2]),
    .reg_host_reset   (reg_host_reset[2]),
    .reg_host_pending (reg_host_pending[2]),
    .reg_host_flush   (reg_host_flush[2]),
    .lane_active      (lane_active[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          ({scan_in[26], scan_in[8:6]}),
    .scan_out         ({lane_core_scan_out[2], scan_out[8:6]})
  );

  cdr_lane u_lane3 (
    .lane_clk         (lane3_clk),
    .lane_rst_n       (lane3_rst_n),
    .adc_data         (lane3_adc_data),
    .phase_code       (lane3_phase_code),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .rx_data          (rx_data[191:144]),
    .rx_valid         (rx_valid[3]),
    .rx_marker        (rx_marker[3]),
    .hist_bin         (sample_bin[31:24]),
    .hist_valid       (sample_valid[3]),
    .reg_req          (reg_req[3]),
    .reg_write        (reg_write[3]),
    .reg_addr         (reg_addr[23:18]),
    .reg_wdata        (reg_wdata[127:96]),
    .reg_ack          (reg_ack[3]),
    .reg_rdata        (reg_rdata[127:96]),
    .reg_lane_reset   (reg_lane_reset[3]),
    .reg_lane_pending (reg_lane_pending[3]),
    .reg_lane_flush   (reg_lane_flush[3]),
    .reg_host_reset   (reg_host_reset[3]),
    .reg_host_pending (reg_host_pending[3]),
    .reg_host_flush   (reg_host_flush[3]),
    .lane_active      (lane_active[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          ({scan_in[27], scan_in[11:9]}),
    .scan_out         ({lane_core_scan_out[3], scan_out[11:9]})
  );

  cdr_lane u_lane4 (
    .lane_clk         (lane4_clk),
    .lane_rst_n       (lane4_rst_n),
    .adc_data         (lane4_adc_data),
    .phase_code       (lane4_phase_code),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .rx_data          (rx_data[239:192]),
    .rx_valid         (rx_valid[4]),
    .rx_marker        (rx_marker[4]),
    .hist_bin         (sample_bin[39:32]),
    .hist_valid       (sample_valid[4]),
    .reg_req          (reg_req[4]),
    .reg_write        (reg_write[4]),
    .reg_addr         (reg_addr[29:24]),
    .reg_wdata        (reg_wdata[159:128]),
    .reg_ack          (reg_ack[4]),
    .reg_rdata        (reg_rdata[159:128]),
    .reg_lane_reset   (reg_lane_reset[4]),
    .reg_lane_pending (reg_lane_pending[4]),
    .reg_lane_flush   (reg_lane_flush[4]),
    .reg_host_reset   (reg_host_reset[4]),
    .reg_host_pending (reg_host_pending[4]),
    .reg_host_flush   (reg_host_flush[4]),
    .lane_active      (lane_active[4]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          ({scan_in[28], scan_in[14:12]}),
    .scan_out         ({lane_core_scan_out[4], scan_out[14:12]})
  );

  cdr_lane u_lane5 (
    .lane_clk         (lane5_clk),
    .lane_rst_n       (lane5_rst_n),
    .adc_data         (lane5_adc_data),
    .phase_code       (lane5_phase_code),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .rx_data          (rx_data[287:240]),
    .rx_valid         (rx_valid[5]),
    .rx_marker        (rx_marker[5]),
    .hist_bin         (sample_bin[47:40]),
    .hist_valid       (sample_valid[5]),
    .reg_req          (reg_req[5]),
    .reg_write        (reg_write[5]),
    .reg_addr         (reg_addr[35:30]),
    .reg_wdata        (reg_wdata[191:160]),
    .reg_ack          (reg_ack[5]),
    .reg_rdata        (reg_rdata[191:160]),
    .reg_lane_reset   (reg_lane_reset[5]),
    .reg_lane_pending (reg_lane_pending[5]),
    .reg_lane_flush   (reg_lane_flush[5]),
    .reg_host_reset   (reg_host_reset[5]),
    .reg_host_pending (reg_host_pending[5]),
    .reg_host_flush   (reg_host_flush[5]),
    .lane_active      (lane_active[5]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          ({scan_in[29], scan_in[17:15]}),
    .scan_out         ({lane_core_scan_out[5], scan_out[17:15]})
  );

  cdr_lane u_lane6 (
    .lane_clk         (lane6_clk),
    .lane_rst_n       (lane6_rst_n),
    .adc_data         (lane6_adc_data),
    .phase_code       (lane6_phase_code),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .rx_data          (rx_data[335:288]),
    .rx_valid         (rx_valid[6]),
    .rx_marker        (rx_marker[6]),
    .hist_bin         (sample_bin[55:48]),
    .hist_valid       (sample_valid[6]),
    .reg_req          (reg_req[6]),
    .reg_write        (reg_write[6]),
    .reg_addr         (reg_addr[41:36]),
    .reg_wdata        (reg_wdata[223:192]),
    .reg_ack          (reg_ack[6]),
    .reg_rdata        (reg_rdata[223:192]),
    .reg_lane_reset   (reg_lane_reset[6]),
    .reg_lane_pending (reg_lane_pending[6]),
    .reg_lane_flush   (reg_lane_flush[6]),
    .reg_host_reset   (reg_host_reset[6]),
    .reg_host_pending (reg_host_pending[6]),
    .reg_host_flush   (reg_host_flush[6]),
    .lane_active      (lane_active[6]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          ({scan_in[30], scan_in[20:18]}),
    .scan_out         ({lane_core_scan_out[6], scan_out[20:18]})
  );

  cdr_lane u_lane7 (
    .lane_clk         (lane7_clk),
    .lane_rst_n       (lane7_rst_n),
    .adc_data         (lane7_adc_data),
    .phase_code       (lane7_phase_code),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .rx_data          (rx_data[383:336]),
    .rx_valid         (rx_valid[7]),
    .rx_marker        (rx_marker[7]),
    .hist_bin         (sample_bin[63:56]),
    .hist_valid       (sample_valid[7]),
    .reg_req          (reg_req[7]),
    .reg_write        (reg_write[7]),
    .reg_addr         (reg_addr[47:42]),
    .reg_wdata        (reg_wdata[255:224]),
    .reg_ack          (reg_ack[7]),
    .reg_rdata        (reg_rdata[255:224]),
    .reg_lane_reset   (reg_lane_reset[7]),
    .reg_lane_pending (reg_lane_pending[7]),
    .reg_lane_flush   (reg_lane_flush[7]),
    .reg_host_reset   (reg_host_reset[7]),
    .reg_host_pending (reg_host_pending[7]),
    .reg_host_flush   (reg_host_flush[7]),
    .lane_active      (lane_active[7]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          ({scan_in[31], scan_in[23:21]}),
    .scan_out         ({lane_core_scan_out[7], scan_out[23:21]})
  );

  // Deskew buffers
  sram_2p_64x64 u_deskew_sram0 (
    .clk           (core_clk),
    .write_enable  (deskew_write_enable[0]),
    .write_address (deskew_write_address[5:0]),
    .write_data    (deskew_write_data[63:0]),
    .read_enable   (deskew_read_enable[0]),
    .read_address  (deskew_read_address[5:0]),
    .read_data     (deskew_read_data[63:0])
  );

  sram_2p_64x64 u_deskew_sram1 (
    .clk           (core_clk),
    .write_enable  (deskew_write_enable[1]),
    .write_address (deskew_write_address[11:6]),
    .write_data    (deskew_write_data[127:64]),
    .read_enable   (deskew_read_enable[1]),
    .read_address  (deskew_read_address[11:6]),
    .read_data     (deskew_read_data[127:64])
  );

  sram_2p_64x64 u_deskew_sram2 (
    .clk           (core_clk),
    .write_enable  (deskew_write_enable[2]),
    .write_address (deskew_write_address[17:12]),
    .write_data    (deskew_write_data[191:128]),
    .read_enable   (deskew_read_enable[2]),
    .read_address  (deskew_read_address[17:12]),
    .read_data     (deskew_read_data[191:128])
  );

  sram_2p_64x64 u_deskew_sram3 (
    .clk           (core_clk),
    .write_enable  (deskew_write_enable[3]),
    .write_address (deskew_write_address[23:18]),
    .write_data    (deskew_write_data[255:192]),
    .read_enable   (deskew_read_enable[3]),
    .read_address  (deskew_read_address[23:18]),
    .read_data     (deskew_read_data[255:192])
  );

  sram_2p_64x64 u_deskew_sram4 (
    .clk           (core_clk),
    .write_enable  (deskew_write_enable[4]),
    .write_address (deskew_write_address[29:24]),
    .write_data    (deskew_write_data[319:256]),
    .read_enable   (deskew_read_enable[4]),
    .read_address  (deskew_read_address[29:24]),
    .read_data     (deskew_read_data[319:256])
  );

  sram_2p_64x64 u_deskew_sram5 (
    .clk           (core_clk),
    .write_enable  (deskew_write_enable[5]),
    .write_address (deskew_write_address[35:30]),
    .write_data    (deskew_write_data[383:320]),
    .read_enable   (deskew_read_enable[5]),
    .read_address  (deskew_read_address[35:30]),
    .read_data     (deskew_read_data[383:320])
  );

  sram_2p_64x64 u_deskew_sram6 (
    .clk           (core_clk),
    .write_enable  (deskew_write_enable[6]),
    .write_address (deskew_write_address[41:36]),
    .write_data    (deskew_write_data[447:384]),
    .read_enable   (deskew_read_enable[6]),
    .read_address  (deskew_read_address[41:36]),
    .read_data     (deskew_read_data[447:384])
  );

  sram_2p_64x64 u_deskew_sram7 (
    .clk           (core_clk),
    .write_enable  (deskew_write_enable[7]),
    .write_address (deskew_write_address[47:42]),
    .write_data    (deskew_write_data[511:448]),
    .read_enable   (deskew_read_enable[7]),
    .read_address  (deskew_read_address[47:42]),
    .read_data     (deskew_read_data[511:448])
  );

  // Histograms
  sram_1p_256x32 u_histogram_sram0 (
    .clk          (core_clk),
    .enable       (histogram_enable[0]),
    .write_enable (histogram_write_enable[0]),
    .address      (histogram_sram_address[7:0]),
    .write_data   (histogram_write_data[31:0]),
    .read_data    (histogram_read_data[31:0])
  );

  sram_1p_256x32 u_histogram_sram1 (
    .clk          (core_clk),
    .enable       (histogram_enable[1]),
    .write_enable (histogram_write_enable[1]),
    .address      (histogram_sram_address[15:8]),
    .write_data   (histogram_write_data[63:32]),
    .read_data    (histogram_read_data[63:32])
  );

  sram_1p_256x32 u_histogram_sram2 (
    .clk          (core_clk),
    .enable       (histogram_enable[2]),
    .write_enable (histogram_write_enable[2]),
    .address      (histogram_sram_address[23:16]),
    .write_data   (histogram_write_data[95:64]),
    .read_data    (histogram_read_data[95:64])
  );

  sram_1p_256x32 u_histogram_sram3 (
    .clk          (core_clk),
    .enable       (histogram_enable[3]),
    .write_enable (histogram_write_enable[3]),
    .address      (histogram_sram_address[31:24]),
    .write_data   (histogram_write_data[127:96]),
    .read_data    (histogram_read_data[127:96])
  );

  sram_1p_256x32 u_histogram_sram4 (
    .clk          (core_clk),
    .enable       (histogram_enable[4]),
    .write_enable (histogram_write_enable[4]),
    .address      (histogram_sram_address[39:32]),
    .write_data   (histogram_write_data[159:128]),
    .read_data    (histogram_read_data[159:128])
  );

  sram_1p_256x32 u_histogram_sram5 (
    .clk          (core_clk),
    .enable       (histogram_enable[5]),
    .write_enable (histogram_write_enable[5]),
    .address      (histogram_sram_address[47:40]),
    .write_data   (histogram_write_data[191:160]),
    .read_data    (histogram_read_data[191:160])
  );

  sram_1p_256x32 u_histogram_sram6 (
    .clk          (core_clk),
    .enable       (histogram_enable[6]),
    .write_enable (histogram_write_enable[6]),
    .address      (histogram_sram_address[55:48]),
    .write_data   (histogram_write_data[223:192]),
    .read_data    (histogram_read_data[223:192])
  );

  sram_1p_256x32 u_histogram_sram7 (
    .clk          (core_clk),
    .enable       (histogram_enable[7]),
    .write_enable (histogram_write_enable[7]),
    .address      (histogram_sram_address[63:56]),
    .write_data   (histogram_write_data[255:224]),
    .read_data    (histogram_read_data[255:224])
  );

  // Row slices
  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : row
      deskew_lane u_deskew (
        .clk                (core_clk),
        .reset              (core_reset),
        .scan_en            (scan_en),
        .rx_data            (rx_data[48*lane +: 48]),
        .rx_valid           (rx_valid[lane]),
        .rx_marker          (rx_marker[lane]),
        .lane_reset         (reg_lane_reset[lane]),
        .step               (step),
        .clear              (clear),
        .readable_count     (readable_count[7*lane +: 7]),
        .step_marker        (step_marker[lane]),
        .overflow           (overflow[lane]),
        .started            (started[lane]),
        .lane_flush         (lane_flush[lane]),
        .word_data          (word_data[48*lane +: 48]),
        .word_valid         (word_valid[lane]),
        .sram_write_enable  (deskew_write_enable[lane]),
        .sram_write_address (deskew_write_address[6*lane +: 6]),
        .sram_write_data    (deskew_write_data[64*lane +: 64]),
        .sram_read_enable   (deskew_read_enable[lane]),
        .sram_read_address  (deskew_read_address[6*lane +: 6]),
        .sram_read_data     (deskew_read_data[64*lane +: 64])
      );

      fec_output u_fec_output (
        .clk        (core_clk),
        .reset      (core_reset),
        .scan_en    (scan_en),
        .word_data  (word_data[48*lane +: 48]),
        .word_valid (word_valid[lane]),
        .fec_ready  (fec_ready),
        .data       (fec_data[48*lane +: 48])
      );

      histogram_lane u_histogram (
        .clk               (core_clk),
        .reset             (core_reset),
        .scan_en           (scan_en),
        .sample_bin        (sample_bin[8*lane +: 8]),
        .sample_valid      (sample_valid[lane]),
        .freeze            (freeze_row[lane]),
        .clear_request     (clear_request[lane]),
        .clear_acknowledge (clear_acknowledge[lane]),
        .read_request      (histogram_request[lane]),
        .read_address      (histogram_address[8*lane +: 8]),
        .read_acknowledge  (histogram_acknowledge[lane]),
        .read_data         (histogram_data[32*lane +: 32]),
        .crossing_hold     (core_hold),
        .crossing_clear    (core_clear),
        .sram_enable       (histogram_enable[lane]),
        .sram_write_enable (histogram_write_enable[lane]),
        .sram_address      (histogram_sram_address[8*lane +: 8]),
        .sram_write_data   (histogram_write_data[32*lane +: 32]),
        .sram_read_data    (histogram_read_data[32*lane +: 32])
      );

      lane_bridge u_bridge (
        .hclk                  (hclk),
        .hresetn               (hresetn),
        .scan_en               (scan_en),
        .lane_start            (lane_start[lane]),
        .histogram_start       (histogram_start[lane]),
        .access_write          (access_write),
        .access_address        (access_address),
        .access_write_data     (access_write_data),
        .histogram_bin         (histogram_bin),
        .access_timeout        (access_timeout),
        .access_done           (access_done[lane]),
        .access_error          (access_error[lane]),
        .access_read_data      (access_read_data[32*lane +: 32]),
        .clear_start           (clear_start[lane]),
        .freeze                (freeze[lane]),
        .clear_busy            (clear_busy[lane]),
        .host_hold             (host_hold),
        .host_clear            (host_clear),
        .host_flush            (host_flush),
        .timed_out             (bridge_timed_out[lane]),
        .lane_in_reset         (lane_in_reset[lane]),
        .lane_running          (lane_running[lane]),
        .reg_req               (reg_req[lane]),
        .reg_write             (reg_write[lane]),
        .reg_addr              (reg_addr[6*lane +: 6]),
        .reg_wdata             (reg_wdata[32*lane +: 32]),
        .reg_ack               (reg_ack[lane]),
        .reg_rdata             (reg_rdata[32*lane +: 32]),
        .reg_lane_reset        (reg_lane_reset[lane]),
        .reg_lane_pending      (reg_lane_pending[lane]),
        .reg_lane_flush        (reg_lane_flush[lane]),
        .reg_host_reset        (reg_host_reset[lane]),
        .reg_host_pending      (reg_host_pending[lane]),
        .reg_host_flush        (reg_host_flush[lane]),
        .lane_active           (lane_active[lane]),
        .histogram_request     (histogram_request[lane]),
        .histogram_address     (histogram_address[8*lane +: 8]),
        .histogram_acknowledge (histogram_acknowledge[lane]),
        .histogram_data        (histogram_data[32*lane +: 32]),
        .clear_request         (clear_request[lane]),
        .clear_acknowledge     (clear_acknowledge[lane]),
        .freeze_row            (freeze_row[lane])
      );
    end
  endgenerate

  // Core reset; each partition synchronizes core_rst_n itself
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_reset)
  );

  crossing_reset u_core_crossing (
    .clk             (core_clk),
    .local_reset     (core_reset),
    .partner_reset   (host_reset),
    .partner_pending (host_pending),
    .partner_flush   (host_flush),
    .pending         (core_pending),
    .flush           (core_flush),
    .hold            (core_hold),
    .clear           (core_clear)
  );

  deskew_control u_deskew_control (
    .clk                (core_clk),
    .reset              (core_reset),
    .fec_ready          (fec_ready),
    .fec_valid          (fec_valid),
    .deskew_enable      (deskew_enable),
    .realign_request    (realign_request),
    .crossing_hold      (core_hold),
    .crossing_clear     (core_clear),
    .readable_count     (readable_count),
    .step_marker        (step_marker),
    .overflow           (overflow),
    .started            (started),
    .lane_flush         (lane_flush),
    .step               (step),
    .clear              (clear),
    .aligned            (aligned),
    .marker_seen        (marker_seen),
    .overflow_sticky    (overflow_sticky),
    .realign_count_gray (realign_count_gray)
  );

  // AHB region
  ahb_slave u_ahb_slave (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hwdata              (hwdata),
    .hready              (hready),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .hrdata              (hrdata),
    .register_write      (register_write),
    .register_index      (register_index),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data),
    .timeout_limit       (timeout_limit),
    .lane_start          (lane_start),
    .histogram_start     (histogram_start),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_write_data   (access_write_data),
    .histogram_bin       (histogram_bin),
    .access_timeout      (access_timeout),
    .access_done         (access_done),
    .access_error        (access_error),
    .access_read_data    (access_read_data)
  );

  top_registers u_top_registers (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .register_write      (register_write),
    .register_index      (register_index),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data),
    .lane_running        (lane_running),
    .lane_in_reset       (lane_in_reset),
    .bridge_timed_out    (bridge_timed_out),
    .clear_busy          (clear_busy),
    .clear_start         (clear_start),
    .freeze              (freeze),
    .timeout_limit       (timeout_limit),
    .deskew_enable       (deskew_enable),
    .realign_request     (realign_request),
    .aligned             (aligned),
    .marker_seen         (marker_seen),
    .overflow_sticky     (overflow_sticky),
    .realign_count_gray  (realign_count_gray),
    .host_reset          (host_reset),
    .host_pending        (host_pending),
    .host_flush          (host_flush),
    .host_hold           (host_hold),
    .host_clear          (host_clear),
    .core_reset          (core_reset),
    .core_pending        (core_pending),
    .core_flush          (core_flush)
  );

endmodule
