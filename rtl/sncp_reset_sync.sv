// Reset synchronizer, asserted asynchronously and released on the second edge
module sncp_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out
);

  logic [1:0] sync_q;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      sync_q <= 2'b00;
    end else begin
      sync_q <= {sync_q[0], 1'b1};
    end
  end

  assign rst_out = ~sync_q[1];

endmodule
