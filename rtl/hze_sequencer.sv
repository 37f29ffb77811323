// Frame sequencer: steps the quadrants through the phases of a frame
//
// The quadrants' seq_done pulses are collected for the clear, allocate,
// window and result phases. In the coarse and fine phases we send the start
// command through the window port, open the pass at the clk_tdc edge that
// launches it on win_data, keep it open for exactly the programmed number of
// edges, and leave the phase when the pass end command is launched. The frame
// parameters that the quadrants see are latched when a frame starts.
module hze_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        start,
  input  logic        ctrl_raw,
  input  logic        ctrl_continuous,
  input  logic [15:0] threshold,
  input  logic [23:0] coarse_cycles,
  input  logic [23:0] fine_cycles,
  input  logic [3:0]  seq_done,
  input  logic        arr_slot,
  input  logic        arr_edge_next,
  input  logic        window_launched,
  input  logic        results_done,
  output logic [2:0]  seq_phase,
  output logic        seq_raw,
  output logic [15:0] seq_threshold,
  output logic [15:0] frames,
  output logic        command_load,
  output logic [2:0]  command_code,
  output logic        take
);

  import hze_pkg::*;

  typedef enum logic [1:0] {
    STEP_START,
    STEP_OPENING,
    STEP_RUNNING,
    STEP_ENDING
  } step_t;

  step_t       step;
  logic [2:0]  phase_next;
  logic        phase_change;
  logic [3:0]  done_seen;
  logic        all_done;
  logic        pass_phase;
  logic        pass_opens;
  logic        pass_open;
  logic        end_launch;
  logic [23:0] pass_length;
  logic [23:0] pass_remaining;
  logic        count_enable;
  logic        count_clk;
  logic        frame_end;
  logic        frame_start;
  logic        frame_clk;

  // done pulses of the current phase
  assign all_done = &done_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_seen <= '0;
    end else if (phase_change) begin
      done_seen <= '0;
    end else begin
      done_seen <= done_seen | seq_done;
    end
  end

  // pass commands and pass window
  assign pass_phase = (seq_phase == PHASE_COARSE) | (seq_phase == PHASE_FINE);
  assign pass_opens = pass_phase & (step == STEP_OPENING) & arr_edge_next;
  assign end_launch = pass_phase & (step == STEP_ENDING) & arr_edge_next;
  assign take = pass_open | pass_opens;
  assign command_load = pass_phase & arr_slot & ((step == STEP_START) | ((step == STEP_RUNNING) & ~pass_open));
  assign pass_length = (seq_phase == PHASE_COARSE) ? coarse_cycles : fine_cycles;

  always_comb begin
    if (step != STEP_START) begin
      command_code = COMMAND_PASS_END;
    end else if (seq_phase == PHASE_COARSE) begin
      command_code = COMMAND_COARSE_START;
    end else begin
      command_code = COMMAND_FINE_START;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_START;
    end else if (phase_change) begin
      step <= STEP_START;
    end else begin
      case (step)
        STEP_START: begin
          if (command_load) begin
            step <= STEP_OPENING;
          end
        end
        STEP_OPENING: begin
          if (pass_opens) begin
            step <= STEP_RUNNING;
          end
        end
        STEP_RUNNING: begin
          if (command_load) begin
            step <= STEP_ENDING;
          end
        end
        default: begin
          // the pass end command waits for its clk_arr edge
          step <= STEP_ENDING;
        end
      endcase
    end
  end

  // pass_open tells whether the coming edge still belongs to the pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_open <= 1'b0;
    end else if (pass_opens) begin
      pass_open <= (pass_length != 24'd1);
    end else if (pass_open) begin
      pass_open <= (pass_remaining != 24'd1);
    end
  end

  assign count_enable = pass_opens | pass_open;

  hze_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (test_mode),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (pass_opens) begin
      pass_remaining <= pass_length - 24'd1;
    end else begin
      pass_remaining <= pass_remaining - 24'd1;
    end
  end

  // phase order
  assign frame_end = (seq_phase == PHASE_RESULT) & all_done & results_done;
  assign frame_start = ((seq_phase == PHASE_IDLE) & start) | (frame_end & ctrl_continuous);

  always_comb begin
    phase_next = seq_phase;
    case (seq_phase)
      PHASE_IDLE: begin
        if (start) begin
          phase_next = PHASE_CLEAR;
        end
      end
      PHASE_CLEAR: begin
        if (all_done) begin
          phase_next = PHASE_COARSE;
        end
      end
      PHASE_COARSE: begin
        if (end_launch) begin
          phase_next = PHASE_ALLOCATE;
        end
      end
      PHASE_ALLOCATE: begin
        if (all_done) begin
          phase_next = PHASE_WINDOW;
        end
      end
      PHASE_WINDOW: begin
        if (all_done & window_launched) begin
          phase_next = PHASE_FINE;
        end
      end
      PHASE_FINE: begin
        if (end_launch) begin
          phase_next = PHASE_RESULT;
        end
      end
      PHASE_RESULT: begin
        if (frame_end) begin
          phase_next = ctrl_continuous ? PHASE_CLEAR : PHASE_IDLE;
        end
      end
      default: begin
        phase_next = PHASE_IDLE;
      end
    endcase
  end

  assign phase_change = (phase_next != seq_phase);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_phase <= PHASE_IDLE;
    end else begin
      seq_phase <= phase_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames <= '0;
    end else if (frame_end) begin
      frames <= frames + 16'd1;
    end
  end

  // frame parameters, steady for the whole frame
  hze_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_start),
    .test_enable (test_mode),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_raw <= 1'b0;
      seq_threshold <= '0;
    end else begin
      seq_raw <= ctrl_raw;
      seq_threshold <= threshold;
    end
  end

endmodule
