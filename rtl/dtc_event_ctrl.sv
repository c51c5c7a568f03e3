// Event control. Each event buffer has a timer, started by the buffer's accepted
// end-of-event, that runs the event's scan, drain check, resolve and release at fixed
// cycles, so every trigger word leaves LATENCY edges after its end-of-event. The scan
// reads rows 0 to 255 of the event's buffer, one per cycle, clears each row one cycle
// after reading it, and ends with a flush row. A scan starts up to two cycles late when
// the last one is still running. The label table passes to the next event at the later
// of its scan start and the last event's release, and the queues hold the next event's
// entries until then. After reset all four SRAMs are cleared together. Each SRAM is
// owned by the fill or by the scan and clear, never by both, and its ports are switched
// here.
module dtc_event_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         boundary,
  input  logic         boundary_buffer,
  input  logic [1:0]   boundary_lag,
  input  logic         fill_read_enable,
  input  logic         fill_read_buffer,
  input  logic [7:0]   fill_read_row,
  output logic [63:0]  fill_read_data,
  input  logic         fill_write_enable,
  input  logic         fill_write_buffer,
  input  logic [7:0]   fill_write_row,
  input  logic [63:0]  fill_write_data,
  input  logic [63:0]  fill_write_mask,
  output logic [3:0]   sram_read_enable,
  output logic [27:0]  sram_read_address,
  input  logic [255:0] sram_read_data,
  output logic [3:0]   sram_write_enable,
  output logic [27:0]  sram_write_address,
  output logic [255:0] sram_write_data,
  output logic [255:0] sram_write_mask,
  output logic         row_valid,
  output logic         row_flush,
  output logic         row_buffer,
  output logic [7:0]   row_index,
  output logic [63:0]  row_data,
  input  logic         push_buffer,
  input  logic         merge_empty,
  input  logic         merge_overflow,
  input  logic         deposit_empty,
  input  logic         deposit_overflow,
  output logic         table_init,
  output logic         queue_hold,
  output logic         apply_enable,
  output logic         drain_error,
  output logic         event_buffer,
  output logic         resolve_prepare,
  output logic         resolve_start,
  output logic         release_word
);

  // Schedule
  // Cycle n is the cycle that follows edge E+n, where edge E sampled the end-of-event.
  // A pulse named for cycle n is a register loaded at edge E+n. The last fill write of
  // the event's tracks lands at edge E+10, so the scan takes the buffer at edge E+11,
  // or up to MAX_LAG edges later.
  localparam int LATENCY = 350;
  localparam int SCAN_START = 11;
  localparam int MAX_LAG = 2;
  localparam int FIRST_READ = SCAN_START + 1;
  localparam int ROWS = 256;

  // Edges from a row's read (the edge that puts it on the labeler's input) to the edge
  // at which the queues take that row's pushes.
  localparam int LABELER_PUSH_DELAY = 5;

  // Edges from the last pop leaving a queue to the last change of the label table.
  localparam int UNION_FINAL_DELAY = 3;

  // The start rows are final when the queues take the flush row's pushes. Resolve's
  // eligibility pass, at most 49 cycles, starts one edge later for margin.
  localparam int DRAIN_CYCLES = 64;
  localparam int LAST_PUSH = FIRST_READ + ROWS + LABELER_PUSH_DELAY;
  localparam int PREPARE = LAST_PUSH + MAX_LAG + 2;
  localparam int DRAIN_CHECK = LAST_PUSH + DRAIN_CYCLES;
  localparam int RESOLVE_START = DRAIN_CHECK + UNION_FINAL_DELAY;
  localparam int RELEASE = LATENCY - 2;

  localparam int TIMER_START = 2;
  localparam int TIMER_LAST = LATENCY - 1;

  // Event timers, one per buffer
  logic       timer_active_q [2];
  logic [8:0] timer_q [2];
  logic [1:0] lag_q [2];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_n) begin
        timer_active_q[b] <= 1'b0;
        timer_q[b] <= '0;
        lag_q[b] <= '0;
      end else if (boundary && (boundary_buffer == 1'(b))) begin
        timer_active_q[b] <= 1'b1;
        timer_q[b] <= 9'(TIMER_START);
        lag_q[b] <= boundary_lag;
      end else if (timer_active_q[b]) begin
        timer_q[b] <= timer_q[b] + 9'd1;
        if (timer_q[b] == 9'(TIMER_LAST)) begin
          timer_active_q[b] <= 1'b0;
        end
      end
    end
  end

  function automatic logic at(input int b, input int cycle);
    at = timer_active_q[b] & (timer_q[b] == 9'(cycle - 1));
  endfunction

  logic [1:0] scan_due;
  logic [1:0] prepare_due;
  logic [1:0] check_due;
  logic [1:0] resolve_due;
  logic [1:0] release_due;
  logic [1:0] before_release;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      scan_due[b] = timer_active_q[b] & (timer_q[b] == 9'(SCAN_START - 1) + 9'(lag_q[b]));
      prepare_due[b] = at(b, PREPARE);
      check_due[b] = at(b, DRAIN_CHECK + 1);
      resolve_due[b] = at(b, RESOLVE_START);
      release_due[b] = at(b, RELEASE);
      before_release[b] = timer_active_q[b] & (timer_q[b] < 9'(RELEASE - 1));
    end
  end

  // Strobes
  logic event_buffer_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolve_prepare <= 1'b0;
      resolve_start <= 1'b0;
      release_word <= 1'b0;
      event_buffer_q <= 1'b0;
    end else begin
      resolve_prepare <= |prepare_due;
      resolve_start <= |resolve_due;
      release_word <= |release_due;
      if (|prepare_due) begin
        event_buffer_q <= prepare_due[1];
      end
    end
  end

  assign event_buffer = event_buffer_q;

  // Table handover
  // The table passes at the scan start, or at the last event's release while that event
  // is still being resolved. Pushes of rows from another buffer than the table's are held.
  logic scan_any;
  logic scan_buffer;
  logic handover_now;
  logic pending_q;
  logic owner_q;

  assign scan_any = |scan_due;
  assign scan_buffer = scan_due[1];
  assign handover_now = (scan_any & ~before_release[~scan_buffer]) | (pending_q & (|release_due));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_init <= 1'b0;
      pending_q <= 1'b0;
      owner_q <= 1'b0;
    end else begin
      table_init <= handover_now;
      if (handover_now) begin
        pending_q <= 1'b0;
        owner_q <= scan_any ? scan_buffer : ~owner_q;
      end else if (scan_any) begin
        pending_q <= 1'b1;
      end
    end
  end

  assign queue_hold = push_buffer != owner_q;

  // Scan addresses
  logic       scan_reading_q;
  logic [7:0] scan_address_q;
  logic       flush_pending_q;
  logic       scan_owner_q;
  logic       scan_buffer_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_reading_q <= 1'b0;
      scan_address_q <= '0;
      flush_pending_q <= 1'b0;
      scan_owner_q <= 1'b0;
      scan_buffer_q <= 1'b0;
    end else begin
      if (scan_any) begin
        scan_reading_q <= 1'b1;
        scan_address_q <= '0;
        scan_buffer_q <= scan_buffer;
      end else if (scan_reading_q) begin
        scan_address_q <= scan_address_q + 8'd1;
        if (scan_address_q == 8'd255) begin
          scan_reading_q <= 1'b0;
        end
      end
      flush_pending_q <= scan_reading_q & (scan_address_q == 8'd255);
      if (scan_any) begin
        scan_owner_q <= 1'b1;
      end else if (flush_pending_q) begin
        scan_owner_q <= 1'b0;
      end
    end
  end

  // Rows to the labeler
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_flush <= 1'b0;
      row_buffer <= 1'b0;
      row_index <= '0;
    end else begin
      row_valid <= scan_reading_q | flush_pending_q;
      row_flush <= flush_pending_q;
      row_buffer <= scan_buffer_q;
      row_index <= scan_address_q;
    end
  end

  assign row_data = sram_read_data[64*{row_buffer, row_index[7]} +: 64];

  // Drain window and check
  // Pops that leave the queues after the drain window never reach the table, so the
  // table that resolve reads does not depend on how far the backlog went.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_enable <= 1'b0;
      drain_error <= 1'b0;
    end else begin
      if (handover_now) begin
        apply_enable <= 1'b1;
      end else if (|check_due) begin
        apply_enable <= 1'b0;
      end
      if (|check_due) begin
        drain_error <= merge_overflow | deposit_overflow | ~merge_empty | ~deposit_empty;
      end
    end
  end

  // Memory clear after reset
  logic       clear_active_q;
  logic [6:0] clear_address_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active_q <= 1'b1;
      clear_address_q <= '0;
    end else if (clear_active_q) begin
      clear_address_q <= clear_address_q + 7'd1;
      if (clear_address_q == 7'd127) begin
        clear_active_q <= 1'b0;
      end
    end
  end

  // SRAM ports
  // SRAM s holds buffer s[1], rows s[0]*128 to s[0]*128+127.
  logic [3:0] owned;
  logic [3:0] scan_read;
  logic [3:0] scan_clear;
  logic [3:0] fill_read;
  logic [3:0] fill_write;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      owned[s] = clear_active_q | (scan_owner_q & (scan_buffer_q == 1'(s >> 1)));
      scan_read[s] = scan_reading_q & ({scan_buffer_q, scan_address_q[7]} == 2'(s));
      scan_clear[s] = clear_active_q | (row_valid & ~row_flush & ({row_buffer, row_index[7]} == 2'(s)));
      fill_read[s] = fill_read_enable & ({fill_read_buffer, fill_read_row[7]} == 2'(s));
      fill_write[s] = fill_write_enable & ({fill_write_buffer, fill_write_row[7]} == 2'(s));
      if (owned[s]) begin
        sram_read_enable[s] = scan_read[s];
        sram_read_address[7*s +: 7] = scan_address_q[6:0];
        sram_write_enable[s] = scan_clear[s];
        sram_write_address[7*s +: 7] = clear_active_q ? clear_address_q : row_index[6:0];
        sram_write_data[64*s +: 64] = '0;
        sram_write_mask[64*s +: 64] = '1;
      end else begin
        sram_read_enable[s] = fill_read[s];
        sram_read_address[7*s +: 7] = fill_read_row[6:0];
        sram_write_enable[s] = fill_write[s];
        sram_write_address[7*s +: 7] = fill_write_row[6:0];
        sram_write_data[64*s +: 64] = fill_write_data;
        sram_write_mask[64*s +: 64] = fill_write_mask;
      end
    end
  end

  // Fill read data
  logic [1:0] fill_select_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_select_q <= '0;
    end else if (fill_read_enable) begin
      fill_select_q <= {fill_read_buffer, fill_read_row[7]};
    end
  end

  assign fill_read_data = sram_read_data[64*fill_select_q +: 64];

endmodule
