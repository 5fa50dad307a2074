// Slot-buffer bank SRAM, 256 lines of 256 bits, one access a cycle
module sncp_bank_ram (
  input  logic         clk,
  input  logic         en,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // Read data is registered in the macro and is only defined after an edge with en high.
  fakeram7_256x256 u_macro (
    .clk     (clk),
    .ce_in   (en),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
