// Window-programming port: pass commands and the quadrants' window words to the array
//
// A word is moved into the crossing register only in the clk_tdc cycle before
// a clk_arr edge, so the port registers on clk_arr capture every word exactly
// once. Window words are taken from quadrants 0 to 3 in turn, each until its
// zone 63, with the quadrant number put into the top bits of the zone field.
module hze_window_port (
  input  logic            clk_tdc,
  input  logic            clk_arr,
  input  logic            rst_tdc_n,
  input  logic            rst_arr_n,
  input  logic            test_mode,
  input  logic            arr_slot,
  input  logic            arr_edge_next,
  input  logic            window_phase,
  input  logic            command_load,
  input  logic [2:0]      command_code,
  input  logic [3:0]      word_valid,
  input  logic [3:0][31:0] word_data,
  output logic [3:0]      word_take,
  output logic            window_launched,
  output logic            win_valid,
  output logic [31:0]     win_data
);

  logic [1:0]  source;
  logic        last_loaded;
  logic [31:0] word;
  logic        load_word;
  logic        load;
  logic [31:0] next_data;
  logic        crossing_clk;
  logic        crossing_valid;
  logic [31:0] crossing_data;

  // merge in quadrant order
  assign word = word_data[source];
  assign load_word = window_phase & arr_slot & word_valid[source];
  assign word_take = {4{load_word}} & (4'b0001 << source);

  always_ff @(posedge clk_tdc or negedge rst_tdc_n) begin
    if (!rst_tdc_n) begin
      source <= 2'd0;
      last_loaded <= 1'b0;
    end else if (!window_phase) begin
      source <= 2'd0;
      last_loaded <= 1'b0;
    end else if (load_word && word[28:23] == 6'd63) begin
      source <= source + 2'd1;
      last_loaded <= (source == 2'd3);
    end
  end

  always_ff @(posedge clk_tdc or negedge rst_tdc_n) begin
    if (!rst_tdc_n) begin
      window_launched <= 1'b0;
    end else if (!window_phase) begin
      window_launched <= 1'b0;
    end else if (last_loaded && arr_edge_next) begin
      window_launched <= 1'b1;
    end
  end

  // crossing register, loaded only before a clk_arr edge
  assign load = command_load | load_word;
  assign next_data = command_load ? {1'b0, command_code, 28'd0} : {word[31], source, word[28:0]};

  always_ff @(posedge clk_tdc or negedge rst_tdc_n) begin
    if (!rst_tdc_n) begin
      crossing_valid <= 1'b0;
    end else if (arr_slot) begin
      crossing_valid <= load;
    end
  end

  hze_clock_gate u_crossing_gate (
    .clk         (clk_tdc),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (crossing_clk)
  );

  always_ff @(posedge crossing_clk) begin
    crossing_data <= next_data;
  end

  // port registers, reset on their own edge
  always_ff @(posedge clk_arr) begin
    if (!rst_arr_n) begin
      win_valid <= 1'b0;
      win_data <= '0;
    end else begin
      win_valid <= crossing_valid;
      if (crossing_valid) begin
        win_data <= crossing_data;
      end
    end
  end

endmodule
