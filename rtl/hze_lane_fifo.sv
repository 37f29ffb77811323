// Lane input FIFO with a prefetched head register. A timestamp goes straight
// into the head register when the storage is empty and the head is free, so
// an idle lane adds no latency. Each storage row sits behind its own clock
// gate. A timestamp that finds the storage full is dropped and flagged as lost.
module hze_lane_fifo #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        in_valid,
  input  logic [5:0]  in_zone,
  input  logic [13:0] in_time,
  output logic        lost,
  output logic        head_valid,
  output logic [5:0]  head_zone,
  output logic [13:0] head_time,
  input  logic        head_ready,
  output logic        empty
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(DEPTH - 1);

  logic [INDEX_BITS-1:0] write_index;
  logic                  write_lap;
  logic [INDEX_BITS-1:0] read_index;
  logic                  read_lap;
  logic                  storage_empty;
  logic                  storage_full;
  logic                  accept;
  logic                  head_free;
  logic                  head_load;
  logic                  bypass;
  logic                  write_row;
  logic                  read_row;
  logic [19:0]           in_entry;
  logic [DEPTH-1:0][19:0] storage;
  logic                  head_clk;

  // occupancy
  assign storage_empty = (write_index == read_index) && (write_lap == read_lap);
  assign storage_full = (write_index == read_index) && (write_lap != read_lap);

  // where the incoming timestamp goes
  assign accept = in_valid && !storage_full;
  assign lost = in_valid && storage_full;
  assign head_free = !head_valid || head_ready;
  assign bypass = head_free && storage_empty;
  assign write_row = accept && !bypass;
  assign read_row = head_free && !storage_empty;
  assign head_load = read_row || (bypass && accept);
  assign in_entry = {in_zone, in_time};

  // storage rows
  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic row_clk;
    logic [19:0] row_entry;

    hze_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_row && (write_index == INDEX_BITS'(row))),
      .test_enable (test_mode),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_entry <= in_entry;
    end

    assign storage[row] = row_entry;
  end

  // pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      write_lap <= 1'b0;
    end else if (write_row) begin
      if (write_index == LAST_INDEX) begin
        write_index <= '0;
        write_lap <= !write_lap;
      end else begin
        write_index <= write_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= '0;
      read_lap <= 1'b0;
    end else if (read_row) begin
      if (read_index == LAST_INDEX) begin
        read_index <= '0;
        read_lap <= !read_lap;
      end else begin
        read_index <= read_index + 1'b1;
      end
    end
  end

  // head register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= head_load;
    end
  end

  hze_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_mode),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (storage_empty) begin
      {head_zone, head_time} <= in_entry;
    end else begin
      {head_zone, head_time} <= storage[read_index];
    end
  end

  assign empty = storage_empty && !head_valid;

endmodule
