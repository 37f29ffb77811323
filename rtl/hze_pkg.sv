// Shared constants of the histogram zoom engine
package hze_pkg;

  // sequencer phases
  localparam logic [2:0] PHASE_IDLE     = 3'd0;
  localparam logic [2:0] PHASE_CLEAR    = 3'd1;
  localparam logic [2:0] PHASE_COARSE   = 3'd2;
  localparam logic [2:0] PHASE_ALLOCATE = 3'd3;
  localparam logic [2:0] PHASE_WINDOW   = 3'd4;
  localparam logic [2:0] PHASE_FINE     = 3'd5;
  localparam logic [2:0] PHASE_RESULT   = 3'd6;

  // access status, as carried on the ring
  localparam logic [1:0] STATUS_DONE     = 2'b00;
  localparam logic [1:0] STATUS_IN_RESET = 2'b01;
  localparam logic [1:0] STATUS_REFUSED  = 2'b10;

  // window port commands
  localparam logic [2:0] COMMAND_COARSE_START = 3'd1;
  localparam logic [2:0] COMMAND_FINE_START   = 3'd2;
  localparam logic [2:0] COMMAND_PASS_END     = 3'd3;

  // result record kinds
  localparam logic [1:0] RECORD_NO_DEPTH  = 2'd0;
  localparam logic [1:0] RECORD_DEPTH     = 2'd1;
  localparam logic [1:0] RECORD_RAW_HEADER = 2'd3;

  localparam int LANES = 4;
  localparam int BANKS = 4;
  localparam int ZONES = 64;
  localparam int GRANULES = 128;
  localparam int TIME_BITS = 14;

endpackage
