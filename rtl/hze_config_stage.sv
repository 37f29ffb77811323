// Pipeline stage of the quadrant configuration bus, both directions
module hze_config_stage (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic [3:0]      issue,
  input  logic            issue_write,
  input  logic [7:0]      issue_addr,
  input  logic [31:0]     issue_wdata,
  output logic [3:0]      cfg_req,
  output logic            cfg_write,
  output logic [7:0]      cfg_addr,
  output logic [31:0]     cfg_wdata,
  input  logic [3:0]      cfg_ack,
  input  logic [3:0][1:0] cfg_status,
  input  logic [3:0][31:0] cfg_rdata,
  output logic            return_ack,
  output logic [1:0]      return_status,
  output logic [31:0]     return_rdata
);

  logic        issue_any;
  logic        forward_clk;
  logic        ack_any;
  logic        return_clk;
  logic [1:0]  status_merged;
  logic [31:0] rdata_merged;

  // towards the quadrants
  assign issue_any = |issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_req <= '0;
    end else begin
      cfg_req <= issue;
    end
  end

  hze_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (issue_any),
    .test_enable (test_mode),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    cfg_write <= issue_write;
    cfg_addr <= issue_addr;
    cfg_wdata <= issue_wdata;
  end

  // back from the quadrants, only the answering one contributes
  assign ack_any = |cfg_ack;

  always_comb begin
    status_merged = '0;
    rdata_merged = '0;
    for (int q = 0; q < 4; q++) begin
      status_merged = status_merged | (cfg_status[q] & {2{cfg_ack[q]}});
      rdata_merged = rdata_merged | (cfg_rdata[q] & {32{cfg_ack[q]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_ack <= 1'b0;
    end else begin
      return_ack <= ack_any;
    end
  end

  hze_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (ack_any),
    .test_enable (test_mode),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_status <= status_merged;
    return_rdata <= rdata_merged;
  end

endmodule
