// Directed testbench of the edasich_cdr top: handshakes across short resets and stopped clocks
`timescale 1ns/1ps

module edasich_cdr_reset_tb;

  localparam int LANES = 8;

  // clock periods in ns
  localparam real LANE_PERIOD = 0.9033;
  localparam real CORE_PERIOD = 0.888;
  localparam real HCLK_PERIOD = 2.5;

  // top registers
  localparam logic [31:0] DESKEW_CONTROL = 32'h0000_0004;
  localparam logic [31:0] DESKEW_STATUS = 32'h0000_0008;
  localparam logic [31:0] LANE_STATUS = 32'h0000_000C;
  localparam logic [31:0] HISTOGRAM_CONTROL = 32'h0000_0014;

  // lane register words
  localparam int LOOP_GAIN = 1;
  localparam int MARKER_CONFIG = 9;
  localparam logic [31:0] LOOP_GAIN_RESET = 32'h0050_070E;
  localparam logic [31:0] LOOP_GAIN_WRITTEN = 32'h0093_0E01;

  // BRIDGE_TIMEOUT after hresetn
  localparam int TIMEOUT_RESET = 256;

  // lanes
  localparam int WRITE_LANE = 1;
  localparam int READ_LANE = 2;
  localparam int STATUS_LANE = 3;
  localparam int STOP_HISTOGRAM_LANE = 4;
  localparam int RESET_HISTOGRAM_LANE = 5;
  localparam int CLEAR_LANE = 6;
  localparam int SILENT_LANE = 7;

  // tests
  localparam int SILENT_STATUS = 0;
  localparam int LANE_WRITE = 1;
  localparam int REALIGN = 2;
  localparam int HISTOGRAM_HRESET = 3;
  localparam int STOPPED_STATUS = 4;
  localparam int LANE_READ_STOP = 5;
  localparam int HISTOGRAM_STOP = 6;
  localparam int CLEAR_HRESET = 7;
  localparam int TESTS = 8;

  localparam int SILENT_STATUS_TRIES = 4;
  localparam int LANE_WRITE_TRIES = 60;
  localparam int REALIGN_TRIES = 30;
  localparam int HISTOGRAM_HRESET_TRIES = 24;
  localparam int STOPPED_STATUS_TRIES = 16;
  localparam int LANE_READ_STOP_TRIES = 24;
  localparam int HISTOGRAM_STOP_TRIES = 40;
  localparam int CLEAR_HRESET_TRIES = 48;

  // LANE_STATUS reads from the first cycle after hresetn
  localparam int STATUS_READS = 80;

  // HISTOGRAM_CONTROL reads from the first cycle after hresetn, and the limit for a clear sweep
  localparam int CLEAR_READS = 16;
  localparam int SWEEP_READS = 1000;

  // A sweep of 256 bins takes at least 256 core cycles, 91 hclk cycles
  localparam int SWEEP_READS_MIN = 90;

  // With the ADC inputs at 0 no sample reaches the histograms, so the clear case gives one bin a
  // count through the memory model of lane 6's histogram
  localparam int PRESET_BIN = 200;
  localparam logic [31:0] PRESET_COUNT = 32'h0001_2345;

  string test_title [TESTS] = '{
    "LANE_STATUS of a lane whose clock never ran, after hresetn",
    "lane write across a short lane reset",
    "realign request across a short core reset",
    "histogram read in the first cycle after a short hresetn",
    "LANE_STATUS of a stopped lane after hresetn",
    "lane read after hresetn with the lane clock stopping",
    "histogram read after hresetn with core_clk stopping",
    "histogram clear in the first cycles after a short hresetn"
  };
  int tries [TESTS] = '{default: 0};
  int failed_tries [TESTS] = '{default: 0};

  int errors = 0;
  bit try_open = 1'b0;
  int current_test = 0;
  int current_try = 0;
  bit try_failed = 1'b0;

  // A failure inside a try names the test and the try, and counts the try once
  function automatic void fail(input string message);
    string line;
    line = message;
    if (try_open) begin
      line = $sformatf("%s, try %0d: %s", test_title[current_test], current_try, message);
      if (!try_failed)
        failed_tries[current_test]++;
      try_failed = 1'b1;
    end
    errors++;
    if (errors <= 200)
      $display("%0.3f ns  ERROR %s", $realtime, line);
    if (errors == 200)
      $display("%0.3f ns  further errors not printed", $realtime);
  endfunction

  function automatic void begin_try(input int test, input int number);
    try_open = 1'b1;
    current_test = test;
    current_try = number;
    try_failed = 1'b0;
    tries[test]++;
  endfunction

  function automatic void end_try();
    try_open = 1'b0;
  endfunction

  function automatic void summary(input int test);
    $display("%s: %0d tries, %0d failed", test_title[test], tries[test], failed_tries[test]);
  endfunction

  // A failing run must also end with a nonzero exit status
  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "reset handshake run failed");
    end
  endtask

  // DUT

  logic [LANES-1:0] lane_clk = '0;
  logic [LANES-1:0] lane_rst_n = '0;
  logic [143:0] adc_data [LANES] = '{default: '0};
  wire [7:0] phase_code [LANES];
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  wire [383:0] fec_data;
  wire fec_valid;
  logic fec_ready = 1'b1;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic hsel = 1'b0;
  logic [31:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'b010;
  logic [2:0] hburst = 3'b000;
  logic [3:0] hprot = 4'b0011;
  logic hmastlock = 1'b0;
  logic [31:0] hwdata = '0;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [32:0] scan_in = '0;
  wire [32:0] scan_out;

  edasich_cdr dut (
    .lane0_clk(lane_clk[0]),
    .lane0_rst_n(lane_rst_n[0]),
    .lane0_adc_data(adc_data[0]),
    .lane0_phase_code(phase_code[0]),
    .lane1_clk(lane_clk[1]),
    .lane1_rst_n(lane_rst_n[1]),
    .lane1_adc_data(adc_data[1]),
    .lane1_phase_code(phase_code[1]),
    .lane2_clk(lane_clk[2]),
    .lane2_rst_n(lane_rst_n[2]),
    .lane2_adc_data(adc_data[2]),
    .lane2_phase_code(phase_code[2]),
    .lane3_clk(lane_clk[3]),
    .lane3_rst_n(lane_rst_n[3]),
    .lane3_adc_data(adc_data[3]),
    .lane3_phase_code(phase_code[3]),
    .lane4_clk(lane_clk[4]),
    .lane4_rst_n(lane_rst_n[4]),
    .lane4_adc_data(adc_data[4]),
    .lane4_phase_code(phase_code[4]),
    .lane5_clk(lane_clk[5]),
    .lane5_rst_n(lane_rst_n[5]),
    .lane5_adc_data(adc_data[5]),
    .lane5_phase_code(phase_code[5]),
    .lane6_clk(lane_clk[6]),
    .lane6_rst_n(lane_rst_n[6]),
    .lane6_adc_data(adc_data[6]),
    .lane6_phase_code(phase_code[6]),
    .lane7_clk(lane_clk[7]),
    .lane7_rst_n(lane_rst_n[7]),
    .lane7_adc_data(adc_data[7]),
    .lane7_phase_code(phase_code[7]),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fec_data(fec_data),
    .fec_valid(fec_valid),
    .fec_ready(fec_ready),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hmastlock(hmastlock),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  // A stopped clock gives no rising edge from the moment its running bit falls, and it starts
  // again half a period after the bit rises.

  bit core_running = 1'b1;
  real core_rise = 0.0;
  real hclk_rise = 0.0;
  bit lane_running [LANES] = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0};
  real lane_rise [LANES] = '{default: 0.0};

  initial begin : core_clock
    real next_rise;
    next_rise = 0.61;
    forever begin
      #(next_rise - $realtime);
      if (core_running) begin
        core_clk = 1'b1;
        core_rise = $realtime;
        #(CORE_PERIOD / 2.0);
        core_clk = 1'b0;
        next_rise = next_rise + CORE_PERIOD;
      end else begin
        wait (core_running);
        next_rise = $realtime + CORE_PERIOD / 2.0;
      end
    end
  end

  // +hclk_start shifts hclk against the other clocks
  initial begin : host_clock
    real next_rise;
    next_rise = 1.3;
    void'($value$plusargs("hclk_start=%f", next_rise));
    forever begin
      #(next_rise - $realtime);
      hclk = 1'b1;
      hclk_rise = $realtime;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      next_rise = next_rise + HCLK_PERIOD;
    end
  end

  // lane clocks, each with its own phase
  for (genvar n = 0; n < LANES; n++) begin : lane_clocks
    initial begin
      real next_rise;
      next_rise = 0.2 + 0.1093 * n;
      forever begin
        #(next_rise - $realtime);
        if (lane_running[n]) begin
          lane_clk[n] = 1'b1;
          lane_rise[n] = $realtime;
          #(LANE_PERIOD / 2.0);
          lane_clk[n] = 1'b0;
          next_rise = next_rise + LANE_PERIOD;
        end else begin
          wait (lane_running[n]);
          next_rise = $realtime + LANE_PERIOD / 2.0;
        end
      end
    end
  end

  // The silent lane's clock never runs, so its lane_active flop keeps its power-up value. The bench
  // gives it 1, the value that a watch comparing against a reset 0 takes for a toggle.
  initial dut.u_lane7.lane_active = 1'b1;

  // AHB-Lite master

  // Inputs change 0.2 ns after an hclk edge, clear of the flops behind clock gates
  task automatic hclk_step();
    @(posedge hclk);
    #0.2;
  endtask

  task automatic hclk_steps(input int count);
    repeat (count) hclk_step();
  endtask

  int ahb_waits = 0;

  // single transfer from a drive point; ahb_waits counts the cycles with hreadyout low
  task automatic ahb(input bit write, input logic [31:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output bit error);
    bit ready;
    bit first_error;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    do begin
      ready = hreadyout;
      hclk_step();
    end while (!ready);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? data : 32'h0;
    ahb_waits = 0;
    first_error = 1'b0;
    while (!hreadyout) begin
      if (hresp)
        first_error = 1'b1;
      ahb_waits++;
      if (ahb_waits > 4000) begin
        fail($sformatf("AHB transfer to %h never completes", address));
        break;
      end
      hclk_step();
    end
    if (hresp && !first_error)
      fail($sformatf("ERROR to %h without its first cycle", address));
    read_data = hrdata;
    error = hresp;
    hclk_step();
    hwdata = 32'h0;
  endtask

  task automatic write_ok(input logic [31:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    ahb(1'b1, address, data, ignored, error);
    if (error)
      fail($sformatf("write of %h to %h answered ERROR", data, address));
  endtask

  task automatic read_ok(input logic [31:0] address, output logic [31:0] data);
    bit error;
    ahb(1'b0, address, 32'h0, data, error);
    if (error)
      fail($sformatf("read of %h answered ERROR", address));
  endtask

  // A bridge still flushing after a reset answers ERROR, so the read is repeated until served
  task automatic read_served(input logic [31:0] address, output logic [31:0] data);
    bit error;
    error = 1'b1;
    for (int attempt = 0; attempt < 40 && error; attempt++) begin
      ahb(1'b0, address, 32'h0, data, error);
      if (error)
        hclk_steps(2);
    end
    if (error)
      fail($sformatf("read of %h still answered ERROR after 40 attempts", address));
  endtask

  // LANE_STATUS read back to back, one transfer a cycle from the drive point on; returns how many
  // reads showed the lane active
  task automatic status_reads(input int lane, input int count, output int shown);
    shown = 0;
    hsel = 1'b1;
    haddr = LANE_STATUS;
    htrans = 2'b10;
    hwrite = 1'b0;
    hclk_step();
    for (int i = 0; i < count; i++) begin
      if (i == count - 1) begin
        hsel = 1'b0;
        htrans = 2'b00;
      end
      if (!hreadyout || hresp)
        fail($sformatf("LANE_STATUS read %0d after hresetn: hreadyout %b, hresp %b", i, hreadyout, hresp));
      else if (hrdata[lane])
        shown++;
      hclk_step();
    end
  endtask

  // HISTOGRAM_CONTROL read back to back, one transfer a cycle from the drive point on, until the
  // lane's clear bit falls after reading 1 or count reads are done; returns how many reads showed 1
  task automatic clear_bit_reads(input int lane, input int count, output int shown, output bit fell);
    shown = 0;
    fell = 1'b0;
    hsel = 1'b1;
    haddr = HISTOGRAM_CONTROL;
    htrans = 2'b10;
    hwrite = 1'b0;
    hclk_step();
    for (int i = 0; i < count && !fell; i++) begin
      if (!hreadyout || hresp)
        fail($sformatf("HISTOGRAM_CONTROL read %0d: hreadyout %b, hresp %b", i, hreadyout, hresp));
      else if (hrdata[8 + lane])
        shown++;
      else if (shown > 0)
        fell = 1'b1;
      if (fell || i == count - 1) begin
        hsel = 1'b0;
        htrans = 2'b00;
      end
      hclk_step();
    end
  endtask

  // Phase of core_clk (lane < 0) or of a lane clock at the last hclk edge: the time since its last rise
  function automatic real phase_at_hclk(input int lane);
    real period;
    real phase;
    period = (lane < 0) ? CORE_PERIOD : LANE_PERIOD;
    phase = hclk_rise - ((lane < 0) ? core_rise : lane_rise[lane]);
    if (phase < 0.0)
      phase = phase + period;
    return phase;
  endfunction

  // Steps to the first drive point whose hclk edge finds the clock's phase in [wanted, wanted + window)
  task automatic align_phase(input int lane, input real wanted, input real window);
    real phase;
    for (int i = 0; i < 1000; i++) begin
      phase = phase_at_hclk(lane);
      if (phase >= wanted && phase < wanted + window)
        return;
      hclk_step();
    end
    fail($sformatf("no hclk edge within 1,000 cycles at a phase of %0.3f ns", wanted));
  endtask

  function automatic string response_name(input bit error);
    if (error)
      return "ERROR";
    return "OKAY";
  endfunction

  function automatic logic [31:0] lane_register(input int lane, input int word);
    return 32'h1000 + 32'h100 * lane + 4 * word;
  endfunction

  function automatic logic [31:0] histogram_bin(input int lane, input int bin);
    return 32'h8000 + 32'h400 * lane + 4 * bin;
  endfunction

  // Every ERROR on the bus takes two cycles: hresp high with hreadyout low, then both high
  bit error_second = 1'b0;
  always @(posedge hclk) begin : ahb_error_monitor
    if (!hresetn)
      error_second = 1'b0;
    else begin
      if (error_second && !(hresp && hreadyout))
        fail($sformatf("ERROR response without its second cycle (hreadyout %b, hresp %b)", hreadyout, hresp));
      if (!error_second && hresp && hreadyout)
        fail("ERROR response without its first cycle");
      error_second = hresp && !hreadyout;
    end
  end

  // slave idle in reset
  int reset_edges = 0;
  always @(posedge hclk) begin : ahb_reset_monitor
    if (hresetn)
      reset_edges = 0;
    else if (reset_edges < 2)
      reset_edges++;
    else if (!hreadyout || hresp)
      fail("AHB slave not idle in reset");
  end

  // Bridge view of the write lane
  // The bridge's two-flop synchronizers, copied: at each hclk edge the bench notes whether the
  // bridge sees the lane's acknowledge changed from its value at the start of the try, and whether
  // it sees the lane's reset or pending flag. A transfer may end OKAY only if the acknowledge came
  // first or at the same edge.
  bit watch_write = 1'b0;
  logic acknowledge_before;
  logic [1:0] acknowledge_stages = '0;
  logic [1:0] reset_stages = '0;
  logic [1:0] pending_stages = '0;
  longint hclk_edges = 0;
  longint acknowledge_seen = -1;
  longint flag_seen = -1;

  always @(posedge hclk) begin : write_lane_view
    hclk_edges++;
    if (watch_write) begin
      if (acknowledge_seen < 0 && acknowledge_stages[1] != acknowledge_before)
        acknowledge_seen = hclk_edges;
      if (flag_seen < 0 && (reset_stages[1] || pending_stages[1]))
        flag_seen = hclk_edges;
    end
    acknowledge_stages = {acknowledge_stages[0], dut.reg_ack[WRITE_LANE]};
    reset_stages = {reset_stages[0], dut.reg_lane_reset[WRITE_LANE]};
    pending_stages = {pending_stages[0], dut.reg_lane_pending[WRITE_LANE]};
  end

  // Lane write across a short lane reset
  // The pin falls 0.1 to 11.65 ns after the write's address phase and stays low 0.9 to 6.3 ns, so
  // the reset meets the write before its request, between request and acknowledge, and after the
  // lane has performed it. The register must end at its reset value, the write must never land
  // after the reset, and the response must follow the acknowledge and the reset flag as the bridge
  // sees them.
  // The write always raises the request toggle: a flush clears the toggle to 0, so only a raised
  // toggle that the clear reaches late can still be taken by the lane. A read first lowers a
  // toggle that stands at 1.
  task automatic test_lane_write();
    logic [31:0] data;
    bit error;
    real address_edge;
    real offset;
    real width;
    bit expect_okay;
    int answered_okay;
    answered_okay = 0;
    for (int t = 0; t < LANE_WRITE_TRIES; t++) begin
      begin_try(LANE_WRITE, t);
      offset = 0.1 + 1.05 * (t % 12);
      width = 0.9 + 1.35 * (t / 12);
      if (dut.reg_req[WRITE_LANE])
        read_served(lane_register(WRITE_LANE, LOOP_GAIN), data);

      acknowledge_before = dut.reg_ack[WRITE_LANE];
      acknowledge_seen = -1;
      flag_seen = -1;
      watch_write = 1'b1;
      address_edge = hclk_rise + HCLK_PERIOD;
      fork
        begin
          #(address_edge + offset - $realtime);
          lane_rst_n[WRITE_LANE] = 1'b0;
          #(width);
          lane_rst_n[WRITE_LANE] = 1'b1;
        end
      join_none
      ahb(1'b1, lane_register(WRITE_LANE, LOOP_GAIN), LOOP_GAIN_WRITTEN, data, error);
      watch_write = 1'b0;
      expect_okay = acknowledge_seen >= 0 && (flag_seen < 0 || acknowledge_seen <= flag_seen);
      if (!error)
        answered_okay++;
      if (!error && !expect_okay)
        fail($sformatf("reset %0.2f ns long from %0.2f ns: write answered OKAY, but the bridge saw the reset flag %s",
                       width, offset, (acknowledge_seen < 0) ? "and no acknowledge" : "before the acknowledge"));
      else if (error && expect_okay)
        fail($sformatf("reset %0.2f ns long from %0.2f ns: write answered ERROR, but the bridge saw the acknowledge first",
                       width, offset));

      hclk_steps(12);
      read_served(lane_register(WRITE_LANE, LOOP_GAIN), data);
      if (data != LOOP_GAIN_RESET)
        fail($sformatf("reset %0.2f ns long from %0.2f ns: write answered %s, LOOP_GAIN then reads %h, expected %h",
                       width, offset, response_name(error), data, LOOP_GAIN_RESET));
      end_try();
    end
    summary(LANE_WRITE);
    $display("%s: OKAY in %0d of %0d tries", test_title[LANE_WRITE], answered_okay, LANE_WRITE_TRIES);
  endtask

  // Realign request across a short core reset
  // With the rows idle, one realign request is counted; a core reset of 1.0 to 3.5 ns at six
  // phases of core_clk must leave the count at 0, so the request must not be taken again.
  task automatic test_realign();
    logic [31:0] data;
    real phase;
    real width;
    core_rst_n = 1'b0;
    hclk_steps(4);
    core_rst_n = 1'b1;
    hclk_steps(30);
    for (int t = 0; t < REALIGN_TRIES; t++) begin
      begin_try(REALIGN, t);
      phase = 0.05 + CORE_PERIOD * (t % 6) / 6.0;
      width = 1.0 + 0.625 * (t / 6);
      write_ok(DESKEW_CONTROL, 32'h0000_0003);
      for (int i = 0; i < 10; i++) begin
        read_ok(DESKEW_STATUS, data);
        if (data[31:24] != 8'd0)
          break;
      end
      if (data[31:24] != 8'd1)
        fail($sformatf("DESKEW_STATUS %h after the realign request, expected a count of 1", data));

      hclk_steps(t % 3);
      @(posedge core_clk);
      #(phase);
      core_rst_n = 1'b0;
      #(width);
      core_rst_n = 1'b1;
      hclk_step();
      hclk_steps(60);
      read_ok(DESKEW_STATUS, data);
      if (data[31:24] != 8'd0)
        fail($sformatf("core reset %0.3f ns long at %0.3f ns into a core cycle: DESKEW_STATUS %h, count %0d, expected 0",
                       width, phase, data, data[31:24]));
      end_try();
    end
    summary(REALIGN);
  endtask

  // Histogram read in the first cycle after a short hresetn
  // The bin has been read, so the row's request and acknowledge toggles both stand at 1, and each
  // try's own read leaves them there again; after an ERROR, which leaves both at 0, one more read
  // puts them back. hresetn is low for three edges, from an hclk edge at which core_clk rose a set
  // time before, 24 times over one core period. The read must wait for the core side and then be
  // served.
  task automatic test_histogram_hreset();
    logic [31:0] count;
    logic [31:0] data;
    bit error;
    real phase;
    core_rst_n = 1'b0;
    hclk_steps(4);
    core_rst_n = 1'b1;
    hclk_steps(300);
    read_served(histogram_bin(RESET_HISTOGRAM_LANE, 8), count);
    for (int t = 0; t < HISTOGRAM_HRESET_TRIES; t++) begin
      begin_try(HISTOGRAM_HRESET, t);
      align_phase(-1, CORE_PERIOD * t / HISTOGRAM_HRESET_TRIES, CORE_PERIOD / HISTOGRAM_HRESET_TRIES);
      phase = phase_at_hclk(-1);
      hresetn = 1'b0;
      hclk_steps(3);
      hresetn = 1'b1;
      ahb(1'b0, histogram_bin(RESET_HISTOGRAM_LANE, 8), 32'h0, data, error);
      if (error)
        fail($sformatf("hresetn from %0.3f ns after a core_clk edge: bin read answered ERROR after %0d cycles with hreadyout low, expected OKAY",
                       phase, ahb_waits));
      else if (data != count)
        fail($sformatf("hresetn from %0.3f ns after a core_clk edge: bin reads %h, expected %h", phase, data, count));
      hclk_steps(4);
      if (error)
        read_served(histogram_bin(RESET_HISTOGRAM_LANE, 8), data);
      end_try();
    end
    summary(HISTOGRAM_HRESET);
  endtask

  // LANE_STATUS of a lane whose clock never ran
  // The first try is the release of hresetn at power-up, the others follow hresetn low for one to
  // three edges. Every read from the first cycle on must show the lane inactive.
  task automatic test_silent_status();
    int shown;
    for (int t = 0; t < SILENT_STATUS_TRIES; t++) begin
      begin_try(SILENT_STATUS, t);
      if (t > 0) begin
        hresetn = 1'b0;
        hclk_steps(t);
      end
      hresetn = 1'b1;
      status_reads(SILENT_LANE, STATUS_READS, shown);
      if (shown != 0)
        fail($sformatf("%s: LANE_STATUS shows lane %0d active in %0d of %0d reads",
                       (t > 0) ? $sformatf("hresetn low for %0d edges", t) : "power-up", SILENT_LANE, shown,
                       STATUS_READS));
      hclk_steps(4);
      end_try();
    end
    summary(SILENT_STATUS);
  endtask

  // LANE_STATUS of a stopped lane after hresetn
  // The lane clock stops 40 to 70 edges after the lane reset, with lane_active at 1 in about half
  // of the tries, and hresetn then falls for one to four edges.
  task automatic test_stopped_status();
    logic [31:0] data;
    bit active;
    int shown;
    int stopped_high;
    stopped_high = 0;
    for (int t = 0; t < STOPPED_STATUS_TRIES; t++) begin
      begin_try(STOPPED_STATUS, t);
      lane_rst_n[STATUS_LANE] = 1'b0;
      hclk_steps(2);
      lane_rst_n[STATUS_LANE] = 1'b1;
      repeat (40 + 2 * t) @(posedge lane_clk[STATUS_LANE]);
      #0.1;
      lane_running[STATUS_LANE] = 1'b0;
      active = dut.lane_active[STATUS_LANE];
      if (active)
        stopped_high++;
      hclk_step();
      hclk_steps(100);
      read_ok(LANE_STATUS, data);
      if (data[STATUS_LANE])
        fail($sformatf("LANE_STATUS %h shows lane %0d active 100 cycles after its clock stopped", data, STATUS_LANE));

      hresetn = 1'b0;
      hclk_steps(1 + t % 4);
      hresetn = 1'b1;
      status_reads(STATUS_LANE, STATUS_READS, shown);
      if (shown != 0)
        fail($sformatf("hresetn low for %0d edges, lane_active stopped at %b: LANE_STATUS shows lane %0d active in %0d of %0d reads",
                       1 + t % 4, active, STATUS_LANE, shown, STATUS_READS));
      lane_running[STATUS_LANE] = 1'b1;
      hclk_steps(4);
      end_try();
    end
    summary(STOPPED_STATUS);
    $display("%s: lane_active stopped at 1 in %0d of %0d tries", test_title[STOPPED_STATUS], stopped_high,
             STOPPED_STATUS_TRIES);
  endtask

  // Lane read after hresetn with the lane clock stopping
  // The lane has answered a read of LOOP_GAIN. hresetn falls at an hclk edge that finds the lane
  // clock at one of four phases, the clock stops 4.5 to 5.5 lane periods after that edge, in six
  // steps, and hresetn rises zero to two cycles after the stop. A read in the first cycle must wait
  // for the timeout and end with ERROR.
  task automatic test_lane_read_stop();
    logic [31:0] data;
    bit error;
    real phase;
    real stop;
    for (int t = 0; t < LANE_READ_STOP_TRIES; t++) begin
      begin_try(LANE_READ_STOP, t);
      read_served(lane_register(READ_LANE, LOOP_GAIN), data);
      if (data != LOOP_GAIN_RESET)
        fail($sformatf("LOOP_GAIN reads %h before hresetn, expected %h", data, LOOP_GAIN_RESET));

      align_phase(READ_LANE, LANE_PERIOD * (t / 6) / 4.0, LANE_PERIOD / 16.0);
      phase = phase_at_hclk(READ_LANE);
      hresetn = 1'b0;
      stop = LANE_PERIOD * (4.5 + 0.2 * (t % 6));
      #(hclk_rise + stop - $realtime);
      lane_running[READ_LANE] = 1'b0;
      hclk_step();
      hclk_steps(t % 3);
      hresetn = 1'b1;
      ahb(1'b0, lane_register(READ_LANE, MARKER_CONFIG), 32'h0, data, error);
      if (!error)
        fail($sformatf("lane phase %0.3f ns, clock stopped %0.3f ns after the edge of hresetn: MARKER_CONFIG read answered OKAY with %h, expected ERROR",
                       phase, stop, data));
      else if (ahb_waits < TIMEOUT_RESET || ahb_waits > TIMEOUT_RESET + 8)
        fail($sformatf("MARKER_CONFIG read answered ERROR after %0d cycles with hreadyout low, expected the timeout of %0d",
                       ahb_waits, TIMEOUT_RESET));

      lane_rst_n[READ_LANE] = 1'b0;
      hclk_steps(2);
      lane_running[READ_LANE] = 1'b1;
      hclk_steps(4);
      lane_rst_n[READ_LANE] = 1'b1;
      hclk_steps(20);
      end_try();
    end
    summary(LANE_READ_STOP);
  endtask

  // Histogram read after hresetn with core_clk stopping
  // Bin 32 has been read. hresetn falls, core_clk stops 5 to 7 core periods after that hclk edge,
  // and hresetn rises zero to two cycles after the stop. With core_clk stopped no read can be
  // served, so a read of bin 96 in the first cycle must wait for the timeout and end with ERROR.
  task automatic test_histogram_stop();
    logic [31:0] earlier;
    logic [31:0] data;
    bit error;
    real start;
    real stop;
    for (int t = 0; t < HISTOGRAM_STOP_TRIES; t++) begin
      begin_try(HISTOGRAM_STOP, t);
      read_served(histogram_bin(STOP_HISTOGRAM_LANE, 32), earlier);

      hresetn = 1'b0;
      start = hclk_rise;
      stop = start + CORE_PERIOD * (5.0 + 2.0 * t / (HISTOGRAM_STOP_TRIES - 1));
      #(stop - $realtime);
      core_running = 1'b0;
      hclk_step();
      hclk_steps(t % 3);
      hresetn = 1'b1;
      ahb(1'b0, histogram_bin(STOP_HISTOGRAM_LANE, 96), 32'h0, data, error);
      if (!error)
        fail($sformatf("core_clk stopped %0.3f ns after the edge of hresetn: bin 96 read answered OKAY with %h (bin 32 read %h), expected ERROR",
                       stop - start, data, earlier));
      else if (ahb_waits < TIMEOUT_RESET || ahb_waits > TIMEOUT_RESET + 8)
        fail($sformatf("bin 96 read answered ERROR after %0d cycles with hreadyout low, expected the timeout of %0d",
                       ahb_waits, TIMEOUT_RESET));

      core_running = 1'b1;
      core_rst_n = 1'b0;
      hclk_steps(4);
      core_rst_n = 1'b1;
      hclk_steps(30);
      end_try();
    end
    summary(HISTOGRAM_STOP);
  endtask

  // Histogram clear in the first cycles after a short hresetn
  // A clear completed before the reset leaves the row's clear request and acknowledge toggles both
  // at 1, so a try whose request toggle stands at 0 first runs a clear. hresetn falls at an hclk
  // edge that finds core_clk at one of six phases and stays low for one to four edges. In even
  // tries HISTOGRAM_CONTROL is read from the first cycle after hresetn, and the lane's clear bit
  // must read 0 throughout. In odd tries a clear is written in the first, second or third cycle,
  // stepping with the width and the phase: its bit must read 1 for a whole sweep and then fall,
  // and the preset bin must then read 0.
  task automatic test_clear_hreset();
    logic [31:0] clear_bit;
    logic [31:0] data;
    string reset_case;
    bit write;
    bit fell;
    int shown;
    int width;
    int write_cycle;
    real phase;
    clear_bit = 32'h1 << (8 + CLEAR_LANE);
    for (int t = 0; t < CLEAR_HRESET_TRIES; t++) begin
      begin_try(CLEAR_HRESET, t);
      write = t % 2;
      width = 1 + (t / 2) % 4;
      write_cycle = (width + t / 8) % 3;

      // toggles at 1
      if (!dut.clear_request[CLEAR_LANE]) begin
        write_ok(HISTOGRAM_CONTROL, clear_bit);
        clear_bit_reads(CLEAR_LANE, SWEEP_READS, shown, fell);
        if (!fell)
          fail($sformatf("clear before hresetn not finished within %0d reads", SWEEP_READS));
      end

      // preset bin
      if (write)
        dut.u_histogram_sram6.u_macro.memory[PRESET_BIN] = PRESET_COUNT;

      // short hresetn
      align_phase(-1, CORE_PERIOD * (t / 8) / 6.0, CORE_PERIOD / 6.0);
      phase = phase_at_hclk(-1);
      reset_case = $sformatf("hresetn low for %0d edges from %0.3f ns after a core_clk edge", width, phase);
      hresetn = 1'b0;
      hclk_steps(width);
      hresetn = 1'b1;

      // reads from the first cycle
      if (!write) begin
        clear_bit_reads(CLEAR_LANE, CLEAR_READS, shown, fell);
        if (shown != 0)
          fail($sformatf("%s: clear bit reads 1 in %0d reads from the first cycle, with no clear running",
                         reset_case, shown));
      end

      // clear written in the first cycles
      else begin
        hclk_steps(write_cycle);
        write_ok(HISTOGRAM_CONTROL, clear_bit);
        clear_bit_reads(CLEAR_LANE, SWEEP_READS, shown, fell);
        if (shown == 0)
          fail($sformatf("%s: clear bit never reads 1 after the clear written in cycle %0d",
                         reset_case, write_cycle + 1));
        else if (!fell)
          fail($sformatf("%s: clear bit still reads 1 after %0d reads", reset_case, SWEEP_READS));
        else if (shown < SWEEP_READS_MIN)
          fail($sformatf("%s: clear bit reads 1 in only %0d reads after the clear written in cycle %0d, too few for a sweep",
                         reset_case, shown, write_cycle + 1));

        read_served(histogram_bin(CLEAR_LANE, PRESET_BIN), data);
        if (data != 32'h0)
          fail($sformatf("%s: bin %0d reads %h after the clear written in cycle %0d, expected 0",
                         reset_case, PRESET_BIN, data, write_cycle + 1));
      end
      hclk_steps(4);
      end_try();
    end
    summary(CLEAR_HRESET);
  endtask

  // run

  initial begin : main
    $display("edasich_cdr_reset_tb: handshakes across short resets and stopped clocks");

    // resets; lane 7's clock never runs
    repeat (8) @(posedge hclk);
    lane_rst_n = '1;
    core_rst_n = 1'b1;
    hclk_step();
    test_silent_status();

    test_lane_write();
    test_realign();
    test_histogram_hreset();
    test_stopped_status();
    test_lane_read_stop();
    test_histogram_stop();
    test_clear_hreset();

    finish_bench();
  end

  // watchdog
  initial begin
    #150000.0;
    fail("watchdog: run did not finish");
    finish_bench();
  end

endmodule
