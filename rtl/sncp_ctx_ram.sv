// Context SRAM wrapper

module sncp_ctx_ram (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data
);

  ram_1r1w_128x64 u_macro (
    .clk       (clk),
    .ce_in     (rd_en),
    .addr_in   (rd_addr),
    .rd_out    (rd_data),
    .we_in     (wr_en),
    .w_addr_in (wr_addr),
    .wd_in     (wr_data)
  );

endmodule
