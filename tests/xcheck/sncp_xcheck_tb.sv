// Four-state reset check: no control output of sncp is unknown after reset
`timescale 1ns / 1ps

module sncp_xcheck_tb;

  // Bench settings
  localparam int RESET_CYCLES = 40;
  localparam int RUN_CYCLES = 1400;
  localparam int READY_WAIT = 200;

  // ports
  logic         clk_core;
  logic         rst_core_n;
  logic         clk_cfg;
  logic         rst_cfg_n;
  logic         scan_clk;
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

  sncp dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_cfg      (clk_cfg),
    .rst_cfg_n    (rst_cfg_n),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .w_valid      (w_valid),
    .w_slot       (w_slot),
    .w_fmark      (w_fmark),
    .w_data       (w_data),
    .p_valid      (p_valid),
    .p_slot       (p_slot),
    .p_fmark      (p_fmark),
    .p_data       (p_data),
    .dst_valid    (dst_valid),
    .dst_odu      (dst_odu),
    .dst_w_sf     (dst_w_sf),
    .dst_w_sd     (dst_w_sd),
    .dst_p_sf     (dst_p_sf),
    .dst_p_sd     (dst_p_sd),
    .eg_req_valid (eg_req_valid),
    .eg_req_slot  (eg_req_slot),
    .eg_rsp_valid (eg_rsp_valid),
    .eg_rsp_empty (eg_rsp_empty),
    .eg_rsp_data  (eg_rsp_data),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_err      (cfg_err),
    .cfg_rdata    (cfg_rdata)
  );

  // Clocks
  // clk_core is 941 ps, split 470 high and 471 low on the 1 ps grid.
  initial begin
    clk_core = 1'b0;
    forever begin
      #0.471 clk_core = 1'b1;
      #0.470 clk_core = 1'b0;
    end
  end

  initial begin
    clk_cfg = 1'b0;
    #1.3;
    forever begin
      #2.0 clk_cfg = ~clk_cfg;
    end
  end

  // Functional mode, scan ports unused
  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_clk = 1'bx;
    scan_in = 'x;
  end

  // Checks
  int core_cycle;
  int cfg_cycle;
  int core_unknown;
  int cfg_unknown;
  int responses;
  int data_responses;
  int release_cycle;
  bit checking;

  initial begin
    core_cycle = 0;
    cfg_cycle = 0;
    core_unknown = 0;
    cfg_unknown = 0;
    responses = 0;
    data_responses = 0;
    release_cycle = 0;
    checking = 1'b0;
  end

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (checking && eg_rsp_valid === 1'b1) begin
      responses <= responses + 1;
      if (eg_rsp_empty === 1'b0) begin
        data_responses <= data_responses + 1;
      end
    end
  end

  always @(posedge clk_cfg) begin
    cfg_cycle <= cfg_cycle + 1;
  end

  // Outputs are sampled half a cycle after the edge that drives them. scan_out is left
  // out: outside shift it shows the last flop of each chain, which may hold data that
  // no reset clears, and the scan shift simulation checks it while shifting.
  always @(negedge clk_core) begin
    if (checking) begin
      if ($isunknown(eg_rsp_valid)) begin
        $error("eg_rsp_valid is %b in clk_core cycle %0d, %0d after reset", eg_rsp_valid, core_cycle, core_cycle - release_cycle);
      end
      if ($isunknown(eg_rsp_empty)) begin
        $error("eg_rsp_empty is %b in clk_core cycle %0d, %0d after reset", eg_rsp_empty, core_cycle, core_cycle - release_cycle);
      end
      core_unknown <= core_unknown + int'($isunknown(eg_rsp_valid)) + int'($isunknown(eg_rsp_empty));
    end
  end

  always @(negedge clk_cfg) begin
    if (checking) begin
      if ($isunknown(cfg_ack)) begin
        $error("cfg_ack is %b in clk_cfg cycle %0d at %t", cfg_ack, cfg_cycle, $realtime);
      end
      if ($isunknown(cfg_err)) begin
        $error("cfg_err is %b in clk_cfg cycle %0d at %t", cfg_err, cfg_cycle, $realtime);
      end
      cfg_unknown <= cfg_unknown + int'($isunknown(cfg_ack)) + int'($isunknown(cfg_err));
    end
  end

  // Idle inputs
  // Whatever the interface does not read is left unknown.
  task automatic idle_streams();
    w_valid = 1'b0;
    w_slot = 'x;
    w_fmark = 1'bx;
    w_data = 'x;
    p_valid = 1'b0;
    p_slot = 'x;
    p_fmark = 1'bx;
    p_data = 'x;
    dst_valid = 1'b0;
    dst_odu = 'x;
    dst_w_sf = 1'bx;
    dst_w_sd = 1'bx;
    dst_p_sf = 1'bx;
    dst_p_sd = 1'bx;
    eg_req_valid = 1'b0;
    eg_req_slot = 'x;
  endtask

  task automatic idle_cfg();
    cfg_req = 1'b0;
    cfg_we = 1'bx;
    cfg_addr = 'x;
    cfg_wdata = 'x;
  endtask

  // Register access
  // The request is held until the acknowledge, then dropped for a cycle.
  task automatic cfg_access(input bit we, input logic [15:0] addr, input logic [31:0] wdata);
    int wait_cycles;
    @(negedge clk_cfg);
    cfg_req = 1'b1;
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = we ? wdata : 'x;
    wait_cycles = 0;
    do begin
      @(posedge clk_cfg);
      wait_cycles++;
    end while (cfg_ack !== 1'b1 && wait_cycles < 200);
    if (cfg_ack !== 1'b1) begin
      $error("register access to 0x%04h not acknowledged after %0d clk_cfg cycles", addr, wait_cycles);
    end else begin
      $display("register %s 0x%04h: error %b, data 0x%08h", we ? "write" : "read", addr, cfg_err, cfg_rdata);
    end
    @(negedge clk_cfg);
    idle_cfg();
  endtask

  // Stream words
  // Marker words carry MFAS in byte 6 and overhead in bytes 7 to 15, which must match on
  // both copies of a frame because the block compares a signature of it. The overhead
  // follows MFAS here, and nothing else is defined.
  function automatic logic [127:0] word(input bit fmark, input logic [7:0] mfas);
    logic [127:0] value;
    value = 'x;
    if (fmark) begin
      value[79:72] = mfas;
      value[71:0] = {9{mfas}};
    end
    return value;
  endfunction

  // Traffic
  // Slots 0 and 40 carry ODU 0, slot 3 carries ODU 1. Words follow a 16-cycle calendar,
  // so the two bank 0 slots stay 8 cycles apart. Frames are 16 words long and protect
  // trails working by one calendar round.
  int word_count [4];
  int side_delay [2];

  task automatic stream_cycle(input int cycle);
    int phase;
    int side_cycle;
    int slot;
    int odu;
    int index;
    bit fmark;
    logic [127:0] data;
    for (int side = 0; side < 2; side++) begin
      side_cycle = cycle - side_delay[side];
      phase = side_cycle % 16;
      if (side_cycle < 0 || (phase != 0 && phase != 4 && phase != 8)) begin
        continue;
      end
      slot = (phase == 0) ? 0 : (phase == 8) ? 40 : 3;
      odu = (slot == 3) ? 1 : 0;
      index = word_count[odu * 2 + side];
      fmark = (index % 16) == 0;
      data = word(fmark, 8'(index / 16));
      word_count[odu * 2 + side] = index + 1;
      if (side == 0) begin
        w_valid = 1'b1;
        w_slot = 7'(slot);
        w_fmark = fmark;
        w_data = data;
      end else begin
        p_valid = 1'b1;
        p_slot = 7'(slot);
        p_fmark = fmark;
        p_data = data;
      end
    end
  endtask

  task automatic egress_cycle(input int cycle);
    int phase;
    phase = (cycle - 2) % 16;
    if (cycle >= 2 && (phase == 0 || phase == 4 || phase == 8)) begin
      eg_req_valid = 1'b1;
      eg_req_slot = (phase == 0) ? 7'd0 : (phase == 8) ? 7'd40 : 7'd3;
    end
  endtask

  task automatic defect_cycle(input int cycle);
    if (cycle % 97 == 50) begin
      dst_valid = 1'b1;
      dst_odu = 7'($urandom_range(0, 1));
      dst_w_sf = 1'b0;
      dst_w_sd = 1'($urandom_range(0, 1));
      dst_p_sf = 1'b0;
      dst_p_sd = 1'b0;
    end
  endtask

  // Stimulus
  int release_delay_ps;
  bit traffic;
  bit status_read;

  initial begin
    idle_streams();
    idle_cfg();
    traffic = 1'b0;
    status_read = 1'b0;
    word_count = '{0, 0, 0, 0};
    side_delay = '{0, 16};
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;

    // Both resets are released together, off any clock edge.
    repeat (RESET_CYCLES) @(posedge clk_core);
    release_delay_ps = $urandom_range(50, 890);
    #(release_delay_ps * 1ps);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    @(posedge clk_core);
    release_cycle = core_cycle;
    checking = 1'b1;
    $display("resets released in clk_core cycle %0d", core_cycle);

    // A register access during the sweep ends in cfg_err.
    cfg_access(1'b0, 16'h0002, 'x);

    // Provisioning
    repeat (READY_WAIT) @(posedge clk_core);
    cfg_access(1'b1, 16'h0100, 32'h0000_0080);
    cfg_access(1'b1, 16'h0128, 32'h0000_0080);
    cfg_access(1'b1, 16'h0103, 32'h0000_0081);
    cfg_access(1'b1, 16'h0200, 32'h0000_0003);
    cfg_access(1'b1, 16'h0201, 32'h0000_0001);

    // Streams, egress requests and defect updates
    traffic = 1'b1;
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge clk_core);
      idle_streams();
      stream_cycle(cycle);
      egress_cycle(cycle);
      defect_cycle(cycle);
    end
    @(negedge clk_core);
    idle_streams();
    wait (status_read);

    repeat (20) @(posedge clk_core);
    $display("%0d egress responses, %0d with data", responses, data_responses);
    if (core_unknown + cfg_unknown == 0) begin
      $display("XCHECK PASS: control outputs known for %0d clk_core cycles after reset", core_cycle - release_cycle);
    end else begin
      $display("XCHECK FAIL: %0d unknown control output samples", core_unknown + cfg_unknown);
    end
    $finish;
  end

  // Status reads and a command in the middle of the traffic
  initial begin
    wait (traffic);
    repeat (RUN_CYCLES / 2) @(posedge clk_core);
    cfg_access(1'b0, 16'h0400, 'x);
    cfg_access(1'b0, 16'h0401, 'x);
    cfg_access(1'b1, 16'h0300, 32'h0000_0004);
    cfg_access(1'b0, 16'h0500, 'x);
    cfg_access(1'b0, 16'h0008, 'x);
    status_read = 1'b1;
  end

  // Watchdog
  initial begin
    #20us;
    $error("watchdog: the run did not finish");
    $finish;
  end

endmodule
