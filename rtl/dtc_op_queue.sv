// Operation queue between the labeler and the union engine.
// Up to 16 pushes a cycle are compacted, lowest push slot first, into consecutive
// places of a circular buffer kept in 16 banks, so each bank takes at most one write.
// Up to POP_PORTS entries held at the start of a cycle leave in that cycle through
// the pop registers, and pushes that do not fit after those pops are dropped. Pushes
// of the next event, while the table still serves the last one, are held at the tail
// and never pop. At the handover the last event's entries left are dropped and the held
// ones become live.
module dtc_op_queue #(
  parameter int WIDTH      = 14,
  parameter int POP_PORTS  = 1,
  parameter int DEPTH      = 128,
  parameter int PUSH_PORTS = 16
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        hold,
  input  logic                        handover,
  input  logic [PUSH_PORTS-1:0]       push_valid,
  input  logic [PUSH_PORTS*WIDTH-1:0] push_data,
  output logic [POP_PORTS-1:0]        pop_valid,
  output logic [POP_PORTS*WIDTH-1:0]  pop_data,
  output logic                        empty,
  output logic                        overflow
);

  localparam int BANKS = 16;
  localparam int ROWS = DEPTH / BANKS;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int LEVEL_BITS = $clog2(DEPTH + 1);
  localparam int PUSH_BITS = $clog2(PUSH_PORTS + 1);
  localparam int ROW_BITS = (ROWS > 1) ? $clog2(ROWS) : 1;

  logic [WIDTH-1:0]        entry_q [BANKS][ROWS];
  logic [POINTER_BITS-1:0] head_q;
  logic [POINTER_BITS-1:0] tail_q;
  logic [LEVEL_BITS-1:0]   level_q;
  logic [LEVEL_BITS-1:0]   held_q;
  logic                    overflow_q;
  logic                    held_overflow_q;
  logic [POP_PORTS-1:0]    pop_valid_q;
  logic [WIDTH-1:0]        pop_data_q [POP_PORTS];

  // Pops from the start-of-cycle live level
  logic [LEVEL_BITS-1:0] live;
  logic [LEVEL_BITS-1:0] pops;
  logic [LEVEL_BITS-1:0] room;

  assign live = level_q - held_q;
  assign pops = handover ? '0 : (live > LEVEL_BITS'(POP_PORTS)) ? LEVEL_BITS'(POP_PORTS) : live;
  assign room = LEVEL_BITS'(DEPTH) - level_q + pops;

  // Push compaction
  logic [PUSH_BITS-1:0]  push_offset [PUSH_PORTS];
  logic [PUSH_BITS-1:0]  push_total;
  logic [PUSH_BITS-1:0]  accepted;
  logic                  dropped;

  // Running counts in a Kogge-Stone prefix, so no increment chain runs across the 16 slots
  localparam int PREFIX_LEVELS = $clog2(PUSH_PORTS);

  logic [PUSH_BITS-1:0] push_prefix [PREFIX_LEVELS+1][PUSH_PORTS];

  always_comb begin
    for (int j = 0; j < PUSH_PORTS; j++) begin
      push_prefix[0][j] = PUSH_BITS'(push_valid[j]);
    end
    for (int k = 0; k < PREFIX_LEVELS; k++) begin
      for (int j = 0; j < PUSH_PORTS; j++) begin
        if (j >= (1 << k)) begin
          push_prefix[k+1][j] = push_prefix[k][j] + push_prefix[k][j - (1 << k)];
        end else begin
          push_prefix[k+1][j] = push_prefix[k][j];
        end
      end
    end
    for (int j = 0; j < PUSH_PORTS; j++) begin
      push_offset[j] = push_prefix[PREFIX_LEVELS][j] - PUSH_BITS'(push_valid[j]);
    end
    push_total = push_prefix[PREFIX_LEVELS][PUSH_PORTS-1];
  end

  assign dropped = LEVEL_BITS'(push_total) > room;
  assign accepted = dropped ? PUSH_BITS'(room) : push_total;

  // Bank writes
  // Bank b takes the push whose compacted place is (b - tail) mod 16 when that place is accepted.
  logic [3:0]              bank_place [BANKS];
  logic                    bank_write [BANKS];
  logic [ROW_BITS-1:0]     bank_row [BANKS];
  logic [WIDTH-1:0]        bank_data [BANKS];
  logic [POINTER_BITS-1:0] bank_pointer [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_place[b] = 4'(b) - tail_q[3:0];
      bank_write[b] = PUSH_BITS'(bank_place[b]) < accepted;
      bank_pointer[b] = tail_q + POINTER_BITS'(bank_place[b]);
      bank_row[b] = ROW_BITS'(bank_pointer[b] >> 4);
      bank_data[b] = '0;
      for (int j = 0; j < PUSH_PORTS; j++) begin
        if (push_valid[j] && (push_offset[j] == PUSH_BITS'(bank_place[b]))) begin
          bank_data[b] = bank_data[b] | push_data[j*WIDTH +: WIDTH];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int r = 0; r < ROWS; r++) begin
        if (bank_write[b] && (bank_row[b] == ROW_BITS'(r))) begin
          entry_q[b][r] <= bank_data[b];
        end
      end
    end
  end

  // Pointers and level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
      level_q <= '0;
      held_q <= '0;
      overflow_q <= 1'b0;
      held_overflow_q <= 1'b0;
    end else if (handover) begin
      head_q <= head_q + POINTER_BITS'(live);
      tail_q <= tail_q + POINTER_BITS'(accepted);
      level_q <= held_q + LEVEL_BITS'(accepted);
      held_q <= '0;
      overflow_q <= held_overflow_q | dropped;
      held_overflow_q <= 1'b0;
    end else begin
      head_q <= head_q + POINTER_BITS'(pops);
      tail_q <= tail_q + POINTER_BITS'(accepted);
      level_q <= level_q - pops + LEVEL_BITS'(accepted);
      if (hold) begin
        held_q <= held_q + LEVEL_BITS'(accepted);
      end
      if (dropped && !hold) begin
        overflow_q <= 1'b1;
      end
      if (dropped && hold) begin
        held_overflow_q <= 1'b1;
      end
    end
  end

  // Pop registers
  logic [POINTER_BITS-1:0] pop_pointer [POP_PORTS];
  logic [WIDTH-1:0]        pop_read [POP_PORTS];

  always_comb begin
    for (int p = 0; p < POP_PORTS; p++) begin
      pop_pointer[p] = head_q + POINTER_BITS'(p);
      pop_read[p] = '0;
      for (int b = 0; b < BANKS; b++) begin
        for (int r = 0; r < ROWS; r++) begin
          if (pop_pointer[p] == POINTER_BITS'(r * BANKS + b)) begin
            pop_read[p] = pop_read[p] | entry_q[b][r];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < POP_PORTS; p++) begin
      if (!rst_n) begin
        pop_valid_q[p] <= 1'b0;
        pop_data_q[p] <= '0;
      end else begin
        pop_valid_q[p] <= LEVEL_BITS'(p) < pops;
        if (LEVEL_BITS'(p) < pops) begin
          pop_data_q[p] <= pop_read[p];
        end
      end
    end
  end

  // Outputs
  always_comb begin
    for (int p = 0; p < POP_PORTS; p++) begin
      pop_data[p*WIDTH +: WIDTH] = pop_data_q[p];
    end
  end

  assign pop_valid = pop_valid_q;
  assign empty = live == '0;
  assign overflow = overflow_q;

endmodule
