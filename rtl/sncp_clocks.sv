// Clock roots, reset synchronizers and the twelve regional clock gates.
// Both roots take scan_clk in test mode. The core reset is released through a
// synchronizer and then held for eight more cycles. Each region takes it from a
// flop of its own, and while that copy is asserted the region's gate is forced
// open so that the gated flops see their reset. Each gate enable is a flop on
// the ungated clock, so a unit raises gate_req in the cycle before the edge
// ahead of the one it needs.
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
  output logic                cmp_open,
  output logic                gclk_sel,
  output logic                sel_open,
  output logic [NUM_BANK-1:0] rst_bank,
  output logic                rst_ing_w,
  output logic                rst_ing_p,
  output logic                rst_cmp,
  output logic                rst_sel,
  output logic                rst_regs,
  output logic                rst_top,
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
  logic       rst_next;

  always_ff @(posedge clk) begin
    if (core_rst_sync) begin
      stretch_q <= '0;
    end else if (!stretch_q[3]) begin
      stretch_q <= stretch_q + 4'd1;
    end
  end

  assign rst_next = core_rst_sync | ~stretch_q[3];

  // regional reset copies
  // One flop per region, placed beside the region, so that no single flop drives the
  // whole core. Every copy loads the same value at the same edge, so the regions leave
  // reset together and a reset still reaches every unit one edge after rst_core_n falls.
  logic [NUM_BANK-1:0] rst_bank_q;
  logic                rst_ing_w_q;
  logic                rst_ing_p_q;
  logic                rst_cmp_q;
  logic                rst_sel_q;
  logic                rst_regs_q;
  logic                rst_top_q;

  always_ff @(posedge clk) begin
    rst_bank_q  <= {NUM_BANK{rst_next}};
    rst_ing_w_q <= rst_next;
    rst_ing_p_q <= rst_next;
    rst_cmp_q   <= rst_next;
    rst_sel_q   <= rst_next;
    rst_regs_q  <= rst_next;
    rst_top_q   <= rst_next;
  end

  assign rst_bank  = rst_bank_q;
  assign rst_ing_w = rst_ing_w_q;
  assign rst_ing_p = rst_ing_p_q;
  assign rst_cmp   = rst_cmp_q;
  assign rst_sel   = rst_sel_q;
  assign rst_regs  = rst_regs_q;
  assign rst_top   = rst_top_q;

  // gate enable flops
  logic [NUM_BANK-1:0] bank_en_q;
  logic                ing_w_en_q;
  logic                ing_p_en_q;
  logic                cmp_en_q;
  logic                sel_en_q;

  // An enable is set while its region's reset copy is asserted, so together with the
  // OR at the gate every region sees each edge of its reset, the edge at which the copy
  // falls and the first edge after it, when the unit's own gate_req takes over.
  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANK; b++) begin
      if (rst_bank_q[b]) begin
        bank_en_q[b] <= 1'b1;
      end else begin
        bank_en_q[b] <= bank_gate_req[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_ing_w_q) begin
      ing_w_en_q <= 1'b1;
    end else begin
      ing_w_en_q <= ing_w_gate_req;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_ing_p_q) begin
      ing_p_en_q <= 1'b1;
    end else begin
      ing_p_en_q <= ing_p_gate_req;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_cmp_q) begin
      cmp_en_q <= 1'b1;
    end else begin
      cmp_en_q <= cmp_gate_req;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_sel_q) begin
      sel_en_q <= 1'b1;
    end else begin
      sel_en_q <= sel_gate_req;
    end
  end

  // regional gates
  sncp_clk_gate #(.SLVT(1'b1)) u_gate_bank0 (
    .clk     (clk),
    .en      (bank_en_q[0] | rst_bank_q[0]),
    .test_en (scan_en),
    .gclk    (gclk_bank[0])
  );

  sncp_clk_gate #(.SLVT(1'b1)) u_gate_bank1 (
    .clk     (clk),
    .en      (bank_en_q[1] | rst_bank_q[1]),
    .test_en (scan_en),
    .gclk    (gclk_bank[1])
  );

  sncp_clk_gate #(.SLVT(1'b1)) u_gate_bank2 (
    .clk     (clk),
    .en      (bank_en_q[2] | rst_bank_q[2]),
    .test_en (scan_en),
    .gclk    (gclk_bank[2])
  );

  sncp_clk_gate #(.SLVT(1'b1)) u_gate_bank3 (
    .clk     (clk),
    .en      (bank_en_q[3] | rst_bank_q[3]),
    .test_en (scan_en),
    .gclk    (gclk_bank[3])
  );

  sncp_clk_gate #(.SLVT(1'b1)) u_gate_bank4 (
    .clk     (clk),
    .en      (bank_en_q[4] | rst_bank_q[4]),
    .test_en (scan_en),
    .gclk    (gclk_bank[4])
  );

  sncp_clk_gate #(.SLVT(1'b1)) u_gate_bank5 (
    .clk     (clk),
    .en      (bank_en_q[5] | rst_bank_q[5]),
    .test_en (scan_en),
    .gclk    (gclk_bank[5])
  );

  sncp_clk_gate #(.SLVT(1'b1)) u_gate_bank6 (
    .clk     (clk),
    .en      (bank_en_q[6] | rst_bank_q[6]),
    .test_en (scan_en),
    .gclk    (gclk_bank[6])
  );

  sncp_clk_gate #(.SLVT(1'b1)) u_gate_bank7 (
    .clk     (clk),
    .en      (bank_en_q[7] | rst_bank_q[7]),
    .test_en (scan_en),
    .gclk    (gclk_bank[7])
  );

  sncp_clk_gate #(.SLVT(1'b1)) u_gate_ing_w (
    .clk     (clk),
    .en      (ing_w_en_q | rst_ing_w_q),
    .test_en (scan_en),
    .gclk    (gclk_ing_w)
  );

  sncp_clk_gate #(.SLVT(1'b1)) u_gate_ing_p (
    .clk     (clk),
    .en      (ing_p_en_q | rst_ing_p_q),
    .test_en (scan_en),
    .gclk    (gclk_ing_p)
  );

  assign cmp_open = cmp_en_q | rst_cmp_q;

  sncp_clk_gate #(.SLVT(1'b1)) u_gate_cmp (
    .clk     (clk),
    .en      (cmp_en_q | rst_cmp_q),
    .test_en (scan_en),
    .gclk    (gclk_cmp)
  );

  assign sel_open = sel_en_q | rst_sel_q;

  sncp_clk_gate #(.SLVT(1'b1)) u_gate_sel (
    .clk     (clk),
    .en      (sel_en_q | rst_sel_q),
    .test_en (scan_en),
    .gclk    (gclk_sel)
  );

endmodule
