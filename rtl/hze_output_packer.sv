// Output packer on clk_rd: result port registers and one holding register
//
// The holding register takes the word that arrives while the port is stalled
// by res_ready, so the merge needs only our registered room flag and never
// res_ready itself. The merge sends nothing while the holding register is
// full, so a word never finds both registers taken.
module hze_output_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        crossing_valid,
  input  logic [31:0] crossing_data,
  output logic        packer_room,
  output logic        packer_empty,
  output logic        res_valid,
  output logic [31:0] res_data,
  input  logic        res_ready
);

  logic        out_free;
  logic        res_load;
  logic        res_enable;
  logic        res_clk;
  logic        hold_valid;
  logic        hold_load;
  logic        hold_clk;
  logic [31:0] hold_data;

  assign out_free = ~res_valid | res_ready;
  assign res_load = out_free & (hold_valid | crossing_valid);
  assign hold_load = crossing_valid & ~out_free;
  assign packer_room = ~hold_valid;
  assign packer_empty = ~res_valid & ~hold_valid;

  // holding register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (out_free) begin
      hold_valid <= 1'b0;
    end else if (crossing_valid) begin
      hold_valid <= 1'b1;
    end
  end

  hze_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (test_mode),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= crossing_data;
  end

  // port registers, reset on their own edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (out_free) begin
      res_valid <= hold_valid | crossing_valid;
    end
  end

  assign res_enable = res_load | ~rst_n;

  hze_clock_gate u_res_gate (
    .clk         (clk),
    .enable      (res_enable),
    .test_enable (test_mode),
    .gated_clk   (res_clk)
  );

  always_ff @(posedge res_clk) begin
    if (!rst_n) begin
      res_data <= '0;
    end else if (hold_valid) begin
      res_data <= hold_data;
    end else begin
      res_data <= crossing_data;
    end
  end

endmodule
