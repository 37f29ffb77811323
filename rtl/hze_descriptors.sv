// Window descriptors of the 64 zones, held in flops. The coarse window is
// written from the register block and the fine segment by the allocator, and
// each half of each zone has its own clock gate. Four lane ports read
// combinationally. The allocator's service port and the register port are
// registered, so their fields follow the zone by one cycle.
module hze_descriptors (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             fine_pass,

  // lane read ports
  input  logic [3:0][5:0]  lane_zone,
  output logic [3:0][13:0] lane_start,
  output logic [3:0][2:0]  lane_shift,
  output logic [3:0][6:0]  lane_base,
  output logic [3:0][2:0]  lane_size,
  output logic [3:0]       lane_active,

  // coarse window writes
  input  logic             coarse_write,
  input  logic [5:0]       coarse_zone,
  input  logic [13:0]      coarse_start,
  input  logic [3:0]       coarse_shift,

  // fine segment writes
  input  logic             segment_write,
  input  logic [5:0]       segment_zone,
  input  logic [13:0]      segment_fstart,
  input  logic [6:0]       segment_base,
  input  logic [2:0]       segment_size,
  input  logic             segment_active,

  // allocator service port
  input  logic [5:0]       service_zone,
  output logic [13:0]      service_cstart,
  output logic [3:0]       service_cshift,
  output logic [13:0]      service_fstart,
  output logic [6:0]       service_base,
  output logic [2:0]       service_size,
  output logic             service_active,

  // register read port
  input  logic             register_read,
  input  logic [5:0]       register_zone,
  output logic [13:0]      register_cstart,
  output logic [3:0]       register_cshift,
  output logic [13:0]      register_fstart,
  output logic [6:0]       register_base,
  output logic [2:0]       register_size,
  output logic             register_active
);

  localparam int ZONES = hze_pkg::ZONES;

  // The coarse shift (3 to 9) is held as cshift - 3, which is also the fine
  // shift, so one 3-bit field serves both passes.
  logic [ZONES-1:0][13:0] cstart_table;
  logic [ZONES-1:0][2:0]  shift_table;
  logic [ZONES-1:0][13:0] fstart_table;
  logic [ZONES-1:0][6:0]  base_table;
  logic [ZONES-1:0][2:0]  size_table;
  logic [ZONES-1:0]       active_table;
  logic [ZONES-1:0][13:0] start_table;
  logic [2:0]             coarse_shift_code;
  logic                   register_clk;

  assign coarse_shift_code = 3'(coarse_shift - 4'd3);

  // entries
  for (genvar zone = 0; zone < ZONES; zone++) begin : g_zone
    logic        coarse_clk;
    logic        fine_clk;
    logic [13:0] cstart;
    logic [2:0]  shift;
    logic [13:0] fstart;
    logic [6:0]  base;
    logic [2:0]  size;
    logic        active;

    hze_clock_gate u_coarse_gate (
      .clk         (clk),
      .enable      (coarse_write && (coarse_zone == 6'(zone))),
      .test_enable (test_mode),
      .gated_clk   (coarse_clk)
    );

    always_ff @(posedge coarse_clk or negedge rst_n) begin
      if (!rst_n) begin
        cstart <= 14'd0;
        shift <= 3'd6;
      end else begin
        cstart <= coarse_start;
        shift <= coarse_shift_code;
      end
    end

    hze_clock_gate u_fine_gate (
      .clk         (clk),
      .enable      (segment_write && (segment_zone == 6'(zone))),
      .test_enable (test_mode),
      .gated_clk   (fine_clk)
    );

    always_ff @(posedge fine_clk or negedge rst_n) begin
      if (!rst_n) begin
        fstart <= 14'd0;
        base <= 7'd0;
        size <= 3'd0;
        active <= 1'b0;
      end else begin
        fstart <= segment_fstart;
        base <= segment_base;
        size <= segment_size;
        active <= segment_active;
      end
    end

    assign cstart_table[zone] = cstart;
    assign shift_table[zone] = shift;
    assign fstart_table[zone] = fstart;
    assign base_table[zone] = base;
    assign size_table[zone] = size;
    assign active_table[zone] = active;

    // Choose the pass's start before the lane multiplexers, so they carry
    // one start field instead of two.
    assign start_table[zone] = fine_pass ? fstart : cstart;
  end

  // lane ports
  for (genvar lane = 0; lane < hze_pkg::LANES; lane++) begin : g_lane
    assign lane_start[lane] = start_table[lane_zone[lane]];
    assign lane_shift[lane] = shift_table[lane_zone[lane]];
    assign lane_base[lane] = base_table[lane_zone[lane]];
    assign lane_size[lane] = size_table[lane_zone[lane]];
    assign lane_active[lane] = active_table[lane_zone[lane]];
  end

  // allocator service port
  always_ff @(posedge clk) begin
    service_cstart <= cstart_table[service_zone];
    service_cshift <= {1'b0, shift_table[service_zone]} + 4'd3;
    service_fstart <= fstart_table[service_zone];
    service_base <= base_table[service_zone];
    service_size <= size_table[service_zone];
    service_active <= active_table[service_zone];
  end

  // register read port
  hze_clock_gate u_register_gate (
    .clk         (clk),
    .enable      (register_read),
    .test_enable (test_mode),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk) begin
    register_cstart <= cstart_table[register_zone];
    register_cshift <= {1'b0, shift_table[register_zone]} + 4'd3;
    register_fstart <= fstart_table[register_zone];
    register_base <= base_table[register_zone];
    register_size <= size_table[register_zone];
    register_active <= active_table[register_zone];
  end

endmodule
