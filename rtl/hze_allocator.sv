// Coarse scan and fine-segment allocation of one quadrant.
// Each zone's 16 coarse words are read twice, four banks at a time. The first read
// finds the peak, the second marks the bins at or above half of it, which gives the
// width and the ask, and clears the words. Grants depend on every zone's ask, so a
// zone parks its peak bin and ask in its first coarse word, and a last sweep reads
// these back in zone order, grants and places the segments and clears the words.
module hze_allocator (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [15:0]      threshold,
  output logic             done,
  output logic [3:0]       read_request,
  output logic [7:0]       read_address,
  output logic             read_clear,
  input  logic [3:0][31:0] read_data,
  output logic [3:0]       write_request,
  output logic [7:0]       write_address,
  output logic [8:0]       write_data,
  output logic [5:0]       desc_zone,
  input  logic [13:0]      desc_cstart,
  input  logic [3:0]       desc_cshift,
  output logic             segment_write,
  output logic [5:0]       segment_zone,
  output logic [13:0]      segment_fstart,
  output logic [6:0]       segment_base,
  output logic [2:0]       segment_size,
  output logic             segment_active
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_SCAN,
    STATE_ROUNDS,
    STATE_PLACE
  } state_t;

  localparam logic [1:0] KIND_FIRST = 2'd0;
  localparam logic [1:0] KIND_SECOND = 2'd1;
  localparam logic [1:0] KIND_PLACE = 2'd2;

  state_t state;

  logic [5:0] zone;
  logic [3:0] slot;
  logic       scan_issuing;
  logic [5:0] place_zone;
  logic       place_issuing;

  logic [2:0]       tag_valid;
  logic [2:0][1:0]  tag_kind;
  logic [2:0][1:0]  tag_row;
  logic             arrive_first;
  logic             arrive_second;
  logic             arrive_place;
  logic [1:0]       arrive_row;

  logic [3:0][15:0] pair_count;
  logic [3:0][4:0]  pair_bin;
  logic             pair_valid;
  logic             pair_first;
  logic             pair_last;
  logic [3:0][15:0] lane_count;
  logic [3:0][4:0]  lane_bin;
  logic [2:0]       combine_step;
  logic [15:0]      candidate_a_count;
  logic [4:0]       candidate_a_bin;
  logic [15:0]      candidate_b_count;
  logic [4:0]       candidate_b_bin;
  logic [15:0]      peak_count;
  logic [4:0]       peak_bin;

  logic [5:0]       mask_zone;
  logic [3:0]       even_half;
  logic [3:0]       odd_half;
  logic [7:0]       mask_row;
  logic [31:0]      mask;
  logic             width_valid;
  logic [31:0]      zero_above;
  logic [31:0]      zero_below;
  logic [5:0]       run_end;
  logic [4:0]       run_start;
  logic             ask_valid;
  logic [5:0]       run_end_q;
  logic [4:0]       run_start_q;
  logic             ask_return;
  logic [6:0]       span;
  logic [2:0]       ask_minus_one;
  logic             summary_valid;
  logic             summary_return;
  logic [2:0]       summary_ask;
  logic [7:0][6:0]  ask_count;

  logic [2:0]       round;
  logic [7:0]       used;
  logic [7:0]       round_total;
  logic [3:0]       level;
  logic [7:0]       spare;

  logic [5:0]       arrival_zone;
  logic [8:0]       summary_word;
  logic             summary_valid_d;
  logic             d_return;
  logic [2:0]       d_ask;
  logic [4:0]       d_bin;
  logic             limited;
  logic             g_valid;
  logic             g_return;
  logic [3:0]       g_grant;
  logic [4:0]       g_bin;
  logic [6:0]       rank;
  logic [7:0]       running_base;
  logic [7:0]       offset;
  logic             f1_valid;
  logic             f1_return;
  logic [3:0]       f1_grant;
  logic [6:0]       f1_base;
  logic [17:0]      f1_shifted;
  logic [14:0]      f1_limit;
  logic [13:0]      f1_cstart;
  logic             f2_valid;
  logic             f2_return;
  logic [3:0]       f2_grant;
  logic [6:0]       f2_base;
  logic [17:0]      f2_sum;
  logic [14:0]      f2_limit;
  logic [5:0]       segment_count;

  // read issue
  always_comb begin
    read_request = '0;
    read_address = '0;
    read_clear = 1'b0;
    if (state == STATE_SCAN && scan_issuing && (slot < 4'd4 || slot >= 4'd8)) begin
      read_request = 4'hf;
      read_address = {zone, slot[1:0]};
      read_clear = slot[3];
    end else if (state == STATE_PLACE && place_issuing) begin
      read_request = 4'b0001 << place_zone[1:0];
      read_address = {place_zone, 2'b00};
      read_clear = 1'b1;
    end
  end

  // Read data arrives three cycles after the request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_kind <= '0;
      tag_row <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], read_request != '0};
      tag_kind[2:1] <= tag_kind[1:0];
      tag_row[2:1] <= tag_row[1:0];
      if (state == STATE_PLACE) begin
        tag_kind[0] <= KIND_PLACE;
        tag_row[0] <= place_zone[1:0];
      end else begin
        tag_kind[0] <= slot[3] ? KIND_SECOND : KIND_FIRST;
        tag_row[0] <= slot[1:0];
      end
    end
  end

  assign arrive_first = tag_valid[2] && tag_kind[2] == KIND_FIRST;
  assign arrive_second = tag_valid[2] && tag_kind[2] == KIND_SECOND;
  assign arrive_place = tag_valid[2] && tag_kind[2] == KIND_PLACE;
  assign arrive_row = tag_row[2];

  // sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      zone <= '0;
      slot <= '0;
      scan_issuing <= 1'b0;
      mask_zone <= '0;
      round <= '0;
      used <= '0;
      level <= '0;
      spare <= '0;
      place_zone <= '0;
      place_issuing <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_SCAN;
            zone <= '0;
            slot <= '0;
            scan_issuing <= 1'b1;
          end
        end
        STATE_SCAN: begin
          if (scan_issuing) begin
            if (slot == 4'd11) begin
              slot <= '0;
              zone <= zone + 1'b1;
              scan_issuing <= zone != 6'd63;
            end else begin
              slot <= slot + 1'b1;
            end
            if (slot == 4'd8) begin
              mask_zone <= zone;
            end
          end
          if (summary_valid && mask_zone == 6'd63) begin
            state <= STATE_ROUNDS;
            round <= '0;
            used <= '0;
            level <= 4'd8;
            spare <= '0;
          end
        end
        STATE_ROUNDS: begin
          // level is the last round that every asking zone completes
          if (level == 4'd8) begin
            if (round_total > 8'd128) begin
              level <= {1'b0, round};
              spare <= 8'd128 - used;
            end else begin
              used <= round_total;
            end
          end
          round <= round + 1'b1;
          if (round == 3'd7) begin
            state <= STATE_PLACE;
            place_zone <= '0;
            place_issuing <= 1'b1;
          end
        end
        default: begin
          if (place_issuing) begin
            place_zone <= place_zone + 1'b1;
            place_issuing <= place_zone != 6'd63;
          end
          if (f2_valid && segment_count == 6'd63) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  assign round_total = used + {1'b0, ask_count[round]};

  // first read: pair winner of every bank word, then a running peak per bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
      pair_last <= 1'b0;
      pair_count <= '0;
      pair_bin <= '0;
    end else begin
      pair_valid <= arrive_first;
      if (arrive_first) begin
        pair_first <= arrive_row == 2'd0;
        pair_last <= arrive_row == 2'd3;
        for (int j = 0; j < 4; j++) begin
          if (read_data[j][31:16] > read_data[j][15:0]) begin
            pair_count[j] <= read_data[j][31:16];
            pair_bin[j] <= {arrive_row, 2'(j) - zone[1:0], 1'b1};
          end else begin
            pair_count[j] <= read_data[j][15:0];
            pair_bin[j] <= {arrive_row, 2'(j) - zone[1:0], 1'b0};
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_count <= '0;
      lane_bin <= '0;
      combine_step <= '0;
    end else begin
      combine_step <= {combine_step[1:0], pair_valid && pair_last};
      if (pair_valid) begin
        for (int j = 0; j < 4; j++) begin
          if (pair_first || pair_count[j] > lane_count[j]) begin
            lane_count[j] <= pair_count[j];
            lane_bin[j] <= pair_bin[j];
          end
        end
      end
    end
  end

  // combine the four banks, lowest bin on a tie
  always_comb begin
    if (combine_step[0]) begin
      candidate_a_count = lane_count[0];
      candidate_a_bin = lane_bin[0];
      candidate_b_count = lane_count[1];
      candidate_b_bin = lane_bin[1];
    end else begin
      candidate_a_count = peak_count;
      candidate_a_bin = peak_bin;
      candidate_b_count = combine_step[1] ? lane_count[2] : lane_count[3];
      candidate_b_bin = combine_step[1] ? lane_bin[2] : lane_bin[3];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_count <= '0;
      peak_bin <= '0;
    end else if (combine_step != '0) begin
      if ({candidate_b_count, ~candidate_b_bin} > {candidate_a_count, ~candidate_a_bin}) begin
        peak_count <= candidate_b_count;
        peak_bin <= candidate_b_bin;
      end else begin
        peak_count <= candidate_a_count;
        peak_bin <= candidate_a_bin;
      end
    end
  end

  // second read: bins with 2c >= P, in bin order
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      even_half[j] = {read_data[j][15:0], 1'b0} >= {1'b0, peak_count};
      odd_half[j] = {read_data[j][31:16], 1'b0} >= {1'b0, peak_count};
    end
    for (int s = 0; s < 4; s++) begin
      mask_row[2 * s] = even_half[2'(s) + mask_zone[1:0]];
      mask_row[2 * s + 1] = odd_half[2'(s) + mask_zone[1:0]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask <= '0;
      width_valid <= 1'b0;
    end else begin
      width_valid <= arrive_second && arrive_row == 2'd3;
      for (int row = 0; row < 4; row++) begin
        if (arrive_second && arrive_row == 2'(row)) begin
          mask[8 * row +: 8] <= mask_row;
        end
      end
    end
  end

  // width: the run of marked bins around the peak
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      zero_above[i] = !mask[i] && 5'(i) > peak_bin;
      zero_below[i] = !mask[i] && 5'(i) < peak_bin;
    end
    run_end = 6'd32;
    for (int i = 31; i >= 0; i--) begin
      if (zero_above[i]) begin
        run_end = 6'(i);
      end
    end
    run_start = '0;
    for (int i = 0; i < 31; i++) begin
      if (zero_below[i]) begin
        run_start = 5'(i + 1);
      end
    end
  end

  assign span = {1'b0, run_end_q} - {2'b0, run_start_q} + 7'd1;
  assign ask_minus_one = span >= 7'd16 ? 3'd7 : span[3:1] - 1'b1;

  // Peak bin is read by the summary write two cycles after the width. The next
  // zone overwrites it only three cycles later, so it is not copied.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ask_valid <= 1'b0;
      run_end_q <= '0;
      run_start_q <= '0;
      ask_return <= 1'b0;
      summary_valid <= 1'b0;
      summary_return <= 1'b0;
      summary_ask <= '0;
      ask_count <= '0;
    end else begin
      ask_valid <= width_valid;
      summary_valid <= ask_valid;
      if (width_valid) begin
        run_end_q <= run_end;
        run_start_q <= run_start;
        ask_return <= peak_count >= threshold && peak_count != '0;
      end
      if (ask_valid) begin
        summary_return <= ask_return;
        summary_ask <= ask_minus_one;
      end
      if (start) begin
        ask_count <= '0;
      end else if (summary_valid && summary_return) begin
        for (int k = 0; k < 8; k++) begin
          if (summary_ask >= 3'(k)) begin
            ask_count[k] <= ask_count[k] + 1'b1;
          end
        end
      end
    end
  end

  // summary word: return, ask - 1, peak bin
  always_comb begin
    write_request = '0;
    write_address = {mask_zone, 2'b00};
    write_data = {summary_return, summary_ask, peak_bin};
    if (summary_valid) begin
      write_request = 4'b0001 << mask_zone[1:0];
    end
  end

  // placement: read back, grant, base, start and clamp
  assign summary_word = read_data[arrive_row][8:0];
  assign desc_zone = arrival_zone;
  assign limited = {1'b0, d_ask} >= level;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_zone <= '0;
      summary_valid_d <= 1'b0;
      d_return <= 1'b0;
      d_ask <= '0;
      d_bin <= '0;
      g_valid <= 1'b0;
      g_return <= 1'b0;
      g_grant <= '0;
      g_bin <= '0;
      rank <= '0;
    end else begin
      summary_valid_d <= arrive_place;
      if (start) begin
        arrival_zone <= '0;
      end else if (arrive_place) begin
        arrival_zone <= arrival_zone + 1'b1;
      end
      if (arrive_place) begin
        d_return <= summary_word[8];
        d_ask <= summary_word[7:5];
        d_bin <= summary_word[4:0];
      end
      g_valid <= summary_valid_d;
      if (start) begin
        rank <= '0;
      end else if (summary_valid_d && d_return && limited) begin
        rank <= rank + 1'b1;
      end
      if (summary_valid_d) begin
        g_return <= d_return;
        g_bin <= d_bin;
        if (!d_return) begin
          g_grant <= '0;
        end else if (!limited) begin
          g_grant <= {1'b0, d_ask} + 1'b1;
        end else if ({1'b0, rank} < spare) begin
          g_grant <= level + 1'b1;
        end else begin
          g_grant <= level;
        end
      end
    end
  end

  // The descriptor fields of this zone arrive now, two cycles after its read data.
  assign offset = {2'b00, g_bin, 1'b1} - {3'b000, g_grant, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_base <= '0;
      f1_valid <= 1'b0;
      f1_return <= 1'b0;
      f1_grant <= '0;
      f1_base <= '0;
      f1_shifted <= '0;
      f1_limit <= '0;
      f1_cstart <= '0;
      f2_valid <= 1'b0;
      f2_return <= 1'b0;
      f2_grant <= '0;
      f2_base <= '0;
      f2_sum <= '0;
      f2_limit <= '0;
    end else begin
      f1_valid <= g_valid;
      f2_valid <= f1_valid;
      if (start) begin
        running_base <= '0;
      end else if (g_valid) begin
        running_base <= running_base + {4'd0, g_grant};
      end
      if (g_valid) begin
        f1_return <= g_return;
        f1_grant <= g_grant;
        f1_base <= running_base[6:0];
        f1_shifted <= {{10{offset[7]}}, offset} << (desc_cshift - 4'd1);
        f1_limit <= 15'd16384 - (15'(g_grant) << (desc_cshift + 4'd1));
        f1_cstart <= desc_cstart;
      end
      if (f1_valid) begin
        f2_return <= f1_return;
        f2_grant <= f1_grant;
        f2_base <= f1_base;
        f2_sum <= {4'd0, f1_cstart} + f1_shifted;
        f2_limit <= f1_limit;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_count <= '0;
      segment_write <= 1'b0;
      segment_zone <= '0;
      segment_fstart <= '0;
      segment_base <= '0;
      segment_size <= '0;
      segment_active <= 1'b0;
      done <= 1'b0;
    end else begin
      segment_write <= f2_valid;
      done <= f2_valid && segment_count == 6'd63;
      if (start) begin
        segment_count <= '0;
      end else if (f2_valid) begin
        segment_count <= segment_count + 1'b1;
      end
      if (f2_valid) begin
        segment_zone <= segment_count;
        segment_active <= f2_return;
        if (!f2_return) begin
          segment_fstart <= '0;
          segment_base <= '0;
          segment_size <= '0;
        end else begin
          segment_base <= f2_base;
          segment_size <= 3'(f2_grant - 1'b1);
          if (f2_sum[17]) begin
            segment_fstart <= '0;
          end else if (f2_sum[16:0] > {2'b00, f2_limit}) begin
            segment_fstart <= f2_limit[13:0];
          end else begin
            segment_fstart <= f2_sum[13:0];
          end
        end
      end
    end
  end

endmodule
