// Self-checking testbench of the edasich_cdr top level
`timescale 1ns/1ps

module edasich_cdr_tb;

  localparam int LANES = 8;
  localparam logic [47:0] MARKER = 48'h5A3C_96E1_0FB7;

  // clock periods in ns
  localparam real LANE_PERIOD = 0.9033;
  localparam real CORE_PERIOD = 0.888;
  localparam real HCLK_PERIOD = 2.5;

  // top registers
  localparam logic [31:0] ID = 32'h0000_0000;
  localparam logic [31:0] DESKEW_CONTROL = 32'h0000_0004;
  localparam logic [31:0] DESKEW_STATUS = 32'h0000_0008;
  localparam logic [31:0] LANE_STATUS = 32'h0000_000C;
  localparam logic [31:0] BRIDGE_TIMEOUT = 32'h0000_0010;
  localparam logic [31:0] HISTOGRAM_CONTROL = 32'h0000_0014;

  // lane register words
  localparam int CONTROL = 0;
  localparam int FFE_COEF = 2;
  localparam int TIMING_COEF = 3;
  localparam int SLICE_LOW_MID = 5;
  localparam int SLICE_HIGH = 6;
  localparam int MARKER_LOW = 7;
  localparam int MARKER_HIGH = 8;
  localparam int MARKER_CONFIG = 9;
  localparam int HISTOGRAM_CONFIG = 10;
  localparam int STATUS = 11;

  string test_name;
  int errors = 0;
  int spacing = 128;
  int debug_level = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30)
      $display("%0.3f ns  ERROR %s", $realtime, message);
    if (errors == 30)
      $display("%0.3f ns  further errors not printed", $realtime);
  endfunction

  task automatic finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // DUT

  logic [LANES-1:0] lane_clk = '0;
  logic [LANES-1:0] lane_rst_n = '0;
  logic [143:0] adc_data [LANES];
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

  real lane_period [LANES] = '{default: LANE_PERIOD};
  bit lane_running [LANES] = '{default: 1'b1};
  localparam int EDGE_RING = 64;
  longint lane_edge [LANES] = '{default: 0};
  real edge_time [LANES][EDGE_RING];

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
        #(lane_period[n] / 2.0);
        lane_clk[n] = 1'b0;
        next_rise = next_rise + lane_period[n];
        if (!lane_running[n]) begin
          wait (lane_running[n]);
          next_rise = $realtime + lane_period[n] / 2.0;
        end
      end
    end

    always @(posedge lane_clk[n]) begin
      edge_time[n][int'((lane_edge[n] + 1) % EDGE_RING)] = $realtime;
      lane_edge[n] <= lane_edge[n] + 1;
    end
  end

  // front ends

  // Every lane carries the same frame: a marker every `spacing` words and hashed data elsewhere.
  int damaged_lane = -1;
  longint damaged_frame = -1;
  logic [LANES-1:0] noisy_lanes = 8'h81;
  bit stream_on [LANES];
  bit marker_stream [LANES];
  bit stream_started [LANES];
  real stream_time [LANES];
  longint lane_lag [LANES];

  function automatic logic [63:0] mix(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [47:0] frame_word(input int lane, input longint frame);
    logic [63:0] hash;
    if (marker_stream[lane])
      return MARKER;
    if (frame == damaged_frame && lane == damaged_lane)
      return MARKER ^ 48'h0000_0100_0000;
    if (frame % spacing == 0)
      return MARKER;
    hash = mix({24'(lane), 40'(frame)});
    return hash[47:0];
  endfunction

  // up to 3 LSB on the noisy lanes, well inside the slicer margin of 8
  function automatic int noise(input int lane, input longint symbol);
    logic [63:0] hash;
    if (!noisy_lanes[lane])
      return 0;
    hash = mix({8'(lane), 56'(symbol)});
    return int'(hash[2:0] % 7) - 3;
  endfunction

  function automatic int level_of(input logic [1:0] code);
    case (code)
      2'b00: return -3;
      2'b01: return -1;
      2'b11: return 1;
      default: return 3;
    endcase
  endfunction

  // Bench model of each lane's equalizer, slicer, phase detector and loop filter, which gives the
  // phase_code that the lane shows seven edges after a word is launched. It starts from zero
  // state while the lane has seen only zero words and follows the lane until its reset or a write
  // to one of its loop registers.
  localparam int MODEL_RING = 64;
  bit scale_lane_one = 1'b0;

  // Equalizer, timing taps and thresholds that bring-up writes to each lane; the loop model
  // follows them
  int lane_ffe [LANES][2];
  int lane_timing [LANES][3];
  int lane_thresholds [LANES][3];
  bit model_on [LANES];
  longint model_first [LANES];
  int model_ffe [LANES][2];
  int model_timing [LANES][3];
  int model_thresholds [LANES][3];
  int model_x [LANES][2];
  logic [1:0] model_decision [LANES];
  int model_freq [LANES];
  int model_phase [LANES];
  int model_code [LANES][MODEL_RING];
  int model_freq_after [LANES][MODEL_RING];
  int model_votes [LANES][MODEL_RING];
  longint phase_codes_compared = 0;

  function automatic void model_start(input int lane);
    model_on[lane] = 1'b1;
    model_first[lane] = lane_edge[lane] + 1;
    model_x[lane] = '{0, 0};
    model_decision[lane] = 2'b11;
    model_freq[lane] = 0;
    model_phase[lane] = 0;
  endfunction

  function automatic logic [1:0] model_slice(input int lane, input int y);
    if (y < model_thresholds[lane][0])
      return 2'b00;
    if (y < model_thresholds[lane][1])
      return 2'b01;
    if (y < model_thresholds[lane][2])
      return 2'b11;
    return 2'b10;
  endfunction

  function automatic void model_word(input int lane, input longint word, input logic [143:0] adc);
    int window[26];
    int y;
    int m;
    int vote_sum;
    longint freq_sum;
    logic [1:0] decision;
    logic [1:0] previous;
    window[0] = model_x[lane][0];
    window[1] = model_x[lane][1];
    for (int k = 0; k < 24; k++)
      window[2 + k] = int'($signed(adc[6 * k +: 6]));
    previous = model_decision[lane];
    vote_sum = 0;
    for (int k = 0; k < 24; k++) begin
      y = model_ffe[lane][0] * window[2 + k] + model_ffe[lane][1] * window[1 + k];
      m = model_timing[lane][0] * window[2 + k] + model_timing[lane][1] * window[1 + k] + model_timing[lane][2] * window[k];
      decision = model_slice(lane, y);
      if ((previous == 2'b00 && decision == 2'b10) || (previous == 2'b01 && decision == 2'b11))
        vote_sum += (m < 0) ? 1 : -1;
      else if ((previous == 2'b10 && decision == 2'b00) || (previous == 2'b11 && decision == 2'b01))
        vote_sum += (m < 0) ? -1 : 1;
      previous = decision;
    end
    model_decision[lane] = previous;
    model_x[lane] = '{window[24], window[25]};
    model_votes[lane][int'(word % MODEL_RING)] = vote_sum;
    freq_sum = longint'(model_freq[lane]) + longint'(vote_sum <<< 7);
    if (freq_sum > 64'sd8388607)
      freq_sum = 8388607;
    if (freq_sum < -64'sd8388608)
      freq_sum = -8388608;
    model_freq[lane] = int'(freq_sum);
    model_phase[lane] = (model_phase[lane] + model_freq[lane] + (vote_sum <<< 14)) & 32'h00FF_FFFF;
    model_code[lane][int'(word % MODEL_RING)] = model_phase[lane] >> 16;
    model_freq_after[lane][int'(word % MODEL_RING)] = model_freq[lane];
  endfunction

  // loop registers written from the bus end the model of that lane
  always @(posedge hclk)
    if (hsel && htrans[1] && hwrite && hreadyout && haddr[15:12] == 4'h1 && haddr[7:2] <= 6'd6 && haddr[11:8] < LANES)
      model_on[haddr[11:8]] = 1'b0;

  // Loop registers of a lane followed edge by edge through its reset. The data path keeps its
  // state, so the word model runs on and gives the votes. vote_sum, freq, prop and phase take their
  // reset values from the first edge after the pin falls and leave reset at the third edge after it
  // rises, which the two stages of reset_sync give.
  bit edge_model_on [LANES];
  bit edge_model_valid [LANES];
  bit edge_model_sync [LANES][2];
  int edge_model_votes [LANES];
  int edge_model_freq [LANES];
  int edge_model_proportional [LANES];
  int edge_model_phase [LANES];
  longint edge_codes_compared = 0;

  for (genvar n = 0; n < LANES; n++) begin : lane_models
    always @(negedge lane_rst_n[n]) begin
      if (!edge_model_on[n])
        model_on[n] = 1'b0;
      edge_model_sync[n] = '{1'b0, 1'b0};
    end

    always @(posedge lane_clk[n])
      if (edge_model_on[n]) begin
        longint freq_sum;
        if (!edge_model_sync[n][1] || !lane_rst_n[n]) begin
          edge_model_valid[n] = 1'b1;
          edge_model_votes[n] = 0;
          edge_model_freq[n] = 0;
          edge_model_proportional[n] = 0;
          edge_model_phase[n] = 0;
        end else begin
          // phase at edge 7, freq and prop at edge 6, vote_sum at edge 5 of a word
          edge_model_phase[n] = (edge_model_phase[n] + edge_model_freq[n] + edge_model_proportional[n]) & 32'h00FF_FFFF;
          freq_sum = longint'(edge_model_freq[n]) + longint'(edge_model_votes[n] <<< 7);
          if (freq_sum > 64'sd8388607)
            freq_sum = 8388607;
          if (freq_sum < -64'sd8388608)
            freq_sum = -8388608;
          edge_model_freq[n] = int'(freq_sum);
          edge_model_proportional[n] = edge_model_votes[n] <<< 14;
          edge_model_votes[n] = model_votes[n][int'((lane_edge[n] - 5) % MODEL_RING)];
        end
        edge_model_sync[n][1] = edge_model_sync[n][0] && lane_rst_n[n];
        edge_model_sync[n][0] = lane_rst_n[n];
      end

    always @(negedge lane_clk[n])
      if (edge_model_on[n] && edge_model_valid[n]) begin
        edge_codes_compared++;
        if (int'(phase_code[n]) != edge_model_phase[n] >> 16)
          fail($sformatf("lane %0d phase_code %0d after lane edge %0d, the loop followed through the reset gives %0d",
                         n, phase_code[n], lane_edge[n] - 1, edge_model_phase[n] >> 16));
      end

    always @(negedge lane_clk[n]) begin
      longint word;
      word = lane_edge[n] - 1 - 7;
      if (model_on[n] && !edge_model_on[n] && word >= model_first[n]) begin
        phase_codes_compared++;
        if (int'(phase_code[n]) != model_code[n][int'(word % MODEL_RING)])
          fail($sformatf("lane %0d phase_code %0d after lane edge %0d, the loop model gives %0d", n, phase_code[n],
                         lane_edge[n] - 1, model_code[n][int'(word % MODEL_RING)]));
      end
    end
  end

  // Ideal front ends: clean levels, phase_code not used. The far end keeps sending while a lane
  // clock is stopped, so the word index follows time and a restarted lane resumes where the
  // stream is by then.
  for (genvar n = 0; n < LANES; n++) begin : front_ends
    always @(posedge lane_clk[n]) begin
      logic [143:0] word;
      logic [95:0] pair;
      longint first;
      longint frame;
      int position;
      word = '0;
      if (stream_on[n] && !stream_started[n]) begin
        stream_started[n] = 1'b1;
        stream_time[n] = $realtime;
      end
      if (stream_on[n]) begin
        first = 24 * longint'($floor(($realtime - stream_time[n]) / lane_period[n] + 0.5)) - lane_lag[n];
        frame = (first >= 0) ? first / 24 : -1;
        pair = {frame_word(n, frame + 1), frame_word(n, frame)};
        for (int k = 0; k < 24; k++) begin
          if (first + k >= 0) begin
            position = int'((first + k) - 24 * frame);
            word[6 * k +: 6] = 6'(8 * level_of(pair[2 * position +: 2]) + noise(n, first + k));
          end
        end
      end
      adc_data[n] <= word;
      if (model_on[n])
        model_word(n, lane_edge[n], word);
    end
  end

  // FEC output checks

  int out_state = 0;
  longint out_next = 0;
  longint out_words = 0;
  longint out_checked = 0;
  longint out_restarts = 0;
  bit restart_window = 1'b0;
  bit blind = 1'b0;
  longint restart_expected_frame = -1;
  logic [LANES-1:0] tolerant_lanes = '0;
  longint tolerated_words = 0;
  bit out_stalled = 1'b0;
  logic [383:0] stalled_data = '0;
  bit core_quiet = 1'b0;
  real marker_time_first = -1.0;
  longint marker_frame_first = -1;
  real marker_time_last = -1.0;
  longint marker_frame_last = -1;
  bit measure_markers = 1'b0;
  real pending_marker_time = 0.0;

  function automatic bit marker_row(input logic [383:0] data);
    for (int n = 0; n < LANES; n++)
      if (data[48 * n +: 48] != MARKER && !tolerant_lanes[n])
        return 1'b0;
    return 1'b1;
  endfunction

  // the frame, one word after a marker, whose data the first checked lane carries
  function automatic longint find_frame(input logic [383:0] data);
    int lane;
    longint last;
    lane = 0;
    while (lane < LANES - 1 && tolerant_lanes[lane])
      lane++;
    last = longint'(($realtime - stream_time[lane]) / lane_period[lane]) / spacing + 2;
    for (longint k = 0; k <= last; k++)
      if (data[48 * lane +: 48] == frame_word(lane, k * spacing + 1))
        return k * spacing + 1;
    return -1;
  endfunction

  function automatic void check_output(input logic [383:0] data);
    logic [LANES-1:0] wrong;
    longint frame;
    out_words++;
    if (debug_level > 1)
      $display("%0.3f ns  out state %0d next %0d word %h", $realtime, out_state, out_next, data);
    // after lost words nothing is checked until a marker row in every lane
    if (blind) begin
      if (data == {LANES{MARKER}}) begin
        blind = 1'b0;
        out_state = 2;
        restart_expected_frame = -1;
        pending_marker_time = $realtime;
      end
      return;
    end

    // in a realignment window any marker row may start a new alignment, so the next word decides
    if (out_state == 1 && restart_window && marker_row(data)) begin
      out_state = 2;
      restart_expected_frame = (out_next % spacing == 0) ? out_next + 1 : -1;
      pending_marker_time = $realtime;
      return;
    end
    if (out_state == 1) begin
      wrong = '0;
      for (int n = 0; n < LANES; n++)
        if (data[48 * n +: 48] != frame_word(n, out_next))
          wrong[n] = 1'b1;
      if (wrong == '0) begin
        out_checked++;
        if (out_next % spacing == 0 && measure_markers) begin
          if (marker_frame_first < 0) begin
            marker_frame_first = out_next;
            marker_time_first = $realtime;
          end
          marker_frame_last = out_next;
          marker_time_last = $realtime;
        end
        out_next++;
        return;
      end
      if ((wrong & ~tolerant_lanes) == '0) begin
        tolerated_words++;
        out_next++;
        return;
      end
      fail($sformatf("output word for frame %0d wrong in lanes %b: %h", out_next, wrong, data));
      out_next++;
      return;
    end

    // the first word of an alignment is the marker row, and the next one names its frame
    if (out_state == 0) begin
      if (marker_row(data)) begin
        restart_expected_frame = -1;
        out_state = 2;
        pending_marker_time = $realtime;
      end else begin
        fail($sformatf("output word before the first marker row: %h", data));
      end
      return;
    end
    frame = find_frame(data);
    if (frame < 0) begin
      fail($sformatf("word after a marker row belongs to no frame: %h", data));
      out_state = 0;
      return;
    end
    for (int n = 0; n < LANES; n++)
      if (data[48 * n +: 48] != frame_word(n, frame) && !tolerant_lanes[n])
        fail($sformatf("lane %0d word after the marker row: %h, expected %h", n, data[48 * n +: 48], frame_word(n, frame)));
    if (debug_level > 0)
      $display("%0.3f ns  output aligned at frame %0d", $realtime, frame - 1);
    if (frame != restart_expected_frame)
      out_restarts++;
    if (measure_markers && marker_frame_first < 0) begin
      marker_frame_first = frame - 1;
      marker_time_first = pending_marker_time;
    end
    out_checked += 2;
    out_next = frame + 1;
    out_state = 1;
  endfunction

  // valid/ready protocol and output words
  always @(posedge core_clk) begin : fec_monitor
    if (!core_rst_n) begin
      out_stalled = 1'b0;
    end else if (!core_quiet) begin
      if (out_stalled && (!fec_valid || fec_data != stalled_data))
        fail("fec_valid fell or fec_data changed while fec_ready was low");
      if (fec_valid && fec_ready)
        check_output(fec_data);
      out_stalled = fec_valid && !fec_ready;
      stalled_data = fec_data;
    end
  end

  int core_reset_edges = 0;
  always @(posedge core_clk) begin : reset_outputs
    if (core_rst_n)
      core_reset_edges = 0;
    else if (core_reset_edges < 2)
      core_reset_edges++;
    else if (fec_valid)
      fail("fec_valid while the core is in reset");
  end

  // AHB-Lite master

  longint ahb_transfers = 0;
  int ahb_last_cycles = 0;
  real ahb_done_time = 0.0;

  // Inputs change 0.2 ns after an hclk edge, where the outputs also show what the next edge samples.
  // Driving them at the edge itself races with flops behind clock gates or zero-delay buffers.
  task automatic hclk_step();
    @(posedge hclk);
    #0.2;
  endtask

  // single transfer from a drive point
  task automatic ahb_now(input bit write, input logic [31:0] address, input logic [31:0] data, input logic [2:0] size,
                         output logic [31:0] read_data, output bit error);
    bit ready;
    bit first_error;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    do begin
      ready = hreadyout;
      hclk_step();
    end while (!ready);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = write ? data : 32'h0;
    ahb_last_cycles = 0;
    first_error = 1'b0;
    while (!hreadyout) begin
      if (hresp)
        first_error = 1'b1;
      ahb_last_cycles++;
      if (ahb_last_cycles > 20000) begin
        fail($sformatf("AHB transfer to %h never completes", address));
        break;
      end
      hclk_step();
    end
    ahb_done_time = $realtime;
    if (hresp && !first_error)
      fail($sformatf("ERROR to %h without its first cycle", address));
    if (first_error && !hresp)
      fail($sformatf("ERROR to %h withdrawn in its second cycle", address));
    read_data = hrdata;
    error = hresp;
    ahb_transfers++;
    hclk_step();
  endtask

  task automatic ahb(input bit write, input logic [31:0] address, input logic [31:0] data, output logic [31:0] read_data,
                     output bit error);
    ahb_now(write, address, data, 3'b010, read_data, error);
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

  task automatic expect_read(input logic [31:0] address, input logic [31:0] mask, input logic [31:0] expected,
                             input string what);
    logic [31:0] data;
    read_ok(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s: %h reads %h, expected %h (mask %h)", what, address, data, expected, mask));
  endtask

  // An ERROR decided in the address phase holds hreadyout low for exactly one cycle, with hresp
  // already high
  longint errors_expected = 0;
  task automatic expect_error(input bit write, input logic [31:0] address, input logic [31:0] data, input string what);
    logic [31:0] ignored;
    bit error;
    ahb(write, address, data, ignored, error);
    errors_expected++;
    if (!error)
      fail($sformatf("%s: %s of %h answered OKAY, expected ERROR", what, access_name(write), address));
    else if (ahb_last_cycles != 1)
      fail($sformatf("%s: %s of %h answered ERROR after %0d cycles with hreadyout low, expected 1", what,
                     access_name(write), address, ahb_last_cycles));
  endtask

  function automatic string access_name(input bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  // Every ERROR on the bus takes two cycles: hresp high with hreadyout low, then both high.
  longint error_responses = 0;
  bit error_second = 1'b0;
  always @(posedge hclk) begin : ahb_error_monitor
    if (!hresetn) begin
      error_second = 1'b0;
    end else begin
      if (error_second && !(hresp && hreadyout))
        fail($sformatf("ERROR response without its second cycle (hreadyout %b, hresp %b)", hreadyout, hresp));
      if (!error_second && hresp && hreadyout)
        fail("ERROR response without its first cycle");
      if (hresp && hreadyout)
        error_responses++;
      error_second = hresp && !hreadyout;
    end
  end

  // Lists of transfers
  // A spaced list starts each transfer after the one before it has ended; a pipelined one overlaps
  // each address phase with the data phase before it, as a master would issue them, so that an ERROR
  // meets the transfers on either side of it. ROW_ERROR is an ERROR after wait states, from a lane or
  // histogram access; a response of EITHER is not judged. A read's value is the expected word, or one
  // that the test keeps track of.
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] ERROR = 2'd1;
  localparam logic [1:0] ROW_ERROR = 2'd2;
  localparam logic [1:0] EITHER = 2'd3;

  localparam logic [2:0] WORD = 3'd0;
  localparam logic [2:0] MARKER_SPACING = 3'd1;
  localparam logic [2:0] KEPT_TIMEOUT = 3'd2;
  localparam logic [2:0] KEPT_FREEZE = 3'd3;
  localparam logic [2:0] KEPT_DESKEW = 3'd4;
  localparam logic [2:0] LANE_LOCKED = 3'd5;

  typedef struct packed {
    logic [3:0] step;
    logic write;
    logic [31:0] address;
    logic [31:0] data;
    logic [1:0] response;
    logic [2:0] value;
    logic [31:0] mask;
    logic [31:0] expected;
  } transfer_t;

  localparam int LIST_MAX = 96;
  int list_count = 0;
  transfer_t list [LIST_MAX];

  logic [31:0] kept_timeout;
  logic [7:0] kept_freeze;
  logic [7:0] kept_overflow;

  function automatic logic [31:0] expected_value(input transfer_t transfer);
    case (transfer.value)
      MARKER_SPACING: return 32'h0003_0000 | spacing;
      KEPT_TIMEOUT: return kept_timeout;
      KEPT_FREEZE: return {24'h0, kept_freeze};
      KEPT_DESKEW: return {8'(realigns_after_bring_up), kept_overflow, 16'hFF01};
      LANE_LOCKED: return {19'h0, 5'(expected_offset(int'(transfer.address[10:8]))), 8'h02};
      default: return transfer.expected;
    endcase
  endfunction

  function automatic void judge(input transfer_t transfer, input bit error, input logic [31:0] read_data,
                                input int waits, input string what);
    string name;
    logic [31:0] expected;
    name = $sformatf("%s: %s of %h", what, access_name(transfer.write), transfer.address);
    expected = expected_value(transfer);
    if (transfer.response == ERROR || transfer.response == ROW_ERROR || (transfer.response == EITHER && error))
      errors_expected++;
    if (transfer.response == ERROR || transfer.response == ROW_ERROR) begin
      if (!error)
        fail($sformatf("%s answered OKAY, expected ERROR", name));
      else if (transfer.response == ERROR && waits != 1)
        fail($sformatf("%s answered ERROR after %0d cycles with hreadyout low, expected 1", name, waits));
    end else if (transfer.response == OKAY) begin
      if (error)
        fail($sformatf("%s answered ERROR", name));
      else if (!transfer.write && (read_data & transfer.mask) != (expected & transfer.mask))
        fail($sformatf("%s read %h, expected %h (mask %h)", name, read_data, expected, transfer.mask));
      else if (transfer.address[15:12] == 4'h0 && waits != 0)
        fail($sformatf("%s took %0d wait states at a top register", name, waits));
    end
  endfunction

  // from a drive point
  task automatic ahb_list(input bit pipelined, input string what);
    int current;
    int presented;
    int next;
    int waits;
    int stalled;
    bit ready;
    bit response;
    bit first_error;
    logic [31:0] read_data;
    current = -1;
    presented = -1;
    next = 0;
    waits = 0;
    stalled = 0;
    first_error = 1'b0;
    hsize = 3'b010;
    forever begin
      if (next < list_count && presented < 0 && (pipelined || current < 0)) begin
        hsel = 1'b1;
        haddr = list[next].address;
        htrans = 2'b10;
        hwrite = list[next].write;
        presented = next;
        next++;
      end else if (presented < 0) begin
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
      end
      if (current < 0 && presented < 0)
        break;
      ready = hreadyout;
      response = hresp;
      read_data = hrdata;
      hclk_step();
      if (!ready) begin
        waits++;
        if (response)
          first_error = 1'b1;
        stalled++;
        if (stalled > 20000) begin
          fail($sformatf("%s: transfer %0d of the list never completes", what, current));
          break;
        end
        continue;
      end
      stalled = 0;
      if (current >= 0) begin
        if (response && !first_error)
          fail($sformatf("%s: ERROR to %h without its first cycle", what, list[current].address));
        if (first_error && !response)
          fail($sformatf("%s: ERROR to %h withdrawn in its second cycle", what, list[current].address));
        judge(list[current], response, read_data, waits, what);
        ahb_transfers++;
        current = -1;
      end
      if (presented >= 0) begin
        current = presented;
        presented = -1;
        waits = 0;
        first_error = 1'b0;
        hwdata = list[current].write ? list[current].data : 32'h0;
      end
    end
    hwdata = 32'h0;
    list_count = 0;
  endtask

  function automatic logic [31:0] lane_register(input int lane, input int word);
    return 32'h1000 + 32'h100 * lane + 4 * word;
  endfunction

  function automatic logic [31:0] histogram_bin(input int lane, input int bin);
    return 32'h8000 + 32'h400 * lane + 4 * bin;
  endfunction

  // Retry a lane write that may meet a recovering bridge; an ERROR must leave no trace.
  task automatic lane_write_retry(input int lane, input int word, input logic [31:0] data, input logic [31:0] original);
    logic [31:0] read_data;
    bit error;
    int attempts;
    attempts = 0;
    forever begin
      ahb(1'b1, lane_register(lane, word), data, read_data, error);
      if (!error)
        break;
      attempts++;
      if (attempts > 40) begin
        fail($sformatf("lane %0d write still answered ERROR after %0d attempts", lane, attempts));
        break;
      end
      ahb(1'b0, lane_register(lane, word), 32'h0, read_data, error);
      if (!error && read_data != original)
        fail($sformatf("lane %0d word %0d reads %h after a write answered ERROR", lane, word, read_data));
    end
  endtask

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

  // bring-up

  task automatic set_skews(input longint lags[LANES]);
    for (int n = 0; n < LANES; n++)
      lane_lag[n] = lags[n];
  endtask

  task automatic start_streams();
    for (int n = 0; n < LANES; n++) begin
      model_ffe[n] = lane_ffe[n];
      model_timing[n] = lane_timing[n];
      model_thresholds[n] = lane_thresholds[n];
      model_start(n);
      stream_on[n] = 1'b1;
    end
  endtask

  int realigns_after_bring_up = 0;

  // equalizer, timing taps and thresholds of a lane where they differ from the reset values
  task automatic write_lane_settings(input int lane);
    if (lane_ffe[lane][0] != 0 || lane_ffe[lane][1] != 16)
      write_ok(lane_register(lane, FFE_COEF), {16'h0, 8'(lane_ffe[lane][1]), 8'(lane_ffe[lane][0])});
    if (lane_timing[lane][0] != -2 || lane_timing[lane][1] != 18 || lane_timing[lane][2] != 18)
      write_ok(lane_register(lane, TIMING_COEF), {10'h0, 6'(lane_timing[lane][2]), 2'b00, 6'(lane_timing[lane][1]), 2'b00,
                                                  6'(lane_timing[lane][0])});
    if (lane_thresholds[lane][0] != -256 || lane_thresholds[lane][1] != 0 || lane_thresholds[lane][2] != 256) begin
      write_ok(lane_register(lane, SLICE_LOW_MID), {16'(lane_thresholds[lane][1]), 16'(lane_thresholds[lane][0])});
      write_ok(lane_register(lane, SLICE_HIGH), {16'h0, 16'(lane_thresholds[lane][2])});
    end
  endtask

  // resets, marker spacing, streams
  task automatic bring_up(input longint lags[LANES]);
    logic [31:0] data;
    bit error;
    set_skews(lags);
    core_quiet = 1'b1;
    repeat (8) @(posedge hclk);
    lane_rst_n = '1;
    core_rst_n = 1'b1;
    hclk_step();
    hresetn = 1'b1;
    ahb_now(1'b0, ID, 32'h0, 3'b010, data, error);
    if (error || data != 32'h4544_4352)
      fail($sformatf("ID %h (error %b) in the first transfer after hresetn", data, error));
    core_quiet = 1'b0;
    for (int n = 0; n < LANES; n++)
      write_ok(lane_register(n, MARKER_CONFIG), 32'h0003_0000 | spacing);
    for (int n = 0; n < LANES; n++)
      write_lane_settings(n);
    if (scale_lane_one) begin
      write_ok(lane_register(1, HISTOGRAM_CONFIG), 32'h0000_0407);
      write_ok(lane_register(2, HISTOGRAM_CONFIG), 32'h0000_0009);
    end
    start_streams();
    wait_aligned(6000);
    read_ok(DESKEW_STATUS, data);
    realigns_after_bring_up = int'(data[31:24]);
  endtask

  task automatic wait_aligned(input int limit_cycles);
    for (int i = 0; i < limit_cycles && out_state != 1; i++)
      @(posedge core_clk);
    if (out_state != 1)
      fail("the block did not align");
  endtask


  // realignment windows
  task automatic open_window();
    restart_window = 1'b1;
  endtask

  task automatic close_window(input string what);
    restart_window = 1'b0;
    if (out_state != 1)
      fail($sformatf("output not running again after %s", what));
  endtask

  task automatic core_step();
    @(posedge core_clk);
    #0.2;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
  endtask

  // aligner offset of each lane's marker: the data path runs one symbol late
  function automatic int expected_offset(input int lane);
    return int'((lane_lag[lane] + 1) % 24);
  endfunction

  task automatic check_lanes_locked();
    logic [31:0] data;
    for (int n = 0; n < LANES; n++) begin
      read_ok(lane_register(n, STATUS), data);
      if (data[1] != 1'b1 || int'(data[12:8]) != expected_offset(n))
        fail($sformatf("lane %0d STATUS %h, expected aligner locked at offset %0d", n, data, expected_offset(n)));
      // the core side empties the elastic buffer faster than the lane fills it
      if (data[2] != 1'b0)
        fail($sformatf("lane %0d STATUS %h: elastic-buffer overflow with both clocks running", n, data));
    end
  endtask

  // realigns < 0: at least one; overflow bits in must_set are set, those in must_clear are clear
  task automatic check_block(input int realigns, input logic [7:0] must_set, input logic [7:0] must_clear);
    logic [31:0] data;
    read_ok(DESKEW_STATUS, data);
    if (data[0] != 1'b1 || data[15:8] != 8'hFF)
      fail($sformatf("DESKEW_STATUS %h: not aligned with every marker seen", data));
    if ((data[23:16] & must_set) != must_set || (data[23:16] & must_clear) != 8'h00)
      fail($sformatf("DESKEW_STATUS %h: overflow bits %b, expected set %b and clear %b", data, data[23:16], must_set,
                     must_clear));
    if (realigns >= 0 && int'(data[31:24]) - realigns_after_bring_up != realigns)
      fail($sformatf("DESKEW_STATUS %h: %0d realignments, expected %0d", data, int'(data[31:24]) - realigns_after_bring_up,
                     realigns));
    if (realigns < 0 && int'(data[31:24]) <= realigns_after_bring_up)
      fail($sformatf("DESKEW_STATUS %h: no realignment counted", data));
    read_ok(LANE_STATUS, data);
    if (data[23:0] != 24'h0000FF)
      fail($sformatf("LANE_STATUS %h: every lane should run, none in reset or timed out", data));
  endtask

  task automatic report(input string what);
    $display("%s: %0d output words, %0d checked, %0d tolerated, %0d restarts, %0d AHB transfers", what, out_words,
             out_checked, tolerated_words, out_restarts, ahb_transfers);
  endtask

  // A PHASE read is one snapshot of freq and phase_code, taken when the lane performs the access.
  // The lane registers phase at edge 7 and freq at edge 6 of a word, so a read at lane edge e
  // returns the code of word e - 9 and the frequency of word e - 8. The acknowledge then passes
  // the bridge's two synchronizer flops, so that edge lies at least two hclk cycles before the
  // transfer completes.
  task automatic check_phase_read(input int lane);
    logic [31:0] data;
    real start;
    real access_time;
    bit found;
    longint newest;
    start = $realtime;
    read_ok(lane_register(lane, 12), data);
    found = 1'b0;
    newest = lane_edge[lane] - 9;
    for (longint word = newest; word > newest - MODEL_RING + 2 && word >= model_first[lane]; word--) begin
      access_time = edge_time[lane][int'((word + 9) % EDGE_RING)];
      if (access_time >= start && access_time <= ahb_done_time - 2.0 * HCLK_PERIOD &&
          model_code[lane][int'(word % MODEL_RING)] == int'(data[7:0]) &&
          24'(model_freq_after[lane][int'((word + 1) % MODEL_RING)]) == data[31:8])
        found = 1'b1;
    end
    if (!model_on[lane])
      fail($sformatf("lane %0d PHASE read with the loop model off", lane));
    else if (!found)
      fail($sformatf("lane %0d PHASE %h is no snapshot of the loop model taken before the acknowledge could return",
                     lane, data));
  endtask

  // With the reset equalizer y = 16x and the reset shift of 2, a sample x lands in bin 128 + 4x.
  // x is one of the levels -24, -8, 8 and 24 plus noise of -3 to 3, so exactly those bins count.
  task automatic check_noise_bins(input int lane);
    logic [31:0] count;
    int offset;
    bit allowed;
    longint total;
    total = 0;
    for (int x = -28; x <= 28; x++) begin
      offset = (x + 32) % 16 - 8;
      allowed = (offset >= -3 && offset <= 3);
      read_ok(histogram_bin(lane, 128 + 4 * x), count);
      total += count;
      if (allowed && count == 0)
        fail($sformatf("lane %0d bin %0d (sample %0d) is empty", lane, 128 + 4 * x, x));
      if (!allowed && count != 0)
        fail($sformatf("lane %0d bin %0d (sample %0d, off every level by more than the noise) holds %0d", lane,
                       128 + 4 * x, x, count));
    end
    $display("lane %0d: %0d samples in the bins of the noisy levels", lane, total);
  endtask

  // runs

  longint small_skew[LANES] = '{0, 37, 90, 5, 141, 70, 203, 118};

  task automatic run_workload();
    logic [31:0] data;
    bit error;
    real gbps;
    // ADC noise on every lane varies the products behind the votes. Lane 1 slices just above
    // each level's noise band and lane 2 just below the outer ones, so that an error of a few
    // LSB in y changes a decision; lane 1's timing taps are negative in their larger multiples.
    // Zero samples must still decide +1, or the threshold write itself makes a vote that the
    // loop model does not see.
    noisy_lanes = '1;
    lane_thresholds[1] = '{-328, -72, 184};
    lane_thresholds[2] = '{-184, 0, 328};
    lane_timing[1] = '{5, -13, -7};
    bring_up(small_skew);

    // slave responses and top registers
    ahb_now(1'b0, ID, 32'h0, 3'b000, data, error);
    if (!error)
      fail("byte read answered OKAY");
    ahb(1'b1, histogram_bin(2, 7), 32'h1234, data, error);
    if (!error)
      fail("write to a histogram bin answered OKAY");
    expect_error(1'b0, 32'h0000_0F00, 32'h0, "unmapped top word");
    expect_error(1'b1, 32'h0000_0F00, 32'hFFFF_FFFF, "unmapped top word");
    expect_read(BRIDGE_TIMEOUT, 32'hFFFF_FFFF, 32'h0000_0100, "BRIDGE_TIMEOUT reset value");
    write_ok(BRIDGE_TIMEOUT, 32'hFFFF_0300);
    expect_read(BRIDGE_TIMEOUT, 32'hFFFF_FFFF, 32'h0000_0300, "BRIDGE_TIMEOUT written");
    expect_read(DESKEW_CONTROL, 32'hFFFF_FFFF, 32'h0000_0001, "DESKEW_CONTROL reset value");
    expect_error(1'b1, ID, 32'h0, "read-only ID");
    expect_read(ID, 32'hFFFF_FFFF, 32'h4544_4352, "ID after a write");

    // throughput between marker rows
    measure_markers = 1'b1;
    marker_frame_first = -1;
    core_cycles(5600);
    measure_markers = 1'b0;
    check_lanes_locked();
    check_block(0, 8'h00, 8'hFF);
    if (marker_frame_last - marker_frame_first < 36 * spacing)
      fail($sformatf("only %0d frames between measured markers", marker_frame_last - marker_frame_first));
    else begin
      gbps = real'(marker_frame_last - marker_frame_first) * 384.0 / (marker_time_last - marker_time_first);
      $display("FIGURE throughput_gbps %0.3f", gbps);
      $display("throughput window: frames %0d to %0d, %0.3f ns", marker_frame_first, marker_frame_last,
               marker_time_last - marker_time_first);
    end
    check_noise_bins(2);
    for (int round = 0; round < 2; round++)
      for (int lane = 0; lane < LANES; lane++)
        check_phase_read(lane);
    report("workload");
  endtask

  task automatic run_ppm(input real ppm);
    longint start_words;
    longint start_edges;
    noisy_lanes = '1;
    for (int n = 0; n < LANES; n++)
      lane_period[n] = LANE_PERIOD / (1.0 + ppm * 1.0e-6);
    // two markers at a time in each row
    spacing = 64;
    bring_up(small_skew);
    @(posedge lane_clk[0]);
    start_edges = lane_edge[0];
    start_words = out_checked;
    core_cycles(2000);
    @(posedge lane_clk[0]);
    // one word per lane per lane cycle
    if ((out_checked - start_words) - (lane_edge[0] - start_edges) > 4 ||
        (lane_edge[0] - start_edges) - (out_checked - start_words) > 4)
      fail($sformatf("%0d words out in %0d lane cycles", out_checked - start_words, lane_edge[0] - start_edges));
    check_lanes_locked();
    check_block(0, 8'h00, 8'hFF);
    $display("ppm %0.0f: lane period %0.6f ns, %0d words in %0d lane cycles", ppm, lane_period[0],
             out_checked - start_words, lane_edge[0] - start_edges);
    report("ppm");
  endtask

  // 1,536 symbols from lane 0 to lane 7, markers at offsets 23 and 0, with fec_ready stalls that fit.
  task automatic run_skew();
    longint lags[LANES] = '{22, 23, 239, 479, 743, 1007, 1271, 1558};
    noisy_lanes = '1;
    bring_up(lags);
    for (int round = 0; round < 5; round++) begin
      core_cycles(300);
      core_step();
      fec_ready = 1'b0;
      core_cycles(1 + round % 5);
      #0.2;
      fec_ready = 1'b1;
    end
    core_cycles(400);
    check_lanes_locked();
    check_block(0, 8'h00, 8'hFF);
    report("skew");
  endtask

  task automatic run_fec_stall();
    bring_up(small_skew);

    // single low cycles and bursts
    for (int round = 0; round < 10; round++) begin
      core_cycles(40);
      core_step();
      fec_ready = 1'b0;
      core_step();
      fec_ready = 1'b1;
    end
    for (int round = 0; round < 6; round++) begin
      core_cycles(120);
      for (int low = 0; low < 8; low++) begin
        core_step();
        fec_ready = (low % 3 == 2);
      end
      core_step();
      fec_ready = 1'b1;
    end
    core_cycles(100);
    check_block(0, 8'h00, 8'hFF);

    // stall beyond the spare words
    open_window();
    core_step();
    fec_ready = 1'b0;
    core_cycles(400);
    #0.2;
    fec_ready = 1'b1;
    core_cycles(1600);
    close_window("the long stall");
    check_lanes_locked();
    check_block(-1, 8'h01, 8'h00);
    report("fec_stall");
  endtask

  task automatic run_lane_reset();
    logic [31:0] data;
    bit error;
    bring_up(small_skew);
    write_ok(lane_register(6, MARKER_CONFIG), 32'h0002_0000 | spacing);
    core_cycles(300);

    // lane 3 reset, clock running
    open_window();
    @(negedge lane_clk[3]);
    lane_rst_n[3] = 1'b0;
    hclk_cycles(4);
    read_ok(LANE_STATUS, data);
    if (data[11] != 1'b1)
      fail($sformatf("LANE_STATUS %h does not show lane 3 in reset", data));
    ahb(1'b0, lane_register(3, MARKER_CONFIG), 32'h0, data, error);
    if (!error)
      fail("access to lane 3 in reset answered OKAY");
    if (ahb_last_cycles > 4)
      fail($sformatf("access to lane 3 in reset took %0d wait states", ahb_last_cycles));
    hclk_cycles(8);
    lane_rst_n[3] = 1'b1;
    hclk_step();
    ahb_now(1'b1, lane_register(3, MARKER_CONFIG), 32'h0003_0000 | spacing, 3'b010, data, error);
    if (error)
      lane_write_retry(3, MARKER_CONFIG, 32'h0003_0000 | spacing, 32'h0003_0400);
    expect_read(lane_register(3, MARKER_CONFIG), 32'hFFFF_FFFF, 32'h0003_0000 | spacing, "lane 3 after reset");
    expect_read(lane_register(6, MARKER_CONFIG), 32'hFFFF_FFFF, 32'h0002_0000 | spacing, "lane 6 kept its registers");
    core_cycles(1200);
    close_window("the lane 3 reset");

    // lane 3 reset, clock stopped
    open_window();
    @(negedge lane_clk[3]);
    lane_running[3] = 1'b0;
    hclk_cycles(3);
    // a write waiting for the stopped lane ends with ERROR once the reset arrives
    fork
      begin
        ahb(1'b1, lane_register(3, SLICE_LOW_MID), 32'h0000_FE00, data, error);
        if (!error)
          fail("write in flight at the lane 3 reset answered OKAY");
        if (ahb_last_cycles > 60)
          fail($sformatf("write in flight at the lane 3 reset waited %0d cycles", ahb_last_cycles));
      end
      begin
        hclk_cycles(20);
        lane_rst_n[3] = 1'b0;
      end
    join
    hclk_cycles(4);
    ahb(1'b1, lane_register(3, SLICE_HIGH), 32'h0000_0155, data, error);
    if (!error)
      fail("write to lane 3 in reset with its clock stopped answered OKAY");
    hclk_cycles(6);
    lane_rst_n[3] = 1'b1;
    hclk_cycles(70);
    read_ok(LANE_STATUS, data);
    if (data[3] != 1'b0 || data[11] != 1'b1)
      fail($sformatf("LANE_STATUS %h: lane 3 should show stopped and in reset", data));
    lane_running[3] = 1'b1;
    hclk_step();
    ahb_now(1'b1, lane_register(3, MARKER_CONFIG), 32'h0003_0000 | spacing, 3'b010, data, error);
    if (error)
      lane_write_retry(3, MARKER_CONFIG, 32'h0003_0000 | spacing, 32'h0003_0400);
    expect_read(lane_register(3, SLICE_HIGH), 32'hFFFF_FFFF, 32'h0000_0100, "write refused in reset left no trace");
    expect_read(lane_register(3, SLICE_LOW_MID), 32'hFFFF_FFFF, 32'h0000_FF00, "write cut by the reset never lands");
    core_cycles(1200);
    close_window("the stopped lane 3 reset");
    check_lanes_locked();
    check_block(-1, 8'h00, 8'h08);

    // a write that completed before the reset is not performed again after it
    write_ok(lane_register(1, HISTOGRAM_CONFIG), 32'h0000_0208);
    open_window();
    @(negedge lane_clk[1]);
    lane_rst_n[1] = 1'b0;
    hclk_cycles(8);
    lane_rst_n[1] = 1'b1;
    for (int attempt = 0; attempt < 20; attempt++) begin
      ahb(1'b0, lane_register(1, HISTOGRAM_CONFIG), 32'h0, data, error);
      if (!error)
        break;
    end
    if (error || data != 32'h0000_020C)
      fail($sformatf("lane 1 HISTOGRAM_CONFIG %h (error %b) after its reset, the reset value is 0000020c", data, error));
    report("lane_reset");
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    bit error;
    logic [31:0] before_reset;
    real reset_time;
    bring_up(small_skew);
    core_cycles(800);
    read_ok(histogram_bin(4, 96), before_reset);
    if (before_reset < 25)
      fail($sformatf("lane 4 bin 96 holds only %0d samples before the core reset", before_reset));

    @(negedge core_clk);
    reset_time = $realtime;
    core_rst_n = 1'b0;
    core_quiet = 1'b1;
    core_cycles(3);
    if (fec_valid)
      fail("fec_valid in core reset");
    ahb(1'b0, histogram_bin(4, 96), 32'h0, data, error);
    if (!error)
      fail("histogram read during core reset answered OKAY");
    core_cycles(20);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    out_state = 0;
    core_quiet = 1'b0;
    hclk_step();
    ahb_now(1'b0, lane_register(4, MARKER_CONFIG), 32'h0, 3'b010, data, error);
    if (error || data != (32'h0003_0000 | spacing))
      fail($sformatf("lane 4 MARKER_CONFIG %h (error %b) in the first cycle after core reset", data, error));
    expect_read(BRIDGE_TIMEOUT, 32'hFFFF_FFFF, 32'h0000_0100, "top register after core reset");
    // histogram read after the core reset
    for (int attempt = 0; attempt < 20; attempt++) begin
      ahb(1'b0, histogram_bin(4, 100), 32'h0, data, error);
      if (!error)
        break;
    end
    if (error)
      fail("histogram reads still refused long after the core reset");
    wait_aligned(4000);
    core_cycles(1000);

    // the histograms cleared themselves after the reset and count again from zero
    read_ok(histogram_bin(4, 96), data);
    if (real'(data) > ($realtime - reset_time) / (4.0 * LANE_PERIOD) + 2.0 || data == 0)
      fail($sformatf("lane 4 bin 96 holds %0d after the core reset (%0d before)", data, before_reset));
    check_lanes_locked();
    read_ok(DESKEW_STATUS, data);
    if (data[0] != 1'b1 || data[23:16] != 8'h00)
      fail($sformatf("DESKEW_STATUS %h after core reset", data));
    realigns_after_bring_up = int'(data[31:24]);

    // core_clk stopped: every elastic buffer overflows and drops words, so the rows stay misaligned
    // until the marker flags of a read step disagree and the block realigns
    open_window();
    blind = 1'b1;
    @(negedge core_clk);
    core_running = 1'b0;
    #40.0;
    core_running = 1'b1;
    core_cycles(1000);
    close_window("core_clk stopped");
    for (int n = 0; n < LANES; n++) begin
      read_ok(lane_register(n, STATUS), data);
      if (data[2] != 1'b1)
        fail($sformatf("lane %0d STATUS %h: elastic-buffer overflow not flagged", n, data));
    end
    write_ok(lane_register(0, STATUS), 32'h0000_0004);
    expect_read(lane_register(0, STATUS), 32'h0000_0004, 32'h0, "lane 0 overflow cleared");
    expect_read(lane_register(1, STATUS), 32'h0000_0004, 32'h4, "lane 1 overflow kept");
    report("core_reset");
  endtask

  task automatic run_hreset();
    logic [31:0] data;
    bit error;
    bring_up(small_skew);
    write_ok(BRIDGE_TIMEOUT, 32'h0000_0200);
    write_ok(lane_register(5, TIMING_COEF), 32'h0012_123E);
    core_cycles(400);

    // hresetn in the wait states of a lane write
    hclk_step();
    hsel = 1'b1;
    haddr = lane_register(5, TIMING_COEF);
    htrans = 2'b10;
    hwrite = 1'b1;
    hclk_step();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = 32'h0011_113D;
    hclk_step();
    if (hreadyout)
      fail("lane write finished without wait states");
    hclk_step();
    hresetn = 1'b0;
    hwdata = 32'h0;
    hclk_cycles(5);
    #0.2;
    hresetn = 1'b1;
    ahb_now(1'b0, BRIDGE_TIMEOUT, 32'h0, 3'b010, data, error);
    if (error || data != 32'h0000_0100)
      fail($sformatf("BRIDGE_TIMEOUT %h (error %b) in the first transfer after hresetn", data, error));

    // lane access right after hresetn
    hclk_cycles(3);
    #0.2;
    hresetn = 1'b0;
    hclk_cycles(4);
    #0.2;
    hresetn = 1'b1;
    ahb_now(1'b0, lane_register(5, TIMING_COEF), 32'h0, 3'b010, data, error);
    if (error)
      fail("lane read in the first cycle after hresetn answered ERROR");
    if (data != 32'h0012_123E && data != 32'h0011_113D)
      fail($sformatf("lane 5 TIMING_COEF %h after a write cut by hresetn", data));
    write_ok(lane_register(5, TIMING_COEF), 32'h0012_123E);
    expect_read(lane_register(5, TIMING_COEF), 32'hFFFF_FFFF, 32'h0012_123E, "lane write after hresetn");
    expect_read(DESKEW_CONTROL, 32'hFFFF_FFFF, 32'h0000_0001, "DESKEW_CONTROL after hresetn");
    core_cycles(1500);
    check_lanes_locked();
    check_block(0, 8'h00, 8'hFF);
    report("hreset");
  endtask

  task automatic run_timeout();
    logic [31:0] data;
    bit error;
    bring_up(small_skew);
    write_ok(BRIDGE_TIMEOUT, 32'h0000_0040);
    core_cycles(300);

    open_window();
    tolerant_lanes = 8'h04;
    @(negedge lane_clk[2]);
    lane_running[2] = 1'b0;
    hclk_cycles(80);
    read_ok(LANE_STATUS, data);
    if (data[2] != 1'b0)
      fail($sformatf("LANE_STATUS %h: lane 2 clock stopped but shown active", data));

    // write to the stopped lane
    ahb(1'b1, lane_register(2, TIMING_COEF), 32'h0010_103C, data, error);
    if (!error)
      fail("write to the stopped lane 2 answered OKAY");
    if (ahb_last_cycles < 56 || ahb_last_cycles > 80)
      fail($sformatf("timeout after %0d wait states, BRIDGE_TIMEOUT is 64", ahb_last_cycles));
    ahb(1'b0, lane_register(2, FFE_COEF), 32'h0, data, error);
    if (!error || ahb_last_cycles > 4)
      fail($sformatf("access to the timed-out bridge: error %b after %0d wait states", error, ahb_last_cycles));
    read_ok(LANE_STATUS, data);
    if (data[18] != 1'b1)
      fail($sformatf("LANE_STATUS %h does not show bridge 2 timed out", data));
    expect_read(lane_register(1, MARKER_CONFIG), 32'hFFFF_FFFF, 32'h0003_0000 | spacing, "other lanes served");

    // restart and the frozen write
    lane_running[2] = 1'b1;
    hclk_cycles(10);
    for (int attempt = 0; attempt < 20; attempt++) begin
      ahb(1'b0, lane_register(2, TIMING_COEF), 32'h0, data, error);
      if (!error)
        break;
      hclk_cycles(2);
    end
    if (error)
      fail("lane 2 accesses still refused after its clock restarted");
    else if (data != 32'h0010_103C)
      fail($sformatf("lane 2 TIMING_COEF %h: the frozen write should have landed", data));
    write_ok(lane_register(2, TIMING_COEF), 32'h0012_123E);
    expect_read(lane_register(2, TIMING_COEF), 32'hFFFF_FFFF, 32'h0012_123E, "next access after the restart");
    core_cycles(1500);
    tolerant_lanes = '0;
    core_cycles(300);
    close_window("lane 2 stopped");
    check_lanes_locked();
    check_block(-1, 8'h00, 8'h04);
    report("timeout");
  endtask

  // Lane 1 equalizes with a main tap of 64 and shifts by 4, so its four levels land in bins
  // 32, 96, 160 and 224; the other lanes keep the reset scale with the same bins.
  task automatic run_histogram();
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] counts[4];
    logic [31:0] frozen[4];
    int level_bins[4] = '{32, 96, 160, 224};
    longint lock_edge;
    longint total;
    real clear_start;
    scale_lane_one = 1'b1;
    lane_ffe[1] = '{0, 64};
    lane_thresholds[1] = '{-1024, 0, 1024};
    // lane 6 misses its second marker in ACQUIRE and locks two markers later
    damaged_lane = 6;
    damaged_frame = 128;
    bring_up(small_skew);
    write_ok(HISTOGRAM_CONTROL, 32'h0000_0200);
    for (int i = 0; i < 200; i++) begin
      read_ok(HISTOGRAM_CONTROL, data);
      if (data[9] == 1'b0)
        break;
    end
    core_cycles(1000);

    // four levels in four bins
    total = 0;
    for (int b = 0; b < 4; b++) begin
      read_ok(histogram_bin(1, level_bins[b]), counts[b]);
      total += counts[b];
    end
    for (int b = 0; b < 4; b++)
      if (counts[b] < total / 8)
        fail($sformatf("lane 1 bin %0d holds %0d of %0d samples", level_bins[b], counts[b], total));
    if (total < 160 || total > 450)
      fail($sformatf("lane 1 holds %0d samples after about 1000 core cycles", total));
    for (int b = 3; b < 256; b += 13)
      if (b != 32 && b != 96 && b != 160 && b != 224)
        expect_read(histogram_bin(1, b), 32'hFFFF_FFFF, 32'h0, "empty bin");

    // reads of a counting bin
    read_ok(histogram_bin(1, 96), previous);
    for (int i = 0; i < 16; i++) begin
      read_ok(histogram_bin(1, 96), data);
      if (data < previous || data > previous + 10)
        fail($sformatf("bin 96 read %0d after %0d", data, previous));
      previous = data;
    end

    // clear while counting
    clear_start = $realtime;
    write_ok(HISTOGRAM_CONTROL, 32'h0000_0200);
    for (int i = 0; i < 200; i++) begin
      read_ok(HISTOGRAM_CONTROL, data);
      if (data[9] == 1'b0)
        break;
    end
    if (data[9] != 1'b0)
      fail("histogram clear of lane 1 never finished");
    for (int i = 0; i < 4; i++) begin
      if (data[15:8] != 8'h00)
        fail($sformatf("HISTOGRAM_CONTROL %h: a clear shown running that nobody requested", data));
      hclk_cycles(i);
      read_ok(HISTOGRAM_CONTROL, data);
    end
    total = 0;
    for (int b = 0; b < 4; b++) begin
      read_ok(histogram_bin(1, level_bins[b]), counts[b]);
      total += counts[b];
    end
    if (real'(total) > ($realtime - clear_start) / (4.0 * LANE_PERIOD) + 2.0)
      fail($sformatf("%0d samples counted within %0.1f ns of the clear", total, $realtime - clear_start));

    // freeze
    write_ok(HISTOGRAM_CONTROL, 32'h0000_0002);
    core_cycles(20);
    for (int b = 0; b < 4; b++)
      read_ok(histogram_bin(1, level_bins[b]), frozen[b]);
    core_cycles(200);
    for (int b = 0; b < 4; b++)
      expect_read(histogram_bin(1, level_bins[b]), 32'hFFFF_FFFF, frozen[b], "frozen bin");
    write_ok(HISTOGRAM_CONTROL, 32'h0000_0000);
    core_cycles(200);
    read_ok(histogram_bin(1, 96), data);
    if (data <= frozen[1])
      fail("bin 96 does not count after the freeze ended");

    // lane at the reset scale
    total = 0;
    for (int b = 0; b < 4; b++) begin
      read_ok(histogram_bin(6, level_bins[b]), counts[b]);
      total += counts[b];
    end
    for (int b = 0; b < 4; b++)
      if (counts[b] < total / 8)
        fail($sformatf("lane 6 bin %0d holds %0d of %0d samples", level_bins[b], counts[b], total));

    // the quiet lanes at the reset scale, and a bin read from each noisy one
    for (int lane = 3; lane < 6; lane++) begin
      total = 0;
      for (int b = 0; b < 4; b++) begin
        read_ok(histogram_bin(lane, level_bins[b]), counts[b]);
        total += counts[b];
      end
      for (int b = 0; b < 4; b++)
        if (counts[b] < total / 8 || total == 0)
          fail($sformatf("lane %0d bin %0d holds %0d of %0d samples", lane, level_bins[b], counts[b], total));
    end
    // the two noisy lanes see the same distribution over the same time
    read_ok(histogram_bin(0, 96), counts[0]);
    read_ok(histogram_bin(7, 96), counts[1]);
    if (counts[0] == 0 || counts[1] == 0 || counts[0] > 3 * counts[1] || counts[1] > 3 * counts[0])
      fail($sformatf("bin 96 holds %0d in lane 0 and %0d in lane 7", counts[0], counts[1]));

    // without a shift the outer levels clamp into the end bins
    read_ok(histogram_bin(2, 0), counts[0]);
    read_ok(histogram_bin(2, 255), counts[1]);
    read_ok(histogram_bin(2, 128), counts[2]);
    if (counts[0] < 50 || counts[1] < 50 || counts[2] != 0)
      fail($sformatf("lane 2 without shift: bins 0, 255, 128 hold %0d, %0d, %0d", counts[0], counts[1], counts[2]));

    // Lock indicator: with the highest threshold every window passes, so three windows after the
    // write each lane reads locked, also while hold or manual is set
    for (int lane = 0; lane < LANES; lane++)
      write_ok(lane_register(lane, 1), 32'h00FF_070E);
    lock_edge = lane_edge[0] + 4 * 256 + 16;

    // loop registers and the manual code at the phase_code port
    write_ok(lane_register(3, CONTROL), 32'h0000_0001);
    read_ok(lane_register(3, 12), data);
    if (data[7:0] != phase_code[3])
      fail($sformatf("lane 3 PHASE %h in hold, lane3_phase_code %h", data, phase_code[3]));
    write_ok(lane_register(3, CONTROL), 32'h0000_0000);
    read_ok(lane_register(3, 13), data);
    if (data[31:10] != 22'd0 || data[7] != 1'b0)
      fail($sformatf("lane 3 VOTES %h has bits outside its fields", data));
    expect_read(lane_register(3, 40), 32'hFFFF_FFFF, 32'h0, "unused lane word");
    write_ok(lane_register(7, CONTROL), 32'h0000_5A02);
    hclk_cycles(4);
    if (phase_code[7] != 8'h5A)
      fail($sformatf("lane7_phase_code %h with manual code 5A", phase_code[7]));
    expect_read(lane_register(7, 12), 32'h0000_00FF, 32'h0000_005A, "lane 7 PHASE in manual mode");
    write_ok(lane_register(7, CONTROL), 32'h0000_0000);
    wait (lane_edge[0] >= lock_edge);
    for (int lane = 0; lane < LANES; lane++) begin
      read_ok(lane_register(lane, 13), data);
      if (data[9:8] != 2'd3)
        fail($sformatf("lane %0d VOTES %h: lock_count should be 3 with a lock threshold of 255", lane, data));
      read_ok(lane_register(lane, STATUS), data);
      if (data[0] != 1'b1)
        fail($sformatf("lane %0d STATUS %h: loop_locked should be 1 with a lock threshold of 255", lane, data));
    end
    // lane 6's late lock overflowed the others during bring-up
    check_block(0, 8'h00, 8'h00);
    report("histogram");
  endtask

  // Lane 5 carries its marker at offset 23; one extra symbol moves it to offset 0 of the next word.
  task automatic run_relock();
    logic [31:0] data;
    int realigns;
    bring_up(small_skew);
    core_cycles(400);
    if (expected_offset(5) != 23)
      fail("lane 5 should carry its marker at offset 23");
    open_window();
    tolerant_lanes = 8'h20;
    @(negedge lane_clk[5]);
    lane_lag[5] = lane_lag[5] + 1;
    core_cycles(1600);
    tolerant_lanes = '0;
    core_cycles(300);
    close_window("lane 5 slipped");
    check_lanes_locked();
    check_block(-1, 8'h00, 8'h20);

    // realign request
    read_ok(DESKEW_STATUS, data);
    realigns = int'(data[31:24]);
    open_window();
    write_ok(DESKEW_CONTROL, 32'h0000_0003);
    expect_read(DESKEW_CONTROL, 32'hFFFF_FFFF, 32'h0000_0001, "realign bit reads 0");
    core_cycles(700);
    close_window("the realign request");
    expect_read(DESKEW_STATUS, 32'hFF00_0001, {8'(realigns + 1), 24'h000001}, "one realignment counted");

    // deskew enable
    write_ok(DESKEW_CONTROL, 32'h0000_0000);
    core_cycles(300);
    if (fec_valid)
      fail("fec_valid with the deskew disabled");
    expect_read(DESKEW_STATUS, 32'h0000_0001, 32'h0, "aligned with the deskew disabled");
    out_state = 0;
    write_ok(DESKEW_CONTROL, 32'h0000_0001);
    wait_aligned(1500);
    core_cycles(200);

    // Lane 2 sends the marker in every word, so candidate (offset + s) % 24 holds the marker
    // rotated by s symbols. Written as the marker, each rotation must lock the aligner at that
    // candidate. The deskew cannot follow lane 2 any more.
    tolerant_lanes = 8'h04;
    open_window();
    write_ok(lane_register(2, MARKER_CONFIG), 32'h0000_0002);
    marker_stream[2] = 1'b1;
    for (int rotation = 0; rotation < 24; rotation++) begin
      logic [95:0] doubled;
      logic [47:0] pattern;
      doubled = {MARKER, MARKER} >> (2 * rotation);
      pattern = doubled[47:0];
      write_ok(lane_register(2, MARKER_LOW), pattern[31:0]);
      write_ok(lane_register(2, MARKER_HIGH), {16'h0, pattern[47:32]});
      hclk_cycles(6);
      read_ok(lane_register(2, STATUS), data);
      if (data[1] != 1'b1 || int'(data[12:8]) != (expected_offset(2) + rotation) % 24)
        fail($sformatf("lane 2 STATUS %h with the marker rotated by %0d, expected locked at offset %0d", data, rotation,
                       (expected_offset(2) + rotation) % 24));
    end
    report("relock");
  endtask

  // Resets at the edges of the crossings' handshakes
  task automatic run_reset_corners();
    logic [31:0] data;
    bit error;
    bit stuck;
    int realigns;
    bring_up(small_skew);
    core_cycles(300);

    // Core resets 60 to 75 lane cycles apart leave the elastic buffers' pointers at every position
    // of their Gray cycle. Each reset must clear both pointers, so no stale word is read and no
    // buffer overflows.
    for (int round = 0; round < 16; round++) begin
      @(negedge core_clk);
      core_rst_n = 1'b0;
      core_quiet = 1'b1;
      core_cycles(3);
      @(negedge core_clk);
      core_rst_n = 1'b1;
      out_state = 0;
      core_quiet = 1'b0;
      repeat (60 + round) @(posedge lane_clk[6]);
    end
    wait_aligned(4000);
    core_cycles(600);
    check_lanes_locked();
    read_ok(DESKEW_STATUS, data);
    if (data[0] != 1'b1 || data[23:16] != 8'h00)
      fail($sformatf("DESKEW_STATUS %h after the core resets", data));
    realigns_after_bring_up = int'(data[31:24]);

    // A realign request written after hresetn while core_clk is stopped waits for the core side
    // and then makes exactly one realignment. The stop begins just after a marker row, so that
    // this realignment clears the rows before the words that the elastic buffers drop meanwhile
    // could reach a marker. The two rounds stop core_clk for different numbers of hclk cycles.
    for (int round = 0; round < 2; round++) begin
      read_ok(DESKEW_STATUS, data);
      realigns = int'(data[31:24]);
      wait (out_state == 1 && out_next % spacing == 4);
      @(negedge core_clk);
      core_running = 1'b0;
      open_window();
      blind = 1'b1;
      hclk_step();
      hresetn = 1'b0;
      hclk_cycles(2);
      #0.2;
      hresetn = 1'b1;
      write_ok(DESKEW_CONTROL, 32'h0000_0003);
      hclk_cycles(4 + round);
      core_running = 1'b1;
      core_cycles(700);
      close_window("the realign request with core_clk stopped");
      read_ok(DESKEW_STATUS, data);
      if (data[0] != 1'b1 || int'(data[31:24]) != realigns + 1)
        fail($sformatf("DESKEW_STATUS %h after a realign request written with core_clk stopped, expected aligned with %0d realignments",
                       data, realigns + 1));
    end
    for (int n = 0; n < LANES; n++)
      write_ok(lane_register(n, STATUS), 32'h0000_0004);
    check_lanes_locked();
    read_ok(DESKEW_STATUS, data);
    realigns_after_bring_up = int'(data[31:24]);

    // hresetn with lane 0's clock stopped: the bridge stays pending, and the access waiting for it
    // times out with ERROR
    open_window();
    tolerant_lanes = 8'h01;
    @(negedge lane_clk[0]);
    lane_running[0] = 1'b0;
    hclk_cycles(4);
    hclk_step();
    hresetn = 1'b0;
    hclk_cycles(3);
    #0.2;
    hresetn = 1'b1;
    write_ok(BRIDGE_TIMEOUT, 32'h0000_0040);
    stuck = 1'b0;
    fork
      ahb(1'b0, lane_register(0, MARKER_CONFIG), 32'h0, data, error);
      begin
        hclk_cycles(400);
        stuck = 1'b1;
      end
    join_any
    disable fork;
    if (stuck) begin
      fail("access to lane 0 after hresetn with its clock stopped never ended");
      finish_bench();
    end else begin
      if (!error)
        fail("access to lane 0 after hresetn with its clock stopped answered OKAY");
      if (ahb_last_cycles < 56 || ahb_last_cycles > 80)
        fail($sformatf("lane 0 access after hresetn timed out after %0d wait states, BRIDGE_TIMEOUT is 64",
                       ahb_last_cycles));
    end
    lane_running[0] = 1'b1;
    hclk_cycles(10);
    for (int attempt = 0; attempt < 20; attempt++) begin
      ahb(1'b0, lane_register(0, MARKER_CONFIG), 32'h0, data, error);
      if (!error)
        break;
      hclk_cycles(2);
    end
    if (error || data != (32'h0003_0000 | spacing))
      fail($sformatf("lane 0 MARKER_CONFIG %h (error %b) after its clock restarted", data, error));
    core_cycles(1500);
    tolerant_lanes = '0;
    core_cycles(300);
    close_window("lane 0 stopped over hresetn");
    check_lanes_locked();
    check_block(-1, 8'h00, 8'h01);
    read_ok(DESKEW_STATUS, data);
    realigns_after_bring_up = int'(data[31:24]);

    // Lane 0 resets mid-stream. Its loop must restart from zero at the third edge after the pin
    // rises, with the data path carrying on.
    edge_model_sync[0] = '{1'b1, 1'b1};
    edge_model_on[0] = 1'b1;
    for (int round = 0; round < 3; round++) begin
      open_window();
      @(negedge lane_clk[0]);
      lane_rst_n[0] = 1'b0;
      hclk_cycles(8);
      @(negedge lane_clk[0]);
      lane_rst_n[0] = 1'b1;
      hclk_step();
      ahb_now(1'b1, lane_register(0, MARKER_CONFIG), 32'h0003_0000 | spacing, 3'b010, data, error);
      if (error)
        lane_write_retry(0, MARKER_CONFIG, 32'h0003_0000 | spacing, 32'h0003_0400);
      core_cycles(1200 + 97 * round);
      close_window("the lane 0 reset");
    end
    check_lanes_locked();
    check_block(-1, 8'h00, 8'h00);
    $display("%0d lane 0 phase codes compared through its resets", edge_codes_compared);
    if (edge_codes_compared < 3000)
      fail($sformatf("only %0d phase codes compared through the lane 0 resets", edge_codes_compared));
    report("reset_corners");
  endtask

  // Release 1.1's ERROR on addresses that map to nothing and on writes to read-only top registers
  localparam logic [31:0] STRAY = 32'h5A5A_A5FE;

  localparam logic [3:0] EDGES = 4'd0;
  localparam logic [3:0] UNMAPPED = 4'd1;
  localparam logic [3:0] READ_ONLY = 4'd2;
  localparam logic [3:0] WRITABLE = 4'd3;
  localparam logic [3:0] ADDRESS_BITS = 4'd4;
  localparam logic [3:0] MIXED = 4'd5;
  localparam logic [3:0] HRESET_READ = 4'd6;
  localparam logic [3:0] HRESET_WRITE = 4'd7;
  localparam logic [3:0] LANE_RESET = 4'd8;
  localparam logic [3:0] LANE_RELEASE = 4'd9;
  localparam logic [3:0] AFTER_LANE_RESET = 4'd10;
  localparam logic [3:0] CORE_RESET = 4'd11;
  localparam logic [3:0] CORE_RELEASE = 4'd12;
  localparam logic [3:0] AFTER_CORE_RESET = 4'd13;
  localparam logic [3:0] REALIGN = 4'd14;
  localparam logic [3:0] KEPT = 4'd15;

  // The transfers of each step. STRAY written to DESKEW_CONTROL would stop the deskew and request
  // a realignment, to BRIDGE_TIMEOUT or HISTOGRAM_CONTROL it would change their values, and to a
  // lane's MARKER_CONFIG its spacing. The KEPT reads, which follow the steps that write STRAY, find
  // every register that a stray write could reach as it was written. The unmapped words lie next to
  // each mapped range or one bit away from a mapped word; 0x1824, 0x1C24 and 0x1F24 are one bit away
  // from the MARKER_CONFIG of lanes 0, 4 and 7. Lane 0's words 0, 2 and 3 share haddr[11:2] with the
  // read-only top registers and must still take writes; REALIGN writes them last, since a write to a
  // loop register ends the bench's loop model of that lane.
  localparam int TRANSFERS = 188;
  transfer_t transfers [TRANSFERS] = '{
    '{EDGES,            1'b1, 32'h0000_0010, 32'h0000_0300, OKAY,      WORD,           32'h0,         32'h0},
    '{EDGES,            1'b1, 32'h0000_0014, 32'h0000_0040, OKAY,      WORD,           32'h0,         32'h0},
    '{EDGES,            1'b0, 32'h0000_0014, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h0000_0040},
    '{EDGES,            1'b0, 32'h0000_0018, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
    '{EDGES,            1'b0, 32'h0000_0FFC, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
    '{EDGES,            1'b0, 32'h0000_1000, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h0},
    '{EDGES,            1'b0, 32'h0000_17FC, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h0},
    '{EDGES,            1'b0, 32'h0000_1800, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
    '{EDGES,            1'b0, 32'h0000_7FFC, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
    '{EDGES,            1'b0, 32'h0000_8000, 32'h0,         OKAY,      WORD,           32'h0,         32'h0},
    '{EDGES,            1'b0, 32'h0000_9FFC, 32'h0,         OKAY,      WORD,           32'h0,         32'h0},
    '{EDGES,            1'b0, 32'h0000_A000, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
    '{EDGES,            1'b0, 32'h0000_FFFC, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
    '{EDGES,            1'b1, 32'h0000_8000, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{EDGES,            1'b1, 32'h0000_9FFC, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{EDGES,            1'b1, 32'h0000_17FC, STRAY,         OKAY,      WORD,           32'h0,         32'h0},
    '{EDGES,            1'b0, 32'h0000_17FC, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h0},
    '{UNMAPPED,         1'b0, 32'h0000_0018, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b1, 32'h0000_0018, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b0, 32'h0000_001C, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b1, 32'h0000_001C, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b0, 32'h0000_0020, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b1, 32'h0000_0020, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b0, 32'h0000_0040, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b1, 32'h0000_0040, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b0, 32'h0000_0080, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b1, 32'h0000_0080, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b0, 32'h0000_0100, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b1, 32'h0000_0100, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b0, 32'h0000_0200, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b1, 32'h0000_0200, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b0, 32'h0000_0400, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b1, 32'h0000_0400, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b0, 32'h0000_0800, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b1, 32'h0000_0800, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b0, 32'h0000_0FFC, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b1, 32'h0000_0FFC, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b0, 32'h0000_1800, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b1, 32'h0000_1800, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b0, 32'h0000_1824, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b1, 32'h0000_1824, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b0, 32'h0000_1F24, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b1, 32'h0000_1F24, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b0, 32'h0000_1FFC, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b1, 32'h0000_1FFC, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b0, 32'h0000_2000, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b1, 32'h0000_2000, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b0, 32'h0000_3000, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b1, 32'h0000_3000, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b0, 32'h0000_37FC, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b1, 32'h0000_37FC, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b0, 32'h0000_4000, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b1, 32'h0000_4000, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b0, 32'h0000_5000, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b1, 32'h0000_5000, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b0, 32'h0000_57FC, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b1, 32'h0000_57FC, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b0, 32'h0000_7FFC, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b1, 32'h0000_7FFC, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b0, 32'h0000_A000, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b1, 32'h0000_A000, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b0, 32'h0000_BFFC, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b1, 32'h0000_BFFC, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b0, 32'h0000_C000, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b1, 32'h0000_C000, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b0, 32'h0000_DFFC, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b1, 32'h0000_DFFC, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b0, 32'h0000_E000, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b1, 32'h0000_E000, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b0, 32'h0000_FFFC, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
    '{UNMAPPED,         1'b1, 32'h0000_FFFC, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{READ_ONLY,        1'b1, 32'h0000_0000, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{READ_ONLY,        1'b1, 32'h0000_0008, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{READ_ONLY,        1'b1, 32'h0000_000C, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{READ_ONLY,        1'b1, 32'h0000_0000, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
    '{READ_ONLY,        1'b1, 32'h0000_0008, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
    '{READ_ONLY,        1'b1, 32'h0000_000C, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
    '{WRITABLE,         1'b1, 32'h0000_0010, 32'h0000_0280, OKAY,      WORD,           32'h0,         32'h0},
    '{WRITABLE,         1'b0, 32'h0000_0010, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h0000_0280},
    '{WRITABLE,         1'b1, 32'h0000_0014, 32'h0000_0081, OKAY,      WORD,           32'h0,         32'h0},
    '{WRITABLE,         1'b0, 32'h0000_0014, 32'h0,         OKAY,      WORD,           32'h0000_00FF, 32'h0000_0081},
    '{WRITABLE,         1'b1, 32'h0000_0004, 32'h0000_0001, OKAY,      WORD,           32'h0,         32'h0},
    '{WRITABLE,         1'b0, 32'h0000_0004, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h0000_0001},
    '{WRITABLE,         1'b1, 32'h0000_0014, 32'h0000_2040, OKAY,      WORD,           32'h0,         32'h0},
    '{ADDRESS_BITS,     1'b0, 32'hFFFF_0000, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h4544_4352},
    '{ADDRESS_BITS,     1'b0, 32'h0001_0017, 32'h0,         OKAY,      WORD,           32'h0000_00FF, 32'h0000_0040},
    '{ADDRESS_BITS,     1'b0, 32'h0100_17FF, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h0},
    '{ADDRESS_BITS,     1'b0, 32'h8001_8003, 32'h0,         OKAY,      WORD,           32'h0,         32'h0},
    '{ADDRESS_BITS,     1'b0, 32'hA5A5_0018, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
    '{ADDRESS_BITS,     1'b1, 32'h8000_001B, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{ADDRESS_BITS,     1'b0, 32'h0002_1800, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
    '{ADDRESS_BITS,     1'b0, 32'hFFFF_FFFF, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
    '{ADDRESS_BITS,     1'b1, 32'h7FFF_0002, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{ADDRESS_BITS,     1'b1, 32'hFFFF_0009, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{ADDRESS_BITS,     1'b1, 32'h0003_000F, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{ADDRESS_BITS,     1'b1, 32'h1234_0012, 32'h0000_0290, OKAY,      WORD,           32'h0,         32'h0},
    '{ADDRESS_BITS,     1'b0, 32'h0000_0010, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h0000_0290},
    '{ADDRESS_BITS,     1'b1, 32'h0000_0012, 32'h0000_0300, OKAY,      WORD,           32'h0,         32'h0},
    '{MIXED,            1'b0, 32'h0000_1224, 32'h0,         OKAY,      MARKER_SPACING, 32'hFFFF_FFFF, 32'h0},
    '{MIXED,            1'b1, 32'h0000_0018, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{MIXED,            1'b0, 32'h0000_1524, 32'h0,         OKAY,      MARKER_SPACING, 32'hFFFF_FFFF, 32'h0},
    '{MIXED,            1'b1, 32'h0000_0008, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{MIXED,            1'b1, 32'h0000_0000, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{MIXED,            1'b0, 32'h0000_0000, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h4544_4352},
    '{MIXED,            1'b0, 32'h0000_8D90, 32'h0,         OKAY,      WORD,           32'h0,         32'h0},
    '{MIXED,            1'b0, 32'h0000_A000, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
    '{MIXED,            1'b0, 32'h0000_0010, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h0000_0300},
    '{MIXED,            1'b1, 32'h0000_1824, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{MIXED,            1'b1, 32'h0000_1F24, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{MIXED,            1'b0, 32'h0000_1024, 32'h0,         OKAY,      MARKER_SPACING, 32'hFFFF_FFFF, 32'h0},
    '{MIXED,            1'b1, 32'h0000_000C, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{MIXED,            1'b1, 32'h0000_0010, 32'h0000_0310, OKAY,      WORD,           32'h0,         32'h0},
    '{MIXED,            1'b1, 32'h0000_4000, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{MIXED,            1'b0, 32'h0000_0010, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h0000_0310},
    '{MIXED,            1'b0, 32'h0000_7FFC, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
    '{MIXED,            1'b0, 32'h0000_9FFC, 32'h0,         OKAY,      WORD,           32'h0,         32'h0},
    '{MIXED,            1'b0, 32'h0000_0FFC, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
    '{MIXED,            1'b0, 32'h0000_000C, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h0000_00FF},
    '{MIXED,            1'b1, 32'h0000_0010, 32'h0000_0300, OKAY,      WORD,           32'h0,         32'h0},
    '{HRESET_READ,      1'b0, 32'h0000_0018, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
    '{HRESET_READ,      1'b1, 32'h0000_0008, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{HRESET_READ,      1'b0, 32'h0000_0010, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h0000_0100},
    '{HRESET_READ,      1'b1, 32'h0000_1FFC, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{HRESET_READ,      1'b0, 32'h0000_1624, 32'h0,         OKAY,      MARKER_SPACING, 32'hFFFF_FFFF, 32'h0},
    '{HRESET_WRITE,     1'b1, 32'h0000_000C, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{HRESET_WRITE,     1'b1, 32'h0000_0008, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{HRESET_WRITE,     1'b0, 32'h0000_0010, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h0000_0100},
    '{HRESET_WRITE,     1'b1, 32'h0000_1FFC, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{HRESET_WRITE,     1'b0, 32'h0000_1624, 32'h0,         OKAY,      MARKER_SPACING, 32'hFFFF_FFFF, 32'h0},
    '{LANE_RESET,       1'b1, 32'h0000_1800, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{LANE_RESET,       1'b0, 32'h0000_1424, 32'h0,         ROW_ERROR, WORD,           32'h0,         32'h0},
    '{LANE_RESET,       1'b1, 32'h0000_0000, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{LANE_RESET,       1'b0, 32'h0000_1324, 32'h0,         OKAY,      MARKER_SPACING, 32'hFFFF_FFFF, 32'h0},
    '{LANE_RESET,       1'b0, 32'h0000_0018, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
    '{LANE_RESET,       1'b0, 32'h0000_000C, 32'h0,         OKAY,      WORD,           32'h0000_1000, 32'h0000_1000},
    '{LANE_RELEASE,     1'b1, 32'h0000_1C24, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{LANE_RELEASE,     1'b1, 32'h0000_1424, 32'h0003_0080, EITHER,    WORD,           32'h0,         32'h0},
    '{LANE_RELEASE,     1'b1, 32'h0000_0008, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{LANE_RELEASE,     1'b0, 32'h0000_1524, 32'h0,         OKAY,      MARKER_SPACING, 32'hFFFF_FFFF, 32'h0},
    '{LANE_RELEASE,     1'b0, 32'h0000_E000, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
    '{CORE_RESET,       1'b0, 32'h0000_9180, 32'h0,         ROW_ERROR, WORD,           32'h0,         32'h0},
    '{CORE_RESET,       1'b1, 32'h0000_0FFC, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{CORE_RESET,       1'b0, 32'h0000_0010, 32'h0,         OKAY,      KEPT_TIMEOUT,   32'hFFFF_FFFF, 32'h0},
    '{CORE_RESET,       1'b1, 32'h0000_0008, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{CORE_RESET,       1'b0, 32'h0000_C000, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
    '{CORE_RELEASE,     1'b1, 32'h0000_5000, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{CORE_RELEASE,     1'b0, 32'h0000_1424, 32'h0,         OKAY,      MARKER_SPACING, 32'hFFFF_FFFF, 32'h0},
    '{CORE_RELEASE,     1'b1, 32'h0000_000C, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{CORE_RELEASE,     1'b0, 32'h0000_9190, 32'h0,         EITHER,    WORD,           32'h0,         32'h0},
    '{CORE_RELEASE,     1'b1, 32'h0000_0020, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
    '{CORE_RELEASE,     1'b0, 32'h0000_0000, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h4544_4352},
    '{REALIGN,          1'b1, 32'h0000_0004, 32'h0000_0003, OKAY,      WORD,           32'h0,         32'h0},
    '{REALIGN,          1'b0, 32'h0000_0004, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h0000_0001},
    '{REALIGN,          1'b1, 32'h0000_1000, 32'h0,         OKAY,      WORD,           32'h0,         32'h0},
    '{REALIGN,          1'b1, 32'h0000_1008, 32'h0000_1000, OKAY,      WORD,           32'h0,         32'h0},
    '{REALIGN,          1'b1, 32'h0000_100C, 32'h0012_123E, OKAY,      WORD,           32'h0,         32'h0},
    '{REALIGN,          1'b0, 32'h0000_1008, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h0000_1000},
    '{REALIGN,          1'b0, 32'h0000_100C, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h0012_123E},
    '{KEPT,             1'b0, 32'h0000_0000, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h4544_4352},
    '{KEPT,             1'b0, 32'h0000_0004, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h0000_0001},
    '{KEPT,             1'b0, 32'h0000_0008, 32'h0,         OKAY,      KEPT_DESKEW,    32'hFFFF_FFFF, 32'h0},
    '{KEPT,             1'b0, 32'h0000_000C, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h0000_00FF},
    '{KEPT,             1'b0, 32'h0000_0010, 32'h0,         OKAY,      KEPT_TIMEOUT,   32'hFFFF_FFFF, 32'h0},
    '{KEPT,             1'b0, 32'h0000_0014, 32'h0,         OKAY,      KEPT_FREEZE,    32'hFFFF_FFFF, 32'h0},
    '{KEPT,             1'b0, 32'h0000_1000, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h0},
    '{KEPT,             1'b0, 32'h0000_1024, 32'h0,         OKAY,      MARKER_SPACING, 32'hFFFF_FFFF, 32'h0},
    '{KEPT,             1'b0, 32'h0000_102C, 32'h0,         OKAY,      LANE_LOCKED,    32'h0000_1F06, 32'h0},
    '{KEPT,             1'b0, 32'h0000_1100, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h0},
    '{KEPT,             1'b0, 32'h0000_1124, 32'h0,         OKAY,      MARKER_SPACING, 32'hFFFF_FFFF, 32'h0},
    '{KEPT,             1'b0, 32'h0000_112C, 32'h0,         OKAY,      LANE_LOCKED,    32'h0000_1F06, 32'h0},
    '{KEPT,             1'b0, 32'h0000_1200, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h0},
    '{KEPT,             1'b0, 32'h0000_1224, 32'h0,         OKAY,      MARKER_SPACING, 32'hFFFF_FFFF, 32'h0},
    '{KEPT,             1'b0, 32'h0000_122C, 32'h0,         OKAY,      LANE_LOCKED,    32'h0000_1F06, 32'h0},
    '{KEPT,             1'b0, 32'h0000_1300, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h0},
    '{KEPT,             1'b0, 32'h0000_1324, 32'h0,         OKAY,      MARKER_SPACING, 32'hFFFF_FFFF, 32'h0},
    '{KEPT,             1'b0, 32'h0000_132C, 32'h0,         OKAY,      LANE_LOCKED,    32'h0000_1F06, 32'h0},
    '{KEPT,             1'b0, 32'h0000_1400, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h0},
    '{KEPT,             1'b0, 32'h0000_1424, 32'h0,         OKAY,      MARKER_SPACING, 32'hFFFF_FFFF, 32'h0},
    '{KEPT,             1'b0, 32'h0000_142C, 32'h0,         OKAY,      LANE_LOCKED,    32'h0000_1F06, 32'h0},
    '{KEPT,             1'b0, 32'h0000_1500, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h0},
    '{KEPT,             1'b0, 32'h0000_1524, 32'h0,         OKAY,      MARKER_SPACING, 32'hFFFF_FFFF, 32'h0},
    '{KEPT,             1'b0, 32'h0000_152C, 32'h0,         OKAY,      LANE_LOCKED,    32'h0000_1F06, 32'h0},
    '{KEPT,             1'b0, 32'h0000_1600, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h0},
    '{KEPT,             1'b0, 32'h0000_1624, 32'h0,         OKAY,      MARKER_SPACING, 32'hFFFF_FFFF, 32'h0},
    '{KEPT,             1'b0, 32'h0000_162C, 32'h0,         OKAY,      LANE_LOCKED,    32'h0000_1F06, 32'h0},
    '{KEPT,             1'b0, 32'h0000_1700, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h0},
    '{KEPT,             1'b0, 32'h0000_1724, 32'h0,         OKAY,      MARKER_SPACING, 32'hFFFF_FFFF, 32'h0},
    '{KEPT,             1'b0, 32'h0000_172C, 32'h0,         OKAY,      LANE_LOCKED,    32'h0000_1F06, 32'h0}};

  function automatic string step_name(input logic [3:0] step);
    case (step)
      EDGES: return "edges of the ranges";
      UNMAPPED: return "unmapped words";
      READ_ONLY: return "read-only registers";
      WRITABLE: return "writable registers";
      ADDRESS_BITS: return "haddr[31:16] and haddr[1:0]";
      MIXED: return "mixed traffic";
      HRESET_READ: return "read after hresetn";
      HRESET_WRITE: return "write after hresetn";
      LANE_RESET: return "lane 4 in reset";
      LANE_RELEASE: return "lane 4 leaving reset";
      AFTER_LANE_RESET: return "after the lane 4 reset";
      CORE_RESET: return "core reset";
      CORE_RELEASE: return "core reset released";
      AFTER_CORE_RESET: return "after the core reset";
      default: return "realign request";
    endcase
  endfunction

  task automatic run_bus_error(input bit after_another);
    logic [31:0] data;
    bit error;
    bit pipelined;
    bit kept;
    longint errors_before;
    if (!after_another)
      bring_up(small_skew);
    core_cycles(200);
    keep_block_state();
    kept_timeout = 32'h0000_0300;
    kept_freeze = 8'h40;
    errors_before = error_responses;
    errors_expected = 0;
    for (int step = 0; step < KEPT; step++) begin
      // before the transfers
      pipelined = 1'b1;
      case (4'(step))
        HRESET_READ,
        HRESET_WRITE: begin
          // the first transfer in the first cycle after hresetn rises
          hclk_step();
          hresetn = 1'b0;
          hclk_cycles(3);
          #0.2;
          hresetn = 1'b1;
          kept_timeout = 32'h0000_0100;
          kept_freeze = 8'h00;
        end
        LANE_RESET: begin
          open_window();
          @(negedge lane_clk[4]);
          lane_rst_n[4] = 1'b0;
          hclk_cycles(4);
          hclk_step();
        end
        LANE_RELEASE: begin
          hclk_cycles(4);
          lane_rst_n[4] = 1'b1;
          hclk_step();
        end
        CORE_RESET: begin
          @(negedge core_clk);
          core_rst_n = 1'b0;
          core_quiet = 1'b1;
          core_cycles(3);
          hclk_step();
        end
        CORE_RELEASE: begin
          core_cycles(20);
          @(negedge core_clk);
          core_rst_n = 1'b1;
          out_state = 0;
          core_quiet = 1'b0;
          hclk_step();
        end
        REALIGN: begin
          open_window();
          hclk_step();
        end
        MIXED: hclk_step();
        default: begin
          pipelined = 1'b0;
          hclk_step();
        end
      endcase

      // The KEPT reads follow the steps that write STRAY, once a reset is over; WRITABLE's clear is
      // still running at its end.
      case (4'(step))
        EDGES, UNMAPPED, READ_ONLY, ADDRESS_BITS, MIXED, HRESET_WRITE, AFTER_LANE_RESET, AFTER_CORE_RESET:
          kept = 1'b1;
        default: kept = 1'b0;
      endcase
      list_count = 0;
      for (int i = 0; i < TRANSFERS; i++)
        if (transfers[i].step == 4'(step) || (kept && transfers[i].step == KEPT)) begin
          list[list_count] = transfers[i];
          list_count++;
        end
      ahb_list(pipelined, step_name(4'(step)));

      // after the transfers
      case (4'(step))
        WRITABLE: begin
          for (int i = 0; i < 200; i++) begin
            read_ok(HISTOGRAM_CONTROL, data);
            if (data[13] == 1'b0)
              break;
          end
          if (data != 32'h0000_0040)
            fail($sformatf("HISTOGRAM_CONTROL %h after a clear of lane 5, expected 00000040", data));
        end
        LANE_RELEASE: begin
          // Lane 4's aligner may take its first candidate at the reset spacing of 1,024 words, so
          // the test waits for it to lock and then for the deskew to align all eight lanes again.
          lane_write_retry(4, MARKER_CONFIG, 32'h0003_0000 | spacing, 32'h0003_0400);
          for (int i = 0; i < 300; i++) begin
            read_ok(lane_register(4, STATUS), data);
            if (data[1])
              break;
          end
          for (int i = 0; i < 300; i++) begin
            read_ok(DESKEW_STATUS, data);
            if (data[0] && data[15:8] == 8'hFF)
              break;
          end
          core_cycles(300);
          close_window("the lane 4 reset");
          check_block(-1, 8'h00, 8'h10);
          keep_block_state();
        end
        CORE_RELEASE: begin
          for (int attempt = 0; attempt < 20; attempt++) begin
            ahb(1'b0, histogram_bin(4, 100), 32'h0, data, error);
            if (!error)
              break;
          end
          if (error)
            fail("histogram reads still refused long after the core reset");
          // A row may overflow while the rows take their first markers after the core reset,
          // depending on where the reset falls in the lanes' words; those bits are kept from here.
          wait_aligned(4000);
          core_cycles(600);
          keep_block_state();
        end
        REALIGN: begin
          core_cycles(700);
          close_window("the realign request");
          check_block(-1, 8'h00, 8'h00);
        end
        default: ;
      endcase
    end

    $display("%0d ERROR responses checked cycle by cycle, %0d expected", error_responses - errors_before,
             errors_expected);
    if (error_responses - errors_before < errors_expected)
      fail($sformatf("%0d ERROR responses seen on the bus, %0d expected", error_responses - errors_before,
                     errors_expected));
    report("bus_error");
  endtask

  // A lane or core reset may realign the block and set overflow bits, which are then kept
  task automatic keep_block_state();
    logic [31:0] data;
    read_ok(DESKEW_STATUS, data);
    realigns_after_bring_up = int'(data[31:24]);
    kept_overflow = data[23:16];
  endtask

  // main

  initial begin : main
    real period;
    string first_test;
    string second_test;
    void'($value$plusargs("debug=%d", debug_level));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("period_ns=%f", period))
      $display("period_ns %0.4f given; core_clk runs at %0.4f ns", period, CORE_PERIOD);
    for (int n = 0; n < LANES; n++) begin
      stream_on[n] = 1'b0;
      stream_started[n] = 1'b0;
      stream_time[n] = 0.0;
      lane_lag[n] = 0;
      adc_data[n] = '0;
      marker_stream[n] = 1'b0;
      lane_ffe[n] = '{0, 16};
      lane_timing[n] = '{-2, 18, 18};
      lane_thresholds[n] = '{-256, 0, 256};
    end
    $display("edasich_cdr_tb: test %s", test_name);
    // A run names one test, or a test and bus_error after a comma, which keeps the bench within the
    // sign-off's twelve runs. bus_error then starts from the block as the first test leaves it, which
    // must be aligned with every lane as bring-up set it up, as hreset leaves it.
    first_test = test_name;
    second_test = "";
    for (int i = 0; i < test_name.len(); i++)
      if (test_name[i] == ",") begin
        first_test = test_name.substr(0, i - 1);
        second_test = test_name.substr(i + 1, test_name.len() - 1);
        break;
      end
    if (first_test != "bus_error")
      case (first_test)
        "workload": run_workload();
        "ppm_plus": run_ppm(200.0);
        "ppm_minus": run_ppm(-200.0);
        "skew": run_skew();
        "fec_stall": run_fec_stall();
        "lane_reset": run_lane_reset();
        "core_reset": run_core_reset();
        "hreset": run_hreset();
        "timeout": run_timeout();
        "histogram": run_histogram();
        "relock": run_relock();
        "reset_corners": run_reset_corners();
        default: fail($sformatf("unknown test %s", first_test));
      endcase
    if (first_test == "bus_error" || second_test == "bus_error")
      run_bus_error(first_test != "bus_error");
    else if (second_test != "")
      fail($sformatf("unknown test %s after %s", second_test, first_test));
    $display("%0d lane phase codes compared with the loop model", phase_codes_compared);
    finish_bench();
  end

  // watchdog
  initial begin
    #(30000.0);
    fail("watchdog: run did not finish within 30 us");
    finish_bench();
  end

endmodule
