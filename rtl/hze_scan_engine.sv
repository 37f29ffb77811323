// Scan engine of one quadrant, which owns the four banks between passes.
// It clears the pool, runs the allocator after the coarse pass and sends the window
// words from the descriptors. After the fine pass it reads and clears every fine
// segment one word per cycle, in zone order, and streams the raw words and each zone's
// record through a four-entry buffer to the result port. A read is only issued when
// the buffer has room for its word, so a stalled result port never loses a count.
module hze_scan_engine (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [2:0]       seq_phase,
  input  logic             seq_raw,
  input  logic [15:0]      seq_threshold,
  output logic             seq_done,
  input  logic             lanes_idle,
  output logic             scan_own,
  output logic             history_clear,
  output logic [3:0]       scan_read,
  output logic [3:0][7:0]  scan_read_addr,
  input  logic [3:0][31:0] scan_read_data,
  output logic [3:0]       scan_write,
  output logic [3:0][7:0]  scan_write_addr,
  output logic [3:0][31:0] scan_write_data,
  output logic [5:0]       desc_zone,
  input  logic [13:0]      desc_cstart,
  input  logic [3:0]       desc_cshift,
  input  logic [13:0]      desc_fstart,
  input  logic [6:0]       desc_base,
  input  logic [2:0]       desc_size,
  input  logic             desc_active,
  output logic             segment_write,
  output logic [5:0]       segment_zone,
  output logic [13:0]      segment_fstart,
  output logic [6:0]       segment_base,
  output logic [2:0]       segment_size,
  output logic             segment_active,
  output logic             rslt_valid,
  output logic [31:0]      rslt_data,
  input  logic             rslt_ready,
  output logic             wprog_valid,
  output logic [31:0]      wprog_data,
  input  logic             wprog_ready
);

  import hze_pkg::PHASE_IDLE;
  import hze_pkg::PHASE_CLEAR;
  import hze_pkg::PHASE_ALLOCATE;
  import hze_pkg::PHASE_WINDOW;
  import hze_pkg::PHASE_RESULT;
  import hze_pkg::RECORD_NO_DEPTH;
  import hze_pkg::RECORD_DEPTH;
  import hze_pkg::RECORD_RAW_HEADER;

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_DRAIN,
    STATE_CLEAR,
    STATE_ALLOCATE,
    STATE_WINDOW_WAIT,
    STATE_WINDOW_LOAD,
    STATE_WINDOW_SEND,
    STATE_RESULT_LOAD,
    STATE_RESULT_HEADER,
    STATE_RESULT_READ,
    STATE_RESULT_WAIT,
    STATE_RESULT_RECORD,
    STATE_RELEASE,
    STATE_FLUSH,
    STATE_DONE
  } state_t;

  state_t state;

  logic [2:0]  phase_seen;
  logic        phase_entry;
  logic [5:0]  zone;
  logic [7:0]  clear_address;

  logic [7:0]  read_address;
  logic        read_clear;
  logic [7:0]  write_address;
  logic [8:0]  write_data;
  logic [3:0]  read_next;
  logic [7:0]  read_address_next;
  logic        read_clear_next;
  logic [3:0]  write_next;
  logic [7:0]  write_address_next;
  logic [8:0]  write_data_next;

  logic        allocator_start;
  logic        allocator_done;
  logic [3:0]  allocator_read;
  logic [7:0]  allocator_read_address;
  logic        allocator_read_clear;
  logic [3:0]  allocator_write;
  logic [7:0]  allocator_write_address;
  logic [8:0]  allocator_write_data;
  logic [5:0]  allocator_desc_zone;

  logic        zone_active;
  logic [13:0] zone_fstart;
  logic [2:0]  zone_fshift;
  logic [6:0]  zone_base;
  logic [2:0]  zone_size;
  logic [5:0]  read_index;
  logic [1:0]  read_bank;
  logic        read_last;
  logic        result_issue;
  logic [2:0]       tag_valid;
  logic [2:0][1:0]  tag_bank;
  logic [2:0]       tag_last;
  logic [31:0] arrival_word;

  logic        peak_valid;
  logic        peak_found;
  logic [17:0] peak_depth;
  logic [3:0]  peak_magnitude;

  logic [3:0][31:0] buffer;
  logic [2:0]  buffer_write;
  logic [2:0]  buffer_read;
  logic [2:0]  reserved;
  logic        can_reserve;
  logic        push_header;
  logic        push_record;
  logic        push_raw;
  logic        reserve;
  logic        pop;
  logic [31:0] push_word;
  logic [31:0] header_word;
  logic [31:0] record_word;
  logic [31:0] window_word;

  assign phase_entry = seq_phase != phase_seen;

  // sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      phase_seen <= PHASE_IDLE;
      zone <= '0;
      clear_address <= '0;
      scan_own <= 1'b0;
      history_clear <= 1'b0;
      seq_done <= 1'b0;
      desc_zone <= '0;
      read_index <= '0;
      zone_active <= 1'b0;
      zone_fstart <= '0;
      zone_fshift <= '0;
      zone_base <= '0;
      zone_size <= '0;
      wprog_valid <= 1'b0;
      wprog_data <= '0;
    end else begin
      seq_done <= 1'b0;
      history_clear <= 1'b0;
      if (phase_entry) begin
        phase_seen <= seq_phase;
        zone <= '0;
        clear_address <= '0;
        desc_zone <= '0;
        scan_own <= 1'b0;
        case (seq_phase)
          PHASE_CLEAR, PHASE_ALLOCATE, PHASE_RESULT: state <= STATE_DRAIN;
          PHASE_WINDOW: state <= STATE_WINDOW_WAIT;
          default: state <= STATE_IDLE;
        endcase
      end else begin
        case (state)
          STATE_DRAIN: begin
            if (lanes_idle) begin
              scan_own <= 1'b1;
              history_clear <= 1'b1;
              if (phase_seen == PHASE_CLEAR) begin
                state <= STATE_CLEAR;
              end else if (phase_seen == PHASE_ALLOCATE) begin
                state <= STATE_ALLOCATE;
              end else begin
                state <= STATE_RESULT_LOAD;
              end
            end
          end
          STATE_CLEAR: begin
            clear_address <= clear_address + 1'b1;
            if (clear_address == 8'd255) begin
              state <= STATE_RELEASE;
            end
          end
          STATE_ALLOCATE: begin
            desc_zone <= allocator_desc_zone;
            if (allocator_done) begin
              state <= STATE_RELEASE;
            end
          end
          STATE_WINDOW_WAIT: begin
            state <= STATE_WINDOW_LOAD;
          end
          STATE_WINDOW_LOAD: begin
            wprog_valid <= 1'b1;
            wprog_data <= window_word;
            desc_zone <= zone + 1'b1;
            state <= STATE_WINDOW_SEND;
          end
          STATE_WINDOW_SEND: begin
            if (wprog_ready) begin
              wprog_valid <= 1'b0;
              if (zone == 6'd63) begin
                seq_done <= 1'b1;
                state <= STATE_DONE;
              end else begin
                zone <= zone + 1'b1;
                state <= STATE_WINDOW_LOAD;
              end
            end
          end
          STATE_RESULT_LOAD: begin
            // an inactive zone reports every field as 0, as in its window word
            zone_active <= desc_active;
            zone_fstart <= desc_active ? desc_fstart : 14'd0;
            zone_fshift <= desc_active ? 3'(desc_cshift - 4'd3) : 3'd0;
            zone_base <= desc_base;
            zone_size <= desc_active ? desc_size : 3'd0;
            read_index <= '0;
            desc_zone <= zone + 1'b1;
            if (seq_raw) begin
              state <= STATE_RESULT_HEADER;
            end else if (desc_active) begin
              state <= STATE_RESULT_READ;
            end else begin
              state <= STATE_RESULT_RECORD;
            end
          end
          STATE_RESULT_HEADER: begin
            if (can_reserve) begin
              state <= zone_active ? STATE_RESULT_READ : STATE_RESULT_RECORD;
            end
          end
          STATE_RESULT_READ: begin
            if (result_issue) begin
              read_index <= read_index + 1'b1;
              if (read_last) begin
                state <= STATE_RESULT_WAIT;
              end
            end
          end
          STATE_RESULT_WAIT: begin
            if (peak_valid) begin
              state <= STATE_RESULT_RECORD;
            end
          end
          STATE_RESULT_RECORD: begin
            if (can_reserve) begin
              if (zone == 6'd63) begin
                state <= STATE_RELEASE;
              end else begin
                zone <= zone + 1'b1;
                state <= STATE_RESULT_LOAD;
              end
            end
          end
          STATE_RELEASE: begin
            scan_own <= 1'b0;
            if (phase_seen == PHASE_RESULT) begin
              state <= STATE_FLUSH;
            end else begin
              seq_done <= 1'b1;
              state <= STATE_DONE;
            end
          end
          STATE_FLUSH: begin
            if (reserved == '0 && !rslt_valid) begin
              seq_done <= 1'b1;
              state <= STATE_DONE;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // coarse scan and allocation
  assign allocator_start = state == STATE_DRAIN && phase_seen == PHASE_ALLOCATE && lanes_idle && !phase_entry;

  hze_allocator u_allocator (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (allocator_start),
    .threshold      (seq_threshold),
    .done           (allocator_done),
    .read_request   (allocator_read),
    .read_address   (allocator_read_address),
    .read_clear     (allocator_read_clear),
    .read_data      (scan_read_data),
    .write_request  (allocator_write),
    .write_address  (allocator_write_address),
    .write_data     (allocator_write_data),
    .desc_zone      (allocator_desc_zone),
    .desc_cstart    (desc_cstart),
    .desc_cshift    (desc_cshift),
    .segment_write  (segment_write),
    .segment_zone   (segment_zone),
    .segment_fstart (segment_fstart),
    .segment_base   (segment_base),
    .segment_size   (segment_size),
    .segment_active (segment_active)
  );

  // fine segment reads
  assign read_bank = read_index[1:0] + zone[1:0];
  assign read_last = read_index == {zone_size, 3'b111};
  assign result_issue = state == STATE_RESULT_READ && (!seq_raw || can_reserve);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_bank <= '0;
      tag_last <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], result_issue};
      tag_bank <= {tag_bank[1:0], read_bank};
      tag_last <= {tag_last[1:0], read_last};
    end
  end

  assign arrival_word = scan_read_data[tag_bank[2]];

  hze_peak_engine u_peak_engine (
    .clk              (clk),
    .rst_n            (rst_n),
    .segment_start    (state == STATE_RESULT_LOAD),
    .word_valid       (tag_valid[2]),
    .word_data        (arrival_word),
    .word_last        (tag_last[2]),
    .fstart           (zone_fstart),
    .fshift           (zone_fshift),
    .record_valid     (peak_valid),
    .record_found     (peak_found),
    .record_depth     (peak_depth),
    .record_magnitude (peak_magnitude)
  );

  // bank ports
  // A word read with a clear is written to 0 on the next cycle, one edge after
  // the SRAM took the read, so port A and port B never meet on one word.
  always_comb begin
    read_next = '0;
    read_address_next = '0;
    read_clear_next = 1'b0;
    write_next = '0;
    write_address_next = '0;
    write_data_next = '0;
    case (state)
      STATE_CLEAR: begin
        write_next = 4'hf;
        write_address_next = clear_address;
      end
      STATE_ALLOCATE: begin
        read_next = allocator_read;
        read_address_next = allocator_read_address;
        read_clear_next = allocator_read_clear;
        write_next = allocator_write;
        write_address_next = allocator_write_address;
        write_data_next = allocator_write_data;
      end
      STATE_RESULT_READ: begin
        if (result_issue) begin
          read_next = 4'b0001 << read_bank;
          read_address_next = {zone_base, 1'b0} + {4'd0, read_index[5:2]};
          read_clear_next = 1'b1;
        end
      end
      default: begin
      end
    endcase
    if (read_clear) begin
      write_next = scan_read;
      write_address_next = read_address;
      write_data_next = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_read <= '0;
      read_address <= '0;
      read_clear <= 1'b0;
      scan_write <= '0;
      write_address <= '0;
      write_data <= '0;
    end else begin
      scan_read <= read_next;
      read_address <= read_address_next;
      read_clear <= read_clear_next;
      scan_write <= write_next;
      write_address <= write_address_next;
      write_data <= write_data_next;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      scan_read_addr[b] = read_address;
      scan_write_addr[b] = write_address;
      scan_write_data[b] = {23'd0, write_data};
    end
  end

  // words to the result port
  assign header_word = {RECORD_RAW_HEADER, 2'b00, zone, zone_active, zone_size, 1'b0, zone_fshift, zone_fstart};
  assign record_word = (zone_active && peak_found)
                     ? {RECORD_DEPTH, 2'b00, zone, peak_depth, peak_magnitude}
                     : {RECORD_NO_DEPTH, 2'b00, zone, 22'd0};
  assign window_word = desc_active
                     ? {1'b1, 2'b00, zone, 1'b1, desc_size, 3'(desc_cshift - 4'd3), 2'b00, desc_fstart}
                     : {1'b1, 2'b00, zone, 23'd0};

  // Every word that enters the buffer holds a place from the moment its read or
  // push is decided, so reads stop while the result port is stalled.
  assign can_reserve = !reserved[2];
  assign push_header = state == STATE_RESULT_HEADER && can_reserve;
  assign push_record = state == STATE_RESULT_RECORD && can_reserve;
  assign push_raw = tag_valid[2] && seq_raw;
  assign reserve = push_header || push_record || (result_issue && seq_raw);
  assign pop = buffer_write != buffer_read && (!rslt_valid || rslt_ready);

  always_comb begin
    if (push_header) begin
      push_word = header_word;
    end else if (push_record) begin
      push_word = record_word;
    end else begin
      push_word = arrival_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer <= '0;
      buffer_write <= '0;
      buffer_read <= '0;
      reserved <= '0;
      rslt_valid <= 1'b0;
      rslt_data <= '0;
    end else begin
      if (push_header || push_record || push_raw) begin
        buffer[buffer_write[1:0]] <= push_word;
        buffer_write <= buffer_write + 1'b1;
      end
      if (pop) begin
        buffer_read <= buffer_read + 1'b1;
        rslt_valid <= 1'b1;
        rslt_data <= buffer[buffer_read[1:0]];
      end else if (rslt_ready) begin
        rslt_valid <= 1'b0;
      end
      if (reserve && !pop) begin
        reserved <= reserved + 1'b1;
      end else if (pop && !reserve) begin
        reserved <= reserved - 1'b1;
      end
    end
  end

endmodule
