// Lookup and bin stages of one lane. The lookup register takes the head
// timestamp with its zone's descriptor, and the bin register holds the bank
// request: bank, base granule, bin and half. Both stages and the FIFO head
// hold while the bank arbiter turns the lane's request down.
module hze_bin_compute (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        fine_pass,

  // FIFO head
  input  logic        head_valid,
  input  logic [5:0]  head_zone,
  input  logic [13:0] head_time,
  output logic        head_ready,

  // descriptor of the head's zone
  input  logic [13:0] window_start,
  input  logic [2:0]  window_shift,
  input  logic [6:0]  segment_base,
  input  logic [2:0]  segment_size,
  input  logic        segment_active,

  // bank request
  output logic        request_valid,
  output logic [3:0]  request_bank,
  output logic [7:0]  request_word,
  output logic        request_half,
  input  logic        request_granted,

  output logic        out_of_window,
  output logic        busy
);

  logic        advance;
  logic        lookup_clk;
  logic        lookup_valid;
  logic [13:0] lookup_time;
  logic [1:0]  lookup_zone;
  logic [13:0] lookup_start;
  logic [2:0]  lookup_shift;
  logic [6:0]  lookup_base;
  logic [2:0]  lookup_size;
  logic        lookup_active;
  logic [14:0] offset;
  logic [13:0] fine_bin;
  logic [13:0] bin;
  logic        in_window;
  logic [1:0]  bank_index;
  logic        bin_clk;
  logic [6:0]  request_base;
  logic [3:0]  request_bin;

  assign advance = !(request_valid && !request_granted);
  assign head_ready = advance;

  // lookup stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else if (advance) begin
      lookup_valid <= head_valid;
    end
  end

  hze_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (advance && head_valid),
    .test_enable (test_mode),
    .gated_clk   (lookup_clk)
  );

  // A coarse window is a two-granule segment at granule 2z that is always
  // active, so the bin stage treats both passes alike.
  always_ff @(posedge lookup_clk) begin
    lookup_time <= head_time;
    lookup_zone <= head_zone[1:0];
    lookup_start <= window_start;
    lookup_shift <= window_shift;
    lookup_base <= fine_pass ? segment_base : {head_zone, 1'b0};
    lookup_size <= fine_pass ? segment_size : 3'd1;
    lookup_active <= fine_pass ? segment_active : 1'b1;
  end

  // bin and window test
  assign offset = {1'b0, lookup_time} - {1'b0, lookup_start};
  assign fine_bin = offset[13:0] >> lookup_shift;
  assign bin = fine_pass ? fine_bin : fine_bin >> 3;
  assign in_window = lookup_active && !offset[14] && (bin[13:7] == 7'd0) && (bin[6:4] <= lookup_size);
  assign bank_index = bin[2:1] + lookup_zone;

  // bin stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      out_of_window <= 1'b0;
    end else begin
      if (advance) begin
        request_valid <= lookup_valid && in_window;
      end
      out_of_window <= advance && lookup_valid && !in_window;
    end
  end

  hze_clock_gate u_bin_gate (
    .clk         (clk),
    .enable      (advance && lookup_valid),
    .test_enable (test_mode),
    .gated_clk   (bin_clk)
  );

  always_ff @(posedge bin_clk) begin
    request_bank <= 4'b0001 << bank_index;
    request_base <= lookup_base;
    request_bin <= bin[6:3];
    request_half <= bin[0];
  end

  // The word add runs beside the arbiter rather than in the bin stage,
  // which already holds the subtract and the shifter.
  assign request_word = {request_base + {4'd0, request_bin[3:1]}, request_bin[0]};

  assign busy = lookup_valid || request_valid;

endmodule
