// Round-robin arbiter of one bank over the four lanes
module hze_bank_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] request,
  output logic [3:0] grant
);

  logic [1:0] first_lane;
  logic [3:0] upper_lanes;
  logic [3:0] upper_request;
  logic [3:0] candidates;
  logic [1:0] winner;

  // lanes from the priority pointer upwards go first
  assign upper_lanes = 4'b1111 << first_lane;
  assign upper_request = request & upper_lanes;
  assign candidates = (upper_request != 4'd0) ? upper_request : request;
  assign grant = candidates & (~candidates + 4'd1);
  assign winner = {grant[3] || grant[2], grant[3] || grant[1]};

  // pointer moves to the lane after the winner
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_lane <= 2'd0;
    end else if (request != 4'd0) begin
      first_lane <= winner + 2'd1;
    end
  end

endmodule
