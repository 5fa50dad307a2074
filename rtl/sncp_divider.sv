// Restoring divider, 16-bit dividend by 7-bit divisor, one quotient bit a cycle
module sncp_divider (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [15:0] dividend,
  input  logic [6:0]  divisor,
  output logic        busy,
  output logic        done,
  output logic [15:0] quotient,
  output logic [6:0]  remainder
);

  logic [15:0] work;
  logic [6:0]  partial;
  logic [6:0]  held_divisor;
  logic [3:0]  count;
  logic [7:0]  shifted;
  logic [6:0]  difference;
  logic        fits;

  // trial subtraction; when it fits, the difference is below the divisor
  assign shifted = {partial, work[15]};
  assign fits = shifted >= {1'b0, held_divisor};
  assign difference = shifted[6:0] - held_divisor;

  always_ff @(posedge clk) begin
    if (rst) begin
      work <= '0;
      partial <= '0;
      held_divisor <= '0;
      count <= '0;
      busy <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      work <= dividend;
      partial <= '0;
      held_divisor <= divisor;
      count <= '0;
      busy <= 1'b1;
      done <= 1'b0;
    end else if (busy) begin
      work <= {work[14:0], fits};
      partial <= fits ? difference : shifted[6:0];
      count <= count + 4'd1;
      busy <= (count != 4'd15);
      done <= (count == 4'd15);
    end else begin
      done <= 1'b0;
    end
  end

  assign quotient = work;
  assign remainder = partial;

endmodule
