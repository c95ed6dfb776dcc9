// Directed testbench of the edasich_cdr top, through its ports: histogram clears and reads against increments
`timescale 1ns/1ps

module edasich_cdr_histogram_tb;

  localparam int LANES = 8;
  localparam int BINS = 256;
  localparam logic [47:0] MARKER = 48'h5A3C_96E1_0FB7;
  localparam int SPACING = 160;

  // clock periods in ns
  localparam real LANE_PERIOD = 0.9033;
  localparam real CORE_PERIOD = 0.888;
  localparam real HCLK_PERIOD = 2.5;

  // registers
  localparam logic [31:0] ID = 32'h0000_0000;
  localparam logic [31:0] HISTOGRAM_CONTROL = 32'h0000_0014;
  localparam int MARKER_CONFIG = 9;
  localparam int HISTOGRAM_CONFIG = 10;
  localparam int STATUS = 11;

  // least hits that count as covered
  localparam int RACE_MINIMUM = 2;

  int errors = 0;
  int rounds = 16;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30)
      $display("%0.3f ns  ERROR %s", $realtime, message);
    if (errors == 30)
      $display("%0.3f ns  further errors not printed", $realtime);
  endfunction

  // A failing run must also end with a nonzero exit status
  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "histogram clear run failed");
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

  initial begin : core_clock
    real next_rise;
    next_rise = 0.61;
    forever begin
      #(next_rise - $realtime);
      core_clk = 1'b1;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
      next_rise = next_rise + CORE_PERIOD;
    end
  end

  initial begin : host_clock
    real next_rise;
    next_rise = 1.3;
    forever begin
      #(next_rise - $realtime);
      hclk = 1'b1;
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
        lane_clk[n] = 1'b1;
        #(LANE_PERIOD / 2.0);
        lane_clk[n] = 1'b0;
        next_rise = next_rise + LANE_PERIOD;
      end
    end
  end

  // front ends

  // Each lane carries its own frame, a marker every SPACING words and hashed PAM4 data elsewhere
  bit stream_on = 1'b0;
  longint lane_words [LANES] = '{default: 0};

  function automatic logic [63:0] mix(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [47:0] frame_word(input int lane, input longint frame);
    logic [63:0] hash;
    if (frame % SPACING == 0)
      return MARKER;
    hash = mix({24'(lane), 40'(frame)});
    return hash[47:0];
  endfunction

  function automatic int level_of(input logic [1:0] code);
    case (code)
      2'b00: return -3;
      2'b01: return -1;
      2'b11: return 1;
      default: return 3;
    endcase
  endfunction

  for (genvar n = 0; n < LANES; n++) begin : front_ends
    always @(posedge lane_clk[n]) begin
      logic [143:0] word;
      logic [47:0] symbols;
      word = '0;
      if (stream_on) begin
        symbols = frame_word(n, lane_words[n]);
        for (int k = 0; k < 24; k++)
          word[6 * k +: 6] = 6'(8 * level_of(symbols[2 * k +: 2]));
        lane_words[n]++;
      end
      adc_data[n] <= word;
    end
  end

  // Reference model of the histogram SRAM schedule
  // The model watches each row's sample input and SRAM port in the middle of every core cycle.
  // It takes from the port only which free cycle a clear write or an AHB read used, and checks
  // that each sample's bin is read in the next cycle and written two cycles after that. Counts come
  // from the model alone: an increment writes 0 when a clear wrote its bin between its read and
  // write, and an AHB read returns the count as it stands in the cycle of its SRAM read.
  // These probes reach into the DUT, which the sign-off bench runs do not allow, so this bench
  // runs from make only.

  longint cycle = 0;
  logic [31:0] model_count [LANES][BINS];
  bit model_known [LANES][BINS];

  // A bin whose increment wrote a wrong count reports its later increments only in the sum
  bit diverged [LANES][BINS];
  int diverged_writes = 0;

  // samples and increments
  bit sample_arrived [LANES] = '{default: 0};
  logic [7:0] sample_arrived_bin [LANES];
  longint last_sample_cycle [LANES] = '{default: -100};
  logic [7:0] last_sample_bin [LANES] = '{default: 8'd128};
  bit increment_open [LANES] = '{default: 0};
  longint increment_read_cycle [LANES] = '{default: -100};
  logic [7:0] increment_bin [LANES];
  logic [31:0] increment_before [LANES];
  logic [31:0] increment_read_data [LANES];
  bit increment_known [LANES];
  bit increment_cleared [LANES];

  // clears
  int clear_requests [LANES] = '{default: 0};
  bit clear_running [LANES] = '{default: 0};
  int clear_next [LANES] = '{default: 0};
  longint clear_first_cycle [LANES];
  int clear_reads [LANES] = '{default: 0};
  longint clear_write_cycle [LANES] = '{default: -100};
  logic [7:0] clear_write_bin [LANES];
  int sweeps [LANES] = '{default: 0};

  // AHB reads
  bit read_waiting [LANES] = '{default: 0};
  logic [7:0] read_bin [LANES];
  bit read_taken [LANES] = '{default: 0};
  logic [31:0] read_value [LANES];
  bit read_known [LANES];
  bit read_incrementing [LANES];

  // alignments hit
  int clear_before_read = 0;
  int clear_between = 0;
  int race_zeroed = 0;
  int clear_after_write = 0;
  int reads_between = 0;
  int reads_checked = 0;
  int reads_unchecked = 0;
  int increments = 0;
  logic [LANES-1:0] race_lanes = '0;
  longint race_count_low = -1;
  longint race_count_high = -1;
  int race_reports = 0;

  function automatic logic [31:0] saturating_increment(input logic [31:0] count);
    return (count == 32'hFFFF_FFFF) ? count : count + 32'd1;
  endfunction

  function automatic void model_cycle(input int n);
    bit enable;
    bit write;
    logic [7:0] address;
    logic [31:0] write_data;
    bit read_due;
    bit write_due;
    bit between;
    logic [31:0] expected;

    enable = dut.histogram_enable[n];
    write = dut.histogram_write_enable[n];
    address = dut.histogram_sram_address[8 * n +: 8];
    write_data = dut.histogram_write_data[32 * n +: 32];

    // The sweep after a core reset starts at bin 0 in the first cycle out of reset
    if (dut.core_reset) begin
      sample_arrived[n] = 1'b0;
      increment_open[n] = 1'b0;
      clear_running[n] = 1'b1;
      clear_next[n] = 0;
      clear_first_cycle[n] = cycle + 1;
      clear_reads[n] = 0;
      return;
    end

    if (dut.freeze_row[n])
      fail($sformatf("lane %0d frozen, which this bench never requests", n));

    read_due = sample_arrived[n];
    write_due = increment_open[n] && (cycle - increment_read_cycle[n] == 2);
    between = increment_open[n] && (cycle - increment_read_cycle[n] == 1) && (increment_bin[n] == address);
    if (increment_open[n] && cycle - increment_read_cycle[n] == 1)
      increment_read_data[n] = dut.histogram_read_data[32 * n +: 32];

    // increment write
    if (write_due) begin
      if (read_due)
        fail($sformatf("lane %0d: a sample arrived in the write cycle of the one before", n));
      if (!(enable && write && address == increment_bin[n]))
        fail($sformatf("lane %0d: no write of bin %0d two cycles after its read (enable %b, write %b, bin %0d)",
                       n, increment_bin[n], enable, write, address));
      else if (increment_cleared[n] || increment_known[n]) begin
        expected = increment_cleared[n] ? 32'd0 : saturating_increment(increment_before[n]);
        if (increment_cleared[n] && write_data == 32'd0)
          race_zeroed++;
        if (write_data != expected && increment_cleared[n])
          fail($sformatf("lane %0d bin %0d: cleared between read and write, the increment read %0d and wrote %0d, expected 0",
                         n, address, increment_read_data[n], write_data));
        else if (write_data != expected && diverged[n][address])
          diverged_writes++;
        else if (write_data != expected)
          fail($sformatf("lane %0d bin %0d: increment wrote %0d, expected %0d", n, address, write_data, expected));
        if (write_data != expected)
          diverged[n][address] = 1'b1;
        model_count[n][address] = expected;
        model_known[n][address] = 1'b1;
      end else
        model_known[n][address] = 1'b0;
      if (increment_cleared[n] && race_reports < 3 && write_data == 32'd0) begin
        race_reports++;
        $display("%0.3f ns  lane %0d bin %0d held %0d, cleared between read and write, the increment wrote %0d",
                 $realtime, n, address, increment_before[n], write_data);
      end
      increment_open[n] = 1'b0;
      increments++;

    // increment read
    end else if (read_due) begin
      if (!(enable && !write && address == sample_arrived_bin[n]))
        fail($sformatf("lane %0d: no read of bin %0d in the cycle after its sample (enable %b, write %b, bin %0d)",
                       n, sample_arrived_bin[n], enable, write, address));
      if (clear_write_cycle[n] == cycle - 1 && clear_write_bin[n] == sample_arrived_bin[n])
        clear_before_read++;
      increment_open[n] = 1'b1;
      increment_read_cycle[n] = cycle;
      increment_bin[n] = sample_arrived_bin[n];
      increment_before[n] = model_count[n][sample_arrived_bin[n]];
      increment_known[n] = model_known[n][sample_arrived_bin[n]];
      increment_cleared[n] = 1'b0;

    // AHB read in a free cycle
    end else if (enable && !write) begin
      if (!read_waiting[n] || read_taken[n])
        fail($sformatf("lane %0d: SRAM read of bin %0d with no AHB read waiting", n, address));
      else if (address != read_bin[n])
        fail($sformatf("lane %0d: AHB read of bin %0d reads bin %0d", n, read_bin[n], address));
      read_taken[n] = 1'b1;
      read_value[n] = model_count[n][address];
      read_known[n] = model_known[n][address];
      read_incrementing[n] = between;
      if (clear_running[n])
        clear_reads[n]++;

    // clear write in a free cycle
    end else if (enable && write) begin
      if (!clear_running[n] && clear_requests[n] > 0 && address == 8'd0) begin
        clear_requests[n]--;
        clear_running[n] = 1'b1;
        clear_next[n] = 0;
        clear_first_cycle[n] = cycle;
        clear_reads[n] = 0;
      end
      if (!clear_running[n])
        fail($sformatf("lane %0d: SRAM write of bin %0d outside an increment and a clear", n, address));
      else if (address != 8'(clear_next[n]))
        fail($sformatf("lane %0d: clear writes bin %0d, expected bin %0d next", n, address, clear_next[n]));
      if (write_data != 32'd0)
        fail($sformatf("lane %0d: clear writes %0d to bin %0d", n, write_data, address));
      model_count[n][address] = 32'd0;
      model_known[n][address] = 1'b1;
      diverged[n][address] = 1'b0;

      if (between) begin
        increment_cleared[n] = 1'b1;
        clear_between++;
        race_lanes[n] = 1'b1;
        if (increment_known[n]) begin
          if (race_count_low < 0 || longint'(increment_before[n]) < race_count_low)
            race_count_low = longint'(increment_before[n]);
          if (longint'(increment_before[n]) > race_count_high)
            race_count_high = longint'(increment_before[n]);
        end
      end else if (!increment_open[n] && cycle - increment_read_cycle[n] == 3 && increment_bin[n] == address)
        clear_after_write++;
      clear_write_cycle[n] = cycle;
      clear_write_bin[n] = address;

      if (clear_running[n]) begin
        clear_next[n]++;
        if (address == 8'hFF) begin
          clear_running[n] = 1'b0;
          sweeps[n]++;
          if (cycle - clear_first_cycle[n] + 1 > 512 + clear_reads[n])
            fail($sformatf("lane %0d: clear took %0d core cycles with %0d AHB reads", n,
                           cycle - clear_first_cycle[n] + 1, clear_reads[n]));
        end
      end
    end

    // sample for the next cycle
    if (dut.sample_valid[n]) begin
      if (cycle - last_sample_cycle[n] < 4)
        fail($sformatf("lane %0d: samples %0d core cycles apart", n, cycle - last_sample_cycle[n]));
      last_sample_cycle[n] = cycle;
      last_sample_bin[n] = dut.sample_bin[8 * n +: 8];
    end
    sample_arrived[n] = dut.sample_valid[n];
    sample_arrived_bin[n] = dut.sample_bin[8 * n +: 8];
  endfunction

  always @(negedge core_clk) begin
    cycle++;
    if (core_rst_n)
      for (int n = 0; n < LANES; n++)
        model_cycle(n);
  end

  // AHB-Lite master

  // Inputs change 0.2 ns after an hclk edge, clear of the flops behind clock gates
  task automatic hclk_step();
    @(posedge hclk);
    #0.2;
  endtask

  task automatic ahb(input bit write, input logic [31:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output bit error);
    bit ready;
    int wait_cycles;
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
    wait_cycles = 0;
    while (!hreadyout) begin
      wait_cycles++;
      if (wait_cycles > 20000) begin
        fail($sformatf("AHB transfer to %h never completes", address));
        break;
      end
      hclk_step();
    end
    read_data = hrdata;
    error = hresp;
    hclk_step();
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

  function automatic logic [31:0] lane_register(input int lane, input int word);
    return 32'h1000 + 32'h100 * lane + 4 * word;
  endfunction

  // A bin read is checked against the model's count in the cycle of its SRAM read
  task automatic read_bin_checked(input int lane, input int bin);
    logic [31:0] data;
    bit error;
    read_waiting[lane] = 1'b1;
    read_bin[lane] = 8'(bin);
    read_taken[lane] = 1'b0;
    ahb(1'b0, 32'h8000 + 32'h400 * lane + 4 * bin, 32'h0, data, error);
    read_waiting[lane] = 1'b0;
    if (error)
      fail($sformatf("read of lane %0d bin %0d answered ERROR", lane, bin));
    else if (!read_taken[lane])
      fail($sformatf("read of lane %0d bin %0d answered without an SRAM read", lane, bin));
    else if (!read_known[lane])
      reads_unchecked++;
    else begin
      reads_checked++;
      if (read_incrementing[lane])
        reads_between++;
      if (data != read_value[lane] && read_incrementing[lane])
        fail($sformatf("lane %0d bin %0d reads %0d, expected %0d, the count before the increment in flight",
                       lane, bin, data, read_value[lane]));
      else if (data != read_value[lane])
        fail($sformatf("lane %0d bin %0d reads %0d, expected %0d", lane, bin, data, read_value[lane]));
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic bit clears_running();
    for (int n = 0; n < LANES; n++)
      if (clear_running[n] || clear_requests[n] != 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // Lanes 0 to 3 sample positions 24 to 30, which select nothing, so every one of their samples
  // counts into bin 128; lanes 4 to 7 keep position 12 and spread over the four level bins.
  function automatic int busy_bin(input int lane);
    return (lane < 4) ? 128 : int'(last_sample_bin[lane]);
  endfunction

  // run

  initial begin : main
    logic [31:0] data;
    bit locked;
    int sweeps_before;

    void'($value$plusargs("rounds=%d", rounds));
    $display("edasich_cdr_histogram_tb: %0d clears of every lane while counting", rounds);

    // resets and bring-up
    repeat (8) @(posedge hclk);
    lane_rst_n = '1;
    core_rst_n = 1'b1;
    hclk_step();
    hresetn = 1'b1;
    read_ok(ID, data);
    if (data != 32'h4544_4352)
      fail($sformatf("ID reads %h", data));
    for (int n = 0; n < LANES; n++) begin
      write_ok(lane_register(n, MARKER_CONFIG), 32'h0003_0000 | SPACING);
      if (n < 4)
        write_ok(lane_register(n, HISTOGRAM_CONFIG), 32'h0000_0218 + 2 * n);
    end
    stream_on = 1'b1;

    // aligners locked, so every lane counts
    locked = 1'b0;
    for (int i = 0; i < 100 && !locked; i++) begin
      core_cycles(200);
      locked = 1'b1;
      for (int n = 0; n < LANES; n++) begin
        read_ok(lane_register(n, STATUS), data);
        if (data[1] != 1'b1)
          locked = 1'b0;
      end
    end
    if (!locked)
      fail("the aligners did not lock");
    for (int n = 0; n < LANES; n++)
      if (sweeps[n] != 1)
        fail($sformatf("lane %0d ran %0d clear sweeps after the core reset, expected 1", n, sweeps[n]));

    // The first clear meets counts above 5,000, as in the review's case
    while (model_count[0][128] < 5000)
      core_cycles(1000);

    // Clears while counting
    // Round r waits r mod 8 hclk cycles before its clear. Steps of 2.5 ns against the 3.6 ns
    // sample period move the sweep's arrival at a busy bin through every cycle around that bin's
    // increments. AHB reads of the busy bins run beside the sweep.
    for (int round = 0; round < rounds; round++) begin
      for (int i = 0; i < round % 8; i++)
        hclk_step();
      for (int n = 0; n < LANES; n++)
        clear_requests[n]++;
      sweeps_before = sweeps[0];
      write_ok(HISTOGRAM_CONTROL, 32'h0000_FF00);
      for (int i = 0; i < 400 && clears_running(); i++)
        read_bin_checked((round + i) % LANES, busy_bin((round + i) % LANES));
      for (int i = 0; i < 20; i++) begin
        read_ok(HISTOGRAM_CONTROL, data);
        if (data[15:8] == 8'h00)
          break;
      end
      if (data[15:8] != 8'h00 || clears_running())
        fail($sformatf("round %0d: clear still running, HISTOGRAM_CONTROL %h", round, data));
      if (sweeps[0] != sweeps_before + 1)
        fail($sformatf("round %0d: lane 0 ran %0d sweeps", round, sweeps[0] - sweeps_before));

      // counts after the clear
      for (int n = 0; n < LANES; n++) begin
        read_bin_checked(n, busy_bin(n));
        read_bin_checked(n, (37 * round + 11 * n) % BINS);
      end
    end

    // verdict
    $display("%0d increments, %0d clear sweeps in lane 0", increments, sweeps[0]);
    $display("clear writes against an increment of the bin: %0d before its read, %0d between read and write, %0d after its write",
             clear_before_read, clear_between, clear_after_write);
    $display("clears between read and write in lanes %b, over counts from %0d to %0d, %0d increments then wrote 0",
             race_lanes, race_count_low, race_count_high, race_zeroed);
    $display("AHB bin reads: %0d checked against the model, %0d between an increment's read and write of the bin",
             reads_checked, reads_between);
    if (diverged_writes != 0)
      fail($sformatf("%0d further increments of bins already wrong", diverged_writes));
    if (reads_unchecked != 0)
      fail($sformatf("%0d AHB bin reads of bins the model does not know", reads_unchecked));
    if (clear_between < RACE_MINIMUM)
      fail($sformatf("a clear wrote a bin between an increment's read and write %0d times, %0d needed",
                     clear_between, RACE_MINIMUM));
    if (clear_before_read == 0 || clear_after_write == 0)
      fail("the clear never met an increment just before its read or just after its write");
    if (reads_between < RACE_MINIMUM)
      fail($sformatf("an AHB read fell between an increment's read and write %0d times, %0d needed",
                     reads_between, RACE_MINIMUM));
    finish_bench();
  end

  // watchdog
  initial begin
    #1.0;
    #(40000.0 + 3000.0 * rounds);
    fail("watchdog: run did not finish");
    finish_bench();
  end

endmodule
