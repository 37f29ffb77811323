// Lane-to-bank crossbar: each bank grants one of the lanes that want it, and
// the winner's word and half go to that bank's pipeline. A lane that is not
// granted sees request_granted low and retries on the next cycle. While the
// scan engine owns the banks no lane is granted, so a late timestamp waits.
module hze_crossbar (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            hold,

  input  logic [3:0]      lane_valid,
  input  logic [3:0][3:0] lane_bank,
  input  logic [3:0][7:0] lane_word,
  input  logic [3:0]      lane_half,
  output logic [3:0]      lane_granted,

  output logic [3:0]      bank_valid,
  output logic [3:0][7:0] bank_word,
  output logic [3:0]      bank_half
);

  localparam int LANES = hze_pkg::LANES;
  localparam int BANKS = hze_pkg::BANKS;

  logic [BANKS-1:0][LANES-1:0] grant;
  logic [LANES-1:0][BANKS-1:0] lane_grant;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [LANES-1:0]      request;
    logic [LANES-1:0][7:0] granted_word;
    logic [LANES-1:0]      granted_half;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign request[lane] = lane_valid[lane] && lane_bank[lane][bank] && !hold;
      assign granted_word[lane] = {8{grant[bank][lane]}} & lane_word[lane];
      assign granted_half[lane] = grant[bank][lane] && lane_half[lane];
      assign lane_grant[lane][bank] = grant[bank][lane];
    end

    hze_bank_arbiter u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request),
      .grant   (grant[bank])
    );

    // winner's word
    assign bank_valid[bank] = grant[bank] != '0;
    assign bank_word[bank] = granted_word[0] | granted_word[1] | granted_word[2] | granted_word[3];
    assign bank_half[bank] = granted_half != '0;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_granted
    assign lane_granted[lane] = lane_grant[lane] != '0;
  end

endmodule
