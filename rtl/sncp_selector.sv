// Egress selector
//
// Each egress slot request is answered at the east pins exactly EG_LATENCY cycles after it
// arrived. The request is registered at the pins, checked against the calendar and looked
// up in the slot map, and then steps the reader of its ODU, which names the ring word and
// sends the read to the slot's bank. The bank's capture register is muxed straight into the
// response register. Reader loads and stall grants are registered on the ungated clock
// first, so that the selector gate is open by the time they reach the reader.
module sncp_selector
  import sncp_pkg::*;
(
  input  logic                          clk,
  input  logic                          gclk,
  input  logic                          gate_open,
  input  logic                          rst,
  input  logic                          core_ready,
  input  logic                          eg_req_valid,
  input  logic [6:0]                    eg_req_slot,
  output logic                          eg_rsp_valid,
  output logic                          eg_rsp_empty,
  output logic [127:0]                  eg_rsp_data,
  input  logic                          odu_write_valid,
  input  logic [6:0]                    odu_write_odu,
  input  logic                          odu_write_enable,
  input  logic [6:0]                    odu_write_slots,
  input  logic                          odu_write_next,
  output logic [6:0]                    map_slot,
  input  logic                          map_valid,
  input  logic [6:0]                    map_odu,
  input  logic [6:0]                    map_rank,
  input  logic [6:0]                    map_rank_before,
  input  logic                          map_rank_zero,
  input  logic [6:0]                    map_rank_after,
  input  logic [ODU_GROUPS-1:0]         map_high,
  input  logic [15:0]                   map_low,
  input  logic [6:0]                    load_slots,
  output logic [ODU_GROUPS-1:0]         load_high_out,
  output logic [15:0]                   load_low_out,
  input  logic [5:0]                    w_load_r,
  input  logic [5:0]                    p_load_r,
  input  logic [6:0]                    w_load_last_p,
  input  logic [6:0]                    p_load_last_p,
  input  logic [15:0]                   w_load_n,
  input  logic [15:0]                   p_load_n,
  input  logic                          w_pos_tick_req,
  input  logic                          w_pos_tick,
  input  logic                          w_pos_word_valid,
  input  logic [6:0]                    w_pos_word_odu,
  input  logic [15:0]                   w_pos_word_n,
  input  logic                          w_pos_seed_valid,
  input  logic [6:0]                    w_pos_seed_odu,
  input  logic [15:0]                   w_pos_seed_n,
  input  logic                          w_pos_seed_seeded,
  input  logic                          w_pos_trk_valid,
  input  logic [6:0]                    w_pos_trk_odu,
  input  logic                          w_pos_trk_aligned,
  input  logic                          w_pos_trk_seeded,
  input  logic                          p_pos_tick_req,
  input  logic                          p_pos_tick,
  input  logic                          p_pos_word_valid,
  input  logic [6:0]                    p_pos_word_odu,
  input  logic [15:0]                   p_pos_word_n,
  input  logic                          p_pos_seed_valid,
  input  logic [6:0]                    p_pos_seed_odu,
  input  logic [15:0]                   p_pos_seed_n,
  input  logic                          p_pos_seed_seeded,
  input  logic                          p_pos_trk_valid,
  input  logic [6:0]                    p_pos_trk_odu,
  input  logic                          p_pos_trk_aligned,
  input  logic                          p_pos_trk_seeded,
  input  logic                          arb_pos_tick_req,
  input  logic                          arb_pos_tick,
  input  logic                          arb_pos_valid,
  input  logic [6:0]                    arb_pos_odu,
  input  logic                          arb_pos_sel_p,
  input  logic                          arb_pos_pending,
  input  logic                          cmp_load_valid,
  input  logic [6:0]                    cmp_load_odu,
  input  logic                          cmp_load_side,
  input  logic                          arb_load_valid,
  input  logic [6:0]                    arb_load_odu,
  input  logic                          arb_load_side,
  input  logic                          stall_valid,
  input  logic [6:0]                    stall_odu,
  input  logic [6:0]                    cmp_odu,
  input  logic                          cmp_take,
  input  logic                          cmp_count_take,
  output logic [15:0]                   cmp_rd_n,
  output logic                          cmp_rd_valid,
  output logic                          cmp_rd_stall,
  output logic                          cmp_rd_lost,
  input  logic [6:0]                    stat_odu,
  output logic                          stat_rd_valid,
  output logic                          rd_req_valid,
  output logic [2:0]                    rd_req_bank,
  output logic [8:0]                    rd_req_addr,
  output logic [NUM_BANK-1:0]           rd_next_onehot,
  input  logic [NUM_BANK-1:0]           bank_rvalid,
  input  logic [NUM_BANK-1:0][127:0]    bank_rdata,
  output logic [15:0]                   eg_drop_count,
  output logic [15:0]                   eg_empty_count,
  input  logic                          eg_drop_clear,
  input  logic                          eg_empty_clear,
  output logic                          gate_req
);

  // Stage registers are named by the cycle in which their output is valid, counted from
  // the request at the port in cycle 0. s1 and s2 run on the ungated clock, so the gate
  // request for the reader never depends on the input pins; s3 (the bank read request)
  // to s6 run on gclk, and the response register is back on the ungated clock.

  // ODU enable copy, written at the same edge as the register file's rows
  logic [NUM_ODU-1:0]      cfg_odu_enable;
  logic [NUM_ODU-1:0][6:0] cfg_odu_slots;

  always_ff @(posedge gclk) begin
    for (int o = 0; o < NUM_ODU; o++) begin
      if (rst) begin
        cfg_odu_enable[o] <= 1'b0;
        cfg_odu_slots[o] <= '0;
      end else if (odu_write_valid && (odu_write_odu == 7'(o))) begin
        cfg_odu_enable[o] <= odu_write_enable;
        cfg_odu_slots[o] <= odu_write_slots;
      end
    end
  end

  // s1: port register. It has no reset, so that nothing stands between pin and flop; a
  // request only counts with s1_ready, which is low through reset and the sweep.
  logic       s1_valid;
  logic [6:0] s1_slot;
  logic       s1_ready;

  always_ff @(posedge clk) begin
    s1_valid <= eg_req_valid;
    s1_slot <= eg_req_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_ready <= 1'b0;
    end else begin
      s1_ready <= core_ready;
    end
  end

  // calendar check
  logic                      s1_taken;
  logic                      s1_in_range;
  logic                      s1_spaced;
  logic                      s1_accept;
  logic                      s1_violation;
  logic [NUM_BANK-1:0][2:0]  spacing;

  assign s1_taken = s1_valid && s1_ready;
  assign s1_in_range = s1_slot < 7'(NUM_SLOT);
  assign s1_spaced = spacing[s1_slot[2:0]] == 3'd0;
  assign s1_accept = s1_taken && s1_in_range && s1_spaced;
  assign s1_violation = s1_taken && !(s1_in_range && s1_spaced);

  // A request restarts its bank's spacing only when it passes the check, so a refused
  // request neither reads nor delays the next legal one. A slot of 80 or more counts as
  // a calendar break.
  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANK; b++) begin
      if (rst) begin
        spacing[b] <= 3'd0;
      end else if (s1_accept && s1_slot[2:0] == 3'(b)) begin
        spacing[b] <= 3'd7;
      end else if (spacing[b] != 3'd0) begin
        spacing[b] <= spacing[b] - 3'd1;
      end
    end
  end

  // s2: lookup register
  // The register file muxes the slot's row by s1_slot and registers it on the ungated
  // clock, with the ODU number predecoded in two groups so that each ODU's select is a
  // single gate. An ODU number at or above NUM_ODU selects nothing.
  logic                s2_valid;
  logic                s2_accept;
  logic                s2_go;
  logic                s2_violation;
  logic [6:0]          s2_slot;
  logic [6:0]          s2_odu;
  logic [6:0]          s2_rank;
  logic [6:0]          s2_rank_before;
  logic                s2_rank_zero;
  logic [ODU_GROUPS-1:0] s2_high;
  logic [15:0]         s2_low;

  assign map_slot = s1_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_accept <= 1'b0;
      s2_violation <= 1'b0;
    end else begin
      s2_valid <= s1_taken;
      s2_accept <= s1_accept;
      s2_violation <= s1_violation;
    end
  end

  always_ff @(posedge clk) begin
    s2_slot <= s1_slot;
  end

  assign s2_go = s2_accept && map_valid;
  assign s2_odu = map_odu;
  assign s2_rank = map_rank;
  assign s2_rank_before = map_rank_before;
  assign s2_rank_zero = map_rank_zero;
  assign s2_high = map_high;
  assign s2_low = map_low;

  // reader load and stall inputs
  logic                load_in_valid;
  logic                load_in_arb;
  logic                load_in_side;
  logic [ODU_GROUPS-1:0] load_in_high;
  logic [15:0]         load_in_low;
  logic                stall_in_valid;
  logic [6:0]          stall_in_odu;
  logic [6:0]          load_pick;

  // The arbiter's load wins when both units load in one cycle.
  assign load_pick = arb_load_valid ? arb_load_odu : cmp_load_odu;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_in_valid <= 1'b0;
      load_in_arb <= 1'b0;
      load_in_side <= 1'b0;
      load_in_high <= '0;
      load_in_low <= '0;
      stall_in_valid <= 1'b0;
      stall_in_odu <= '0;
    end else begin
      load_in_valid <= arb_load_valid || cmp_load_valid;
      load_in_arb <= arb_load_valid;
      load_in_side <= arb_load_valid ? arb_load_side : cmp_load_side;
      for (int h = 0; h < ODU_GROUPS; h++) begin
        load_in_high[h] <= load_pick[6:4] == 3'(h);
      end
      for (int l = 0; l < 16; l++) begin
        load_in_low[l] <= load_pick[3:0] == 4'(l);
      end
      stall_in_valid <= stall_valid;
      stall_in_odu <= stall_odu;
    end
  end

  // load position sample
  // Each ingress unit registers the chosen ODU's position at the same edge as load_valid,
  // the register file registers its slot count there too, and the side is picked here.
  logic                load_valid;
  logic                load_arb;
  logic                load_side;
  logic [ODU_GROUPS-1:0] load_high;
  logic [15:0]         load_low;
  logic [5:0]          load_r;
  logic [6:0]          load_last_p;
  logic [15:0]         load_n;

  assign load_high_out = load_in_high;
  assign load_low_out = load_in_low;

  always_ff @(posedge gclk) begin
    if (rst) begin
      load_valid <= 1'b0;
      load_arb <= 1'b0;
    end else begin
      load_valid <= load_in_valid;
      load_arb <= load_in_arb;
    end
  end

  // The sampled position is used only with load_valid, so it needs no reset.
  always_ff @(posedge gclk) begin
    load_high <= load_in_high;
    load_low <= load_in_low;
    load_side <= load_in_side;
  end

  assign load_r = load_side ? p_load_r : w_load_r;
  assign load_last_p = load_side ? p_load_last_p : w_load_last_p;
  assign load_n = load_side ? p_load_n : w_load_n;

  // reader position after a start, FILL ring words behind the side
  logic [5:0]  load_round;
  logic [15:0] load_count;
  logic        load_final;

  assign load_round = load_r >= 6'(FILL) ? load_r - 6'(FILL) : load_r + 6'(RING - FILL);
  assign load_count = load_n - 16'(FILL) * 16'(load_slots);
  assign load_final = (load_last_p + 7'd1) == load_slots;

  // requests around a start
  // A start pairs the reader with the next request of the rank after the start copy's
  // last word. A request on the pins with its word reaches s2 two cycles before that
  // word is counted, and the reader serves from the second cycle after the load, so the
  // paired request can reach s2 from two cycles before the load to one after it, when
  // the reader cannot serve it. The reader then moves past its word instead, here for
  // the first three cycles and by a skip in the fourth. Otherwise it would serve that
  // rank a round late and trail the copy by two words a slot.
  logic                  hist1_valid;
  logic [ODU_GROUPS-1:0] hist1_high;
  logic [15:0]           hist1_low;
  logic [6:0]            hist1_rank;
  logic                  hist2_valid;
  logic [ODU_GROUPS-1:0] hist2_high;
  logic [15:0]           hist2_low;
  logic [6:0]            hist2_rank;

  always_ff @(posedge clk) begin
    if (rst) begin
      hist1_valid <= 1'b0;
      hist2_valid <= 1'b0;
    end else begin
      hist1_valid <= s2_go;
      hist2_valid <= hist1_valid;
    end
  end

  always_ff @(posedge clk) begin
    hist1_high <= s2_high;
    hist1_low <= s2_low;
    hist1_rank <= s2_rank;
    hist2_high <= hist1_high;
    hist2_low <= hist1_low;
    hist2_rank <= hist1_rank;
  end

  function automatic logic [6:0] rank_after(input logic [6:0] rank, input logic [6:0] slots);
    return (rank + 7'd1) == slots ? 7'd0 : rank + 7'd1;
  endfunction

  logic       early_hit;
  logic       late_hit;
  logic       own_hit;
  logic [6:0] next_rank;
  logic [6:0] early_next;
  logic [6:0] late_next;
  logic [6:0] own_next;
  logic       early_step;
  logic       late_step;
  logic       own_step;
  logic [1:0] start_steps;
  logic [1:0] start_wraps;
  logic [5:0] start_round;
  logic [6:0] start_last;
  logic [15:0] start_count;
  logic       start_final;

  assign early_hit = hist2_valid && |(hist2_high & load_high) && |(hist2_low & load_low);
  assign late_hit = hist1_valid && |(hist1_high & load_high) && |(hist1_low & load_low);
  assign own_hit = s2_go && |(s2_high & load_high) && |(s2_low & load_low);

  assign next_rank = load_final ? 7'd0 : load_last_p + 7'd1;
  assign early_step = early_hit && hist2_rank == next_rank;
  assign early_next = early_step ? rank_after(next_rank, load_slots) : next_rank;
  assign late_step = late_hit && hist1_rank == early_next;
  assign late_next = late_step ? rank_after(early_next, load_slots) : early_next;
  assign own_step = own_hit && s2_rank == late_next;
  assign own_next = own_step ? rank_after(late_next, load_slots) : late_next;

  assign start_steps = 2'(early_step) + 2'(late_step) + 2'(own_step);
  assign start_wraps = 2'(early_step && next_rank == 7'd0) + 2'(late_step && early_next == 7'd0)
                     + 2'(own_step && late_next == 7'd0);

  // position after the steps: the last rank stepped, one before own_next
  always_comb begin
    start_round = 6'((7'(load_round) + 7'(start_wraps)) >= 7'(RING)
                     ? 7'(load_round) + 7'(start_wraps) - 7'(RING)
                     : 7'(load_round) + 7'(start_wraps));
    start_count = load_count + 16'(start_steps);
    if (start_steps == 2'd0) begin
      start_last = load_last_p;
      start_final = load_final;
    end else begin
      start_last = own_next == 7'd0 ? load_slots - 7'd1 : own_next - 7'd1;
      start_final = own_next == 7'd0;
    end
  end

  // per-ODU reader
  logic [NUM_ODU-1:0][5:0]  reader_round;
  logic [NUM_ODU-1:0][6:0]  reader_last;
  logic [NUM_ODU-1:0][15:0] reader_n;
  logic [NUM_ODU-1:0]       reader_valid;
  logic [NUM_ODU-1:0]       reader_lost;
  logic [NUM_ODU-1:0]       stop_hit;
  logic [NUM_ODU-1:0]       reader_final;
  logic [NUM_ODU-1:0]       halt;
  logic [NUM_ODU-1:0]       load_named;
  logic [NUM_ODU-1:0]       guard_q;
  logic [NUM_ODU-1:0]       advanced_q;
  logic [NUM_ODU-1:0]       advance_base;
  logic [NUM_ODU-1:0]       in_sequence;
  logic                     read_go;
  logic [NUM_ODU-1:0]       stall_pending;
  logic [NUM_ODU-1:0]       stall_active;
  logic [NUM_ODU-1:0]       request_hit;
  logic [NUM_ODU-1:0]       load_hit;
  logic [NUM_ODU-1:0]       advance;
  logic [NUM_ODU-1:0]       skip;
  logic [NUM_ODU-1:0]       step;
  logic [NUM_ODU-1:0]       started_q;
  logic [NUM_ODU-1:0]       stall_take;
  logic [NUM_ODU-1:0]       stall_set;

  // Each ODU decides from its own flags, which keeps the reader write enables off the
  // lookup path. A load wins over a request of its ODU in the same cycle and drops a
  // stall granted before it. Only the comparator starts a reader. A switch's load, and
  // the comparator's load of a running reader, stop it instead, because the new copy
  // may have written nothing yet, and the comparator then starts it once that copy
  // has written two rounds. A stop wins over a request of its ODU as a start does, so
  // that request is answered empty. In the cycle after a start the guard is not yet
  // valid, so a request that the reader would serve next is answered empty and moves it
  // on (skip), as the start does for the three cycles before.
  always_comb begin
    for (int o = 0; o < NUM_ODU; o++) begin
      request_hit[o] = s2_go && s2_high[o / 16] && s2_low[o % 16] && cfg_odu_enable[o];
      load_named[o] = load_valid && load_high[o / 16] && load_low[o % 16];
      load_hit[o] = load_named[o] && !load_arb && !reader_valid[o];
      stop_hit[o] = load_named[o] && (load_arb || reader_valid[o]);
      stall_take[o] = request_hit[o] && !load_hit[o]
                      && ((stall_pending[o] && s2_rank == 7'd0) || (stall_active[o] && s2_rank != 7'd0));
      advance_base[o] = request_hit[o] && !load_named[o] && reader_valid[o] && !stall_take[o] && guard_q[o];
      advance[o] = advance_base[o] && in_sequence[o];
      skip[o] = request_hit[o] && !load_named[o] && reader_valid[o] && !stall_take[o]
                && started_q[o] && in_sequence[o];
      step[o] = advance[o] || skip[o];
      stall_set[o] = stall_in_valid && stall_in_odu == 7'(o);
    end
  end

  // reader lookup
  logic [5:0]  sel_round;
  logic [6:0]  sel_last;
  logic [15:0] sel_n;
  logic        count_valid;
  logic [6:0]  count_odu;
  logic [15:0] count_value;

  always_comb begin
    sel_round = '0;
    sel_last = '0;
    sel_n = '0;
    for (int o = 0; o < NUM_ODU; o++) begin
      if (s2_high[o / 16] && s2_low[o % 16]) begin
        sel_round = sel_round | reader_round[o];
        sel_last = sel_last | reader_last[o];
        sel_n = sel_n | reader_n[o];
      end
    end
  end

  // Rank sequence. The reader serves only the request that follows its last rank and
  // answers any other request of its ODU empty without moving. A reader held back
  // therefore falls back by whole rounds, and its word count stays exact. Each ODU
  // compares its own last rank, which keeps the ODU lookup off the reader enables.
  always_comb begin
    for (int o = 0; o < NUM_ODU; o++) begin
      in_sequence[o] = (s2_rank_before == reader_last[o]) || (s2_rank_zero && reader_final[o]);
    end
  end

  // round of this word
  logic [8:0]  ring_base;
  logic        wrap;
  logic [5:0]  next_round;
  logic [5:0]  read_round;
  logic [15:0] next_n;

  assign ring_base = 9'(RING) * 9'(s2_slot[6:3]);
  assign wrap = s2_rank <= sel_last;
  assign next_round = sel_round == 6'(RING - 1) ? 6'd0 : sel_round + 6'd1;
  assign read_round = wrap ? next_round : sel_round;

  // The word count is incremented and written one cycle after the step, so a step of the
  // same ODU in the next cycle takes its count from the write stage.
  assign next_n = count_value + 16'd1;

  always_ff @(posedge gclk) begin
    if (rst) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= |step;
    end
  end

  // Guard input copies
  // Each side's word numbers and service flags, and the arbiter's selection and pending
  // flags, are kept here from update events, which are valid in the cycle after the
  // source edge that wrote them. The copies take an event at the next edge, so in the
  // cycle of an event the guard takes the event's value for its ODU and the copy for
  // every other one, which is exactly the source state of that cycle. A source clears
  // its disabled ODUs at every one of its gated edges, so the copies clear them at the
  // edges that the source's tick announces rather than from an event.
  logic [NUM_ODU-1:0][15:0] w_copy_n;
  logic [NUM_ODU-1:0]       w_copy_aligned;
  logic [NUM_ODU-1:0]       w_copy_seeded;
  logic [NUM_ODU-1:0][15:0] p_copy_n;
  logic [NUM_ODU-1:0]       p_copy_aligned;
  logic [NUM_ODU-1:0]       p_copy_seeded;
  logic [NUM_ODU-1:0][15:0] w_n;
  logic [NUM_ODU-1:0]       w_aligned;
  logic [NUM_ODU-1:0]       w_seeded;
  logic [NUM_ODU-1:0][15:0] p_n;
  logic [NUM_ODU-1:0]       p_aligned;
  logic [NUM_ODU-1:0]       p_seeded;
  logic [NUM_ODU-1:0]       arb_copy_sel_p;
  logic [NUM_ODU-1:0]       arb_copy_pending;
  logic [NUM_ODU-1:0]       sel_p;
  logic [NUM_ODU-1:0]       pending;
  logic                     w_copy_write;
  logic                     p_copy_write;
  logic                     arb_copy_write;
  logic                     any_disabled;

  localparam int ODU_BITS = $clog2(NUM_ODU);

  assign any_disabled = ~&cfg_odu_enable;

  // a copy is written at the next edge
  assign w_copy_write = w_pos_word_valid | w_pos_seed_valid | w_pos_trk_valid | (w_pos_tick & any_disabled);
  assign p_copy_write = p_pos_word_valid | p_pos_seed_valid | p_pos_trk_valid | (p_pos_tick & any_disabled);
  assign arb_copy_write = arb_pos_valid | (arb_pos_tick & any_disabled);

  always_comb begin
    for (int o = 0; o < NUM_ODU; o++) begin
      logic arb_hit;
      logic w_word_hit;
      logic w_seed_hit;
      logic w_trk_hit;
      logic p_word_hit;
      logic p_seed_hit;
      logic p_trk_hit;
      w_word_hit = w_pos_word_valid && w_pos_word_odu == 7'(o);
      w_seed_hit = w_pos_seed_valid && w_pos_seed_odu == 7'(o);
      w_trk_hit = w_pos_trk_valid && w_pos_trk_odu == 7'(o);
      p_word_hit = p_pos_word_valid && p_pos_word_odu == 7'(o);
      p_seed_hit = p_pos_seed_valid && p_pos_seed_odu == 7'(o);
      p_trk_hit = p_pos_trk_valid && p_pos_trk_odu == 7'(o);
      w_n[o] = w_word_hit ? w_pos_word_n : w_seed_hit ? w_pos_seed_n : w_copy_n[o];
      w_aligned[o] = w_trk_hit ? w_pos_trk_aligned : w_copy_aligned[o];
      w_seeded[o] = w_trk_hit ? w_pos_trk_seeded : w_seed_hit ? w_pos_seed_seeded : w_copy_seeded[o];
      p_n[o] = p_word_hit ? p_pos_word_n : p_seed_hit ? p_pos_seed_n : p_copy_n[o];
      p_aligned[o] = p_trk_hit ? p_pos_trk_aligned : p_copy_aligned[o];
      p_seeded[o] = p_trk_hit ? p_pos_trk_seeded : p_seed_hit ? p_pos_seed_seeded : p_copy_seeded[o];
      arb_hit = arb_pos_valid && arb_pos_odu == 7'(o);
      sel_p[o] = arb_hit ? arb_pos_sel_p : arb_copy_sel_p[o];
      pending[o] = arb_hit ? arb_pos_pending : arb_copy_pending[o];
    end
  end

  // The clear is written last. An ODU disabled at the edge of its event is cleared by
  // the source at its next gated edge, which can be the edge that takes the event.
  always_ff @(posedge gclk) begin
    if (w_pos_seed_valid) begin
      w_copy_n[w_pos_seed_odu[ODU_BITS-1:0]] <= w_pos_seed_n;
      w_copy_seeded[w_pos_seed_odu[ODU_BITS-1:0]] <= w_pos_seed_seeded;
    end
    if (w_pos_word_valid) begin
      w_copy_n[w_pos_word_odu[ODU_BITS-1:0]] <= w_pos_word_n;
    end
    if (w_pos_trk_valid) begin
      w_copy_aligned[w_pos_trk_odu[ODU_BITS-1:0]] <= w_pos_trk_aligned;
      w_copy_seeded[w_pos_trk_odu[ODU_BITS-1:0]] <= w_pos_trk_seeded;
    end
    for (int o = 0; o < NUM_ODU; o++) begin
      if (rst || (w_pos_tick && !cfg_odu_enable[o])) begin
        w_copy_n[o] <= '0;
        w_copy_aligned[o] <= 1'b0;
        w_copy_seeded[o] <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (p_pos_seed_valid) begin
      p_copy_n[p_pos_seed_odu[ODU_BITS-1:0]] <= p_pos_seed_n;
      p_copy_seeded[p_pos_seed_odu[ODU_BITS-1:0]] <= p_pos_seed_seeded;
    end
    if (p_pos_word_valid) begin
      p_copy_n[p_pos_word_odu[ODU_BITS-1:0]] <= p_pos_word_n;
    end
    if (p_pos_trk_valid) begin
      p_copy_aligned[p_pos_trk_odu[ODU_BITS-1:0]] <= p_pos_trk_aligned;
      p_copy_seeded[p_pos_trk_odu[ODU_BITS-1:0]] <= p_pos_trk_seeded;
    end
    for (int o = 0; o < NUM_ODU; o++) begin
      if (rst || (p_pos_tick && !cfg_odu_enable[o])) begin
        p_copy_n[o] <= '0;
        p_copy_aligned[o] <= 1'b0;
        p_copy_seeded[o] <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (arb_pos_valid) begin
      arb_copy_sel_p[arb_pos_odu[ODU_BITS-1:0]] <= arb_pos_sel_p;
      arb_copy_pending[arb_pos_odu[ODU_BITS-1:0]] <= arb_pos_pending;
    end
    for (int o = 0; o < NUM_ODU; o++) begin
      if (rst || (arb_pos_tick && !cfg_odu_enable[o])) begin
        arb_copy_sel_p[o] <= 1'b0;
        arb_copy_pending[o] <= 1'b0;
      end
    end
  end

  // Two channels of one side that name one ODU must agree on the fields they share.
  a_w_pos_agree: assert property (@(posedge clk) disable iff (rst)
    !(w_pos_word_valid && w_pos_seed_valid && w_pos_word_odu == w_pos_seed_odu && w_pos_word_n != w_pos_seed_n)
    && !(w_pos_trk_valid && w_pos_seed_valid && w_pos_trk_odu == w_pos_seed_odu && w_pos_trk_seeded != w_pos_seed_seeded));
  a_p_pos_agree: assert property (@(posedge clk) disable iff (rst)
    !(p_pos_word_valid && p_pos_seed_valid && p_pos_word_odu == p_pos_seed_odu && p_pos_word_n != p_pos_seed_n)
    && !(p_pos_trk_valid && p_pos_seed_valid && p_pos_trk_odu == p_pos_seed_odu && p_pos_trk_seeded != p_pos_seed_seeded));

  // Copy guard. A word is served only once every copy that guards the reader has taken
  // it: the selected copy, and both copies of a pending switch. A selected copy that
  // misses a round, or a new copy behind the reader, therefore holds it back by empty
  // answers. A guarding copy out of service writes nothing, so it halts the reader
  // until the comparator starts it again. An unselected copy of a hitless pair does
  // not guard, so that a standby copy that falls silent never stops the selected
  // traffic.
  // The guard is kept per ODU one cycle ahead, so that no position is read through the
  // ODU lookup on the request path. Its reader count lags by the step in the count
  // stage and by the step of this cycle, so it is taken against the next one, two or
  // three words. It runs on the ungated clock, because the first request after an idle
  // spell uses it.
  logic [NUM_ODU-1:0] guard_d;

  always_comb begin
    for (int o = 0; o < NUM_ODU; o++) begin
      logic [15:0] w_gap;
      logic [15:0] p_gap;
      logic        w_guards;
      logic        p_guards;
      logic        w_in;
      logic        p_in;
      logic [2:0]  w_ahead;
      logic [2:0]  p_ahead;
      logic [2:0]  ok;
      w_gap = w_n[o] - reader_n[o];
      p_gap = p_n[o] - reader_n[o];
      w_guards = !sel_p[o] || pending[o];
      p_guards = sel_p[o] || pending[o];
      w_in = w_aligned[o] && w_seeded[o];
      p_in = p_aligned[o] && p_seeded[o];
      halt[o] = (w_guards && !w_in) || (p_guards && !p_in);
      w_ahead[0] = !w_gap[15] && (w_gap[14:0] != 15'd0);
      w_ahead[1] = !w_gap[15] && (w_gap[14:1] != 14'd0);
      w_ahead[2] = !w_gap[15] && ((w_gap[14:2] != 13'd0) || (w_gap[1:0] == 2'd3));
      p_ahead[0] = !p_gap[15] && (p_gap[14:0] != 15'd0);
      p_ahead[1] = !p_gap[15] && (p_gap[14:1] != 14'd0);
      p_ahead[2] = !p_gap[15] && ((p_gap[14:2] != 13'd0) || (p_gap[1:0] == 2'd3));
      ok = (w_ahead | {3{!w_guards}}) & (p_ahead | {3{!p_guards}});
      if (load_hit[o] || stop_hit[o] || halt[o]) begin
        guard_d[o] = 1'b0;
      end else if (step[o]) begin
        guard_d[o] = advanced_q[o] ? ok[2] : ok[1];
      end else begin
        guard_d[o] = advanced_q[o] ? ok[1] : ok[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      guard_q <= '0;
      advanced_q <= '0;
      started_q <= '0;
    end else begin
      guard_q <= guard_d;
      advanced_q <= step;
      started_q <= load_hit;
    end
  end

  always_ff @(posedge gclk) begin
    count_odu <= s2_odu;
    count_value <= count_valid && count_odu == s2_odu ? next_n : sel_n;
  end

  always_ff @(posedge gclk) begin
    for (int o = 0; o < NUM_ODU; o++) begin
      if (rst || !cfg_odu_enable[o]) begin
        reader_round[o] <= '0;
        reader_last[o] <= 7'h7F;
        reader_n[o] <= '0;
        reader_valid[o] <= 1'b0;
        reader_lost[o] <= 1'b0;
        reader_final[o] <= 1'b0;
        stall_pending[o] <= 1'b0;
        stall_active[o] <= 1'b0;
      end else if (halt[o] || stop_hit[o]) begin
        // A stop by a switch or re-centre is already counted as a hit there.
        reader_valid[o] <= 1'b0;
        reader_lost[o] <= !stop_hit[o] && (reader_lost[o] || reader_valid[o]);
        stall_pending[o] <= 1'b0;
        stall_active[o] <= 1'b0;
      end else if (load_hit[o]) begin
        stall_active[o] <= 1'b0;
        reader_round[o] <= start_round;
        reader_last[o] <= start_last;
        reader_n[o] <= start_count;
        reader_final[o] <= start_final;
        reader_valid[o] <= 1'b1;
        reader_lost[o] <= 1'b0;
        stall_pending[o] <= stall_set[o];
      end else begin
        if (step[o]) begin
          reader_round[o] <= read_round;
          reader_last[o] <= s2_rank;
          reader_final[o] <= map_rank_after == cfg_odu_slots[o];
        end
        if (count_valid && count_odu == 7'(o)) begin
          reader_n[o] <= next_n;
        end
        if (request_hit[o] && s2_rank == 7'd0) begin
          stall_active[o] <= stall_pending[o];
          stall_pending[o] <= 1'b0;
        end
        if (stall_set[o]) begin
          stall_pending[o] <= 1'b1;
        end
      end
    end
  end

  // Reader of the comparator's visit
  // The comparator used to take this ODU's reader into its visit registers in every ISSUE
  // cycle. The choice is now made here and registered at the same edges, on the ungated
  // clock and the same reset, so the comparator sees the same values in the same cycles.
  logic [15:0] cmp_pick_n;
  logic        cmp_pick_valid;
  logic        cmp_pick_stall;
  logic        cmp_pick_lost;

  always_comb begin
    cmp_pick_n = '0;
    cmp_pick_valid = 1'b0;
    cmp_pick_stall = 1'b0;
    cmp_pick_lost = 1'b0;
    stat_rd_valid = 1'b0;
    for (int o = 0; o < NUM_ODU; o++) begin
      if (cmp_odu == 7'(o)) begin
        cmp_pick_n = cmp_pick_n | reader_n[o];
        cmp_pick_valid = cmp_pick_valid | reader_valid[o];
        cmp_pick_stall = cmp_pick_stall | stall_pending[o];
        cmp_pick_lost = cmp_pick_lost | reader_lost[o];
      end
      if (stat_odu == 7'(o)) begin
        stat_rd_valid = stat_rd_valid | reader_valid[o];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmp_rd_valid <= 1'b0;
      cmp_rd_stall <= 1'b0;
      cmp_rd_lost <= 1'b0;
    end else if (cmp_take) begin
      cmp_rd_valid <= cmp_pick_valid;
      cmp_rd_stall <= cmp_pick_stall;
      cmp_rd_lost <= cmp_pick_lost;
    end
  end

  // word count, once it holds the steps up to the comparator's snapshot
  always_ff @(posedge clk) begin
    if (rst) begin
      cmp_rd_n <= '0;
    end else if (cmp_count_take) begin
      cmp_rd_n <= cmp_pick_n;
    end
  end

  // s3: bank read request
  logic       s3_valid;
  logic       s3_empty;
  logic       s3_violation;
  logic [8:0] s3_base;
  logic [5:0] s3_round;

  assign read_go = |advance;

  always_ff @(posedge gclk) begin
    if (rst) begin
      rd_req_valid <= 1'b0;
      rd_req_bank <= '0;
      s3_valid <= 1'b0;
      s3_empty <= 1'b0;
      s3_violation <= 1'b0;
      s3_base <= '0;
      s3_round <= '0;
    end else begin
      rd_req_valid <= read_go;
      rd_req_bank <= s2_slot[2:0];
      s3_valid <= s2_valid;
      s3_empty <= s2_valid && !read_go;
      s3_violation <= s2_violation;
      s3_base <= ring_base;
      s3_round <= read_round;
    end
  end

  // The ring address is added after the register: the reader lookup fills s2, while the
  // path to the banks in s3 is mostly wire.
  assign rd_req_addr = s3_base + 9'(s3_round);

  // The bank gates open for every request that passed the calendar and the slot map,
  // before the reader has decided whether it reads.
  always_comb begin
    for (int b = 0; b < NUM_BANK; b++) begin
      rd_next_onehot[b] = s2_go && s2_slot[2:0] == 3'(b);
    end
  end

  // s4 to s6: wait for the bank's capture register
  logic       s4_valid;
  logic       s4_empty;
  logic [2:0] s4_bank;
  logic       s5_valid;
  logic       s5_empty;
  logic [2:0] s5_bank;
  logic       s6_valid;
  logic       s6_empty;
  logic [NUM_BANK-1:0] s6_pick;

  always_ff @(posedge gclk) begin
    if (rst) begin
      s4_valid <= 1'b0;
      s4_empty <= 1'b0;
      s4_bank <= '0;
      s5_valid <= 1'b0;
      s5_empty <= 1'b0;
      s5_bank <= '0;
      s6_valid <= 1'b0;
      s6_empty <= 1'b0;
      s6_pick <= '0;
    end else begin
      s4_valid <= s3_valid;
      s4_empty <= s3_empty;
      s4_bank <= rd_req_bank;
      s5_valid <= s4_valid;
      s5_empty <= s4_empty;
      s5_bank <= s4_bank;
      s6_valid <= s5_valid;
      s6_empty <= s5_empty;
      for (int b = 0; b < NUM_BANK; b++) begin
        s6_pick[b] <= s5_valid && !s5_empty && s5_bank == 3'(b);
      end
    end
  end

  // response register at the east pins
  // The bank is picked by a one-hot register, and the reset clears the eight picks
  // rather than the 128 data bits, so the long return wires meet only an AND-OR.
  logic [NUM_BANK-1:0] pick;
  logic [127:0]        response_data;

  assign pick = rst ? '0 : s6_pick;

  always_comb begin
    response_data = '0;
    for (int b = 0; b < NUM_BANK; b++) begin
      response_data = response_data | (bank_rdata[b] & {128{pick[b]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      eg_rsp_valid <= 1'b0;
      eg_rsp_empty <= 1'b0;
    end else begin
      eg_rsp_valid <= s6_valid;
      eg_rsp_empty <= s6_empty;
    end
  end

  always_ff @(posedge clk) begin
    eg_rsp_data <= response_data;
  end

  // counters
  logic drop_event;
  logic empty_event;

  assign drop_event = s3_valid && s3_violation;
  assign empty_event = s3_valid && s3_empty;

  // A clear in the cycle of an event leaves a count of one, so no event is lost.
  always_ff @(posedge clk) begin
    if (rst) begin
      eg_drop_count <= '0;
      eg_empty_count <= '0;
    end else begin
      if (eg_drop_clear) begin
        eg_drop_count <= 16'(drop_event);
      end else if (drop_event && eg_drop_count != 16'hFFFF) begin
        eg_drop_count <= eg_drop_count + 16'd1;
      end
      if (eg_empty_clear) begin
        eg_empty_count <= 16'(empty_event);
      end else if (empty_event && eg_empty_count != 16'hFFFF) begin
        eg_empty_count <= eg_empty_count + 16'd1;
      end
    end
  end

  // clock request
  logic disabled_busy;

  // A disabled ODU's reader is cleared at the next gclk edge. Its clock request is
  // registered to keep the 80-input reduction off the gate enable path.
  always_ff @(posedge clk) begin
    if (rst) begin
      disabled_busy <= 1'b0;
    end else begin
      disabled_busy <= |(~cfg_odu_enable & (reader_valid | stall_pending | stall_active));
    end
  end

  // The copies take an event at the edge after its source's edge, and clear disabled
  // ODUs at the source's edge itself. The source's gate enable is high two cycles before
  // the first, and its gate request two cycles before the second.
  logic tick_soon;

  assign tick_soon = (w_pos_tick_req | p_pos_tick_req | arb_pos_tick_req) & (any_disabled | odu_write_valid);

  assign gate_req = s1_taken || s2_valid || s3_valid || s4_valid || s5_valid
                 || cmp_load_valid || arb_load_valid || load_in_valid
                 || stall_valid || disabled_busy
                 || odu_write_next || w_pos_tick || p_pos_tick || arb_pos_tick || tick_soon;

  // copy writes
  a_odu_copy_clocked: assert property (@(posedge clk) disable iff (rst) !(odu_write_valid && !gate_open));
  a_w_copy_clocked: assert property (@(posedge clk) disable iff (rst) !(w_copy_write && !gate_open));
  a_p_copy_clocked: assert property (@(posedge clk) disable iff (rst) !(p_copy_write && !gate_open));
  a_arb_copy_clocked: assert property (@(posedge clk) disable iff (rst) !(arb_copy_write && !gate_open));
  a_halt_clocked: assert property (@(posedge clk) disable iff (rst) !(|(halt & reader_valid) && !gate_open));

  // read return
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((s6_pick & ~bank_rvalid) == '0)
        else $error("banks %b have no read data for a response", s6_pick & ~bank_rvalid);
    end
  end

endmodule
