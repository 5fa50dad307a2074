// Register file, core half of the register port.
// Each access is taken from the synchronized xreq and runs through decode,
// lookup, check and execute, one cycle each, before xack rises; xack then
// stays high with xerr and xrdata until xreq falls. Every ODU_CFG write walks
// the 80 slots to rewrite the ranks and the slot count of that ODU before it
// completes. Register rows sit behind clock gates of their own, which open for
// a write to the row and throughout rst, and take shared write buses. The units
// never see the rows: they send a slot or ODU number and get the row registered
// here, or keep copies written from the row write broadcasts. Reads of the
// per-ODU status and counters are answered by the units that hold them, which
// register the ODU's fields at the end of lookup.
module sncp_regfile
  import sncp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     core_ready,
  input  logic                     scan_en,

  // crossing from the clk_cfg half
  input  logic                     xreq,
  input  logic                     xwe,
  input  logic [15:0]              xaddr,
  input  logic [31:0]              xwdata,
  output logic                     xack,
  output logic                     xerr,
  output logic [31:0]              xrdata,

  // row writes for the units' own copies
  output logic                     slot_write_valid,
  output logic [6:0]               slot_write_slot,
  output logic                     slot_write_mapped,
  output logic                     odu_write_valid,
  output logic [6:0]               odu_write_odu,
  output logic                     odu_write_enable,
  output logic [6:0]               odu_write_slots,
  output logic                     slot_write_next,
  output logic                     odu_write_next,

  // slot lookups of the ingress units, registered here
  input  logic [6:0]               w_map_slot,
  output logic [6:0]               w_map_odu,
  output logic [6:0]               w_map_rank,
  input  logic [6:0]               p_map_slot,
  output logic [6:0]               p_map_odu,
  output logic [6:0]               p_map_rank,

  // slot lookup of the selector, registered here
  input  logic [6:0]               eg_map_slot,
  output logic                     eg_map_valid,
  output logic [6:0]               eg_map_odu,
  output logic [6:0]               eg_map_rank,
  output logic [6:0]               eg_map_rank_before,
  output logic                     eg_map_rank_zero,
  output logic [6:0]               eg_map_rank_after,
  output logic [ODU_GROUPS-1:0]    eg_map_high,
  output logic [15:0]              eg_map_low,

  // slot count of the selector's reader load
  input  logic [ODU_GROUPS-1:0]    load_high,
  input  logic [15:0]              load_low,
  output logic [6:0]               load_slots,

  // ODU fields of the comparator's and arbiter's visit
  input  logic [6:0]               visit_odu,
  output logic [6:0]               visit_slots,
  output logic                     visit_revertive,
  output logic [3:0]               visit_bpow,
  output logic [7:0]               visit_holdoff,
  output logic [7:0]               visit_wtr,

  // global configuration
  output logic [15:0]              cfg_tick,
  output logic [3:0]               cfg_sf_debounce,
  output logic [3:0]               cfg_sd_debounce,

  // commands to the arbiter
  output logic                     cmd_valid,
  output logic [6:0]               cmd_odu,
  output logic [2:0]               cmd_code,

  // per-ODU status reads, answered by the owning unit
  output logic [6:0]               stat_odu,
  output logic                     stat_take,

  // status from the ingress units
  input  logic                     w_in_service,
  input  logic                     p_in_service,
  input  logic [15:0]              w_drop_count,
  input  logic [15:0]              w_unprov_count,
  input  logic [15:0]              p_drop_count,
  input  logic [15:0]              p_unprov_count,

  // status from the comparator
  input  logic                     cmp_hitless,
  input  logic                     cmp_long,
  input  logic                     cmp_mismatch,
  input  logic                     cmp_lead_p,
  input  logic [15:0]              stat_delay,

  // status from the arbiter
  input  logic                     arb_sel_p,
  input  logic                     arb_pending,
  input  logic [3:0]               arb_filt_defects,
  input  logic [2:0]               arb_req_state,
  input  logic [2:0]               arb_cmd_active,
  input  logic [7:0]               arb_cnt_switch,
  input  logic [7:0]               arb_cnt_hit,
  input  logic [7:0]               arb_cnt_mismatch,

  // status from the selector
  input  logic [15:0]              eg_drop_count,
  input  logic [15:0]              eg_empty_count,

  // counter clears
  output logic                     w_drop_clear,
  output logic                     p_drop_clear,
  output logic                     eg_drop_clear,
  output logic                     eg_empty_clear,
  output logic                     cnt_clear_valid,
  output logic [6:0]               cnt_clear_odu
);

  // register kinds, one-hot
  localparam int K_ID       = 0;
  localparam int K_CONFIG   = 1;
  localparam int K_STATUS   = 2;
  localparam int K_TICK     = 3;
  localparam int K_DEBOUNCE = 4;
  localparam int K_W_DROP   = 5;
  localparam int K_P_DROP   = 6;
  localparam int K_EG_DROP  = 7;
  localparam int K_EG_EMPTY = 8;
  localparam int K_SLOT     = 9;
  localparam int K_ODU_CFG  = 10;
  localparam int K_ODU_CMD  = 11;
  localparam int K_ODU_STAT = 12;
  localparam int K_ODU_CNT  = 13;
  localparam int KINDS      = 14;

  localparam int ODU_BITS = $clog2(NUM_ODU);

  // register rows
  logic [NUM_SLOT-1:0]      cfg_slot_valid;
  logic [NUM_SLOT-1:0][6:0] cfg_slot_odu;
  logic [NUM_SLOT-1:0][6:0] cfg_slot_rank;
  logic [NUM_ODU-1:0]       cfg_odu_enable;
  logic [NUM_ODU-1:0][6:0]  cfg_odu_slots;
  logic [NUM_ODU-1:0]       cfg_odu_revertive;
  logic [NUM_ODU-1:0][3:0]  cfg_odu_bpow;
  logic [NUM_ODU-1:0][7:0]  cfg_odu_holdoff;
  logic [NUM_ODU-1:0][7:0]  cfg_odu_wtr;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    LOOKUP,
    CHECK,
    EXEC,
    WALK,
    ODU_WRITE,
    ACKED
  } state_t;

  // request crossing
  logic xreq_sync;

  sncp_sync u_req_sync (
    .clk      (clk),
    .async_in (xreq),
    .sync_out (xreq_sync)
  );

  // access state
  state_t          state_q;
  logic            aborted_q;
  logic            we_q;
  logic [15:0]     addr_q;
  logic [31:0]     wdata_q;
  logic [KINDS-1:0] kind_q;
  logic            static_err_q;
  logic [31:0]     odu_word_q;
  logic            new_busy_q;
  logic            old_busy_q;
  logic            xack_q;
  logic            xerr_q;
  logic [31:0]     xrdata_q;

  // slot walk
  logic [6:0]      slot_index_q;
  logic            walk_run_q;
  logic            w1_valid_q;
  logic            w1_last_q;
  logic [6:0]      w1_index_q;
  logic [7:0]      w1_map_q;
  logic [6:0]      count_q;

  logic [6:0]          odu;
  logic [ODU_BITS-1:0] odu_index;
  logic            exec_write;
  logic            walk_match;

  // Lookups use only the bits that the ODU arrays need. Indices past the last
  // ODU are errors and never reach this point with an effect.
  assign odu       = addr_q[6:0];
  assign odu_index = addr_q[ODU_BITS-1:0];

  // address decode
  logic [7:0]       page;
  logic [7:0]       offset;
  logic [KINDS-1:0] kind;
  logic             static_err;

  assign page   = addr_q[15:8];
  assign offset = addr_q[7:0];

  always_comb begin
    kind = '0;
    if (page == 8'h00) begin
      kind[K_ID]       = (offset == 8'h00);
      kind[K_CONFIG]   = (offset == 8'h01);
      kind[K_STATUS]   = (offset == 8'h02);
      kind[K_TICK]     = (offset == 8'h03);
      kind[K_DEBOUNCE] = (offset == 8'h04);
      kind[K_W_DROP]   = (offset == 8'h08);
      kind[K_P_DROP]   = (offset == 8'h09);
      kind[K_EG_DROP]  = (offset == 8'h0A);
      kind[K_EG_EMPTY] = (offset == 8'h0B);
    end
    kind[K_SLOT]     = (page == 8'h01) && (offset < 8'(NUM_SLOT));
    kind[K_ODU_CFG]  = (page == 8'h02) && (offset < 8'(NUM_ODU));
    kind[K_ODU_CMD]  = (page == 8'h03) && (offset < 8'(NUM_ODU));
    kind[K_ODU_STAT] = (page == 8'h04) && (offset < 8'(NUM_ODU));
    kind[K_ODU_CNT]  = (page == 8'h05) && (offset < 8'(NUM_ODU));
  end

  // Unmapped addresses and indices out of range leave kind empty.
  always_comb begin
    static_err = (kind == '0);
    if (we_q) begin
      if (kind[K_ID] || kind[K_CONFIG] || kind[K_STATUS] || kind[K_ODU_STAT]) begin
        static_err = 1'b1;
      end
      if (kind[K_ODU_CFG] && (wdata_q[5:2] > 4'd6)) begin
        static_err = 1'b1;
      end
      if (kind[K_ODU_CMD] && (wdata_q[2:1] == 2'b11)) begin
        static_err = 1'b1;
      end
      if (kind[K_SLOT] && wdata_q[7] && (wdata_q[6:0] >= 7'(NUM_ODU))) begin
        static_err = 1'b1;
      end
    end
  end

  // per-ODU lookup
  logic [31:0] odu_word;

  always_comb begin
    odu_word = '0;
    if (kind_q[K_ODU_CFG]) begin
      odu_word[0]     = cfg_odu_enable[odu_index];
      odu_word[1]     = cfg_odu_revertive[odu_index];
      odu_word[5:2]   = cfg_odu_bpow[odu_index];
      odu_word[15:8]  = cfg_odu_holdoff[odu_index];
      odu_word[23:16] = cfg_odu_wtr[odu_index];
    end
  end

  // Status and counter fields are taken by their own units at the end of lookup,
  // from stat_odu, and arrive here registered for check.
  logic [31:0] stat_word;

  always_comb begin
    stat_word = '0;
    if (kind_q[K_ODU_CMD]) begin
      stat_word[2:0] = arb_cmd_active;
    end
    if (kind_q[K_ODU_STAT]) begin
      stat_word[0]     = arb_sel_p;
      stat_word[1]     = arb_pending;
      stat_word[2]     = w_in_service;
      stat_word[3]     = p_in_service;
      stat_word[4]     = cmp_hitless;
      stat_word[5]     = cmp_long;
      stat_word[6]     = cmp_mismatch;
      stat_word[7]     = cmp_lead_p;
      stat_word[11:8]  = arb_filt_defects;
      stat_word[14:12] = arb_req_state;
      stat_word[31:16] = stat_delay;
    end
    if (kind_q[K_ODU_CNT]) begin
      stat_word[7:0]   = arb_cnt_switch;
      stat_word[15:8]  = arb_cnt_hit;
      stat_word[23:16] = arb_cnt_mismatch;
    end
  end

  // read data and final error
  logic        access_err;
  logic [31:0] read_word;

  assign access_err = static_err_q | (we_q & kind_q[K_SLOT] & (old_busy_q | new_busy_q));

  always_comb begin
    read_word = odu_word_q | stat_word;
    if (kind_q[K_ID]) begin
      read_word = ID_VALUE;
    end
    if (kind_q[K_CONFIG]) begin
      read_word = {8'd0, 8'(RING), 8'(NUM_SLOT), 8'(NUM_ODU)};
    end
    if (kind_q[K_STATUS]) begin
      read_word = {31'd0, core_ready};
    end
    if (kind_q[K_TICK]) begin
      read_word = {16'd0, cfg_tick};
    end
    if (kind_q[K_DEBOUNCE]) begin
      read_word = {24'd0, cfg_sd_debounce, cfg_sf_debounce};
    end
    if (kind_q[K_W_DROP]) begin
      read_word = {w_unprov_count, w_drop_count};
    end
    if (kind_q[K_P_DROP]) begin
      read_word = {p_unprov_count, p_drop_count};
    end
    if (kind_q[K_EG_DROP]) begin
      read_word = {16'd0, eg_drop_count};
    end
    if (kind_q[K_EG_EMPTY]) begin
      read_word = {16'd0, eg_empty_count};
    end
    if (kind_q[K_SLOT]) begin
      read_word = {24'd0, w1_map_q};
    end
    if (we_q || access_err) begin
      read_word = '0;
    end
  end

  // access sequence
  logic ack_allowed;

  assign exec_write  = (state_q == EXEC) && we_q && !xerr_q;
  assign ack_allowed = !aborted_q && xreq_sync;

  // An answer already given is held through a core reset until the clk_cfg half has
  // dropped xreq, because that half takes xerr and xrdata some edges after it sees
  // xack. They have no reset for the same reason, and change only while xack is low.
  always_ff @(posedge clk) begin
    if (rst) begin
      aborted_q  <= 1'b0;
      walk_run_q <= 1'b0;
      if (xack_q && xreq_sync) begin
        state_q <= ACKED;
      end else begin
        state_q <= IDLE;
        xack_q  <= 1'b0;
      end
    end else begin
      // A cfg reset can drop xreq in the middle of an access. The access
      // still completes, but its ack is withheld so that it cannot be taken
      // for the ack of a later request.
      if (state_q == IDLE) begin
        aborted_q <= 1'b0;
      end else if (state_q != ACKED && !xreq_sync) begin
        aborted_q <= 1'b1;
      end

      case (state_q)
        IDLE: begin
          if (xreq_sync && !core_ready) begin
            xack_q   <= 1'b1;
            xerr_q   <= 1'b1;
            xrdata_q <= '0;
            state_q  <= ACKED;
          end else if (xreq_sync) begin
            state_q <= DECODE;
          end
        end

        DECODE: begin
          state_q <= LOOKUP;
        end

        LOOKUP: begin
          state_q <= CHECK;
        end

        CHECK: begin
          xerr_q   <= access_err;
          xrdata_q <= read_word;
          state_q  <= EXEC;
        end

        EXEC: begin
          if (exec_write && kind_q[K_ODU_CFG]) begin
            walk_run_q <= 1'b1;
            state_q    <= WALK;
          end else if (ack_allowed) begin
            xack_q  <= 1'b1;
            state_q <= ACKED;
          end else begin
            state_q <= IDLE;
          end
        end

        WALK: begin
          if (walk_run_q && (slot_index_q == 7'(NUM_SLOT - 1))) begin
            walk_run_q <= 1'b0;
          end
          if (w1_last_q) begin
            state_q <= ODU_WRITE;
          end
        end

        ODU_WRITE: begin
          if (ack_allowed) begin
            xack_q  <= 1'b1;
            state_q <= ACKED;
          end else begin
            state_q <= IDLE;
          end
        end

        ACKED: begin
          if (!xreq_sync) begin
            xack_q  <= 1'b0;
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // request fields and decode results
  always_ff @(posedge clk) begin
    if (rst) begin
      we_q    <= 1'b0;
      addr_q  <= '0;
      wdata_q <= '0;
    end else if (state_q == IDLE && xreq_sync) begin
      we_q    <= xwe;
      addr_q  <= xaddr;
      wdata_q <= xwdata;
    end
  end

  // The slot's old entry is read in DECODE, so that the busy checks of both ODUs
  // have LOOKUP to themselves and CHECK only combines registered flags.
  always_ff @(posedge clk) begin
    if (state_q == DECODE) begin
      kind_q       <= kind;
      static_err_q <= static_err;
    end
    if (state_q == LOOKUP) begin
      odu_word_q   <= odu_word;
      new_busy_q   <= wdata_q[7] & cfg_odu_enable[wdata_q[ODU_BITS-1:0]];
      old_busy_q   <= w1_map_q[7] & cfg_odu_enable[w1_map_q[ODU_BITS-1:0]];
    end
  end

  // Status read strobe, high in lookup of a read of ODU_CMD, ODU_STATUS or ODU_COUNT.
  // Each unit registers its fields of stat_odu on the edge that ends lookup.
  logic stat_take_q;
  logic stat_read;

  assign stat_read = !we_q && (kind_q[K_ODU_CMD] || kind_q[K_ODU_STAT] || kind_q[K_ODU_CNT]);

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_take_q <= 1'b0;
    end else begin
      stat_take_q <= (state_q == DECODE) && !we_q && (kind[K_ODU_CMD] || kind[K_ODU_STAT] || kind[K_ODU_CNT]);
    end
  end

  // The strobe marks exactly the lookup of a status read, so the fields that check
  // puts in the read word were all taken on the edge before, for the ODU in addr_q.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (stat_take_q == ((state_q == LOOKUP) && stat_read))
        else $error("status answers taken outside the lookup of a status read");
    end
  end

  // slot walk pipeline
  logic [6:0] map_index;

  assign map_index = (state_q == DECODE) ? addr_q[6:0] : slot_index_q;

  always_ff @(posedge clk) begin
    if (state_q == DECODE) begin
      slot_index_q <= addr_q[6:0];
    end else if (state_q == EXEC) begin
      slot_index_q <= '0;
    end else if (walk_run_q) begin
      slot_index_q <= slot_index_q + 7'd1;
    end

    w1_index_q <= slot_index_q;
    w1_map_q   <= {cfg_slot_valid[map_index], cfg_slot_odu[map_index]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      w1_valid_q <= 1'b0;
      w1_last_q  <= 1'b0;
    end else begin
      w1_valid_q <= walk_run_q;
      w1_last_q  <= walk_run_q && (slot_index_q == 7'(NUM_SLOT - 1));
    end
  end

  assign walk_match = (state_q == WALK) && w1_valid_q && w1_map_q[7] && (w1_map_q[6:0] == odu);

  always_ff @(posedge clk) begin
    if (state_q == EXEC) begin
      count_q <= '0;
    end else if (walk_match) begin
      count_q <= count_q + 7'd1;
    end
  end

  // write buses, zero during rst while every row gate is open
  logic       slot_we;
  logic       slot_valid_bus;
  logic [6:0] slot_odu_bus;
  logic [6:0] slot_rank_bus;
  logic       odu_we;
  logic [6:0] odu_slots_bus;
  logic [21:0] odu_cfg_bus;
  logic       tick_we;
  logic       debounce_we;
  logic [15:0] tick_bus;
  logic [7:0] debounce_bus;

  assign slot_we = (exec_write && kind_q[K_SLOT]) || walk_match;
  assign odu_we  = (state_q == ODU_WRITE);
  assign tick_we     = exec_write && kind_q[K_TICK];
  assign debounce_we = exec_write && kind_q[K_DEBOUNCE];

  always_comb begin
    slot_valid_bus = 1'b0;
    slot_odu_bus   = '0;
    slot_rank_bus  = '0;
    odu_slots_bus  = '0;
    odu_cfg_bus    = '0;
    tick_bus       = '0;
    debounce_bus   = '0;
    if (!rst) begin
      if (state_q == WALK) begin
        slot_valid_bus = 1'b1;
        slot_odu_bus   = odu;
        slot_rank_bus  = count_q;
      end else begin
        slot_valid_bus = wdata_q[7];
        slot_odu_bus   = wdata_q[6:0];
      end
      odu_slots_bus = count_q;
      odu_cfg_bus   = {wdata_q[23:8], wdata_q[5:0]};
      tick_bus      = wdata_q[15:0];
      debounce_bus  = wdata_q[7:0];
    end
  end

  // slot rows
  for (genvar s = 0; s < NUM_SLOT; s++) begin : g_slot_row
    logic       gclk;
    logic       valid_q;
    logic [6:0] odu_q;
    logic [6:0] rank_q;

    sncp_clk_gate #(.SLVT(1'b0)) u_gate (
      .clk     (clk),
      .en      (rst | (slot_we & (w1_index_q == 7'(s)))),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      valid_q <= slot_valid_bus;
      odu_q   <= slot_odu_bus;
      rank_q  <= slot_rank_bus;
    end

    assign cfg_slot_valid[s] = valid_q;
    assign cfg_slot_odu[s]   = odu_q;
    assign cfg_slot_rank[s]  = rank_q;
  end

  // ODU rows
  for (genvar o = 0; o < NUM_ODU; o++) begin : g_odu_row
    logic        gclk;
    logic [21:0] cfg_q;
    logic [6:0]  slots_q;

    sncp_clk_gate #(.SLVT(1'b0)) u_gate (
      .clk     (clk),
      .en      (rst | (odu_we & (odu == 7'(o)))),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      cfg_q   <= odu_cfg_bus;
      slots_q <= odu_slots_bus;
    end

    assign cfg_odu_enable[o]    = cfg_q[0];
    assign cfg_odu_revertive[o] = cfg_q[1];
    assign cfg_odu_bpow[o]      = cfg_q[5:2];
    assign cfg_odu_holdoff[o]   = cfg_q[13:6];
    assign cfg_odu_wtr[o]       = cfg_q[21:14];
    assign cfg_odu_slots[o]     = slots_q;
  end

  // Row writes for the units' copies. They leave flops, so that each copy is written
  // at the same edge as its row. A slot walk only rewrites mapped slots, which keep
  // their valid bit, so the slot broadcast carries port writes alone.
  // The units clock their copies from their own gates, which open two edges after a
  // request, so the flops' next values go out as well, one cycle ahead of the strobes.
  logic odu_write_q;
  logic slot_write_q;

  assign odu_write_next  = (state_q == WALK) && w1_last_q;
  assign slot_write_next = (state_q == CHECK) && we_q && !access_err && kind_q[K_SLOT];

  always_ff @(posedge clk) begin
    if (rst) begin
      odu_write_q  <= 1'b0;
      slot_write_q <= 1'b0;
    end else begin
      odu_write_q  <= odu_write_next;
      slot_write_q <= slot_write_next;
    end
  end

  assign odu_write_valid   = odu_write_q;
  assign odu_write_odu     = odu;
  assign odu_write_enable  = wdata_q[0];
  assign odu_write_slots   = count_q;
  assign slot_write_valid  = slot_write_q;
  assign slot_write_slot   = w1_index_q;
  assign slot_write_mapped = wdata_q[7];

  // slot lookups
  logic [6:0] w_pick_odu;
  logic [6:0] w_pick_rank;
  logic [6:0] p_pick_odu;
  logic [6:0] p_pick_rank;
  logic       eg_pick_valid;
  logic [6:0] eg_pick_odu;
  logic [6:0] eg_pick_rank;

  always_comb begin
    w_pick_odu    = '0;
    w_pick_rank   = '0;
    p_pick_odu    = '0;
    p_pick_rank   = '0;
    eg_pick_valid = 1'b0;
    eg_pick_odu   = '0;
    eg_pick_rank  = '0;
    for (int s = 0; s < NUM_SLOT; s++) begin
      if (w_map_slot == 7'(s)) begin
        w_pick_odu  = w_pick_odu | cfg_slot_odu[s];
        w_pick_rank = w_pick_rank | cfg_slot_rank[s];
      end
      if (p_map_slot == 7'(s)) begin
        p_pick_odu  = p_pick_odu | cfg_slot_odu[s];
        p_pick_rank = p_pick_rank | cfg_slot_rank[s];
      end
      if (eg_map_slot == 7'(s)) begin
        eg_pick_valid = eg_pick_valid | cfg_slot_valid[s];
        eg_pick_odu   = eg_pick_odu | cfg_slot_odu[s];
        eg_pick_rank  = eg_pick_rank | cfg_slot_rank[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    w_map_odu          <= w_pick_odu;
    w_map_rank         <= w_pick_rank;
    p_map_odu          <= p_pick_odu;
    p_map_rank         <= p_pick_rank;
    eg_map_valid       <= eg_pick_valid;
    eg_map_odu         <= eg_pick_odu;
    eg_map_rank        <= eg_pick_rank;
    eg_map_rank_before <= eg_pick_rank - 7'd1;
    eg_map_rank_zero   <= eg_pick_rank == 7'd0;
    eg_map_rank_after  <= eg_pick_rank + 7'd1;
    for (int h = 0; h < ODU_GROUPS; h++) begin
      eg_map_high[h] <= eg_pick_odu[6:4] == 3'(h);
    end
    for (int l = 0; l < 16; l++) begin
      eg_map_low[l] <= eg_pick_odu[3:0] == 4'(l);
    end
  end

  // reader load count
  logic [6:0] load_pick_slots;

  always_comb begin
    load_pick_slots = '0;
    for (int o = 0; o < NUM_ODU; o++) begin
      if (load_high[o / 16] && load_low[o % 16]) begin
        load_pick_slots = load_pick_slots | cfg_odu_slots[o];
      end
    end
  end

  always_ff @(posedge clk) begin
    load_slots <= load_pick_slots;
  end

  // Visit read. The comparator holds its ODU number for the cycle before every read,
  // and a row written at this edge is taken from the write bus, so the register holds
  // exactly the row that the comparator and arbiter see in the next cycle.
  logic       visit_pick_revertive;
  logic [3:0] visit_pick_bpow;
  logic [7:0] visit_pick_holdoff;
  logic [7:0] visit_pick_wtr;
  logic [6:0] visit_pick_slots;

  always_comb begin
    visit_pick_revertive = 1'b0;
    visit_pick_bpow      = '0;
    visit_pick_holdoff   = '0;
    visit_pick_wtr       = '0;
    visit_pick_slots     = '0;
    for (int o = 0; o < NUM_ODU; o++) begin
      if (visit_odu == 7'(o)) begin
        visit_pick_revertive = visit_pick_revertive | cfg_odu_revertive[o];
        visit_pick_bpow      = visit_pick_bpow | cfg_odu_bpow[o];
        visit_pick_holdoff   = visit_pick_holdoff | cfg_odu_holdoff[o];
        visit_pick_wtr       = visit_pick_wtr | cfg_odu_wtr[o];
        visit_pick_slots     = visit_pick_slots | cfg_odu_slots[o];
      end
    end
    if (rst || (odu_we && (odu == visit_odu))) begin
      visit_pick_revertive = odu_cfg_bus[1];
      visit_pick_bpow      = odu_cfg_bus[5:2];
      visit_pick_holdoff   = odu_cfg_bus[13:6];
      visit_pick_wtr       = odu_cfg_bus[21:14];
      visit_pick_slots     = odu_slots_bus;
    end
  end

  always_ff @(posedge clk) begin
    visit_revertive <= visit_pick_revertive;
    visit_bpow      <= visit_pick_bpow;
    visit_holdoff   <= visit_pick_holdoff;
    visit_wtr       <= visit_pick_wtr;
    visit_slots     <= visit_pick_slots;
  end

  // global rows
  logic        tick_gclk;
  logic        debounce_gclk;
  logic [15:0] tick_q;
  logic [7:0]  debounce_q;

  sncp_clk_gate #(.SLVT(1'b0)) u_gate_tick (
    .clk     (clk),
    .en      (rst | tick_we),
    .test_en (scan_en),
    .gclk    (tick_gclk)
  );

  sncp_clk_gate #(.SLVT(1'b0)) u_gate_debounce (
    .clk     (clk),
    .en      (rst | debounce_we),
    .test_en (scan_en),
    .gclk    (debounce_gclk)
  );

  always_ff @(posedge tick_gclk) begin
    tick_q <= tick_bus;
  end

  always_ff @(posedge debounce_gclk) begin
    debounce_q <= debounce_bus;
  end

  assign cfg_tick        = tick_q;
  assign cfg_sf_debounce = debounce_q[3:0];
  assign cfg_sd_debounce = debounce_q[7:4];

  // command and clear pulses
  logic cmd_valid_q;
  logic cnt_clear_q;
  logic w_drop_clear_q;
  logic p_drop_clear_q;
  logic eg_drop_clear_q;
  logic eg_empty_clear_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid_q      <= 1'b0;
      cnt_clear_q      <= 1'b0;
      w_drop_clear_q   <= 1'b0;
      p_drop_clear_q   <= 1'b0;
      eg_drop_clear_q  <= 1'b0;
      eg_empty_clear_q <= 1'b0;
    end else begin
      cmd_valid_q      <= exec_write && kind_q[K_ODU_CMD];
      cnt_clear_q      <= exec_write && kind_q[K_ODU_CNT];
      w_drop_clear_q   <= exec_write && kind_q[K_W_DROP];
      p_drop_clear_q   <= exec_write && kind_q[K_P_DROP];
      eg_drop_clear_q  <= exec_write && kind_q[K_EG_DROP];
      eg_empty_clear_q <= exec_write && kind_q[K_EG_EMPTY];
    end
  end

  // The index and code stay in addr_q and wdata_q until the next access.
  assign cmd_valid       = cmd_valid_q;
  assign cmd_odu         = odu;
  assign cmd_code        = wdata_q[2:0];
  assign cnt_clear_valid = cnt_clear_q;
  assign cnt_clear_odu   = odu;
  assign w_drop_clear    = w_drop_clear_q;
  assign p_drop_clear    = p_drop_clear_q;
  assign eg_drop_clear   = eg_drop_clear_q;
  assign eg_empty_clear  = eg_empty_clear_q;
  assign stat_odu        = odu;
  assign stat_take       = stat_take_q;

  // row write broadcasts
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (odu_write_q == odu_we)
        else $error("ODU row write not broadcast");
      assert (slot_write_q == (exec_write && kind_q[K_SLOT]))
        else $error("slot row write not broadcast");
      assert (!walk_match || cfg_slot_valid[w1_index_q])
        else $error("slot walk changes the valid bit of slot %0d", w1_index_q);
    end
  end

  assign xack   = xack_q;
  assign xerr   = xerr_q;
  assign xrdata = xrdata_q;

endmodule
