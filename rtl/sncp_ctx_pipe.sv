// Per-ODU context pipeline of one ingress side.
//
// Every frame marker, seed and comparator operation reads its ODU's context word in
// C0, updates it in C1 and writes it back in C2. An operation that follows another
// of the same ODU within two cycles takes that one's result instead of the SRAM
// word, so markers, seeds and merges never overwrite each other. After a core reset
// the SRAM is cleared one entry a cycle before sweep_done rises.
//
// Context word
//   [1:0]    tracker state: 0 no marker yet, 1 reference marker, 2 one good step,
//            3 in multiframe
//   [3:2]    spare, written 0
//   [15:4]   frame count (low 8 bits follow MFAS, upper 4 bits extend it)
//   [19:16]  signature of the last marker word
//   [35:20]  word number expected at the next marker
//   [36]     expected word number valid (frame length known)
//   [52:37]  word number of the last marker
//   [59:53]  slot rank of the last marker
//   [63:60]  comparator flags {mismatch, long, hitless, lead}
// The frame length is the difference of the two word numbers. Keeping the next
// marker's word number instead makes the length check an equality right after the
// SRAM read.

module sncp_ctx_pipe
  import sncp_pkg::*;
(
  input  logic               gclk,
  input  logic               rst,

  // marker operation, D side of C0
  input  logic               mk_valid,
  input  logic [6:0]         mk_odu,
  input  logic [7:0]         mk_mfas,
  input  logic [15:0]        mk_n,
  input  logic [6:0]         mk_rank,
  input  logic [3:0]         mk_sig,

  // comparator operation
  input  logic               op_valid,
  input  logic [6:0]         op_odu,
  input  logic               op_set_flags,
  input  logic [3:0]         op_flags,
  input  logic [7:0]         op_fc_add,
  output logic               op_ready,

  // seed waiting in the ingress
  input  logic               seed_waiting,
  input  logic [6:0]         seed_odu,
  input  logic [15:0]        seed_dn,
  output logic               seed_take,

  // no marker enters and the clock will pass the next edge
  input  logic               entry_free,

  input  logic [NUM_ODU-1:0] ctx_live,

  // position snapshot of the operation in C0
  output logic [NUM_ODU-1:0] snap_hot,
  input  logic [5:0]         snap_r,
  input  logic [6:0]         snap_last_p,
  input  logic [15:0]        snap_n,
  input  logic               snap_seeded,
  input  logic               snap_epoch,

  output logic               rsp_valid,
  output logic [6:0]         rsp_odu,
  output logic [7:0]         rsp_mfas,
  output logic [11:0]        rsp_frame_len,
  output logic               rsp_frame_len_valid,
  output logic [15:0]        rsp_n_mk,
  output logic [6:0]         rsp_mk_rank,
  output logic [15:0]        rsp_n,
  output logic [5:0]         rsp_r,
  output logic [6:0]         rsp_last_p,
  output logic               rsp_aligned,
  output logic               rsp_seeded,
  output logic               rsp_epoch,

  // tracker result of each marker
  output logic               trk_valid,
  output logic [6:0]         trk_odu,
  output logic               trk_aligned,
  output logic [7:0]         trk_mfas,
  output logic [3:0]         trk_sig,

  // context write of each operation
  output logic               ctx_wr_valid,
  output logic [6:0]         ctx_wr_odu,

  output logic               sweep_done,
  output logic               busy
);

  typedef struct packed {
    logic [3:0]  flags;
    logic [6:0]  mk_rank;
    logic [15:0] n_mk;
    logic        len_valid;
    logic [15:0] n_next;
    logic [3:0]  mk_sig;
    logic [11:0] fc;
    logic [1:0]  spare;
    logic [1:0]  state;
  } ctx_t;

  localparam logic [1:0] ST_NONE = 2'd0;
  localparam logic [1:0] ST_REF = 2'd1;
  localparam logic [1:0] ST_STEP = 2'd2;
  localparam logic [1:0] ST_INFRAME = 2'd3;
  localparam logic [6:0] LAST_ENTRY = 7'(CTX_DEPTH - 1);
  localparam int GROUPS = (NUM_ODU + 7) / 8;

  // C0: operation registers at the read pins
  logic        op_accept;
  logic        c0_valid;
  logic        c0_marker;
  logic        c0_seed;
  logic [6:0]  c0_odu;
  logic [7:0]  c0_mfas;
  logic [7:0]  c0_mfas_prev;
  logic [15:0] c0_n;
  logic [6:0]  c0_rank;
  logic [3:0]  c0_sig;
  logic        c0_set_flags;
  logic [3:0]  c0_flags;
  logic [7:0]  c0_fc_add;
  logic [6:0]  entry_odu;
  logic [GROUPS-1:0] c0_group;
  logic [7:0]  c0_member;

  // C1: read data and update
  logic        c1_valid;
  logic        c1_marker;
  logic        c1_seed;
  logic [6:0]  c1_odu;
  logic [7:0]  c1_mfas;
  logic [7:0]  c1_mfas_prev;
  logic [15:0] c1_n_twice;
  logic [15:0] c1_n;
  logic [6:0]  c1_rank;
  logic [3:0]  c1_sig;
  logic        c1_set_flags;
  logic [3:0]  c1_flags;
  logic [7:0]  c1_fc_add;
  logic        c1_live;
  logic        c1_from_c2;
  logic        c1_from_c3;
  logic [5:0]  c1_snap_r;
  logic [6:0]  c1_snap_last_p;
  logic [15:0] c1_snap_n;
  logic        c1_snap_seeded;
  logic        c1_snap_epoch;

  // C2: write pins, C3: word written in the cycle before
  logic        c2_we;
  logic        c2_op;
  logic [6:0]  c2_addr;
  ctx_t        c2_data;
  ctx_t        c3_data;

  logic        sweep_active;
  logic [6:0]  sweep_addr;

  logic [CTX_WIDTH-1:0] rd_data;
  ctx_t        ctx_in;
  ctx_t        ctx_marker;
  ctx_t        ctx_seed;
  ctx_t        ctx_merged;
  ctx_t        ctx_out;
  logic        c0_live;
  logic        c0_hit_c1;
  logic        c0_hit_c2;

  // Operation entry: marker, then seed, then comparator
  assign seed_take = entry_free & seed_waiting & sweep_done & ~rst;
  assign op_ready = entry_free & ~seed_waiting & sweep_done & ~rst;
  assign op_accept = op_valid & op_ready;

  always_ff @(posedge gclk) begin
    if (rst) begin
      c0_valid <= 1'b0;
      c0_marker <= 1'b0;
      c0_seed <= 1'b0;
    end else begin
      c0_valid <= mk_valid | seed_take | op_accept;
      c0_marker <= mk_valid;
      c0_seed <= seed_take;
    end
  end

  always_comb begin
    if (mk_valid) begin
      entry_odu = mk_odu;
    end else if (seed_take) begin
      entry_odu = seed_odu;
    end else begin
      entry_odu = op_odu;
    end
  end

  // The ODU in C0 is also kept as group and member selects, which saves the full
  // decode on the snapshot and seed paths.
  always_ff @(posedge gclk) begin
    c0_odu <= entry_odu;
    for (int g = 0; g < GROUPS; g++) begin
      c0_group[g] <= entry_odu[6:3] == 4'(g);
    end
    for (int m = 0; m < 8; m++) begin
      c0_member[m] <= entry_odu[2:0] == 3'(m);
    end
    c0_mfas <= mk_mfas;
    c0_mfas_prev <= mk_mfas - 8'd1;
    c0_n <= mk_valid ? mk_n : seed_dn;
    c0_rank <= mk_rank;
    c0_sig <= mk_sig;
    c0_set_flags <= op_set_flags;
    c0_flags <= op_flags;
    c0_fc_add <= op_fc_add;
  end

  always_comb begin
    for (int o = 0; o < NUM_ODU; o++) begin
      snap_hot[o] = c0_group[o / 8] & c0_member[o % 8];
    end
  end

  // Bypass selection, decided one stage early
  assign c0_live = |(ctx_live & snap_hot);
  assign c0_hit_c1 = c1_valid & (c1_odu == c0_odu);
  assign c0_hit_c2 = c2_op & (c2_addr == c0_odu);

  always_ff @(posedge gclk) begin
    if (rst) begin
      c1_valid <= 1'b0;
    end else begin
      c1_valid <= c0_valid;
    end
  end

  always_ff @(posedge gclk) begin
    c1_marker <= c0_marker;
    c1_seed <= c0_seed;
    c1_odu <= c0_odu;
    c1_mfas <= c0_mfas;
    c1_mfas_prev <= c0_mfas_prev;
    c1_n_twice <= {c0_n[14:0], 1'b0};
    c1_n <= c0_n;
    c1_rank <= c0_rank;
    c1_sig <= c0_sig;
    c1_set_flags <= c0_set_flags;
    c1_flags <= c0_flags;
    c1_fc_add <= c0_fc_add;
    c1_live <= c0_live;
    c1_from_c2 <= c0_hit_c1;
    c1_from_c3 <= c0_hit_c2;
    c1_snap_r <= snap_r;
    c1_snap_last_p <= snap_last_p;
    c1_snap_n <= snap_n;
    c1_snap_seeded <= snap_seeded;
    c1_snap_epoch <= snap_epoch;
  end

  // Context SRAM
  sncp_ctx_ram u_ram (
    .clk     (gclk),
    .rd_en   (c0_valid),
    .rd_addr (c0_odu),
    .rd_data (rd_data),
    .wr_en   (c2_we),
    .wr_addr (c2_addr),
    .wr_data (c2_data)
  );

  // Current context
  always_comb begin
    if (c1_from_c2) begin
      ctx_in = c2_data;
    end else if (c1_from_c3) begin
      ctx_in = c3_data;
    end else if (c1_live) begin
      ctx_in = rd_data;
    end else begin
      ctx_in = '0;
    end
  end

  // Multiframe tracking
  logic        len_same;
  logic        mfas_step;
  logic [11:0] fc_next;

  assign len_same = ctx_in.len_valid & (c1_n == ctx_in.n_next);
  assign fc_next = ctx_in.fc + 12'd1;
  assign mfas_step = ctx_in.fc[7:0] == c1_mfas_prev;

  always_comb begin
    ctx_marker = ctx_in;
    ctx_marker.n_mk = c1_n;
    ctx_marker.mk_rank = c1_rank;
    ctx_marker.mk_sig = c1_sig;
    ctx_marker.spare = 2'd0;

    if (ctx_in.state == ST_NONE) begin
      ctx_marker.state = ST_REF;
      ctx_marker.fc = {ctx_in.fc[11:8], c1_mfas};
      ctx_marker.len_valid = 1'b0;
    end else if ((ctx_in.state == ST_INFRAME) & len_same & mfas_step) begin
      // One wrong MFAS ends multiframe, because whole frames lost keep the frame
      // length and would otherwise leave the word numbers short by those frames.
      ctx_marker.fc = fc_next;
      ctx_marker.n_next = c1_n_twice - ctx_in.n_mk;
    end else if ((ctx_in.state == ST_STEP) & mfas_step & len_same) begin
      ctx_marker.state = ST_INFRAME;
      ctx_marker.fc = fc_next;
      ctx_marker.n_next = c1_n_twice - ctx_in.n_mk;
    end else if (mfas_step) begin
      ctx_marker.state = ST_STEP;
      ctx_marker.fc = fc_next;
      ctx_marker.n_next = c1_n_twice - ctx_in.n_mk;
      ctx_marker.len_valid = 1'b1;
    end else begin
      ctx_marker.state = ST_REF;
      ctx_marker.fc = {ctx_in.fc[11:8], c1_mfas};
      ctx_marker.len_valid = 1'b0;
    end
  end

  // Comparator merge
  always_comb begin
    ctx_merged = ctx_in;
    ctx_merged.fc[11:8] = 4'(ctx_in.fc[11:8] + c1_fc_add);
    if (c1_set_flags) begin
      ctx_merged.flags = c1_flags;
    end
  end

  // A seed moves the marker word numbers with the live word number, or the next
  // marker would see a changed frame length and drop out of multiframe.
  always_comb begin
    ctx_seed = ctx_in;
    ctx_seed.n_mk = ctx_in.n_mk + c1_n;
    ctx_seed.n_next = ctx_in.n_next + c1_n;
  end

  always_comb begin
    if (c1_marker) begin
      ctx_out = ctx_marker;
    end else if (c1_seed) begin
      ctx_out = ctx_seed;
    end else begin
      ctx_out = ctx_merged;
    end
  end

  // Post-reset sweep
  always_ff @(posedge gclk) begin
    if (rst) begin
      sweep_active <= 1'b1;
      sweep_addr <= 7'd0;
      sweep_done <= 1'b0;
    end else if (sweep_active) begin
      sweep_addr <= sweep_addr + 7'd1;
      if (sweep_addr == LAST_ENTRY) begin
        sweep_active <= 1'b0;
        sweep_done <= 1'b1;
      end
    end
  end

  // C2: write pins and results
  always_ff @(posedge gclk) begin
    if (rst) begin
      c2_we <= 1'b0;
      c2_op <= 1'b0;
      trk_valid <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      c2_we <= sweep_active | c1_valid;
      c2_op <= c1_valid;
      trk_valid <= c1_valid & c1_marker;
      rsp_valid <= c1_valid & ~c1_marker & ~c1_seed;
    end
  end

  always_ff @(posedge gclk) begin
    c2_addr <= sweep_active ? sweep_addr : c1_odu;
    c2_data <= sweep_active ? '0 : ctx_out;
    trk_odu <= c1_odu;
    trk_aligned <= ctx_marker.state == ST_INFRAME;
    trk_mfas <= ctx_marker.fc[7:0];
    trk_sig <= c1_sig;
  end

  // Response: context before this operation's merge, positions from its acceptance
  logic [15:0] frame_words;

  assign frame_words = ctx_in.n_next - ctx_in.n_mk;

  always_ff @(posedge gclk) begin
    rsp_odu <= c1_odu;
    rsp_mfas <= ctx_in.fc[7:0];
    rsp_frame_len <= frame_words[11:0];
    rsp_frame_len_valid <= ctx_in.len_valid & (frame_words[15:12] == 4'd0) & (frame_words != 16'd0);
    rsp_n_mk <= ctx_in.n_mk;
    rsp_mk_rank <= ctx_in.mk_rank;
    rsp_n <= c1_snap_n;
    rsp_r <= c1_snap_r;
    rsp_last_p <= c1_snap_last_p;
    rsp_aligned <= ctx_in.state == ST_INFRAME;
    rsp_seeded <= c1_snap_seeded & (ctx_in.state == ST_INFRAME);
    rsp_epoch <= c1_snap_epoch;
  end

  always_ff @(posedge gclk) begin
    c3_data <= c2_data;
  end

  assign ctx_wr_valid = c2_op;
  assign ctx_wr_odu = c2_addr;

  // Clock request: every stage that still holds or receives work
  assign busy = mk_valid | seed_take | op_accept | c0_valid | c1_valid | sweep_active;

  a_one_entry: assert property (@(posedge gclk) disable iff (rst) !(mk_valid && (seed_take || op_accept)));
  a_no_marker_in_sweep: assert property (@(posedge gclk) disable iff (rst) !(mk_valid && !sweep_done));

endmodule
