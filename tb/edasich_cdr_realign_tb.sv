// Directed testbench of the edasich_cdr top: realignment on marker flags that disagree
`timescale 1ns/1ps

module edasich_cdr_realign_tb;

  localparam int LANES = 8;
  localparam logic [47:0] MARKER = 48'h5A3C_96E1_0FB7;

  // clock periods in ns
  localparam real LANE_PERIOD = 0.9033;
  localparam real CORE_PERIOD = 0.888;
  localparam real HCLK_PERIOD = 2.5;

  // registers
  localparam logic [31:0] ID = 32'h0000_0000;
  localparam logic [31:0] DESKEW_STATUS = 32'h0000_0008;
  localparam logic [31:0] LANE_STATUS = 32'h0000_000C;
  localparam int MARKER_CONFIG = 9;
  localparam int STATUS = 11;

  int errors = 0;
  int spacing = 1024;
  real stop_ns = 40.0;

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
      $fatal(1, "marker-flag realignment run failed");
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

  bit core_running = 1'b1;

  initial begin : core_clock
    real next_rise;
    next_rise = 0.61;
    forever begin
      #(next_rise - $realtime);
      core_clk = 1'b1;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
      next_rise = next_rise + CORE_PERIOD;
      if (!core_running) begin
        wait (core_running);
        next_rise = $realtime + CORE_PERIOD / 2.0;
      end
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

  // Every lane carries the same frame, a marker every `spacing` words and hashed data elsewhere,
  // delayed by its own lag in symbols
  longint small_skew[LANES] = '{0, 37, 90, 5, 141, 70, 203, 118};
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
    if (frame % spacing == 0)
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
      logic [95:0] pair;
      longint first;
      longint frame;
      int position;
      word = '0;
      if (stream_on) begin
        first = 24 * lane_words[n] - small_skew[n];
        frame = (first >= 0) ? first / 24 : -1;
        pair = {frame_word(n, frame + 1), frame_word(n, frame)};
        for (int k = 0; k < 24; k++) begin
          if (first + k >= 0) begin
            position = int'((first + k) - 24 * frame);
            word[6 * k +: 6] = 6'(8 * level_of(pair[2 * position +: 2]));
          end
        end
        lane_words[n]++;
      end
      adc_data[n] <= word;
    end
  end

  // FEC output checks

  // SEARCH waits for a row of eight markers, FRAME takes the frame of the word after it, and
  // TRACK expects every lane's word of the next frame. Words are lost only while `lossy` is set,
  // and a wrong word then sends the check back to SEARCH.
  typedef enum int {SEARCH, FRAME, TRACK} out_state_t;
  out_state_t out_state = SEARCH;
  bit lossy = 1'b0;
  longint out_next = 0;
  longint out_words = 0;
  longint out_checked = 0;
  longint skewed_words = 0;
  longint stray_words = 0;
  longint marker_rows = 0;
  longint alignments = 0;

  function automatic bit all_markers(input logic [383:0] data);
    return data == {LANES{MARKER}};
  endfunction

  // the frame, one word after a marker, whose data lane 0 carries
  function automatic longint find_frame(input logic [383:0] data);
    longint last;
    last = lane_words[0] / spacing + 2;
    for (longint k = 0; k <= last; k++)
      if (data[47:0] == frame_word(0, k * spacing + 1))
        return k * spacing + 1;
    return -1;
  endfunction

  function automatic void check_output(input logic [383:0] data);
    logic [LANES-1:0] wrong;
    longint frame;
    out_words++;
    case (out_state)
      SEARCH: begin
        if (all_markers(data))
          out_state = FRAME;
        else if (lossy)
          skewed_words++;
        else if (++stray_words == 1)
          fail($sformatf("output word outside an alignment: %h", data));
      end
      FRAME: begin
        frame = find_frame(data);
        if (frame < 0) begin
          fail($sformatf("word after a marker row belongs to no frame: %h", data));
          out_state = SEARCH;
        end else begin
          for (int n = 0; n < LANES; n++)
            if (data[48 * n +: 48] != frame_word(n, frame))
              fail($sformatf("lane %0d word after the marker row: %h, expected %h", n, data[48 * n +: 48],
                             frame_word(n, frame)));
          $display("%0.3f ns  output aligned at frame %0d", $realtime, frame - 1);
          alignments++;
          marker_rows++;
          out_checked += 2;
          out_next = frame + 1;
          out_state = TRACK;
        end
      end
      default: begin
        wrong = '0;
        for (int n = 0; n < LANES; n++)
          if (data[48 * n +: 48] != frame_word(n, out_next))
            wrong[n] = 1'b1;
        if (wrong == '0) begin
          out_checked++;
          if (out_next % spacing == 0)
            marker_rows++;
          out_next++;
        end else if (lossy) begin
          $display("%0.3f ns  output leaves frame order at frame %0d, lanes %b differ", $realtime, out_next, wrong);
          skewed_words++;
          out_state = SEARCH;
        end else begin
          fail($sformatf("output word for frame %0d wrong in lanes %b: %h", out_next, wrong, data));
          out_next++;
        end
      end
    endcase
  endfunction

  always @(posedge core_clk)
    if (core_rst_n && fec_valid && fec_ready)
      check_output(fec_data);

  // Realignment causes inside deskew_control
  // These probes reach into the DUT, which the sign-off bench runs do not allow, so this bench
  // runs from make only.

  int marker_causes = 0;
  int other_causes = 0;
  logic [7:0] disagreeing_flags = '0;
  bit marker_cause_last = 1'b0;
  bit watch_causes = 1'b0;

  always @(posedge core_clk) begin : cause_monitor
    bit marker_cause;
    bit other_cause;
    marker_cause = dut.u_deskew_control.markers_disagree;
    other_cause = (|dut.u_deskew_control.overflow_root) | (|dut.u_deskew_control.flush_root) |
                  dut.u_deskew_control.realign_pulse;
    if (watch_causes && core_rst_n) begin
      if (marker_cause && !marker_cause_last) begin
        marker_causes++;
        disagreeing_flags = dut.u_deskew_control.marker_root;
        $display("%0.3f ns  marker flags of one read step disagree: %b", $realtime, disagreeing_flags);
      end
      if (other_cause) begin
        other_causes++;
        if (other_causes == 1)
          $display("%0.3f ns  other realignment cause: overflow %b, lane reset %b, request %b", $realtime,
                   dut.u_deskew_control.overflow_root, dut.u_deskew_control.flush_root,
                   dut.u_deskew_control.realign_pulse);
      end
    end
    marker_cause_last = marker_cause;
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

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // DESKEW_STATUS fields
  task automatic read_deskew(output bit aligned, output logic [7:0] seen, output logic [7:0] overflow,
                             output int realigns);
    logic [31:0] data;
    read_ok(DESKEW_STATUS, data);
    aligned = data[0];
    seen = data[15:8];
    overflow = data[23:16];
    realigns = int'(data[31:24]);
  endtask

  // run

  initial begin : main
    logic [31:0] data;
    bit error;
    bit aligned;
    logic [7:0] seen;
    logic [7:0] overflow;
    int realigns_before;
    int realigns_after;
    longint checked_before;
    longint rows_before;

    void'($value$plusargs("spacing=%d", spacing));
    void'($value$plusargs("stop_ns=%f", stop_ns));
    $display("edasich_cdr_realign_tb: marker spacing %0d words, core_clk stopped for %0.3f ns", spacing, stop_ns);
    if (spacing <= 150)
      fail($sformatf("spacing %0d breaks the deskew's rule of more than 150 words", spacing));

    // resets and bring-up
    repeat (8) @(posedge hclk);
    lane_rst_n = '1;
    core_rst_n = 1'b1;
    hclk_step();
    hresetn = 1'b1;
    read_ok(ID, data);
    if (data != 32'h4544_4352)
      fail($sformatf("ID reads %h", data));
    if (spacing != 1024)
      for (int n = 0; n < LANES; n++)
        write_ok(lane_register(n, MARKER_CONFIG), 32'h0003_0000 | spacing);
    stream_on = 1'b1;
    for (int i = 0; i < 6 * spacing && out_state != TRACK; i++)
      @(posedge core_clk);
    if (out_state != TRACK)
      fail("the block did not align after bring-up");
    core_cycles(spacing);
    read_deskew(aligned, seen, overflow, realigns_before);
    if (!aligned || seen != 8'hFF || overflow != 8'h00)
      fail($sformatf("after bring-up: aligned %b, markers seen %b, overflow %b", aligned, seen, overflow));

    // Stop core_clk with the lanes running. Every elastic buffer fills and drops words, and lanes
    // whose clock edges fall differently around the stop lose a different number of them.
    watch_causes = 1'b1;
    lossy = 1'b1;
    @(negedge core_clk);
    core_running = 1'b0;
    #(stop_ns);
    core_running = 1'b1;

    // The shifted marker reaches a read step within one spacing, and the block then aligns on the
    // marker after it
    for (int i = 0; i < 4 * spacing && !(alignments >= 2 && out_state == TRACK); i++)
      @(posedge core_clk);
    lossy = 1'b0;
    checked_before = out_checked;
    rows_before = marker_rows;
    core_cycles(2 * spacing + 100);

    // verdict
    for (int n = 0; n < LANES; n++) begin
      read_ok(lane_register(n, STATUS), data);
      if (data[1] != 1'b1)
        fail($sformatf("lane %0d STATUS %h: aligner not locked", n, data));
      if (data[2] != 1'b1)
        fail($sformatf("lane %0d STATUS %h: no elastic-buffer overflow flagged", n, data));
    end
    read_ok(LANE_STATUS, data);
    if (data[23:0] != 24'h0000FF)
      fail($sformatf("LANE_STATUS %h: every lane should run", data));
    read_deskew(aligned, seen, overflow, realigns_after);
    $display("realign_count %0d before the stop, %0d after", realigns_before, realigns_after);
    $display("%0d realignments on disagreeing marker flags, %0d cycles with another cause", marker_causes,
             other_causes);
    $display("%0d words out of step, %0d words checked and %0d marker rows after the realignment", skewed_words,
             out_checked - checked_before, marker_rows - rows_before);
    if (stray_words != 0)
      fail($sformatf("%0d output words outside an alignment", stray_words));
    if (marker_causes != 1)
      fail($sformatf("%0d marker-flag realignments, expected exactly 1", marker_causes));
    if (other_causes != 0)
      fail($sformatf("%0d cycles with an overflow, lane reset or request cause", other_causes));
    if (realigns_after - realigns_before != 1)
      fail($sformatf("DESKEW_STATUS.realign_count rose by %0d, expected 1", realigns_after - realigns_before));
    if (!aligned || seen != 8'hFF || overflow != 8'h00)
      fail($sformatf("at the end: aligned %b, markers seen %b, overflow %b", aligned, seen, overflow));
    if (out_state != TRACK || alignments != 2)
      fail($sformatf("output not aligned again (%0d alignments)", alignments));
    if (out_checked - checked_before < 2 * spacing || marker_rows - rows_before < 2)
      fail("too few aligned words after the realignment");
    finish_bench();
  end

  // watchdog
  initial begin
    #1.0;
    #(40.0 * LANE_PERIOD * spacing + 20000.0);
    fail("watchdog: run did not finish");
    finish_bench();
  end

endmodule
