// Self-checking top-level testbench of hze_top
module hze_tb;

  // ring status and register map
  localparam int STATUS_DONE = 0;
  localparam int STATUS_IN_RESET = 1;
  localparam int STATUS_REFUSED = 2;
  localparam int STATUS_NONE = -1;
  localparam int STATUS_LOST = -2;

  localparam int unsigned REG_ID = 32'h0000;
  localparam int unsigned REG_CTRL = 32'h0004;
  localparam int unsigned REG_STATUS = 32'h0008;
  localparam int unsigned REG_THRESHOLD = 32'h000C;
  localparam int unsigned REG_COARSE_CYCLES = 32'h0010;
  localparam int unsigned REG_FINE_CYCLES = 32'h0014;
  localparam int unsigned ID_VALUE = 32'h485A4501;
  localparam int unsigned COARSE_WIN_RESET = 32'h00090000;

  localparam int COMMAND_COARSE_START = 1;
  localparam int COMMAND_FINE_START = 2;
  localparam int COMMAND_PASS_END = 3;

  localparam real RING_DRIVE_NS = 30.0;
  localparam real TDC_RESET_NS = 400.0;
  localparam real RING_RESET_NS = 200.0;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  typedef enum int {ARRAY_IDLE, ARRAY_COARSE, ARRAY_ALLOCATE, ARRAY_WINDOWS_DONE, ARRAY_FINE, ARRAY_RESULTS} array_state_t;
  typedef enum int {TRAFFIC_NONE, TRAFFIC_QUEUE, TRAFFIC_UNIFORM, TRAFFIC_ALWAYS} traffic_t;
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_STRETCHES, READY_LOW} ready_t;

  // device under test
  logic         clk_tdc;
  logic         clk_ring;
  logic         scan_clk;
  logic         rst_n;
  logic         rst_ring_n;
  logic         div_sync;
  logic [15:0]  ts_valid;
  logic [95:0]  ts_zone;
  logic [223:0] ts_time;
  logic         win_clk;
  logic         win_valid;
  logic [31:0]  win_data;
  logic         res_valid;
  logic [31:0]  res_data;
  logic         res_ready;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  hze_top dut (
    .clk_tdc        (clk_tdc),
    .clk_ring       (clk_ring),
    .scan_clk       (scan_clk),
    .rst_n          (rst_n),
    .rst_ring_n     (rst_ring_n),
    .div_sync       (div_sync),
    .ts_valid       (ts_valid),
    .ts_zone        (ts_zone),
    .ts_time        (ts_time),
    .win_clk        (win_clk),
    .win_valid      (win_valid),
    .win_data       (win_data),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_ready      (res_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run settings
  real period_ns = 7.5;
  real ring_period_ns = 99.97;
  string test_name = "workload";
  int unsigned rng_state = 32'h1234_5678;
  bit settings_ready = 0;
  int errors = 0;
  int max_errors = 20;

  // a bound that Verilator cannot fold, so that long stimulus loops are not unrolled
  int loop_end_offset = 0;

  // own generator, so that a run is the same on every simulator and netlist
  function automatic int unsigned random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int urand(int range);
    if (range <= 1)
      return 0;
    return int'(random32() % int'(range));
  endfunction

  longint tdc_edge = 0;
  longint ring_edge = 0;

  function automatic void finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors in run %s)", errors, test_name);
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns, clk_tdc edge %0d: %s", $realtime, tdc_edge, message);
  endfunction

  always @(errors)
    if (errors >= max_errors)
      finish_bench();

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // clocks
  initial begin
    clk_tdc = 0;
    wait (settings_ready);
    forever begin
      #(period_ns / 2.0);
      clk_tdc = 1;
      tdc_edge++;
      #(period_ns / 2.0);
      clk_tdc = 0;
    end
  end

  // the ring clock has its own phase and a period that walks against clk_tdc
  initial begin
    clk_ring = 0;
    wait (settings_ready);
    #13.3;
    forever begin
      clk_ring = 1;
      ring_edge++;
      ring_edge_time = $realtime;
      #(ring_period_ns / 2.0);
      clk_ring = 0;
      #(ring_period_ns / 2.0);
    end
  end

  // the scan clock runs in one run only, since every edge costs simulation time
  initial begin
    scan_clk = 0;
    wait (settings_ready);
    if (test_name == "config")
      forever #20.0 scan_clk = ~scan_clk;
  end

  // ------------------------------------------------------------------
  // configuration mirror and scoreboard
  // ------------------------------------------------------------------

  int mirror_cstart [256];
  int mirror_cshift [256];
  int mirror_threshold;
  int mirror_coarse_cycles;
  int mirror_fine_cycles;
  bit mirror_raw;
  bit mirror_continuous;

  int coarse_hist [256][32];
  int fine_hist [256][128];
  int frame_threshold;
  bit frame_raw;

  bit exp_active [256];
  int exp_size [256];
  int exp_base [256];
  int exp_fstart [256];
  int unsigned exp_window [256];

  longint exp_binned [4];
  longint binned_total [4];
  longint exp_out_of_window [4];
  longint offered [16];
  bit lossy_quadrant [4];
  int exp_frames;

  int unsigned exp_words [$];
  int unsigned exp_masks [$];
  int exp_tags [$];
  int exp_index;
  bit zone_mismatch [256];
  int frame_ends [$];
  int frames_done;
  int frames_wanted = 0;
  int words_taken;

  function automatic void reset_mirror();
    for (int zone = 0; zone < 256 + loop_end_offset; zone++) begin
      mirror_cstart[zone] = 0;
      mirror_cshift[zone] = 9;
    end
    mirror_threshold = 8;
    mirror_coarse_cycles = 2048;
    mirror_fine_cycles = 2048;
    mirror_raw = 0;
    mirror_continuous = 0;
    for (int q = 0; q < 4 + loop_end_offset; q++) begin
      exp_binned[q] = 0;
      exp_out_of_window[q] = 0;
      lossy_quadrant[q] = 0;
    end
    exp_frames = 0;
  endfunction

  function automatic int saturate16(int count);
    return (count >= 65535) ? 65535 : count + 1;
  endfunction

  function automatic int coarse_bin_of(int zone, int tdc_time);
    int difference;
    int index;
    difference = tdc_time - mirror_cstart[zone];
    if (difference < 0)
      return -1;
    index = difference >> mirror_cshift[zone];
    return (index < 32) ? index : -1;
  endfunction

  function automatic int fine_bin_of(int zone, int tdc_time);
    int difference;
    int index;
    if (!exp_active[zone])
      return -1;
    difference = tdc_time - exp_fstart[zone];
    if (difference < 0)
      return -1;
    index = difference >> (mirror_cshift[zone] - 3);
    return (index < 16 * exp_size[zone]) ? index : -1;
  endfunction

  int pass_kind;

  function automatic void score(int lane, int zone, int tdc_time);
    int quadrant;
    int global_zone;
    int index;
    quadrant = lane / 4;
    global_zone = 64 * quadrant + zone;
    offered[lane]++;
    if (pass_kind == 1) begin
      index = coarse_bin_of(global_zone, tdc_time);
      if (index < 0) begin
        exp_out_of_window[quadrant]++;
      end else begin
        exp_binned[quadrant]++;
        binned_total[quadrant]++;
        coarse_hist[global_zone][index] = saturate16(coarse_hist[global_zone][index]);
      end
    end else if (pass_kind == 2) begin
      index = fine_bin_of(global_zone, tdc_time);
      if (index < 0) begin
        exp_out_of_window[quadrant]++;
      end else begin
        exp_binned[quadrant]++;
        binned_total[quadrant]++;
        fine_hist[global_zone][index] = saturate16(fine_hist[global_zone][index]);
      end
    end
  endfunction

  // allocation of one frame, from the coarse counts
  function automatic void compute_allocation();
    int asked [64];
    int given [64];
    int peak_index [64];
    int left;
    int base;
    bit progress;
    for (int q = 0; q < 4 + loop_end_offset; q++) begin
      for (int z = 0; z < 64 + loop_end_offset; z++) begin
        int zone;
        int peak;
        int low;
        int high;
        zone = 64 * q + z;
        peak = 0;
        peak_index[z] = 0;
        for (int i = 0; i < 32 + loop_end_offset; i++) begin
          if (coarse_hist[zone][i] > peak) begin
            peak = coarse_hist[zone][i];
            peak_index[z] = i;
          end
        end
        low = peak_index[z];
        while (low > 0 && 2 * coarse_hist[zone][low - 1] >= peak)
          low--;
        high = peak_index[z];
        while (high < 31 && 2 * coarse_hist[zone][high + 1] >= peak)
          high++;
        if (peak > 0 && peak >= frame_threshold) begin
          asked[z] = (high - low + 2) / 2;
          if (asked[z] > 8)
            asked[z] = 8;
          if (asked[z] < 1)
            asked[z] = 1;
        end else begin
          asked[z] = 0;
        end
      end

      // one granule for every return, then one per zone per round
      left = 128;
      for (int z = 0; z < 64 + loop_end_offset; z++) begin
        given[z] = (asked[z] > 0) ? 1 : 0;
        left -= given[z];
      end
      progress = 1;
      while (left > 0 && progress) begin
        progress = 0;
        for (int z = 0; z < 64 + loop_end_offset; z++) begin
          if (left > 0 && given[z] < asked[z]) begin
            given[z]++;
            left--;
            progress = 1;
          end
        end
      end

      base = 0;
      for (int z = 0; z < 64 + loop_end_offset; z++) begin
        int zone;
        int start;
        int length;
        int shift;
        zone = 64 * q + z;
        exp_active[zone] = given[z] > 0;
        exp_size[zone] = given[z];
        exp_base[zone] = exp_active[zone] ? base : 0;
        exp_fstart[zone] = 0;
        exp_window[zone] = 32'h8000_0000 | (zone << 23);
        if (exp_active[zone]) begin
          shift = mirror_cshift[zone];
          start = mirror_cstart[zone] + (2 * peak_index[z] + 1 - 2 * given[z]) * (1 << (shift - 1));
          length = given[z] << (shift + 1);
          if (start < 0)
            start = 0;
          if (start + length > 16384)
            start = 16384 - length;
          exp_fstart[zone] = start;
          exp_window[zone] |= (1 << 22) | ((given[z] - 1) << 19) | ((shift - 3) << 16) | start;
          base += given[z];
        end
      end
    end
  endfunction

  function automatic int unsigned fine_seg_value(int zone);
    if (!exp_active[zone])
      return 0;
    return (1 << 24) | ((exp_size[zone] - 1) << 21) | (exp_base[zone] << 14) | exp_fstart[zone];
  endfunction

  function automatic void expect_word(int unsigned word, int unsigned mask, int tag);
    exp_words.push_back(word);
    exp_masks.push_back(mask);
    exp_tags.push_back(tag);
  endfunction

  // result words of one frame, appended to the expected stream
  function automatic void compute_records();
    for (int zone = 0; zone < 256 + loop_end_offset; zone++) begin
      int bin_count;
      int fshift;
      bin_count = 16 * exp_size[zone];
      fshift = mirror_cshift[zone] - 3;
      if (frame_raw) begin
        if (exp_active[zone])
          expect_word(32'hC000_0000 | (zone << 22) | (1 << 21) | ((exp_size[zone] - 1) << 18) | (fshift << 14) | exp_fstart[zone],
                      32'hFFFF_FFFF, zone << 12 | 12'hFFE);
        else
          expect_word(32'hC000_0000 | (zone << 22), 32'hFFE0_0000, zone << 12 | 12'hFFE);
        for (int k = 0; k < bin_count / 2; k++)
          expect_word((fine_hist[zone][2 * k + 1] << 16) | fine_hist[zone][2 * k], 32'hFFFF_FFFF, zone << 12 | k);
      end
      begin
        int peak;
        int peak_at;
        longint numerator;
        longint denominator;
        longint centroid;
        int unsigned depth;
        int log2_peak;
        peak = 0;
        peak_at = 0;
        if (exp_active[zone]) begin
          for (int i = 0; i < bin_count; i++) begin
            if (fine_hist[zone][i] > peak) begin
              peak = fine_hist[zone][i];
              peak_at = i;
            end
          end
        end
        if (peak == 0) begin
          expect_word(zone << 22, 32'hFFFF_FFFF, zone << 12 | 12'hFFF);
        end else begin
          numerator = 0;
          denominator = 0;
          for (int i = peak_at - 4; i <= peak_at + 4; i++) begin
            if (i >= 0 && i < bin_count) begin
              numerator += longint'(2 * i + 1) * fine_hist[zone][i];
              denominator += 2 * fine_hist[zone][i];
            end
          end
          centroid = (16 * numerator) / denominator;
          depth = 16 * exp_fstart[zone] + (int'(centroid) << fshift);
          log2_peak = 0;
          while ((peak >> (log2_peak + 1)) != 0)
            log2_peak++;
          expect_word(32'h4000_0000 | (zone << 22) | ((depth & 32'h3FFFF) << 4) | log2_peak, 32'hFFFF_FFFF, zone << 12 | 12'hFFF);
        end
      end
    end
    frame_ends.push_back(exp_words.size());
  endfunction

  // ------------------------------------------------------------------
  // TDC array: window port capture and timestamp lanes
  // ------------------------------------------------------------------

  array_state_t array_state = ARRAY_IDLE;
  bit hold_at_fine_start = 0;
  bit pass_known;
  longint pass_first;
  longint pass_last;
  int window_count;
  int frames_seen;
  bit captured_active [256];
  int captured_size [256];
  int captured_fshift [256];
  int captured_fstart [256];

  longint arr_edge = -100;          // last fall of win_clk, the edge of the last clk_arr launch
  longint win_transition_edge = 0;
  logic win_clk_seen = 0;
  longint stretch_allowed_until = -1;
  int win_clk_stretches = 0;
  longint cadence_from_edge = NEVER;
  longint align_from_edge = NEVER;

  // history of the last edges, scored once the array learns that a pass was open
  longint history_edge [16];
  logic [15:0] history_valid [16];
  int history_zone [16][16];
  int history_time [16][16];

  traffic_t traffic = TRAFFIC_NONE;
  int unsigned lane_queue [16][$];
  bit lane_paced = 1;
  int lane_occupancy = 50;
  int always_occupancy = 20;
  int uniform_occupancy = 50;
  longint pass_edges = 0;
  int special_last_kind [16];       // 0 none, 1 coarse bin, 2 fine bin; for the last edge of a pass
  int special_last_pass [16];
  int special_last_zone [16];
  int special_last_bin [16];
  int special_after_kind [16];      // the same, for the first edge after the pass
  int special_after_pass [16];
  int special_after_zone [16];
  int special_after_bin [16];

  // resets as the bench applied them
  longint tdc_reset_fall_edge = -1;
  longint tdc_release_edge = 0;
  int tdc_resets = 0;
  int ring_resets = 0;
  bit hold_check_armed = 0;
  logic hold_res_valid;
  logic [31:0] hold_res_data;
  logic hold_win_valid;
  logic [31:0] hold_win_data;
  longint hold_res_until;
  longint hold_win_until;

  function automatic void apply_history(longint first, longint last);
    for (longint edge_number = first; edge_number <= last; edge_number++) begin
      int slot;
      slot = int'(edge_number % 16);
      if (history_edge[slot] == edge_number) begin
        for (int lane = 0; lane < 16 + loop_end_offset; lane++) begin
          if (history_valid[slot][lane])
            score(lane, history_zone[slot][lane], history_time[slot][lane]);
        end
      end
    end
  endfunction

  function automatic void capture_window_port();
    longint launch;
    int command;
    launch = arr_edge;
    if (win_valid !== 1'b1) begin
      if (win_valid !== 1'b0 && rst_n === 1'b1)
        fail("win_valid is unknown at a win_clk edge");
      return;
    end
    if (rst_n !== 1'b1) begin
      if (launch > tdc_reset_fall_edge)
        fail($sformatf("win_valid high at win_clk while rst_n is asserted (word %08h)", win_data));
      return;
    end
    if (launch < tdc_release_edge)
      return;

    if (win_data[31] == 1'b0) begin
      command = win_data[30:28];
      if (win_data[27:0] != 0)
        fail($sformatf("command word %08h has bits set in [27:0]", win_data));
      case (command)
        COMMAND_COARSE_START: begin
          if (array_state != ARRAY_IDLE && array_state != ARRAY_RESULTS)
            fail($sformatf("COARSE_START in array state %s", array_state.name()));
          if (array_state == ARRAY_RESULTS && exp_index < exp_words.size())
            fail("COARSE_START before the last result word was taken");
          if (traffic == TRAFFIC_QUEUE && plan_length() == 0)
            fail("stimulus plan: nothing planned for the coarse pass when it opened");
          array_state = ARRAY_COARSE;
          frames_seen++;
          frame_raw = mirror_raw;
          frame_threshold = mirror_threshold;
          for (int zone = 0; zone < 256 + loop_end_offset; zone++)
            for (int i = 0; i < 32 + loop_end_offset; i++)
              coarse_hist[zone][i] = 0;
          pass_kind = 1;
          pass_first = launch;
          pass_last = launch + mirror_coarse_cycles - 1;
          pass_known = 1;
          pass_edges += mirror_coarse_cycles;
          apply_history(pass_first, tdc_edge);
        end
        COMMAND_FINE_START: begin
          if (array_state != ARRAY_WINDOWS_DONE)
            fail($sformatf("FINE_START in array state %s", array_state.name()));
          if (traffic == TRAFFIC_QUEUE && plan_length() == 0)
            fail("stimulus plan: nothing planned for the fine pass when it opened");
          array_state = ARRAY_FINE;
          for (int zone = 0; zone < 256 + loop_end_offset; zone++)
            for (int i = 0; i < 128 + loop_end_offset; i++)
              fine_hist[zone][i] = 0;
          pass_kind = 2;
          pass_first = launch;
          pass_last = launch + mirror_fine_cycles - 1;
          pass_known = 1;
          pass_edges += mirror_fine_cycles;
          apply_history(pass_first, tdc_edge);
        end
        COMMAND_PASS_END: begin
          if (array_state != ARRAY_COARSE && array_state != ARRAY_FINE)
            fail($sformatf("PASS_END in array state %s", array_state.name()));
          else if (launch <= pass_last)
            fail($sformatf("PASS_END launched at edge %0d, inside the pass that ends at edge %0d", launch, pass_last));
          pass_known = 0;

          // the lane model's losses leave the histograms before these are used
          model_run_to(pass_last);
          if (array_state == ARRAY_COARSE) begin
            compute_allocation();
            window_count = 0;
            array_state = ARRAY_ALLOCATE;
          end else if (array_state == ARRAY_FINE) begin
            compute_records();
            array_state = ARRAY_RESULTS;
          end
        end
        default: fail($sformatf("unknown command word %08h", win_data));
      endcase
    end else begin
      int zone;
      zone = win_data[30:23];
      if (array_state != ARRAY_ALLOCATE) begin
        fail($sformatf("window word %08h in array state %s", win_data, array_state.name()));
      end else begin
        if (zone != window_count)
          fail($sformatf("window word for zone %0d arrived in place %0d (word %08h)", zone, window_count, win_data));
        else if (win_data !== exp_window[zone])
          fail($sformatf("window word of zone %0d is %08h, expected %08h", zone, win_data, exp_window[zone]));
        captured_active[zone] = win_data[22];
        captured_size[zone] = win_data[21:19] + 1;
        captured_fshift[zone] = win_data[18:16];
        captured_fstart[zone] = win_data[13:0];
        window_count++;
        if (window_count == 256) begin
          if (hold_at_fine_start)
            request_hold(launch + 3);
          hold_at_fine_start = 0;
          array_state = ARRAY_WINDOWS_DONE;
          plan_fine_recipe();
        end
      end
    end
  endfunction

  always @(posedge win_clk) capture_window_port();

  // time of a timestamp as the array makes it
  function automatic int coarse_time(int zone, int index);
    int tdc_time;
    int low;
    int width;
    low = mirror_cstart[zone] + (index << mirror_cshift[zone]);
    width = 1 << mirror_cshift[zone];
    if (low + width > 16384)
      width = 16384 - low;
    tdc_time = low + urand(width);
    if (tdc_time > 16383) begin
      fail($sformatf("stimulus plan: coarse bin %0d of zone %0d lies beyond the time range", index, zone));
      tdc_time = 16383;
    end
    return tdc_time;
  endfunction

  function automatic int fine_time(int zone, int index);
    int tdc_time;
    tdc_time = captured_fstart[zone] + (index << captured_fshift[zone]) + urand(1 << captured_fshift[zone]);
    if (tdc_time > 16383) begin
      fail($sformatf("stimulus plan: fine bin %0d of zone %0d lies beyond the time range", index, zone));
      tdc_time = 16383;
    end
    return tdc_time;
  endfunction

  // lane entry: [31] valid, [30:29] 0 time, 1 coarse bin, 2 fine bin, [19:14] zone, [13:0] time or bin
  function automatic int unsigned item(int zone, int value, int kind = 0);
    return 32'h8000_0000 | (kind << 29) | ((zone % 64) << 14) | (value & 16'h3FFF);
  endfunction

  function automatic int resolve_time(int zone, int kind, int value);
    if (kind == 1)
      return coarse_time(zone, value);
    if (kind == 2)
      return fine_time(zone, value);
    return value;
  endfunction

  // the fine windows hold from the last window word to the end of the fine pass
  function automatic bit fine_windows_known();
    return array_state == ARRAY_WINDOWS_DONE || array_state == ARRAY_FINE;
  endfunction

  // The array learns that a pass has opened only when it captures the start command,
  // so uniform traffic runs from the moment that a pass can open.
  function automatic bit pass_pending();
    if (array_state == ARRAY_WINDOWS_DONE)
      return 1;
    return (array_state == ARRAY_IDLE || array_state == ARRAY_RESULTS) && frames_seen < frames_wanted;
  endfunction

  function automatic int uniform_time(int zone);
    int span;
    if (fine_windows_known() && captured_active[zone])
      return captured_fstart[zone] + urand(captured_size[zone] << (captured_fshift[zone] + 4));
    span = 32 << mirror_cshift[zone];
    if (mirror_cstart[zone] + span > 16384)
      span = 16384 - mirror_cstart[zone];
    return mirror_cstart[zone] + urand(span);
  endfunction

  function automatic void drive_lanes(longint edge_number);
    bit open;
    int slot;
    open = pass_known && edge_number >= pass_first && edge_number <= pass_last;
    slot = int'(edge_number % 16);
    history_edge[slot] = edge_number;
    for (int lane = 0; lane < 16 + loop_end_offset; lane++) begin
      bit valid;
      int zone;
      int tdc_time;
      int global_zone;
      valid = 0;
      zone = urand(64);
      tdc_time = urand(16384);
      case (traffic)
        TRAFFIC_QUEUE: begin
          if (open && lane_queue[lane].size() > 0 && (lane_paced || urand(100) < lane_occupancy)) begin
            int unsigned entry;
            entry = lane_queue[lane].pop_front();
            valid = entry[31];
            if (valid) begin
              zone = entry[19:14];
              tdc_time = resolve_time(64 * (lane / 4) + zone, entry[30:29], entry[13:0]);
            end
          end
        end
        TRAFFIC_UNIFORM: begin
          if ((open || pass_pending()) && urand(100) < uniform_occupancy) begin
            valid = 1;
            global_zone = 64 * (lane / 4) + zone;
            for (int tries = 0; tries < 64 && fine_windows_known() && !captured_active[global_zone]; tries++) begin
              zone = urand(64);
              global_zone = 64 * (lane / 4) + zone;
            end
            tdc_time = uniform_time(global_zone);
          end
        end
        TRAFFIC_ALWAYS: begin
          if (urand(100) < always_occupancy) begin
            valid = 1;
            tdc_time = uniform_time(64 * (lane / 4) + zone);
          end
        end
        default: ;
      endcase

      // directed timestamps at the last edge of a pass and the edge after it
      if (pass_known && edge_number == pass_last && special_last_kind[lane] != 0 && special_last_pass[lane] == pass_kind) begin
        valid = 1;
        zone = special_last_zone[lane] % 64;
        tdc_time = resolve_time(special_last_zone[lane], special_last_kind[lane], special_last_bin[lane]);
        special_last_kind[lane] = 0;
      end
      if (pass_kind != 0 && edge_number == pass_last + 1 && special_after_kind[lane] != 0 && special_after_pass[lane] == pass_kind) begin
        valid = 1;
        zone = special_after_zone[lane] % 64;
        tdc_time = resolve_time(special_after_zone[lane], special_after_kind[lane], special_after_bin[lane]);
        special_after_kind[lane] = 0;
      end

      ts_valid[lane] = valid;
      ts_zone[6 * lane +: 6] = 6'(zone);
      ts_time[14 * lane +: 14] = 14'(tdc_time);
      history_valid[slot][lane] = valid;
      history_zone[slot][lane] = zone;
      history_time[slot][lane] = tdc_time;
      if (valid && open)
        score(lane, zone, tdc_time);
    end

    if (open && edge_number == pass_last && traffic == TRAFFIC_QUEUE) begin
      for (int lane = 0; lane < 16 + loop_end_offset; lane++)
        if (lane_queue[lane].size() > 0)
          fail($sformatf("stimulus plan: lane %0d still holds %0d entries at the end of the pass", lane, lane_queue[lane].size()));
    end
    model_follow(edge_number);
  endfunction

  // ------------------------------------------------------------------
  // lane model: FIFO, head, lookup and bin stages, round-robin per bank
  // ------------------------------------------------------------------

  localparam int LANE_FIFO_DEPTH = 16;

  // The model runs this many edges behind the lanes, because the bench learns
  // that a pass was open only when it captures the start command.
  localparam int MODEL_LAG = 12;

  int model_fifo_bank [16][LANE_FIFO_DEPTH];
  int model_fifo_count [16];
  int model_fifo_first [16];
  bit model_head_valid [16];
  int model_head_bank [16];
  bit model_lookup_valid [16];
  int model_lookup_bank [16];
  bit model_request [16];
  int model_request_bank [16];
  int model_pointer [4][4];
  longint model_lost [16];
  longint model_edge = 0;
  int model_pass_kind;
  longint model_pass_first = NEVER;
  longint model_pass_last = NEVER;

  function automatic void model_reset(longint next_edge);
    for (int lane = 0; lane < 16 + loop_end_offset; lane++) begin
      model_fifo_count[lane] = 0;
      model_fifo_first[lane] = 0;
      model_head_valid[lane] = 0;
      model_lookup_valid[lane] = 0;
      model_request[lane] = 0;
      model_lost[lane] = 0;
    end
    for (int q = 0; q < 4 + loop_end_offset; q++)
      for (int bank = 0; bank < 4 + loop_end_offset; bank++)
        model_pointer[q][bank] = 0;
    model_edge = next_edge;
    model_pass_first = NEVER;
    model_pass_last = NEVER;
  endfunction

  // bank of a timestamp in the pass, or -1 when it is out of window
  function automatic int bank_of(int lane, int zone, int tdc_time);
    int global_zone;
    int index;
    int pool_bin;
    global_zone = 64 * (lane / 4) + zone;
    if (model_pass_kind == 1) begin
      index = coarse_bin_of(global_zone, tdc_time);
      pool_bin = 32 * zone + index;
    end else begin
      index = fine_bin_of(global_zone, tdc_time);
      pool_bin = 16 * exp_base[global_zone] + index;
    end
    if (index < 0)
      return -1;
    return ((pool_bin >> 1) + zone) & 3;
  endfunction

  // A timestamp that the lane model loses leaves the expected histograms, so that the
  // scoreboard follows a lane that overflows. exp_binned counts the binned and the lost,
  // so one lost outside its window moves there from OUT_OF_WINDOW. A saturated bin keeps
  // its count.
  function automatic void unscore(int lane, int zone, int tdc_time);
    int quadrant;
    int global_zone;
    int index;
    quadrant = lane / 4;
    global_zone = 64 * quadrant + zone;
    index = (model_pass_kind == 1) ? coarse_bin_of(global_zone, tdc_time) : fine_bin_of(global_zone, tdc_time);
    if (index < 0) begin
      exp_out_of_window[quadrant]--;
      exp_binned[quadrant]++;
    end else if (model_pass_kind == 1) begin
      if (coarse_hist[global_zone][index] < 65535)
        coarse_hist[global_zone][index]--;
    end else if (fine_hist[global_zone][index] < 65535) begin
      fine_hist[global_zone][index]--;
    end
  endfunction

  // one clk_tdc cycle of all lanes, with what was sampled at its first edge
  function automatic void model_step(longint edge_number);
    bit arrival [16];
    int arrival_bank [16];
    bit granted [16];
    int slot;
    slot = int'(edge_number % 16);
    for (int lane = 0; lane < 16 + loop_end_offset; lane++) begin
      arrival[lane] = history_edge[slot] == edge_number && history_valid[slot][lane] &&
                      edge_number >= model_pass_first && edge_number <= model_pass_last;
      arrival_bank[lane] = arrival[lane] ? bank_of(lane, history_zone[slot][lane], history_time[slot][lane]) : -1;
      granted[lane] = 0;
    end

    // grants
    for (int q = 0; q < 4 + loop_end_offset; q++) begin
      for (int bank = 0; bank < 4 + loop_end_offset; bank++) begin
        for (int i = 0; i < 4 + loop_end_offset; i++) begin
          int lane;
          lane = 4 * q + (model_pointer[q][bank] + i) % 4;
          if (model_request[lane] && model_request_bank[lane] == bank) begin
            granted[lane] = 1;
            model_pointer[q][bank] = (lane + 1) % 4;
            break;
          end
        end
      end
    end

    for (int lane = 0; lane < 16 + loop_end_offset; lane++) begin
      bit stall;
      bit head_free;
      stall = model_request[lane] && !granted[lane];

      // a full FIFO at the start of the cycle loses the arrival
      if (arrival[lane] && model_fifo_count[lane] == LANE_FIFO_DEPTH) begin
        model_lost[lane]++;
        unscore(lane, history_zone[slot][lane], history_time[slot][lane]);
        arrival[lane] = 0;
      end

      // a stall holds the bin, lookup and head stages together
      head_free = !model_head_valid[lane] || !stall;
      if (!stall) begin
        model_request[lane] = model_lookup_valid[lane] && model_lookup_bank[lane] >= 0;
        model_request_bank[lane] = model_lookup_bank[lane];
        model_lookup_valid[lane] = model_head_valid[lane];
        model_lookup_bank[lane] = model_head_bank[lane];
      end

      // the head is filled before the FIFO
      if (head_free) begin
        if (model_fifo_count[lane] > 0) begin
          model_head_valid[lane] = 1;
          model_head_bank[lane] = model_fifo_bank[lane][model_fifo_first[lane]];
          model_fifo_first[lane] = (model_fifo_first[lane] + 1) % LANE_FIFO_DEPTH;
          model_fifo_count[lane]--;
        end else begin
          model_head_valid[lane] = arrival[lane];
          model_head_bank[lane] = arrival_bank[lane];
          arrival[lane] = 0;
        end
      end
      if (arrival[lane]) begin
        model_fifo_bank[lane][(model_fifo_first[lane] + model_fifo_count[lane]) % LANE_FIFO_DEPTH] = arrival_bank[lane];
        model_fifo_count[lane]++;
      end
    end
  endfunction

  function automatic void model_run_to(longint last_edge);
    while (model_edge <= last_edge) begin
      model_step(model_edge);
      model_edge++;
    end
  endfunction

  function automatic void model_follow(longint edge_number);
    if (pass_known) begin
      model_pass_kind = pass_kind;
      model_pass_first = pass_first;
      model_pass_last = pass_last;
    end
    model_run_to(edge_number - MODEL_LAG);
  endfunction

  // ------------------------------------------------------------------
  // packetizer, clock generator and per-edge checks
  // ------------------------------------------------------------------

  logic [1:0] pk_count = 0;
  bit pk_edge_at [16];
  longint pk_launch_edge = 0;       // the last packetizer clk_rd edge
  int pk_holds = 0;
  int div_sync_requests = 0;
  longint div_sync_not_before = 0;
  longint hold_edge = NEVER;

  // A div_sync pulse captured at the given edge, at which our phase counter turns odd, so
  // that the counter holds in the next cycle. The packetizer has to be one cycle off.
  function automatic void request_hold(longint capture_edge);
    div_sync_requests = 1;
    div_sync_not_before = capture_edge;
    hold_edge = capture_edge;
  endfunction
  ready_t ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  int ready_low_left = 0;
  bit handshake_waiting = 0;
  logic [31:0] handshake_data;
  logic seen_res_valid = 0;
  logic [31:0] seen_res_data = 0;

  function automatic bit align_checks_on();
    return rst_n === 1'b1 && tdc_edge >= align_from_edge;
  endfunction

  function automatic void update_ready();
    case (ready_mode)
      READY_ALWAYS: res_ready = 1;
      READY_LOW: res_ready = 0;
      READY_RANDOM: res_ready = urand(100) < ready_percent;
      READY_STRETCHES: begin
        if (ready_low_left > 0) begin
          ready_low_left--;
          res_ready = 0;
        end else if (urand(1000) < 6) begin
          ready_low_left = 50 + urand(600);
          res_ready = 0;
        end else begin
          res_ready = urand(100) < ready_percent;
        end
      end
      default: res_ready = 1;
    endcase
  endfunction

  function automatic void take_result_word(logic [31:0] word);
    words_taken++;
    if (exp_index >= exp_words.size()) begin
      fail($sformatf("result word %08h taken with no word expected", word));
      return;
    end
    if (((word ^ exp_words[exp_index]) & exp_masks[exp_index]) != 0 || $isunknown(word)) begin
      zone_mismatch[exp_tags[exp_index] >> 12] = 1;
      fail($sformatf("result word %0d (zone %0d, %s) is %08h, expected %08h", exp_index, exp_tags[exp_index] >> 12,
                     (exp_tags[exp_index] & 12'hFFF) == 12'hFFF ? "record" :
                     (exp_tags[exp_index] & 12'hFFF) == 12'hFFE ? "raw header" : $sformatf("raw word %0d", exp_tags[exp_index] & 12'hFFF),
                     word, exp_words[exp_index]));
    end
    exp_index++;
    while (frame_ends.size() > 0 && exp_index >= frame_ends[0]) begin
      void'(frame_ends.pop_front());
      frames_done++;
      exp_frames++;
    end
  endfunction

  function automatic void check_result_port(bit last_was_pk, bit coming_pk);
    // res_* change only at clk_rd edges
    if (align_checks_on() && !last_was_pk && (res_valid !== seen_res_valid || res_data !== seen_res_data))
      fail($sformatf("res_* changed at clk_tdc edge %0d, which is not a clk_rd edge of the packetizer", tdc_edge));
    seen_res_valid = res_valid;
    seen_res_data = res_data;
    if (last_was_pk) begin
      pk_launch_edge = tdc_edge;
      update_ready();
    end
    if (!coming_pk)
      return;

    if (rst_n !== 1'b1) begin
      if (pk_launch_edge > tdc_reset_fall_edge && res_valid !== 1'b0)
        fail("res_valid is high at a clk_rd edge while rst_n is asserted");
      handshake_waiting = 0;
      return;
    end
    if (pk_launch_edge <= tdc_release_edge) begin
      handshake_waiting = 0;
      return;
    end
    if ($isunknown(res_valid)) begin
      fail("res_valid is unknown");
      return;
    end
    if (handshake_waiting && (res_valid !== 1'b1 || res_data !== handshake_data))
      fail($sformatf("res_* did not hold while res_ready was low: %b %08h after %08h", res_valid, res_data, handshake_data));
    handshake_waiting = res_valid && !res_ready;
    handshake_data = res_data;
    if (res_valid && res_ready)
      take_result_word(res_data);
  endfunction

  function automatic void watch_win_clk();
    longint length;
    if (win_clk === win_clk_seen)
      return;
    length = tdc_edge - win_transition_edge;
    if (tdc_edge >= cadence_from_edge && rst_n === 1'b1) begin
      if (length == 3) begin
        win_clk_stretches++;
        note($sformatf("win_clk %s stretched at edge %0d", win_clk ? "low" : "high", tdc_edge));
      end
      if (length < 2)
        fail($sformatf("win_clk %s for %0d clk_tdc cycle (short pulse)", win_clk ? "low" : "high", length));
      else if (length == 3 && tdc_edge > stretch_allowed_until)
        fail($sformatf("win_clk stretched to 3 cycles %s with no div_sync correction due", win_clk ? "low" : "high"));
      else if (length > 3)
        fail($sformatf("win_clk %s for %0d clk_tdc cycles", win_clk ? "low" : "high", length));
    end
    if (win_clk === 1'b1) begin
      if (align_checks_on() && !pk_edge_at[tdc_edge % 16])
        fail($sformatf("win_clk rose at clk_tdc edge %0d, which is not a clk_rd edge of the packetizer", tdc_edge));
    end else begin
      arr_edge = tdc_edge;
    end
    win_clk_seen = win_clk;
    win_transition_edge = tdc_edge;
  endfunction

  function automatic void check_reset_hold();
    if (!hold_check_armed)
      return;
    if (tdc_edge < hold_res_until && (res_valid !== hold_res_valid || res_data !== hold_res_data))
      fail("res_* changed after rst_n was asserted and before the next clk_rd edge");
    if (tdc_edge < hold_win_until && (win_valid !== hold_win_valid || win_data !== hold_win_data))
      fail("win_* changed after rst_n was asserted and before the next clk_arr edge");
    if (tdc_edge >= hold_res_until && tdc_edge >= hold_win_until)
      hold_check_armed = 0;
  endfunction

  function automatic void on_negedge();
    longint coming;
    logic [1:0] count_next;
    bit last_was_pk;
    bit coming_pk;
    coming = tdc_edge + 1;
    watch_win_clk();
    check_reset_hold();

    last_was_pk = pk_edge_at[tdc_edge % 16];
    if (pk_holds > 0) begin
      count_next = pk_count;
      pk_holds--;
      align_from_edge = NEVER;
    end else begin
      count_next = pk_count + 2'd1;
    end
    coming_pk = !count_next[0];
    check_result_port(last_was_pk, coming_pk);

    if (coming_pk && div_sync_requests > 0 && pk_holds == 0 && coming >= div_sync_not_before) begin
      if (hold_edge != NEVER && coming != hold_edge)
        fail($sformatf("stimulus plan: div_sync meant for edge %0d goes out at edge %0d", hold_edge, coming));
      hold_edge = NEVER;
      div_sync = 1;
      div_sync_requests--;
      stretch_allowed_until = coming + 12;
      if (align_from_edge == NEVER)
        align_from_edge = coming + 8;
    end else begin
      div_sync = 0;
    end
    pk_count = count_next;
    pk_edge_at[coming % 16] = coming_pk;

    drive_lanes(coming);
  endfunction

  always @(negedge clk_tdc) on_negedge();

  // ------------------------------------------------------------------
  // ring master
  // ------------------------------------------------------------------

  logic [8:0] ring_tx [$];
  logic [55:0] ring_rx [$];
  logic [55:0] ring_partial;
  int ring_partial_count = 0;
  bit ring_reset_seen = 0;
  bit ring_sending_in_reset = 0;
  longint ring_ticks = 0;
  longint ring_release_edge = 0;
  bit ring_live = 0;
  realtime ring_edge_time = 0;
  bit ring_soonest = 0;

  bit ring_on_scan_clock = 0;

  // every byte on ring_out while logging is on, for the framing checks
  bit ring_logging = 0;
  logic [7:0] ring_out_log [$];

  function automatic void ring_tick();
    if (ring_on_scan_clock)
      return;
    ring_ticks++;
    if (!ring_live) begin
      ring_partial_count = 0;
    end else if (rst_ring_n !== 1'b1) begin
      if (ring_reset_seen && ring_out_valid !== 1'b0)
        fail("ring_out_valid is high while rst_ring_n is asserted");
      ring_partial_count = 0;
      ring_reset_seen = 1;
    end else begin
      ring_reset_seen = 0;
      if (ring_out_valid === 1'b1) begin
        if (ring_logging)
          ring_out_log.push_back(ring_out_data);
        ring_partial = {ring_partial[47:0], ring_out_data};
        ring_partial_count++;
        if (ring_partial_count == 7) begin
          ring_rx.push_back(ring_partial);
          ring_partial_count = 0;
        end
      end else begin
        if (ring_out_valid !== 1'b0)
          fail("ring_out_valid is unknown");
        if (ring_partial_count != 0)
          fail($sformatf("ring packet out broken after %0d bytes", ring_partial_count));
        ring_partial_count = 0;
      end
    end

    if (ring_tx.size() > 0) begin
      logic [8:0] entry;
      entry = ring_tx.pop_front();
      ring_in_valid = entry[8];
      ring_in_data = entry[7:0];
    end else begin
      ring_in_valid = 0;
      ring_in_data = 8'(urand(256));
    end
  endfunction

  always @(posedge clk_ring) begin
    #(RING_DRIVE_NS);
    ring_tick();
  end

  function automatic void ring_send(logic [55:0] packet);
    for (int i = 6; i >= 0; i--)
      ring_tx.push_back({1'b1, packet[8 * i +: 8]});
  endfunction

  function automatic string ring_log_text();
    string text;
    text = "";
    foreach (ring_out_log[i])
      text = {text, $sformatf(" %02h", ring_out_log[i])};
    return (text == "") ? " nothing" : text;
  endfunction

  // the bytes logged since the last clear must be exactly this one packet
  function automatic void check_ring_log(string name, logic [55:0] packet);
    bit whole;
    whole = ring_out_log.size() == 7;
    for (int i = 0; i < 7 && whole; i++)
      whole = ring_out_log[i] === packet[8 * (6 - i) +: 8];
    if (!whole)
      fail($sformatf("%s: ring_out carried%s, expected only %014h", name, ring_log_text(), packet));
  endfunction

  function automatic logic [55:0] request_packet(bit write, int unsigned address, int unsigned data, int hop);
    return {1'b0, write, 2'b00, 4'(hop), 16'(address), data};
  endfunction

  task automatic ring_wait_ticks(int ticks);
    repeat (ticks) begin
      @(posedge clk_ring);
      #(RING_DRIVE_NS + 1.0);
    end
  endtask

  // Every access is made by one server process and callers only hand it over,
  // because a task is inlined at every call. The status is STATUS_LOST when
  // rst_ring_n cut the access off.
  bit server_busy = 0;
  bit server_write;
  int unsigned server_address;
  int unsigned server_data;
  int server_status;
  int unsigned server_read_data;

  task automatic ring_access(input bit write, input int unsigned address, input int unsigned data,
                             output int status, output int unsigned read_data);
    server_write = write;
    server_address = address;
    server_data = data;
    server_busy = 1;
    wait (!server_busy);
    status = server_status;
    read_data = server_read_data;
  endtask

  initial forever begin
    wait (server_busy);
    serve_access(server_write, server_address, server_data, server_status, server_read_data);
    server_busy = 0;
  end

  task automatic serve_access(input bit write, input int unsigned address, input int unsigned data,
                              output int status, output int unsigned read_data);
    logic [55:0] response;
    int resets_before;
    bit saw_reset;
    bit saw_running;
    bit found;
    int waited;
    resets_before = ring_resets;
    saw_reset = rst_n !== 1'b1;
    saw_running = rst_n === 1'b1;
    if (ring_soonest && $realtime - ring_edge_time > RING_DRIVE_NS && ring_tx.size() == 0) begin
      logic [55:0] packet;
      packet = request_packet(write, address, data, 0);
      ring_in_valid = 1;
      ring_in_data = packet[55:48];
      for (int i = 5; i >= 0; i--)
        ring_tx.push_back({1'b1, packet[8 * i +: 8]});
    end else begin
      ring_send(request_packet(write, address, data, 0));
    end
    status = STATUS_NONE;
    read_data = 0;
    found = 0;
    waited = 0;
    while (!found) begin
      ring_wait_ticks(1);
      saw_reset |= rst_n !== 1'b1;
      saw_running |= rst_n === 1'b1;
      for (int i = 0; i < ring_rx.size(); i++) begin
        if (ring_rx[i][55] == 1'b1) begin
          response = ring_rx[i];
          ring_rx.delete(i);
          found = 1;
          break;
        end
      end
      if (!found && ring_resets != resets_before) begin
        status = STATUS_LOST;
        return;
      end
      waited++;
      if (!found && waited > 400) begin
        fail($sformatf("no ring response to the %s of %04h", write ? "write" : "read", address));
        return;
      end
    end

    status = response[53:52];
    read_data = response[31:0];
    if (response[54] != write || response[51:48] != 0 || response[47:32] != 16'(address))
      fail($sformatf("ring response %014h does not match the request (%s of %04h)", response, write ? "write" : "read", address));
    if (status == 3)
      fail($sformatf("ring response %014h has status 11", response));
    if (status == STATUS_IN_RESET && !saw_reset)
      fail($sformatf("status 01 for an access to %04h while rst_n was high", address));
    if (status == STATUS_DONE && !saw_running)
      fail($sformatf("status 00 for an access to %04h made while rst_n was asserted", address));
    if (write && status == STATUS_DONE && read_data != data)
      fail($sformatf("write response to %04h carries %08h, not the write data %08h", address, read_data, data));
  endtask

  // register mirror
  function automatic bit is_coarse_win(int unsigned address);
    return address >= 32'h1000 && address < 32'h5000 && (address & 32'hFFF) < 32'h100 && (address & 3) == 0;
  endfunction

  function automatic int zone_of(int unsigned address);
    return 64 * ((address >> 12) - 1) + ((address & 32'hFF) >> 2);
  endfunction

  function automatic void mirror_write(int unsigned address, int unsigned data);
    if (address == REG_CTRL) begin
      mirror_raw = data[1];
      mirror_continuous = data[2];
    end else if (address == REG_THRESHOLD) begin
      mirror_threshold = data[15:0];
    end else if (address == REG_COARSE_CYCLES) begin
      mirror_coarse_cycles = data[23:0];
    end else if (address == REG_FINE_CYCLES) begin
      mirror_fine_cycles = data[23:0];
    end else if (is_coarse_win(address)) begin
      mirror_cstart[zone_of(address)] = data[13:0];
      mirror_cshift[zone_of(address)] = data[19:16];
    end else if (address >= 32'h1000 && (address & 32'hFF0) == 32'h200) begin
      model_lost[4 * ((address >> 12) - 1) + ((address & 32'hF) >> 2)] = 0;
    end else if (address >= 32'h1000 && (address & 32'hFFF) == 32'h210) begin
      exp_out_of_window[(address >> 12) - 1] = 0;
    end else if (address >= 32'h1000 && (address & 32'hFFF) == 32'h214) begin
      exp_binned[(address >> 12) - 1] = 0;
    end
  endfunction

  task automatic reg_write(int unsigned address, int unsigned data, int expected_status = STATUS_DONE);
    int status;
    int unsigned read_data;
    ring_access(1, address, data, status, read_data);
    if (status != expected_status)
      fail($sformatf("write of %08h to %04h answered status %0d, expected %0d", data, address, status, expected_status));
    if (status == STATUS_DONE)
      mirror_write(address, data);
  endtask

  task automatic reg_read(input int unsigned address, output int unsigned data, input int expected_status = STATUS_DONE);
    int status;
    ring_access(0, address, 0, status, data);
    if (status != expected_status)
      fail($sformatf("read of %04h answered status %0d, expected %0d", address, status, expected_status));
  endtask

  task automatic reg_check(int unsigned address, int unsigned expected, int unsigned mask = 32'hFFFF_FFFF);
    int unsigned data;
    reg_read(address, data);
    if (((data ^ expected) & mask) != 0)
      fail($sformatf("register %04h reads %08h, expected %08h (mask %08h)", address, data, expected, mask));
  endtask

  function automatic int unsigned window_address(int zone);
    return 32'h1000 * (zone / 64 + 1) + 4 * (zone % 64);
  endfunction

  function automatic int unsigned fine_seg_address(int zone);
    return 32'h1000 * (zone / 64 + 1) + 32'h100 + 4 * (zone % 64);
  endfunction

  function automatic int unsigned lost_address(int quadrant, int lane);
    return 32'h1000 * (quadrant + 1) + 32'h200 + 4 * lane;
  endfunction

  function automatic int unsigned out_of_window_address(int quadrant);
    return 32'h1000 * (quadrant + 1) + 32'h210;
  endfunction

  function automatic int unsigned binned_address(int quadrant);
    return 32'h1000 * (quadrant + 1) + 32'h214;
  endfunction

  task automatic set_window(int zone, int cstart, int cshift);
    reg_write(window_address(zone), (cshift << 16) | cstart);
  endtask

  task automatic set_pass_lengths(int coarse_cycles, int fine_cycles);
    reg_write(REG_COARSE_CYCLES, coarse_cycles);
    reg_write(REG_FINE_CYCLES, fine_cycles);
  endtask

  // ------------------------------------------------------------------
  // resets
  // ------------------------------------------------------------------

  function automatic void forget_frame();
    array_state = ARRAY_IDLE;
    pass_known = 0;
    pass_kind = 0;
    window_count = 0;
    exp_words.delete();
    exp_masks.delete();
    exp_tags.delete();
    frame_ends.delete();
    exp_index = 0;
    handshake_waiting = 0;
    for (int lane = 0; lane < 16 + loop_end_offset; lane++) begin
      lane_queue[lane].delete();
      special_last_kind[lane] = 0;
      special_after_kind[lane] = 0;
    end
  endfunction

  // rst_n alone, asserted now; the clock generator pulses div_sync inside it
  task automatic tdc_reset(real length_ns);
    hold_res_valid = res_valid;
    hold_res_data = res_data;
    hold_win_valid = win_valid;
    hold_win_data = win_data;
    hold_res_until = (pk_edge_at[tdc_edge % 16] ? tdc_edge : pk_launch_edge) + 2;
    hold_win_until = arr_edge + 4;
    hold_check_armed = 1;
    rst_n = 0;
    tdc_reset_fall_edge = tdc_edge;
    tdc_resets++;
    forget_frame();
    model_reset(tdc_edge);
    reset_mirror();
    cadence_from_edge = NEVER;
    align_from_edge = NEVER;
    div_sync_requests++;
    div_sync_not_before = tdc_edge + 8;
    #(length_ns);
    rst_n = 1;
    tdc_release_edge = tdc_edge + 3;
    cadence_from_edge = tdc_edge + 12;
    align_from_edge = tdc_edge + 12;
  endtask

  task automatic ring_reset(real length_ns);
    rst_ring_n = 0;
    ring_resets++;
    if (!ring_sending_in_reset)
      ring_tx.delete();
    #(length_ns);
    rst_ring_n = 1;
    ring_release_edge = ring_edge;
  endtask

  // The node drops every byte up to the third clk_ring edge after release, and then takes
  // only a packet that follows an edge with ring_in_valid low. The input is idle here, so
  // a request sent from the third edge on is taken.
  task automatic ring_wait_after_release();
    while (ring_edge < ring_release_edge + 3)
      @(posedge clk_ring);
  endtask

  // ------------------------------------------------------------------
  // frames
  // ------------------------------------------------------------------

  task automatic wait_edges(longint count);
    repeat (count) @(negedge clk_tdc);
  endtask

  task automatic wait_state(array_state_t state, longint limit);
    longint waited;
    waited = 0;
    while (array_state != state) begin
      @(negedge clk_tdc);
      waited++;
      if (waited > limit) begin
        fail($sformatf("time-out waiting for array state %s (in %s)", state.name(), array_state.name()));
        return;
      end
    end
  endtask

  task automatic start_frame(bit raw, bit continuous = 0);
    frames_wanted = frames_done + 1;
    reg_write(REG_CTRL, (continuous << 2) | (raw << 1) | 1);
  endtask

  task automatic wait_frames(int count, longint limit);
    longint waited;
    waited = 0;
    while (frames_done < count) begin
      @(negedge clk_tdc);
      waited++;
      if (waited > limit) begin
        fail($sformatf("time-out waiting for frame %0d (array state %s, %0d of %0d result words)", count,
                       array_state.name(), exp_index, exp_words.size()));
        return;
      end
    end
    note($sformatf("frame %0d done, %0d result words so far", frames_done, exp_index));
  endtask

  task automatic check_idle_status();
    int unsigned data;
    for (int tries = 0; tries < 20 + loop_end_offset; tries++) begin
      reg_read(REG_STATUS, data);
      if (data[2:0] == 0)
        break;
    end
    if (data[2:0] != 0)
      fail($sformatf("STATUS.PHASE is %0d after the last result word", data[2:0]));
    if (data[31:16] != 16'(exp_frames))
      fail($sformatf("STATUS.FRAMES is %0d, expected %0d", data[31:16], exp_frames));
  endtask

  longint lost_read_total;
  int unsigned lost_read [16];

  // Without lost_registers only BINNED and OUT_OF_WINDOW are read: when both are exact,
  // no timestamp can have been lost, and the run saves 16 ring accesses.
  task automatic check_counters(bit lost_registers = 1);
    int unsigned data;
    int unsigned lost_sum;
    lost_read_total = 0;
    for (int q = 0; q < 4 + loop_end_offset; q++) begin
      lost_sum = 0;
      for (int lane = 0; lane < 4 + loop_end_offset; lane++) begin
        if (!lost_registers)
          break;
        reg_read(lost_address(q, lane), data);
        lost_read[4 * q + lane] = data;
        lost_sum += data;
        if (longint'(data) != model_lost[4 * q + lane])
          fail($sformatf("LOST[%0d] of quadrant %0d is %0d, the lane model gives %0d", lane, q, data, model_lost[4 * q + lane]));
        if (!lossy_quadrant[q] && data != 0)
          fail($sformatf("LOST[%0d] of quadrant %0d is %0d", lane, q, data));
        if (lossy_quadrant[q] && data > offered[4 * q + lane])
          fail($sformatf("LOST[%0d] of quadrant %0d is %0d, more than the %0d offered", lane, q, data, offered[4 * q + lane]));
      end
      lost_read_total += lost_sum;
      reg_check(out_of_window_address(q), 32'(exp_out_of_window[q]));
      reg_read(binned_address(q), data);
      if (lossy_quadrant[q]) begin
        if (lost_sum == 0)
          fail($sformatf("quadrant %0d lost nothing in a run that overflows its lane FIFOs", q));
        if (longint'(data) + lost_sum != exp_binned[q])
          fail($sformatf("quadrant %0d: BINNED %0d + LOST %0d is not the %0d expected", q, data, lost_sum, exp_binned[q]));
      end else if (longint'(data) != exp_binned[q]) begin
        fail($sformatf("BINNED of quadrant %0d is %0d, expected %0d", q, data, exp_binned[q]));
        for (int lane = 0; lane < 4 && !lost_registers; lane++) begin
          reg_read(lost_address(q, lane), data);
          note($sformatf("LOST[%0d] of quadrant %0d is %0d", lane, q, data));
        end
      end
    end
  endtask

  task automatic clear_counters();
    for (int q = 0; q < 4 + loop_end_offset; q++) begin
      for (int lane = 0; lane < 4 + loop_end_offset; lane++)
        reg_write(lost_address(q, lane), 1);
      reg_write(out_of_window_address(q), 1);
      reg_write(binned_address(q), 1);
      lossy_quadrant[q] = 0;
    end
    for (int lane = 0; lane < 16 + loop_end_offset; lane++)
      offered[lane] = 0;
  endtask

  task automatic check_fine_segments(int first, int count);
    for (int zone = first; zone < first + count; zone++)
      reg_check(fine_seg_address(zone), fine_seg_value(zone), exp_active[zone] ? 32'hFFFF_FFFF : 32'h0100_0000);
  endtask

  // ------------------------------------------------------------------
  // stimulus plans
  // ------------------------------------------------------------------

  function automatic void clear_plan();
    for (int lane = 0; lane < 16 + loop_end_offset; lane++)
      lane_queue[lane].delete();
  endfunction

  function automatic int pick_lane(int zone, int lane);
    return (lane >= 0) ? lane : 4 * (zone / 64) + urand(4);
  endfunction

  function automatic void plan_coarse(int zone, int index, int count, int lane = -1);
    for (int i = 0; i < count + loop_end_offset; i++)
      lane_queue[pick_lane(zone, lane)].push_back(item(zone, index, 1));
  endfunction

  function automatic void plan_fine(int zone, int index, int count, int lane = -1);
    for (int i = 0; i < count + loop_end_offset; i++)
      lane_queue[pick_lane(zone, lane)].push_back(item(zone, index, 2));
  endfunction

  function automatic void plan_time(int zone, int tdc_time, int count, int lane = -1);
    for (int i = 0; i < count + loop_end_offset; i++)
      lane_queue[pick_lane(zone, lane)].push_back(item(zone, tdc_time));
  endfunction

  function automatic void plan_idle(int lane, int cycles);
    for (int i = 0; i < cycles + loop_end_offset; i++)
      lane_queue[lane].push_back(0);
  endfunction

  // pad lanes first..last to one length, so that the next entries go out together
  function automatic void plan_align(int first, int last);
    int longest;
    longest = 0;
    for (int lane = first; lane <= last; lane++)
      if (lane_queue[lane].size() > longest)
        longest = lane_queue[lane].size();
    for (int lane = first; lane <= last; lane++)
      plan_idle(lane, longest - lane_queue[lane].size());
  endfunction

  function automatic void plan_shuffle();
    for (int lane = 0; lane < 16 + loop_end_offset; lane++) begin
      for (int i = lane_queue[lane].size() - 1; i > 0; i--) begin
        int j;
        int unsigned entry;
        j = urand(i + 1);
        entry = lane_queue[lane][i];
        lane_queue[lane][i] = lane_queue[lane][j];
        lane_queue[lane][j] = entry;
      end
    end
  endfunction

  // an idle slot after every entry, which halves the occupancy of a paced plan
  function automatic void plan_spread(int percent);
    for (int lane = 0; lane < 16 + loop_end_offset; lane++) begin
      int unsigned spread [$];
      foreach (lane_queue[lane][i]) begin
        spread.push_back(lane_queue[lane][i]);
        while (urand(100) >= percent)
          spread.push_back(0);
      end
      lane_queue[lane] = spread;
    end
  endfunction

  function automatic int plan_length();
    int longest;
    longest = 0;
    for (int lane = 0; lane < 16 + loop_end_offset; lane++)
      if (lane_queue[lane].size() > longest)
        longest = lane_queue[lane].size();
    return longest;
  endfunction

  // coarse bins of a zone whose low edge lies inside the time range; a window
  // that starts late holds fewer than 32
  function automatic int bins_in_range(int zone);
    int kept;
    kept = 0;
    for (int i = 0; i < 32 + loop_end_offset; i++)
      if (mirror_cstart[zone] + (i << mirror_cshift[zone]) < 16384)
        kept++;
    return kept;
  endfunction

  // a flat top of the given width and height, starting at bin first
  function automatic void plan_hump(int zone, int first, int width, int height);
    for (int i = first; i < first + width && i < 32; i++)
      if (mirror_cstart[zone] + (i << mirror_cshift[zone]) < 16384)
        plan_coarse(zone, i, height);
  endfunction

  // ------------------------------------------------------------------
  // cases written by the model (tests/cases)
  // ------------------------------------------------------------------

  int unsigned case_words [0:32767];
  int case_at;
  int unsigned case_windows [256];
  int unsigned case_fine_seg [256];
  int unsigned case_records [$];
  int case_fine_entries [$];

  function automatic int unsigned case_next();
    return case_words[case_at++];
  endfunction

  // header, windows to program, coarse plan; the fine plan is kept for later
  task automatic load_case(string path);
    int count;
    for (int i = 0; i < 32768 + loop_end_offset; i++)
      case_words[i] = 32'hFFFF_FFFF;
    $readmemh(path, case_words);
    case_at = 0;
    if (case_next() != 32'h485A_C0DE) begin
      fail($sformatf("%s is not a case file", path));
      return;
    end
    reg_write(REG_THRESHOLD, case_next());
    begin
      int coarse_cycles;
      int fine_cycles;
      coarse_cycles = case_next();
      fine_cycles = case_next();
      set_pass_lengths(coarse_cycles, fine_cycles);
    end
    count = case_next();
    for (int i = 0; i < count + loop_end_offset; i++) begin
      int unsigned entry;
      entry = case_next();
      reg_write(window_address(entry[31:24]), entry[23:0]);
    end
    clear_plan();
    count = case_next();
    for (int i = 0; i < count + loop_end_offset; i++) begin
      int unsigned entry;
      int number;
      entry = case_next();
      number = case_next();
      if (entry[15])
        plan_time(entry[23:16], entry[13:0], number);
      else
        plan_coarse(entry[23:16], entry[13:0], number);
    end
    case_fine_entries.delete();
    count = case_next();
    for (int i = 0; i < 2 * count; i++)
      case_fine_entries.push_back(case_next());
    for (int zone = 0; zone < 256 + loop_end_offset; zone++)
      case_windows[zone] = case_next();
    for (int zone = 0; zone < 256 + loop_end_offset; zone++)
      case_fine_seg[zone] = case_next();
    case_records.delete();
    count = case_next();
    for (int i = 0; i < count + loop_end_offset; i++)
      case_records.push_back(case_next());
  endtask

  localparam int FINE_BY_TEST = 0;
  localparam int FINE_SMALL = 1;
  localparam int FINE_CASE = 2;
  int fine_recipe = FINE_BY_TEST;

  function automatic void plan_fine_recipe();
    if (fine_recipe == FINE_SMALL)
      plan_small_fine();
    else if (fine_recipe == FINE_CASE)
      plan_case_fine();
  endfunction

  function automatic void plan_case_fine();
    for (int i = 0; i < case_fine_entries.size(); i += 2) begin
      int unsigned entry;
      entry = case_fine_entries[i];
      if (entry[15])
        plan_time(entry[23:16], entry[13:0], case_fine_entries[i + 1]);
      else
        plan_fine(entry[23:16], entry[13:0], case_fine_entries[i + 1]);
    end
    plan_shuffle();
  endfunction

  // the bench's own scoreboard against the model's words
  function automatic void cross_check_windows();
    int differences;
    differences = 0;
    for (int zone = 0; zone < 256 + loop_end_offset; zone++) begin
      if (exp_window[zone] != case_windows[zone] || fine_seg_value(zone) != case_fine_seg[zone]) begin
        differences++;
        if (differences <= 4)
          fail($sformatf("scoreboard and model disagree on zone %0d: window %08h / %08h, FINE_SEG %08h / %08h", zone,
                         exp_window[zone], case_windows[zone], fine_seg_value(zone), case_fine_seg[zone]));
      end
    end
    if (differences == 0)
      note("scoreboard windows and segments agree with the model");
  endfunction

  function automatic void cross_check_records(int first);
    int differences;
    differences = 0;
    if (exp_words.size() - first != case_records.size())
      fail($sformatf("scoreboard expects %0d result words, the model %0d", exp_words.size() - first, case_records.size()));
    for (int i = 0; i < case_records.size() && first + i < exp_words.size(); i++) begin
      if (((exp_words[first + i] ^ case_records[i]) & exp_masks[first + i]) != 0) begin
        differences++;
        if (differences <= 4)
          fail($sformatf("scoreboard and model disagree on result word %0d: %08h / %08h", i, exp_words[first + i], case_records[i]));
      end
    end
    if (differences == 0)
      note($sformatf("scoreboard result words agree with the model (%0d words)", case_records.size()));
  endfunction

  // one frame of a case file, checked three ways
  task automatic run_case(string path, bit raw);
    int first_word;
    load_case(path);
    traffic = TRAFFIC_QUEUE;
    lane_paced = 0;
    lane_occupancy = 35;
    plan_shuffle();
    fine_recipe = FINE_CASE;
    start_frame(raw);
    wait_state(ARRAY_ALLOCATE, 4 * mirror_coarse_cycles + 20000);
    cross_check_windows();
    first_word = exp_words.size();
    wait_state(ARRAY_RESULTS, 4 * mirror_fine_cycles + 20000);
    cross_check_records(first_word);
    wait_frames(frames_wanted, 200000);
  endtask

  // ------------------------------------------------------------------
  // runs
  // ------------------------------------------------------------------

  task automatic power_up();
    rst_n = 1;
    rst_ring_n = 1;
    div_sync = 0;
    ts_valid = 0;
    ts_zone = 0;
    ts_time = 0;
    res_ready = 1;
    ring_in_valid = 0;
    ring_in_data = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    reset_mirror();
    forget_frame();
    for (int lane = 0; lane < 16 + loop_end_offset; lane++)
      offered[lane] = 0;
    for (int q = 0; q < 4 + loop_end_offset; q++)
      binned_total[q] = 0;
    for (int slot = 0; slot < 16 + loop_end_offset; slot++) begin
      history_edge[slot] = -1;
      pk_edge_at[slot] = 0;
    end
    frames_done = 0;
    frames_seen = 0;
    words_taken = 0;
    tdc_reset_fall_edge = 0;
    tdc_release_edge = NEVER;

    // The clocks run from a random state before both resets are asserted. Asserted from
    // time 0, a reset synchronizer that starts at 0 gives no edge, and flops behind a
    // closed clock gate would then never see their reset in simulation.
    // Until that first reset the state is arbitrary, so the SRAM wrappers'
    // rule against a read and a write of one word on one edge holds only
    // from the reset on. Ports are judged from the first edge of their clock
    // after the assertion, as after any later reset.
    $assertoff(0, dut);
    wait (settings_ready);
    #150.0;
    rst_n = 0;
    tdc_reset_fall_edge = tdc_edge;
    model_reset(tdc_edge);
    $asserton(0, dut);
    rst_ring_n = 0;
    // The pulse waits 8 edges, as in tdc_reset. The hub misses a pulse
    // captured on the first edge of the reset, before its synchronizer shows
    // it, and its phase counter then stays unknown in a gate-level replay.
    div_sync_requests = 1;
    div_sync_not_before = tdc_edge + 8;
    #300.0;
    rst_ring_n = 1;
    ring_release_edge = ring_edge;
    ring_live = 1;
    #(TDC_RESET_NS);
    rst_n = 1;
    tdc_release_edge = tdc_edge + 3;
    cadence_from_edge = tdc_edge + 12;
    align_from_edge = tdc_edge + 12;
    ring_wait_after_release();
    wait_edges(16);
  endtask

  // sustained load: a timestamp on each lane at each edge of both passes with probability
  // one half, zone and time uniform within the windows
  localparam int WORKLOAD_BLOCK_CYCLES = 2048;
  localparam int WORKLOAD_BLOCKS = 20;

  function automatic longint model_lost_total();
    longint total;
    total = 0;
    for (int lane = 0; lane < 16 + loop_end_offset; lane++)
      total += model_lost[lane];
    return total;
  endfunction

  // One long frame, not several short ones, because the power run takes its full-load
  // window from the first coarse pass and its idle window from the end of the first frame.
  task automatic run_workload();
    longint lost_before;
    longint lost_now;
    int lossy_blocks;
    longint offered_total;
    longint binned_sum;
    longint out_of_window_sum;
    longint lane_edges;
    reg_write(REG_THRESHOLD, 2);
    set_pass_lengths(WORKLOAD_BLOCKS * WORKLOAD_BLOCK_CYCLES, WORKLOAD_BLOCKS * WORKLOAD_BLOCK_CYCLES);
    for (int q = 0; q < 4 + loop_end_offset; q++) begin
      set_window(64 * q + 5, 1000 + 97 * q, 4);
      set_window(64 * q + 22, 8000, 6 + q % 2);
      set_window(64 * q + 41, 15000, 3);
      set_window(64 * q + 63, 16000, 9);
    end
    traffic = TRAFFIC_UNIFORM;
    pass_edges = 0;
    start_frame(0);

    // loss in each block of 2,048 pass edges, once the lane model has stepped through it
    lossy_blocks = 0;
    lost_before = 0;
    for (int pass = 1; pass <= 2; pass++) begin
      wait_state(pass == 1 ? ARRAY_COARSE : ARRAY_FINE, 40000);
      for (int block = 0; block < WORKLOAD_BLOCKS + loop_end_offset; block++) begin
        while (model_edge < pass_first + longint'(WORKLOAD_BLOCK_CYCLES) * (block + 1))
          wait_edges(1);
        lost_now = model_lost_total();
        if (lost_now != lost_before) begin
          lossy_blocks++;
          note($sformatf("workload: %s pass edges %0d to %0d lost %0d timestamps", pass == 1 ? "coarse" : "fine",
                         WORKLOAD_BLOCK_CYCLES * block, WORKLOAD_BLOCK_CYCLES * (block + 1) - 1, lost_now - lost_before));
        end
        lost_before = lost_now;
      end
    end
    wait_frames(frames_wanted, 200000);
    traffic = TRAFFIC_NONE;

    // counters, with the lane model's loss allowed where it has any
    for (int q = 0; q < 4 + loop_end_offset; q++)
      lossy_quadrant[q] = model_lost[4 * q] + model_lost[4 * q + 1] + model_lost[4 * q + 2] + model_lost[4 * q + 3] > 0;
    check_idle_status();
    check_counters();

    offered_total = 0;
    for (int lane = 0; lane < 16 + loop_end_offset; lane++)
      offered_total += offered[lane];
    binned_sum = 0;
    out_of_window_sum = 0;
    for (int q = 0; q < 4 + loop_end_offset; q++) begin
      binned_sum += exp_binned[q];
      out_of_window_sum += exp_out_of_window[q];
    end
    lane_edges = 16 * pass_edges;
    $display("FIGURE lane_occupancy_pct %0d", (100 * offered_total + lane_edges / 2) / (lane_edges > 0 ? lane_edges : 1));
    $display("FIGURE lost_timestamps %0d", lost_read_total);
    note($sformatf("workload: %0d timestamps offered in %0d lane-edges of the passes, %0d in window, %0d lost",
                   offered_total, lane_edges, binned_sum, lost_read_total));
    note($sformatf("workload: %0d of %0d blocks of %0d pass edges lost timestamps", lossy_blocks, 2 * WORKLOAD_BLOCKS,
                   WORKLOAD_BLOCK_CYCLES));
    if (out_of_window_sum != 0)
      fail($sformatf("stimulus plan: %0d workload timestamps fell outside their windows", out_of_window_sum));
    if (lost_read_total != 0)
      fail($sformatf("workload: %0d of %0d timestamps lost at 50%% lane occupancy", lost_read_total, offered_total));
  endtask

  // bursts, back-to-back updates, full FIFOs and saturation
  task automatic run_burst();
    int unsigned lost_after_coarse [4];
    fine_recipe = FINE_BY_TEST;
    reg_write(REG_THRESHOLD, 8);

    // coarse humps for 128-bin segments, a 16-lane burst and an overflow in quadrant 3
    clear_plan();
    for (int q = 0; q < 4 + loop_end_offset; q++)
      for (int z = 0; z < 4 + loop_end_offset; z++)
        plan_hump(64 * q + z, 8, 16, 8);
    plan_shuffle();
    plan_spread(50);
    plan_align(0, 15);
    for (int lane = 0; lane < 16 + loop_end_offset; lane++)
      plan_coarse(64 * (lane / 4) + 10, 5, 8, lane);
    plan_idle(0, 64);
    plan_align(0, 15);
    for (int lane = 12; lane < 16 + loop_end_offset; lane++)
      plan_coarse(192 + 20, 7, 300, lane);
    plan_idle(0, 200);
    plan_align(0, 15);
    lossy_quadrant[3] = 1;
    set_pass_lengths(plan_length() + 8, 65540 + 1000 + 400);
    traffic = TRAFFIC_QUEUE;
    lane_paced = 1;
    start_frame(1);

    wait_state(ARRAY_WINDOWS_DONE, 40000);
    for (int q = 0; q < 4 + loop_end_offset; q++) begin
      for (int z = 0; z < 4 + loop_end_offset; z++) begin
        if (!captured_active[64 * q + z] || captured_size[64 * q + z] != 8)
          fail($sformatf("zone %0d did not get the 8 granules that the burst plan needs", 64 * q + z));
      end
    end
    clear_plan();
    for (int q = 0; q < 4 + loop_end_offset; q++) begin
      for (int l = 0; l < 4 + loop_end_offset; l++) begin
        int lane;
        int zone;
        lane = 4 * q + l;
        zone = 64 * q + l;
        plan_fine(zone, 10 + l, 12, lane);
        plan_idle(lane, 4);
        for (int i = 0; i < 12 + loop_end_offset; i++) begin
          plan_fine(zone, 20 + l, 1, lane);
          plan_idle(lane, 1);
        end
        plan_idle(lane, 4);
        for (int i = 0; i < 12 + loop_end_offset; i++) begin
          plan_fine(zone, 30, 1, lane);
          plan_fine(zone, 31, 1, lane);
        end
        plan_idle(lane, 4);
        for (int i = 0; i < 8 + loop_end_offset; i++) begin
          plan_fine(zone, 40, 1, lane);
          plan_idle(lane, 1);
          plan_fine(zone, 41, 1, lane);
          plan_idle(lane, 1);
        end
        plan_idle(lane, 4);
        for (int i = 0; i < 6 + loop_end_offset; i++) begin
          plan_fine(zone, 50 + 2 * (i % 2), 1, lane);
          plan_idle(lane, 2);
        end
      end
      plan_align(4 * q, 4 * q + 3);
      for (int i = 0; i < 6 + loop_end_offset; i++) begin
        plan_fine(64 * q, 60, 1, 4 * q);
        plan_fine(64 * q, 60, 1, 4 * q + 1);
        plan_fine(64 * q + 2, 70, 1, 4 * q + 2);
        plan_fine(64 * q + 2, 71, 1, 4 * q + 3);
      end
    end
    plan_idle(0, 8);
    plan_align(0, 15);
    for (int lane = 0; lane < 16 + loop_end_offset; lane++)
      plan_fine(64 * (lane / 4) + 1, 90, 8, lane);
    plan_idle(0, 40);
    plan_align(0, 15);
    for (int lane = 0; lane < 16 + loop_end_offset; lane++)
      for (int i = 0; i < 64 + loop_end_offset; i++)
        plan_fine(64 * (lane / 4) + lane % 4, 8 * urand(12) + urand(2), 1, lane);

    // then each half of word 48 of a segment saturates, every increment forwarded, one bank per lane
    plan_idle(0, 16);
    plan_align(0, 15);
    for (int q = 0; q < 4 + loop_end_offset; q++) begin
      int zone;
      zone = 64 * q;
      for (int i = 0; i < 500 + loop_end_offset; i++) begin
        plan_fine(zone, 96, 1, 4 * q);
        plan_fine(zone, 97, 1, 4 * q);
      end
      plan_fine(zone, 96, 65100, 4 * q);
      for (int i = 0; i < 150 + loop_end_offset; i++) begin
        plan_fine(zone + 1, 96, 1, 4 * q + 1);
        plan_fine(zone + 1, 97, 1, 4 * q + 1);
      end
      plan_fine(zone + 1, 97, 65540, 4 * q + 1);
      plan_fine(zone + 2, 97, 1, 4 * q + 2);
      plan_fine(zone + 2, 96, 65534, 4 * q + 2);
      plan_fine(zone + 3, 96, 2, 4 * q + 3);
      plan_fine(zone + 3, 97, 65535, 4 * q + 3);
    end
    if (plan_length() + 8 > mirror_fine_cycles)
      fail("stimulus plan: the burst fine plan does not fit in FINE_CYCLES");
    wait_state(ARRAY_FINE, 20000);
    for (int lane = 12; lane < 16 + loop_end_offset; lane++)
      reg_read(lost_address(3, lane - 12), lost_after_coarse[lane - 12]);
    wait_state(ARRAY_RESULTS, 200000);
    for (int zone = 0; zone < 256 + loop_end_offset; zone += 64) begin
      if (fine_hist[zone][96] != 65535 || fine_hist[zone + 1][97] != 65535 || fine_hist[zone + 2][96] != 65534 || fine_hist[zone + 3][97] != 65535)
        fail("stimulus plan: the saturation counts were not offered as planned");
    end
    wait_frames(frames_wanted, 200000);
    check_idle_status();
    for (int lane = 0; lane < 4 + loop_end_offset; lane++)
      reg_check(lost_address(3, lane), lost_after_coarse[lane]);
    check_counters();
  endtask

  // raw stream: ends of the time range, then one hot bin in every zone
  task automatic run_raw();
    run_case("tests/cases/raw_ends.hex", 1);
    check_idle_status();

    // every lane at full rate, lane l carrying the zones 4k + l, so each lane has its own bank
    fine_recipe = FINE_BY_TEST;
    for (int zone = 0; zone < 256 + loop_end_offset; zone++)
      set_window_if_needed(zone);
    reg_write(REG_THRESHOLD, 8);
    clear_plan();
    for (int lane = 0; lane < 16 + loop_end_offset; lane++)
      for (int i = 0; i < 512 + loop_end_offset; i++)
        plan_coarse(64 * (lane / 4) + 4 * urand(16) + lane % 4, 13, 1, lane);
    set_pass_lengths(512 + 8, 256 + 8);
    traffic = TRAFFIC_QUEUE;
    lane_paced = 1;
    start_frame(1);
    wait_state(ARRAY_WINDOWS_DONE, 40000);
    clear_plan();
    for (int lane = 0; lane < 16 + loop_end_offset; lane++) begin
      for (int i = 0; i < 256 + loop_end_offset; i++) begin
        int zone;
        zone = 64 * (lane / 4) + 4 * urand(16) + lane % 4;
        if (captured_active[zone])
          plan_fine(zone, 6, 1, lane);
        else
          plan_idle(lane, 1);
      end
    end
    wait_frames(frames_wanted, 200000);
    check_idle_status();
    check_counters();
    note($sformatf("hot bin in every zone at full lane rate: %0d timestamps lost", lost_read_total));
  endtask

  task automatic set_window_if_needed(int zone);
    if (mirror_cstart[zone] != 0 || mirror_cshift[zone] != 9)
      set_window(zone, 0, 9);
  endtask

  // allocation: the model's case, then widths chosen here
  task automatic run_allocate();
    run_case("tests/cases/allocate_widths.hex", 0);
    check_idle_status();
    for (int zone = 0; zone < 64 + loop_end_offset; zone += 4)
      check_fine_segments(zone + zone / 16, 1);
    for (int q = 1; q < 4 + loop_end_offset; q++) begin
      check_fine_segments(64 * q + 7, 1);
      check_fine_segments(64 * q + 63, 1);
    end

    // frame 2: quadrants 0 and 1 at random widths, 2 all at w = 3, 3 seventeen zones asking 8.
    // Seven rounds take 119 granules, so the pool runs out in the last round and only the
    // first 9 of the 17 zones get their eighth granule.
    fine_recipe = FINE_BY_TEST;
    reg_write(REG_THRESHOLD, 3);
    clear_plan();
    // Each hump lies wholly inside the bins that its zone's window keeps in
    // the time range: a window that the case starts late has fewer than 32,
    // and a hump drawn past them would leave its zone without a return.
    for (int z = 0; z < 64 + loop_end_offset; z++) begin
      int width;
      int first;
      int kept;
      kept = bins_in_range(z);
      width = 1 + urand(kept);
      first = urand(kept + 1 - width);
      plan_hump(z, first, width, 3 + urand(2));
      plan_hump(64 + z, urand(bins_in_range(64 + z) < 17 ? 1 : bins_in_range(64 + z) - 16), 1 + urand(16), 3);
      plan_hump(128 + z, urand(bins_in_range(128 + z) - 2), 3, 3);
      if (z % 3 == 0 && z < 51)
        plan_hump(192 + z, 4, 15 + urand(10), 3);
      else if (z % 3 == 1)
        plan_coarse(192 + z, urand(bins_in_range(192 + z)), 2);
    end
    plan_shuffle();
    traffic = TRAFFIC_QUEUE;
    lane_paced = 0;
    lane_occupancy = 35;
    set_pass_lengths(plan_length() * 100 / 30 + 64, 600);
    start_frame(0);
    wait_state(ARRAY_WINDOWS_DONE, 40000);
    for (int z = 0; z < 64 + loop_end_offset; z++) begin
      if (!exp_active[z])
        fail($sformatf("zone %0d has a return and no segment", z));
      if (exp_size[128 + z] != 2)
        fail($sformatf("zone %0d should hold 2 granules", 128 + z));
    end
    for (int k = 0; k < 17; k++)
      if (exp_size[192 + 3 * k] != (k < 9 ? 8 : 7))
        fail($sformatf("stimulus plan: zone %0d holds %0d granules in the scoreboard", 192 + 3 * k, exp_size[192 + 3 * k]));
    clear_plan();
    for (int zone = 0; zone < 256 + loop_end_offset; zone++) begin
      if (captured_active[zone]) begin
        int peak;
        peak = urand(16 * captured_size[zone]);
        plan_fine(zone, peak, 3);
        if (peak > 0)
          plan_fine(zone, peak - 1, 1);
        plan_fine(zone, urand(16 * captured_size[zone]), 1);
      end
    end
    plan_shuffle();
    wait_frames(frames_wanted, 200000);
    check_idle_status();
    check_fine_segments(0, 2);
    check_fine_segments(63, 1);
    check_fine_segments(128, 2);
    check_fine_segments(192, 7);
    check_counters(0);
  endtask

  // a small frame with returns in a few zones of every quadrant
  function automatic void plan_small_frame(int zones_per_quadrant);
    clear_plan();
    for (int q = 0; q < 4 + loop_end_offset; q++)
      for (int i = 0; i < zones_per_quadrant; i++)
        plan_hump(64 * q + 7 * i + q, urand(28), 1 + urand(4), 9);
    plan_shuffle();
  endfunction

  function automatic void plan_small_fine();
    clear_plan();
    for (int zone = 0; zone < 256 + loop_end_offset; zone++) begin
      if (captured_active[zone]) begin
        plan_fine(zone, 5 + urand(6), 4);
        plan_fine(zone, urand(16 * captured_size[zone]), 2);
      end
    end
    plan_time(0, 100, 3);
    plan_shuffle();
  endfunction

  task automatic small_frame(bit raw, int zones_per_quadrant);
    plan_small_frame(zones_per_quadrant);
    traffic = TRAFFIC_QUEUE;
    lane_paced = 0;
    lane_occupancy = 35;
    fine_recipe = FINE_SMALL;
    start_frame(raw);
  endtask

  task automatic check_forwarding(logic [55:0] packet);
    logic [55:0] expected;
    int waited;
    expected = packet;
    if (!packet[55])
      expected[51:48] = packet[51:48] - 1;
    ring_send(packet);
    waited = 0;
    while (ring_rx.size() == 0 && waited < 60) begin
      ring_wait_ticks(1);
      waited++;
    end
    if (ring_rx.size() == 0) begin
      fail($sformatf("packet %014h was not forwarded", packet));
      return;
    end
    if (ring_rx[0] !== expected)
      fail($sformatf("packet %014h left as %014h, expected %014h", packet, ring_rx[0], expected));
    void'(ring_rx.pop_front());
  endtask

  // With test_mode at 1 every register runs on scan_clk and every clock gate is open,
  // so the ring node still forwards a packet, now on scan_clk edges. Registers that hold
  // through a closed gate do not hold then, so no register access is made. Both resets
  // follow, because the clock roots switched under running logic.
  task automatic check_test_clock();
    logic [55:0] packet;
    logic [55:0] received;
    int count;
    packet = {1'b0, 1'b1, 2'b00, 4'd5, 16'h1234, 32'h89AB_CDEF};
    cadence_from_edge = NEVER;
    align_from_edge = NEVER;
    ring_on_scan_clock = 1;
    @(negedge scan_clk);
    ring_in_valid = 0;
    test_mode = 1;
    repeat (4) @(negedge scan_clk);
    received = 0;
    count = 0;
    fork
      for (int i = 6; i >= 0; i--) begin
        ring_in_valid = 1;
        ring_in_data = packet[8 * i +: 8];
        @(negedge scan_clk);
        ring_in_valid = 0;
      end
      for (int cycle = 0; cycle < 12; cycle++) begin
        @(posedge scan_clk);
        #1.0;
        if (ring_out_valid === 1'b1) begin
          received = {received[47:0], ring_out_data};
          count++;
        end
      end
    join
    if (count != 7 || received !== {packet[55:52], 4'd4, packet[47:0]})
      fail($sformatf("test_mode 1: packet %014h left as %014h after %0d bytes on scan_clk", packet, received, count));
    test_mode = 0;
    ring_on_scan_clock = 0;
    fork
      tdc_reset(TDC_RESET_NS);
      ring_reset(RING_RESET_NS);
    join
    ring_wait_after_release();
    wait_edges(16);
  endtask

  // registers: read-back between frames, refusals, accesses during a frame, forwarding
  task automatic run_config();
    int unsigned data;
    int unsigned values [2];
    int zones [2] = '{0, 63};
    longint binned_before;
    longint binned_after;

    check_test_clock();
    reg_check(REG_ID, ID_VALUE);
    reg_check(REG_STATUS, 0);
    reg_check(REG_CTRL, 0);
    reg_check(REG_THRESHOLD, 8);
    reg_check(REG_COARSE_CYCLES, 2048);
    reg_check(REG_FINE_CYCLES, 2048);

    // every quadrant with its root gate closed
    for (int q = 0; q < 4 + loop_end_offset; q++) begin
      wait_edges(20);
      for (int i = 0; i < 2; i++) begin
        values[i] = ((3 + urand(7)) << 16) | urand(16384);
        reg_write(window_address(64 * q + zones[i]), values[i]);
      end
      for (int i = 0; i < 2; i++)
        reg_check(window_address(64 * q + zones[i]), values[i]);
      reg_check(window_address(64 * q + 17 + q), COARSE_WIN_RESET);
      reg_check(fine_seg_address(64 * q + 63 - q), 0);
      reg_check(lost_address(q, q), 0);
      reg_check(out_of_window_address(q), 0);
      reg_check(binned_address(q), 0);
      reg_write(binned_address(q), 32'hFFFF_FFFF);
    end
    reg_write(window_address(130), 32'hFFF3_C123);
    reg_check(window_address(130), 32'h0003_0123);
    reg_write(REG_THRESHOLD, 32'h0001_0005);
    reg_check(REG_THRESHOLD, 5);
    reg_write(REG_CTRL, 32'hFFFF_FFF8);
    reg_check(REG_CTRL, 0);
    reg_check(REG_STATUS, 0);

    // refusals, none with an effect
    reg_write(REG_ID, 0, STATUS_REFUSED);
    reg_write(REG_STATUS, 7, STATUS_REFUSED);
    reg_write(fine_seg_address(70), 32'h0100_0000, STATUS_REFUSED);
    reg_write(32'h0018, 1, STATUS_REFUSED);
    reg_read(32'h0018, data, STATUS_REFUSED);
    reg_read(32'h0FFC, data, STATUS_REFUSED);
    reg_read(32'h1218, data, STATUS_REFUSED);
    reg_write(32'h23FC, 1, STATUS_REFUSED);
    reg_read(32'h5000, data, STATUS_REFUSED);
    reg_read(32'hF000, data, STATUS_REFUSED);
    reg_write(window_address(65), 32'h0002_0100, STATUS_REFUSED);
    reg_write(window_address(65), 32'h000A_0100, STATUS_REFUSED);
    reg_write(window_address(65), 32'h000F_0100, STATUS_REFUSED);
    reg_check(window_address(65), mirror_cshift[65] << 16 | mirror_cstart[65]);
    reg_write(REG_COARSE_CYCLES, 0, STATUS_REFUSED);
    reg_write(REG_FINE_CYCLES, 32'h0100_0000, STATUS_REFUSED);
    reg_check(REG_COARSE_CYCLES, 2048);
    reg_check(REG_FINE_CYCLES, 2048);
    reg_check(fine_seg_address(70), 0);

    // a frame, with accesses while it runs
    reg_write(REG_THRESHOLD, 8);
    set_pass_lengths(700, 400);
    plan_small_frame(6);
    traffic = TRAFFIC_QUEUE;
    lane_paced = 0;
    lane_occupancy = 30;
    fine_recipe = FINE_SMALL;
    start_frame(0);
    wait_state(ARRAY_COARSE, 20000);
    reg_check(REG_STATUS, 2, 32'h7);
    reg_check(REG_CTRL, 0);
    reg_write(REG_CTRL, 1, STATUS_REFUSED);
    reg_write(window_address(64 + 7), 32'h0003_0000, STATUS_REFUSED);
    reg_write(window_address(3), 32'h0005_1000, STATUS_REFUSED);
    reg_check(window_address(64 + 7), mirror_cshift[64 + 7] << 16 | mirror_cstart[64 + 7]);
    reg_check(lost_address(2, 1), 0);

    // clear against increment: the count restarts somewhere inside the access
    binned_before = binned_total[1];
    reg_write(binned_address(1), 0);
    binned_after = binned_total[1];
    wait_state(ARRAY_ALLOCATE, 20000);
    wait_edges(64);
    reg_read(binned_address(1), data);
    if (longint'(data) > binned_total[1] - binned_before || longint'(data) < binned_total[1] - binned_after)
      fail($sformatf("BINNED of quadrant 1 after a clear in the pass is %0d, outside %0d to %0d", data,
                     binned_total[1] - binned_after, binned_total[1] - binned_before));
    exp_binned[1] = data;
    reg_read(REG_STATUS, data);
    if (data[2:0] != 3 && data[2:0] != 4)
      fail($sformatf("STATUS.PHASE is %0d between the passes", data[2:0]));
    wait_state(ARRAY_FINE, 20000);
    reg_check(REG_STATUS, 5, 32'h7);
    reg_check(window_address(3), mirror_cshift[3] << 16 | mirror_cstart[3]);
    check_forwarding({1'b0, 1'b1, 2'b00, 4'd3, 16'h0004, 32'h0000_0001});
    wait_frames(frames_wanted, 200000);
    check_idle_status();

    // a second frame still uses the windows that were refused mid-frame
    wait_edges(50);
    small_frame(1, 4);
    wait_frames(frames_wanted, 200000);
    check_idle_status();
    check_counters(0);

    // frame settings are refused while a frame runs, and CONTINUOUS is taken
    set_pass_lengths(6000, 400);
    wait_edges(50);
    small_frame(0, 1);
    wait_state(ARRAY_COARSE, 20000);
    reg_write(REG_THRESHOLD, 3, STATUS_REFUSED);
    reg_write(REG_COARSE_CYCLES, 900, STATUS_REFUSED);
    reg_write(REG_FINE_CYCLES, 500, STATUS_REFUSED);
    reg_write(REG_CTRL, 2, STATUS_REFUSED);
    reg_write(REG_CTRL, 4);
    reg_check(REG_CTRL, 4);
    reg_write(REG_CTRL, 0);
    reg_check(REG_THRESHOLD, 8);
    reg_check(REG_COARSE_CYCLES, 6000);
    reg_check(REG_FINE_CYCLES, 400);
    reg_check(REG_STATUS, 2, 32'h7);
    wait_frames(frames_wanted, 200000);
    check_idle_status();

    // forwarding: hop counts, responses, and a packet queued behind this node's response
    for (int hop = 1; hop < 16 + loop_end_offset; hop += 2)
      check_forwarding({1'b0, 1'(urand(2)), 2'b00, 4'(hop), 16'(urand(65536)), random32()});
    check_forwarding({1'b1, 1'b0, 2'b10, 4'd0, 16'h1234, 32'hCAFE_F00D});
    check_forwarding({1'b1, 1'b1, 2'b01, 4'd9, 16'hFFFF, 32'h0000_0000});
    for (int gap = 0; gap < 6 + loop_end_offset; gap++) begin
      logic [55:0] passing;
      bit seen_response;
      bit seen_passing;
      passing = {1'b0, 1'b0, 2'b00, 4'd2, 16'h0008, random32()};
      ring_send(request_packet(0, REG_ID, 0, 0));
      for (int i = 0; i < gap; i++)
        ring_tx.push_back(9'h000);
      ring_send(passing);
      seen_response = 0;
      seen_passing = 0;
      for (int waited = 0; waited < 80 && !(seen_response && seen_passing); waited++) begin
        ring_wait_ticks(1);
        while (ring_rx.size() > 0) begin
          logic [55:0] packet;
          packet = ring_rx.pop_front();
          if (packet == {1'b1, 1'b0, 2'b00, 4'd0, 16'h0000, ID_VALUE})
            seen_response = 1;
          else if (packet == {passing[55:52], 4'd1, passing[47:0]})
            seen_passing = 1;
          else
            fail($sformatf("unexpected ring packet %014h", packet));
        end
      end
      if (!seen_response || !seen_passing)
        fail($sformatf("with a gap of %0d, response %0d and forwarded packet %0d", gap, seen_response, seen_passing));
    end
  endtask

  // div_sync at each phase and repeated, while idle, in a pass and in the window phase
  task automatic shift_packetizer(int cycles, bit stretch_expected);
    note($sformatf("packetizer clk_rd moved by %0d cycles at edge %0d", cycles, tdc_edge));
    pk_holds = cycles;
    wait_edges(cycles + 2);
    if (!stretch_expected)
      stretch_allowed_until = -1;
    div_sync_requests = 1;
    wait_edges(4);
    if (!stretch_expected)
      stretch_allowed_until = -1;
    wait_edges(40);
  endtask

  task automatic run_div_sync();
    longint end_launch;
    shift_packetizer(1, 1);
    shift_packetizer(2, 0);
    shift_packetizer(3, 1);
    div_sync_requests = 12;
    wait_edges(4);
    stretch_allowed_until = -1;
    wait_edges(60);

    reg_write(REG_THRESHOLD, 8);
    set_pass_lengths(600, 300);
    plan_small_frame(10);
    traffic = TRAFFIC_QUEUE;
    lane_paced = 0;
    lane_occupancy = 35;
    fine_recipe = FINE_SMALL;
    start_frame(1);
    wait_state(ARRAY_COARSE, 20000);
    wait_edges(100);
    shift_packetizer(3, 1);

    // The pass end command is loaded in the cycle in which the counter turns 2; a hold
    // in the next cycle delays its launch by one edge while the pass keeps its length.
    pk_holds = 1;
    wait_edges(3);
    end_launch = arr_edge;
    while (end_launch < pass_last + 2)
      end_launch += 4;
    request_hold(end_launch - 1);
    wait_state(ARRAY_ALLOCATE, 20000);
    while (window_count < 40)
      wait_edges(1);
    shift_packetizer(1, 1);

    // the same for the fine start command, which follows the last window word
    pk_holds = 1;
    wait_edges(3);
    hold_at_fine_start = 1;
    wait_state(ARRAY_RESULTS, 20000);
    while (frames_done < 1) begin
      div_sync_requests = 1;
      wait_edges(6 + urand(10));
      stretch_allowed_until = -1;
    end
    if (win_clk_stretches != 6)
      fail($sformatf("win_clk stretched %0d times for the 6 corrections of one step", win_clk_stretches));
    check_idle_status();
    check_counters(0);
  endtask

  // rst_n alone in mid-transfer at each clk_rd and clk_arr phase
  task automatic run_reset_tdc();
    int status;
    int unsigned data;
    for (int phase = 0; phase < 4 + loop_end_offset; phase++) begin
      reg_write(REG_THRESHOLD, 6);
      set_pass_lengths(300, 200);
      small_frame(1, 8);
      wait_state(ARRAY_RESULTS, 20000);
      while (!(res_valid === 1'b1 && res_ready === 1'b1 && exp_index > 20))
        wait_edges(1);
      wait_edges(phase);
      case (phase)
        0: #0.7;
        1: #(period_ns / 2.0 - 0.2);
        2: #(period_ns / 2.0 + 0.2);
        default: #1.9;
      endcase
      traffic = TRAFFIC_ALWAYS;
      tdc_reset(TDC_RESET_NS);
      traffic = TRAFFIC_NONE;

      // an access whose first byte arrives at the first clk_ring edge after release
      ring_soonest = 1;
      ring_access(1, REG_COARSE_CYCLES, 333, status, data);
      ring_soonest = 0;
      if (status == STATUS_DONE)
        mirror_write(REG_COARSE_CYCLES, 333);
      else if (status != STATUS_IN_RESET)
        fail($sformatf("first access after rst_n answered status %0d", status));
      reg_check(REG_COARSE_CYCLES, mirror_coarse_cycles);
      reg_check(REG_STATUS, 0);
      for (int q = 0; q < 4 + loop_end_offset; q++)
        reg_check(binned_address(q), 0);
    end

    // a long reset: the node answers 01 and forwards, and a START write has no effect
    begin
      reg_write(REG_THRESHOLD, 6);
      fork
        tdc_reset(6000.0);
        begin
          #50.0;
          ring_access(0, REG_THRESHOLD, 0, status, data);
          if (status != STATUS_IN_RESET)
            fail($sformatf("read during rst_n answered status %0d, expected 01", status));
          ring_access(1, REG_CTRL, 1, status, data);
          if (status != STATUS_IN_RESET)
            fail($sformatf("START during rst_n answered status %0d, expected 01", status));
          check_forwarding({1'b0, 1'b1, 2'b00, 4'd2, 16'h1004, 32'h0005_0000});
          check_forwarding({1'b1, 1'b0, 2'b00, 4'd0, 16'h0000, 32'h1234_5678});
        end
      join
      ring_wait_ticks(4);
      reg_check(REG_STATUS, 0);
      reg_check(REG_THRESHOLD, 8);
    end

    // the next frame is whole
    reg_write(REG_THRESHOLD, 6);
    set_pass_lengths(300, 200);
    small_frame(1, 12);
    wait_frames(frames_wanted, 200000);
    check_idle_status();
    check_counters(0);
  endtask

  // rst_ring_n alone while a frame runs
  task automatic run_reset_ring();
    int status;
    int unsigned data;
    longint first_edge;
    logic [55:0] forwarded;
    reg_write(REG_THRESHOLD, 6);
    set_pass_lengths(4000, 900);
    small_frame(0, 10);

    // in flight: the request is in, the response is lost
    for (int delay = 0; delay < 4 + loop_end_offset; delay++) begin
      ring_send(request_packet(0, REG_THRESHOLD, 0, 0));
      ring_wait_ticks(7 + delay);
      ring_reset(RING_RESET_NS);
      ring_wait_after_release();
      ring_wait_ticks(10);
      foreach (ring_rx[i])
        if (ring_rx[i][55] && delay < 3)
          fail($sformatf("a response %014h arrived after rst_ring_n cut its access", ring_rx[i]));
      ring_rx.delete();
      ring_access(0, REG_THRESHOLD, 0, status, data);
      if (status != STATUS_DONE || data != mirror_threshold)
        fail($sformatf("first access after rst_ring_n: status %0d data %0d", status, data));
    end

    // a packet whose last bytes arrive in the three cycles after release is dropped whole,
    // and so is a write right behind it with no idle cycle between them. The write sets
    // CONTINUOUS, which CTRL takes during a frame.
    ring_rx.delete();
    ring_out_log.delete();
    ring_logging = 1;
    @(posedge clk_ring);
    #5.0;
    first_edge = ring_edge;
    ring_sending_in_reset = 1;
    fork
      ring_reset(1000.0);
      begin
        while (ring_edge < first_edge + 6)
          @(posedge clk_ring);
        ring_send(request_packet(1, REG_THRESHOLD, 77, 0));
        ring_send(request_packet(1, REG_CTRL, 4, 0));
      end
    join
    ring_sending_in_reset = 0;
    if (ring_release_edge != first_edge + 10)
      fail("stimulus plan: the cut packet does not end at the third edge after release");
    ring_wait_ticks(40);
    if (ring_out_log.size() != 0)
      fail($sformatf("cut packet and the write behind it: ring_out carried%s, expected nothing", ring_log_text()));
    ring_rx.delete();
    ring_access(0, REG_CTRL, 0, status, data);
    if (status != STATUS_DONE || data != 0) begin
      fail($sformatf("CTRL read after an idle cycle: status %0d data %08h, expected 00 and 0", status, data));
      reg_write(REG_CTRL, 0);
    end

    // a packet across the release, its header sampled in reset and the rest on the six
    // edges after it, then a packet after one idle cycle, forwarded whole
    if (array_state != ARRAY_COARSE && array_state != ARRAY_ALLOCATE)
      fail($sformatf("stimulus plan: the packet across the release comes in array state %s, with no frame running",
                     array_state.name()));
    forwarded = {1'b0, 1'b0, 2'b00, 4'd3, 16'h2468, 32'h1357_9BDF};
    ring_rx.delete();
    ring_out_log.delete();
    @(posedge clk_ring);
    #5.0;
    first_edge = ring_edge;
    ring_sending_in_reset = 1;
    fork
      ring_reset(3.5 * ring_period_ns);
      begin
        while (ring_edge < first_edge + 2)
          @(posedge clk_ring);
        ring_send(56'h45_010B_0609_0607);
        ring_tx.push_back(9'h000);
        ring_send(forwarded);
      end
    join
    ring_sending_in_reset = 0;
    if (ring_release_edge != first_edge + 3)
      fail("stimulus plan: the cut packet's header is not sampled at the last edge before release");
    while (ring_tx.size() > 0)
      ring_wait_ticks(1);
    ring_wait_ticks(6);
    check_ring_log("packet across the release", {forwarded[55:52], 4'd2, forwarded[47:0]});
    ring_rx.delete();

    // the first request after a reset, from the second edge after release, is dropped whole,
    // and a read after one idle cycle is answered
    ring_out_log.delete();
    @(posedge clk_ring);
    #33.0;
    ring_reset(RING_RESET_NS);
    @(posedge clk_ring);
    if (ring_edge != ring_release_edge + 1)
      fail("stimulus plan: the first request after reset does not start at the second edge after release");
    ring_send(56'h45_0407_0E04_0301);
    ring_tx.push_back(9'h000);
    ring_access(0, REG_THRESHOLD, 0, status, data);
    ring_wait_ticks(2);
    check_ring_log("first request after release", {1'b1, 1'b0, 2'b00, 4'd0, 16'(REG_THRESHOLD), 32'(mirror_threshold)});
    if (status != STATUS_DONE || data != mirror_threshold)
      fail($sformatf("read behind the dropped request: status %0d data %0d, expected 00 and %0d", status, data, mirror_threshold));
    ring_logging = 0;
    ring_rx.delete();

    // while the response goes out
    ring_send(request_packet(0, REG_ID, 0, 0));
    while (!(ring_out_valid === 1'b1))
      #1.0;
    #150.0;
    ring_reset(RING_RESET_NS);
    ring_wait_after_release();
    ring_wait_ticks(12);
    if (ring_rx.size() > 0)
      fail("a packet came out whole although rst_ring_n cut it");
    ring_rx.delete();
    reg_check(REG_ID, ID_VALUE);

    // in the window phase and the result phase
    wait_state(ARRAY_WINDOWS_DONE, 40000);
    ring_reset(RING_RESET_NS);
    ring_wait_after_release();
    reg_check(REG_THRESHOLD, 6);
    wait_state(ARRAY_RESULTS, 40000);
    ring_reset(RING_RESET_NS);
    ring_wait_after_release();
    reg_check(REG_STATUS, 6, 32'h7);
    wait_frames(frames_wanted, 200000);
    check_idle_status();
    check_counters(0);
  endtask

  // both resets: together, alone from a random state, and in each cycle of a ring access
  task automatic run_reset_both();
    int status;
    int unsigned data;
    for (int round = 0; round < 4 + loop_end_offset; round++) begin
      reg_write(REG_THRESHOLD, 6);
      set_pass_lengths(400, 300);
      small_frame(round == 1, 8);
      wait_edges(urand(2500));
      case (round)
        0: fork
             tdc_reset(TDC_RESET_NS);
             ring_reset(RING_RESET_NS);
           join
        1: fork
             tdc_reset(TDC_RESET_NS);
             begin
               #(urand(300) * 1.0);
               ring_reset(RING_RESET_NS);
             end
           join
        2: tdc_reset(TDC_RESET_NS);
        default: begin
          ring_reset(RING_RESET_NS);
        end
      endcase
      ring_wait_after_release();
      ring_rx.delete();
      if (round == 3) begin
        wait_frames(frames_wanted, 200000);
      end else begin
        ring_access(0, REG_THRESHOLD, 0, status, data);
        if (status == STATUS_IN_RESET)
          ring_access(0, REG_THRESHOLD, 0, status, data);
        if (status != STATUS_DONE || data != 8)
          fail($sformatf("after both resets THRESHOLD reads status %0d value %0d", status, data));
      end
      reg_check(REG_STATUS, 0, 32'h7);
    end

    // one reset in each clk_tdc cycle of an access crossing between the clocks: rst_n alone on reads,
    // with a write and its read-back every eighth cycle, then rst_ring_n alone and both on writes
    for (int kind = 0; kind < 3 + loop_end_offset; kind++) begin
      for (int offset = 0; offset < (kind == 0 ? 80 : 96); offset += (kind == 0 ? 1 : 8)) begin
        bit write;
        int written;
        int unsigned previous;
        logic [55:0] response;
        write = kind != 0 || offset % 8 == 0;
        written = 100 + offset;
        previous = mirror_threshold;
        ring_rx.delete();
        ring_send(request_packet(write, write ? REG_THRESHOLD : REG_ID, written, 0));
        while (ring_tx.size() > 0)
          ring_wait_ticks(1);
        @(posedge clk_ring);
        wait_edges(offset);
        #1.0;
        case (kind)
          0: tdc_reset(TDC_RESET_NS);
          1: ring_reset(RING_RESET_NS);
          default: fork
            tdc_reset(TDC_RESET_NS);
            ring_reset(RING_RESET_NS);
          join
        endcase
        if (kind != 0)
          ring_wait_after_release();
        status = STATUS_LOST;
        for (int waited = 0; waited < (kind == 0 ? 30 : 4) && status == STATUS_LOST; waited++) begin
          ring_wait_ticks(1);
          foreach (ring_rx[i]) begin
            if (ring_rx[i][55]) begin
              response = ring_rx[i];
              status = response[53:52];
            end
          end
        end
        ring_rx.delete();
        if (kind == 0 && status == STATUS_LOST)
          fail($sformatf("no response to an access cut by rst_n at offset %0d", offset));
        if (!write) begin
          if (status == STATUS_DONE && response[31:0] != ID_VALUE)
            fail($sformatf("ID read cut by rst_n at offset %0d returned %08h", offset, response[31:0]));
          if (status != STATUS_DONE && status != STATUS_IN_RESET)
            fail($sformatf("ID read cut by rst_n at offset %0d answered status %0d", offset, status));
          continue;
        end
        reg_read(REG_THRESHOLD, data);
        if (kind != 1 && !(data == 8 || (kind == 0 && status == STATUS_DONE && data == written)))
          fail($sformatf("THRESHOLD is %0d after reset kind %0d at offset %0d (status %0d)", data, kind, offset, status));
        if (kind == 1 && !(data == previous || data == written))
          fail($sformatf("THRESHOLD is %0d after rst_ring_n at offset %0d", data, offset));
        mirror_threshold = data;
      end
    end

    // rst_n while the last bytes of a read are still arriving, so the node sees the
    // reset between taking the request and raising it to the register file
    for (int left = 0; left < 3 + loop_end_offset; left++) begin
      logic [55:0] response;
      ring_rx.delete();
      ring_send(request_packet(0, REG_ID, 0, 0));
      while (ring_tx.size() > left)
        ring_wait_ticks(1);
      tdc_reset(TDC_RESET_NS);
      status = STATUS_LOST;
      for (int waited = 0; waited < 30 && status == STATUS_LOST; waited++) begin
        ring_wait_ticks(1);
        foreach (ring_rx[i]) begin
          if (ring_rx[i][55]) begin
            response = ring_rx[i];
            status = response[53:52];
          end
        end
      end
      ring_rx.delete();
      if (status == STATUS_LOST)
        fail($sformatf("no response to an ID read with %0d bytes to go at rst_n", left));
      else if (status != STATUS_IN_RESET && !(status == STATUS_DONE && response[31:0] == ID_VALUE))
        fail($sformatf("ID read with %0d bytes to go at rst_n answered %014h", left, response));
    end

    // rst_ring_n in every second cycle of a write that goes out to a quadrant: the access
    // may or may not take effect, its answer is lost, and the next request gets its own
    for (int offset = 20; offset < 56 + loop_end_offset; offset += 2) begin
      int unsigned value;
      int unsigned kept;
      value = ((3 + offset % 7) << 16) | (37 * offset);
      kept = (mirror_cshift[65] << 16) | mirror_cstart[65];
      ring_rx.delete();
      ring_send(request_packet(1, window_address(65), value, 0));
      while (ring_tx.size() > 0)
        ring_wait_ticks(1);
      @(posedge clk_ring);
      wait_edges(offset);
      #1.0;
      ring_reset(RING_RESET_NS);
      ring_wait_after_release();
      ring_rx.delete();
      reg_read(window_address(65), data);
      if (data != kept && data != value)
        fail($sformatf("COARSE_WIN of zone 65 is %08h after rst_ring_n at offset %0d, neither %08h nor %08h", data,
                       offset, kept, value));
      mirror_cstart[65] = data[13:0];
      mirror_cshift[65] = data[19:16];
    end

    reg_write(REG_THRESHOLD, 6);
    set_pass_lengths(400, 300);
    small_frame(1, 8);
    wait_frames(frames_wanted, 200000);
    check_idle_status();
    check_counters(0);
  endtask

  // long res_ready low stretches
  task automatic run_backpressure();
    reg_write(REG_THRESHOLD, 6);
    set_pass_lengths(600, 400);
    ready_mode = READY_LOW;
    small_frame(1, 6);
    wait_state(ARRAY_RESULTS, 40000);
    wait_edges(1500);
    if (exp_index != 0)
      fail("result words were taken while res_ready was low");
    ready_mode = READY_STRETCHES;
    ready_percent = 60;
    wait_frames(frames_wanted, 400000);
    ready_mode = READY_ALWAYS;
    check_idle_status();
    check_counters(0);
    note($sformatf("backpressure: %0d words taken", words_taken));
  endtask

  // traffic across pass boundaries, the last edge of a pass, two frames back to back
  task automatic run_frames();
    fine_recipe = FINE_BY_TEST;
    reg_write(REG_THRESHOLD, 2);
    set_pass_lengths(500, 400);
    traffic = TRAFFIC_ALWAYS;
    always_occupancy = 20;
    special_last_kind[0] = 1;
    special_last_pass[0] = 1;
    special_last_zone[0] = 9;
    special_last_bin[0] = 30;
    special_after_kind[1] = 1;
    special_after_pass[1] = 1;
    special_after_zone[1] = 9;
    special_after_bin[1] = 31;
    start_frame(1);
    wait_state(ARRAY_WINDOWS_DONE, 40000);
    begin
      int zone;
      zone = 64;
      for (int lane = 4; lane < 8; lane++) begin
        while (zone < 127 && !captured_active[zone])
          zone++;
        if (!captured_active[zone])
          fail("stimulus plan: quadrant 1 has no segment for the last-edge check");
        special_last_kind[lane] = 2;
        special_last_pass[lane] = 2;
        special_last_zone[lane] = zone;
        special_last_bin[lane] = 0;
        special_after_kind[lane] = 2;
        special_after_pass[lane] = 2;
        special_after_zone[lane] = zone;
        special_after_bin[lane] = 1;
        zone++;
      end
    end
    wait_frames(frames_wanted, 200000);
    traffic = TRAFFIC_NONE;
    check_idle_status();
    check_counters(0);

    // two frames in CONTINUOUS mode; the last write of one pass and the first of the next hit word 0 of bank 0
    set_window(0, 0, 3);
    for (int frame = 0; frame < 2; frame++) begin
      clear_plan();
      plan_coarse(0, 0, 1, 0);
      plan_coarse(0, 0, 9, 1);
      plan_coarse(0, 1, 6, 2);
      plan_hump(64 + 11, 3, 4, 9);
      plan_hump(128 + 40, 20, 2, 9);
      plan_idle(0, 40);
      plan_align(0, 15);
      special_last_kind[0] = 1;
      special_last_pass[0] = 1;
      special_last_zone[0] = 0;
      special_last_bin[0] = 0;
      traffic = TRAFFIC_QUEUE;
      lane_paced = 1;
      if (frame == 0) begin
        set_pass_lengths(plan_length() + 8, 120);
        start_frame(1, 1);
        frames_wanted++;
      end
      wait_state(ARRAY_COARSE, 40000);
      if (frame == 1)
        reg_write(REG_CTRL, 32'h2);
      wait_state(ARRAY_WINDOWS_DONE, 40000);
      if (captured_fstart[0] != 0 || !captured_active[0])
        fail("zone 0 should have a segment at fstart 0");
      clear_plan();
      plan_fine(0, 0, 1, 0);
      plan_fine(0, 3, 2, 0);
      plan_fine(64 + 11, 4, 5, 4);
      plan_idle(0, 30);
      special_last_kind[0] = 2;
      special_last_pass[0] = 2;
      special_last_zone[0] = 0;
      special_last_bin[0] = 0;
      wait_state(ARRAY_RESULTS, 40000);
      if (fine_hist[0][0] != 2)
        fail("stimulus plan: zone 0 fine bin 0 should hold 2 timestamps");
    end
    wait_frames(frames_wanted, 200000);
    wait_edges(3000);
    if (array_state != ARRAY_RESULTS || frames_seen != 3)
      fail($sformatf("a frame started after CONTINUOUS was cleared (array state %s, %0d frames)", array_state.name(), frames_seen));
    check_idle_status();
    check_counters(0);
  endtask

  // bank and lane hazards: the model-checking traces, fair arbitration, counter clears
  localparam int BURST_CYCLES = 400;
  localparam int FLOOD_CYCLES = 40;

  // The array learns that a pass is open from the start command it captures on win_clk,
  // so a lane plan starts this many edges after the pass opens.
  localparam int PLAN_START_DELAY = 3;

  function automatic void expect_fine(int zone, int index, int count);
    if (fine_hist[zone][index] != count)
      fail($sformatf("stimulus plan: fine bin %0d of zone %0d holds %0d timestamps, the test needs %0d",
                     index, zone, fine_hist[zone][index], count));
  endfunction

  function automatic void report_trace(string name, int errors_before);
    if (errors == errors_before)
      note($sformatf("%s: passed", name));
    else
      note($sformatf("%s: failed (%0d errors)", name, errors - errors_before));
  endfunction

  function automatic void expect_zone_words(string name, int zone);
    if (zone_mismatch[zone])
      fail($sformatf("%s: the raw words of zone %0d do not hold the expected counts", name, zone));
  endfunction

  // all four lanes of a quadrant at full rate on one bank: zones 16k + 4l at coarse bin 2k go to bank k
  function automatic void plan_bank_burst(int quadrant, int bank);
    for (int l = 0; l < 4 + loop_end_offset; l++)
      plan_coarse(64 * quadrant + 16 * bank + 4 * l, 2 * bank, BURST_CYCLES, 4 * quadrant + l);
  endfunction

  // A waiting lane is granted within 3 retries, so over a burst the LOST counts of the
  // four lanes can differ by no more than the FIFO, its head and the two stages behind it.
  function automatic void check_fair_loss(int quadrant, int bursts);
    int unsigned low;
    int unsigned high;
    low = lost_read[4 * quadrant];
    high = low;
    for (int lane = 1; lane < 4; lane++) begin
      if (lost_read[4 * quadrant + lane] < low)
        low = lost_read[4 * quadrant + lane];
      if (lost_read[4 * quadrant + lane] > high)
        high = lost_read[4 * quadrant + lane];
    end
    note($sformatf("lane_fixed_priority: quadrant %0d after %0d bank bursts, LOST %0d %0d %0d %0d", quadrant, bursts,
                   lost_read[4 * quadrant], lost_read[4 * quadrant + 1], lost_read[4 * quadrant + 2], lost_read[4 * quadrant + 3]));
    if (low == 0)
      fail($sformatf("stimulus plan: a lane of quadrant %0d lost nothing in the bank bursts", quadrant));
    if (high - low > bursts * (LANE_FIFO_DEPTH + 4))
      fail($sformatf("lane_fixed_priority: LOST of the lanes of quadrant %0d spread from %0d to %0d after %0d bursts on one bank each",
                     quadrant, low, high, bursts));
  endfunction

  // lane_fixed_priority: the four lanes on bank 0 for BURST_CYCLES cycles, read between the passes.
  // Each LOST count must be the lane model's, which grants round-robin, and no lane may
  // fall behind the others by more than one burst allows.
  task automatic check_lane_fixed_priority(int quadrant);
    int unsigned data;
    longint lost_sum;
    int errors_before;
    errors_before = errors;
    lost_sum = 0;
    for (int lane = 0; lane < 4 + loop_end_offset; lane++) begin
      reg_read(lost_address(quadrant, lane), data);
      lost_read[4 * quadrant + lane] = data;
      lost_sum += data;
      if (longint'(data) != model_lost[4 * quadrant + lane])
        fail($sformatf("lane_fixed_priority: LOST[%0d] of quadrant %0d is %0d, the round-robin lane model gives %0d",
                       lane, quadrant, data, model_lost[4 * quadrant + lane]));
    end
    reg_read(binned_address(quadrant), data);
    if (longint'(data) + lost_sum != 4 * BURST_CYCLES)
      fail($sformatf("lane_fixed_priority: quadrant %0d BINNED %0d + LOST %0d after the bank 0 burst, expected %0d",
                     quadrant, data, lost_sum, 4 * BURST_CYCLES));
    check_fair_loss(quadrant, 1);
    report_trace($sformatf("lane_fixed_priority (quadrant %0d, four lanes on bank 0 for %0d cycles)", quadrant, BURST_CYCLES),
                 errors_before);
  endtask

  // bank_one_entry_history: words 0, 1 and 0 of bank 0 on consecutive edges of one lane. The
  // third read is dropped against the first write, so its count must come from the older
  // history entry. Zone 0 of quadrant 0 takes fine bins 0, 8 and 0, zone 0 of quadrant 1
  // fine bins 0, 8 and 1.
  function automatic void plan_bank_one_entry_history(int quadrant, int third_bin);
    for (int index = 0; index < 3; index++)
      plan_fine(64 * quadrant, index == 0 ? 0 : index == 1 ? 8 : third_bin, 1, 4 * quadrant);
  endfunction

  function automatic void check_bank_one_entry_history();
    int errors_before;
    errors_before = errors;
    expect_fine(0, 0, 2);
    expect_fine(0, 8, 1);
    expect_fine(64, 0, 1);
    expect_fine(64, 8, 1);
    expect_fine(64, 1, 1);
    expect_zone_words("bank_one_entry_history", 0);
    expect_zone_words("bank_one_entry_history", 64);
    report_trace("bank_one_entry_history (fine bins 0, 8, 0 and 0, 8, 1 on consecutive edges)", errors_before);
  endfunction

  // lane_head_not_stalled: lanes 0 and 1 both start on word 0 of bank 0, with their next
  // timestamps for banks 1 and 2 right behind, so whichever lane loses holds its head
  // while a new timestamp arrives.
  function automatic void plan_lane_head_not_stalled(int quadrant, int first_lane);
    int zone;
    zone = 64 * quadrant;
    for (int index = 0; index < 6; index += 2) begin
      plan_fine(zone, index, 1, 4 * quadrant + first_lane);
      plan_fine(zone, index == 0 ? 0 : index + 1, 1, 4 * quadrant + first_lane + 1);
    end
  endfunction

  // The same with an empty head: lane 3 first moves the pointer of bank 1 to lane 0, then
  // loses bank 1 to lane 2 with nothing behind it, and a timestamp arrives in that stall
  // cycle. It must go into the head, not the FIFO. Both lanes then flood bank 1, so the
  // lane whose FIFO holds one entry too many loses one more than the lane model.
  function automatic void plan_empty_head_stall(int quadrant);
    int first;
    first = 4 * quadrant;
    plan_align(first, first + 3);
    plan_coarse(64 * quadrant + 28, 2, 1, first + 3);
    plan_idle(first + 3, 12);
    plan_align(first, first + 3);
    plan_coarse(64 * quadrant + 24, 2, FLOOD_CYCLES, first + 2);
    plan_coarse(64 * quadrant + 28, 2, 1, first + 3);
    plan_idle(first + 3, 2);
    plan_coarse(64 * quadrant + 28, 2, FLOOD_CYCLES - 2, first + 3);
  endfunction

  task automatic check_empty_head_stall(int first, int last);
    int unsigned data;
    int errors_before;
    errors_before = errors;
    for (int q = first; q <= last; q++) begin
      for (int lane = 2; lane < 4; lane++) begin
        reg_read(lost_address(q, lane), data);
        lost_read[4 * q + lane] = data;
        if (data == 0)
          fail($sformatf("stimulus plan: lane %0d of quadrant %0d lost nothing in the bank 1 flood", lane, q));
        if (longint'(data) != model_lost[4 * q + lane])
          fail($sformatf("lane_head_not_stalled: LOST[%0d] of quadrant %0d is %0d after a stall with an empty head, the lane model gives %0d",
                         lane, q, data, model_lost[4 * q + lane]));
      end
      note($sformatf("lane_head_not_stalled: quadrant %0d, empty head at the stall, LOST[2] %0d and LOST[3] %0d", q,
                     lost_read[4 * q + 2], lost_read[4 * q + 3]));
    end
    report_trace($sformatf("lane_head_not_stalled (empty head at the stall, quadrants %0d to %0d)", first, last), errors_before);
  endtask

  task automatic check_lane_head_not_stalled();
    int errors_before;
    errors_before = errors;
    for (int zone = 128; zone < 256; zone += 64) begin
      expect_fine(zone, 0, 2);
      for (int index = 2; index < 6; index++)
        expect_fine(zone, index, 1);
      expect_zone_words("lane_head_not_stalled", zone);
    end
    reg_check(binned_address(2), 6);
    reg_check(lost_address(2, 0), 0);
    reg_check(lost_address(2, 1), 0);
    report_trace("lane_head_not_stalled (a held head while a timestamp arrives)", errors_before);
  endtask

  task automatic run_hazards();
    fine_recipe = FINE_BY_TEST;
    reg_write(REG_THRESHOLD, 1);
    for (int q = 0; q < 4 + loop_end_offset; q++)
      set_window(64 * q, 0, 3);

    // Frame 1. Zone 0 of every quadrant gets fine segment 0 of one granule at fstart 0
    // and fshift 0, so fine bins 0 and 1 are word 0 of bank 0 and bins 8 and 9 word 1.
    // Quadrants 0 and 1 leave a count in the forwarding history at the end of the coarse
    // pass (word 0 as the youngest, then as the older entry) and end it with the empty
    // head stall on bank 1. Quadrants 2 and 3 put their lanes on one bank and then update
    // one word two cycles apart.
    note("lane_fixed_priority: quadrant 2 on bank 0, quadrant 3 on each bank in turn");
    note("lane_head_not_stalled: quadrants 0 and 1 stall lane 3 with an empty head");
    clear_plan();
    plan_coarse(0, 0, 5, 0);
    plan_coarse(64, 0, 5, 4);
    plan_coarse(64, 8, 1, 4);
    for (int q = 0; q < 2; q++)
      plan_empty_head_stall(q);
    for (int bank = 0; bank < 4 + loop_end_offset; bank++) begin
      if (bank == 0)
        plan_bank_burst(2, 0);
      plan_bank_burst(3, bank);
    end
    for (int q = 0; q < 4 + loop_end_offset; q++)
      lossy_quadrant[q] = 1;
    set_pass_lengths(plan_length() + 8, 700);
    traffic = TRAFFIC_QUEUE;
    lane_paced = 1;
    start_frame(1);
    wait_state(ARRAY_ALLOCATE, 20000);
    clear_plan();
    for (int lane = 0; lane < 16 + loop_end_offset; lane++)
      plan_idle(lane, 500);
    plan_fine(0, 0, 1, 0);
    plan_fine(0, 1, 1, 0);
    plan_fine(64, 0, 1, 4);
    plan_fine(64, 1, 1, 4);
    plan_fine(128, 0, 1, 8);
    plan_idle(8, 1);
    plan_fine(128, 0, 1, 8);
    plan_fine(192, 0, 1, 12);
    plan_idle(12, 1);
    plan_fine(192, 1, 1, 12);
    for (int q = 0; q < 4 + loop_end_offset; q++)
      plan_time(64 * q + 63, 4000, 2, 4 * q + 3);
    wait_edges(100);
    check_lane_fixed_priority(2);
    wait_state(ARRAY_RESULTS, 40000);
    expect_fine(0, 0, 1);
    expect_fine(0, 1, 1);
    expect_fine(64, 0, 1);
    expect_fine(64, 1, 1);
    expect_fine(128, 0, 2);
    expect_fine(192, 0, 1);
    expect_fine(192, 1, 1);
    wait_frames(frames_wanted, 200000);
    check_idle_status();
    check_counters();
    check_fair_loss(3, 4);
    check_empty_head_stall(0, 1);

    // every counter holds a count; cleared here, frame 2 finds them at 0
    for (int q = 0; q < 4 + loop_end_offset; q++) begin
      for (int lane = 0; lane < 4 + loop_end_offset; lane++)
        reg_write(lost_address(q, lane), 32'hFFFF_FFFF);
      for (int lane = 4 * q; lane < 4 * q + 4; lane++)
        offered[lane] = 0;
      reg_write(out_of_window_address(q), 0);
      reg_write(binned_address(q), 1);
      lossy_quadrant[q] = 0;
    end
    for (int zone = 0; zone < 256 + loop_end_offset; zone++)
      zone_mismatch[zone] = 0;

    // Frame 2. Quadrant 0 runs its lanes on each bank in turn and ends the pass with one
    // lane held behind another on bank 0, so that a timestamp for bank 3 is still queued
    // behind out-of-window ones when bank 0 falls idle; the allocation must still count it.
    // Quadrant 1 repeats the bank 0 burst, quadrants 2 and 3 the empty head stall. In the
    // fine pass, quadrants 0 and 1 run bank_one_entry_history and quadrants 2 and 3
    // lane_head_not_stalled.
    note("lane_fixed_priority: quadrant 0 on each bank in turn, quadrant 1 on bank 0");
    note("lane_head_not_stalled: quadrants 2 and 3 stall lane 3 with an empty head");
    clear_plan();
    for (int bank = 0; bank < 4 + loop_end_offset; bank++)
      plan_bank_burst(0, bank);
    plan_bank_burst(1, 0);
    plan_coarse(128, 0, 5, 8);
    plan_coarse(192, 0, 5, 12);
    for (int q = 2; q < 4 + loop_end_offset; q++)
      plan_empty_head_stall(q);
    plan_idle(0, 60);
    plan_align(0, 3);
    plan_coarse(4, 0, 4, 1);
    plan_coarse(0, 0, 6, 0);
    plan_time(0, 9000, 8, 0);
    plan_coarse(62, 10, 1, 0);
    for (int q = 0; q < 4 + loop_end_offset; q++)
      lossy_quadrant[q] = 1;
    set_pass_lengths(plan_length() + PLAN_START_DELAY, 3000);
    start_frame(1);
    wait_state(ARRAY_ALLOCATE, 20000);
    clear_plan();
    for (int lane = 0; lane < 16 + loop_end_offset; lane++)
      plan_idle(lane, 2200);
    note("bank_one_entry_history: quadrant 0 fine bins 0, 8, 0 and quadrant 1 fine bins 0, 8, 1 on lane 0");
    plan_bank_one_entry_history(0, 0);
    plan_idle(1, 20);
    plan_fine(4, 1, 600, 1);
    plan_bank_one_entry_history(1, 1);
    note("lane_head_not_stalled: lanes 0 and 1 of quadrant 2, lanes 2 and 3 of quadrant 3 on word 0 of bank 0");
    plan_lane_head_not_stalled(2, 0);
    plan_lane_head_not_stalled(3, 2);
    wait_edges(100);
    check_lane_fixed_priority(1);
    check_empty_head_stall(2, 2);

    // quadrant 2 counts only its fine pass
    reg_write(lost_address(2, 2), 0);
    reg_write(lost_address(2, 3), 0);
    reg_write(binned_address(2), 0);
    lossy_quadrant[2] = 0;
    wait_state(ARRAY_RESULTS, 40000);
    expect_fine(4, 1, 600);
    if (exp_binned[2] != 6)
      fail($sformatf("stimulus plan: quadrant 2 should bin 6 timestamps in the fine pass, not %0d", exp_binned[2]));
    wait_frames(frames_wanted, 200000);
    check_idle_status();
    check_counters();
    check_fair_loss(0, 4);
    check_bank_one_entry_history();
    check_lane_head_not_stalled();
    check_empty_head_stall(3, 3);
    for (int q = 0; q < 2; q++) begin
      for (int lane = 0; lane < 4 + loop_end_offset; lane++) begin
        reg_write(lost_address(q, lane), 0);
        reg_check(lost_address(q, lane), 0);
      end
    end
  endtask

  // one process per run keeps each coroutine small enough to compile
  bit run_started = 0;
  bit run_finished = 0;
  bit known_run = 0;

  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      known_run = 1;
      run_workload();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "burst") begin
      known_run = 1;
      run_burst();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "raw") begin
      known_run = 1;
      run_raw();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "allocate") begin
      known_run = 1;
      run_allocate();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "config") begin
      known_run = 1;
      run_config();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "div_sync") begin
      known_run = 1;
      run_div_sync();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_tdc") begin
      known_run = 1;
      run_reset_tdc();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_ring") begin
      known_run = 1;
      run_reset_ring();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_both") begin
      known_run = 1;
      run_reset_both();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "backpressure") begin
      known_run = 1;
      run_backpressure();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "frames") begin
      known_run = 1;
      run_frames();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "hazards") begin
      known_run = 1;
      run_hazards();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    #1.0;
    if (!known_run)
      run_finished = 1;
  end

  // ------------------------------------------------------------------
  // main
  // ------------------------------------------------------------------

  initial begin
    real watchdog_us;
    int unsigned seed;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.5;
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 20;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      rng_state = seed * 32'h9E37_79B9 + 1;
    for (int i = 0; i < test_name.len(); i++)
      rng_state = rng_state * 31 + test_name[i];
    if (rng_state == 0)
      rng_state = 1;
    watchdog_us = (test_name == "burst") ? 1500.0 : (test_name == "workload") ? 2000.0 : 900.0;
    settings_ready = 1;
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0.0f us (array state %s, %0d frames done, %0d of %0d result words)",
                       test_name, watchdog_us, array_state.name(), frames_done, exp_index, exp_words.size()));
        finish_bench();
      end
    join_none

    power_up();
    note($sformatf("run %s, clk_tdc %0.3f ns", test_name, period_ns));
    known_run = 0;
    run_started = 1;
    wait (run_finished);
    if (!known_run)
      fail($sformatf("unknown run %s", test_name));
    wait_edges(20);
    if (exp_index != exp_words.size())
      fail($sformatf("%0d result words still expected at the end", exp_words.size() - exp_index));
    note($sformatf("%0d frames, %0d result words, %0d clk_tdc cycles", frames_done, words_taken, tdc_edge));
    finish_bench();
  end

endmodule
