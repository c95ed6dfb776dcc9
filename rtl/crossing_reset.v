// One side of the reset and flush handshake between two clock domains.
// A side stays pending after its own reset until it has seen the partner flush, and flushes while the
// partner is in reset or still pending. The partner's flags pass a synchronizer before any logic uses them.
// The side clears its pointer or toggle at the very edge at which its flush flag rises or its pending
// flag falls, so that the partner never sees either flag change together with the old pointer or
// toggle, and it performs no access at that edge.
module crossing_reset (
  input clk,
  input local_reset,
  input partner_reset,
  input partner_pending,
  input partner_flush,
  output reg pending,
  output reg flush,
  output hold,
  output clear
);

  wire partner_reset_sync;
  wire partner_pending_sync;
  wire partner_flush_sync;
  wire flush_next;
  wire busy;
  reg busy_delayed;

  synchronizer #(
    .WIDTH(3)
  ) u_partner_sync (
    .clk(clk),
    .d({partner_reset, partner_pending, partner_flush}),
    .q({partner_reset_sync, partner_pending_sync, partner_flush_sync})
  );

  // flush and pending flags
  assign flush_next = partner_reset_sync | partner_pending_sync;

  always @(posedge clk) begin
    flush <= flush_next;
    pending <= local_reset | (pending & ~partner_flush_sync);
  end

  // The hold covers the edge that sets the flush flag and lasts one cycle past the flags, so that
  // partner pointer bits that resolve a cycle later than the flag have settled before the side resumes.
  assign busy = local_reset | pending | flush | flush_next;

  always @(posedge clk)
    busy_delayed <= busy;

  assign hold = busy | busy_delayed;

  // clear while the partner is in reset or recovering, from the edge that raises the flush flag on,
  // and at the edge at which this side leaves pending on the partner's flush
  assign clear = flush_next | (pending & partner_flush_sync);

endmodule
