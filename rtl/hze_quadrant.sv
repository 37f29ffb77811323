// Quadrant partition: four lanes, 64 zone descriptors and four SRAM banks.
// Each lane runs through its FIFO, descriptor lookup and bin stage to a bank
// arbiter, and the bank pipeline increments the bin by read-modify-write.
// Between passes the scan engine takes the banks over to clear, allocate and
// read out the pool.
module hze_quadrant #(
  parameter int LANE_FIFO_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  lane_valid,
  input  logic [23:0] lane_zone,
  input  logic [55:0] lane_time,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [1:0]  cfg_status,
  output logic [31:0] cfg_rdata,

  input  logic [2:0]  seq_phase,
  input  logic        seq_raw,
  input  logic [15:0] seq_threshold,
  output logic        seq_done,

  output logic        rslt_valid,
  output logic [31:0] rslt_data,
  input  logic        rslt_ready,

  output logic        wprog_valid,
  output logic [31:0] wprog_data,
  input  logic        wprog_ready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int LANES = hze_pkg::LANES;
  localparam int BANKS = hze_pkg::BANKS;

  // lanes
  logic [LANES-1:0]       lost;
  logic [LANES-1:0]       fifo_empty;
  logic [LANES-1:0]       head_valid;
  logic [LANES-1:0][5:0]  head_zone;
  logic [LANES-1:0][13:0] head_time;
  logic [LANES-1:0]       head_ready;
  logic [LANES-1:0][13:0] lookup_start;
  logic [LANES-1:0][2:0]  lookup_shift;
  logic [LANES-1:0][6:0]  lookup_base;
  logic [LANES-1:0][2:0]  lookup_size;
  logic [LANES-1:0]       lookup_active;
  logic [LANES-1:0]       request_valid;
  logic [LANES-1:0][3:0]  request_bank;
  logic [LANES-1:0][7:0]  request_word;
  logic [LANES-1:0]       request_half;
  logic [LANES-1:0]       request_granted;
  logic [LANES-1:0]       out_of_window;
  logic [LANES-1:0]       lane_busy;

  // banks
  logic [BANKS-1:0]       update_valid;
  logic [BANKS-1:0][7:0]  update_word;
  logic [BANKS-1:0]       update_half;
  logic [BANKS-1:0]       update_taken;
  logic [BANKS-1:0]       bank_busy;

  // scan engine
  logic                   fine_pass;
  logic                   lanes_idle;
  logic                   scan_own;
  logic                   history_clear;
  logic [BANKS-1:0]       scan_read;
  logic [BANKS-1:0][7:0]  scan_read_addr;
  logic [BANKS-1:0][31:0] scan_read_data;
  logic [BANKS-1:0]       scan_write;
  logic [BANKS-1:0][7:0]  scan_write_addr;
  logic [BANKS-1:0][31:0] scan_write_data;
  logic [5:0]             desc_zone;
  logic [13:0]            desc_cstart;
  logic [3:0]             desc_cshift;
  logic [13:0]            desc_fstart;
  logic [6:0]             desc_base;
  logic [2:0]             desc_size;
  logic                   desc_active;
  logic                   segment_write;
  logic [5:0]             segment_zone;
  logic [13:0]            segment_fstart;
  logic [6:0]             segment_base;
  logic [2:0]             segment_size;
  logic                   segment_active;

  // register block
  logic                   coarse_write;
  logic [15:0]            threshold;
  logic [2:0]             phase;
  logic [5:0]             coarse_zone;
  logic [13:0]            coarse_start;
  logic [3:0]             coarse_shift;
  logic                   window_read;
  logic [5:0]             window_zone;
  logic [13:0]            window_cstart;
  logic [3:0]             window_cshift;
  logic [13:0]            window_fstart;
  logic [6:0]             window_base;
  logic [2:0]             window_size;
  logic                   window_active;

  // The threshold is steady within a frame and the scan engine acts on phase
  // changes, so registers here take the strip wires off the allocator's paths
  // and only delay each phase by one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= '0;
      phase <= hze_pkg::PHASE_IDLE;
    end else begin
      threshold <= seq_threshold;
      phase <= seq_phase;
    end
  end

  // Lanes drain after a pass ends, so the allocate phase still bins with
  // the coarse window and the result phase with the fine segment.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fine_pass <= 1'b0;
    end else begin
      fine_pass <= phase >= hze_pkg::PHASE_WINDOW;
    end
  end

  // The lane pins are included, so a timestamp that is on its way into a
  // FIFO also keeps the quadrant busy.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lanes_idle <= 1'b1;
    end else begin
      lanes_idle <= (lane_valid == '0) && (fifo_empty == '1) && (lane_busy == '0) && (bank_busy == '0);
    end
  end

  // lane FIFOs and bin stages
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    hze_lane_fifo #(
      .DEPTH (LANE_FIFO_DEPTH)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .in_valid   (lane_valid[lane]),
      .in_zone    (lane_zone[6*lane +: 6]),
      .in_time    (lane_time[14*lane +: 14]),
      .lost       (lost[lane]),
      .head_valid (head_valid[lane]),
      .head_zone  (head_zone[lane]),
      .head_time  (head_time[lane]),
      .head_ready (head_ready[lane]),
      .empty      (fifo_empty[lane])
    );

    hze_bin_compute u_bin (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_mode       (test_mode),
      .fine_pass       (fine_pass),
      .head_valid      (head_valid[lane]),
      .head_zone       (head_zone[lane]),
      .head_time       (head_time[lane]),
      .head_ready      (head_ready[lane]),
      .window_start    (lookup_start[lane]),
      .window_shift    (lookup_shift[lane]),
      .segment_base    (lookup_base[lane]),
      .segment_size    (lookup_size[lane]),
      .segment_active  (lookup_active[lane]),
      .request_valid   (request_valid[lane]),
      .request_bank    (request_bank[lane]),
      .request_word    (request_word[lane]),
      .request_half    (request_half[lane]),
      .request_granted (request_granted[lane]),
      .out_of_window   (out_of_window[lane]),
      .busy            (lane_busy[lane])
    );
  end

  hze_descriptors u_descriptors (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .fine_pass       (fine_pass),
    .lane_zone       (head_zone),
    .lane_start      (lookup_start),
    .lane_shift      (lookup_shift),
    .lane_base       (lookup_base),
    .lane_size       (lookup_size),
    .lane_active     (lookup_active),
    .coarse_write    (coarse_write),
    .coarse_zone     (coarse_zone),
    .coarse_start    (coarse_start),
    .coarse_shift    (coarse_shift),
    .segment_write   (segment_write),
    .segment_zone    (segment_zone),
    .segment_fstart  (segment_fstart),
    .segment_base    (segment_base),
    .segment_size    (segment_size),
    .segment_active  (segment_active),
    .service_zone    (desc_zone),
    .service_cstart  (desc_cstart),
    .service_cshift  (desc_cshift),
    .service_fstart  (desc_fstart),
    .service_base    (desc_base),
    .service_size    (desc_size),
    .service_active  (desc_active),
    .register_read   (window_read),
    .register_zone   (window_zone),
    .register_cstart (window_cstart),
    .register_cshift (window_cshift),
    .register_fstart (window_fstart),
    .register_base   (window_base),
    .register_size   (window_size),
    .register_active (window_active)
  );

  hze_crossbar u_crossbar (
    .clk          (clk),
    .rst_n        (rst_n),
    .hold         (scan_own),
    .lane_valid   (request_valid),
    .lane_bank    (request_bank),
    .lane_word    (request_word),
    .lane_half    (request_half),
    .lane_granted (request_granted),
    .bank_valid   (update_valid),
    .bank_word    (update_word),
    .bank_half    (update_half)
  );

  // bank pipelines with their SRAMs
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    hze_bank_pipeline u_pipeline (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_mode       (test_mode),
      .update_valid    (update_valid[bank]),
      .update_word     (update_word[bank]),
      .update_half     (update_half[bank]),
      .update_taken    (update_taken[bank]),
      .busy            (bank_busy[bank]),
      .scan_own        (scan_own),
      .history_clear   (history_clear),
      .scan_read       (scan_read[bank]),
      .scan_read_addr  (scan_read_addr[bank]),
      .scan_read_data  (scan_read_data[bank]),
      .scan_write      (scan_write[bank]),
      .scan_write_addr (scan_write_addr[bank]),
      .scan_write_data (scan_write_data[bank])
    );
  end

  hze_scan_engine u_scan_engine (
    .clk             (clk),
    .rst_n           (rst_n),
    .seq_phase       (phase),
    .seq_raw         (seq_raw),
    .seq_threshold   (threshold),
    .seq_done        (seq_done),
    .lanes_idle      (lanes_idle),
    .scan_own        (scan_own),
    .history_clear   (history_clear),
    .scan_read       (scan_read),
    .scan_read_addr  (scan_read_addr),
    .scan_read_data  (scan_read_data),
    .scan_write      (scan_write),
    .scan_write_addr (scan_write_addr),
    .scan_write_data (scan_write_data),
    .desc_zone       (desc_zone),
    .desc_cstart     (desc_cstart),
    .desc_cshift     (desc_cshift),
    .desc_fstart     (desc_fstart),
    .desc_base       (desc_base),
    .desc_size       (desc_size),
    .desc_active     (desc_active),
    .segment_write   (segment_write),
    .segment_zone    (segment_zone),
    .segment_fstart  (segment_fstart),
    .segment_base    (segment_base),
    .segment_size    (segment_size),
    .segment_active  (segment_active),
    .rslt_valid      (rslt_valid),
    .rslt_data       (rslt_data),
    .rslt_ready      (rslt_ready),
    .wprog_valid     (wprog_valid),
    .wprog_data      (wprog_data),
    .wprog_ready     (wprog_ready)
  );

  hze_quadrant_regs u_regs (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_status    (cfg_status),
    .cfg_rdata     (cfg_rdata),
    .seq_phase     (phase),
    .coarse_write  (coarse_write),
    .coarse_zone   (coarse_zone),
    .coarse_start  (coarse_start),
    .coarse_shift  (coarse_shift),
    .window_read   (window_read),
    .window_zone   (window_zone),
    .window_cstart (window_cstart),
    .window_cshift (window_cshift),
    .window_fstart (window_fstart),
    .window_base   (window_base),
    .window_size   (window_size),
    .window_active (window_active),
    .lost          (lost),
    .out_of_window (out_of_window),
    .binned        (update_taken)
  );

  // scan chains are stitched in the layout
  assign scan_out = 8'h00;

endmodule
