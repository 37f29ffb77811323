// Register block of the quadrant: coarse windows, fine segments and event
// counters. An access is registered, decoded and applied in the next cycle,
// and answered on cfg_ack one cycle after that, when the registered
// descriptor fields are ready. Counters saturate and clear on any write.
module hze_quadrant_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // access from the top
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [1:0]  cfg_status,
  output logic [31:0] cfg_rdata,
  input  logic [2:0]  seq_phase,

  // descriptors
  output logic        coarse_write,
  output logic [5:0]  coarse_zone,
  output logic [13:0] coarse_start,
  output logic [3:0]  coarse_shift,
  output logic        window_read,
  output logic [5:0]  window_zone,
  input  logic [13:0] window_cstart,
  input  logic [3:0]  window_cshift,
  input  logic [13:0] window_fstart,
  input  logic [6:0]  window_base,
  input  logic [2:0]  window_size,
  input  logic        window_active,

  // counter events
  input  logic [3:0]  lost,
  input  logic [3:0]  out_of_window,
  input  logic [3:0]  binned
);

  localparam int COUNTERS = 6;
  localparam int OUT_OF_WINDOW_COUNTER = 4;
  localparam int BINNED_COUNTER = 5;

  logic                         request_clk;
  logic                         request_pending;
  logic                         request_write;
  logic [7:0]                   request_address;
  logic [13:0]                  request_start;
  logic [3:0]                   request_shift;
  logic                         coarse_hit;
  logic                         fine_hit;
  logic                         counter_hit;
  logic                         shift_valid;
  logic                         refused;
  logic [COUNTERS-1:0]          clear;
  logic                         answer_pending;
  logic                         answer_refused;
  logic                         answer_write;
  logic                         answer_coarse;
  logic                         answer_fine;
  logic [2:0]                   answer_counter;
  logic                         answer_clk;
  logic [31:0]                  read_value;
  logic [COUNTERS-1:0][2:0]     increment;
  logic [COUNTERS-1:0][31:0]    count;

  // request register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
    end else begin
      request_pending <= cfg_req;
    end
  end

  hze_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (cfg_req),
    .test_enable (test_mode),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= cfg_write;
    request_address <= cfg_addr;
    request_start <= cfg_wdata[13:0];
    request_shift <= cfg_wdata[19:16];
  end

  // decode
  assign coarse_hit = request_address[7:6] == 2'b00;
  assign fine_hit = request_address[7:6] == 2'b01;
  assign counter_hit = (request_address[7:3] == 5'b10000) && (request_address[2:1] != 2'b11);
  assign shift_valid = (request_shift >= 4'd3) && (request_shift <= 4'd9);

  always_comb begin
    refused = 1'b0;
    if (!(coarse_hit || fine_hit || counter_hit)) begin
      refused = 1'b1;
    end
    if (request_write && fine_hit) begin
      refused = 1'b1;
    end
    if (request_write && coarse_hit && ((seq_phase != hze_pkg::PHASE_IDLE) || !shift_valid)) begin
      refused = 1'b1;
    end
  end

  // descriptor access
  assign coarse_write = request_pending && request_write && coarse_hit && !refused;
  assign coarse_zone = request_address[5:0];
  assign coarse_start = request_start;
  assign coarse_shift = request_shift;
  assign window_read = request_pending && !request_write && (coarse_hit || fine_hit);
  assign window_zone = request_address[5:0];

  // counter clears
  for (genvar index = 0; index < COUNTERS; index++) begin : g_clear
    assign clear[index] = request_pending && request_write && counter_hit && (request_address[2:0] == 3'(index));
  end

  // answer register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_pending <= 1'b0;
    end else begin
      answer_pending <= request_pending;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_refused <= 1'b0;
      answer_write <= 1'b0;
      answer_coarse <= 1'b0;
      answer_fine <= 1'b0;
      answer_counter <= 3'd0;
    end else if (request_pending) begin
      answer_refused <= refused;
      answer_write <= request_write;
      answer_coarse <= coarse_hit;
      answer_fine <= fine_hit;
      answer_counter <= request_address[2:0];
    end
  end

  // read data, zero for writes and refusals
  always_comb begin
    if (answer_refused || answer_write) begin
      read_value = 32'd0;
    end else if (answer_coarse) begin
      read_value = {12'd0, window_cshift, 2'd0, window_cstart};
    end else if (answer_fine) begin
      read_value = {7'd0, window_active, window_size, window_base, window_fstart};
    end else begin
      read_value = count[answer_counter];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= answer_pending;
    end
  end

  hze_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer_pending),
    .test_enable (test_mode),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_status <= hze_pkg::STATUS_DONE;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_status <= answer_refused ? hze_pkg::STATUS_REFUSED : hze_pkg::STATUS_DONE;
      cfg_rdata <= read_value;
    end
  end

  // counter increments, registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment <= '0;
    end else begin
      for (int lane = 0; lane < hze_pkg::LANES; lane++) begin
        increment[lane] <= {2'd0, lost[lane]};
      end
      increment[OUT_OF_WINDOW_COUNTER] <= 3'(out_of_window[0]) + 3'(out_of_window[1]) + 3'(out_of_window[2]) + 3'(out_of_window[3]);
      increment[BINNED_COUNTER] <= 3'(binned[0]) + 3'(binned[1]) + 3'(binned[2]) + 3'(binned[3]);
    end
  end

  // counters: LOST of lanes 0 to 3, OUT_OF_WINDOW, BINNED
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        counter_clk;
    logic [32:0] sum;
    logic [31:0] value;

    assign sum = {1'b0, value} + {30'd0, increment[index]};

    hze_clock_gate u_gate (
      .clk         (clk),
      .enable      (clear[index] || (increment[index] != 3'd0)),
      .test_enable (test_mode),
      .gated_clk   (counter_clk)
    );

    // A clear wins over an increment of the same cycle.
    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= 32'd0;
      end else if (clear[index]) begin
        value <= 32'd0;
      end else if (sum[32]) begin
        value <= 32'hFFFF_FFFF;
      end else begin
        value <= sum[31:0];
      end
    end

    assign count[index] = value;
  end

endmodule
