// Self-checking testbench of the protection selector
module sncp_tb;

  import sncp_pkg::*;
  import sncp_ref::*;

  // clocks and resets
  logic clk_core;
  logic clk_cfg;
  logic scan_clk;
  logic rst_core_n;
  logic rst_cfg_n;

  // ports of the design
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         w_valid;
  logic [6:0]   w_slot;
  logic         w_fmark;
  logic [127:0] w_data;
  logic         p_valid;
  logic [6:0]   p_slot;
  logic         p_fmark;
  logic [127:0] p_data;
  logic         dst_valid;
  logic [6:0]   dst_odu;
  logic         dst_w_sf;
  logic         dst_w_sd;
  logic         dst_p_sf;
  logic         dst_p_sd;
  logic         eg_req_valid;
  logic [6:0]   eg_req_slot;
  logic         eg_rsp_valid;
  logic         eg_rsp_empty;
  logic [127:0] eg_rsp_data;
  logic         cfg_req;
  logic         cfg_we;
  logic [15:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic         cfg_err;
  logic [31:0]  cfg_rdata;

  // Design inputs come from the agent that runs the current test: this module's
  // own tasks, the model counterexamples or the port-level edge cases.
  localparam int AGENT_MAIN = 0;
  localparam int AGENT_CASES = 1;
  localparam int AGENT_NARROW = 2;
  int agent;

  logic         c_clk_core, c_clk_cfg, c_scan_clk, c_rst_core_n, c_rst_cfg_n, c_test_mode, c_scan_en;
  logic [15:0]  c_scan_in;
  logic         c_w_valid, c_w_fmark, c_p_valid, c_p_fmark;
  logic [6:0]   c_w_slot, c_p_slot;
  logic [127:0] c_w_data, c_p_data;
  logic         c_dst_valid, c_dst_w_sf, c_dst_w_sd, c_dst_p_sf, c_dst_p_sd;
  logic [6:0]   c_dst_odu;
  logic         c_eg_req_valid;
  logic [6:0]   c_eg_req_slot;
  logic         c_cfg_req, c_cfg_we;
  logic [15:0]  c_cfg_addr;
  logic [31:0]  c_cfg_wdata;

  logic         n_clk_core, n_clk_cfg, n_scan_clk, n_rst_core_n, n_rst_cfg_n, n_test_mode, n_scan_en;
  logic [15:0]  n_scan_in;
  logic         n_w_valid, n_w_fmark, n_p_valid, n_p_fmark;
  logic [6:0]   n_w_slot, n_p_slot;
  logic [127:0] n_w_data, n_p_data;
  logic         n_dst_valid, n_dst_w_sf, n_dst_w_sd, n_dst_p_sf, n_dst_p_sd;
  logic [6:0]   n_dst_odu;
  logic         n_eg_req_valid;
  logic [6:0]   n_eg_req_slot;
  logic         n_cfg_req, n_cfg_we;
  logic [15:0]  n_cfg_addr;
  logic [31:0]  n_cfg_wdata;

  // The three input sets in one order: clocks, resets, test, streams, defects, mapper, register port
  localparam int IN_BITS = 3 + 2 + 2 + 16 + 2 * (1 + 7 + 1 + 128) + 1 + 7 + 4 + 1 + 7 + 2 + 16 + 32;
  logic [IN_BITS-1:0] main_in;
  logic [IN_BITS-1:0] cases_in;
  logic [IN_BITS-1:0] narrow_in;
  logic [IN_BITS-1:0] dut_in;

  assign main_in = {clk_core, clk_cfg, scan_clk, rst_core_n, rst_cfg_n, test_mode, scan_en, scan_in,
                    w_valid, w_slot, w_fmark, w_data, p_valid, p_slot, p_fmark, p_data,
                    dst_valid, dst_odu, dst_w_sf, dst_w_sd, dst_p_sf, dst_p_sd, eg_req_valid, eg_req_slot,
                    cfg_req, cfg_we, cfg_addr, cfg_wdata};
  assign cases_in = {c_clk_core, c_clk_cfg, c_scan_clk, c_rst_core_n, c_rst_cfg_n, c_test_mode, c_scan_en, c_scan_in,
                     c_w_valid, c_w_slot, c_w_fmark, c_w_data, c_p_valid, c_p_slot, c_p_fmark, c_p_data,
                     c_dst_valid, c_dst_odu, c_dst_w_sf, c_dst_w_sd, c_dst_p_sf, c_dst_p_sd, c_eg_req_valid,
                     c_eg_req_slot, c_cfg_req, c_cfg_we, c_cfg_addr, c_cfg_wdata};
  assign narrow_in = {n_clk_core, n_clk_cfg, n_scan_clk, n_rst_core_n, n_rst_cfg_n, n_test_mode, n_scan_en, n_scan_in,
                      n_w_valid, n_w_slot, n_w_fmark, n_w_data, n_p_valid, n_p_slot, n_p_fmark, n_p_data,
                      n_dst_valid, n_dst_odu, n_dst_w_sf, n_dst_w_sd, n_dst_p_sf, n_dst_p_sd, n_eg_req_valid,
                      n_eg_req_slot, n_cfg_req, n_cfg_we, n_cfg_addr, n_cfg_wdata};
  assign dut_in = agent == AGENT_CASES ? cases_in : agent == AGENT_NARROW ? narrow_in : main_in;

  logic         d_clk_core, d_clk_cfg, d_scan_clk, d_rst_core_n, d_rst_cfg_n, d_test_mode, d_scan_en;
  logic [15:0]  d_scan_in;
  logic         d_w_valid, d_w_fmark, d_p_valid, d_p_fmark;
  logic [6:0]   d_w_slot, d_p_slot;
  logic [127:0] d_w_data, d_p_data;
  logic         d_dst_valid, d_dst_w_sf, d_dst_w_sd, d_dst_p_sf, d_dst_p_sd;
  logic [6:0]   d_dst_odu;
  logic         d_eg_req_valid;
  logic [6:0]   d_eg_req_slot;
  logic         d_cfg_req, d_cfg_we;
  logic [15:0]  d_cfg_addr;
  logic [31:0]  d_cfg_wdata;

  assign {d_clk_core, d_clk_cfg, d_scan_clk, d_rst_core_n, d_rst_cfg_n, d_test_mode, d_scan_en, d_scan_in,
          d_w_valid, d_w_slot, d_w_fmark, d_w_data, d_p_valid, d_p_slot, d_p_fmark, d_p_data,
          d_dst_valid, d_dst_odu, d_dst_w_sf, d_dst_w_sd, d_dst_p_sf, d_dst_p_sd, d_eg_req_valid, d_eg_req_slot,
          d_cfg_req, d_cfg_we, d_cfg_addr, d_cfg_wdata} = dut_in;

  logic         dut_rsp_valid;
  logic         dut_rsp_empty;
  logic [127:0] dut_rsp_data;

  sncp dut (
    .clk_core     (d_clk_core),
    .rst_core_n   (d_rst_core_n),
    .clk_cfg      (d_clk_cfg),
    .rst_cfg_n    (d_rst_cfg_n),
    .scan_clk     (d_scan_clk),
    .test_mode    (d_test_mode),
    .scan_en      (d_scan_en),
    .scan_in      (d_scan_in),
    .scan_out     (scan_out),
    .w_valid      (d_w_valid),
    .w_slot       (d_w_slot),
    .w_fmark      (d_w_fmark),
    .w_data       (d_w_data),
    .p_valid      (d_p_valid),
    .p_slot       (d_p_slot),
    .p_fmark      (d_p_fmark),
    .p_data       (d_p_data),
    .dst_valid    (d_dst_valid),
    .dst_odu      (d_dst_odu),
    .dst_w_sf     (d_dst_w_sf),
    .dst_w_sd     (d_dst_w_sd),
    .dst_p_sf     (d_dst_p_sf),
    .dst_p_sd     (d_dst_p_sd),
    .eg_req_valid (d_eg_req_valid),
    .eg_req_slot  (d_eg_req_slot),
    .eg_rsp_valid (dut_rsp_valid),
    .eg_rsp_empty (dut_rsp_empty),
    .eg_rsp_data  (dut_rsp_data),
    .cfg_req      (d_cfg_req),
    .cfg_we       (d_cfg_we),
    .cfg_addr     (d_cfg_addr),
    .cfg_wdata    (d_cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_err      (cfg_err),
    .cfg_rdata    (cfg_rdata)
  );

  // Self-test of the response checkers: +response_delay=N holds the design's responses
  // back by N more core cycles, so a latency of 8 must pass and one of 9 must fail.
  localparam int DELAY_LINE = 8;
  int response_delay;
  logic [129:0] delay_line[DELAY_LINE];

  always @(posedge d_clk_core) begin
    if (response_delay > 0) begin
      for (int stage = DELAY_LINE - 1; stage > 0; stage--) begin
        delay_line[stage] <= delay_line[stage-1];
      end
      delay_line[0] <= {dut_rsp_valid, dut_rsp_empty, dut_rsp_data};
    end
  end

  assign {eg_rsp_valid, eg_rsp_empty, eg_rsp_data} = response_delay == 0 ? {dut_rsp_valid, dut_rsp_empty, dut_rsp_data}
                                                                          : delay_line[response_delay-1];

  sncp_cases u_cases (
    .clk_core     (c_clk_core),
    .clk_cfg      (c_clk_cfg),
    .scan_clk     (c_scan_clk),
    .rst_core_n   (c_rst_core_n),
    .rst_cfg_n    (c_rst_cfg_n),
    .test_mode    (c_test_mode),
    .scan_en      (c_scan_en),
    .scan_in      (c_scan_in),
    .scan_out     (scan_out),
    .w_valid      (c_w_valid),
    .w_slot       (c_w_slot),
    .w_fmark      (c_w_fmark),
    .w_data       (c_w_data),
    .p_valid      (c_p_valid),
    .p_slot       (c_p_slot),
    .p_fmark      (c_p_fmark),
    .p_data       (c_p_data),
    .dst_valid    (c_dst_valid),
    .dst_odu      (c_dst_odu),
    .dst_w_sf     (c_dst_w_sf),
    .dst_w_sd     (c_dst_w_sd),
    .dst_p_sf     (c_dst_p_sf),
    .dst_p_sd     (c_dst_p_sd),
    .eg_req_valid (c_eg_req_valid),
    .eg_req_slot  (c_eg_req_slot),
    .eg_rsp_valid (eg_rsp_valid),
    .eg_rsp_empty (eg_rsp_empty),
    .eg_rsp_data  (eg_rsp_data),
    .cfg_req      (c_cfg_req),
    .cfg_we       (c_cfg_we),
    .cfg_addr     (c_cfg_addr),
    .cfg_wdata    (c_cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_err      (cfg_err),
    .cfg_rdata    (cfg_rdata)
  );

  sncp_narrow u_narrow (
    .clk_core     (n_clk_core),
    .clk_cfg      (n_clk_cfg),
    .scan_clk     (n_scan_clk),
    .rst_core_n   (n_rst_core_n),
    .rst_cfg_n    (n_rst_cfg_n),
    .test_mode    (n_test_mode),
    .scan_en      (n_scan_en),
    .scan_in      (n_scan_in),
    .scan_out     (scan_out),
    .w_valid      (n_w_valid),
    .w_slot       (n_w_slot),
    .w_fmark      (n_w_fmark),
    .w_data       (n_w_data),
    .p_valid      (n_p_valid),
    .p_slot       (n_p_slot),
    .p_fmark      (n_p_fmark),
    .p_data       (n_p_data),
    .dst_valid    (n_dst_valid),
    .dst_odu      (n_dst_odu),
    .dst_w_sf     (n_dst_w_sf),
    .dst_w_sd     (n_dst_w_sd),
    .dst_p_sf     (n_dst_p_sf),
    .dst_p_sd     (n_dst_p_sd),
    .eg_req_valid (n_eg_req_valid),
    .eg_req_slot  (n_eg_req_slot),
    .eg_rsp_valid (eg_rsp_valid),
    .eg_rsp_empty (eg_rsp_empty),
    .eg_rsp_data  (eg_rsp_data),
    .cfg_req      (n_cfg_req),
    .cfg_we       (n_cfg_we),
    .cfg_addr     (n_cfg_addr),
    .cfg_wdata    (n_cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_err      (cfg_err),
    .cfg_rdata    (cfg_rdata)
  );

  sncp_model model = new();

  string test_name;
  int seed;
  real period_ns;
  real core_high_ns;
  real core_low_ns;
  longint cyc;
  longint cycle_limit;
  bit func_clocks_held;

  // Clocks. The core period comes from +period_ns; clk_cfg and scan_clk are fixed.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    core_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    clk_core = 1'b0;
    forever begin
      #(core_low_ns) clk_core = !func_clocks_held && agent == AGENT_MAIN;
      #(core_high_ns) clk_core = 1'b0;
    end
  end

  initial begin
    clk_cfg = 1'b0;
    forever begin
      #2.0 clk_cfg = !clk_cfg && !func_clocks_held && agent == AGENT_MAIN;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #5.0 scan_clk = !scan_clk && agent == AGENT_MAIN;
    end
  end

  // Streams and mapper. Each follows the slice calendar in increasing slot
  // order from its own phase; a test can pause a stream or put one word or
  // request out of place.
  int phase[3];
  bit stream_on[3];
  longint inject_cycle[3];
  int inject_slot[3];
  logic [127:0] inject_data[3];
  longint skip_cycle[3];

  // Egress requests in flight, by the edge that sampled them. The history holds twice
  // the longest latency that the mapper allows, and each entry keeps its cycle.
  localparam int HISTORY = 16;
  localparam int MAPPER_LATENCY = 8;
  bit req_valid_q[HISTORY];
  int req_slot_q[HISTORY];
  bit req_bad_q[HISTORY];
  longint req_cycle_q[HISTORY];
  int latency;

  // what a response must look like around a core reset
  localparam int CORE_RESET = 0;
  localparam int CORE_WAIT = 1;
  localparam int CORE_READY = 2;
  int core_state;
  longint reset_fell;
  longint reset_rose;
  longint answered_from;
  longint judge_from;

  // workload figures
  bit window_on;
  longint window_cycles;
  longint window_taken[2];
  longint window_answered;
  int latency_seen;

  always @(negedge clk_core) begin
    bit valid;
    logic [6:0] slot;
    bit fmark;
    logic [127:0] data;
    model.now = cyc;
    for (int side = 0; side < 2; side++) begin
      valid = 0;
      slot = '0;
      fmark = 0;
      data = '0;
      if (stream_on[side]) begin
        model.stream_word(side, int'(cyc) + phase[side], valid, slot, fmark, data);
      end
      if (cyc == inject_cycle[side]) begin
        valid = 1;
        slot = 7'(inject_slot[side]);
        fmark = 0;
        data = inject_data[side];
      end
      if (cyc == skip_cycle[side]) begin
        valid = 0;
      end
      model.ingress(side, valid, slot);
      if (window_on && valid) begin
        window_taken[side]++;
      end
      if (side == SIDE_W) begin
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
    valid = stream_on[2];
    slot = 7'((int'(cyc) + phase[2]) % NUM_SLOT);
    if (cyc == inject_cycle[2]) begin
      valid = 1;
      slot = 7'(inject_slot[2]);
    end
    if (cyc == skip_cycle[2]) begin
      valid = 0;
    end
    eg_req_valid = valid;
    eg_req_slot = slot;
    req_valid_q[cyc % HISTORY] = valid;
    req_slot_q[cyc % HISTORY] = int'(slot);
    req_bad_q[cyc % HISTORY] = model.request(valid, slot);
    req_cycle_q[cyc % HISTORY] = cyc;
    model.track_distance();
  end

  // Responses, exactly latency edges after their requests
  always @(posedge clk_core) begin
    int index;
    bit expected;
    model.now = cyc;
    index = int'((cyc - latency) % HISTORY);
    if (cyc >= judge_from && cyc >= latency) begin
      expected = req_valid_q[index] && req_cycle_q[index] == cyc - latency;
      if ($isunknown(eg_rsp_valid)) begin
        model.fail("eg_rsp_valid is unknown");
      end else begin
        case (core_state)
          CORE_RESET: begin
            if (eg_rsp_valid && cyc >= reset_fell + 2) begin
              model.fail("egress response during core reset");
            end
          end
          CORE_WAIT: begin
            if (eg_rsp_valid) begin
              if (cyc - latency < reset_rose + 8 + CTX_DEPTH) begin
                model.fail($sformatf("egress request %0d cycles after core reset release answered before the context sweep ended",
                                     cyc - latency - reset_rose));
              end
              core_state = CORE_READY;
              answered_from = cyc - latency;
              model.ready = 1;
              $display("NOTE cycle %0d: first egress request answered %0d cycles after core reset release", cyc,
                       answered_from - reset_rose);
            end else if (cyc - latency > reset_rose + 161) begin
              model.fail("egress request 161 cycles after core reset release not answered");
              core_state = CORE_READY;
              answered_from = cyc;
            end
          end
          default: ;
        endcase
        if (core_state == CORE_READY) begin
          if (eg_rsp_valid != expected && cyc - latency >= answered_from) begin
            model.fail($sformatf("eg_rsp_valid is %0d, expected %0d %0d cycles after the request", eg_rsp_valid, expected,
                                 latency));
          end
          if (eg_rsp_valid && expected) begin
            if ($isunknown(eg_rsp_empty) || (eg_rsp_empty && $isunknown(eg_rsp_data))) begin
              model.fail($sformatf("response to slot %0d has unknown bits", req_slot_q[index]));
            end else begin
              model.response(req_slot_q[index], req_bad_q[index], eg_rsp_empty, eg_rsp_data);
              latency_seen = latency;
              if (window_on && !eg_rsp_empty) begin
                window_answered++;
              end
            end
          end
        end
      end
    end
    if (window_on) begin
      window_cycles++;
    end
    if (cyc > cycle_limit) begin
      model.fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cyc));
      finish_run();
    end
    cyc = cyc + 1;
  end

  // Register port protocol: an acknowledge only for a held request, never in reset
  bit cfg_abort;
  always @(posedge clk_cfg) begin
    if (cyc >= judge_from) begin
      if ($isunknown(cfg_ack) && rst_cfg_n) begin
        model.fail("cfg_ack is unknown");
      end else if (cfg_ack === 1'b1 && !rst_cfg_n) begin
        model.fail("cfg_ack during cfg reset");
      end else if (cfg_ack === 1'b1 && !cfg_req) begin
        model.fail("cfg_ack without a request");
      end
    end
  end

  task automatic finish_run();
    if (model.errors + agent_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: test %s, %0d errors", test_name, model.errors + agent_errors);
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Register access
  task automatic cfg_access(input bit we, input logic [15:0] addr, input logic [31:0] wdata, output logic [31:0] rdata,
                            output bit err, output bit done, input bit at_once = 0, input int hold = 0);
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
      if (cfg_abort) begin
        break;
      end
      if (cfg_ack === 1'b1) begin
        done = 1;
        rdata = cfg_rdata;
        err = cfg_err;
        break;
      end
      waited++;
      if (waited > 64) begin
        model.fail($sformatf("no cfg_ack for access to %h", addr));
        break;
      end
    end
    for (int n = 0; n < hold; n++) begin
      @(posedge clk_cfg);
      if (cfg_ack === 1'b1) begin
        model.fail($sformatf("second cfg_ack for access to %h while cfg_req is held", addr));
      end
    end
    @(negedge clk_cfg);
    cfg_req = 1'b0;
  endtask

  // Write or read with the model's expectation of cfg_err and read data
  task automatic reg_write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit err;
    bit done;
    bit expected;
    expected = model.access_error(1, addr, wdata);
    cfg_access(1, addr, wdata, rdata, err, done);
    if (!done) begin
      return;
    end
    if (err !== expected) begin
      model.fail($sformatf("write %h to %h: cfg_err %0d, expected %0d", wdata, addr, err, expected));
    end
    if (rdata !== '0) begin
      model.fail($sformatf("write %h to %h: cfg_rdata %h, expected 0", wdata, addr, rdata));
    end
    if (!err && !expected) begin
      model.write_done(addr, wdata);
    end
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] rdata);
    bit err;
    bit done;
    bit expected;
    logic [31:0] value;
    logic [31:0] mask;
    expected = model.access_error(0, addr, '0);
    cfg_access(0, addr, '0, rdata, err, done);
    if (!done) begin
      return;
    end
    if (err !== expected) begin
      model.fail($sformatf("read of %h: cfg_err %0d, expected %0d", addr, err, expected));
      return;
    end
    if (err && rdata !== '0) begin
      model.fail($sformatf("read of %h ending in cfg_err: cfg_rdata %h, expected 0", addr, rdata));
    end
    if (!err) begin
      model.read_value(addr, value, mask);
      if ($isunknown(rdata) || ((rdata ^ value) & mask) != 0) begin
        model.fail($sformatf("read of %h: %h, expected %h (mask %h)", addr, rdata, value, mask));
      end
    end
  endtask

  task automatic status(input int o, output logic [31:0] value);
    reg_read(A_ODU_STATUS + 16'(o), value);
  endtask

  // Defect status of one ODU, one cycle
  task automatic defects(input int o, input bit w_sf, input bit w_sd, input bit p_sf, input bit p_sd);
    @(negedge clk_core);
    dst_valid = 1'b1;
    dst_odu = 7'(o);
    dst_w_sf = w_sf;
    dst_w_sd = w_sd;
    dst_p_sf = p_sf;
    dst_p_sd = p_sd;
    if (o < NUM_ODU && model.odu_enable[o]) begin
      model.raw_defect[o][0] = w_sf;
      model.raw_defect[o][1] = w_sd;
      model.raw_defect[o][2] = p_sf;
      model.raw_defect[o][3] = p_sd;
    end
    @(negedge clk_core);
    dst_valid = 1'b0;
    dst_odu = '0;
    dst_w_sf = 1'b0;
    dst_w_sd = 1'b0;
    dst_p_sf = 1'b0;
    dst_p_sd = 1'b0;
  endtask

  // Provisioning. Writes land while the ODU is disabled, so the egress check
  // gives the ODU's slots some slack around each enable and disable.
  task automatic map_slots(input int o, input int slots[$]);
    foreach (slots[i]) begin
      reg_write(A_SLOT_MAP + 16'(slots[i]), {24'd0, 1'b1, 7'(o)});
    end
  endtask

  // The later copy of a pair is started first in most tests, so that the
  // reader is loaded from it and never has to fall back behind a copy that
  // joins later; the join test covers that case on its own.
  bit staging;
  int staged_side[NUM_ODU];
  int join_mode[NUM_ODU];

  task automatic traffic(input int o, input int frame, input int mfas, input int delay_w, input int delay_p);
    model.frame_len[o] = frame;
    model.mfas0[o] = mfas;
    model.base[o] = 1_000_000 + o * 4096;
    model.delay[SIDE_W][o] = delay_w;
    model.delay[SIDE_P][o] = delay_p;
    model.shift[SIDE_W][o] = 0;
    model.shift[SIDE_P][o] = 0;
    model.mode[SIDE_W][o] = MODE_ON;
    model.mode[SIDE_P][o] = MODE_ON;
    staged_side[o] = -1;
    join_mode[o] = MODE_ON;
    if (staging && delay_w != delay_p) begin
      staged_side[o] = delay_w < delay_p ? SIDE_W : SIDE_P;
      model.mode[staged_side[o]][o] = MODE_OFF;
    end
  endtask

  function automatic logic [31:0] odu_config(input bit enable, input bit revertive, input int bpow, input int holdoff,
                                             input int wtr);
    return {8'd0, 8'(wtr), 8'(holdoff), 2'b00, 4'(bpow), revertive, enable};
  endfunction

  task automatic enable(input int o, input bit revertive, input int bpow, input int holdoff, input int wtr);
    model.transit_until[o] = 64'h7FFF_FFFF_FFFF;
    reg_write(A_ODU_CFG + 16'(o), odu_config(1, revertive, bpow, holdoff, wtr));
    model.transit_until[o] = cyc + 16;
  endtask

  task automatic disable_odu(input int o);
    model.transit_until[o] = 64'h7FFF_FFFF_FFFF;
    reg_write(A_ODU_CFG + 16'(o), '0);
    model.transit_until[o] = cyc + 16;
  endtask

  task automatic unmap(input int o);
    for (int s = 0; s < NUM_SLOT; s++) begin
      if (model.slot_valid[s] && model.slot_odu[s] == o) begin
        reg_write(A_SLOT_MAP + 16'(s), '0);
      end
    end
  endtask

  function automatic bit hitless_expected(input int o);
    return !model.pair_long(o) && !model.pair_mismatch(o);
  endfunction

  // Wait until every listed ODU is in service with its pair state settled,
  // then clear its counters and check its output strictly from there on.
  task automatic settle(input int list[$], input int limit, input bit need_p = 1, input int request = REQ_NR);
    logic [31:0] value;
    bit ready;
    longint start;
    int side;
    start = cyc;
    foreach (list[i]) begin
      side = staged_side[list[i]];
      if (side >= 0) begin
        value = '0;
        while (!value[side == SIDE_W ? 3 : 2] && cyc - start < limit) begin
          status(list[i], value);
        end
        model.mode[side][list[i]] = join_mode[list[i]];
        staged_side[list[i]] = -1;
      end
    end
    foreach (list[i]) begin
      ready = 0;
      while (!ready) begin
        status(list[i], value);
        ready = !value[1] && value[2] && (value[3] || !need_p) && value[14:12] == 3'(request);
        if (need_p && ready) begin
          ready = value[4] == hitless_expected(list[i]);
        end
        if (!ready && cyc - start > limit) begin
          model.fail($sformatf("ODU %0d did not settle in %0d cycles (status %h)", list[i], limit, value));
          ready = 1;
        end
      end
    end
    cycles(3 * NUM_SLOT + 2 * EG_LATENCY);
    foreach (list[i]) begin
      reg_write(A_ODU_COUNT + 16'(list[i]), '0);
      status(list[i], value);
      model.strict(list[i], int'(value[0]));
    end
  endtask

  // Bring every listed ODU onto working by a manual switch, then clear the command
  task automatic onto_working(input int list[$]);
    longint seen;
    bit moved;
    moved = 0;
    foreach (list[i]) begin
      if (model.sel[list[i]] == SIDE_P) begin
        reg_write(A_ODU_CMD + 16'(list[i]), CMD_MS_W);
        model.expect_switch(list[i], SIDE_W, hitless_expected(list[i]));
        moved = 1;
      end
    end
    foreach (list[i]) begin
      await_selection(list[i], SIDE_W, 20000, seen);
    end
    if (moved) begin
      drain();
      foreach (list[i]) begin
        check_counts(list[i], "onto working");
        reg_write(A_ODU_CMD + 16'(list[i]), CMD_CLEAR);
        model.close(list[i]);
      end
      await_visit();
    end
  endtask

  // Poll until an ODU has completed a switch to side, or time runs out
  task automatic await_selection(input int o, input int side, input int limit, output longint seen);
    logic [31:0] value;
    longint start;
    longint unseen;
    start = cyc;
    unseen = cyc;
    seen = -1;
    forever begin
      status(o, value);
      if (value[0] == side[0] && !value[1]) begin
        seen = cyc;

        // a hit's stop came after the last read that did not show the switch
        if (model.restart_wait[o] && model.stop_floor[o] < 0) begin
          model.stop_floor[o] = unseen;
        end
        break;
      end
      unseen = cyc;
      if (cyc - start > limit) begin
        model.fail($sformatf("ODU %0d: no switch to %s within %0d cycles (status %h)", o, side ? "protect" : "working",
                             limit, value));
        break;
      end
    end
  endtask

  // Let the reader pass the switch boundary, then compare counters and output
  task automatic check_counts(input int o, input string where);
    logic [31:0] value;
    reg_read(A_ODU_COUNT + 16'(o), value);
    model.check_output(o, where);
  endtask

  // After a hitless switch the reader trails the later copy by one round, so a few
  // rounds cover every switch that the status already shows complete. A hit stops
  // the reader instead, and each reader so stopped must run again within its bound.
  task automatic drain();
    cycles(4 * NUM_SLOT + 4 * EG_LATENCY);
    await_restart();
  endtask

  // traffic that keeps a copy in service
  function automatic bit sending(input int side, input int o);
    return model.mode[side][o] != MODE_OFF && model.mode[side][o] != MODE_GARBAGE && model.mode[side][o] != MODE_BAD_MFAS;
  endfunction

  // A stopped reader starts once its start copy stands two rounds past the mark that
  // the next visit takes, at a visit, so within two visit periods and two calendar
  // rounds of the stop. It starts from the later copy of a pair in reach, which takes
  // the lag in rounds more when the selected copy leads. Its first word reaches the
  // port within one more round and the latency.
  function automatic longint restart_bound(input int o, input int enabled);
    int lag;
    lag = 0;
    if (hitless_expected(o) && sending(SIDE_W, o) && sending(SIDE_P, o)) begin
      lag = model.delay[1 - model.sel[o]][o] - model.delay[model.sel[o]][o];
      lag = lag < 0 ? 0 : lag;
    end
    return 2 * visit_period(enabled, 1) + (3 + lag) * NUM_SLOT + 2 * EG_LATENCY;
  endfunction

  // Wait until every reader that a hit stopped answers words of its selected copy
  // again, each within its bound of the stop, which the model times. One that has
  // not started yet is timed from here at the latest.
  task automatic await_restart();
    int enabled;
    int started;
    longint bound[NUM_ODU];
    longint entered;
    longint from;
    longint longest;
    bit waiting;
    enabled = 0;
    for (int o = 0; o < NUM_ODU; o++) begin
      enabled += model.odu_enable[o];
    end
    for (int o = 0; o < NUM_ODU; o++) begin
      bound[o] = restart_bound(o, enabled);
    end
    entered = cyc;
    waiting = 1;
    while (waiting) begin
      waiting = 0;
      for (int o = 0; o < NUM_ODU; o++) begin
        if (model.restart_wait[o]) begin
          from = model.stop_seen[o] > entered ? model.stop_seen[o] : entered;
          if (cyc - from > bound[o]) begin
            model.fail($sformatf("ODU %0d: no word of the %s copy %0d cycles after a hit stopped the reader", o,
                                 model.sel[o] == SIDE_P ? "protect" : "working", bound[o]));
            model.restart_wait[o] = 0;
          end else begin
            waiting = 1;
          end
        end
      end
      if (waiting) begin
        @(posedge clk_core);
      end
    end
    started = 0;
    longest = 0;
    for (int o = 0; o < NUM_ODU; o++) begin
      if (model.restart_done[o]) begin
        model.restart_done[o] = 0;
        started += model.restart_took[o] >= 0;
        if (model.restart_took[o] > bound[o]) begin
          model.fail($sformatf("ODU %0d: reader started again %0d cycles after its stop, bound %0d", o,
                               model.restart_took[o], bound[o]));
        end
        longest = model.restart_took[o] > longest ? model.restart_took[o] : longest;
      end
    end
    if (started > 0) begin
      $display("NOTE cycle %0d: %0d readers stopped by a hit started again, the slowest %0d cycles after its stop",
               cyc, started, longest);
    end
  endtask

  // Check ODU_STATUS against the model: selection, service, pair state and delay
  task automatic check_status(input int o, input int request, input bit w_in, input bit p_in, input string where);
    logic [31:0] value;
    int delay;
    int measured;
    bit lead_p;
    status(o, value);
    delay = model.measured_delay(o);
    lead_p = delay < 0;
    delay = delay < 0 ? -delay : delay;
    measured = int'(value[31:16]);
    if (value[0] != model.sel[o][0] || value[1] || value[2] != w_in || value[3] != p_in) begin
      model.fail($sformatf("%s: ODU %0d status %h: selected %0d pending %0d in service %0d%0d, expected %0d 0 %0d%0d", where, o,
                           value, value[0], value[1], value[2], value[3], model.sel[o], w_in, p_in));
    end
    if (value[14:12] != 3'(request)) begin
      model.fail($sformatf("%s: ODU %0d request state %0d, expected %0d", where, o, value[14:12], request));
    end
    if (w_in && p_in) begin
      if (value[4] != hitless_expected(o) || value[5] != model.pair_long(o) || value[6] != model.pair_mismatch(o)) begin
        model.fail($sformatf("%s: ODU %0d hitless %0d long %0d mismatch %0d, expected %0d %0d %0d (delay %0d words)", where, o,
                             value[4], value[5], value[6], hitless_expected(o), model.pair_long(o), model.pair_mismatch(o),
                             delay));
      end
      if (!model.pair_mismatch(o)) begin
        if (measured < delay - model.odu_slots[o] || measured > delay + model.odu_slots[o]) begin
          model.fail($sformatf("%s: ODU %0d delay %0d words, expected %0d within %0d", where, o, measured, delay,
                               model.odu_slots[o]));
        end
        if (delay > model.odu_slots[o] && value[7] != lead_p) begin
          model.fail($sformatf("%s: ODU %0d lead %0d, expected %0d", where, o, value[7], lead_p));
        end
      end
    end
  endtask

  // Expected request and selection from the model's arbiter, then status
  task automatic expect_request(input int o, input bit wtr_done, input bit hitless, input string where);
    int want;
    int request;
    request = model.request_state(o, 1, 1, wtr_done, want);
    if (want != model.sel[o]) begin
      model.expect_switch(o, want, hitless);
    end
  endtask

  //--------------------------------------------------------------------------
  // Start of every test: resets released, register port idle
  task automatic start_up();
    logic [31:0] value;
    bit err;
    bit done;
    int tries;
    cycles(20);
    rst_cfg_n = 1'b1;
    cycles(10);
    rst_core_n = 1'b1;
    reset_rose = cyc;
    core_state = CORE_WAIT;
    tries = 0;
    forever begin
      cfg_access(0, A_STATUS, '0, value, err, done);
      if (done && !err && value[0]) begin
        break;
      end
      tries++;
      if (tries > 100) begin
        model.fail("the core never became ready");
        finish_run();
      end
    end
    model.ready = 1;
  endtask

  // Core reset in mid-traffic
  task automatic core_reset(input int length);
    @(negedge clk_core);
    #(period_ns / 4.0);
    rst_core_n = 1'b0;
    reset_fell = cyc;
    core_state = CORE_RESET;
    model.core_reset();
    cycles(length);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    reset_rose = cyc;
    core_state = CORE_WAIT;
  endtask

  //--------------------------------------------------------------------------
  // Tests

  // Visit period of the comparator with some ODUs enabled, some of them seeding,
  // and a few cycles held by markers
  function automatic longint visit_period(input int enabled, input int seeding = 0);
    return 12 * enabled + (NUM_ODU - enabled) + 66 * seeding + 16;
  endfunction

  // A status read takes about 25 core cycles; this covers it with room to spare.
  localparam int READ_CYCLES = 100;

  // Commands and filtered defects take effect at the ODU's next visit, so this
  // waits two visit periods of the enabled ODUs and a status read.
  task automatic await_visit();
    int enabled;
    enabled = 0;
    for (int o = 0; o < NUM_ODU; o++) begin
      enabled += model.odu_enable[o];
    end
    cycles(2 * visit_period(enabled) + READ_CYCLES);
  endtask

  // Cycles of the longest frame among some ODUs, on a full calendar
  function automatic longint longest_frame(input int list[$]);
    longint longest;
    longest = 0;
    foreach (list[i]) begin
      if (model.frame_len[list[i]] * NUM_SLOT / model.odu_slots[list[i]] > longest) begin
        longest = model.frame_len[list[i]] * NUM_SLOT / model.odu_slots[list[i]];
      end
    end
    return longest;
  endfunction


  // The workload's ODUs on all 80 slots, or only one of them mapped and
  // enabled; the streams and the mapper run on every slot either way
  localparam int WORKLOAD_ODUS = 13;

  task automatic workload_traffic(input int only);
    int sizes[WORKLOAD_ODUS] = '{1, 1, 1, 1, 2, 2, 2, 8, 8, 31, 5, 3, 15};
    int frames[WORKLOAD_ODUS] = '{16, 16, 16, 16, 16, 16, 16, 32, 32, 62, 20, 24, 30};
    int lags[WORKLOAD_ODUS] = '{0, 1, -1, 2, 1, -2, 0, 1, -1, 2, 1, -1, 3};
    int next_slot;
    int slots[$];
    phase[SIDE_P] = 13;
    phase[2] = 40;
    next_slot = 0;
    for (int o = 0; o < WORKLOAD_ODUS; o++) begin
      slots = {};
      for (int i = 0; i < sizes[o]; i++) begin
        slots.push_back((next_slot * 37) % NUM_SLOT);
        next_slot++;
      end
      if (only < 0 || o == only) begin
        traffic(o, frames[o], o * 19, lags[o] < 0 ? -lags[o] : 0, lags[o] > 0 ? lags[o] : 0);
        map_slots(o, slots);
      end
    end
    for (int o = 0; o < WORKLOAD_ODUS; o++) begin
      if (only < 0 || o == only) begin
        enable(o, o % 2, o % 3, 0, 1);
      end
    end
  endtask

  // Sustained traffic on every slot, for throughput, latency and power
  task automatic test_workload();
    int list[$];
    logic [31:0] drops_start[2];
    logic [31:0] drops_end[2];
    longint least;
    for (int o = 0; o < WORKLOAD_ODUS; o++) begin
      list.push_back(o);
    end
    workload_traffic(-1);
    settle(list, 30000);

    // measured window
    reg_read(A_W_DROP, drops_start[0]);
    reg_read(A_P_DROP, drops_start[1]);
    @(negedge clk_core);
    window_on = 1;
    cycles(2000);
    @(negedge clk_core);
    window_on = 0;
    reg_read(A_W_DROP, drops_end[0]);
    reg_read(A_P_DROP, drops_end[1]);
    for (int side = 0; side < 2; side++) begin
      window_taken[side] -= longint'(drops_end[side][15:0]) - longint'(drops_start[side][15:0]);
    end
    least = window_taken[0] < window_taken[1] ? window_taken[0] : window_taken[1];
    least = window_answered < least ? window_answered : least;
    $display("FIGURE words_per_kcycle %0d", (least * 1000) / window_cycles);
    $display("FIGURE egress_latency_cycles %0d", latency_seen);
    if (least != window_cycles) begin
      model.fail($sformatf("workload window of %0d cycles: %0d and %0d words taken, %0d answered with data", window_cycles,
                           window_taken[0], window_taken[1], window_answered));
    end
    foreach (list[i]) begin
      check_status(list[i], REQ_NR, 1, 1, "workload");
      check_counts(list[i], "workload");
    end
  endtask

  // Workload traffic with only the workload's ODU 7 (8 slots, one in each bank)
  // provisioned. Words and requests of the 72 other slots keep arriving and
  // must be dropped or answered empty. The window gives the gate activity.
  task automatic test_gates();
    int list[$] = '{7};
    logic [31:0] value;
    workload_traffic(7);
    settle(list, 30000);
    @(negedge clk_core);
    window_on = 1;
    cycles(4000);
    @(negedge clk_core);
    window_on = 0;
    reg_read(A_W_DROP, value);
    if (value[31:16] == 16'd0) begin
      model.fail("W_DROP counts no words of the unmapped slots");
    end
    reg_read(A_P_DROP, value);
    check_status(7, REQ_NR, 1, 1, "one ODU provisioned");
    check_counts(7, "one ODU provisioned");
  endtask

  // Poll until a decision shows (pending, or a new selection)
  task automatic await_decision(input int o, input int from, input int limit, output longint seen);
    logic [31:0] value;
    longint start;
    start = cyc;
    seen = -1;
    forever begin
      status(o, value);
      if (value[1] || value[0] != from[0]) begin
        seen = cyc;
        break;
      end
      if (cyc - start > limit) begin
        model.fail($sformatf("ODU %0d: no switch decision within %0d cycles (status %h)", o, limit, value));
        break;
      end
    end
  endtask

  // Expected selection of each listed ODU from the model's arbiter; wait for
  // the switches, let the readers pass their boundaries, then check counters,
  // output and status.
  task automatic switch_round(input int list[$], input bit wtr_done, input string where);
    int want;
    int request[$];
    longint seen;
    foreach (list[i]) begin
      request.push_back(model.request_state(list[i], 1, 1, wtr_done, want));
      if (want != model.sel[list[i]]) begin
        model.expect_switch(list[i], want, hitless_expected(list[i]));
      end
    end
    foreach (list[i]) begin
      await_selection(list[i], model.sel[list[i]], 30000, seen);
    end
    drain();
    foreach (list[i]) begin
      check_counts(list[i], where);
      check_status(list[i], request[i], 1, 1, where);
      model.close(list[i]);
    end
  endtask

  task automatic command(input int o, input int code);
    reg_write(A_ODU_CMD + 16'(o), 32'(code));
  endtask

  // Hitless and hit switches under SF, SD, hold-off, wait-to-restore and commands
  task automatic test_switch();
    int list[$] = '{0, 1, 2, 3, 4};
    int pair[$] = '{2, 3};
    int one[$];
    longint t_defect;
    longint t_clear;
    longint t_holdoff;
    longint t_revert_a;
    longint t_revert_b;
    longint t_revert_e;
    longint seen;
    logic [31:0] value;
    traffic(0, 32, 10, 0, 2);
    traffic(1, 32, 20, 0, 1);
    traffic(2, 16, 30, 3, 0);
    traffic(3, 24, 40, 0, 0);
    traffic(4, 16, 50, 0, 5);
    map_slots(0, '{0, 9, 18, 27, 36, 45, 54, 63});
    map_slots(1, '{1, 10, 19, 28, 37, 46, 55, 64});
    map_slots(2, '{2, 11, 20, 29});
    map_slots(3, '{3, 12, 21});
    map_slots(4, '{4});
    reg_write(A_TICK, 1);
    enable(0, 1, 0, 0, 3);
    enable(1, 1, 1, 2, 0);
    enable(2, 0, 2, 0, 0);
    enable(3, 0, 1, 0, 0);
    enable(4, 1, 0, 0, 2);
    settle(list, 40000);
    onto_working(list);

    // SF on working everywhere; ODU 1 holds off for two ticks
    foreach (list[i]) begin
      defects(list[i], 1, 0, 0, 0);
    end
    t_defect = cyc;
    await_decision(1, SIDE_W, 60000, t_holdoff);
    switch_round(list, 0, "SF on working");

    // SF cleared: ODU 1 reverts at once, ODUs 0 and 4 after WTR, 2 and 3 stay
    foreach (list[i]) begin
      defects(list[i], 0, 0, 0, 0);
    end
    t_clear = cyc;
    await_decision(1, SIDE_P, 60000, t_revert_b);
    status(0, value);
    if (value[14:12] != REQ_WTR || value[0] != 1'b1) begin
      model.fail($sformatf("ODU 0: status %h after SF cleared, expected wait-to-restore on protect", value));
    end
    t_revert_a = -1;
    t_revert_e = -1;
    while ((t_revert_a < 0 || t_revert_e < 0) && cyc - t_clear < 100000) begin
      if (t_revert_e < 0) begin
        status(4, value);
        if (value[1] || !value[0]) begin
          t_revert_e = cyc;
        end
      end
      if (t_revert_a < 0) begin
        status(0, value);
        if (value[1] || !value[0]) begin
          t_revert_a = cyc;
        end
      end
    end
    $display("NOTE switch: hold-off 2 ticks took %0d cycles; WTR 0/2/3 ticks took %0d/%0d/%0d", t_holdoff - t_defect,
             t_revert_b - t_clear, t_revert_e - t_clear, t_revert_a - t_clear);
    check_timer("hold-off of ODU 1", 2, t_holdoff - t_defect - READ_CYCLES, t_holdoff - t_defect, list.size());
    check_timer("wait-to-restore of ODU 1", 0, t_revert_b - t_clear - READ_CYCLES, t_revert_b - t_clear, list.size());
    check_timer("wait-to-restore of ODU 4", 2, t_revert_e - t_clear - READ_CYCLES, t_revert_e - t_clear, list.size());
    check_timer("wait-to-restore of ODU 0", 3, t_revert_a - t_clear - READ_CYCLES, t_revert_a - t_clear, list.size());
    switch_round(list, 1, "SF cleared");

    // SD on protect of the two ODUs left on protect
    foreach (pair[i]) begin
      defects(pair[i], 0, 0, 0, 1);
    end
    switch_round(pair, 1, "SD on protect");
    foreach (pair[i]) begin
      defects(pair[i], 0, 0, 0, 0);
    end
    await_visit();
    switch_round(pair, 1, "SD cleared");

    // commands
    command(3, CMD_MS_P);
    command(2, CMD_FS_P);
    switch_round(pair, 1, "MS-P and FS-P");
    command(3, CMD_FS_W);
    defects(2, 0, 0, 1, 0);
    await_visit();
    switch_round(pair, 1, "FS-W, and SF under FS-P");
    command(3, CMD_LO);
    defects(3, 1, 0, 0, 0);
    defects(2, 0, 0, 0, 0);
    await_visit();
    switch_round(pair, 1, "lockout under SF");
    defects(3, 0, 0, 0, 0);
    command(3, CMD_CLEAR);
    command(2, CMD_CLEAR);
    await_visit();
    switch_round(pair, 1, "commands cleared");
    defects(3, 0, 0, 0, 1);
    await_visit();
    command(2, CMD_MS_W);
    command(3, CMD_MS_P);
    await_visit();
    switch_round(pair, 1, "MS-W, and MS-P refused under SD");
    reg_read(A_ODU_CMD + 16'(2), value);
    reg_read(A_ODU_CMD + 16'(3), value);
    defects(3, 0, 0, 0, 0);

    // debounce: a short SF is filtered, a lasting one switches
    reg_write(A_DEBOUNCE, 32'h0000_00FF);
    one.push_back(0);
    defects(0, 1, 0, 0, 0);
    defects(0, 0, 0, 0, 0);
    await_visit();
    switch_round(one, 1, "SF shorter than the debounce");
    defects(0, 1, 0, 0, 0);
    switch_round(one, 1, "SF longer than the debounce");

    // the shortest tick
    reg_write(A_DEBOUNCE, '0);
    reg_write(A_TICK, '0);
    defects(0, 0, 0, 0, 0);
    t_clear = cyc;
    t_revert_a = -1;
    while (t_revert_a < 0 && cyc - t_clear < 30000) begin
      status(0, value);
      if (value[1] || !value[0]) begin
        t_revert_a = cyc;
      end
    end
    check_timer("wait-to-restore of ODU 0 at TICK 0", 3, t_revert_a - t_clear - READ_CYCLES, t_revert_a - t_clear,
                list.size());
    switch_round(one, 1, "SF cleared at TICK 0");
  endtask

  // Pairs at 49 ring words (hitless) and 50 (long, switched with a hit), and
  // pairs at 49 rounds and one cycle on every other ODU index
  task automatic test_delay();
    int list[$] = '{0, 1, 2};
    int others[$];
    bit both[NUM_ODU];
    int left;
    logic [31:0] value;
    longint start;
    phase[SIDE_P] = 1;
    traffic(0, 16, 3, 0, 49);
    traffic(1, 16, 7, 0, LONG_LIMIT + 1);
    map_slots(0, '{5});
    map_slots(1, '{6});
    enable(0, 0, 0, 0, 0);
    enable(1, 0, 0, 0, 0);
    for (int o = 2; o < NUM_ODU; o++) begin
      others.push_back(o);
      traffic(o, 16, 11 + 5 * o, 49, 0);
      map_slots(o, '{o + 5});
      enable(o, 0, 0, 0, 0);
    end

    // Working lags these ODUs by 49 rounds and one cycle, so it reads 49 rounds
    // with working's word the latest for all but one cycle of each round: long
    // at every visit, never hitless.
    start = cyc;
    left = others.size();
    foreach (others[i]) begin
      both[others[i]] = 0;
    end
    while (left > 0 && cyc - start < 60000) begin

      // the earlier copies of ODUs 0 and 1 join here too, to align meanwhile
      for (int o = 0; o < 2; o++) begin
        if (staged_side[o] >= 0) begin
          status(o, value);
          if (value[staged_side[o] == SIDE_W ? 3 : 2]) begin
            model.mode[staged_side[o]][o] = join_mode[o];
            staged_side[o] = -1;
          end
        end
      end
      foreach (others[i]) begin
        if (both[others[i]]) begin
          continue;
        end
        status(others[i], value);
        if (value[2] && staged_side[others[i]] >= 0) begin
          model.mode[SIDE_P][others[i]] = MODE_ON;
          staged_side[others[i]] = -1;
        end
        if (value[4]) begin
          model.fail($sformatf("ODU %0d: pair 49 rounds and one cycle apart reported hitless (status %h)", others[i], value));
        end
        if (value[2] && value[3]) begin
          both[others[i]] = 1;
          left--;
        end
      end
    end
    if (left > 0) begin
      model.fail($sformatf("%0d pairs 49 rounds and one cycle apart not in service after 60000 cycles", left));
    end
    start = cyc;
    while (cyc - start < 3000) begin
      foreach (others[i]) begin
        status(others[i], value);
        if (value[4] || !value[5]) begin
          model.fail($sformatf("ODU %0d: pair 49 rounds and one cycle apart not long (status %h)", others[i], value));
        end
      end
    end
    settle(list, 60000);
    onto_working(list);
    foreach (list[i]) begin
      check_status(list[i], REQ_NR, 1, 1, "delay limit");
    end
    command(0, CMD_FS_P);
    command(1, CMD_FS_P);
    command(2, CMD_FS_P);
    switch_round(list, 1, "FS-P at the delay limit");
    command(0, CMD_FS_W);
    command(1, CMD_FS_W);
    command(2, CMD_FS_W);
    switch_round(list, 1, "FS-W at the delay limit");
  endtask

  // Loss and regain of multiframe, and realignment after a long outage
  task automatic test_align();
    int list[$] = '{0, 1, 2};
    int outage_at;
    int one[$];
    int slots[$];
    logic [31:0] value;
    longint seen;
    longint start;
    traffic(0, 32, 100, 0, 2);
    traffic(1, 16, 200, 0, 1);
    traffic(2, 16, 250, 0, 1);
    map_slots(0, '{40, 41, 42, 43, 44, 45, 46, 47});
    for (int s = 0; s < 40; s++) begin
      slots.push_back(s);
    end
    map_slots(1, slots);
    map_slots(2, '{50, 60});
    enable(0, 1, 0, 0, 1);
    enable(1, 0, 0, 0, 0);
    enable(2, 0, 0, 0, 0);
    settle(list, 30000);
    onto_working(list);

    // working of ODU 0 (selected) and protect of ODU 2 (standby) lose multiframe
    model.mode[SIDE_W][0] = MODE_BAD_MFAS;
    model.mode[SIDE_P][2] = MODE_BAD_MFAS;
    model.expect_switch(0, SIDE_P, 0);
    await_selection(0, SIDE_P, 20000, seen);
    await_status(2, 32'h0000_0008, 32'h0000_0000, 20000, "loss of multiframe on the standby copy");
    drain();
    check_counts(0, "loss of multiframe on the selected copy");
    check_status(0, REQ_SF, 0, 1, "loss of multiframe on the selected copy");
    check_status(2, REQ_SF, 1, 0, "loss of multiframe on the standby copy");
    check_counts(2, "loss of multiframe on the standby copy");
    model.close(0);

    // both regain it; ODU 0 returns to working after WTR, hitlessly
    model.mode[SIDE_W][0] = MODE_ON;
    model.mode[SIDE_P][2] = MODE_ON;
    model.expect_switch(0, SIDE_W, 1);
    await_selection(0, SIDE_W, 40000, seen);
    drain();
    check_counts(0, "multiframe regained");
    check_status(0, REQ_NR, 1, 1, "multiframe regained");
    check_status(2, REQ_NR, 1, 1, "multiframe regained");
    check_counts(2, "multiframe regained");

    // ODU 1 on protect; working (the lead) silent for more than a multiframe
    one.push_back(1);
    command(1, CMD_MS_P);
    switch_round(one, 1, "MS-P before the outage");
    command(1, CMD_CLEAR);
    model.mode[SIDE_W][1] = MODE_OFF;
    cycles(256 * 32 + 1000);
    model.mode[SIDE_W][1] = MODE_ON;
    start = cyc;
    value = '0;
    cycles(200);
    while (!(value[2] && value[4]) && cyc - start < 20000) begin
      status(1, value);
    end
    check_status(1, REQ_NR, 1, 1, "working realigned after the outage");
    command(1, CMD_MS_W);
    switch_round(one, 1, "MS-W after realignment");
    command(1, CMD_CLEAR);

    // Selected working silent, with SF from the line: a switch with a hit. The
    // outage starts 79 cycles into ODU 1's two-round frame period, so working stops
    // after the last slot of a round and comes back in slot 0, as the interface's
    // order rule asks. Its words are lost, and the marker that comes back must take
    // it out of multiframe. +outage_at=N starts it N cycles into the two rounds.
    if (!$value$plusargs("outage_at=%d", outage_at)) begin
      outage_at = 79;
    end
    while (cyc % (2 * NUM_SLOT) != outage_at) begin
      @(posedge clk_core);
    end
    model.mode[SIDE_W][1] = MODE_OFF;
    defects(1, 1, 0, 0, 0);
    model.expect_switch(1, SIDE_P, 0);
    cycles(3000);
    model.mode[SIDE_W][1] = MODE_ON;
    await_selection(1, SIDE_P, 20000, seen);
    drain();
    $display("NOTE align: outage of the selected copy: %0d jumps and %0d stale words at egress", model.jumps[1],
             model.stale[1]);
    check_counts(1, "outage of the selected copy");
    model.close(1);
  endtask

  // Words and requests that break the calendar, and requests for unprovisioned slots
  task automatic test_calendar();
    int list[$] = '{0, 1, 3, 4};
    int slots[$];
    logic [31:0] value;
    longint base;
    traffic(0, 16, 1, 0, 1);
    traffic(1, 32, 2, 1, 0);
    traffic(2, 16, 3, 0, 0);
    traffic(3, 16, 4, 0, 2);
    traffic(4, 48, 5, 2, 0);
    map_slots(0, '{0, 1, 2, 3, 4, 5, 6, 7});
    for (int s = 8; s < 24; s++) begin
      slots.push_back(s);
    end
    map_slots(1, slots);
    map_slots(2, '{24, 25, 26, 27, 28, 29, 30, 31});
    map_slots(3, '{32, 33, 34, 35, 36, 37, 38, 39});
    slots = {};
    for (int s = 56; s < NUM_SLOT; s++) begin
      slots.push_back(s);
    end
    map_slots(4, slots);
    phase[SIDE_P] = 5;
    phase[2] = 70;
    foreach (list[i]) begin
      enable(list[i], 0, 0, 0, 0);
    end
    settle(list, 30000);

    // counters cleared with the mapper held for two rounds
    pause_mapper(2);
    reg_write(A_W_DROP, '0);
    reg_write(A_P_DROP, '0);
    reg_write(A_EG_DROP, '0);
    reg_write(A_EG_EMPTY, '0);
    resume_mapper();

    // A word for slot 8 (bank 0) three cycles after slot 40 (bank 0), with
    // slot 48 left out so that no regular word depends on the spacing after a
    // refused one; the same for protect and the mapper, and a slot above 79.
    for (int n = 0; n < 3; n++) begin
      base = next_position(SIDE_W, 43);
      inject_cycle[SIDE_W] = base;
      inject_slot[SIDE_W] = 8;
      inject_data[SIDE_W] = make_word(1, model.last_sent[SIDE_W][1] - 8, SIDE_W, 0, 8'h00);
      skip_cycle[SIDE_W] = base + 5;
      cycles(100);
      base = next_position(SIDE_P, 43);
      inject_cycle[SIDE_P] = base;
      inject_slot[SIDE_P] = 8;
      inject_data[SIDE_P] = make_word(1, model.last_sent[SIDE_P][1] - 8, SIDE_P, 0, 8'h00);
      skip_cycle[SIDE_P] = base + 5;
      cycles(100);
      base = next_position(2, 43);
      inject_cycle[2] = base;
      inject_slot[2] = 8;
      skip_cycle[2] = base + 5;
      cycles(100);
    end
    base = next_position(SIDE_W, 45);
    inject_cycle[SIDE_W] = base;
    inject_slot[SIDE_W] = 85;
    inject_data[SIDE_W] = '1;
    cycles(100);
    base = next_position(SIDE_P, 45);
    inject_cycle[SIDE_P] = base;
    inject_slot[SIDE_P] = 127;
    inject_data[SIDE_P] = '1;
    cycles(100);

    // a word taken out of turn would show at egress or at its ODU's next marker
    cycles(longest_frame(list));
    drain();

    pause_mapper(2);
    reg_read(A_W_DROP, value);
    if (value[31:16] == 16'd0) begin
      model.fail("W_DROP counts no words of unmapped slots");
    end
    reg_read(A_P_DROP, value);
    reg_read(A_EG_DROP, value);
    reg_read(A_EG_EMPTY, value);
    resume_mapper();
    drain();
    foreach (list[i]) begin
      check_status(list[i], REQ_NR, 1, 1, "calendar");
      check_counts(list[i], "calendar");
    end
  endtask

  // first cycle at which a stream reaches a slot again
  function automatic longint next_position(input int stream, input int slot);
    longint at;
    at = cyc + 20;
    while ((int'(at) + phase[stream]) % NUM_SLOT != slot) begin
      at++;
    end
    return at;
  endfunction

  // Hold the mapper for whole calendar rounds, so every reader falls back by
  // the same number of rounds and no word is skipped
  longint mapper_resume;
  task automatic pause_mapper(input int rounds);
    longint at;
    at = next_position(2, 0);
    while (cyc < at - 1) begin
      @(posedge clk_core);
    end
    @(negedge clk_core);
    stream_on[2] = 0;
    mapper_resume = at + rounds * NUM_SLOT;
    cycles(2 * EG_LATENCY);
  endtask

  task automatic resume_mapper();
    if (cyc >= mapper_resume) begin
      model.fail("register accesses outlasted the mapper pause");
    end
    while (cyc < mapper_resume - 1) begin
      @(posedge clk_core);
    end
    @(negedge clk_core);
    stream_on[2] = 1;
  endtask

  // Each reset alone, in mid-traffic, with accesses right after
  task automatic provision_reset_set();
    int slots[$];
    traffic(0, 32, 9, 0, 2);
    traffic(1, 16, 19, 1, 0);
    traffic(2, 62, 29, 0, 1);
    map_slots(0, '{0, 10, 20, 30, 40, 50, 60, 70});
    map_slots(1, '{5});
    for (int s = 0; s < NUM_SLOT; s++) begin
      if (s % 10 != 0 && s != 5 && slots.size() < 31) begin
        slots.push_back(s);
      end
    end
    map_slots(2, slots);
    enable(0, 0, 0, 0, 0);
    enable(1, 0, 1, 0, 0);
    enable(2, 0, 0, 0, 0);
  endtask

  // An access cut by a cfg reset some clk_cfg cycles after it is raised
  task automatic cut_access(input bit we, input logic [15:0] addr, input logic [31:0] wdata, input int after);
    logic [31:0] value;
    bit err;
    bit done;
    repeat (4) @(posedge clk_cfg);
    @(negedge clk_cfg);
    fork
      begin
        cfg_access(we, addr, wdata, value, err, done);
      end
      begin
        repeat (after) @(posedge clk_cfg);
        @(negedge clk_cfg);
        rst_cfg_n = 1'b0;
        cfg_abort = 1;
      end
    join
    repeat (4) @(posedge clk_cfg);
    @(negedge clk_cfg);
    cfg_abort = 0;
    rst_cfg_n = 1'b1;
  endtask

  // In test mode both roots take scan_clk: with clk_core and clk_cfg held
  // low, the register port and the register file still answer a read.
  task automatic scan_clock_read();
    logic [31:0] value;
    int waited;
    stream_on[SIDE_W] = 0;
    stream_on[SIDE_P] = 0;
    stream_on[2] = 0;
    cycles(2 * NUM_SLOT);
    @(negedge clk_core);
    func_clocks_held = 1;
    #(10.0);
    @(negedge scan_clk);
    test_mode = 1'b1;
    repeat (4) @(posedge scan_clk);
    @(negedge scan_clk);
    cfg_req = 1'b1;
    cfg_we = 1'b0;
    cfg_addr = A_ID;
    cfg_wdata = '0;
    waited = 0;
    value = '0;
    forever begin
      @(posedge scan_clk);
      if (cfg_ack === 1'b1) begin
        value = cfg_rdata;
        if (cfg_err !== 1'b0 || value !== ID_VALUE) begin
          model.fail($sformatf("read of ID on scan_clk: %h, cfg_err %0d", value, cfg_err));
        end
        break;
      end
      waited++;
      if (waited > 64) begin
        model.fail("no cfg_ack on scan_clk in test mode");
        break;
      end
    end
    @(negedge scan_clk);
    cfg_req = 1'b0;
    repeat (8) @(posedge scan_clk);
    @(negedge scan_clk);
    test_mode = 1'b0;
    func_clocks_held = 0;
    cycles(20);
  endtask

  task automatic test_reset();
    int list[$] = '{0, 1, 2};
    logic [31:0] value;
    logic [31:0] tick_value;
    bit err;
    bit done;
    longint start;
    bit was_ready;
    provision_reset_set();
    settle(list, 30000);
    drain();

    // cfg reset during a read, then a write in the first cycle after it
    fork
      begin
        cfg_access(0, A_ODU_CFG, '0, value, err, done);
      end
      begin
        repeat (3) @(posedge clk_cfg);
        @(negedge clk_cfg);
        rst_cfg_n = 1'b0;
        cfg_abort = 1;
      end
    join
    repeat (6) @(posedge clk_cfg);
    @(negedge clk_cfg);
    cfg_abort = 0;
    rst_cfg_n = 1'b1;
    cfg_access(1, A_TICK, 32'h0000_0007, value, err, done, 1);
    if (!done || err) begin
      model.fail($sformatf("first access after cfg reset: done %0d cfg_err %0d", done, err));
    end else begin
      model.write_done(A_TICK, 32'h0000_0007);
    end
    reg_read(A_TICK, value);
    reg_read(A_ODU_CFG + 16'(1), value);
    reg_read(A_SLOT_MAP + 16'(5), value);

    // cfg reset during a write: either outcome, but nothing else changes
    fork
      begin
        cfg_access(1, A_TICK, 32'h0000_0009, value, err, done);
      end
      begin
        repeat (2) @(posedge clk_cfg);
        @(negedge clk_cfg);
        rst_cfg_n = 1'b0;
        cfg_abort = 1;
      end
    join
    repeat (4) @(posedge clk_cfg);
    @(negedge clk_cfg);
    cfg_abort = 0;
    rst_cfg_n = 1'b1;
    cfg_access(0, A_TICK, '0, tick_value, err, done, 1);
    if (!done || err || (tick_value != 32'd7 && tick_value != 32'd9)) begin
      model.fail($sformatf("TICK after a write cut by cfg reset: %h (done %0d cfg_err %0d)", tick_value, done, err));
    end
    model.tick = tick_value[15:0];

    // Reads cut one cycle after the port takes them, so that the core half sees
    // the request fall before it answers. The clocks' ratio moves the phase.
    for (int n = 0; n < 4; n++) begin
      cut_access(0, A_ODU_CFG + 16'(1), '0, 2);
      reg_read(A_ODU_CFG + 16'(1), value);
    end

    // A cfg reset shorter than a clk_cfg cycle while the core half's acknowledge
    // crosses: the port waits for that acknowledge to fall before it takes the next access
    fork
      begin
        cfg_access(0, A_TICK, '0, value, err, done);
      end
      begin
        repeat (4) @(posedge clk_cfg);
        #1.0;
        rst_cfg_n = 1'b0;
        cfg_abort = 1;
        #1.0;
        rst_cfg_n = 1'b1;
      end
    join
    repeat (2) @(posedge clk_cfg);
    @(negedge clk_cfg);
    cfg_abort = 0;
    reg_read(A_TICK, value);

    // cfg reset during the slot walk of an ODU_CFG write that only changes the
    // WTR time of a live ODU: either value, and the ODU runs on
    cut_access(1, A_ODU_CFG + 16'(1), odu_config(1, 0, 1, 0, 5), 6);
    cfg_access(0, A_ODU_CFG + 16'(1), '0, value, err, done, 1);
    if (!done || err || (value != odu_config(1, 0, 1, 0, 0) && value != odu_config(1, 0, 1, 0, 5))) begin
      model.fail($sformatf("ODU_CFG after a write cut by cfg reset: %h (done %0d cfg_err %0d)", value, done, err));
    end else begin
      model.write_done(A_ODU_CFG + 16'(1), value);
    end
    drain();
    foreach (list[i]) begin
      check_status(list[i], REQ_NR, 1, 1, "cfg reset");
      check_counts(list[i], "cfg reset");
    end

    // core reset with a write in flight, then accesses from the first cycle after
    fork
      begin
        cfg_access(1, A_TICK, 32'h0000_0003, value, err, done);
        if (!done) begin
          model.fail("write in flight at core reset was not acknowledged");
        end
      end
      begin
        cycles(12);
        core_reset(30);
      end
    join
    while (core_state == CORE_RESET) begin
      @(posedge clk_core);
    end
    start = cyc;
    was_ready = 0;
    while (!was_ready) begin
      cfg_access(0, A_STATUS, '0, value, err, done);
      if (done && !err) begin
        was_ready = 1;
        if (value != 32'd1) begin
          model.fail($sformatf("STATUS %h at the first access without cfg_err", value));
        end
        if (cyc - reset_rose < 8 + CTX_DEPTH) begin
          model.fail($sformatf("access without cfg_err %0d cycles after core reset release", cyc - reset_rose));
        end
      end else if (cyc - start > 2000) begin
        model.fail("register port still answers cfg_err 2000 cycles after core reset");
        break;
      end
    end
    model.ready = 1;
    reg_read(A_TICK, value);
    reg_read(A_W_DROP, value);
    reg_read(A_P_DROP, value);
    reg_read(A_SLOT_MAP + 16'(5), value);
    reg_read(A_ODU_CFG + 16'(0), value);
    provision_reset_set();
    settle(list, 30000);
    drain();
    foreach (list[i]) begin
      check_status(list[i], REQ_NR, 1, 1, "after core reset");
      check_counts(list[i], "after core reset");
    end
    scan_clock_read();
  endtask

  // The register map
  task automatic test_regs();
    logic [31:0] value;
    logic [15:0] bad[$];
    bit err;
    bit done;
    int o;
    stream_on[2] = 0;
    reg_read(A_ID, value);
    reg_read(A_CONFIG, value);
    reg_read(A_STATUS, value);
    reg_read(A_TICK, value);
    reg_read(A_DEBOUNCE, value);
    reg_read(A_W_DROP, value);
    reg_read(A_P_DROP, value);
    reg_read(A_EG_DROP, value);
    reg_read(A_EG_EMPTY, value);
    reg_write(A_ID, 32'h1234_5678);
    reg_write(A_CONFIG, 32'h0);
    reg_write(A_STATUS, 32'h0);
    reg_read(A_ID, value);
    reg_read(A_CONFIG, value);
    reg_write(A_TICK, 32'hFFFF_ABCD);
    reg_read(A_TICK, value);
    reg_write(A_DEBOUNCE, 32'h1234_5678);
    reg_read(A_DEBOUNCE, value);

    // a master that holds cfg_req for three cycles after its acknowledge
    cfg_access(0, A_ID, '0, value, err, done, 0, 3);
    if (!done || err || value !== ID_VALUE) begin
      model.fail($sformatf("read of ID with cfg_req held after the acknowledge: %h (done %0d cfg_err %0d)", value, done, err));
    end
    reg_write(A_TICK, 32'h0000_0001);
    reg_read(A_TICK, value);

    // slot map: reset value, read-back, ODUs out of range
    for (int s = 0; s < NUM_SLOT; s++) begin
      reg_read(A_SLOT_MAP + 16'(s), value);
      reg_write(A_SLOT_MAP + 16'(s), {24'($urandom()), 1'b1, 7'((s * 7 + 3) % NUM_ODU)});
      reg_read(A_SLOT_MAP + 16'(s), value);
    end
    reg_write(A_SLOT_MAP + 16'(3), {24'd0, 1'b1, 7'(NUM_ODU)});
    reg_write(A_SLOT_MAP + 16'(4), {24'd0, 1'b1, 7'd127});
    reg_read(A_SLOT_MAP + 16'(3), value);
    reg_read(A_SLOT_MAP + 16'(4), value);
    reg_write(A_SLOT_MAP + 16'(4), 32'h0);
    reg_read(A_SLOT_MAP + 16'(4), value);

    // per-ODU configuration, bpow above 6 refused
    for (o = 0; o < NUM_ODU; o++) begin
      reg_read(A_ODU_CFG + 16'(o), value);
      reg_write(A_ODU_CFG + 16'(o), {8'($urandom()), 8'(o * 3), 8'(o * 5), 2'b11, 4'(o % 9), 1'(o), 1'b0});
      reg_read(A_ODU_CFG + 16'(o), value);
    end
    reg_write(A_ODU_CFG + 16'(1), odu_config(0, 0, 9, 0, 0));
    reg_write(A_ODU_CFG + 16'(2), odu_config(0, 0, 15, 0, 0));
    reg_read(A_ODU_CFG + 16'(1), value);
    reg_read(A_ODU_CFG + 16'(2), value);

    // Commands on an enabled ODU, codes 6 and 7 refused. A manual switch
    // may be cleared at once by the copies' service state, so only the
    // held commands are read back.
    reg_write(A_ODU_CFG + 16'(0), odu_config(1, 0, 0, 0, 0));
    for (int code = 0; code < 8; code++) begin
      reg_write(A_ODU_CMD + 16'(0), 32'(code));
      if (code < CMD_MS_P) begin
        reg_read(A_ODU_CMD + 16'(0), value);
      end
      if (code == CMD_FS_W) begin
        reg_write(A_ODU_CMD + 16'(0), 32'd6);
        reg_read(A_ODU_CMD + 16'(0), value);
        reg_write(A_ODU_CMD + 16'(0), 32'd7);
        reg_read(A_ODU_CMD + 16'(0), value);
      end
    end
    reg_write(A_ODU_CMD + 16'(0), 32'hFFFF_FFF8);
    reg_write(A_ODU_CMD + 16'(0), CMD_CLEAR);
    reg_read(A_ODU_CMD + 16'(0), value);

    // slot map of an enabled ODU, and naming an enabled ODU, refused
    for (int s = 0; s < NUM_SLOT; s++) begin
      if (model.slot_valid[s] && model.slot_odu[s] == 0) begin
        reg_write(A_SLOT_MAP + 16'(s), 32'h0);
        reg_write(A_SLOT_MAP + 16'(s), {24'd0, 1'b1, 7'd1});
        reg_read(A_SLOT_MAP + 16'(s), value);
      end
    end
    reg_write(A_SLOT_MAP + 16'(4), {24'd0, 1'b1, 7'd0});
    reg_read(A_SLOT_MAP + 16'(4), value);
    reg_write(A_ODU_CFG + 16'(0), odu_config(0, 0, 0, 0, 0));
    reg_write(A_SLOT_MAP + 16'(4), {24'd0, 1'b1, 7'd0});
    reg_read(A_SLOT_MAP + 16'(4), value);

    // status is read-only, counters clear on write
    reg_write(A_ODU_STATUS + 16'(0), 32'h0);
    reg_write(A_ODU_COUNT + 16'(0), 32'hFFFF_FFFF);
    reg_read(A_ODU_COUNT + 16'(0), value);
    reg_write(A_W_DROP, 32'h0);
    reg_write(A_EG_EMPTY, 32'h0);
    reg_read(A_W_DROP, value);
    reg_read(A_EG_EMPTY, value);

    // unmapped addresses and indices out of range, read and write
    bad = '{16'h0005, 16'h0006, 16'h0007, 16'h000C, 16'h00FF, 16'h0150, 16'h01FF, 16'h0600, 16'h0F00, 16'h8000, 16'hFFFF,
            16'h05FF, 16'h04FF, 16'h03FF, 16'h02FF};
    if (NUM_ODU < 256) begin
      bad.push_back(A_ODU_CFG + 16'(NUM_ODU));
      bad.push_back(A_ODU_CMD + 16'(NUM_ODU));
      bad.push_back(A_ODU_STATUS + 16'(NUM_ODU));
      bad.push_back(A_ODU_COUNT + 16'(NUM_ODU));
    end
    foreach (bad[i]) begin
      reg_read(bad[i], value);
      reg_write(bad[i], 32'hA5A5_A5A5);
    end
    reg_read(A_TICK, value);
    reg_read(A_DEBOUNCE, value);
    reg_read(A_SLOT_MAP + 16'(NUM_SLOT - 1), value);
    reg_read(A_ODU_CFG + 16'(NUM_ODU - 1), value);
    all_contexts();
  endtask

  // Every context in service at once, so that each ODU's own state is used:
  // one slot each, a hitless switch under SD on the selected copy, and a
  // return after wait-to-restore for the revertive half
  task automatic all_contexts();
    int list[$];
    int want;
    int request[NUM_ODU];
    int odu;
    logic [31:0] value;
    for (int s = 0; s < NUM_SLOT; s++) begin
      odu = (s * 7 + 3) % NUM_ODU;
      if (!model.slot_valid[s] || model.slot_odu[s] != odu) begin
        reg_write(A_SLOT_MAP + 16'(s), {24'd0, 1'b1, 7'(odu)});
      end
    end
    reg_write(A_DEBOUNCE, '0);
    reg_write(A_TICK, '0);

    // The mapper runs from before the first enable, because a reader that
    // gets no requests falls behind its copies.
    stream_on[2] = 1;
    for (int o = 0; o < NUM_ODU; o++) begin
      traffic(o, 16, (o * 37) % 256, o % 4 == 2 ? 1 : 0, o % 4 == 1 ? 1 : (o % 4 == 3 ? 2 : 0));
      list.push_back(o);
    end
    foreach (list[i]) begin
      enable(list[i], list[i] % 2, list[i] % 3 == 0 ? 1 : 0, 0, 0);
    end
    settle(list, 60000);

    // SD on the selected copy of every ODU
    foreach (list[i]) begin
      defects(list[i], 0, model.sel[list[i]] == SIDE_W, 0, model.sel[list[i]] == SIDE_P);
      request[i] = model.request_state(list[i], 1, 1, 0, want);
      model.expect_switch(list[i], want, hitless_expected(list[i]));
    end
    all_switched(list, request, "SD on the selected copy of every ODU");

    // SD cleared: revertive ODUs now on protect return to working
    foreach (list[i]) begin
      defects(list[i], 0, 0, 0, 0);
      request[i] = model.request_state(list[i], 1, 1, 1, want);
      if (want != model.sel[list[i]]) begin
        model.expect_switch(list[i], want, hitless_expected(list[i]));
      end
    end
    all_switched(list, request, "SD cleared on every ODU");

    // FS-P on every ODU but the last, which takes lockout, so that a command
    // that lands on another ODU's row shows in its request
    foreach (list[i]) begin
      command(list[i], i == list.size() - 1 ? CMD_LO : CMD_FS_P);
      request[i] = model.request_state(list[i], 1, 1, 1, want);
      if (want != model.sel[list[i]]) begin
        model.expect_switch(list[i], want, hitless_expected(list[i]));
      end
    end
    all_switched(list, request, "forced switch or lockout on every ODU");

    // disabling an ODU on protect returns all of its state to reset values
    foreach (list[i]) begin
      disable_odu(list[i]);
    end
    foreach (list[i]) begin
      status(list[i], value);
      if (value !== '0) begin
        model.fail($sformatf("ODU %0d: status %h after disable, expected 0", list[i], value));
      end
      reg_read(A_ODU_COUNT + 16'(list[i]), value);
      reg_read(A_ODU_CMD + 16'(list[i]), value);
    end
  endtask

  task automatic all_switched(input int list[$], input int request[NUM_ODU], input string where);
    longint seen;
    foreach (list[i]) begin
      await_selection(list[i], model.sel[list[i]], 30000, seen);
    end
    drain();
    foreach (list[i]) begin
      check_counts(list[i], where);
      check_status(list[i], request[i], 1, 1, where);
      model.close(list[i]);
    end
  endtask

  // A pair is found short after three equal signature comparisons in a row, the
  // third within 3 j + 4 frames of the lag copy and a visit period of the visit that
  // starts watching it, which comes within a visit period itself.
  function automatic longint trust_bound(input int o, input int enabled);
    int k;
    int j;
    k = model.odu_slots[o];
    j = model.delay[SIDE_W][o] - model.delay[SIDE_P][o];
    j = (j < 0 ? -j : j) * k / model.frame_len[o];
    return (3 * j + 4) * model.frame_len[o] * NUM_SLOT / k + 2 * visit_period(enabled, 1);
  endfunction

  // One wrong MFAS on the next marker of one copy
  task automatic wrong_mfas(input int side, input int o, output longint sent);
    int word;
    word = model.last_sent[side][o];
    model.mode[side][o] = MODE_BAD_MFAS;
    do begin
      @(posedge clk_core);
    end while (model.last_sent[side][o] == word || model.last_sent[side][o] % model.frame_len[o] != 0);
    model.mode[side][o] = MODE_ON;
    sent = cyc;
  endtask

  // Line splits at the boundary (3, 31 and 80 slots), and markers next to
  // comparator updates on one ODU
  task automatic test_split();
    int list[$] = '{0, 1};
    int big[$] = '{2};
    int slots[$];
    logic [31:0] value;
    longint start;
    longint frame;
    longint marked;
    longint back;
    int lost;
    int jumps;
    bit sweeping;
    for (int s = 0; s < 31; s++) begin
      slots.push_back(s);
    end
    traffic(0, 62, 11, 2, 0);
    traffic(1, 24, 22, 2, 0);
    map_slots(0, slots);
    map_slots(1, '{33, 42, 51});
    enable(0, 0, 0, 0, 0);
    enable(1, 0, 0, 0, 0);
    settle(list, 30000);
    onto_working(list);
    for (int n = 0; n < 3; n++) begin
      foreach (list[i]) begin
        command(list[i], n % 2 == 0 ? CMD_MS_P : CMD_MS_W);
      end
      switch_round(list, 1, n % 2 == 0 ? "lag to lead" : "lead to lag");
    end
    foreach (list[i]) begin
      command(list[i], CMD_CLEAR);
      disable_odu(list[i]);
      unmap(list[i]);
    end

    slots = {};
    for (int s = 0; s < NUM_SLOT; s++) begin
      slots.push_back(s);
    end
    traffic(2, 16, 33, 2, 0);
    map_slots(2, slots);
    enable(2, 0, 0, 0, 0);
    settle(big, 30000);
    onto_working(big);
    for (int n = 0; n < 3; n++) begin
      command(2, n % 2 == 0 ? CMD_MS_P : CMD_MS_W);
      switch_round(big, 1, n % 2 == 0 ? "80 slots, lag to lead" : "80 slots, lead to lag");
    end

    // A multiframe of markers every 16 cycles on both copies, in which comparator
    // operations meet marker operations at every phase several times over.
    cycles(256 * longest_frame(big));
    check_status(2, REQ_MS, 1, 1, "markers every 16 cycles on both copies");
    check_counts(2, "markers every 16 cycles on both copies");

    command(2, CMD_CLEAR);

    // A wrong MFAS in every sixth marker of working, the standby copy. Each one takes
    // working out of multiframe and three good markers bring it back, so working keeps
    // leaving service and being seeded again, and the comparator's operations on the
    // ODU meet its marker operations at spread phases. Protect stays selected and its
    // words flow on.
    frame = longest_frame(big);
    sweeping = 1;
    lost = 0;
    fork
      begin
        for (int n = 0; n < 40; n++) begin
          wrong_mfas(SIDE_W, 2, marked);
          cycles(5 * frame - 1);
        end
        sweeping = 0;
      end
      begin
        while (sweeping) begin
          status(2, value);
          if (!value[0] || value[1] || !value[3]) begin
            model.fail($sformatf("ODU 2 with a wrong MFAS in every sixth working marker: status %h", value));
          end
          lost += !value[2];
        end
      end
    join
    if (lost == 0) begin
      model.fail("ODU 2: working never read out of service with a wrong MFAS in every sixth marker");
    end
    await_status(2, 32'h0000_001C, 32'h0000_001C, 3 * frame + visit_period(1, 1) + trust_bound(2, 1),
                 "working back after the wrong MFAS values");

    // A single wrong MFAS on working: out of service at once, and back no sooner than
    // three good markers later
    wrong_mfas(SIDE_W, 2, marked);
    await_status(2, 32'h0000_0004, 32'h0000_0000, READ_CYCLES, "a wrong MFAS on the standby copy");
    value = '0;
    while (!value[2] && cyc - marked < 3 * frame + 2 * visit_period(1, 1) + READ_CYCLES) begin
      status(2, value);
    end
    back = cyc - marked;
    if (!value[2]) begin
      model.fail($sformatf("ODU 2: working still out of service %0d cycles after a wrong MFAS", back));
    end else if (back < 3 * frame) begin
      model.fail($sformatf("ODU 2: working back in service %0d cycles after a wrong MFAS, before three good markers", back));
    end
    await_status(2, 32'h0000_001C, 32'h0000_001C, trust_bound(2, 1), "working back after a wrong MFAS");
    check_status(2, REQ_NR, 1, 1, "a wrong MFAS on the standby copy");
    check_counts(2, "a wrong MFAS on the standby copy");

    // A single wrong MFAS on protect, the selected copy, stops the reader. The next
    // visit switches to working with a hit, and the reader starts again from working
    // with one skip of the words that passed meanwhile. Protect comes back, and the
    // ODU, which does not revert, stays on working.
    jumps = model.jumps[2];
    model.expect_switch(2, SIDE_W, 0);
    wrong_mfas(SIDE_P, 2, marked);
    await_selection(2, SIDE_W, frame + visit_period(1, 1) + READ_CYCLES, start);
    drain();
    if (model.jumps[2] - jumps != 1) begin
      model.fail($sformatf("ODU 2: %0d skips or repeats at egress after a wrong MFAS on the selected copy, expected 1",
                           model.jumps[2] - jumps));
    end
    await_status(2, 32'h0000_001C, 32'h0000_001C, 3 * frame + visit_period(1, 1) + trust_bound(2, 1),
                 "protect back after a wrong MFAS");
    check_counts(2, "a wrong MFAS on the selected copy");
    check_status(2, REQ_NR, 1, 1, "a wrong MFAS on the selected copy");
    model.close(2);
  endtask

  // Mismatched slot phase, and copies 0, 30, 81 and 100 cycles apart with the
  // unselected copy corrupted
  task automatic test_phase();
    int one[$] = '{0};
    int pair[$] = '{1, 2};
    int offsets[4] = '{0, -30, 81, 100};
    int rounds;
    int words;
    logic [31:0] value;
    longint seen;
    traffic(0, 16, 5, 0, 0);
    model.shift[SIDE_P][0] = 1;
    model.mode[SIDE_P][0] = MODE_OFF;
    staged_side[0] = SIDE_P;
    map_slots(0, '{7, 48});
    enable(0, 0, 0, 0, 0);
    settle(one, 20000, 0, REQ_SF);
    value = '0;
    seen = cyc;
    while (!value[6] && cyc - seen < 10000) begin
      status(0, value);
    end
    cycles(500);
    status(0, value);
    if (!value[6] || value[4] || value[3]) begin
      model.fail($sformatf("ODU 0 with protect one slot late: status %h, expected mismatch, not hitless, protect out of service",
                           value));
    end
    model.mismatch_seen[0] = 1;
    reg_read(A_ODU_COUNT, value);
    if (value[23:16] == 8'd0) begin
      model.fail("ODU 0 with protect one slot late: no mismatch counted");
    end

    // Protect is out of service, so the reader stays stopped and answers empty until
    // the switch back to working starts it again.
    command(0, CMD_FS_P);
    model.expect_switch(0, SIDE_P, 0);
    await_selection(0, SIDE_P, 20000, seen);
    model.restart_wait[0] = 0;
    drain();
    words = model.words[0];
    cycles(restart_bound(0, 1));
    if (model.words[0] != words) begin
      model.fail($sformatf("ODU 0: %0d words answered while the selected copy is out of service", model.words[0] - words));
    end
    reg_read(A_ODU_COUNT, value);
    command(0, CMD_FS_W);
    model.expect_switch(0, SIDE_W, 0);
    await_selection(0, SIDE_W, 20000, seen);
    drain();
    reg_read(A_ODU_COUNT, value);

    // 260 more switches, each with a hit: both counters stop at 255
    for (int n = 0; n < 130; n++) begin
      command(0, CMD_FS_P);
      model.expect_switch(0, SIDE_P, 0);
      await_selection(0, SIDE_P, 20000, seen);
      command(0, CMD_FS_W);
      model.expect_switch(0, SIDE_W, 0);
      await_selection(0, SIDE_W, 20000, seen);
    end
    drain();
    reg_read(A_ODU_COUNT, value);
    command(0, CMD_CLEAR);
    reg_write(A_ODU_COUNT, '0);
    model.strict(0, SIDE_W);
    model.mismatch_seen[0] = 1;
    drain();
    model.check_output(0, "mismatched pair back on working");
    disable_odu(0);
    unmap(0);

    map_slots(1, '{20});
    map_slots(2, '{21});
    for (int n = 0; n < 4; n++) begin
      // protect later by offsets[n] cycles; ODU 2 two more rounds
      @(negedge clk_core);
      stream_on[SIDE_P] = 0;
      rounds = offsets[n] > 0 ? (offsets[n] + NUM_SLOT - 1) / NUM_SLOT : 0;
      phase[SIDE_P] = phase[SIDE_W] + rounds * NUM_SLOT - offsets[n];
      traffic(1, 16, 60 + n, 0, rounds);
      traffic(2, 16, 90 + n, 0, rounds + 2);
      foreach (pair[i]) begin
        model.mode[SIDE_W][pair[i]] = MODE_CORRUPT;
      end
      cycles(20);
      @(negedge clk_core);
      stream_on[SIDE_P] = 1;
      foreach (pair[i]) begin
        enable(pair[i], 0, 0, 0, 0);
        defects(pair[i], 0, 1, 0, 0);
      end
      settle(pair, 30000, 1, REQ_SD);
      cycles(longest_frame(pair));
      drain();
      foreach (pair[i]) begin
        if (model.sel[pair[i]] != SIDE_P) begin
          model.fail($sformatf("ODU %0d with working degraded is not on protect", pair[i]));
        end
        check_status(pair[i], REQ_SD, 1, 1, $sformatf("protect %0d cycles later", offsets[n]));
        check_counts(pair[i], $sformatf("protect %0d cycles later", offsets[n]));
        disable_odu(pair[i]);
      end
    end

    // At most two of the 80 slots were provisioned at any time and protect paused
    // for less than two rounds, so the counts of unprovisioned words pass 65,535
    // this long after the context sweep and stop there.
    while (cyc - reset_rose < 8 + CTX_DEPTH + 65536 * NUM_SLOT / (NUM_SLOT - 2) + 2 * NUM_SLOT) begin
      cycles(100);
    end
    reg_read(A_W_DROP, value);
    if (value[31:16] != 16'hFFFF) begin
      model.fail($sformatf("W_DROP %h: unprovisioned words not saturated at 65535", value));
    end
    reg_read(A_P_DROP, value);
    if (value[31:16] != 16'hFFFF) begin
      model.fail($sformatf("P_DROP %h: unprovisioned words not saturated at 65535", value));
    end
  endtask

  // A later copy joining behind a live reader, on every ODU index, and slot maps
  // of a live ODU
  task automatic test_join();
    int list[$] = '{15, 1};
    int one[$] = '{1};
    int every[$];
    int expected[NUM_ODU];
    bit done[NUM_ODU];
    int left;
    int next_slot;
    logic [31:0] value;
    longint start;
    staging = 0;
    model.strict_load = 1;
    traffic(15, 16, 70, 0, 10);
    traffic(1, 128, 80, 0, 3);
    model.mode[SIDE_P][15] = MODE_OFF;
    model.mode[SIDE_P][1] = MODE_OFF;
    map_slots(15, '{10});
    map_slots(1, '{16, 17, 18, 19, 20, 21, 22, 23});
    enable(15, 0, 0, 0, 0);
    enable(1, 0, 0, 0, 0);
    expected[15] = 10;
    expected[1] = 24;
    every = list;

    // the other ODUs on one slot each, protect two rounds behind
    next_slot = 24;
    for (int o = 0; o < NUM_ODU; o++) begin
      if (o == 1 || o == 15) begin
        continue;
      end
      if (next_slot == 40) begin
        next_slot = 42;
      end
      traffic(o, 16, 3 * o, 0, 2);
      model.mode[SIDE_P][o] = MODE_OFF;
      map_slots(o, '{next_slot});
      next_slot++;
      enable(o, 0, 0, 0, 0);
      expected[o] = 2;
      every.push_back(o);
    end
    settle(every, 30000, 0, REQ_SF);

    // protect joins behind working
    foreach (every[i]) begin
      model.allow_empty[every[i]] = 1;
      model.mode[SIDE_P][every[i]] = MODE_ON;
      done[every[i]] = 0;
    end
    start = cyc;
    left = every.size();
    while (left > 0 && cyc - start < 40000) begin
      foreach (every[i]) begin
        if (!done[every[i]]) begin
          status(every[i], value);
          if (value[4]) begin
            done[every[i]] = 1;
            left--;
            model.no_empty_after[every[i]] = cyc;
            model.allow_empty[every[i]] = 0;
          end
        end
      end
    end
    foreach (every[i]) begin
      if (!done[every[i]]) begin
        model.fail($sformatf("ODU %0d: pair not hitless 40000 cycles after protect joined", every[i]));
      end
      if (i < 2) begin
        $display("NOTE join: ODU %0d fell back with %0d empty answers for a delay of %0d words", every[i],
                 model.empties[every[i]], expected[every[i]]);
      end
      if (model.empties[every[i]] != expected[every[i]]) begin
        model.fail($sformatf("ODU %0d: %0d empty answers while falling back %0d words", every[i], model.empties[every[i]],
                             expected[every[i]]));
      end
    end
    drain();
    foreach (list[i]) begin
      check_status(list[i], REQ_NR, 1, 1, "after protect joined");
      check_counts(list[i], "after protect joined");
      command(list[i], CMD_MS_P);
    end
    switch_round(list, 1, "MS-P after protect joined");

    // slot map writes on a live ODU are refused; after disable they land
    reg_write(A_SLOT_MAP + 16'(40), {24'd0, 1'b1, 7'd1});
    reg_write(A_SLOT_MAP + 16'(16), 32'h0);
    reg_write(A_SLOT_MAP + 16'(41), {24'd0, 1'b1, 7'd15});
    reg_read(A_SLOT_MAP + 16'(40), value);
    reg_read(A_SLOT_MAP + 16'(16), value);
    disable_odu(1);
    reg_write(A_SLOT_MAP + 16'(40), {24'd0, 1'b1, 7'd1});
    reg_write(A_SLOT_MAP + 16'(16), 32'h0);
    reg_read(A_SLOT_MAP + 16'(40), value);
    enable(1, 0, 0, 0, 0);
    settle(one, 20000);
    onto_working(one);
    command(1, CMD_MS_P);
    switch_round(one, 1, "MS-P with the new slot map");
    drain();
    check_counts(1, "new slot map");
  endtask

  // One round without words of an ODU on one copy, which loses none of them
  task automatic gap(input int side, input int o);
    @(posedge clk_core);
    model.mode[side][o] = MODE_OFF;
    cycles(NUM_SLOT);
    model.delay[side][o]++;
    model.mode[side][o] = MODE_ON;
  endtask

  // Short dropouts on the standby leading copy, and a gap on the selected copy.
  // Each request comes four cycles after the words of its slot, so a read can
  // meet the write-back of a word of its bank or the queued write of its own word.
  task automatic test_dropout();
    int list[$] = '{0, 1};
    int odu[5] = '{0, 0, 0, 1, 1};
    int modes[5] = '{MODE_OFF, MODE_GARBAGE, MODE_OFF, MODE_OFF, MODE_GARBAGE};
    int lengths[5] = '{240, 100, 30, 80, 160};
    int starts[5] = '{12, 200, 248, 544, 891};
    logic [31:0] value;
    longint start;
    phase[2] = NUM_SLOT - 4;
    traffic(0, 32, 44, 4, 0);
    traffic(1, 16, 55, 3, 0);
    map_slots(0, '{0, 1, 2, 3, 4, 5, 6, 7});
    map_slots(1, '{12});
    enable(0, 0, 0, 0, 0);
    enable(1, 0, 0, 0, 0);
    settle(list, 30000);
    onto_working(list);

    // Whether a dropout costs the copy a marker depends on where it falls in its
    // ODU's frame, so each starts at a fixed cycle of that frame. The first and the
    // fourth take the copy out of multiframe, and it rides through the others.
    for (int n = 0; n < 5; n++) begin
      while (cyc % longest_frame('{odu[n]}) != starts[n]) begin
        @(posedge clk_core);
      end
      model.mode[SIDE_P][odu[n]] = modes[n];
      cycles(lengths[n]);
      model.mode[SIDE_P][odu[n]] = MODE_ON;
      start = cyc;

      // A copy that lost its frame leaves multiframe at its next marker.
      cycles(longest_frame('{odu[n]}) + visit_period(list.size()) + READ_CYCLES);
      value = '0;
      while (!(value[3] && value[4]) && cyc - start < 30000) begin
        status(odu[n], value);
      end
      check_status(odu[n], REQ_NR, 1, 1, $sformatf("dropout %0d on the standby copy", n));
      check_counts(odu[n], $sformatf("dropout %0d on the standby copy", n));
    end

    // After a gap on the selected later copy the reader takes each word four
    // cycles after it arrives, still in the bank's write queue.
    gap(SIDE_W, 1);
    cycles(longest_frame('{1}));
    drain();
    check_status(1, REQ_NR, 1, 1, "gap on the selected copy");
    check_counts(1, "gap on the selected copy");
    foreach (list[i]) begin
      command(list[i], CMD_MS_P);
    end
    switch_round(list, 1, "MS-P after the dropouts");
  endtask

  // Poll until some ODU_STATUS bits reach a value, or time runs out
  task automatic await_status(input int o, input logic [31:0] mask, input logic [31:0] want, input int limit,
                              input string where);
    logic [31:0] value;
    longint start;
    start = cyc;
    value = ~want;
    while ((value & mask) != want) begin
      if (cyc - start > limit) begin
        model.fail($sformatf("%s: ODU %0d status %h after %0d cycles, expected %h under mask %h", where, o, value, limit,
                             want, mask));
        break;
      end
      status(o, value);
    end
  endtask

  // Pairs a multiple of 256 frames apart, which MFAS measures as short, are
  // found by their marker words. ODU 2 takes two single bit errors in its
  // standby copy's marker words and must stay hitless; ODU 3's standby copy
  // is scrambled on every word, so its marker words differ on every frame.
  task automatic test_far();
    int list[$] = '{0, 1, 2, 3};
    int beyond[$] = '{4};
    int far_pairs[$] = '{0, 1, 3};
    int hit_pairs[$] = '{0, 1};
    int one[$] = '{3};
    int slots[$];
    int target;
    logic [31:0] value;
    longint seen;
    for (int s = 0; s < 16; s++) begin
      slots.push_back(s * 5);
    end
    traffic(0, 16, 77, 0, 256);
    traffic(1, 32, 140, 0, 2048 + 3);
    traffic(2, 16, 200, 0, 1);
    traffic(3, 16, 10, 0, 1);
    traffic(4, 16, 90, 2048, 0);
    join_mode[3] = MODE_SCRAMBLE;
    map_slots(0, slots);
    map_slots(1, '{1, 21, 41, 61});
    map_slots(2, '{2, 42});
    map_slots(3, '{3, 23, 43, 63});
    map_slots(4, '{9});
    foreach (list[i]) begin
      enable(list[i], 0, 0, 0, 0);
    end
    enable(4, 0, 0, 0, 0);
    foreach (far_pairs[i]) begin
      model.far[far_pairs[i]] = 1;
    end
    settle(list, 20000);
    foreach (far_pairs[i]) begin
      await_status(far_pairs[i], 32'h0000_0020, 32'h0000_0020, 10000, "far pair");
    end
    check_status(0, REQ_NR, 1, 1, "pair 256 frames apart");
    check_status(1, REQ_NR, 1, 1, "pair 256 frames and 12 words apart");
    check_status(2, REQ_NR, 1, 1, "hitless pair");
    check_status(3, REQ_NR, 1, 1, "standby copy scrambled");

    // Working 128 frames behind protect, where MFAS no longer tells which copy
    // leads: the later copy is never seeded and the pair reads as long.
    settle(beyond, 20000, 0, REQ_SF);
    await_status(4, 32'h0000_003E, 32'h0000_0024, 20000, "pair 128 frames apart");
    check_status(4, REQ_SF, 1, 0, "pair 128 frames apart");
    check_counts(4, "pair 128 frames apart");

    // Single bit errors in two working markers three frames apart, so the
    // second falls on the other MFAS parity after equal frames. Scrambling
    // of ODU 3 stops, and its pair stays far while both copies are in service.
    target = (model.last_sent[SIDE_W][2] / 16 + 2) * 16;
    model.flip_word[SIDE_W][2][0] = target;
    model.flip_word[SIDE_W][2][1] = target + 3 * 16;
    model.mode[SIDE_W][3] = MODE_ON;
    cycles(7 * 8 * NUM_SLOT);
    if (model.flips_sent[SIDE_W][2] != 2) begin
      model.fail($sformatf("ODU 2: %0d marker words with a bit error sent, expected 2", model.flips_sent[SIDE_W][2]));
    end
    check_status(2, REQ_NR, 1, 1, "single bit errors in two markers");
    check_counts(2, "single bit errors in two markers");
    check_status(3, REQ_NR, 1, 1, "far pair with equal markers again");

    // the far pairs switch with a hit, the hitless pair without
    foreach (hit_pairs[i]) begin
      command(hit_pairs[i], CMD_FS_W);
      model.expect_switch(hit_pairs[i], SIDE_W, 0);
    end
    command(2, CMD_MS_W);
    model.expect_switch(2, SIDE_W, 1);
    foreach (hit_pairs[i]) begin
      await_selection(hit_pairs[i], SIDE_W, 20000, seen);
    end
    await_selection(2, SIDE_W, 20000, seen);
    drain();
    foreach (hit_pairs[i]) begin
      check_counts(hit_pairs[i], "forced switch of a far pair");
      check_status(hit_pairs[i], REQ_FS, 1, 1, "forced switch of a far pair");
      model.close(hit_pairs[i]);
    end
    check_counts(2, "manual switch after the bit errors");
    check_status(2, REQ_MS, 1, 1, "manual switch after the bit errors");
    reg_read(A_ODU_COUNT, value);
    $display("NOTE far: %0d jumps at egress, %0d switches and %0d hits counted", model.jumps[0], value[7:0], value[15:8]);

    // ODU 3's working copy leaves service, which clears the flag, and rejoins
    model.mode[SIDE_W][3] = MODE_OFF;
    cycles(2 * NUM_SLOT);
    model.far[3] = 0;
    model.mode[SIDE_W][3] = MODE_ON;
    await_status(3, 32'h0000_003E, 32'h0000_001C, 20000, "working back in service");
    check_status(3, REQ_NR, 1, 1, "working back in service");
    command(3, CMD_MS_W);
    switch_round(one, 1, "manual switch once the far flag cleared");
    drain();
    foreach (list[i]) begin
      check_counts(list[i], "end of the far test");
    end
  endtask

  // A timer of ticks ticks, started at a visit, acts more than ticks * P and at
  // most (ticks + 1) P and a visit period after that visit. The bench counts from
  // the input, up to a visit period before the starting visit. The decision fell
  // after the last read that did not show it (unseen) and by the first that did
  // (shown), both counted from the input.
  task automatic check_timer(input string what, input int ticks, input longint unseen, input longint shown,
                             input int enabled);
    longint unit;
    longint low;
    longint high;
    unit = 1024 * (longint'(model.tick) + 1);
    low = ticks == 0 ? 0 : ticks * unit - 16;
    high = (ticks == 0 ? 0 : (ticks + 1) * unit) + 2 * visit_period(enabled);
    $display("NOTE %s: %0d ticks of %0d cycles with %0d ODUs enabled acted %0d to %0d cycles after the input (bounds %0d to %0d)",
             what, ticks, unit, enabled, unseen, shown, low, high);
    if ((ticks > 0 && shown <= low) || unseen > high) begin
      model.fail($sformatf("%s: %0d ticks of %0d cycles acted %0d to %0d cycles after the input with %0d ODUs enabled, outside %0d to %0d",
                           what, ticks, unit, unseen, shown, enabled, low, high));
    end
  endtask

  // Poll the listed ODUs until each shows both copies in service and then the
  // long flag, starting a staged copy once the other is in service. A read that
  // still shows the flag clear more than bound[i] cycles after the first read
  // that showed both copies in service is a miss.
  task automatic await_long(input int list[$], input longint bound[$], input int limit, input string where);
    logic [31:0] value;
    longint both[$];
    longint last_clear[$];
    bit flagged[$];
    int left;
    int o;
    longint start;
    start = cyc;
    foreach (list[i]) begin
      both.push_back(-1);
      last_clear.push_back(-1);
      flagged.push_back(0);
    end
    left = list.size();
    while (left > 0 && cyc - start < limit) begin
      foreach (list[i]) begin
        o = list[i];
        if (flagged[i]) begin
          continue;
        end
        status(o, value);
        if (staged_side[o] >= 0 && value[staged_side[o] == SIDE_W ? 3 : 2]) begin
          model.mode[staged_side[o]][o] = join_mode[o];
          staged_side[o] = -1;
        end
        if (!(value[2] && value[3])) begin
          continue;
        end
        if (both[i] < 0) begin
          both[i] = cyc;
        end
        if (value[5]) begin
          flagged[i] = 1;
          left--;
          $display("NOTE %s: ODU %0d long %0d cycles after both copies were seen in service (last seen clear after %0d, bound %0d)",
                   where, o, cyc - both[i], last_clear[i] < 0 ? 0 : last_clear[i] - both[i], bound[i]);
          if (last_clear[i] - both[i] > bound[i]) begin
            model.fail($sformatf("%s: ODU %0d still not long %0d cycles after both copies were in service, bound %0d", where,
                                 o, last_clear[i] - both[i], bound[i]));
          end
        end else begin
          last_clear[i] = cyc;
        end
      end
    end
    foreach (list[i]) begin
      if (!flagged[i]) begin
        model.fail($sformatf("%s: ODU %0d not long within %0d cycles (%s)", where, list[i], limit,
                             both[i] < 0 ? "both copies never in service" : "both copies in service"));
      end
    end
  endtask

  // Forced switch of each listed ODU to its other copy, which must count a hit.
  // The model takes the switch before the command is written, because the hit can
  // reach egress before the write is acknowledged.
  task automatic forced_hit(input int list[$], input string where);
    longint seen;
    int side;
    foreach (list[i]) begin
      side = 1 - model.sel[list[i]];
      model.expect_switch(list[i], side, 0);
      command(list[i], side == SIDE_P ? CMD_FS_P : CMD_FS_W);
    end
    foreach (list[i]) begin
      await_selection(list[i], model.sel[list[i]], 20000, seen);
    end
    drain();
    foreach (list[i]) begin
      check_counts(list[i], where);
      check_status(list[i], REQ_FS, 1, 1, where);
      model.close(list[i]);
      command(list[i], CMD_CLEAR);
    end
  endtask

  // Far pairs at 256 frames and at 256 frames plus or minus 1, 2 and 4 frames.
  // Each must read long or far within 2j + 3 frames and a visit period of both
  // copies being in service (j whole frames of measured delay), and switch with
  // a counted hit.
  task automatic far_pairs(input int list[$], input int frames[$], input int offsets[$], input string where);
    longint bound[$];
    int o;
    int k;
    int j;
    int rounds;
    foreach (list[i]) begin
      o = list[i];
      k = model.odu_slots[o];
      rounds = (256 + offsets[i]) * frames[i] / k;
      if (offsets[i] >= 0) begin
        traffic(o, frames[i], 17 * o + 3, 0, rounds);
      end else begin
        traffic(o, frames[i], 17 * o + 3, rounds, 0);
      end
      j = offsets[i] < 0 ? -offsets[i] : offsets[i];
      bound.push_back((2 * j + 3) * frames[i] * NUM_SLOT / k + visit_period(list.size(), list.size()) + READ_CYCLES);
      enable(o, 0, 0, 0, 0);
      model.far[o] = 1;
    end
    await_long(list, bound, 40000, where);
  endtask

  // One slot on every ODU index, 16-word frames; then three ODUs of 20 slots and
  // one of 80, with a frame of k words, which takes one calendar round. ODUs 32 to 47
  // are exactly 256 frames apart, so only their own protect marker reports can flag
  // them far.
  task automatic test_reach();
    int every[$];
    int frames[$];
    int offsets[$];
    int steps[7] = '{0, 1, -1, 2, -2, 4, -4};
    int seven[$] = '{0, 1, 2, 3, 4, 5, 6};
    int twenty[$] = '{5, 26, 47};
    int slots[$];
    for (int o = 0; o < NUM_ODU; o++) begin
      every.push_back(o);
      frames.push_back(16);
      offsets.push_back(o < 32 ? steps[o % 7] : 0);
      map_slots(o, '{o});
    end
    far_pairs(every, frames, offsets, "far pairs on one slot");
    settle(seven, 20000);
    forced_hit(seven, "far pairs on one slot");

    // 20 slots, seven offsets over three rounds
    restart();
    foreach (twenty[i]) begin
      slots = {};
      for (int s = 0; s < 20; s++) begin
        slots.push_back(i + 4 * s);
      end
      map_slots(twenty[i], slots);
    end
    for (int n = 0; n < 3; n++) begin
      every = {};
      frames = {};
      offsets = {};
      foreach (twenty[i]) begin
        if (3 * n + i < 7) begin
          every.push_back(twenty[i]);
          frames.push_back(20);
          offsets.push_back(steps[3 * n + i]);
        end
      end
      far_pairs(every, frames, offsets, "far pairs on 20 slots");
      settle(every, 20000);
      forced_hit(every, "far pairs on 20 slots");
      foreach (every[i]) begin
        disable_odu(every[i]);
      end
    end

    // 80 slots, one offset at a time
    restart();
    slots = {};
    for (int s = 0; s < NUM_SLOT; s++) begin
      slots.push_back(s);
    end
    map_slots(11, slots);
    every = '{11};
    frames = '{80};
    foreach (steps[n]) begin
      offsets = '{steps[n]};
      far_pairs(every, frames, offsets, $sformatf("far pair on 80 slots, %0d frames off 256", steps[n]));
      settle(every, 20000);
      forced_hit(every, "far pair on 80 slots");
      disable_odu(11);
    end
  endtask

  // ODUs o and o + 32 (o below 16), whose numbers differ only in bit 5, run as twins:
  // two slots each, markers of one MFAS in the same calendar round, and signatures 5
  // and 10. A protect marker report of o + 32 that also reached the held marker of o
  // would then compare unequal on every frame and flag both pairs far.
  task automatic test_twins();
    int list[$];
    int round;
    int mfas;
    logic [31:0] value;
    longint start;
    for (int o = 0; o < 16; o++) begin
      map_slots(o, '{o, o + 40});
      map_slots(o + 32, '{o + 16, o + 56});
    end

    // Word numbers start in the middle of a 256-frame period, which lasts 2,048
    // rounds on two slots, so the signatures hold for the whole test.
    round = (int'(cyc) + 4 * NUM_SLOT) / NUM_SLOT;
    for (int o = 0; o < 16; o++) begin
      mfas = (o * 37 + 11) % 256;
      traffic(o, 16, mfas, 0, 1);
      traffic(o + 32, 16, mfas, 0, 1);
      model.base[o] = 4096 * (16 * 300 + 5) + 2048 - 2 * round;
      model.base[o + 32] = model.base[o] + 4096 * 5;
      list.push_back(o);
      list.push_back(o + 32);
    end
    foreach (list[i]) begin
      enable(list[i], 0, 0, 0, 0);
    end
    settle(list, 30000);

    // Every pair is watched from before the settle ended, so a far flag would show
    // within three frames and a visit period.
    start = cyc;
    while (cyc - start < 3 * longest_frame(list) + visit_period(list.size()) + READ_CYCLES) begin
      foreach (list[i]) begin
        status(list[i], value);
        if (value[5] || !value[4]) begin
          model.fail($sformatf("ODU %0d: status %h, expected a hitless pair next to its twin ODU %0d", list[i], value,
                               list[i] ^ 32));
        end
      end
    end
    foreach (list[i]) begin
      check_status(list[i], REQ_NR, 1, 1, "twin ODUs");
      check_counts(list[i], "twin ODUs");
    end
  endtask

  // Pairs just over 49 words a slot on 3, 8 and 20 slots, with working 49 rounds
  // and one cycle behind protect, must read long within a calendar round and a
  // visit period of the visit that brings working into service. They exceed 49
  // words a slot only in the cycle of each protect word. A pair with protect 49
  // rounds less one cycle behind never exceeds it and stays hitless.
  task automatic test_long();
    int list[$] = '{0, 1, 2, 3};
    int over[$] = '{0, 1, 2};
    int one[$] = '{3};
    int slots[$];
    longint bound[$];
    logic [31:0] value;
    longint start;
    phase[SIDE_P] = 1;
    traffic(0, 16, 30, 49, 0);
    traffic(1, 16, 90, 49, 0);
    traffic(2, 40, 150, 49, 0);
    traffic(3, 16, 210, 0, 49);
    map_slots(0, '{0, 1, 2, 3, 4, 5, 6, 7});
    map_slots(1, '{10, 35, 61});
    for (int s = 40; s < 60; s++) begin
      slots.push_back(s);
    end
    map_slots(2, slots);
    map_slots(3, '{64, 65, 66, 67, 68, 69, 70, 71});
    foreach (list[i]) begin
      enable(list[i], 0, 0, 0, 0);
    end
    foreach (over[i]) begin
      bound.push_back(NUM_SLOT + visit_period(list.size(), list.size()) + READ_CYCLES);
    end
    await_long(over, bound, 30000, "just over 49 words a slot");
    settle(list, 20000);

    // the flag holds, and the pair at exactly 49 words a slot stays hitless
    start = cyc;
    while (cyc - start < 4 * NUM_SLOT * 8) begin
      foreach (list[i]) begin
        status(list[i], value);
        if (value[5] != (list[i] != 3) || value[4] != (list[i] == 3)) begin
          model.fail($sformatf("ODU %0d: status %h, expected %s", list[i], value,
                               list[i] == 3 ? "hitless at 49 words a slot" : "long just over 49 words a slot"));
        end
      end
    end
    foreach (list[i]) begin
      check_status(list[i], REQ_NR, 1, 1, "pairs at 49 words a slot");
    end
    forced_hit(over, "forced switch just over 49 words a slot");
    command(3, CMD_MS_P);
    switch_round(one, 1, "manual switch at 49 words a slot");
  endtask

  // Hitless switches at boundary powers 6, 4, 5 and 3, each way, on 16 slots with
  // one frame a calendar round
  task automatic test_bpow();
    int list[$] = '{0, 1, 2, 3};
    int powers[4] = '{6, 4, 5, 3};
    int slots[4][$];
    for (int s = 0; s < 16; s++) begin
      slots[0].push_back(s * 5);
      slots[1].push_back(s * 5 + 2);
      slots[2].push_back(s * 5 + 1);
      slots[3].push_back(s * 5 + 3);
    end
    traffic(0, 16, 200, 0, 3);
    traffic(1, 16, 20, 2, 0);
    traffic(2, 16, 110, 0, 1);
    traffic(3, 16, 70, 3, 0);
    foreach (list[i]) begin
      map_slots(list[i], slots[i]);
    end
    foreach (list[i]) begin
      enable(list[i], 0, powers[i], 0, 0);
    end
    settle(list, 20000);
    onto_working(list);
    foreach (list[i]) begin
      command(list[i], CMD_MS_P);
    end
    switch_round(list, 1, "manual switch to protect at boundary powers 6, 4, 5 and 3");
    foreach (list[i]) begin
      command(list[i], CMD_MS_W);
    end
    switch_round(list, 1, "manual switch to working at boundary powers 6, 4, 5 and 3");
  endtask

  // SF on working of every listed ODU, then SF cleared: each must switch to protect
  // after its hold-off and back after its wait-to-restore, within the timer bounds.
  // The first ODU is read between every two other reads, so its times are close.
  task automatic timed_switches(input int list[$], input int enabled);
    longint applied[$];
    longint clear_seen[$];
    longint seen[$];
    int request[$];
    int left;
    int next;
    int i;
    int o;
    int want;
    logic [31:0] value;
    longint start;
    longint waited;
    for (int step = 0; step < 2; step++) begin
      applied = {};
      clear_seen = {};
      seen = {};
      foreach (list[i]) begin
        defects(list[i], step == 0, 0, 0, 0);
        applied.push_back(cyc);
        clear_seen.push_back(cyc);
        seen.push_back(-1);
      end
      start = cyc;
      left = list.size();
      next = 0;
      while (left > 0 && cyc - start < 30000) begin
        for (int n = 0; n < 2; n++) begin
          if (n == 0) begin
            i = 0;
          end else if (list.size() > 1) begin
            next = next % (list.size() - 1) + 1;
            i = next;
          end else begin
            break;
          end
          if (seen[i] < 0) begin
            status(list[i], value);
            if (value[1] || value[0] != model.sel[list[i]][0]) begin
              seen[i] = cyc;
              left--;
            end else begin
              clear_seen[i] = cyc;
            end
          end
        end
      end
      foreach (list[i]) begin
        o = list[i];
        if (seen[i] < 0) begin
          model.fail($sformatf("ODU %0d: no decision within 30000 cycles of %s", o, step == 0 ? "SF" : "SF cleared"));
          continue;
        end
        check_timer($sformatf("%s of ODU %0d", step == 0 ? "hold-off" : "wait-to-restore", o), step == 0 ? 3 : 2,
                    clear_seen[i] - applied[i], seen[i] - applied[i], enabled);
        request.push_back(model.request_state(o, 1, 1, step == 1, want));
        model.expect_switch(o, want, hitless_expected(o));
      end
      foreach (list[i]) begin
        await_selection(list[i], model.sel[list[i]], 20000, waited);
      end
      drain();
      foreach (list[i]) begin
        check_counts(list[i], step == 0 ? "SF on working" : "wait-to-restore");
        check_status(list[i], request[i], 1, 1, step == 0 ? "SF on working" : "wait-to-restore");
        model.close(list[i]);
      end
      request = {};
    end
  endtask

  // Hold-off and wait-to-restore in core cycles, with ODU 0 alone enabled and then
  // with all NUM_ODU enabled, which makes a sweep eight times longer
  task automatic test_timers();
    int one[$] = '{0};
    int every[$];
    traffic(0, 16, 60, 0, 1);
    map_slots(0, '{0, 20, 40, 60});
    reg_write(A_TICK, 0);
    enable(0, 1, 0, 3, 2);
    settle(one, 20000);
    onto_working(one);
    timed_switches(one, 1);

    every = one;
    for (int o = 1; o < NUM_ODU; o++) begin
      traffic(o, 16, 5 * o, 1, 0);
      map_slots(o, '{o + (o - 1) / 19});
      enable(o, 1, 0, 3, 2);
      every.push_back(o);
    end
    settle(every, 30000);
    timed_switches(every, NUM_ODU);
  endtask

  // Between two tests of one run: a core reset, which clears the configuration,
  // and the streams, the mapper and the model's traffic back to their start
  task automatic restart();
    logic [31:0] value;
    bit err;
    bit done;
    core_reset(16);
    done = 0;
    err = 1;
    while (!done || err) begin
      cfg_access(0, A_STATUS, '0, value, err, done);
    end
    model.ready = 1;
    model.strict_load = 0;
    staging = 1;
    for (int x = 0; x < 3; x++) begin
      phase[x] = 0;
      stream_on[x] = 1;
      inject_cycle[x] = -1;
      skip_cycle[x] = -1;
    end
    for (int o = 0; o < NUM_ODU; o++) begin
      staged_side[o] = -1;
      join_mode[o] = MODE_ON;
      for (int side = 0; side < 2; side++) begin
        model.mode[side][o] = MODE_ON;
        model.flip_word[side][o][0] = -1;
        model.flip_word[side][o][1] = -1;
      end
    end
  endtask

  // +test= names one test, or several separated by commas that run in turn. The
  // agents' tests start from a power-on reset of their own, after this module's tests.
  int agent_errors;

  task automatic run_tests();
    string name;
    string list;
    int count;
    int errors;
    longint started;
    list = test_name;
    name = "";
    count = 0;
    for (int n = 0; n <= list.len(); n++) begin
      if (n == list.len() || list[n] == ",") begin
        if (u_cases.knows(name) || u_narrow.knows(name)) begin
          if (agent == AGENT_MAIN) begin
            @(negedge clk_core);
          end
          $display("NOTE cycle %0d: test %s starts", cyc, name);
          errors = 0;
          if (u_cases.knows(name)) begin
            agent = AGENT_CASES;
            u_cases.run_case(name, errors);
          end else begin
            agent = AGENT_NARROW;
            u_narrow.run_case(name, errors);
          end
          agent_errors += errors;
        end else if (agent != AGENT_MAIN) begin
          model.fail($sformatf("test %s must come before the tests of the other agents", name));
        end else begin
          if (count == 0) begin
            start_up();
          end else begin
            restart();
          end
          test_name = name;
          started = cyc;
          run_test();
          $display("NOTE cycle %0d: test %s ends after %0d cycles", cyc, name, cyc - started);
          count++;
        end
        name = "";
      end else begin
        name = {name, string'(list[n])};
      end
    end
    test_name = list;
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "gates": test_gates();
      "switch": test_switch();
      "delay": test_delay();
      "align": test_align();
      "calendar": test_calendar();
      "reset": test_reset();
      "regs": test_regs();
      "split": test_split();
      "phase": test_phase();
      "join": test_join();
      "dropout": test_dropout();
      "far": test_far();
      "reach": test_reach();
      "twins": test_twins();
      "long": test_long();
      "bpow": test_bpow();
      "timers": test_timers();
      default: begin
        bit known;
        gate_test(test_name, known);
        if (!known) begin
          model.fail($sformatf("unknown test %s", test_name));
        end
      end
    endcase
  endtask

`include "sncp_gate_tests.svh"

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("response_delay=%d", response_delay)) begin
      response_delay = 0;
    end
    if (response_delay < 0 || response_delay > DELAY_LINE) begin
      $display("BENCH FAIL: +response_delay=%0d is outside 0 to %0d", response_delay, DELAY_LINE);
      $error("bad response delay");
      $finish;
    end
    latency = EG_LATENCY + response_delay;
    if (latency > MAPPER_LATENCY) begin
      model.fail($sformatf("responses come %0d cycles after their requests, past the %0d that the mapper allows", latency,
                           MAPPER_LATENCY));
    end
    agent = AGENT_MAIN;
    agent_errors = 0;
    cyc = 0;
    cycle_limit = 400000;
    func_clocks_held = 0;
    judge_from = 8;
    core_state = CORE_RESET;
    reset_fell = 0;
    reset_rose = 0;
    answered_from = 0;
    window_on = 0;
    window_cycles = 0;
    window_taken[0] = 0;
    window_taken[1] = 0;
    window_answered = 0;
    latency_seen = 0;
    cfg_abort = 0;
    staging = 1;
    for (int o = 0; o < NUM_ODU; o++) begin
      staged_side[o] = -1;
    end
    for (int x = 0; x < 3; x++) begin
      phase[x] = 0;
      stream_on[x] = 1;
      inject_cycle[x] = -1;
      inject_slot[x] = 0;
      inject_data[x] = '0;
      skip_cycle[x] = -1;
    end
    for (int i = 0; i < HISTORY; i++) begin
      req_valid_q[i] = 0;
      req_slot_q[i] = 0;
      req_bad_q[i] = 0;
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
    run_tests();
    finish_run();
  end

endmodule
