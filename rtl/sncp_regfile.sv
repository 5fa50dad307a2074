// Register file, core half of the register port.
// Each access is taken from the synchronized xreq and runs through decode,
// lookup, check and execute, one cycle each, before xack rises; xack then
// stays high with xerr and xrdata until xreq falls. Every ODU_CFG write walks
// the 80 slots to rewrite the ranks and the slot count of that ODU before it
// completes. Register rows sit behind clock gates of their own, which open for
// a write to the row and throughout rst, and take shared write buses.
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

  // configuration
  output logic [NUM_SLOT-1:0]      cfg_slot_valid,
  output logic [NUM_SLOT-1:0][6:0] cfg_slot_odu,
  output logic [NUM_SLOT-1:0][6:0] cfg_slot_rank,
  output logic [NUM_ODU-1:0]       cfg_odu_enable,
  output logic [NUM_ODU-1:0][6:0]  cfg_odu_slots,
  output logic [NUM_ODU-1:0]       cfg_odu_revertive,
  output logic [NUM_ODU-1:0][3:0]  cfg_odu_bpow,
  output logic [NUM_ODU-1:0][7:0]  cfg_odu_holdoff,
  output logic [NUM_ODU-1:0][7:0]  cfg_odu_wtr,
  output logic [15:0]              cfg_tick,
  output logic [3:0]               cfg_sf_debounce,
  output logic [3:0]               cfg_sd_debounce,

  // commands to the arbiter
  output logic                     cmd_valid,
  output logic [6:0]               cmd_odu,
  output logic [2:0]               cmd_code,

  // status from the ingress units
  input  logic [NUM_ODU-1:0]       w_aligned,
  input  logic [NUM_ODU-1:0]       w_seeded,
  input  logic [NUM_ODU-1:0]       p_aligned,
  input  logic [NUM_ODU-1:0]       p_seeded,
  input  logic [15:0]              w_drop_count,
  input  logic [15:0]              w_unprov_count,
  input  logic [15:0]              p_drop_count,
  input  logic [15:0]              p_unprov_count,

  // status from the comparator
  input  logic [NUM_ODU-1:0]       cmp_hitless,
  input  logic [NUM_ODU-1:0]       cmp_long,
  input  logic [NUM_ODU-1:0]       cmp_mismatch,
  input  logic [NUM_ODU-1:0]       cmp_lead_p,
  output logic [6:0]               stat_odu,
  input  logic [15:0]              stat_delay,

  // status from the arbiter
  input  logic [NUM_ODU-1:0]       arb_sel_p,
  input  logic [NUM_ODU-1:0]       arb_pending,
  input  logic [NUM_ODU-1:0][3:0]  arb_filt_defects,
  input  logic [NUM_ODU-1:0][2:0]  arb_req_state,
  input  logic [NUM_ODU-1:0][2:0]  arb_cmd_active,
  input  logic [NUM_ODU-1:0][7:0]  arb_cnt_switch,
  input  logic [NUM_ODU-1:0][7:0]  arb_cnt_hit,
  input  logic [NUM_ODU-1:0][7:0]  arb_cnt_mismatch,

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
  logic [15:0]     stat_delay_q;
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
    if (kind_q[K_ODU_CMD]) begin
      odu_word[2:0] = arb_cmd_active[odu_index];
    end
    if (kind_q[K_ODU_STAT]) begin
      odu_word[0]     = arb_sel_p[odu_index];
      odu_word[1]     = arb_pending[odu_index];
      odu_word[2]     = w_aligned[odu_index] & w_seeded[odu_index];
      odu_word[3]     = p_aligned[odu_index] & p_seeded[odu_index];
      odu_word[4]     = cmp_hitless[odu_index];
      odu_word[5]     = cmp_long[odu_index];
      odu_word[6]     = cmp_mismatch[odu_index];
      odu_word[7]     = cmp_lead_p[odu_index];
      odu_word[11:8]  = arb_filt_defects[odu_index];
      odu_word[14:12] = arb_req_state[odu_index];
    end
    if (kind_q[K_ODU_CNT]) begin
      odu_word[7:0]   = arb_cnt_switch[odu_index];
      odu_word[15:8]  = arb_cnt_hit[odu_index];
      odu_word[23:16] = arb_cnt_mismatch[odu_index];
    end
  end

  // read data and final error
  logic        access_err;
  logic [31:0] read_word;

  assign access_err = static_err_q | (we_q & kind_q[K_SLOT] & (old_busy_q | new_busy_q));

  always_comb begin
    read_word = odu_word_q;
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
    if (kind_q[K_ODU_STAT]) begin
      read_word[31:16] = stat_delay_q;
    end
    if (we_q || access_err) begin
      read_word = '0;
    end
  end

  // access sequence
  logic ack_allowed;

  assign exec_write  = (state_q == EXEC) && we_q && !xerr_q;
  assign ack_allowed = !aborted_q && xreq_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q    <= IDLE;
      aborted_q  <= 1'b0;
      xack_q     <= 1'b0;
      xerr_q     <= 1'b0;
      xrdata_q   <= '0;
      walk_run_q <= 1'b0;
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
      stat_delay_q <= stat_delay;
      new_busy_q   <= wdata_q[7] & cfg_odu_enable[wdata_q[ODU_BITS-1:0]];
      old_busy_q   <= w1_map_q[7] & cfg_odu_enable[w1_map_q[ODU_BITS-1:0]];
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

  assign xack   = xack_q;
  assign xerr   = xerr_q;
  assign xrdata = xrdata_q;

endmodule
