// Unit testbench of dtc_resolve over random label tables against a reference
module dtc_resolve_tb;

  parameter int LABEL_ENTRIES = 64;
  parameter int TRIALS = 3000;

  localparam int STAGES = 7;
  localparam int LANES = (LABEL_ENTRIES + 47) / 48;
  localparam int PASS_CYCLES = (LABEL_ENTRIES + LANES - 1) / LANES;

  logic                        clk = 1'b0;
  logic                        rst_n = 1'b0;
  logic                        reset_n_q;
  logic                        prepare = 1'b0;
  logic                        start = 1'b0;
  logic [7:0]                  track_threshold = '0;
  logic [3:0]                  veto_threshold = '0;
  logic [127:0]                prompt_counts = '0;
  logic [6:0]                  labels_issued = '0;
  logic [LABEL_ENTRIES*7-1:0]  root = '0;
  logic [LABEL_ENTRIES*8-1:0]  count = '0;
  logic [LABEL_ENTRIES*12-1:0] radius_sum = '0;
  logic [LABEL_ENTRIES*8-1:0]  start_row = '0;
  logic [6:0]                  accepted;
  logic [7:0]                  lead_tracks;
  logic [4:0]                  lead_radius;
  logic [7:0]                  lead_row;

  dtc_resolve #(
    .LABEL_ENTRIES(LABEL_ENTRIES)
  ) u_resolve (
    .clk(clk),
    .rst_n(reset_n_q),
    .prepare(prepare),
    .start(start),
    .track_threshold(track_threshold),
    .veto_threshold(veto_threshold),
    .prompt_counts(prompt_counts),
    .labels_issued(labels_issued),
    .root(root),
    .count(count),
    .radius_sum(radius_sum),
    .start_row(start_row),
    .accepted(accepted),
    .lead_tracks(lead_tracks),
    .lead_radius(lead_radius),
    .lead_row(lead_row)
  );

  always #0.5 clk = ~clk;

  // Reset register as in the engine
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  int errors = 0;
  int with_lead = 0;
  int ties = 0;
  int vetoed = 0;
  int seed;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("MISMATCH %s", text);
  endfunction

  int unsigned roots [LABEL_ENTRIES];
  int unsigned counts [LABEL_ENTRIES];
  int unsigned sums [LABEL_ENTRIES];
  int unsigned rows [LABEL_ENTRIES];
  int unsigned histogram [32];

  initial begin
    int unsigned want_accepted;
    int unsigned want_tracks;
    int unsigned want_radius;
    int unsigned want_row;
    int unsigned count_range;
    int unsigned threshold;
    int unsigned veto;
    int unsigned labels;
    int unsigned gap;
    bit          tie_seen;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int trial = 0; trial < TRIALS; trial++) begin
      // Random table: each entry is a root or points straight at an earlier root
      count_range = ($urandom_range(0, 2) == 0) ? 4 : 128;
      for (int i = 0; i < LABEL_ENTRIES; i++) begin
        roots[i] = i;
        if (i > 0 && $urandom_range(0, 2) == 0) roots[i] = roots[$urandom_range(0, i - 1)];
        counts[i] = ($urandom_range(0, 3) == 0) ? 0 : $urandom_range(1, count_range);
        sums[i] = $urandom_range(0, 31 * counts[i]);
        if ($urandom_range(0, 7) == 0) sums[i] = 31 * counts[i];
        rows[i] = $urandom_range(0, 255);
      end
      for (int b = 0; b < 32; b++) histogram[b] = ($urandom_range(0, 1) == 0) ? 0 : $urandom_range(0, 15);
      threshold = ($urandom_range(0, 5) == 0) ? $urandom_range(0, 255) : $urandom_range(0, 6);
      veto = $urandom_range(0, 15);
      labels = ($urandom_range(0, 3) == 0) ? LABEL_ENTRIES : $urandom_range(0, LABEL_ENTRIES);

      // Reference
      want_accepted = 0;
      want_tracks = 0;
      want_radius = 0;
      want_row = 0;
      tie_seen = 1'b0;
      for (int i = 0; i < labels; i++) begin
        if (roots[i] != i || counts[i] == 0 || counts[i] < threshold) continue;
        if (veto != 0 && histogram[rows[i] >> 3] >= veto) begin
          vetoed++;
          continue;
        end
        want_accepted++;
        if (counts[i] == want_tracks) tie_seen = 1'b1;
        if (counts[i] > want_tracks) begin
          want_tracks = counts[i];
          want_radius = sums[i] / counts[i];
          want_row = rows[i];
        end
      end
      if (want_tracks != 0) with_lead++;
      if (tie_seen) ties++;

      // Start rows, histogram, labels and thresholds, then prepare
      // While the eligibility pass runs, the sums and roots still change as they do
      // while the queues drain, so they carry random values until start.
      for (int i = 0; i < LABEL_ENTRIES; i++) begin
        start_row[8*i +: 8] = 8'(rows[i]);
      end
      for (int b = 0; b < 32; b++) prompt_counts[4*b +: 4] = 4'(histogram[b]);
      track_threshold = 8'(threshold);
      veto_threshold = 4'(veto);
      labels_issued = 7'(labels);
      prepare = 1'b1;
      @(negedge clk);
      prepare = 1'b0;
      gap = ($urandom_range(0, 1) == 0) ? PASS_CYCLES + 1 : $urandom_range(PASS_CYCLES + 1, PASS_CYCLES + 20);
      for (int c = 1; c < gap; c++) begin
        for (int i = 0; i < LABEL_ENTRIES; i++) begin
          root[7*i +: 7] = 7'($urandom);
          count[8*i +: 8] = 8'($urandom);
          radius_sum[12*i +: 12] = 12'($urandom);
        end
        @(negedge clk);
      end

      // Final table, start and result
      for (int i = 0; i < LABEL_ENTRIES; i++) begin
        root[7*i +: 7] = 7'(roots[i]);
        count[8*i +: 8] = 8'(counts[i]);
        radius_sum[12*i +: 12] = 12'(sums[i]);
      end
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      repeat (STAGES - 1) @(negedge clk);

      if ({accepted, lead_tracks, lead_radius, lead_row} !== {7'(want_accepted), 8'(want_tracks), 5'(want_radius), 8'(want_row)})
        fail($sformatf("trial %0d: accepted %0d lead %0d/%0d/%0d, expected %0d lead %0d/%0d/%0d", trial,
                       accepted, lead_tracks, lead_radius, lead_row, want_accepted, want_tracks, want_radius, want_row));
    end
    $display("seed %0d: %0d trials, %0d with a leading cluster, %0d with tied leaders, %0d clusters vetoed", seed, TRIALS, with_lead, ties, vetoed);
    if (with_lead < TRIALS / 4 || ties < TRIALS / 10 || vetoed < TRIALS) fail("stimulus did not reach every case");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
