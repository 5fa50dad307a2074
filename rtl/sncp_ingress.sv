// Ingress of one stream (working or protect).
//
// Each word is checked against the slot calendar, looked up in the slot map and
// numbered per ODU (ring round, rank of its slot and 16-bit word number), then
// written to its slot's ring in the bank buffer if this side is selected, or leads
// the other side by enough ring words. Frame markers go through the context
// pipeline, which tracks multiframe alignment and shares the per-ODU context word
// with the comparator's operations.

module sncp_ingress
  import sncp_pkg::*;
#(
  parameter bit SIDE = 1'b0
) (
  input  logic                     clk,
  input  logic                     gclk,
  input  logic                     rst,
  input  logic                     core_ready,

  input  logic                     in_valid,
  input  logic [6:0]               in_slot,
  input  logic                     in_fmark,
  input  logic [127:0]             in_data,

  // register file: row writes and the P0 slot lookup
  input  logic                     slot_write_valid,
  input  logic [6:0]               slot_write_slot,
  input  logic                     slot_write_mapped,
  input  logic                     odu_write_valid,
  input  logic [6:0]               odu_write_odu,
  input  logic                     odu_write_enable,
  input  logic                     slot_write_next,
  input  logic                     odu_write_next,
  output logic [6:0]               map_slot,
  input  logic [6:0]               map_odu,
  input  logic [6:0]               map_rank,

  output logic                     pos_tick,
  output logic                     pos_word_valid,
  output logic [6:0]               pos_word_odu,
  output logic [15:0]              pos_word_n,
  output logic                     pos_seed_valid,
  output logic [6:0]               pos_seed_odu,
  output logic [15:0]              pos_seed_n,
  output logic                     pos_seed_seeded,
  output logic                     pos_trk_valid,
  output logic [6:0]               pos_trk_odu,
  output logic                     pos_trk_aligned,
  output logic                     pos_trk_seeded,

  // one ODU's service state, for a register read
  input  logic [6:0]               stat_odu,
  input  logic                     stat_take,
  output logic                     stat_in_service,

  // one ODU's position for the egress reader's load
  input  logic [ODU_GROUPS-1:0]    load_high,
  input  logic [15:0]              load_low,
  output logic [5:0]               load_r,
  output logic [6:0]               load_last_p,
  output logic [15:0]              load_n,

  // markers of a copy in service, for the far check
  output logic                     mk_report_valid,
  output logic [6:0]               mk_report_odu,
  output logic [7:0]               mk_report_mfas,
  output logic [3:0]               mk_report_sig,

  // word in I1, and its ODU asked of the other side, the comparator and the arbiter
  output logic                     query_valid,
  output logic [6:0]               query_odu,

  // the other side's positions of this side's word, and ours of its word
  input  logic [5:0]               other_r,
  input  logic [6:0]               other_last_p,
  input  logic [15:0]              other_n,
  input  logic [6:0]               other_odu,
  output logic [5:0]               answer_r,
  output logic [6:0]               answer_last_p,
  output logic [15:0]              answer_n,

  input  logic                     permit,
  input  logic                     op_valid,
  input  logic [6:0]               op_odu,
  input  logic                     op_set_flags,
  input  logic [3:0]               op_flags,
  input  logic [7:0]               op_fc_add,
  output logic                     op_ready,
  output logic                     rsp_valid,
  output logic [6:0]               rsp_odu,
  output logic [7:0]               rsp_mfas,
  output logic [11:0]              rsp_frame_len,
  output logic                     rsp_frame_len_valid,
  output logic [15:0]              rsp_n_mk,
  output logic [6:0]               rsp_mk_rank,
  output logic [15:0]              rsp_n,
  output logic [5:0]               rsp_r,
  output logic [6:0]               rsp_last_p,
  output logic                     rsp_aligned,
  output logic                     rsp_seeded,
  output logic                     rsp_epoch,
  input  logic                     seed_valid,
  input  logic [6:0]               seed_odu,
  input  logic [5:0]               seed_dr,
  input  logic [15:0]              seed_dn,
  input  logic                     seed_epoch,

  input  logic                     arb_word_role,
  input  logic                     arb_word_pending,
  input  logic                     arb_word_new_sel,
  input  logic [7:0]               arb_word_boundary,
  input  logic                     arb_word_passed,
  input  logic                     arb_start_valid,
  input  logic [6:0]               arb_start_odu,
  output logic                     passed_valid,
  output logic [6:0]               passed_odu,

  output logic                     wr_valid,
  output logic [2:0]               wr_bank,
  output logic [8:0]               wr_addr,
  output logic [127:0]             wr_data,
  output logic [NUM_BANK-1:0]      wr_next_onehot,

  output logic [15:0]              drop_count,
  output logic [15:0]              unprov_count,
  input  logic                     drop_clear,
  output logic                     sweep_done,
  output logic                     gate_req
);

  localparam logic [6:0] NO_RANK = 7'h7F;
  localparam logic [2:0] SPACING = 3'(NUM_BANK - 1);
  localparam int LEAD_MIN = 2;
  localparam int LEAD_MAX = RING - 1 - FILL;

  function automatic logic [5:0] ring_add(input logic [5:0] a, input logic [5:0] b);
    logic [6:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    ring_add = (sum >= 7'(RING)) ? 6'(sum - 7'(RING)) : sum[5:0];
  endfunction

  function automatic logic [NUM_ODU-1:0] odu_decode(input logic [6:0] odu);
    for (int o = 0; o < NUM_ODU; o++) begin
      odu_decode[o] = odu == 7'(o);
    end
  endfunction

  function automatic logic [NUM_ODU-1:0] odu_n_equal(input logic [NUM_ODU-1:0][15:0] n, input logic [15:0] value);
    for (int o = 0; o < NUM_ODU; o++) begin
      odu_n_equal[o] = n[o] == value;
    end
  endfunction

  function automatic logic [NUM_SLOT-1:0] slot_decode(input logic [6:0] slot);
    for (int s = 0; s < NUM_SLOT; s++) begin
      slot_decode[s] = slot == 7'(s);
    end
  endfunction

  // Configuration copies
  // The slot valid bits and ODU enables are needed for every slot and ODU in every
  // cycle, so they are kept here and written at the same edge as the register file's
  // rows. Both copies clear in reset like the rows. They run on gclk, which the
  // register file's early write notices in gate_req open for the write edge.
  logic [NUM_SLOT-1:0] cfg_slot_valid;
  logic [NUM_ODU-1:0]  cfg_odu_enable;

  always_ff @(posedge gclk) begin
    for (int s = 0; s < NUM_SLOT; s++) begin
      if (rst) begin
        cfg_slot_valid[s] <= 1'b0;
      end else if (slot_write_valid && (slot_write_slot == 7'(s))) begin
        cfg_slot_valid[s] <= slot_write_mapped;
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int o = 0; o < NUM_ODU; o++) begin
      if (rst) begin
        cfg_odu_enable[o] <= 1'b0;
      end else if (odu_write_valid && (odu_write_odu == 7'(o))) begin
        cfg_odu_enable[o] <= odu_write_enable;
      end
    end
  end

  // Per-ODU fields read by the word in I1
  typedef struct packed {
    logic        enable;
    logic [5:0]  r;
    logic [6:0]  last_p;
    logic [15:0] n;
    logic        aligned;
    logic        seeded;
    logic        epoch;
    logic        passed;
  } view_t;

  localparam int VIEW_BITS = 34;

  // A word at the port in cycle 0 is in the pin registers in cycle 1, P0 in cycle 2,
  // I1 in cycle 3 (slot looked up, positions read and updated), I2 in cycle 4 (write
  // decision) and leaves as wr_valid in cycle 5. Its marker operation reads the context
  // SRAM in cycle 4, updates in cycle 5 and writes in cycle 6.

  // P0: calendar check, ungated
  logic         p0_valid;
  logic         p0_mapped;
  logic [6:0]   p0_slot;
  logic         p0_fmark;
  logic [127:0] p0_data;

  // I1: slot lookup result
  logic               i1_valid;
  logic [NUM_ODU-1:0] i1_hot;
  logic [6:0]         i1_odu;
  logic [6:0]         i1_rank;
  logic [2:0]         i1_bank;
  logic [8:0]         i1_base;
  logic               i1_fmark;
  logic [127:0]       i1_data;

  // I2: numbered word
  logic         i2_valid;
  logic [6:0]   i2_odu;
  logic [5:0]   i2_round;
  logic [2:0]   i2_bank;
  logic [8:0]   i2_base;
  logic         i2_fmark;
  logic [6:0]   i2_rank;
  logic [15:0]  i2_n;
  logic         i2_seed_same;
  logic [127:0] i2_data;
  logic         i2_aligned;
  logic         i2_seeded;
  logic         i2_passed;
  logic         i2_role;
  logic         i2_pending;
  logic         i2_new_sel;
  logic         i2_arb_passed;
  logic         i2_permit;
  logic         i2_follows;

  // Per-ODU positions and flags
  logic [NUM_ODU-1:0][5:0]  r_q;
  logic [NUM_ODU-1:0][6:0]  last_p_q;
  logic [NUM_ODU-1:0][15:0] n_q;
  logic [NUM_ODU-1:0]       aligned_q;
  logic [NUM_ODU-1:0]       seeded_q;
  logic [NUM_ODU-1:0]       epoch_q;
  logic [NUM_ODU-1:0]       passed_q;
  logic [NUM_ODU-1:0]       live_q;


  // Reader load sample
  // The egress reader loads one ODU's position at a time. The choice is made here and
  // registered, so that only 29 bits cross the core instead of every ODU's counts, and
  // the counts stay beside this unit's clock gate. The sample runs on the ungated clock:
  // the reader uses it only in the cycle after a load request, whatever this unit's gate.
  logic [5:0]  load_pick_r;
  logic [6:0]  load_pick_last_p;
  logic [15:0] load_pick_n;

  always_comb begin
    load_pick_r = '0;
    load_pick_last_p = '0;
    load_pick_n = '0;
    for (int o = 0; o < NUM_ODU; o++) begin
      if (load_high[o / 16] && load_low[o % 16]) begin
        load_pick_r = load_pick_r | r_q[o];
        load_pick_last_p = load_pick_last_p | last_p_q[o];
        load_pick_n = load_pick_n | n_q[o];
      end
    end
  end

  always_ff @(posedge clk) begin
    load_r <= load_pick_r;
    load_last_p <= load_pick_last_p;
    load_n <= load_pick_n;
  end

  // Pin registers
  // The west inputs leave no room for logic ahead of the first register, so the slot
  // decode that opens the gate works on the registered word.
  logic         pin_valid;
  logic [6:0]   pin_slot;
  logic         pin_fmark;
  logic [127:0] pin_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_slot <= in_slot;
    pin_fmark <= in_fmark;
    pin_data <= in_data;
  end

  // Registered word: does it need the gated clock
  logic raw_take;

  assign raw_take = pin_valid & |(slot_decode(pin_slot) & cfg_slot_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      p0_valid <= 1'b0;
      p0_mapped <= 1'b0;
    end else begin
      p0_valid <= pin_valid;
      p0_mapped <= raw_take;
    end
  end

  always_ff @(posedge clk) begin
    p0_slot <= pin_slot;
    p0_fmark <= pin_fmark;
    p0_data <= pin_data;
  end

  // Slot calendar
  logic [NUM_BANK-1:0][2:0] spacing;
  logic [2:0]               p0_bank;
  logic                     p0_slot_ok;
  logic                     p0_cal_take;
  logic                     p0_drop;
  logic                     p0_unmapped;
  logic                     p0_live;

  assign p0_bank = p0_slot[2:0];
  assign p0_slot_ok = p0_slot < 7'(NUM_SLOT);
  assign p0_cal_take = p0_valid & core_ready & p0_slot_ok & (spacing[p0_bank] == 3'd0);
  assign p0_drop = p0_valid & core_ready & ~(p0_slot_ok & (spacing[p0_bank] == 3'd0));
  assign p0_live = p0_mapped & |(slot_decode(p0_slot) & cfg_slot_valid);
  assign p0_unmapped = p0_cal_take & ~p0_live;

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANK; b++) begin
      if (rst) begin
        spacing[b] <= 3'd0;
      end else if (p0_cal_take & (p0_bank == 3'(b))) begin
        spacing[b] <= SPACING;
      end else if (spacing[b] != 3'd0) begin
        spacing[b] <= spacing[b] - 3'd1;
      end
    end
  end

  // Slot lookup
  // The register file muxes the slot's row and registers it at the P0 edge. Its
  // register loads at every edge, and this unit's I1 registers only at gated ones,
  // but everything read from it here is qualified by i1_valid, which is set only at a
  // gated edge and always cleared at the next one.
  logic i1_take;

  assign map_slot = p0_slot;
  assign i1_odu = map_odu;
  assign i1_rank = map_rank;
  assign i1_hot = odu_decode(map_odu);

  // The gate opened on the valid bit at the pin stage, but the row is picked in P0. A
  // SLOT_MAP write between the two would pair the old valid bit with the new ODU, so
  // the word is taken only if the slot is still valid in P0, and counted otherwise.
  assign i1_take = p0_cal_take & p0_live;

  always_ff @(posedge gclk) begin
    if (rst) begin
      i1_valid <= 1'b0;
    end else begin
      i1_valid <= i1_take;
    end
  end

  always_ff @(posedge gclk) begin
    i1_bank <= p0_bank;
    i1_base <= 9'(p0_slot[6:3]) * 9'(RING);
    i1_fmark <= p0_fmark;
    i1_data <= p0_data;
  end

  // Seeds arrive as one-cycle pulses while this clock may be stopped, so they wait
  // on the ungated clock for a cycle in which the context pipeline takes them. A
  // taken seed is applied to the positions in the next cycle, while its context
  // update reads the SRAM.
  logic        seed_hold_valid;
  logic [6:0]  seed_hold_odu;
  logic [5:0]  seed_hold_dr;
  logic [15:0] seed_hold_dn;
  logic        seed_hold_epoch;
  logic        seed_take;
  logic        seed_go;
  logic [6:0]  seed_go_odu;
  logic [5:0]  seed_go_dr;
  logic [15:0] seed_go_dn;
  logic        seed_go_epoch;
  logic        gate_open_q;
  logic        gate_open;
  logic        work_req;
  logic        work_open_q;

  // The gate also opens for the copy writes, where the unit may have no work. The
  // context pipeline is offered entries only ahead of the edges its work asked for,
  // so that a seed or an operation is never taken earlier than without those edges.
  always_ff @(posedge clk) begin
    if (rst) begin
      seed_hold_valid <= 1'b0;
      gate_open_q <= 1'b1;
      work_open_q <= 1'b1;
    end else begin
      seed_hold_valid <= seed_valid | (seed_hold_valid & ~seed_take);
      gate_open_q <= gate_req;
      work_open_q <= work_req;
    end
  end

  always_ff @(posedge clk) begin
    if (seed_valid) begin
      seed_hold_odu <= seed_odu;
      seed_hold_dr <= seed_dr;
      seed_hold_dn <= seed_dn;
      seed_hold_epoch <= seed_epoch;
    end
  end

  assign gate_open = gate_open_q | rst;

  always_ff @(posedge gclk) begin
    if (rst) begin
      seed_go <= 1'b0;
    end else begin
      seed_go <= seed_take;
    end
  end

  always_ff @(posedge gclk) begin
    seed_go_odu <= seed_hold_odu;
    seed_go_dr <= seed_hold_dr;
    seed_go_dn <= seed_hold_dn;
    seed_go_epoch <= seed_hold_epoch;
  end

  // Switch starts come from the arbiter's write-back as one-cycle pulses. One that
  // meets a closed gate is held until the next gated edge and masks the flag it
  // clears meanwhile. Starts are at least four cycles apart, and the hold asks for
  // the gate, so one register is enough.
  logic               start_hold_valid;
  logic [6:0]         start_hold_odu;
  logic [NUM_ODU-1:0] start_hot;
  logic [NUM_ODU-1:0] start_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_hold_valid <= 1'b0;
    end else begin
      start_hold_valid <= ~gate_open & (arb_start_valid | start_hold_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (arb_start_valid) begin
      start_hold_odu <= arb_start_odu;
    end
  end

  assign start_hot = odu_decode(arb_start_odu) & {NUM_ODU{arb_start_valid}};
  assign start_held = odu_decode(start_hold_odu) & {NUM_ODU{start_hold_valid}};

  // Position read
  view_t [NUM_ODU-1:0]  view;
  logic [VIEW_BITS-1:0] view_pick;
  view_t                u_view;

  always_comb begin
    for (int o = 0; o < NUM_ODU; o++) begin
      view[o].enable = cfg_odu_enable[o];
      view[o].r = r_q[o];
      view[o].last_p = last_p_q[o];
      view[o].n = n_q[o];
      view[o].aligned = aligned_q[o];
      view[o].seeded = seeded_q[o];
      view[o].epoch = epoch_q[o];
      view[o].passed = passed_q[o] & ~start_held[o];
    end
  end

  always_comb begin
    view_pick = '0;
    for (int o = 0; o < NUM_ODU; o++) begin
      view_pick = view_pick | (view[o] & {VIEW_BITS{i1_hot[o]}});
    end
  end

  assign u_view = view_pick;

  // Position update, with a seed of the same ODU taken first
  logic        u_word;
  logic        seed_same;
  logic [5:0]  step_same;
  logic [5:0]  step_next;
  logic [5:0]  round_same;
  logic [5:0]  round_next;
  logic [5:0]  u_round;
  logic [15:0] u_n;
  logic        u_seeded;

  assign u_word = i1_valid & u_view.enable;
  assign seed_same = seed_go & (seed_go_odu == i1_odu);
  assign step_same = seed_same ? seed_go_dr : 6'd0;
  assign step_next = seed_same ? ring_add(seed_go_dr, 6'd1) : 6'd1;
  assign round_same = ring_add(u_view.r, step_same);
  assign round_next = ring_add(u_view.r, step_next);
  assign u_round = (i1_rank <= u_view.last_p) ? round_next : round_same;
  assign u_n = u_view.n + (seed_same ? seed_go_dn + 16'd1 : 16'd1);
  assign u_seeded = u_view.seeded | (seed_same & u_view.aligned & (u_view.epoch == seed_go_epoch));

  // Answer to the other side's I1 word. It runs on the ungated clock because our gate
  // may be closed while the other side's word is in I1.
  logic [NUM_ODU-1:0] other_hot;
  logic [5:0]         other_pick_r;
  logic [6:0]         other_pick_last_p;
  logic [15:0]        other_pick_n;

  assign other_hot = odu_decode(other_odu);
  assign query_valid = i1_valid;
  assign query_odu = i1_odu;

  always_comb begin
    other_pick_r = '0;
    other_pick_last_p = '0;
    other_pick_n = '0;
    for (int o = 0; o < NUM_ODU; o++) begin
      other_pick_r = other_pick_r | (r_q[o] & {6{other_hot[o]}});
      other_pick_last_p = other_pick_last_p | (last_p_q[o] & {7{other_hot[o]}});
      other_pick_n = other_pick_n | (n_q[o] & {16{other_hot[o]}});
    end
  end

  always_ff @(posedge clk) begin
    answer_r <= other_pick_r;
    answer_last_p <= other_pick_last_p;
    answer_n <= other_pick_n;
  end

  // Snapshot read of the ODU in C0, for a comparator response or a seed
  logic [NUM_ODU-1:0] snap_hot;
  logic [5:0]         snap_r;
  logic [6:0]         snap_last_p;
  logic [15:0]        snap_n;
  logic               snap_seeded;
  logic               snap_epoch;

  always_comb begin
    snap_r = 6'd0;
    snap_last_p = 7'd0;
    snap_n = 16'd0;
    snap_seeded = 1'b0;
    snap_epoch = 1'b0;
    for (int o = 0; o < NUM_ODU; o++) begin
      snap_r = snap_r | (r_q[o] & {6{snap_hot[o]}});
      snap_last_p = snap_last_p | (last_p_q[o] & {7{snap_hot[o]}});
      snap_n = snap_n | (n_q[o] & {16{snap_hot[o]}});
      snap_seeded = snap_seeded | (seeded_q[o] & snap_hot[o]);
      snap_epoch = snap_epoch | (epoch_q[o] & snap_hot[o]);
    end
  end

  // Seed of an ODU without a word this cycle
  logic [NUM_ODU-1:0] seed_hot;
  logic [5:0]         seed_r;
  logic [15:0]        seed_n;

  assign seed_hot = snap_hot & {NUM_ODU{seed_go}};
  assign seed_r = ring_add(snap_r, seed_go_dr);
  assign seed_n = snap_n + seed_go_dn;

  // Context pipeline results applied to the flags
  logic               trk_valid;
  logic [6:0]         trk_odu;
  logic               trk_in_frame;
  logic [7:0]         trk_mfas;
  logic [3:0]         trk_sig;
  logic               ctx_wr_valid;
  logic [6:0]         ctx_wr_odu;
  logic [NUM_ODU-1:0] trk_hot;
  logic [NUM_ODU-1:0] ctx_wr_hot;
  logic [NUM_ODU-1:0] word_hot;
  logic [NUM_ODU-1:0] passed_set;
  logic               passed_now;

  assign trk_hot = odu_decode(trk_odu) & {NUM_ODU{trk_valid}};
  assign ctx_wr_hot = odu_decode(ctx_wr_odu) & {NUM_ODU{ctx_wr_valid}};
  assign word_hot = i1_hot & {NUM_ODU{i1_valid}};
  assign passed_set = odu_decode(i2_odu) & {NUM_ODU{passed_now}};

  // The arbiter hears of a passed boundary only once the tracker has kept the copy in
  // multiframe at that marker. A marker that passes the boundary and breaks multiframe
  // must end the switch with a hit, and a visit whose snapshot came before the marker
  // would otherwise see the copy in service with both sides passed.
  logic       c2_passed;
  logic [6:0] c2_passed_odu;

  always_ff @(posedge gclk) begin
    if (rst) begin
      c2_passed <= 1'b0;
    end else begin
      c2_passed <= i3_passed;
    end
    c2_passed_odu <= i3_passed_odu;
  end

  // The tracker's result stays in its flops while the gate is closed, so reports to
  // the free-running side are taken only in the cycle after a gated edge.
  logic clocked;

  always_ff @(posedge clk) begin
    clocked <= gate_open;
  end

  assign passed_valid = clocked & c2_passed & trk_valid & trk_in_frame & (trk_odu == c2_passed_odu);
  assign passed_odu = c2_passed_odu;

  assign mk_report_valid = clocked & trk_valid & trk_in_frame & |(trk_hot & seeded_q);
  assign mk_report_odu = trk_odu;
  assign mk_report_mfas = trk_mfas;
  assign mk_report_sig = trk_sig;

  // Flags of an enabled ODU after the coming edge
  // A seed counts only while aligned and in the alignment it was measured in.
  logic [NUM_ODU-1:0] aligned_next;
  logic [NUM_ODU-1:0] seeded_next;

  always_comb begin
    for (int o = 0; o < NUM_ODU; o++) begin
      aligned_next[o] = trk_hot[o] ? trk_in_frame : aligned_q[o];
      if (trk_hot[o] & ~trk_in_frame) begin
        seeded_next[o] = 1'b0;
      end else if (seed_hot[o] & aligned_q[o] & (epoch_q[o] == seed_go_epoch)) begin
        seeded_next[o] = 1'b1;
      end else begin
        seeded_next[o] = seeded_q[o];
      end
    end
  end

  // Position updates for the selector's copies
  // Every change of n_q, aligned_q or seeded_q of an enabled ODU is registered here on
  // the ungated clock, so each event is valid for exactly the cycle after the gated
  // edge that made it. The word and the seed can name different ODUs in one cycle, and
  // so can the seed and the tracker, so each keeps its own channel. Where two channels
  // name one ODU they carry the same new value. The clear of a disabled ODU is not an
  // event, because the selector applies it itself on every edge that pos_tick announces.
  logic seed_enabled;
  logic trk_enabled;

  assign seed_enabled = |(seed_hot & cfg_odu_enable);
  assign trk_enabled = |(trk_hot & cfg_odu_enable);
  assign pos_tick = gate_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      pos_word_valid <= 1'b0;
      pos_seed_valid <= 1'b0;
      pos_trk_valid <= 1'b0;
    end else begin
      pos_word_valid <= gate_open & u_word;
      pos_seed_valid <= gate_open & seed_enabled;
      pos_trk_valid <= gate_open & trk_enabled;
    end
  end

  always_ff @(posedge clk) begin
    pos_word_odu <= i1_odu;
    pos_word_n <= u_n;
    pos_seed_odu <= seed_go_odu;
    pos_seed_n <= (i1_valid & seed_same) ? u_n : seed_n;
    pos_seed_seeded <= |(seeded_next & seed_hot);
    pos_trk_odu <= trk_odu;
    pos_trk_aligned <= trk_in_frame;
    pos_trk_seeded <= |(seeded_next & trk_hot);
  end

  a_pos_word: assert property (@(posedge clk) disable iff (rst)
    pos_word_valid |-> |(odu_decode(pos_word_odu) & ~odu_n_equal(n_q, pos_word_n)) == 1'b0);
  a_pos_seed: assert property (@(posedge clk) disable iff (rst)
    pos_seed_valid |-> |(odu_decode(pos_seed_odu) & (~odu_n_equal(n_q, pos_seed_n) | (seeded_q ^ {NUM_ODU{pos_seed_seeded}}))) == 1'b0);
  a_pos_trk: assert property (@(posedge clk) disable iff (rst)
    pos_trk_valid |-> |(odu_decode(pos_trk_odu) & ((aligned_q ^ {NUM_ODU{pos_trk_aligned}}) | (seeded_q ^ {NUM_ODU{pos_trk_seeded}}))) == 1'b0);

  // Per-ODU state; a disabled ODU is held at reset values
  always_ff @(posedge gclk) begin
    for (int o = 0; o < NUM_ODU; o++) begin
      if (rst | ~cfg_odu_enable[o]) begin
        r_q[o] <= 6'd0;
        last_p_q[o] <= NO_RANK;
        n_q[o] <= 16'd0;
      end else if (word_hot[o]) begin
        r_q[o] <= u_round;
        last_p_q[o] <= i1_rank;
        n_q[o] <= u_n;
      end else if (seed_hot[o]) begin
        r_q[o] <= seed_r;
        n_q[o] <= seed_n;
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int o = 0; o < NUM_ODU; o++) begin
      if (rst | ~cfg_odu_enable[o]) begin
        aligned_q[o] <= 1'b0;
        seeded_q[o] <= 1'b0;
        epoch_q[o] <= 1'b0;
        live_q[o] <= 1'b0;
      end else begin
        aligned_q[o] <= aligned_next[o];
        seeded_q[o] <= seeded_next[o];
        // The epoch toggles at every loss of multiframe, so a seed computed before a
        // loss is dropped even when the side has realigned by the time it arrives.
        if (trk_hot[o] & ~trk_in_frame & aligned_q[o]) begin
          epoch_q[o] <= ~epoch_q[o];
        end
        if (ctx_wr_hot[o]) begin
          live_q[o] <= 1'b1;
        end
      end
    end
  end

  // The arbiter learns of a passed boundary some cycles later, so the side keeps
  // its own flag until the next switch of the ODU starts. The flag is read only while
  // the arbiter shows the switch pending and not yet passed by this side, and in that
  // state it is the flag set since the start, so it needs no other clear.
  always_ff @(posedge gclk) begin
    for (int o = 0; o < NUM_ODU; o++) begin
      if (rst | ~cfg_odu_enable[o]) begin
        passed_q[o] <= 1'b0;
      end else if (passed_set[o]) begin
        passed_q[o] <= 1'b1;
      end else if (start_hot[o] | start_held[o]) begin
        passed_q[o] <= 1'b0;
      end
    end
  end

  // I2 registers
  always_ff @(posedge gclk) begin
    if (rst) begin
      i2_valid <= 1'b0;
    end else begin
      i2_valid <= u_word;
    end
  end

  always_ff @(posedge gclk) begin
    i2_odu <= i1_odu;
    i2_round <= u_round;
    i2_bank <= i1_bank;
    i2_base <= i1_base;
    i2_fmark <= i1_fmark;
    i2_rank <= i1_rank;
    i2_n <= u_view.n;
    i2_seed_same <= seed_same;
    i2_data <= i1_data;
    i2_aligned <= u_view.aligned;
    i2_seeded <= u_seeded;
    i2_passed <= u_view.passed;
    i2_follows <= i2_valid & (i2_odu == i1_odu);
  end

  // Answers for the word in I2, registered at their sources on the same edge as the I2
  // registers
  assign i2_role = arb_word_role;
  assign i2_pending = arb_word_pending;
  assign i2_new_sel = arb_word_new_sel;
  assign i2_arb_passed = arb_word_passed;
  assign i2_permit = permit;

  // Other side's next index at this rank, and the switch boundary
  logic [5:0] other_next;
  logic [7:0] mfas_diff;
  logic       mfas_reached;
  logic       behind;
  logic       ahead;

  assign other_next = ring_add(other_r, (i2_rank <= other_last_p) ? 6'd1 : 6'd0);
  assign mfas_diff = i2_data[79:72] - arb_word_boundary;
  assign mfas_reached = mfas_diff < 8'd128;

  // The ring index alone cannot tell a copy two or more rounds behind from one that
  // leads, so the word must also be ahead of the other side's last word by number.
  // The test is on the count before this word, which keeps the increment off it, and
  // a seed in the same cycle moves the count, so that word is not taken as ahead.
  assign behind = (i2_n - other_n) >= 16'h8000;
  assign ahead = ~behind & ~i2_seed_same;

  // Live window against the other side's next index at this rank. The lead in
  // ring words is (round - next + 1) mod RING; it is tested on the plain signed
  // difference, whose negative range stands for the wrapped leads.
  logic [6:0] lead_diff;
  logic       window_ok;

  assign lead_diff = {1'b0, i2_round} - {1'b0, other_next};

  always_comb begin
    if (lead_diff[6]) begin
      window_ok = lead_diff <= 7'(128 + LEAD_MAX - 1 - RING);
    end else begin
      window_ok = (lead_diff >= 7'(LEAD_MIN - 1)) & (lead_diff <= 7'(LEAD_MAX - 1));
    end
  end

  // Switch boundary and role
  logic       passed_known;
  logic       i3_passed;
  logic [6:0] i3_passed_odu;
  logic role;
  logic wr_take;

  assign passed_known = i2_passed | (i3_passed & i2_follows);
  assign passed_now = i2_valid & i2_fmark & i2_aligned & i2_pending & ~i2_arb_passed & ~passed_known & mfas_reached;
  assign role = (i2_pending & (passed_known | passed_now)) ? (i2_new_sel == SIDE) : i2_role;
  assign wr_take = i2_valid & i2_aligned & i2_seeded & (role | (i2_permit & window_ok & ahead));

  always_comb begin
    for (int b = 0; b < NUM_BANK; b++) begin
      wr_next_onehot[b] = wr_take & (i2_bank == 3'(b));
    end
  end

  // I3: bank write request
  always_ff @(posedge gclk) begin
    if (rst) begin
      wr_valid <= 1'b0;
      i3_passed <= 1'b0;
    end else begin
      wr_valid <= wr_take;
      i3_passed <= passed_now;
    end
  end

  always_ff @(posedge gclk) begin
    wr_bank <= i2_bank;
    wr_addr <= i2_base + 9'(i2_round);
    wr_data <= i2_data;
    i3_passed_odu <= i2_odu;
  end

  // Marker signature, bytes 7 to 15 folded into one nibble. Only these bytes must match
  // on both copies of a frame. Bytes 0 to 5 hold the constant alignment pattern and
  // byte 6 is MFAS, so they would tell the comparator nothing.
  logic [3:0] mk_sig;

  always_comb begin
    mk_sig = 4'd0;
    for (int i = 0; i < 18; i++) begin
      mk_sig = mk_sig ^ i1_data[4*i +: 4];
    end
  end

  // Context pipeline
  logic ctx_busy;

  sncp_ctx_pipe u_ctx (
    .gclk                (gclk),
    .rst                 (rst),
    .mk_valid            (u_word & i1_fmark),
    .mk_odu              (i1_odu),
    .mk_mfas             (i1_data[79:72]),
    .mk_n                (u_n),
    .mk_rank             (i1_rank),
    .mk_sig              (mk_sig),
    .op_valid            (op_valid),
    .op_odu              (op_odu),
    .op_set_flags        (op_set_flags),
    .op_flags            (op_flags),
    .op_fc_add           (op_fc_add),
    .op_ready            (op_ready),
    .seed_waiting        (seed_hold_valid),
    .seed_odu            (seed_hold_odu),
    .seed_dn             (seed_hold_dn),
    .seed_take           (seed_take),
    .entry_free          ((work_open_q | rst) & ~(i1_valid & i1_fmark)),
    .ctx_live            (live_q),
    .snap_hot            (snap_hot),
    .snap_r              (snap_r),
    .snap_last_p         (snap_last_p),
    .snap_n              (snap_n),
    .snap_seeded         (snap_seeded),
    .snap_epoch          (snap_epoch),
    .rsp_valid           (rsp_valid),
    .rsp_odu             (rsp_odu),
    .rsp_mfas            (rsp_mfas),
    .rsp_frame_len       (rsp_frame_len),
    .rsp_frame_len_valid (rsp_frame_len_valid),
    .rsp_n_mk            (rsp_n_mk),
    .rsp_mk_rank         (rsp_mk_rank),
    .rsp_n               (rsp_n),
    .rsp_r               (rsp_r),
    .rsp_last_p          (rsp_last_p),
    .rsp_aligned         (rsp_aligned),
    .rsp_seeded          (rsp_seeded),
    .rsp_epoch           (rsp_epoch),
    .trk_valid           (trk_valid),
    .trk_odu             (trk_odu),
    .trk_aligned         (trk_in_frame),
    .trk_mfas            (trk_mfas),
    .trk_sig             (trk_sig),
    .ctx_wr_valid        (ctx_wr_valid),
    .ctx_wr_odu          (ctx_wr_odu),
    .sweep_done          (sweep_done),
    .busy                (ctx_busy)
  );

  // Counters run on the ungated clock, because words of unprovisioned slots never
  // open the gate.
  logic        drop_event;
  logic        unmapped_event;
  logic        disabled_event;
  logic [16:0] unprov_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_event <= 1'b0;
      unmapped_event <= 1'b0;
      disabled_event <= 1'b0;
    end else begin
      drop_event <= p0_drop;
      unmapped_event <= p0_unmapped;
      disabled_event <= i1_valid & ~u_view.enable;
    end
  end

  assign unprov_sum = {1'b0, unprov_count} + 17'(unmapped_event) + 17'(disabled_event);

  always_ff @(posedge clk) begin
    if (rst | drop_clear) begin
      drop_count <= 16'd0;
      unprov_count <= 16'd0;
    end else begin
      if (drop_event & (drop_count != 16'hFFFF)) begin
        drop_count <= drop_count + 16'd1;
      end
      unprov_count <= unprov_sum[16] ? 16'hFFFF : unprov_sum[15:0];
    end
  end

  // Register read of one ODU, on the ungated clock since the gate may be closed
  logic stat_in_service_q;

  always_ff @(posedge clk) begin
    if (stat_take) begin
      stat_in_service_q <= |(aligned_q & seeded_q & odu_decode(stat_odu));
    end
  end

  assign stat_in_service = stat_in_service_q;

  // Gate request: work for the edge after next. A word in I2 stands for the I3
  // registers, which keeps the write decision off this path.
  logic state_stale;

  always_comb begin
    state_stale = 1'b0;
    for (int o = 0; o < NUM_ODU; o++) begin
      state_stale = state_stale | (~cfg_odu_enable[o] & (live_q[o] | passed_q[o] | (last_p_q[o] != NO_RANK)));
    end
  end

  assign work_req = rst | raw_take | i1_take | u_word | i2_valid | ctx_busy | seed_valid | seed_hold_valid | op_valid | start_hold_valid | state_stale;
  assign gate_req = work_req | slot_write_next | odu_write_next;

  a_seed_overrun: assert property (@(posedge clk) disable iff (rst) !(seed_valid && seed_hold_valid && !seed_take));
  a_word_clocked: assert property (@(posedge clk) disable iff (rst) !(i1_take && !gate_open));
  a_start_overrun: assert property (@(posedge clk) disable iff (rst) !(arb_start_valid && start_hold_valid && !gate_open));
  a_start_unpassed: assert property (@(posedge clk) disable iff (rst) !(arb_start_valid && passed_now && (i2_odu == arb_start_odu)));

  // The answers of the other units are taken on every edge, so a word must leave I1
  // and I2 on consecutive edges to meet them in the cycle they were registered for.
  a_word_answered: assert property (@(posedge clk) disable iff (rst) !((u_word || i2_valid) && !gate_open));
  a_lookup_fresh: assert property (@(posedge clk) disable iff (rst) !(i1_valid && !gate_open));

  // copy writes
  a_slot_copy_clocked: assert property (@(posedge clk) disable iff (rst) !(slot_write_valid && !gate_open));
  a_odu_copy_clocked: assert property (@(posedge clk) disable iff (rst) !(odu_write_valid && !gate_open));

endmodule
