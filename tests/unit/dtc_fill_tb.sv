// Unit testbench of dtc_fill with dtc_event_ctrl and the four grid SRAMs against cell counts and the event schedule
module dtc_fill_tb;

  parameter int ROUNDS = 40;
  parameter int REQUESTS = 400;
  parameter int EVENTS = 60;

  localparam int END_SPACING_MIN = 255;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reset_n_q;
  logic        request_valid = 1'b0;
  logic        request_buffer = 1'b0;
  logic [7:0]  request_row = '0;
  logic [4:0]  request_radius = '0;
  logic        boundary = 1'b0;
  logic        boundary_buffer = 1'b0;
  logic [1:0]  boundary_lag = '0;
  logic        push_buffer = 1'b0;
  logic        merge_empty = 1'b1;
  logic        merge_overflow = 1'b0;
  logic        deposit_empty = 1'b1;
  logic        deposit_overflow = 1'b0;

  logic         fill_read_enable;
  logic         fill_read_buffer;
  logic [7:0]   fill_read_row;
  logic [63:0]  fill_read_data;
  logic         fill_write_enable;
  logic         fill_write_buffer;
  logic [7:0]   fill_write_row;
  logic [63:0]  fill_write_data;
  logic [63:0]  fill_write_mask;
  logic [3:0]   sram_read_enable;
  logic [27:0]  sram_read_address;
  logic [255:0] sram_read_data;
  logic [3:0]   sram_write_enable;
  logic [27:0]  sram_write_address;
  logic [255:0] sram_write_data;
  logic [255:0] sram_write_mask;
  logic         row_valid;
  logic         row_flush;
  logic         row_buffer;
  logic [7:0]   row_index;
  logic [63:0]  row_data;
  logic         table_init;
  logic         queue_hold;
  logic         apply_enable;
  logic         drain_error;
  logic         event_buffer;
  logic         resolve_prepare;
  logic         resolve_start;
  logic         release_word;

  dtc_fill u_fill (
    .clk(clk),
    .rst_n(reset_n_q),
    .request_valid(request_valid),
    .request_buffer(request_buffer),
    .request_row(request_row),
    .request_radius(request_radius),
    .read_enable(fill_read_enable),
    .read_buffer(fill_read_buffer),
    .read_row(fill_read_row),
    .read_data(fill_read_data),
    .write_enable(fill_write_enable),
    .write_buffer(fill_write_buffer),
    .write_row(fill_write_row),
    .write_data(fill_write_data),
    .write_mask(fill_write_mask)
  );

  dtc_event_ctrl u_event_ctrl (
    .clk(clk),
    .rst_n(reset_n_q),
    .boundary(boundary),
    .boundary_buffer(boundary_buffer),
    .boundary_lag(boundary_lag),
    .fill_read_enable(fill_read_enable),
    .fill_read_buffer(fill_read_buffer),
    .fill_read_row(fill_read_row),
    .fill_read_data(fill_read_data),
    .fill_write_enable(fill_write_enable),
    .fill_write_buffer(fill_write_buffer),
    .fill_write_row(fill_write_row),
    .fill_write_data(fill_write_data),
    .fill_write_mask(fill_write_mask),
    .sram_read_enable(sram_read_enable),
    .sram_read_address(sram_read_address),
    .sram_read_data(sram_read_data),
    .sram_write_enable(sram_write_enable),
    .sram_write_address(sram_write_address),
    .sram_write_data(sram_write_data),
    .sram_write_mask(sram_write_mask),
    .row_valid(row_valid),
    .row_flush(row_flush),
    .row_buffer(row_buffer),
    .row_index(row_index),
    .row_data(row_data),
    .push_buffer(push_buffer),
    .merge_empty(merge_empty),
    .merge_overflow(merge_overflow),
    .deposit_empty(deposit_empty),
    .deposit_overflow(deposit_overflow),
    .table_init(table_init),
    .queue_hold(queue_hold),
    .apply_enable(apply_enable),
    .drain_error(drain_error),
    .event_buffer(event_buffer),
    .resolve_prepare(resolve_prepare),
    .resolve_start(resolve_start),
    .release_word(release_word)
  );

  dtc_grid_sram u_grid0_lo (.clk(clk), .test_enable(1'b0),
    .read_enable(sram_read_enable[0]), .read_address(sram_read_address[0 +: 7]), .read_data(sram_read_data[0 +: 64]),
    .write_enable(sram_write_enable[0]), .write_address(sram_write_address[0 +: 7]), .write_data(sram_write_data[0 +: 64]), .write_mask(sram_write_mask[0 +: 64]));
  dtc_grid_sram u_grid0_hi (.clk(clk), .test_enable(1'b0),
    .read_enable(sram_read_enable[1]), .read_address(sram_read_address[7 +: 7]), .read_data(sram_read_data[64 +: 64]),
    .write_enable(sram_write_enable[1]), .write_address(sram_write_address[7 +: 7]), .write_data(sram_write_data[64 +: 64]), .write_mask(sram_write_mask[64 +: 64]));
  dtc_grid_sram u_grid1_lo (.clk(clk), .test_enable(1'b0),
    .read_enable(sram_read_enable[2]), .read_address(sram_read_address[14 +: 7]), .read_data(sram_read_data[128 +: 64]),
    .write_enable(sram_write_enable[2]), .write_address(sram_write_address[14 +: 7]), .write_data(sram_write_data[128 +: 64]), .write_mask(sram_write_mask[128 +: 64]));
  dtc_grid_sram u_grid1_hi (.clk(clk), .test_enable(1'b0),
    .read_enable(sram_read_enable[3]), .read_address(sram_read_address[21 +: 7]), .read_data(sram_read_data[192 +: 64]),
    .write_enable(sram_write_enable[3]), .write_address(sram_write_address[21 +: 7]), .write_data(sram_write_data[192 +: 64]), .write_mask(sram_write_mask[192 +: 64]));

  always #0.5 clk = ~clk;

  // Reset register as in the engine
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // Reference counts
  int unsigned counts [2][256][32];
  int errors = 0;
  int collisions = 0;
  int saturated = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("MISMATCH %s", text);
  endfunction

  function automatic logic [63:0] memory_word(int buffer, int row);
    case ({buffer[0], row[7]})
      2'b00: return u_grid0_lo.u_sram.mem[row[6:0]];
      2'b01: return u_grid0_hi.u_sram.mem[row[6:0]];
      2'b10: return u_grid1_lo.u_sram.mem[row[6:0]];
      default: return u_grid1_hi.u_sram.mem[row[6:0]];
    endcase
  endfunction

  function automatic void check_memory(int round);
    logic [63:0] word;
    for (int b = 0; b < 2; b++) begin
      for (int r = 0; r < 256; r++) begin
        word = memory_word(b, r);
        for (int c = 0; c < 32; c++) begin
          if (word[2*c +: 2] !== 2'(counts[b][r][c]))
            fail($sformatf("round %0d buffer %0d row %0d cell %0d holds %0d, expected %0d", round, b, r, c, word[2*c +: 2], counts[b][r][c]));
        end
      end
    end
  endfunction

  // Read and write of one word at one edge
  // The SRAM model returns the inverse of the old word then, so we count how often the fill
  // would have met it and check that it never reads through it.
  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (sram_read_enable[s] && sram_write_enable[s] && sram_read_address[7*s +: 7] == sram_write_address[7*s +: 7])
        fail($sformatf("SRAM %0d read and written at one word in one cycle", s));
    end
    if (request_valid && fill_write_enable && request_buffer == fill_write_buffer && request_row == fill_write_row)
      collisions++;
  end

  // Event schedule
  // End k is sampled at the pins at edge end_edge[k], so the boundary reaches the event
  // control at edge end_edge[k] + 2. Its scan takes the buffer at scan_edge[k], and the
  // table passes to it at handover_edge[k].
  localparam int SCAN_START = 11;
  localparam int PREPARE = 277;
  localparam int DRAIN_CHECK = 338;
  localparam int RESOLVE_START = 340;
  localparam int RELEASE = 348;
  localparam int EVENT_PERIOD = 382;
  localparam int DIRECTED_EVENTS = 16;
  localparam int SPACING [DIRECTED_EVENTS] = '{0, 255, 257, 258, 260, 336, 337, 338, 335, 300, 255, 382, 256, 257, 400, 255};

  longint end_edge [$];
  int     end_lag [$];
  bit     end_buffer [$];
  longint scan_edge [$];
  longint handover_edge [$];
  bit     drain_sample [longint];

  longint edges = 0;
  int     back_to_back = 0;
  int     pending_handovers = 0;
  int     scan_handovers = 0;
  int     lags_seen [3] = '{0, 0, 0};
  int     rows_checked = 0;
  int     hold_seen [2] = '{0, 0};

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  // Ends at the given spacings, with each lag and handover as the design note gives them
  function automatic void plan_events(longint first_end, int random_events);
    int spacing;
    int lag;
    longint scan;
    end_edge.delete();
    end_lag.delete();
    end_buffer.delete();
    scan_edge.delete();
    handover_edge.delete();
    for (int k = 0; k < DIRECTED_EVENTS + random_events; k++) begin
      if (k == 0) begin
        end_edge.push_back(first_end);
        lag = 0;
      end else begin
        spacing = (k < DIRECTED_EVENTS) ? SPACING[k] : $urandom_range(END_SPACING_MIN + end_lag[k-1], 450);
        if (spacing < END_SPACING_MIN + end_lag[k-1]) $fatal(1, "spacing %0d breaks the lag rule", spacing);
        if (k >= 2 && end_edge[k-1] + spacing - end_edge[k-2] < EVENT_PERIOD) begin
          if (k < DIRECTED_EVENTS) $fatal(1, "spacing %0d breaks the window rule", spacing);
          spacing = int'(end_edge[k-2] + EVENT_PERIOD - end_edge[k-1]);
        end
        end_edge.push_back(end_edge[k-1] + spacing);
        lag = end_lag[k-1] + 257 - spacing;
        if (lag < 0) lag = 0;
      end
      end_lag.push_back(lag);
      end_buffer.push_back(1'(k));
      scan = end_edge[k] + SCAN_START + lag;
      scan_edge.push_back(scan);
      if (k == 0) begin
        handover_edge.push_back(scan);
      end else begin
        handover_edge.push_back((scan > end_edge[k-1] + RELEASE) ? scan : end_edge[k-1] + RELEASE);
        if (scan == scan_edge[k-1] + 257) back_to_back++;
        if (handover_edge[k] > scan) pending_handovers++;
        else scan_handovers++;
      end
      lags_seen[lag]++;
    end
  endfunction

  // Event of the fill request sampled at edge c, or -1 when no word of any event can give one
  function automatic int request_event(longint c);
    for (int k = 0; k < end_edge.size(); k++) begin
      if (c <= end_edge[k] + 8) begin
        if (k >= 1 && c < end_edge[k-1] + 9) return -1;
        if (k >= 2 && c < end_edge[k-2] + EVENT_PERIOD + 8) return -1;
        return k;
      end
    end
    return -1;
  endfunction

  function automatic logic [63:0] expected_row(int buffer, int row);
    logic [63:0] word;
    for (int c = 0; c < 32; c++) word[2*c +: 2] = 2'(counts[buffer][row][c]);
    return word;
  endfunction

  // Event control outputs after edge c
  function automatic void check_schedule(longint c);
    bit          want_valid;
    bit          want_flush;
    bit          want_buffer;
    int          want_row;
    bit          want_init;
    bit          want_owner;
    bit          want_prepare;
    bit          want_start;
    bit          want_release;
    bit          want_event_buffer;
    bit          want_apply;
    bit          want_drain;
    int          scan_event;
    want_valid = 1'b0;
    want_flush = 1'b0;
    want_buffer = 1'b0;
    want_row = 0;
    want_init = 1'b0;
    want_owner = 1'b0;
    want_prepare = 1'b0;
    want_start = 1'b0;
    want_release = 1'b0;
    want_event_buffer = 1'b0;
    want_apply = 1'b0;
    want_drain = 1'b0;
    scan_event = -1;
    for (int k = 0; k < end_edge.size(); k++) begin
      if (c >= scan_edge[k] + 1 && c <= scan_edge[k] + 257) begin
        if (scan_event >= 0) fail($sformatf("scans of events %0d and %0d overlap at edge %0d", scan_event, k, c));
        scan_event = k;
        want_valid = 1'b1;
        want_row = int'(c - scan_edge[k] - 1);
        want_flush = want_row == 256;
        want_buffer = end_buffer[k];
      end
      if (c == handover_edge[k]) want_init = 1'b1;
      if (c >= handover_edge[k]) want_owner = end_buffer[k];
      if (c == end_edge[k] + PREPARE) want_prepare = 1'b1;
      if (c == end_edge[k] + RESOLVE_START) want_start = 1'b1;
      if (c == end_edge[k] + RELEASE) want_release = 1'b1;
      if (c >= end_edge[k] + PREPARE) want_event_buffer = end_buffer[k];
      if (c >= handover_edge[k] && c < end_edge[k] + DRAIN_CHECK) want_apply = 1'b1;
      if (c >= end_edge[k] + DRAIN_CHECK) want_drain = drain_sample[end_edge[k] + DRAIN_CHECK];
    end

    if (row_valid !== want_valid || (want_valid && ({row_flush, row_buffer} !== {want_flush, want_buffer} || (!want_flush && row_index !== 8'(want_row))))) begin
      fail($sformatf("after edge %0d row valid %0d flush %0d buffer %0d index %0d, expected %0d %0d %0d %0d (event %0d)", c,
                     row_valid, row_flush, row_buffer, row_index, want_valid, want_flush, want_buffer, want_row, scan_event));
    end else if (want_valid && !want_flush) begin
      rows_checked++;
      if (row_data !== expected_row(want_buffer, want_row))
        fail($sformatf("after edge %0d buffer %0d row %0d data %h, expected %h", c, want_buffer, want_row, row_data, expected_row(want_buffer, want_row)));
    end
    if (want_flush) begin
      for (int r = 0; r < 256; r++)
        for (int i = 0; i < 32; i++)
          counts[want_buffer][r][i] = 0;
    end
    if (table_init !== want_init)
      fail($sformatf("after edge %0d table_init %0d, expected %0d", c, table_init, want_init));
    if (queue_hold !== (push_buffer != want_owner))
      fail($sformatf("after edge %0d queue_hold %0d with push_buffer %0d, expected table owner %0d", c, queue_hold, push_buffer, want_owner));
    hold_seen[queue_hold]++;
    if ({resolve_prepare, resolve_start, release_word} !== {want_prepare, want_start, want_release})
      fail($sformatf("after edge %0d prepare/start/release %b, expected %b", c, {resolve_prepare, resolve_start, release_word}, {want_prepare, want_start, want_release}));
    if (event_buffer !== want_event_buffer || apply_enable !== want_apply || drain_error !== want_drain)
      fail($sformatf("after edge %0d event_buffer %0d apply_enable %0d drain_error %0d, expected %0d %0d %0d", c,
                     event_buffer, apply_enable, drain_error, want_event_buffer, want_apply, want_drain));
  endfunction

  int unsigned rows [4];
  int seed;

  task automatic reset_and_clear();
    // Requests start at edge R+130, after the memory clear.
    rst_n = 1'b0;
    request_valid = 1'b0;
    boundary = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (130) @(negedge clk);
    if ($isunknown({fill_read_enable, fill_write_enable, sram_read_enable, sram_write_enable})) fail("unknown enable after reset");
    for (int b = 0; b < 2; b++)
      for (int r = 0; r < 256; r++)
        for (int c = 0; c < 32; c++)
          counts[b][r][c] = 0;
  endtask

  initial begin
    longint first_edge;
    longint last_edge;
    int     k;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // Fill alone, no end of event
    for (int round = 0; round < ROUNDS; round++) begin
      reset_and_clear();

      // A few rows per round, so that requests meet in the read-modify-write window
      for (int i = 0; i < 4; i++) rows[i] = $urandom_range(0, 255);
      rows[3] = (rows[0] == 127) ? 128 : 127;
      for (int n = 0; n < REQUESTS; n++) begin
        request_valid = $urandom_range(0, 99) < 85;
        request_buffer = 1'($urandom_range(0, 1));
        request_row = 8'(rows[$urandom_range(0, 3)]);
        request_radius = ($urandom_range(0, 3) == 0) ? 5'($urandom_range(0, 2)) : 5'($urandom_range(0, 31));
        if (request_valid) begin
          if (counts[request_buffer][request_row][request_radius] == 3) saturated++;
          else counts[request_buffer][request_row][request_radius]++;
        end
        @(negedge clk);
      end
      request_valid = 1'b0;
      repeat (5) @(negedge clk);
      check_memory(round);
    end

    // Events: each one's cells are filled into its buffer, then scanned and cleared on the
    // event schedule
    reset_and_clear();
    first_edge = edges + 1;
    plan_events(first_edge + 150, EVENTS - DIRECTED_EVENTS);
    last_edge = end_edge[end_edge.size() - 1] + RELEASE + 20;
    for (longint c = first_edge; c <= last_edge; c++) begin
      // Inputs sampled at edge c
      boundary = 1'b0;
      for (int j = 0; j < end_edge.size(); j++) begin
        if (c == end_edge[j] + 2) begin
          boundary = 1'b1;
          boundary_buffer = end_buffer[j];
          boundary_lag = 2'(end_lag[j]);
        end
      end
      if (!boundary) begin
        boundary_buffer = 1'($urandom);
        boundary_lag = 2'($urandom);
      end
      k = request_event(c);
      request_valid = (k >= 0) && ($urandom_range(0, 99) < 40);
      request_buffer = (k >= 0) ? end_buffer[k] : 1'($urandom);
      request_row = ($urandom_range(0, 3) == 0) ? 8'($urandom_range(126, 129)) : 8'($urandom);
      request_radius = 5'($urandom);
      if (request_valid) begin
        if (counts[request_buffer][request_row][request_radius] == 3) saturated++;
        else counts[request_buffer][request_row][request_radius]++;
      end
      push_buffer = 1'($urandom);
      merge_empty = $urandom_range(0, 3) != 0;
      deposit_empty = $urandom_range(0, 3) != 0;
      merge_overflow = $urandom_range(0, 5) == 0;
      deposit_overflow = $urandom_range(0, 5) == 0;
      drain_sample[c] = merge_overflow | deposit_overflow | ~merge_empty | ~deposit_empty;
      @(negedge clk);
      if (edges != c) $fatal(1, "bench edge count %0d, expected %0d", edges, c);
      check_schedule(c);
    end
    request_valid = 1'b0;
    check_memory(ROUNDS);

    $display("seed %0d: %0d rounds, %0d requests on a row in its write cycle, %0d at saturation", seed, ROUNDS, collisions, saturated);
    $display("seed %0d: %0d events, lags %0d/%0d/%0d, %0d scans right after the last one's flush row, %0d handovers at the last release, %0d at the scan start, %0d rows checked, queue_hold %0d/%0d",
             seed, end_edge.size(), lags_seen[0], lags_seen[1], lags_seen[2], back_to_back, pending_handovers, scan_handovers, rows_checked, hold_seen[0], hold_seen[1]);
    if (collisions < 100 || saturated < 100) fail("stimulus did not reach the bypass or saturation");
    if (back_to_back < 5 || pending_handovers < 5 || scan_handovers < 5 || lags_seen[1] < 2 || lags_seen[2] < 4 || rows_checked < 256 * EVENTS)
      fail("stimulus did not reach every schedule case");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
