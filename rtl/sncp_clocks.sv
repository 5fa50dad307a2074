// Clock roots, reset synchronizers and the twelve regional clock gates.
// Both roots take scan_clk in test mode. The core reset is released through a
// synchronizer and then held for eight more cycles, and while it is asserted
// every regional gate is forced open so that the gated flops see their reset.
// Each gate enable is a flop on the ungated clock, so a unit raises gate_req
// in the cycle before the edge ahead of the one it needs.
module sncp_clocks
  import sncp_pkg::*;
(
  input  logic                clk_core,
  input  logic                clk_cfg,
  input  logic                scan_clk,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic                rst_core_n,
  input  logic                rst_cfg_n,
  input  logic [NUM_BANK-1:0] bank_gate_req,
  input  logic                ing_w_gate_req,
  input  logic                ing_p_gate_req,
  input  logic                cmp_gate_req,
  input  logic                sel_gate_req,
  output logic                clk,
  output logic [NUM_BANK-1:0] gclk_bank,
  output logic                gclk_ing_w,
  output logic                gclk_ing_p,
  output logic                gclk_cmp,
  output logic                gclk_sel,
  output logic                rst,
  output logic                cfg_clk,
  output logic                cfg_rst
);

  // root muxes
  sncp_clk_mux u_core_mux (
    .clk_func  (clk_core),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk)
  );

  sncp_clk_mux u_cfg_mux (
    .clk_func  (clk_cfg),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (cfg_clk)
  );

  // reset synchronizers
  logic core_rst_sync;

  sncp_reset_sync u_rst_sync_core (
    .clk      (clk),
    .rst_in_n (rst_core_n),
    .rst_out  (core_rst_sync)
  );

  sncp_reset_sync u_rst_sync_cfg (
    .clk      (cfg_clk),
    .rst_in_n (rst_cfg_n),
    .rst_out  (cfg_rst)
  );

  // core reset stretch
  logic [3:0] stretch_q;
  logic       rst_q;

  always_ff @(posedge clk) begin
    if (core_rst_sync) begin
      stretch_q <= '0;
    end else if (!stretch_q[3]) begin
      stretch_q <= stretch_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    rst_q <= core_rst_sync | ~stretch_q[3];
  end

  assign rst = rst_q;

  // gate enable flops
  logic [NUM_BANK-1:0] bank_en_q;
  logic                ing_w_en_q;
  logic                ing_p_en_q;
  logic                cmp_en_q;
  logic                sel_en_q;

  // Enables come out of reset set, so every region keeps its clock for the
  // first edge after rst falls.
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_en_q  <= '1;
      ing_w_en_q <= 1'b1;
      ing_p_en_q <= 1'b1;
      cmp_en_q   <= 1'b1;
      sel_en_q   <= 1'b1;
    end else begin
      bank_en_q  <= bank_gate_req;
      ing_w_en_q <= ing_w_gate_req;
      ing_p_en_q <= ing_p_gate_req;
      cmp_en_q   <= cmp_gate_req;
      sel_en_q   <= sel_gate_req;
    end
  end

  // regional gates
  sncp_clk_gate #(.SLVT(1'b1)) u_gate_bank0 (
    .clk     (clk),
    .en      (bank_en_q[0] | rst),
    .test_en (scan_en),
    .gclk    (gclk_bank[0])
  );

  sncp_clk_gate #(.SLVT(1'b1)) u_gate_bank1 (
    .clk     (clk),
    .en      (bank_en_q[1] | rst),
    .test_en (scan_en),
    .gclk    (gclk_bank[1])
  );

  sncp_clk_gate #(.SLVT(1'b1)) u_gate_bank2 (
    .clk     (clk),
    .en      (bank_en_q[2] | rst),
    .test_en (scan_en),
    .gclk    (gclk_bank[2])
  );

  sncp_clk_gate #(.SLVT(1'b1)) u_gate_bank3 (
    .clk     (clk),
    .en      (bank_en_q[3] | rst),
    .test_en (scan_en),
    .gclk    (gclk_bank[3])
  );

  sncp_clk_gate #(.SLVT(1'b1)) u_gate_bank4 (
    .clk     (clk),
    .en      (bank_en_q[4] | rst),
    .test_en (scan_en),
    .gclk    (gclk_bank[4])
  );

  sncp_clk_gate #(.SLVT(1'b1)) u_gate_bank5 (
    .clk     (clk),
    .en      (bank_en_q[5] | rst),
    .test_en (scan_en),
    .gclk    (gclk_bank[5])
  );

  sncp_clk_gate #(.SLVT(1'b1)) u_gate_bank6 (
    .clk     (clk),
    .en      (bank_en_q[6] | rst),
    .test_en (scan_en),
    .gclk    (gclk_bank[6])
  );

  sncp_clk_gate #(.SLVT(1'b1)) u_gate_bank7 (
    .clk     (clk),
    .en      (bank_en_q[7] | rst),
    .test_en (scan_en),
    .gclk    (gclk_bank[7])
  );

  sncp_clk_gate #(.SLVT(1'b1)) u_gate_ing_w (
    .clk     (clk),
    .en      (ing_w_en_q | rst),
    .test_en (scan_en),
    .gclk    (gclk_ing_w)
  );

  sncp_clk_gate #(.SLVT(1'b1)) u_gate_ing_p (
    .clk     (clk),
    .en      (ing_p_en_q | rst),
    .test_en (scan_en),
    .gclk    (gclk_ing_p)
  );

  sncp_clk_gate #(.SLVT(1'b1)) u_gate_cmp (
    .clk     (clk),
    .en      (cmp_en_q | rst),
    .test_en (scan_en),
    .gclk    (gclk_cmp)
  );

  sncp_clk_gate #(.SLVT(1'b1)) u_gate_sel (
    .clk     (clk),
    .en      (sel_en_q | rst),
    .test_en (scan_en),
    .gclk    (gclk_sel)
  );

endmodule
