// Four-state run of cdr_lane: known control outputs after reset
`timescale 1ns/1ps

module four_state_lane_tb;

  localparam real LANE_PERIOD = 0.903;
  localparam real CORE_PERIOD = 0.888;
  localparam real HOST_PERIOD = 2.5;
  localparam int RESET_HOST_CYCLES = 8;
  localparam int RUN_HOST_CYCLES = 300;

  reg lane_clk = 1'b0;
  reg core_clk = 1'b0;
  reg host_clk = 1'b0;
  reg lane_rst_n = 1'b0;
  reg core_rst_n = 1'b0;
  reg [143:0] adc_data = 144'd0;

  wire [7:0] phase_code;
  wire [47:0] rx_data;
  wire rx_valid;
  wire rx_marker;
  wire [7:0] hist_bin;
  wire hist_valid;
  reg reg_req;
  reg reg_write = 1'b0;
  reg [5:0] reg_addr = 6'd12;
  reg [31:0] reg_wdata = 32'd0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire reg_lane_reset;
  wire reg_lane_pending;
  wire reg_lane_flush;
  reg reg_host_reset;
  reg reg_host_pending;
  reg reg_host_flush;
  wire lane_active;
  wire [3:0] scan_out;

  cdr_lane dut (
    .lane_clk(lane_clk),
    .lane_rst_n(lane_rst_n),
    .adc_data(adc_data),
    .phase_code(phase_code),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .rx_marker(rx_marker),
    .hist_bin(hist_bin),
    .hist_valid(hist_valid),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_lane_reset(reg_lane_reset),
    .reg_lane_pending(reg_lane_pending),
    .reg_lane_flush(reg_lane_flush),
    .reg_host_reset(reg_host_reset),
    .reg_host_pending(reg_host_pending),
    .reg_host_flush(reg_host_flush),
    .lane_active(lane_active),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    #0.21;
    forever #(LANE_PERIOD / 2.0) lane_clk = ~lane_clk;
  end

  initial begin
    #0.57;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1.3;
    forever #(HOST_PERIOD / 2.0) host_clk = ~host_clk;
  end

  // Host side of the register handshake, built like lane_bridge from flops with no initial value
  reg host_reset_pin = 1'b1;
  reg [2:0] lane_flags_meta;
  reg [2:0] lane_flags_sync;
  reg ack_meta;
  reg ack_sync;
  reg host_go = 1'b0;

  wire lane_reset_seen = lane_flags_sync[2];
  wire lane_pending_seen = lane_flags_sync[1];
  wire lane_flush_seen = lane_flags_sync[0];
  wire host_clear = reg_host_flush | (reg_host_pending & lane_flush_seen);

  always @(posedge host_clk) begin
    lane_flags_meta <= {reg_lane_reset, reg_lane_pending, reg_lane_flush};
    lane_flags_sync <= lane_flags_meta;
    ack_meta <= reg_ack;
    ack_sync <= ack_meta;
    reg_host_reset <= host_reset_pin;
    reg_host_flush <= lane_reset_seen | lane_pending_seen;
    reg_host_pending <= reg_host_reset | (reg_host_pending & ~lane_flush_seen);
    if (host_clear)
      reg_req <= 1'b0;
    else if (host_go)
      reg_req <= ~reg_req;
  end

  // unknown-value watch
  localparam int SIGNALS = 10;
  string names [SIGNALS] = '{"phase_code", "rx_valid", "rx_marker", "hist_valid", "reg_ack", "lane_active",
                             "reg_lane_reset", "reg_lane_pending", "reg_lane_flush", "scan_out"};
  int samples [SIGNALS];
  int unknown [SIGNALS];
  real first_unknown [SIGNALS];
  bit watching = 1'b0;
  int errors = 0;

  function automatic void watch(input int index, input bit is_unknown);
    samples[index]++;
    if (is_unknown) begin
      if (unknown[index] == 0)
        first_unknown[index] = $realtime;
      unknown[index]++;
    end
  endfunction

  always @(negedge lane_clk)
    if (watching) begin
      watch(0, (^phase_code) === 1'bx);
      watch(4, (^reg_ack) === 1'bx);
      watch(5, (^lane_active) === 1'bx);
      watch(6, (^reg_lane_reset) === 1'bx);
      watch(7, (^reg_lane_pending) === 1'bx);
      watch(8, (^reg_lane_flush) === 1'bx);
    end

  always @(negedge core_clk)
    if (watching) begin
      watch(1, (^rx_valid) === 1'bx);
      watch(2, (^rx_marker) === 1'bx);
      watch(3, (^hist_valid) === 1'bx);
      watch(9, (^scan_out) === 1'bx);
    end

  task automatic expect_value(input string what, input logic [7:0] value, input logic [7:0] expected);
    if (value !== expected) begin
      errors++;
      $display("ERROR %s is %b at the reset release, the reset value is %b", what, value, expected);
    end
  endtask

  // one register read after the reset, to see the acknowledge and read data settle
  task automatic read_phase();
    int waited;
    waited = 0;
    while (((reg_host_reset | reg_host_pending | reg_host_flush) !== 1'b0) && waited < 100) begin
      @(posedge host_clk);
      waited++;
    end
    repeat (2) @(posedge host_clk);
    #0.2 host_go = 1'b1;
    @(posedge host_clk);
    #0.2 host_go = 1'b0;
    waited = 0;
    while (ack_sync !== reg_req && waited < 40) begin
      @(posedge host_clk);
      waited++;
    end
    if (ack_sync !== reg_req || reg_req === 1'bx) begin
      errors++;
      $display("ERROR register read after the reset not acknowledged (reg_req %b, acknowledge %b)", reg_req, ack_sync);
    end else if ((^reg_rdata) === 1'bx) begin
      errors++;
      $display("ERROR reg_rdata %h after a read of PHASE", reg_rdata);
    end else
      $display("register read of PHASE after the reset: %h", reg_rdata);
  endtask

  initial begin
    repeat (RESET_HOST_CYCLES) @(posedge host_clk);
    #0.37;
    lane_rst_n = 1'b1;
    core_rst_n = 1'b1;
    expect_value("phase_code", phase_code, 8'd0);
    expect_value("rx_valid", {7'd0, rx_valid}, 8'd0);
    expect_value("hist_valid", {7'd0, hist_valid}, 8'd0);
    expect_value("lane_active", {7'd0, lane_active}, 8'd0);
    watching = 1'b1;
    @(posedge host_clk);
    #0.2 host_reset_pin = 1'b0;
    read_phase();
    repeat (RUN_HOST_CYCLES) @(posedge host_clk);
    watching = 1'b0;

    $display("level cdr_lane: %0d host, about %0d lane and %0d core cycles after the reset release",
             RUN_HOST_CYCLES, int'(RUN_HOST_CYCLES * HOST_PERIOD / LANE_PERIOD),
             int'(RUN_HOST_CYCLES * HOST_PERIOD / CORE_PERIOD));
    for (int i = 0; i < SIGNALS; i++) begin
      if (unknown[i] != 0) begin
        errors++;
        $display("checked %-18s %6d samples  X or Z in %0d, first at %0.3f ns", names[i], samples[i], unknown[i],
                 first_unknown[i]);
      end else
        $display("checked %-18s %6d samples  known", names[i], samples[i]);
      if (samples[i] < 100) begin
        errors++;
        $display("ERROR %s sampled only %0d times", names[i], samples[i]);
      end
    end
    if (errors == 0)
      $display("FOUR_STATE PASS cdr_lane");
    else
      $display("FOUR_STATE FAIL cdr_lane (%0d)", errors);
    $finish;
  end

endmodule
