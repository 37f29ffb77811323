// Read-modify-write pipeline of one bank, placed beside its SRAM. A granted
// update registers its word, port A reads it on the next edge, the read data
// is registered beside the macro, and port B writes the incremented word one
// edge later. While the scan engine owns the bank, both ports follow its
// registers instead.
module hze_bank_pipeline (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // granted update
  input  logic        update_valid,
  input  logic [7:0]  update_word,
  input  logic        update_half,
  output logic        update_taken,
  output logic        busy,

  // scan engine access
  input  logic        scan_own,
  input  logic        history_clear,
  input  logic        scan_read,
  input  logic [7:0]  scan_read_addr,
  output logic [31:0] scan_read_data,
  input  logic        scan_write,
  input  logic [7:0]  scan_write_addr,
  input  logic [31:0] scan_write_data
);

  logic             address_valid;
  logic [7:0]       address_word;
  logic             address_half;
  logic             access_valid;
  logic [7:0]       access_word;
  logic             access_half;
  logic             read_pending;
  logic             modify_valid;
  logic [7:0]       modify_word;
  logic             modify_half;
  logic             read_clk;
  logic [31:0]      read_data;
  logic [31:0]      sram_read_data;
  logic             collision;
  logic             port_a_enable;
  logic [7:0]       port_a_address;
  logic             port_b_enable;
  logic [7:0]       port_b_address;
  logic [31:0]      port_b_data;
  logic [1:0]       history_valid;
  logic [1:0][7:0]  history_word;
  logic [1:0][31:0] history_data;
  logic             history_push;
  logic             history_clk;
  logic             newest_hit;
  logic             oldest_hit;
  logic [31:0]      current_word;
  logic [15:0]      low_count;
  logic [15:0]      high_count;
  logic             low_increment;
  logic             high_increment;
  logic [31:0]      updated_word;

  // stage valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      access_valid <= 1'b0;
      modify_valid <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      address_valid <= update_valid;
      access_valid <= address_valid;
      modify_valid <= access_valid;
      read_pending <= port_a_enable;
    end
  end

  // stage words
  always_ff @(posedge clk) begin
    address_word <= update_word;
    address_half <= update_half;
    access_word <= address_word;
    access_half <= address_half;
    modify_word <= access_word;
    modify_half <= access_half;
  end

  // Port A must not read the word that port B writes on the same edge. The
  // read is dropped instead, and the write it would have missed is taken
  // from the history when this update reaches the modify stage.
  assign collision = modify_valid && (modify_word == address_word);

  // port multiplexers
  assign port_a_enable = scan_own ? scan_read : (address_valid && !collision);
  assign port_a_address = scan_own ? scan_read_addr : address_word;
  assign port_b_enable = scan_own ? scan_write : modify_valid;
  assign port_b_address = scan_own ? scan_write_addr : modify_word;
  assign port_b_data = scan_own ? scan_write_data : updated_word;

  hze_sram_2p u_sram (
    .clk           (clk),
    .read_enable   (port_a_enable),
    .read_address  (port_a_address),
    .read_data     (sram_read_data),
    .write_enable  (port_b_enable),
    .write_address (port_b_address),
    .write_data    (port_b_data)
  );

  // read data register, nothing else after the macro output
  hze_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= sram_read_data;
  end

  assign scan_read_data = read_data;

  // write history
  assign history_push = modify_valid && !scan_own;

  // The scan engine writes the banks without going through the history, so
  // it clears the valid bits when it takes the banks over. Otherwise the
  // next pass could forward counts of the pass before.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid <= 2'b00;
    end else if (history_clear) begin
      history_valid <= 2'b00;
    end else if (history_push) begin
      history_valid <= {history_valid[0], 1'b1};
    end
  end

  hze_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (history_push),
    .test_enable (test_mode),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history_word[1] <= history_word[0];
    history_data[1] <= history_data[0];
    history_word[0] <= modify_word;
    history_data[0] <= updated_word;
  end

  // forwarding, youngest write first
  assign newest_hit = history_valid[0] && (history_word[0] == modify_word);
  assign oldest_hit = history_valid[1] && (history_word[1] == modify_word);

  assign current_word = newest_hit ? history_data[0] : (oldest_hit ? history_data[1] : read_data);

  // increment with saturation, each half on its own
  assign low_count = current_word[15:0];
  assign high_count = current_word[31:16];
  assign low_increment = !modify_half && (low_count != 16'hFFFF);
  assign high_increment = modify_half && (high_count != 16'hFFFF);
  assign updated_word[15:0] = low_increment ? low_count + 16'd1 : low_count;
  assign updated_word[31:16] = high_increment ? high_count + 16'd1 : high_count;

  assign update_taken = address_valid;
  assign busy = address_valid || access_valid || modify_valid;

endmodule
