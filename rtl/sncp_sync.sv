// Two-flop synchronizer for a single level
module sncp_sync (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic meta_q;
  logic sync_q;

  // No reset: both stages flush within two edges, and every reader of the
  // output stays in reset for longer than that.
  always_ff @(posedge clk) begin
    meta_q <= async_in;
    sync_q <= meta_q;
  end

  assign sync_out = sync_q;

endmodule
