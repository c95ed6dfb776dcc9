// hclk side of one row: the handshakes to the lane's registers and to the row's histogram, the
// histogram clear and freeze, and the lane clock watch. Every crossing of the row starts and ends
// beside the row, so only synchronous hclk paths run to the AHB region. A lane access that times
// out after its request went out keeps the request frozen, and the bridge then answers every lane
// access with an error until the acknowledge catches up or the lane is reset.

module lane_bridge (
  input             hclk,
  input             hresetn,
  input             scan_en,

  // from the AHB slave
  input             lane_start,
  input             histogram_start,
  input             access_write,
  input      [5:0]  access_address,
  input      [31:0] access_write_data,
  input      [7:0]  histogram_bin,
  input             access_timeout,
  output reg        access_done,
  output reg        access_error,
  output reg [31:0] access_read_data,

  // from the top registers
  input             clear_start,
  input             freeze,
  output            clear_busy,
  input             host_hold,
  input             host_clear,
  input             host_flush,

  // status
  output reg        timed_out,
  output            lane_in_reset,
  output            lane_running,

  // lane register handshake
  output reg        reg_req,
  output reg        reg_write,
  output reg [5:0]  reg_addr,
  output reg [31:0] reg_wdata,
  input             reg_ack,
  input      [31:0] reg_rdata,
  input             reg_lane_reset,
  input             reg_lane_pending,
  input             reg_lane_flush,
  output reg        reg_host_reset,
  output            reg_host_pending,
  output            reg_host_flush,
  input             lane_active,

  // histogram handshake
  output reg        histogram_request,
  output reg [7:0]  histogram_address,
  input             histogram_acknowledge,
  input      [31:0] histogram_data,
  output reg        clear_request,
  input             clear_acknowledge,
  output reg        freeze_row
);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] WAIT_IDLE = 2'd1;
  localparam [1:0] ISSUE = 2'd2;
  localparam [1:0] WAIT_ACK = 2'd3;

  reg [1:0]  state;
  reg        histogram_access;
  reg        clear_wanted;
  reg        active_previous;
  reg [6:0]  active_age;

  wire       lane_hold;
  wire       lane_clear;
  wire       ack_sync;
  wire       histogram_ack_sync;
  wire       clear_ack_sync;
  wire       active_sync;
  wire       fields_clk;
  wire       address_clk;
  wire       read_data_clk;

  // hresetn is released on an hclk edge, so its registered copy is this side's reset flag
  always @(posedge hclk)
    reg_host_reset <= ~hresetn;

  crossing_reset u_crossing (
    .clk             (hclk),
    .local_reset     (reg_host_reset),
    .partner_reset   (reg_lane_reset),
    .partner_pending (reg_lane_pending),
    .partner_flush   (reg_lane_flush),
    .pending         (reg_host_pending),
    .flush           (reg_host_flush),
    .hold            (lane_hold),
    .clear           (lane_clear)
  );

  assign lane_in_reset = reg_host_flush;

  synchronizer #(.WIDTH(4)) u_row_sync (
    .clk (hclk),
    .d   ({lane_active, clear_acknowledge, histogram_acknowledge, reg_ack}),
    .q   ({active_sync, clear_ack_sync, histogram_ack_sync, ack_sync})
  );

  // The access in progress, a lane or a histogram one
  wire lane_acknowledged = (ack_sync == reg_req);
  wire histogram_open = (histogram_ack_sync != histogram_request);
  wire hold = histogram_access ? host_hold : lane_hold;
  wire partner_flush = histogram_access ? host_flush : reg_host_flush;
  wire acknowledged = histogram_access ? ~histogram_open : lane_acknowledged;

  // Fields are taken only once the far side holds no request, so an old request never meets
  // new fields; the AHB slave keeps the access inputs stable while it waits.
  wire capture = (state == WAIT_IDLE) & ~hold & ~partner_flush & ~access_timeout;

  clock_gate u_fields_gate (
    .clk         (hclk),
    .enable      (capture & ~histogram_access),
    .test_enable (scan_en),
    .gated_clk   (fields_clk)
  );

  always @(posedge fields_clk) begin
    reg_write <= access_write;
    reg_addr <= access_address;
    reg_wdata <= access_write_data;
  end

  clock_gate u_address_gate (
    .clk         (hclk),
    .enable      (capture & histogram_access),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always @(posedge address_clk)
    histogram_address <= histogram_bin;

  // Request toggles, held over this side's reset
  always @(posedge hclk) begin
    if (lane_clear)
      reg_req <= 1'b0;
    else if (hresetn & (state == ISSUE) & ~histogram_access)
      reg_req <= ~reg_req;
  end

  always @(posedge hclk) begin
    if (host_clear) begin
      histogram_request <= 1'b0;
      clear_request <= 1'b0;
    end else if (hresetn) begin
      if ((state == ISSUE) & histogram_access)
        histogram_request <= ~histogram_request;
      if (clear_wanted & ~host_hold)
        clear_request <= ~clear_request;
    end
  end

  // Access sequence
  always @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
      histogram_access <= 1'b0;
      timed_out <= 1'b0;
      access_done <= 1'b0;
      access_error <= 1'b0;
    end else begin
      access_done <= 1'b0;
      access_error <= 1'b0;

      case (state)
        IDLE: begin
          if (lane_start) begin
            histogram_access <= 1'b0;
            if (reg_host_flush | timed_out) begin
              access_done <= 1'b1;
              access_error <= 1'b1;
            end else
              state <= WAIT_IDLE;
          end else if (histogram_start) begin
            histogram_access <= 1'b1;
            if (host_flush | (histogram_open & ~host_hold)) begin
              access_done <= 1'b1;
              access_error <= 1'b1;
            end else
              state <= WAIT_IDLE;
          end
          if (lane_clear | lane_acknowledged)
            timed_out <= 1'b0;
        end

        // Either side may still be recovering from a reset
        WAIT_IDLE: begin
          if (capture)
            state <= ISSUE;
          else if (partner_flush | access_timeout) begin
            state <= IDLE;
            access_done <= 1'b1;
            access_error <= 1'b1;
          end
        end

        ISSUE: begin
          if (partner_flush) begin
            state <= IDLE;
            access_done <= 1'b1;
            access_error <= 1'b1;
          end else
            state <= WAIT_ACK;
        end

        // The flush comes first: the edge that raised it cleared the request, so the
        // acknowledge may match the cleared request without answering it
        default: begin
          if (partner_flush) begin
            state <= IDLE;
            access_done <= 1'b1;
            access_error <= 1'b1;
          end else if (acknowledged) begin
            state <= IDLE;
            access_done <= 1'b1;
          end else if (access_timeout) begin
            state <= IDLE;
            access_done <= 1'b1;
            access_error <= 1'b1;
            timed_out <= ~histogram_access;
          end
        end
      endcase
    end
  end

  // Read data held by the lane or the histogram, captured once its acknowledge is seen
  clock_gate u_read_data_gate (
    .clk         (hclk),
    .enable      ((state == WAIT_ACK) & acknowledged),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always @(posedge read_data_clk)
    access_read_data <= histogram_access ? histogram_data : reg_rdata;

  // Histogram clear and freeze
  // While the hclk side holds for a reset handshake, the two toggles are cleared at different
  // times, and their difference is no running clear.
  assign clear_busy = clear_wanted | ((clear_request != clear_ack_sync) & ~host_hold);

  always @(posedge hclk) begin
    if (!hresetn) begin
      clear_wanted <= 1'b0;
      freeze_row <= 1'b0;
    end else begin
      clear_wanted <= (clear_wanted & host_hold) | (clear_start & ~clear_busy);
      freeze_row <= freeze;
    end
  end

  // Lane clock running: lane_active toggled within the last 64 hclk cycles. The previous value
  // follows the synchronizer through hresetn as well, so only a change seen after the reset counts.
  always @(posedge hclk)
    active_previous <= active_sync;

  always @(posedge hclk) begin
    if (!hresetn)
      active_age <= 7'd64;
    else begin
      if (active_sync != active_previous)
        active_age <= 7'd0;
      else if (~active_age[6])
        active_age <= active_age + 7'd1;
    end
  end

  assign lane_running = ~active_age[6];

endmodule
