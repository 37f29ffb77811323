// Restoring divider, one quotient bit per cycle
module hze_divider #(
  parameter int DIVIDEND_WIDTH = 27,
  parameter int DIVISOR_WIDTH = 20,
  parameter int QUOTIENT_WIDTH = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      start,
  input  logic [DIVIDEND_WIDTH-1:0] dividend,
  input  logic [DIVISOR_WIDTH-1:0]  divisor,
  output logic                      done,
  output logic [QUOTIENT_WIDTH-1:0] quotient
);

  localparam int COUNT_WIDTH = $clog2(QUOTIENT_WIDTH + 1);

  logic [DIVISOR_WIDTH-1:0] remainder;
  logic [COUNT_WIDTH-1:0]   steps_left;
  logic [DIVISOR_WIDTH:0]   partial;
  logic [DIVISOR_WIDTH:0]   difference;
  logic                     fits;

  // The caller keeps the divisor steady until done and guarantees that the
  // quotient fits, so the remainder never reaches the divisor. The low dividend
  // bits leave the top of the quotient register as quotient bits enter below.
  assign partial = {remainder, quotient[QUOTIENT_WIDTH-1]};
  assign difference = partial - {1'b0, divisor};
  assign fits = !difference[DIVISOR_WIDTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      quotient <= '0;
      steps_left <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        remainder <= DIVISOR_WIDTH'(dividend[DIVIDEND_WIDTH-1:QUOTIENT_WIDTH]);
        quotient <= dividend[QUOTIENT_WIDTH-1:0];
        steps_left <= COUNT_WIDTH'(QUOTIENT_WIDTH);
      end else if (steps_left != '0) begin
        if (fits) begin
          remainder <= difference[DIVISOR_WIDTH-1:0];
        end else begin
          remainder <= partial[DIVISOR_WIDTH-1:0];
        end
        quotient <= {quotient[QUOTIENT_WIDTH-2:0], fits};
        steps_left <= steps_left - 1'b1;
        done <= steps_left == COUNT_WIDTH'(1);
      end
    end
  end

endmodule
