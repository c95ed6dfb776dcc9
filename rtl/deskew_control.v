// Read control of the eight deskew rows, placed at the middle of the row column. It compares each
// row's readable count with the steps issued so far and issues a read step when every row holds a
// word and the output FIFOs have room for every word in flight. Overflow, marker flags that
// disagree within one step, a lane reset or a request clear all rows, which then wait for their
// next marker.

module deskew_control (
  input             clk,
  input             reset,

  // output stage
  input             fec_ready,
  output reg        fec_valid,

  // global control from hclk
  input             deskew_enable,
  input             realign_request,
  input             crossing_hold,
  input             crossing_clear,

  // from the rows
  input      [55:0] readable_count,
  input      [7:0]  step_marker,
  input      [7:0]  overflow,
  input      [7:0]  started,
  input      [7:0]  lane_flush,

  // to the rows
  output reg        step,
  output reg        clear,

  // status to hclk
  output reg        aligned,
  output reg [7:0]  marker_seen,
  output reg [7:0]  overflow_sticky,
  output reg [7:0]  realign_count_gray
);

  // Words between a step decision and the FIFO write, plus one
  localparam [2:0] FIFO_DEPTH = 3'd4;
  localparam [2:0] CLEAR_CYCLES = 3'd7;

  reg [55:0] readable_root;
  reg [7:0]  marker_root;
  reg [7:0]  overflow_root;
  reg [7:0]  flush_root;
  reg [6:0]  issued_count;
  reg [2:0]  outstanding;
  reg        fec_ready_q;
  reg        fec_valid_q;
  reg        step_pipe;
  reg [1:0]  stored_count;
  reg [2:0]  clear_timer;
  reg        realign_seen;
  reg [7:0]  realign_count;

  wire       enable_sync;
  wire       request_sync;

  // Tree root registers
  always @(posedge clk) begin
    if (reset) begin
      readable_root <= 56'd0;
      marker_root <= 8'd0;
      overflow_root <= 8'd0;
      flush_root <= 8'd0;
      marker_seen <= 8'd0;
    end else begin
      readable_root <= readable_count;
      marker_root <= step_marker;
      overflow_root <= overflow;
      flush_root <= lane_flush;
      marker_seen <= started;
    end
  end

  synchronizer #(.WIDTH(2)) u_control_sync (
    .clk (clk),
    .d   ({realign_request, deskew_enable}),
    .q   ({request_sync, enable_sync})
  );

  // Realign request handshake
  wire realign_pulse = ~crossing_hold & (request_sync != realign_seen);

  always @(posedge clk) begin
    if (reset | crossing_clear)
      realign_seen <= 1'b0;
    else if (realign_pulse)
      realign_seen <= request_sync;
  end

  // Realign causes
  wire markers_disagree = (|marker_root) & ~(&marker_root);
  wire realign_event = (|overflow_root) | markers_disagree | (|flush_root) | realign_pulse;
  wire realign_cause = realign_event | ~enable_sync;
  wire clearing = realign_cause | (clear_timer != 3'd0);
  wire [7:0] count_next = realign_count + 8'd1;

  always @(posedge clk) begin
    if (reset) begin
      clear_timer <= CLEAR_CYCLES;
      clear <= 1'b1;
      realign_count <= 8'd0;
      realign_count_gray <= 8'd0;
      overflow_sticky <= 8'd0;
    end else begin
      if (realign_cause)
        clear_timer <= CLEAR_CYCLES;
      else if (clear_timer != 3'd0)
        clear_timer <= clear_timer - 3'd1;
      clear <= clearing;

      // Counted once per realign, not while disabled
      if (realign_event & enable_sync & (clear_timer == 3'd0) & (realign_count != 8'hFF)) begin
        realign_count <= count_next;
        realign_count_gray <= count_next ^ {1'b0, count_next[7:1]};
      end

      overflow_sticky <= overflow_sticky | overflow_root;
    end
  end

  // Read step
  reg [7:0] row_ready;
  integer row;
  always @* begin
    for (row = 0; row < 8; row = row + 1)
      row_ready[row] = readable_root[7*row +: 7] != issued_count;
  end

  wire fifo_room = (outstanding < FIFO_DEPTH) | (fec_ready_q & fec_valid_q);
  wire issue = ~clearing & (&row_ready) & fifo_room;

  always @(posedge clk) begin
    if (reset) begin
      step <= 1'b0;
      issued_count <= 7'd0;
      aligned <= 1'b0;
    end else begin
      step <= issue;
      if (clearing)
        issued_count <= 7'd0;
      else if (issue)
        issued_count <= issued_count + 7'd1;
      aligned <= ~clearing & (aligned | issue);
    end
  end

  // Words issued and not yet seen leaving, from the registered copy of fec_ready
  always @(posedge clk) begin
    if (reset) begin
      fec_ready_q <= 1'b0;
      fec_valid_q <= 1'b0;
      outstanding <= 3'd0;
    end else begin
      fec_ready_q <= fec_ready;
      fec_valid_q <= fec_valid;
      outstanding <= outstanding + {2'd0, issue} - {2'd0, fec_ready_q & fec_valid_q};
    end
  end

  // Copy of the row FIFO occupancy. fec_valid takes the pin directly, like the row FIFO pops, so
  // it must sit beside the fec_ready pin.
  wire       stored_any = (stored_count != 2'd0);
  wire [1:0] count_taken = stored_any ? stored_count - 2'd1 + {1'b0, step_pipe} : 2'd0;
  wire [1:0] count_kept = fec_valid ? stored_count + {1'b0, step_pipe} : count_taken;

  // Both candidates are kept as cut points in logic mapping, so fec_ready passes one gate level.
  (* keep *) wire       valid_if_taken = ~reset & (stored_any | step_pipe);
  (* keep *) wire       valid_if_kept = ~reset & (fec_valid | stored_any | step_pipe);
  (* keep *) wire [1:0] count_if_taken = reset ? 2'd0 : count_taken;
  (* keep *) wire [1:0] count_if_kept = reset ? 2'd0 : count_kept;

  always @(posedge clk) begin
    if (reset)
      step_pipe <= 1'b0;
    else
      step_pipe <= step;
  end

  always @(posedge clk) begin
    fec_valid <= fec_ready ? valid_if_taken : valid_if_kept;
    stored_count <= fec_ready ? count_if_taken : count_if_kept;
  end

endmodule
