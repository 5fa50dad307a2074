// Compares the working and protect copies of every ODU, one ODU per visit.
// A slice sequencer on the free-running clock spends one cycle on each disabled ODU
// and starts a visit on each enabled one, so the gated datapath clock runs only in
// the slices of enabled ODUs. A visit reads both sides in one cycle, seeds a copy that
// has just aligned, measures the delay, writes the pair's flags and tells the arbiter.
// Between visits, the distance excess and the far check on marker reports follow every
// word and marker on the free-running clock, and the next visit reads them.
module sncp_comparator
  import sncp_pkg::*;
(
  input  logic                    clk,
  input  logic                    gclk,
  input  logic                    gate_open,
  input  logic                    rst,
  input  logic                    odu_write_valid,
  input  logic [6:0]              odu_write_odu,
  input  logic                    odu_write_enable,
  input  logic                    odu_write_next,
  input  logic [6:0]              visit_slots,

  // word of each side in I1, of the ODU in w_query_odu or p_query_odu
  input  logic                    w_query_valid,
  input  logic                    p_query_valid,

  // markers of copies in service, two cycles after I2
  input  logic                    w_mk_report_valid,
  input  logic [6:0]              w_mk_report_odu,
  input  logic [7:0]              w_mk_report_mfas,
  input  logic [3:0]              w_mk_report_sig,
  input  logic                    p_mk_report_valid,
  input  logic [6:0]              p_mk_report_odu,
  input  logic [7:0]              p_mk_report_mfas,
  input  logic [3:0]              p_mk_report_sig,

  // working side
  output logic                    w_op_valid,
  output logic [6:0]              w_op_odu,
  output logic                    w_op_set_flags,
  output logic [3:0]              w_op_flags,
  output logic [7:0]              w_op_fc_add,
  input  logic                    w_op_ready,
  input  logic                    w_rsp_valid,
  input  logic [6:0]              w_rsp_odu,
  input  logic [7:0]              w_rsp_mfas,
  input  logic [11:0]             w_rsp_frame_len,
  input  logic                    w_rsp_frame_len_valid,
  input  logic [15:0]             w_rsp_n_mk,
  input  logic [6:0]              w_rsp_mk_rank,
  input  logic [15:0]             w_rsp_n,
  input  logic [5:0]              w_rsp_r,
  input  logic [6:0]              w_rsp_last_p,
  input  logic                    w_rsp_aligned,
  input  logic                    w_rsp_seeded,
  input  logic                    w_rsp_epoch,
  output logic                    w_seed_valid,
  output logic [6:0]              w_seed_odu,
  output logic [5:0]              w_seed_dr,
  output logic [15:0]             w_seed_dn,
  output logic                    w_seed_epoch,

  // protect side
  output logic                    p_op_valid,
  output logic [6:0]              p_op_odu,
  output logic                    p_op_set_flags,
  output logic [3:0]              p_op_flags,
  output logic [7:0]              p_op_fc_add,
  input  logic                    p_op_ready,
  input  logic                    p_rsp_valid,
  input  logic [6:0]              p_rsp_odu,
  input  logic [7:0]              p_rsp_mfas,
  input  logic [11:0]             p_rsp_frame_len,
  input  logic                    p_rsp_frame_len_valid,
  input  logic [15:0]             p_rsp_n_mk,
  input  logic [6:0]              p_rsp_mk_rank,
  input  logic [15:0]             p_rsp_n,
  input  logic [5:0]              p_rsp_r,
  input  logic [6:0]              p_rsp_last_p,
  input  logic                    p_rsp_aligned,
  input  logic                    p_rsp_seeded,
  input  logic                    p_rsp_epoch,
  output logic                    p_seed_valid,
  output logic [6:0]              p_seed_odu,
  output logic [5:0]              p_seed_dr,
  output logic [15:0]             p_seed_dn,
  output logic                    p_seed_epoch,

  // per-ODU results
  // permit of the ODU of each ingress word in I1, for its I2
  input  logic [6:0]              w_query_odu,
  output logic                    w_word_permit,
  input  logic [6:0]              p_query_odu,
  output logic                    p_word_permit,

  // reader of the ODU under visit, registered in the selector
  output logic [6:0]              rd_odu,
  output logic                    rd_take,
  output logic                    rd_count_take,
  input  logic [15:0]             rd_n,
  input  logic                    rd_valid,
  input  logic                    rd_stall,
  input  logic                    rd_lost,
  input  logic                    stat_rd_valid,
  input  logic [NUM_ODU-1:0]      sel_p,
  output logic                    load_valid,
  output logic [6:0]              load_odu,
  output logic                    load_side,
  output logic                    stall_valid,
  output logic [6:0]              stall_odu,

  // to arbiter
  output logic                    visit_valid,
  output logic [6:0]              visit_odu,
  output logic                    visit_in_service_w,
  output logic                    visit_in_service_p,
  output logic                    visit_hitless,
  output logic                    visit_lead_p,
  output logic [7:0]              visit_mfas_w,
  output logic [7:0]              visit_mfas_p,
  output logic                    recentre_valid,
  output logic [6:0]              recentre_odu,
  output logic                    mismatch_valid,
  output logic [6:0]              mismatch_odu,

  // status of one ODU, for a register read
  input  logic [6:0]              stat_odu,
  input  logic                    stat_take,
  output logic                    stat_hitless,
  output logic                    stat_long,
  output logic                    stat_mismatch,
  output logic                    stat_lead_p,
  output logic [15:0]             stat_delay,

  output logic                    gate_req
);

  localparam logic [6:0] ODU_LAST = 7'(NUM_ODU - 1);
  localparam logic [6:0] RING_WORDS = 7'(RING);
  localparam logic [1:0] TRUST_RUN = 2'd3;

  typedef enum logic [4:0] {
    SCAN,
    ISSUE,
    WAIT,
    EVAL,
    CHECK,
    MULTIPLY,
    NEGATE,
    SUM,
    MAGNITUDE,
    CREDIT,
    DIVIDE_SLOTS,
    DIVIDE_RING,
    TARGET_RANK,
    TARGET_ROUND,
    TARGET_WRAP,
    TARGET_DELTA,
    LIMIT,
    DECIDE,
    ACT,
    MERGE
  } state_t;

  typedef enum logic [1:0] {
    KIND_NONE,
    KIND_FIRST,
    KIND_LATER,
    KIND_BOTH
  } kind_t;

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

  // Words taken by each side, in the cycle their positions move
  logic [NUM_ODU-1:0] w_take;
  logic [NUM_ODU-1:0] p_take;

  for (genvar o = 0; o < NUM_ODU; o++) begin : g_take
    assign w_take[o] = w_query_valid && (w_query_odu == 7'(o)) && cfg_odu_enable[o];
    assign p_take[o] = p_query_valid && (p_query_odu == 7'(o)) && cfg_odu_enable[o];
  end

  // Slice sequencer and handshake state, on the free-running clock

  state_t     state;
  state_t     state_next;
  logic [6:0] odu_index;
  logic       index_enabled;
  logic       advance;
  logic       visit_end;
  logic [2:0] step;
  logic [2:0] w_outstanding;
  logic [2:0] p_outstanding;
  logic       w_got;
  logic       p_got;
  logic       w_merged;
  logic       p_merged;
  logic       w_accept;
  logic       p_accept;
  logic       w_capture;
  logic       p_capture;
  logic       merging;
  logic       snap_cycle;
  logic [1:0] count_wait;

  // datapath values the sequencer looks at
  kind_t      kind;
  logic       seeding;
  logic       credit_needed;
  logic       credit_q;
  logic       magnitude_ok;
  logic       divider_done;

  assign merging = (state == ACT) || (state == MERGE);
  assign visit_end = merging && (w_merged || w_op_ready) && (p_merged || p_op_ready);
  assign advance = ((state == SCAN) && !index_enabled) || visit_end;

  assign w_accept = w_op_valid && w_op_ready;
  assign p_accept = p_op_valid && p_op_ready;

  // Ops that were taken alone while waiting for a common cycle still answer, in order.
  // The answer that empties a side's count is therefore the one from the common cycle.
  assign w_capture = (state == WAIT) && !w_got && w_rsp_valid && (w_outstanding == 3'd1);
  assign p_capture = (state == WAIT) && !p_got && p_rsp_valid && (p_outstanding == 3'd1);

  always_comb begin
    state_next = state;
    case (state)
      SCAN: begin
        if (index_enabled) begin
          state_next = ISSUE;
        end
      end
      ISSUE: begin
        if (w_op_ready && p_op_ready) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if ((w_got || w_capture) && (p_got || p_capture)) begin
          state_next = EVAL;
        end
      end
      EVAL: begin
        state_next = CHECK;
      end
      CHECK: begin
        if (credit_q) begin
          state_next = CREDIT;
        end else if (seeding) begin
          state_next = MULTIPLY;
        end else begin
          state_next = LIMIT;
        end
      end
      CREDIT: begin
        if (divider_done) begin
          state_next = seeding ? MULTIPLY : LIMIT;
        end
      end
      MULTIPLY: begin
        if (step == 3'd7) begin
          state_next = NEGATE;
        end
      end
      NEGATE: begin
        state_next = SUM;
      end
      SUM: begin
        state_next = MAGNITUDE;
      end
      MAGNITUDE: begin
        state_next = magnitude_ok ? DIVIDE_SLOTS : LIMIT;
      end
      DIVIDE_SLOTS: begin
        if (divider_done) begin
          state_next = DIVIDE_RING;
        end
      end
      DIVIDE_RING: begin
        if (divider_done) begin
          state_next = TARGET_RANK;
        end
      end
      TARGET_RANK: begin
        state_next = TARGET_ROUND;
      end
      TARGET_ROUND: begin
        state_next = TARGET_WRAP;
      end
      TARGET_WRAP: begin
        state_next = TARGET_DELTA;
      end
      TARGET_DELTA: begin
        state_next = LIMIT;
      end
      LIMIT: begin
        state_next = DECIDE;
      end
      DECIDE: begin
        state_next = ACT;
      end
      ACT: begin
        state_next = visit_end ? SCAN : MERGE;
      end
      MERGE: begin
        if (visit_end) begin
          state_next = SCAN;
        end
      end
      default: begin
        state_next = SCAN;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SCAN;
      odu_index <= '0;
      step <= '0;
      w_outstanding <= '0;
      p_outstanding <= '0;
      w_got <= 1'b0;
      p_got <= 1'b0;
      w_merged <= 1'b0;
      p_merged <= 1'b0;
      snap_cycle <= 1'b0;
      count_wait <= '0;
    end else begin
      state <= state_next;
      snap_cycle <= (state == ISSUE) && (state_next == WAIT);
      count_wait <= {count_wait[0], snap_cycle};
      if (advance) begin
        odu_index <= (odu_index == ODU_LAST) ? 7'd0 : odu_index + 7'd1;
      end

      // multiply steps
      if (state == MULTIPLY) begin
        step <= step + 3'd1;
      end else begin
        step <= '0;
      end

      // ops in flight per side
      w_outstanding <= w_outstanding + {2'b00, w_accept} - {2'b00, w_rsp_valid};
      p_outstanding <= p_outstanding + {2'b00, p_accept} - {2'b00, p_rsp_valid};

      // snapshot answers
      if (state == ISSUE) begin
        w_got <= 1'b0;
        p_got <= 1'b0;
      end else begin
        w_got <= w_got || w_capture;
        p_got <= p_got || p_capture;
      end

      // flag merges
      if (merging) begin
        w_merged <= w_merged || w_accept;
        p_merged <= p_merged || p_accept;
      end else begin
        w_merged <= 1'b0;
        p_merged <= 1'b0;
      end
    end
  end

  // Per-ODU results, on the gated clock

  logic [NUM_ODU-1:0]       hitless_q;
  logic [NUM_ODU-1:0]       long_q;
  logic [NUM_ODU-1:0]       mismatch_q;
  logic [NUM_ODU-1:0]       lead_q;
  logic [NUM_ODU-1:0]       watch_q;
  logic [NUM_ODU-1:0]       mark_set_q;
  logic [NUM_ODU-1:0]       mark_side_q;
  logic [NUM_ODU-1:0]       lead_flip;
  logic                     new_lead_p;
  logic [NUM_ODU-1:0]       enable_seen;
  logic [NUM_ODU-1:0][15:0] delay_words;
  logic [NUM_ODU-1:0][6:0]  fall_rounds;

  // one-hot ODU selects and the values they read
  logic [NUM_ODU-1:0]       index_select;
  logic [NUM_ODU-1:0]       stat_select;
  logic [6:0]               index_slots;
  logic                     index_sel_p;
  logic [6:0]               index_rounds;
  logic [15:0]              index_delay;
  logic                     index_long;
  logic                     index_mismatch;
  logic                     index_lead;
  logic                     index_far;
  logic                     index_trusted;
  logic                     index_mark_set;
  logic                     index_mark_side;
  logic [6:0]               index_excess;
  logic [15:0]              stat_words;
  logic [NUM_ODU-1:0][6:0]  excess;
  logic [NUM_ODU-1:0]       newer_w;
  logic [NUM_ODU-1:0]       newer_p;
  logic                     index_newer_w;
  logic                     index_newer_p;
  logic [NUM_ODU-1:0]       far_bit;
  logic [NUM_ODU-1:0]       trust_bit;

  for (genvar o = 0; o < NUM_ODU; o++) begin : g_select
    assign index_select[o] = (odu_index == 7'(o));
    assign stat_select[o] = (stat_odu == 7'(o));
  end

  // The slot count comes from the register file's visit read, which holds the row of
  // odu_index as of this cycle.
  assign index_slots = visit_slots;

  always_comb begin
    index_enabled = 1'b0;
    index_sel_p = 1'b0;
    index_rounds = '0;
    index_delay = '0;
    index_long = 1'b0;
    index_mismatch = 1'b0;
    index_lead = 1'b0;
    index_far = 1'b0;
    index_trusted = 1'b0;
    index_mark_set = 1'b0;
    index_mark_side = 1'b0;
    index_excess = '0;
    index_newer_w = 1'b0;
    index_newer_p = 1'b0;
    stat_words = '0;
    for (int o = 0; o < NUM_ODU; o++) begin
      index_enabled = index_enabled | (index_select[o] & cfg_odu_enable[o]);
      index_sel_p = index_sel_p | (index_select[o] & sel_p[o]);
      index_rounds = index_rounds | (fall_rounds[o] & {7{index_select[o]}});
      index_delay = index_delay | (delay_words[o] & {16{index_select[o]}});
      index_long = index_long | (index_select[o] & long_q[o]);
      index_mismatch = index_mismatch | (index_select[o] & mismatch_q[o]);
      index_lead = index_lead | (index_select[o] & lead_q[o]);
      index_far = index_far | (index_select[o] & far_bit[o]);
      index_trusted = index_trusted | (index_select[o] & trust_bit[o]);
      index_mark_set = index_mark_set | (index_select[o] & mark_set_q[o]);
      index_mark_side = index_mark_side | (index_select[o] & mark_side_q[o]);
      index_excess = index_excess | (excess[o] & {7{index_select[o]}});
      index_newer_w = index_newer_w | (index_select[o] & newer_w[o]);
      index_newer_p = index_newer_p | (index_select[o] & newer_p[o]);
      stat_words = stat_words | (delay_words[o] & {16{stat_select[o]}});
    end
  end

  // Excess of each ODU: the largest distance since its last snapshot less the present
  // one, in the direction of the lead flag. A visit samples the distance at one phase
  // of the calendar round, and the excess adds back what it missed since the visit
  // before. These flops see every word, so they run on the free-running clock. A
  // write-back that turns the lead starts the excess again, since what it counted
  // since the snapshot was counted the other way.
  for (genvar o = 0; o < NUM_ODU; o++) begin : g_excess
    logic       lead_dir;
    logic       lead_only;
    logic       lag_only;
    logic [6:0] excess_base;

    assign lead_dir = lead_flip[o] ? new_lead_p : lead_q[o];
    assign lead_only = lead_dir ? (p_take[o] && !w_take[o]) : (w_take[o] && !p_take[o]);
    assign lag_only = lead_dir ? (w_take[o] && !p_take[o]) : (p_take[o] && !w_take[o]);
    assign excess_base = ((snap_cycle && index_select[o]) || lead_flip[o]) ? 7'd0 : excess[o];

    always_ff @(posedge clk) begin
      if (rst || !cfg_odu_enable[o]) begin
        excess[o] <= '0;
      end else if (lead_only) begin
        excess[o] <= (excess_base == 7'd0) ? 7'd0 : (excess_base - 7'd1);
      end else if (lag_only) begin
        excess[o] <= (excess_base == 7'd127) ? 7'd127 : (excess_base + 7'd1);
      end else begin
        excess[o] <= excess_base;
      end
    end
  end

  // Side of the latest word of each ODU, or neither when both took one in the same
  // cycle. A visit that seeds a later copy has no excess in the new pair's direction,
  // so at k = 1 it counts a distance of exactly 49 words as long when the lag copy took
  // the latest word, because the distance right after the lead's word was one more.
  always_ff @(posedge clk) begin
    for (int o = 0; o < NUM_ODU; o++) begin
      if (rst || !cfg_odu_enable[o]) begin
        newer_w[o] <= 1'b0;
        newer_p[o] <= 1'b0;
      end else if (w_take[o] || p_take[o]) begin
        newer_w[o] <= w_take[o] && !p_take[o];
        newer_p[o] <= p_take[o] && !w_take[o];
      end
    end
  end

  // Far check on the markers themselves. Each ODU holds the marker of the copy that
  // sent a frame first until the other copy sends the same frame, so every frame is
  // compared at most once and two comparisons in a row are of different frames. A pair
  // is trusted to be short once TRUST_RUN comparisons in a row were equal, and stays
  // trusted while watched. Two different frames share a 4-bit signature once in 16, so
  // one equal comparison would let one far pair in 16 read hitless.
  typedef struct packed {
    logic       held;
    logic       side;
    logic [7:0] mfas;
    logic [3:0] sig;
    logic       armed;
    logic       flagged;
    logic [1:0] equal_run;
  } marks_t;

  function automatic marks_t mark_apply(marks_t current, logic side, logic [7:0] mfas, logic [3:0] sig);
    marks_t     result;
    logic [7:0] ahead;
    result = current;
    ahead = mfas - current.mfas;
    if (!current.held) begin
      result.held = 1'b1;
      result.side = side;
      result.mfas = mfas;
      result.sig = sig;
    end else if (current.side != side) begin
      if (ahead == 8'd0) begin
        result.held = 1'b0;
        if (sig != current.sig) begin
          result.flagged = current.flagged || current.armed;
          result.armed = 1'b1;
          if (current.equal_run != TRUST_RUN) begin
            result.equal_run = 2'd0;
          end
        end else begin
          result.armed = 1'b0;
          if (current.equal_run != TRUST_RUN) begin
            result.equal_run = current.equal_run + 2'd1;
          end
        end
      end else if (!ahead[7]) begin
        result.side = side;
        result.mfas = mfas;
        result.sig = sig;
      end
    end
    return result;
  endfunction

  // reports
  logic       w_report;
  logic [6:0] w_report_odu;
  logic [7:0] w_report_mfas;
  logic [3:0] w_report_sig;
  logic       p_report;
  logic [6:0] p_report_odu;
  logic [7:0] p_report_mfas;
  logic [3:0] p_report_sig;

  always_ff @(posedge clk) begin
    if (rst) begin
      w_report <= 1'b0;
      p_report <= 1'b0;
    end else begin
      w_report <= w_mk_report_valid;
      p_report <= p_mk_report_valid;
    end
    w_report_odu <= w_mk_report_odu;
    w_report_mfas <= w_mk_report_mfas;
    w_report_sig <= w_mk_report_sig;
    p_report_odu <= p_mk_report_odu;
    p_report_mfas <= p_mk_report_mfas;
    p_report_sig <= p_mk_report_sig;
  end

  marks_t [NUM_ODU-1:0] marks;
  marks_t               w_marks_old;
  marks_t               p_marks_old;
  marks_t               w_marks_new;
  marks_t               p_marks_in;
  marks_t               p_marks_new;
  logic [NUM_ODU-1:0]   w_report_hot;
  logic [NUM_ODU-1:0]   p_report_hot;

  for (genvar o = 0; o < NUM_ODU; o++) begin : g_report
    assign w_report_hot[o] = w_report && (w_report_odu == 7'(o));
    assign p_report_hot[o] = p_report && (p_report_odu == 7'(o));
  end

  always_comb begin
    w_marks_old = '0;
    p_marks_old = '0;
    for (int o = 0; o < NUM_ODU; o++) begin
      w_marks_old = w_marks_old | (marks[o] & {$bits(marks_t){w_report_hot[o]}});
      p_marks_old = p_marks_old | (marks[o] & {$bits(marks_t){p_report_hot[o]}});
    end
  end

  // both sides on one ODU in one cycle: working first
  assign w_marks_new = mark_apply(w_marks_old, 1'b0, w_report_mfas, w_report_sig);
  assign p_marks_in = (w_report && (w_report_odu == p_report_odu)) ? w_marks_new : p_marks_old;
  assign p_marks_new = mark_apply(p_marks_in, 1'b1, p_report_mfas, p_report_sig);

  for (genvar o = 0; o < NUM_ODU; o++) begin : g_marks
    always_ff @(posedge clk) begin
      if (rst || !watch_q[o]) begin
        marks[o] <= '0;
      end else if (p_report_hot[o]) begin
        marks[o] <= p_marks_new;
      end else if (w_report_hot[o]) begin
        marks[o] <= w_marks_new;
      end
    end
    assign far_bit[o] = marks[o].flagged;
    assign trust_bit[o] = marks[o].equal_run == TRUST_RUN;
  end

  // Visit datapath, on the gated clock

  // visit context
  logic [6:0]  slots;
  logic [11:0] limit_words;
  logic [11:0] wrap_words;
  logic        sel_side;
  logic [15:0] reader_n;
  logic        reader_valid;
  logic        reader_stall;
  logic        reader_lost;

  // The selector loads the reader of the ODU under visit in every ISSUE cycle, at the
  // edges at which this unit took it before, so these act as visit context registers.
  // The reader's word count is taken two cycles after the snapshot cycle instead. Its
  // count lags its steps by up to two cycles, so it then holds every step up to the
  // snapshot, the cycle whose word counts the ingress units answer with.
  assign rd_odu = odu_index;
  assign rd_take = state == ISSUE;
  assign rd_count_take = count_wait[1];
  assign reader_n = rd_n;
  assign reader_valid = rd_valid;
  assign reader_stall = rd_stall;
  assign reader_lost = rd_lost;
  logic signed [6:0] rounds_old;
  logic [15:0] delay_old;
  logic        long_old;
  logic        mismatch_old;
  logic        lead_old;
  logic        far_old;
  logic        trusted_old;
  logic        mark_set_old;
  logic        mark_side_old;

  // snapshot of each side
  logic [7:0]  w_mfas;
  logic [11:0] w_frame_len;
  logic        w_frame_len_valid;
  logic [15:0] w_n_mk;
  logic [6:0]  w_mk_rank;
  logic [15:0] w_n;
  logic [5:0]  w_r;
  logic [6:0]  w_last_p;
  logic        w_aligned;
  logic        w_seeded;
  logic        w_epoch;
  logic [7:0]  p_mfas;
  logic [11:0] p_frame_len;
  logic        p_frame_len_valid;
  logic [15:0] p_n_mk;
  logic [6:0]  p_mk_rank;
  logic [15:0] p_n;
  logic [5:0]  p_r;
  logic [6:0]  p_last_p;
  logic        p_aligned;
  logic        p_seeded;
  logic        p_epoch;

  // classification
  logic        w_in_service;
  logic        p_in_service;
  logic        w_unseeded;
  logic        p_unseeded;
  logic        x_is_p_next;
  kind_t       kind_next;
  logic        first_p;
  logic        x_is_p;

  // seeded side X and aligning side Y
  logic [7:0]  x_mfas;
  logic [11:0] x_frame_len;
  logic [15:0] x_n;
  logic [15:0] x_n_mk;
  logic [5:0]  x_r;
  logic [6:0]  x_last_p;
  logic [15:0] y_n;
  logic [15:0] y_n_mk;
  logic [5:0]  y_r;
  logic [6:0]  y_last_p;
  logic        frames_ok;

  // measurements
  logic [15:0] delta_wp;
  logic        w_behind;
  logic [15:0] trail;
  logic [15:0] words_x;
  logic [15:0] words_y;
  logic [7:0]  frames_diff;
  logic [15:0] delay_mag;
  logic        delay_neg;
  logic [6:0]  snap_excess;
  logic        snap_newer_w;
  logic        snap_newer_p;
  logic [16:0] reach;
  logic        trail_bad;
  logic        frame_same;
  logic        rank_differ;
  logic        long_check;
  logic [15:0] mark_gap;
  logic [15:0] later_gap;
  logic        mark_ready;
  logic        later_ready;
  logic        later_p;
  logic        use_later;
  logic [5:0]  credit_rounds;
  logic signed [7:0] rounds_kept;
  logic signed [7:0] rounds_base;
  logic [5:0]        rounds_need;
  logic signed [7:0] rounds_base_q;
  logic signed [7:0] rounds_cut_q;

  // seeding arithmetic
  logic [19:0] product;
  logic [7:0]  multiplier;
  logic [16:0] words_diff;
  logic [20:0] signed_product;
  logic [21:0] full_delay;
  logic        full_neg;
  logic        x_ahead;
  logic        seed_ok;
  logic [15:0] full_abs;
  logic [6:0]  rank_offset;
  logic [5:0]  round_offset;
  logic [6:0]  rank_raw;
  logic        rank_carry;
  logic [15:0] target_n;
  logic [6:0]  target_rank;
  logic [7:0]  round_raw;
  logic [5:0]  target_round;
  logic        phase_mismatch;
  logic [15:0] delta_n;
  logic [5:0]  delta_r;

  // decisions
  logic        new_hitless;
  logic        new_long;
  logic        new_mismatch;
  logic        new_watch;
  logic        new_mark_set;
  logic        new_mark_side;
  logic [15:0] new_delay;
  logic [6:0]  new_rounds;
  logic        do_seed_w;
  logic        do_seed_p;
  logic [5:0]  seed_dr;
  logic [15:0] seed_dn;
  logic        do_load;
  logic        do_load_p;
  logic        do_recentre;
  logic        do_stall;
  logic        do_count_mismatch;

  // divider
  logic        divider_start;
  logic [15:0] divider_dividend;
  logic [6:0]  divider_divisor;
  logic        divider_busy;
  logic [15:0] divider_quotient;
  logic [6:0]  divider_remainder;

  // side selection for seeding
  assign w_behind = (w_n - p_n) >= 16'h8000;
  assign w_in_service = w_aligned && w_seeded;
  assign p_in_service = p_aligned && p_seeded;
  assign w_unseeded = w_aligned && !w_seeded;
  assign p_unseeded = p_aligned && !p_seeded;
  assign x_is_p_next = p_in_service && w_unseeded;

  always_comb begin
    if (w_in_service && p_in_service) begin
      kind_next = KIND_BOTH;
    end else if ((w_in_service && p_unseeded) || (p_in_service && w_unseeded)) begin
      kind_next = KIND_LATER;
    end else if (!w_in_service && !p_in_service && (w_unseeded || p_unseeded)) begin
      kind_next = KIND_FIRST;
    end else begin
      kind_next = KIND_NONE;
    end
  end

  assign x_mfas = x_is_p_next ? p_mfas : w_mfas;
  assign x_n_mk = x_is_p_next ? p_n_mk : w_n_mk;
  assign y_n_mk = x_is_p_next ? w_n_mk : p_n_mk;
  assign x_frame_len = x_is_p ? p_frame_len : w_frame_len;
  assign x_n = x_is_p ? p_n : w_n;
  assign x_r = x_is_p ? p_r : w_r;
  assign x_last_p = x_is_p ? p_last_p : w_last_p;
  assign y_n = x_is_p ? w_n : p_n;
  assign y_r = x_is_p ? w_r : p_r;
  assign y_last_p = x_is_p ? w_last_p : p_last_p;
  assign frames_ok = w_frame_len_valid && p_frame_len_valid && (w_frame_len == p_frame_len);

  // A later copy is seeded once the reader runs, or at once when the copy in service is
  // not the selected one (a forced switch or lockout holds the selection on the later
  // copy, and that copy must start the reader). When the lag copy of a pair in range
  // leaves, the reader still trails its old place, so the rounds it trails the
  // remaining copy by are kept as credit against the next seeding.
  assign seeding = (kind == KIND_LATER) && (reader_valid || (x_is_p != sel_side));
  assign credit_needed = reader_valid && (w_in_service != p_in_service) && (delay_old != 16'd0)
                         && !long_old && !mismatch_old && (p_in_service == lead_old);

  // seeding delay range: below 32768 words and below 128 frames
  assign full_neg = full_delay[21];
  assign magnitude_ok = ((full_delay[21:15] == 7'h00)
                         || ((full_delay[21:15] == 7'h7F) && (full_delay[14:0] != 15'd0)))
                        && (frames_diff != 8'h80);
  assign full_abs = full_neg ? (16'd0 - full_delay[15:0]) : full_delay[15:0];

  // one divider: the old delay by k for a credit, |d| by k, then the quotient by the ring
  assign divider_start = ((state == CHECK) && credit_q)
                      || ((state == MAGNITUDE) && magnitude_ok)
                      || ((state == DIVIDE_SLOTS) && divider_done);
  always_comb begin
    if (state == DIVIDE_SLOTS) begin
      divider_dividend = divider_quotient;
    end else if (state == CHECK) begin
      divider_dividend = delay_old;
    end else begin
      divider_dividend = full_abs;
    end
  end
  assign divider_divisor = (state == DIVIDE_SLOTS) ? RING_WORDS : slots;

  sncp_divider u_divider (
    .clk       (gclk),
    .rst       (rst),
    .start     (divider_start),
    .dividend  (divider_dividend),
    .divisor   (divider_divisor),
    .busy      (divider_busy),
    .done      (divider_done),
    .quotient  (divider_quotient),
    .remainder (divider_remainder)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      slots <= '0;
      limit_words <= '0;
      wrap_words <= '0;
      sel_side <= 1'b0;
      rounds_old <= '0;
      delay_old <= '0;
      long_old <= 1'b0;
      mismatch_old <= 1'b0;
      lead_old <= 1'b0;
      far_old <= 1'b0;
      trusted_old <= 1'b0;
      mark_set_old <= 1'b0;
      mark_side_old <= 1'b0;
      w_mfas <= '0;
      w_frame_len <= '0;
      w_frame_len_valid <= 1'b0;
      w_n_mk <= '0;
      w_mk_rank <= '0;
      w_n <= '0;
      w_r <= '0;
      w_last_p <= '0;
      w_aligned <= 1'b0;
      w_seeded <= 1'b0;
      w_epoch <= 1'b0;
      p_mfas <= '0;
      p_frame_len <= '0;
      p_frame_len_valid <= 1'b0;
      p_n_mk <= '0;
      p_mk_rank <= '0;
      p_n <= '0;
      p_r <= '0;
      p_last_p <= '0;
      p_aligned <= 1'b0;
      p_seeded <= 1'b0;
      p_epoch <= 1'b0;
      kind <= KIND_NONE;
      first_p <= 1'b0;
      x_is_p <= 1'b0;
      delta_wp <= '0;
      trail <= '0;
      words_x <= '0;
      words_y <= '0;
      frames_diff <= '0;
      delay_mag <= '0;
      delay_neg <= 1'b0;
      trail_bad <= 1'b0;
      frame_same <= 1'b0;
      rank_differ <= 1'b0;
      long_check <= 1'b0;
      snap_excess <= '0;
      snap_newer_w <= 1'b0;
      snap_newer_p <= 1'b0;
      reach <= '0;
      mark_gap <= '0;
      later_gap <= '0;
      mark_ready <= 1'b0;
      later_ready <= 1'b0;
      later_p <= 1'b0;
      credit_rounds <= '0;
      credit_q <= 1'b0;
      rounds_base_q <= '0;
      rounds_cut_q <= '0;
      product <= '0;
      multiplier <= '0;
      words_diff <= '0;
      signed_product <= '0;
      full_delay <= '0;
      x_ahead <= 1'b0;
      seed_ok <= 1'b0;
      rank_offset <= '0;
      round_offset <= '0;
      rank_raw <= '0;
      rank_carry <= 1'b0;
      target_n <= '0;
      target_rank <= '0;
      round_raw <= '0;
      target_round <= '0;
      phase_mismatch <= 1'b0;
      delta_n <= '0;
      delta_r <= '0;
    end else begin
      case (state)
        // visit context, taken again in every cycle until both sides accept
        ISSUE: begin
          slots <= index_slots;
          sel_side <= index_sel_p;
          rounds_old <= index_rounds;
          delay_old <= index_delay;
          long_old <= index_long;
          mismatch_old <= index_mismatch;
          lead_old <= index_lead;
          far_old <= index_far;
          trusted_old <= index_trusted;
          mark_set_old <= index_mark_set;
          mark_side_old <= index_mark_side;
        end

        // snapshot answers and the hitless and wrap limits
        WAIT: begin
          if (snap_cycle) begin
            snap_excess <= index_excess;
            snap_newer_w <= index_newer_w;
            snap_newer_p <= index_newer_p;
          end
          limit_words <= 12'({5'd0, slots} * 12'(LONG_LIMIT));
          wrap_words <= 12'({5'd0, slots} * 12'(RING));
          if (w_capture) begin
            w_mfas <= w_rsp_mfas;
            w_frame_len <= w_rsp_frame_len;
            w_frame_len_valid <= w_rsp_frame_len_valid;
            w_n_mk <= w_rsp_n_mk;
            w_mk_rank <= w_rsp_mk_rank;
            w_n <= w_rsp_n;
            w_r <= w_rsp_r;
            w_last_p <= w_rsp_last_p;
            w_aligned <= w_rsp_aligned;
            w_seeded <= w_rsp_seeded;
            w_epoch <= w_rsp_epoch;
          end
          if (p_capture) begin
            p_mfas <= p_rsp_mfas;
            p_frame_len <= p_rsp_frame_len;
            p_frame_len_valid <= p_rsp_frame_len_valid;
            p_n_mk <= p_rsp_n_mk;
            p_mk_rank <= p_rsp_mk_rank;
            p_n <= p_rsp_n;
            p_r <= p_rsp_r;
            p_last_p <= p_rsp_last_p;
            p_aligned <= p_rsp_aligned;
            p_seeded <= p_rsp_seeded;
            p_epoch <= p_rsp_epoch;
          end
        end

        // differences
        EVAL: begin
          kind <= kind_next;
          credit_q <= credit_needed;
          first_p <= (w_unseeded && p_unseeded) ? sel_side : p_unseeded;
          x_is_p <= x_is_p_next;
          delta_wp <= w_n - p_n;
          trail <= (sel_side ? p_n : w_n) - reader_n;
          words_x <= (x_is_p_next ? p_n : w_n) - x_n_mk;
          words_y <= (x_is_p_next ? w_n : p_n) - y_n_mk;
          frames_diff <= x_mfas - (x_is_p_next ? w_mfas : p_mfas);
          mark_gap <= (sel_side ? p_n : w_n) - delay_old;
          later_gap <= (w_behind ? w_n : p_n) - delay_old;
          later_p <= !w_behind;
        end

        // delay of a seeded pair, reader trail, marker slot check
        CHECK: begin
          delay_mag <= delta_wp[15] ? (16'd0 - delta_wp) : delta_wp;
          delay_neg <= delta_wp[15];
          reach <= (lead_old ? (17'd0 - {delta_wp[15], delta_wp}) : {delta_wp[15], delta_wp})
                   + {10'd0, snap_excess};
          trail_bad <= trail[15] || (trail[14:0] > {3'd0, wrap_words});
          frame_same <= (w_mfas == p_mfas);
          rank_differ <= (w_mk_rank != p_mk_rank);
          mark_ready <= !mark_gap[15] && (mark_gap >= {8'd0, slots, 1'b0});
          later_ready <= !later_gap[15] && (later_gap >= {8'd0, slots, 1'b0});
          product <= '0;
          multiplier <= frames_diff[7] ? (8'd0 - frames_diff) : frames_diff;
        end

        // |frames| * F, most significant bit first
        MULTIPLY: begin
          product <= {product[18:0], 1'b0} + (multiplier[7] ? {8'd0, x_frame_len} : 20'd0);
          multiplier <= {multiplier[6:0], 1'b0};
          words_diff <= {1'b0, words_x} - {1'b0, words_y};
        end

        NEGATE: begin
          signed_product <= frames_diff[7] ? (21'd0 - {1'b0, product}) : {1'b0, product};
        end

        SUM: begin
          full_delay <= {signed_product[20], signed_product} + {{5{words_diff[16]}}, words_diff};
        end

        // d as seen from X, turned into working minus protect
        MAGNITUDE: begin
          seed_ok <= magnitude_ok;
          delay_mag <= full_abs;
          x_ahead <= !full_neg && (full_delay != 22'd0);
          delay_neg <= x_is_p ? (!full_neg && (full_delay != 22'd0)) : full_neg;
        end

        CREDIT: begin
          if (divider_done) begin
            credit_rounds <= divider_quotient[5:0] + {5'd0, (divider_remainder != 7'd0)};
          end
        end

        DIVIDE_SLOTS: begin
          if (divider_done) begin
            rank_offset <= divider_remainder;
          end
        end

        DIVIDE_RING: begin
          if (divider_done) begin
            round_offset <= divider_remainder[5:0];
          end
        end

        // Y's target position is X's position moved back by d words
        TARGET_RANK: begin
          if (!full_neg) begin
            rank_raw <= x_last_p - rank_offset;
            rank_carry <= ({1'b0, x_last_p} < {1'b0, rank_offset});
          end else begin
            rank_raw <= x_last_p + rank_offset;
            rank_carry <= ({1'b0, x_last_p} + {1'b0, rank_offset}) >= {1'b0, slots};
          end
          target_n <= x_n - full_delay[15:0];
        end

        TARGET_ROUND: begin
          if (!full_neg) begin
            target_rank <= rank_carry ? (rank_raw + slots) : rank_raw;
            round_raw <= {2'b00, x_r} - {2'b00, round_offset} - {7'd0, rank_carry};
          end else begin
            target_rank <= rank_carry ? (rank_raw - slots) : rank_raw;
            round_raw <= {2'b00, x_r} + {2'b00, round_offset} + {7'd0, rank_carry};
          end
          delta_n <= target_n - y_n;
        end

        TARGET_WRAP: begin
          if (round_raw[7]) begin
            target_round <= 6'(round_raw + 8'(RING));
          end else if (round_raw >= 8'(RING)) begin
            target_round <= 6'(round_raw - 8'(RING));
          end else begin
            target_round <= round_raw[5:0];
          end
          phase_mismatch <= (target_rank != y_last_p) || !frames_ok;
        end

        TARGET_DELTA: begin
          if (target_round >= y_r) begin
            delta_r <= target_round - y_r;
          end else begin
            delta_r <= 6'(target_round + 6'(RING) - y_r);
          end
        end

        // the fall-back before and after this seeding, chosen in DECIDE by long_check
        LIMIT: begin
          long_check <= (delay_mag > {4'd0, limit_words})
                        || ((delay_mag == {4'd0, limit_words}) && (delay_neg ? snap_newer_w : snap_newer_p))
                        || ((kind == KIND_BOTH) && !reach[16] && (reach[15:0] > {4'd0, limit_words}));
          rounds_base_q <= rounds_base;
          rounds_cut_q <= rounds_base - 8'(rounds_need);
        end

        default: begin
        end
      endcase
    end
  end

  // Decision

  logic              sel_in_service;
  logic              marker_check;
  logic signed [7:0] rounds_left;
  logic              d_hitless;
  logic              d_long;
  logic              d_mismatch;
  logic              d_lead_p;
  logic              d_far;
  logic              d_watch;
  logic              d_mark_set;
  logic              d_mark_side;
  logic [15:0]       d_delay;
  logic signed [7:0] d_rounds_before;
  logic signed [6:0] d_rounds;
  logic              d_seed_w;
  logic              d_seed_p;
  logic              d_stall_grant;
  logic              d_load;
  logic              d_load_p;
  logic              d_recentre;
  logic              start_ready;

  assign sel_in_service = sel_side ? p_in_service : w_in_service;

  // A reader starts from the later copy of a pair in reach, so that it trails both
  // copies and a hitless switch needs no fall-back, and otherwise from the selected copy.
  assign use_later = (kind == KIND_BOTH) && !long_check && !far_old && !long_old
                     && !(marker_check ? rank_differ : mismatch_old);
  assign start_ready = use_later ? later_ready : mark_ready;

  // Fall-back in whole rounds: negative is still to go, positive is credit. The base and
  // the cut by this seeding are registered in LIMIT, and DECIDE only picks one.
  assign rounds_kept = (rounds_old < 0) ? 8'(rounds_old) : 8'sd0;
  assign rounds_base = credit_q ? (8'(credit_rounds) + rounds_kept) : 8'(rounds_old);
  assign rounds_need = round_offset + {5'd0, (rank_offset != 7'd0)};
  assign rounds_left = (x_ahead && !long_check) ? rounds_cut_q : rounds_base_q;

  // The slot check of the marker ranks, while both last markers belong to one frame
  assign marker_check = frame_same && !long_check && !far_old;

  always_comb begin
    d_hitless = 1'b0;
    d_long = 1'b0;
    d_mismatch = 1'b0;
    d_lead_p = 1'b0;
    d_far = 1'b0;
    d_watch = 1'b0;
    d_delay = '0;
    d_rounds_before = '0;
    d_seed_w = 1'b0;
    d_seed_p = 1'b0;
    d_mark_set = 1'b0;
    d_mark_side = sel_side;
    if (!reader_valid && (kind != KIND_FIRST) && !seeding) begin
      // Waiting to start the reader. Only the selected copy in service writes every
      // word, so the mark is its word number at the first visit that finds it so, and
      // a mark of the other copy, or one taken before the copy left service, is taken
      // again.
      if (kind == KIND_BOTH) begin
        d_far = far_old;
        d_long = long_check || d_far || long_old;
        d_watch = !d_long;
        d_lead_p = delay_neg;
        d_mismatch = marker_check ? rank_differ : mismatch_old;
      end
      if (sel_in_service) begin
        if (mark_set_old && (mark_side_old == sel_side)) begin
          // The visit that starts the reader shows the pair's delay at once.
          d_mark_set = !start_ready;
          if (!start_ready) begin
            d_delay = delay_old;
          end else if (kind == KIND_BOTH) begin
            d_delay = delay_mag;
          end
        end else begin
          d_mark_set = 1'b1;
          d_delay = sel_side ? p_n : w_n;
        end
      end
    end else begin
      case (kind)
        // First copy to align: seeded where it stands. Its word number is kept as a
        // mark if it is the selected copy, and the reader is loaded once two rounds
        // have been written from it.
        KIND_FIRST: begin
          d_seed_w = !first_p;
          d_seed_p = first_p;
          d_delay = reader_valid ? 16'd0 : (first_p ? p_n : w_n);
          d_mark_set = !reader_valid && (first_p == sel_side);
          d_mark_side = first_p;
        end

        // Later copy: seeded from X and judged at the next visit. A copy that does not
        // carry its words in X's slots stays unseeded, so out of service.
        KIND_LATER: begin
          d_rounds_before = rounds_base_q;
          if (!seed_ok) begin
            d_long = 1'b1;
          end else if (phase_mismatch) begin
            d_mismatch = 1'b1;
          end else begin
            d_seed_w = x_is_p;
            d_seed_p = !x_is_p;
            d_long = long_check;
            d_lead_p = delay_neg;
            d_delay = delay_mag;
            if (!reader_valid) begin
              // The selected later copy starts the reader, so its word number at
              // the snapshot, in the numbering of the seed, becomes the mark.
              d_delay = target_n;
              d_rounds_before = '0;
              d_mark_set = x_is_p == !sel_side;
              d_mark_side = !x_is_p;
            end else if (long_check || (rounds_left > 0)) begin
              d_rounds_before = '0;
            end else begin
              d_rounds_before = rounds_left;
            end
          end
        end

        // Both in service. A far pair reads as long until a copy leaves service, and
        // so does a pair that has once read longer than the limit, at its snapshot or
        // at any word since the last one. The far check watches the pair while it is
        // not long.
        KIND_BOTH: begin
          d_far = far_old;
          d_long = long_check || d_far || long_old;
          d_watch = !d_long;
          d_lead_p = delay_neg;
          d_delay = delay_mag;
          // marker slots, when both last markers belong to one frame
          d_mismatch = marker_check ? rank_differ : mismatch_old;
          d_hitless = !d_mismatch && !d_long && (rounds_old >= 0) && trusted_old;
          d_rounds_before = (d_long || d_mismatch) ? 8'sd0 : rounds_kept;
        end

        default: begin
          d_rounds_before = (w_in_service || p_in_service) ? rounds_base_q : 8'sd0;
        end
      endcase
    end
  end

  // One round of fall-back granted a visit, and only while the selector holds no grant
  // that it has not started. A sweep can be shorter than an ODU0's calendar round, so
  // a second grant could otherwise come before the first is taken.
  assign d_stall_grant = reader_valid && !reader_stall && (d_rounds_before < 0);
  assign d_rounds = d_stall_grant ? 7'(d_rounds_before + 8'sd1) : 7'(d_rounds_before);

  // Reader: started from the selected copy once it has written two rounds from its
  // mark, then re-centred on the selected copy of a pair that is not hitless when it runs
  // ahead of that copy or more than a ring behind. The trail seen at a visit swings by up
  // to k words with the calendar phase, so a bound at FILL * k would re-centre a reader
  // that is in place. A start of a reader that has run before is a hit.
  always_comb begin
    d_load = 1'b0;
    d_load_p = sel_side;
    d_recentre = 1'b0;
    if (kind == KIND_FIRST) begin
      d_load = 1'b0;
    end else if (!reader_valid) begin
      d_load = sel_in_service && mark_set_old && (mark_side_old == sel_side) && start_ready;
      d_load_p = use_later ? later_p : sel_side;
      d_recentre = d_load && reader_lost;
    end else begin
      d_load = sel_in_service && !d_hitless && trail_bad;
      d_recentre = d_load;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      new_hitless <= 1'b0;
      new_long <= 1'b0;
      new_mismatch <= 1'b0;
      new_lead_p <= 1'b0;
      new_watch <= 1'b0;
      new_mark_set <= 1'b0;
      new_mark_side <= 1'b0;
      new_delay <= '0;
      new_rounds <= '0;
      do_seed_w <= 1'b0;
      do_seed_p <= 1'b0;
      seed_dr <= '0;
      seed_dn <= '0;
      do_load <= 1'b0;
      do_load_p <= 1'b0;
      do_recentre <= 1'b0;
      do_stall <= 1'b0;
      do_count_mismatch <= 1'b0;
    end else if (state == DECIDE) begin
      new_hitless <= d_hitless;
      new_long <= d_long;
      new_mismatch <= d_mismatch;
      new_lead_p <= d_lead_p;
      new_watch <= d_watch;
      new_mark_set <= d_mark_set;
      new_mark_side <= d_mark_side;
      new_delay <= d_delay;
      new_rounds <= d_rounds;
      do_seed_w <= d_seed_w;
      do_seed_p <= d_seed_p;
      seed_dr <= (kind == KIND_LATER) ? delta_r : 6'd0;
      seed_dn <= (kind == KIND_LATER) ? delta_n : 16'd0;
      do_load <= d_load;
      do_load_p <= d_load_p;
      do_recentre <= d_recentre;
      do_stall <= d_stall_grant;
      do_count_mismatch <= d_mismatch && !mismatch_old;
    end
  end

  // Per-ODU write. A row is cleared by reset and on the edge after its ODU is
  // disabled, and a disabled ODU is never written, so it stays at reset values.

  for (genvar o = 0; o < NUM_ODU; o++) begin : g_odu
    logic clear_row;
    logic write_row;

    assign clear_row = rst || (enable_seen[o] && !cfg_odu_enable[o]);
    assign write_row = (state == ACT) && index_select[o] && cfg_odu_enable[o];
    assign lead_flip[o] = write_row && !clear_row && (new_lead_p != lead_q[o]);

    always_ff @(posedge gclk) begin
      if (clear_row || write_row) begin
        hitless_q[o] <= !clear_row && new_hitless;
        long_q[o] <= !clear_row && new_long;
        mismatch_q[o] <= !clear_row && new_mismatch;
        lead_q[o] <= !clear_row && new_lead_p;
        watch_q[o] <= !clear_row && new_watch;
        mark_set_q[o] <= !clear_row && new_mark_set;
        mark_side_q[o] <= !clear_row && new_mark_side;
        delay_words[o] <= clear_row ? 16'd0 : new_delay;
        fall_rounds[o] <= clear_row ? 7'd0 : new_rounds;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      enable_seen <= '0;
    end else begin
      enable_seen <= cfg_odu_enable;
    end
  end

  // Permits of the ingress words in I1, on the free-running clock because this gate
  // may be closed while a word is in I1
  logic w_pick_permit;
  logic p_pick_permit;

  always_comb begin
    w_pick_permit = 1'b0;
    p_pick_permit = 1'b0;
    for (int o = 0; o < NUM_ODU; o++) begin
      w_pick_permit = w_pick_permit | (hitless_q[o] & ~lead_q[o] & (w_query_odu == 7'(o)));
      p_pick_permit = p_pick_permit | (hitless_q[o] & lead_q[o] & (p_query_odu == 7'(o)));
    end
  end

  always_ff @(posedge clk) begin
    w_word_permit <= w_pick_permit;
    p_word_permit <= p_pick_permit;
  end

  // Register read of one ODU. The answer is taken on the free-running clock because
  // the gate may be closed, and the gated flops hold still while it is.
  logic        stat_hitless_q;
  logic        stat_long_q;
  logic        stat_mismatch_q;
  logic        stat_lead_q;
  logic [15:0] stat_delay_q;

  always_ff @(posedge clk) begin
    if (stat_take) begin
      stat_hitless_q <= |(hitless_q & stat_select);
      stat_long_q <= |(long_q & stat_select);
      stat_mismatch_q <= |(mismatch_q & stat_select);
      stat_lead_q <= |(lead_q & stat_select);
      // a first copy's mark is not a delay
      stat_delay_q <= stat_rd_valid ? stat_words : 16'd0;
    end
  end

  assign stat_hitless = stat_hitless_q;
  assign stat_long = stat_long_q;
  assign stat_mismatch = stat_mismatch_q;
  assign stat_lead_p = stat_lead_q;
  assign stat_delay = stat_delay_q;

  // Ops, seeds and pulses

  // The rsp bundle carries no upper frame count bits, so no extension delta is sent.
  assign w_op_valid = (state == ISSUE) || (merging && !w_merged);
  assign w_op_odu = odu_index;
  assign w_op_set_flags = merging;
  assign w_op_flags = {new_mismatch, new_long, new_hitless, new_lead_p};
  assign w_op_fc_add = 8'd0;
  assign p_op_valid = (state == ISSUE) || (merging && !p_merged);
  assign p_op_odu = odu_index;
  assign p_op_set_flags = merging;
  assign p_op_flags = {new_mismatch, new_long, new_hitless, new_lead_p};
  assign p_op_fc_add = 8'd0;

  assign w_seed_valid = (state == ACT) && do_seed_w;
  assign w_seed_odu = odu_index;
  assign w_seed_dr = seed_dr;
  assign w_seed_dn = seed_dn;
  assign w_seed_epoch = w_epoch;
  assign p_seed_valid = (state == ACT) && do_seed_p;
  assign p_seed_odu = odu_index;
  assign p_seed_dr = seed_dr;
  assign p_seed_dn = seed_dn;
  assign p_seed_epoch = p_epoch;

  assign load_valid = (state == ACT) && do_load;
  assign load_odu = odu_index;
  assign load_side = do_load_p;
  assign stall_valid = (state == ACT) && do_stall;
  assign stall_odu = odu_index;

  // Recentre and mismatch pulses only ever come with the visit bundle of their ODU.
  assign visit_valid = (state == ACT);
  assign visit_odu = odu_index;
  assign visit_in_service_w = w_in_service;
  assign visit_in_service_p = p_in_service;
  assign visit_hitless = new_hitless;
  assign visit_lead_p = new_lead_p;
  assign visit_mfas_w = w_mfas;
  assign visit_mfas_p = p_mfas;
  assign recentre_valid = (state == ACT) && do_recentre;
  assign recentre_odu = odu_index;
  assign mismatch_valid = (state == ACT) && do_count_mismatch;
  assign mismatch_odu = odu_index;

  // Gate: every cycle of a visit, the edge that clears a disabled ODU and the edge that
  // writes the enable copy.
  assign gate_req = (state_next != SCAN) || (|(enable_seen & ~cfg_odu_enable)) || odu_write_next;

  a_odu_copy_clocked: assert property (@(posedge clk) disable iff (rst) !(odu_write_valid && !gate_open));

  // Checks

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(w_rsp_valid && (w_outstanding == 3'd0))) else $error("working answer without an op");
      assert (!(p_rsp_valid && (p_outstanding == 3'd0))) else $error("protect answer without an op");
      assert (!(w_accept && (w_outstanding == 3'd7))) else $error("working ops in flight overflow");
      assert (!(p_accept && (p_outstanding == 3'd7))) else $error("protect ops in flight overflow");
      assert (!w_capture || (w_rsp_odu == odu_index)) else $error("working answer for another ODU");
      assert (!p_capture || (p_rsp_odu == odu_index)) else $error("protect answer for another ODU");
      assert (!(divider_start && divider_busy)) else $error("divider restarted while busy");
      assert (!((state_next == ISSUE || state_next == ACT) && advance)) else $error("ODU index moves before a visit read");
      assert (!((state == WAIT) && (state_next == EVAL) && (snap_cycle || count_wait[0])))
        else $error("reader count taken after the visit's evaluation");
    end
  end

endmodule
