// Model counterexamples and port-level faults, each replayed at full size from a power-on reset
module sncp_cases (
  output logic         clk_core,
  output logic         clk_cfg,
  output logic         scan_clk,
  output logic         rst_core_n,
  output logic         rst_cfg_n,
  output logic         test_mode,
  output logic         scan_en,
  output logic [15:0]  scan_in,
  input  logic [15:0]  scan_out,
  output logic         w_valid,
  output logic [6:0]   w_slot,
  output logic         w_fmark,
  output logic [127:0] w_data,
  output logic         p_valid,
  output logic [6:0]   p_slot,
  output logic         p_fmark,
  output logic [127:0] p_data,
  output logic         dst_valid,
  output logic [6:0]   dst_odu,
  output logic         dst_w_sf,
  output logic         dst_w_sd,
  output logic         dst_p_sf,
  output logic         dst_p_sd,
  output logic         eg_req_valid,
  output logic [6:0]   eg_req_slot,
  input  logic         eg_rsp_valid,
  input  logic         eg_rsp_empty,
  input  logic [127:0] eg_rsp_data,
  output logic         cfg_req,
  output logic         cfg_we,
  output logic [15:0]  cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic         cfg_ack,
  input  logic         cfg_err,
  input  logic [31:0]  cfg_rdata
);

  import sncp_pkg::*;
  import sncp_ref::*;

  localparam int W = 0;
  localparam int P = 1;
  localparam int EG = 2;

  // ODU_STATUS fields
  localparam int ST_SEL_P = 0;
  localparam int ST_W_IN = 2;
  localparam int ST_P_IN = 3;
  localparam int ST_HITLESS = 4;
  localparam int ST_LONG = 5;

  localparam longint SLOTS = longint'(NUM_SLOT);

  // Requests are kept for twice the longest latency that the mapper allows
  localparam int HISTORY = 16;
  localparam int LATENCY_LIMIT = 8;

  // A case runs while `active` is set; the clocks stop at the end of their period after it
  bit active = 1'b0;
  bit core_busy = 1'b0;
  bit cfg_busy = 1'b0;
  bit scan_busy = 1'b0;

  string case_name;
  string case_label;
  real period_ns;
  real core_high_ns;
  real core_low_ns;
  realtime clock_start;
  longint cyc;
  longint cycle_limit;
  longint judge_from;
  longint latency;
  int error_count;
  int reported;

  function automatic void fail(input string text);
    error_count++;
    if (reported < 40) begin
      $display("ERROR cycle %0d (%s): %s", cyc, case_label, text);
    end
    reported++;
  endfunction

  function automatic void note(input string text);
    $display("NOTE cycle %0d (%s): %s", cyc, case_label, text);
  endfunction

  // Clocks. The core period comes from +period_ns; clk_cfg and scan_clk are fixed.
  // Each starts with a full low phase when a case starts.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    core_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    clk_core = 1'b0;
    forever begin
      core_busy = 1'b0;
      wait (active);
      core_busy = 1'b1;
      #(core_low_ns) clk_core = 1'b1;
      #(core_high_ns) clk_core = 1'b0;
    end
  end

  initial begin
    clk_cfg = 1'b0;
    forever begin
      cfg_busy = 1'b0;
      wait (active);
      cfg_busy = 1'b1;
      #2.0 clk_cfg = 1'b1;
      #2.0 clk_cfg = 1'b0;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      scan_busy = 1'b0;
      wait (active);
      scan_busy = 1'b1;
      #5.0 scan_clk = 1'b1;
      #5.0 scan_clk = 1'b0;
    end
  end

  //--------------------------------------------------------------------------
  // Traffic. Each copy of an ODU carries word base + (round - delay) * k + rank
  // in the slot of that rank, so a delay in whole rounds keeps both copies of
  // a word in one slot. Changing the delay is a slip (words lost or repeated);
  // a silent round with the delay raised by one is a gap (no word lost). A copy in
  // MODE_GARBAGE sends a word in each of its slots with no marker and no check bits.

  bit slot_valid[NUM_SLOT];
  int slot_odu[NUM_SLOT];
  int slot_rank[NUM_SLOT];
  int odu_slots[NUM_ODU];
  int frame_len[NUM_ODU];
  int mfas0[NUM_ODU];
  int base[NUM_ODU];
  int bpow[NUM_ODU];
  int delay[2][NUM_ODU];
  int mode[2][NUM_ODU];
  int silent_rounds[2][NUM_ODU];
  bit silent_now[2][NUM_ODU];
  int max_sent[2][NUM_ODU];
  bit any_sent[2][NUM_ODU];
  int markers_sent[2][NUM_ODU];

  // One frame whose marker comes a word late (the word after late_mark), and a
  // range of words that a copy never sends (lost, not delayed)
  int late_mark[2][NUM_ODU];
  int lost_from[2][NUM_ODU];
  int lost_to[2][NUM_ODU];

  // Frame length folded into the marker signature, so that frames 256 apart
  // never share one (0 leaves the check bits as they are)
  int sig_frame[NUM_ODU];

  // A delay change at a round start: after ev_marks more markers, at the
  // ev_rounds-th start of a round of the ODU on that stream
  bit ev_active[2][NUM_ODU];
  int ev_marks[2][NUM_ODU];
  int ev_rounds[2][NUM_ODU];
  int ev_delta[2][NUM_ODU];

  longint phase[3];
  bit stream_on[3];

  // The requests of a late ODU come late_by cycles after the calendar position of
  // their slot, at the position of an unmapped slot of the same bank
  bit late[NUM_ODU];
  int late_by;

  // The calendar: the slot at each position of a round, or -1 for a cycle
  // without a word, and the position of each slot. A case may use a round
  // shorter than the 80 positions, as long as each bank still comes at most
  // once in 8 cycles.
  longint round_len;
  int calendar_slot[NUM_SLOT];
  int calendar_pos[NUM_SLOT];

  // Filler words in every position whose slot carries no ODU of the case,
  // counted per stream
  bit filler_on[2];
  longint filler_sent[2];

  // Cycle at which a copy first put each recent word on its port, indexed by word
  // number modulo SENT_DEPTH. A word that has left this history is older than
  // SENT_DEPTH cycles.
  localparam int SENT_DEPTH = 512;
  int sent_word[2][NUM_ODU][SENT_DEPTH];
  longint sent_at[2][NUM_ODU][SENT_DEPTH];

  // egress requests in flight, by the edge that sampled them
  bit req_valid_q[HISTORY];
  int req_slot_q[HISTORY];
  longint req_cycle_q[HISTORY];

  function automatic int slot_at(input longint pos);
    return calendar_slot[int'(pos % round_len)];
  endfunction

  // the 80 slots in order, one a cycle
  function automatic void full_calendar();
    round_len = SLOTS;
    for (int s = 0; s < NUM_SLOT; s++) begin
      calendar_slot[s] = s;
      calendar_pos[s] = s;
    end
  endfunction

  // a short round of the listed slots, in increasing order, then idle positions
  function automatic void short_calendar(input int slots[$], input int length);
    round_len = longint'(length);
    for (int s = 0; s < NUM_SLOT; s++) begin
      calendar_slot[s] = -1;
      calendar_pos[s] = -1;
    end
    foreach (slots[i]) begin
      calendar_slot[i] = slots[i];
      calendar_pos[slots[i]] = i;
    end
  endfunction

  function automatic int mfas_of(input int o, input int word);
    return (word / frame_len[o] + mfas0[o]) % 256;
  endfunction

  function automatic bit marker_word(input int side, input int o, input int word);
    if (word == late_mark[side][o] + 1) begin
      return 1;
    end
    return word % frame_len[o] == 0 && word != late_mark[side][o];
  endfunction

  // word at rank 0 of the round that holds cycle `at`, with the delay as it stands
  function automatic int round_word(input int side, input int o, input longint at);
    return base[o] + (int'((at + phase[side]) / round_len) - delay[side][o]) * odu_slots[o];
  endfunction

  function automatic int frame_start_after(input int side, input int o, input int ahead);
    int word;
    word = round_word(side, o, cyc) + ahead;
    return ((word + frame_len[o] - 1) / frame_len[o]) * frame_len[o];
  endfunction

  function automatic bit boundary_word(input int o, input int word);
    if (word % frame_len[o] != 0) begin
      return 0;
    end
    return (mfas_of(o, word) % (1 << bpow[o])) == 0;
  endfunction

  // first cycle from `from` on at which a copy sends a marker, with its delay as it stands
  function automatic longint next_marker(input int side, input int o, input longint from);
    longint c;
    longint pos;
    int s;
    int word;
    c = from;
    repeat (NUM_SLOT * (frame_len[o] + 2)) begin
      pos = c + phase[side];
      s = slot_at(pos);
      if (s >= 0 && slot_valid[s] && slot_odu[s] == o) begin
        word = base[o] + (int'(pos / round_len) - delay[side][o]) * odu_slots[o] + slot_rank[s];
        if (word % frame_len[o] == 0) begin
          return c;
        end
      end
      c++;
    end
    return from;
  endfunction

  always @(negedge clk_core) begin
    bit valid;
    logic [6:0] slot;
    bit fmark;
    logic [127:0] data;
    longint pos;
    int s;
    int o;
    int rank;
    int word;
    int late_slot;
    logic [7:0] mfas;
    if (active) begin
      for (int side = 0; side < 2; side++) begin
        valid = 0;
        slot = '0;
        fmark = 0;
        data = '0;
        pos = cyc + phase[side];
        s = slot_at(pos);
        if (stream_on[side] && s >= 0 && slot_valid[s]) begin
          o = slot_odu[s];
          rank = slot_rank[s];
          if (rank == 0) begin
            if (ev_active[side][o] && ev_marks[side][o] == 0) begin
              if (ev_rounds[side][o] <= 1) begin
                delay[side][o] += ev_delta[side][o];
                ev_active[side][o] = 0;
              end else begin
                ev_rounds[side][o]--;
              end
            end
            silent_now[side][o] = silent_rounds[side][o] > 0;
            if (silent_now[side][o]) begin
              silent_rounds[side][o]--;
              delay[side][o]++;
            end
          end
          word = base[o] + (int'(pos / round_len) - delay[side][o]) * odu_slots[o] + rank;
          if (mode[side][o] == MODE_GARBAGE) begin
            data = {32'(word), 7'(o), side[0], 8'hEE, 80'd0};
            valid = 1;
            slot = s[6:0];
          end else if (mode[side][o] != MODE_OFF && !silent_now[side][o]
              && (word < lost_from[side][o] || word >= lost_to[side][o])) begin
            fmark = marker_word(side, o, word);
            mfas = 8'(mfas_of(o, word));
            if (mode[side][o] == MODE_BAD_MFAS && fmark) begin
              mfas = mfas ^ 8'h5A;
            end
            data = make_word(o, word, side, mode[side][o] == MODE_CORRUPT, mfas, 0, sig_frame[o]);
            valid = 1;
            slot = s[6:0];
            if (!any_sent[side][o] || word > max_sent[side][o]) begin
              max_sent[side][o] = word;
            end
            any_sent[side][o] = 1;
            if (sent_word[side][o][word % SENT_DEPTH] != word) begin
              sent_word[side][o][word % SENT_DEPTH] = word;
              sent_at[side][o][word % SENT_DEPTH] = cyc;
            end
            if (fmark) begin
              markers_sent[side][o]++;
              if (ev_active[side][o] && ev_marks[side][o] > 0) begin
                ev_marks[side][o]--;
              end
            end
          end
        end else if (stream_on[side] && s >= 0 && filler_on[side]) begin
          valid = 1;
          slot = s[6:0];
          data = {32'(filler_sent[side]), 7'd127, side[0], 88'd0};
          filler_sent[side]++;
        end
        if (side == W) begin
          w_valid = valid;
          w_slot = slot;
          w_fmark = fmark;
          w_data = data;
        end else begin
          p_valid = valid;
          p_slot = slot;
          p_fmark = fmark;
          p_data = data;
        end
      end

      // mapper: the mapped slots in calendar order from its own phase
      pos = cyc + phase[EG];
      s = slot_at(pos);
      valid = stream_on[EG] && s >= 0 && slot_valid[s] && !late[slot_odu[s]];
      if (late_by > 0) begin
        late_slot = slot_at(pos + round_len - late_by);
        if (stream_on[EG] && late_slot >= 0 && slot_valid[late_slot] && late[slot_odu[late_slot]]) begin
          if (valid) begin
            fail($sformatf("bench: late request of slot %0d meets the request of slot %0d", late_slot, s));
          end
          s = late_slot;
          valid = 1;
        end
      end
      s = s < 0 ? 0 : s;
      eg_req_valid = valid;
      eg_req_slot = s[6:0];
      req_valid_q[int'(cyc % HISTORY)] = valid;
      req_slot_q[int'(cyc % HISTORY)] = s;
      req_cycle_q[int'(cyc % HISTORY)] = cyc;
    end
  end

  //--------------------------------------------------------------------------
  // Egress check. From an ODU's first data answer on, every word must be the
  // next word of the ODU from the copy selected for it, once, not corrupted,
  // and already sent by that copy. A counted hit opens a window in which the
  // reader may jump; a hitless switch changes copy only at a boundary word.
  // A case that expects one hit can instead allow exactly one discontinuity,
  // onto one copy and to a word no lower than a bound, and can name words that
  // a copy never wrote, which must never be answered.

  bit watch[NUM_ODU];
  int sel[NUM_ODU];
  bit allow_jump[NUM_ODU];
  bit allow_empty[NUM_ODU];
  bit allow_boundary[NUM_ODU];
  bit have_last[NUM_ODU];
  int last_word[NUM_ODU];
  int out_side[NUM_ODU];
  int transitions[NUM_ODU];
  int jumps[NUM_ODU];
  int empties[NUM_ODU];
  int words[NUM_ODU];
  longint first_data[NUM_ODU];
  bit hit_pending[NUM_ODU];
  int hit_side[NUM_ODU];
  int hit_from[NUM_ODU];
  longint resumed_at[NUM_ODU];
  int resumed_empties[NUM_ODU];
  int unwritten_from[2][NUM_ODU];
  int unwritten_to[2][NUM_ODU];
  string unwritten_why[2][NUM_ODU];

  // From trail_from on, every data answer must trail the later copy's word of its slot
  // by at least one word a slot (exactly one with trail_exact) and lie within one ring
  // of the selected copy's words. Each ODU's first miss is reported. A trail_side of 0
  // or 1 takes the trail against that copy instead, and the ODU's first fall-back round
  // then ends the check.
  longint trail_from[NUM_ODU];
  bit trail_exact[NUM_ODU];
  bit trail_missed[NUM_ODU];
  int trail_side[NUM_ODU];

  // A reader that falls back answers whole rounds of its ODU's requests empty, from
  // rank 0. With whole_rounds set, every empty answer after the first word must be
  // part of such a round, and the rounds are counted.
  bit whole_rounds[NUM_ODU];
  int empty_run[NUM_ODU];
  int fallback_rounds[NUM_ODU];
  int fallback_limit[NUM_ODU];

  // A case can also require every data answer to carry a word that its copy put on
  // the west pins three or more cycles before the request.
  bit check_age;

  function automatic void odu_response(input int o, input int s, input longint request, input bit empty,
                                       input logic [127:0] data);
    int word;
    int odu;
    int side;
    int k;
    bit corrupt;
    bit good;
    bit excused;
    if (empty) begin
      empties[o]++;
      if (watch[o] && have_last[o] && whole_rounds[o]) begin
        if (empty_run[o] == 0 && slot_rank[s] != 0) begin
          fail($sformatf("ODU %0d slot %0d: empty answer at rank %0d after word %0d, where a fall-back round would start at rank 0",
                         o, s, slot_rank[s], last_word[o]));
        end
        empty_run[o]++;
        if (trail_side[o] >= 0) begin
          trail_from[o] = -1;
        end
      end
      if (watch[o] && have_last[o] && !allow_empty[o] && !allow_jump[o]) begin
        fail($sformatf("ODU %0d slot %0d: empty answer after word %0d, none allowed here", o, s, last_word[o]));
      end
      return;
    end
    word = int'(data[127:96]);
    odu = int'(data[95:89]);
    side = int'(data[88]);
    corrupt = data[83];
    k = odu_slots[o];
    good = data[87:84] == 4'hA && data[82:80] == 3'b000 && odu == o;
    if (good) begin
      good = data[71:0] == (corrupt ? ~check_bits(odu, word, sig_frame[o]) : check_bits(odu, word, sig_frame[o]));
    end
    if (good) begin
      good = (((word - base[o]) % k) + k) % k == slot_rank[s];
    end
    if (!watch[o]) begin
      return;
    end
    if (!good) begin
      if (!allow_jump[o] && data == '0) begin
        fail($sformatf("ODU %0d slot %0d: answered with data from a ring word that no copy has written (all zero), after word %0d",
                       o, s, last_word[o]));
      end else if (!allow_jump[o]) begin
        fail($sformatf("ODU %0d slot %0d: answered with a word that is not this slot's (%h)", o, s, data));
      end
      return;
    end
    if (first_data[o] < 0) begin
      first_data[o] = cyc;
    end
    words[o]++;
    if (whole_rounds[o] && empty_run[o] > 0) begin
      if (empty_run[o] % k != 0) begin
        fail($sformatf("ODU %0d slot %0d: word %0d after %0d empty answers in a row, not whole rounds of %0d", o, s, word,
                       empty_run[o], k));
      end
      fallback_rounds[o] += empty_run[o] / k;
      if (fallback_rounds[o] > fallback_limit[o]) begin
        fail($sformatf("ODU %0d slot %0d: word %0d after %0d rounds of empty answers in all, more than the %0d the reader may fall back",
                       o, s, word, fallback_rounds[o], fallback_limit[o]));
      end
      empty_run[o] = 0;
    end
    if (corrupt) begin
      fail($sformatf("ODU %0d slot %0d: word %0d of the %s copy delivered corrupted (the inverted copy wrote it)", o, s,
                     word, side == P ? "protect" : "working"));
    end
    if (!any_sent[side][o] || word > max_sent[side][o]) begin
      fail($sformatf("ODU %0d slot %0d: word %0d delivered before the %s copy sent it (it has sent up to %0d)", o, s, word,
                     side == P ? "protect" : "working", max_sent[side][o]));
    end else if (check_age && sent_word[side][o][word % SENT_DEPTH] == word
                 && request - sent_at[side][o][word % SENT_DEPTH] < 3) begin
      fail($sformatf("ODU %0d slot %0d: word %0d of the %s copy answered for a request %0d cycles after the copy sent it",
                     o, s, word, side_name(side), request - sent_at[side][o][word % SENT_DEPTH]));
    end
    if (!have_last[o] && sel[o] >= 0 && side != sel[o]) begin
      fail($sformatf("ODU %0d: first word %0d from the %s copy, %s selected", o, word, side == P ? "protect" : "working",
                     sel[o] == P ? "protect" : "working"));
    end
    if (word >= unwritten_from[side][o] && word < unwritten_to[side][o]) begin
      fail($sformatf("ODU %0d slot %0d: word %0d of the %s copy answered, which that copy never wrote (%s, words %0d to %0d)",
                     o, s, word, side_name(side), unwritten_why[side][o], unwritten_from[side][o],
                     unwritten_to[side][o] - 1));
    end
    excused = have_last[o] && hit_pending[o] && side == hit_side[o] && word >= hit_from[o]
              && (word != last_word[o] + 1 || side != out_side[o]);
    if (excused) begin
      hit_pending[o] = 0;
      resumed_at[o] = cyc;
      resumed_empties[o] = empties[o];
      jumps[o]++;
      if (side != out_side[o]) begin
        transitions[o]++;
      end
    end
    if (have_last[o] && word != last_word[o] + 1 && !excused) begin
      if (allow_jump[o]) begin
        jumps[o]++;
      end else if (word <= last_word[o]) begin
        fail($sformatf("ODU %0d slot %0d: word %0d repeated, expected %0d (%0d words back)", o, s, word, last_word[o] + 1,
                       last_word[o] + 1 - word));
      end else begin
        fail($sformatf("ODU %0d slot %0d: words %0d to %0d lost", o, s, last_word[o] + 1, word - 1));
      end
    end
    if (have_last[o] && side != out_side[o] && !excused) begin
      if (allow_boundary[o] && word == last_word[o] + 1 && boundary_word(o, word)) begin
        transitions[o]++;
        allow_boundary[o] = 0;
      end else if (allow_jump[o]) begin
        transitions[o]++;
      end else begin
        fail($sformatf("ODU %0d: copy changed to %s at word %0d (MFAS %0d, frame word %0d), not at a switch boundary", o,
                       side == P ? "protect" : "working", word, mfas_of(o, word), word % frame_len[o]));
      end
    end
    have_last[o] = 1;
    last_word[o] = word;
    out_side[o] = side;
    if (trail_from[o] >= 0 && request >= trail_from[o] && !trail_missed[o]) begin
      check_trail(o, s, request, word);
    end
  endfunction

  // Latest word of a slot that a copy put on the west pins by cycle `at`
  function automatic int slot_word(input int side, input int o, input int s, input longint at);
    return base[o] + (int'((at + phase[side] - longint'(calendar_pos[s])) / round_len) - delay[side][o]) * odu_slots[o]
           + slot_rank[s];
  endfunction

  // A word on the pins three cycles before a request has taken its ring place by then
  function automatic void check_trail(input int o, input int s, input longint request, input int word);
    int k;
    int later;
    int lag_word;
    int sel_word;
    string want;
    k = odu_slots[o];
    want = $sformatf("%0d", k);
    if (!trail_exact[o]) begin
      want = {"at least ", want};
    end
    later = trail_side[o] >= 0 ? trail_side[o] : delay[P][o] >= delay[W][o] ? P : W;
    lag_word = slot_word(later, o, s, request);
    sel_word = slot_word(sel[o], o, s, request - 3);
    if (lag_word - word < k || (trail_exact[o] && lag_word - word != k)) begin
      fail($sformatf("ODU %0d slot %0d: word %0d answered for the request at cycle %0d, %0d words behind the %s copy's word %0d of that slot, expected %s",
                     o, s, word, request, lag_word - word, side_name(later), lag_word, want));
      trail_missed[o] = 1;
    end else if (sel_word - word >= RING * k) begin
      fail($sformatf("ODU %0d slot %0d: word %0d answered for the request at cycle %0d, a ring or more behind the %s copy's word %0d of that slot",
                     o, s, word, request, side_name(sel[o]), sel_word));
      trail_missed[o] = 1;
    end
  endfunction

  // Responses, exactly `latency` edges after their requests
  always @(posedge clk_core) begin
    int index;
    int s;
    bit expected;
    if (active) begin
      index = int'((cyc - latency) % HISTORY);
      if (cyc >= judge_from && cyc >= latency) begin
        expected = req_valid_q[index] && req_cycle_q[index] == cyc - latency;
        s = req_slot_q[index];
        if ($isunknown(eg_rsp_valid)) begin
          fail("eg_rsp_valid is unknown");
        end else if (eg_rsp_valid != expected) begin
          fail($sformatf("eg_rsp_valid is %0d, expected %0d, %0d cycles after the request", eg_rsp_valid, expected,
                         latency));
        end else if (expected) begin
          if ($isunknown(eg_rsp_empty) || $isunknown(eg_rsp_data)) begin
            fail($sformatf("response to slot %0d has unknown bits", s));
          end else if (eg_rsp_empty && eg_rsp_data != '0) begin
            fail($sformatf("slot %0d: empty answer with data %h", s, eg_rsp_data));
          end else if (slot_valid[s]) begin
            odu_response(slot_odu[s], s, cyc - latency, eg_rsp_empty, eg_rsp_data);
          end
        end
      end
      if (cyc > cycle_limit) begin
        fail($sformatf("watchdog: case %s still running after %0d cycles", case_name, cyc));
        stop_run();
      end
      cyc = cyc + 1;
    end
  end

  // A case that cannot go on ends the simulation
  task automatic stop_run();
    $display("BENCH FAIL: case %s, %0d errors", case_name, error_count);
    $error("case %s failed", case_name);
    $finish;
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_until(input longint at);
    while (cyc < at) begin
      @(posedge clk_core);
    end
  endtask

  //--------------------------------------------------------------------------
  // Register master

  task automatic cfg_access(input bit we, input logic [15:0] addr, input logic [31:0] wdata, output logic [31:0] rdata,
                            output bit err, output bit done, input bit at_once = 0);
    int waited;
    if (!at_once) begin
      @(negedge clk_cfg);
    end
    cfg_req = 1'b1;
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = wdata;
    waited = 0;
    done = 0;
    rdata = '0;
    err = 0;
    forever begin
      @(posedge clk_cfg);
      if (cfg_ack === 1'b1) begin
        done = 1;
        rdata = cfg_rdata;
        err = cfg_err;
        break;
      end
      waited++;
      if (waited > 64) begin
        fail($sformatf("no cfg_ack for access to %h", addr));
        break;
      end
    end
    @(negedge clk_cfg);
    cfg_req = 1'b0;
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] wdata, input bit at_once = 0);
    logic [31:0] rdata;
    bit err;
    bit done;
    cfg_access(1, addr, wdata, rdata, err, done, at_once);
    if (done && err !== 1'b0) begin
      fail($sformatf("write %h to %h ended in cfg_err", wdata, addr));
    end
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] rdata);
    bit err;
    bit done;
    cfg_access(0, addr, '0, rdata, err, done);
    if (done && err !== 1'b0) begin
      fail($sformatf("read of %h ended in cfg_err", addr));
    end
    if ($isunknown(rdata)) begin
      fail($sformatf("read of %h returned unknown bits %h", addr, rdata));
      rdata = '0;
    end
  endtask

  task automatic status(input int o, output logic [31:0] value);
    reg_read(A_ODU_STATUS + 16'(o), value);
  endtask

  task automatic command(input int o, input int code);
    reg_write(A_ODU_CMD + 16'(o), 32'(code));
  endtask

  function automatic string side_name(input int side);
    return side == P ? "protect" : "working";
  endfunction

  task automatic defects(input int o, input bit w_sf, input bit w_sd, input bit p_sf, input bit p_sd);
    @(negedge clk_core);
    dst_valid = 1'b1;
    dst_odu = 7'(o);
    dst_w_sf = w_sf;
    dst_w_sd = w_sd;
    dst_p_sf = p_sf;
    dst_p_sd = p_sd;
    @(negedge clk_core);
    dst_valid = 1'b0;
  endtask

  task automatic disable_odu(input int o);
    watch[o] = 0;
    reg_write(A_ODU_CFG + 16'(o), '0);
    mode[W][o] = MODE_OFF;
    mode[P][o] = MODE_OFF;
  endtask

  // Allow one discontinuity of the ODU's answers, onto `side` at word `from` or later
  task automatic expect_hit(input int o, input int side, input int from);
    hit_pending[o] = 1;
    hit_side[o] = side;
    hit_from[o] = from;
    resumed_at[o] = -1;
  endtask

  task automatic never_written(input int o, input int side, input int from, input int to, input string why);
    unwritten_from[side][o] = from;
    unwritten_to[side][o] = to;
    unwritten_why[side][o] = why;
  endtask

  // Visit period of the comparator with some ODUs enabled and some seeding, and a
  // few cycles held by markers, counted as the top-level bench counts it
  function automatic longint visit_period(input int enabled, input int seeding = 0);
    return longint'(12 * enabled + (NUM_ODU - enabled) + 66 * seeding + 16);
  endfunction

  // Cycles from a switch, or from the selected copy's return to multiframe, until a
  // stopped reader runs again. The next visit takes the mark, the start copy must then
  // stand two rounds past it, and the visit after that starts the reader. A start copy
  // that lags the selected one gets there later by the lag.
  function automatic longint restart_window(input longint visit, input int lag_rounds);
    return 2 * visit + longint'(2 + lag_rounds) * round_len;
  endfunction

  // cycle in which a copy sends one of its words, with its delay as it stands
  function automatic longint send_cycle(input int side, input int o, input int word);
    longint round;
    int rank;
    int slot;
    round = longint'((word - base[o]) / odu_slots[o] + delay[side][o]);
    rank = (word - base[o]) % odu_slots[o];
    slot = 0;
    for (int s = 0; s < NUM_SLOT; s++) begin
      if (slot_valid[s] && slot_odu[s] == o && slot_rank[s] == rank) begin
        slot = s;
      end
    end
    return round * round_len + longint'(calendar_pos[slot]) - phase[side];
  endfunction

  // The discontinuity allowed by expect_hit must come in a response by `limit`. Until
  // then the ODU's requests may be answered empty from `since` on, which bounds their
  // number, and after it none may be.
  task automatic check_resumed(input int o, input longint since, input longint limit, input int empties_before,
                               input string where);
    int most;
    int seen;
    most = odu_slots[o] * int'((limit - since + round_len) / round_len);
    if (hit_pending[o]) begin
      fail($sformatf("%s: ODU %0d answered no word of the %s copy from word %0d on by cycle %0d (last word %0d)", where,
                     o, side_name(hit_side[o]), hit_from[o], limit, last_word[o]));
      seen = empties[o] - empties_before;
    end else begin
      if (resumed_at[o] > limit) begin
        fail($sformatf("%s: ODU %0d answered its first word of the %s copy at cycle %0d, %0d cycles past the restart bound",
                       where, o, side_name(hit_side[o]), resumed_at[o], resumed_at[o] - limit));
      end
      if (empties[o] != resumed_empties[o]) begin
        fail($sformatf("%s: ODU %0d answered %0d requests empty after its first word of the %s copy", where, o,
                       empties[o] - resumed_empties[o], side_name(hit_side[o])));
      end
      seen = resumed_empties[o] - empties_before;
      allow_empty[o] = 0;
      note($sformatf("ODU %0d: first word of the %s copy at cycle %0d, bound %0d, after %0d empty answers of at most %0d",
                     o, side_name(hit_side[o]), resumed_at[o], limit, seen, most));
    end
    if (seen > most) begin
      fail($sformatf("%s: ODU %0d answered %0d requests empty before the %s copy's words, at most %0d in the %0d cycles to the restart bound",
                     where, o, seen, side_name(hit_side[o]), most, limit - since));
    end
  endtask

  // Wait for the discontinuity of each ODU of the list. Its reader may start as late
  // as ready[i] and then answers the rest of that round empty, so the first word of
  // the new copy may come a round and the response latency after that.
  task automatic await_resumed(input int list[$], input longint since[$], input longint ready[$],
                               input int empties_before[$], input string where);
    longint limit[$];
    longint last;
    bit all;
    last = cyc;
    foreach (list[i]) begin
      limit.push_back(ready[i] + round_len + latency);
      if (limit[i] > last) begin
        last = limit[i];
      end
    end
    all = 0;
    while (!all && cyc <= last) begin
      @(negedge clk_core);
      all = 1;
      foreach (list[i]) begin
        all = all && !hit_pending[list[i]];
      end
    end
    foreach (list[i]) begin
      check_resumed(list[i], since[i], limit[i], empties_before[i], where);
    end
  endtask

  //--------------------------------------------------------------------------
  // Provisioning and traffic set-up

  // ranks follow increasing slot number
  task automatic map_slots(input int o, input int slots[$]);
    foreach (slots[i]) begin
      reg_write(A_SLOT_MAP + 16'(slots[i]), {24'd0, 1'b1, 7'(o)});
      slot_valid[slots[i]] = 1;
      slot_odu[slots[i]] = o;
    end
    odu_slots[o] = 0;
    for (int s = 0; s < NUM_SLOT; s++) begin
      if (slot_valid[s] && slot_odu[s] == o) begin
        slot_rank[s] = odu_slots[o];
        odu_slots[o]++;
      end
    end
  endtask

  // delays in calendar rounds; the larger delay is the later copy
  task automatic traffic(input int o, input int frame, input int mfas, input int delay_w, input int delay_p, input int w_mode,
                         input int p_mode);
    frame_len[o] = frame;
    mfas0[o] = mfas;
    base[o] = 1_000_000 + o * 4000;
    delay[W][o] = delay_w;
    delay[P][o] = delay_p;
    mode[W][o] = w_mode;
    mode[P][o] = p_mode;
  endtask

  task automatic enable(input int o, input int boundary_power);
    bpow[o] = boundary_power;
    watch[o] = 1;
    reg_write(A_ODU_CFG + 16'(o), {24'd0, 2'b00, 4'(boundary_power), 1'b0, 1'b1});
  endtask

  // Enable an ODU shortly before the next marker of one copy, so that it
  // reaches multiframe two frames later
  task automatic enable_before_marker(input int o, input int side, input int boundary_power);
    longint at;
    at = next_marker(side, o, cyc + 300);
    wait_until(at - 260);
    enable(o, boundary_power);
    if (cyc >= at) begin
      note($sformatf("ODU %0d enabled %0d cycles after the %s marker it aimed at", o, cyc - at, side_name(side)));
    end
  endtask

  // Turn a copy on shortly before its next marker
  task automatic start_before_marker(input int o, input int side);
    longint at;
    at = next_marker(side, o, cyc + 20);
    wait_until(at - 8);
    @(negedge clk_core);
    mode[side][o] = MODE_ON;
  endtask

  // Protect starts after working's next marker, so that working aligns first and
  // stays selected
  task automatic protect_after_working(input int list[$]);
    longint at[$];
    foreach (list[i]) begin
      at.push_back(next_marker(W, list[i], cyc + 2));
    end
    foreach (list[i]) begin
      wait_until(at[i] + 2);
      @(negedge clk_core);
      mode[P][list[i]] = MODE_ON;
    end
  endtask

  // Poll ODU_STATUS until the masked bits read `want`
  task automatic await_status(input int o, input logic [31:0] mask, input logic [31:0] want, input int limit,
                              input string where, output logic [31:0] value);
    longint start;
    start = cyc;
    forever begin
      status(o, value);
      if ((value & mask) == want) begin
        break;
      end
      if (cyc - start > longint'(limit)) begin
        fail($sformatf("%s: ODU %0d status %h after %0d cycles, expected %h under mask %h", where, o, value, limit, want,
                       mask));
        break;
      end
    end
  endtask

  // Poll until every ODU of the list has answered data and reads the status
  task automatic await_all(input int list[$], input logic [31:0] mask, input logic [31:0] want, input bit need_data,
                           input int limit, input string where);
    logic [31:0] value;
    bit done[$];
    bit all;
    longint start;
    start = cyc;
    foreach (list[i]) begin
      done.push_back(0);
    end
    all = 0;
    while (!all) begin
      all = 1;
      foreach (list[i]) begin
        if (!done[i]) begin
          status(list[i], value);
          done[i] = ((value & mask) == want) && (!need_data || first_data[list[i]] >= 0);
          all = all && done[i];
        end
      end
      if (!all && cyc - start > longint'(limit)) begin
        foreach (list[i]) begin
          if (!done[i]) begin
            status(list[i], value);
            fail($sformatf("%s: ODU %0d status %h after %0d cycles, expected %h under mask %h%s", where, list[i], value,
                           cyc - start, want, mask, first_data[list[i]] < 0 ? ", and no data answered yet" : ""));
          end
        end
        break;
      end
    end
  endtask

  task automatic check_count(input int o, input int switches, input int hits, input string where);
    logic [31:0] value;
    reg_read(A_ODU_COUNT + 16'(o), value);
    if (int'(value[7:0]) != switches || int'(value[15:8]) != hits) begin
      fail($sformatf("%s: ODU %0d counts %0d switches and %0d hits, expected %0d and %0d", where, o, value[7:0],
                     value[15:8], switches, hits));
    end
  endtask

  task automatic clear_count(input int o);
    reg_write(A_ODU_COUNT + 16'(o), '0);
  endtask

  task automatic check_output(input int o, input string where);
    logic [31:0] value;
    if (sel[o] < 0) begin
      status(o, value);
      sel[o] = int'(value[ST_SEL_P]);
    end
    if (!have_last[o]) begin
      fail($sformatf("%s: ODU %0d delivered no word", where, o));
    end else if (out_side[o] != sel[o]) begin
      fail($sformatf("%s: ODU %0d delivers the %s copy, expected %s", where, o, side_name(out_side[o]), side_name(sel[o])));
    end
  endtask

  // Delay field of ODU_STATUS against the words the copies carry, within one word
  task automatic check_delay(input int o, input string where);
    logic [31:0] value;
    int truth;
    int seen;
    status(o, value);
    truth = (delay[P][o] - delay[W][o]) * odu_slots[o];
    truth = truth < 0 ? -truth : truth;
    seen = int'(value[31:16]);
    if (!value[ST_W_IN] || !value[ST_P_IN]) begin
      fail($sformatf("%s: ODU %0d status %h, expected both copies in service", where, o, value));
    end else if (seen < truth - 1 || seen > truth + 1) begin
      fail($sformatf("%s: ODU %0d delay reads %0d words, the copies are %0d apart (a seed offset by %0d words)", where, o,
                     seen, truth, seen - truth));
    end
  endtask

  function automatic void report(input int list[$]);
    foreach (list[i]) begin
      note($sformatf("ODU %0d: %0d words, %0d empty answers, %0d jumps, %0d changes of copy, first data at cycle %0d",
                     list[i], words[list[i]], empties[list[i]], jumps[list[i]], transitions[list[i]],
                     first_data[list[i]]));
    end
  endfunction

  //--------------------------------------------------------------------------
  // Cases, numbered as the model faults

  // 1. Both copies aligned before any visit: the selected copy is seeded
  // first and the other joins. ODU0 pairs 0, 1 and 20 words apart either way,
  // with 20-word frames for the 20-word pairs so that both copies' markers
  // fall in one calendar round.
  task automatic case_first();
    int list[$] = '{0, 1, 2, 3, 4, 5};
    int slots[6] = '{3, 17, 31, 45, 59, 73};
    int lag[6] = '{0, 1, -1, 20, -20, 0};
    int frames[6] = '{16, 16, 16, 20, 20, 16};
    longint start;
    longint visit;
    longint trust;
    longint bound;
    int j;
    phase[P] = 2;
    foreach (list[i]) begin
      traffic(list[i], frames[i], 10 * i, lag[i] < 0 ? -lag[i] : 0, lag[i] > 0 ? lag[i] : 0, MODE_ON, MODE_ON);
      map_slots(list[i], '{slots[i]});
      sel[list[i]] = -1;
      allow_empty[list[i]] = 1;
    end
    start = cyc;
    foreach (list[i]) begin
      enable(list[i], 0);
    end

    // both copies in service and data answered within six frames
    await_all(list, 32'h0000_000C, 32'h0000_000C, 1, 6 * 16 * NUM_SLOT, "both copies aligned before the first visit");
    note($sformatf("all six ODUs in service %0d cycles after the first enable", cyc - start));

    // Hitless once three signature comparisons in a row were equal: within 3 j + 4
    // frames of the lag copy (j whole frames apart) and a visit period of the visit
    // that starts watching, itself within a visit period. The visit period counts
    // one seeding visit.
    visit = 12 * list.size() + NUM_ODU - list.size() + 16 + 66;
    bound = 0;
    foreach (list[i]) begin
      j = (lag[i] < 0 ? -lag[i] : lag[i]) / frames[i];
      trust = (3 * j + 4) * frames[i] * SLOTS;
      bound = trust > bound ? trust : bound;
    end
    start = cyc;
    await_all(list, 32'h0000_001E, 32'h0000_001C, 1, bound + 2 * visit + 100, "pair hitless after the join");
    note($sformatf("all six pairs hitless %0d cycles after both copies were in service", cyc - start));
    foreach (list[i]) begin
      allow_empty[list[i]] = 0;
      clear_count(list[i]);
    end
    cycles(4 * NUM_SLOT);
    foreach (list[i]) begin
      check_delay(list[i], "after the join");
      check_count(list[i], 0, 0, "after the join");
      check_output(list[i], "after the join");
    end
    report(list);
  endtask

  // 2. A seed for a copy that has lost multiframe. Ten ODUs of 8 slots with
  // 16-word frames (two rounds): protect joins one round behind and drops a
  // round 1, 3, 5 or 7 rounds after the marker that aligns it, so the frame
  // that ends the alignment falls at spread phases after the seeding visit's
  // read. Each later trial first repeats a round to take protect out.
  task automatic case_seed();
    int list[$];
    int slots[$];
    int trials;
    longint start;
    bit busy;
    trials = 4;
    for (int o = 0; o < 10; o++) begin
      slots = {};
      for (int j = 0; j < 8; j++) begin
        slots.push_back(o + 10 * j);
      end
      traffic(o, 16, 20 * o, 2, 4, MODE_ON, MODE_OFF);
      map_slots(o, slots);
      sel[o] = W;
      list.push_back(o);
    end
    foreach (list[i]) begin
      enable(list[i], 0);
    end
    await_all(list, 32'h0000_0005, 32'h0000_0004, 1, 10000, "working alone in service");
    foreach (list[i]) begin
      allow_empty[list[i]] = 1;
    end

    for (int t = 0; t < trials; t++) begin
      // later trials: repeat the round that starts a frame, so the next
      // marker ends a frame of 24 words and the one after realigns protect
      if (t > 0) begin
        foreach (list[i]) begin
          ev_marks[P][list[i]] = 1;
          ev_rounds[P][list[i]] = 2;
          ev_delta[P][list[i]] = 1;
          ev_active[P][list[i]] = 1;
        end
        busy = 1;
        while (busy) begin
          @(posedge clk_core);
          busy = 0;
          foreach (list[i]) begin
            busy = busy || ev_active[P][list[i]];
          end
        end
      end
      foreach (list[i]) begin
        int o;
        o = list[i];
        ev_marks[P][o] = t == 0 ? 3 : 2;
        ev_rounds[P][o] = 1 + 2 * ((t + o) % 4);
        ev_delta[P][o] = -1;
        ev_active[P][o] = 1;
        mode[P][o] = MODE_ON;
      end
      start = cyc;
      busy = 1;
      while (busy) begin
        @(posedge clk_core);
        busy = 0;
        foreach (list[i]) begin
          busy = busy || ev_active[P][list[i]];
        end
        if (cyc - start > 8000) begin
          fail("protect did not reach the dropped round");
          busy = 0;
        end
      end
      cycles(3 * 16 * 8);
      await_all(list, 32'h0000_001C, 32'h0000_001C, 0, 12000, $sformatf("trial %0d: protect back in service", t));
      foreach (list[i]) begin
        check_delay(list[i], $sformatf("trial %0d, protect realigned after the dropped round", t));
      end
    end
    foreach (list[i]) begin
      allow_empty[list[i]] = 0;
      clear_count(list[i]);
    end

    // protect selected at the next boundary
    foreach (list[i]) begin
      command(list[i], CMD_MS_P);
      sel[list[i]] = P;
      allow_boundary[list[i]] = 1;
    end
    await_all(list, 32'h0000_0003, 32'h0000_0001, 0, 4000, "MS-P");
    cycles(3 * 16 * 8);
    foreach (list[i]) begin
      check_count(list[i], 1, 0, "MS-P");
      check_output(list[i], "MS-P");
    end
    report(list);
  endtask

  // 3. A seed from an earlier alignment. One ODU on all 80 slots with 16-word
  // frames, protect three rounds ahead. Each trial repeats a round of protect,
  // which takes it out of multiframe and back in within about 80 cycles, and
  // then loses a round a swept number of cycles later, so the second loss
  // falls at every phase of the seeding visit of the first realignment.
  task automatic case_epoch();
    int one[$] = '{0};
    int slots[$];
    logic [31:0] value;
    int trial;
    for (int s = 0; s < NUM_SLOT; s++) begin
      slots.push_back(s);
    end
    traffic(0, 16, 40, 4, 1, MODE_ON, MODE_OFF);
    map_slots(0, slots);
    sel[0] = W;
    enable(0, 0);
    await_status(0, 32'h0000_0005, 32'h0000_0004, 4000, "working alone in service", value);
    mode[P][0] = MODE_ON;
    await_status(0, 32'h0000_001D, 32'h0000_001C, 4000, "protect joined", value);
    check_delay(0, "protect joined");
    trial = 0;
    for (int gap = 60; gap <= 190; gap += 5) begin
      @(negedge clk_core);
      delay[P][0] += 1;
      cycles(gap);
      @(negedge clk_core);
      delay[P][0] -= 1;
      cycles(160);
      await_status(0, 32'h0000_001D, 32'h0000_001C, 3000, $sformatf("trial %0d, loss %0d cycles after the repeat", trial, gap),
                   value);
      check_delay(0, $sformatf("trial %0d, loss %0d cycles after the repeat", trial, gap));
      trial++;
    end
    clear_count(0);
    command(0, CMD_MS_P);
    sel[0] = P;
    allow_boundary[0] = 1;
    await_status(0, 32'h0000_0003, 32'h0000_0001, 2000, "MS-P", value);
    cycles(5 * NUM_SLOT);
    check_count(0, 1, 0, "MS-P");
    check_output(0, "MS-P");
    report(one);
  endtask

  // 4. A pair 50 words apart on an ODU0 reads 49 at some calendar phases.
  // Protect is selected and 50 rounds behind, its slot 60 cycles earlier in
  // the round than working's. Every manual switch must take effect with a
  // counted hit, and the pair must read long at every visit. Each switch stops
  // the reader, and it starts again from the new copy within two visit periods
  // and two rounds of the stop. One more round and the latency bring its first
  // word, which may skip or repeat, and the words run on in order from there.
  task automatic case_long_pair();
    int one[$] = '{0};
    logic [31:0] value;
    int switches;
    int side;
    int empties_before;
    longint visit;
    longint bound;
    longint stopped;
    longint seen;
    phase[P] = 60;
    traffic(0, 16, 77, 0, LONG_LIMIT + 1, MODE_OFF, MODE_ON);
    map_slots(0, '{11});
    sel[0] = P;
    enable_before_marker(0, P, 0);
    await_status(0, 32'h0000_000D, 32'h0000_0009, 6000, "protect alone in service and selected", value);
    start_before_marker(0, W);
    await_status(0, 32'h0000_000D, 32'h0000_000D, 4000, "working joined 50 words ahead", value);
    clear_count(0);
    switches = 0;
    visit = 12 + NUM_ODU - 1 + 16 + 66;
    bound = 2 * visit + 3 * SLOTS + 2 * latency;
    for (int n = 0; n < 4; n++) begin
      status(0, value);
      if (!value[ST_LONG] || value[ST_HITLESS]) begin
        fail($sformatf("switch %0d: ODU 0 status %h, a pair 50 words apart must read long and not hitless", n, value));
      end
      side = n % 2 == 0 ? W : P;
      allow_jump[0] = 1;
      allow_empty[0] = 1;
      empties_before = empties[0];
      command(0, side == W ? CMD_MS_W : CMD_MS_P);
      sel[0] = side;
      switches++;
      await_status(0, 32'h0000_0003, 32'(side), 5 * 16 * NUM_SLOT, $sformatf("MS to %s", side_name(side)), value);
      stopped = -1;
      seen = cyc;
      while (out_side[0] != side && cyc - (stopped < 0 ? seen : stopped) <= bound) begin
        @(posedge clk_core);
        if (stopped < 0 && empties[0] > empties_before) begin
          stopped = cyc;
        end
      end
      if (out_side[0] != side) begin
        fail($sformatf("switch %0d to %s: the reader did not start again within %0d cycles of its stop", n, side_name(side),
                       bound));
      end else if (stopped < 0) begin
        fail($sformatf("switch %0d to %s: words of the new copy with no empty answer before them", n, side_name(side)));
      end else begin
        note($sformatf("switch %0d to %s: reader started again %0d cycles after its stop", n, side_name(side), cyc - stopped));
      end
      allow_jump[0] = 0;
      allow_empty[0] = 0;
      cycles(2 * NUM_SLOT + 29 * n);
      check_count(0, switches, switches, $sformatf("switch %0d to %s of a pair 50 words apart", n, side_name(side)));
      check_output(0, $sformatf("switch %0d", n));
    end
    report(one);
  endtask

  // 5. The window check modulo the ring. 24 ODU0s, protect selected and
  // working inverted. Working first joins a round behind, so the reader falls
  // back to trail it, then loses a word and rejoins level with protect, which
  // leaves the reader two rounds behind protect and makes working the lead on
  // the tie at most visits. In every round protect's word comes first, then
  // working's 10 cycles later and the request 10 cycles after that. Working
  // then carries no word for two rounds, each ODU at another time, and lands
  // two rounds behind protect, where the reader is. Egress must keep carrying
  // protect's words. With 24 ODUs a sweep is longer than the gap, so at some ODUs no
  // visit renews the permit in between. Empty answers are allowed from the
  // gaps on, since the guard of the reader rule holds the reader back for the
  // lagging copy.
  task automatic case_window();
    int list[$];
    int one[$];
    longint start;
    longint visit;
    phase[W] = 0;
    phase[P] = 10;
    phase[EG] = SLOTS - 10;
    for (int o = 0; o < 24; o++) begin
      list.push_back(o);
    end
    foreach (list[i]) begin
      traffic(list[i], 16, 10 * i, 1, 0, MODE_OFF, MODE_ON);
      map_slots(list[i], '{1 + 3 * i});
      sel[list[i]] = P;
      allow_empty[list[i]] = 1;
    end
    foreach (list[i]) begin
      enable(list[i], 0);
    end

    // working starts once protect is in service and selected
    foreach (list[i]) begin
      one = '{list[i]};
      await_all(one, 32'h0000_0009, 32'h0000_0009, 1, 8000, "protect alone in service and selected");
      mode[W][list[i]] = MODE_CORRUPT;
    end
    await_all(list, 32'h0000_001F, 32'h0000_001D, 1, 8000, "working joined a round behind protect");

    // one working word lost: out at the next marker, back level with protect
    @(negedge clk_core);
    foreach (list[i]) begin
      delay[W][list[i]] -= 1;
    end
    await_all(list, 32'h0000_0004, 32'h0000_0000, 0, 3 * 16 * NUM_SLOT, "working lost a word");

    // Back after three good markers and a seeding visit, and hitless once three
    // signature comparisons in a row were equal, which for a pair within a frame
    // takes four frames and two visit periods more.
    visit = 12 * list.size() + NUM_ODU - list.size() + 16 + 66;
    await_all(list, 32'h0000_001F, 32'h0000_001D, 0, 7 * 16 * NUM_SLOT + 3 * visit + 100,
              "working rejoined level with protect");
    foreach (list[i]) begin
      clear_count(list[i]);
    end
    start = cyc;
    foreach (list[i]) begin
      wait_until(start + 53 * i);
      silent_rounds[W][list[i]] = 2;
    end
    cycles(8 * NUM_SLOT);
    foreach (list[i]) begin
      check_count(list[i], 0, 0, "working two rounds late");
      check_output(list[i], "working two rounds late");
    end
    report(list);
  endtask

  // 6. The reader overruns a copy that misses a round. Eight ODU0s with
  // working alone, requests 40 cycles ahead of working's word in the round,
  // and one round without a word on each ODU at another time. No word may be
  // answered before working has sent it; empty answers are allowed then.
  task automatic case_gap();
    int list[$] = '{0, 1, 2, 3, 4, 5, 6, 7};
    longint start;
    phase[EG] = 40;
    foreach (list[i]) begin
      traffic(list[i], 16, 25 * i, 0, 0, MODE_ON, MODE_OFF);
      map_slots(list[i], '{2 + 10 * i});
      sel[list[i]] = W;
    end
    foreach (list[i]) begin
      enable(list[i], 0);
    end
    await_all(list, 32'h0000_0005, 32'h0000_0004, 1, 8000, "working alone in service");
    cycles(2 * NUM_SLOT);
    foreach (list[i]) begin
      clear_count(list[i]);
      allow_empty[list[i]] = 1;
    end
    start = cyc;
    foreach (list[i]) begin
      wait_until(start + 97 * i);
      silent_rounds[W][list[i]] = 1;
    end
    cycles(6 * NUM_SLOT);
    foreach (list[i]) begin
      check_count(list[i], 0, 0, "working missed a round");
      check_output(list[i], "working missed a round");
    end
    report(list);
  endtask

  // 7. Stall grants and the fall-back of a rejoining copy. One ODU0 alone
  // enabled, so a sweep takes about NUM_ODU cycles, near or below the ODU's
  // calendar round, and grants can come faster than requests. Protect is in service
  // and selected, working joins 4 words behind: exactly 4 empty answers.
  // Working then loses a word, leaves multiframe and rejoins 3 words behind,
  // which the reader already trails: no empty answer. Then MS-W.
  task automatic case_stall();
    int one[$] = '{0};
    logic [31:0] value;
    int empties_before;
    longint visit;
    traffic(0, 16, 90, 4, 0, MODE_OFF, MODE_ON);
    map_slots(0, '{9});
    sel[0] = P;
    phase[EG] = 20;
    enable_before_marker(0, P, 0);
    await_status(0, 32'h0000_000D, 32'h0000_0009, 6000, "protect alone in service and selected", value);
    await_all(one, 32'h0000_000D, 32'h0000_0009, 1, 2000, "protect answering");
    cycles(2 * NUM_SLOT);
    clear_count(0);
    empties_before = empties[0];
    allow_empty[0] = 1;
    start_before_marker(0, W);

    // Multiframe at the third marker and seeded at the next visit, then hitless once
    // three signature comparisons in a row were equal: four frames and two visit
    // periods more for a pair within a frame.
    visit = 12 + NUM_ODU - 1 + 16 + 66;
    await_status(0, 32'h0000_001D, 32'h0000_001D, 6 * 16 * NUM_SLOT + 3 * visit + 100, "working joined 4 words behind",
                 value);
    allow_empty[0] = 0;
    cycles(2 * NUM_SLOT);
    if (empties[0] - empties_before != 4) begin
      fail($sformatf("ODU 0: %0d empty answers while the reader fell back behind working 4 words late, expected 4",
                     empties[0] - empties_before));
    end
    check_delay(0, "working joined");

    // one working word lost: out of multiframe at the next marker, back one frame later
    @(negedge clk_core);
    delay[W][0] -= 1;
    await_status(0, 32'h0000_0004, 32'h0000_0000, 2 * 16 * NUM_SLOT, "working lost a word", value);
    await_status(0, 32'h0000_001D, 32'h0000_001D, 7 * 16 * NUM_SLOT + 3 * visit + 100, "working rejoined 3 words behind",
                 value);
    cycles(2 * NUM_SLOT);
    check_delay(0, "working rejoined");
    check_count(0, 0, 0, "working rejoined");

    command(0, CMD_MS_W);
    sel[0] = W;
    allow_boundary[0] = 1;
    await_status(0, 32'h0000_0003, 32'h0000_0000, 5 * 16 * NUM_SLOT, "MS-W", value);
    cycles(5 * NUM_SLOT);
    check_count(0, 1, 0, "MS-W");
    check_output(0, "MS-W");
    report(one);
  endtask

  // 8. A reader load in a round of several slots. Eight ODUs on 2 slots 40
  // apart, working alone, each request 35 cycles after working's word of its
  // slot, so a load often falls between the two. Protect then joins 4 words
  // behind and is selected: no word lost or repeated, and no re-centre.
  task automatic case_load();
    int list[$] = '{0, 1, 2, 3, 4, 5, 6, 7};
    phase[EG] = SLOTS - 35;
    foreach (list[i]) begin
      traffic(list[i], 16, 15 * i, 2, 4, MODE_ON, MODE_OFF);
      map_slots(list[i], '{i, i + 40});
      sel[list[i]] = W;
    end
    foreach (list[i]) begin
      enable(list[i], 0);
    end
    await_all(list, 32'h0000_0005, 32'h0000_0004, 1, 8000, "working alone in service");
    foreach (list[i]) begin
      clear_count(list[i]);
      allow_empty[list[i]] = 1;
      mode[P][list[i]] = MODE_ON;
    end
    await_all(list, 32'h0000_001F, 32'h0000_001C, 0, 8000, "protect joined 4 words behind");
    foreach (list[i]) begin
      allow_empty[list[i]] = 0;
    end
    cycles(2 * NUM_SLOT);
    foreach (list[i]) begin
      check_delay(list[i], "protect joined");
      command(list[i], CMD_MS_P);
      sel[list[i]] = P;
      allow_boundary[list[i]] = 1;
    end
    await_all(list, 32'h0000_0003, 32'h0000_0001, 0, 4 * 16 * 40, "MS-P");
    cycles(4 * NUM_SLOT);
    foreach (list[i]) begin
      check_count(list[i], 1, 0, "MS-P after the join");
      check_output(list[i], "MS-P after the join");
    end
    report(list);
  endtask

  // 1, with a forced switch. FS-P is written as the ODUs are enabled, and
  // working reaches multiframe first and alone (one and two words ahead, or
  // 20 cycles earlier in the round). The ODU must still come into service
  // and answer protect's words within six frames.
  task automatic case_forced();
    int list[$] = '{0, 1, 2};
    int slots[3] = '{6, 36, 66};
    int lag[3] = '{1, 2, 0};
    longint visit;
    phase[W] = 20;
    foreach (list[i]) begin
      traffic(list[i], 16, 50 * i, 0, lag[i], MODE_ON, MODE_ON);
      map_slots(list[i], '{slots[i]});
      sel[list[i]] = P;
      allow_empty[list[i]] = 1;
    end
    foreach (list[i]) begin
      enable(list[i], 0);
      command(list[i], CMD_FS_P);
    end
    await_all(list, 32'h0000_000D, 32'h0000_000D, 1, 6 * 16 * NUM_SLOT, "forced to protect before service");

    // three equal signature comparisons in a row, four frames at most for pairs
    // within a frame, and two visit periods
    visit = 12 * list.size() + NUM_ODU - list.size() + 16 + 66;
    await_all(list, 32'h0000_001F, 32'h0000_001D, 1, 4 * 16 * NUM_SLOT + 2 * visit + 100, "pair hitless after the join");
    foreach (list[i]) begin
      allow_empty[list[i]] = 0;
      clear_count(list[i]);
    end
    cycles(4 * NUM_SLOT);
    foreach (list[i]) begin
      check_delay(list[i], "after the join");
      check_count(list[i], 0, 0, "after the join");
      check_output(list[i], "after the join");
    end
    report(list);
  endtask

  // The reader stops while the selected copy is out of service. ODU 0 runs
  // working alone on 8 slots, ODUs 1 and 2 are hitless pairs on 4 slots with
  // working selected. One marker a word late takes a copy out of multiframe
  // until three good markers follow: working of ODU 0, protect of ODU 1, which
  // is then forced to protect while out, and working of ODU 2 while SF stands
  // on protect. Egress must answer empty until the selected copy is back and
  // has written two rounds, then carry its new words. A restart after an outage
  // alone counts a hit. The forced switch counts its own, and the start after it
  // none. The readers of ODUs 1 and 2 start from the lag copy, a round behind.
  task automatic case_outage_guard();
    int list[$] = '{0, 1, 2};
    int alone[$] = '{0};
    int pairs[$] = '{1, 2};
    int outage_side[3] = '{W, P, W};
    int switches[3] = '{0, 1, 0};
    int hits[3] = '{1, 1, 1};
    int start_lag[3] = '{0, 1, 1};
    longint since[$];
    longint ready[$];
    int empties_before[$];
    longint visit;
    int late;
    int restart;
    int o;
    int side;
    logic [31:0] value;
    traffic(0, 16, 30, 0, 0, MODE_ON, MODE_OFF);
    traffic(1, 16, 90, 1, 0, MODE_ON, MODE_OFF);
    traffic(2, 16, 150, 0, 1, MODE_ON, MODE_OFF);
    map_slots(0, '{2, 12, 22, 32, 42, 52, 62, 72});
    map_slots(1, '{5, 25, 45, 65});
    map_slots(2, '{8, 28, 48, 68});
    foreach (list[i]) begin
      sel[list[i]] = W;
      allow_empty[list[i]] = 1;
      enable(list[i], 0);
    end
    protect_after_working(pairs);
    await_all(alone, 32'h0000_0005, 32'h0000_0004, 1, 4000, "working alone in service");
    await_all(pairs, 32'h0000_001F, 32'h0000_001C, 1, 8000, "pair hitless on working");
    defects(2, 0, 0, 1, 0);
    foreach (list[i]) begin
      clear_count(list[i]);
    end

    // One late marker on each. The three copies realign together, so one sweep
    // may hold three seeding visits.
    visit = visit_period(list.size(), list.size());
    foreach (list[i]) begin
      o = list[i];
      side = outage_side[i];
      late = frame_start_after(side, o, frame_len[o]);
      restart = late + 3 * frame_len[o] + odu_slots[o];
      late_mark[side][o] = late;
      note($sformatf("ODU %0d: %s marker of word %0d one word late, last word answered %0d", o, side_name(side), late,
                     last_word[o]));
      expect_hit(o, side, restart);
      never_written(o, side, side == P ? 0 : late + 2, restart, "taken out of service or before the restart");
      since.push_back(send_cycle(side, o, late + 1));
      ready.push_back(send_cycle(side, o, late + 3 * frame_len[o]) + restart_window(visit, start_lag[i]));
      empties_before.push_back(empties[o]);
    end

    // ODU 1 forced to protect while protect is out
    await_status(1, 32'h0000_0008, 32'h0000_0000, 6 * 4 * NUM_SLOT, "protect of ODU 1 out after its late marker", value);
    note($sformatf("ODU 1: FS-P written with protect out of service (status %h)", value));
    command(1, CMD_FS_P);
    sel[1] = P;
    await_status(1, 32'h0000_000B, 32'h0000_0001, 1000, "forced to protect while protect is out", value);

    await_resumed(list, since, ready, empties_before, "after the outage");
    cycles(3 * NUM_SLOT);
    foreach (list[i]) begin
      o = list[i];
      check_count(o, switches[i], hits[i], "after the outage");
      check_output(o, "after the outage");
    end
    report(list);
  endtask

  // No answer after a reader start may carry a word that the start copy did not
  // write. First ODU 2 on 4 slots: working in service, protect joins 54 rounds
  // ahead (a long pair, so protect writes nothing while unselected), then FS-P,
  // which switches at once and stops the reader until protect has written two
  // rounds. Then ODUs 0 and 1 on 8 slots with 16-word frames
  // are started afresh in two trials, both copies in one cycle with protect
  // 1, 3, 5 or 7 rounds ahead, so that protect aligns a round before working.
  // Each trial numbers its words anew, so a word left in the ring from before
  // the start is caught.
  task automatic case_load_written();
    int long_one[$] = '{2};
    int list[$] = '{0, 1};
    int trials = 2;
    longint since[$];
    longint ready[$];
    int empties_before[$];
    int o;
    longint at;
    logic [31:0] value;
    traffic(2, 16, 70, 0, -54, MODE_ON, MODE_OFF);
    map_slots(2, '{4, 24, 44, 64});
    sel[2] = W;
    allow_empty[2] = 1;
    enable(2, 0);
    await_all(long_one, 32'h0000_0005, 32'h0000_0004, 1, 4000, "working alone in service");
    mode[P][2] = MODE_ON;
    await_all(long_one, 32'h0000_002C, 32'h0000_002C, 0, 6000, "protect joined 54 rounds ahead");
    clear_count(2);
    expect_hit(2, P, max_sent[P][2] + 1);
    never_written(2, P, 0, max_sent[P][2] + 1, "taken while unselected in a long pair");
    note($sformatf("ODU 2: FS-P written with protect at word %0d, working at %0d", max_sent[P][2], max_sent[W][2]));
    command(2, CMD_FS_P);
    sel[2] = P;
    await_status(2, 32'h0000_0003, 32'h0000_0001, 2000, "FS-P on a long pair", value);

    // restart from protect, the selected copy of a long pair
    since.push_back(cyc);
    ready.push_back(cyc + restart_window(visit_period(long_one.size()), 0));
    empties_before.push_back(empties[2]);
    await_resumed(long_one, since, ready, empties_before, "FS-P on a long pair");
    cycles(2 * NUM_SLOT);
    check_count(2, 1, 1, "FS-P on a long pair");
    check_output(2, "FS-P on a long pair");
    report(long_one);
    disable_odu(2);

    // first loads
    map_slots(0, '{2, 12, 22, 32, 42, 52, 62, 72});
    map_slots(1, '{7, 17, 27, 37, 47, 57, 67, 77});
    for (int t = 0; t < trials; t++) begin
      foreach (list[i]) begin
        o = list[i];
        if (t > 0) begin
          disable_odu(o);
        end
        clear_odu(o);
        base[o] = 2_000_000 + 100_000 * t + 4000 * o;
        traffic(o, 16, (53 * t + 97 * o) % 256, 1 + 2 * ((t + 2 * o) % 4), 0, MODE_OFF, MODE_OFF);
        sel[o] = -1;
        allow_empty[o] = 1;
        enable(o, 0);
      end
      foreach (list[i]) begin
        o = list[i];
        at = next_marker(P, o, cyc + 20 + 29 * ((t + o) % 5));
        wait_until(at - 5);
        @(negedge clk_core);
        mode[W][o] = MODE_ON;
        mode[P][o] = MODE_ON;
        never_written(o, W, 0, round_word(W, o, at), "left in the ring from before the start");
        never_written(o, P, 0, round_word(P, o, at), "left in the ring from before the start");
      end
      await_all(list, 32'h0000_0000, 32'h0000_0000, 1, 4000, $sformatf("trial %0d: both copies started", t));
      cycles(3 * NUM_SLOT);
    end
    foreach (list[i]) begin
      check_output(list[i], "first loads");
    end
    report(list);
  endtask

  // A selected copy falls silent with SF reported. ODU 0: working selected and
  // a round behind, silent, then SF on working. ODU 1: protect selected by
  // FS-P before service and a clear, a round ahead, silent, then SF on
  // protect. ODU 2: FS-P at boundary power 6 leaves a switch to protect
  // pending, then working (a round ahead) falls silent and SF on it follows.
  // Each pending switch must end with a hit once the distance passes 49 k
  // words, and egress must then carry the other copy's new words once the
  // reader starts again, from the new copy of what is now a long pair.
  task automatic case_silent_pending();
    int list[$] = '{0, 1, 2};
    int one[$];
    int silent[3] = '{W, P, W};
    int silent_leads[3] = '{-1, 1, 1};
    int sf_order[3] = '{2, 0, 1};
    int sf_after[3] = '{120, 150, 250};
    longint since[$];
    longint ready[$];
    int empties_before[$];
    longint quiet;
    longint deadline[3];
    bit done[3];
    bit all;
    int o;
    int other;
    int seen;
    logic [31:0] value;
    traffic(0, 16, 40, 1, 0, MODE_ON, MODE_OFF);
    traffic(1, 16, 100, 1, 0, MODE_ON, MODE_ON);
    traffic(2, 20, 70, 0, 1, MODE_ON, MODE_OFF);
    map_slots(0, '{1, 21, 41, 61});
    map_slots(1, '{3, 23, 43, 63});
    map_slots(2, '{6, 26, 46, 66});
    foreach (list[i]) begin
      allow_empty[list[i]] = 1;
    end
    sel[0] = W;
    sel[1] = P;
    sel[2] = W;
    enable(0, 1);
    enable(1, 2);
    command(1, CMD_FS_P);
    enable(2, 6);
    one = '{0, 2};
    protect_after_working(one);
    one = '{0};
    await_all(one, 32'h0000_001F, 32'h0000_001C, 1, 8000, "pair hitless on working");
    one = '{1};
    await_all(one, 32'h0000_001F, 32'h0000_001D, 1, 8000, "pair hitless on protect after FS-P");
    one = '{2};
    await_all(one, 32'h0000_001F, 32'h0000_001C, 1, 8000, "pair hitless on working");
    command(1, CMD_CLEAR);
    foreach (list[i]) begin
      clear_count(list[i]);
    end
    command(2, CMD_FS_P);
    await_status(2, 32'h0000_0003, 32'h0000_0002, 2000, "FS-P pending at boundary power 6", value);

    // silent from the start of a round, for good
    foreach (list[i]) begin
      o = list[i];
      lost_from[silent[i]][o] = round_word(silent[i], o, cyc) + 2 * odu_slots[o];
      lost_to[silent[i]][o] = 32'h7FFF_FFFF;
    end
    quiet = cyc + 3 * NUM_SLOT;
    foreach (sf_order[n]) begin
      o = sf_order[n];
      other = 1 - silent[o];
      wait_until(quiet + sf_after[n]);
      note($sformatf("ODU %0d: %s silent from word %0d, SF on it", o, side_name(silent[o]), lost_from[silent[o]][o]));
      expect_hit(o, other, max_sent[other][o] + 1);
      defects(o, silent[o] == W, 0, silent[o] == P, 0);
      deadline[o] = quiet + (LONG_LIMIT + 3 + silent_leads[o]) * NUM_SLOT + 400;
    end

    // each pending switch ends with a hit
    foreach (list[i]) begin
      done[i] = 0;
      since.push_back(0);
      ready.push_back(0);
      empties_before.push_back(0);
    end
    all = 0;
    while (!all) begin
      all = 1;
      foreach (list[i]) begin
        if (!done[i]) begin
          o = list[i];
          other = 1 - silent[i];
          seen = max_sent[other][o];
          status(o, value);
          if (!value[1] && int'(value[ST_SEL_P]) == other) begin
            note($sformatf("ODU %0d: status %h %0d cycles after the silence began", o, value, cyc - quiet));
            done[i] = 1;
            sel[o] = other;
          end else if (cyc > deadline[i]) begin
            fail($sformatf("ODU %0d: status %h %0d cycles after the selected %s copy fell silent, expected %s selected and no switch pending",
                           o, value, cyc - quiet, side_name(silent[i]), side_name(other)));
            done[i] = 1;
          end
          if (done[i]) begin
            since[i] = cyc;
            ready[i] = cyc + restart_window(visit_period(list.size()), 0);
            empties_before[i] = empties[o];
          end else if (hit_pending[o] && seen + 1 > hit_from[o]) begin
            hit_from[o] = seen + 1;
          end
          all = all && done[i];
        end
      end
    end
    await_resumed(list, since, ready, empties_before, "selected copy silent");
    cycles(2 * NUM_SLOT);
    foreach (list[i]) begin
      o = list[i];
      check_count(o, 1, 1, "selected copy silent");
      check_output(o, "selected copy silent");
    end
    report(list);
  endtask

  // A far pair must not read hitless before its signature check has agreed.
  // Three ODUs on 8 slots with 16-word frames and working in service; protect
  // joins 256 - j frames ahead (j = 1, 3, 6), which MFAS reads as j frames
  // behind. Markers of frames 256 apart carry different signatures. FS-P is
  // written once the pair reads long or hitless, and must switch with a hit
  // onto protect's new words. The command acts at the next visit, and the reader
  // starts again from protect, the selected copy of a far pair.
  task automatic case_far_trust();
    int list[$] = '{0, 1, 2};
    int frames_off[3] = '{1, 3, 6};
    longint since[$];
    longint ready[$];
    int empties_before[$];
    longint visit;
    longint joined;
    longint limit[3];
    bit done[3];
    bit all;
    int o;
    logic [31:0] value;
    foreach (list[i]) begin
      o = list[i];
      traffic(o, 16, 60 * i + 20, 0, -2 * (256 - frames_off[i]), MODE_ON, MODE_OFF);
      sig_frame[o] = 16;
      sel[o] = W;
      allow_empty[o] = 1;
    end
    map_slots(0, '{0, 10, 20, 30, 40, 50, 60, 70});
    map_slots(1, '{3, 13, 23, 33, 43, 53, 63, 73});
    map_slots(2, '{6, 16, 26, 36, 46, 56, 66, 76});
    foreach (list[i]) begin
      enable(list[i], 0);
    end
    await_all(list, 32'h0000_0005, 32'h0000_0004, 1, 4000, "working alone in service");
    foreach (list[i]) begin
      clear_count(list[i]);
    end
    joined = cyc;
    visit = visit_period(list.size());
    foreach (list[i]) begin
      mode[P][list[i]] = MODE_ON;
      limit[i] = joined + (2 * frames_off[i] + 7) * 2 * NUM_SLOT + 400;
      done[i] = 0;
      since.push_back(0);
      ready.push_back(0);
      empties_before.push_back(0);
    end
    all = 0;
    while (!all) begin
      all = 1;
      foreach (list[i]) begin
        if (!done[i]) begin
          o = list[i];
          status(o, value);
          if (value[ST_HITLESS]) begin
            fail($sformatf("ODU %0d: status %h reads hitless with protect %0d frames ahead, before any signatures agreed", o,
                           value, 256 - frames_off[i]));
          end
          if (value[ST_HITLESS] || value[ST_LONG] || cyc > limit[i]) begin
            if (!value[ST_HITLESS] && !value[ST_LONG]) begin
              fail($sformatf("ODU %0d: status %h %0d cycles after protect joined %0d frames ahead, expected long", o, value,
                             cyc - joined, 256 - frames_off[i]));
            end
            expect_hit(o, P, max_sent[P][o] + 1);
            note($sformatf("ODU %0d: FS-P written at status %h, last word answered %0d", o, value, last_word[o]));
            since[i] = cyc;
            empties_before[i] = empties[o];
            command(o, CMD_FS_P);
            sel[o] = P;
            ready[i] = cyc + visit + restart_window(visit, 0);
            done[i] = 1;
          end
          all = all && done[i];
        end
      end
    end
    foreach (list[i]) begin
      await_status(list[i], 32'h0000_0003, 32'h0000_0001, 2000, "FS-P on a far pair", value);
    end
    await_resumed(list, since, ready, empties_before, "FS-P on a far pair");
    cycles(2 * NUM_SLOT);
    foreach (list[i]) begin
      o = list[i];
      check_count(o, 1, 1, "FS-P on a far pair");
      check_output(o, "FS-P on a far pair");
    end
    report(list);
  endtask

  // The selected copy loses whole frames and comes back with its frame length
  // intact and its MFAS jumped, with SF on it meanwhile. ODU 0: working
  // selected and a round ahead, silent for 3 frames. ODU 1: protect selected by
  // FS-P before service and a clear, three rounds ahead, silent for 7 frames.
  // The marker that comes back takes the copy out of multiframe, so the pending
  // switch ends with a hit at the next visit, the reader starts again on the
  // other copy without another, and egress must carry none of the words twice or
  // skip any unseen.
  task automatic case_frames_lost();
    int list[$] = '{0, 1};
    int one[$];
    int silent[2] = '{W, P};
    int lost_frames[2] = '{3, 7};
    longint deadline[2];
    longint since[$];
    longint ready[$];
    int empties_before[$];
    longint visit;
    bit done[2];
    bit all;
    int o;
    int side;
    int other;
    logic [31:0] value;
    traffic(0, 16, 10, 0, 1, MODE_ON, MODE_OFF);
    traffic(1, 16, 130, 3, 0, MODE_ON, MODE_ON);
    map_slots(0, '{1, 11, 21, 31, 41, 51, 61, 71});
    map_slots(1, '{4, 14, 24, 34, 44, 54, 64, 74});
    sel[0] = W;
    sel[1] = P;
    foreach (list[i]) begin
      allow_empty[list[i]] = 1;
    end
    enable(0, 0);
    enable(1, 0);
    command(1, CMD_FS_P);
    one = '{0};
    protect_after_working(one);
    await_all(one, 32'h0000_001F, 32'h0000_001C, 1, 8000, "pair hitless on working");
    one = '{1};
    await_all(one, 32'h0000_001F, 32'h0000_001D, 1, 8000, "pair hitless on protect after FS-P");
    command(1, CMD_CLEAR);
    foreach (list[i]) begin
      clear_count(list[i]);
    end

    // whole frames lost from a frame start, SF soon after it
    foreach (list[i]) begin
      o = list[i];
      side = silent[i];
      lost_from[side][o] = frame_start_after(side, o, frame_len[o]);
      lost_to[side][o] = lost_from[side][o] + lost_frames[i] * frame_len[o];
    end
    foreach (list[i]) begin
      o = list[i];
      side = silent[i];
      other = 1 - side;
      while (round_word(side, o, cyc) < lost_from[side][o]) begin
        @(posedge clk_core);
      end
      cycles(100);
      note($sformatf("ODU %0d: %s silent from word %0d to word %0d, SF on it", o, side_name(side), lost_from[side][o],
                     lost_to[side][o] - 1));
      expect_hit(o, other, max_sent[other][o] + 1);
      defects(o, side == W, 0, side == P, 0);
    end

    // The copy comes back, and the other copy's words follow. The other ODU's copy
    // can realign meanwhile, so one sweep may hold a seeding visit.
    visit = visit_period(list.size(), 1);
    foreach (list[i]) begin
      o = list[i];
      side = silent[i];
      other = 1 - side;
      while (round_word(side, o, cyc) < lost_to[side][o]) begin
        @(posedge clk_core);
      end
      if (hit_pending[o]) begin
        hit_from[o] = max_sent[other][o] + 1;
      end
      since.push_back(cyc);
      ready.push_back(send_cycle(side, o, lost_to[side][o]) + visit + restart_window(visit, 0));
      empties_before.push_back(empties[o]);
      deadline[i] = cyc + 1000;
      done[i] = 0;
    end
    all = 0;
    while (!all) begin
      all = 1;
      foreach (list[i]) begin
        if (!done[i]) begin
          o = list[i];
          other = 1 - silent[i];
          status(o, value);
          if (!value[1] && int'(value[ST_SEL_P]) == other) begin
            done[i] = 1;
          end else if (cyc > deadline[i]) begin
            fail($sformatf("ODU %0d: status %h after the %s copy came back with %0d frames lost, expected %s selected and no switch pending",
                           o, value, side_name(silent[i]), lost_frames[i], side_name(other)));
            done[i] = 1;
          end
          if (done[i]) begin
            sel[o] = other;
          end
          all = all && done[i];
        end
      end
    end
    await_resumed(list, since, ready, empties_before, "frames lost");
    cycles(3 * NUM_SLOT);
    foreach (list[i]) begin
      o = list[i];
      check_count(o, 1, 1, "frames lost");
      check_output(o, "frames lost");
    end
    report(list);
  endtask

  // A seeding visit that reverses the lead. Protect's calendar runs 36 cycles
  // behind working's, and each ODU takes consecutive slots, so its words of a
  // round come in one burst per copy. ODUs 0 to 3 (2 to 4 slots): working in
  // service, then protect joins 49 rounds ahead in content, which is 49 rounds
  // less 36 cycles. ODUs 4 to 6 (3 and 4 slots), held on protect by FS-P:
  // protect leads by 44 cycles, then working slips 49 rounds ahead, leaves
  // multiframe and rejoins 49 rounds less 44 cycles ahead. Each pair is at most
  // 49 k words apart, so it must never read long, and no hit may be counted.
  task automatic case_lead_flip();
    int list[$] = '{0, 1, 2, 3, 4, 5, 6};
    int first[$] = '{0, 1, 2, 3};
    int joining[7] = '{P, P, P, P, W, W, W};
    int slot_sets[7][$];
    int stage[7];
    longint joined_at[7];
    longint start;
    int watch_cycles = 900;
    int o;
    int k;
    int seen;
    bit all;
    logic [31:0] value;
    slot_sets[0] = '{0, 1};
    slot_sets[1] = '{10, 11, 12};
    slot_sets[2] = '{20, 21, 22, 23};
    slot_sets[3] = '{31, 32, 33, 34};
    slot_sets[4] = '{44, 45, 46};
    slot_sets[5] = '{56, 57, 58, 59};
    slot_sets[6] = '{68, 69, 70, 71};
    phase[P] = SLOTS - 36;
    foreach (list[i]) begin
      o = list[i];
      if (joining[i] == P) begin
        traffic(o, 16, 33 * i + 5, 0, 1 - LONG_LIMIT, MODE_ON, MODE_OFF);
        sel[o] = W;
      end else begin
        traffic(o, 16, 33 * i + 5, 0, 0, MODE_ON, MODE_ON);
        sel[o] = P;
      end
      map_slots(o, slot_sets[i]);
      allow_empty[o] = 1;
    end
    foreach (list[i]) begin
      enable(list[i], 0);
      if (joining[i] == W) begin
        command(list[i], CMD_FS_P);
      end
      stage[i] = 0;
    end
    protect_after_working(first);

    // stage 0: first copy in service; 1: joining copy out (slips only); 2: waiting
    // for the join; 3: watching
    start = cyc;
    all = 0;
    while (!all && cyc - start < 12000) begin
      all = 1;
      foreach (list[i]) begin
        o = list[i];
        k = odu_slots[o];
        if (stage[i] < 4) begin
          status(o, value);
          case (stage[i])
            0: begin
              if (joining[i] == P && value[ST_W_IN]) begin
                clear_count(o);
                stage[i] = 2;
              end else if (joining[i] == W && value[ST_W_IN] && value[ST_P_IN] && value[7] && value[ST_SEL_P]) begin
                ev_marks[W][o] = 0;
                ev_rounds[W][o] = 1;
                ev_delta[W][o] = -LONG_LIMIT;
                ev_active[W][o] = 1;
                stage[i] = 1;
              end
            end
            1: begin
              if (!value[ST_W_IN]) begin
                clear_count(o);
                stage[i] = 2;
              end
            end
            2: begin
              if (value[ST_W_IN] && value[ST_P_IN]) begin
                joined_at[i] = cyc;
                allow_empty[o] = 0;
                seen = int'(value[31:16]);
                note($sformatf("ODU %0d: the %s copy joined, status %h", o, side_name(joining[i]), value));
                if (seen < (LONG_LIMIT - 1) * k || seen > LONG_LIMIT * k) begin
                  fail($sformatf("ODU %0d: delay reads %0d words after the %s copy joined, expected %0d to %0d", o, seen,
                                 side_name(joining[i]), (LONG_LIMIT - 1) * k, LONG_LIMIT * k));
                end
                stage[i] = 3;
              end
            end
            default: begin
              if (cyc - joined_at[i] > watch_cycles) begin
                stage[i] = 4;
              end
            end
          endcase
          if (stage[i] >= 2 && value[ST_LONG]) begin
            fail($sformatf("ODU %0d: status %h reads long after the %s copy joined %0d rounds ahead, a pair at most %0d words apart",
                           o, value, side_name(joining[i]), LONG_LIMIT, LONG_LIMIT * k));
            stage[i] = 4;
          end
        end
        all = all && stage[i] == 4;
      end
    end
    foreach (list[i]) begin
      o = list[i];
      if (stage[i] != 4) begin
        fail($sformatf("ODU %0d: the %s copy never joined 49 rounds ahead (stage %0d)", o, side_name(joining[i]), stage[i]));
      end
      check_count(o, 0, 0, "lead reversed by the join");
      check_output(o, "lead reversed by the join");
    end
    report(list);
  endtask

  // A stop of the reader that meets a request of its ODU must answer that request
  // empty. Both parts run on a calendar round of 8 cycles, in which each bank comes
  // once, so the ODU's words and requests come several times faster than on the
  // 80-slot round and every cycle of the round can be met.
  //
  // First 8 trials of a pending switch that ends with a hit. ODU 0 on slots 7, 8,
  // 14, 29, 51 and 52 with 16-word frames, a hitless pair with working selected and
  // a round behind, FS-P pending at boundary power 6. Working falls silent at a
  // round start, so the reader waits for its next rank-0 word, and SF on working
  // follows. The first visit that finds the pair long ends the switch with a hit.
  // Each trial starts from power-on with the same inputs and only the mapper's phase
  // moved by one, so the stop comes in the same cycle every time, and in one of the
  // trials the rank-0 request meets it.
  localparam int STOP_TRIALS = 8;
  localparam longint STOP_COMMAND_AT = 1080;

  task automatic stop_pending_trial(input int trial);
    int one[$] = '{0};
    int slots[$] = '{7, 8, 14, 29, 51, 52};
    int frame = 16;
    int word;
    int seen;
    longint quiet;
    longint deadline;
    longint since[$];
    longint ready[$];
    int empties_before[$];
    bit done;
    logic [31:0] value;
    power_on();
    short_calendar(slots, 8);
    phase[EG] = trial;
    check_age = 1;
    case_label = $sformatf("%s, trial %0d", case_name, trial);

    // Words are numbered afresh in each trial, in whole multiples of 256 frames, so
    // that the markers and MFAS values stay as they were and a word left in the
    // ring from an earlier trial is caught. MFAS is 1 at the command, so the
    // boundary lies 63 frames ahead.
    traffic(0, frame, 0, 1, 0, MODE_ON, MODE_OFF);
    base[0] = 3_000_000 + 256 * frame * trial;
    word = round_word(P, 0, STOP_COMMAND_AT);
    mfas0[0] = ((1 - word / frame) % 256 + 256) % 256;
    map_slots(0, slots);
    sel[0] = W;
    allow_empty[0] = 1;
    enable(0, 6);
    protect_after_working(one);
    await_all(one, 32'h0000_001F, 32'h0000_001C, 0, 1200, "pair hitless on working");
    if (cyc >= STOP_COMMAND_AT) begin
      fail($sformatf("pair hitless only at cycle %0d, after the command is due", cyc));
    end
    clear_count(0);
    wait_until(STOP_COMMAND_AT);
    command(0, CMD_FS_P);
    await_status(0, 32'h0000_0003, 32'h0000_0002, 400, "FS-P pending at boundary power 6", value);

    // silent from a round start, for good
    lost_from[W][0] = round_word(W, 0, cyc) + 2 * odu_slots[0];
    lost_to[W][0] = 32'h7FFF_FFFF;
    quiet = send_cycle(W, 0, lost_from[W][0]);
    wait_until(quiet + 100);
    expect_hit(0, P, max_sent[P][0] + 1);
    defects(0, 1, 0, 0, 0);

    // the pending switch ends with a hit
    deadline = quiet + (LONG_LIMIT + 2) * round_len + 2 * visit_period(1) + 200;
    done = 0;
    while (!done) begin
      seen = max_sent[P][0];
      status(0, value);
      if (!value[1] && value[ST_SEL_P]) begin
        done = 1;
      end else if (cyc > deadline) begin
        fail($sformatf("status %h %0d cycles after working fell silent, expected protect selected and no switch pending",
                       value, cyc - quiet));
        done = 1;
      end else if (seen + 1 > hit_from[0]) begin
        hit_from[0] = seen + 1;
      end
    end
    sel[0] = P;
    since.push_back(cyc);
    ready.push_back(cyc + restart_window(visit_period(1), 0));
    empties_before.push_back(empties[0]);
    await_resumed(one, since, ready, empties_before, "working silent with FS-P pending");
    cycles(4 * round_len);
    check_count(0, 1, 1, "working silent with FS-P pending");
    check_output(0, "working silent with FS-P pending");
    report(one);
  endtask

  // Then 8 trials of an immediate switch. ODU 0 on 8 slots, one in each position
  // of the round, working in service and protect joining 50 rounds ahead, a long
  // pair. Working then carries no word for 24 rounds and moves 24 rounds later
  // (no word lost), so the reader waits for its next rank-0 word, and FS-P is
  // written in the gap. The trials differ only in the mapper's phase, as above.
  // The last trial goes on with switches by turns, FS-W and FS-P, on a running
  // reader, which every cycle's request meets.
  localparam longint STOP_GAP_AT = 920;
  localparam int STOP_GAP_ROUNDS = 24;
  localparam int STOP_TURNS = 4;

  task automatic stop_switch_trial(input int trial);
    int one[$] = '{0};
    int slots[$] = '{3, 12, 21, 30, 39, 48, 57, 66};
    int side;
    longint since[$];
    longint ready[$];
    int empties_before[$];
    logic [31:0] value;
    power_on();
    short_calendar(slots, 8);
    phase[EG] = trial;
    check_age = 1;
    case_label = $sformatf("%s, switch trial %0d", case_name, trial);
    traffic(0, 16, 40, 0, -50, MODE_ON, MODE_OFF);
    base[0] = 5_000_000 + 256 * 16 * trial;
    map_slots(0, slots);
    sel[0] = W;
    allow_empty[0] = 1;
    enable(0, 0);
    await_all(one, 32'h0000_0005, 32'h0000_0004, 0, 1000, "working alone in service");
    mode[P][0] = MODE_ON;
    await_all(one, 32'h0000_002C, 32'h0000_002C, 0, 1000, "protect joined 50 rounds ahead");
    if (cyc >= STOP_GAP_AT) begin
      fail($sformatf("protect joined only at cycle %0d, after the gap is due", cyc));
    end
    clear_count(0);

    // gap from a round start, FS-P in it
    wait_until(STOP_GAP_AT);
    @(negedge clk_core);
    silent_rounds[W][0] = STOP_GAP_ROUNDS;
    cycles(2 * int'(round_len));
    side = P;
    for (int n = 0; n <= (trial == STOP_TRIALS - 1 ? STOP_TURNS : 0); n++) begin
      expect_hit(0, side, max_sent[side][0] + 1);
      allow_empty[0] = 1;
      since = '{cyc};
      empties_before = '{empties[0]};
      command(0, side == P ? CMD_FS_P : CMD_FS_W);
      sel[0] = side;
      await_status(0, 32'h0000_0003, 32'(side), 2 * int'(visit_period(1)) + 200, $sformatf("FS to %s", side_name(side)),
                   value);
      ready = '{cyc + restart_window(visit_period(1), 0)};
      await_resumed(one, since, ready, empties_before, $sformatf("switch %0d to %s", n, side_name(side)));
      cycles(int'(visit_period(1)));
      check_count(0, n + 1, n + 1, $sformatf("switch %0d to %s", n, side_name(side)));
      side = 1 - side;
    end
    check_output(0, "forced switches of a long pair");
    report(one);
  endtask

  task automatic case_stop_request();
    for (int trial = 0; trial < STOP_TRIALS; trial++) begin
      stop_pending_trial(trial);
    end
    for (int trial = 0; trial < STOP_TRIALS; trial++) begin
      stop_switch_trial(trial);
    end
  endtask

  // Each slot of a pool written `value` at every phase against its working word,
  // then `restore` again
  task automatic rename_sweep(input int pool[$], input logic [31:0] value, input logic [31:0] restore, input string what);
    bit covered[2][16];
    int left;
    int pick;
    int ahead;
    int band;
    real fraction;
    longint start;
    left = 2 * 16;
    start = cyc;
    foreach (covered[b, d]) begin
      covered[b][d] = 0;
    end

    // A write crosses into the core on an edge that depends on where in the core
    // cycle it is raised, so each phase is met from two parts of the cycle, one of
    // which holds no such step.
    while (left > 0) begin
      @(negedge clk_cfg);
      fraction = ($realtime - clock_start - core_low_ns) / period_ns;
      fraction = fraction - $floor(fraction);
      band = fraction >= 0.1 && fraction < 0.35 ? 0 : fraction >= 0.6 && fraction < 0.85 ? 1 : -1;
      pick = -1;
      if (band >= 0) begin
        foreach (pool[i]) begin
          ahead = int'(((longint'(calendar_pos[pool[i]]) - cyc - phase[W]) % round_len + round_len) % round_len);
          if (pick < 0 && !covered[band][ahead]) begin
            pick = pool[i];
            covered[band][ahead] = 1;
          end
        end
      end
      if (pick >= 0) begin
        reg_write(A_SLOT_MAP + 16'(pick), value, 1);
        reg_write(A_SLOT_MAP + 16'(pick), restore);
        left--;
      end
      if (cyc - start > 20000) begin
        fail($sformatf("%s: %0d phases left uncovered", what, left));
        break;
      end
    end
    note($sformatf("%s: %0d writes over %0d cycles", what, 2 * (2 * 16 - left), cyc - start));
  endtask

  // SLOT_MAP writes that clear [7] of a slot whose row names a disabled ODU, while
  // the slot carries words, at every phase of the write against the slot's word.
  // The calendar round has 16 positions: ODU 0 on slots 16 and 44, ODU 5 on 2,
  // 21, 34 and 62, ODU 23 on 11, 22, 25 and 63, and filler words in the six free
  // slots 1, 7, 12, 24, 43 and 53. Protect runs a round behind working and 8
  // cycles earlier in the round. ODU 23 is disabled with its words still arriving.
  // The free slots are then written 0x80 | 31 (ODU 31 is never enabled) and each is
  // renamed to ODU 5 alone, and ODU 23's slots are written 0 and mapped to it again.
  // No live ODU may take a word it did not send, and every word of these slots must
  // be counted as unprovisioned.
  task automatic case_slot_clear();
    int list[$] = '{0, 5};
    int every[$] = '{0, 5, 23};
    int free_slots[$] = '{1, 7, 12, 24, 43, 53};
    int gone_slots[$] = '{11, 22, 25, 63};
    int order[16] = '{16, 1, 2, 11, 12, 21, 22, 7, 24, 25, 34, 43, 44, 53, 62, 63};
    int slots[$];
    logic [31:0] value;
    logic [31:0] drop[2];
    foreach (order[i]) begin
      slots.push_back(order[i]);
    end
    short_calendar(slots, 16);
    phase[P] = 8;
    traffic(0, 16, 20, 0, 1, MODE_ON, MODE_ON);
    traffic(5, 16, 90, 0, 1, MODE_ON, MODE_ON);
    traffic(23, 16, 160, 0, 1, MODE_ON, MODE_ON);
    map_slots(0, '{16, 44});
    map_slots(5, '{2, 21, 34, 62});
    map_slots(23, gone_slots);
    foreach (every[i]) begin
      sel[every[i]] = W;
      allow_empty[every[i]] = 1;
      mode[P][every[i]] = MODE_OFF;
      enable(every[i], 0);
    end
    protect_after_working(every);
    await_all(every, 32'h0000_001F, 32'h0000_001C, 1, 4000, "pairs hitless on working");
    foreach (list[i]) begin
      allow_empty[list[i]] = 0;
      clear_count(list[i]);
    end

    // ODU 23 disabled, its slots then carry filler words
    disable_odu(23);
    foreach (gone_slots[i]) begin
      slot_valid[gone_slots[i]] = 0;
    end

    // Counts cleared with no filler word near the clearing write
    cycles(40);
    reg_write(A_W_DROP, '0);
    reg_write(A_P_DROP, '0);
    cycles(40);
    @(negedge clk_core);
    filler_sent[W] = 0;
    filler_sent[P] = 0;
    filler_on[W] = 1;
    filler_on[P] = 1;
    foreach (free_slots[i]) begin
      reg_write(A_SLOT_MAP + 16'(free_slots[i]), 32'h0000_009F);
    end
    rename_sweep(free_slots, 32'h0000_0005, 32'h0000_009F, "free slots renamed to ODU 5");
    rename_sweep(gone_slots, 32'h0000_0000, 32'h0000_0097, "slots of ODU 23 written 0");

    // Counts read with no filler word near the reading access
    @(negedge clk_core);
    filler_on[W] = 0;
    filler_on[P] = 0;
    cycles(40);
    reg_read(A_W_DROP, drop[W]);
    reg_read(A_P_DROP, drop[P]);
    for (int side = 0; side < 2; side++) begin
      if (longint'(drop[side][31:16]) != filler_sent[side] || drop[side][15:0] != 16'd0) begin
        fail($sformatf("%s reads %h: %0d words counted as unprovisioned and %0d refused, the bench sent %0d into unmapped slots",
                       side == W ? "W_DROP" : "P_DROP", drop[side], drop[side][31:16], drop[side][15:0],
                       filler_sent[side]));
      end
    end
    note($sformatf("%0d working and %0d protect words sent into unmapped slots", filler_sent[W], filler_sent[P]));
    cycles(4 * round_len);
    foreach (list[i]) begin
      status(list[i], value);
      if ((value & 32'h0000_001F) != 32'h0000_001C) begin
        fail($sformatf("slot map writes: ODU %0d status %h, expected a hitless pair on working", list[i], value));
      end
      check_count(list[i], 0, 0, "slot map writes");
      check_output(list[i], "slot map writes");
    end
    report(list);
  endtask

  // Pairs exactly 49 rounds apart, protect behind, whose copies both start in one
  // cycle at the round after the enables. Working's first word is a marker and
  // protect's first marker comes 3 to 7 rounds into its words, so working aligns
  // first, the reader starts from it and then falls back 49 rounds behind protect,
  // one round a sweep. ODU 9 has eight slots from 14 to 78 and 37-word frames, with
  // working from about word 4,194,304. The mapper requests each slot in the cycle of
  // its words, but ODU 41's requests come 8 cycles later. No pair may read long, a
  // running reader may answer empty only whole fall-back rounds before its pair reads
  // hitless, no word may be lost or repeated, and no switch or hit is counted. Once a
  // pair reads hitless, its reader must trail protect by one word a slot or more and
  // stay within a ring of working.
  //
  // With `late_phase` the reader must trail protect by exactly one word a slot, and
  // once every pair reads hitless ODU 17's requests also come 8 cycles after its
  // words. A reader that trails by two words a slot then reads ring places that
  // working has already taken for its next lap.
  task automatic case_pair_49(input bit late_phase);
    int list[$] = '{9, 2, 17, 30, 41};
    int frames[5] = '{37, 26, 20, 29, 16};
    int mfas[5] = '{0, 200, 61, 130, 250};
    int first[5] = '{4_194_304, 2_000_000, 3_000_017, 65_530, 1_234_567};
    int word;
    int slots[5][$];
    longint hitless_at[5];
    bit reported_bad[5];
    longint round;
    longint bound;
    longint limit;
    longint visit;
    longint settle;
    int left;
    int o;
    int k;
    int j;
    logic [31:0] value;
    slots[0] = '{14, 24, 39, 46, 66, 74, 76, 78};
    slots[1] = '{5};
    slots[2] = '{9, 33, 60};
    slots[3] = '{2, 19, 43, 51, 70};
    slots[4] = '{28, 57};
    late[41] = 1;
    late_by = 8;
    visit = visit_period(list.size(), 1);

    // Wait bound, added up: four frames into service, the signature check's 3 j + 4
    // frames, and a 49-round fall-back at one grant a visit, each starting at the next
    // rank-0 request
    bound = 0;
    foreach (list[i]) begin
      o = list[i];
      traffic(o, frames[i], mfas[i], 0, LONG_LIMIT, MODE_OFF, MODE_OFF);
      map_slots(o, slots[i]);
      sel[o] = W;
      allow_empty[o] = 1;
      whole_rounds[o] = 1;
      fallback_limit[o] = LONG_LIMIT;
      trail_exact[o] = late_phase;
      k = odu_slots[o];
      j = LONG_LIMIT * k / frames[i];
      limit = longint'((4 + 3 * j + 4) * frames[i] / k + 2) * round_len + LONG_LIMIT * (visit + round_len) + 2 * visit;
      bound = limit > bound ? limit : bound;
      hitless_at[i] = -1;
      reported_bad[i] = 0;
    end
    cycle_limit = longint'(list.size()) * 2 * round_len + bound + 4 * visit + 4000 + (late_phase ? 12 * round_len : 0);

    // Every copy starts at the round after the last enable. Both copies of a slot send
    // in the same cycle, so the distance never moves from 49 k.
    foreach (list[i]) begin
      enable(list[i], 0);
    end
    round = (cyc + phase[W]) / round_len + 1;
    foreach (list[i]) begin
      o = list[i];
      word = (first[i] + frames[i] - 1) / frames[i] * frames[i];
      base[o] = word - int'(round) * odu_slots[o];
      note($sformatf("ODU %0d: working from word %0d and protect from word %0d at cycle %0d", o, word,
                     word - LONG_LIMIT * odu_slots[o], round * round_len - phase[W]));
    end
    wait_until(round * round_len - phase[W]);
    foreach (list[i]) begin
      mode[W][list[i]] = MODE_ON;
      mode[P][list[i]] = MODE_ON;
    end

    // Status polled until every pair reads hitless and for a few visits more
    limit = cyc + bound;
    settle = -1;
    left = list.size();
    while (settle < 0 || cyc < settle) begin
      foreach (list[i]) begin
        o = list[i];
        status(o, value);
        if ((value[ST_SEL_P] || value[1] || value[ST_LONG] || value[6] || value[7]
             || (hitless_at[i] >= 0 && (value & 32'h0000_001F) != 32'h0000_001C)) && !reported_bad[i]) begin
          fail($sformatf("ODU %0d status %h, a pair 49 rounds apart with protect behind must read working selected, no switch pending, not long, no mismatch%s",
                         o, value, hitless_at[i] >= 0 ? ", and hitless since it first read so" : ""));
          reported_bad[i] = 1;
        end
        if (hitless_at[i] < 0 && (value & 32'h0000_001F) == 32'h0000_001C) begin
          hitless_at[i] = cyc;
          allow_empty[o] = 0;
          trail_from[o] = cyc;
          left--;
          note($sformatf("ODU %0d: hitless at cycle %0d after %0d rounds of fall-back, delay %0d", o, cyc,
                         fallback_rounds[o], value[31:16]));
        end
      end
      if (left == 0 && settle < 0) begin
        settle = cyc + 3 * visit;
      end
      if (settle < 0 && cyc > limit) begin
        foreach (list[i]) begin
          if (hitless_at[i] < 0) begin
            status(list[i], value);
            fail($sformatf("ODU %0d status %h, not hitless %0d cycles after its enable", list[i], value, bound));
          end
        end
        break;
      end
    end

    // ODU 17 late from a round start, which no late request of the round before crosses
    if (late_phase) begin
      wait_until(((cyc + phase[EG]) / round_len + 1) * round_len - phase[EG]);
      late[17] = 1;
      note($sformatf("ODU 17: requests %0d cycles after its words from here, at word %0d", late_by, last_word[17]));
      cycles(10 * int'(round_len));
    end

    // status, counts, delay and copy
    reg_read(A_EG_DROP, value);
    if (value[15:0] != 16'd0) begin
      fail($sformatf("EG_DROP reads %0d, the bench's requests broke the calendar rule", value[15:0]));
    end
    foreach (list[i]) begin
      o = list[i];
      status(o, value);
      if ((value & 32'h0000_00FF) != 32'h0000_001C) begin
        fail($sformatf("ODU %0d status %h at the end, expected a hitless pair on working", o, value));
      end
      check_count(o, 0, 0, "pair 49 rounds apart");
      check_delay(o, "pair 49 rounds apart");
      check_output(o, "pair 49 rounds apart");
    end
    report(list);
    note($sformatf("%s ends at cycle %0d", case_name, cyc));
  endtask

  // Reader starts met by a request of the next rank. Twelve pairs exactly 49 rounds
  // apart, protect behind, not revertive, on a full calendar with the mapper in phase.
  // In the first six working aligns first, the reader starts from it and falls back 49
  // rounds. In the other six protect aligns first and takes the selection, working
  // joins at the next visit, and the reader starts from protect. In each set a request
  // meets its start in each of the four cycles in which the next rank's request is
  // answered empty, and in the cycle after them, and in the second set also in the
  // cycle before them. Once every pair reads hitless, the slots are requested 16
  // cycles after their words for three rounds, then 24.
  // Every answer must carry the next word of the selected copy, empty answers may come
  // only before the first word and in whole fall-back rounds, and each answer must
  // trail the start copy, and after the fall-back protect, by exactly one word a slot.
  // No pair may read long or switch once both copies are in service, the delay must
  // read 49 k and EG_DROP 0.
  //
  // No port shows when a start takes effect, because the comparator's sweep sets it. The
  // slots are placed against the starts of this RTL, which a copy of the design that
  // prints them shows, so a change of the sweep's timing moves the phases covered here.
  // To keep the sweep in the same cycles whatever slots the pairs take, each copy
  // carries its markers in one fixed slot, in frames of whole rounds, and the slots
  // that no pair uses below 56 carry words of a disabled ODU until every reader runs.
  localparam int WINDOW_PAIRS = 12;
  localparam int WINDOW_FILLER = 47;

  task automatic case_start_window();
    int list[$] = '{46, 5, 12, 33, 27, 39, 22, 15, 40, 17, 36, 18};
    bit from_p[WINDOW_PAIRS] = '{0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1};
    int marker[WINDOW_PAIRS] = '{55, 54, 53, 52, 51, 9, 14, 48, 47, 46, 45, 44};
    int mfas[WINDOW_PAIRS] = '{0, 90, 180, 30, 120, 210, 60, 150, 240, 20, 100, 200};
    int first[WINDOW_PAIRS] = '{2_000_000, 2_100_000, 2_200_000, 2_300_000, 2_400_000, 2_500_000, 2_600_000,
                                 2_700_000, 2_800_000, 2_900_000, 3_000_000, 3_100_000};
    int slots[WINDOW_PAIRS][$];
    int frames[WINDOW_PAIRS];
    logic [31:0] want[WINDOW_PAIRS];
    longint on_w[WINDOW_PAIRS];
    longint on_p[WINDOW_PAIRS];
    longint hitless_at[WINDOW_PAIRS];
    bit reported_bad[WINDOW_PAIRS];
    int spare[$];
    longint round;
    longint next_on;
    longint bound;
    longint limit;
    longint visit;
    longint settle;
    int left;
    int running;
    int word;
    int o;
    int k;
    int j;
    logic [31:0] value;

    // Cycle in which a request reaches the reader against the cycle in which the start
    // takes effect there. The start position leaves out the words of the requests from
    // -2 to 1, which are answered empty. The next rank comes at 2, -2, -1, 0 and 1 for
    // ODUs 46, 5, 12, 33 and 27, and at 0, -1, 1, -2 and 2 for ODUs 22, 40, 17, 36 and
    // 18, with ODU 22's following rank (slot 50) at 1. At ODU 15 the request at -3 is
    // the last one whose word the start position holds, and ODU 39 starts away from
    // its requests.
    slots[0] = '{0, 55};
    slots[1] = '{13, 54};
    slots[2] = '{2, 30, 53};
    slots[3] = '{5, 29, 52};
    slots[4] = '{15, 23, 51};
    slots[5] = '{9, 17};
    slots[6] = '{6, 7, 14, 49, 50};
    slots[7] = '{12, 48};
    slots[8] = '{34, 47};
    slots[9] = '{3, 27, 46};
    slots[10] = '{11, 45};
    slots[11] = '{4, 38, 44};
    check_age = 1;
    visit = visit_period(list.size(), 1);

    // Wait bound, as for pair_49, with frames of 10 or 17 rounds
    bound = 0;
    foreach (list[i]) begin
      o = list[i];
      map_slots(o, slots[i]);
      k = odu_slots[o];
      frames[i] = (from_p[i] ? 17 : 10) * k;
      traffic(o, frames[i], mfas[i], 0, LONG_LIMIT, MODE_OFF, MODE_OFF);
      sel[o] = from_p[i] ? P : W;
      want[i] = from_p[i] ? 32'h0000_001D : 32'h0000_001C;
      trail_exact[o] = 1;
      trail_from[o] = 0;
      if (!from_p[i]) begin
        allow_empty[o] = 1;
        whole_rounds[o] = 1;
        fallback_limit[o] = LONG_LIMIT;
        trail_side[o] = W;
      end
      j = LONG_LIMIT * k / frames[i];
      limit = longint'((3 * j + 12) * frames[i] / k + 2) * round_len + LONG_LIMIT * (visit + round_len) + 2 * visit;
      bound = limit > bound ? limit : bound;
      hitless_at[i] = -1;
      reported_bad[i] = 0;
    end
    cycle_limit = bound + 4 * visit + 12 * round_len + 6000;

    // Free slots below 56 to the disabled ODU. Every slot below 56 then carries a word
    // without a marker on both streams until its copy starts.
    for (int s = 0; s < 56; s++) begin
      if (!slot_valid[s]) begin
        spare.push_back(s);
      end
    end
    map_slots(WINDOW_FILLER, spare);
    @(negedge clk_core);
    mode[W][WINDOW_FILLER] = MODE_GARBAGE;
    mode[P][WINDOW_FILLER] = MODE_GARBAGE;
    foreach (list[i]) begin
      mode[W][list[i]] = MODE_GARBAGE;
      mode[P][list[i]] = MODE_GARBAGE;
    end

    // Copies from the round after the last enable. The start copy's first marker comes
    // in that round. In the first set protect starts just before its first marker four
    // rounds or more after working's, so that working alone is seeded. In the second
    // set working starts just before its first marker after protect's, two rounds
    // later, so that it is aligned at the visit after the one that seeds protect.
    foreach (list[i]) begin
      enable(list[i], from_p[i] ? 3 : 6);
    end
    round = (cyc + phase[W]) / round_len + 1;
    foreach (list[i]) begin
      o = list[i];
      k = odu_slots[o];
      word = (first[i] + frames[i] - 1) / frames[i] * frames[i];
      if (from_p[i]) begin
        base[o] = word - int'(round - LONG_LIMIT) * k - slot_rank[marker[i]];
        on_p[i] = round * round_len - phase[P];
        on_w[i] = next_marker(W, o, on_p[i]) - 8;
      end else begin
        base[o] = word - int'(round) * k - slot_rank[marker[i]];
        on_w[i] = round * round_len - phase[W];
        on_p[i] = next_marker(P, o, on_w[i] + 4 * round_len) - 8;
      end
    end
    left = 2 * list.size();
    while (left > 0) begin
      next_on = -1;
      foreach (list[i]) begin
        if (mode[W][list[i]] != MODE_ON && (next_on < 0 || on_w[i] < next_on)) begin
          next_on = on_w[i];
        end
        if (mode[P][list[i]] != MODE_ON && (next_on < 0 || on_p[i] < next_on)) begin
          next_on = on_p[i];
        end
      end
      wait_until(next_on);
      foreach (list[i]) begin
        if (mode[W][list[i]] != MODE_ON && on_w[i] == next_on) begin
          mode[W][list[i]] = MODE_ON;
          left--;
        end
        if (mode[P][list[i]] != MODE_ON && on_p[i] == next_on) begin
          mode[P][list[i]] = MODE_ON;
          left--;
        end
      end
    end

    // Status polled until every pair reads hitless and for a visit more. The second
    // set's switch to protect came while working was out of service. The disabled
    // ODU's words stop once every reader runs.
    limit = cyc + bound;
    settle = -1;
    left = list.size();
    while (settle < 0 || cyc < settle) begin
      if (mode[W][WINDOW_FILLER] == MODE_GARBAGE) begin
        running = 0;
        foreach (list[i]) begin
          running += first_data[list[i]] >= 0;
        end
        if (running == list.size()) begin
          mode[W][WINDOW_FILLER] = MODE_OFF;
          mode[P][WINDOW_FILLER] = MODE_OFF;
        end
      end
      foreach (list[i]) begin
        o = list[i];
        status(o, value);
        if ((value[1] || value[ST_LONG] || value[6] || value[7] || (!from_p[i] && value[ST_SEL_P])
             || (hitless_at[i] >= 0 && (value & 32'h0000_001F) != want[i])) && !reported_bad[i]) begin
          fail($sformatf("ODU %0d status %h, expected %s selected, no switch pending, not long, no mismatch and working leading",
                         o, value, side_name(sel[o])));
          reported_bad[i] = 1;
        end
        if (hitless_at[i] < 0 && (value & 32'h0000_001F) == want[i]) begin
          hitless_at[i] = cyc;
          allow_empty[o] = 0;
          trail_side[o] = -1;
          trail_from[o] = cyc;
          left--;
          note($sformatf("ODU %0d: hitless at cycle %0d after %0d rounds of fall-back, delay %0d", o, cyc,
                         fallback_rounds[o], value[31:16]));
          if (from_p[i]) begin
            check_count(o, 1, 1, "protect selected while working was out of service");
            clear_count(o);
          end
        end
      end
      if (left == 0 && settle < 0) begin
        settle = cyc + visit;
      end
      if (settle < 0 && cyc > limit) begin
        foreach (list[i]) begin
          if (hitless_at[i] < 0) begin
            status(list[i], value);
            fail($sformatf("ODU %0d status %h, not hitless %0d cycles after its enable", list[i], value, bound));
          end
        end
        break;
      end
    end

    // Mapper 16 and then 24 cycles late, each from a round start. The mapper takes each
    // request at a falling edge, so the change is made after the falling edge of the
    // round's last cycle, or slot 0 would be requested twice in the first late round.
    for (int step = 0; step < 2; step++) begin
      round = (cyc + phase[EG] + 2) / round_len + 1;
      while (cyc + 1 < round * round_len - phase[EG]) begin
        @(negedge clk_core);
      end
      #(core_low_ns / 2);
      foreach (list[i]) begin
        late[list[i]] = 1;
      end
      late[WINDOW_FILLER] = 1;
      late_by = step == 0 ? 16 : 24;
      note($sformatf("requests %0d cycles after their words from cycle %0d", late_by, round * round_len - phase[EG]));
      cycles(3 * int'(round_len));
    end

    // status, counts, delay and copy
    reg_read(A_EG_DROP, value);
    if (value[15:0] != 16'd0) begin
      fail($sformatf("EG_DROP reads %0d, the bench's requests broke the calendar rule", value[15:0]));
    end
    foreach (list[i]) begin
      o = list[i];
      k = odu_slots[o];
      status(o, value);
      if ((value & 32'h0000_00FF) != want[i]) begin
        fail($sformatf("ODU %0d status %h at the end, expected %h", o, value, want[i]));
      end
      if (int'(value[31:16]) != LONG_LIMIT * k) begin
        fail($sformatf("ODU %0d delay reads %0d words, expected %0d", o, value[31:16], LONG_LIMIT * k));
      end
      if (!from_p[i] && fallback_rounds[o] != LONG_LIMIT) begin
        fail($sformatf("ODU %0d fell back %0d rounds, expected %0d", o, fallback_rounds[o], LONG_LIMIT));
      end
      check_count(o, 0, 0, "reader start met by a request");
      check_output(o, "reader start met by a request");
    end
    report(list);
    note($sformatf("%s ends at cycle %0d", case_name, cyc));
  endtask

  //--------------------------------------------------------------------------

  function automatic int fault_number(input string name);
    case (name)
      "first", "forced": return 1;
      "seed": return 2;
      "epoch": return 3;
      "long_pair": return 4;
      "window": return 5;
      "gap": return 6;
      "stall": return 7;
      "load": return 8;
      default: return 0;
    endcase
  endfunction

  function automatic bit port_case(input string name);
    case (name)
      "outage_guard", "load_written", "silent_pending", "far_trust", "frames_lost", "lead_flip", "stop_request",
      "slot_clear", "pair_49", "pair_49_late", "start_window": return 1;
      default: return 0;
    endcase
  endfunction

  task automatic start_up();
    logic [31:0] value;
    bit err;
    bit done;
    int tries;
    cycles(20);
    rst_cfg_n = 1'b1;
    cycles(10);
    rst_core_n = 1'b1;
    tries = 0;
    forever begin
      cfg_access(0, A_STATUS, '0, value, err, done);
      if (done && !err && value[0]) begin
        break;
      end
      tries++;
      if (tries > 100) begin
        fail("the core never became ready");
        stop_run();
      end
    end
    judge_from = cyc + 2;
    @(negedge clk_core);
    stream_on[EG] = 1;
  endtask

  function automatic bit knows(input string name);
    return fault_number(name) != 0 || port_case(name);
  endfunction

  // Cases run in this module's own process, and run_case only hands over the name and
  // waits. That keeps the case code out of the caller's process, which the simulator
  // compiles as one function.
  bit requested = 1'b0;
  string requested_name;

  task automatic run_case(input string name, output int errors);
    requested_name = name;
    requested = 1;
    wait (!requested);
    errors = error_count;
  endtask

  initial begin
    forever begin
      wait (requested);
      run_requested();
      requested = 0;
    end
  end

  // Traffic and egress state of one ODU back to a quiet, unwatched copy pair
  function automatic void clear_odu(input int o);
    frame_len[o] = 16;
    mfas0[o] = 0;
    bpow[o] = 0;
    sig_frame[o] = 0;
    watch[o] = 0;
    sel[o] = W;
    allow_jump[o] = 0;
    allow_empty[o] = 0;
    allow_boundary[o] = 0;
    hit_pending[o] = 0;
    hit_side[o] = W;
    hit_from[o] = 0;
    resumed_at[o] = -1;
    resumed_empties[o] = 0;
    have_last[o] = 0;
    last_word[o] = 0;
    out_side[o] = W;
    transitions[o] = 0;
    jumps[o] = 0;
    empties[o] = 0;
    words[o] = 0;
    first_data[o] = -1;
    late[o] = 0;
    trail_from[o] = -1;
    trail_exact[o] = 0;
    trail_missed[o] = 0;
    trail_side[o] = -1;
    whole_rounds[o] = 0;
    empty_run[o] = 0;
    fallback_rounds[o] = 0;
    fallback_limit[o] = 0;
    for (int side = 0; side < 2; side++) begin
      delay[side][o] = 0;
      mode[side][o] = MODE_OFF;
      silent_rounds[side][o] = 0;
      silent_now[side][o] = 0;
      max_sent[side][o] = 0;
      any_sent[side][o] = 0;
      markers_sent[side][o] = 0;
      ev_active[side][o] = 0;
      ev_marks[side][o] = 0;
      ev_rounds[side][o] = 0;
      ev_delta[side][o] = 0;
      late_mark[side][o] = -1000;
      lost_from[side][o] = 0;
      lost_to[side][o] = 0;
      unwritten_from[side][o] = 0;
      unwritten_to[side][o] = 0;
      unwritten_why[side][o] = "";
      for (int n = 0; n < SENT_DEPTH; n++) begin
        sent_word[side][o][n] = -1;
      end
    end
  endfunction

  // A power-on of the design from both resets, with the case's traffic, maps and
  // checks cleared. The cycle count starts again from 0.
  task automatic power_on();
    cyc = 0;
    reported = 0;
    cycle_limit = 60000;
    judge_from = 64'h7FFF_FFFF_FFFF;
    check_age = 0;
    full_calendar();
    for (int s = 0; s < NUM_SLOT; s++) begin
      slot_valid[s] = 0;
      slot_odu[s] = 0;
      slot_rank[s] = 0;
    end
    for (int o = 0; o < NUM_ODU; o++) begin
      odu_slots[o] = 1;
      base[o] = 1_000_000 + o * 4000;
      clear_odu(o);
    end
    for (int x = 0; x < 3; x++) begin
      phase[x] = 0;
      stream_on[x] = x != EG;
    end
    late_by = 0;
    for (int side = 0; side < 2; side++) begin
      filler_on[side] = 0;
      filler_sent[side] = 0;
    end
    for (int i = 0; i < HISTORY; i++) begin
      req_valid_q[i] = 0;
      req_slot_q[i] = 0;
      req_cycle_q[i] = -1;
    end
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    w_valid = 1'b0;
    w_slot = '0;
    w_fmark = 1'b0;
    w_data = '0;
    p_valid = 1'b0;
    p_slot = '0;
    p_fmark = 1'b0;
    p_data = '0;
    dst_valid = 1'b0;
    dst_odu = '0;
    dst_w_sf = 1'b0;
    dst_w_sd = 1'b0;
    dst_p_sf = 1'b0;
    dst_p_sd = 1'b0;
    eg_req_valid = 1'b0;
    eg_req_slot = '0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;

    // clocks restart together once each has finished its last period
    active = 0;
    wait (!core_busy && !cfg_busy && !scan_busy);
    active = 1;
    clock_start = $realtime;
    start_up();
  endtask

  // One case from power-on, with both resets asserted at entry
  task automatic run_requested();
    int response_delay;
    case_name = requested_name;
    case_label = port_case(case_name) ? case_name : $sformatf("%s, fault %0d", case_name, fault_number(case_name));
    error_count = 0;
    reported = 0;

    if (!$value$plusargs("response_delay=%d", response_delay)) begin
      response_delay = 0;
    end
    latency = longint'(EG_LATENCY + response_delay);
    if (latency > LATENCY_LIMIT) begin
      fail($sformatf("the response latency %0d is over the %0d cycles that the mapper allows", latency, LATENCY_LIMIT));
    end

    power_on();
    case (case_name)
      "first": case_first();
      "forced": case_forced();
      "seed": case_seed();
      "epoch": case_epoch();
      "long_pair": case_long_pair();
      "window": case_window();
      "gap": case_gap();
      "stall": case_stall();
      "load": case_load();
      "outage_guard": case_outage_guard();
      "load_written": case_load_written();
      "silent_pending": case_silent_pending();
      "far_trust": case_far_trust();
      "frames_lost": case_frames_lost();
      "lead_flip": case_lead_flip();
      "stop_request": case_stop_request();
      "slot_clear": case_slot_clear();
      "pair_49": case_pair_49(0);
      "pair_49_late": case_pair_49(1);
      "start_window": case_start_window();
      default: fail($sformatf("unknown case %s", case_name));
    endcase
    active = 0;
  endtask

endmodule
