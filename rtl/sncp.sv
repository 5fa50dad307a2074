// Alturas-SNCP: hitless ODUk/ODUflex SNC protection selector of one 100G slice.
// The top only wires the units together. It adds the bank and comparator gate
// requests from their sources and registers core_ready, which rises once both
// context sweeps have finished after a core reset.
module sncp
  import sncp_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_cfg,
  input  logic         rst_cfg_n,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // working stream
  input  logic         w_valid,
  input  logic [6:0]   w_slot,
  input  logic         w_fmark,
  input  logic [127:0] w_data,

  // protect stream
  input  logic         p_valid,
  input  logic [6:0]   p_slot,
  input  logic         p_fmark,
  input  logic [127:0] p_data,

  // defect status
  input  logic         dst_valid,
  input  logic [6:0]   dst_odu,
  input  logic         dst_w_sf,
  input  logic         dst_w_sd,
  input  logic         dst_p_sf,
  input  logic         dst_p_sd,

  // egress mapper
  input  logic         eg_req_valid,
  input  logic [6:0]   eg_req_slot,
  output logic         eg_rsp_valid,
  output logic         eg_rsp_empty,
  output logic [127:0] eg_rsp_data,

  // register port
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic         cfg_err,
  output logic [31:0]  cfg_rdata
);

  // Scan chains are stitched in the layout, so the scan ports stand here
  // unconnected.
  assign scan_out = '0;

  // clocks and resets
  logic                clk;
  logic [NUM_BANK-1:0] rst_bank;
  logic                rst_ing_w;
  logic                rst_ing_p;
  logic                rst_cmp;
  logic                rst_sel;
  logic                rst_regs;
  logic                rst_top;
  logic                cfg_clk;
  logic                cfg_rst;
  logic [NUM_BANK-1:0] gclk_bank;
  logic                gclk_ing_w;
  logic                gclk_ing_p;
  logic                gclk_cmp;
  logic                gclk_sel;
  logic [NUM_BANK-1:0] bank_gate_req;
  logic [NUM_BANK-1:0] bank_own_gate_req;
  logic                cmp_own_gate_req;
  logic                arb_gate_req;
  logic                sel_gate_req;
  logic                core_ready;

  // configuration
  logic [NUM_SLOT-1:0]      cfg_slot_valid;
  logic [NUM_SLOT-1:0][6:0] cfg_slot_odu;
  logic [NUM_SLOT-1:0][6:0] cfg_slot_rank;
  logic [NUM_ODU-1:0]       cfg_odu_enable;
  logic [NUM_ODU-1:0][6:0]  cfg_odu_slots;
  logic [NUM_ODU-1:0]       cfg_odu_revertive;
  logic [NUM_ODU-1:0][3:0]  cfg_odu_bpow;
  logic [NUM_ODU-1:0][7:0]  cfg_odu_holdoff;
  logic [NUM_ODU-1:0][7:0]  cfg_odu_wtr;
  logic [15:0]              cfg_tick;
  logic [3:0]               cfg_sf_debounce;
  logic [3:0]               cfg_sd_debounce;
  logic                     cmd_valid;
  logic [6:0]               cmd_odu;
  logic [2:0]               cmd_code;

  // register port crossing
  logic        xreq;
  logic        xwe;
  logic [15:0] xaddr;
  logic [31:0] xwdata;
  logic        xack;
  logic        xerr;
  logic [31:0] xrdata;

  // reader load, chosen in the ingress units
  logic [ODU_GROUPS-1:0]    load_high;
  logic [15:0]              load_low;

  // working side
  logic [NUM_ODU-1:0][5:0]  w_pos_r;
  logic [NUM_ODU-1:0][6:0]  w_pos_last_p;
  logic [NUM_ODU-1:0][15:0] w_pos_n;
  logic [NUM_ODU-1:0]       w_aligned;
  logic [NUM_ODU-1:0]       w_seeded;
  logic [NUM_ODU-1:0]       w_take;
  logic [5:0]               w_load_r;
  logic [6:0]               w_load_last_p;
  logic [15:0]              w_load_n;
  logic                     w_mk_report_valid;
  logic [6:0]               w_mk_report_odu;
  logic [7:0]               w_mk_report_mfas;
  logic [3:0]               w_mk_report_sig;
  logic                     w_op_valid;
  logic [6:0]               w_op_odu;
  logic                     w_op_set_flags;
  logic [3:0]               w_op_flags;
  logic [7:0]               w_op_fc_add;
  logic                     w_op_ready;
  logic                     w_rsp_valid;
  logic [6:0]               w_rsp_odu;
  logic [7:0]               w_rsp_mfas;
  logic [11:0]              w_rsp_frame_len;
  logic                     w_rsp_frame_len_valid;
  logic [15:0]              w_rsp_n_mk;
  logic [6:0]               w_rsp_mk_rank;
  logic [15:0]              w_rsp_n;
  logic [5:0]               w_rsp_r;
  logic [6:0]               w_rsp_last_p;
  logic                     w_rsp_aligned;
  logic                     w_rsp_seeded;
  logic                     w_rsp_epoch;
  logic                     w_seed_valid;
  logic [6:0]               w_seed_odu;
  logic [5:0]               w_seed_dr;
  logic [15:0]              w_seed_dn;
  logic                     w_seed_epoch;
  logic                     w_passed_valid;
  logic [6:0]               w_passed_odu;
  logic                     w_wr_valid;
  logic [2:0]               w_wr_bank;
  logic [8:0]               w_wr_addr;
  logic [127:0]             w_wr_data;
  logic [NUM_BANK-1:0]      w_wr_next_onehot;
  logic [15:0]              w_drop_count;
  logic [15:0]              w_unprov_count;
  logic                     w_drop_clear;
  logic                     w_sweep_done;
  logic                     ing_w_gate_req;

  // protect side
  logic [NUM_ODU-1:0][5:0]  p_pos_r;
  logic [NUM_ODU-1:0][6:0]  p_pos_last_p;
  logic [NUM_ODU-1:0][15:0] p_pos_n;
  logic [NUM_ODU-1:0]       p_aligned;
  logic [NUM_ODU-1:0]       p_seeded;
  logic [NUM_ODU-1:0]       p_take;
  logic [5:0]               p_load_r;
  logic [6:0]               p_load_last_p;
  logic [15:0]              p_load_n;
  logic                     p_mk_report_valid;
  logic [6:0]               p_mk_report_odu;
  logic [7:0]               p_mk_report_mfas;
  logic [3:0]               p_mk_report_sig;
  logic                     p_op_valid;
  logic [6:0]               p_op_odu;
  logic                     p_op_set_flags;
  logic [3:0]               p_op_flags;
  logic [7:0]               p_op_fc_add;
  logic                     p_op_ready;
  logic                     p_rsp_valid;
  logic [6:0]               p_rsp_odu;
  logic [7:0]               p_rsp_mfas;
  logic [11:0]              p_rsp_frame_len;
  logic                     p_rsp_frame_len_valid;
  logic [15:0]              p_rsp_n_mk;
  logic [6:0]               p_rsp_mk_rank;
  logic [15:0]              p_rsp_n;
  logic [5:0]               p_rsp_r;
  logic [6:0]               p_rsp_last_p;
  logic                     p_rsp_aligned;
  logic                     p_rsp_seeded;
  logic                     p_rsp_epoch;
  logic                     p_seed_valid;
  logic [6:0]               p_seed_odu;
  logic [5:0]               p_seed_dr;
  logic [15:0]              p_seed_dn;
  logic                     p_seed_epoch;
  logic                     p_passed_valid;
  logic [6:0]               p_passed_odu;
  logic                     p_wr_valid;
  logic [2:0]               p_wr_bank;
  logic [8:0]               p_wr_addr;
  logic [127:0]             p_wr_data;
  logic [NUM_BANK-1:0]      p_wr_next_onehot;
  logic [15:0]              p_drop_count;
  logic [15:0]              p_unprov_count;
  logic                     p_drop_clear;
  logic                     p_sweep_done;
  logic                     ing_p_gate_req;

  // comparator
  logic [NUM_ODU-1:0] hitless;
  logic [NUM_ODU-1:0] long_pair;
  logic [NUM_ODU-1:0] mismatch;
  logic [NUM_ODU-1:0] lead_p;
  logic [NUM_ODU-1:0] permit_w;
  logic [NUM_ODU-1:0] permit_p;
  logic               cmp_load_valid;
  logic [6:0]         cmp_load_odu;
  logic               cmp_load_side;
  logic               stall_valid;
  logic [6:0]         stall_odu;
  logic               visit_valid;
  logic [6:0]         visit_odu;
  logic               visit_in_service_w;
  logic               visit_in_service_p;
  logic               visit_hitless;
  logic               visit_lead_p;
  logic [7:0]         visit_mfas_w;
  logic [7:0]         visit_mfas_p;
  logic               recentre_valid;
  logic [6:0]         recentre_odu;
  logic               mismatch_valid;
  logic [6:0]         mismatch_odu;
  logic [6:0]         stat_odu;
  logic [15:0]        stat_delay;

  // arbiter
  logic [NUM_ODU-1:0]      sel_p;
  logic [NUM_ODU-1:0]      pending;
  logic [NUM_ODU-1:0]      new_sel_p;
  logic [NUM_ODU-1:0][7:0] boundary;
  logic [NUM_ODU-1:0]      passed_w;
  logic [NUM_ODU-1:0]      passed_p;
  logic [NUM_ODU-1:0]      role_w;
  logic [NUM_ODU-1:0]      role_p;
  logic                    arb_load_valid;
  logic [6:0]              arb_load_odu;
  logic                    arb_load_side;
  logic [NUM_ODU-1:0][3:0] filt_defects;
  logic [NUM_ODU-1:0][2:0] req_state;
  logic [NUM_ODU-1:0][2:0] cmd_active;
  logic [NUM_ODU-1:0][7:0] cnt_switch;
  logic [NUM_ODU-1:0][7:0] cnt_hit;
  logic [NUM_ODU-1:0][7:0] cnt_mismatch;
  logic                    cnt_clear_valid;
  logic [6:0]              cnt_clear_odu;

  // selector and banks
  logic [NUM_ODU-1:0][15:0]        rd_n;
  logic [NUM_ODU-1:0]              rd_valid;
  logic [NUM_ODU-1:0]              rd_stall;
  logic                            rd_req_valid;
  logic [2:0]                      rd_req_bank;
  logic [8:0]                      rd_req_addr;
  logic [NUM_BANK-1:0]             rd_next_onehot;
  logic [NUM_BANK-1:0]             bank_rvalid;
  logic [NUM_BANK-1:0][127:0]      bank_rdata;
  logic [15:0]                     eg_drop_count;
  logic [15:0]                     eg_empty_count;
  logic                            eg_drop_clear;
  logic                            eg_empty_clear;

  // A bank gate also opens for a write or read that its controller will
  // register at the next edge, since the controller cannot see it coming.
  assign bank_gate_req = bank_own_gate_req | w_wr_next_onehot | p_wr_next_onehot | rd_next_onehot;

  sncp_clocks u_clocks (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .bank_gate_req  (bank_gate_req),
    .ing_w_gate_req (ing_w_gate_req),
    .ing_p_gate_req (ing_p_gate_req),
    .cmp_gate_req   (cmp_own_gate_req | arb_gate_req),
    .sel_gate_req   (sel_gate_req),
    .clk            (clk),
    .gclk_bank      (gclk_bank),
    .gclk_ing_w     (gclk_ing_w),
    .gclk_ing_p     (gclk_ing_p),
    .gclk_cmp       (gclk_cmp),
    .gclk_sel       (gclk_sel),
    .rst_bank       (rst_bank),
    .rst_ing_w      (rst_ing_w),
    .rst_ing_p      (rst_ing_p),
    .rst_cmp        (rst_cmp),
    .rst_sel        (rst_sel),
    .rst_regs       (rst_regs),
    .rst_top        (rst_top),
    .cfg_clk        (cfg_clk),
    .cfg_rst        (cfg_rst)
  );

  // core ready after both context sweeps
  logic core_ready_q;

  always_ff @(posedge clk) begin
    if (rst_top) begin
      core_ready_q <= 1'b0;
    end else begin
      core_ready_q <= w_sweep_done & p_sweep_done;
    end
  end

  assign core_ready = core_ready_q;

  // register port
  sncp_cfg_port u_cfg_port (
    .cfg_clk    (cfg_clk),
    .cfg_rst    (cfg_rst),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_err    (cfg_err),
    .cfg_rdata  (cfg_rdata),
    .xreq       (xreq),
    .xwe        (xwe),
    .xaddr      (xaddr),
    .xwdata     (xwdata),
    .xack       (xack),
    .xerr       (xerr),
    .xrdata     (xrdata),
    .core_ready (core_ready)
  );

  sncp_regfile u_regs (
    .clk               (clk),
    .rst               (rst_regs),
    .core_ready        (core_ready),
    .scan_en           (scan_en),
    .xreq              (xreq),
    .xwe               (xwe),
    .xaddr             (xaddr),
    .xwdata            (xwdata),
    .xack              (xack),
    .xerr              (xerr),
    .xrdata            (xrdata),
    .cfg_slot_valid    (cfg_slot_valid),
    .cfg_slot_odu      (cfg_slot_odu),
    .cfg_slot_rank     (cfg_slot_rank),
    .cfg_odu_enable    (cfg_odu_enable),
    .cfg_odu_slots     (cfg_odu_slots),
    .cfg_odu_revertive (cfg_odu_revertive),
    .cfg_odu_bpow      (cfg_odu_bpow),
    .cfg_odu_holdoff   (cfg_odu_holdoff),
    .cfg_odu_wtr       (cfg_odu_wtr),
    .cfg_tick          (cfg_tick),
    .cfg_sf_debounce   (cfg_sf_debounce),
    .cfg_sd_debounce   (cfg_sd_debounce),
    .cmd_valid         (cmd_valid),
    .cmd_odu           (cmd_odu),
    .cmd_code          (cmd_code),
    .w_aligned         (w_aligned),
    .w_seeded          (w_seeded),
    .p_aligned         (p_aligned),
    .p_seeded          (p_seeded),
    .w_drop_count      (w_drop_count),
    .w_unprov_count    (w_unprov_count),
    .p_drop_count      (p_drop_count),
    .p_unprov_count    (p_unprov_count),
    .cmp_hitless       (hitless),
    .cmp_long          (long_pair),
    .cmp_mismatch      (mismatch),
    .cmp_lead_p        (lead_p),
    .stat_odu          (stat_odu),
    .stat_delay        (stat_delay),
    .arb_sel_p         (sel_p),
    .arb_pending       (pending),
    .arb_filt_defects  (filt_defects),
    .arb_req_state     (req_state),
    .arb_cmd_active    (cmd_active),
    .arb_cnt_switch    (cnt_switch),
    .arb_cnt_hit       (cnt_hit),
    .arb_cnt_mismatch  (cnt_mismatch),
    .eg_drop_count     (eg_drop_count),
    .eg_empty_count    (eg_empty_count),
    .w_drop_clear      (w_drop_clear),
    .p_drop_clear      (p_drop_clear),
    .eg_drop_clear     (eg_drop_clear),
    .eg_empty_clear    (eg_empty_clear),
    .cnt_clear_valid   (cnt_clear_valid),
    .cnt_clear_odu     (cnt_clear_odu)
  );

  // ingress
  sncp_ingress #(.SIDE(1'b0)) u_ingress_w (
    .clk                 (clk),
    .gclk                (gclk_ing_w),
    .rst                 (rst_ing_w),
    .core_ready          (core_ready),
    .in_valid            (w_valid),
    .in_slot             (w_slot),
    .in_fmark            (w_fmark),
    .in_data             (w_data),
    .cfg_slot_valid      (cfg_slot_valid),
    .cfg_slot_odu        (cfg_slot_odu),
    .cfg_slot_rank       (cfg_slot_rank),
    .cfg_odu_enable      (cfg_odu_enable),
    .pos_r               (w_pos_r),
    .pos_last_p          (w_pos_last_p),
    .pos_n               (w_pos_n),
    .trk_aligned         (w_aligned),
    .trk_seeded          (w_seeded),
    .take                (w_take),
    .load_high           (load_high),
    .load_low            (load_low),
    .load_r              (w_load_r),
    .load_last_p         (w_load_last_p),
    .load_n              (w_load_n),
    .mk_report_valid     (w_mk_report_valid),
    .mk_report_odu       (w_mk_report_odu),
    .mk_report_mfas      (w_mk_report_mfas),
    .mk_report_sig       (w_mk_report_sig),
    .other_r             (p_pos_r),
    .other_last_p        (p_pos_last_p),
    .other_n             (p_pos_n),
    .permit              (permit_w),
    .op_valid            (w_op_valid),
    .op_odu              (w_op_odu),
    .op_set_flags        (w_op_set_flags),
    .op_flags            (w_op_flags),
    .op_fc_add           (w_op_fc_add),
    .op_ready            (w_op_ready),
    .rsp_valid           (w_rsp_valid),
    .rsp_odu             (w_rsp_odu),
    .rsp_mfas            (w_rsp_mfas),
    .rsp_frame_len       (w_rsp_frame_len),
    .rsp_frame_len_valid (w_rsp_frame_len_valid),
    .rsp_n_mk            (w_rsp_n_mk),
    .rsp_mk_rank         (w_rsp_mk_rank),
    .rsp_n               (w_rsp_n),
    .rsp_r               (w_rsp_r),
    .rsp_last_p          (w_rsp_last_p),
    .rsp_aligned         (w_rsp_aligned),
    .rsp_seeded          (w_rsp_seeded),
    .rsp_epoch           (w_rsp_epoch),
    .seed_valid          (w_seed_valid),
    .seed_odu            (w_seed_odu),
    .seed_dr             (w_seed_dr),
    .seed_dn             (w_seed_dn),
    .seed_epoch          (w_seed_epoch),
    .arb_role            (role_w),
    .arb_pending         (pending),
    .arb_new_sel         (new_sel_p),
    .arb_boundary        (boundary),
    .arb_passed          (passed_w),
    .passed_valid        (w_passed_valid),
    .passed_odu          (w_passed_odu),
    .wr_valid            (w_wr_valid),
    .wr_bank             (w_wr_bank),
    .wr_addr             (w_wr_addr),
    .wr_data             (w_wr_data),
    .wr_next_onehot      (w_wr_next_onehot),
    .drop_count          (w_drop_count),
    .unprov_count        (w_unprov_count),
    .drop_clear          (w_drop_clear),
    .sweep_done          (w_sweep_done),
    .gate_req            (ing_w_gate_req)
  );

  sncp_ingress #(.SIDE(1'b1)) u_ingress_p (
    .clk                 (clk),
    .gclk                (gclk_ing_p),
    .rst                 (rst_ing_p),
    .core_ready          (core_ready),
    .in_valid            (p_valid),
    .in_slot             (p_slot),
    .in_fmark            (p_fmark),
    .in_data             (p_data),
    .cfg_slot_valid      (cfg_slot_valid),
    .cfg_slot_odu        (cfg_slot_odu),
    .cfg_slot_rank       (cfg_slot_rank),
    .cfg_odu_enable      (cfg_odu_enable),
    .pos_r               (p_pos_r),
    .pos_last_p          (p_pos_last_p),
    .pos_n               (p_pos_n),
    .trk_aligned         (p_aligned),
    .trk_seeded          (p_seeded),
    .take                (p_take),
    .load_high           (load_high),
    .load_low            (load_low),
    .load_r              (p_load_r),
    .load_last_p         (p_load_last_p),
    .load_n              (p_load_n),
    .mk_report_valid     (p_mk_report_valid),
    .mk_report_odu       (p_mk_report_odu),
    .mk_report_mfas      (p_mk_report_mfas),
    .mk_report_sig       (p_mk_report_sig),
    .other_r             (w_pos_r),
    .other_last_p        (w_pos_last_p),
    .other_n             (w_pos_n),
    .permit              (permit_p),
    .op_valid            (p_op_valid),
    .op_odu              (p_op_odu),
    .op_set_flags        (p_op_set_flags),
    .op_flags            (p_op_flags),
    .op_fc_add           (p_op_fc_add),
    .op_ready            (p_op_ready),
    .rsp_valid           (p_rsp_valid),
    .rsp_odu             (p_rsp_odu),
    .rsp_mfas            (p_rsp_mfas),
    .rsp_frame_len       (p_rsp_frame_len),
    .rsp_frame_len_valid (p_rsp_frame_len_valid),
    .rsp_n_mk            (p_rsp_n_mk),
    .rsp_mk_rank         (p_rsp_mk_rank),
    .rsp_n               (p_rsp_n),
    .rsp_r               (p_rsp_r),
    .rsp_last_p          (p_rsp_last_p),
    .rsp_aligned         (p_rsp_aligned),
    .rsp_seeded          (p_rsp_seeded),
    .rsp_epoch           (p_rsp_epoch),
    .seed_valid          (p_seed_valid),
    .seed_odu            (p_seed_odu),
    .seed_dr             (p_seed_dr),
    .seed_dn             (p_seed_dn),
    .seed_epoch          (p_seed_epoch),
    .arb_role            (role_p),
    .arb_pending         (pending),
    .arb_new_sel         (new_sel_p),
    .arb_boundary        (boundary),
    .arb_passed          (passed_p),
    .passed_valid        (p_passed_valid),
    .passed_odu          (p_passed_odu),
    .wr_valid            (p_wr_valid),
    .wr_bank             (p_wr_bank),
    .wr_addr             (p_wr_addr),
    .wr_data             (p_wr_data),
    .wr_next_onehot      (p_wr_next_onehot),
    .drop_count          (p_drop_count),
    .unprov_count        (p_unprov_count),
    .drop_clear          (p_drop_clear),
    .sweep_done          (p_sweep_done),
    .gate_req            (ing_p_gate_req)
  );

  // comparator
  sncp_comparator u_cmp (
    .clk                   (clk),
    .gclk                  (gclk_cmp),
    .rst                   (rst_cmp),
    .cfg_odu_enable        (cfg_odu_enable),
    .cfg_odu_slots         (cfg_odu_slots),
    .w_take                (w_take),
    .p_take                (p_take),
    .w_mk_report_valid     (w_mk_report_valid),
    .w_mk_report_odu       (w_mk_report_odu),
    .w_mk_report_mfas      (w_mk_report_mfas),
    .w_mk_report_sig       (w_mk_report_sig),
    .p_mk_report_valid     (p_mk_report_valid),
    .p_mk_report_odu       (p_mk_report_odu),
    .p_mk_report_mfas      (p_mk_report_mfas),
    .p_mk_report_sig       (p_mk_report_sig),
    .w_op_valid            (w_op_valid),
    .w_op_odu              (w_op_odu),
    .w_op_set_flags        (w_op_set_flags),
    .w_op_flags            (w_op_flags),
    .w_op_fc_add           (w_op_fc_add),
    .w_op_ready            (w_op_ready),
    .w_rsp_valid           (w_rsp_valid),
    .w_rsp_odu             (w_rsp_odu),
    .w_rsp_mfas            (w_rsp_mfas),
    .w_rsp_frame_len       (w_rsp_frame_len),
    .w_rsp_frame_len_valid (w_rsp_frame_len_valid),
    .w_rsp_n_mk            (w_rsp_n_mk),
    .w_rsp_mk_rank         (w_rsp_mk_rank),
    .w_rsp_n               (w_rsp_n),
    .w_rsp_r               (w_rsp_r),
    .w_rsp_last_p          (w_rsp_last_p),
    .w_rsp_aligned         (w_rsp_aligned),
    .w_rsp_seeded          (w_rsp_seeded),
    .w_rsp_epoch           (w_rsp_epoch),
    .w_seed_valid          (w_seed_valid),
    .w_seed_odu            (w_seed_odu),
    .w_seed_dr             (w_seed_dr),
    .w_seed_dn             (w_seed_dn),
    .w_seed_epoch          (w_seed_epoch),
    .p_op_valid            (p_op_valid),
    .p_op_odu              (p_op_odu),
    .p_op_set_flags        (p_op_set_flags),
    .p_op_flags            (p_op_flags),
    .p_op_fc_add           (p_op_fc_add),
    .p_op_ready            (p_op_ready),
    .p_rsp_valid           (p_rsp_valid),
    .p_rsp_odu             (p_rsp_odu),
    .p_rsp_mfas            (p_rsp_mfas),
    .p_rsp_frame_len       (p_rsp_frame_len),
    .p_rsp_frame_len_valid (p_rsp_frame_len_valid),
    .p_rsp_n_mk            (p_rsp_n_mk),
    .p_rsp_mk_rank         (p_rsp_mk_rank),
    .p_rsp_n               (p_rsp_n),
    .p_rsp_r               (p_rsp_r),
    .p_rsp_last_p          (p_rsp_last_p),
    .p_rsp_aligned         (p_rsp_aligned),
    .p_rsp_seeded          (p_rsp_seeded),
    .p_rsp_epoch           (p_rsp_epoch),
    .p_seed_valid          (p_seed_valid),
    .p_seed_odu            (p_seed_odu),
    .p_seed_dr             (p_seed_dr),
    .p_seed_dn             (p_seed_dn),
    .p_seed_epoch          (p_seed_epoch),
    .hitless               (hitless),
    .long_pair             (long_pair),
    .mismatch              (mismatch),
    .lead_p                (lead_p),
    .permit_w              (permit_w),
    .permit_p              (permit_p),
    .rd_n                  (rd_n),
    .rd_valid              (rd_valid),
    .rd_stall              (rd_stall),
    .sel_p                 (sel_p),
    .load_valid            (cmp_load_valid),
    .load_odu              (cmp_load_odu),
    .load_side             (cmp_load_side),
    .stall_valid           (stall_valid),
    .stall_odu             (stall_odu),
    .visit_valid           (visit_valid),
    .visit_odu             (visit_odu),
    .visit_in_service_w    (visit_in_service_w),
    .visit_in_service_p    (visit_in_service_p),
    .visit_hitless         (visit_hitless),
    .visit_lead_p          (visit_lead_p),
    .visit_mfas_w          (visit_mfas_w),
    .visit_mfas_p          (visit_mfas_p),
    .recentre_valid        (recentre_valid),
    .recentre_odu          (recentre_odu),
    .mismatch_valid        (mismatch_valid),
    .mismatch_odu          (mismatch_odu),
    .stat_odu              (stat_odu),
    .stat_delay            (stat_delay),
    .gate_req              (cmp_own_gate_req)
  );

  // arbiter
  sncp_arbiter u_arb (
    .clk                (clk),
    .gclk               (gclk_cmp),
    .rst                (rst_cmp),
    .dst_valid          (dst_valid),
    .dst_odu            (dst_odu),
    .dst_w_sf           (dst_w_sf),
    .dst_w_sd           (dst_w_sd),
    .dst_p_sf           (dst_p_sf),
    .dst_p_sd           (dst_p_sd),
    .cfg_odu_enable     (cfg_odu_enable),
    .cfg_odu_revertive  (cfg_odu_revertive),
    .cfg_odu_bpow       (cfg_odu_bpow),
    .cfg_odu_holdoff    (cfg_odu_holdoff),
    .cfg_odu_wtr        (cfg_odu_wtr),
    .cfg_tick           (cfg_tick),
    .cfg_sf_debounce    (cfg_sf_debounce),
    .cfg_sd_debounce    (cfg_sd_debounce),
    .cmd_valid          (cmd_valid),
    .cmd_odu            (cmd_odu),
    .cmd_code           (cmd_code),
    .visit_valid        (visit_valid),
    .visit_odu          (visit_odu),
    .visit_in_service_w (visit_in_service_w),
    .visit_in_service_p (visit_in_service_p),
    .visit_hitless      (visit_hitless),
    .visit_lead_p       (visit_lead_p),
    .visit_mfas_w       (visit_mfas_w),
    .visit_mfas_p       (visit_mfas_p),
    .recentre_valid     (recentre_valid),
    .recentre_odu       (recentre_odu),
    .mismatch_valid     (mismatch_valid),
    .mismatch_odu       (mismatch_odu),
    .w_passed_valid     (w_passed_valid),
    .w_passed_odu       (w_passed_odu),
    .p_passed_valid     (p_passed_valid),
    .p_passed_odu       (p_passed_odu),
    .sel_p              (sel_p),
    .pending            (pending),
    .new_sel_p          (new_sel_p),
    .boundary           (boundary),
    .passed_w           (passed_w),
    .passed_p           (passed_p),
    .role_w             (role_w),
    .role_p             (role_p),
    .load_valid         (arb_load_valid),
    .load_odu           (arb_load_odu),
    .load_side          (arb_load_side),
    .filt_defects       (filt_defects),
    .req_state          (req_state),
    .cmd_active         (cmd_active),
    .cnt_switch         (cnt_switch),
    .cnt_hit            (cnt_hit),
    .cnt_mismatch       (cnt_mismatch),
    .cnt_clear_valid    (cnt_clear_valid),
    .cnt_clear_odu      (cnt_clear_odu),
    .gate_req           (arb_gate_req)
  );

  // selector
  sncp_selector u_sel (
    .clk            (clk),
    .gclk           (gclk_sel),
    .rst            (rst_sel),
    .core_ready     (core_ready),
    .eg_req_valid   (eg_req_valid),
    .eg_req_slot    (eg_req_slot),
    .eg_rsp_valid   (eg_rsp_valid),
    .eg_rsp_empty   (eg_rsp_empty),
    .eg_rsp_data    (eg_rsp_data),
    .cfg_slot_valid (cfg_slot_valid),
    .cfg_slot_odu   (cfg_slot_odu),
    .cfg_slot_rank  (cfg_slot_rank),
    .cfg_odu_enable (cfg_odu_enable),
    .cfg_odu_slots  (cfg_odu_slots),
    .load_high_out  (load_high),
    .load_low_out   (load_low),
    .w_load_r       (w_load_r),
    .p_load_r       (p_load_r),
    .w_load_last_p  (w_load_last_p),
    .p_load_last_p  (p_load_last_p),
    .w_load_n       (w_load_n),
    .p_load_n       (p_load_n),
    .w_n            (w_pos_n),
    .p_n            (p_pos_n),
    .w_aligned      (w_aligned),
    .w_seeded       (w_seeded),
    .p_aligned      (p_aligned),
    .p_seeded       (p_seeded),
    .sel_p          (sel_p),
    .pending        (pending),
    .cmp_load_valid (cmp_load_valid),
    .cmp_load_odu   (cmp_load_odu),
    .cmp_load_side  (cmp_load_side),
    .arb_load_valid (arb_load_valid),
    .arb_load_odu   (arb_load_odu),
    .arb_load_side  (arb_load_side),
    .stall_valid    (stall_valid),
    .stall_odu      (stall_odu),
    .rd_n           (rd_n),
    .rd_valid       (rd_valid),
    .rd_stall       (rd_stall),
    .rd_req_valid   (rd_req_valid),
    .rd_req_bank    (rd_req_bank),
    .rd_req_addr    (rd_req_addr),
    .rd_next_onehot (rd_next_onehot),
    .bank_rvalid    (bank_rvalid),
    .bank_rdata     (bank_rdata),
    .eg_drop_count  (eg_drop_count),
    .eg_empty_count (eg_empty_count),
    .eg_drop_clear  (eg_drop_clear),
    .eg_empty_clear (eg_empty_clear),
    .gate_req       (sel_gate_req)
  );

  // slot buffer banks
  sncp_bank_ctrl #(.BANK(0)) u_bank0 (
    .gclk         (gclk_bank[0]),
    .rst          (rst_bank[0]),
    .w_wr_valid   (w_wr_valid),
    .w_wr_bank    (w_wr_bank),
    .w_wr_addr    (w_wr_addr),
    .w_wr_data    (w_wr_data),
    .p_wr_valid   (p_wr_valid),
    .p_wr_bank    (p_wr_bank),
    .p_wr_addr    (p_wr_addr),
    .p_wr_data    (p_wr_data),
    .rd_req_valid (rd_req_valid),
    .rd_req_bank  (rd_req_bank),
    .rd_req_addr  (rd_req_addr),
    .rvalid       (bank_rvalid[0]),
    .rdata        (bank_rdata[0]),
    .gate_req     (bank_own_gate_req[0])
  );

  sncp_bank_ctrl #(.BANK(1)) u_bank1 (
    .gclk         (gclk_bank[1]),
    .rst          (rst_bank[1]),
    .w_wr_valid   (w_wr_valid),
    .w_wr_bank    (w_wr_bank),
    .w_wr_addr    (w_wr_addr),
    .w_wr_data    (w_wr_data),
    .p_wr_valid   (p_wr_valid),
    .p_wr_bank    (p_wr_bank),
    .p_wr_addr    (p_wr_addr),
    .p_wr_data    (p_wr_data),
    .rd_req_valid (rd_req_valid),
    .rd_req_bank  (rd_req_bank),
    .rd_req_addr  (rd_req_addr),
    .rvalid       (bank_rvalid[1]),
    .rdata        (bank_rdata[1]),
    .gate_req     (bank_own_gate_req[1])
  );

  sncp_bank_ctrl #(.BANK(2)) u_bank2 (
    .gclk         (gclk_bank[2]),
    .rst          (rst_bank[2]),
    .w_wr_valid   (w_wr_valid),
    .w_wr_bank    (w_wr_bank),
    .w_wr_addr    (w_wr_addr),
    .w_wr_data    (w_wr_data),
    .p_wr_valid   (p_wr_valid),
    .p_wr_bank    (p_wr_bank),
    .p_wr_addr    (p_wr_addr),
    .p_wr_data    (p_wr_data),
    .rd_req_valid (rd_req_valid),
    .rd_req_bank  (rd_req_bank),
    .rd_req_addr  (rd_req_addr),
    .rvalid       (bank_rvalid[2]),
    .rdata        (bank_rdata[2]),
    .gate_req     (bank_own_gate_req[2])
  );

  sncp_bank_ctrl #(.BANK(3)) u_bank3 (
    .gclk         (gclk_bank[3]),
    .rst          (rst_bank[3]),
    .w_wr_valid   (w_wr_valid),
    .w_wr_bank    (w_wr_bank),
    .w_wr_addr    (w_wr_addr),
    .w_wr_data    (w_wr_data),
    .p_wr_valid   (p_wr_valid),
    .p_wr_bank    (p_wr_bank),
    .p_wr_addr    (p_wr_addr),
    .p_wr_data    (p_wr_data),
    .rd_req_valid (rd_req_valid),
    .rd_req_bank  (rd_req_bank),
    .rd_req_addr  (rd_req_addr),
    .rvalid       (bank_rvalid[3]),
    .rdata        (bank_rdata[3]),
    .gate_req     (bank_own_gate_req[3])
  );

  sncp_bank_ctrl #(.BANK(4)) u_bank4 (
    .gclk         (gclk_bank[4]),
    .rst          (rst_bank[4]),
    .w_wr_valid   (w_wr_valid),
    .w_wr_bank    (w_wr_bank),
    .w_wr_addr    (w_wr_addr),
    .w_wr_data    (w_wr_data),
    .p_wr_valid   (p_wr_valid),
    .p_wr_bank    (p_wr_bank),
    .p_wr_addr    (p_wr_addr),
    .p_wr_data    (p_wr_data),
    .rd_req_valid (rd_req_valid),
    .rd_req_bank  (rd_req_bank),
    .rd_req_addr  (rd_req_addr),
    .rvalid       (bank_rvalid[4]),
    .rdata        (bank_rdata[4]),
    .gate_req     (bank_own_gate_req[4])
  );

  sncp_bank_ctrl #(.BANK(5)) u_bank5 (
    .gclk         (gclk_bank[5]),
    .rst          (rst_bank[5]),
    .w_wr_valid   (w_wr_valid),
    .w_wr_bank    (w_wr_bank),
    .w_wr_addr    (w_wr_addr),
    .w_wr_data    (w_wr_data),
    .p_wr_valid   (p_wr_valid),
    .p_wr_bank    (p_wr_bank),
    .p_wr_addr    (p_wr_addr),
    .p_wr_data    (p_wr_data),
    .rd_req_valid (rd_req_valid),
    .rd_req_bank  (rd_req_bank),
    .rd_req_addr  (rd_req_addr),
    .rvalid       (bank_rvalid[5]),
    .rdata        (bank_rdata[5]),
    .gate_req     (bank_own_gate_req[5])
  );

  sncp_bank_ctrl #(.BANK(6)) u_bank6 (
    .gclk         (gclk_bank[6]),
    .rst          (rst_bank[6]),
    .w_wr_valid   (w_wr_valid),
    .w_wr_bank    (w_wr_bank),
    .w_wr_addr    (w_wr_addr),
    .w_wr_data    (w_wr_data),
    .p_wr_valid   (p_wr_valid),
    .p_wr_bank    (p_wr_bank),
    .p_wr_addr    (p_wr_addr),
    .p_wr_data    (p_wr_data),
    .rd_req_valid (rd_req_valid),
    .rd_req_bank  (rd_req_bank),
    .rd_req_addr  (rd_req_addr),
    .rvalid       (bank_rvalid[6]),
    .rdata        (bank_rdata[6]),
    .gate_req     (bank_own_gate_req[6])
  );

  sncp_bank_ctrl #(.BANK(7)) u_bank7 (
    .gclk         (gclk_bank[7]),
    .rst          (rst_bank[7]),
    .w_wr_valid   (w_wr_valid),
    .w_wr_bank    (w_wr_bank),
    .w_wr_addr    (w_wr_addr),
    .w_wr_data    (w_wr_data),
    .p_wr_valid   (p_wr_valid),
    .p_wr_bank    (p_wr_bank),
    .p_wr_addr    (p_wr_addr),
    .p_wr_data    (p_wr_data),
    .rd_req_valid (rd_req_valid),
    .rd_req_bank  (rd_req_bank),
    .rd_req_addr  (rd_req_addr),
    .rvalid       (bank_rvalid[7]),
    .rdata        (bank_rdata[7]),
    .gate_req     (bank_own_gate_req[7])
  );

endmodule
