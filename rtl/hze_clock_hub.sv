// Clock hub: test clock muxes, divided clocks, quadrant root gates and resets
//
// A two-bit phase counter on clk_tdc opens the clk_rd gate for the edges at
// which the phase becomes even and the clk_arr gate for those at which it
// becomes 0. The captured div_sync pulse holds the counter for one cycle when
// bit 0 is one step off, so a divided period can only stretch, and loads the
// whole counter while the clk_tdc reset is asserted. The counter, the div_sync
// register and win_clk have no reset, so the divided clocks keep running
// through rst_n and reach the port registers while those are being reset.
module hze_clock_hub (
  input  logic       clk_tdc,
  input  logic       clk_ring,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       rst_n,
  input  logic       div_sync,
  input  logic       sequencer_busy,
  input  logic [3:0] gate_request,
  output logic       clk_tdc_root,
  output logic       clk_ring_root,
  output logic       clk_rd,
  output logic       clk_arr,
  output logic [3:0] clk_quad,
  output logic       rst_tdc_n,
  output logic       rst_rd_n,
  output logic       rst_arr_n,
  output logic [1:0] phase,
  output logic       arr_edge_next,
  output logic       win_clk
);

  logic       div_sync_seen;
  logic       reset_seen_n;
  logic       phase_load;
  logic       phase_hold;
  logic [1:0] phase_next;
  logic       rd_enable;
  logic [2:0] idle_count;
  logic [3:0] gate_open;

  // test clock muxes
  hze_clock_mux u_tdc_mux (
    .functional_clk (clk_tdc),
    .test_clk       (scan_clk),
    .select_test    (test_mode),
    .clk            (clk_tdc_root)
  );

  hze_clock_mux u_ring_mux (
    .functional_clk (clk_ring),
    .test_clk       (scan_clk),
    .select_test    (test_mode),
    .clk            (clk_ring_root)
  );

  // phase counter
  always_ff @(posedge clk_tdc_root) begin
    div_sync_seen <= div_sync;
  end

  // The load looks at rst_n through a synchronizer of its own, because the
  // asynchronous assertion of rst_tdc_n must never reach the counter's inputs.
  hze_sync #(
    .RESET_VALUE (1'b0)
  ) u_reset_seen (
    .clk      (clk_tdc_root),
    .rst_n    (1'b1),
    .async_in (rst_n),
    .sync_out (reset_seen_n)
  );

  assign phase_load = div_sync_seen & ~reset_seen_n;
  assign phase_hold = div_sync_seen & phase[0];

  always_comb begin
    if (phase_load) begin
      phase_next = 2'd1;
    end else if (phase_hold) begin
      phase_next = phase;
    end else begin
      phase_next = phase + 2'd1;
    end
  end

  always_ff @(posedge clk_tdc_root) begin
    phase <= phase_next;
  end

  // forwarded clk_arr, high for phases 2 and 3
  always_ff @(posedge clk_tdc_root) begin
    win_clk <= phase_next[1];
  end

  // divided clocks
  assign rd_enable = ~phase_next[0];
  assign arr_edge_next = (phase_next == 2'd0);

  hze_clock_gate u_rd_gate (
    .clk         (clk_tdc_root),
    .enable      (rd_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_rd)
  );

  hze_clock_gate u_arr_gate (
    .clk         (clk_tdc_root),
    .enable      (arr_edge_next),
    .test_enable (test_mode),
    .gated_clk   (clk_arr)
  );

  // resets
  hze_reset_sync u_tdc_reset (
    .clk         (clk_tdc_root),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (rst_tdc_n)
  );

  hze_reset_sync u_rd_reset (
    .clk         (clk_rd),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (rst_rd_n)
  );

  hze_reset_sync u_arr_reset (
    .clk         (clk_arr),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (rst_arr_n)
  );

  // The gates stay open for 4 edges after the quadrants first see the idle
  // phase, and after a reset, so that seq_done and cfg_ack fall again.
  always_ff @(posedge clk_tdc_root or negedge rst_tdc_n) begin
    if (!rst_tdc_n) begin
      idle_count <= 3'd4;
    end else if (sequencer_busy) begin
      idle_count <= 3'd4;
    end else if (idle_count != 3'd0) begin
      idle_count <= idle_count - 3'd1;
    end
  end

  always_ff @(posedge clk_tdc_root or negedge rst_tdc_n) begin
    if (!rst_tdc_n) begin
      gate_open <= 4'hf;
    end else begin
      gate_open <= gate_request | {4{sequencer_busy | (idle_count != 3'd0)}};
    end
  end

  // quadrant root gates
  for (genvar q = 0; q < 4; q++) begin : g_root
    hze_clock_gate u_root_gate (
      .clk         (clk_tdc_root),
      .enable      (gate_open[q]),
      .test_enable (test_mode),
      .gated_clk   (clk_quad[q])
    );
  end

endmodule
