// Slot-buffer bank controller
//
// Words from the two ingress streams wait in a write queue and are applied one at a time
// as a read-merge-write of their 256-bit line. Because only one merge is in flight, no line
// is ever read between another write's read and its write-back, so both halves of a line
// survive writes that follow each other closely. An egress read takes the macro in the
// cycle after its request, ahead of any write, and returns the newest queued word of its
// address when there is one, so its data leaves the capture register three cycles after
// the request.
module sncp_bank_ctrl #(
  parameter int BANK = 0
) (
  input  logic         gclk,
  input  logic         rst,
  input  logic         w_wr_valid,
  input  logic [2:0]   w_wr_bank,
  input  logic [8:0]   w_wr_addr,
  input  logic [127:0] w_wr_data,
  input  logic         p_wr_valid,
  input  logic [2:0]   p_wr_bank,
  input  logic [8:0]   p_wr_addr,
  input  logic [127:0] p_wr_data,
  input  logic         rd_req_valid,
  input  logic [2:0]   rd_req_bank,
  input  logic [8:0]   rd_req_addr,
  output logic         rvalid,
  output logic [127:0] rdata,
  output logic         gate_req
);

  // An entry is held from the edge that stores it to the edge that loads its write-back
  // into the macro pins. A write takes three macro cycles, a read delays it by at most one,
  // and each stream and the reads bring at most one access in eight cycles, so the queue
  // never holds more than two entries.
  localparam int DEPTH = 2;

  typedef enum logic [1:0] {
    IDLE,
    READ,
    MERGE,
    HOLD
  } engine_t;

  // requests for this bank
  logic rd_hit;
  logic w_hit;
  logic p_hit;

  assign rd_hit = rd_req_valid && rd_req_bank == 3'(BANK);
  assign w_hit = w_wr_valid && w_wr_bank == 3'(BANK);
  assign p_hit = p_wr_valid && p_wr_bank == 3'(BANK);

  // write queue, oldest entry first, shifted down when the oldest is written back
  logic [2:0]              count;
  logic [2:0]              count_next;
  logic [2:0]              level;
  logic [2:0]              w_place;
  logic [2:0]              p_place;
  logic [DEPTH-1:0][8:0]   entry_addr;
  logic [DEPTH-1:0][127:0] entry_data;
  logic                    head_valid;
  logic [8:0]              head_addr;
  logic [127:0]            head_data;
  logic                    pop;

  // Working is stored ahead of protect when both arrive in one cycle.
  assign level = count - 3'(pop);
  assign w_place = level;
  assign p_place = level + 3'(w_hit);
  assign count_next = level + 3'(w_hit) + 3'(p_hit);

  assign head_valid = count != 3'd0;
  assign head_addr = entry_addr[0];
  assign head_data = entry_data[0];

  always_ff @(posedge gclk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  always_ff @(posedge gclk) begin
    for (int j = 0; j < DEPTH; j++) begin
      if (w_hit && w_place == 3'(j)) begin
        entry_addr[j] <= w_wr_addr;
        entry_data[j] <= w_wr_data;
      end else if (p_hit && p_place == 3'(j)) begin
        entry_addr[j] <= p_wr_addr;
        entry_data[j] <= p_wr_data;
      end else if (pop && j < DEPTH - 1) begin
        entry_addr[j] <= entry_addr[(j + 1) % DEPTH];
        entry_data[j] <= entry_data[(j + 1) % DEPTH];
      end
    end
  end

  // merge engine
  engine_t state;
  engine_t state_next;

  always_comb begin
    state_next = state;
    pop = 1'b0;
    case (state)
      IDLE: begin
        if (head_valid && !rd_hit) begin
          state_next = READ;
        end
      end
      READ: begin
        state_next = MERGE;
      end
      MERGE, HOLD: begin
        if (rd_hit) begin
          state_next = HOLD;
        end else begin
          state_next = IDLE;
          pop = 1'b1;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // macro pin registers
  logic         pin_en;
  logic         pin_we;
  logic [7:0]   pin_addr;
  logic [255:0] pin_wdata;
  logic         pin_en_next;
  logic         pin_we_next;
  logic [7:0]   pin_addr_next;
  logic [255:0] ram_rdata;
  logic [255:0] merged;

  always_comb begin
    pin_en_next = 1'b0;
    pin_we_next = 1'b0;
    pin_addr_next = pin_addr;
    if (rd_hit) begin
      pin_en_next = 1'b1;
      pin_addr_next = rd_req_addr[8:1];
    end else if (state == MERGE || state == HOLD) begin
      pin_en_next = 1'b1;
      pin_we_next = 1'b1;
      pin_addr_next = head_addr[8:1];
    end else if (state == IDLE && head_valid) begin
      pin_en_next = 1'b1;
      pin_addr_next = head_addr[8:1];
    end
  end

  // Half 0 of a line is bits 127:0.
  assign merged = head_addr[0] ? {head_data, ram_rdata[127:0]} : {ram_rdata[255:128], head_data};

  always_ff @(posedge gclk) begin
    if (rst) begin
      pin_en <= 1'b0;
      pin_we <= 1'b0;
    end else begin
      pin_en <= pin_en_next;
      pin_we <= pin_we_next;
    end
  end

  // The write data pins keep the merged line while a read takes the write-back's cycle.
  always_ff @(posedge gclk) begin
    pin_addr <= pin_addr_next;
    if (state == MERGE) begin
      pin_wdata <= merged;
    end
  end

  sncp_bank_ram u_ram (
    .clk   (gclk),
    .en    (pin_en),
    .we    (pin_we),
    .addr  (pin_addr),
    .wdata (pin_wdata),
    .rdata (ram_rdata)
  );

  // egress read pipeline
  logic         rd_access;
  logic         rd_half;
  logic         rd_out;
  logic         rd_out_half;
  logic         rd_out_forward;
  logic         forward_hit;
  logic [127:0] forward_data;

  always_ff @(posedge gclk) begin
    if (rst) begin
      rd_access <= 1'b0;
      rd_out <= 1'b0;
      rd_out_forward <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      rd_access <= rd_hit;
      rd_out <= rd_access;
      rd_out_forward <= rd_access && forward_hit;
      rvalid <= rd_out;
    end
  end

  always_ff @(posedge gclk) begin
    if (rd_hit) begin
      rd_half <= rd_req_addr[0];
    end
    rd_out_half <= rd_half;
  end

  // Forward search in the read's macro cycle: the queue then holds every write that came
  // with or before the request and is not yet in the macro. The newest entry wins.
  always_comb begin
    forward_hit = 1'b0;
    forward_data = entry_data[0];
    for (int j = 0; j < DEPTH; j++) begin
      if (count > 3'(j) && entry_addr[j] == {pin_addr, rd_half}) begin
        forward_hit = 1'b1;
        forward_data = entry_data[j];
      end
    end
  end

  // The capture register takes a forwarded word one cycle early and then keeps it. Reads
  // of one bank are eight cycles apart, so nothing still needs the previous read's data.
  always_ff @(posedge gclk) begin
    if (rd_access && forward_hit) begin
      rdata <= forward_data;
    end else if (rd_out && !rd_out_forward) begin
      rdata <= rd_out_half ? ram_rdata[255:128] : ram_rdata[127:0];
    end
  end

  // Every state but an idle engine with an empty queue and no read in flight needs the edge
  // after next, so the ports only pass a compare on their way to the gate request.
  assign gate_req = w_hit || p_hit || rd_hit || head_valid || state != IDLE || rd_access || rd_out;

  // queue bound and read spacing
  always_ff @(posedge gclk) begin
    if (!rst) begin
      assert (4'(count) - 4'(pop) + 4'(w_hit) + 4'(p_hit) <= 4'(DEPTH))
        else $error("bank %0d write queue overflow", BANK);
      assert (!(rd_hit && rd_access))
        else $error("bank %0d reads in consecutive cycles", BANK);
    end
  end

endmodule
