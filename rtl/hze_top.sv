// Histogram zoom engine, top level with the four quadrant partitions
module hze_top (
  input  logic         clk_tdc,
  input  logic         clk_ring,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         rst_ring_n,
  input  logic         div_sync,
  input  logic [15:0]  ts_valid,
  input  logic [95:0]  ts_zone,
  input  logic [223:0] ts_time,
  output logic         win_clk,
  output logic         win_valid,
  output logic [31:0]  win_data,
  output logic         res_valid,
  output logic [31:0]  res_data,
  input  logic         res_ready,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  import hze_pkg::*;

  // clocks and resets
  logic             clk_tdc_root;
  logic             clk_ring_root;
  logic             clk_rd;
  logic             clk_arr;
  logic [3:0]       clk_quad;
  logic             rst_tdc_n;
  logic             rst_rd_n;
  logic             rst_arr_n;
  logic [1:0]       phase;
  logic             arr_edge_next;
  logic             arr_slot;
  logic             rd_slot;

  // sequencer
  logic [2:0]       seq_phase;
  logic             seq_raw;
  logic [15:0]      seq_threshold;
  logic [3:0]       seq_done;
  logic [15:0]      frames;
  logic             sequencer_busy;
  logic             window_phase;
  logic             result_phase;
  logic             command_load;
  logic [2:0]       command_code;
  logic             take;
  logic             window_launched;
  logic             results_done;

  // register access
  logic             access_req;
  logic             access_write;
  logic [15:0]      access_addr;
  logic [31:0]      access_wdata;
  logic             access_ack;
  logic [1:0]       access_status;
  logic [31:0]      access_rdata;
  logic             start;
  logic             ctrl_raw;
  logic             ctrl_continuous;
  logic [15:0]      threshold;
  logic [23:0]      coarse_cycles;
  logic [23:0]      fine_cycles;
  logic [3:0]       gate_request;
  logic [3:0]       issue;
  logic             issue_write;
  logic [7:0]       issue_addr;
  logic [31:0]      issue_wdata;
  logic             return_ack;
  logic [1:0]       return_status;
  logic [31:0]      return_rdata;
  logic [3:0]       cfg_req;
  logic             cfg_write;
  logic [7:0]       cfg_addr;
  logic [31:0]      cfg_wdata;
  logic [3:0]       cfg_ack;
  logic [3:0][1:0]  cfg_status;
  logic [3:0][31:0] cfg_rdata;

  // quadrant lanes and streams
  logic [3:0][3:0]  lane_valid;
  logic [3:0][23:0] lane_zone;
  logic [3:0][55:0] lane_time;
  logic [3:0]       rslt_valid;
  logic [3:0][31:0] rslt_data;
  logic [3:0]       rslt_ready;
  logic [3:0]       wprog_valid;
  logic [3:0][31:0] wprog_data;
  logic [3:0]       wprog_ready;
  logic [3:0]       record_valid;
  logic [3:0][31:0] record_data;
  logic [3:0]       record_take;
  logic [3:0]       word_valid;
  logic [3:0][31:0] word_data;
  logic [3:0]       word_take;

  // result crossing
  logic             crossing_valid;
  logic [31:0]      crossing_data;
  logic             packer_room;
  logic             packer_empty;

  // scan
  logic [4:0][7:0]  quad_scan;

  // Chain k runs through the quadrants west to east. Scan insertion joins
  // quadrant 3 to scan_out through the top's own flops, and scan_out stays
  // tied low until then.
  assign quad_scan[0] = scan_in;
  assign scan_out = '0;

  // clock hub
  assign sequencer_busy = (seq_phase != PHASE_IDLE);

  hze_clock_hub u_hub (
    .clk_tdc        (clk_tdc),
    .clk_ring       (clk_ring),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .rst_n          (rst_n),
    .div_sync       (div_sync),
    .sequencer_busy (sequencer_busy),
    .gate_request   (gate_request),
    .clk_tdc_root   (clk_tdc_root),
    .clk_ring_root  (clk_ring_root),
    .clk_rd         (clk_rd),
    .clk_arr        (clk_arr),
    .clk_quad       (clk_quad),
    .rst_tdc_n      (rst_tdc_n),
    .rst_rd_n       (rst_rd_n),
    .rst_arr_n      (rst_arr_n),
    .phase          (phase),
    .arr_edge_next  (arr_edge_next),
    .win_clk        (win_clk)
  );

  // cycles that end with a divided clock edge
  assign rd_slot = ~phase[0];
  assign arr_slot = (phase == 2'd2);

  // north strip above each quadrant: ingest and stream stages
  for (genvar q = 0; q < 4; q++) begin : g_strip
    hze_ingest u_ingest (
      .clk        (clk_quad[q]),
      .rst_n      (rst_tdc_n),
      .take       (take),
      .ts_valid   (ts_valid[4*q +: 4]),
      .ts_zone    (ts_zone[24*q +: 24]),
      .ts_time    (ts_time[56*q +: 56]),
      .lane_valid (lane_valid[q]),
      .lane_zone  (lane_zone[q]),
      .lane_time  (lane_time[q])
    );

    hze_handshake_slice #(
      .WIDTH (32)
    ) u_record_slice (
      .clk       (clk_quad[q]),
      .rst_n     (rst_tdc_n),
      .test_mode (test_mode),
      .in_valid  (rslt_valid[q]),
      .in_data   (rslt_data[q]),
      .in_ready  (rslt_ready[q]),
      .out_valid (record_valid[q]),
      .out_data  (record_data[q]),
      .out_take  (record_take[q])
    );

    hze_handshake_slice #(
      .WIDTH (32)
    ) u_window_slice (
      .clk       (clk_quad[q]),
      .rst_n     (rst_tdc_n),
      .test_mode (test_mode),
      .in_valid  (wprog_valid[q]),
      .in_data   (wprog_data[q]),
      .in_ready  (wprog_ready[q]),
      .out_valid (word_valid[q]),
      .out_data  (word_data[q]),
      .out_take  (word_take[q])
    );
  end

  // quadrants, west to east
  hze_quadrant u_quad0 (
    .clk           (clk_quad[0]),
    .rst_n         (rst_tdc_n),
    .lane_valid    (lane_valid[0]),
    .lane_zone     (lane_zone[0]),
    .lane_time     (lane_time[0]),
    .cfg_req       (cfg_req[0]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[0]),
    .cfg_status    (cfg_status[0]),
    .cfg_rdata     (cfg_rdata[0]),
    .seq_phase     (seq_phase),
    .seq_raw       (seq_raw),
    .seq_threshold (seq_threshold),
    .seq_done      (seq_done[0]),
    .rslt_valid    (rslt_valid[0]),
    .rslt_data     (rslt_data[0]),
    .rslt_ready    (rslt_ready[0]),
    .wprog_valid   (wprog_valid[0]),
    .wprog_data    (wprog_data[0]),
    .wprog_ready   (wprog_ready[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (quad_scan[0]),
    .scan_out      (quad_scan[1])
  );

  hze_quadrant u_quad1 (
    .clk           (clk_quad[1]),
    .rst_n         (rst_tdc_n),
    .lane_valid    (lane_valid[1]),
    .lane_zone     (lane_zone[1]),
    .lane_time     (lane_time[1]),
    .cfg_req       (cfg_req[1]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[1]),
    .cfg_status    (cfg_status[1]),
    .cfg_rdata     (cfg_rdata[1]),
    .seq_phase     (seq_phase),
    .seq_raw       (seq_raw),
    .seq_threshold (seq_threshold),
    .seq_done      (seq_done[1]),
    .rslt_valid    (rslt_valid[1]),
    .rslt_data     (rslt_data[1]),
    .rslt_ready    (rslt_ready[1]),
    .wprog_valid   (wprog_valid[1]),
    .wprog_data    (wprog_data[1]),
    .wprog_ready   (wprog_ready[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (quad_scan[1]),
    .scan_out      (quad_scan[2])
  );

  hze_quadrant u_quad2 (
    .clk           (clk_quad[2]),
    .rst_n         (rst_tdc_n),
    .lane_valid    (lane_valid[2]),
    .lane_zone     (lane_zone[2]),
    .lane_time     (lane_time[2]),
    .cfg_req       (cfg_req[2]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[2]),
    .cfg_status    (cfg_status[2]),
    .cfg_rdata     (cfg_rdata[2]),
    .seq_phase     (seq_phase),
    .seq_raw       (seq_raw),
    .seq_threshold (seq_threshold),
    .seq_done      (seq_done[2]),
    .rslt_valid    (rslt_valid[2]),
    .rslt_data     (rslt_data[2]),
    .rslt_ready    (rslt_ready[2]),
    .wprog_valid   (wprog_valid[2]),
    .wprog_data    (wprog_data[2]),
    .wprog_ready   (wprog_ready[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (quad_scan[2]),
    .scan_out      (quad_scan[3])
  );

  hze_quadrant u_quad3 (
    .clk           (clk_quad[3]),
    .rst_n         (rst_tdc_n),
    .lane_valid    (lane_valid[3]),
    .lane_zone     (lane_zone[3]),
    .lane_time     (lane_time[3]),
    .cfg_req       (cfg_req[3]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[3]),
    .cfg_status    (cfg_status[3]),
    .cfg_rdata     (cfg_rdata[3]),
    .seq_phase     (seq_phase),
    .seq_raw       (seq_raw),
    .seq_threshold (seq_threshold),
    .seq_done      (seq_done[3]),
    .rslt_valid    (rslt_valid[3]),
    .rslt_data     (rslt_data[3]),
    .rslt_ready    (rslt_ready[3]),
    .wprog_valid   (wprog_valid[3]),
    .wprog_data    (wprog_data[3]),
    .wprog_ready   (wprog_ready[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (quad_scan[3]),
    .scan_out      (quad_scan[4])
  );

  // frame sequencer
  hze_sequencer u_sequencer (
    .clk             (clk_tdc_root),
    .rst_n           (rst_tdc_n),
    .test_mode       (test_mode),
    .start           (start),
    .ctrl_raw        (ctrl_raw),
    .ctrl_continuous (ctrl_continuous),
    .threshold       (threshold),
    .coarse_cycles   (coarse_cycles),
    .fine_cycles     (fine_cycles),
    .seq_done        (seq_done),
    .arr_slot        (arr_slot),
    .arr_edge_next   (arr_edge_next),
    .window_launched (window_launched),
    .results_done    (results_done),
    .seq_phase       (seq_phase),
    .seq_raw         (seq_raw),
    .seq_threshold   (seq_threshold),
    .frames          (frames),
    .command_load    (command_load),
    .command_code    (command_code),
    .take            (take)
  );

  // window-programming port
  assign window_phase = (seq_phase == PHASE_WINDOW);

  hze_window_port u_window_port (
    .clk_tdc         (clk_tdc_root),
    .clk_arr         (clk_arr),
    .rst_tdc_n       (rst_tdc_n),
    .rst_arr_n       (rst_arr_n),
    .test_mode       (test_mode),
    .arr_slot        (arr_slot),
    .arr_edge_next   (arr_edge_next),
    .window_phase    (window_phase),
    .command_load    (command_load),
    .command_code    (command_code),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_take       (word_take),
    .window_launched (window_launched),
    .win_valid       (win_valid),
    .win_data        (win_data)
  );

  // result path
  assign result_phase = (seq_phase == PHASE_RESULT);

  hze_result_merge u_result_merge (
    .clk            (clk_tdc_root),
    .rst_n          (rst_tdc_n),
    .test_mode      (test_mode),
    .rd_slot        (rd_slot),
    .result_phase   (result_phase),
    .packer_room    (packer_room),
    .packer_empty   (packer_empty),
    .record_valid   (record_valid),
    .record_data    (record_data),
    .record_take    (record_take),
    .crossing_valid (crossing_valid),
    .crossing_data  (crossing_data),
    .results_done   (results_done)
  );

  hze_output_packer u_output_packer (
    .clk            (clk_rd),
    .rst_n          (rst_rd_n),
    .test_mode      (test_mode),
    .crossing_valid (crossing_valid),
    .crossing_data  (crossing_data),
    .packer_room    (packer_room),
    .packer_empty   (packer_empty),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_ready      (res_ready)
  );

  // register ring
  hze_ring_node u_ring_node (
    .clk            (clk_ring_root),
    .rst_ring_n     (rst_ring_n),
    .test_mode      (test_mode),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .tdc_rst_n      (rst_tdc_n),
    .access_req     (access_req),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_ack     (access_ack),
    .access_status  (access_status),
    .access_rdata   (access_rdata)
  );

  hze_register_file u_register_file (
    .clk             (clk_tdc_root),
    .rst_n           (rst_tdc_n),
    .test_mode       (test_mode),
    .access_req      (access_req),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_ack      (access_ack),
    .access_status   (access_status),
    .access_rdata    (access_rdata),
    .seq_phase       (seq_phase),
    .frames          (frames),
    .start           (start),
    .ctrl_raw        (ctrl_raw),
    .ctrl_continuous (ctrl_continuous),
    .threshold       (threshold),
    .coarse_cycles   (coarse_cycles),
    .fine_cycles     (fine_cycles),
    .gate_request    (gate_request),
    .issue           (issue),
    .issue_write     (issue_write),
    .issue_addr      (issue_addr),
    .issue_wdata     (issue_wdata),
    .return_ack      (return_ack),
    .return_status   (return_status),
    .return_rdata    (return_rdata)
  );

  hze_config_stage u_config_stage (
    .clk           (clk_tdc_root),
    .rst_n         (rst_tdc_n),
    .test_mode     (test_mode),
    .issue         (issue),
    .issue_write   (issue_write),
    .issue_addr    (issue_addr),
    .issue_wdata   (issue_wdata),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_status    (cfg_status),
    .cfg_rdata     (cfg_rdata),
    .return_ack    (return_ack),
    .return_status (return_status),
    .return_rdata  (return_rdata)
  );

endmodule
