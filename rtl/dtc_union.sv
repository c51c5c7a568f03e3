// Label table of the cluster core, one merge, one fold and two deposits per cycle.
// A merge looks up both roots, and every entry whose root is the larger one is
// relinked to the smaller one in the same cycle. The loser's sums are folded into
// the winner one cycle later. A deposit looks up its root in one cycle and adds into
// it in the next, and a deposit whose root loses a merge in the lookup cycle adds into
// that merge's winner instead, together with the fold. Start rows are kept per event
// buffer, since the next event issues labels while resolve still reads the last one's.
module dtc_union #(
  parameter int LABEL_ENTRIES = 64
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        init,
  input  logic                        merge_valid,
  input  logic [6:0]                  merge_a,
  input  logic [6:0]                  merge_b,
  input  logic [1:0]                  deposit_valid,
  input  logic [13:0]                 deposit_label,
  input  logic [15:0]                 deposit_count,
  input  logic [23:0]                 deposit_radius_sum,
  input  logic                        new_label_valid,
  input  logic                        new_label_buffer,
  input  logic [6:0]                  new_label_first,
  input  logic [5:0]                  new_label_number,
  input  logic [7:0]                  new_label_row,
  output logic [LABEL_ENTRIES*7-1:0]  root,
  output logic [LABEL_ENTRIES*8-1:0]  count,
  output logic [LABEL_ENTRIES*12-1:0] radius_sum,
  output logic [LABEL_ENTRIES*16-1:0] start_row,
  output logic                        busy
);

  logic [6:0]  root_q [LABEL_ENTRIES];
  logic [7:0]  count_q [LABEL_ENTRIES];
  logic [11:0] radius_sum_q [LABEL_ENTRIES];
  logic [7:0]  start_row_q [2][LABEL_ENTRIES];

  logic       fold_valid_q;
  logic [LABEL_ENTRIES-1:0] fold_winner_q;
  logic [LABEL_ENTRIES-1:0] fold_loser_q;

  // Merge lookups
  logic       merge_ok;
  logic [6:0] root_a;
  logic [6:0] root_b;

  always_comb begin
    root_a = '0;
    root_b = '0;
    for (int i = 0; i < LABEL_ENTRIES; i++) begin
      root_a = root_a | ((merge_a == 7'(i)) ? root_q[i] : 7'd0);
      root_b = root_b | ((merge_b == 7'(i)) ? root_q[i] : 7'd0);
    end
  end

  assign merge_ok = merge_valid & (merge_a < 7'(LABEL_ENTRIES)) & (merge_b < 7'(LABEL_ENTRIES));

  // Relink broadcast
  // Both equality compares run beside the magnitude compare, which then only picks one of them.
  logic                     a_wins;
  logic                     relink;
  logic [6:0]               winner;
  logic [6:0]               loser;
  logic [LABEL_ENTRIES-1:0] match_a;
  logic [LABEL_ENTRIES-1:0] match_b;
  logic [LABEL_ENTRIES-1:0] relink_entry;

  assign a_wins = root_a < root_b;
  assign relink = merge_ok & (root_a != root_b) & ~init;
  assign winner = a_wins ? root_a : root_b;
  assign loser = a_wins ? root_b : root_a;

  always_comb begin
    for (int i = 0; i < LABEL_ENTRIES; i++) begin
      match_a[i] = root_q[i] == root_a;
      match_b[i] = root_q[i] == root_b;
      relink_entry[i] = relink & (a_wins ? match_b[i] : match_a[i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LABEL_ENTRIES; i++) begin
      if (!rst_n) begin
        root_q[i] <= 7'(i);
      end else if (init) begin
        root_q[i] <= 7'(i);
      end else if (relink_entry[i]) begin
        root_q[i] <= winner;
      end
    end
  end

  // Fold register
  // Winner, loser and deposit targets are registered one-hot, which takes the decode
  // out of the add stage.
  logic [LABEL_ENTRIES-1:0] winner_hot;
  logic [LABEL_ENTRIES-1:0] loser_hot;

  always_comb begin
    for (int i = 0; i < LABEL_ENTRIES; i++) begin
      winner_hot[i] = winner == 7'(i);
      loser_hot[i] = loser == 7'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fold_valid_q <= 1'b0;
      fold_winner_q <= '0;
      fold_loser_q <= '0;
    end else begin
      fold_valid_q <= relink;
      if (relink) begin
        fold_winner_q <= winner_hot;
        fold_loser_q <= loser_hot;
      end
    end
  end

  // Deposit lookup
  // The redirect is decided here, beside the relink, so that the add stage starts from
  // registered targets. Two deposits to one target are added together here, so in the
  // add stage each entry takes at most the fold adder or one deposit adder.
  logic [6:0]  deposit_root [2];
  logic [1:0]  deposit_ok;
  logic [1:0]  redirect;
  logic [6:0]  deposit_target [2];
  logic [1:0]  with_fold;
  logic        combine;
  logic [7:0]  combined_count;
  logic [11:0] combined_radius;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      deposit_root[p] = '0;
      for (int i = 0; i < LABEL_ENTRIES; i++) begin
        deposit_root[p] = deposit_root[p] | ((deposit_label[p*7 +: 7] == 7'(i)) ? root_q[i] : 7'd0);
      end
      deposit_ok[p] = deposit_valid[p] & (deposit_label[p*7 +: 7] < 7'(LABEL_ENTRIES)) & ~init;
      redirect[p] = relink & (a_wins ? (deposit_root[p] == root_b) : (deposit_root[p] == root_a));
      deposit_target[p] = redirect[p] ? winner : deposit_root[p];
      with_fold[p] = relink & (redirect[p] | (deposit_root[p] == winner));
    end
    combined_count = deposit_count[7:0] + deposit_count[15:8];
    combined_radius = deposit_radius_sum[11:0] + deposit_radius_sum[23:12];
  end

  assign combine = deposit_ok[0] & deposit_ok[1] & (deposit_target[0] == deposit_target[1]);

  logic [1:0]  deposit_valid_q;
  logic [LABEL_ENTRIES-1:0] deposit_target_q [2];
  logic [7:0]  deposit_count_q [2];
  logic [11:0] deposit_radius_q [2];
  logic [1:0]  with_fold_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deposit_valid_q <= '0;
    end else begin
      deposit_valid_q <= {deposit_ok[1] & ~combine, deposit_ok[0]};
    end
  end

  always_ff @(posedge clk) begin
    with_fold_q <= with_fold;
    deposit_count_q[0] <= combine ? combined_count : deposit_count[7:0];
    deposit_radius_q[0] <= combine ? combined_radius : deposit_radius_sum[11:0];
    deposit_count_q[1] <= deposit_count[15:8];
    deposit_radius_q[1] <= deposit_radius_sum[23:12];
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < LABEL_ENTRIES; i++) begin
        deposit_target_q[p][i] <= deposit_target[p] == 7'(i);
      end
    end
  end

  // Fold adder
  // A deposit on the fold's winner joins the fold.
  logic [7:0]  fold_base_count;
  logic [11:0] fold_base_radius;
  logic [7:0]  fold_add_count;
  logic [11:0] fold_add_radius;
  logic [7:0]  fold_deposit_count;
  logic [11:0] fold_deposit_radius;
  logic [7:0]  fold_count;
  logic [11:0] fold_radius;
  logic [1:0]  deposit_alone;

  always_comb begin
    fold_base_count = '0;
    fold_base_radius = '0;
    fold_add_count = '0;
    fold_add_radius = '0;
    for (int i = 0; i < LABEL_ENTRIES; i++) begin
      fold_base_count = fold_base_count | (fold_winner_q[i] ? count_q[i] : 8'd0);
      fold_base_radius = fold_base_radius | (fold_winner_q[i] ? radius_sum_q[i] : 12'd0);
      fold_add_count = fold_add_count | (fold_loser_q[i] ? count_q[i] : 8'd0);
      fold_add_radius = fold_add_radius | (fold_loser_q[i] ? radius_sum_q[i] : 12'd0);
    end
    fold_deposit_count = '0;
    fold_deposit_radius = '0;
    for (int p = 0; p < 2; p++) begin
      if (deposit_valid_q[p] && with_fold_q[p]) begin
        fold_deposit_count = fold_deposit_count | deposit_count_q[p];
        fold_deposit_radius = fold_deposit_radius | deposit_radius_q[p];
      end
      deposit_alone[p] = deposit_valid_q[p] & ~with_fold_q[p];
    end
    fold_count = fold_base_count + fold_add_count + fold_deposit_count;
    fold_radius = fold_base_radius + fold_add_radius + fold_deposit_radius;
  end

  // Deposit adders
  logic [7:0]  deposit_base_count [2];
  logic [11:0] deposit_base_radius [2];
  logic [7:0]  deposit_new_count [2];
  logic [11:0] deposit_new_radius [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      deposit_base_count[p] = '0;
      deposit_base_radius[p] = '0;
      for (int i = 0; i < LABEL_ENTRIES; i++) begin
        deposit_base_count[p] = deposit_base_count[p] | (deposit_target_q[p][i] ? count_q[i] : 8'd0);
        deposit_base_radius[p] = deposit_base_radius[p] | (deposit_target_q[p][i] ? radius_sum_q[i] : 12'd0);
      end
      deposit_new_count[p] = deposit_base_count[p] + deposit_count_q[p];
      deposit_new_radius[p] = deposit_base_radius[p] + deposit_radius_q[p];
    end
  end

  // Sum write
  logic [LABEL_ENTRIES-1:0] sum_write;
  logic [7:0]               sum_count [LABEL_ENTRIES];
  logic [11:0]              sum_radius [LABEL_ENTRIES];

  always_comb begin
    for (int i = 0; i < LABEL_ENTRIES; i++) begin
      sum_write[i] = 1'b1;
      if (fold_valid_q && fold_winner_q[i]) begin
        sum_count[i] = fold_count;
        sum_radius[i] = fold_radius;
      end else if (deposit_alone[0] && deposit_target_q[0][i]) begin
        sum_count[i] = deposit_new_count[0];
        sum_radius[i] = deposit_new_radius[0];
      end else begin
        sum_write[i] = deposit_alone[1] && deposit_target_q[1][i];
        sum_count[i] = deposit_new_count[1];
        sum_radius[i] = deposit_new_radius[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LABEL_ENTRIES; i++) begin
      if (!rst_n) begin
        count_q[i] <= '0;
        radius_sum_q[i] <= '0;
      end else if (init) begin
        count_q[i] <= '0;
        radius_sum_q[i] <= '0;
      end else if (sum_write[i]) begin
        count_q[i] <= sum_count[i];
        radius_sum_q[i] <= sum_radius[i];
      end
    end
  end

  // Start rows
  logic [7:0]               label_end;
  logic [LABEL_ENTRIES-1:0] start_write;

  assign label_end = {1'b0, new_label_first} + {2'b00, new_label_number};

  always_comb begin
    for (int i = 0; i < LABEL_ENTRIES; i++) begin
      start_write[i] = new_label_valid & ({1'b0, new_label_first} <= 8'(i)) & (8'(i) < label_end);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < LABEL_ENTRIES; i++) begin
        if (!rst_n) begin
          start_row_q[b][i] <= '0;
        end else if (start_write[i] && (new_label_buffer == 1'(b))) begin
          start_row_q[b][i] <= new_label_row;
        end
      end
    end
  end

  // Outputs
  always_comb begin
    for (int i = 0; i < LABEL_ENTRIES; i++) begin
      root[i*7 +: 7] = root_q[i];
      count[i*8 +: 8] = count_q[i];
      radius_sum[i*12 +: 12] = radius_sum_q[i];
      start_row[i*8 +: 8] = start_row_q[0][i];
      start_row[(LABEL_ENTRIES+i)*8 +: 8] = start_row_q[1][i];
    end
  end

  assign busy = fold_valid_q | (|deposit_valid_q);

endmodule
