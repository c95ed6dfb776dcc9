// Self-checking testbench of one cdr_lane partition
`timescale 1ns/1ps

module cdr_lane_tb;

  // lane sizing and reset values
  localparam int TAPS = 2;
  localparam logic [47:0] DEFAULT_MARKER = 48'h5A3C_96E1_0FB7;

  // clock periods in ns
  localparam real LANE_PERIOD = 0.9033;
  localparam real CORE_PERIOD = 0.888;
  localparam real HOST_PERIOD = 2.5;

  // lane register words
  localparam logic [5:0] REG_CONTROL = 6'h00;
  localparam logic [5:0] REG_LOOP_GAIN = 6'h01;
  localparam logic [5:0] REG_FFE_COEF = 6'h02;
  localparam logic [5:0] REG_TIMING_COEF = 6'h03;
  localparam logic [5:0] REG_SLICE_HIGH = 6'h06;
  localparam logic [5:0] REG_MARKER_LOW = 6'h07;
  localparam logic [5:0] REG_MARKER_CONFIG = 6'h09;
  localparam logic [5:0] REG_HISTOGRAM_CONFIG = 6'h0A;
  localparam logic [5:0] REG_STATUS = 6'h0B;
  localparam logic [5:0] REG_PHASE = 6'h0C;
  localparam logic [5:0] REG_VOTES = 6'h0D;

  // bench history depths
  localparam int RING_WORDS = 1024;
  localparam int RING_SAMPLES = RING_WORDS * 24;
  localparam int TX_RING = 65536;
  localparam int VECTOR_WORDS = 2048;

  // front-end modes
  localparam int FRONT_ZERO = 0;
  localparam int FRONT_ANALOG = 1;
  localparam int FRONT_CLEAN = 2;
  localparam int FRONT_VECTORS = 3;

  // transmitter modes
  localparam int TX_PRBS = 0;
  localparam int TX_PATTERN = 1;

  string test_name;
  int errors = 0;

  // DUT ports
  logic lane_clk = 1'b0;
  logic lane_rst_n = 1'b0;
  logic [143:0] adc_data = '0;
  wire [7:0] phase_code;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  wire [47:0] rx_data;
  wire rx_valid;
  wire rx_marker;
  wire [7:0] hist_bin;
  wire hist_valid;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [5:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire reg_lane_reset;
  wire reg_lane_pending;
  wire reg_lane_flush;
  logic reg_host_reset = 1'b1;
  logic reg_host_pending = 1'b1;
  logic reg_host_flush = 1'b0;
  wire lane_active;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = '0;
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // error reporting
  function automatic void fail(input string message);
    errors++;
    if (errors <= 200)
      $display("%0.3f ns  ERROR %s", $realtime, message);
    if (errors == 200)
      $display("%0.3f ns  further errors not printed", $realtime);
  endfunction

  task automatic finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // clocks

  bit lane_running = 1'b1;
  bit core_running = 1'b1;
  real lane_stretch = 0.0;
  longint lane_edge = 0;
  longint core_edge = 0;

  // front-end phase as the interpolator sees it
  int front_code = 0;
  longint front_unwrapped = 0;
  bit front_steered = 1'b0;

  // The interpolator moves the sampling clock, and lane_clk is divided from it, so a change of
  // phase_code lengthens or shortens the next lane cycle by the same fraction of a symbol.
  function automatic void sample_phase_code();
    int delta;
    delta = ((int'(phase_code) - front_code + 128) & 255) - 128;
    front_code = int'(phase_code);
    if (front_steered) begin
      front_unwrapped += delta;
      lane_stretch = real'(delta) / 256.0 * LANE_PERIOD / 24.0;
    end else begin
      lane_stretch = 0.0;
    end
  endfunction

  initial begin : lane_clock
    real next_rise;
    next_rise = 1.0;
    forever begin
      #(next_rise - $realtime);
      lane_clk = 1'b1;
      #(LANE_PERIOD / 2.0);
      lane_clk = 1'b0;
      sample_phase_code();
      next_rise = next_rise + LANE_PERIOD + lane_stretch;
      if (!lane_running) begin
        wait (lane_running);
        next_rise = $realtime + LANE_PERIOD / 2.0;
      end
    end
  end

  initial begin : core_clock
    real next_rise;
    next_rise = 0.77;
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

  logic host_clk = 1'b0;
  always #(HOST_PERIOD / 2.0) host_clk = ~host_clk;

  always @(posedge lane_clk) lane_edge <= lane_edge + 1;
  always @(posedge core_clk) core_edge <= core_edge + 1;

  // conversions

  function automatic int sign6(input logic [5:0] value);
    return int'($signed(value));
  endfunction

  function automatic int sign8(input logic [7:0] value);
    return int'($signed(value));
  endfunction

  function automatic int sign16(input logic [15:0] value);
    return int'($signed(value));
  endfunction

  function automatic int sign7(input logic [6:0] value);
    return int'($signed(value));
  endfunction

  function automatic int sign_extend24(input logic [23:0] value);
    return int'($signed(value));
  endfunction

  function automatic int level_of(input logic [1:0] code);
    case (code)
      2'b00: return -3;
      2'b01: return -1;
      2'b11: return 1;
      default: return 3;
    endcase
  endfunction

  function automatic int popcount48(input logic [47:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 48; i++)
      count += int'(value[i]);
    return count;
  endfunction

  // lane registers as programmed

  int ffe_coef[4] = '{0, 16, 0, 0};
  int timing_coef[5] = '{-2, 18, 18, -2, 0};
  int th_low = -256;
  int th_mid = 0;
  int th_high = 256;
  int gain_kp = 14;
  int gain_ki = 7;
  logic [47:0] marker_value = DEFAULT_MARKER;
  int hist_position = 12;
  int hist_shift = 2;

  function automatic void shadow_reset();
    ffe_coef = '{0, 16, 0, 0};
    timing_coef = '{-2, 18, 18, -2, 0};
    th_low = -256;
    th_mid = 0;
    th_high = 256;
    gain_kp = 14;
    gain_ki = 7;
    lock_threshold = 80;
    marker_value = DEFAULT_MARKER;
    hist_position = 12;
    hist_shift = 2;
  endfunction

  // transmitter

  int tx_mode = TX_PRBS;
  longint tx_marker_first = 7;
  int tx_spacing = 64;
  logic [1:0] tx_ring [TX_RING];
  bit tx_flag_ring [TX_RING];
  longint tx_filled = 0;
  int unsigned tx_data_state = 32'h1234_5678;
  int unsigned tx_error_state = 32'h9E37_79B9;
  int unsigned tx_error_threshold = 0;
  logic [47:0] forced_marker_flips [int];

  function automatic int unsigned xorshift(input int unsigned state);
    int unsigned next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic bit tx_is_marker(input longint index);
    if (index < tx_marker_first)
      return 1'b0;
    return ((index - tx_marker_first) % (24 * tx_spacing)) == 0;
  endfunction

  // the given number of wrong bits on every fifth marker bit from bit 2
  function automatic logic [47:0] spread_flips(input int count);
    logic [47:0] flips;
    flips = '0;
    for (int marker_bit = 0; marker_bit < 48; marker_bit++)
      if ((marker_bit % 5 == 2) && (marker_bit / 5 < count))
        flips[marker_bit] = 1'b1;
    return flips;
  endfunction

  // the listed bits inverted
  function automatic logic [47:0] bit_flips(input int bits[$]);
    logic [47:0] flips;
    flips = '0;
    foreach (bits[i])
      flips[bits[i]] = 1'b1;
    return flips;
  endfunction

  // symbols in order, forced marker damage on chosen bits
  function automatic void tx_fill(input longint upto);
    longint position;
    longint marker_number;
    int symbol_in_marker;
    logic [1:0] code;
    while (tx_filled <= upto) begin
      code = 2'b00;
      if (tx_mode == TX_PATTERN) begin
        code = (tx_filled % 4 < 2) ? 2'b10 : 2'b00;
        tx_ring[tx_filled % TX_RING] = code;
        tx_flag_ring[tx_filled % TX_RING] = 1'b0;
      end else begin
        position = tx_filled - tx_marker_first;
        if (position >= 0 && (position % (24 * tx_spacing)) < 24) begin
          marker_number = position / (24 * tx_spacing);
          symbol_in_marker = int'(position % (24 * tx_spacing));
          code = marker_value[2 * symbol_in_marker +: 2];
          if (forced_marker_flips.exists(int'(marker_number)))
            code = code ^ forced_marker_flips[int'(marker_number)][2 * symbol_in_marker +: 2];
        end else begin
          tx_data_state = xorshift(tx_data_state);
          code = tx_data_state[31:30];
        end
        for (int bit_index = 0; bit_index < 2; bit_index++) begin
          tx_error_state = xorshift(tx_error_state);
          if (tx_error_state < tx_error_threshold)
            code[bit_index] = ~code[bit_index];
        end
        tx_ring[tx_filled % TX_RING] = code;
        tx_flag_ring[tx_filled % TX_RING] = tx_is_marker(tx_filled);
      end
      tx_filled++;
    end
  endfunction

  function automatic logic [1:0] tx_symbol(input longint index);
    if (index < 0)
      return 2'b00;
    tx_fill(index);
    return tx_ring[index % TX_RING];
  endfunction

  // front end

  int front_mode = FRONT_ZERO;
  real front_offset = 0.0;
  real front_ppm = 0.0;
  real far_position = 0.0;
  real front_precursor = 0.0;
  real front_postcursor = 0.0;
  longint clean_lag = 0;
  logic [143:0] vectors [VECTOR_WORDS];
  longint vector_start = 64'h7FFF_FFFF_FFFF;

  function automatic real raised_cosine(input real t);
    real sinc;
    real taper;
    real denominator;
    if (t > -1.0e-9 && t < 1.0e-9)
      sinc = 1.0;
    else
      sinc = $sin(3.14159265358979 * t) / (3.14159265358979 * t);
    denominator = 1.0 - t * t;
    // roll-off 0.5: the taper's pole at |t| = 1 meets a zero of the sinc
    if (denominator > -1.0e-9 && denominator < 1.0e-9)
      return 0.0;
    taper = $cos(3.14159265358979 * 0.5 * t) / denominator;
    return sinc * taper;
  endfunction

  function automatic real pulse(input real t);
    return raised_cosine(t) + front_precursor * raised_cosine(t + 1.0) + front_postcursor * raised_cosine(t - 1.0);
  endfunction

  function automatic int quantize(input real value);
    int rounded;
    rounded = int'($floor(value * 8.0 + 0.5));
    if (rounded > 31)
      rounded = 31;
    if (rounded < -32)
      rounded = -32;
    return rounded;
  endfunction

  // bench model of the lane

  int model_x_previous[24];
  logic [1:0] model_decision_previous = 2'b11;
  logic [1:0] ring_decision [RING_SAMPLES];
  longint ring_symbol [RING_SAMPLES];
  int ring_y [RING_WORDS][24];
  int ring_code [RING_WORDS];
  int ring_freq [RING_WORDS];
  int ring_vote_sum [RING_WORDS];
  int ring_lock_count [RING_WORDS];
  int model_lock_count = 0;
  int model_window_sum = 0;
  bit model_lock_exact = 1'b0;
  longint cycle_zero = 0;
  int lock_threshold = 80;
  longint model_words = 0;
  bit model_active = 1'b0;
  longint model_anchor = 0;
  int model_freq = 0;
  int model_phase = 0;
  bit phase_check = 1'b0;
  bit model_loop_locked = 1'b0;

  function automatic logic [1:0] slice_value(input int y);
    if (y < th_low)
      return 2'b00;
    if (y < th_mid)
      return 2'b01;
    if (y < th_high)
      return 2'b11;
    return 2'b10;
  endfunction

  function automatic int saturate24(input longint value);
    if (value > 64'sd8388607)
      return 8388607;
    if (value < -64'sd8388608)
      return -8388608;
    return int'(value);
  endfunction

  // filters, slicer, votes and loop filter of one word
  function automatic void model_word(input longint word, input int samples[24], input longint symbols[24]);
    int window[24 + 4];
    int y;
    int m;
    int vote_sum;
    logic [1:0] decision;
    logic [1:0] previous;
    int slot;

    for (int k = 0; k < 4; k++)
      window[k] = model_x_previous[20 + k];
    for (int k = 0; k < 24; k++)
      window[4 + k] = samples[k];

    slot = int'(word % RING_WORDS);
    previous = model_decision_previous;
    vote_sum = 0;
    for (int k = 0; k < 24; k++) begin
      y = 0;
      for (int i = 0; i < TAPS; i++)
        y += ffe_coef[i] * window[4 + k - i];
      m = 0;
      for (int j = 0; j <= TAPS; j++)
        m += timing_coef[j] * window[4 + k - j];
      decision = slice_value(y);
      ring_y[slot][k] = y;
      ring_decision[(24 * word + k - 1 + RING_SAMPLES) % RING_SAMPLES] = decision;
      if (k > 0)
        ring_symbol[(24 * word + k - 1) % RING_SAMPLES] = symbols[k - 1];
      if ((previous == 2'b00 && decision == 2'b10) || (previous == 2'b01 && decision == 2'b11))
        vote_sum += (m < 0) ? 1 : -1;
      else if ((previous == 2'b10 && decision == 2'b00) || (previous == 2'b11 && decision == 2'b01))
        vote_sum += (m < 0) ? -1 : 1;
      previous = decision;
    end
    ring_symbol[(24 * word + 23) % RING_SAMPLES] = symbols[23];
    model_decision_previous = previous;
    for (int k = 0; k < 24; k++)
      model_x_previous[k] = samples[k];

    if (model_active) begin
      model_freq = saturate24(longint'(model_freq) + longint'(vote_sum <<< gain_ki));
      model_phase = (model_phase + model_freq + (vote_sum <<< gain_kp)) & 32'h00FF_FFFF;
    end else begin
      model_freq = 0;
      model_phase = 0;
    end

    // This vote sum sits in the vote_sum register during cycle word+5; windows of 256 cycles
    // count from cycle 0 and the lock count they update shows from cycle word+6.
    if (word + 5 >= cycle_zero) begin
      model_window_sum += vote_sum;
      if ((word + 5 - cycle_zero) % 256 == 255) begin
        if (model_window_sum > lock_threshold || model_window_sum < -lock_threshold)
          model_lock_count = 0;
        else if (model_lock_count < 3)
          model_lock_count++;
        model_window_sum = 0;
      end
    end
    ring_code[slot] = model_phase >> 16;
    ring_freq[slot] = model_freq;
    ring_vote_sum[slot] = vote_sum;
    ring_lock_count[slot] = model_lock_exact ? model_lock_count : -1;
    if (model_lock_exact)
      model_loop_locked = (model_lock_count == 3);
    model_words = word + 1;
  endfunction

  // word launched at each rising edge
  always @(posedge lane_clk) begin : front_end
    int samples[24];
    longint symbols[24];
    logic [143:0] word;
    real position;
    real rate;
    real value;
    longint base;
    longint index;

    rate = 1.0 + front_ppm * 1.0e-6;
    for (int k = 0; k < 24; k++) begin
      samples[k] = 0;
      symbols[k] = -1;
    end
    case (front_mode)
      FRONT_ANALOG: begin
        for (int k = 0; k < 24; k++) begin
          position = far_position + real'(k) * rate + real'(front_unwrapped) / 256.0 + front_offset;
          base = longint'($floor(position));
          value = 0.0;
          for (int t = -5; t <= 6; t++) begin
            index = base + t;
            if (index >= 0)
              value += real'(level_of(tx_symbol(index))) * pulse(position - real'(index));
          end
          samples[k] = quantize(value);
          symbols[k] = longint'($floor(position + 0.5));
        end
        far_position += 24.0 * rate;
      end
      FRONT_CLEAN: begin
        for (int k = 0; k < 24; k++) begin
          index = 24 * lane_edge + k - clean_lag;
          samples[k] = 8 * level_of(tx_symbol(index));
          symbols[k] = index;
        end
      end
      FRONT_VECTORS: begin
        if (vector_start >= 0 && lane_edge >= vector_start && lane_edge < vector_start + VECTOR_WORDS) begin
          for (int k = 0; k < 24; k++)
            samples[k] = sign6(vectors[lane_edge - vector_start][6 * k +: 6]);
        end
      end
      default: ;
    endcase
    for (int k = 0; k < 24; k++)
      word[6 * k +: 6] = samples[k][5:0];
    adc_data <= word;
    model_word(lane_edge, samples, symbols);
  end

  // lane-side checks

  bit lane_in_reset = 1'b1;
  int active_last_toggle = -1;
  logic active_previous = 1'b0;
  longint active_since = 0;
  longint active_origin = -1;
  bit active_known = 1'b0;
  int latency_step = -1;
  int latency_seen = -1;
  bit lane_reset_expected = 1'b0;
  longint phase_compared = 0;

  // phase_code and lane_active after each rising edge
  always @(negedge lane_clk) begin : lane_monitor
    longint edge_index;
    longint word;
    int expected;
    edge_index = lane_edge - 1;

    if (phase_check && model_active) begin
      word = edge_index - 7;
      if (word >= model_anchor && word < model_words) begin
        expected = ring_code[int'(word % RING_WORDS)];
        phase_compared++;
        if (int'(phase_code) != expected)
          fail($sformatf("phase_code %0d after lane edge %0d, expected %0d (word %0d)", phase_code, edge_index, expected, word));
      end else if (word < model_anchor && phase_code != 8'd0) begin
        fail($sformatf("phase_code %0d after lane edge %0d before any vote could reach it", phase_code, edge_index));
      end
    end

    if (latency_step >= 0 && latency_seen < 0 && phase_code != 8'd0)
      latency_seen = int'(edge_index - latency_step);

    // lane_active toggles every 16 lane cycles while out of reset
    if (!lane_in_reset && !lane_reset_expected) begin
      if (active_known && lane_active != active_previous) begin
        if (active_last_toggle >= 0 && (edge_index - active_last_toggle) != 16)
          fail($sformatf("lane_active toggled %0d lane cycles after its previous toggle", edge_index - active_last_toggle));
        // the divider counts from cycle 0, so every toggle ends a multiple of 16 cycles
        if (active_origin >= 0 && ((edge_index - active_origin) % 16) != 0)
          fail($sformatf("lane_active toggled at the end of cycle %0d after reset", edge_index - active_origin - 1));
        active_last_toggle = int'(edge_index);
      end
      if (active_known && active_last_toggle >= 0 && (edge_index - active_last_toggle) > 16)
        fail("lane_active did not toggle within 16 lane cycles");
      if (active_known && active_last_toggle < 0 && (edge_index - active_since) > 40)
        fail("lane_active does not toggle after reset");
    end else begin
      if (lane_rst_n == 1'b0 && active_known && lane_active && !active_previous && (edge_index - active_since) > 2)
        fail("lane_active toggled while the lane was in reset");
      active_last_toggle = -1;
      if (lane_rst_n == 1'b0)
        active_origin = -1;
      if (lane_rst_n != 1'b0 || !lane_reset_expected)
        active_since = edge_index;
    end
    active_previous = lane_active;
    active_known = 1'b1;
  end

  // core-side checks

  bit rx_synced = 1'b0;
  bit rx_resync_allowed = 1'b1;
  bit rx_check_offset = 1'b0;
  bit rx_expect_none = 1'b0;
  bit rx_gap_allowed = 1'b0;
  longint rx_next = 0;
  longint rx_last = -1;
  longint rx_expected_resync = -1;
  longint rx_count = 0;
  longint rx_checked_tx = 0;
  longint rx_markers = 0;
  longint tx_check_from = 64'h7FFF_FFFF_FFFF_FFFF;
  longint rx_last_hist_entry = -1;
  longint rx_hist_samples = 0;
  bit hist_settling = 1'b0;
  int rx_offset = -1;
  bit vectors_mode = 1'b0;
  logic [67:0] expected_records [VECTOR_WORDS];
  longint vector_entry_index [$];
  longint vector_entries_seen = 0;
  logic [47:0] rx_data_previous = '0;
  logic rx_marker_previous = 1'b0;
  logic [7:0] hist_bin_previous = '0;
  logic hist_valid_previous = 1'b0;
  bit core_in_reset = 1'b1;
  int core_quiet = 0;
  bit rx_paused = 1'b0;

  function automatic logic [47:0] model_word_at(input longint sample);
    logic [47:0] word;
    for (int p = 0; p < 24; p++)
      word[2 * p +: 2] = ring_decision[(sample + p) % RING_SAMPLES];
    return word;
  endfunction

  function automatic longint find_word(input logic [47:0] data);
    longint latest;
    longint earliest;
    latest = 24 * model_words - 25;
    earliest = latest - 24 * (RING_WORDS - 8);
    if (earliest < 0)
      earliest = 0;
    for (longint sample = latest; sample >= earliest; sample--)
      if (model_word_at(sample) == data)
        return sample;
    return -1;
  endfunction

  function automatic void check_entry(input logic [47:0] data, input logic marker, input logic bin_valid, input logic [7:0] bin);
    longint found;
    longint word;
    int offset;
    int expected_bin;
    logic [47:0] expected;
    logic [47:0] sent;
    bit flag;

    rx_count++;
    if (rx_expect_none) begin
      fail($sformatf("entry %h while the lane should deliver none", data));
      return;
    end
    if (!rx_synced) begin
      found = find_word(data);
      if (found < 0) begin
        fail($sformatf("entry %h matches no decision word of the bench model", data));
        return;
      end
      if (!rx_resync_allowed)
        fail($sformatf("entry at sample %0d breaks the word sequence (expected sample %0d)", found, rx_next));
      if (found <= rx_last)
        fail($sformatf("entry at sample %0d repeats or precedes the last entry (sample %0d)", found, rx_last));
      if (rx_check_offset && rx_last >= 0 && ((found - rx_last) % 24) != 0)
        fail($sformatf("entry alignment moved from sample %0d to %0d", rx_last, found));
      if (rx_expected_resync >= 0 && found != rx_expected_resync)
        fail($sformatf("first entry after relock at sample %0d, expected %0d", found, rx_expected_resync));
      rx_expected_resync = -1;
      rx_next = found;
      rx_synced = 1'b1;
      rx_resync_allowed = 1'b0;
      rx_last_hist_entry = -1;
    end

    expected = model_word_at(rx_next);
    if (data != expected && rx_gap_allowed) begin
      found = find_word(data);
      if (found > rx_next && ((found - rx_next) % 24) == 0) begin
        rx_next = found;
        rx_gap_allowed = 1'b0;
        rx_last_hist_entry = -1;
        expected = data;
      end
    end
    if (data != expected)
      fail($sformatf("entry %h at sample %0d, bench model gives %h", data, rx_next, expected));

    // against the transmitted symbols
    if (rx_next >= tx_check_from) begin
      for (int p = 0; p < 24; p++)
        sent[2 * p +: 2] = tx_symbol(ring_symbol[(rx_next + p) % RING_SAMPLES]);
      if (data != sent)
        fail($sformatf("entry %h at sample %0d, transmitted %h", data, rx_next, sent));
      rx_checked_tx++;
    end

    flag = 1'b0;
    if (ring_symbol[rx_next % RING_SAMPLES] >= 0)
      flag = tx_flag_ring[ring_symbol[rx_next % RING_SAMPLES] % TX_RING];
    if (front_mode == FRONT_ANALOG || front_mode == FRONT_CLEAN) begin
      if (marker != flag)
        fail($sformatf("rx_marker %b on entry at sample %0d, expected %b", marker, rx_next, flag));
    end
    if (marker)
      rx_markers++;

    // Word n holds D(n-1) and D(n) rotated by the offset; its bin comes from y of word n+2.
    offset = int'((rx_next + 1) % 24);
    word = (rx_next + 1 - offset) / 24 + 1;
    rx_offset = offset;
    if (bin_valid) begin
      if (rx_last_hist_entry >= 0 && (rx_count - rx_last_hist_entry) != 4)
        fail($sformatf("histogram sample %0d entries after the previous one", rx_count - rx_last_hist_entry));
      rx_last_hist_entry = rx_count;
      rx_hist_samples++;
      if (word + 2 < model_words && !hist_settling) begin
        expected_bin = (ring_y[int'((word + 2) % RING_WORDS)][hist_position] >>> hist_shift) + 128;
        if (expected_bin < 0)
          expected_bin = 0;
        if (expected_bin > 255)
          expected_bin = 255;
        if (int'(bin) != expected_bin)
          fail($sformatf("hist_bin %0d on entry at sample %0d, expected %0d", bin, rx_next, expected_bin));
      end
    end else if (rx_last_hist_entry >= 0 && (rx_count - rx_last_hist_entry) >= 4) begin
      fail("no histogram sample in four consecutive entries");
    end

    rx_last = rx_next;
    rx_next += 24;
  endfunction

  function automatic void check_vector_entry(input logic [47:0] data, input logic marker, input logic bin_valid, input logic [7:0] bin);
    logic [67:0] record;
    if (vector_entries_seen >= vector_entry_index.size()) begin
      vector_entries_seen++;
      return;
    end
    record = expected_records[vector_entry_index[vector_entries_seen]];
    if (data != record[47:0] || marker != record[57] || bin_valid != record[56] || (bin_valid && bin != record[55:48]))
      fail($sformatf("entry %0d (cycle %0d): data %h marker %b bin %b/%0d, expected %h %b %b/%0d", vector_entries_seen,
                     vector_entry_index[vector_entries_seen], data, marker, bin_valid, bin, record[47:0], record[57],
                     record[56], record[55:48]));
    vector_entries_seen++;
  endfunction

  always @(posedge core_clk) begin : core_monitor
    if (!core_in_reset && core_quiet == 0 && !rx_paused) begin
      if (rx_valid) begin
        if (vectors_mode)
          check_vector_entry(rx_data, rx_marker, hist_valid, hist_bin);
        else
          check_entry(rx_data, rx_marker, hist_valid, hist_bin);
      end else if (rx_data != rx_data_previous || rx_marker != rx_marker_previous || hist_bin != hist_bin_previous) begin
        fail("rx outputs changed without rx_valid");
      end else if (hist_valid && !hist_valid_previous) begin
        fail("hist_valid rose without rx_valid");
      end
    end
    if (core_quiet > 0)
      core_quiet--;
    rx_data_previous = rx_data;
    rx_marker_previous = rx_marker;
    hist_bin_previous = hist_bin;
    hist_valid_previous = hist_valid;
  end

  // Bench model of the elastic buffer's reset handshake and pointers, edge for edge: reset
  // synchronizers release two edges after the pin, flags and pointers pass two-flop synchronizers,
  // each side clears its pointer at the edge that raises its flush flag, and it holds from that
  // edge to one cycle past its flags. It predicts rx_valid while the aligner writes an entry every
  // lane cycle.
  bit buffer_model_writes = 1'b0;
  bit buffer_model_check = 1'b0;
  longint buffer_model_compared = 0;
  logic model_lane_first = 1'b0;
  logic model_lane_reset = 1'b1;
  logic model_core_first = 1'b0;
  logic model_core_reset = 1'b1;
  logic model_lane_pending = 1'b1;
  logic model_lane_flush = 1'b0;
  logic model_lane_busy_delayed = 1'b1;
  logic model_core_pending = 1'b1;
  logic model_core_flush = 1'b0;
  logic model_core_busy_delayed = 1'b1;
  logic [1:0] model_lane_sees_reset = '1;
  logic [1:0] model_lane_sees_pending = '1;
  logic [1:0] model_lane_sees_flush = '0;
  logic [1:0] model_core_sees_reset = '1;
  logic [1:0] model_core_sees_pending = '1;
  logic [1:0] model_core_sees_flush = '0;
  logic [3:0] model_write_pointer = '0;
  logic [3:0] model_read_pointer = '0;
  logic [3:0] model_write_seen [2] = '{4'd0, 4'd0};
  logic [3:0] model_read_seen [2] = '{4'd0, 4'd0};
  logic model_rx_valid = 1'b0;
  realtime last_lane_rise = -1.0;
  realtime last_core_rise = -1.0;
  bit clock_edges_met = 1'b0;
  int buffer_model_blind = 0;

  wire model_lane_flush_next = model_core_sees_reset[1] | model_core_sees_pending[1];
  wire model_lane_busy = model_lane_reset | model_lane_pending | model_lane_flush | model_lane_flush_next;
  wire model_lane_hold = model_lane_busy | model_lane_busy_delayed;
  wire model_lane_clear = model_lane_flush_next | (model_lane_pending & model_core_sees_flush[1]);
  wire model_full = ((model_write_pointer - model_read_seen[1]) & 4'hF) == 4'd8;
  wire model_write = buffer_model_writes & ~model_lane_hold & ~model_full;
  wire model_core_flush_next = model_lane_sees_reset[1] | model_lane_sees_pending[1];
  wire model_core_busy = model_core_reset | model_core_pending | model_core_flush | model_core_flush_next;
  wire model_core_hold = model_core_busy | model_core_busy_delayed;
  wire model_core_clear = model_core_flush_next | (model_core_pending & model_lane_sees_flush[1]);
  wire model_read = (model_read_pointer != model_write_seen[1]) & ~model_core_hold;

  always @(posedge lane_clk or negedge lane_rst_n)
    if (!lane_rst_n) begin
      model_lane_first <= 1'b0;
      model_lane_reset <= 1'b1;
    end else begin
      model_lane_first <= 1'b1;
      model_lane_reset <= ~model_lane_first;
    end

  always @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      model_core_first <= 1'b0;
      model_core_reset <= 1'b1;
    end else begin
      model_core_first <= 1'b1;
      model_core_reset <= ~model_core_first;
    end

  // write side
  always @(posedge lane_clk) begin
    model_core_sees_reset <= {model_core_sees_reset[0], model_core_reset};
    model_core_sees_pending <= {model_core_sees_pending[0], model_core_pending};
    model_core_sees_flush <= {model_core_sees_flush[0], model_core_flush};
    model_read_seen <= '{model_read_pointer, model_read_seen[0]};
    model_lane_flush <= model_lane_flush_next;
    model_lane_pending <= model_lane_reset | (model_lane_pending & ~model_core_sees_flush[1]);
    model_lane_busy_delayed <= model_lane_busy;
    if (model_lane_clear)
      model_write_pointer <= 4'd0;
    else if (model_write)
      model_write_pointer <= model_write_pointer + 4'd1;
    last_lane_rise = $realtime;
    if (last_lane_rise == last_core_rise) begin
      clock_edges_met = 1'b1;
      buffer_model_blind = 6;
    end
  end

  // read side
  always @(posedge core_clk) begin
    model_lane_sees_reset <= {model_lane_sees_reset[0], model_lane_reset};
    model_lane_sees_pending <= {model_lane_sees_pending[0], model_lane_pending};
    model_lane_sees_flush <= {model_lane_sees_flush[0], model_lane_flush};
    model_write_seen <= '{model_write_pointer, model_write_seen[0]};
    model_core_flush <= model_core_flush_next;
    model_core_pending <= model_core_reset | (model_core_pending & ~model_lane_sees_flush[1]);
    model_core_busy_delayed <= model_core_busy;
    if (model_core_clear)
      model_read_pointer <= 4'd0;
    else if (model_read)
      model_read_pointer <= model_read_pointer + 4'd1;
    model_rx_valid <= ~model_core_reset & model_read;
    last_core_rise = $realtime;
    if (last_lane_rise == last_core_rise) begin
      clock_edges_met = 1'b1;
      buffer_model_blind = 6;
    end
  end

  // Coinciding edges of the two clocks have no defined order, so the model may resolve such a
  // crossing one cycle apart from the netlist: we skip the comparison for a few cycles after one.
  always @(negedge core_clk)
    if (buffer_model_blind > 0) begin
      buffer_model_blind--;
    end else if (buffer_model_check) begin
      buffer_model_compared++;
      if (rx_valid !== model_rx_valid)
        fail($sformatf("rx_valid %b after core edge %0d, the buffer model gives %b", rx_valid, core_edge, model_rx_valid));
    end

  // host side of the register handshake

  logic ack_meta = 1'b0;
  logic ack_seen = 1'b0;
  logic lane_reset_meta = 1'b0;
  logic lane_reset_seen = 1'b0;
  logic lane_pending_meta = 1'b0;
  logic lane_pending_seen = 1'b0;
  logic lane_flush_meta = 1'b0;
  logic lane_flush_seen = 1'b0;
  logic host_reset = 1'b1;
  logic host_held_last = 1'b1;
  logic host_go = 1'b0;
  bit access_outstanding = 1'b0;
  bit access_aborted = 1'b0;
  int host_disturbed = 0;
  logic [31:0] rdata_held = '0;
  bit rdata_known = 1'b0;
  longint accesses = 0;
  int access_limit = 400;

  // Clear the request at the edge that raises reg_host_flush, so that the lane sees the flush and
  // the cleared request at the same edge. A request cleared one edge later could still be performed
  // once the lane leaves pending after its reset.
  wire host_flush_next = lane_reset_seen | lane_pending_seen;
  wire host_held = reg_host_reset | reg_host_pending | reg_host_flush | host_flush_next;
  wire host_clear = host_flush_next | (reg_host_pending & lane_flush_seen);

  always @(posedge host_clk) begin : host_side
    ack_meta <= reg_ack;
    ack_seen <= ack_meta;
    lane_reset_meta <= reg_lane_reset;
    lane_reset_seen <= lane_reset_meta;
    lane_pending_meta <= reg_lane_pending;
    lane_pending_seen <= lane_pending_meta;
    lane_flush_meta <= reg_lane_flush;
    lane_flush_seen <= lane_flush_meta;

    reg_host_reset <= host_reset;
    reg_host_flush <= host_flush_next;
    reg_host_pending <= reg_host_reset | (reg_host_pending & !lane_flush_seen);
    host_held_last <= host_held;

    if (host_clear)
      reg_req <= 1'b0;
    else if (host_go)
      reg_req <= ~reg_req;
  end

  // acknowledge and read data only answer requests
  always @(posedge host_clk) begin : handshake_monitor
    if (host_held || lane_reset_seen || lane_pending_seen || lane_flush_seen || reg_lane_reset || lane_reset_expected)
      host_disturbed = 12;
    else if (host_disturbed > 0)
      host_disturbed--;
    if (access_outstanding && host_clear)
      access_aborted = 1'b1;
    if (!access_outstanding && host_disturbed == 0 && !host_go) begin
      if (ack_seen != reg_req)
        fail($sformatf("reg_ack %b with no access outstanding (reg_req %b)", ack_seen, reg_req));
      if (rdata_known && reg_rdata != rdata_held)
        fail($sformatf("reg_rdata changed to %h between accesses (held %h)", reg_rdata, rdata_held));
    end
    if (host_disturbed != 0)
      rdata_known = 1'b0;
  end

  // Accesses the lane performs, seen at its ports: a fall of reg_ack with the lane's pending or
  // flush flag up, or at the edge that raises the flush flag, is a clear and no access.
  logic ack_before = 1'b0;
  logic lane_pending_before = 1'b0;
  logic lane_flush_before = 1'b0;
  longint lane_accesses = 0;
  realtime lane_access_time = 0.0;

  always @(negedge lane_clk) begin : access_monitor
    if (reg_ack != ack_before && !(!reg_ack && (lane_pending_before || lane_flush_before || reg_lane_flush))) begin
      lane_accesses++;
      lane_access_time = last_lane_rise;
    end
    ack_before = reg_ack;
    lane_pending_before = reg_lane_pending;
    lane_flush_before = reg_lane_flush;
  end

  // One register access; status 0 done, 1 dropped by a flush, 2 no acknowledge.
  task automatic lane_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output int status);
    int waited;
    @(posedge host_clk);
    while (host_held || host_held_last || host_clear)
      @(posedge host_clk);
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    access_outstanding = 1'b1;
    access_aborted = 1'b0;
    @(posedge host_clk);
    host_go <= 1'b1;
    @(posedge host_clk);
    host_go <= 1'b0;
    @(posedge host_clk);
    waited = 0;
    status = 0;
    while (ack_seen != reg_req) begin
      if (access_aborted) begin
        status = 1;
        break;
      end
      if (waited > access_limit) begin
        status = 2;
        break;
      end
      waited++;
      @(posedge host_clk);
    end
    if (access_aborted)
      status = 1;
    read_data = reg_rdata;
    access_outstanding = 1'b0;
    accesses++;
    if (status == 0) begin
      rdata_held = reg_rdata;
      rdata_known = 1'b1;
    end
  endtask

  task automatic write_register(input logic [5:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    int status;
    lane_access(1'b1, address, data, ignored, status);
    if (status != 0)
      fail($sformatf("write of register %h ended with status %0d", address, status));
  endtask

  task automatic read_register(input logic [5:0] address, output logic [31:0] data);
    int status;
    lane_access(1'b0, address, 32'h0, data, status);
    if (status != 0)
      fail($sformatf("read of register %h ended with status %0d", address, status));
  endtask

  task automatic expect_register(input logic [5:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                 input string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, data, expected, mask));
  endtask

  // programming

  task automatic program_ffe(input int c0, input int c1);
    write_register(REG_FFE_COEF, {16'h0000, 8'(c1), 8'(c0)});
    ffe_coef[0] = c0;
    ffe_coef[1] = c1;
  endtask

  task automatic program_timing(input int d0, input int d1, input int d2);
    write_register(REG_TIMING_COEF, {10'h000, 6'(d2), 2'b00, 6'(d1), 2'b00, 6'(d0)});
    timing_coef[0] = d0;
    timing_coef[1] = d1;
    timing_coef[2] = d2;
  endtask

  task automatic program_gains(input int kp, input int ki, input int threshold);
    write_register(REG_LOOP_GAIN, {8'h0, 8'(threshold), 4'h0, 4'(ki), 4'h0, 4'(kp)});
    gain_kp = kp;
    gain_ki = ki;
    lock_threshold = threshold;
  endtask

  task automatic program_spacing(input int spacing, input int tolerance);
    write_register(REG_MARKER_CONFIG, {13'h0, 3'(tolerance), 16'(spacing)});
  endtask

  // equalizer for the pre-cursor of the ISI channel
  task automatic program_channel();
    program_ffe(-2, 16);
  endtask

  // reset and bring-up

  task automatic lane_cycles(input int count);
    repeat (count) @(posedge lane_clk);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic host_cycles(input int count);
    repeat (count) @(posedge host_clk);
  endtask

  // reset with zero words at the ADC
  task automatic reset_all();
    front_mode = FRONT_ZERO;
    lane_rst_n = 1'b0;
    core_rst_n = 1'b0;
    host_reset = 1'b1;
    lane_in_reset = 1'b1;
    core_in_reset = 1'b1;
    lane_cycles(12);
    host_cycles(3);
    @(negedge lane_clk);
    lane_rst_n = 1'b1;
    core_rst_n = 1'b1;
    cycle_zero = lane_edge + 1;
    active_origin = cycle_zero;
    model_lock_count = 0;
    model_window_sum = 0;
    model_lock_exact = 1'b1;
    host_reset = 1'b0;
    lane_cycles(3);
    lane_in_reset = 1'b0;
    core_cycles(3);
    core_in_reset = 1'b0;
    shadow_reset();
  endtask

  // The loop model starts from zero state once only zero words have been seen since reset.
  task automatic anchor_model();
    @(negedge lane_clk);
    model_freq = 0;
    model_phase = 0;
    model_anchor = lane_edge;
    model_active = 1'b1;
    phase_check = 1'b1;
  endtask

  task automatic start_analog(input real offset, input real precursor, input real postcursor);
    tx_fill(0);
    far_position = 0.0;
    front_offset = offset;
    front_precursor = precursor;
    front_postcursor = postcursor;
    front_unwrapped = 0;
    front_steered = 1'b1;
    front_mode = FRONT_ANALOG;
  endtask

  task automatic bring_up_analog(input int spacing);
    reset_all();
    program_spacing(spacing, 3);
    program_channel();
    tx_spacing = spacing;
    tx_marker_first = 24 * 3 + 7;
    lane_cycles(16);
    anchor_model();
    start_analog(0.4, 0.15, 0.05);
    tx_check_from = 24 * (lane_edge + 700);
  endtask

  task automatic wait_entries(input longint count, input int limit_cycles);
    longint target;
    target = rx_count + count;
    for (int i = 0; i < limit_cycles && rx_count < target; i++)
      @(posedge core_clk);
    if (rx_count < target)
      fail($sformatf("only %0d of %0d entries arrived", rx_count - (target - count), count));
  endtask

  task automatic check_status_locked(input int offset, input bit loop_too);
    logic [31:0] status;
    read_register(REG_STATUS, status);
    if (status[1] != 1'b1 || (loop_too && status[0] != 1'b1))
      fail($sformatf("STATUS %h: aligner%s should be locked", status, loop_too ? " and loop" : ""));
    if (loop_too && !model_loop_locked)
      fail("bench model does not see the loop locked");
    if (offset >= 0 && int'(status[12:8]) != offset)
      fail($sformatf("STATUS marker offset %0d, entries show %0d", status[12:8], offset));
  endtask

  // The phase and vote registers must show a state that the loop held during the access: the
  // phase of word w pairs with the frequency of word w+1, and the vote sum of word v with the
  // lock count shown in the same cycle.
  task automatic check_phase_register();
    logic [31:0] phase_register;
    longint first;
    bit matched;
    first = model_words - 1;
    read_register(REG_PHASE, phase_register);
    matched = 1'b0;
    for (longint w = first - 16; w < model_words - 1; w++)
      if (w >= model_anchor && ring_code[int'(w % RING_WORDS)] == int'(phase_register[7:0]) &&
          ring_freq[int'((w + 1) % RING_WORDS)] == sign_extend24(phase_register[31:8]))
        matched = 1'b1;
    if (!matched)
      fail($sformatf("PHASE %h matches no loop state during the read", phase_register));
  endtask

  task automatic check_votes_register();
    logic [31:0] votes_register;
    longint first;
    bit matched;
    first = model_words - 1;
    read_register(REG_VOTES, votes_register);
    matched = 1'b0;
    for (longint v = first - 16; v < model_words; v++)
      if (v > model_anchor && ring_vote_sum[int'(v % RING_WORDS)] == sign7(votes_register[6:0]) &&
          (ring_lock_count[int'((v - 1) % RING_WORDS)] < 0 ||
           ring_lock_count[int'((v - 1) % RING_WORDS)] == int'(votes_register[15:8])) &&
          votes_register[15:10] == 6'd0)
        matched = 1'b1;
    if (!matched)
      fail($sformatf("VOTES %h matches no loop state during the read", votes_register));
  endtask

  task automatic check_loop_registers();
    check_phase_register();
    check_votes_register();
  endtask

  // runs

  task automatic run_vectors();
    longint cycle_zero;
    $readmemh("tests/cases/lane_vectors.hex", vectors);
    $readmemh("tests/cases/lane_expected.hex", expected_records);
    for (int n = 0; n < VECTOR_WORDS; n++)
      if (expected_records[n][58])
        vector_entry_index.push_back(n);
    if (vector_entry_index.size() == 0)
      fail("lane_expected.hex holds no elastic-buffer entry");
    vectors_mode = 1'b1;
    front_mode = FRONT_VECTORS;
    lane_rst_n = 1'b0;
    core_rst_n = 1'b0;
    host_reset = 1'b1;
    lane_cycles(12);
    @(negedge lane_clk);
    lane_rst_n = 1'b1;
    core_rst_n = 1'b1;
    host_reset = 1'b0;
    // The synchronizer holds the logic in reset through the second edge after the release, and
    // cycle 0 starts at that edge.
    cycle_zero = lane_edge + 1;
    vector_start = cycle_zero;
    lane_in_reset = 1'b0;
    core_in_reset = 1'b0;
    program_spacing(64, 3);
    if (lane_edge >= cycle_zero + 120)
      fail("MARKER_CONFIG written too late for the vectors");
    while (lane_edge < cycle_zero + VECTOR_WORDS + 8)
      @(posedge lane_clk);
    core_cycles(40);
    if (vector_entries_seen < vector_entry_index.size())
      fail($sformatf("%0d of %0d expected entries arrived", vector_entries_seen, vector_entry_index.size()));
    $display("vectors: %0d cycles, %0d entries compared", VECTOR_WORDS, vector_entry_index.size());
  endtask

  // phase_code against the vector records, sampled just before each rising edge
  always @(posedge lane_clk) begin : vector_phase
    longint n;
    if (vectors_mode) begin
      n = lane_edge - 1 - vector_start;
      if (n >= 0 && n < VECTOR_WORDS) begin
        phase_compared++;
        if (phase_code != expected_records[n][67:60])
          fail($sformatf("phase_code %0d in cycle %0d, expected %0d", phase_code, n, expected_records[n][67:60]));
      end
    end
  end

  task automatic run_lock();
    bring_up_analog(64);
    wait_entries(1, 3000);
    if (rx_count == 0)
      return;
    lane_cycles(1500);
    check_status_locked(rx_offset, 1'b1);
    check_loop_registers();
    lane_cycles(200);
    if (rx_checked_tx < 800)
      fail($sformatf("only %0d entries checked against the transmitted symbols", rx_checked_tx));
    $display("lock: %0d entries, %0d checked against transmitted symbols, %0d markers, %0d histogram samples",
             rx_count, rx_checked_tx, rx_markers, rx_hist_samples);
  endtask

  // Lock first, then the far end drifts to its offset over 500 lane cycles and stays there.
  task automatic run_ppm(input real ppm);
    real hold_start;
    real hold_period;
    bring_up_analog(64);
    wait_entries(1, 3000);
    lane_cycles(300);
    for (int step = 1; step <= 100; step++) begin
      front_ppm = ppm * real'(step) / 100.0;
      lane_cycles(5);
    end
    lane_cycles(300);
    @(posedge lane_clk);
    hold_start = $realtime;
    lane_cycles(1500);
    hold_period = ($realtime - hold_start) / 1500.0;
    check_status_locked(rx_offset, 1'b1);
    check_loop_registers();
    if (rx_checked_tx < 1500)
      fail($sformatf("only %0d entries checked against the transmitted symbols", rx_checked_tx));
    $display("ppm %0.0f: %0d entries, %0d checked against transmitted symbols, %0d markers, mean lane period %0.6f ns",
             ppm, rx_count, rx_checked_tx, rx_markers, hold_period);
  endtask

  // A centred +3,+3,-3,-3 pattern gives votes that cancel exactly with symmetric timing taps.
  task automatic run_latency();
    longint window_end;
    reset_all();
    program_timing(0, 18, 18);
    lane_cycles(16);
    anchor_model();
    tx_mode = TX_PATTERN;
    start_analog(0.0, 0.0, 0.0);
    lane_cycles(120);
    if (phase_code != 8'd0)
      fail("the centred pattern moved phase_code before the step");
    // step of 1/8 symbol: the word launched at the next rising edge is the first one sampled late
    @(negedge lane_clk);
    front_offset = 0.125;
    latency_step = int'(lane_edge);
    lane_cycles(30);
    if (latency_seen < 0)
      fail("phase_code did not answer the phase step");
    else begin
      $display("FIGURE loop_latency_cycles %0d", latency_seen);
      if (latency_seen != 7)
        fail($sformatf("loop latency %0d lane cycles, the pipeline gives 7", latency_seen));
    end

    // frequency saturation both ways: sampling stays off centre, so every word votes the same
    phase_check = 1'b0;
    @(negedge lane_clk);
    front_steered = 1'b0;
    front_unwrapped = 0;
    program_gains(14, 15, 80);
    lane_cycles(100);
    expect_register(REG_PHASE, 32'hFFFF_FF00, 32'h8000_0000, "frequency saturated low");

    // windows of -12 and then +12 votes a cycle fail the lock indicator, quiet ones pass it again
    lane_cycles(520);
    check_votes_register();
    expect_register(REG_STATUS, 32'h0000_0001, 32'h0, "loop unlocked by negative windows");
    @(negedge lane_clk);
    front_offset = -0.125;
    lane_cycles(100);
    expect_register(REG_PHASE, 32'hFFFF_FF00, 32'h7FFF_FF00, "frequency saturated high");
    lane_cycles(420);
    check_votes_register();
    expect_register(REG_VOTES, 32'h0000_FF00, 32'h0, "lock count after positive windows");
    @(negedge lane_clk);
    front_offset = 0.0;
    lane_cycles(4 * 256 + 40);
    check_votes_register();
    expect_register(REG_STATUS, 32'h0000_0001, 32'h1, "loop locked after three quiet windows");

    // Seven late words whose vote sums sit in the last seven cycles of a window take its total
    // just past the threshold; one cycle less and it would pass.
    window_end = cycle_zero + 256 * ((lane_edge + 40 - cycle_zero) / 256 + 1) + 255;
    do @(negedge lane_clk); while (lane_edge < window_end - 11);
    front_offset = 0.125;
    do @(negedge lane_clk); while (lane_edge < window_end - 4);
    front_offset = 0.0;
    lane_cycles(20);
    if (model_loop_locked)
      fail("the late burst should fail its window in the bench model");
    check_votes_register();
    expect_register(REG_STATUS, 32'h0000_0001, 32'h0, "loop unlocked by a window just past the threshold");

    // With kp and ki at 0 every phase bit carries: constant votes make the phase a parabola that
    // wraps through all codes, and phase_code is compared with the bench model on every edge.
    reset_all();
    program_gains(0, 0, 80);
    lane_cycles(16);
    anchor_model();
    start_analog(0.125, 0.0, 0.0);
    front_steered = 1'b0;
    lane_cycles(1800);
    @(negedge lane_clk);
    front_offset = -0.125;
    lane_cycles(600);
    @(negedge lane_clk);
    tx_mode = TX_PRBS;
    front_offset = 0.3;
    lane_cycles(400);
    check_phase_register();
  endtask

  // Entries stop after the word of the fourth miss at marker unlock_marker and resume with the
  // word after marker relock_marker, the third exact hit of the new search.
  task automatic expect_unlock(input longint unlock_marker, input longint relock_marker);
    longint marker_sample;
    while (far_position < real'(tx_marker_first + 24 * tx_spacing * unlock_marker + 24 * 20))
      @(posedge lane_clk);
    marker_sample = tx_marker_first + 24 * tx_spacing * unlock_marker;
    if (ring_symbol[rx_last % RING_SAMPLES] != marker_sample)
      fail($sformatf("last entry before the unlock starts at symbol %0d, expected the marker at %0d",
                     ring_symbol[rx_last % RING_SAMPLES], marker_sample));
    rx_expect_none = 1'b1;

    while (far_position < real'(tx_marker_first + 24 * tx_spacing * relock_marker + 72))
      @(posedge lane_clk);
    rx_expect_none = 1'b0;
    rx_synced = 1'b0;
    rx_resync_allowed = 1'b1;
    rx_expected_resync = -1;
    for (longint j = 24 * (model_words - 100); j < 24 * model_words - 24; j++)
      if (ring_symbol[j % RING_SAMPLES] == tx_marker_first + 24 * tx_spacing * relock_marker + 24) begin
        rx_expected_resync = j;
        break;
      end
    if (rx_expected_resync < 0)
      fail("relock word not found in the bench history");
    wait_entries(1, 200);
  endtask

  // Forced marker damage: 1, 2 and 3 wrong bits keep lock, three heavy misses in a row keep it too,
  // and four heavy misses in a row unlock the aligner, which relocks on the third good marker. Then
  // markers with exactly the tolerance and one bit more, 7 and 3, cover every marker bit.
  task automatic run_marker_errors();
    int damage[int];
    damage = '{14: 1, 16: 2, 17: 3, 19: 3, 20: 3, 21: 3, 22: 3, 24: 6, 26: 7, 27: 8, 28: 9,
               30: 6, 31: 7, 32: 8, 33: 9};
    foreach (damage[marker_number])
      forced_marker_flips[marker_number] = spread_flips(damage[marker_number]);

    // tolerance 7: one chunk of the distance full, misses over bits 0 to 31
    forced_marker_flips[39] = bit_flips('{33, 35, 37, 39, 41, 43, 45});
    forced_marker_flips[40] = bit_flips('{40, 41, 42, 43, 44, 45, 46, 47});
    forced_marker_flips[41] = bit_flips('{0, 1, 2, 3, 4, 5, 6});
    for (int m = 0; m < 4; m++)
      forced_marker_flips[42 + m] = bit_flips('{m, m + 4, m + 8, m + 12, m + 16, m + 20, m + 24, m + 28});

    // tolerance 3: misses over bits 32 to 47
    forced_marker_flips[50] = bit_flips('{9, 10, 11});
    for (int m = 0; m < 4; m++)
      forced_marker_flips[51 + m] = bit_flips('{32 + m, 36 + m, 40 + m, 44 + m});

    tx_error_threshold = 32'd1030792;
    bring_up_analog(64);
    wait_entries(1, 3000);
    if (rx_count == 0 || ring_symbol[rx_last % RING_SAMPLES] > tx_marker_first + 24 * tx_spacing * 13)
      fail("aligner locked too late for the damaged markers");
    expect_unlock(33, 36);

    // the exact-count markers see no random errors
    tx_error_threshold = 0;
    program_spacing(64, 7);
    expect_unlock(45, 48);
    program_spacing(64, 3);
    expect_unlock(54, 57);
    lane_cycles(300);
    check_status_locked(rx_offset, 1'b1);
    check_loop_registers();
    $display("marker_errors: %0d entries, %0d markers flagged, %0d checked against transmitted symbols", rx_count,
             rx_markers, rx_checked_tx);
  endtask

  // The last access before a lane reset writes the lock threshold and leaves reg_ack high, so a
  // lane that kept its acknowledge through the flush would repeat the write after the reset.
  task automatic write_before_lane_reset();
    logic [31:0] data;
    if (reg_ack !== 1'b0)
      read_register(REG_MARKER_CONFIG, data);
    program_gains(14, 7, 51);
    if (reg_ack !== 1'b1)
      fail("reg_ack should be high after an odd number of accesses");
  endtask

  int reads_across_reset = 0;

  // A read whose acknowledge reaches the host no later than the lane's reset flag gets OKAY with
  // the value read before the reset, so reg_rdata must hold until the host has sampled it. With a
  // delay of 0 the reset follows the acknowledge toggle at once, in the same lane cycle.
  task automatic read_across_lane_reset(input logic [31:0] value, input int delay_cycles);
    logic [31:0] data;
    int status;
    realtime reset_time;
    realtime sample_time;

    write_register(REG_MARKER_LOW, value);
    read_register(REG_CONTROL, data);
    fork
      begin
        lane_access(1'b0, REG_MARKER_LOW, 32'h0, data, status);
        sample_time = $realtime;
      end
      begin
        @(reg_ack);
        if (delay_cycles > 0) begin
          lane_cycles(delay_cycles);
          #0.1;
        end
        lane_reset_expected = 1'b1;
        lane_rst_n = 1'b0;
        reset_time = $realtime;
      end
    join
    reads_across_reset++;
    if (reset_time >= sample_time)
      fail($sformatf("read data sampled at %0.3f ns, before the lane reset at %0.3f ns", sample_time, reset_time));
    if (status != 0)
      fail($sformatf("read with the lane reset %0d cycles after its acknowledge ended with status %0d", delay_cycles,
                     status));
    else if (data != value)
      fail($sformatf("read with the lane reset %0d cycles after its acknowledge returned %h, the register held %h",
                     delay_cycles, data, value));

    lane_cycles(12);
    @(negedge lane_clk);
    lane_rst_n = 1'b1;
    model_lock_exact = 1'b0;
    shadow_reset();
    lane_cycles(3);
    lane_reset_expected = 1'b0;
    expect_register(REG_MARKER_LOW, 32'hFFFF_FFFF, DEFAULT_MARKER[31:0], "MARKER_LOW after the lane reset");
  endtask

  task automatic run_lane_reset();
    logic [31:0] data;
    bring_up_analog(64);
    wait_entries(1, 3000);
    lane_cycles(300);
    expect_register(REG_MARKER_CONFIG, 32'hFFFF_FFFF, 32'h0003_0040, "before the lane reset");
    write_before_lane_reset();

    // lane reset with its clock running
    @(negedge lane_clk);
    lane_rst_n = 1'b0;
    lane_reset_expected = 1'b1;
    phase_check = 1'b0;
    model_lock_exact = 1'b0;
    #0.05;
    if (reg_lane_reset !== 1'b1)
      fail("reg_lane_reset did not follow lane_rst_n at once");
    lane_cycles(3);
    if (phase_code != 8'd0)
      fail("phase_code not cleared by the lane reset");
    core_cycles(8);
    rx_expect_none = 1'b1;
    lane_cycles(20);
    @(negedge lane_clk);
    lane_rst_n = 1'b1;
    rx_expect_none = 1'b0;
    rx_synced = 1'b0;
    rx_resync_allowed = 1'b1;
    shadow_reset();
    lane_cycles(3);
    lane_reset_expected = 1'b0;
    // access in the first host cycle after the reset ends
    @(posedge host_clk);
    program_spacing(64, 3);
    expect_register(REG_MARKER_CONFIG, 32'hFFFF_FFFF, 32'h0003_0040, "first access after lane reset");
    expect_register(REG_LOOP_GAIN, 32'hFFFF_FFFF, 32'h0050_070E, "LOOP_GAIN after the lane reset");
    program_channel();
    wait_entries(1, 3000);
    lane_cycles(400);
    check_status_locked(rx_offset, 1'b0);

    // lane reset while lane_clk is stopped
    write_before_lane_reset();
    @(negedge lane_clk);
    lane_running = 1'b0;
    lane_reset_expected = 1'b1;
    #3.1;
    lane_rst_n = 1'b0;
    #0.05;
    if (reg_lane_reset !== 1'b1)
      fail("reg_lane_reset did not follow lane_rst_n with lane_clk stopped");
    core_cycles(8);
    rx_expect_none = 1'b1;
    core_cycles(32);
    lane_rst_n = 1'b1;
    core_cycles(20);
    if (reg_lane_reset !== 1'b1)
      fail("lane reset released without a lane_clk edge");
    if (rx_valid)
      fail("entries arrive while the lane is held in reset");
    rx_expect_none = 1'b0;
    rx_synced = 1'b0;
    rx_resync_allowed = 1'b1;
    // access waiting for the stopped lane
    fork
      begin
        @(posedge host_clk);
        program_spacing(64, 3);
      end
      begin
        host_cycles(30);
        shadow_reset();
        lane_running = 1'b1;
        // two edges in reset, and a third that adds the cleared frequency and proportional terms
        lane_cycles(3);
        #0.1;
        if (phase_code != 8'd0)
          fail("phase_code not cleared once the stopped lane restarted");
        lane_cycles(1);
        lane_reset_expected = 1'b0;
      end
    join
    expect_register(REG_MARKER_CONFIG, 32'hFFFF_FFFF, 32'h0003_0040, "access across a stopped lane reset");
    program_channel();
    wait_entries(1, 3000);
    lane_cycles(400);
    check_status_locked(rx_offset, 1'b0);
    read_register(REG_LOOP_GAIN, data);
    if (data != 32'h0050_070E)
      fail($sformatf("LOOP_GAIN %h after the stopped lane reset", data));

    // shortest lane reset: a glitch between two edges still resets for two edges
    write_before_lane_reset();
    @(negedge lane_clk);
    lane_rst_n = 1'b0;
    lane_reset_expected = 1'b1;
    #0.2;
    lane_rst_n = 1'b1;
    shadow_reset();
    lane_cycles(4);
    lane_reset_expected = 1'b0;
    core_cycles(16);
    rx_synced = 1'b0;
    rx_resync_allowed = 1'b1;
    host_cycles(30);
    program_spacing(64, 3);
    expect_register(REG_LOOP_GAIN, 32'hFFFF_FFFF, 32'h0050_070E, "LOOP_GAIN after the short lane reset");
    program_channel();
    wait_entries(1, 3000);
    lane_cycles(200);
    check_status_locked(rx_offset, 1'b0);
    $display("lane_reset: %0d entries, %0d checked against transmitted symbols", rx_count, rx_checked_tx);
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    bring_up_analog(64);
    wait_entries(1, 3000);
    lane_cycles(300);

    // core reset mid-traffic
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    rx_synced = 1'b0;
    rx_resync_allowed = 1'b1;
    rx_check_offset = 1'b1;
    rx_last_hist_entry = -1;
    // the aligner stays locked, so the buffer model predicts every rx_valid from here on
    buffer_model_writes = 1'b1;
    core_cycles(3);
    if (rx_valid)
      fail("rx_valid during core reset");
    buffer_model_check = 1'b1;
    core_cycles(20);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(posedge core_clk);
    core_in_reset = 1'b0;
    core_quiet = 1;
    // access in the first host cycle after the reset ends
    @(posedge host_clk);
    read_register(REG_MARKER_CONFIG, data);
    if (data != 32'h0003_0040)
      fail($sformatf("MARKER_CONFIG %h after core reset", data));
    wait_entries(1, 200);
    lane_cycles(800);
    check_status_locked(rx_offset, 1'b1);
    check_loop_registers();

    // shortest core reset: a glitch between two edges
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    rx_synced = 1'b0;
    rx_resync_allowed = 1'b1;
    #0.2;
    core_rst_n = 1'b1;
    core_cycles(3);
    core_in_reset = 1'b0;
    core_quiet = 1;
    wait_entries(1, 200);
    lane_cycles(200);
    check_status_locked(rx_offset, 1'b1);
    $display("core_reset: %0d entries, %0d checked against transmitted symbols, rx_valid compared in %0d core cycles%s",
             rx_count, rx_checked_tx, buffer_model_compared, clock_edges_met ? " (some clock edges coincided)" : "");
  endtask

  // reset values, fields, read-only words, controls
  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] masks[14];
    logic [31:0] resets[11];
    logic [31:0] patterns[4];
    int status;

    reset_all();
    // taps at and above T read 0, timing taps at and above T+1 too
    masks = '{32'h0000_FF03, 32'h00FF_0F0F, 32'h0000_FFFF, 32'h003F_3F3F, 32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_FFFF,
              32'hFFFF_FFFF, 32'h0000_FFFF, 32'h0007_FFFF, 32'h0000_0F1F, 32'h0000_1F07, 32'hFFFF_FFFF, 32'h0000_037F};
    if (TAPS >= 3) begin
      masks[2] = 32'h00FF_FFFF;
      masks[3] = 32'h3F3F_3F3F;
    end
    if (TAPS == 4) begin
      masks[2] = 32'hFFFF_FFFF;
      masks[4] = 32'h0000_003F;
    end
    resets = '{32'h0000_0000, 32'h0050_070E, 32'h0000_1000, 32'h3E12_123E & masks[3], 32'h0000_0000, 32'h0000_FF00,
               32'h0000_0100, DEFAULT_MARKER[31:0], {16'h0, DEFAULT_MARKER[47:32]}, 32'h0003_0400, 32'h0000_020C};
    patterns = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0000};

    for (int address = 0; address < 11; address++)
      expect_register(6'(address), 32'hFFFF_FFFF, resets[address], "reset value");
    expect_register(REG_STATUS, 32'h0000_0006, 32'h0, "STATUS after reset");
    expect_register(REG_PHASE, 32'hFFFF_FFFF, 32'h0, "PHASE after reset");
    for (int address = 14; address < 64; address++)
      expect_register(6'(address), 32'hFFFF_FFFF, 32'h0, "unused word");

    // zero words give zero votes, so three windows later the loop shows locked
    while (lane_edge < cycle_zero + 3 * 256 + 16)
      @(posedge lane_clk);
    expect_register(REG_VOTES, 32'h0000_FFFF, 32'h0000_0300, "lock count after three quiet windows");
    expect_register(REG_STATUS, 32'h0000_0007, 32'h0000_0001, "loop locked on quiet input");

    // every field with four patterns
    for (int p = 0; p < 4; p++) begin
      for (int address = 1; address < 64; address++) begin
        if (address == REG_STATUS)
          continue;
        write_register(6'(address), patterns[p]);
      end
      for (int address = 1; address < 11; address++) begin
        if (address == REG_HISTOGRAM_CONFIG && patterns[p][4:0] > 5'd23)
          continue;
        if (address == REG_MARKER_CONFIG && patterns[p][15:0] < 16'd2)
          continue;
        expect_register(6'(address), 32'hFFFF_FFFF, patterns[p] & masks[address], "written value");
      end
      for (int address = 14; address < 64; address++)
        expect_register(6'(address), 32'hFFFF_FFFF, 32'h0, "unused word after write");
    end
    write_register(REG_HISTOGRAM_CONFIG, 32'h0000_0317);
    expect_register(REG_HISTOGRAM_CONFIG, 32'hFFFF_FFFF, 32'h0000_0317, "last histogram position");
    write_register(REG_CONTROL, 32'hFFFF_FFFF);
    expect_register(REG_CONTROL, 32'hFFFF_FFFF, masks[0], "CONTROL written");

    // reads in flight at a lane reset
    read_across_lane_reset(32'hC3A5_1E69, 0);
    read_across_lane_reset(32'h6D0B_F284, 1);
    read_across_lane_reset(32'h1F2E_3D4C, 2);
    read_across_lane_reset(32'h8B7A_6958, 3);

    // manual code
    write_register(REG_CONTROL, 32'h0000_A702);
    lane_cycles(4);
    if (phase_code != 8'hA7)
      fail($sformatf("manual code A7 gives phase_code %h", phase_code));
    expect_register(REG_PHASE, 32'h0000_00FF, 32'h0000_00A7, "PHASE in manual mode");
    write_register(REG_CONTROL, 32'h0000_3C02);
    lane_cycles(4);
    if (phase_code != 8'h3C)
      fail($sformatf("manual code 3C gives phase_code %h", phase_code));

    // traffic on clean levels
    write_register(REG_CONTROL, 32'h0000_3C01);
    for (int address = 1; address < 11; address++)
      write_register(6'(address), resets[address]);
    shadow_reset();
    // a spacing that is no multiple of 8 walks every low countdown bit
    program_spacing(29, 3);
    write_register(REG_HISTOGRAM_CONFIG, 32'h0000_0005);
    hist_position = 5;
    hist_shift = 0;
    tx_spacing = 29;
    tx_marker_first = 24 * (lane_edge + 40) + 13;
    clean_lag = 0;
    // one wrong bit in the second marker sends the aligner from ACQUIRE back to SEARCH, so it
    // locks on markers 2 to 4 and delivers from the word after marker 4
    forced_marker_flips[1] = spread_flips(1);
    rx_expected_resync = tx_marker_first + 24 * tx_spacing * 4 + 24;
    front_mode = FRONT_CLEAN;

    // hold against live votes
    lane_cycles(300);
    if (phase_code != 8'h3C)
      fail($sformatf("phase_code %h moved while the loop was held", phase_code));
    expect_register(REG_PHASE, 32'h0000_00FF, 32'h0000_003C, "PHASE in hold");
    write_register(REG_CONTROL, 32'h0000_0000);
    wait_entries(40, 3000);
    read_register(REG_STATUS, data);
    if (data[1] != 1'b1 || int'(data[12:8]) != rx_offset)
      fail($sformatf("STATUS %h with the aligner locked at offset %0d", data, rx_offset));

    // every histogram position, with shifts that keep the four levels apart
    for (int position = 0; position < 24; position++) begin
      hist_settling = 1'b1;
      write_register(REG_HISTOGRAM_CONFIG, {20'h0, 4'(1 + (position * 3) % 7), 3'b000, 5'(position)});
      hist_position = position;
      hist_shift = 1 + (position * 3) % 7;
      lane_cycles(20);
      core_cycles(12);
      hist_settling = 1'b0;
      wait_entries(24, 200);
    end

    // overflow with core_clk stopped
    @(negedge core_clk);
    core_running = 1'b0;
    lane_cycles(40);
    rx_gap_allowed = 1'b1;
    core_running = 1'b1;
    core_cycles(30);
    if (rx_gap_allowed)
      fail("no words were dropped while core_clk was stopped");
    read_register(REG_STATUS, data);
    if (data[2] != 1'b1)
      fail($sformatf("STATUS %h: overflow not flagged after the buffer filled", data));
    write_register(REG_STATUS, 32'h0000_0000);
    expect_register(REG_STATUS, 32'h0000_0004, 32'h0000_0004, "overflow kept by a write of 0");
    write_register(REG_STATUS, 32'h0000_0004);
    expect_register(REG_STATUS, 32'h0000_0006, 32'h0000_0002, "overflow cleared by a write of 1");
    wait_entries(40, 300);

    // host reset flags
    read_register(REG_MARKER_CONFIG, data);
    host_reset = 1'b1;
    host_cycles(2);
    host_cycles(6);
    if (reg_lane_flush !== 1'b1)
      fail("lane does not flush while the host is in reset");
    if (reg_ack !== 1'b0)
      fail("reg_ack not cleared while the host side resets");
    host_reset = 1'b0;
    host_cycles(20);
    if (reg_lane_flush !== 1'b0 || reg_lane_pending !== 1'b0)
      fail("lane handshake flags stay up after the host reset ended");
    expect_register(REG_MARKER_CONFIG, 32'hFFFF_FFFF, 32'h0003_001D, "kept through host reset");

    // access cut by a host reset
    fork
      begin
        lane_access(1'b1, REG_SLICE_HIGH, 32'h0000_0123, data, status);
      end
      begin
        host_cycles(4);
        host_reset = 1'b1;
        host_cycles(3);
        host_reset = 1'b0;
      end
    join
    read_register(REG_SLICE_HIGH, data);
    if (data != 32'h0000_0123 && data != 32'h0000_0100)
      fail($sformatf("SLICE_HIGH %h after a write cut by host reset", data));
    write_register(REG_SLICE_HIGH, 32'h0000_0100);
    expect_register(REG_SLICE_HIGH, 32'hFFFF_FFFF, 32'h0000_0100, "write after host reset");
    $display("registers: %0d accesses, %0d entries, %0d reads across a lane reset", accesses, rx_count,
             reads_across_reset);
  endtask

  // reset handshakes at the partition edge

  localparam logic [31:0] LOOP_GAIN_RESET = 32'h0050_070E;
  localparam logic [31:0] LOOP_GAIN_WRITTEN = 32'h0093_0E01;

  // A lane reset a few ns after the host toggles a write request: the register ends at its reset
  // value, and the lane performs the write at most once and never after the reset.
  task automatic short_lane_reset(input int try_index, input real length, input real delay, inout int failures,
                                  inout int answered);
    logic [31:0] data;
    int status;
    longint accesses_before;
    longint performed;
    realtime reset_time;
    string name;
    int errors_before;

    name = $sformatf("lane_reset_write try %0d (reset %0.1f ns, %0.1f ns after the request)", try_index, length, delay);
    errors_before = errors;
    if (reg_ack !== 1'b0)
      read_register(REG_MARKER_CONFIG, data);
    accesses_before = lane_accesses;
    reset_time = 0.0;

    fork
      lane_access(1'b1, REG_LOOP_GAIN, LOOP_GAIN_WRITTEN, data, status);
      begin
        @(reg_req);
        #(delay);
        lane_reset_expected = 1'b1;
        lane_rst_n = 1'b0;
        reset_time = $realtime;
        #(length);
        lane_rst_n = 1'b1;
      end
    join
    model_lock_exact = 1'b0;
    shadow_reset();
    lane_cycles(4);
    lane_reset_expected = 1'b0;

    // handshake settled: the host's flush has fallen, so the lane has left pending
    do @(posedge host_clk); while (host_held || host_held_last || reg_lane_pending);
    host_cycles(2);
    performed = lane_accesses - accesses_before;
    if (status == 0)
      answered++;
    if (status == 2)
      fail($sformatf("%s: the write got no acknowledge and no flush", name));
    if (performed > 1)
      fail($sformatf("%s: the write was performed %0d times", name, performed));
    if (performed > 0 && lane_access_time > reset_time)
      fail($sformatf("%s: the write was performed at %0.3f ns, after the lane reset at %0.3f ns", name,
                     lane_access_time, reset_time));
    read_register(REG_LOOP_GAIN, data);
    if (data != LOOP_GAIN_RESET)
      fail($sformatf("%s: LOOP_GAIN reads %h after the reset, expected %h", name, data, LOOP_GAIN_RESET));
    if (errors != errors_before)
      failures++;
  endtask

  // A host reset during which lane_clk stops once the lane's flush flag has risen: the lane
  // cleared its acknowledge at that edge, so a read after the host reset must find the cleared
  // acknowledge and time out. A clock that stops before the flush leaves the host pending.
  task automatic host_reset_stopped_lane(input int try_index, input real stop_cycles, input int leave_cycles,
                                         inout int failures, inout int timeouts, inout int held);
    logic [31:0] data;
    int status;
    bit flushed;
    string name;
    int errors_before;

    name = $sformatf("host_reset_stop try %0d (stop %0.1f lane cycles after the host reset, leave %0d hclk later)",
                     try_index, stop_cycles, leave_cycles);
    errors_before = errors;
    if (reg_ack !== 1'b1)
      read_register(REG_MARKER_CONFIG, data);
    host_cycles(2);

    // host_reset rises just after an hclk edge, so reg_host_reset follows a whole hclk later
    @(posedge host_clk);
    #0.1;
    host_reset = 1'b1;
    #(stop_cycles * LANE_PERIOD);
    lane_running = 1'b0;
    // the clock stops at its next falling edge, within a lane cycle
    #(LANE_PERIOD);
    flushed = reg_lane_flush;
    host_cycles(leave_cycles);
    host_reset = 1'b0;

    // pending falls once the host sees the lane's flush
    for (int i = 0; i < 16 && (host_held || host_held_last || host_clear); i++)
      @(posedge host_clk);
    if (host_held || host_held_last) begin
      held++;
      if (flushed)
        fail($sformatf("%s: host still pending although the lane flushed", name));
    end else begin
      if (ack_seen !== 1'b0)
        fail($sformatf("%s: reg_ack %b after the lane flushed, the cleared state is 0", name, ack_seen));
      // a stopped lane cannot answer, so a short wait will do
      access_limit = 32;
      lane_access(1'b0, REG_LOOP_GAIN, 32'h0, data, status);
      access_limit = 400;
      if (status == 2)
        timeouts++;
      else
        fail($sformatf("%s: read of the stopped lane ended with status %0d, reg_rdata %h", name, status, data));
    end

    // the lane answers once it runs again
    lane_running = 1'b1;
    host_cycles(24);
    if (errors != errors_before)
      failures++;
  endtask

  // entries around a core reset with lane_clk stopped
  bit entries_forbidden = 1'b0;
  bit entries_recorded = 1'b0;
  bit entries_compared = 1'b0;
  bit delivered_before [logic [47:0]];
  int entries_while_stopped = 0;
  int entries_old_while_stopped = 0;
  int entries_again = 0;
  int entries_new = 0;
  logic [47:0] first_stopped_entry = '0;
  logic [47:0] first_old_entry = '0;

  always @(posedge core_clk) begin : stop_monitor
    if (rx_valid && !rx_marker) begin
      if (entries_recorded)
        delivered_before[rx_data] = 1'b1;
      if (entries_forbidden) begin
        if (entries_while_stopped == 0)
          first_stopped_entry = rx_data;
        entries_while_stopped++;
      end
      if ((entries_forbidden || entries_compared) && delivered_before.exists(rx_data)) begin
        if (entries_old_while_stopped == 0 && entries_again == 0)
          first_old_entry = rx_data;
        if (entries_forbidden)
          entries_old_while_stopped++;
        else
          entries_again++;
      end else if (entries_compared) begin
        entries_new++;
      end
    end
  end

  // The core reset pin falls at a chosen phase of lane_clk, which then stops once the write side
  // may have flushed; no entry may come out while the lane is stopped, and none delivered before
  // the reset may come out after it.
  task automatic core_reset_stopped_lane(input int try_index, input int reset_cycles, input real stop_cycles,
                                         input real phase, inout int failures);
    string name;
    int errors_before;

    name = $sformatf("core_reset_stop try %0d (reset %0d core cycles, stop %0.1f lane cycles after it, phase %0.2f)",
                     try_index, reset_cycles, stop_cycles, phase);
    errors_before = errors;
    delivered_before.delete();
    entries_while_stopped = 0;
    entries_old_while_stopped = 0;
    entries_again = 0;
    entries_new = 0;
    entries_recorded = 1'b1;
    core_cycles(32);

    @(posedge lane_clk);
    #(phase * LANE_PERIOD);
    core_rst_n = 1'b0;
    entries_recorded = 1'b0;
    fork
      begin
        #(reset_cycles * CORE_PERIOD);
        core_rst_n = 1'b1;
      end
      begin
        #(stop_cycles * LANE_PERIOD);
        lane_running = 1'b0;
      end
    join
    // the output registers may still hold an entry read before the pin fell
    @(posedge core_clk);
    @(negedge core_clk);
    entries_forbidden = 1'b1;
    core_cycles(40);
    entries_forbidden = 1'b0;

    entries_compared = 1'b1;
    lane_running = 1'b1;
    core_cycles(40);
    entries_compared = 1'b0;

    if (entries_while_stopped > 0)
      fail($sformatf("%s: %0d entries while lane_clk was stopped, the first %h", name, entries_while_stopped,
                     first_stopped_entry));
    if (entries_old_while_stopped + entries_again > 0)
      fail($sformatf("%s: %0d entries delivered before the reset came again (%0d while lane_clk was stopped), the first %h",
                     name, entries_old_while_stopped + entries_again, entries_old_while_stopped, first_old_entry));
    if (entries_new == 0)
      fail($sformatf("%s: no new entry after lane_clk restarted", name));

    // a core reset with both clocks running brings both pointers back to 0
    if (errors != errors_before) begin
      failures++;
      @(negedge core_clk);
      core_rst_n = 1'b0;
      core_cycles(2);
      core_rst_n = 1'b1;
      core_cycles(60);
    end
  endtask

  task automatic run_reset_handshake();
    int tries;
    int failures;
    int answered;
    int timeouts;
    int held;

    reset_all();

    // short lane resets against a write
    tries = 0;
    failures = 0;
    answered = 0;
    for (int length = 1; length <= 7; length++)
      for (int delay = 0; delay <= 15; delay++) begin
        short_lane_reset(tries, 0.9 * length, 0.5 * delay, failures, answered);
        tries++;
      end
    $display("lane_reset_write: %0d tries, %0d failures, %0d writes acknowledged before the flush, %0d dropped by it",
             tries, failures, answered, tries - answered);

    // host resets with lane_clk stopping
    tries = 0;
    failures = 0;
    timeouts = 0;
    held = 0;
    for (int stop = 0; stop <= 10; stop++)
      for (int leave = 0; leave <= 2; leave++) begin
        host_reset_stopped_lane(tries, 4.5 + 0.1 * stop, leave, failures, timeouts, held);
        tries++;
      end
    expect_register(REG_LOOP_GAIN, 32'hFFFF_FFFF, LOOP_GAIN_RESET, "LOOP_GAIN after the host resets");
    $display("host_reset_stop: %0d tries, %0d failures, %0d reads timed out, %0d with the lane stopped before its flush",
             tries, failures, timeouts, held);

    // a locked lane on clean levels writes every cycle
    program_spacing(16, 3);
    tx_spacing = 16;
    tx_marker_first = 24 * (lane_edge + 40) + 13;
    clean_lag = 0;
    front_mode = FRONT_CLEAN;
    wait_entries(24, 1000);

    // core resets with lane_clk stopping, at phases spread by the golden ratio
    rx_paused = 1'b1;
    tries = 0;
    failures = 0;
    for (int t = 0; t < 48; t++) begin
      core_reset_stopped_lane(t, 1 + (t / 6) % 3, 2.6 + 0.1 * (t % 6), 0.05 + 0.9 * ((0.618 * t) - $floor(0.618 * t)),
                              failures);
      tries++;
    end
    $display("core_reset_stop: %0d tries, %0d failures", tries, failures);

    // entries follow the bench model again after a core reset
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    rx_synced = 1'b0;
    rx_resync_allowed = 1'b1;
    core_cycles(2);
    core_rst_n = 1'b1;
    core_cycles(3);
    core_in_reset = 1'b0;
    core_quiet = 1;
    rx_paused = 1'b0;
    wait_entries(24, 300);
  endtask

  // main

  initial begin : main
    real period;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "lock";
    if ($value$plusargs("period_ns=%f", period))
      $display("period_ns %0.4f given; lane_clk runs at %0.4f ns", period, LANE_PERIOD);
    for (int k = 0; k < 24; k++)
      model_x_previous[k] = 0;
    $display("cdr_lane_tb: test %s", test_name);
    case (test_name)
      "vectors": run_vectors();
      "lock": run_lock();
      "ppm_plus": run_ppm(200.0);
      "ppm_minus": run_ppm(-200.0);
      "latency": run_latency();
      "marker_errors": run_marker_errors();
      "lane_reset": run_lane_reset();
      "core_reset": run_core_reset();
      "registers": run_registers();
      "reset_handshake": run_reset_handshake();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%0d phase codes compared, %0d entries checked, %0d register accesses", phase_compared, rx_count, accesses);
    finish_bench();
  end

  // watchdog
  initial begin
    string name;
    real limit_us;
    limit_us = 20.0;
    if ($value$plusargs("test=%s", name) && name == "reset_handshake")
      limit_us = 40.0;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run did not finish within %0.0f us", limit_us));
    finish_bench();
  end

endmodule
