// Register-ring node on clk_ring
//
// Packets pass through with one cycle of delay, requests with their hop count
// less one and responses unchanged. A request with hop count 0 is absorbed,
// handed to the register file on clk_tdc over a four-phase handshake, and
// answered at the next packet boundary on the output. Bytes that arrive while
// the answer goes out wait in the buffer. While the clk_tdc side is seen in
// reset, an access is answered with status 01 and a pending handshake dropped.
module hze_ring_node (
  input  logic        clk,
  input  logic        rst_ring_n,
  input  logic        test_mode,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        tdc_rst_n,
  output logic        access_req,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_ack,
  input  logic [1:0]  access_status,
  input  logic [31:0] access_rdata
);

  import hze_pkg::*;

  typedef enum logic [2:0] {
    NODE_IDLE,
    NODE_ARM,
    NODE_WAIT,
    NODE_READY,
    NODE_SEND
  } node_t;

  logic        rst_n;
  logic        tdc_running;
  logic        ack_seen;
  logic        accept;
  logic        in_valid;
  logic [7:0]  in_data;
  logic [2:0]  in_count;
  logic        in_own;
  logic        in_capture;
  logic        header;
  logic        header_own;
  logic        own_byte;
  logic        forward_valid;
  logic [7:0]  forward_data;
  logic        forward_last;
  logic        push;
  logic        pop;
  logic [8:0]  head;
  logic        buffer_not_empty;
  logic        out_boundary;
  node_t       node;
  logic [2:0]  send_count;
  logic [1:0]  response_status;
  logic        request_complete;
  logic        response_byte_valid;
  logic [7:0]  response_byte;
  logic        capture_byte;
  logic        rdata_load;
  logic        shift_enable;
  logic        shift_clk;
  logic [47:0] shift;

  // ring reset and the view of the clk_tdc side
  hze_reset_sync u_reset (
    .clk         (clk),
    .async_rst_n (rst_ring_n),
    .test_mode   (test_mode),
    .sync_rst_n  (rst_n)
  );

  hze_sync #(
    .RESET_VALUE (1'b0)
  ) u_running_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (tdc_rst_n),
    .sync_out (tdc_running)
  );

  hze_sync u_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (access_ack),
    .sync_out (ack_seen)
  );

  // input register. After the reset the accept flop keeps it empty until an
  // edge that samples ring_in_valid low, so that a packet cut by the reset,
  // or begun inside the reset's dropped cycles, is dropped whole.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      accept <= accept | ~ring_in_valid;
      in_valid <= ring_in_valid & accept;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= ring_in_data;
  end

  // packet framing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_count <= 3'd0;
    end else if (!in_valid || in_count == 3'd6) begin
      in_count <= 3'd0;
    end else begin
      in_count <= in_count + 3'd1;
    end
  end

  assign header = in_valid & (in_count == 3'd0);
  assign header_own = header & ~in_data[7] & (in_data[3:0] == 4'd0);

  // A second request for this node while one is in progress breaks the
  // one-outstanding rule, so it is absorbed without being captured.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_own <= 1'b0;
      in_capture <= 1'b0;
    end else if (header) begin
      in_own <= header_own;
      in_capture <= header_own & (node == NODE_IDLE);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_write <= 1'b0;
    end else if (header_own && node == NODE_IDLE) begin
      access_write <= in_data[6];
    end
  end

  // forwarded bytes
  assign own_byte = header ? header_own : in_own;
  assign forward_valid = in_valid & ~own_byte;
  assign forward_last = (in_count == 3'd6);

  always_comb begin
    forward_data = in_data;
    if (header & ~in_data[7]) begin
      forward_data[3:0] = in_data[3:0] - 4'd1;
    end
  end

  // request and answer bytes
  assign capture_byte = in_valid & in_capture & (in_count != 3'd0);
  assign request_complete = capture_byte & (in_count == 3'd6);
  assign rdata_load = (node == NODE_WAIT) & tdc_running & ack_seen & ~access_write;
  assign shift_enable = capture_byte | rdata_load | (node == NODE_SEND);

  hze_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (shift_enable),
    .test_enable (test_mode),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (capture_byte) begin
      shift <= {shift[39:0], in_data};
    end else if (rdata_load) begin
      shift[31:0] <= access_rdata;
    end else begin
      shift <= {shift[39:0], 8'd0};
    end
  end

  assign access_addr = shift[47:32];
  assign access_wdata = shift[31:0];

  // access and answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      node <= NODE_IDLE;
      access_req <= 1'b0;
      response_status <= STATUS_DONE;
      send_count <= 3'd0;
    end else begin
      case (node)
        NODE_IDLE: begin
          if (request_complete) begin
            if (tdc_running) begin
              node <= NODE_ARM;
            end else begin
              response_status <= STATUS_IN_RESET;
              node <= NODE_READY;
            end
          end
        end
        NODE_ARM: begin
          if (!tdc_running) begin
            response_status <= STATUS_IN_RESET;
            node <= NODE_READY;
          end else if (!ack_seen) begin
            access_req <= 1'b1;
            node <= NODE_WAIT;
          end
        end
        NODE_WAIT: begin
          if (!tdc_running) begin
            access_req <= 1'b0;
            response_status <= STATUS_IN_RESET;
            node <= NODE_READY;
          end else if (ack_seen) begin
            access_req <= 1'b0;
            response_status <= access_status;
            node <= NODE_READY;
          end
        end
        NODE_READY: begin
          if (out_boundary) begin
            send_count <= 3'd1;
            node <= NODE_SEND;
          end
        end
        NODE_SEND: begin
          if (send_count == 3'd6) begin
            node <= NODE_IDLE;
          end else begin
            send_count <= send_count + 3'd1;
          end
        end
        default: begin
          node <= NODE_IDLE;
        end
      endcase
    end
  end

  // output: answer, then buffered bytes, then the byte just received
  assign response_byte_valid = ((node == NODE_READY) & out_boundary) | (node == NODE_SEND);
  assign response_byte = (node == NODE_READY) ? {1'b1, access_write, response_status, 4'd0} : shift[47:40];
  assign push = forward_valid & (response_byte_valid | buffer_not_empty);
  assign pop = ~response_byte_valid & buffer_not_empty;

  hze_ring_buffer u_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .push       (push),
    .push_entry ({forward_last, forward_data}),
    .pop        (pop),
    .head       (head),
    .not_empty  (buffer_not_empty)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else if (response_byte_valid) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= response_byte;
    end else if (buffer_not_empty) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= head[7:0];
    end else begin
      ring_out_valid <= forward_valid;
      if (forward_valid) begin
        ring_out_data <= forward_data;
      end
    end
  end

  // An answer may only start where no forwarded packet is half sent.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_boundary <= 1'b1;
    end else if (response_byte_valid) begin
      out_boundary <= 1'b1;
    end else if (buffer_not_empty) begin
      out_boundary <= head[8];
    end else if (forward_valid) begin
      out_boundary <= forward_last;
    end else begin
      out_boundary <= 1'b1;
    end
  end

endmodule
