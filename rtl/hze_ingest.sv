// Ingest register of one quadrant's four lanes, on that quadrant's root-gated clock
module hze_ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        take,
  input  logic [3:0]  ts_valid,
  input  logic [23:0] ts_zone,
  input  logic [55:0] ts_time,
  output logic [3:0]  lane_valid,
  output logic [23:0] lane_zone,
  output logic [55:0] lane_time
);

  // Outside a pass the valid bits load 0, so they are clear before the
  // root gate closes and no stale sample enters the next pass.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= ts_valid & {4{take}};
    end
  end

  always_ff @(posedge clk) begin
    lane_zone <= ts_zone;
    lane_time <= ts_time;
  end

endmodule
