// Result merge: the quadrants' records in quadrant order, handed to the packer on clk_rd
//
// Quadrants are drained one after the other, each until its record for zone
// 63. A raw header of an active segment announces 8g raw data words, which
// pass unchanged, while every record gets the quadrant number in the top bits
// of its zone. The crossing register is loaded only in a clk_tdc cycle that
// begins with a clk_rd edge, when the packer's state is fresh, so the next
// clk_rd edge always takes the word.
module hze_result_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             rd_slot,
  input  logic             result_phase,
  input  logic             packer_room,
  input  logic             packer_empty,
  input  logic [3:0]       record_valid,
  input  logic [3:0][31:0] record_data,
  output logic [3:0]       record_take,
  output logic             crossing_valid,
  output logic [31:0]      crossing_data,
  output logic             results_done
);

  import hze_pkg::*;

  logic [1:0]  source;
  logic [6:0]  raw_left;
  logic        handed;
  logic [31:0] word;
  logic        load;
  logic        is_record;
  logic        raw_header;
  logic        zone_end;
  logic [3:0]  granules;
  logic [31:0] marked_word;
  logic        crossing_clk;

  // record parsing
  assign word = record_data[source];
  assign load = result_phase & rd_slot & packer_room & record_valid[source];
  assign record_take = {4{load}} & (4'b0001 << source);
  assign is_record = (raw_left == 7'd0);
  assign raw_header = is_record & (word[31:30] == RECORD_RAW_HEADER) & word[21];
  assign zone_end = is_record & (word[31:30] == RECORD_NO_DEPTH || word[31:30] == RECORD_DEPTH) & (word[27:22] == 6'd63);
  assign granules = {1'b0, word[20:18]} + 4'd1;
  assign marked_word = is_record ? {word[31:30], source, word[27:0]} : word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source <= 2'd0;
      raw_left <= 7'd0;
      handed <= 1'b0;
    end else if (!result_phase) begin
      source <= 2'd0;
      raw_left <= 7'd0;
      handed <= 1'b0;
    end else if (load) begin
      if (raw_header) begin
        raw_left <= {granules, 3'b000};
      end else if (!is_record) begin
        raw_left <= raw_left - 7'd1;
      end
      if (zone_end) begin
        source <= source + 2'd1;
        handed <= (source == 2'd3);
      end
    end
  end

  // crossing register, changed only at the end of a cycle that began with a clk_rd edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing_valid <= 1'b0;
    end else if (rd_slot) begin
      crossing_valid <= load;
    end
  end

  hze_clock_gate u_crossing_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (crossing_clk)
  );

  always_ff @(posedge crossing_clk) begin
    crossing_data <= marked_word;
  end

  // The packer's state seen in a clk_rd slot already holds the last word
  // handed over, so an empty packer then means every record has left.
  assign results_done = handed & rd_slot & packer_empty;

endmodule
