// Unit testbench of dtc_labeler against a row-level reference and a flood fill.
module dtc_labeler_tb;

  parameter int LABEL_ENTRIES = 64;
  parameter int SEED = 1;

  localparam int LATENCY = 4;
  localparam int NULL_LABEL = 127;
  localparam int ROWS = 257;
  localparam int REFERENCES = 4;

  logic          clk;
  logic          rst_n;
  logic          row_valid;
  logic          row_flush;
  logic          row_buffer;
  logic [7:0]    row_index;
  logic [63:0]   row_data;
  logic          push_buffer;
  logic [15:0]   pair_valid;
  logic [111:0]  pair_keep;
  logic [111:0]  pair_other;
  logic [15:0]   deposit_valid;
  logic [111:0]  deposit_label;
  logic [127:0]  deposit_count;
  logic [191:0]  deposit_radius_sum;
  logic          new_label_valid;
  logic          new_label_buffer;
  logic [6:0]    new_label_first;
  logic [5:0]    new_label_number;
  logic [7:0]    new_label_row;
  logic [6:0]    labels_issued;
  logic          label_overflow;

  dtc_labeler #(
    .LABEL_ENTRIES(LABEL_ENTRIES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .row_valid(row_valid),
    .row_flush(row_flush),
    .row_buffer(row_buffer),
    .row_index(row_index),
    .row_data(row_data),
    .push_buffer(push_buffer),
    .pair_valid(pair_valid),
    .pair_keep(pair_keep),
    .pair_other(pair_other),
    .deposit_valid(deposit_valid),
    .deposit_label(deposit_label),
    .deposit_count(deposit_count),
    .deposit_radius_sum(deposit_radius_sum),
    .new_label_valid(new_label_valid),
    .new_label_buffer(new_label_buffer),
    .new_label_first(new_label_first),
    .new_label_number(new_label_number),
    .new_label_row(new_label_row),
    .labels_issued(labels_issued),
    .label_overflow(label_overflow)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  int grid [256][32];
  int errors;
  bit trace;
  int checks;
  int cycle;

  // Row-level reference results, one set per scan in flight
  bit exp_pair [REFERENCES][ROWS][16];
  int exp_pair_keep [REFERENCES][ROWS][16];
  int exp_pair_other [REFERENCES][ROWS][16];
  bit exp_deposit [REFERENCES][ROWS][16];
  int exp_deposit_label [REFERENCES][ROWS][16];
  int exp_deposit_count [REFERENCES][ROWS][16];
  int exp_deposit_radius [REFERENCES][ROWS][16];
  int exp_new_first [REFERENCES][ROWS];
  int exp_new_number [REFERENCES][ROWS];
  int exp_issued [REFERENCES];
  bit exp_overflow [REFERENCES];
  int label_cell_row [REFERENCES][128];
  int label_cell_bin [REFERENCES][128];

  // Software union of the pushes seen
  int union_parent [REFERENCES][128];
  int union_count [REFERENCES][128];
  int union_radius [REFERENCES][128];
  int union_start [REFERENCES][128];
  bit union_started [REFERENCES][128];

  // Flood fill
  int fill_id [REFERENCES][256][32];
  int fill_count [REFERENCES][8192];
  int fill_radius [REFERENCES][8192];
  int fill_start [REFERENCES][8192];
  int fill_clusters [REFERENCES];

  function automatic void fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endfunction

  // Reference labeler, written bin by bin from the labeling rules
  // A blob with current cells carries its current cells and its leftmost previous run's
  // totals. Its other previous runs' totals go in one deposit to the blob's label, in the
  // slot of the leftmost previous run. Pairs repeating one of a lower slot are dropped.
  int blob_deposits [REFERENCES];

  function automatic void build_reference(int k);
    int prev_occ [32];
    int prev_label [32];
    int prev_count [32];
    int prev_radius [32];
    int cur [32];
    int cur_label [32];
    int cur_count [32];
    int cur_radius [32];
    int next_label;
    next_label = 0;
    blob_deposits[k] = 0;
    exp_overflow[k] = 0;
    for (int i = 0; i < 32; i++) begin
      prev_occ[i] = 0;
      prev_label[i] = NULL_LABEL;
      prev_count[i] = 0;
      prev_radius[i] = 0;
    end
    for (int r = 0; r < ROWS; r++) begin
      int i;
      for (int s = 0; s < 16; s++) begin
        exp_pair[k][r][s] = 0;
        exp_deposit[k][r][s] = 0;
      end
      exp_new_first[k][r] = next_label;
      exp_new_number[k][r] = 0;
      for (int b = 0; b < 32; b++) begin
        cur[b] = (r < 256) ? grid[r][b] : 0;
        cur_label[b] = NULL_LABEL;
        cur_count[b] = 0;
        cur_radius[b] = 0;
      end
      i = 0;
      while (i < 32) begin
        if (prev_occ[i] != 0 || cur[i] != 0) begin
          int a;
          int z;
          int leftmost_prev;
          int leftmost_cur;
          int blob_label;
          int total_count;
          int total_radius;
          int other_count;
          int other_radius;
          a = i;
          while (i < 32 && (prev_occ[i] != 0 || cur[i] != 0)) begin
            i++;
          end
          z = i - 1;
          leftmost_prev = -1;
          leftmost_cur = -1;
          for (int b = z; b >= a; b--) begin
            if (prev_occ[b] != 0 && (b == 0 || prev_occ[b-1] == 0)) begin
              leftmost_prev = b;
            end
            if (cur[b] != 0 && (b == 0 || cur[b-1] == 0)) begin
              leftmost_cur = b;
            end
          end
          if (leftmost_cur < 0) begin
            if (prev_label[leftmost_prev] != NULL_LABEL && (prev_count[leftmost_prev] != 0 || prev_radius[leftmost_prev] != 0)) begin
              exp_deposit[k][r][leftmost_prev / 2] = 1;
              exp_deposit_label[k][r][leftmost_prev / 2] = prev_label[leftmost_prev];
              exp_deposit_count[k][r][leftmost_prev / 2] = prev_count[leftmost_prev];
              exp_deposit_radius[k][r][leftmost_prev / 2] = prev_radius[leftmost_prev];
            end
          end else begin
            if (leftmost_prev >= 0) begin
              blob_label = prev_label[leftmost_prev];
            end else if (next_label < LABEL_ENTRIES) begin
              blob_label = next_label;
              label_cell_row[k][next_label] = r;
              label_cell_bin[k][next_label] = leftmost_cur;
              next_label++;
              exp_new_number[k][r]++;
            end else begin
              blob_label = NULL_LABEL;
              exp_overflow[k] = 1;
            end
            total_count = 0;
            total_radius = 0;
            other_count = 0;
            other_radius = 0;
            for (int b = a; b <= z; b++) begin
              total_count += cur[b];
              total_radius += cur[b] * b;
            end
            for (int b = a; b <= z; b++) begin
              if (prev_occ[b] != 0 && (b == 0 || prev_occ[b-1] == 0)) begin
                if (blob_label == NULL_LABEL) begin
                  if (prev_label[b] != NULL_LABEL && (prev_count[b] != 0 || prev_radius[b] != 0)) begin
                    exp_deposit[k][r][b / 2] = 1;
                    exp_deposit_label[k][r][b / 2] = prev_label[b];
                    exp_deposit_count[k][r][b / 2] = prev_count[b];
                    exp_deposit_radius[k][r][b / 2] = prev_radius[b];
                  end
                end else begin
                  if (b == leftmost_prev) begin
                    total_count += prev_count[b];
                    total_radius += prev_radius[b];
                  end else begin
                    other_count += prev_count[b];
                    other_radius += prev_radius[b];
                  end
                  if (prev_label[b] != NULL_LABEL && prev_label[b] != blob_label) begin
                    bit repeated;
                    repeated = 0;
                    for (int s = 0; s < b / 2; s++) begin
                      if (exp_pair[k][r][s] && exp_pair_keep[k][r][s] == blob_label && exp_pair_other[k][r][s] == prev_label[b]) begin
                        repeated = 1;
                      end
                    end
                    if (!repeated) begin
                      exp_pair[k][r][b / 2] = 1;
                      exp_pair_keep[k][r][b / 2] = blob_label;
                      exp_pair_other[k][r][b / 2] = prev_label[b];
                    end
                  end
                end
              end
            end
            if (blob_label != NULL_LABEL && leftmost_prev >= 0 && (other_count != 0 || other_radius != 0)) begin
              exp_deposit[k][r][leftmost_prev / 2] = 1;
              exp_deposit_label[k][r][leftmost_prev / 2] = blob_label;
              exp_deposit_count[k][r][leftmost_prev / 2] = other_count;
              exp_deposit_radius[k][r][leftmost_prev / 2] = other_radius;
              blob_deposits[k]++;
            end
            for (int b = a; b <= z; b++) begin
              if (cur[b] != 0) begin
                cur_label[b] = blob_label;
              end
            end
            if (blob_label != NULL_LABEL) begin
              cur_count[leftmost_cur] = total_count;
              cur_radius[leftmost_cur] = total_radius;
            end
          end
        end else begin
          i++;
        end
      end
      for (int b = 0; b < 32; b++) begin
        prev_occ[b] = cur[b];
        prev_label[b] = cur_label[b];
        prev_count[b] = cur_count[b];
        prev_radius[b] = cur_radius[b];
      end
    end
    exp_issued[k] = next_label;
  endfunction

  // Flood fill over 8-neighbours, rows 0 and 255 not adjacent
  function automatic void flood_fill(int k);
    int stack_row [8192];
    int stack_bin [8192];
    int depth;
    fill_clusters[k] = 0;
    for (int r = 0; r < 256; r++) begin
      for (int b = 0; b < 32; b++) begin
        fill_id[k][r][b] = -1;
      end
    end
    for (int r = 0; r < 256; r++) begin
      for (int b = 0; b < 32; b++) begin
        if (grid[r][b] != 0 && fill_id[k][r][b] < 0) begin
          int id;
          id = fill_clusters[k];
          fill_clusters[k]++;
          fill_count[k][id] = 0;
          fill_radius[k][id] = 0;
          fill_start[k][id] = r;
          depth = 1;
          stack_row[0] = r;
          stack_bin[0] = b;
          fill_id[k][r][b] = id;
          while (depth > 0) begin
            int pr;
            int pb;
            depth--;
            pr = stack_row[depth];
            pb = stack_bin[depth];
            fill_count[k][id] += grid[pr][pb];
            fill_radius[k][id] += grid[pr][pb] * pb;
            if (pr < fill_start[k][id]) begin
              fill_start[k][id] = pr;
            end
            for (int dr = -1; dr <= 1; dr++) begin
              for (int db = -1; db <= 1; db++) begin
                int nr;
                int nb;
                nr = pr + dr;
                nb = pb + db;
                if (nr >= 0 && nr < 256 && nb >= 0 && nb < 32) begin
                  if (grid[nr][nb] != 0 && fill_id[k][nr][nb] < 0) begin
                    fill_id[k][nr][nb] = id;
                    stack_row[depth] = nr;
                    stack_bin[depth] = nb;
                    depth++;
                  end
                end
              end
            end
          end
        end
      end
    end
  endfunction

  function automatic int find_root(int k, int label);
    int x;
    x = label;
    while (union_parent[k][x] != x) begin
      x = union_parent[k][x];
    end
    return x;
  endfunction

  function automatic void union_reset(int k);
    for (int l = 0; l < 128; l++) begin
      union_parent[k][l] = l;
      union_count[k][l] = 0;
      union_radius[k][l] = 0;
      union_started[k][l] = 0;
      union_start[k][l] = 0;
    end
  endfunction

  function automatic void union_merge(int k, int a, int b);
    int ra;
    int rb;
    ra = find_root(k, a);
    rb = find_root(k, b);
    if (ra < rb) begin
      union_parent[k][rb] = ra;
    end else if (rb < ra) begin
      union_parent[k][ra] = rb;
    end
  endfunction

  // Cluster check: software union of the DUT's pushes against the flood fill
  function automatic void check_clusters(int k, string name);
    int class_count [128];
    int class_radius [128];
    int cluster_label [8192];
    for (int c = 0; c < fill_clusters[k]; c++) begin
      cluster_label[c] = -1;
    end
    for (int l = 0; l < 128; l++) begin
      class_count[l] = 0;
      class_radius[l] = 0;
    end
    for (int l = 0; l < exp_issued[k]; l++) begin
      int root;
      root = find_root(k, l);
      class_count[root] += union_count[k][l];
      class_radius[root] += union_radius[k][l];
    end
    for (int l = 0; l < exp_issued[k]; l++) begin
      int c;
      c = fill_id[k][label_cell_row[k][l]][label_cell_bin[k][l]];
      if (c < 0) begin
        fail($sformatf("%s: label %0d sits on an empty cell", name, l));
      end else if (cluster_label[c] < 0) begin
        cluster_label[c] = l;
        if (find_root(k, l) != l) begin
          fail($sformatf("%s: label %0d, first of its cluster, has root %0d", name, l, find_root(k, l)));
        end
      end else if (find_root(k, l) != cluster_label[c]) begin
        fail($sformatf("%s: label %0d joined %0d, cluster label %0d", name, l, find_root(k, l), cluster_label[c]));
      end
    end
    for (int c = 0; c < fill_clusters[k]; c++) begin
      int l;
      l = cluster_label[c];
      checks++;
      if (l < 0) begin
        fail($sformatf("%s: cluster %0d got no label", name, c));
      end else begin
        if (class_count[l] != fill_count[k][c] || class_radius[l] != fill_radius[k][c]) begin
          fail($sformatf("%s: label %0d totals %0d/%0d, flood fill %0d/%0d", name, l, class_count[l], class_radius[l], fill_count[k][c], fill_radius[k][c]));
        end
        if (!union_started[k][l] || union_start[k][l] != fill_start[k][c]) begin
          fail($sformatf("%s: label %0d start row %0d, flood fill %0d", name, l, union_start[k][l], fill_start[k][c]));
        end
      end
    end
  endfunction

  // Returns the track count of the cluster holding cell (row, bin)
  function automatic int cluster_count_at(int k, int r, int b);
    return fill_count[k][fill_id[k][r][b]];
  endfunction

  // Scans in flight
  // The driver books each scan into a reference set and records, per sampling edge, the
  // set and row that the labeler took. The checker reads that row's outputs three edges
  // later, so the next scan's rows can follow the flush row at once.
  localparam int HISTORY = 1024;

  int    sampled_set [HISTORY];
  int    sampled_row [HISTORY];
  string set_name [REFERENCES];
  bit    set_buffer [REFERENCES];
  bit    set_clusters [REFERENCES];
  int    set_pushes [REFERENCES];
  int    set_errors [REFERENCES];
  int    scans_started;
  int    scans_flushed;
  int    last_set;
  int    all_blob_deposits;
  bit    checker_on;

  // Ended event's labels as the checker last saw them at a flush row
  int    captured_issued;
  bit    captured_overflow;
  int    captures;
  bit    buffer_known;
  bit    last_buffer;

  task automatic drive_idle();
    row_valid = 1'b0;
    row_flush = 1'b0;
    row_buffer = 1'($urandom);
    row_index = 8'($urandom);
    row_data = {$urandom, $urandom};
    sampled_set[(cycle + 1) % HISTORY] = -1;
    @(negedge clk);
  endtask

  // Rows first to last of the grid as set k, the flush row included when last is 256
  task automatic drive_rows(int k, int first, int last);
    for (int r = first; r <= last; r++) begin
      row_valid = 1'b1;
      row_flush = (r == 256);
      row_buffer = set_buffer[k];
      row_index = 8'(r);
      for (int b = 0; b < 32; b++) begin
        row_data[2*b +: 2] = (r < 256) ? 2'(grid[r][b]) : 2'(~b);
      end
      sampled_set[(cycle + 1) % HISTORY] = k;
      sampled_row[(cycle + 1) % HISTORY] = r;
      @(negedge clk);
      row_valid = 1'b0;
      row_flush = 1'b0;
      sampled_set[(cycle + 1) % HISTORY] = -1;
    end
  endtask

  function automatic int book_scan(string name, bit buffer, bit clusters_expected);
    int k;
    k = scans_started % REFERENCES;
    scans_started++;
    build_reference(k);
    flood_fill(k);
    union_reset(k);
    all_blob_deposits += blob_deposits[k];
    set_name[k] = name;
    set_buffer[k] = buffer;
    set_clusters[k] = clusters_expected;
    set_pushes[k] = 0;
    last_set = k;
    if (clusters_expected && exp_overflow[k]) begin
      fail($sformatf("%s: grid overflows the table, cluster check impossible", name));
    end
    return k;
  endfunction

  // One scan: gap idle cycles, then rows 0..255 and the flush row
  task automatic run_scan(string name, int gap, bit buffer, bit clusters_expected);
    int k;
    k = book_scan(name, buffer, clusters_expected);
    repeat (gap) drive_idle();
    drive_rows(k, 0, 256);
  endtask

  // Outputs of the row sampled three edges ago
  function automatic void check_row(int k, int r);
    string name;
    name = set_name[k];
    if (r == 0) begin
      set_errors[k] = errors;
    end
    for (int s = 0; s < 16; s++) begin
      bit want_pair;
      bit want_deposit;
      want_pair = (k >= 0) ? exp_pair[k][r][s] : 0;
      want_deposit = (k >= 0) ? exp_deposit[k][r][s] : 0;
      checks++;
      if (pair_valid[s] !== want_pair) begin
        fail($sformatf("%s: row %0d slot %0d pair_valid %0d, expected %0d", name, r, s, pair_valid[s], want_pair));
      end else if (want_pair && (int'(pair_keep[s*7 +: 7]) != exp_pair_keep[k][r][s] || int'(pair_other[s*7 +: 7]) != exp_pair_other[k][r][s])) begin
        fail($sformatf("%s: row %0d slot %0d pair (%0d,%0d), expected (%0d,%0d)", name, r, s, pair_keep[s*7 +: 7], pair_other[s*7 +: 7], exp_pair_keep[k][r][s], exp_pair_other[k][r][s]));
      end
      if (deposit_valid[s] !== want_deposit) begin
        fail($sformatf("%s: row %0d slot %0d deposit_valid %0d, expected %0d", name, r, s, deposit_valid[s], want_deposit));
      end else if (want_deposit && (int'(deposit_label[s*7 +: 7]) != exp_deposit_label[k][r][s] || int'(deposit_count[s*8 +: 8]) != exp_deposit_count[k][r][s] || int'(deposit_radius_sum[s*12 +: 12]) != exp_deposit_radius[k][r][s])) begin
        fail($sformatf("%s: row %0d slot %0d deposit (%0d,%0d,%0d), expected (%0d,%0d,%0d)", name, r, s, deposit_label[s*7 +: 7], deposit_count[s*8 +: 8], deposit_radius_sum[s*12 +: 12], exp_deposit_label[k][r][s], exp_deposit_count[k][r][s], exp_deposit_radius[k][r][s]));
      end
      if (k < 0) begin
        continue;
      end
      if (pair_valid[s]) begin
        set_pushes[k]++;
        if (trace) begin
          $display("  %s row %0d slot %0d pair (%0d,%0d)", name, r, s, pair_keep[s*7 +: 7], pair_other[s*7 +: 7]);
        end
        if (pair_keep[s*7 +: 7] == 7'h7F || pair_other[s*7 +: 7] == 7'h7F) begin
          fail($sformatf("%s: pair with the null label", name));
        end else begin
          union_merge(k, int'(pair_keep[s*7 +: 7]), int'(pair_other[s*7 +: 7]));
        end
      end
      if (deposit_valid[s]) begin
        set_pushes[k]++;
        if (trace) begin
          $display("  %s row %0d slot %0d deposit %0d: %0d, %0d", name, r, s, deposit_label[s*7 +: 7], deposit_count[s*8 +: 8], deposit_radius_sum[s*12 +: 12]);
        end
        if (deposit_label[s*7 +: 7] == 7'h7F) begin
          fail($sformatf("%s: deposit to the null label", name));
        end else begin
          union_count[k][deposit_label[s*7 +: 7]] += int'(deposit_count[s*8 +: 8]);
          union_radius[k][deposit_label[s*7 +: 7]] += int'(deposit_radius_sum[s*12 +: 12]);
        end
      end
    end
    checks++;
    if (k < 0) begin
      if (new_label_valid !== 1'b0) begin
        fail("new labels outside a scan");
      end
      return;
    end
    if (new_label_valid !== (exp_new_number[k][r] != 0)) begin
      fail($sformatf("%s: row %0d new_label_valid %0d, expected %0d labels", name, r, new_label_valid, exp_new_number[k][r]));
    end else if (new_label_valid && (int'(new_label_first) != exp_new_first[k][r] || int'(new_label_number) != exp_new_number[k][r] || int'(new_label_row) != r)) begin
      fail($sformatf("%s: row %0d new labels %0d+%0d row %0d, expected %0d+%0d", name, r, new_label_first, new_label_number, new_label_row, exp_new_first[k][r], exp_new_number[k][r]));
    end
    if (new_label_valid) begin
      for (int l = int'(new_label_first); l < int'(new_label_first) + int'(new_label_number); l++) begin
        union_started[k][l] = 1;
        union_start[k][l] = int'(new_label_row);
      end
    end

    // Buffer of the row, on both buffer outputs
    checks++;
    if (push_buffer !== set_buffer[k] || new_label_buffer !== set_buffer[k]) begin
      fail($sformatf("%s: row %0d push_buffer %0d new_label_buffer %0d, expected %0d", name, r, push_buffer, new_label_buffer, set_buffer[k]));
    end
    buffer_known = 1'b1;
    last_buffer = set_buffer[k];

    // The flush row ends the event: its label count and overflow are taken here
    if (r == 256) begin
      checks++;
      if (int'(labels_issued) != exp_issued[k] || label_overflow !== exp_overflow[k]) begin
        fail($sformatf("%s: labels_issued %0d overflow %0d at the flush row, expected %0d %0d", name, labels_issued, label_overflow, exp_issued[k], exp_overflow[k]));
      end
      captured_issued = exp_issued[k];
      captured_overflow = exp_overflow[k];
      captures++;
      if (set_clusters[k]) begin
        check_clusters(k, name);
      end
      scans_flushed++;
      $display("%-28s buffer %0d labels %3d overflow %0d clusters %4d pushes %4d blob deposits %3d %s", name, set_buffer[k], exp_issued[k], exp_overflow[k],
               fill_clusters[k], set_pushes[k], blob_deposits[k], (errors == set_errors[k]) ? "ok" : "FAILED");
    end
  endfunction

  initial begin
    int index;
    int k;
    forever begin
      @(negedge clk);
      index = (cycle + HISTORY - 3) % HISTORY;
      k = sampled_set[index];
      sampled_set[index] = -1;
      if (!rst_n) begin
        captured_issued = 0;
        captured_overflow = 1'b0;
        buffer_known = 1'b0;
      end else if (checker_on) begin
        check_row(k, (k >= 0) ? sampled_row[index] : 0);

        // Labels of the last ended event, stable between flush rows
        checks++;
        if (int'(labels_issued) != captured_issued || label_overflow !== captured_overflow) begin
          fail($sformatf("labels_issued %0d overflow %0d, expected %0d %0d from the last flush row", labels_issued, label_overflow, captured_issued, captured_overflow));
        end
        if (k < 0 && buffer_known && (push_buffer !== last_buffer || new_label_buffer !== last_buffer)) begin
          fail($sformatf("push_buffer %0d new_label_buffer %0d changed outside a row, expected %0d", push_buffer, new_label_buffer, last_buffer));
        end
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void clear_grid();
    for (int r = 0; r < 256; r++) begin
      for (int b = 0; b < 32; b++) begin
        grid[r][b] = 0;
      end
    end
  endfunction

  // Random tracks, each adding one to a cell of the window, saturating at 3. An event
  // holds at most 128 tracks, which bounds every total to its field.
  function automatic void random_grid(int first_row, int last_row, int first_bin, int last_bin, int tracks);
    clear_grid();
    for (int t = 0; t < tracks; t++) begin
      int r;
      int b;
      r = first_row + int'($urandom % 32'(last_row - first_row + 1));
      b = first_bin + int'($urandom % 32'(last_bin - first_bin + 1));
      if (grid[r][b] < 3) begin
        grid[r][b]++;
      end
    end
  endfunction

  function automatic void check_value(string what, int got, int want);
    checks++;
    if (got != want) begin
      fail($sformatf("%s: %0d, expected %0d", what, got, want));
    end
  endfunction

  initial begin
    int rows_used;
    int k;
    bit buffer;
    rows_used = 0;
    errors = 0;
    checks = 0;
    cycle = 0;
    all_blob_deposits = 0;
    scans_started = 0;
    scans_flushed = 0;
    captures = 0;
    checker_on = 1'b0;
    for (int i = 0; i < HISTORY; i++) begin
      sampled_set[i] = -1;
    end
    void'($urandom(SEED));
    trace = $test$plusargs("trace");
    rst_n = 1'b0;
    row_valid = 1'b0;
    row_flush = 1'b0;
    row_buffer = 1'b0;
    row_index = '0;
    row_data = '1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    checker_on = 1'b1;

    // First scan after reset
    clear_grid();
    grid[0][0] = 3;
    grid[0][1] = 2;
    grid[255][31] = 1;
    run_scan("reset_only", 2, 1'b0, 1'b1);

    // Y of five tracks, right after the flush row
    clear_grid();
    grid[0][7] = 1;
    grid[10][4] = 1;
    grid[11][3] = 1;
    grid[11][5] = 1;
    grid[12][2] = 1;
    grid[12][6] = 1;
    run_scan("y_shape", 0, 1'b1, 1'b1);
    check_value("y_shape cluster tracks", cluster_count_at(last_set, 10, 4), 5);
    check_value("y_shape labels", exp_issued[last_set], 2);

    // Ring of ten tracks, one idle cycle after the flush row
    clear_grid();
    grid[20][5] = 1;
    grid[20][6] = 1;
    grid[21][4] = 1;
    grid[21][7] = 1;
    grid[22][3] = 1;
    grid[22][8] = 1;
    grid[23][4] = 1;
    grid[23][7] = 1;
    grid[24][5] = 1;
    grid[24][6] = 1;
    run_scan("ring", 1, 1'b0, 1'b1);
    check_value("ring cluster tracks", cluster_count_at(last_set, 20, 5), 10);

    // Combs: teeth that merge into a bar, and teeth that split from a bar, two idle cycles
    // after the flush row
    clear_grid();
    for (int b = 0; b < 32; b += 2) begin
      grid[30][b] = 1;
      grid[31][b] = 2;
    end
    for (int b = 0; b < 32; b++) begin
      grid[32][b] = 1;
    end
    for (int b = 1; b < 32; b += 2) begin
      grid[33][b] = 3;
      grid[34][b] = 1;
      grid[35][b] = 1;
    end
    grid[40][10] = 1;
    grid[41][9] = 1;
    grid[41][11] = 1;
    grid[42][8] = 1;
    grid[42][12] = 1;
    grid[43][9] = 1;
    grid[43][11] = 1;
    grid[44][10] = 1;
    run_scan("comb", 2, 1'b1, 1'b1);
    check_value("comb cluster tracks", cluster_count_at(last_set, 32, 0), 16 + 32 + 32 + 48 + 16 + 16);
    check_value("comb diamond tracks", cluster_count_at(last_set, 40, 10), 8);

    // Two carrying runs under one current run: the right one's totals leave as a deposit
    // to the blob's label in the left one's slot
    clear_grid();
    grid[50][2] = 2;
    grid[50][6] = 3;
    grid[50][7] = 1;
    for (int b = 2; b <= 7; b++) begin
      grid[51][b] = 1;
    end
    grid[52][9] = 1;
    run_scan("blob_deposit", 0, 1'b0, 1'b1);
    k = last_set;
    check_value("blob_deposit slot 1", int'(exp_deposit[k][51][1]), 1);
    check_value("blob_deposit label", exp_deposit_label[k][51][1], 0);
    check_value("blob_deposit tracks", exp_deposit_count[k][51][1], 4);
    check_value("blob_deposit radius", exp_deposit_radius[k][51][1], 3 * 6 + 7);
    check_value("blob_deposit slot 3", int'(exp_deposit[k][51][3]), 0);
    check_value("blob_deposit pair slot 3", int'(exp_pair[k][51][3]), 1);

    // Flush row ends clusters on the last rows, and the next event's row 0 follows it
    clear_grid();
    for (int b = 0; b < 32; b += 3) begin
      grid[254][b] = 2;
      grid[255][b] = 1;
    end
    grid[255][31] = 3;
    run_scan("flush_row", 0, 1'b1, 1'b1);
    k = last_set;
    rows_used = 0;
    for (int s = 0; s < 16; s++) begin
      if (exp_deposit[k][256][s]) begin
        rows_used++;
      end
    end
    check_value("flush_row deposits", rows_used, 11);
    clear_grid();
    for (int b = 0; b < 32; b += 3) begin
      grid[0][b] = 1;
      grid[1][b] = 1;
    end
    run_scan("after_flush_row", 0, 1'b0, 1'b1);
    check_value("after_flush_row labels", exp_issued[last_set], 11);

    // Full table: labels run out, later blobs take the null label. The next event's labels
    // start from 0 with the overflow clear, after gaps of 0, 1 and 2 idle cycles.
    for (int gap = 0; gap < 3; gap++) begin
      clear_grid();
      for (int r = 0; r < 8; r += 2) begin
        for (int b = 0; b < 32; b += 2) begin
          grid[r][b] = 1;
        end
      end
      grid[7][20] = 1;
      grid[8][20] = 2;
      grid[8][0] = 1;
      for (int b = 0; b <= 21; b++) begin
        grid[9][b] = 1;
      end
      for (int b = 0; b < 32; b += 2) begin
        grid[12][b] = 3;
      end
      grid[255][0] = 1;
      run_scan($sformatf("full_table_%0d", gap), gap, 1'(gap), 1'b0);
      check_value("full_table labels", exp_issued[last_set], LABEL_ENTRIES < 82 ? LABEL_ENTRIES : 82);
      check_value("full_table overflow", int'(exp_overflow[last_set]), LABEL_ENTRIES < 82 ? 1 : 0);
      clear_grid();
      grid[0][0] = 1;
      grid[0][5] = 2;
      grid[1][1] = 1;
      grid[200][30] = 3;
      run_scan($sformatf("after_full_table_%0d", gap), gap, 1'(~gap), 1'b1);
      check_value("after_full_table labels", exp_issued[last_set], 3);
    end

    // Scan cut short by a reset with clusters open, then a clean scan
    random_grid(0, 99, 0, 31, 128);
    k = book_scan("cut_short", 1'b1, 1'b0);
    drive_rows(k, 0, 99);
    repeat (LATENCY + 2) drive_idle();
    rst_n = 1'b0;
    repeat (2) drive_idle();
    rst_n = 1'b1;
    clear_grid();
    grid[0][0] = 1;
    grid[1][1] = 1;
    grid[100][0] = 3;
    run_scan("after_reset", 0, 1'b0, 1'b1);

    // Random windows below the table size, back to back or one to three idle cycles apart
    buffer = 1'b1;
    for (int n = 0; n < 60; n++) begin
      int first;
      int span;
      int low;
      int width;
      first = int'($urandom % 250);
      span = int'($urandom % 24);
      low = int'($urandom % 16);
      width = 4 + int'($urandom % 29);
      if (first + span > 255) begin
        span = 255 - first;
      end
      if (low + width > 32) begin
        low = 32 - width;
      end
      random_grid(first, first + span, low, low + width - 1, 1 + int'($urandom % 128));
      build_reference(scans_started % REFERENCES);
      if (exp_overflow[scans_started % REFERENCES]) begin
        continue;
      end
      if (($urandom % 8) != 0) begin
        buffer = ~buffer;
      end
      run_scan($sformatf("random_%0d", n), int'($urandom % 4), buffer, 1'b1);
    end

    // Random tracks over the whole grid, past the table size, exact push check only
    for (int n = 0; n < 20; n++) begin
      random_grid(0, 255, 0, 31, 64 + int'($urandom % 65));
      buffer = ~buffer;
      run_scan($sformatf("random_full_%0d", n), int'($urandom % 3), buffer, 1'b0);
    end
    repeat (LATENCY + 4) drive_idle();

    checks++;
    if (all_blob_deposits == 0) begin
      fail("no scan formed a deposit of a blob's other runs");
    end
    checks++;
    if (scans_flushed != scans_started - 1 || captures != scans_flushed) begin
      fail($sformatf("%0d scans started, %0d flush rows checked", scans_started, scans_flushed));
    end

    if (errors == 0 && checks > 0) begin
      $display("PASS dtc_labeler_tb LABEL_ENTRIES=%0d: %0d checks, %0d scans", LABEL_ENTRIES, checks, scans_flushed);
    end else begin
      $display("FAIL dtc_labeler_tb LABEL_ENTRIES=%0d: %0d errors in %0d checks", LABEL_ENTRIES, errors, checks);
    end
    $finish;
  end

endmodule
