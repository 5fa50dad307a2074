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

  input  logic [NUM_SLOT-1:0]      cfg_slot_valid,
  input  logic [NUM_SLOT-1:0][6:0] cfg_slot_odu,
  input  logic [NUM_SLOT-1:0][6:0] cfg_slot_rank,
  input  logic [NUM_ODU-1:0]       cfg_odu_enable,

  output logic [NUM_ODU-1:0][5:0]  pos_r,
  output logic [NUM_ODU-1:0][6:0]  pos_last_p,
  output logic [NUM_ODU-1:0][15:0] pos_n,
  output logic [NUM_ODU-1:0]       trk_aligned,
  output logic [NUM_ODU-1:0]       trk_seeded,
  output logic [NUM_ODU-1:0]       take,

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

  input  logic [NUM_ODU-1:0][5:0]  other_r,
  input  logic [NUM_ODU-1:0][6:0]  other_last_p,
  input  logic [NUM_ODU-1:0][15:0] other_n,

  input  logic [NUM_ODU-1:0]       permit,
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

  input  logic [NUM_ODU-1:0]       arb_role,
  input  logic [NUM_ODU-1:0]       arb_pending,
  input  logic [NUM_ODU-1:0]       arb_new_sel,
  input  logic [NUM_ODU-1:0][7:0]  arb_boundary,
  input  logic [NUM_ODU-1:0]       arb_passed,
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

  function automatic logic [NUM_SLOT-1:0] slot_decode(input logic [6:0] slot);
    for (int s = 0; s < NUM_SLOT; s++) begin
      slot_decode[s] = slot == 7'(s);
    end
  endfunction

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
    logic        role;
    logic        pending;
    logic        new_sel;
    logic        arb_passed;
    logic [7:0]  boundary;
    logic        permit;
    logic [5:0]  other_r;
    logic [6:0]  other_last_p;
    logic [15:0] other_n;
  } view_t;

  localparam int VIEW_BITS = 76;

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
  logic         i2_mfas_reached;
  logic [127:0] i2_data;
  logic         i2_aligned;
  logic         i2_seeded;
  logic         i2_passed;
  logic         i2_role;
  logic         i2_pending;
  logic         i2_new_sel;
  logic         i2_arb_passed;
  logic         i2_permit;
  logic [5:0]   i2_other_next;
  logic         i2_ahead;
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

  assign pos_r = r_q;
  assign pos_last_p = last_p_q;
  assign pos_n = n_q;
  assign trk_aligned = aligned_q;
  assign trk_seeded = seeded_q;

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

  assign p0_bank = p0_slot[2:0];
  assign p0_slot_ok = p0_slot < 7'(NUM_SLOT);
  assign p0_cal_take = p0_valid & core_ready & p0_slot_ok & (spacing[p0_bank] == 3'd0);
  assign p0_drop = p0_valid & core_ready & ~(p0_slot_ok & (spacing[p0_bank] == 3'd0));
  assign p0_unmapped = p0_cal_take & ~p0_mapped;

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
  logic [NUM_SLOT-1:0] p0_slot_hot;
  logic [6:0]          map_odu;
  logic [6:0]          map_rank;
  logic                i1_take;

  assign p0_slot_hot = slot_decode(p0_slot);

  always_comb begin
    map_odu = 7'd0;
    map_rank = 7'd0;
    for (int s = 0; s < NUM_SLOT; s++) begin
      map_odu = map_odu | (cfg_slot_odu[s] & {7{p0_slot_hot[s]}});
      map_rank = map_rank | (cfg_slot_rank[s] & {7{p0_slot_hot[s]}});
    end
  end

  assign i1_take = p0_cal_take & p0_mapped;

  always_ff @(posedge gclk) begin
    if (rst) begin
      i1_valid <= 1'b0;
    end else begin
      i1_valid <= i1_take;
    end
  end

  always_ff @(posedge gclk) begin
    i1_hot <= odu_decode(map_odu);
    i1_odu <= map_odu;
    i1_rank <= map_rank;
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

  always_ff @(posedge clk) begin
    if (rst) begin
      seed_hold_valid <= 1'b0;
      gate_open_q <= 1'b1;
    end else begin
      seed_hold_valid <= seed_valid | (seed_hold_valid & ~seed_take);
      gate_open_q <= gate_req;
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
      view[o].passed = passed_q[o];
      view[o].role = arb_role[o];
      view[o].pending = arb_pending[o];
      view[o].new_sel = arb_new_sel[o];
      view[o].arb_passed = arb_passed[o];
      view[o].boundary = arb_boundary[o];
      view[o].permit = permit[o];
      view[o].other_r = other_r[o];
      view[o].other_last_p = other_last_p[o];
      view[o].other_n = other_n[o];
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

  // Other side's next index at this rank, and the switch boundary
  logic [5:0]  u_other_next;
  logic [7:0]  u_mfas_diff;
  logic        u_behind;

  assign u_other_next = ring_add(u_view.other_r, (i1_rank <= u_view.other_last_p) ? 6'd1 : 6'd0);
  assign u_mfas_diff = i1_data[79:72] - u_view.boundary;

  // The ring index alone cannot tell a copy two or more rounds behind from one that
  // leads, so the word must also be ahead of the other side's last word by number.
  // The test is on the count before this word, which keeps the increment off it, and
  // a seed in the same cycle moves the count, so that word is not taken as ahead.
  assign u_behind = (u_view.n - u_view.other_n) >= 16'h8000;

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
  assign take = word_hot & cfg_odu_enable;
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
        if (trk_hot[o]) begin
          aligned_q[o] <= trk_in_frame;
        end
        // A seed counts only while aligned and in the alignment it was measured in.
        // The epoch toggles at every loss of multiframe, so a seed computed before a
        // loss is dropped even when the side has realigned by the time it arrives.
        if (trk_hot[o] & ~trk_in_frame & aligned_q[o]) begin
          epoch_q[o] <= ~epoch_q[o];
        end
        if (trk_hot[o] & ~trk_in_frame) begin
          seeded_q[o] <= 1'b0;
        end else if (seed_hot[o] & aligned_q[o] & (epoch_q[o] == seed_go_epoch)) begin
          seeded_q[o] <= 1'b1;
        end
        if (ctx_wr_hot[o]) begin
          live_q[o] <= 1'b1;
        end
      end
    end
  end

  // The arbiter learns of a passed boundary some cycles later, so the side keeps
  // its own flag until the arbiter shows it or the switch ends.
  always_ff @(posedge gclk) begin
    for (int o = 0; o < NUM_ODU; o++) begin
      if (rst | ~cfg_odu_enable[o]) begin
        passed_q[o] <= 1'b0;
      end else if (passed_set[o]) begin
        passed_q[o] <= 1'b1;
      end else if (~arb_pending[o] | arb_passed[o]) begin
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
    i2_mfas_reached <= u_mfas_diff < 8'd128;
    i2_data <= i1_data;
    i2_aligned <= u_view.aligned;
    i2_seeded <= u_seeded;
    i2_passed <= u_view.passed;
    i2_role <= u_view.role;
    i2_pending <= u_view.pending;
    i2_new_sel <= u_view.new_sel;
    i2_arb_passed <= u_view.arb_passed;
    i2_permit <= u_view.permit;
    i2_other_next <= u_other_next;
    i2_ahead <= ~u_behind & ~seed_same;
    i2_follows <= i2_valid & (i2_odu == i1_odu);
  end

  // Live window against the other side's next index at this rank. The lead in
  // ring words is (round - next + 1) mod RING; it is tested on the plain signed
  // difference, whose negative range stands for the wrapped leads.
  logic [6:0] lead_diff;
  logic       window_ok;

  assign lead_diff = {1'b0, i2_round} - {1'b0, i2_other_next};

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
  assign passed_now = i2_valid & i2_fmark & i2_aligned & i2_pending & ~i2_arb_passed & ~passed_known & i2_mfas_reached;
  assign role = (i2_pending & (passed_known | passed_now)) ? (i2_new_sel == SIDE) : i2_role;
  assign wr_take = i2_valid & i2_aligned & i2_seeded & (role | (i2_permit & window_ok & i2_ahead));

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
    .entry_free          (gate_open & ~(i1_valid & i1_fmark)),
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

  // Gate request: work for the edge after next. A word in I2 stands for the I3
  // registers, which keeps the write decision off this path.
  logic passed_stale;
  logic state_stale;

  always_comb begin
    state_stale = 1'b0;
    for (int o = 0; o < NUM_ODU; o++) begin
      state_stale = state_stale | (~cfg_odu_enable[o] & (live_q[o] | (last_p_q[o] != NO_RANK)));
    end
  end

  assign passed_stale = |(passed_q & (~arb_pending | arb_passed));

  assign gate_req = rst | raw_take | i1_take | u_word | i2_valid | ctx_busy | seed_valid | seed_hold_valid | op_valid | passed_stale | state_stale;

  a_seed_overrun: assert property (@(posedge clk) disable iff (rst) !(seed_valid && seed_hold_valid && !seed_take));
  a_word_clocked: assert property (@(posedge clk) disable iff (rst) !(i1_take && !gate_open));

endmodule
