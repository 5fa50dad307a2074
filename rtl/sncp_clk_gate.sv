// Clock gate wrapper around the kit's integrated clock gate
module sncp_clk_gate #(
  parameter bit SLVT = 1'b1
) (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  if (SLVT) begin : g_slvt
    ICGx2_ASAP7_75t_SL u_icg (
      .CLK  (clk),
      .ENA  (en),
      .SE   (test_en),
      .GCLK (gclk)
    );
  end else begin : g_rvt
    ICGx1_ASAP7_75t_R u_icg (
      .CLK  (clk),
      .ENA  (en),
      .SE   (test_en),
      .GCLK (gclk)
    );
  end

endmodule
