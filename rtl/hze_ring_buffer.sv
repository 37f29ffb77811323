// Eight-entry byte buffer of the ring node, each entry marked with the end of its packet
module hze_ring_buffer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       push,
  input  logic [8:0] push_entry,
  input  logic       pop,
  output logic [8:0] head,
  output logic       not_empty
);

  logic [2:0]      write_pointer;
  logic [2:0]      read_pointer;
  logic [3:0]      count;
  logic [7:0]      entry_load;
  logic [7:0]      entry_clk;
  logic [7:0][8:0] entries;

  assign not_empty = (count != 4'd0);
  assign head = entries[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (push && !pop) begin
        count <= count + 4'd1;
      end else if (pop && !push) begin
        count <= count - 4'd1;
      end
    end
  end

  // entries
  for (genvar i = 0; i < 8; i++) begin : g_entry
    assign entry_load[i] = push & (write_pointer == 3'(i));

    hze_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk[i])
    );

    logic [8:0] entry;

    always_ff @(posedge entry_clk[i]) begin
      entry <= push_entry;
    end

    assign entries[i] = entry;
  end

endmodule
