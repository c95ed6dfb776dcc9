// Four-state run of edasich_cdr: known control outputs after reset
`timescale 1ns/1ps

module four_state_top_tb;

  localparam int LANES = 8;
  localparam real LANE_PERIOD = 0.903;
  localparam real CORE_PERIOD = 0.888;
  localparam real HCLK_PERIOD = 2.5;
  localparam int RESET_HCLK_CYCLES = 8;
  localparam int RUN_HCLK_CYCLES = 300;

  reg [LANES-1:0] lane_clk = '0;
  reg [LANES-1:0] lane_rst_n = '0;
  wire [7:0] phase_code [LANES];
  reg core_clk = 1'b0;
  reg core_rst_n = 1'b0;
  wire [383:0] fec_data;
  wire fec_valid;
  reg hclk = 1'b0;
  reg hresetn = 1'b0;
  reg hsel = 1'b0;
  reg [31:0] haddr = 32'd0;
  reg [1:0] htrans = 2'b00;
  reg hwrite = 1'b0;
  reg [31:0] hwdata = 32'd0;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire [32:0] scan_out;

  edasich_cdr dut (
    .lane0_clk(lane_clk[0]),
    .lane0_rst_n(lane_rst_n[0]),
    .lane0_adc_data(144'd0),
    .lane0_phase_code(phase_code[0]),
    .lane1_clk(lane_clk[1]),
    .lane1_rst_n(lane_rst_n[1]),
    .lane1_adc_data(144'd0),
    .lane1_phase_code(phase_code[1]),
    .lane2_clk(lane_clk[2]),
    .lane2_rst_n(lane_rst_n[2]),
    .lane2_adc_data(144'd0),
    .lane2_phase_code(phase_code[2]),
    .lane3_clk(lane_clk[3]),
    .lane3_rst_n(lane_rst_n[3]),
    .lane3_adc_data(144'd0),
    .lane3_phase_code(phase_code[3]),
    .lane4_clk(lane_clk[4]),
    .lane4_rst_n(lane_rst_n[4]),
    .lane4_adc_data(144'd0),
    .lane4_phase_code(phase_code[4]),
    .lane5_clk(lane_clk[5]),
    .lane5_rst_n(lane_rst_n[5]),
    .lane5_adc_data(144'd0),
    .lane5_phase_code(phase_code[5]),
    .lane6_clk(lane_clk[6]),
    .lane6_rst_n(lane_rst_n[6]),
    .lane6_adc_data(144'd0),
    .lane6_phase_code(phase_code[6]),
    .lane7_clk(lane_clk[7]),
    .lane7_rst_n(lane_rst_n[7]),
    .lane7_adc_data(144'd0),
    .lane7_phase_code(phase_code[7]),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fec_data(fec_data),
    .fec_valid(fec_valid),
    .fec_ready(1'b1),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(3'b010),
    .hburst(3'b000),
    .hprot(4'b0011),
    .hmastlock(1'b0),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(33'd0),
    .scan_out(scan_out)
  );

  // clocks, each lane with its own phase
  for (genvar n = 0; n < LANES; n++) begin : lane_clocks
    initial begin
      #(0.2 + 0.1093 * n);
      forever #(LANE_PERIOD / 2.0) lane_clk[n] = ~lane_clk[n];
    end
  end

  initial begin
    #0.61;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1.3;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // unknown-value watch: fec_valid, hreadyout, hresp, hrdata, scan_out, then 64 phase-code bits
  localparam int SIGNALS = 5 + 8 * LANES;
  string names [SIGNALS];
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

  always @(negedge core_clk)
    if (watching) begin
      watch(0, (^fec_valid) === 1'bx);
      watch(4, (^scan_out) === 1'bx);
    end

  always @(negedge hclk)
    if (watching) begin
      watch(1, (^hreadyout) === 1'bx);
      watch(2, (^hresp) === 1'bx);
      watch(3, (^hrdata) === 1'bx);
    end

  for (genvar n = 0; n < LANES; n++) begin : lane_watch
    always @(negedge lane_clk[n])
      if (watching)
        for (int b = 0; b < 8; b++)
          watch(5 + 8 * n + b, phase_code[n][b] === 1'bx || phase_code[n][b] === 1'bz);
  end

  task automatic expect_value(input string what, input logic value, input logic expected);
    if (value !== expected) begin
      errors++;
      $display("ERROR %s is %b at the reset release, the reset value is %b", what, value, expected);
    end
  endtask

  // Single AHB read; inputs change 0.2 ns after an hclk edge
  task automatic ahb_read(input logic [31:0] address, input string what);
    int waited;
    @(posedge hclk);
    #0.2;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    @(posedge hclk);
    #0.2;
    hsel = 1'b0;
    htrans = 2'b00;
    waited = 0;
    while (hreadyout !== 1'b1 && waited < 400) begin
      @(posedge hclk);
      #0.2;
      waited++;
    end
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      errors++;
      $display("ERROR read of %s (%h): hreadyout %b, hresp %b after %0d wait states", what, address, hreadyout, hresp,
               waited);
    end else if ((^hrdata) === 1'bx) begin
      errors++;
      $display("ERROR read of %s (%h) returns %h", what, address, hrdata);
    end else
      $display("read of %s after the reset: %h", what, hrdata);
  endtask

  initial begin
    for (int i = 0; i < SIGNALS; i++) begin
      samples[i] = 0;
      unknown[i] = 0;
    end
    names[0] = "fec_valid";
    names[1] = "hreadyout";
    names[2] = "hresp";
    names[3] = "hrdata";
    names[4] = "scan_out";
    for (int n = 0; n < LANES; n++)
      for (int b = 0; b < 8; b++)
        names[5 + 8 * n + b] = $sformatf("lane%0d_phase_code[%0d]", n, b);

    repeat (RESET_HCLK_CYCLES) @(posedge hclk);
    #0.37;
    lane_rst_n = '1;
    core_rst_n = 1'b1;
    expect_value("fec_valid", fec_valid, 1'b0);
    expect_value("hreadyout", hreadyout, 1'b1);
    expect_value("hresp", hresp, 1'b0);
    for (int n = 0; n < LANES; n++)
      if (phase_code[n] !== 8'd0) begin
        errors++;
        $display("ERROR lane%0d_phase_code is %b at the reset release, the reset value is 0", n, phase_code[n]);
      end
    watching = 1'b1;
    @(posedge hclk);
    #0.2;
    hresetn = 1'b1;

    // a top register, a lane register and, once the sweep after the core reset is over, a bin
    ahb_read(32'h0000_0000, "ID");
    ahb_read(32'h0000_1330, "lane 3 PHASE");
    repeat (RUN_HCLK_CYCLES - 60) @(posedge hclk);
    ahb_read(32'h0000_8800 + 32'h4 * 128, "lane 2 histogram bin 128");
    repeat (20) @(posedge hclk);
    watching = 1'b0;

    $display("level edasich_cdr: %0d hclk, about %0d lane and %0d core cycles after the reset release",
             RUN_HCLK_CYCLES, int'(RUN_HCLK_CYCLES * HCLK_PERIOD / LANE_PERIOD),
             int'(RUN_HCLK_CYCLES * HCLK_PERIOD / CORE_PERIOD));
    for (int i = 0; i < SIGNALS; i++) begin
      if (unknown[i] != 0) begin
        errors++;
        $display("checked %-22s %6d samples  X or Z in %0d, first at %0.3f ns", names[i], samples[i], unknown[i],
                 first_unknown[i]);
      end else
        $display("checked %-22s %6d samples  known", names[i], samples[i]);
      if (samples[i] < 100) begin
        errors++;
        $display("ERROR %s sampled only %0d times", names[i], samples[i]);
      end
    end
    if (errors == 0)
      $display("FOUR_STATE PASS edasich_cdr");
    else
      $display("FOUR_STATE FAIL edasich_cdr (%0d)", errors);
    $finish;
  end

endmodule
