// Activity bench for the idle-power report: a full-load window and an idle window of hze_top
`timescale 1ns/1ps

module hze_power_tb;

  localparam real TDC_PERIOD_NS = 7.5;
  localparam real RING_PERIOD_NS = 100.0;
  localparam real RING_PHASE_NS = 13.3;
  localparam real DRIVE_NS = 1.0;
  localparam real RING_DRIVE_NS = 30.0;

  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_COARSE_CYCLES = 16'h0010;
  localparam logic [15:0] REG_FINE_CYCLES = 16'h0014;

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
  int full_cycles = 800;
  int idle_cycles = 1600;
  int warmup_cycles = 96;
  string vcd_path = "hze_power.vcd";
  int errors = 0;
  longint tdc_edge = 0;
  bit [31:0] rng_state = 32'h2545_f491;

  function automatic bit [31:0] random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  // clocks
  initial begin
    clk_tdc = 0;
    forever begin
      #(TDC_PERIOD_NS / 2.0);
      clk_tdc = 1;
      tdc_edge++;
      #(TDC_PERIOD_NS / 2.0);
      clk_tdc = 0;
    end
  end

  initial begin
    clk_ring = 0;
    #(RING_PHASE_NS);
    forever begin
      clk_ring = 1;
      #(RING_PERIOD_NS / 2.0);
      clk_ring = 0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // The clock generator repeats div_sync every 32 clk_tdc cycles, always at
  // the same phase, as a packetizer that runs in step with us would see it.
  always @(posedge clk_tdc) begin
    #(DRIVE_NS);
    div_sync = (tdc_edge % 32 == 0);
  end

  // lanes at 50% occupancy
  // Every lane offers a timestamp in 4 randomly chosen slots of each 8, with a
  // random zone and a time uniform over 0 to 16383. The coarse windows keep
  // their reset value (cstart 0, cshift 9), which spans the whole time range.
  bit traffic_on = 0;
  longint offered = 0;
  longint lane_slots = 0;
  bit [7:0] slot_pattern [16];

  // timestamps offered after each edge, to be sampled at the next one
  int offered_at [65536];

  always @(posedge clk_tdc) begin
    #(DRIVE_NS);
    offered_at[tdc_edge % 65536] = 0;
    for (int lane = 0; lane < 16; lane++) begin
      bit valid;
      valid = 0;
      if (traffic_on) begin
        if (tdc_edge % 8 == 0) begin
          slot_pattern[lane] = 8'h00;
          while ($countones(slot_pattern[lane]) < 4)
            slot_pattern[lane][random32() % 8] = 1'b1;
        end
        valid = slot_pattern[lane][tdc_edge % 8];
        lane_slots++;
      end
      ts_valid[lane] = valid;
      if (valid) begin
        offered++;
        offered_at[tdc_edge % 65536]++;
        ts_zone[6 * lane +: 6] = 6'(random32() % 64);
        ts_time[14 * lane +: 14] = 14'(random32() % 16384);
      end
    end
  end

  // window-programming port, captured as the array does
  bit coarse_started = 0;
  bit pass_ended = 0;
  longint pass_first = 0;

  always @(posedge win_clk) begin
    if (win_valid === 1'b1 && win_data[31] === 1'b0) begin
      // win_clk rises two clk_tdc edges after the clk_arr edge that opened the pass
      if (win_data[30:28] == 3'd1 && !coarse_started) begin
        coarse_started = 1;
        pass_first = tdc_edge - 2;
      end
      if (win_data[30:28] == 3'd3 && coarse_started)
        pass_ended = 1;
    end
  end

  // ring receiver
  logic [55:0] ring_partial = 0;
  int ring_count = 0;
  logic [55:0] response = 0;
  int responses = 0;

  always @(posedge clk_ring) begin
    #(RING_DRIVE_NS);
    if (ring_out_valid === 1'b1) begin
      ring_partial = {ring_partial[47:0], ring_out_data};
      ring_count++;
      if (ring_count == 7) begin
        response = ring_partial;
        responses++;
        ring_count = 0;
      end
    end else begin
      ring_count = 0;
    end
  end

  // one request to this node, then its response
  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] read_data);
    logic [55:0] packet;
    int responses_seen;
    int waited;
    packet = {1'b0, write, 2'b00, 4'd0, address, data};
    responses_seen = responses;
    for (int i = 6; i >= 0; i--) begin
      @(posedge clk_ring);
      #(RING_DRIVE_NS);
      ring_in_valid = 1;
      ring_in_data = packet[8 * i +: 8];
    end
    @(posedge clk_ring);
    #(RING_DRIVE_NS);
    ring_in_valid = 0;
    ring_in_data = 0;
    waited = 0;
    while (responses == responses_seen && waited < 400) begin
      @(posedge clk_ring);
      #(RING_DRIVE_NS + 1.0);
      waited++;
    end
    read_data = response[31:0];
    if (responses == responses_seen)
      fail($sformatf("no ring response to the access of %04h", address));
    else if (response[53:52] != 2'b00)
      fail($sformatf("access of %04h answered status %0d", address, response[53:52]));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    ring_access(1, address, data, ignored);
  endtask

  task automatic wait_edges(int count);
    repeat (count) @(posedge clk_tdc);
  endtask

  // activity windows
  // The VCD runs from the start of the first window and is switched off
  // between the two. The report cuts it at the times printed here.
  task automatic dump_window(string name, int cycles);
    realtime start_ns;
    @(posedge clk_tdc);
    #(TDC_PERIOD_NS / 4.0);
    start_ns = $realtime;
    if (name == "full")
      $dumpvars(0, dut);
    else
      $dumpon;
    #(cycles * TDC_PERIOD_NS);
    $display("WINDOW %s %0.3f %0.3f", name, start_ns, $realtime);
    $dumpoff;
  endtask

  initial begin
    logic [31:0] status;
    logic [31:0] count;
    longint binned_total;
    longint lost_total;
    longint outside_total;
    longint offered_in_pass;
    longint lanes_at_start;
    longint offered_at_start;
    int coarse_cycles;
    int polls;

    offered_in_pass = 0;

    if ($value$plusargs("full_cycles=%d", full_cycles))
      ;
    if ($value$plusargs("idle_cycles=%d", idle_cycles))
      ;
    if ($value$plusargs("vcd=%s", vcd_path))
      ;
    $dumpfile(vcd_path);

    rst_n = 1;
    rst_ring_n = 1;
    div_sync = 0;
    ts_valid = 0;
    ts_zone = 0;
    ts_time = 0;
    res_ready = 1;
    ring_in_valid = 0;
    ring_in_data = 0;
    scan_clk = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;

    // reset
    // The clocks run for a while first, so that every synchronizer and the
    // flops behind the root gates see an edge of the reset.
    #150.0;
    rst_n = 0;
    rst_ring_n = 0;
    #300.0;
    rst_ring_n = 1;
    #400.0;
    rst_n = 1;
    repeat (10) @(posedge clk_ring);

    // one frame whose coarse pass holds the full-load window
    coarse_cycles = warmup_cycles + full_cycles + 64;
    reg_write(REG_COARSE_CYCLES, coarse_cycles);
    reg_write(REG_FINE_CYCLES, 16);
    traffic_on = 1;
    reg_write(REG_CTRL, 32'h1);

    wait (coarse_started);
    wait_edges(warmup_cycles);
    lanes_at_start = lane_slots;
    offered_at_start = offered;
    dump_window("full", full_cycles);
    $display("FIGURE lane_occupancy_pct %0.1f", 100.0 * (offered - offered_at_start) / (lane_slots - lanes_at_start));
    if (pass_ended)
      fail("the coarse pass ended inside the full-load window");
    traffic_on = 0;

    // wait for the frame to end
    polls = 0;
    status = 32'hffff_ffff;
    while (status[2:0] != 3'd0 && polls < 200) begin
      wait_edges(400);
      ring_access(0, REG_STATUS, 0, status);
      polls++;
    end
    if (status[2:0] != 3'd0 || status[31:16] != 16'd1)
      fail($sformatf("the frame did not end (STATUS %08h)", status));

    // what became of the coarse pass's timestamps
    binned_total = 0;
    lost_total = 0;
    outside_total = 0;
    for (int q = 0; q < 4; q++) begin
      ring_access(0, 16'h1214 + 16'h1000 * q, 0, count);
      if (count == 0)
        fail($sformatf("quadrant %0d binned nothing", q));
      binned_total += count;
      ring_access(0, 16'h1210 + 16'h1000 * q, 0, count);
      outside_total += count;
      for (int lane = 0; lane < 4; lane++) begin
        ring_access(0, 16'h1200 + 16'h1000 * q + 4 * lane, 0, count);
        lost_total += count;
      end
    end
    for (longint edge_number = pass_first - 1; edge_number < pass_first + coarse_cycles - 1; edge_number++)
      offered_in_pass += offered_at[edge_number % 65536];
    $display("FIGURE offered_in_pass %0d", offered_in_pass);
    $display("FIGURE binned %0d", binned_total);
    $display("FIGURE lost %0d", lost_total);
    $display("FIGURE out_of_window %0d", outside_total);

    // idle between frames, with no ring traffic
    wait_edges(64);
    dump_window("idle", idle_cycles);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // watchdog
  initial begin
    #2_000_000.0;
    fail("watchdog: the run is still going after 2 ms");
    $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
