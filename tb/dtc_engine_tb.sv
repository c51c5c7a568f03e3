// Top-level testbench of dtc_engine
`timescale 1ns/1ps

module dtc_engine_tb;

  localparam int STIM_DEPTH = 1 << 15;
  localparam int EXPECT_DEPTH = 1 << 10;
  localparam longint LATENCY = 350;
  localparam longint EVENT_PERIOD = 382;
  localparam longint SCAN_CYCLES = 257;
  localparam longint MAX_LAG = 2;
  localparam longint CLEAR_CYCLES = 130;
  localparam longint WATCHDOG_MARGIN = 2000;
  localparam int MAX_REPORTS = 40;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic trk_valid = 1'b0;
  logic trk_eoe = 1'b0;
  logic [95:0] trk_data = '0;
  logic trig_valid;
  logic [63:0] trig_data;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  dtc_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .trk_valid(trk_valid),
    .trk_eoe(trk_eoe),
    .trk_data(trk_data),
    .trig_valid(trig_valid),
    .trig_data(trig_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case data
  logic [127:0] stim [STIM_DEPTH];
  logic [95:0] expected [EXPECT_DEPTH];
  logic [64:0] compare_mask [EXPECT_DEPTH];
  longint run_cycles;
  int stim_count;
  int expected_count;
  string test_name;
  string case_dir;
  real period_ns;

  // Run state
  int errors = 0;
  int shown = 0;
  int next_stim = 1;
  int next_expected = 1;
  bit reset_seen = 1'b0;
  logic reset_sampled = 1'b1;
  bit hold_streak = 1'b0;
  bit unknown_streak = 1'b0;
  logic [63:0] hold_word = '0;
  longint eoe_due[$];
  longint eoe_late[$];
  longint observed[$];

  function automatic void report(string text);
    errors++;
    if (shown < MAX_REPORTS) begin
      $display("MISMATCH %s", text);
      shown++;
    end
  endfunction

  function automatic void finish_run();
    if (errors > shown)
      $display("%0d more mismatches not shown", errors - shown);
    $display("test %s: %0d cycles, %0d trigger words seen, %0d mismatches", test_name, run_cycles, observed.size(), errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void abort_run(string text);
    $display("ERROR %s", text);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // Trigger word fields
  function automatic string describe(logic [63:0] word);
    return $sformatf("accepted=%0d lead_tracks=%0d lead_radius=%0d lead_row=%0d tag=%0d tracks=%0d labels=%0d ovf=%0b cap=%0b early=%0b drain=%0b cfg=%0b event=%0d",
                     word[6:0], word[14:7], word[19:15], word[27:20], word[35:28], word[43:36], word[50:44],
                     word[51], word[52], word[53], word[54], word[55], word[63:56]);
  endfunction

  function automatic string differences(logic [63:0] want, logic [63:0] got);
    string text = "";
    if (want[6:0] !== got[6:0]) text = {text, $sformatf(" accepted %0d/%0d", want[6:0], got[6:0])};
    if (want[14:7] !== got[14:7]) text = {text, $sformatf(" lead_tracks %0d/%0d", want[14:7], got[14:7])};
    if (want[19:15] !== got[19:15]) text = {text, $sformatf(" lead_radius %0d/%0d", want[19:15], got[19:15])};
    if (want[27:20] !== got[27:20]) text = {text, $sformatf(" lead_row %0d/%0d", want[27:20], got[27:20])};
    if (want[35:28] !== got[35:28]) text = {text, $sformatf(" tag %0d/%0d", want[35:28], got[35:28])};
    if (want[43:36] !== got[43:36]) text = {text, $sformatf(" tracks %0d/%0d", want[43:36], got[43:36])};
    if (want[50:44] !== got[50:44]) text = {text, $sformatf(" labels %0d/%0d", want[50:44], got[50:44])};
    if (want[51] !== got[51]) text = {text, $sformatf(" label_overflow %0b/%0b", want[51], got[51])};
    if (want[52] !== got[52]) text = {text, $sformatf(" track_cap %0b/%0b", want[52], got[52])};
    if (want[53] !== got[53]) text = {text, $sformatf(" early_eoe %0b/%0b", want[53], got[53])};
    if (want[54] !== got[54]) text = {text, $sformatf(" drain_error %0b/%0b", want[54], got[54])};
    if (want[55] !== got[55]) text = {text, $sformatf(" config_error %0b/%0b", want[55], got[55])};
    if (want[63:56] !== got[63:56]) text = {text, $sformatf(" event_number %0d/%0d", want[63:56], got[63:56])};
    return text;
  endfunction

  // Case loading
  function automatic string load_case();
    string stim_file = {case_dir, "/", test_name, ".stim.hex"};
    string expect_file = {case_dir, "/", test_name, ".expect.hex"};
    int handle;
    longint previous;

    foreach (stim[i]) stim[i] = '1;
    foreach (expected[i]) expected[i] = '1;
    foreach (compare_mask[i]) compare_mask[i] = '1;

    // An unreadable file only warns in $readmemh, so we open each one first.
    handle = $fopen(stim_file, "r");
    if (handle == 0) return {"case file missing: ", stim_file};
    $fclose(handle);
    handle = $fopen(expect_file, "r");
    if (handle == 0) return {"case file missing: ", expect_file};
    $fclose(handle);

    $readmemh(stim_file, stim);
    $readmemh(expect_file, expected);

    if (stim[0] === '1) return {"case file empty: ", stim_file};
    if (expected[0] === '1) return {"case file empty: ", expect_file};

    run_cycles = longint'(stim[0][127:96]);
    stim_count = int'(stim[0][31:0]);
    expected_count = int'(expected[0][31:0]);
    if (run_cycles == 0) return "case runs zero cycles";
    if (stim_count < 1 || stim_count >= STIM_DEPTH)
      return $sformatf("stimulus count %0d out of range 1..%0d", stim_count, STIM_DEPTH - 1);
    if (expected_count < 0 || expected_count >= EXPECT_DEPTH)
      return $sformatf("expected word count %0d over %0d", expected_count, EXPECT_DEPTH - 1);

    // Entry counts and order
    previous = -1;
    for (int i = 1; i <= stim_count; i++) begin
      if (stim[i] === '1) return $sformatf("stimulus has %0d entries, header says %0d", i - 1, stim_count);
      if (stim[i][99] !== 1'b0) return $sformatf("stimulus entry %0d has the reserved bit set", i);
      if (longint'(stim[i][127:100]) <= previous || longint'(stim[i][127:100]) >= run_cycles)
        return $sformatf("stimulus entry %0d at cycle %0d out of order or past the run", i, stim[i][127:100]);
      previous = longint'(stim[i][127:100]);
    end
    if (stim_count + 1 < STIM_DEPTH && stim[stim_count + 1] !== '1)
      return $sformatf("stimulus has more entries than the header's %0d", stim_count);
    if (stim[1][127:100] != 0 || stim[1][98] !== 1'b0)
      return "case does not hold rst_n low at cycle 0";

    previous = 0;
    for (int i = 1; i <= expected_count; i++) begin
      if (expected[i] === '1) return $sformatf("expected file has %0d words, header says %0d", i - 1, expected_count);
      if (longint'(expected[i][95:64]) <= previous || longint'(expected[i][95:64]) >= run_cycles)
        return $sformatf("expected word %0d at cycle %0d out of order or past the run", i, expected[i][95:64]);
      previous = longint'(expected[i][95:64]);
    end
    if (expected_count + 1 < EXPECT_DEPTH && expected[expected_count + 1] !== '1)
      return $sformatf("expected file has more words than the header's %0d", expected_count);
    if ($test$plusargs("mask"))
      return load_mask();
    return "";
  endfunction

  // Compared bits of each word, under +mask only
  function automatic string load_mask();
    string mask_file = {case_dir, "/", test_name, ".mask.hex"};
    int handle;

    handle = $fopen(mask_file, "r");
    if (handle == 0) return {"case file missing: ", mask_file};
    $fclose(handle);
    // Bit 64 stays set in an entry that the file does not fill, since a mask of all ones is a valid one.
    foreach (compare_mask[i]) compare_mask[i] = '1;
    $readmemh(mask_file, compare_mask);
    if (compare_mask[0][64] !== 1'b0 || compare_mask[0][63:0] != 64'(expected_count))
      return $sformatf("mask file has a count of %0h, expected file %0d", compare_mask[0], expected_count);
    for (int i = 1; i <= expected_count; i++)
      if (compare_mask[i][64] !== 1'b0) return $sformatf("mask file has no mask for word %0d", i);
    if (expected_count + 1 < EXPECT_DEPTH && compare_mask[expected_count + 1][64] !== 1'b1)
      return $sformatf("mask file has more masks than the %0d words", expected_count);
    for (int i = 1; i <= expected_count; i++)
      if (compare_mask[i][63:0] !== '1)
        $display("word %0d compared under mask %h", i, compare_mask[i][63:0]);
    return "";
  endfunction

  // Accepted end-of-events
  // A word under EVENT_PERIOD edges after the end before last is ignored. An end is
  // accepted when it is the first, or when the last event's scan leaves it at most
  // MAX_LAG cycles of lag.
  function automatic void derive_events();
    bit in_reset = 1'b1;
    int ends = 0;
    longint last_accepted = 0;
    longint before_last = 0;
    longint lag = 0;
    longint first_taken = 0;
    longint accepted[$];
    int accepted_count = 0;

    for (int i = 1; i <= stim_count; i++) begin
      longint cycle = longint'(stim[i][127:100]);
      // A reset sampled at E+349 acts at E+350, with the word already out, so only E+1 to E+348 discard it.
      if (stim[i][98] === 1'b0) begin
        // Icarus cannot take the size of a local queue, so the count is kept beside it.
        while (accepted_count > 0 && cycle > accepted[accepted_count - 1] && cycle <= accepted[accepted_count - 1] + LATENCY - 2) begin
          void'(accepted.pop_back());
          accepted_count--;
        end
        in_reset = 1'b1;
        ends = 0;
      end
      else begin
        if (in_reset)
          first_taken = cycle + CLEAR_CYCLES;
        in_reset = 1'b0;
        if (stim[i][96] === 1'b1 && cycle >= first_taken && !(ends >= 2 && cycle - before_last < EVENT_PERIOD)) begin
          if (ends == 0) begin
            accepted.push_back(cycle);
            accepted_count++;
            lag = 0;
            ends = 1;
            last_accepted = cycle;
          end
          else if (cycle - last_accepted >= SCAN_CYCLES - MAX_LAG + lag) begin
            accepted.push_back(cycle);
            accepted_count++;
            lag = (lag + SCAN_CYCLES > cycle - last_accepted) ? lag + SCAN_CYCLES - (cycle - last_accepted) : 0;
            ends++;
            before_last = last_accepted;
            last_accepted = cycle;
          end
        end
      end
    end

    foreach (accepted[i]) begin
      if (accepted[i] + LATENCY < run_cycles)
        eoe_due.push_back(accepted[i]);
      else
        eoe_late.push_back(accepted[i]);
    end
  endfunction

  // Case against the end-of-event rule
  function automatic void check_case();
    if (eoe_due.size() != expected_count)
      report($sformatf("case file lists %0d words, the end-of-event rule gives %0d", expected_count, eoe_due.size()));
    for (int i = 0; i < eoe_due.size() && i < expected_count; i++) begin
      if (longint'(expected[i + 1][95:64]) != eoe_due[i] + LATENCY)
        report($sformatf("case file word %0d at cycle %0d, end-of-event at %0d gives %0d",
                         i + 1, expected[i + 1][95:64], eoe_due[i], eoe_due[i] + LATENCY));
    end
    foreach (eoe_late[i])
      report($sformatf("end-of-event at %0d has its word due at %0d, past the last cycle %0d",
                       eoe_late[i], eoe_late[i] + LATENCY, run_cycles - 1));
  endfunction

  // Stimulus for one cycle
  task automatic drive(longint cycle);
    if (next_stim <= stim_count && longint'(stim[next_stim][127:100]) == cycle) begin
      rst_n = stim[next_stim][98];
      trk_valid = stim[next_stim][97];
      trk_eoe = stim[next_stim][96];
      trk_data = stim[next_stim][95:0];
      next_stim++;
    end
    else begin
      trk_valid = 1'b0;
      trk_eoe = 1'b0;
      trk_data = '0;
    end
  endtask

  // Outputs seen at one cycle
  task automatic check(longint cycle);
    bit word_due;
    logic [63:0] want;
    logic [63:0] mask;

    // rst_n is registered at the pin, so the outputs read zero from the second edge after the one that samples it low.
    if (reset_sampled === 1'b0) begin
      reset_seen = 1'b1;
      hold_word = '0;
    end
    reset_sampled = rst_n;
    if (!reset_seen)
      return;

    // Output checks below report the first cycle of each run of failures and count the rest.
    if ($isunknown(trig_valid) || $isunknown(trig_data)) begin
      if (!unknown_streak)
        report($sformatf("cycle %0d output unknown: trig_valid=%b trig_data=%h", cycle, trig_valid, trig_data));
      else
        errors++;
      unknown_streak = 1'b1;
    end
    else
      unknown_streak = 1'b0;

    word_due = next_expected <= expected_count && longint'(expected[next_expected][95:64]) == cycle;
    want = expected[next_expected][63:0];
    mask = compare_mask[next_expected][63:0];

    if (trig_valid === 1'b1) begin
      observed.push_back(cycle);
      if (word_due) begin
        if ((trig_data & mask) !== (want & mask))
          report($sformatf("cycle %0d word expected %h got %h, expected/got:%s", cycle, want, trig_data,
                           differences(want & mask, trig_data & mask)));
        hold_word = (want & mask) | (trig_data & ~mask);
        next_expected++;
      end
      else begin
        report($sformatf("cycle %0d trig_valid not expected, got %h (%s)", cycle, trig_data, describe(trig_data)));
        hold_word = trig_data;
      end
      hold_streak = 1'b0;
    end
    else if (word_due) begin
      report($sformatf("cycle %0d word %h missing (%s)", cycle, want, describe(want)));
      hold_word = want;
      next_expected++;
      hold_streak = 1'b0;
    end
    else if (trig_data !== hold_word) begin
      if (!hold_streak)
        report($sformatf("cycle %0d trig_data expected to hold %h, got %h", cycle, hold_word, trig_data));
      else
        errors++;
      hold_streak = 1'b1;
    end
    else
      hold_streak = 1'b0;
  endtask

  // Latency and interval
  function automatic void check_timing();
    longint latency;
    longint interval_min;
    longint interval_max;

    if (observed.size() == 0 || eoe_due.size() == 0) begin
      report($sformatf("latency not measured: %0d trigger words, %0d accepted end-of-events", observed.size(), eoe_due.size()));
      return;
    end

    latency = observed[0] - eoe_due[0];
    for (int i = 0; i < observed.size(); i++) begin
      if (i >= eoe_due.size())
        report($sformatf("trigger word at cycle %0d has no accepted end-of-event", observed[i]));
      else if (observed[i] - eoe_due[i] != latency)
        report($sformatf("event %0d latency %0d, first event %0d (end-of-event at %0d, word at %0d)",
                         i, observed[i] - eoe_due[i], latency, eoe_due[i], observed[i]));
    end
    for (int i = observed.size(); i < eoe_due.size(); i++)
      report($sformatf("no trigger word for the end-of-event at cycle %0d", eoe_due[i]));
    if (latency != LATENCY)
      report($sformatf("event latency %0d cycles, specified %0d", latency, LATENCY));
    $display("FIGURE event_latency_cycles %0d", latency);

    if (test_name == "workload") begin
      if (observed.size() < 2) begin
        report("event interval not measured: fewer than two trigger words");
        return;
      end
      interval_min = observed[1] - observed[0];
      interval_max = interval_min;
      for (int i = 2; i < observed.size(); i++) begin
        if (observed[i] - observed[i - 1] < interval_min) interval_min = observed[i] - observed[i - 1];
        if (observed[i] - observed[i - 1] > interval_max) interval_max = observed[i] - observed[i - 1];
      end
      $display("trigger word interval %0d to %0d cycles over %0d words", interval_min, interval_max, observed.size());
      $display("FIGURE event_interval_cycles %0d", interval_min);
    end
  endfunction

  // Clock, case and cycle loop
  task automatic run_case();
    string problem;

    period_ns = 1.176;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    if (!(period_ns > 0.0)) begin
      abort_run($sformatf("period_ns %f is not positive", period_ns));
      return;
    end
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    if (!$value$plusargs("test=%s", test_name)) begin
      abort_run("no +test=NAME given");
      return;
    end

    problem = load_case();
    if (problem != "") begin
      abort_run(problem);
      return;
    end
    derive_events();
    check_case();

    fork
      forever begin
        #(period_ns / 2.0) clk = 1'b1;
        #(period_ns / 2.0) clk = 1'b0;
      end
      begin
        #(period_ns * real'(run_cycles + WATCHDOG_MARGIN));
        abort_run($sformatf("watchdog: run exceeded %0d cycles", run_cycles + WATCHDOG_MARGIN));
      end
    join_none

    // Inputs change at the falling edge, and flip-flop outputs are read there for the next rising edge.
    drive(0);
    for (longint cycle = 1; cycle < run_cycles; cycle++) begin
      @(negedge clk);
      check(cycle);
      drive(cycle);
    end

    for (int i = next_expected; i <= expected_count; i++)
      report($sformatf("expected word %0d at cycle %0d never checked", i, expected[i][95:64]));
    check_timing();
    $display("FIGURE cycles %0d", run_cycles);
    finish_run();
  endtask

  initial run_case();

endmodule
