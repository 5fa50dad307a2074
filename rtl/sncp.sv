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
  logic                cmp_open;
  logic                sel_open;
  logic                gclk_sel;
  logic [NUM_BANK-1:0] bank_gate_req;
  logic [NUM_BANK-1:0] bank_own_gate_req;
  logic                cmp_own_gate_req;
  logic                arb_gate_req;
  logic                cmp_gate_req;
  logic                sel_gate_req;
  logic                core_ready;

  // configuration row writes
  logic                     slot_write_valid;
  logic [6:0]               slot_write_slot;
  logic                     slot_write_mapped;
  logic                     odu_write_valid;
  logic                     odu_write_next;
  logic                     slot_write_next;
  logic [6:0]               odu_write_odu;
  logic                     odu_write_enable;
  logic [6:0]               odu_write_slots;

  // configuration reads
  logic [6:0]               w_map_slot;
  logic [6:0]               w_map_odu;
  logic [6:0]               w_map_rank;
  logic [6:0]               p_map_slot;
  logic [6:0]               p_map_odu;
  logic [6:0]               p_map_rank;
  logic [6:0]               eg_map_slot;
  logic                     eg_map_valid;
  logic [6:0]               eg_map_odu;
  logic [6:0]               eg_map_rank;
  logic [6:0]               eg_map_rank_before;
  logic                     eg_map_rank_zero;
  logic [6:0]               eg_map_rank_after;
  logic [ODU_GROUPS-1:0]    eg_map_high;
  logic [15:0]              eg_map_low;
  logic [6:0]               load_slots;
  logic [6:0]               visit_slots;
  logic                     visit_revertive;
  logic [3:0]               visit_bpow;
  logic [7:0]               visit_holdoff;
  logic [7:0]               visit_wtr;

  // global configuration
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
  logic                     w_pos_tick;
  logic                     w_pos_word_valid;
  logic [6:0]               w_pos_word_odu;
  logic [15:0]              w_pos_word_n;
  logic                     w_pos_seed_valid;
  logic [6:0]               w_pos_seed_odu;
  logic [15:0]              w_pos_seed_n;
  logic                     w_pos_seed_seeded;
  logic                     w_pos_trk_valid;
  logic [6:0]               w_pos_trk_odu;
  logic                     w_pos_trk_aligned;
  logic                     w_pos_trk_seeded;
  logic [5:0]               w_load_r;
  logic [6:0]               w_load_last_p;
  logic [15:0]              w_load_n;
  logic                     w_query_valid;
  logic [6:0]               w_query_odu;
  logic [5:0]               w_answer_r;
  logic [6:0]               w_answer_last_p;
  logic [15:0]              w_answer_n;
  logic                     w_word_permit;
  logic                     w_word_role;
  logic                     w_word_pending;
  logic                     w_word_new_sel;
  logic [7:0]               w_word_boundary;
  logic                     w_word_passed;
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
  logic                     w_stat_in_service;

  // protect side
  logic                     p_pos_tick;
  logic                     p_pos_word_valid;
  logic [6:0]               p_pos_word_odu;
  logic [15:0]              p_pos_word_n;
  logic                     p_pos_seed_valid;
  logic [6:0]               p_pos_seed_odu;
  logic [15:0]              p_pos_seed_n;
  logic                     p_pos_seed_seeded;
  logic                     p_pos_trk_valid;
  logic [6:0]               p_pos_trk_odu;
  logic                     p_pos_trk_aligned;
  logic                     p_pos_trk_seeded;
  logic [5:0]               p_load_r;
  logic [6:0]               p_load_last_p;
  logic [15:0]              p_load_n;
  logic                     p_query_valid;
  logic [6:0]               p_query_odu;
  logic [5:0]               p_answer_r;
  logic [6:0]               p_answer_last_p;
  logic [15:0]              p_answer_n;
  logic                     p_word_permit;
  logic                     p_word_role;
  logic                     p_word_pending;
  logic                     p_word_new_sel;
  logic [7:0]               p_word_boundary;
  logic                     p_word_passed;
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
  logic                     p_stat_in_service;

  // comparator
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
  logic               stat_take;
  logic               stat_hitless;
  logic               stat_long;
  logic               stat_mismatch;
  logic               stat_lead_p;
  logic [15:0]        stat_delay;

  // arbiter
  logic [NUM_ODU-1:0]      sel_p;
  logic                    arb_pos_valid;
  logic [6:0]              arb_pos_odu;
  logic                    arb_pos_sel_p;
  logic                    arb_pos_pending;
  logic                    start_valid;
  logic [6:0]              start_odu;
  logic                    arb_load_valid;
  logic [6:0]              arb_load_odu;
  logic                    arb_load_side;
  logic                    stat_sel_p;
  logic                    stat_pending;
  logic [3:0]              stat_filt_defects;
  logic [2:0]              stat_req_state;
  logic [2:0]              stat_cmd_active;
  logic [7:0]              stat_cnt_switch;
  logic [7:0]              stat_cnt_hit;
  logic [7:0]              stat_cnt_mismatch;
  logic                    cnt_clear_valid;
  logic [6:0]              cnt_clear_odu;

  // selector and banks
  logic [6:0]                      cmp_rd_odu;
  logic                            cmp_rd_take;
  logic                            cmp_rd_count_take;
  logic [15:0]                     cmp_rd_n;
  logic                            cmp_rd_valid;
  logic                            cmp_rd_stall;
  logic                            cmp_rd_lost;
  logic                            stat_rd_valid;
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
  assign cmp_gate_req = cmp_own_gate_req | arb_gate_req;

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
    .cmp_gate_req   (cmp_gate_req),
    .sel_gate_req   (sel_gate_req),
    .clk            (clk),
    .gclk_bank      (gclk_bank),
    .gclk_ing_w     (gclk_ing_w),
    .gclk_ing_p     (gclk_ing_p),
    .gclk_cmp       (gclk_cmp),
    .cmp_open       (cmp_open),
    .gclk_sel       (gclk_sel),
    .sel_open       (sel_open),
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
    .slot_write_valid  (slot_write_valid),
    .slot_write_slot   (slot_write_slot),
    .slot_write_mapped (slot_write_mapped),
    .odu_write_valid   (odu_write_valid),
    .odu_write_odu     (odu_write_odu),
    .odu_write_enable  (odu_write_enable),
    .odu_write_slots   (odu_write_slots),
    .slot_write_next   (slot_write_next),
    .odu_write_next    (odu_write_next),
    .w_map_slot        (w_map_slot),
    .w_map_odu         (w_map_odu),
    .w_map_rank        (w_map_rank),
    .p_map_slot        (p_map_slot),
    .p_map_odu         (p_map_odu),
    .p_map_rank        (p_map_rank),
    .eg_map_slot       (eg_map_slot),
    .eg_map_valid      (eg_map_valid),
    .eg_map_odu        (eg_map_odu),
    .eg_map_rank       (eg_map_rank),
    .eg_map_rank_before (eg_map_rank_before),
    .eg_map_rank_zero  (eg_map_rank_zero),
    .eg_map_rank_after (eg_map_rank_after),
    .eg_map_high       (eg_map_high),
    .eg_map_low        (eg_map_low),
    .load_high         (load_high),
    .load_low          (load_low),
    .load_slots        (load_slots),
    .visit_odu         (visit_odu),
    .visit_slots       (visit_slots),
    .visit_revertive   (visit_revertive),
    .visit_bpow        (visit_bpow),
    .visit_holdoff     (visit_holdoff),
    .visit_wtr         (visit_wtr),
    .cfg_tick          (cfg_tick),
    .cfg_sf_debounce   (cfg_sf_debounce),
    .cfg_sd_debounce   (cfg_sd_debounce),
    .cmd_valid         (cmd_valid),
    .cmd_odu           (cmd_odu),
    .cmd_code          (cmd_code),
    .stat_odu          (stat_odu),
    .stat_take         (stat_take),
    .w_in_service      (w_stat_in_service),
    .p_in_service      (p_stat_in_service),
    .w_drop_count      (w_drop_count),
    .w_unprov_count    (w_unprov_count),
    .p_drop_count      (p_drop_count),
    .p_unprov_count    (p_unprov_count),
    .cmp_hitless       (stat_hitless),
    .cmp_long          (stat_long),
    .cmp_mismatch      (stat_mismatch),
    .cmp_lead_p        (stat_lead_p),
    .stat_delay        (stat_delay),
    .arb_sel_p         (stat_sel_p),
    .arb_pending       (stat_pending),
    .arb_filt_defects  (stat_filt_defects),
    .arb_req_state     (stat_req_state),
    .arb_cmd_active    (stat_cmd_active),
    .arb_cnt_switch    (stat_cnt_switch),
    .arb_cnt_hit       (stat_cnt_hit),
    .arb_cnt_mismatch  (stat_cnt_mismatch),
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
    .slot_write_valid    (slot_write_valid),
    .slot_write_slot     (slot_write_slot),
    .slot_write_mapped   (slot_write_mapped),
    .odu_write_valid     (odu_write_valid),
    .odu_write_odu       (odu_write_odu),
    .odu_write_enable    (odu_write_enable),
    .slot_write_next     (slot_write_next),
    .odu_write_next      (odu_write_next),
    .map_slot            (w_map_slot),
    .map_odu             (w_map_odu),
    .map_rank            (w_map_rank),
    .pos_tick            (w_pos_tick),
    .pos_word_valid      (w_pos_word_valid),
    .pos_word_odu        (w_pos_word_odu),
    .pos_word_n          (w_pos_word_n),
    .pos_seed_valid      (w_pos_seed_valid),
    .pos_seed_odu        (w_pos_seed_odu),
    .pos_seed_n          (w_pos_seed_n),
    .pos_seed_seeded     (w_pos_seed_seeded),
    .pos_trk_valid       (w_pos_trk_valid),
    .pos_trk_odu         (w_pos_trk_odu),
    .pos_trk_aligned     (w_pos_trk_aligned),
    .pos_trk_seeded      (w_pos_trk_seeded),
    .stat_odu            (stat_odu),
    .stat_take           (stat_take),
    .stat_in_service     (w_stat_in_service),
    .load_high           (load_high),
    .load_low            (load_low),
    .load_r              (w_load_r),
    .load_last_p         (w_load_last_p),
    .load_n              (w_load_n),
    .mk_report_valid     (w_mk_report_valid),
    .mk_report_odu       (w_mk_report_odu),
    .mk_report_mfas      (w_mk_report_mfas),
    .mk_report_sig       (w_mk_report_sig),
    .query_valid         (w_query_valid),
    .query_odu           (w_query_odu),
    .other_r             (p_answer_r),
    .other_last_p        (p_answer_last_p),
    .other_n             (p_answer_n),
    .other_odu           (p_query_odu),
    .answer_r            (w_answer_r),
    .answer_last_p       (w_answer_last_p),
    .answer_n            (w_answer_n),
    .permit              (w_word_permit),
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
    .arb_word_role       (w_word_role),
    .arb_word_pending    (w_word_pending),
    .arb_word_new_sel    (w_word_new_sel),
    .arb_word_boundary   (w_word_boundary),
    .arb_word_passed     (w_word_passed),
    .arb_start_valid     (start_valid),
    .arb_start_odu       (start_odu),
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
    .slot_write_valid    (slot_write_valid),
    .slot_write_slot     (slot_write_slot),
    .slot_write_mapped   (slot_write_mapped),
    .odu_write_valid     (odu_write_valid),
    .odu_write_odu       (odu_write_odu),
    .odu_write_enable    (odu_write_enable),
    .slot_write_next     (slot_write_next),
    .odu_write_next      (odu_write_next),
    .map_slot            (p_map_slot),
    .map_odu             (p_map_odu),
    .map_rank            (p_map_rank),
    .pos_tick            (p_pos_tick),
    .pos_word_valid      (p_pos_word_valid),
    .pos_word_odu        (p_pos_word_odu),
    .pos_word_n          (p_pos_word_n),
    .pos_seed_valid      (p_pos_seed_valid),
    .pos_seed_odu        (p_pos_seed_odu),
    .pos_seed_n          (p_pos_seed_n),
    .pos_seed_seeded     (p_pos_seed_seeded),
    .pos_trk_valid       (p_pos_trk_valid),
    .pos_trk_odu         (p_pos_trk_odu),
    .pos_trk_aligned     (p_pos_trk_aligned),
    .pos_trk_seeded      (p_pos_trk_seeded),
    .stat_odu            (stat_odu),
    .stat_take           (stat_take),
    .stat_in_service     (p_stat_in_service),
    .load_high           (load_high),
    .load_low            (load_low),
    .load_r              (p_load_r),
    .load_last_p         (p_load_last_p),
    .load_n              (p_load_n),
    .mk_report_valid     (p_mk_report_valid),
    .mk_report_odu       (p_mk_report_odu),
    .mk_report_mfas      (p_mk_report_mfas),
    .mk_report_sig       (p_mk_report_sig),
    .query_valid         (p_query_valid),
    .query_odu           (p_query_odu),
    .other_r             (w_answer_r),
    .other_last_p        (w_answer_last_p),
    .other_n             (w_answer_n),
    .other_odu           (w_query_odu),
    .answer_r            (p_answer_r),
    .answer_last_p       (p_answer_last_p),
    .answer_n            (p_answer_n),
    .permit              (p_word_permit),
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
    .arb_word_role       (p_word_role),
    .arb_word_pending    (p_word_pending),
    .arb_word_new_sel    (p_word_new_sel),
    .arb_word_boundary   (p_word_boundary),
    .arb_word_passed     (p_word_passed),
    .arb_start_valid     (start_valid),
    .arb_start_odu       (start_odu),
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
    .gate_open             (cmp_open),
    .rst                   (rst_cmp),
    .odu_write_valid       (odu_write_valid),
    .odu_write_odu         (odu_write_odu),
    .odu_write_enable      (odu_write_enable),
    .odu_write_next        (odu_write_next),
    .visit_slots           (visit_slots),
    .w_query_valid         (w_query_valid),
    .p_query_valid         (p_query_valid),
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
    .w_query_odu           (w_query_odu),
    .w_word_permit         (w_word_permit),
    .p_query_odu           (p_query_odu),
    .p_word_permit         (p_word_permit),
    .rd_odu                (cmp_rd_odu),
    .rd_take               (cmp_rd_take),
    .rd_count_take         (cmp_rd_count_take),
    .rd_n                  (cmp_rd_n),
    .rd_valid              (cmp_rd_valid),
    .rd_stall              (cmp_rd_stall),
    .rd_lost               (cmp_rd_lost),
    .stat_rd_valid         (stat_rd_valid),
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
    .stat_take             (stat_take),
    .stat_hitless          (stat_hitless),
    .stat_long             (stat_long),
    .stat_mismatch         (stat_mismatch),
    .stat_lead_p           (stat_lead_p),
    .stat_delay            (stat_delay),
    .gate_req              (cmp_own_gate_req)
  );

  // arbiter
  sncp_arbiter u_arb (
    .clk                (clk),
    .gclk               (gclk_cmp),
    .gate_open          (cmp_open),
    .rst                (rst_cmp),
    .dst_valid          (dst_valid),
    .dst_odu            (dst_odu),
    .dst_w_sf           (dst_w_sf),
    .dst_w_sd           (dst_w_sd),
    .dst_p_sf           (dst_p_sf),
    .dst_p_sd           (dst_p_sd),
    .odu_write_valid    (odu_write_valid),
    .odu_write_odu      (odu_write_odu),
    .odu_write_enable   (odu_write_enable),
    .odu_write_next     (odu_write_next),
    .visit_revertive    (visit_revertive),
    .visit_bpow         (visit_bpow),
    .visit_holdoff      (visit_holdoff),
    .visit_wtr          (visit_wtr),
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
    .pos_valid          (arb_pos_valid),
    .pos_odu            (arb_pos_odu),
    .pos_sel_p          (arb_pos_sel_p),
    .pos_pending        (arb_pos_pending),
    .start_valid        (start_valid),
    .start_odu          (start_odu),
    .w_query_odu        (w_query_odu),
    .w_word_role        (w_word_role),
    .w_word_pending     (w_word_pending),
    .w_word_new_sel     (w_word_new_sel),
    .w_word_boundary    (w_word_boundary),
    .w_word_passed      (w_word_passed),
    .p_query_odu        (p_query_odu),
    .p_word_role        (p_word_role),
    .p_word_pending     (p_word_pending),
    .p_word_new_sel     (p_word_new_sel),
    .p_word_boundary    (p_word_boundary),
    .p_word_passed      (p_word_passed),
    .load_valid         (arb_load_valid),
    .load_odu           (arb_load_odu),
    .load_side          (arb_load_side),
    .stat_odu           (stat_odu),
    .stat_take          (stat_take),
    .stat_sel_p         (stat_sel_p),
    .stat_pending       (stat_pending),
    .stat_filt_defects  (stat_filt_defects),
    .stat_req_state     (stat_req_state),
    .stat_cmd_active    (stat_cmd_active),
    .stat_cnt_switch    (stat_cnt_switch),
    .stat_cnt_hit       (stat_cnt_hit),
    .stat_cnt_mismatch  (stat_cnt_mismatch),
    .cnt_clear_valid    (cnt_clear_valid),
    .cnt_clear_odu      (cnt_clear_odu),
    .gate_req           (arb_gate_req)
  );

  // selector
  sncp_selector u_sel (
    .clk            (clk),
    .gclk           (gclk_sel),
    .gate_open      (sel_open),
    .rst            (rst_sel),
    .core_ready     (core_ready),
    .eg_req_valid   (eg_req_valid),
    .eg_req_slot    (eg_req_slot),
    .eg_rsp_valid   (eg_rsp_valid),
    .eg_rsp_empty   (eg_rsp_empty),
    .eg_rsp_data    (eg_rsp_data),
    .odu_write_valid (odu_write_valid),
    .odu_write_odu   (odu_write_odu),
    .odu_write_enable (odu_write_enable),
    .odu_write_slots  (odu_write_slots),
    .odu_write_next   (odu_write_next),
    .map_slot       (eg_map_slot),
    .map_valid      (eg_map_valid),
    .map_odu        (eg_map_odu),
    .map_rank       (eg_map_rank),
    .map_rank_before (eg_map_rank_before),
    .map_rank_zero  (eg_map_rank_zero),
    .map_rank_after (eg_map_rank_after),
    .map_high       (eg_map_high),
    .map_low        (eg_map_low),
    .load_slots     (load_slots),
    .load_high_out  (load_high),
    .load_low_out   (load_low),
    .w_load_r       (w_load_r),
    .p_load_r       (p_load_r),
    .w_load_last_p  (w_load_last_p),
    .p_load_last_p  (p_load_last_p),
    .w_load_n       (w_load_n),
    .p_load_n       (p_load_n),
    .w_pos_tick_req    (ing_w_gate_req),
    .w_pos_tick        (w_pos_tick),
    .w_pos_word_valid  (w_pos_word_valid),
    .w_pos_word_odu    (w_pos_word_odu),
    .w_pos_word_n      (w_pos_word_n),
    .w_pos_seed_valid  (w_pos_seed_valid),
    .w_pos_seed_odu    (w_pos_seed_odu),
    .w_pos_seed_n      (w_pos_seed_n),
    .w_pos_seed_seeded (w_pos_seed_seeded),
    .w_pos_trk_valid   (w_pos_trk_valid),
    .w_pos_trk_odu     (w_pos_trk_odu),
    .w_pos_trk_aligned (w_pos_trk_aligned),
    .w_pos_trk_seeded  (w_pos_trk_seeded),
    .p_pos_tick_req    (ing_p_gate_req),
    .p_pos_tick        (p_pos_tick),
    .p_pos_word_valid  (p_pos_word_valid),
    .p_pos_word_odu    (p_pos_word_odu),
    .p_pos_word_n      (p_pos_word_n),
    .p_pos_seed_valid  (p_pos_seed_valid),
    .p_pos_seed_odu    (p_pos_seed_odu),
    .p_pos_seed_n      (p_pos_seed_n),
    .p_pos_seed_seeded (p_pos_seed_seeded),
    .p_pos_trk_valid   (p_pos_trk_valid),
    .p_pos_trk_odu     (p_pos_trk_odu),
    .p_pos_trk_aligned (p_pos_trk_aligned),
    .p_pos_trk_seeded  (p_pos_trk_seeded),
    .arb_pos_tick_req  (cmp_gate_req),
    .arb_pos_tick      (cmp_open),
    .arb_pos_valid     (arb_pos_valid),
    .arb_pos_odu       (arb_pos_odu),
    .arb_pos_sel_p     (arb_pos_sel_p),
    .arb_pos_pending   (arb_pos_pending),
    .cmp_load_valid (cmp_load_valid),
    .cmp_load_odu   (cmp_load_odu),
    .cmp_load_side  (cmp_load_side),
    .arb_load_valid (arb_load_valid),
    .arb_load_odu   (arb_load_odu),
    .arb_load_side  (arb_load_side),
    .stall_valid    (stall_valid),
    .stall_odu      (stall_odu),
    .cmp_odu        (cmp_rd_odu),
    .cmp_take       (cmp_rd_take),
    .cmp_count_take (cmp_rd_count_take),
    .cmp_rd_n       (cmp_rd_n),
    .cmp_rd_valid   (cmp_rd_valid),
    .cmp_rd_stall   (cmp_rd_stall),
    .cmp_rd_lost     (cmp_rd_lost),
    .stat_odu       (stat_odu),
    .stat_rd_valid  (stat_rd_valid),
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
