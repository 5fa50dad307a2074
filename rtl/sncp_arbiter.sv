// Protection arbiter of every ODU, run once per comparator visit.
// Defect reports, commands and counter clears are caught in small registers on the
// free-running clock and applied to the per-ODU state on the gated clock. Each visit
// goes through a four-stage pipeline that reads the ODU's state, debounces its defects,
// picks the highest request and commits a switch, either at an aligned multiframe
// boundary (hitless) or at once with a reader re-centre (a hit).
module sncp_arbiter
  import sncp_pkg::*;
(
  input  logic                    clk,
  input  logic                    gclk,
  input  logic                    gate_open,
  input  logic                    rst,

  // defect status port
  input  logic                    dst_valid,
  input  logic [6:0]              dst_odu,
  input  logic                    dst_w_sf,
  input  logic                    dst_w_sd,
  input  logic                    dst_p_sf,
  input  logic                    dst_p_sd,

  // configuration
  input  logic                    odu_write_valid,
  input  logic [6:0]              odu_write_odu,
  input  logic                    odu_write_enable,
  input  logic                    odu_write_next,
  input  logic                    visit_revertive,
  input  logic [3:0]              visit_bpow,
  input  logic [7:0]              visit_holdoff,
  input  logic [7:0]              visit_wtr,
  input  logic [15:0]             cfg_tick,
  input  logic [3:0]              cfg_sf_debounce,
  input  logic [3:0]              cfg_sd_debounce,
  input  logic                    cmd_valid,
  input  logic [6:0]              cmd_odu,
  input  logic [2:0]              cmd_code,

  // comparator visit
  input  logic                    visit_valid,
  input  logic [6:0]              visit_odu,
  input  logic                    visit_in_service_w,
  input  logic                    visit_in_service_p,
  input  logic                    visit_hitless,
  input  logic                    visit_lead_p,
  input  logic [7:0]              visit_mfas_w,
  input  logic [7:0]              visit_mfas_p,
  input  logic                    recentre_valid,
  input  logic [6:0]              recentre_odu,
  input  logic                    mismatch_valid,
  input  logic [6:0]              mismatch_odu,

  // boundary passed, from ingress
  input  logic                    w_passed_valid,
  input  logic [6:0]              w_passed_odu,
  input  logic                    p_passed_valid,
  input  logic [6:0]              p_passed_odu,

  // selection
  output logic [NUM_ODU-1:0]      sel_p,
  output logic                    pos_valid,
  output logic [6:0]              pos_odu,
  output logic                    pos_sel_p,
  output logic                    pos_pending,
  output logic                    start_valid,
  output logic [6:0]              start_odu,

  // role and boundary of the ODU of each ingress word in I1, for its I2
  input  logic [6:0]              w_query_odu,
  output logic                    w_word_role,
  output logic                    w_word_pending,
  output logic                    w_word_new_sel,
  output logic [7:0]              w_word_boundary,
  output logic                    w_word_passed,
  input  logic [6:0]              p_query_odu,
  output logic                    p_word_role,
  output logic                    p_word_pending,
  output logic                    p_word_new_sel,
  output logic [7:0]              p_word_boundary,
  output logic                    p_word_passed,
  output logic                    load_valid,
  output logic [6:0]              load_odu,
  output logic                    load_side,

  // status and counters of one ODU, for a register read
  input  logic [6:0]              stat_odu,
  input  logic                    stat_take,
  output logic                    stat_sel_p,
  output logic                    stat_pending,
  output logic [3:0]              stat_filt_defects,
  output logic [2:0]              stat_req_state,
  output logic [2:0]              stat_cmd_active,
  output logic [7:0]              stat_cnt_switch,
  output logic [7:0]              stat_cnt_hit,
  output logic [7:0]              stat_cnt_mismatch,
  input  logic                    cnt_clear_valid,
  input  logic [6:0]              cnt_clear_odu,

  output logic                    gate_req
);

  // request codes, as in ODU_STATUS
  localparam logic [2:0] REQ_NR = 3'd0;
  localparam logic [2:0] REQ_WTR = 3'd1;
  localparam logic [2:0] REQ_MS = 3'd2;
  localparam logic [2:0] REQ_SD = 3'd3;
  localparam logic [2:0] REQ_SF = 3'd4;
  localparam logic [2:0] REQ_FS = 3'd5;
  localparam logic [2:0] REQ_LO = 3'd6;

  // command codes, as in ODU_CMD
  localparam logic [2:0] CMD_CLEAR = 3'd0;
  localparam logic [2:0] CMD_LO = 3'd1;
  localparam logic [2:0] CMD_FS_P = 3'd2;
  localparam logic [2:0] CMD_FS_W = 3'd3;
  localparam logic [2:0] CMD_MS_P = 3'd4;
  localparam logic [2:0] CMD_MS_W = 3'd5;

  // shared timer use
  localparam logic [1:0] TIMER_IDLE = 2'd0;
  localparam logic [1:0] TIMER_HOLDOFF = 2'd1;
  localparam logic [1:0] TIMER_WTR = 2'd2;

  // ODU enable copy, written at the same edge as the register file's rows
  logic [NUM_ODU-1:0] cfg_odu_enable;

  always_ff @(posedge gclk) begin
    for (int o = 0; o < NUM_ODU; o++) begin
      if (rst) begin
        cfg_odu_enable[o] <= 1'b0;
      end else if (odu_write_valid && (odu_write_odu == 7'(o))) begin
        cfg_odu_enable[o] <= odu_write_enable;
      end
    end
  end

  // Event capture and tick, on the free-running clock

  // The defect port register sits at the pins, so the gate is requested from it and
  // the defect is applied one cycle later from a second register.
  logic       dst_port_valid;
  logic [6:0] dst_port_odu;
  logic [3:0] dst_port_defects;
  logic       dst_apply_valid;
  logic [6:0] dst_apply_odu;
  logic [3:0] dst_apply_defects;

  // A command or clear is a one-cycle pulse from a register-file flop. Asking for the
  // gate with it opens the gate for the edge after next, when the pulse has gone, so
  // the pulse is held here for one cycle and applied from this register on that edge.
  logic       cmd_hold_valid;
  logic [6:0] cmd_hold_odu;
  logic [2:0] cmd_hold_code;
  logic       clear_hold_valid;
  logic [6:0] clear_hold_odu;

  // Timer ticks of 1,024 (cfg_tick + 1) cycles, counted here because the gate may be
  // closed. Timers hold a deadline in ticks, so a visit at any time sees them right.
  logic [9:0]  prescale;
  logic [15:0] tick_count;
  logic [8:0]  tick_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      dst_port_valid <= 1'b0;
      dst_port_odu <= '0;
      dst_port_defects <= '0;
      dst_apply_valid <= 1'b0;
      dst_apply_odu <= '0;
      dst_apply_defects <= '0;
      cmd_hold_valid <= 1'b0;
      cmd_hold_odu <= '0;
      cmd_hold_code <= '0;
      clear_hold_valid <= 1'b0;
      clear_hold_odu <= '0;
      prescale <= '0;
      tick_count <= '0;
      tick_now <= '0;
    end else begin
      dst_port_valid <= dst_valid;
      dst_port_odu <= dst_odu;
      dst_port_defects <= {dst_p_sd, dst_p_sf, dst_w_sd, dst_w_sf};
      dst_apply_valid <= dst_port_valid;
      dst_apply_odu <= dst_port_odu;
      dst_apply_defects <= dst_port_defects;
      cmd_hold_valid <= cmd_valid;
      cmd_hold_odu <= cmd_odu;
      cmd_hold_code <= cmd_code;
      clear_hold_valid <= cnt_clear_valid;
      clear_hold_odu <= cnt_clear_odu;

      // ticks
      prescale <= prescale + 10'd1;
      if (prescale == 10'd1023) begin
        if (tick_count >= cfg_tick) begin
          tick_count <= '0;
          tick_now <= tick_now + 9'd1;
        end else begin
          tick_count <= tick_count + 16'd1;
        end
      end
    end
  end

  // Per-ODU state, on the gated clock

  logic [NUM_ODU-1:0][3:0]  raw_q;
  logic [NUM_ODU-1:0][15:0] debounce_q;
  logic [NUM_ODU-1:0][3:0]  filt_q;
  logic [NUM_ODU-1:0]       sel_q;
  logic [NUM_ODU-1:0]       pending_q;
  logic [NUM_ODU-1:0]       new_sel_q;
  logic [NUM_ODU-1:0][7:0]  boundary_q;
  logic [NUM_ODU-1:0]       passed_w_q;
  logic [NUM_ODU-1:0]       passed_p_q;
  logic [NUM_ODU-1:0][2:0]  cmd_q;
  logic [NUM_ODU-1:0][2:0]  req_q;
  logic [NUM_ODU-1:0][8:0]  timer_q;
  logic [NUM_ODU-1:0][1:0]  timer_mode_q;
  logic [NUM_ODU-1:0]       armed_q;
  logic [NUM_ODU-1:0][7:0]  switch_q;
  logic [NUM_ODU-1:0][7:0]  hit_q;
  logic [NUM_ODU-1:0][7:0]  mismatch_q;
  logic [NUM_ODU-1:0]       enable_seen;
  logic [NUM_ODU-1:0]       role_w;
  logic [NUM_ODU-1:0]       role_p;

  // Visit pipeline: S1 reads, S2 debounces, S3 decides, then the write-back

  logic        cmd_apply;
  logic        cmd_collide_visit;
  logic        cmd_collide_s1;
  logic        cmd_collide_s2;
  logic        clear_collide_visit;
  logic        clear_collide_s1;
  logic        clear_collide_s2;

  // S1
  logic        s1_valid;
  logic [6:0]  s1_odu;
  logic        s1_in_w;
  logic        s1_in_p;
  logic        s1_hitless;
  logic        s1_lead_p;
  logic [7:0]  s1_mfas_w;
  logic [7:0]  s1_mfas_p;
  logic        s1_recentre;
  logic        s1_mismatch;
  logic [8:0]  s1_now;
  logic [3:0]  s1_raw;
  logic [15:0] s1_debounce;
  logic [3:0]  s1_filt;
  logic        s1_sel;
  logic        s1_pending;
  logic        s1_new_sel;
  logic        s1_passed_w;
  logic        s1_passed_p;
  logic [2:0]  s1_cmd;
  logic [8:0]  s1_timer;
  logic [1:0]  s1_timer_mode;
  logic        s1_armed;
  logic [7:0]  s1_switch;
  logic [7:0]  s1_hit;
  logic [7:0]  s1_mismatch_count;
  logic        s1_revertive;
  logic [3:0]  s1_bpow;
  logic [7:0]  s1_holdoff;
  logic [7:0]  s1_wtr;
  logic        s1_cmd_collide;
  logic        s1_clear_collide;

  // S2
  logic        s2_valid;
  logic [6:0]  s2_odu;
  logic        s2_in_w;
  logic        s2_in_p;
  logic        s2_hitless;
  logic        s2_recentre;
  logic        s2_mismatch;
  logic [15:0] s2_debounce;
  logic [3:0]  s2_filt;
  logic        s2_sel;
  logic        s2_pending;
  logic        s2_new_sel;
  logic        s2_passed_w;
  logic        s2_passed_p;
  logic [2:0]  s2_cmd;
  logic [8:0]  s2_timer;
  logic [8:0]  s2_now;
  logic [8:0]  s2_timer_next;
  logic        s2_timer_expired;
  logic [1:0]  s2_timer_mode;
  logic        s2_armed;
  logic [7:0]  s2_switch;
  logic [7:0]  s2_hit;
  logic [7:0]  s2_mismatch_count;
  logic        s2_revertive;
  logic [7:0]  s2_holdoff;
  logic [7:0]  s2_wtr;
  logic [7:0]  s2_boundary;
  logic        s2_cmd_collide;
  logic        s2_clear_collide;

  // S3
  logic        s3_valid;
  logic [6:0]  s3_odu;
  logic [NUM_ODU-1:0] s3_select;
  logic [15:0] s3_debounce;
  logic [3:0]  s3_filt;
  logic        s3_sel;
  logic        s3_pending;
  logic        s3_new_sel;
  logic        s3_set_boundary;
  logic [7:0]  s3_boundary;
  logic        s3_clear_passed;
  logic        s3_drop_cmd;
  logic        s3_write_req;
  logic [2:0]  s3_req;
  logic [8:0]  s3_timer;
  logic [1:0]  s3_timer_mode;
  logic        s3_armed;
  logic [7:0]  s3_switch;
  logic [7:0]  s3_hit;
  logic [7:0]  s3_mismatch_count;
  logic        s3_load;
  logic        s3_load_side;

  // A command or clear for the ODU in the pipeline makes the values read at S1 stale.
  assign cmd_apply = cmd_hold_valid && (cmd_hold_code <= CMD_MS_W);
  assign cmd_collide_visit = cmd_apply && (cmd_hold_odu == visit_odu);
  assign cmd_collide_s1 = s1_cmd_collide || (cmd_apply && (cmd_hold_odu == s1_odu));
  assign cmd_collide_s2 = s2_cmd_collide || (cmd_apply && (cmd_hold_odu == s2_odu));
  assign clear_collide_visit = clear_hold_valid && (clear_hold_odu == visit_odu);
  assign clear_collide_s1 = s1_clear_collide || (clear_hold_valid && (clear_hold_odu == s1_odu));
  assign clear_collide_s2 = s2_clear_collide || (clear_hold_valid && (clear_hold_odu == s2_odu));

  // S1: bundle and the ODU's state
  logic [NUM_ODU-1:0] visit_select;
  logic [3:0]         read_raw;
  logic [15:0]        read_debounce;
  logic [3:0]         read_filt;
  logic               read_sel;
  logic               read_pending;
  logic               read_new_sel;
  logic               read_passed_w;
  logic               read_passed_p;
  logic [2:0]         read_cmd;
  logic [8:0]         read_timer;
  logic [1:0]         read_timer_mode;
  logic               read_armed;
  logic [7:0]         read_switch;
  logic [7:0]         read_hit;
  logic [7:0]         read_mismatch;
  logic               read_revertive;
  logic [3:0]         read_bpow;
  logic [7:0]         read_holdoff;
  logic [7:0]         read_wtr;

  // The configuration fields come from the register file's visit read.
  assign read_revertive = visit_revertive;
  assign read_bpow = visit_bpow;
  assign read_holdoff = visit_holdoff;
  assign read_wtr = visit_wtr;

  for (genvar o = 0; o < NUM_ODU; o++) begin : g_visit_select
    assign visit_select[o] = (visit_odu == 7'(o));
  end

  always_comb begin
    read_raw = '0;
    read_debounce = '0;
    read_filt = '0;
    read_sel = 1'b0;
    read_pending = 1'b0;
    read_new_sel = 1'b0;
    read_passed_w = 1'b0;
    read_passed_p = 1'b0;
    read_cmd = '0;
    read_timer = '0;
    read_timer_mode = '0;
    read_armed = 1'b0;
    read_switch = '0;
    read_hit = '0;
    read_mismatch = '0;
    for (int o = 0; o < NUM_ODU; o++) begin
      read_raw = read_raw | (raw_q[o] & {4{visit_select[o]}});
      read_debounce = read_debounce | (debounce_q[o] & {16{visit_select[o]}});
      read_filt = read_filt | (filt_q[o] & {4{visit_select[o]}});
      read_sel = read_sel | (sel_q[o] & visit_select[o]);
      read_pending = read_pending | (pending_q[o] & visit_select[o]);
      read_new_sel = read_new_sel | (new_sel_q[o] & visit_select[o]);
      read_passed_w = read_passed_w | (passed_w_q[o] & visit_select[o]);
      read_passed_p = read_passed_p | (passed_p_q[o] & visit_select[o]);
      read_cmd = read_cmd | (cmd_q[o] & {3{visit_select[o]}});
      read_timer = read_timer | (timer_q[o] & {9{visit_select[o]}});
      read_timer_mode = read_timer_mode | (timer_mode_q[o] & {2{visit_select[o]}});
      read_armed = read_armed | (armed_q[o] & visit_select[o]);
      read_switch = read_switch | (switch_q[o] & {8{visit_select[o]}});
      read_hit = read_hit | (hit_q[o] & {8{visit_select[o]}});
      read_mismatch = read_mismatch | (mismatch_q[o] & {8{visit_select[o]}});
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_odu <= '0;
      s1_in_w <= 1'b0;
      s1_in_p <= 1'b0;
      s1_hitless <= 1'b0;
      s1_lead_p <= 1'b0;
      s1_mfas_w <= '0;
      s1_mfas_p <= '0;
      s1_recentre <= 1'b0;
      s1_mismatch <= 1'b0;
      s1_now <= '0;
      s1_raw <= '0;
      s1_debounce <= '0;
      s1_filt <= '0;
      s1_sel <= 1'b0;
      s1_pending <= 1'b0;
      s1_new_sel <= 1'b0;
      s1_passed_w <= 1'b0;
      s1_passed_p <= 1'b0;
      s1_cmd <= '0;
      s1_timer <= '0;
      s1_timer_mode <= TIMER_IDLE;
      s1_armed <= 1'b0;
      s1_switch <= '0;
      s1_hit <= '0;
      s1_mismatch_count <= '0;
      s1_revertive <= 1'b0;
      s1_bpow <= '0;
      s1_holdoff <= '0;
      s1_wtr <= '0;
      s1_cmd_collide <= 1'b0;
      s1_clear_collide <= 1'b0;
    end else begin
      s1_valid <= visit_valid;
      if (visit_valid) begin
        s1_odu <= visit_odu;
        s1_in_w <= visit_in_service_w;
        s1_in_p <= visit_in_service_p;
        s1_hitless <= visit_hitless;
        s1_lead_p <= visit_lead_p;
        s1_mfas_w <= visit_mfas_w;
        s1_mfas_p <= visit_mfas_p;
        s1_recentre <= recentre_valid;
        s1_mismatch <= mismatch_valid;
        s1_now <= tick_now;
        s1_raw <= read_raw;
        s1_debounce <= read_debounce;
        s1_filt <= read_filt;
        s1_sel <= read_sel;
        s1_pending <= read_pending;
        s1_new_sel <= read_new_sel;
        s1_passed_w <= read_passed_w;
        s1_passed_p <= read_passed_p;
        s1_cmd <= read_cmd;
        s1_timer <= read_timer;
        s1_timer_mode <= read_timer_mode;
        s1_armed <= read_armed;
        s1_switch <= read_switch;
        s1_hit <= read_hit;
        s1_mismatch_count <= read_mismatch;
        s1_revertive <= read_revertive;
        s1_bpow <= read_bpow;
        s1_holdoff <= read_holdoff;
        s1_wtr <= read_wtr;
        s1_cmd_collide <= cmd_collide_visit;
        s1_clear_collide <= clear_collide_visit;
      end
    end
  end

  // S2: debounce, timer step and boundary
  logic [15:0] debounce_next;
  logic [3:0]  filt_next;
  logic [7:0]  lead_mfas;
  logic [7:0]  boundary_mask;
  logic [7:0]  boundary_up;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [3:0] threshold;
      logic [4:0] count_next;
      logic       differ;
      logic       reached;
      threshold = i[0] ? cfg_sd_debounce : cfg_sf_debounce;
      count_next = {1'b0, s1_debounce[4*i +: 4]} + 5'd1;
      differ = s1_raw[i] ^ s1_filt[i];
      reached = count_next >= {1'b0, threshold};
      filt_next[i] = (differ && reached) ? s1_raw[i] : s1_filt[i];
      debounce_next[4*i +: 4] = (differ && !reached) ? count_next[3:0] : 4'd0;
    end
  end

  // B = the smallest multiple of 2^bpow at or after the lead's MFAS + 2, modulo 256
  assign lead_mfas = s1_lead_p ? s1_mfas_p : s1_mfas_w;
  assign boundary_mask = (s1_bpow >= 4'd8) ? 8'hFF : ((8'd1 << s1_bpow[2:0]) - 8'd1);
  assign boundary_up = lead_mfas + 8'd2 + boundary_mask;

  // a deadline is reached when the tick count has come up to it, modulo 512 ticks
  logic [8:0] timer_left;

  assign timer_left = s1_now - s1_timer;

  always_ff @(posedge gclk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_odu <= '0;
      s2_in_w <= 1'b0;
      s2_in_p <= 1'b0;
      s2_hitless <= 1'b0;
      s2_recentre <= 1'b0;
      s2_mismatch <= 1'b0;
      s2_debounce <= '0;
      s2_filt <= '0;
      s2_sel <= 1'b0;
      s2_pending <= 1'b0;
      s2_new_sel <= 1'b0;
      s2_passed_w <= 1'b0;
      s2_passed_p <= 1'b0;
      s2_cmd <= '0;
      s2_timer <= '0;
      s2_now <= '0;
      s2_timer_next <= '0;
      s2_timer_expired <= 1'b0;
      s2_timer_mode <= TIMER_IDLE;
      s2_armed <= 1'b0;
      s2_switch <= '0;
      s2_hit <= '0;
      s2_mismatch_count <= '0;
      s2_revertive <= 1'b0;
      s2_holdoff <= '0;
      s2_wtr <= '0;
      s2_boundary <= '0;
      s2_cmd_collide <= 1'b0;
      s2_clear_collide <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      if (s1_valid) begin
        s2_odu <= s1_odu;
        s2_in_w <= s1_in_w;
        s2_in_p <= s1_in_p;
        s2_hitless <= s1_hitless;
        s2_recentre <= s1_recentre;
        s2_mismatch <= s1_mismatch;
        s2_debounce <= debounce_next;
        s2_filt <= filt_next;
        s2_sel <= s1_sel;
        s2_pending <= s1_pending;
        s2_new_sel <= s1_new_sel;
        s2_passed_w <= s1_passed_w;
        s2_passed_p <= s1_passed_p;
        s2_cmd <= s1_cmd;
        s2_timer <= s1_timer;
        s2_now <= s1_now;
        s2_timer_next <= s1_timer;
        s2_timer_expired <= !timer_left[8];
        s2_timer_mode <= s1_timer_mode;
        s2_armed <= s1_armed;
        s2_switch <= s1_switch;
        s2_hit <= s1_hit;
        s2_mismatch_count <= s1_mismatch_count;
        s2_revertive <= s1_revertive;
        s2_holdoff <= s1_holdoff;
        s2_wtr <= s1_wtr;
        s2_boundary <= boundary_up & ~boundary_mask;
        s2_cmd_collide <= cmd_collide_s1;
        s2_clear_collide <= clear_collide_s1;
      end
    end
  end

  // S3: request, hold-off and wait-to-restore, commit
  logic [NUM_ODU-1:0] s2_select;

  // the write-back row, decoded a stage early
  for (genvar o = 0; o < NUM_ODU; o++) begin : g_s2_select
    assign s2_select[o] = (s2_odu == 7'(o));
  end

  logic       sf_w;
  logic       sd_w;
  logic       sf_p;
  logic       sd_p;
  logic       sf_any;
  logic       sd_any;
  logic       sf_cur;
  logic       sf_other;
  logic       sd_cur;
  logic       sd_other;
  logic [2:0] request;
  logic       target;
  logic       defect_switch;
  logic       act;
  logic       swap;
  logic       hitless_ok;
  logic       finish_passed;
  logic       finish_hit;
  logic       n_sel;
  logic       n_pending;
  logic       n_new_sel;
  logic       n_set_boundary;
  logic       n_clear_passed;
  logic       n_drop_cmd;
  logic [8:0] n_timer;
  logic [1:0] n_timer_mode;
  logic       n_armed;
  logic       n_load;
  logic       n_load_side;
  logic       inc_switch;
  logic [1:0] inc_hit;
  logic [7:0] base_switch;
  logic [7:0] base_hit;
  logic [7:0] base_mismatch;
  logic [8:0] sum_switch;
  logic [8:0] sum_hit;
  logic [8:0] sum_mismatch;

  assign sf_w = s2_filt[0] || !s2_in_w;
  assign sd_w = s2_filt[1];
  assign sf_p = s2_filt[2] || !s2_in_p;
  assign sd_p = s2_filt[3];
  assign sf_any = sf_w || sf_p;
  assign sd_any = sd_w || sd_p;
  assign sf_cur = s2_sel ? sf_p : sf_w;
  assign sf_other = s2_sel ? sf_w : sf_p;
  assign sd_cur = s2_sel ? sd_p : sd_w;
  assign sd_other = s2_sel ? sd_w : sd_p;
  assign hitless_ok = s2_hitless && s2_in_w && s2_in_p;

  // request in priority order, and the side it asks for
  always_comb begin
    if (s2_cmd == CMD_LO) begin
      request = REQ_LO;
      target = 1'b0;
    end else if (s2_cmd == CMD_FS_P) begin
      request = REQ_FS;
      target = 1'b1;
    end else if (s2_cmd == CMD_FS_W) begin
      request = REQ_FS;
      target = 1'b0;
    end else if (sf_any) begin
      request = REQ_SF;
      target = (sf_cur && !sf_other) ? !s2_sel : s2_sel;
    end else if (sd_any) begin
      request = REQ_SD;
      target = (sd_cur && !sd_other) ? !s2_sel : s2_sel;
    end else if (s2_cmd == CMD_MS_P) begin
      request = REQ_MS;
      target = 1'b1;
    end else if (s2_cmd == CMD_MS_W) begin
      request = REQ_MS;
      target = 1'b0;
    end else if (s2_revertive && s2_sel && s2_armed) begin
      // Only a switch for SF or SD arms the wait-to-restore. After a cleared command a
      // revertive ODU goes back at once.
      request = REQ_WTR;
      target = 1'b0;
    end else if (s2_revertive) begin
      request = REQ_NR;
      target = 1'b0;
    end else begin
      request = REQ_NR;
      target = s2_sel;
    end
  end

  // A switch for a new reported defect waits for the hold-off, a revert for the
  // wait-to-restore. A selected copy out of service has stopped writing, so leaving it
  // is never held off.
  assign defect_switch = ((request == REQ_SF) || (request == REQ_SD)) && (target != s2_sel)
                         && (s2_sel ? s2_in_p : s2_in_w);

  always_comb begin
    act = 1'b0;
    n_timer = 9'd0;
    n_timer_mode = TIMER_IDLE;
    if (defect_switch && (s2_holdoff != 8'd0)) begin
      if (s2_timer_mode == TIMER_HOLDOFF) begin
        act = s2_timer_expired;
        n_timer = s2_timer_next;
        n_timer_mode = s2_timer_expired ? TIMER_IDLE : TIMER_HOLDOFF;
      end else begin
        n_timer = s2_now + {1'b0, s2_holdoff} + 9'd1;
        n_timer_mode = TIMER_HOLDOFF;
      end
    end else if (request == REQ_WTR) begin
      if (s2_timer_mode == TIMER_WTR) begin
        act = s2_timer_expired;
        n_timer = s2_timer_next;
        n_timer_mode = s2_timer_expired ? TIMER_IDLE : TIMER_WTR;
      end else if (s2_wtr == 8'd0) begin
        act = 1'b1;
      end else begin
        n_timer = s2_now + {1'b0, s2_wtr} + 9'd1;
        n_timer_mode = TIMER_WTR;
      end
    end else begin
      act = 1'b1;
    end
  end

  assign swap = act && (target != s2_sel);
  // A lost side ends the switch as a hit even after both passed, because the marker
  // that broke its multiframe can also be the one that passed the boundary. So does a
  // pair that is no longer hitless: a copy that falls silent stays in service and never
  // reaches the boundary, but the distance then grows until the pair reads long.
  assign finish_hit = !s2_in_w || !s2_in_p || !s2_hitless;
  assign finish_passed = s2_passed_w && s2_passed_p && !finish_hit;

  always_comb begin
    n_sel = s2_sel;
    n_pending = s2_pending;
    n_new_sel = s2_new_sel;
    n_set_boundary = 1'b0;
    n_clear_passed = 1'b0;
    n_drop_cmd = 1'b0;
    n_armed = s2_armed;
    n_load = 1'b0;
    n_load_side = 1'b0;
    inc_switch = 1'b0;
    inc_hit = {1'b0, s2_recentre};
    if (s2_pending) begin
      // A pending switch ends at the first visit after both sides passed, or at the first
      // visit that finds a side lost or the pair not hitless. The roles follow the passed flags meanwhile, and no
      // request is weighed until the switch has ended.
      if (finish_passed || finish_hit) begin
        n_sel = s2_new_sel;
        n_pending = 1'b0;
        n_clear_passed = 1'b1;
        inc_switch = 1'b1;
      end
      if (finish_hit) begin
        n_load = 1'b1;
        n_load_side = s2_new_sel;
        inc_hit = inc_hit + 2'd1;
      end
    end else begin
      n_drop_cmd = ((s2_cmd == CMD_MS_P) || (s2_cmd == CMD_MS_W)) && (sf_any || sd_any) && !s2_cmd_collide;
      if (swap) begin
        n_armed = target && ((request == REQ_SF) || (request == REQ_SD));
        if (hitless_ok) begin
          n_pending = 1'b1;
          n_new_sel = target;
          n_set_boundary = 1'b1;
          n_clear_passed = 1'b1;
        end else begin
          n_sel = target;
          n_load = 1'b1;
          n_load_side = target;
          inc_switch = 1'b1;
          inc_hit = inc_hit + 2'd1;
        end
      end
    end
  end

  // counters saturate at 255, and count from zero after a clear met in the pipeline
  assign base_switch = clear_collide_s2 ? 8'd0 : s2_switch;
  assign base_hit = clear_collide_s2 ? 8'd0 : s2_hit;
  assign base_mismatch = clear_collide_s2 ? 8'd0 : s2_mismatch_count;
  assign sum_switch = {1'b0, base_switch} + {8'd0, inc_switch};
  assign sum_hit = {1'b0, base_hit} + {7'd0, inc_hit};
  assign sum_mismatch = {1'b0, base_mismatch} + {8'd0, s2_mismatch};

  always_ff @(posedge gclk) begin
    if (rst) begin
      s3_valid <= 1'b0;
      s3_odu <= '0;
      s3_select <= '0;
      s3_debounce <= '0;
      s3_filt <= '0;
      s3_sel <= 1'b0;
      s3_pending <= 1'b0;
      s3_new_sel <= 1'b0;
      s3_set_boundary <= 1'b0;
      s3_boundary <= '0;
      s3_clear_passed <= 1'b0;
      s3_drop_cmd <= 1'b0;
      s3_write_req <= 1'b0;
      s3_req <= REQ_NR;
      s3_timer <= '0;
      s3_timer_mode <= TIMER_IDLE;
      s3_armed <= 1'b0;
      s3_switch <= '0;
      s3_hit <= '0;
      s3_mismatch_count <= '0;
      s3_load <= 1'b0;
      s3_load_side <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      if (s2_valid) begin
        s3_odu <= s2_odu;
        s3_select <= s2_select;
        s3_debounce <= s2_debounce;
        s3_filt <= s2_filt;
        s3_sel <= n_sel;
        s3_pending <= n_pending;
        s3_new_sel <= n_new_sel;
        s3_set_boundary <= n_set_boundary;
        s3_boundary <= s2_boundary;
        s3_clear_passed <= n_clear_passed;
        s3_drop_cmd <= n_drop_cmd && !cmd_collide_s2;
        s3_write_req <= !s2_pending;
        s3_req <= request;
        s3_timer <= s2_pending ? s2_timer : n_timer;
        s3_timer_mode <= s2_pending ? s2_timer_mode : n_timer_mode;
        s3_armed <= n_armed;
        s3_switch <= sum_switch[8] ? 8'hFF : sum_switch[7:0];
        s3_hit <= sum_hit[8] ? 8'hFF : sum_hit[7:0];
        s3_mismatch_count <= sum_mismatch[8] ? 8'hFF : sum_mismatch[7:0];
        s3_load <= n_load;
        s3_load_side <= n_load_side;
      end
    end
  end

  // Write-back and events. A row is cleared by reset and on the edge after its ODU
  // is disabled, and a disabled ODU is never written, so it stays at reset values.

  for (genvar o = 0; o < NUM_ODU; o++) begin : g_odu
    logic clear_row;
    logic live;
    logic here;
    logic dst_here;
    logic cmd_here;
    logic drop_here;
    logic clear_here;
    logic unpass_here;
    logic w_passed_here;
    logic p_passed_here;

    assign clear_row = rst || (enable_seen[o] && !cfg_odu_enable[o]);
    assign live = cfg_odu_enable[o];
    assign here = live && s3_valid && s3_select[o];
    assign dst_here = live && dst_apply_valid && (dst_apply_odu == 7'(o));
    assign cmd_here = live && cmd_apply && (cmd_hold_odu == 7'(o));
    assign drop_here = here && s3_drop_cmd;
    assign clear_here = live && clear_hold_valid && (clear_hold_odu == 7'(o));
    assign unpass_here = here && s3_clear_passed;
    assign w_passed_here = live && w_passed_valid && (w_passed_odu == 7'(o)) && pending_q[o];
    assign p_passed_here = live && p_passed_valid && (p_passed_odu == 7'(o)) && pending_q[o];

    // defects as reported
    always_ff @(posedge gclk) begin
      if (clear_row || dst_here) begin
        raw_q[o] <= clear_row ? 4'd0 : dst_apply_defects;
      end
    end

    // a new command wins over the drop of a manual one
    always_ff @(posedge gclk) begin
      if (clear_row || cmd_here || drop_here) begin
        cmd_q[o] <= (clear_row || !cmd_here) ? CMD_CLEAR : cmd_hold_code;
      end
    end

    // visit results
    always_ff @(posedge gclk) begin
      if (clear_row || here) begin
        debounce_q[o] <= clear_row ? 16'd0 : s3_debounce;
        filt_q[o] <= clear_row ? 4'd0 : s3_filt;
        sel_q[o] <= !clear_row && s3_sel;
        pending_q[o] <= !clear_row && s3_pending;
        timer_q[o] <= clear_row ? 9'd0 : s3_timer;
        timer_mode_q[o] <= clear_row ? TIMER_IDLE : s3_timer_mode;
        armed_q[o] <= !clear_row && s3_armed;
      end
    end

    always_ff @(posedge gclk) begin
      if (clear_row || (here && s3_set_boundary)) begin
        new_sel_q[o] <= !clear_row && s3_new_sel;
        boundary_q[o] <= clear_row ? 8'd0 : s3_boundary;
      end
    end

    always_ff @(posedge gclk) begin
      if (clear_row || (here && s3_write_req)) begin
        req_q[o] <= clear_row ? REQ_NR : s3_req;
      end
    end

    // passed flags: set by the ingress while pending, cleared by the visit
    always_ff @(posedge gclk) begin
      if (clear_row || unpass_here || w_passed_here) begin
        passed_w_q[o] <= !clear_row && !unpass_here;
      end
    end

    always_ff @(posedge gclk) begin
      if (clear_row || unpass_here || p_passed_here) begin
        passed_p_q[o] <= !clear_row && !unpass_here;
      end
    end

    // counters; a clear in the write-back cycle wins
    always_ff @(posedge gclk) begin
      if (clear_row || clear_here || here) begin
        switch_q[o] <= (clear_row || clear_here) ? 8'd0 : s3_switch;
        hit_q[o] <= (clear_row || clear_here) ? 8'd0 : s3_hit;
        mismatch_q[o] <= (clear_row || clear_here) ? 8'd0 : s3_mismatch_count;
      end
    end

    assign role_w[o] = pending_q[o] ? (passed_w_q[o] ? !new_sel_q[o] : !sel_q[o]) : !sel_q[o];
    assign role_p[o] = pending_q[o] ? (passed_p_q[o] ? new_sel_q[o] : sel_q[o]) : sel_q[o];
  end

  // Answers to the ingress words in I1. They run on the free-running clock because
  // this gate may be closed while a word is in I1.
  logic [NUM_ODU-1:0] w_query_hot;
  logic [NUM_ODU-1:0] p_query_hot;
  logic               w_pick_role;
  logic               w_pick_pending;
  logic               w_pick_new_sel;
  logic [7:0]         w_pick_boundary;
  logic               w_pick_passed;
  logic               p_pick_role;
  logic               p_pick_pending;
  logic               p_pick_new_sel;
  logic [7:0]         p_pick_boundary;
  logic               p_pick_passed;

  for (genvar o = 0; o < NUM_ODU; o++) begin : g_query_select
    assign w_query_hot[o] = (w_query_odu == 7'(o));
    assign p_query_hot[o] = (p_query_odu == 7'(o));
  end

  always_comb begin
    w_pick_role = 1'b0;
    w_pick_pending = 1'b0;
    w_pick_new_sel = 1'b0;
    w_pick_boundary = '0;
    w_pick_passed = 1'b0;
    p_pick_role = 1'b0;
    p_pick_pending = 1'b0;
    p_pick_new_sel = 1'b0;
    p_pick_boundary = '0;
    p_pick_passed = 1'b0;
    for (int o = 0; o < NUM_ODU; o++) begin
      w_pick_role = w_pick_role | (role_w[o] & w_query_hot[o]);
      w_pick_pending = w_pick_pending | (pending_q[o] & w_query_hot[o]);
      w_pick_new_sel = w_pick_new_sel | (new_sel_q[o] & w_query_hot[o]);
      w_pick_boundary = w_pick_boundary | (boundary_q[o] & {8{w_query_hot[o]}});
      w_pick_passed = w_pick_passed | (passed_w_q[o] & w_query_hot[o]);
      p_pick_role = p_pick_role | (role_p[o] & p_query_hot[o]);
      p_pick_pending = p_pick_pending | (pending_q[o] & p_query_hot[o]);
      p_pick_new_sel = p_pick_new_sel | (new_sel_q[o] & p_query_hot[o]);
      p_pick_boundary = p_pick_boundary | (boundary_q[o] & {8{p_query_hot[o]}});
      p_pick_passed = p_pick_passed | (passed_p_q[o] & p_query_hot[o]);
    end
  end

  always_ff @(posedge clk) begin
    w_word_role <= w_pick_role;
    w_word_pending <= w_pick_pending;
    w_word_new_sel <= w_pick_new_sel;
    w_word_boundary <= w_pick_boundary;
    w_word_passed <= w_pick_passed;
    p_word_role <= p_pick_role;
    p_word_pending <= p_pick_pending;
    p_word_new_sel <= p_pick_new_sel;
    p_word_boundary <= p_pick_boundary;
    p_word_passed <= p_pick_passed;
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      enable_seen <= '0;
    end else begin
      enable_seen <= cfg_odu_enable;
    end
  end

  assign sel_p = sel_q;

  // Selection updates for the selector's copies
  // The visit write-back is the only write of sel_q and pending_q apart from the row
  // clear, and it writes one ODU per gated edge. It is registered on the ungated clock,
  // so the event is valid for exactly the cycle after that edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      pos_valid <= 1'b0;
    end else begin
      pos_valid <= gate_open && s3_valid && |(s3_select & cfg_odu_enable);
    end
  end

  always_ff @(posedge clk) begin
    pos_odu <= s3_odu;
    pos_sel_p <= s3_sel;
    pos_pending <= s3_pending;
  end

  assign start_valid = s3_valid && s3_set_boundary;
  assign start_odu = s3_odu;

  assign load_valid = s3_valid && s3_load;
  assign load_odu = s3_odu;
  assign load_side = s3_load_side;

  // Register read of one ODU. The answer is taken on the free-running clock because
  // the gate may be closed, and the gated flops hold still while it is.
  logic [NUM_ODU-1:0] stat_select;
  logic               stat_read_sel;
  logic               stat_read_pending;
  logic [3:0]         stat_read_filt;
  logic [2:0]         stat_read_req;
  logic [2:0]         stat_read_cmd;
  logic [7:0]         stat_read_switch;
  logic [7:0]         stat_read_hit;
  logic [7:0]         stat_read_mismatch;
  logic               stat_sel_q;
  logic               stat_pending_q;
  logic [3:0]         stat_filt_q;
  logic [2:0]         stat_req_q;
  logic [2:0]         stat_cmd_q;
  logic [7:0]         stat_switch_q;
  logic [7:0]         stat_hit_q;
  logic [7:0]         stat_mismatch_q;

  for (genvar o = 0; o < NUM_ODU; o++) begin : g_stat_select
    assign stat_select[o] = (stat_odu == 7'(o));
  end

  always_comb begin
    stat_read_sel = 1'b0;
    stat_read_pending = 1'b0;
    stat_read_filt = '0;
    stat_read_req = '0;
    stat_read_cmd = '0;
    stat_read_switch = '0;
    stat_read_hit = '0;
    stat_read_mismatch = '0;
    for (int o = 0; o < NUM_ODU; o++) begin
      stat_read_sel = stat_read_sel | (sel_q[o] & stat_select[o]);
      stat_read_pending = stat_read_pending | (pending_q[o] & stat_select[o]);
      stat_read_filt = stat_read_filt | (filt_q[o] & {4{stat_select[o]}});
      stat_read_req = stat_read_req | (req_q[o] & {3{stat_select[o]}});
      stat_read_cmd = stat_read_cmd | (cmd_q[o] & {3{stat_select[o]}});
      stat_read_switch = stat_read_switch | (switch_q[o] & {8{stat_select[o]}});
      stat_read_hit = stat_read_hit | (hit_q[o] & {8{stat_select[o]}});
      stat_read_mismatch = stat_read_mismatch | (mismatch_q[o] & {8{stat_select[o]}});
    end
  end

  always_ff @(posedge clk) begin
    if (stat_take) begin
      stat_sel_q <= stat_read_sel;
      stat_pending_q <= stat_read_pending;
      stat_filt_q <= stat_read_filt;
      stat_req_q <= stat_read_req;
      stat_cmd_q <= stat_read_cmd;
      stat_switch_q <= stat_read_switch;
      stat_hit_q <= stat_read_hit;
      stat_mismatch_q <= stat_read_mismatch;
    end
  end

  assign stat_sel_p = stat_sel_q;
  assign stat_pending = stat_pending_q;
  assign stat_filt_defects = stat_filt_q;
  assign stat_req_state = stat_req_q;
  assign stat_cmd_active = stat_cmd_q;
  assign stat_cnt_switch = stat_switch_q;
  assign stat_cnt_hit = stat_hit_q;
  assign stat_cnt_mismatch = stat_mismatch_q;

  // Gate: held events, the visit pipeline, any pending switch (its passed pulses come
  // from the ingress at any time) and the edge that clears a disabled ODU.
  assign gate_req = dst_port_valid
                 || cmd_valid
                 || cnt_clear_valid
                 || visit_valid
                 || s1_valid
                 || s2_valid
                 || s3_valid
                 || (|pending_q)
                 || (|(enable_seen & ~cfg_odu_enable))
                 || odu_write_next;

  // Checks

  a_odu_copy_clocked: assert property (@(posedge clk) disable iff (rst) !(odu_write_valid && !gate_open));

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!recentre_valid || (visit_valid && (recentre_odu == visit_odu)))
        else $error("recentre outside its visit");
      assert (!mismatch_valid || (visit_valid && (mismatch_odu == visit_odu)))
        else $error("mismatch outside its visit");
      assert (!(visit_valid && (s1_valid || s2_valid || s3_valid))) else $error("visit while the pipeline is busy");
      // The selector clears its copy of every disabled ODU at each gated edge, which
      // matches the row clear only while a row not seen enabled is already clear.
      assert (((sel_q | pending_q) & ~enable_seen) == '0) else $error("selection set on a row not seen enabled");
      assert (!pos_valid || (sel_q[pos_odu[$clog2(NUM_ODU)-1:0]] == pos_sel_p && pending_q[pos_odu[$clog2(NUM_ODU)-1:0]] == pos_pending))
        else $error("selection update differs from its row");
      // A command or clear written ahead of a read has reached its row when the read
      // takes its answer.
      assert (!(stat_take && (cmd_valid || cmd_hold_valid || cnt_clear_valid || clear_hold_valid)))
        else $error("status answer taken with a command or clear in flight");
    end
  end

endmodule
