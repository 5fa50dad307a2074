// Reference model of the selector as seen at its ports
package sncp_ref;

  import sncp_pkg::*;

  localparam int SIDE_W = 0;
  localparam int SIDE_P = 1;

  // traffic of one copy of an ODU
  localparam int MODE_ON = 0;
  localparam int MODE_OFF = 1;
  localparam int MODE_GARBAGE = 2;
  localparam int MODE_BAD_MFAS = 3;
  localparam int MODE_CORRUPT = 4;
  localparam int MODE_SCRAMBLE = 5;

  // egress checking of one ODU
  localparam int EG_IDLE = 0;
  localparam int EG_LOOSE = 1;
  localparam int EG_STRICT = 2;

  // request states as ODU_STATUS reports them
  localparam int REQ_NR = 0;
  localparam int REQ_WTR = 1;
  localparam int REQ_MS = 2;
  localparam int REQ_SD = 3;
  localparam int REQ_SF = 4;
  localparam int REQ_FS = 5;
  localparam int REQ_LO = 6;

  // commands
  localparam int CMD_CLEAR = 0;
  localparam int CMD_LO = 1;
  localparam int CMD_FS_P = 2;
  localparam int CMD_FS_W = 3;
  localparam int CMD_MS_P = 4;
  localparam int CMD_MS_W = 5;

  // register addresses
  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_CONFIG = 16'h0001;
  localparam logic [15:0] A_STATUS = 16'h0002;
  localparam logic [15:0] A_TICK = 16'h0003;
  localparam logic [15:0] A_DEBOUNCE = 16'h0004;
  localparam logic [15:0] A_W_DROP = 16'h0008;
  localparam logic [15:0] A_P_DROP = 16'h0009;
  localparam logic [15:0] A_EG_DROP = 16'h000A;
  localparam logic [15:0] A_EG_EMPTY = 16'h000B;
  localparam logic [15:0] A_SLOT_MAP = 16'h0100;
  localparam logic [15:0] A_ODU_CFG = 16'h0200;
  localparam logic [15:0] A_ODU_CMD = 16'h0300;
  localparam logic [15:0] A_ODU_STATUS = 16'h0400;
  localparam logic [15:0] A_ODU_COUNT = 16'h0500;

  localparam logic [31:0] ODU_CFG_MASK = 32'h00FF_FF3F;

  // Word payload. Both copies carry the same check bits for a word, so a word
  // that arrives at egress names its ODU, its number and the copy it came from.
  //   [127:96] word number, [95:89] ODU, [88] copy, [87:84] 4'hA, [83] corrupt,
  //   [82] scrambled, [79:72] MFAS (byte 6), [71:0] check bits
  // A corrupt word has all 72 check bits inverted, which keeps the nibble fold
  // of a marker word, so the marker signature matches the other copy's. A
  // scrambled word keeps bit 0, so its marker signature differs on every frame.
  // Given the frame length, the nibble fold of the check bits is the word's count
  // of 256-frame periods, so markers of frames 256 apart never share a signature.
  function automatic logic [31:0] mix(input logic [31:0] x);
    logic [31:0] y;
    y = x ^ (x >> 16);
    y = y * 32'h7FEB_352D;
    y = y ^ (y >> 15);
    y = y * 32'h846C_A68B;
    y = y ^ (y >> 16);
    return y;
  endfunction

  function automatic logic [3:0] fold(input logic [71:0] bits);
    logic [3:0] sum;
    sum = '0;
    for (int n = 0; n < 18; n++) begin
      sum = sum ^ bits[4*n +: 4];
    end
    return sum;
  endfunction

  function automatic logic [71:0] check_bits(input int odu, input int word, input int frame = 0);
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [71:0] bits;
    a = mix(word ^ (odu << 25));
    b = mix(a ^ 32'h5BD1_E995);
    c = mix(b + odu);
    bits = {c[7:0], b, a};
    if (frame > 0) begin
      bits[3:0] = bits[3:0] ^ fold(bits) ^ 4'(word / (256 * frame));
    end
    return bits;
  endfunction

  function automatic logic [71:0] corrupt_bits(input int odu, input int word, input bit scrambled, input int frame = 0);
    return ~check_bits(odu, word, frame) ^ {71'd0, scrambled};
  endfunction

  function automatic logic [127:0] make_word(input int odu, input int word, input int side, input bit corrupt,
                                             input logic [7:0] mfas, input bit scrambled = 0, input int frame = 0);
    logic [127:0] data;
    logic [71:0] check;
    check = check_bits(odu, word, frame);
    if (corrupt || scrambled) begin
      check = corrupt_bits(odu, word, scrambled, frame);
    end
    data = '0;
    data[127:96] = word;
    data[95:89] = odu[6:0];
    data[88] = side[0];
    data[87:84] = 4'hA;
    data[83] = corrupt || scrambled;
    data[82] = scrambled;
    data[79:72] = mfas;
    data[71:0] = check;
    return data;
  endfunction

  class sncp_model;

    // register file shadow
    bit slot_valid[NUM_SLOT];
    int slot_odu[NUM_SLOT];
    int slot_rank[NUM_SLOT];
    int odu_slots[NUM_ODU];
    bit odu_enable[NUM_ODU];
    logic [31:0] odu_cfg[NUM_ODU];
    int odu_cmd[NUM_ODU];
    logic [15:0] tick;
    logic [7:0] debounce;
    bit ready;

    // traffic of each copy
    int frame_len[NUM_ODU];
    int mfas0[NUM_ODU];
    int base[NUM_ODU];
    int delay[2][NUM_ODU];
    int shift[2][NUM_ODU];
    int mode[2][NUM_ODU];
    int last_sent[2][NUM_ODU];
    longint sent_at[2][NUM_ODU];
    bit any_sent[2][NUM_ODU];

    // Highest word number each copy ever sent. The banks keep their words across
    // a disable and a core reset, so after a hit they can answer words of a copy
    // that was last run with another delay.
    int most_sent[2][NUM_ODU];

    // largest distance between the copies in this calendar round and the last
    int peak[NUM_ODU];
    int peak_last[NUM_ODU];

    // single bit errors in marker words: two marker word numbers per copy
    int flip_word[2][NUM_ODU][2];
    int flip_bit;
    int flips_sent[2][NUM_ODU];

    // calendar spacing of the two streams and the mapper
    longint last_bank[3][NUM_BANK];
    int drop_expected[2];
    int eg_drop_expected;
    int eg_empty_seen;
    int eg_word_seen;

    // egress checking
    int eg_mode[NUM_ODU];
    bit allow_empty[NUM_ODU];
    bit allow_jump[NUM_ODU];
    longint transit_until[NUM_ODU];
    bit have_last[NUM_ODU];
    int last_word[NUM_ODU];
    int out_side[NUM_ODU];
    int transitions[NUM_ODU];
    bit mismatch_seen[NUM_ODU];
    bit far[NUM_ODU];
    int jumps[NUM_ODU];
    int empties[NUM_ODU];
    int words[NUM_ODU];
    int stale[NUM_ODU];
    longint last_empty_cycle[NUM_ODU];
    longint no_empty_after[NUM_ODU];

    // A hit stops the reader until the comparator starts it again, with empty answers
    // in between. The start is the first word of the selected copy after a run of
    // empty answers, and it ends the hit's slack. It is timed from the start of that
    // run, or from stop_floor, when the bench saw the switch, if that is later. A hit
    // while the reader is still stopped from the last one is timed from stop_floor
    // alone.
    bit restart_wait[NUM_ODU];
    bit restart_late_hit[NUM_ODU];
    longint stop_seen[NUM_ODU];
    longint stop_floor[NUM_ODU];
    longint restart_took[NUM_ODU];
    bit restart_done[NUM_ODU];

    // expected selection and counters
    int sel[NUM_ODU];
    int switches[NUM_ODU];
    int hits[NUM_ODU];
    bit raw_defect[NUM_ODU][4];

    // A word that is not the slot's own is an error even before the ODU is in
    // service: the first ring word after a reader load was never written.
    bit strict_load;

    int errors;
    int reported;
    longint now;

    function new();
      errors = 0;
      reported = 0;
      flip_bit = 13;
      strict_load = 0;
      now = 0;
      for (int o = 0; o < NUM_ODU; o++) begin
        frame_len[o] = 16;
        mfas0[o] = 0;
        base[o] = 1_000_000;
        for (int side = 0; side < 2; side++) begin
          delay[side][o] = 0;
          shift[side][o] = 0;
          mode[side][o] = MODE_ON;
          last_sent[side][o] = 0;
          sent_at[side][o] = 0;
          any_sent[side][o] = 0;
          most_sent[side][o] = 0;
          flip_word[side][o][0] = -1;
          flip_word[side][o][1] = -1;
          flips_sent[side][o] = 0;
        end
        peak[o] = 0;
        peak_last[o] = 0;
      end
      core_reset();
    endfunction

    function void fail(input string text);
      errors++;
      if (reported < 40) begin
        $display("ERROR cycle %0d: %s", now, text);
      end
      reported++;
    endfunction

    function void note(input string text);
      $display("NOTE cycle %0d: %s", now, text);
    endfunction

    // Everything that a core reset clears
    function void core_reset();
      for (int s = 0; s < NUM_SLOT; s++) begin
        slot_valid[s] = 0;
        slot_odu[s] = 0;
        slot_rank[s] = 0;
      end
      for (int o = 0; o < NUM_ODU; o++) begin
        odu_slots[o] = 0;
        odu_enable[o] = 0;
        odu_cfg[o] = '0;
        odu_cmd[o] = CMD_CLEAR;
        eg_mode[o] = EG_IDLE;
        transit_until[o] = 0;
        sel[o] = SIDE_W;
        for (int d = 0; d < 4; d++) begin
          raw_defect[o][d] = 0;
        end
        odu_clear(o);
        switches[o] = 0;
        hits[o] = 0;
      end
      tick = '0;
      debounce = '0;
      for (int b = 0; b < NUM_BANK; b++) begin
        for (int x = 0; x < 3; x++) begin
          last_bank[x][b] = -100;
        end
      end
      drop_expected[0] = 0;
      drop_expected[1] = 0;
      eg_drop_expected = 0;
      eg_empty_seen = 0;
      eg_word_seen = 0;
      ready = 0;
    endfunction

    function void odu_clear(input int o);
      allow_empty[o] = 0;
      allow_jump[o] = 0;
      have_last[o] = 0;
      last_word[o] = 0;
      out_side[o] = SIDE_W;
      transitions[o] = 0;
      jumps[o] = 0;
      empties[o] = 0;
      words[o] = 0;
      stale[o] = 0;
      last_empty_cycle[o] = -1;
      no_empty_after[o] = -1;
      restart_wait[o] = 0;
      restart_late_hit[o] = 0;
      stop_seen[o] = -1;
      stop_floor[o] = -1;
      restart_took[o] = -1;
      restart_done[o] = 0;
      mismatch_seen[o] = 0;
      far[o] = 0;
      peak[o] = 0;
      peak_last[o] = 0;
    endfunction

    // ranks follow increasing slot number
    function void rank_slots();
      for (int o = 0; o < NUM_ODU; o++) begin
        odu_slots[o] = 0;
      end
      for (int s = 0; s < NUM_SLOT; s++) begin
        if (slot_valid[s]) begin
          slot_rank[s] = odu_slots[slot_odu[s]];
          odu_slots[slot_odu[s]]++;
        end else begin
          slot_rank[s] = 0;
        end
      end
    endfunction

    function int bpow(input int o);
      return int'(odu_cfg[o][5:2]);
    endfunction

    function bit revertive(input int o);
      return odu_cfg[o][1];
    endfunction

    function int mfas_of(input int o, input int word);
      return (word / frame_len[o] + mfas0[o]) % 256;
    endfunction

    // word number carried by copy side of ODU o in a slot of rank i of calendar round r
    function int word_at(input int side, input int o, input int round, input int rank);
      return base[o] + (round - delay[side][o]) * odu_slots[o] + rank - shift[side][o];
    endfunction

    // One calendar position of a stream: its slot, marker and data
    function void stream_word(input int side, input int position, output bit valid, output logic [6:0] slot,
                              output bit fmark, output logic [127:0] data);
      int s;
      int o;
      int word;
      logic [7:0] mfas;
      s = position % NUM_SLOT;
      slot = s[6:0];
      valid = 1;
      fmark = 0;
      data = {$urandom(), $urandom(), $urandom(), $urandom()};
      if (!slot_valid[s]) begin
        return;
      end
      o = slot_odu[s];
      if (mode[side][o] == MODE_OFF) begin
        valid = 0;
        return;
      end
      if (mode[side][o] == MODE_GARBAGE) begin
        return;
      end
      word = word_at(side, o, position / NUM_SLOT, slot_rank[s]);
      mfas = 8'(mfas_of(o, word));
      fmark = (word % frame_len[o]) == 0;
      if (fmark && mode[side][o] == MODE_BAD_MFAS) begin
        mfas = mfas ^ 8'h5A;
      end
      data = make_word(o, word, side, mode[side][o] == MODE_CORRUPT, mfas, mode[side][o] == MODE_SCRAMBLE, frame_len[o]);
      if (fmark && (word == flip_word[side][o][0] || word == flip_word[side][o][1])) begin
        data[flip_bit] = ~data[flip_bit];
        flips_sent[side][o]++;
      end
      last_sent[side][o] = word;
      sent_at[side][o] = now;
      any_sent[side][o] = 1;
      most_sent[side][o] = word > most_sent[side][o] ? word : most_sent[side][o];
    endfunction

    // Calendar rule: slots of one bank at least eight cycles apart. Returns 1
    // for a word or request that must be refused. Refused words leave the
    // spacing as it was; the bench never relies on either reading.
    function bit calendar(input int stream, input bit valid, input logic [6:0] slot);
      int bank;
      if (!valid) begin
        return 0;
      end
      if (slot >= NUM_SLOT) begin
        return 1;
      end
      bank = int'(slot) % NUM_BANK;
      if (now - last_bank[stream][bank] < 8) begin
        return 1;
      end
      last_bank[stream][bank] = now;
      return 0;
    endfunction

    function void ingress(input int side, input bit valid, input logic [6:0] slot);
      if (calendar(side, valid, slot) && ready) begin
        drop_expected[side]++;
      end
    endfunction

    // An egress request sampled now. Returns 1 when it breaks the calendar.
    function bit request(input bit valid, input logic [6:0] slot);
      bit bad;
      bad = calendar(2, valid, slot);
      if (bad && ready) begin
        eg_drop_expected++;
      end
      return bad;
    endfunction

    function bit boundary_word(input int o, input int word);
      int step;
      if (word % frame_len[o] != 0) begin
        return 0;
      end
      step = 1 << bpow(o);
      return (mfas_of(o, word) % step) == 0;
    endfunction

    // The response to a request for slot s, EG_LATENCY cycles after it
    function void response(input int s, input bit bad, input bit empty, input logic [127:0] data);
      int o;
      if (empty) begin
        eg_empty_seen++;
        if (data != '0) begin
          fail($sformatf("slot %0d: empty answer with data %h", s, data));
        end
      end else begin
        eg_word_seen++;
      end
      if (bad) begin
        if (!empty) begin
          fail($sformatf("slot %0d: request breaking the calendar was answered with data", s));
        end
        return;
      end
      if (s >= NUM_SLOT || !slot_valid[s]) begin
        if (!empty && !in_transit_slot(s)) begin
          fail($sformatf("slot %0d: unmapped slot answered with data", s));
        end
        return;
      end
      o = slot_odu[s];
      if (now < transit_until[o]) begin
        return;
      end
      if (!odu_enable[o]) begin
        if (!empty) begin
          fail($sformatf("slot %0d: ODU %0d is disabled but was answered with data", s, o));
        end
        return;
      end
      odu_response(o, s, empty, data);
    endfunction

    function bit in_transit_slot(input int s);
      for (int o = 0; o < NUM_ODU; o++) begin
        if (now < transit_until[o]) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void odu_response(input int o, input int s, input bit empty, input logic [127:0] data);
      int word;
      int odu;
      int side;
      int k;
      bit corrupt;
      bit good;
      bit restarted;
      longint stopped;
      if (empty) begin
        empties[o]++;
        last_empty_cycle[o] = now;
        if (restart_wait[o] && stop_seen[o] == -1) begin
          stop_seen[o] = now;
        end
        if (eg_mode[o] == EG_STRICT && !allow_empty[o] && !allow_jump[o]) begin
          fail($sformatf("ODU %0d slot %0d: empty answer while the ODU is in service", o, s));
        end
        if (no_empty_after[o] >= 0 && now > no_empty_after[o]) begin
          fail($sformatf("ODU %0d slot %0d: empty answer after the pair was reported hitless", o, s));
        end
        return;
      end
      word = int'(data[127:96]);
      odu = int'(data[95:89]);
      side = int'(data[88]);
      corrupt = data[83];
      k = odu_slots[o];
      good = data[87:84] == 4'hA && data[81:80] == 2'b00 && odu == o && (corrupt || !data[82]);
      if (good) begin
        good = data[71:0] == (corrupt ? corrupt_bits(odu, word, data[82], frame_len[o]) : check_bits(odu, word, frame_len[o]));
      end
      if (good) begin
        good = ((word - base[o] + shift[side][o]) % k + k) % k == slot_rank[s];
      end
      if (!good) begin
        if (eg_mode[o] == EG_STRICT && !allow_jump[o]) begin
          fail($sformatf("ODU %0d slot %0d: answered with a word that is not this slot's (%h)", o, s, data));
        end else if (strict_load && eg_mode[o] == EG_LOOSE) begin
          fail($sformatf("ODU %0d slot %0d: answered with a word that was never written (%h) after the reader was loaded",
                         o, s, data));
        end else begin
          stale[o]++;
        end
        return;
      end
      words[o]++;
      restarted = restart_wait[o] && stop_seen[o] >= 0 && side == sel[o];
      if (restarted) begin
        stopped = restart_late_hit[o] ? stop_floor[o] : (stop_floor[o] > stop_seen[o] ? stop_floor[o] : stop_seen[o]);
        restart_wait[o] = 0;
        restart_done[o] = 1;
        restart_took[o] = stopped >= 0 ? now - stopped : -1;
      end else if (restart_wait[o]) begin
        stop_seen[o] = -1;
      end
      if (eg_mode[o] == EG_STRICT) begin
        if (corrupt) begin
          fail($sformatf("ODU %0d word %0d: corrupted word of the %s copy delivered", o, word, side ? "protect" : "working"));
        end
        if (!any_sent[side][o] || word > most_sent[side][o]) begin
          fail($sformatf("ODU %0d word %0d: delivered before the %s copy sent it", o, word, side ? "protect" : "working"));
        end
        if (have_last[o] && word != last_word[o] + 1) begin
          if (allow_jump[o]) begin
            jumps[o]++;
          end else if (word <= last_word[o]) begin
            fail($sformatf("ODU %0d: word %0d repeated (after word %0d)", o, word, last_word[o]));
          end else begin
            fail($sformatf("ODU %0d: words %0d to %0d lost", o, last_word[o] + 1, word - 1));
          end
        end
        if (have_last[o] && side != out_side[o]) begin
          if (word == last_word[o] + 1 && boundary_word(o, word)) begin
            transitions[o]++;
          end else if (allow_jump[o]) begin
            transitions[o]++;
          end else begin
            fail($sformatf("ODU %0d: copy changed to %s at word %0d (MFAS %0d, frame word %0d), not at a switch boundary",
                           o, side ? "protect" : "working", word, mfas_of(o, word), word % frame_len[o]));
          end
        end
      end
      have_last[o] = 1;
      last_word[o] = word;
      out_side[o] = side;
      if (restarted) begin
        close(o);
      end
    endfunction

    // checking modes driven by the bench
    function void loose(input int o);
      eg_mode[o] = EG_LOOSE;
      allow_empty[o] = 0;
      allow_jump[o] = 0;
    endfunction

    function void strict(input int o, input int selected);
      if (eg_mode[o] == EG_LOOSE && stale[o] > 0) begin
        note($sformatf("ODU %0d delivered %0d words that were not its own before it was in service", o, stale[o]));
      end
      eg_mode[o] = EG_STRICT;
      allow_empty[o] = 0;
      allow_jump[o] = 0;
      sel[o] = selected;
      transitions[o] = 0;
      jumps[o] = 0;
      switches[o] = 0;
      hits[o] = 0;
      empties[o] = 0;
      stale[o] = 0;
      restart_wait[o] = 0;
      restart_done[o] = 0;
    endfunction

    function void expect_switch(input int o, input int to, input bit hitless);
      sel[o] = to;
      switches[o]++;
      if (!hitless) begin
        expect_hit(o);
      end
    endfunction

    // end of the slack that a hit gives
    function void close(input int o);
      allow_jump[o] = 0;
      allow_empty[o] = 0;
    endfunction

    function void expect_hit(input int o);
      hits[o]++;
      allow_jump[o] = 1;
      allow_empty[o] = 1;
      restart_late_hit[o] = restart_wait[o];
      restart_wait[o] = 1;
      restart_done[o] = 0;
      stop_seen[o] = -1;
      stop_floor[o] = -1;
    endfunction

    // After a switch has settled the output comes from the selected copy,
    // with one change of copy per switch.
    function void check_output(input int o, input string where);
      if (eg_mode[o] != EG_STRICT) begin
        return;
      end
      if (!have_last[o]) begin
        fail($sformatf("%s: ODU %0d delivered no word", where, o));
        return;
      end
      if (out_side[o] != sel[o]) begin
        fail($sformatf("%s: ODU %0d delivers the %s copy, expected %s", where, o, out_side[o] ? "protect" : "working",
                       sel[o] ? "protect" : "working"));
      end
      if (transitions[o] != switches[o]) begin
        fail($sformatf("%s: ODU %0d changed copy %0d times at egress for %0d switches", where, o, transitions[o], switches[o]));
      end
    endfunction

    // Words between the copies, working minus protect, at the last words sent
    function int delay_words(input int o);
      return last_sent[SIDE_W][o] - last_sent[SIDE_P][o];
    endfunction

    // The delay as MFAS measures it, modulo 256 frames
    function int measured_delay(input int o);
      int d;
      int cycle;
      d = delay_words(o);
      cycle = 256 * frame_len[o];
      d = ((d % cycle) + cycle) % cycle;
      return d > cycle / 2 ? d - cycle : d;
    endfunction

    // Distance between the copies after the words of this cycle, once per cycle
    function void track_distance();
      int d;
      for (int o = 0; o < NUM_ODU; o++) begin
        if (any_sent[SIDE_W][o] && any_sent[SIDE_P][o]) begin
          d = measured_delay(o);
          d = d < 0 ? -d : d;
          peak[o] = d > peak[o] ? d : peak[o];
        end
        if (now % NUM_SLOT == 0) begin
          peak_last[o] = peak[o];
          peak[o] = 0;
        end
      end
    endfunction

    // A far pair reads as long, and so does a pair whose distance went past the
    // limit at any word of the last calendar round
    function bit pair_long(input int o);
      int d;
      d = measured_delay(o);
      d = d < 0 ? -d : d;
      d = peak[o] > d ? peak[o] : d;
      d = peak_last[o] > d ? peak_last[o] : d;
      return far[o] || d > LONG_LIMIT * odu_slots[o];
    endfunction

    function bit pair_mismatch(input int o);
      int k;
      k = odu_slots[o];
      if (k == 0) begin
        return 0;
      end
      return ((shift[SIDE_W][o] - shift[SIDE_P][o]) % k) != 0;
    endfunction

    // Expected request and side of the selector, for settled inputs. wtr_done
    // says that a wait-to-restore period has run out.
    function int request_state(input int o, input bit in_w, input bit in_p, input bit wtr_done, output int want);
      bit sf_w;
      bit sf_p;
      bit sd_w;
      bit sd_p;
      sf_w = raw_defect[o][0] || !in_w;
      sd_w = raw_defect[o][1];
      sf_p = raw_defect[o][2] || !in_p;
      sd_p = raw_defect[o][3];
      want = sel[o];
      if (odu_cmd[o] == CMD_LO) begin
        want = SIDE_W;
        return REQ_LO;
      end
      if (odu_cmd[o] == CMD_FS_P) begin
        want = SIDE_P;
        return REQ_FS;
      end
      if (odu_cmd[o] == CMD_FS_W) begin
        want = SIDE_W;
        return REQ_FS;
      end
      if (sf_w || sf_p) begin
        if (odu_cmd[o] == CMD_MS_P || odu_cmd[o] == CMD_MS_W) begin
          odu_cmd[o] = CMD_CLEAR;
        end
        if (sf_w && !sf_p) begin
          want = SIDE_P;
        end else if (sf_p && !sf_w) begin
          want = SIDE_W;
        end
        return REQ_SF;
      end
      if (sd_w || sd_p) begin
        if (odu_cmd[o] == CMD_MS_P || odu_cmd[o] == CMD_MS_W) begin
          odu_cmd[o] = CMD_CLEAR;
        end
        if (sd_w && !sd_p) begin
          want = SIDE_P;
        end else if (sd_p && !sd_w) begin
          want = SIDE_W;
        end
        return REQ_SD;
      end
      if (odu_cmd[o] == CMD_MS_P) begin
        want = SIDE_P;
        return REQ_MS;
      end
      if (odu_cmd[o] == CMD_MS_W) begin
        want = SIDE_W;
        return REQ_MS;
      end
      if (revertive(o) && sel[o] == SIDE_P) begin
        if (wtr_done) begin
          want = SIDE_W;
          return REQ_NR;
        end
        return REQ_WTR;
      end
      return REQ_NR;
    endfunction

    // Register accesses: expected cfg_err of an access, and its effect
    function bit access_error(input bit we, input logic [15:0] addr, input logic [31:0] wdata);
      int index;
      int o;
      index = int'(addr[7:0]);
      if (!ready) begin
        return 1;
      end
      case (addr[15:8])
        8'h00: begin
          case (addr[7:0])
            8'h00, 8'h01, 8'h02: return we;
            8'h03, 8'h04, 8'h08, 8'h09, 8'h0A, 8'h0B: return 0;
            default: return 1;
          endcase
        end
        8'h01: begin
          if (index >= NUM_SLOT) begin
            return 1;
          end
          if (!we) begin
            return 0;
          end
          if (wdata[7] && int'(wdata[6:0]) >= NUM_ODU) begin
            return 1;
          end
          if (slot_valid[index] && odu_enable[slot_odu[index]]) begin
            return 1;
          end
          o = int'(wdata[6:0]);
          if (wdata[7] && odu_enable[o]) begin
            return 1;
          end
          return 0;
        end
        8'h02: begin
          if (index >= NUM_ODU) begin
            return 1;
          end
          return we && wdata[5:2] > 4'd6;
        end
        8'h03: begin
          if (index >= NUM_ODU) begin
            return 1;
          end
          return we && wdata[2:0] > 3'd5;
        end
        8'h04: begin
          return index >= NUM_ODU || we;
        end
        8'h05: begin
          return index >= NUM_ODU;
        end
        default: return 1;
      endcase
    endfunction

    function void write_done(input logic [15:0] addr, input logic [31:0] wdata);
      int index;
      index = int'(addr[7:0]);
      case (addr[15:8])
        8'h00: begin
          case (addr[7:0])
            8'h03: tick = wdata[15:0];
            8'h04: debounce = wdata[7:0];
            8'h08: drop_expected[0] = 0;
            8'h09: drop_expected[1] = 0;
            8'h0A: eg_drop_expected = 0;
            8'h0B: eg_empty_seen = 0;
            default: ;
          endcase
        end
        8'h01: begin
          slot_valid[index] = wdata[7];
          slot_odu[index] = wdata[7] ? int'(wdata[6:0]) : 0;
          rank_slots();
        end
        8'h02: begin
          if (wdata[0] && !odu_enable[index]) begin
            odu_clear(index);
            eg_mode[index] = EG_LOOSE;
            sel[index] = SIDE_W;
            odu_cmd[index] = CMD_CLEAR;
          end
          if (!wdata[0] && odu_enable[index]) begin
            odu_clear(index);
            eg_mode[index] = EG_IDLE;
            odu_cmd[index] = CMD_CLEAR;
            sel[index] = SIDE_W;
            switches[index] = 0;
            hits[index] = 0;
            for (int d = 0; d < 4; d++) begin
              raw_defect[index][d] = 0;
            end
          end
          odu_enable[index] = wdata[0];
          odu_cfg[index] = wdata & ODU_CFG_MASK;
        end
        8'h03: odu_cmd[index] = int'(wdata[2:0]);
        8'h05: begin
          switches[index] = 0;
          hits[index] = 0;
        end
        default: ;
      endcase
    endfunction

    // counters stop at their largest value
    function logic [7:0] saturated(input int count);
      return count > 255 ? 8'hFF : 8'(count);
    endfunction

    // Expected read data of the registers whose value the model holds;
    // mask is zero where the bench checks the value itself.
    function void read_value(input logic [15:0] addr, output logic [31:0] value, output logic [31:0] mask);
      int index;
      index = int'(addr[7:0]);
      value = '0;
      mask = '1;
      case (addr[15:8])
        8'h00: begin
          case (addr[7:0])
            8'h00: value = ID_VALUE;
            8'h01: value = {8'd0, 8'(RING), 8'(NUM_SLOT), 8'(NUM_ODU)};
            8'h02: value = 32'd1;
            8'h03: value = {16'd0, tick};
            8'h04: value = {24'd0, debounce};
            8'h08: begin
              value = drop_expected[0];
              mask = 32'h0000_FFFF;
            end
            8'h09: begin
              value = drop_expected[1];
              mask = 32'h0000_FFFF;
            end
            8'h0A: value = eg_drop_expected;
            8'h0B: value = eg_empty_seen;
            default: mask = '0;
          endcase
        end
        8'h01: value = slot_valid[index] ? {24'd0, 1'b1, 7'(slot_odu[index])} : 32'd0;
        8'h02: value = odu_cfg[index];
        8'h03: value = odu_cmd[index];
        8'h05: begin
          value = {16'd0, saturated(hits[index]), saturated(switches[index])};
          if (mismatch_seen[index]) begin
            mask = 32'hFF00_FFFF;
          end
        end
        default: mask = '0;
      endcase
    endfunction

  endclass

endpackage
