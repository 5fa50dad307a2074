// Port-level cases at the edges of the reader guard, the switch boundary, register writes, realignment and resets
module sncp_narrow (
  output logic         clk_core,
  output logic         clk_cfg,
  output logic         scan_clk,
  output logic         rst_core_n,
  output logic         rst_cfg_n,
  output logic         test_mode,
  output logic         scan_en,
  output logic [15:0]  scan_in,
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
  output logic         cfg_req,
  output logic         cfg_we,
  output logic [15:0]  cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [15:0]  scan_out,
  input  logic         eg_rsp_valid,
  input  logic         eg_rsp_empty,
  input  logic [127:0] eg_rsp_data,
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
  localparam int ST_PENDING = 1;
  localparam int ST_W_IN = 2;
  localparam int ST_P_IN = 3;
  localparam int ST_HITLESS = 4;

  localparam longint SLOTS = longint'(NUM_SLOT);

  // cycles of the power-on reset after which the outputs are judged in the idle case
  localparam int RESET_JUDGED = 24;

  // the mapper's limit on the response latency
  localparam longint LATENCY_LIMIT = 8;

  // A word on a copy's port in cycle t may be answered for a request in cycle t + 3 or later.
  // The two cycles of the interface's rule are read as two whole cycles between the two.
  localparam longint GUARD_CYCLES = 3;

  // words remembered per copy and ODU, indexed by word number modulo HISTORY
  localparam int HISTORY = 4096;

  // egress requests remembered, indexed by cycle modulo REQUESTS
  localparam int REQUESTS = 16;

  string case_name;
  real period_ns;
  real core_high_ns;
  real core_low_ns;
  longint cyc;
  longint cycle_limit;
  longint judge_from;
  longint latency;
  int error_count;
  int reported;

  // set while a case runs
  bit active;
  bit core_busy;
  bit cfg_busy;
  bit scan_busy;

  // holds clk_core low while set, in cfg_clock_stop
  bit core_held;

  // register shadow of the reference model
  sncp_model regs;

  function automatic void fail(input string text);
    error_count++;
    if (reported < 40) begin
      $display("ERROR cycle %0d (%s): %s", cyc, case_name, text);
    end
    reported++;
  endfunction

  function automatic void note(input string text);
    $display("NOTE cycle %0d (%s): %s", cyc, case_name, text);
  endfunction

  function automatic string side_name(input int side);
    return side == P ? "protect" : "working";
  endfunction

  // Clocks. The core period comes from +period_ns. Between cases each
  // generator parks low, and a case starts them all with a full low phase.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    core_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    clk_core = 1'b0;
    forever begin
      wait (active);
      core_busy = 1;
      #(core_low_ns);
      if (active && !core_held) begin
        clk_core = 1'b1;
        #(core_high_ns) clk_core = 1'b0;
      end
      core_busy = 0;
    end
  end

  initial begin
    clk_cfg = 1'b0;
    forever begin
      wait (active);
      cfg_busy = 1;
      #2.0;
      if (active) begin
        clk_cfg = 1'b1;
        #2.0 clk_cfg = 1'b0;
      end
      cfg_busy = 0;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      wait (active);
      scan_busy = 1;
      #5.0;
      if (active) begin
        scan_clk = 1'b1;
        #5.0 scan_clk = 1'b0;
      end
      scan_busy = 0;
    end
  end

  //--------------------------------------------------------------------------
  // Traffic. A copy of ODU o carries word base + (round - delay) * k + rank in
  // the slot of that rank, so both copies carry a word in one slot. A silent
  // round raises the delay by one and loses no word; a delay step at a round
  // start repeats or skips a round of words.

  bit slot_valid[NUM_SLOT];
  int slot_odu[NUM_SLOT];
  int slot_rank[NUM_SLOT];
  int odu_slots[NUM_ODU];
  int frame_len[NUM_ODU];
  int mfas0[NUM_ODU];
  int base[NUM_ODU];
  int bpow[NUM_ODU];
  int delay[2][NUM_ODU];
  bit on[2][NUM_ODU];
  int silent_rounds[2][NUM_ODU];
  bit silent_now[2][NUM_ODU];
  int delay_step[2][NUM_ODU];
  int bad_mfas[2][NUM_ODU];
  int sent_word[2][NUM_ODU][HISTORY];
  longint sent_cycle[2][NUM_ODU][HISTORY];

  longint phase[3];
  bit stream_on[3];
  bit phase_move;
  longint phase_next;

  // egress requests in flight, by the cycle they were on the port
  bit req_valid_q[REQUESTS];
  int req_slot_q[REQUESTS];
  longint req_cycle_q[REQUESTS];

  function automatic int mfas_of(input int o, input int word);
    return (word / frame_len[o] + mfas0[o]) % 256;
  endfunction

  function automatic bit boundary_word(input int o, input int word);
    if (word % frame_len[o] != 0) begin
      return 0;
    end
    return (mfas_of(o, word) % (1 << bpow[o])) == 0;
  endfunction

  // cycle at which a copy first put the word on its port, or -1
  function automatic longint sent_time(input int side, input int o, input int word);
    int index;
    index = word % HISTORY;
    if (word < 0 || sent_word[side][o][index] != word) begin
      return -1;
    end
    return sent_cycle[side][o][index];
  endfunction

  // word a copy carries in a cycle, with its delay as it stands, or -1
  function automatic int word_in_cycle(input int side, input int o, input longint c);
    longint pos;
    int s;
    pos = c + phase[side];
    s = int'(pos % SLOTS);
    if (!slot_valid[s] || slot_odu[s] != o) begin
      return -1;
    end
    return base[o] + (int'(pos / SLOTS) - delay[side][o]) * odu_slots[o] + slot_rank[s];
  endfunction

  // first cycle from `from` on in which a copy sends a marker
  function automatic longint next_marker(input int side, input int o, input longint from);
    longint c;
    int word;
    c = from;
    repeat (NUM_SLOT * (frame_len[o] + 2)) begin
      word = word_in_cycle(side, o, c);
      if (word >= 0 && word % frame_len[o] == 0) begin
        return c;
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
    int index;
    logic [7:0] mfas;
    if (active) begin
      for (int side = 0; side < 2; side++) begin
        valid = 0;
        slot = '0;
        fmark = 0;
        data = '0;
        pos = cyc + phase[side];
        s = int'(pos % SLOTS);
        if (stream_on[side] && slot_valid[s]) begin
          o = slot_odu[s];
          rank = slot_rank[s];
          if (rank == 0) begin
            delay[side][o] += delay_step[side][o];
            delay_step[side][o] = 0;
            silent_now[side][o] = silent_rounds[side][o] > 0;
            if (silent_now[side][o]) begin
              silent_rounds[side][o]--;
              delay[side][o]++;
            end
          end
          if (on[side][o] && !silent_now[side][o]) begin
            word = base[o] + (int'(pos / SLOTS) - delay[side][o]) * odu_slots[o] + rank;
            fmark = (word % frame_len[o]) == 0;
            mfas = 8'(mfas_of(o, word));
            if (fmark && bad_mfas[side][o] > 0) begin
              mfas = mfas ^ 8'h5A;
              bad_mfas[side][o]--;
            end
            data = make_word(o, word, side, 1'b0, mfas);
            valid = 1;
            slot = s[6:0];
            index = word % HISTORY;
            if (sent_word[side][o][index] != word) begin
              sent_word[side][o][index] = word;
              sent_cycle[side][o][index] = cyc;
            end
          end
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

      // Mapper: the mapped slots in calendar order from its own phase. A phase
      // move is made at calendar position 74, where no slot of the cases is mapped.
      if (phase_move && (cyc + phase[EG]) % SLOTS == 74) begin
        phase[EG] = phase_next;
        phase_move = 0;
      end
      pos = cyc + phase[EG];
      s = int'(pos % SLOTS);
      valid = stream_on[EG] && slot_valid[s];
      eg_req_valid = valid;
      eg_req_slot = s[6:0];
      req_valid_q[int'(cyc % REQUESTS)] = valid;
      req_slot_q[int'(cyc % REQUESTS)] = s;
      req_cycle_q[int'(cyc % REQUESTS)] = cyc;
    end
  end

  //--------------------------------------------------------------------------
  // Egress check. Once an ODU has answered a word, each data answer must carry
  // the next word of the ODU, not lost or repeated, sent by its copy at least
  // GUARD_CYCLES before the request, and from the selected copy except at a
  // switch boundary. An empty answer is allowed when a guarding copy had not
  // sent the next word GUARD_CYCLES before the request, after such an answer
  // in the same round of the ODU's requests, or where the case opens a window.

  bit watch[NUM_ODU];
  int sel[NUM_ODU];
  bit guard_both[NUM_ODU];
  bit allow_empty[NUM_ODU];
  bit allow_jump[NUM_ODU];
  int switches_due[NUM_ODU];
  bit have_last[NUM_ODU];
  int last_word[NUM_ODU];
  int out_side[NUM_ODU];
  int transitions[NUM_ODU];
  int jumps[NUM_ODU];
  int empties[NUM_ODU];
  int window_empties[NUM_ODU];
  int held_empties[NUM_ODU];
  int words[NUM_ODU];
  longint first_data[NUM_ODU];
  bit round_held[NUM_ODU];
  int turn_word[NUM_ODU];
  int edge_data[NUM_ODU][8];
  int edge_empty[NUM_ODU][8];
  int empty_total;

  // idle responses, judged from idle_from on
  longint idle_from;
  longint idle_cycles;
  longint idle_faults;

  // cycles from the guarding copies' send of a word to the request, the least of them
  function automatic longint guard_age(input int o, input int word, input longint request);
    longint age;
    longint sent;
    age = 64'h7FFF_FFFF;
    for (int side = 0; side < 2; side++) begin
      if (side == sel[o] || guard_both[o]) begin
        sent = sent_time(side, o, word);
        if (sent < 0 || sent > request) begin
          return -1;
        end
        age = request - sent < age ? request - sent : age;
      end
    end
    return age;
  endfunction

  function automatic void odu_response(input int o, input int s, input longint request, input bit empty,
                                       input logic [127:0] data);
    int word;
    int odu;
    int side;
    bit good;
    longint age;
    longint sent;
    int k;
    if (slot_rank[s] == 0) begin
      round_held[o] = 0;
    end
    age = have_last[o] ? guard_age(o, last_word[o] + 1, request) : -1;
    if (empty) begin
      empties[o]++;
      if (allow_empty[o]) begin
        window_empties[o]++;
      end
      if (!watch[o] || !have_last[o]) begin
        return;
      end
      if (age < GUARD_CYCLES) begin
        round_held[o] = 1;
        held_empties[o]++;
        if (age >= 0) begin
          edge_empty[o][age]++;
        end
        return;
      end
      if (round_held[o] || allow_empty[o] || allow_jump[o]) begin
        return;
      end
      fail($sformatf("ODU %0d slot %0d: empty answer for word %0d, which the guarding copies sent %0d cycles before the request",
                     o, s, last_word[o] + 1, age));
      return;
    end
    word = int'(data[127:96]);
    odu = int'(data[95:89]);
    side = int'(data[88]);
    k = odu_slots[o];
    good = data[87:84] == 4'hA && data[83:80] == 4'h0 && odu == o && data[71:0] == check_bits(odu, word);
    good = good && (((word - base[o]) % k) + k) % k == slot_rank[s];
    if (!watch[o]) begin
      return;
    end
    if (!good) begin
      if (!allow_jump[o]) begin
        fail($sformatf("ODU %0d slot %0d: answered with a word that is not this slot's (%h), after word %0d", o, s, data,
                       last_word[o]));
      end
      return;
    end
    if (first_data[o] < 0) begin
      first_data[o] = cyc;
    end
    words[o]++;
    sent = sent_time(side, o, word);
    if (sent < 0 || request - sent < GUARD_CYCLES) begin
      fail($sformatf("ODU %0d slot %0d: word %0d delivered for a request %0d cycles after the %s copy sent it", o, s, word,
                     sent < 0 ? -1 : request - sent, side_name(side)));
    end
    if (have_last[o] && word == last_word[o] + 1 && age >= 0 && age < 8) begin
      edge_data[o][age]++;
    end
    if (have_last[o] && round_held[o] && !allow_jump[o] && !allow_empty[o]) begin
      fail($sformatf("ODU %0d slot %0d: word %0d answered after an earlier request of the round was held", o, s, word));
    end
    if (have_last[o] && word != last_word[o] + 1) begin
      if (allow_jump[o]) begin
        jumps[o]++;
      end else if (word <= last_word[o]) begin
        fail($sformatf("ODU %0d slot %0d: word %0d repeated, expected %0d", o, s, word, last_word[o] + 1));
      end else begin
        fail($sformatf("ODU %0d slot %0d: words %0d to %0d lost", o, s, last_word[o] + 1, word - 1));
      end
    end
    if (have_last[o] && side != out_side[o]) begin
      if (switches_due[o] > 0 && word == last_word[o] + 1 && boundary_word(o, word)) begin
        transitions[o]++;
        switches_due[o]--;
        turn_word[o] = word;
      end else if (allow_jump[o]) begin
        transitions[o]++;
      end else begin
        fail($sformatf("ODU %0d: copy changed to %s at word %0d (MFAS %0d, frame word %0d), not at a switch boundary", o,
                       side_name(side), word, mfas_of(o, word), word % frame_len[o]));
      end
    end
    have_last[o] = 1;
    last_word[o] = word;
    out_side[o] = side;
  endfunction

  // Responses, exactly `latency` cycles after their requests
  always @(posedge clk_core) begin
    int index;
    int s;
    bit expected;
    if (active) begin
      index = int'((cyc - latency) % REQUESTS);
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
          end else begin
            if (eg_rsp_empty) begin
              empty_total++;
            end
            if (eg_rsp_empty && eg_rsp_data != '0) begin
              fail($sformatf("slot %0d: empty answer with data %h", s, eg_rsp_data));
            end else if (slot_valid[s]) begin
              odu_response(slot_odu[s], s, cyc - latency, eg_rsp_empty, eg_rsp_data);
            end else if (!eg_rsp_empty) begin
              fail($sformatf("slot %0d is unmapped and was answered with data", s));
            end
          end
        end
      end

      // Idle response outputs. Before the core is ready no response may be present at all.
      if (cyc >= idle_from && (eg_rsp_valid !== 1'b1 || cyc < judge_from)) begin
        idle_cycles++;
        if (eg_rsp_empty !== 1'b0 || (cyc < judge_from && eg_rsp_valid !== 1'b0)) begin
          idle_faults++;
          if (idle_faults == 1) begin
            fail($sformatf("eg_rsp_valid %b and eg_rsp_empty %b in a cycle without a response", eg_rsp_valid,
                           eg_rsp_empty));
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

  // fatal stop of the whole run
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
                            output bit err, output bit done);
    int waited;
    @(negedge clk_cfg);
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

  // A write whose cfg_err the reference model predicts; the model takes its effect
  task automatic reg_write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit err;
    bit done;
    bit refused;
    refused = regs.access_error(1, addr, wdata);
    cfg_access(1, addr, wdata, rdata, err, done);
    if (!done) begin
      return;
    end
    if (err !== refused) begin
      fail($sformatf("write %h to %h: cfg_err %b, expected %b", wdata, addr, err, refused));
    end
    if (!err) begin
      regs.write_done(addr, wdata);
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

  // read back against the model's value
  task automatic reg_check(input logic [15:0] addr, input string where);
    logic [31:0] value;
    logic [31:0] want;
    logic [31:0] mask;
    regs.read_value(addr, want, mask);
    reg_read(addr, value);
    if ((value & mask) != (want & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h", where, addr, value, want));
    end
  endtask

  task automatic status(input int o, output logic [31:0] value);
    reg_read(A_ODU_STATUS + 16'(o), value);
  endtask

  task automatic command(input int o, input int code);
    reg_write(A_ODU_CMD + 16'(o), 32'(code));
  endtask

  // one defect status update for one cycle
  task automatic defects(input int o, input bit w_sf, input bit p_sf);
    @(negedge clk_core);
    dst_valid = 1'b1;
    dst_odu = 7'(o);
    dst_w_sf = w_sf;
    dst_w_sd = 1'b0;
    dst_p_sf = p_sf;
    dst_p_sd = 1'b0;
    @(negedge clk_core);
    dst_valid = 1'b0;
  endtask

  //--------------------------------------------------------------------------
  // Provisioning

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
  task automatic traffic(input int o, input int frame, input int mfas, input int delay_w, input int delay_p, input bit w_on,
                         input bit p_on);
    frame_len[o] = frame;
    mfas0[o] = mfas;
    base[o] = 1_000_000 + o * 40_000;
    delay[W][o] = delay_w;
    delay[P][o] = delay_p;
    on[W][o] = w_on;
    on[P][o] = p_on;
  endtask

  function automatic logic [31:0] odu_cfg(input int boundary_power, input bit revertive, input int hold_off, input int wtr);
    return {8'd0, 8'(wtr), 8'(hold_off), 2'b00, 4'(boundary_power), revertive, 1'b1};
  endfunction

  task automatic enable(input int o, input int boundary_power);
    bpow[o] = boundary_power;
    watch[o] = 1;
    allow_empty[o] = 1;
    reg_write(A_ODU_CFG + 16'(o), odu_cfg(boundary_power, 0, 0, 0));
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

  // Poll until every ODU of the list reads the status, and has answered data if asked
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

  // Wait until egress has turned to the new copy for every hitless switch made
  task automatic await_turns(input int o, input int limit, input string where);
    longint start;
    start = cyc;
    while (switches_due[o] > 0) begin
      @(posedge clk_core);
      if (cyc - start > longint'(limit)) begin
        fail($sformatf("%s: ODU %0d still delivers the %s copy %0d cycles after the switch", where, o,
                       side_name(out_side[o]), limit));
        switches_due[o] = 0;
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
      fail($sformatf("%s: ODU %0d delay reads %0d words, the copies are %0d apart", where, o, seen, truth));
    end
  endtask

  function automatic void report(input int list[$]);
    foreach (list[i]) begin
      note($sformatf("ODU %0d: %0d words, %0d empty answers (%0d held by the guard, %0d in open windows), %0d jumps, %0d changes of copy",
                     list[i], words[list[i]], empties[list[i]], held_empties[list[i]], window_empties[list[i]], jumps[list[i]],
                     transitions[list[i]]));
    end
  endfunction

  // Bring the selection to one copy by a manual switch, if it is not there
  task automatic select_side(input int o, input int side);
    logic [31:0] value;
    status(o, value);
    sel[o] = int'(value[ST_SEL_P]);
    if (sel[o] == side) begin
      return;
    end
    guard_both[o] = 1;
    switches_due[o]++;
    sel[o] = side;
    command(o, side == P ? CMD_MS_P : CMD_MS_W);
    await_status(o, 32'h0000_0003, 32'(side), 4000, $sformatf("manual switch to %s", side_name(side)), value);
    await_turns(o, 4 * NUM_SLOT, $sformatf("manual switch to %s", side_name(side)));
    guard_both[o] = 0;
    command(o, CMD_CLEAR);
  endtask

  // Move the mapper's calendar so that a request comes `lead` cycles after the
  // ingress word of its slot and round
  task automatic egress_lead(input int lead);
    longint start;
    phase_next = (SLOTS - longint'(lead) + phase[W]) % SLOTS;
    phase_move = 1;
    start = cyc;
    while (phase_move) begin
      @(posedge clk_core);
      if (cyc - start > 2 * SLOTS) begin
        fail("the mapper's calendar did not move");
        phase_move = 0;
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // Cases

  // A reader that catches its writer. Working alone on ODUs of 4, 1, 2 and 3
  // slots, the last with slots in consecutive cycles. For each lead of the
  // mapper's calendar over the ingress calendar, one silent round of working
  // brings each reader onto working's position, so every later request asks
  // for the word that working sent `lead` cycles before it. A lead of 3 or
  // more must be served, a lower one must be answered empty for a round.
  task automatic case_reader_catch();
    int list[$] = '{0, 1, 2, 3};
    int leads[$] = '{3, 2, 1, 0, -1, 2, 4, 0, 3, 1, 2, 5, 0};
    logic [31:0] value;
    map_slots(0, '{5, 22, 39, 56});
    map_slots(1, '{13});
    map_slots(2, '{30, 68});
    map_slots(3, '{40, 41, 42});
    foreach (list[i]) begin
      traffic(list[i], 16, 30 * i, 0, 0, 1, 0);
      sel[list[i]] = W;
    end
    phase[EG] = (SLOTS - 3) % SLOTS;
    foreach (list[i]) begin
      enable(list[i], 0);
    end
    await_all(list, 32'h0000_0005, 32'h0000_0004, 1, 8000, "working alone in service");
    cycles(2 * NUM_SLOT);
    foreach (list[i]) begin
      allow_empty[list[i]] = 0;
    end

    foreach (leads[n]) begin
      egress_lead(leads[n]);
      foreach (list[i]) begin
        silent_rounds[W][list[i]] = 1;
      end
      cycles(4 * NUM_SLOT);
    end

    foreach (list[i]) begin
      int o;
      o = list[i];
      note($sformatf("ODU %0d: served at 3/4/5 cycles %0d/%0d/%0d, held at 0/1/2 cycles %0d/%0d/%0d", o, edge_data[o][3],
                     edge_data[o][4], edge_data[o][5], edge_empty[o][0], edge_empty[o][1], edge_empty[o][2]));
      if (edge_data[o][3] == 0 || edge_data[o][4] == 0 || edge_empty[o][0] == 0 || edge_empty[o][1] == 0
          || edge_empty[o][2] == 0) begin
        fail($sformatf("ODU %0d: the reader did not meet working's word at every lead from 0 to 4 cycles", o));
      end
      check_count(o, 0, 0, "after the sweep");
      check_output(o, "after the sweep");
    end

    // EG_EMPTY against the empty answers seen, with the mapper stopped
    @(negedge clk_core);
    stream_on[EG] = 0;
    cycles(2 * int'(latency) + 4);
    reg_read(A_EG_EMPTY, value);
    if (int'(value[15:0]) != empty_total) begin
      fail($sformatf("EG_EMPTY reads %0d, %0d empty answers were seen", value[15:0], empty_total));
    end
    report(list);
  endtask

  // Switches of a hitless pair committed close to the lead copy's markers. One
  // ODU on all 80 slots with 16-word frames, so a frame lasts 16 cycles and the
  // boundary is at most two or three frames ahead of the decision. Protect
  // carries each word 3 cycles after working, in the same round, so neither
  // copy writes early as the unselected lead and each must take its new role
  // exactly at its marker of the boundary. Signal fail on the selected copy,
  // then forced switches, each started one cycle later against working's
  // markers than the last.
  task automatic case_switch_edge();
    int one[$] = '{0};
    int slots[$];
    logic [31:0] value;
    longint mark;
    longint start;
    longint reach;
    longint reach_min;
    longint reach_max;
    int switches;
    int target;
    int sf_trials;
    int fs_trials;
    for (int s = 0; s < NUM_SLOT; s++) begin
      slots.push_back(s);
    end
    sf_trials = 64;
    fs_trials = 24;
    map_slots(0, slots);
    phase[P] = 3;
    traffic(0, 16, 20, 0, 0, 1, 1);
    sel[0] = W;
    enable(0, 0);
    await_status(0, 32'h0000_001E, 32'h0000_001C, 6000, "pair hitless", value);
    sel[0] = int'(value[ST_SEL_P]);
    cycles(3 * NUM_SLOT);
    allow_empty[0] = 0;
    clear_count(0);
    switches = 0;
    reach_min = 64'h7FFF_FFFF;
    reach_max = 0;

    // signal fail on the selected copy, the other clear
    for (int n = 0; n < sf_trials; n++) begin
      target = 1 - sel[0];
      mark = next_marker(W, 0, cyc + 90);
      wait_until(mark - longint'(n) - 1);
      start = cyc + 1;
      guard_both[0] = 1;
      switches_due[0]++;
      sel[0] = target;
      switches++;
      defects(0, target == P, target == W);
      await_status(0, 32'h0000_0003, 32'(target), 1000, $sformatf("SF trial %0d", n), value);
      await_turns(0, 4 * NUM_SLOT, $sformatf("SF trial %0d", n));
      reach = sent_time(W, 0, turn_word[0]) - start;
      reach_min = reach < reach_min ? reach : reach_min;
      reach_max = reach > reach_max ? reach : reach_max;
      guard_both[0] = 0;
    end
    defects(0, 0, 0);

    // forced switches at the boundaries of even MFAS
    reg_write(A_ODU_CFG + 16'd0, odu_cfg(1, 0, 0, 0));
    bpow[0] = 1;
    for (int n = 0; n < fs_trials; n++) begin
      target = 1 - sel[0];
      mark = next_marker(W, 0, cyc + 90);
      wait_until(mark - longint'(3 * n) - 1);
      start = cyc + 1;
      guard_both[0] = 1;
      switches_due[0]++;
      sel[0] = target;
      switches++;
      command(0, target == P ? CMD_FS_P : CMD_FS_W);
      await_status(0, 32'h0000_0003, 32'(target), 1000, $sformatf("FS trial %0d", n), value);
      await_turns(0, 4 * NUM_SLOT, $sformatf("FS trial %0d", n));
      guard_both[0] = 0;
    end
    command(0, CMD_CLEAR);
    cycles(2 * NUM_SLOT);
    note($sformatf("signal fail trials: working sent the boundary word %0d to %0d cycles after the update", reach_min,
                   reach_max));
    check_count(0, switches, 0, "after the switches");
    check_output(0, "after the switches");
    status(0, value);
    if (!value[ST_HITLESS]) begin
      fail($sformatf("ODU 0 status %h after the switches, the pair must still be hitless", value));
    end
    report(one);
  endtask

  // Register writes that land while an ODU is visited and carries words. ODU 0
  // on 10 slots of bank 3, protect a round behind working. Slot map writes
  // touching it must end in cfg_err and change nothing; ODU_CFG writes with
  // enable set must read back and leave traffic alone, and their hold-off,
  // wait-to-restore, boundary power and revertive values must act as written.
  task automatic case_cfg_while_visited();
    int one[$] = '{0};
    int slots[$];
    logic [31:0] value;
    logic [31:0] config_word;
    longint start;
    longint tick;
    int switches;
    for (int s = 3; s < 70; s += 8) begin
      slots.push_back(s);
    end
    map_slots(0, slots);
    traffic(0, 16, 60, 0, 1, 1, 1);
    sel[0] = W;
    enable(0, 0);
    await_status(0, 32'h0000_001E, 32'h0000_001C, 8000, "pair hitless", value);
    cycles(2 * NUM_SLOT);
    allow_empty[0] = 0;
    select_side(0, W);
    clear_count(0);
    tick = 1024;

    // slot map writes while the ODU runs: refused, with the model's verdicts
    for (int n = 0; n < 12; n++) begin
      cycles(5 * n % 23);
      case (n % 4)
        0: reg_write(A_SLOT_MAP + 16'(slots[n % slots.size()]), 32'h0);
        1: reg_write(A_SLOT_MAP + 16'(slots[n % slots.size()]), {24'd0, 1'b1, 7'(5)});
        2: reg_write(A_SLOT_MAP + 16'(1 + n), {24'd0, 1'b1, 7'(0)});
        default: reg_write(A_SLOT_MAP + 16'(slots[n % slots.size()]), {24'd0, 1'b1, 7'(0)});
      endcase
    end

    // a free slot may still be given to a disabled ODU and taken back
    reg_write(A_SLOT_MAP + 16'd7, {24'd0, 1'b1, 7'(5)});
    reg_check(A_SLOT_MAP + 16'd7, "free slot mapped to a disabled ODU");
    reg_write(A_SLOT_MAP + 16'd7, 32'h0);
    for (int s = 0; s < NUM_SLOT; s++) begin
      reg_check(A_SLOT_MAP + 16'(s), "slot map after refused writes");
    end

    // ODU_CFG writes with enable set, a cycle further into the visit each time
    for (int n = 0; n < 28; n++) begin
      cycles(n % 13);
      if (n % 7 == 6) begin
        config_word = odu_cfg(7 + n % 9, n % 2, n, 3 * n);
      end else begin
        config_word = odu_cfg(n % 7, n % 2, (17 * n) % 256, (29 * n) % 256);
      end
      reg_write(A_ODU_CFG + 16'd0, config_word);
      reg_check(A_ODU_CFG + 16'd0, $sformatf("ODU_CFG write %0d", n));
    end
    await_status(0, 32'h0000_001F, 32'h0000_001C, 1000, "after the configuration writes", value);
    check_count(0, 0, 0, "after the configuration writes");
    check_output(0, "after the configuration writes");

    // hold-off of 2 ticks, boundary power 2
    reg_write(A_ODU_CFG + 16'd0, odu_cfg(2, 0, 2, 0));
    bpow[0] = 2;
    switches = 0;
    @(negedge clk_core);
    start = cyc;
    guard_both[0] = 1;
    switches_due[0]++;
    sel[0] = P;
    switches++;
    defects(0, 1, 0);
    forever begin
      status(0, value);
      if (value[ST_PENDING] || value[ST_SEL_P]) begin
        break;
      end
      if (cyc - start > 4 * tick) begin
        fail("hold-off of 2 ticks: no switch after 4 ticks");
        break;
      end
    end
    if (cyc - start <= 2 * tick) begin
      fail($sformatf("hold-off of 2 ticks: switch under way %0d cycles after the defect", cyc - start));
    end
    await_status(0, 32'h0000_0003, 32'h0000_0001, 2000, "hold-off of 2 ticks", value);
    await_turns(0, 4 * NUM_SLOT, "hold-off of 2 ticks");
    guard_both[0] = 0;

    // a long hold-off cut to 0 while it runs acts at the next visit
    reg_write(A_ODU_CFG + 16'd0, odu_cfg(2, 0, 200, 0));
    defects(0, 0, 1);
    start = cyc;
    cycles(1500);
    status(0, value);
    if (value[ST_PENDING] || !value[ST_SEL_P] || int'(value[14:12]) != REQ_SF) begin
      fail($sformatf("hold-off of 200 ticks: status %h 1,500 cycles after the defect, expected protect held under SF",
                     value));
    end
    guard_both[0] = 1;
    switches_due[0]++;
    sel[0] = W;
    switches++;
    reg_write(A_ODU_CFG + 16'd0, odu_cfg(2, 0, 0, 0));
    await_status(0, 32'h0000_0003, 32'h0000_0000, 2000, "hold-off cut to 0", value);
    await_turns(0, 4 * NUM_SLOT, "hold-off cut to 0");
    guard_both[0] = 0;

    // revertive with 2 ticks to restore; the timer keeps its deadline when
    // wait-to-restore is raised while it runs; boundary power 1
    reg_write(A_ODU_CFG + 16'd0, odu_cfg(1, 1, 0, 2));
    bpow[0] = 1;
    guard_both[0] = 1;
    switches_due[0]++;
    sel[0] = P;
    switches++;
    defects(0, 1, 0);
    await_status(0, 32'h0000_0003, 32'h0000_0001, 1500, "revertive, working failed", value);
    await_turns(0, 4 * NUM_SLOT, "revertive, working failed");
    guard_both[0] = 0;
    defects(0, 0, 0);
    start = cyc;
    cycles(300);
    status(0, value);
    if (int'(value[14:12]) != REQ_WTR || !value[ST_SEL_P]) begin
      fail($sformatf("working clear again: status %h, expected protect selected and WTR", value));
    end
    reg_write(A_ODU_CFG + 16'd0, odu_cfg(1, 1, 0, 250));
    reg_check(A_ODU_CFG + 16'd0, "WTR raised while it runs");
    guard_both[0] = 1;
    switches_due[0]++;
    sel[0] = W;
    switches++;
    forever begin
      status(0, value);
      if (value[ST_PENDING] || !value[ST_SEL_P]) begin
        break;
      end
      if (cyc - start > 5 * tick) begin
        fail("wait-to-restore of 2 ticks: no return to working after 5 ticks");
        break;
      end
    end
    if (cyc - start <= 2 * tick) begin
      fail($sformatf("wait-to-restore of 2 ticks: return under way %0d cycles after working cleared", cyc - start));
    end
    await_status(0, 32'h0000_0003, 32'h0000_0000, 2000, "wait-to-restore", value);
    await_turns(0, 4 * NUM_SLOT, "wait-to-restore");
    guard_both[0] = 0;

    cycles(2 * NUM_SLOT);
    check_count(0, switches, 0, "after the timed switches");
    check_output(0, "after the timed switches");
    reg_check(A_ODU_CFG + 16'd0, "at the end");
    report(one);
  endtask

  // Loss and regain of multiframe on the unselected copy of 2-slot ODUs while
  // the selected copy stays in service, on protect and then, after a hitless
  // switch, on working. ODU 0 loses alignment by a repeated or skipped round,
  // ODU 1 by three wrong MFAS values. Protect trails by a round.
  task automatic case_realign_two_slots();
    int list[$] = '{0, 1};
    logic [31:0] value;
    int loss_side;
    int steps[2];
    foreach (list[i]) begin
      traffic(list[i], 16, 100 + 40 * i, 0, 1, 1, 1);
      sel[list[i]] = W;
    end
    map_slots(0, '{12, 53});
    map_slots(1, '{26, 67});
    foreach (list[i]) begin
      enable(list[i], 0);
    end
    await_all(list, 32'h0000_001E, 32'h0000_001C, 1, 12000, "pair hitless");
    cycles(2 * NUM_SLOT);
    foreach (list[i]) begin
      allow_empty[list[i]] = 0;
      select_side(list[i], W);
      clear_count(list[i]);
    end

    for (int phase_number = 0; phase_number < 2; phase_number++) begin
      loss_side = phase_number == 0 ? P : W;
      // ODU 0 repeats a round, then skips one
      steps[0] = 1;
      steps[1] = -1;
      for (int trial = 0; trial < 2; trial++) begin
        int held_before;
        @(negedge clk_core);
        delay_step[loss_side][0] = steps[trial];
        bad_mfas[loss_side][1] = 3;
        // A lag copy that rejoins a round further back holds the reader for a round.
        allow_empty[0] = loss_side == P && steps[trial] > 0;
        held_before = window_empties[0];
        await_all(list, loss_side == P ? 32'h0000_0008 : 32'h0000_0004, 32'h0000_0000, 0, 4 * 16 * NUM_SLOT,
                  $sformatf("%s copy out of multiframe, trial %0d", side_name(loss_side), trial));
        await_all(list, 32'h0000_001F, {27'd0, 4'b1110, 1'(sel[0])}, 0, 6 * 16 * NUM_SLOT,
                  $sformatf("%s copy back in service, trial %0d", side_name(loss_side), trial));
        cycles(3 * NUM_SLOT);
        if (allow_empty[0] && window_empties[0] - held_before != odu_slots[0]) begin
          fail($sformatf("ODU 0: %0d empty answers while the reader fell back a round, expected %0d",
                         window_empties[0] - held_before, odu_slots[0]));
        end
        allow_empty[0] = 0;
        foreach (list[i]) begin
          check_delay(list[i], $sformatf("%s copy realigned, trial %0d", side_name(loss_side), trial));
          check_count(list[i], phase_number, 0, $sformatf("%s copy realigned, trial %0d", side_name(loss_side), trial));
          check_output(list[i], $sformatf("%s copy realigned, trial %0d", side_name(loss_side), trial));
        end
      end

      // selection moves to protect at the next boundary
      if (phase_number == 0) begin
        foreach (list[i]) begin
          guard_both[list[i]] = 1;
          switches_due[list[i]]++;
          sel[list[i]] = P;
          command(list[i], CMD_MS_P);
        end
        await_all(list, 32'h0000_0003, 32'h0000_0001, 0, 4 * 16 * NUM_SLOT, "MS-P");
        foreach (list[i]) begin
          await_turns(list[i], 4 * NUM_SLOT, "MS-P");
          guard_both[list[i]] = 0;
        end
      end
    end
    report(list);
  endtask

  // A reader that catches its writer on ODU 43, where working is the first copy
  // in service and so the last working copy seeded. Working alone on 4 slots;
  // each silent round of working brings the reader onto its position, and the
  // reader must then wait for working's words rather than serve the ring's old lap.
  task automatic case_seed_guard();
    int one[$] = '{43};
    map_slots(43, '{7, 24, 41, 58});
    traffic(43, 16, 90, 0, 0, 1, 0);
    sel[43] = W;
    phase[EG] = (SLOTS - 3) % SLOTS;
    enable(43, 0);
    await_all(one, 32'h0000_0005, 32'h0000_0004, 1, 8000, "working alone in service");
    cycles(2 * NUM_SLOT);
    allow_empty[43] = 0;

    repeat (4) begin
      silent_rounds[W][43] = 1;
      cycles(4 * NUM_SLOT);
    end
    note($sformatf("ODU 43: served at 3 cycles %0d, held %0d", edge_data[43][3], held_empties[43]));
    if (edge_data[43][3] == 0 || held_empties[43] == 0) begin
      fail("ODU 43: the reader did not wait for working and then serve its words 3 cycles after they were sent");
    end
    check_count(43, 0, 0, "after the silent rounds");
    check_output(43, "after the silent rounds");
    report(one);
  endtask

  // Working alone on slots 0 to 63 of ODU 32 until its word count has run well
  // past 8,192. The reader trails working by a round, so every request must be
  // served, including those in the cycles of the round that carry no word of the
  // ODU. The mapper runs 40 cycles behind working, so that these requests do not
  // line up with working's words.
  task automatic case_count_guard();
    int one[$] = '{32};
    int slots[$];
    longint start;
    for (int s = 0; s < 64; s++) begin
      slots.push_back(s);
    end
    map_slots(32, slots);
    traffic(32, 16, 10, 0, 0, 1, 0);
    sel[32] = W;
    phase[EG] = (SLOTS - 40) % SLOTS;
    enable(32, 0);
    await_all(one, 32'h0000_0005, 32'h0000_0004, 1, 8000, "working alone in service");
    cycles(2 * NUM_SLOT);
    allow_empty[32] = 0;

    // 8,192 words and 32 rounds more
    start = cyc;
    while (words[32] < 8192 + 32 * 64) begin
      cycles(NUM_SLOT);
      if (cyc - start > 200 * SLOTS) begin
        fail($sformatf("ODU 32: only %0d words answered in 200 rounds", words[32]));
        break;
      end
    end
    check_count(32, 0, 0, "past word 8,192");
    check_output(32, "past word 8,192");
    report(one);
  endtask

  // A pair on one slot whose working copy joins 49 rounds behind protect and
  // sends its word 3 cycles later in the round, so the copies are 50 words apart
  // after each protect word and 49 after each working word. Protect is in
  // service first and carries the reader. Most snapshots find the pair 49 words
  // apart with working's word the latest, so the visit that seeds working must
  // call the pair long. The reader then stays on protect with no fall-back
  // round, and no request is answered empty. Working is seeded twice, the second
  // time after it has lost multiframe.
  task automatic case_lag_latest();
    int one[$] = '{3};
    logic [31:0] value;
    map_slots(3, '{10});
    phase[P] = 3;
    traffic(3, 16, 200, 49, 0, 0, 1);
    sel[3] = P;
    enable(3, 0);
    await_all(one, 32'h0000_000D, 32'h0000_0009, 1, 8000, "protect alone in service and selected");
    cycles(4 * NUM_SLOT);
    allow_empty[3] = 0;
    clear_count(3);

    for (int trial = 0; trial < 2; trial++) begin
      @(negedge clk_core);
      if (trial == 0) begin
        on[W][3] = 1;
      end else begin
        bad_mfas[W][3] = 3;
        await_status(3, 32'h0000_0004, 32'h0000_0000, 4 * 16 * NUM_SLOT, "working out of multiframe", value);
      end
      await_status(3, 32'h0000_003D, 32'h0000_002D, 6 * 16 * NUM_SLOT, $sformatf("working seeded, trial %0d", trial),
                   value);
      check_delay(3, $sformatf("working seeded, trial %0d", trial));
      cycles(4 * NUM_SLOT);
    end
    check_count(3, 0, 0, "after the seeding visits");
    check_output(3, "after the seeding visits");
    report(one);
  endtask

  // Register accesses that meet a core reset. Each access is either answered
  // as its own or ends in cfg_err with zero data, within 64 clk_cfg cycles of
  // its raise, and so is every access that follows.
  localparam logic [31:0] ID_WORD = 32'h534E_4350;
  localparam int ACK_LIMIT = 64;
  localparam int ACK_WAIT = 200;

  localparam int TICK_READ = 0;
  localparam int TICK_WRITE = 1;
  localparam int ID_READ = 2;
  localparam int ID_WRITE = 3;

  int reset_accesses;
  int reset_errors;
  int reset_answers;

  function automatic string access_name(input int kind);
    case (kind)
      TICK_READ: return "read of TICK";
      TICK_WRITE: return "write of TICK";
      ID_READ: return "read of ID";
      default: return "write to ID";
    endcase
  endfunction

  // One access raised at a falling edge of clk_cfg, which the caller meets. A
  // missing acknowledge is waited for up to ACK_WAIT cycles so that the next
  // access starts from an idle port.
  task automatic timed_access(input bit we, input logic [15:0] addr, input logic [31:0] wdata, input string where,
                              output bit done, output bit err, output logic [31:0] rdata, output int taken);
    cfg_req = 1'b1;
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = wdata;
    done = 0;
    err = 0;
    rdata = '0;
    taken = 0;
    while (taken < ACK_WAIT) begin
      @(posedge clk_cfg);
      taken++;
      if (cfg_ack === 1'b1) begin
        done = 1;
        err = cfg_err;
        rdata = cfg_rdata;
        break;
      end
    end
    if (!done) begin
      fail($sformatf("%s: no cfg_ack %0d clk_cfg cycles after the raise", where, ACK_WAIT));
    end else if (taken > ACK_LIMIT) begin
      fail($sformatf("%s: cfg_ack %0d clk_cfg cycles after the raise, over %0d", where, taken, ACK_LIMIT));
    end else if ($isunknown(err) || $isunknown(rdata)) begin
      fail($sformatf("%s: cfg_err %b with cfg_rdata %h has unknown bits", where, err, rdata));
    end else if (err && rdata != '0) begin
      fail($sformatf("%s: cfg_err with cfg_rdata %h", where, rdata));
    end
    @(negedge clk_cfg);
    cfg_req = 1'b0;
  endtask

  // Read STATUS until the core is ready. Every read must complete, with 1 or with cfg_err.
  task automatic await_ready(input string where);
    bit done;
    bit err;
    logic [31:0] value;
    int taken;
    for (int tries = 0; tries < 100; tries++) begin
      @(negedge clk_cfg);
      timed_access(0, A_STATUS, '0, $sformatf("%s, read of STATUS", where), done, err, value, taken);
      if (done && err === 1'b0) begin
        if (value !== 32'h1) begin
          fail($sformatf("%s: STATUS reads %h without cfg_err", where, value));
        end
        return;
      end
    end
    fail($sformatf("%s: the core was not ready again after 100 reads of STATUS", where));
  endtask

  // One access and one core reset. The reset falls fall_ns after the start, a
  // falling edge of clk_cfg, and the access is raised raise_cycles clk_cfg
  // cycles after it. A short reset is held for 30 clk_core cycles, a long one
  // for 81 clk_cfg cycles.
  task automatic reset_trial(input int kind, input int raise_cycles, input real fall_ns, input bit long_hold,
                             input int trial);
    string where;
    logic [15:0] tick_value;
    bit we;
    logic [15:0] addr;
    logic [31:0] wdata;
    logic [31:0] own;
    bit done;
    bit err;
    logic [31:0] rdata;
    int taken;
    where = $sformatf("trial %0d, %s, reset %0.2f ns after the raise", trial, access_name(kind),
                      fall_ns - 4.0 * raise_cycles);
    await_ready(where);

    // a known TICK to read back
    tick_value = 16'h1000 + 16'(trial * 77);
    if (kind == TICK_READ) begin
      @(negedge clk_cfg);
      timed_access(1, A_TICK, {16'd0, tick_value}, {where, ", setup write"}, done, err, rdata, taken);
      if (done && err !== 1'b0) begin
        fail($sformatf("%s: setup write of TICK ended in cfg_err", where));
      end
    end
    we = kind == TICK_WRITE || kind == ID_WRITE;
    addr = kind == TICK_READ || kind == TICK_WRITE ? A_TICK : A_ID;
    wdata = kind == TICK_WRITE ? {16'hA5A5, ~tick_value} : kind == ID_WRITE ? 32'h0000_1234 : '0;
    own = kind == TICK_READ ? {16'd0, tick_value} : kind == ID_READ ? ID_WORD : '0;

    @(negedge clk_cfg);
    fork
      begin
        #(fall_ns);
        rst_core_n = 1'b0;
        if (long_hold) begin
          repeat (81) @(posedge clk_cfg);
        end else begin
          repeat (30) @(posedge clk_core);
        end
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        repeat (raise_cycles) @(negedge clk_cfg);
        timed_access(we, addr, wdata, where, done, err, rdata, taken);
      end
    join
    reset_accesses++;

    // the access's own answer, or cfg_err
    if (done && !$isunknown({err, rdata})) begin
      if (err) begin
        reset_errors++;
      end else if (kind == ID_WRITE) begin
        fail($sformatf("%s: acknowledged without cfg_err, cfg_rdata %h", where, rdata));
      end else if (rdata != own) begin
        fail($sformatf("%s: cfg_rdata %h without cfg_err, expected %h", where, rdata, own));
      end else begin
        reset_answers++;
      end
    end

    // The reset clears TICK, whatever became of the write.
    if (kind == TICK_WRITE) begin
      await_ready(where);
      @(negedge clk_cfg);
      timed_access(0, A_TICK, '0, {where, ", read back"}, done, err, rdata, taken);
      if (done && (err !== 1'b0 || rdata !== '0)) begin
        fail($sformatf("%s: TICK reads %h with cfg_err %b after the reset, expected 0", where, rdata, err));
      end
    end
  endtask

  // A long reset falls from 2 clk_cfg cycles before the raise to 1 after it,
  // one access kind each, so that the port has taken the access or is about to
  // when the core half goes into reset. Short resets then fall at 0.75 ns steps
  // over cycles 2 to 5 of the access, where the core half answers and its
  // answer crosses back. The step is shorter than a clk_core period, so every
  // core edge of the window is met. Each trial costs a core start of about 200
  // cycles, which is why the other cycles are left out.
  task automatic case_cfg_core_reset();
    int trial;
    cycle_limit = 20000;
    reset_accesses = 0;
    reset_errors = 0;
    reset_answers = 0;
    trial = 0;

    for (int offset = -2; offset <= 1; offset++) begin
      reset_trial(offset + 2, 3, 12.0 + 4.0 * offset + 0.5 * ((offset + 2) * 3 % 8), 1, trial);
      trial++;
    end

    for (int step = 0; step < 20; step++) begin
      reset_trial(step % 4, 0, 8.0 + 0.75 * step, 0, trial);
      trial++;
    end

    await_ready("after the trials");
    note($sformatf("%0d accesses met a core reset: %0d own answers, %0d cfg_err", reset_accesses, reset_answers,
                   reset_errors));
  endtask

  // Register accesses with clk_core stopped in a core reset. A read or write of
  // TICK meets a core reset that falls at 0.5 ns steps over cycles 2 to 6 of the
  // access, and clk_core stops 10 core cycles after the reset asserts, while
  // rst_core_n stays low. Once the access has completed, ID is read and must end
  // in cfg_err at once, as for any access while the core is not ready. In two
  // trials of every four rst_cfg_n is then pulsed, and a read of ID raised after
  // the release must end in cfg_err once the port has settled. A trial's core runs
  // again before the reset is released.
  localparam int STOP_AFTER = 10;

  // cfg_ack in cycle 1 of the access, seen at the second rising edge of clk_cfg
  localparam int NOT_READY_LIMIT = 2;

  int stopped_answers;
  int slowest_answer[2];

  task automatic not_ready_read(input string where, input int limit, input int after_cfg_reset);
    bit done;
    bit err;
    logic [31:0] rdata;
    int taken;
    repeat (4) @(posedge clk_cfg);
    @(negedge clk_cfg);
    timed_access(0, A_ID, '0, where, done, err, rdata, taken);
    if (done && taken > slowest_answer[after_cfg_reset]) begin
      slowest_answer[after_cfg_reset] = taken;
    end
    if (done && (err !== 1'b1 || taken > limit)) begin
      fail($sformatf("%s: cfg_ack with cfg_err %b %0d clk_cfg cycles after the raise, expected cfg_err within %0d", where,
                     err, taken, limit));
    end
  endtask

  task automatic clock_stop_trial(input int kind, input real fall_ns, input bit cfg_pulse, input int trial);
    string where;
    logic [15:0] tick_value;
    bit we;
    bit done;
    bit err;
    logic [31:0] rdata;
    int taken;
    where = $sformatf("trial %0d, %s, reset %0.2f ns after the raise", trial, access_name(kind), fall_ns);
    await_ready(where);
    tick_value = 16'h2000 + 16'(trial * 53);
    if (kind == TICK_READ) begin
      @(negedge clk_cfg);
      timed_access(1, A_TICK, {16'd0, tick_value}, {where, ", setup write"}, done, err, rdata, taken);
    end
    we = kind == TICK_WRITE;

    @(negedge clk_cfg);
    fork
      begin
        #(fall_ns);
        rst_core_n = 1'b0;
        repeat (STOP_AFTER) @(posedge clk_core);
        core_held = 1;
      end
      begin
        timed_access(we, A_TICK, we ? {16'd0, tick_value} : '0, where, done, err, rdata, taken);
      end
    join
    if (done && !err) begin
      stopped_answers++;
      if (!we && rdata != {16'd0, tick_value}) begin
        fail($sformatf("%s: cfg_rdata %h without cfg_err, expected %h", where, rdata, {16'd0, tick_value}));
      end
    end

    // core reset with clk_core stopped
    not_ready_read({where, ", read of ID with clk_core stopped"}, NOT_READY_LIMIT, 0);
    if (cfg_pulse) begin
      @(negedge clk_cfg);
      rst_cfg_n = 1'b0;
      repeat (3) begin
        @(posedge clk_cfg);
        if (cfg_ack !== 1'b0) begin
          fail($sformatf("%s: cfg_ack %b during the cfg reset", where, cfg_ack));
        end
      end
      @(negedge clk_cfg);
      rst_cfg_n = 1'b1;
      not_ready_read({where, ", read of ID after a cfg reset with clk_core stopped"}, ACK_LIMIT, 1);
    end

    // clk_core runs again before the core reset is released
    repeat (2) @(negedge clk_cfg);
    core_held = 0;
    repeat (4) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic case_cfg_clock_stop();
    int trial;
    cycle_limit = 20000;
    stopped_answers = 0;
    slowest_answer = '{0, 0};
    trial = 0;
    for (int step = 0; step < 32; step++) begin
      clock_stop_trial(step % 2 == 0 ? TICK_READ : TICK_WRITE, 8.0 + 0.5 * step, step % 4 >= 2, trial);
      trial++;
    end
    await_ready("after the trials");
    note($sformatf("%0d of %0d accesses met by the reset had an ordinary acknowledge; ID answered in %0d clk_cfg cycles at most, %0d after a cfg reset",
                   stopped_answers, trial, slowest_answer[0], slowest_answer[1]));
  endtask

  // Responses and the cycles between them, from power-up with nothing requested,
  // then ODU 0 working alone on slots 5, 40, 41 and 42 and slot 6 of the disabled
  // ODU 1, which is answered empty after each answer of slot 5, and at the end
  // with the mapper stopped.
  task automatic case_idle_empty();
    int one[$] = '{0};
    cycles(400);
    map_slots(0, '{5, 40, 41, 42});
    map_slots(1, '{6});
    traffic(0, 16, 30, 0, 0, 1, 0);
    sel[0] = W;
    enable(0, 0);
    await_all(one, 32'h0000_0005, 32'h0000_0004, 1, 8000, "working alone in service");
    cycles(2 * NUM_SLOT);
    allow_empty[0] = 0;
    cycles(20 * NUM_SLOT);
    @(negedge clk_core);
    stream_on[EG] = 0;
    cycles(200);
    check_count(0, 0, 0, "after the idle cycles");
    check_output(0, "after the idle cycles");
    note($sformatf("%0d cycles without a response judged", idle_cycles));
    report(one);
  endtask

  //--------------------------------------------------------------------------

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
    regs.ready = 1;
    judge_from = cyc + 2;
    if (idle_from > judge_from) begin
      idle_from = judge_from;
    end
    @(negedge clk_core);
    stream_on[EG] = 1;
  endtask

  function automatic bit knows(input string name);
    case (name)
      "reader_catch", "switch_edge", "cfg_while_visited", "realign_two_slots", "seed_guard", "count_guard",
      "lag_latest", "cfg_core_reset", "idle_empty", "cfg_clock_stop": return 1;
      default: return 0;
    endcase
  endfunction

  // One case from power-on, with both resets asserted at entry
  task automatic run_case(input string name, output int errors);
    int response_delay;
    wait (!core_busy && !cfg_busy && !scan_busy);
    case_name = name;
    cyc = 0;
    cycle_limit = 60000;
    judge_from = 64'h7FFF_FFFF_FFFF;
    error_count = 0;
    reported = 0;
    empty_total = 0;
    idle_cycles = 0;
    idle_faults = 0;
    // The idle case judges its outputs from late in the power-on reset, the others from the ready core.
    idle_from = name == "idle_empty" ? longint'(RESET_JUDGED) : 64'h7FFF_FFFF_FFFF;
    regs = new();
    core_held = 0;
    for (int s = 0; s < NUM_SLOT; s++) begin
      slot_valid[s] = 0;
      slot_odu[s] = 0;
      slot_rank[s] = 0;
    end
    for (int o = 0; o < NUM_ODU; o++) begin
      odu_slots[o] = 1;
      frame_len[o] = 16;
      mfas0[o] = 0;
      base[o] = 1_000_000 + o * 40_000;
      bpow[o] = 0;
      watch[o] = 0;
      sel[o] = W;
      guard_both[o] = 0;
      allow_jump[o] = 0;
      allow_empty[o] = 0;
      switches_due[o] = 0;
      have_last[o] = 0;
      last_word[o] = 0;
      out_side[o] = W;
      transitions[o] = 0;
      jumps[o] = 0;
      empties[o] = 0;
      window_empties[o] = 0;
      held_empties[o] = 0;
      words[o] = 0;
      first_data[o] = -1;
      round_held[o] = 0;
      turn_word[o] = -1;
      for (int a = 0; a < 8; a++) begin
        edge_data[o][a] = 0;
        edge_empty[o][a] = 0;
      end
      for (int side = 0; side < 2; side++) begin
        delay[side][o] = 0;
        on[side][o] = 0;
        silent_rounds[side][o] = 0;
        silent_now[side][o] = 0;
        delay_step[side][o] = 0;
        bad_mfas[side][o] = 0;
        for (int h = 0; h < HISTORY; h++) begin
          sent_word[side][o][h] = -1;
          sent_cycle[side][o][h] = -1;
        end
      end
    end
    for (int x = 0; x < 3; x++) begin
      phase[x] = 0;
      stream_on[x] = x != EG;
    end
    phase_move = 0;
    phase_next = 0;
    for (int i = 0; i < REQUESTS; i++) begin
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

    if (!$value$plusargs("response_delay=%d", response_delay)) begin
      response_delay = 0;
    end
    latency = longint'(EG_LATENCY + response_delay);
    if (latency > LATENCY_LIMIT) begin
      fail($sformatf("the response latency %0d is over the %0d cycles that the mapper allows", latency, LATENCY_LIMIT));
    end

    active = 1;
    start_up();
    case (case_name)
      "reader_catch": case_reader_catch();
      "switch_edge": case_switch_edge();
      "cfg_while_visited": case_cfg_while_visited();
      "realign_two_slots": case_realign_two_slots();
      "seed_guard": case_seed_guard();
      "count_guard": case_count_guard();
      "lag_latest": case_lag_latest();
      "cfg_core_reset": case_cfg_core_reset();
      "idle_empty": case_idle_empty();
      "cfg_clock_stop": case_cfg_clock_stop();
      default: fail($sformatf("unknown case %s", case_name));
    endcase
    if (idle_faults > 0) begin
      note($sformatf("eg_rsp_empty or eg_rsp_valid high in %0d of %0d cycles without a response", idle_faults,
                     idle_cycles));
    end
    active = 0;
    errors = error_count;
  endtask

endmodule
