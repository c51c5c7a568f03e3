// Row labeler of the cluster core, one grid row per cycle.
// Two plan stages work from the occupancy of the previous and the current row alone,
// with prefix trees for every count across the slots. The row loop then issues labels
// and carries each blob's totals, in carry-save form, on its leftmost current run. That
// total takes only the blob's leftmost previous run and its current cells, and the
// blob's other carrying runs leave as one deposit, summed off a binary copy of the
// carried totals. Pairs and deposits leave per two-bin slot, slot s for the previous run
// that starts at radius 2s or 2s+1. The flush row after row 255 ends the event: the
// label count and overflow are kept for its word, and the next event's rows can follow.
module dtc_labeler #(
  parameter int LABEL_ENTRIES = 64
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          row_valid,
  input  logic          row_flush,
  input  logic          row_buffer,
  input  logic [7:0]    row_index,
  input  logic [63:0]   row_data,
  output logic          push_buffer,
  output logic [15:0]   pair_valid,
  output logic [111:0]  pair_keep,
  output logic [111:0]  pair_other,
  output logic [15:0]   deposit_valid,
  output logic [111:0]  deposit_label,
  output logic [127:0]  deposit_count,
  output logic [191:0]  deposit_radius_sum,
  output logic          new_label_valid,
  output logic          new_label_buffer,
  output logic [6:0]    new_label_first,
  output logic [5:0]    new_label_number,
  output logic [7:0]    new_label_row,
  output logic [6:0]    labels_issued,
  output logic          label_overflow
);

  localparam int SLOTS = 16;
  localparam int LEVELS = 4;
  localparam logic [6:0] NULL_LABEL = 7'h7F;

  // Totals word, track count in [7:0] and radius sum in [19:8]
  localparam int TOTAL_BITS = 20;

  typedef logic [SLOTS-1:0][TOTAL_BITS-1:0] totals_t;
  typedef logic [SLOTS-1:0][4:0]            counts_t;

  // Carry-save compressor over the two fields of a totals word, carry in the upper
  // half of the result. The carry out of each field is dropped, since no total reaches
  // its field's range.
  function automatic logic [2*TOTAL_BITS-1:0] csa(
    input logic [TOTAL_BITS-1:0] a,
    input logic [TOTAL_BITS-1:0] b,
    input logic [TOTAL_BITS-1:0] c
  );
    logic [TOTAL_BITS-2:0] majority;
    majority = (a[TOTAL_BITS-2:0] & b[TOTAL_BITS-2:0]) | (a[TOTAL_BITS-2:0] & c[TOTAL_BITS-2:0]) | (b[TOTAL_BITS-2:0] & c[TOTAL_BITS-2:0]);
    csa = {{majority, 1'b0} & ~TOTAL_BITS'(9'h100), a ^ b ^ c};
  endfunction

  function automatic logic [TOTAL_BITS-1:0] add_total(
    input logic [TOTAL_BITS-1:0] a,
    input logic [TOTAL_BITS-1:0] b
  );
    add_total = {a[19:8] + b[19:8], a[7:0] + b[7:0]};
  endfunction

  // Segmented inclusive prefix OR, restarting at each set bit of first (Sklansky)
  function automatic logic [SLOTS-1:0] segment_prefix_or(
    input logic [SLOTS-1:0] value,
    input logic [SLOTS-1:0] first
  );
    logic [SLOTS-1:0] span;
    segment_prefix_or = value;
    span = first;
    for (int k = 0; k < LEVELS; k++) begin
      for (int i = 0; i < SLOTS; i++) begin
        if (((i >> k) & 1) == 1) begin
          segment_prefix_or[i] = segment_prefix_or[i] | (~span[i] & segment_prefix_or[((i >> k) << k) - 1]);
          span[i] = span[i] | span[((i >> k) << k) - 1];
        end
      end
    end
  endfunction

  function automatic logic [SLOTS-1:0] reverse(input logic [SLOTS-1:0] value);
    for (int i = 0; i < SLOTS; i++) begin
      reverse[i] = value[SLOTS-1-i];
    end
  endfunction

  // Prefix count of set bits (Sklansky)
  function automatic counts_t prefix_count(input logic [SLOTS-1:0] value);
    for (int i = 0; i < SLOTS; i++) begin
      prefix_count[i] = 5'(value[i]);
    end
    for (int k = 0; k < LEVELS; k++) begin
      for (int i = 0; i < SLOTS; i++) begin
        if (((i >> k) & 1) == 1) begin
          prefix_count[i] = prefix_count[i] + prefix_count[((i >> k) << k) - 1];
        end
      end
    end
  endfunction

  // Gates of a segmented suffix sum (Sklansky)
  // A node adds its right partner only when no blob ends inside its own span. The gates
  // depend on the occupancy alone and are registered a stage ahead of their sums.
  typedef logic [LEVELS-1:0][SLOTS-1:0] gates_t;

  function automatic gates_t suffix_gates(input logic [SLOTS-1:0] last);
    logic [SLOTS-1:0] span;
    suffix_gates = '0;
    span = last;
    for (int k = 0; k < LEVELS; k++) begin
      for (int j = 0; j < SLOTS; j++) begin
        if (((j >> k) & 1) == 1) begin
          suffix_gates[k][SLOTS-1-j] = ~span[SLOTS-1-j];
          span[SLOTS-1-j] = span[SLOTS-1-j] | span[SLOTS-((j >> k) << k)];
        end
      end
    end
  endfunction

  // Segmented inclusive suffix sums over levels first_level..last_level
  function automatic totals_t suffix_sum(
    input totals_t value,
    input gates_t  gates,
    input int      first_level,
    input int      last_level
  );
    suffix_sum = value;
    for (int k = first_level; k <= last_level; k++) begin
      for (int j = 0; j < SLOTS; j++) begin
        if ((((j >> k) & 1) == 1) && gates[k][SLOTS-1-j]) begin
          suffix_sum[SLOTS-1-j] = add_total(suffix_sum[SLOTS-1-j], suffix_sum[SLOTS-((j >> k) << k)]);
        end
      end
    end
  endfunction

  // Input register
  logic        input_valid_q;
  logic [7:0]  input_row_q;
  logic        input_flush_q;
  logic        input_buffer_q;
  logic [63:0] input_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      input_row_q <= row_index;
      input_flush_q <= row_flush;
      input_buffer_q <= row_buffer;
      input_data_q <= row_flush ? 64'd0 : row_data;
    end
  end

  // Occupancy of both rows
  logic [31:0] previous_occupancy_q;
  logic [31:0] current;
  logic [31:0] previous;
  logic [31:0] either;
  logic [31:0] current_start;
  logic [31:0] previous_start;
  logic [31:0] blob_start_bin;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      current[i] = |input_data_q[2*i +: 2];
    end
    previous = previous_occupancy_q;
    either = current | previous;
    current_start = current & ~{current[30:0], 1'b0};
    previous_start = previous & ~{previous[30:0], 1'b0};
    blob_start_bin = either & ~{either[30:0], 1'b0};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_occupancy_q <= '0;
    end else if (input_valid_q) begin
      previous_occupancy_q <= current;
    end
  end

  // Slots and blob segments
  logic [SLOTS-1:0] current_run;
  logic [SLOTS-1:0] previous_run;
  logic [SLOTS-1:0] blob_first;
  logic [SLOTS-1:0] blob_last;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      current_run[s] = current_start[2*s] | current_start[2*s+1];
      previous_run[s] = previous_start[2*s] | previous_start[2*s+1];
      blob_first[s] = blob_start_bin[2*s] | blob_start_bin[2*s+1];
    end
    blob_last = {1'b1, blob_first[SLOTS-1:1]};
  end

  // Blob properties
  logic [SLOTS-1:0] current_before;
  logic [SLOTS-1:0] previous_before;
  logic [SLOTS-1:0] current_after;
  logic [SLOTS-1:0] previous_after;
  logic [SLOTS-1:0] has_current;
  logic [SLOTS-1:0] has_previous;
  logic [SLOTS-1:0] first_current;
  logic [SLOTS-1:0] first_previous;
  logic [SLOTS-1:0] new_blob;

  // Current cells per slot, first half of the blob sums
  // Sums over four slots need no more than 5 bits of count and 10 of radius sum.
  totals_t          slot_cells;
  totals_t          cells_half;
  logic [4:0]       half_count [SLOTS];
  logic [9:0]       half_radius [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_cells[s] = '0;
      slot_cells[s][7:0] = 8'(input_data_q[4*s +: 2]) + 8'(input_data_q[4*s+2 +: 2]);
      slot_cells[s][19:8] = 12'(input_data_q[4*s +: 2]) * 12'(2*s) + 12'(input_data_q[4*s+2 +: 2]) * 12'(2*s+1);
    end
    cells_half = suffix_sum(slot_cells, suffix_gates(blob_last), 0, 1);
    for (int s = 0; s < SLOTS; s++) begin
      half_count[s] = cells_half[s][4:0];
      half_radius[s] = cells_half[s][17:8];
    end
  end

  always_comb begin
    current_before = segment_prefix_or(current_run, blob_first);
    previous_before = segment_prefix_or(previous_run, blob_first);
    current_after = reverse(segment_prefix_or(reverse(current_run), reverse(blob_last)));
    previous_after = reverse(segment_prefix_or(reverse(previous_run), reverse(blob_last)));
    has_current = current_before | current_after;
    has_previous = previous_before | previous_after;
    first_current = current_run & (blob_first | ~{current_before[SLOTS-2:0], 1'b0});
    first_previous = previous_run & (blob_first | ~{previous_before[SLOTS-2:0], 1'b0});
    new_blob = blob_first & has_current & ~has_previous;
  end

  // First plan register
  logic             early_valid_q;
  logic [7:0]       early_row_q;
  logic             early_flush_q;
  logic             early_buffer_q;
  logic [SLOTS-1:0] early_current_run_q;
  logic [SLOTS-1:0] early_previous_run_q;
  logic [SLOTS-1:0] early_blob_last_q;
  gates_t           early_gates_q;
  logic [SLOTS-1:0] early_has_current_q;
  logic [SLOTS-1:0] early_has_previous_q;
  logic [SLOTS-1:0] early_first_current_q;
  logic [SLOTS-1:0] early_first_previous_q;
  logic [SLOTS-1:0] early_new_blob_q;
  logic [4:0]       early_count_q [SLOTS];
  logic [9:0]       early_radius_q [SLOTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_valid_q <= 1'b0;
    end else begin
      early_valid_q <= input_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid_q) begin
      early_row_q <= input_row_q;
      early_flush_q <= input_flush_q;
      early_buffer_q <= input_buffer_q;
      early_current_run_q <= current_run;
      early_previous_run_q <= previous_run;
      early_blob_last_q <= blob_last;
      early_gates_q <= suffix_gates(blob_last);
      early_has_current_q <= has_current;
      early_has_previous_q <= has_previous;
      early_first_current_q <= first_current;
      early_first_previous_q <= first_previous;
      early_new_blob_q <= new_blob;
      for (int s = 0; s < SLOTS; s++) begin
        early_count_q[s] <= half_count[s];
        early_radius_q[s] <= half_radius[s];
      end
    end
  end

  // Leftmost previous run, new-blob rank and current cells of the blob
  // Two slots lie in one blob when no blob ends from the lower slot up to the slot
  // below the higher one.
  logic [SLOTS-1:0] blob_split [SLOTS];
  logic [SLOTS-1:0] leftmost_select [SLOTS];
  counts_t          new_before;
  logic [3:0]       new_rank [SLOTS];
  totals_t          early_cells;
  totals_t          blob_cells;

  always_comb begin
    for (int u = 0; u < SLOTS; u++) begin
      blob_split[u] = '0;
      for (int s = u + 1; s < SLOTS; s++) begin
        blob_split[u][s] = blob_split[u][s-1] | early_blob_last_q[s-1];
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      for (int u = 0; u < SLOTS; u++) begin
        leftmost_select[s][u] = early_first_previous_q[u] & ~((u < s) ? blob_split[u][s] : blob_split[s][u]);
      end
    end
    new_before = prefix_count(early_new_blob_q);
    for (int s = 0; s < SLOTS; s++) begin
      new_rank[s] = 4'(new_before[s] - 5'd1);
    end
    for (int s = 0; s < SLOTS; s++) begin
      early_cells[s] = {2'b00, early_radius_q[s], 3'b000, early_count_q[s]};
    end
    blob_cells = suffix_sum(early_cells, early_gates_q, 2, 3);
  end

  // Second plan register
  logic             plan_valid_q;
  logic [7:0]       plan_row_q;
  logic             plan_flush_q;
  logic             plan_buffer_q;
  logic [SLOTS-1:0] plan_current_run_q;
  logic [SLOTS-1:0] plan_previous_run_q;
  logic [SLOTS-1:0] plan_blob_last_q;
  gates_t           plan_gates_q;
  logic [SLOTS-1:0] plan_has_previous_q;
  logic [SLOTS-1:0] plan_has_current_q;
  logic [SLOTS-1:0] plan_first_current_q;
  logic [SLOTS-1:0] plan_first_previous_q;
  logic [SLOTS-1:0] plan_select_q [SLOTS];
  logic [3:0]       plan_rank_q [SLOTS];
  logic [4:0]       plan_new_total_q;
  totals_t          plan_cells_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_valid_q <= 1'b0;
    end else begin
      plan_valid_q <= early_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (early_valid_q) begin
      plan_row_q <= early_row_q;
      plan_flush_q <= early_flush_q;
      plan_buffer_q <= early_buffer_q;
      plan_current_run_q <= early_current_run_q;
      plan_previous_run_q <= early_previous_run_q;
      plan_blob_last_q <= early_blob_last_q;
      plan_gates_q <= early_gates_q;
      plan_has_previous_q <= early_has_previous_q;
      plan_has_current_q <= early_has_current_q;
      plan_first_current_q <= early_first_current_q;
      plan_first_previous_q <= early_first_previous_q;
      plan_new_total_q <= new_before[SLOTS-1];
      plan_cells_q <= blob_cells;
      for (int s = 0; s < SLOTS; s++) begin
        plan_select_q[s] <= leftmost_select[s];
        plan_rank_q[s] <= new_rank[s];
      end
    end
  end

  // Row loop state
  logic [6:0]            prev_label_q [SLOTS];
  logic [TOTAL_BITS-1:0] carry_sum_q [SLOTS];
  logic [TOTAL_BITS-1:0] carry_carry_q [SLOTS];
  logic [6:0]            next_label_q;
  logic [6:0]            label_room_q;
  logic                  overflow_q;
  totals_t               carried_q;
  logic [TOTAL_BITS-1:0] carried_pair_q [SLOTS/2];

  // Blob labels
  // The null decision runs beside the label itself, from the null flags of the previous
  // runs and from the room left in the table.
  logic [SLOTS-1:0] run_null;
  logic [6:0]       blob_label [SLOTS];
  logic [SLOTS-1:0] blob_label_null;
  logic [6:0]       fresh_label [SLOTS];
  logic [SLOTS-1:0] fresh_null;
  logic [6:0]       label [SLOTS];
  logic [SLOTS-1:0] blob_null;
  logic [SLOTS-1:0] keep_total;
  logic             row_overflow;
  logic [6:0]       issued;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      run_null[s] = prev_label_q[s] == NULL_LABEL;
    end
    for (int s = 0; s < SLOTS; s++) begin
      blob_label[s] = '0;
      for (int u = 0; u < SLOTS; u++) begin
        blob_label[s] = blob_label[s] | (plan_select_q[s][u] ? prev_label_q[u] : 7'd0);
      end
      blob_label_null[s] = |(plan_select_q[s] & run_null);
      fresh_label[s] = next_label_q + 7'(plan_rank_q[s]);
      fresh_null[s] = 7'(plan_rank_q[s]) >= label_room_q;
      if (plan_has_previous_q[s]) begin
        label[s] = blob_label[s];
        blob_null[s] = blob_label_null[s];
      end else begin
        label[s] = fresh_null[s] ? NULL_LABEL : fresh_label[s];
        blob_null[s] = fresh_null[s];
      end
      keep_total[s] = plan_first_current_q[s] & ~blob_null[s];
    end
    row_overflow = 7'(plan_new_total_q) > label_room_q;
    issued = row_overflow ? label_room_q : 7'(plan_new_total_q);
  end

  // Carried totals
  // The leftmost previous run's carry-save pair is selected one-hot and compressed with
  // the blob's current cells. The binary copy feeds only the deposits.
  logic [TOTAL_BITS-1:0] selected_sum [SLOTS];
  logic [TOTAL_BITS-1:0] selected_carry [SLOTS];
  logic [TOTAL_BITS-1:0] total_sum [SLOTS];
  logic [TOTAL_BITS-1:0] total_carry [SLOTS];
  totals_t               total_raw;
  totals_t               total;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      selected_sum[s] = '0;
      selected_carry[s] = '0;
      for (int u = 0; u < SLOTS; u++) begin
        selected_sum[s] = selected_sum[s] | (plan_select_q[s][u] ? carry_sum_q[u] : '0);
        selected_carry[s] = selected_carry[s] | (plan_select_q[s][u] ? carry_carry_q[u] : '0);
      end
      {total_carry[s], total_sum[s]} = csa(selected_sum[s], selected_carry[s], plan_cells_q[s]);
      total_raw[s] = add_total(total_sum[s], total_carry[s]);
      total[s] = total_raw[s];
      if (!keep_total[s]) begin
        total_carry[s] = '0;
        total_sum[s] = '0;
        total[s] = '0;
      end
    end
  end

  // First level of the deposit sums
  // The next row's blob ends are already in the first plan register, since rows arrive
  // back to back, so the first level of the next row's deposit sums over the even slots
  // and their right neighbours is taken here. The odd slots and the single totals for
  // the own deposits stay in carried_q. The label decisions pick the result last, as
  // they come late.
  logic [TOTAL_BITS-1:0] pair_both [SLOTS/2];
  logic [TOTAL_BITS-1:0] pair_total [SLOTS/2];

  always_comb begin
    for (int h = 0; h < SLOTS / 2; h++) begin
      pair_both[h] = add_total(total_raw[2*h], total_raw[2*h+1]);
      case ({keep_total[2*h], keep_total[2*h+1] & early_gates_q[0][2*h]})
        2'b11: pair_total[h] = pair_both[h];
        2'b10: pair_total[h] = total_raw[2*h];
        2'b01: pair_total[h] = total_raw[2*h+1];
        default: pair_total[h] = '0;
      endcase
    end
  end

  // Row loop registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_label_q <= '0;
      label_room_q <= 7'(LABEL_ENTRIES);
      overflow_q <= 1'b0;
      carried_q <= '0;
      for (int h = 0; h < SLOTS / 2; h++) begin
        carried_pair_q[h] <= '0;
      end
      for (int s = 0; s < SLOTS; s++) begin
        prev_label_q[s] <= NULL_LABEL;
        carry_sum_q[s] <= '0;
        carry_carry_q[s] <= '0;
      end
    end else if (plan_valid_q) begin
      // The flush row leaves no run, so only the label counters need a new start.
      if (plan_flush_q) begin
        next_label_q <= '0;
        label_room_q <= 7'(LABEL_ENTRIES);
        overflow_q <= 1'b0;
      end else begin
        next_label_q <= next_label_q + issued;
        label_room_q <= label_room_q - issued;
        if (row_overflow) begin
          overflow_q <= 1'b1;
        end
      end
      carried_q <= total;
      for (int h = 0; h < SLOTS / 2; h++) begin
        carried_pair_q[h] <= pair_total[h];
      end
      for (int s = 0; s < SLOTS; s++) begin
        prev_label_q[s] <= plan_current_run_q[s] ? label[s] : NULL_LABEL;
        carry_sum_q[s] <= total_sum[s];
        carry_carry_q[s] <= total_carry[s];
      end
    end
  end

  // Deposits of the previous runs
  // A blob with current cells deposits the totals of its other previous runs, summed,
  // in the slot of its leftmost previous run. Any other carrying run deposits its own.
  // A total is zero exactly when its track count is, as no count reaches 256.
  totals_t          carried_level;
  totals_t          carried_after;
  logic [SLOTS-1:0] blob_deposit;
  logic [SLOTS-1:0] own_deposit;
  logic [SLOTS-1:0] deposit;
  totals_t          deposit_total;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      carried_level[s] = (s % 2 == 0) ? carried_pair_q[s/2] : carried_q[s];
    end
    carried_after = suffix_sum(carried_level, plan_gates_q, 1, LEVELS - 1);
    for (int s = 0; s < SLOTS; s++) begin
      blob_deposit[s] = plan_first_previous_q[s] & plan_has_current_q[s] & ~blob_null[s];
      own_deposit[s] = plan_previous_run_q[s] & ~(plan_has_current_q[s] & ~blob_null[s]);
      if (blob_deposit[s]) begin
        deposit_total[s] = (s == SLOTS - 1 || plan_blob_last_q[s]) ? '0 : carried_after[(s+1) % SLOTS];
      end else begin
        deposit_total[s] = carried_q[s];
      end
      deposit[s] = (blob_deposit[s] | own_deposit[s]) & (|deposit_total[s][7:0]);
    end
  end

  // Pairs of the previous runs
  logic [SLOTS-1:0] pair;
  logic [SLOTS-1:0] pair_formed;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      pair_formed[s] = plan_previous_run_q[s] & plan_has_current_q[s] & ~blob_null[s] & ~run_null[s] & (prev_label_q[s] != blob_label[s]);
    end

    // One push per distinct pair in a row
    // Arms of one label inside a blob would otherwise push the same pair once per arm,
    // and a wave of such rows overflows the merge queue.
    for (int s = 0; s < SLOTS; s++) begin
      pair[s] = pair_formed[s];
      for (int u = 0; u < s; u++) begin
        if (pair_formed[u] && (blob_label[u] == blob_label[s]) && (prev_label_q[u] == prev_label_q[s])) begin
          pair[s] = 1'b0;
        end
      end
    end
  end

  // Output registers
  logic [SLOTS-1:0] pair_valid_q;
  logic [SLOTS-1:0] deposit_valid_q;
  logic [6:0]       pair_keep_q [SLOTS];
  logic [6:0]       pair_other_q [SLOTS];
  logic [7:0]       deposit_count_q [SLOTS];
  logic [11:0]      deposit_radius_q [SLOTS];
  logic             new_label_valid_q;
  logic             push_buffer_q;
  logic [6:0]       new_label_first_q;
  logic [5:0]       new_label_number_q;
  logic [7:0]       new_label_row_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid_q <= '0;
      deposit_valid_q <= '0;
      new_label_valid_q <= 1'b0;
    end else begin
      pair_valid_q <= plan_valid_q ? pair : '0;
      deposit_valid_q <= plan_valid_q ? deposit : '0;
      new_label_valid_q <= plan_valid_q & (issued != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (plan_valid_q) begin
      push_buffer_q <= plan_buffer_q;
      new_label_first_q <= next_label_q;
      new_label_number_q <= 6'(issued);
      new_label_row_q <= plan_row_q;
      for (int s = 0; s < SLOTS; s++) begin
        pair_keep_q[s] <= blob_label[s];
        pair_other_q[s] <= prev_label_q[s];
        deposit_count_q[s] <= deposit_total[s][7:0];
        deposit_radius_q[s] <= deposit_total[s][19:8];
      end
    end
  end

  // Outputs
  // A deposit always goes to the label of its own slot's previous run.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      pair_keep[s*7 +: 7] = pair_keep_q[s];
      pair_other[s*7 +: 7] = pair_other_q[s];
      deposit_label[s*7 +: 7] = pair_other_q[s];
      deposit_count[s*8 +: 8] = deposit_count_q[s];
      deposit_radius_sum[s*12 +: 12] = deposit_radius_q[s];
    end
  end

  assign pair_valid = pair_valid_q;
  assign deposit_valid = deposit_valid_q;
  assign new_label_valid = new_label_valid_q;
  assign new_label_first = new_label_first_q;
  assign new_label_number = new_label_number_q;
  assign new_label_row = new_label_row_q;
  assign push_buffer = push_buffer_q;
  assign new_label_buffer = push_buffer_q;

  // Ended event's label count
  logic [6:0] labels_issued_q;
  logic       label_overflow_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      labels_issued_q <= '0;
      label_overflow_q <= 1'b0;
    end else if (plan_valid_q && plan_flush_q) begin
      labels_issued_q <= next_label_q;
      label_overflow_q <= overflow_q;
    end
  end

  assign labels_issued = labels_issued_q;
  assign label_overflow = label_overflow_q;

endmodule
