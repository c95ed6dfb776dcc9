// One row's 48-bit share of the FEC output: a four-word FIFO whose head register drives the port.
// fec_ready reaches only the head load and the pointers, never the storage entries.

module fec_output (
  input             clk,
  input             reset,
  input             scan_en,
  input      [47:0] word_data,
  input             word_valid,
  input             fec_ready,
  output reg [47:0] data
);

  reg        head_valid;
  reg [47:0] storage0;
  reg [47:0] storage1;
  reg [47:0] storage2;
  reg [1:0]  write_pointer;
  reg [1:0]  read_pointer;
  reg [1:0]  stored_count;
  reg [47:0] stored_head;

  wire       storage0_clk;
  wire       storage1_clk;
  wire       storage2_clk;

  // fec_ready arrives late, so each next state is prepared for a taken and for a kept head, and
  // fec_ready selects between them last. The keep attribute holds both candidates, reset included,
  // as cut points in logic mapping, so that fec_ready passes one gate level before the registers.
  wire        stored_any = (stored_count != 2'd0);
  wire [1:0]  write_next = (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
  wire [1:0]  read_next = (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;

  // head taken, or empty
  wire [1:0]  count_taken = stored_any ? stored_count - 2'd1 + {1'b0, word_valid} : 2'd0;
  wire [1:0]  write_taken = (word_valid & stored_any) ? write_next : write_pointer;
  wire [1:0]  read_taken = stored_any ? read_next : read_pointer;
  wire [47:0] data_taken = stored_any ? stored_head : word_data;

  // head kept, unless it is empty
  wire [1:0]  count_kept = head_valid ? stored_count + {1'b0, word_valid} : count_taken;
  wire [1:0]  write_kept = head_valid ? (word_valid ? write_next : write_pointer) : write_taken;
  wire [1:0]  read_kept = head_valid ? read_pointer : read_taken;
  wire [47:0] data_kept = head_valid ? data : data_taken;

  // A word is written whenever it arrives; the pointer moves only if the word stays there
  clock_gate u_storage0_gate (
    .clk         (clk),
    .enable      (word_valid & (write_pointer == 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (storage0_clk)
  );

  clock_gate u_storage1_gate (
    .clk         (clk),
    .enable      (word_valid & (write_pointer == 2'd1)),
    .test_enable (scan_en),
    .gated_clk   (storage1_clk)
  );

  clock_gate u_storage2_gate (
    .clk         (clk),
    .enable      (word_valid & (write_pointer == 2'd2)),
    .test_enable (scan_en),
    .gated_clk   (storage2_clk)
  );

  always @(posedge storage0_clk)
    storage0 <= word_data;

  always @(posedge storage1_clk)
    storage1 <= word_data;

  always @(posedge storage2_clk)
    storage2 <= word_data;

  always @* begin
    case (read_pointer)
      2'd0: stored_head = storage0;
      2'd1: stored_head = storage1;
      default: stored_head = storage2;
    endcase
  end

  // Next states with reset
  (* keep *) wire [47:0] data_if_taken = data_taken;
  (* keep *) wire [47:0] data_if_kept = data_kept;
  (* keep *) wire        valid_if_taken = ~reset & (stored_any | word_valid);
  (* keep *) wire        valid_if_kept = ~reset & (head_valid | stored_any | word_valid);
  (* keep *) wire [1:0]  write_if_taken = reset ? 2'd0 : write_taken;
  (* keep *) wire [1:0]  write_if_kept = reset ? 2'd0 : write_kept;
  (* keep *) wire [1:0]  read_if_taken = reset ? 2'd0 : read_taken;
  (* keep *) wire [1:0]  read_if_kept = reset ? 2'd0 : read_kept;
  (* keep *) wire [1:0]  count_if_taken = reset ? 2'd0 : count_taken;
  (* keep *) wire [1:0]  count_if_kept = reset ? 2'd0 : count_kept;

  // Head register and pointers
  always @(posedge clk) begin
    data <= fec_ready ? data_if_taken : data_if_kept;
    head_valid <= fec_ready ? valid_if_taken : valid_if_kept;
    write_pointer <= fec_ready ? write_if_taken : write_if_kept;
    read_pointer <= fec_ready ? read_if_taken : read_if_kept;
    stored_count <= fec_ready ? count_if_taken : count_if_kept;
  end

endmodule
