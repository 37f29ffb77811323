// Four-state reset check of hze_top: no output is unknown after both resets
`timescale 1ns/1ps
module hze_four_state_tb;

  localparam real TDC_HALF_NS = 3.75;
  localparam real RING_HALF_NS = 50.0;
  localparam real RING_START_NS = 17.0;
  localparam real POWER_UP_NS = 41.3;
  localparam real TDC_RESET_NS = 400.0;
  localparam real RING_RESET_NS = 200.0;
  localparam real CHECK_NS = 2000.0;
  localparam int DIV_SYNC_EVERY = 16;
  localparam int OUTPUTS = 8;

  logic         clk_tdc;
  logic         clk_ring;
  logic         scan_clk;
  logic         rst_n;
  logic         rst_ring_n;
  logic         div_sync;
  logic [15:0]  ts_valid;
  logic [95:0]  ts_zone;
  logic [223:0] ts_time;
  wire          win_clk;
  wire          win_valid;
  wire  [31:0]  win_data;
  wire          res_valid;
  wire  [31:0]  res_data;
  logic         res_ready;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  wire          ring_out_valid;
  wire  [7:0]   ring_out_data;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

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

  // clocks
  initial begin
    clk_tdc = 1'b0;
    forever #(TDC_HALF_NS) clk_tdc = ~clk_tdc;
  end

  initial begin
    clk_ring = 1'b0;
    #(RING_START_NS);
    forever #(RING_HALF_NS) clk_ring = ~clk_ring;
  end

  // The packetizer's clk_rd rises at even counts, and div_sync is high in the
  // cycle before one of those edges, once every DIV_SYNC_EVERY cycles.
  int tdc_count = 0;

  always @(posedge clk_tdc) begin
    tdc_count <= tdc_count + 1;
    div_sync <= #1 ((tdc_count + 1) % DIV_SYNC_EVERY == DIV_SYNC_EVERY - 1);
  end

  // quiet inputs
  initial begin
    div_sync = 1'b0;
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ts_valid = '0;
    ts_zone = '0;
    ts_time = '0;
    res_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  // resets at their minimum lengths, both asserted together
  logic released = 1'b0;
  real released_ns;

  initial begin
    rst_n = 1'b1;
    rst_ring_n = 1'b1;
    #(POWER_UP_NS);
    if ($test$plusargs("no_reset")) begin
      #(TDC_RESET_NS);
    end else begin
      rst_n = 1'b0;
      rst_ring_n = 1'b0;
      #(RING_RESET_NS);
      rst_ring_n = 1'b1;
      #(TDC_RESET_NS - RING_RESET_NS);
      rst_n = 1'b1;
    end
    released = 1'b1;
    released_ns = $realtime;
  end

  // outputs after release
  string names [OUTPUTS] = '{"res_valid", "win_valid", "win_clk", "ring_out_valid", "scan_out",
                             "res_data", "win_data", "ring_out_data"};
  real first_unknown [OUTPUTS];
  int unknown_samples [OUTPUTS];
  int samples = 0;
  int tdc_edges = 0;
  int ring_edges = 0;
  int win_clk_edges = 0;

  function automatic logic [OUTPUTS-1:0] unknown_outputs();
    unknown_outputs = {$isunknown(ring_out_data), $isunknown(win_data), $isunknown(res_data),
                       $isunknown(scan_out), $isunknown(ring_out_valid), $isunknown(win_clk),
                       $isunknown(win_valid), $isunknown(res_valid)};
  endfunction

  task automatic sample();
    logic [OUTPUTS-1:0] unknown;
    unknown = unknown_outputs();
    samples++;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index]) begin
        if (unknown_samples[index] == 0) begin
          first_unknown[index] = $realtime;
        end
        unknown_samples[index]++;
      end
    end
  endtask

  always @(clk_tdc) begin
    if (released) begin
      sample();
      tdc_edges += clk_tdc;
    end
  end

  always @(posedge clk_ring) begin
    if (released) begin
      sample();
      ring_edges++;
    end
  end

  always @(posedge win_clk) begin
    if (released) begin
      win_clk_edges++;
    end
  end

  // report
  initial begin
    int failed;
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_samples[index] = 0;
    end
    wait (released);
    #(CHECK_NS);
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_samples[index] != 0) begin
        failed++;
        $display("FOUR_STATE unknown %s in %0d of %0d samples, first at %0.2f ns (%0.2f ns after release)",
                 names[index], unknown_samples[index], samples, first_unknown[index], first_unknown[index] - released_ns);
      end
    end
    $display("FOUR_STATE edges after release: clk_tdc %0d, clk_ring %0d, win_clk %0d", tdc_edges, ring_edges, win_clk_edges);
    if (tdc_edges < 64 || ring_edges < 8 || win_clk_edges < 8) begin
      failed++;
      $display("FOUR_STATE too few clock edges after release");
    end
    if (failed == 0) begin
      $display("FOUR_STATE PASS %0d outputs known in all %0d samples over %0.0f ns after release", OUTPUTS, samples, CHECK_NS);
    end else begin
      $display("FOUR_STATE FAIL %0d problems", failed);
    end
    $finish;
  end

endmodule
