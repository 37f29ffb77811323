// Peak and centroid of one fine segment, fed one word (two bins) per cycle in bin order.
// We track the largest bin and keep the nine bins from four below it to four above it
// in a window. A new peak loads the window from the last two words, and the next two
// words complete it, so the segment is read once. The centroid then takes nine cycles
// of running sums over the window and a restoring division.
module hze_peak_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        segment_start,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        word_last,
  input  logic [13:0] fstart,
  input  logic [2:0]  fshift,
  output logic        record_valid,
  output logic        record_found,
  output logic [17:0] record_depth,
  output logic [3:0]  record_magnitude
);

  typedef enum logic [2:0] {
    STATE_TRACK,
    STATE_SUM,
    STATE_DIVIDE_START,
    STATE_DIVIDE_WAIT,
    STATE_MERGE,
    STATE_DEPTH
  } state_t;

  state_t state;

  logic [5:0]  word_index;
  logic        pair_valid;
  logic        pair_last;
  logic [31:0] pair_word;
  logic [15:0] pair_count;
  logic        pair_odd;
  logic [5:0]  pair_index;

  logic [15:0] peak_count;
  logic [6:0]  peak_bin;
  logic [31:0] previous_word;
  logic [31:0] older_word;
  logic [8:0][15:0] window;
  logic [1:0]  fill_words;
  logic        fill_odd;
  logic        new_peak;

  logic [3:0]  sum_step;
  logic [19:0] sum_counts;
  logic [22:0] sum_weighted;
  logic        divide_done;
  logic [7:0]  quotient;
  logic [10:0] centroid;
  logic [10:0] centroid_sum;
  logic [3:0]  magnitude;

  // pair stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= '0;
      pair_valid <= 1'b0;
      pair_last <= 1'b0;
      pair_word <= '0;
      pair_count <= '0;
      pair_odd <= 1'b0;
      pair_index <= '0;
    end else begin
      pair_valid <= word_valid;
      if (segment_start) begin
        word_index <= '0;
      end else if (word_valid) begin
        word_index <= word_index + 1'b1;
      end
      if (word_valid) begin
        pair_last <= word_last;
        pair_word <= word_data;
        pair_index <= word_index;
        if (word_data[31:16] > word_data[15:0]) begin
          pair_count <= word_data[31:16];
          pair_odd <= 1'b1;
        end else begin
          pair_count <= word_data[15:0];
          pair_odd <= 1'b0;
        end
      end
    end
  end

  // running peak and window
  assign new_peak = pair_valid && (pair_count > peak_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_count <= '0;
      peak_bin <= '0;
      previous_word <= '0;
      older_word <= '0;
      window <= '0;
      fill_words <= '0;
      fill_odd <= 1'b0;
    end else if (segment_start) begin
      peak_count <= '0;
      peak_bin <= '0;
      previous_word <= '0;
      older_word <= '0;
      window <= '0;
      fill_words <= '0;
      fill_odd <= 1'b0;
    end else if (pair_valid) begin
      older_word <= previous_word;
      previous_word <= pair_word;
      if (new_peak) begin
        peak_count <= pair_count;
        peak_bin <= {pair_index, pair_odd};
        fill_words <= 2'd2;
        fill_odd <= pair_odd;
        window[8:6] <= '0;
        if (pair_odd) begin
          window[0] <= older_word[31:16];
          window[1] <= previous_word[15:0];
          window[2] <= previous_word[31:16];
          window[3] <= pair_word[15:0];
          window[4] <= pair_word[31:16];
          window[5] <= '0;
        end else begin
          window[0] <= older_word[15:0];
          window[1] <= older_word[31:16];
          window[2] <= previous_word[15:0];
          window[3] <= previous_word[31:16];
          window[4] <= pair_word[15:0];
          window[5] <= pair_word[31:16];
        end
      end else if (fill_words != '0) begin
        fill_words <= fill_words - 1'b1;
        case ({fill_odd, fill_words[1]})
          2'b01: begin
            window[6] <= pair_word[15:0];
            window[7] <= pair_word[31:16];
          end
          2'b00: begin
            window[8] <= pair_word[15:0];
          end
          2'b11: begin
            window[5] <= pair_word[15:0];
            window[6] <= pair_word[31:16];
          end
          default: begin
            window[7] <= pair_word[15:0];
            window[8] <= pair_word[31:16];
          end
        endcase
      end
    end else if (state == STATE_SUM) begin
      window <= {window[7:0], 16'd0};
    end
  end

  // Window bin j is bin peak - 4 + j. Taking the bins from the top, the
  // weighted sum gains the counts above the current bin at every step, which
  // gives sum(j * c_j) without a multiplier.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_TRACK;
      sum_step <= '0;
      sum_counts <= '0;
      sum_weighted <= '0;
      centroid <= '0;
      record_valid <= 1'b0;
      record_found <= 1'b0;
      record_depth <= '0;
      record_magnitude <= '0;
    end else begin
      record_valid <= 1'b0;
      case (state)
        STATE_TRACK: begin
          sum_step <= '0;
          sum_counts <= '0;
          sum_weighted <= '0;
          if (pair_valid && pair_last) begin
            state <= STATE_SUM;
          end
        end
        STATE_SUM: begin
          if (peak_count == '0) begin
            record_valid <= 1'b1;
            record_found <= 1'b0;
            record_depth <= '0;
            record_magnitude <= '0;
            state <= STATE_TRACK;
          end else begin
            sum_weighted <= sum_weighted + 23'(sum_counts);
            sum_counts <= sum_counts + 20'(window[8]);
            sum_step <= sum_step + 1'b1;
            if (sum_step == 4'd8) begin
              state <= STATE_DIVIDE_START;
            end
          end
        end
        STATE_DIVIDE_START: begin
          state <= STATE_DIVIDE_WAIT;
        end
        STATE_DIVIDE_WAIT: begin
          if (divide_done) begin
            state <= STATE_MERGE;
          end
        end
        STATE_MERGE: begin
          centroid <= centroid_sum;
          state <= STATE_DEPTH;
        end
        default: begin
          record_valid <= 1'b1;
          record_found <= 1'b1;
          record_depth <= {fstart, 4'd0} + (18'(centroid) << fshift);
          record_magnitude <= magnitude;
          state <= STATE_TRACK;
        end
      endcase
    end
  end

  // centroid division
  // With U = sum(j * c_j) and S = sum(c_j), floor(16N/D) equals
  // 16 * (peak - 4) + 8 + floor(16U / S). As 16U / S lies in 0 to 128, an
  // eight-bit quotient is enough. The centroid itself is never negative, so
  // the 11-bit sum may wrap in between for a peak below bin 4.
  hze_divider #(
    .DIVIDEND_WIDTH (27),
    .DIVISOR_WIDTH  (20),
    .QUOTIENT_WIDTH (8)
  ) u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (state == STATE_DIVIDE_START),
    .dividend ({sum_weighted, 4'd0}),
    .divisor  (sum_counts),
    .done     (divide_done),
    .quotient (quotient)
  );

  assign centroid_sum = {peak_bin, 4'd0} + {3'd0, quotient} - 11'd56;

  // floor(log2(peak))
  always_comb begin
    magnitude = '0;
    for (int i = 1; i < 16; i++) begin
      if (peak_count[i]) begin
        magnitude = 4'(i);
      end
    end
  end

endmodule
