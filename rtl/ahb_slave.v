// AHB-Lite slave of the top. Top registers answer without wait states; a lane register or
// histogram access goes to its row's bridge and holds hreadyout low until the bridge reports,
// which it does at the latest one cycle after the shared wait count reaches the bridge timeout
// (two when the bridge sends its request at the limit). Word transfers only, and an error always
// takes the two-cycle response. An address that maps to nothing and a write to a read-only top
// register get the error response too.

module ahb_slave (
  input             hclk,
  input             hresetn,

  // AHB-Lite
  input             hsel,
  input      [31:0] haddr,
  input      [1:0]  htrans,
  input             hwrite,
  input      [2:0]  hsize,
  input      [31:0] hwdata,
  input             hready,
  output reg        hreadyout,
  output reg        hresp,
  output     [31:0] hrdata,

  // top registers
  output            register_write,
  output     [9:0]  register_index,
  output     [15:0] register_write_data,
  input      [31:0] register_read_data,
  input      [15:0] timeout_limit,

  // row bridges
  output     [7:0]  lane_start,
  output     [7:0]  histogram_start,
  output            access_write,
  output     [5:0]  access_address,
  output     [31:0] access_write_data,
  output     [7:0]  histogram_bin,
  output            access_timeout,
  input      [7:0]  access_done,
  input      [7:0]  access_error,
  input      [255:0] access_read_data
);

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] ERROR_FIRST = 3'd1;
  localparam [2:0] LANE_START = 3'd2;
  localparam [2:0] HISTOGRAM_START = 3'd3;
  localparam [2:0] ROW_WAIT = 3'd4;

  reg [2:0]  state;
  reg [11:2] address;
  reg [2:0]  row;
  reg        write;
  reg        plain_read;
  reg        plain_write;
  reg        row_read;
  reg        top_select;
  reg [15:0] wait_count;

  // Address phase decode
  wire transfer = hsel & htrans[1] & hready;
  wire word_size = (hsize == 3'b010);
  wire top_region = (haddr[15:12] == 4'h0);
  wire lane_region = (haddr[15:11] == 5'b00010);
  wire histogram_region = (haddr[15:13] == 3'b100);

  // Top register words 0 to 5 (ID to HISTOGRAM_CONTROL) are mapped; ID, DESKEW_STATUS and
  // LANE_STATUS are read-only
  wire top_mapped = top_region & (haddr[11:2] <= 10'd5);
  wire top_read_only = top_region & ((haddr[11:2] == 10'd0) | (haddr[11:2] == 10'd2) |
                                     (haddr[11:2] == 10'd3));
  wire unmapped = ~(top_mapped | lane_region | histogram_region);

  wire row_done = access_done[row];
  wire row_error = access_error[row];

  always @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      plain_read <= 1'b0;
      plain_write <= 1'b0;
      row_read <= 1'b0;
      top_select <= 1'b0;
    end else begin
      plain_read <= 1'b0;
      plain_write <= 1'b0;
      row_read <= 1'b0;

      case (state)
        IDLE: begin
          hresp <= 1'b0;
          if (transfer) begin
            address <= haddr[11:2];
            row <= lane_region ? haddr[10:8] : haddr[12:10];
            write <= hwrite;
            top_select <= top_region;
            if (~word_size | (histogram_region & hwrite) | unmapped | (top_read_only & hwrite)) begin
              state <= ERROR_FIRST;
              hreadyout <= 1'b0;
              hresp <= 1'b1;
            end else if (lane_region) begin
              state <= LANE_START;
              hreadyout <= 1'b0;
            end else if (histogram_region) begin
              state <= HISTOGRAM_START;
              hreadyout <= 1'b0;
            end else begin
              plain_read <= ~hwrite;
              plain_write <= hwrite & top_region;
            end
          end
        end

        ERROR_FIRST: begin
          state <= IDLE;
          hreadyout <= 1'b1;
        end

        LANE_START,
        HISTOGRAM_START:
          state <= ROW_WAIT;

        default: begin
          if (row_done) begin
            if (row_error) begin
              state <= ERROR_FIRST;
              hresp <= 1'b1;
            end else begin
              state <= IDLE;
              hreadyout <= 1'b1;
              row_read <= ~write;
            end
          end
        end
      endcase
    end
  end

  // Wait cycles of a row access
  always @(posedge hclk) begin
    if ((state == LANE_START) | (state == HISTOGRAM_START))
      wait_count <= 16'd0;
    else if (state == ROW_WAIT)
      wait_count <= wait_count + 16'd1;
  end

  // Held from the limit on, so that a bridge passing through ISSUE at the limit still sees it
  assign access_timeout = (wait_count >= timeout_limit);

  // Read data: the top registers in a zero-wait data phase, the row bridge's held word when a
  // row read completes, and zero otherwise
  assign hrdata = row_read ? access_read_data[32*row +: 32] :
                  (plain_read & top_select) ? register_read_data : 32'd0;

  assign register_write = plain_write;
  assign register_index = address[11:2];
  assign register_write_data = hwdata[15:0];

  // Write data stays on hwdata through the wait states
  assign lane_start = (state == LANE_START) ? (8'd1 << row) : 8'd0;
  assign histogram_start = (state == HISTOGRAM_START) ? (8'd1 << row) : 8'd0;
  assign access_write = write;
  assign access_address = address[7:2];
  assign access_write_data = hwdata;
  assign histogram_bin = address[9:2];

endmodule
