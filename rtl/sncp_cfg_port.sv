// Register port, clk_cfg half.
// A request is captured and handed to the core half with a four-phase
// handshake: xreq rises with xwe, xaddr and xwdata held, and falls once the
// synchronized xack has been seen and cfg_ack pulsed. While the core is not
// ready we answer a request here with cfg_err, and an access waiting for the
// core ends the same way when the core stops being ready.
module sncp_cfg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_err,
  output logic [31:0] cfg_rdata,
  output logic        xreq,
  output logic        xwe,
  output logic [15:0] xaddr,
  output logic [31:0] xwdata,
  input  logic        xack,
  input  logic        xerr,
  input  logic [31:0] xrdata,
  input  logic        core_ready
);

  typedef enum logic [2:0] {
    SETTLE,
    IDLE,
    BUSY,
    ACK,
    RELEASE,
    DRAIN
  } state_t;

  // quiet cycles of xack needed after a cfg reset
  localparam logic [1:0] QUIET = 2'd3;

  // crossings from the core
  logic xack_sync;
  logic ready_sync;

  sncp_sync u_ack_sync (
    .clk      (cfg_clk),
    .async_in (xack),
    .sync_out (xack_sync)
  );

  sncp_sync u_ready_sync (
    .clk      (cfg_clk),
    .async_in (core_ready),
    .sync_out (ready_sync)
  );

  // handshake state
  state_t      state_q;
  logic [1:0]  quiet_q;
  logic        xreq_q;
  logic        ack_q;
  logic        err_q;
  logic [31:0] rdata_q;

  // A cfg reset can cut a handshake that the core half is still finishing.
  // The core half then drops its late xack within a few core cycles, so we
  // wait for xack to stay low, or the core to be seen not ready, for QUIET
  // cycles before taking a new request.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      state_q <= SETTLE;
      quiet_q <= '0;
      xreq_q  <= 1'b0;
      ack_q   <= 1'b0;
      err_q   <= 1'b0;
      rdata_q <= '0;
    end else begin
      case (state_q)
        SETTLE: begin
          if (xack_sync && ready_sync) begin
            quiet_q <= '0;
          end else if (quiet_q == QUIET - 2'd1) begin
            state_q <= IDLE;
          end else begin
            quiet_q <= quiet_q + 2'd1;
          end
        end

        IDLE: begin
          if (cfg_req && !ready_sync) begin
            ack_q   <= 1'b1;
            err_q   <= 1'b1;
            rdata_q <= '0;
            state_q <= ACK;
          end else if (cfg_req && !xack_sync) begin
            xreq_q  <= 1'b1;
            state_q <= BUSY;
          end
        end

        // A core reset stops the core half before it answers, so the access ends here
        // with an error once the core is seen not ready.
        BUSY: begin
          if (xack_sync) begin
            xreq_q  <= 1'b0;
            ack_q   <= 1'b1;
            err_q   <= xerr;
            rdata_q <= xrdata;
            state_q <= ACK;
          end else if (!ready_sync) begin
            xreq_q  <= 1'b0;
            ack_q   <= 1'b1;
            err_q   <= 1'b1;
            rdata_q <= '0;
            state_q <= ACK;
          end
        end

        ACK: begin
          ack_q   <= 1'b0;
          state_q <= RELEASE;
        end

        // the master drops cfg_req for at least one cycle after cfg_ack
        RELEASE: begin
          if (!cfg_req) begin
            state_q <= DRAIN;
          end
        end

        // A core half held in reset by a stopped clock cannot drop an answer it gave,
        // so a low ready level ends the wait as well. A request is then passed on only
        // once xack has fallen.
        DRAIN: begin
          if (!xack_sync || !ready_sync) begin
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= SETTLE;
        end
      endcase
    end
  end

  // held request fields
  logic        xwe_q;
  logic [15:0] xaddr_q;
  logic [31:0] xwdata_q;

  always_ff @(posedge cfg_clk) begin
    if (state_q == IDLE && cfg_req && ready_sync && !xack_sync) begin
      xwe_q    <= cfg_we;
      xaddr_q  <= cfg_addr;
      xwdata_q <= cfg_wdata;
    end
  end

  assign xreq   = xreq_q;
  assign xwe    = xwe_q;
  assign xaddr  = xaddr_q;
  assign xwdata = xwdata_q;

  // The ack is masked by the reset itself, which asserts asynchronously, so
  // no ack leaves the port in the cycle a cfg reset arrives.
  assign cfg_ack   = ack_q & ~cfg_rst;
  assign cfg_err   = err_q;
  assign cfg_rdata = rdata_q;

endmodule
