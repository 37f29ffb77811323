// Register file on clk_tdc, the far end of the ring node's handshake
//
// A request from the ring node is seen through a synchronizer, its bundled
// address and data are captured, and the access is answered on the four-phase
// handshake with status and read data held until the request falls. Accesses
// to a quadrant block open that quadrant's root gate, wait for the clock to
// run, and go out through the configuration stage. After a reset we first wait
// for the request to be low, so that a request abandoned in the reset is never
// carried out.
module hze_register_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        access_req,
  input  logic        access_write,
  input  logic [15:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_ack,
  output logic [1:0]  access_status,
  output logic [31:0] access_rdata,
  input  logic [2:0]  seq_phase,
  input  logic [15:0] frames,
  output logic        start,
  output logic        ctrl_raw,
  output logic        ctrl_continuous,
  output logic [15:0] threshold,
  output logic [23:0] coarse_cycles,
  output logic [23:0] fine_cycles,
  output logic [3:0]  gate_request,
  output logic [3:0]  issue,
  output logic        issue_write,
  output logic [7:0]  issue_addr,
  output logic [31:0] issue_wdata,
  input  logic        return_ack,
  input  logic [1:0]  return_status,
  input  logic [31:0] return_rdata
);

  import hze_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h485a_4501;

  typedef enum logic [2:0] {
    STATE_WAIT_LOW,
    STATE_IDLE,
    STATE_DECODE,
    STATE_OPEN,
    STATE_FORWARD,
    STATE_ACK
  } state_t;

  state_t      state;
  logic        req_seen;
  logic        orphan;
  logic        finish;
  logic        capture;
  logic        capture_clk;
  logic        cap_write;
  logic [15:0] cap_addr;
  logic [31:0] cap_wdata;
  logic [1:0]  open_count;
  logic [1:0]  quadrant;
  logic        aligned;
  logic        top_block;
  logic        quadrant_block;
  logic        forward;
  logic        sequencer_idle;
  logic [1:0]  top_status;
  logic [31:0] top_rdata;
  logic        top_write;
  logic        write_ctrl;
  logic        write_threshold;
  logic        write_coarse;
  logic        write_fine;
  logic        threshold_clk;
  logic        coarse_clk;
  logic        fine_clk;
  logic        response_clk;

  hze_sync u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (access_req),
    .sync_out (req_seen)
  );

  // capture of the bundled request
  assign capture = (state == STATE_IDLE) & req_seen;

  hze_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    cap_write <= access_write;
    cap_addr <= access_addr;
    cap_wdata <= access_wdata;
  end

  // address decode
  assign aligned = (cap_addr[1:0] == 2'b00);
  assign top_block = (cap_addr[15:12] == 4'h0);
  assign quadrant_block = (cap_addr[15:12] >= 4'h1) & (cap_addr[15:12] <= 4'h4);
  assign forward = quadrant_block & (cap_addr[11:10] == 2'b00) & aligned;
  assign quadrant = cap_addr[13:12] - 2'd1;
  assign sequencer_idle = (seq_phase == PHASE_IDLE);

  assign issue_write = cap_write;
  assign issue_addr = cap_addr[9:2];
  assign issue_wdata = cap_wdata;

  // top registers
  always_comb begin
    top_status = STATUS_REFUSED;
    top_rdata = '0;
    if (top_block & aligned) begin
      case (cap_addr[11:2])
        10'd0: begin
          top_rdata = ID_VALUE;
          top_status = cap_write ? STATUS_REFUSED : STATUS_DONE;
        end
        10'd1: begin
          top_rdata = {29'd0, ctrl_continuous, ctrl_raw, 1'b0};
          top_status = (cap_write & ~sequencer_idle & (cap_wdata[0] | (cap_wdata[1] != ctrl_raw))) ? STATUS_REFUSED : STATUS_DONE;
        end
        10'd2: begin
          top_rdata = {frames, 13'd0, seq_phase};
          top_status = cap_write ? STATUS_REFUSED : STATUS_DONE;
        end
        10'd3: begin
          top_rdata = {16'd0, threshold};
          top_status = (cap_write & ~sequencer_idle) ? STATUS_REFUSED : STATUS_DONE;
        end
        10'd4: begin
          top_rdata = {8'd0, coarse_cycles};
          top_status = (cap_write & ((cap_wdata[23:0] == 24'd0) | ~sequencer_idle)) ? STATUS_REFUSED : STATUS_DONE;
        end
        10'd5: begin
          top_rdata = {8'd0, fine_cycles};
          top_status = (cap_write & ((cap_wdata[23:0] == 24'd0) | ~sequencer_idle)) ? STATUS_REFUSED : STATUS_DONE;
        end
        default: begin
          top_status = STATUS_REFUSED;
        end
      endcase
    end
  end

  assign top_write = (state == STATE_DECODE) & cap_write & (top_status == STATUS_DONE);
  assign write_ctrl = top_write & (cap_addr[11:2] == 10'd1);
  assign write_threshold = top_write & (cap_addr[11:2] == 10'd3);
  assign write_coarse = top_write & (cap_addr[11:2] == 10'd4);
  assign write_fine = top_write & (cap_addr[11:2] == 10'd5);
  // start follows the CTRL write by a cycle, so the frame latches the new RAW
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= write_ctrl & cap_wdata[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_raw <= 1'b0;
      ctrl_continuous <= 1'b0;
    end else if (write_ctrl) begin
      ctrl_raw <= cap_wdata[1];
      ctrl_continuous <= cap_wdata[2];
    end
  end

  hze_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (write_threshold),
    .test_enable (test_mode),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= 16'd8;
    end else begin
      threshold <= cap_wdata[15:0];
    end
  end

  hze_clock_gate u_coarse_gate (
    .clk         (clk),
    .enable      (write_coarse),
    .test_enable (test_mode),
    .gated_clk   (coarse_clk)
  );

  always_ff @(posedge coarse_clk or negedge rst_n) begin
    if (!rst_n) begin
      coarse_cycles <= 24'd2048;
    end else begin
      coarse_cycles <= cap_wdata[23:0];
    end
  end

  hze_clock_gate u_fine_gate (
    .clk         (clk),
    .enable      (write_fine),
    .test_enable (test_mode),
    .gated_clk   (fine_clk)
  );

  always_ff @(posedge fine_clk or negedge rst_n) begin
    if (!rst_n) begin
      fine_cycles <= 24'd2048;
    end else begin
      fine_cycles <= cap_wdata[23:0];
    end
  end

  // access sequence
  assign finish = ((state == STATE_DECODE) & ~forward) | ((state == STATE_FORWARD) & return_ack);

  // A request that falls before its answer was abandoned by a ring reset.
  // The access still completes but is not acknowledged, so a new request
  // never receives its predecessor's answer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_WAIT_LOW;
      orphan <= 1'b0;
      access_ack <= 1'b0;
      open_count <= 2'd0;
      gate_request <= '0;
      issue <= '0;
    end else begin
      issue <= '0;
      case (state)
        STATE_WAIT_LOW: begin
          if (!req_seen) begin
            state <= STATE_IDLE;
          end
        end
        STATE_IDLE: begin
          orphan <= 1'b0;
          if (req_seen) begin
            state <= STATE_DECODE;
          end
        end
        STATE_DECODE: begin
          if (forward) begin
            gate_request[quadrant] <= 1'b1;
            open_count <= 2'd2;
            state <= STATE_OPEN;
          end
        end
        STATE_OPEN: begin
          if (open_count == 2'd0) begin
            issue[quadrant] <= 1'b1;
            state <= STATE_FORWARD;
          end else begin
            open_count <= open_count - 2'd1;
          end
        end
        STATE_FORWARD: begin
          if (return_ack) begin
            gate_request <= '0;
          end
        end
        STATE_ACK: begin
          if (!req_seen) begin
            access_ack <= 1'b0;
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_WAIT_LOW;
        end
      endcase

      if ((state == STATE_DECODE || state == STATE_OPEN || state == STATE_FORWARD) && !req_seen) begin
        orphan <= 1'b1;
      end

      if (finish) begin
        if (orphan || !req_seen) begin
          state <= STATE_IDLE;
        end else begin
          access_ack <= 1'b1;
          state <= STATE_ACK;
        end
      end
    end
  end

  // answer, held for the ring node while access_ack is high
  hze_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (test_mode),
    .gated_clk   (response_clk)
  );

  // No reset here: an answer whose acknowledge the ring node has already
  // synchronized must stay intact when rst_n clears the acknowledge.
  always_ff @(posedge response_clk) begin
    if (state == STATE_FORWARD) begin
      access_status <= return_status;
      access_rdata <= return_rdata;
    end else begin
      access_status <= top_status;
      access_rdata <= top_rdata;
    end
  end

endmodule
