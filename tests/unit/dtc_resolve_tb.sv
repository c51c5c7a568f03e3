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
  logic                        buffer = 1'b0;
  logic [7:0]                  track_threshold = '0;
  logic [3:0]                  veto_threshold = '0;
  logic [255:0]                prompt_counts = '0;
  logic [6:0]                  labels_issued = '0;
  logic [LABEL_ENTRIES*7-1:0]  root = '0;
  logic [LABEL_ENTRIES*8-1:0]  count = '0;
  logic [LABEL_ENTRIES*12-1:0] radius_sum = '0;
  logic [LABEL_ENTRIES*16-1:0] start_row = '0;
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
    .buffer(buffer),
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
  int other_differs = 0;
  int other_rows_differ = 0;
  int other_histogram_differs = 0;
  int seed;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("MISMATCH %s", text);
  endfunction

  int unsigned roots [LABEL_ENTRIES];
  int unsigned counts [LABEL_ENTRIES];
  int unsigned sums [LABEL_ENTRIES];
  int unsigned rows [2][LABEL_ENTRIES];
  int unsigned histogram [2][32];

  // Reference result of one event buffer's start rows and histogram
  typedef struct {
    int unsigned accepted;
    int unsigned tracks;
    int unsigned radius;
    int unsigned row;
    bit          tie;
    int unsigned vetoed;
  } result_t;

  function automatic result_t reference(int bank, int histogram_bank, int unsigned labels, int unsigned threshold, int unsigned veto);
    result_t result;
    result = '{0, 0, 0, 0, 0, 0};
    for (int i = 0; i < labels; i++) begin
      if (roots[i] != i || counts[i] == 0 || counts[i] < threshold) continue;
      if (veto != 0 && histogram[histogram_bank][rows[bank][i] >> 3] >= veto) begin
        result.vetoed++;
        continue;
      end
      result.accepted++;
      if (counts[i] == result.tracks) result.tie = 1'b1;
      if (counts[i] > result.tracks) begin
        result.tracks = counts[i];
        result.radius = sums[i] / counts[i];
        result.row = rows[bank][i];
      end
    end
    return result;
  endfunction

  initial begin
    result_t     want;
    result_t     other;
    int          bank;
    int unsigned count_range;
    int unsigned threshold;
    int unsigned veto;
    int unsigned labels;
    int unsigned gap;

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
        rows[0][i] = $urandom_range(0, 255);
        rows[1][i] = ($urandom_range(0, 3) == 0) ? rows[0][i] : $urandom_range(0, 255);
      end
      for (int b = 0; b < 32; b++) begin
        histogram[0][b] = ($urandom_range(0, 1) == 0) ? 0 : $urandom_range(0, 15);
        histogram[1][b] = ($urandom_range(0, 2) == 0) ? histogram[0][b] : (($urandom_range(0, 1) == 0) ? 0 : $urandom_range(0, 15));
      end
      bank = $urandom_range(0, 1);
      threshold = ($urandom_range(0, 5) == 0) ? $urandom_range(0, 255) : $urandom_range(0, 6);
      veto = $urandom_range(0, 15);
      labels = ($urandom_range(0, 3) == 0) ? LABEL_ENTRIES : $urandom_range(0, LABEL_ENTRIES);

      // Reference, and the result the other buffer's start rows and histogram would give
      want = reference(bank, bank, labels, threshold, veto);
      other = reference(1 - bank, bank, labels, threshold, veto);
      if (other.accepted != want.accepted || other.row != want.row) other_rows_differ++;
      other = reference(bank, 1 - bank, labels, threshold, veto);
      if (other.accepted != want.accepted || other.row != want.row) other_histogram_differs++;
      other = reference(1 - bank, 1 - bank, labels, threshold, veto);
      vetoed += want.vetoed;
      if (want.tracks != 0) with_lead++;
      if (want.tie) ties++;
      if (other.accepted != want.accepted || other.row != want.row) other_differs++;

      // Start rows, histogram, labels and thresholds, then prepare
      // While the eligibility pass runs, the sums and roots still change as they do
      // while the queues drain, so they carry random values until start.
      for (int b = 0; b < 2; b++) begin
        for (int i = 0; i < LABEL_ENTRIES; i++) begin
          start_row[(b*LABEL_ENTRIES+i)*8 +: 8] = 8'(rows[b][i]);
        end
        for (int k = 0; k < 32; k++) prompt_counts[128*b + 4*k +: 4] = 4'(histogram[b][k]);
      end
      buffer = 1'(bank);
      track_threshold = 8'(threshold);
      veto_threshold = 4'(veto);
      labels_issued = 7'(labels);
      prepare = 1'b1;
      @(negedge clk);
      prepare = 1'b0;
      gap = ($urandom_range(0, 1) == 0) ? PASS_CYCLES + 2 : $urandom_range(PASS_CYCLES + 2, PASS_CYCLES + 20);
      for (int c = 1; c < gap; c++) begin
        buffer = 1'($urandom);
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

      if ({accepted, lead_tracks, lead_radius, lead_row} !== {7'(want.accepted), 8'(want.tracks), 5'(want.radius), 8'(want.row)})
        fail($sformatf("trial %0d buffer %0d: accepted %0d lead %0d/%0d/%0d, expected %0d lead %0d/%0d/%0d (other buffer %0d lead %0d/%0d/%0d)", trial, bank,
                       accepted, lead_tracks, lead_radius, lead_row, want.accepted, want.tracks, want.radius, want.row,
                       other.accepted, other.tracks, other.radius, other.row));
    end
    $display("seed %0d: %0d trials, %0d with a leading cluster, %0d with tied leaders, %0d clusters vetoed, %0d where the other buffer would change the result (%0d by its start rows, %0d by its histogram)",
             seed, TRIALS, with_lead, ties, vetoed, other_differs, other_rows_differ, other_histogram_differs);
    if (with_lead < TRIALS / 4 || ties < TRIALS / 10 || vetoed < TRIALS || other_differs < TRIALS / 4 || other_rows_differ < TRIALS / 10 || other_histogram_differs < TRIALS / 10) fail("stimulus did not reach every case");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
