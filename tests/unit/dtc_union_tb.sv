// Unit testbench of dtc_union against a cycle model and a plain union-find.
module dtc_union_tb;

  parameter int LABEL_ENTRIES = 64;
  parameter int SEED = 1;

  logic                        clk;
  logic                        rst_n;
  logic                        init;
  logic                        merge_valid;
  logic [6:0]                  merge_a;
  logic [6:0]                  merge_b;
  logic [1:0]                  deposit_valid;
  logic [13:0]                 deposit_label;
  logic [15:0]                 deposit_count;
  logic [23:0]                 deposit_radius_sum;
  logic                        new_label_valid;
  logic                        new_label_buffer;
  logic [6:0]                  new_label_first;
  logic [5:0]                  new_label_number;
  logic [7:0]                  new_label_row;
  logic [LABEL_ENTRIES*7-1:0]  root;
  logic [LABEL_ENTRIES*8-1:0]  count;
  logic [LABEL_ENTRIES*12-1:0] radius_sum;
  logic [LABEL_ENTRIES*16-1:0] start_row;
  logic                        busy;

  dtc_union #(
    .LABEL_ENTRIES(LABEL_ENTRIES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .init(init),
    .merge_valid(merge_valid),
    .merge_a(merge_a),
    .merge_b(merge_b),
    .deposit_valid(deposit_valid),
    .deposit_label(deposit_label),
    .deposit_count(deposit_count),
    .deposit_radius_sum(deposit_radius_sum),
    .new_label_valid(new_label_valid),
    .new_label_buffer(new_label_buffer),
    .new_label_first(new_label_first),
    .new_label_number(new_label_number),
    .new_label_row(new_label_row),
    .root(root),
    .count(count),
    .radius_sum(radius_sum),
    .start_row(start_row),
    .busy(busy)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  int errors;
  int checks;
  int cycle;

  // Cycle model
  int model_root [LABEL_ENTRIES];
  int model_count [LABEL_ENTRIES];
  int model_radius [LABEL_ENTRIES];
  int model_start [2][LABEL_ENTRIES];
  bit model_fold_valid;
  int model_fold_winner;
  int model_fold_loser;

  // Deposits looked up and waiting for their add
  bit model_deposit_valid [2];
  int model_deposit_root [2];
  int model_deposit_count [2];
  int model_deposit_radius [2];

  // Plain union-find of everything applied since init
  int plain_parent [LABEL_ENTRIES];
  int plain_count [LABEL_ENTRIES];
  int plain_radius [LABEL_ENTRIES];

  function automatic void fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endfunction

  function automatic int plain_find(int x);
    int y;
    y = x;
    while (plain_parent[y] != y) begin
      y = plain_parent[y];
    end
    return y;
  endfunction

  // Applies the inputs of this cycle to the cycle model and the plain union-find
  function automatic void model_step();
    int next_root [LABEL_ENTRIES];
    int next_count [LABEL_ENTRIES];
    int next_radius [LABEL_ENTRIES];
    bit next_fold_valid;
    int next_fold_winner;
    int next_fold_loser;
    next_fold_valid = 0;
    next_fold_winner = model_fold_winner;
    next_fold_loser = model_fold_loser;
    for (int i = 0; i < LABEL_ENTRIES; i++) begin
      next_root[i] = model_root[i];
      next_count[i] = model_count[i];
      next_radius[i] = model_radius[i];
    end
    if (init) begin
      for (int i = 0; i < LABEL_ENTRIES; i++) begin
        next_root[i] = i;
        next_count[i] = 0;
        next_radius[i] = 0;
        plain_parent[i] = i;
        plain_count[i] = 0;
        plain_radius[i] = 0;
      end
    end else begin
      if (merge_valid && merge_a < LABEL_ENTRIES && merge_b < LABEL_ENTRIES) begin
        int ra;
        int rb;
        int pa;
        int pb;
        ra = model_root[int'(merge_a)];
        rb = model_root[int'(merge_b)];
        if (ra != rb) begin
          int w;
          int l;
          w = (ra < rb) ? ra : rb;
          l = (ra < rb) ? rb : ra;
          for (int i = 0; i < LABEL_ENTRIES; i++) begin
            if (model_root[i] == l) begin
              next_root[i] = w;
            end
          end
          next_fold_valid = 1;
          next_fold_winner = w;
          next_fold_loser = l;
        end
        pa = plain_find(int'(merge_a));
        pb = plain_find(int'(merge_b));
        if (pa < pb) begin
          plain_parent[pb] = pa;
        end else if (pb < pa) begin
          plain_parent[pa] = pb;
        end
      end
      if (model_fold_valid) begin
        next_count[model_fold_winner] += model_count[model_fold_loser];
        next_radius[model_fold_winner] += model_radius[model_fold_loser];
      end
      for (int p = 0; p < 2; p++) begin
        if (model_deposit_valid[p]) begin
          int target;
          target = model_deposit_root[p];
          if (model_fold_valid && model_fold_loser == target) begin
            target = model_fold_winner;
          end
          next_count[target] += model_deposit_count[p];
          next_radius[target] += model_deposit_radius[p];
        end
      end
      for (int p = 0; p < 2; p++) begin
        int x;
        x = int'(deposit_label[p*7 +: 7]);
        if (deposit_valid[p] && x < LABEL_ENTRIES) begin
          plain_count[x] += int'(deposit_count[p*8 +: 8]);
          plain_radius[x] += int'(deposit_radius_sum[p*12 +: 12]);
        end
      end
    end
    for (int p = 0; p < 2; p++) begin
      int x;
      x = int'(deposit_label[p*7 +: 7]);
      model_deposit_valid[p] = !init && deposit_valid[p] && x < LABEL_ENTRIES;
      model_deposit_root[p] = model_deposit_valid[p] ? model_root[x] : 0;
      model_deposit_count[p] = int'(deposit_count[p*8 +: 8]);
      model_deposit_radius[p] = int'(deposit_radius_sum[p*12 +: 12]);
    end
    if (new_label_valid) begin
      for (int i = 0; i < LABEL_ENTRIES; i++) begin
        if (i >= int'(new_label_first) && i < int'(new_label_first) + int'(new_label_number)) begin
          model_start[new_label_buffer][i] = int'(new_label_row);
        end
      end
    end
    for (int i = 0; i < LABEL_ENTRIES; i++) begin
      model_root[i] = next_root[i];
      model_count[i] = next_count[i] % 256;
      model_radius[i] = next_radius[i] % 4096;
    end
    model_fold_valid = next_fold_valid & ~init;
    model_fold_winner = next_fold_winner;
    model_fold_loser = next_fold_loser;
  endfunction

  function automatic void compare_model();
    for (int i = 0; i < LABEL_ENTRIES; i++) begin
      checks++;
      if (int'(root[i*7 +: 7]) != model_root[i]) begin
        fail($sformatf("entry %0d root %0d, expected %0d", i, root[i*7 +: 7], model_root[i]));
      end
      if (int'(count[i*8 +: 8]) != model_count[i] || int'(radius_sum[i*12 +: 12]) != model_radius[i]) begin
        fail($sformatf("entry %0d sums %0d/%0d, expected %0d/%0d", i, count[i*8 +: 8], radius_sum[i*12 +: 12], model_count[i], model_radius[i]));
      end
      for (int b = 0; b < 2; b++) begin
        if (int'(start_row[(b*LABEL_ENTRIES+i)*8 +: 8]) != model_start[b][i]) begin
          fail($sformatf("entry %0d start row %0d in bank %0d, expected %0d", i, start_row[(b*LABEL_ENTRIES+i)*8 +: 8], b, model_start[b][i]));
        end
      end
    end
    checks++;
    if (busy != (model_fold_valid | model_deposit_valid[0] | model_deposit_valid[1])) begin
      fail($sformatf("busy %0d, expected fold %0d deposits %0d%0d", busy, model_fold_valid, model_deposit_valid[1], model_deposit_valid[0]));
    end
  endfunction

  // After the table is quiet, each class must have its smallest label as root and hold the class's deposits
  function automatic void compare_plain(string name);
    int class_count [LABEL_ENTRIES];
    int class_radius [LABEL_ENTRIES];
    for (int i = 0; i < LABEL_ENTRIES; i++) begin
      class_count[i] = 0;
      class_radius[i] = 0;
    end
    for (int i = 0; i < LABEL_ENTRIES; i++) begin
      int r;
      r = plain_find(i);
      class_count[r] += plain_count[i];
      class_radius[r] += plain_radius[i];
    end
    for (int i = 0; i < LABEL_ENTRIES; i++) begin
      checks++;
      if (int'(root[i*7 +: 7]) != plain_find(i)) begin
        fail($sformatf("%s: entry %0d root %0d, union-find %0d", name, i, root[i*7 +: 7], plain_find(i)));
      end
      if (plain_find(i) == i && (int'(count[i*8 +: 8]) != class_count[i] % 256 || int'(radius_sum[i*12 +: 12]) != class_radius[i] % 4096)) begin
        fail($sformatf("%s: root %0d sums %0d/%0d, union-find %0d/%0d", name, i, count[i*8 +: 8], radius_sum[i*12 +: 12], class_count[i], class_radius[i]));
      end
    end
  endfunction

  function automatic void idle_inputs();
    init = 1'b0;
    merge_valid = 1'b0;
    merge_a = 7'($urandom);
    merge_b = 7'($urandom);
    deposit_valid = 2'b00;
    deposit_label = 14'($urandom);
    deposit_count = 16'($urandom);
    deposit_radius_sum = 24'($urandom);
    new_label_valid = 1'b0;
    new_label_buffer = 1'($urandom);
    new_label_first = 7'($urandom);
    new_label_number = 6'($urandom);
    new_label_row = 8'($urandom);
  endfunction

  // Drives the inputs set by the caller for one cycle and checks the state after the edge
  task automatic step();
    model_step();
    @(negedge clk);
    compare_model();
    idle_inputs();
  endtask

  task automatic merge(int a, int b);
    merge_valid = 1'b1;
    merge_a = 7'(a);
    merge_b = 7'(b);
  endtask

  task automatic deposit(int port, int label, int tracks, int radius);
    deposit_valid[port] = 1'b1;
    deposit_label[port*7 +: 7] = 7'(label);
    deposit_count[port*8 +: 8] = 8'(tracks);
    deposit_radius_sum[port*12 +: 12] = 12'(radius);
  endtask

  function automatic int bank_row(int bank, int i);
    return int'(start_row[(bank*LABEL_ENTRIES+i)*8 +: 8]);
  endfunction

  function automatic int entry_count(int i);
    return int'(count[i*8 +: 8]);
  endfunction

  function automatic void check_value(string what, int got, int want);
    checks++;
    if (got != want) begin
      fail($sformatf("%s: %0d, expected %0d", what, got, want));
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    errors = 0;
    checks = 0;
    cycle = 0;
    void'($urandom(SEED));
    idle_inputs();
    rst_n = 1'b0;
    merge_valid = 1'b1;
    deposit_valid = 2'b11;
    new_label_valid = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    for (int i = 0; i < LABEL_ENTRIES; i++) begin
      model_root[i] = i;
      model_count[i] = 0;
      model_radius[i] = 0;
      model_start[0][i] = 0;
      model_start[1][i] = 0;
      plain_parent[i] = i;
      plain_count[i] = 0;
      plain_radius[i] = 0;
    end
    model_fold_valid = 0;
    model_fold_winner = 0;
    model_fold_loser = 0;
    for (int p = 0; p < 2; p++) begin
      model_deposit_valid[p] = 0;
    end
    idle_inputs();
    compare_model();

    // Chained merges: the winner of one merge loses the next
    deposit(0, 5, 3, 30);
    deposit(1, 9, 4, 40);
    step();
    merge(3, 5);
    deposit(0, 5, 2, 20);
    step();
    merge(1, 3);
    deposit(0, 5, 1, 10);
    step();
    merge(9, 1);
    step();
    merge(0, 5);
    step();
    step();
    check_value("chain root of 5", int'(root[5*7 +: 7]), 0);
    check_value("chain root of 3", int'(root[3*7 +: 7]), 0);
    check_value("chain count of 0", entry_count(0), 3 + 4 + 2 + 1);
    compare_plain("chain");

    // A fold and two deposits on one entry in one cycle
    merge(20, 27);
    deposit(0, 27, 5, 50);
    deposit(1, 20, 6, 60);
    step();
    step();
    check_value("fold and two deposits", entry_count(20), 11);
    check_value("fold and two deposits, loser", entry_count(27), 0);

    // Deposits whose root loses a merge in their lookup cycle go to the winner
    deposit(0, 27, 7, 70);
    deposit(1, 27, 8, 80);
    merge(19, 20);
    step();
    deposit(0, 30, 2, 20);
    merge(30, 19);
    step();
    check_value("two deposits on a loser", entry_count(19), 26);
    step();
    check_value("deposit on a loser of the next merge", entry_count(19), 28);
    compare_plain("fold_and_deposits");
    merge(20, 19);
    deposit(0, 20, 1, 1);
    step();
    step();
    step();
    check_value("deposit beside a repeated merge", entry_count(19), 29);
    compare_plain("repeat_and_deposit");

    // Merge repeating an earlier one, merge of a label with itself, labels out of range
    merge(27, 20);
    step();
    merge(33, 33);
    step();
    merge(LABEL_ENTRIES, 2);
    deposit(0, LABEL_ENTRIES + 3, 9, 9);
    step();
    merge(127, 127);
    step();
    check_value("repeat leaves busy low", int'(busy), 0);
    compare_plain("repeats");

    // Start rows, one bank per event buffer: a write to one bank leaves the other alone
    new_label_valid = 1'b1;
    new_label_buffer = 1'b0;
    new_label_first = 7'd0;
    new_label_number = 6'd16;
    new_label_row = 8'd3;
    step();
    new_label_valid = 1'b1;
    new_label_buffer = 1'b0;
    new_label_first = 7'(LABEL_ENTRIES - 5);
    new_label_number = 6'd5;
    new_label_row = 8'd200;
    step();
    new_label_valid = 1'b1;
    new_label_buffer = 1'b1;
    new_label_first = 7'd4;
    new_label_number = 6'd8;
    new_label_row = 8'd77;
    step();
    check_value("bank 0 start row of 5 after a bank 1 write", bank_row(0, 5), 3);
    check_value("bank 1 start row of 5", bank_row(1, 5), 77);
    check_value("bank 1 start row of 3", bank_row(1, 3), 0);
    new_label_valid = 1'b1;
    new_label_buffer = 1'b1;
    new_label_first = 7'(LABEL_ENTRIES - 1);
    new_label_number = 6'd1;
    new_label_row = 8'd255;
    step();
    check_value("bank 0 last start row after a bank 1 write", bank_row(0, LABEL_ENTRIES - 1), 200);
    check_value("bank 1 last start row", bank_row(1, LABEL_ENTRIES - 1), 255);
    new_label_valid = 1'b1;
    new_label_buffer = 1'b0;
    new_label_first = 7'd0;
    new_label_number = 6'd12;
    new_label_row = 8'd9;
    step();
    check_value("bank 1 start row of 5 after a bank 0 write", bank_row(1, 5), 77);
    check_value("bank 0 start row of 5 rewritten", bank_row(0, 5), 9);

    // Start rows are kept through init
    init = 1'b1;
    step();
    check_value("bank 1 start row of 5 after init", bank_row(1, 5), 77);

    // Random merges and deposits over a few rounds, with init between them
    for (int round = 0; round < 30; round++) begin
      int span;
      init = 1'b1;
      step();
      span = 4 + int'($urandom % 32'(LABEL_ENTRIES - 3));
      for (int n = 0; n < 300; n++) begin
        if (($urandom % 4) != 0) begin
          merge(int'($urandom % 32'(span)), int'($urandom % 32'(span)));
        end
        for (int p = 0; p < 2; p++) begin
          if (($urandom % 3) == 0) begin
            deposit(p, int'($urandom % 32'(span)), int'($urandom % 3), int'($urandom % 40));
          end
        end
        if (($urandom % 20) == 0) begin
          new_label_valid = 1'b1;
          new_label_buffer = 1'($urandom);
          new_label_first = 7'($urandom % 32'(LABEL_ENTRIES));
          new_label_number = 6'($urandom % 17);
          new_label_row = 8'($urandom);
        end
        step();
      end
      step();
      step();
      compare_plain($sformatf("random_%0d", round));
    end

    if (errors == 0 && checks > 0) begin
      $display("PASS dtc_union_tb LABEL_ENTRIES=%0d: %0d checks", LABEL_ENTRIES, checks);
    end else begin
      $display("FAIL dtc_union_tb LABEL_ENTRIES=%0d: %0d errors in %0d checks", LABEL_ENTRIES, errors, checks);
    end
    $finish;
  end

endmodule
