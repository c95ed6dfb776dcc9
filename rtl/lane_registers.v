// Lane register file, reached from the host clock by a two-phase request and acknowledge.
// A synchronized request that differs from the acknowledge starts one access: a write into the
// addressed word, or a read into reg_rdata, which holds until the next read. The acknowledge then
// toggles. The configuration words and reg_rdata are clock gated, since the handshake writes them rarely.
module lane_registers #(
  parameter TAPS = 3
) (
  input clk,
  input reset,
  input scan_en,
  input reg_req,
  input reg_write,
  input [5:0] reg_addr,
  input [31:0] reg_wdata,
  output reg reg_ack,
  output reg [31:0] reg_rdata,
  input host_reset,
  input host_pending,
  input host_flush,
  output pending,
  output flush,
  output hold,
  output manual,
  output [7:0] manual_code,
  output [3:0] kp,
  output [3:0] ki,
  output [7:0] lock_threshold,
  output [8*TAPS-1:0] ffe_coefficients,
  output [6*TAPS+5:0] timing_coefficients,
  output [15:0] threshold_low,
  output [15:0] threshold_mid,
  output [15:0] threshold_high,
  output [47:0] marker,
  output [15:0] spacing,
  output [2:0] tolerance,
  output [4:0] histogram_position,
  output [3:0] histogram_shift,
  input loop_locked,
  input aligner_locked,
  input overflow,
  input [4:0] marker_offset,
  input [7:0] phase_code,
  input [23:0] freq,
  input [6:0] vote_sum,
  input [1:0] lock_count
);

  localparam WORDS = 11;
  localparam [5:0] STATUS = 6'd11;
  localparam [5:0] PHASE = 6'd12;
  localparam [5:0] VOTES = 6'd13;

  // coefficient bits that exist for this number of taps
  localparam [31:0] FFE_BITS = 32'hFFFF_FFFF >> (32 - 8 * TAPS);
  localparam [31:0] TIMING_BITS = (TAPS == 2) ? 32'h003F_3F3F : 32'h3F3F_3F3F;
  localparam [31:0] TIMING_FIFTH_BITS = (TAPS == 4) ? 32'h0000_003F : 32'h0000_0000;

  // writable bits of words 10 down to 0; the others read 0
  localparam [32*WORDS-1:0] WRITABLE = {
    32'h0000_0F1F,      // HISTOGRAM_CONFIG
    32'h0007_FFFF,      // MARKER_CONFIG
    32'h0000_FFFF,      // MARKER_HIGH
    32'hFFFF_FFFF,      // MARKER_LOW
    32'h0000_FFFF,      // SLICE_HIGH
    32'hFFFF_FFFF,      // SLICE_LOW_MID
    TIMING_FIFTH_BITS,  // TIMING_COEF4
    TIMING_BITS,        // TIMING_COEF
    FFE_BITS,           // FFE_COEF
    32'h00FF_0F0F,      // LOOP_GAIN
    32'h0000_FF03       // CONTROL
  };

  // reset values of words 10 down to 0
  localparam [32*WORDS-1:0] DEFAULTS = {
    32'h0000_020C,      // HISTOGRAM_CONFIG
    32'h0003_0400,      // MARKER_CONFIG
    32'h0000_5A3C,      // MARKER_HIGH
    32'h96E1_0FB7,      // MARKER_LOW
    32'h0000_0100,      // SLICE_HIGH
    32'h0000_FF00,      // SLICE_LOW_MID
    32'h0000_0000,      // TIMING_COEF4
    32'h3E12_123E,      // TIMING_COEF
    32'h0000_1000,      // FFE_COEF
    32'h0050_070E,      // LOOP_GAIN
    32'h0000_0000       // CONTROL
  };

  wire request_sync;
  wire handshake_hold;
  wire handshake_clear;
  wire rdata_clk;
  wire [32*WORDS-1:0] stored;
  reg overflow_sticky;
  reg [31:0] read_value;

  // handshake
  synchronizer u_request_sync (
    .clk(clk),
    .d(reg_req),
    .q(request_sync)
  );

  crossing_reset u_handshake_reset (
    .clk(clk),
    .local_reset(reset),
    .partner_reset(host_reset),
    .partner_pending(host_pending),
    .partner_flush(host_flush),
    .pending(pending),
    .flush(flush),
    .hold(handshake_hold),
    .clear(handshake_clear)
  );

  wire access = (request_sync != reg_ack) & ~handshake_hold;
  wire write_access = access & reg_write;
  wire read_access = access & ~reg_write;

  always @(posedge clk)
    if (handshake_clear)
      reg_ack <= 1'b0;
    else if (access)
      reg_ack <= ~reg_ack;

  // configuration words; a word with no bits for this number of taps gets no register
  genvar w;
  generate
    for (w = 0; w < WORDS; w = w + 1) begin : word
      if (WRITABLE[32*w +: 32] != 32'd0) begin : bank
        wire word_clk;
        reg [31:0] value;

        clock_gate u_gate (
          .clk(clk),
          .enable(reset | (write_access & (reg_addr == w))),
          .test_enable(scan_en),
          .gated_clk(word_clk)
        );

        always @(posedge word_clk)
          if (reset)
            value <= DEFAULTS[32*w +: 32] & WRITABLE[32*w +: 32];
          else
            value <= reg_wdata & WRITABLE[32*w +: 32];

        assign stored[32*w +: 32] = value;
      end else begin : empty
        assign stored[32*w +: 32] = 32'd0;
      end
    end
  endgenerate

  // sticky overflow, write 1 to clear
  always @(posedge clk)
    if (reset)
      overflow_sticky <= 1'b0;
    else if (overflow)
      overflow_sticky <= 1'b1;
    else if (write_access && reg_addr == STATUS && reg_wdata[2])
      overflow_sticky <= 1'b0;

  // read data
  always @*
    if (reg_addr < WORDS)
      read_value = stored[32*reg_addr[3:0] +: 32];
    else if (reg_addr == STATUS)
      read_value = {19'd0, marker_offset, 5'd0, overflow_sticky, aligner_locked, loop_locked};
    else if (reg_addr == PHASE)
      read_value = {freq, phase_code};
    else if (reg_addr == VOTES)
      read_value = {22'd0, lock_count, 1'b0, vote_sum};
    else
      read_value = 32'd0;

  // Read data has no reset: the bridge may sample it after a lane reset has begun, as long as it
  // saw the acknowledge first, and must then get the value read before the reset.
  clock_gate u_rdata_gate (
    .clk(clk),
    .enable(read_access),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always @(posedge rdata_clk)
    reg_rdata <= read_value;

  // fields
  assign hold = stored[0];
  assign manual = stored[1];
  assign manual_code = stored[15:8];
  assign kp = stored[32+3:32];
  assign ki = stored[32+11:32+8];
  assign lock_threshold = stored[32+23:32+16];
  assign ffe_coefficients = stored[64 +: 8*TAPS];
  assign threshold_low = stored[160+15:160];
  assign threshold_mid = stored[160+31:160+16];
  assign threshold_high = stored[192+15:192];
  assign marker = {stored[256+15:256], stored[224+31:224]};
  assign spacing = stored[288+15:288];
  assign tolerance = stored[288+18:288+16];
  assign histogram_position = stored[320+4:320];
  assign histogram_shift = stored[320+11:320+8];

  // timing taps 0 to 3 in the bytes of word 3, tap 4 in word 4
  genvar tap;
  generate
    for (tap = 0; tap <= TAPS; tap = tap + 1) begin : timing_tap
      if (tap < 4) begin : low_word
        assign timing_coefficients[6*tap +: 6] = stored[96+8*tap +: 6];
      end else begin : high_word
        assign timing_coefficients[6*tap +: 6] = stored[128 +: 6];
      end
    end
  endgenerate

endmodule
