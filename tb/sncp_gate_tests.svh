// Gate scenarios: provisioning, traffic and register accesses around the clock gates

// Expectations for a bench that watches the gates. While gate_rules is set, every
// gate must follow its region's work. gate_settled marks ODUs whose selected copy
// writes every word, and gate_reset_rules asks for the next core reset to be watched.
bit gate_rules = 0;
bit gate_reset_rules = 0;
bit gate_settled[NUM_ODU] = '{default: 0};

// An ODU on slots of banks 1, 3, 4 and 6, so that banks 0, 2, 5 and 7 hold no slot
localparam int GATE_ODU = 5;
localparam int GATE_FRAME = 8;

task automatic gate_test(input string name, output bit known);
  known = 1;
  case (name)
    "gates_idle": test_gates_idle();
    "gates_one": test_gates_one();
    default: known = 0;
  endcase
endtask

// Nothing enabled: both streams carry words of unmapped slots in every cycle
task automatic test_gates_idle();
  logic [31:0] value;

  // mapper held, so that no region has work
  @(negedge clk_core);
  stream_on[2] = 0;
  cycles(2 * EG_LATENCY);
  gate_rules = 1;
  cycles(300);

  // reads are answered from ungated registers
  reg_read(A_ID, value);
  status(0, value);
  reg_read(A_ODU_COUNT + 16'(GATE_ODU), value);
  reg_read(A_W_DROP, value);
  if (value[31:16] == 16'd0) begin
    model.fail("W_DROP counts no words of the unmapped slots");
  end

  // writes that no unit keeps a copy of
  reg_write(A_TICK, 32'd3);
  reg_write(A_DEBOUNCE, 32'h21);
  reg_write(A_W_DROP, '0);
  reg_write(A_P_DROP, '0);
  cycles(100);

  // requests of unmapped slots are answered empty
  @(negedge clk_core);
  stream_on[2] = 1;
  cycles(200);
  @(negedge clk_core);
  stream_on[2] = 0;
  cycles(100);

  // slots mapped to a disabled ODU, then its configuration rewritten
  map_slots(GATE_ODU, '{9, 11, 20, 30});
  cycles(300);
  @(negedge clk_core);
  stream_on[SIDE_W] = 0;
  stream_on[SIDE_P] = 0;
  cycles(100);
  @(negedge clk_core);
  stream_on[SIDE_W] = 1;
  stream_on[SIDE_P] = 1;
  cycles(100);
  reg_write(A_ODU_CFG + 16'(GATE_ODU), odu_config(0, 1, 2, 3, 4));
  reg_write(A_ODU_COUNT + 16'(GATE_ODU), '0);
  @(negedge clk_core);
  stream_on[2] = 1;
  cycles(200);
  @(negedge clk_core);
  stream_on[2] = 0;
  cycles(100);

  // back to nothing mapped
  unmap(GATE_ODU);
  cycles(300);
  gate_rules = 0;
  gate_reset_rules = 1;
  @(negedge clk_core);
  stream_on[2] = 1;
endtask

// One ODU on four slots with both copies in service
task automatic test_gates_one();
  int list[$] = '{GATE_ODU};

  traffic(GATE_ODU, GATE_FRAME, 40, 0, 1);
  map_slots(GATE_ODU, '{9, 11, 20, 30});
  enable(GATE_ODU, 0, 0, 0, 1);
  settle(list, 20000);

  // steady traffic, mapper on every cycle
  gate_settled[GATE_ODU] = 1;
  gate_rules = 1;
  @(negedge clk_core);
  window_on = 1;
  cycles(1200);
  @(negedge clk_core);
  window_on = 0;

  // mapper held for whole rounds, so the selector follows its sources alone
  pause_mapper(3);
  resume_mapper();
  cycles(200);
  check_status(GATE_ODU, REQ_NR, 1, 1, "gate scenario");
  check_counts(GATE_ODU, "gate scenario");

  // taken out of service, with the streams still running
  gate_settled[GATE_ODU] = 0;
  @(negedge clk_core);
  stream_on[2] = 0;
  disable_odu(GATE_ODU);
  unmap(GATE_ODU);
  cycles(300);
  gate_rules = 0;
endtask
