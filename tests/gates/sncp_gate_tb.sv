// Clock gate enables against the work of their regions, around the main testbench

// Enables seen by the probes, one entry per gate. A probe sits in every kit clock
// gate cell and finds its gate by a part of its instance path, which holds in the
// RTL, in a flattened design and in a netlist alike.
package sncp_gate_probes;

  import sncp_pkg::*;

  localparam int ING_W = NUM_BANK;
  localparam int ING_P = NUM_BANK + 1;
  localparam int CMP = NUM_BANK + 2;
  localparam int SEL = NUM_BANK + 3;
  localparam int REGIONAL = NUM_BANK + 4;
  localparam int SLOT_ROW = REGIONAL;
  localparam int ODU_ROW = SLOT_ROW + NUM_SLOT;
  localparam int TICK_ROW = ODU_ROW + NUM_ODU;
  localparam int DEBOUNCE_ROW = TICK_ROW + 1;
  localparam int GATES = DEBOUNCE_ROW + 1;

  bit enable[GATES];
  int found[GATES];
  string unknown[$];

  function automatic int find(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Row number after a generate name, whether the netlist writes [12], \[12\] or _12_
  function automatic int row_number(input string text, input string name);
    int at;
    int value;
    int digits;
    at = find(text, name);
    if (at < 0) begin
      return -1;
    end
    at += name.len();
    while (at < text.len() && (text[at] == "[" || text[at] == "\\" || text[at] == "_")) begin
      at++;
    end
    value = 0;
    digits = 0;
    while (at < text.len() && text[at] >= "0" && text[at] <= "9") begin
      value = value * 10 + int'(text[at] - "0");
      digits++;
      at++;
    end
    return digits > 0 ? value : -1;
  endfunction

  function automatic int gate_index(input string path);
    int row;
    for (int b = 0; b < NUM_BANK; b++) begin
      if (find(path, $sformatf("u_gate_bank%0d", b)) >= 0) begin
        return b;
      end
    end
    if (find(path, "u_gate_ing_w") >= 0) begin
      return ING_W;
    end
    if (find(path, "u_gate_ing_p") >= 0) begin
      return ING_P;
    end
    if (find(path, "u_gate_cmp") >= 0) begin
      return CMP;
    end
    if (find(path, "u_gate_sel") >= 0) begin
      return SEL;
    end
    if (find(path, "u_gate_tick") >= 0) begin
      return TICK_ROW;
    end
    if (find(path, "u_gate_debounce") >= 0) begin
      return DEBOUNCE_ROW;
    end
    row = row_number(path, "g_slot_row");
    if (row >= 0 && row < NUM_SLOT) begin
      return SLOT_ROW + row;
    end
    row = row_number(path, "g_odu_row");
    if (row >= 0 && row < NUM_ODU) begin
      return ODU_ROW + row;
    end
    return -1;
  endfunction

  function automatic string gate_name(input int gate);
    if (gate < NUM_BANK) begin
      return $sformatf("bank%0d", gate);
    end
    case (gate)
      ING_W: return "ing_w";
      ING_P: return "ing_p";
      CMP: return "cmp";
      SEL: return "sel";
      TICK_ROW: return "tick row";
      DEBOUNCE_ROW: return "debounce row";
      default: ;
    endcase
    if (gate < ODU_ROW) begin
      return $sformatf("slot row %0d", gate - SLOT_ROW);
    end
    return $sformatf("ODU row %0d", gate - ODU_ROW);
  endfunction

endpackage

// The enable is a flop or a decode of flops, so mid-cycle it holds what gates the
// next edge.
module sncp_gate_probe (
  input logic CLK,
  input logic ENA
);

  import sncp_gate_probes::*;

  int gate;

  initial begin
    gate = gate_index($sformatf("%m"));
    if (gate < 0) begin
      unknown.push_back($sformatf("%m"));
    end else begin
      found[gate]++;
    end
  end

  always @(negedge CLK) begin
    if (gate >= 0) begin
      enable[gate] = ENA;
    end
  end

endmodule

bind ICGx2_ASAP7_75t_SL sncp_gate_probe u_gate_probe (.CLK(CLK), .ENA(ENA));
bind ICGx1_ASAP7_75t_R sncp_gate_probe u_gate_probe (.CLK(CLK), .ENA(ENA));

module sncp_gate_tb;

  import sncp_pkg::*;
  import sncp_ref::*;
  import sncp_gate_probes::*;

  sncp_tb bench ();

  // Work windows in cycles after the word or request at its port (cycle 0). An
  // ingress word passes P0 in 2, I1 in 3, I2 in 4 and I3 in 5, and its marker writes
  // the context in 6. A bank stores a write at the edge that starts cycle 6, and its
  // write-back reaches the macro by the edge that starts cycle 14. A read loads the
  // bank address in 3, reads the macro in 4 and captures in 5. The selector holds a
  // request in 2 to 6, and a register write keeps its units busy a few cycles past
  // the end of the access.
  localparam int HISTORY = 32;
  localparam int ING_FIRST = 2;
  localparam int ING_LAST = 6;
  localparam int BANK_WRITE_FIRST = 5;
  localparam int BANK_WRITE_LAST = 13;
  localparam int BANK_READ_FIRST = 3;
  localparam int BANK_READ_LAST = 5;
  localparam int SEL_FIRST = 2;
  localparam int SEL_LAST = 6;
  localparam int SOURCE_REACH = 3;
  localparam int VISIT_REACH = 6;
  localparam int WRITE_TAIL = 8;

  // The arbiter takes the visit's bundle and runs three stages after it, so the
  // comparator and arbiter gate may stay open that long into the next sweep.
  localparam int ARBITER_TAIL = 4;

  // The core reset pin is released through two synchronizer flops and eight stretch cycles
  localparam int RESET_STRETCH = 10;
  localparam int GATE_ERROR_LIMIT = 10;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  typedef struct packed {
    logic       valid;
    logic [6:0] slot;
    logic       marker;
    logic       mapped;
    logic       mapped_sure;
    logic       live;
    logic       live_sure;
    logic       writes;
  } word_t;

  word_t words[2][HISTORY];
  word_t requests[HISTORY];
  logic [REGIONAL-1:0] regional[HISTORY];
  logic dst_seen[HISTORY];

  string names[REGIONAL];
  longint t;
  longint now;
  bit data_response;
  int gate_errors;
  longint armed_cycles;

  // register accesses
  bit access_on;
  bit write_on;
  bit write_counting;
  bit write_err;
  longint write_close;
  logic [15:0] write_addr;
  logic [31:0] write_data;
  int row_opens[GATES];
  int row_expected[GATES];
  bit cmp_opened;
  longint slot_flux_until[NUM_SLOT];
  longint odu_flux_until[NUM_ODU];
  longint ing_relax_until;
  longint sel_relax_until;
  longint cmp_relax_until;

  // core reset
  bit reset_low;
  longint reset_fell;
  longint reset_open_until;
  longint reset_quiet_until;
  bit reset_watch;

  // comparator sweep
  bit sweep_known;
  int closed_run;
  int enabled_count;

  // shares
  longint window_cycles;
  longint open_cycles[REGIONAL];
  bit window_was_on;

  initial begin
    t = 0;
    now = 0;
    gate_errors = 0;
    armed_cycles = 0;
    access_on = 0;
    write_on = 0;
    write_counting = 0;
    write_close = NEVER;
    ing_relax_until = -1;
    sel_relax_until = -1;
    cmp_relax_until = -1;
    reset_low = 1;
    reset_fell = 0;
    reset_open_until = NEVER;
    reset_quiet_until = NEVER;
    reset_watch = 1;
    sweep_known = 0;
    closed_run = 0;
    window_cycles = 0;
    window_was_on = 0;
    for (int s = 0; s < NUM_SLOT; s++) begin
      slot_flux_until[s] = -1;
    end
    for (int o = 0; o < NUM_ODU; o++) begin
      odu_flux_until[o] = -1;
    end
    for (int g = 0; g < REGIONAL; g++) begin
      names[g] = gate_name(g);
      open_cycles[g] = 0;
    end
    for (int i = 0; i < HISTORY; i++) begin
      words[0][i] = '0;
      words[1][i] = '0;
      requests[i] = '0;
      regional[i] = '0;
      dst_seen[i] = 0;
    end
  end

  // every gate found once the probes have started
  initial begin
    #1;
    for (int g = 0; g < GATES; g++) begin
      if (found[g] == 0) begin
        gate_fail($sformatf("gate %s not found among the clock gate cells", gate_name(g)));
      end
    end
    foreach (unknown[i]) begin
      gate_fail($sformatf("clock gate %s belongs to no known region", unknown[i]));
    end
    $display("NOTE %0d clock gates found", GATES - unknown.size());
  end

  function automatic void gate_fail(input string text);
    gate_errors++;
    bench.model.fail(text);
  endfunction

  // ports and outputs mid-cycle, where they are stable
  always @(negedge bench.clk_core) begin
    now = bench.cyc;
    data_response = bench.eg_rsp_valid === 1'b1 && bench.eg_rsp_empty === 1'b0;
  end

  function automatic bit enabled_any(input int o);
    return bench.model.odu_enable[o] || t <= odu_flux_until[o];
  endfunction

  function automatic bit enabled_sure(input int o);
    return bench.model.odu_enable[o] && t > odu_flux_until[o];
  endfunction

  function automatic word_t port_word(input bit valid, input logic [6:0] slot, input bit marker, input int side);
    word_t word;
    int s;
    int o;
    word = '0;
    word.valid = valid;
    word.slot = slot;
    word.marker = marker;
    s = int'(slot);
    if (!valid || s >= NUM_SLOT) begin
      return word;
    end
    o = bench.model.slot_odu[s];
    word.mapped = bench.model.slot_valid[s] || t <= slot_flux_until[s];
    word.mapped_sure = bench.model.slot_valid[s] && t > slot_flux_until[s];
    word.live = word.mapped && (t <= slot_flux_until[s] || enabled_any(o));
    word.live_sure = word.mapped_sure && enabled_sure(o);
    word.writes = word.live_sure && side >= 0 && bench.gate_settled[o] && bench.model.sel[o] == side;
    return word;
  endfunction

  // Rows that a write opens: its own row, and for ODU_CFG the walk over the ODU's slots
  task automatic write_starts();
    int offset;
    write_on = 1;
    write_counting = 1;
    write_close = NEVER;
    write_err = 0;
    write_addr = bench.cfg_addr;
    write_data = bench.cfg_wdata;
    cmp_opened = 0;
    offset = int'(write_addr[7:0]);
    for (int g = 0; g < GATES; g++) begin
      row_opens[g] = 0;
      row_expected[g] = 0;
    end
    case (write_addr[15:8])
      8'h00: begin
        if (offset == 3) begin
          row_expected[TICK_ROW] = 1;
        end
        if (offset == 4) begin
          row_expected[DEBOUNCE_ROW] = 1;
        end
      end
      8'h01: begin
        if (offset < NUM_SLOT) begin
          row_expected[SLOT_ROW + offset] = 1;
          slot_flux_until[offset] = NEVER;
          ing_relax_until = NEVER;
        end
      end
      8'h02: begin
        if (offset < NUM_ODU) begin
          row_expected[ODU_ROW + offset] = 1;
          for (int s = 0; s < NUM_SLOT; s++) begin
            if (bench.model.slot_valid[s] && bench.model.slot_odu[s] == offset) begin
              row_expected[SLOT_ROW + s] = 1;
            end
          end
          odu_flux_until[offset] = NEVER;
          ing_relax_until = NEVER;
          sel_relax_until = NEVER;
          cmp_relax_until = NEVER;
        end
      end
      8'h03, 8'h05: begin
        if (offset < NUM_ODU) begin
          cmp_relax_until = NEVER;
        end
      end
      default: ;
    endcase
  endtask

  task automatic write_ends();
    int offset;
    offset = int'(write_addr[7:0]);
    write_close = t + WRITE_TAIL;
    if (write_addr[15:8] == 8'h01 && offset < NUM_SLOT) begin
      slot_flux_until[offset] = write_close;
    end
    if (write_addr[15:8] == 8'h02 && offset < NUM_ODU) begin
      odu_flux_until[offset] = write_close;
    end
    ing_relax_until = ing_relax_until == NEVER ? write_close : ing_relax_until;
    sel_relax_until = sel_relax_until == NEVER ? write_close : sel_relax_until;
    cmp_relax_until = cmp_relax_until == NEVER ? write_close : cmp_relax_until;
    write_on = 0;
  endtask

  // Each row of the write opened as often as the write needs, or never after an error
  task automatic write_counted();
    string what;
    what = $sformatf("write of %h to %h", write_data, write_addr);
    if (write_err) begin
      what = {what, " that ended in cfg_err"};
    end
    write_counting = 0;
    if (!bench.gate_rules) begin
      return;
    end
    for (int g = SLOT_ROW; g < GATES; g++) begin
      if (row_opens[g] != (write_err ? 0 : row_expected[g])) begin
        gate_fail($sformatf("gate %s: open in %0d cycles of the %s, expected %0d", gate_name(g), row_opens[g], what,
                            write_err ? 0 : row_expected[g]));
      end
    end
    if (!write_err && (write_addr[15:8] == 8'h03 || write_addr[15:8] == 8'h05) && int'(write_addr[7:0]) < NUM_ODU
        && !cmp_opened) begin
      gate_fail($sformatf("gate cmp: never open for the %s, which the arbiter takes on its gated clock", what));
    end
  endtask

  task automatic access_track(input logic [GATES-1:0] open);
    if (write_counting && (t > write_close || (bench.cfg_req && !access_on))) begin
      write_counted();
    end
    if (bench.cfg_req && !access_on && bench.cfg_we) begin
      write_starts();
    end
    if (write_on && bench.cfg_ack === 1'b1) begin
      write_err = bench.cfg_err === 1'b1;
    end
    if (!bench.cfg_req && access_on && write_on) begin
      write_ends();
    end
    access_on = bench.cfg_req;
    if (write_counting) begin
      for (int g = SLOT_ROW; g < GATES; g++) begin
        row_opens[g] += int'(open[g]);
      end
      cmp_opened |= open[CMP];
    end
  endtask

  // During a core reset every gate is held open, from the copies' first edge until
  // the synchronizer and the eight stretch cycles have let go.
  task automatic reset_track(input logic [GATES-1:0] open);
    if (!bench.rst_core_n && !reset_low) begin
      reset_low = 1;
      reset_fell = t;
      reset_watch = bench.gate_reset_rules;
      reset_open_until = NEVER;
      reset_quiet_until = NEVER;
    end
    if (bench.rst_core_n && reset_low) begin
      reset_low = 0;
      reset_open_until = t + RESET_STRETCH;
      reset_quiet_until = t + RESET_STRETCH + 2;
    end
    if (reset_watch && t >= reset_fell + 2 && t >= 8 && t <= reset_open_until) begin
      for (int g = 0; g < GATES; g++) begin
        if (!open[g]) begin
          gate_fail($sformatf("gate %s: closed during the core reset", gate_name(g)));
          break;
        end
      end
    end
    if (t == reset_open_until) begin
      reset_watch = 0;
    end
  endtask

  function automatic bit in_reset();
    return reset_low || t <= reset_quiet_until;
  endfunction

  function automatic bit regional_open(input int gate, input longint cycle);
    return regional[cycle % HISTORY][gate];
  endfunction

  // Gates that must be open in cycle t for work that arrived earlier
  task automatic open_rules(input logic [GATES-1:0] open);
    word_t word;
    string kind;
    int bank;
    longint asked;
    bit copies;

    // ingress words of mapped slots, to I3 when the ODU is enabled, markers to the context write
    for (int side = 0; side < 2; side++) begin
      for (int k = ING_FIRST; k <= ING_LAST; k++) begin
        word = words[side][(t - k) % HISTORY];
        if (word.valid && word.mapped_sure && (k <= 3 || (word.live_sure && (k <= 5 || word.marker)))) begin
          if (!open[ING_W + side]) begin
            kind = "word";
            if (word.marker) begin
              kind = "marker";
            end
            gate_fail($sformatf("gate %s: closed %0d cycles after a %s of slot %0d at the port", names[ING_W + side], k, kind,
                                word.slot));
          end
        end
      end
    end

    // requests in the selector
    for (int k = SEL_FIRST; k <= SEL_LAST; k++) begin
      if (requests[(t - k) % HISTORY].valid && !open[SEL]) begin
        gate_fail($sformatf("gate sel: closed %0d cycles after a request for slot %0d", k,
                            requests[(t - k) % HISTORY].slot));
      end
    end

    // The selector's copies take the sources' events, so it follows their enables and,
    // with an ODU disabled, their requests.
    for (int g = ING_W; g <= CMP; g++) begin
      if ((open[g] || regional_open(g, t - 1)) && !open[SEL]) begin
        gate_fail($sformatf("gate sel: closed, where gate %s is open in this or the last cycle", names[g]));
      end
    end

    // a read answered with data used its bank in cycles 3 to 5
    if (data_response && t >= bench.latency) begin
      asked = t - bench.latency;
      word = requests[asked % HISTORY];
      bank = int'(word.slot) % NUM_BANK;
      for (int k = BANK_READ_FIRST; k <= BANK_READ_LAST; k++) begin
        if (word.valid && !regional_open(bank, asked + k)) begin
          gate_fail($sformatf("gate %s: closed in cycle %0d, where the read of the request for slot %0d in cycle %0d needs it",
                              names[bank], asked + k, word.slot, asked));
        end
      end
    end

    // the selected copy's word is stored in its bank's queue at the edge after cycle 5
    for (int side = 0; side < 2; side++) begin
      word = words[side][(t - BANK_WRITE_FIRST) % HISTORY];
      bank = int'(word.slot) % NUM_BANK;
      if (word.valid && word.writes && !open[bank]) begin
        gate_fail($sformatf("gate %s: closed, where the selected copy's word of slot %0d from cycle %0d is stored",
                            names[bank], word.slot, t - BANK_WRITE_FIRST));
      end
    end

    // copies are written at the edge that writes their rows
    copies = 0;
    for (int o = 0; o < NUM_ODU; o++) begin
      copies |= open[ODU_ROW + o];
    end
    if (copies) begin
      for (int g = ING_W; g <= SEL; g++) begin
        if (!open[g]) begin
          gate_fail($sformatf("gate %s: closed, where an ODU row and the unit's copy of it are written", names[g]));
        end
      end
    end
    if (write_on && write_addr[15:8] == 8'h01 && int'(write_addr[7:0]) < NUM_SLOT
        && open[SLOT_ROW + int'(write_addr[7:0])]) begin
      for (int g = ING_W; g <= ING_P; g++) begin
        if (!open[g]) begin
          gate_fail($sformatf("gate %s: closed, where slot row %0d and the unit's copy of it are written", names[g],
                              write_addr[7:0]));
        end
      end
    end
  endtask

  // Gates that must be closed in cycle t, because no work of their region is in flight
  task automatic closed_rules(input logic [GATES-1:0] open);
    bit allowed;
    word_t word;

    for (int b = 0; b < NUM_BANK; b++) begin
      allowed = 0;
      for (int k = BANK_WRITE_FIRST; k <= BANK_WRITE_LAST; k++) begin
        for (int side = 0; side < 2; side++) begin
          word = words[side][(t - k) % HISTORY];
          allowed |= word.valid && word.live && int'(word.slot) % NUM_BANK == b;
        end
      end
      for (int k = BANK_READ_FIRST; k <= BANK_READ_LAST; k++) begin
        word = requests[(t - k) % HISTORY];
        allowed |= word.valid && word.mapped && int'(word.slot) % NUM_BANK == b;
      end
      if (open[b] && !allowed) begin
        gate_fail($sformatf("gate %s: open with no word or request of its slots in flight", names[b]));
      end
    end

    for (int side = 0; side < 2; side++) begin
      allowed = t <= ing_relax_until;
      for (int k = ING_FIRST; k <= ING_LAST; k++) begin
        word = words[side][(t - k) % HISTORY];
        allowed |= word.valid && word.mapped;
      end
      for (int k = 1; k <= VISIT_REACH; k++) begin
        allowed |= regional_open(CMP, t - k);
      end
      if (open[ING_W + side] && !allowed) begin
        gate_fail($sformatf("gate %s: open with no word of a mapped slot, no visit and no register write in flight",
                            names[ING_W + side]));
      end
    end

    allowed = t <= sel_relax_until;
    for (int k = SEL_FIRST; k <= SEL_LAST; k++) begin
      allowed |= requests[(t - k) % HISTORY].valid;
    end
    for (int k = 0; k <= SOURCE_REACH; k++) begin
      for (int g = ING_W; g <= CMP; g++) begin
        allowed |= k == 0 ? open[g] : regional_open(g, t - k);
      end
    end
    if (open[SEL] && !allowed) begin
      gate_fail($sformatf("gate sel: open with no request in flight and every source gate closed"));
    end

    enabled_count = 0;
    allowed = t <= cmp_relax_until;
    for (int o = 0; o < NUM_ODU; o++) begin
      enabled_count += int'(enabled_any(o));
    end
    for (int k = 1; k <= VISIT_REACH; k++) begin
      allowed |= dst_seen[(t - k) % HISTORY];
    end
    if (enabled_count == 0 && open[CMP] && !allowed) begin
      gate_fail($sformatf("gate cmp: open with no ODU enabled and no command or configuration in flight"));
    end
    if (enabled_count > 0 && !allowed) begin
      sweep_rule(open[CMP]);
    end else begin
      sweep_known = 0;
    end

    for (int g = SLOT_ROW; g < GATES; g++) begin
      if (open[g] && !write_counting) begin
        gate_fail($sformatf("gate %s: open with no register write in flight", gate_name(g)));
      end
    end
  endtask

  // Between two visits the sweep passes the disabled ODUs one cycle each, less the
  // arbiter's stages, and no longer.
  task automatic sweep_rule(input bit open);
    int shortest;
    int longest;
    shortest = NUM_ODU - enabled_count - ARBITER_TAIL;
    longest = NUM_ODU - enabled_count;
    if (open) begin
      if (sweep_known && closed_run > 0 && closed_run < shortest) begin
        gate_fail($sformatf("gate cmp: opens after only %0d closed cycles, where %0d disabled ODUs leave at least %0d",
                            closed_run, NUM_ODU - enabled_count, shortest));
      end
      sweep_known = 1;
      closed_run = 0;
    end else if (sweep_known) begin
      closed_run++;
      if (closed_run == longest + 1) begin
        gate_fail($sformatf("gate cmp: closed for %0d cycles, longer than the %0d disabled ODUs of a sweep",
                            closed_run, longest));
      end
    end
  endtask

  always @(posedge bench.clk_core) begin
    logic [GATES-1:0] open;
    t = now;
    for (int g = 0; g < GATES; g++) begin
      open[g] = enable[g];
    end

    // history of cycle t
    words[0][t % HISTORY] = port_word(bench.w_valid, bench.w_slot, bench.w_fmark, SIDE_W);
    words[1][t % HISTORY] = port_word(bench.p_valid, bench.p_slot, bench.p_fmark, SIDE_P);
    requests[t % HISTORY] = port_word(bench.eg_req_valid, bench.eg_req_slot, 1'b0, -1);
    regional[t % HISTORY] = open[REGIONAL-1:0];
    dst_seen[t % HISTORY] = bench.dst_valid;

    access_track(open);
    reset_track(open);
    if (bench.gate_rules && !in_reset()) begin
      armed_cycles++;
      closed_rules(open);
      open_rules(open);
    end else begin
      sweep_known = 0;
    end
    if (gate_errors >= GATE_ERROR_LIMIT) begin
      $display("ERROR %0d gate errors, the run stops here", gate_errors);
      bench.finish_run();
    end

    // share of the bench's measured window
    if (bench.window_on) begin
      window_cycles++;
      for (int g = 0; g < REGIONAL; g++) begin
        open_cycles[g] += longint'(open[g]);
      end
    end else if (window_was_on) begin
      $display("NOTE gate activity over %0d cycles of test %s", window_cycles, bench.test_name);
      for (int g = 0; g < REGIONAL; g++) begin
        $display("FIGURE gate_open_%s_pct %0.2f", names[g], 100.0 * real'(open_cycles[g]) / real'(window_cycles));
      end
    end
    window_was_on = bench.window_on;
  end

  // A gate scenario that never armed its rules has checked nothing. This prints after
  // the verdict line, which then no longer stands last.
  final begin
    if (armed_cycles == 0 && bench.test_name.len() >= 6 && bench.test_name.substr(0, 5) == "gates_") begin
      $display("ERROR the gate rules were never armed in test %s", bench.test_name);
      $error("gate rules not checked");
    end
  end

endmodule
