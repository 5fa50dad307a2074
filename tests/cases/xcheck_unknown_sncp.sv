// Port-compatible stand-in whose response valid flop has no reset, so it stays unknown
module sncp (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_cfg,
  input  logic         rst_cfg_n,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         w_valid,
  input  logic [6:0]   w_slot,
  input  logic         w_fmark,
  input  logic [127:0] w_data,
  input  logic         p_valid,
  input  logic [6:0]   p_slot,
  input  logic         p_fmark,
  input  logic [127:0] p_data,
  input  logic         dst_valid,
  input  logic [6:0]   dst_odu,
  input  logic         dst_w_sf,
  input  logic         dst_w_sd,
  input  logic         dst_p_sf,
  input  logic         dst_p_sd,
  input  logic         eg_req_valid,
  input  logic [6:0]   eg_req_slot,
  output logic         eg_rsp_valid,
  output logic         eg_rsp_empty,
  output logic [127:0] eg_rsp_data,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic         cfg_err,
  output logic [31:0]  cfg_rdata
);

  assign scan_out = '0;

  // egress answers, every request empty
  logic valid_q;

  always_ff @(posedge clk_core) begin
    valid_q <= valid_q | eg_req_valid;
  end

  assign eg_rsp_valid = valid_q;
  assign eg_rsp_empty = 1'b1;
  assign eg_rsp_data = '0;

  // register port, one acknowledge a request
  logic ack_q;
  logic done_q;

  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      ack_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      ack_q <= cfg_req & ~ack_q & ~done_q;
      done_q <= cfg_req & (ack_q | done_q);
    end
  end

  assign cfg_ack = ack_q;
  assign cfg_err = 1'b1;
  assign cfg_rdata = '0;

endmodule
