// Share of core cycles in which each regional clock gate is enabled, over the bench's window
module sncp_gate_activity_tb;

  import sncp_pkg::*;

  localparam int GATES = 12;
  localparam int CMP_GATE = 10;

  // Bound for the comparator and arbiter gate with one ODU enabled. A sweep is that ODU's
  // visit, at most 12 cycles for a settled pair, and NUM_ODU - 1 skipped indices of one cycle
  // each, and past the visit only the arbiter's three stages hold the gate open, so it is open
  // at most 12 + 3 cycles in every 12 + NUM_ODU - 1 (25.4% at 48 ODUs).
  localparam int VISIT_CYCLES = 12;
  localparam int ARBITER_STAGES = 3;
  localparam real CMP_BOUND_PCT = 100.0 * real'(VISIT_CYCLES + ARBITER_STAGES) / real'(VISIT_CYCLES + NUM_ODU - 1);

  // With one ODU on eight slots, the banks and ingress units have work only around
  // that ODU's words, so each of their gates must close within a calendar round.
  localparam int IDLE_GATES = 10;
  localparam int SPELL_BOUND = NUM_SLOT;

  sncp_tb bench ();

  string names[GATES] = '{"bank0", "bank1", "bank2", "bank3", "bank4", "bank5", "bank6", "bank7", "ing_w", "ing_p",
                          "cmp", "sel"};
  logic [GATES-1:0] enables;
  longint open_cycles[GATES];
  longint window_cycles;
  int cmp_spell;
  int cmp_longest;
  int spell[GATES];
  int longest[GATES];
  bit measured;
  bit window_was_on;

  assign enables = {bench.dut.u_clocks.u_gate_sel.en, bench.dut.u_clocks.u_gate_cmp.en,
                    bench.dut.u_clocks.u_gate_ing_p.en, bench.dut.u_clocks.u_gate_ing_w.en,
                    bench.dut.u_clocks.u_gate_bank7.en, bench.dut.u_clocks.u_gate_bank6.en,
                    bench.dut.u_clocks.u_gate_bank5.en, bench.dut.u_clocks.u_gate_bank4.en,
                    bench.dut.u_clocks.u_gate_bank3.en, bench.dut.u_clocks.u_gate_bank2.en,
                    bench.dut.u_clocks.u_gate_bank1.en, bench.dut.u_clocks.u_gate_bank0.en};

  initial begin
    window_cycles = 0;
    cmp_spell = 0;
    cmp_longest = 0;
    measured = 0;
    window_was_on = 0;
    for (int g = 0; g < GATES; g++) begin
      open_cycles[g] = 0;
      spell[g] = 0;
      longest[g] = 0;
    end
  end

  // The enables come from flops, so mid-cycle they hold what gates the next edge.
  always @(negedge bench.clk_core) begin
    if (bench.window_on) begin
      window_cycles++;
      for (int g = 0; g < GATES; g++) begin
        if (enables[g] === 1'b1) begin
          open_cycles[g]++;
        end
        spell[g] = enables[g] === 1'b1 ? spell[g] + 1 : 0;
        longest[g] = spell[g] > longest[g] ? spell[g] : longest[g];
      end
      cmp_spell = enables[CMP_GATE] === 1'b1 ? cmp_spell + 1 : 0;
      cmp_longest = cmp_spell > cmp_longest ? cmp_spell : cmp_longest;
    end else if (window_was_on) begin
      report();
    end
    window_was_on = bench.window_on;
  end

  task automatic report();
    real share[GATES];
    measured = 1;
    $display("NOTE gate activity over %0d cycles of test %s", window_cycles, bench.test_name);
    for (int g = 0; g < GATES; g++) begin
      share[g] = 100.0 * real'(open_cycles[g]) / real'(window_cycles);
      $display("FIGURE gate_open_%s_pct %0.2f", names[g], share[g]);
    end
    if (bench.test_name == "gates") begin
      $display("NOTE comparator and arbiter gate bound %0.2f%% with one of %0d ODUs enabled, longest open spell %0d cycles",
               CMP_BOUND_PCT, NUM_ODU, cmp_longest);
      if (share[CMP_GATE] > CMP_BOUND_PCT) begin
        $error("comparator and arbiter gate open in %0.2f%% of cycles with one ODU enabled, above %0.2f%%", share[CMP_GATE],
               CMP_BOUND_PCT);
      end
      for (int g = 0; g < IDLE_GATES; g++) begin
        $display("NOTE gate %s: longest open spell %0d cycles", names[g], longest[g]);
        if (longest[g] >= SPELL_BOUND) begin
          $error("gate %s stayed open for %0d cycles with one ODU provisioned, at least a calendar round of %0d", names[g],
                 longest[g], SPELL_BOUND);
        end
      end
    end
  endtask

  final begin
    if (!measured) begin
      $display("ERROR no measurement window in test %s", bench.test_name);
    end
  end

endmodule
