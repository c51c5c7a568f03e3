// Unit testbench of dtc_input, dtc_config, dtc_extrap and dtc_prompt_hist against a cycle-exact word-level reference
module dtc_frontend_tb;

  parameter int CYCLES = 80000;

  localparam int EVENT_PERIOD = 382;
  localparam int END_SPACING = 255;
  localparam int SCAN_CYCLES = 257;
  localparam int RELEASE_CLEAR = 349;
  localparam int CLOSED_EDGES = 130;
  localparam int TRACK_CAP = 128;

  // Edges from the one that samples a word to the one after which each output shows it
  localparam int BOUNDARY_DELAY = 1;
  localparam int PROMPT_DELAY = 3;
  localparam int CELL_DELAY = 7;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reset_n_q;
  logic        trk_valid = 1'b0;
  logic        trk_eoe = 1'b0;
  logic [95:0] trk_data = '0;

  logic        track_valid;
  logic        track_buffer;
  logic [15:0] track_curv;
  logic [15:0] track_phi;
  logic [15:0] track_d0;
  logic [3:0]  track_quality;
  logic        packet_valid;
  logic [15:0] packet_value;
  logic [7:0]  packet_address;
  logic [7:0]  packet_tag;
  logic        boundary;
  logic        boundary_buffer;
  logic [1:0]  boundary_lag;
  logic [15:0] event_tracks;
  logic [1:0]  event_track_cap;
  logic [1:0]  event_early_eoe;
  logic        snapshot_buffer = 1'b0;
  logic [3:0]  quality_min;
  logic [15:0] d0_cut;
  logic [15:0] radius_gain;
  logic [7:0]  radius_offset;
  logic [3:0]  phi_shift;
  logic [7:0]  event_track_threshold;
  logic [3:0]  event_veto_threshold;
  logic [7:0]  event_tag;
  logic        event_config_error;
  logic        prompt_valid;
  logic        prompt_buffer;
  logic [4:0]  prompt_bin;
  logic        cell_valid;
  logic        cell_buffer;
  logic [7:0]  cell_row;
  logic [4:0]  cell_radius;
  logic        clear = 1'b0;
  logic        clear_buffer = 1'b0;
  logic [255:0] read_counts;

  dtc_input u_input (
    .clk(clk),
    .rst_n(reset_n_q),
    .trk_valid(trk_valid),
    .trk_eoe(trk_eoe),
    .trk_data(trk_data),
    .track_valid(track_valid),
    .track_buffer(track_buffer),
    .track_curv(track_curv),
    .track_phi(track_phi),
    .track_d0(track_d0),
    .track_quality(track_quality),
    .packet_valid(packet_valid),
    .packet_value(packet_value),
    .packet_address(packet_address),
    .packet_tag(packet_tag),
    .boundary(boundary),
    .boundary_buffer(boundary_buffer),
    .boundary_lag(boundary_lag),
    .event_tracks(event_tracks),
    .event_track_cap(event_track_cap),
    .event_early_eoe(event_early_eoe)
  );

  dtc_config u_config (
    .clk(clk),
    .rst_n(reset_n_q),
    .packet_valid(packet_valid),
    .packet_value(packet_value),
    .packet_address(packet_address),
    .packet_tag(packet_tag),
    .boundary(boundary),
    .boundary_buffer(boundary_buffer),
    .snapshot_buffer(snapshot_buffer),
    .quality_min(quality_min),
    .d0_cut(d0_cut),
    .radius_gain(radius_gain),
    .radius_offset(radius_offset),
    .phi_shift(phi_shift),
    .event_track_threshold(event_track_threshold),
    .event_veto_threshold(event_veto_threshold),
    .event_tag(event_tag),
    .event_config_error(event_config_error)
  );

  dtc_extrap u_extrap (
    .clk(clk),
    .rst_n(reset_n_q),
    .in_valid(track_valid),
    .in_boundary(boundary),
    .in_buffer(track_buffer),
    .in_curv(track_curv),
    .in_phi(track_phi),
    .in_d0(track_d0),
    .in_quality(track_quality),
    .quality_min(quality_min),
    .d0_cut(d0_cut),
    .radius_gain(radius_gain),
    .radius_offset(radius_offset),
    .phi_shift(phi_shift),
    .prompt_valid(prompt_valid),
    .prompt_buffer(prompt_buffer),
    .prompt_bin(prompt_bin),
    .cell_valid(cell_valid),
    .cell_buffer(cell_buffer),
    .cell_row(cell_row),
    .cell_radius(cell_radius)
  );

  dtc_prompt_hist u_prompt_hist (
    .clk(clk),
    .rst_n(reset_n_q),
    .increment_valid(prompt_valid),
    .increment_buffer(prompt_buffer),
    .increment_bin(prompt_bin),
    .clear(clear),
    .clear_buffer(clear_buffer),
    .read_counts(read_counts)
  );

  always #0.5 clk = ~clk;

  // Reset register as in the engine
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // Reference configuration set
  typedef struct {
    int unsigned registers [7];
    int unsigned tag;
    int unsigned error;
  } config_set_t;

  localparam int unsigned WIDTHS [7] = '{4, 16, 16, 8, 4, 8, 4};
  localparam int unsigned DEFAULTS [7] = '{1, 256, 2048, 0, 12, 3, 4};

  config_set_t shadow;
  config_set_t active;

  function automatic config_set_t default_set();
    config_set_t set;
    for (int i = 0; i < 7; i++) set.registers[i] = DEFAULTS[i];
    set.tag = 0;
    set.error = 0;
    return set;
  endfunction

  function automatic longint signed_value(longint value, int bits);
    value = value & ((longint'(1) << bits) - 1);
    if (value >= (longint'(1) << (bits - 1))) value = value - (longint'(1) << bits);
    return value;
  endfunction

  // Reference state
  // Ends count from the clear after the last reset. last_end and last_lag belong to the
  // last accepted end, end_before_last to the one before it.
  bit      in_reset = 1'b1;
  longint  first_take = 0;
  int      accepted_ends = 0;
  longint  last_end = 0;
  int      last_lag = 0;
  longint  end_before_last = 0;
  bit      parity = 1'b0;
  int      tracks = 0;
  bit      track_cap = 1'b0;
  bit      early_eoe = 1'b0;

  // Expected outputs with the edge after which each shows
  typedef struct {
    longint      due;
    int unsigned value;
  } expected_t;

  expected_t expect_prompt [$];
  expected_t expect_cell [$];
  expected_t expect_boundary [$];
  bit        reset_sampled [longint];

  // Per-buffer records, snapshots and histograms, each with the edge its change shows after
  typedef struct {
    longint      due;
    int unsigned buffer;
    int unsigned value;
  } buffer_change_t;

  buffer_change_t record_changes [$];
  buffer_change_t snapshot_changes [$];
  buffer_change_t release_clears [$];
  int unsigned    record [2];
  int unsigned    snapshot [2];
  int unsigned    histogram [2][32];
  bit             increment_pending = 1'b0;
  int unsigned    increment_buffer;
  int unsigned    increment_bin;
  bit             clear_sampled [longint];
  int unsigned    clear_sampled_buffer [longint];
  bit             snapshot_select [longint];

  // Ends as the DUT gave them, for the directed part
  typedef struct {
    longint      sampled;
    int unsigned lag;
    int unsigned tracks;
    int unsigned early;
  } seen_end_t;

  seen_end_t seen_ends [$];

  int errors = 0;
  int seen_prompt = 0;
  int seen_cell = 0;
  int seen_boundary = 0;
  int seen_out = 0;
  int seen_cut = 0;
  int seen_cap = 0;
  int seen_early = 0;
  int seen_config_error = 0;
  int ignored_words = 0;
  int reset_words = 0;
  int window_words = 0;
  int window_ends = 0;
  int window_edge_taken = 0;
  int window_edge_ignored = 0;
  int lag_edge_accepted [3] = '{0, 0, 0};
  int lag_edge_early [3] = '{0, 0, 0};
  int lags_seen [3] = '{0, 0, 0};
  int releases_done = 0;
  int histogram_counts = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("MISMATCH %s", text);
  endfunction

  // One word against the reference, in stream order
  function automatic void reference_step(longint cycle, bit reset_n, bit valid, bit eoe, logic [95:0] data);
    longint curv;
    longint phi;
    longint d0;
    longint quality;
    longint abs_d0;
    longint radius;
    longint phi_estimate;
    int unsigned address;

    // The reset acts one edge after it is sampled, so outputs due by this edge still show.
    // The word sampled with it is never taken.
    if (!reset_n) begin
      if (valid || eoe) reset_words++;
      in_reset = 1'b1;
      reset_sampled[cycle] = 1'b1;
      shadow = default_set();
      active = default_set();
      accepted_ends = 0;
      parity = 1'b0;
      release_clears.delete();
      tracks = 0;
      track_cap = 1'b0;
      early_eoe = 1'b0;
      while (expect_prompt.size() != 0 && expect_prompt[$].due > cycle) void'(expect_prompt.pop_back());
      while (expect_cell.size() != 0 && expect_cell[$].due > cycle) void'(expect_cell.pop_back());
      while (expect_boundary.size() != 0 && expect_boundary[$].due > cycle) void'(expect_boundary.pop_back());
      while (record_changes.size() != 0 && record_changes[$].due > cycle) void'(record_changes.pop_back());
      while (snapshot_changes.size() != 0 && snapshot_changes[$].due > cycle) void'(snapshot_changes.pop_back());
      return;
    end
    if (in_reset) begin
      in_reset = 1'b0;
      first_take = cycle + CLOSED_EDGES;
    end
    if (cycle < first_take) begin
      if (valid || eoe) ignored_words++;
      return;
    end

    // Window rule: while the end before last is fewer than EVENT_PERIOD edges back, every
    // word is ignored as in the clear
    if (accepted_ends >= 2 && cycle - end_before_last < EVENT_PERIOD) begin
      if (valid || eoe) window_words++;
      if (eoe) window_ends++;
      if ((valid || eoe) && cycle - end_before_last == EVENT_PERIOD - 1) window_edge_ignored++;
      return;
    end
    if ((valid || eoe) && accepted_ends >= 2 && cycle - end_before_last == EVENT_PERIOD) window_edge_taken++;

    if (valid && data[95:94] == 2'b00) begin
      if (tracks >= TRACK_CAP) begin
        track_cap = 1'b1;
        seen_cap++;
      end else begin
        tracks++;
        curv = signed_value(longint'(data[15:0]), 16);
        phi = longint'(data[31:16]);
        d0 = signed_value(longint'(data[47:32]), 16);
        quality = longint'(data[51:48]);
        abs_d0 = (d0 < 0) ? -d0 : d0;
        if (quality < longint'(active.registers[0])) begin
          seen_cut++;
        end else if (abs_d0 < longint'(active.registers[1])) begin
          expect_prompt.push_back('{cycle + PROMPT_DELAY, {parity, 5'(phi >> 11)}});
        end else begin
          radius = ((abs_d0 * signed_value(active.registers[2], 16)) >>> 16) - signed_value(active.registers[3], 8);
          phi_estimate = phi + ((curv * d0) >>> active.registers[4]);
          if (radius < 0 || radius > 31 || phi_estimate < 0 || phi_estimate > 65535) begin
            seen_out++;
          end else begin
            expect_cell.push_back('{cycle + CELL_DELAY, {parity, 8'(phi_estimate >> 8), 5'(radius)}});
          end
        end
      end
    end
    if (valid && data[95:94] == 2'b01) begin
      address = data[23:16];
      if (address < 7) begin
        shadow.registers[address] = data[15:0] & ((1 << WIDTHS[address]) - 1);
        shadow.tag = data[31:24];
      end else begin
        shadow.error = 1;
      end
    end
    // Lag rule: an end is accepted once the last one's scan, late by its lag, leaves the
    // labeler free at most two cycles late
    if (eoe) begin
      if (accepted_ends == 0 || cycle - last_end >= END_SPACING + last_lag) begin
        int lag;
        lag = 0;
        if (accepted_ends > 0) begin
          lag = last_lag + SCAN_CYCLES - int'(cycle - last_end);
          if (lag < 0) lag = 0;
          if (cycle - last_end == END_SPACING + last_lag) lag_edge_accepted[last_lag]++;
        end
        lags_seen[lag]++;
        expect_boundary.push_back('{cycle + BOUNDARY_DELAY, {parity, 2'(lag)}});
        record_changes.push_back('{cycle + BOUNDARY_DELAY, parity, {8'(tracks), track_cap, early_eoe}});
        snapshot_changes.push_back('{cycle + BOUNDARY_DELAY + 1, parity, {8'(active.tag), 1'(active.error), 8'(active.registers[5]), 4'(active.registers[6])}});
        release_clears.push_back('{cycle + RELEASE_CLEAR, parity, 0});
        if (active.error) seen_config_error++;
        active = shadow;
        shadow.error = 0;
        parity = ~parity;
        tracks = 0;
        track_cap = 1'b0;
        early_eoe = 1'b0;
        end_before_last = last_end;
        last_end = cycle;
        last_lag = lag;
        accepted_ends++;
      end else begin
        early_eoe = 1'b1;
        seen_early++;
        if (cycle - last_end == END_SPACING + last_lag - 1) lag_edge_early[last_lag]++;
      end
    end
  endfunction

  // Outputs after an edge
  // At an edge that acts on a reset, every output and register must hold its reset value.
  localparam int unsigned DEFAULT_SNAPSHOT = {8'd0, 1'b0, 8'd3, 4'd4};

  int releases_with_counts = 0;
  int releases_beside_counts = 0;

  function automatic void check_queue(string name, ref expected_t queue [$], input bit valid, input int unsigned seen, input int unsigned mask, input longint now);
    expected_t want;
    if (valid) begin
      if (queue.size() == 0 || queue[0].due != now) begin
        fail($sformatf("%s output after edge %0d not expected", name, now));
      end else begin
        want = queue.pop_front();
        if (((seen ^ want.value) & mask) != 0)
          fail($sformatf("%s %h after edge %0d, expected %h", name, seen, now, want.value & mask));
      end
    end
    while (queue.size() != 0 && queue[0].due <= now) begin
      want = queue.pop_front();
      fail($sformatf("%s output due after edge %0d missing", name, want.due));
    end
  endfunction

  function automatic void update_buffers(longint now);
    buffer_change_t change;
    bit             cleared [2];
    while (record_changes.size() != 0 && record_changes[0].due <= now) begin
      change = record_changes.pop_front();
      record[change.buffer] = change.value;
    end
    while (snapshot_changes.size() != 0 && snapshot_changes[0].due <= now) begin
      change = snapshot_changes.pop_front();
      snapshot[change.buffer] = change.value;
    end

    // A release clears its buffer's histogram, and an increment to the other one still counts
    cleared = '{1'b0, 1'b0};
    if (clear_sampled.exists(now)) begin
      int unsigned b;
      int unsigned total [2];
      b = clear_sampled_buffer[now];
      total = '{0, 0};
      for (int i = 0; i < 32; i++) begin
        total[0] += histogram[0][i];
        total[1] += histogram[1][i];
        histogram[b][i] = 0;
      end
      if (total[b] != 0) releases_with_counts++;
      if (total[1 - b] != 0) releases_beside_counts++;
      cleared[b] = 1'b1;
    end
    if (increment_pending && !cleared[increment_buffer]) begin
      if (histogram[increment_buffer][increment_bin] < 15) histogram[increment_buffer][increment_bin]++;
      histogram_counts++;
    end
    increment_pending = 1'b0;
  endfunction

  function automatic void check_outputs(longint now);
    int unsigned seen_snapshot;
    if (reset_sampled.exists(now - 1)) begin
      if ({prompt_valid, cell_valid, boundary, track_valid, packet_valid} !== 5'b0)
        fail($sformatf("valid output after reset edge %0d", now));
      record = '{0, 0};
      snapshot = '{DEFAULT_SNAPSHOT, DEFAULT_SNAPSHOT};
      for (int b = 0; b < 2; b++)
        for (int i = 0; i < 32; i++)
          histogram[b][i] = 0;
      increment_pending = 1'b0;
    end else begin
      update_buffers(now);
    end

    // Records, snapshots and histograms of both buffers
    for (int b = 0; b < 2; b++) begin
      if ({event_tracks[8*b +: 8], event_track_cap[b], event_early_eoe[b]} !== 10'(record[b]))
        fail($sformatf("buffer %0d record %h after edge %0d, expected %h", b, {event_tracks[8*b +: 8], event_track_cap[b], event_early_eoe[b]}, now, 10'(record[b])));
      for (int i = 0; i < 32; i++) begin
        if (read_counts[128*b + 4*i +: 4] !== 4'(histogram[b][i]))
          fail($sformatf("buffer %0d histogram bin %0d holds %0d after edge %0d, expected %0d", b, i, read_counts[128*b + 4*i +: 4], now, histogram[b][i]));
      end
    end
    if (snapshot_select.exists(now)) begin
      seen_snapshot = {event_tag, event_config_error, event_track_threshold, event_veto_threshold};
      if (seen_snapshot !== snapshot[snapshot_select[now]])
        fail($sformatf("buffer %0d snapshot %h after edge %0d, expected %h", snapshot_select[now], seen_snapshot, now, snapshot[snapshot_select[now]]));
    end

    if (prompt_valid === 1'b1) seen_prompt++;
    if (cell_valid === 1'b1) seen_cell++;
    if (boundary === 1'b1) begin
      seen_boundary++;
      seen_ends.push_back('{now - BOUNDARY_DELAY, boundary_lag, event_tracks[8*boundary_buffer +: 8], event_early_eoe[boundary_buffer]});
    end
    if (expect_prompt.size() != 0 && expect_prompt[0].due == now) begin
      increment_pending = 1'b1;
      increment_buffer = expect_prompt[0].value >> 5;
      increment_bin = expect_prompt[0].value & 31;
    end
    check_queue("prompt", expect_prompt, prompt_valid === 1'b1, 32'({prompt_buffer, prompt_bin}), 32'h3f, now);
    check_queue("cell", expect_cell, cell_valid === 1'b1, 32'({cell_buffer, cell_row, cell_radius}), 32'h3fff, now);
    check_queue("boundary", expect_boundary, boundary === 1'b1, 32'({boundary_buffer, boundary_lag}), 32'h7, now);
    if ($isunknown({prompt_valid, cell_valid, boundary, track_valid, packet_valid})) fail("unknown control output");
  endfunction

  // Stimulus
  function automatic logic [95:0] random_track();
    logic [15:0] curv;
    logic [15:0] d0;
    case ($urandom_range(0, 3))
      0: d0 = 16'($urandom_range(0, 600));
      1: d0 = 16'($urandom_range(0, 2000));
      2: d0 = 16'($urandom);
      default: d0 = ($urandom_range(0, 7) == 0) ? 16'h8000 : 16'($urandom_range(0, 3000));
    endcase
    if ($urandom_range(0, 1)) d0 = -d0;
    curv = ($urandom_range(0, 2) == 0) ? 16'($urandom) : 16'($urandom_range(0, 4000) - 2000);
    return {2'b00, 42'($urandom), 4'($urandom_range(0, 15)), d0, 16'($urandom), curv};
  endfunction

  function automatic logic [95:0] random_packet();
    int unsigned address;
    logic [15:0] value;
    address = ($urandom_range(0, 1) == 0) ? $urandom_range(1, 4) : $urandom_range(0, 8);
    value = 16'($urandom);
    case (address)
      0: value = ($urandom_range(0, 3) == 0) ? 16'($urandom) : 16'($urandom_range(0, 3));
      1: value = ($urandom_range(0, 3) == 0) ? 16'($urandom) : 16'($urandom_range(0, 600));
      2: value = ($urandom_range(0, 3) == 0) ? 16'($urandom) : 16'($urandom_range(0, 4000) - 600);
      3: value = ($urandom_range(0, 3) == 0) ? 16'($urandom) : 16'($urandom_range(0, 16) - 8);
      default: value = 16'($urandom);
    endcase
    return {2'b01, 62'($urandom), 8'($urandom), 8'(address), value};
  endfunction

  // Directed words, at offsets from DIRECTED_START, and the ends they give
  // Ends fall at 255 + L and one edge earlier for lags 0, 1 and 2, and words of each kind
  // fall 381 and 382 edges after the end before last.
  localparam longint DIRECTED_START = 150;
  localparam longint DIRECTED_END = DIRECTED_START + 3000;
  localparam int     DIRECTED_ENDS = 11;
  localparam longint END_OFFSET [DIRECTED_ENDS] = '{0, 255, 512, 769, 1027, 1283, 1542, 1797, 2179, 2434, 2691};
  localparam int     END_LAG [DIRECTED_ENDS] = '{0, 2, 2, 2, 1, 2, 0, 2, 0, 2, 2};
  localparam int     END_TRACKS [DIRECTED_ENDS] = '{1, 3, 1, 0, 1, 1, 0, 0, 0, 0, 0};
  localparam int     END_EARLY [DIRECTED_ENDS] = '{0, 1, 0, 1, 0, 1, 0, 1, 0, 0, 1};

  function automatic logic [95:0] prompt_track(longint offset);
    return {2'b00, 42'd0, 4'd15, 16'd0, 16'(offset * 613), 16'd0};
  endfunction

  function automatic logic [95:0] packet(int address, int value, int tag);
    return {2'b01, 62'd0, 8'(tag), 8'(address), 16'(value)};
  endfunction

  function automatic void directed_word(longint offset, output bit valid, output bit eoe, output logic [95:0] data);
    valid = 1'b0;
    eoe = 1'b0;
    data = '0;
    case (offset)
      0, 254, 255, 381: begin
        valid = 1'b1;
        eoe = 1'b1;
        data = prompt_track(offset);
      end
      100, 382, 893, 894, 1150, 1151: begin
        valid = 1'b1;
        data = prompt_track(offset);
      end
      383: begin
        valid = 1'b1;
        data = packet(5, 7, 8'h33);
      end
      636: begin
        valid = 1'b1;
        data = packet(5, 9, 8'h44);
      end
      637: begin
        valid = 1'b1;
        data = packet(6, 2, 8'h45);
      end
      512, 768, 769, 1027, 1282, 1283, 1542, 1796, 1797, 1923, 2179, 2434, 2561, 2691: begin
        eoe = 1'b1;
      end
      default: ;
    endcase
  endfunction

  function automatic void check_directed_ends();
    int n;
    n = 0;
    foreach (seen_ends[i]) begin
      if (seen_ends[i].sampled < DIRECTED_START || seen_ends[i].sampled >= DIRECTED_END) continue;
      if (n >= DIRECTED_ENDS) begin
        fail($sformatf("directed: extra end at offset %0d", seen_ends[i].sampled - DIRECTED_START));
      end else if (seen_ends[i].sampled - DIRECTED_START != END_OFFSET[n] || seen_ends[i].lag != END_LAG[n]
                   || seen_ends[i].tracks != END_TRACKS[n] || seen_ends[i].early != END_EARLY[n]) begin
        fail($sformatf("directed end %0d at offset %0d lag %0d tracks %0d early %0d, expected offset %0d lag %0d tracks %0d early %0d",
                       n, seen_ends[i].sampled - DIRECTED_START, seen_ends[i].lag, seen_ends[i].tracks, seen_ends[i].early,
                       END_OFFSET[n], END_LAG[n], END_TRACKS[n], END_EARLY[n]));
      end
      n++;
    end
    if (n != DIRECTED_ENDS) fail($sformatf("directed: %0d ends, expected %0d", n, DIRECTED_ENDS));
  endfunction

  // Next planned end in the random part: on either side of the lag rule's or the window
  // rule's edge, one edge past the lag rule's edge for a lag of 1, or anywhere from 255
  // to 422 edges after the last end
  function automatic longint plan_end(longint now);
    longint next;
    case ($urandom_range(0, 6))
      0, 1: next = last_end + END_SPACING + last_lag - 1 + $urandom_range(0, 1);
      5: next = last_end + END_SPACING + last_lag + 1;
      2: next = end_before_last + EVENT_PERIOD - 1 + $urandom_range(0, 1);
      3: next = last_end + $urandom_range(END_SPACING, 300);
      4: next = last_end + $urandom_range(300, EVENT_PERIOD);
      default: next = last_end + EVENT_PERIOD + $urandom_range(0, 40);
    endcase
    if (accepted_ends == 0 || next <= now) next = now + 1 + $urandom_range(0, 300);
    return next;
  endfunction

  longint next_eoe;
  longint release_cycle;
  bit     drive_reset;
  int     reset_hold;
  int     resets_left;
  int     resets_done;
  bit     directed_valid;
  bit     directed_eoe;
  logic [95:0] directed_data;

  int seed;

  initial begin
    resets_done = 0;
    reset_hold = 0;
    release_cycle = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    shadow = default_set();
    active = default_set();
    record = '{0, 0};
    snapshot = '{DEFAULT_SNAPSHOT, DEFAULT_SNAPSHOT};
    for (int b = 0; b < 2; b++)
      for (int i = 0; i < 32; i++)
        histogram[b][i] = 0;
    next_eoe = 0;
    resets_left = 8;
    for (longint cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs(cycle - 1);

      // Snapshot of the event with the two packets, buffer 0
      if (cycle - 1 == DIRECTED_START + END_OFFSET[4] + 2) begin
        if ({event_tag, event_config_error, event_track_threshold, event_veto_threshold} !== {8'h45, 1'b0, 8'd7, 4'd2})
          fail($sformatf("directed: snapshot of the fifth event %h, expected %h", {event_tag, event_config_error, event_track_threshold, event_veto_threshold}, {8'h45, 1'b0, 8'd7, 4'd2}));
      end
      if (cycle == DIRECTED_END) begin
        check_directed_ends();
        next_eoe = plan_end(cycle);
      end

      // Reset at the start and up to eight times in mid-run, for one to three cycles
      if (cycle < 4) begin
        reset_hold = 1;
      end else if (reset_hold == 0 && resets_left > 0 && cycle > DIRECTED_END + 2000 && $urandom_range(0, 5000) == 0) begin
        resets_left--;
        resets_done++;
        reset_hold = $urandom_range(1, 3);
        next_eoe = cycle + 150 + $urandom_range(0, 400);
      end
      drive_reset = reset_hold > 0;
      if (reset_hold > 0 && cycle >= 4) reset_hold--;
      if (cycle == 3) reset_hold = 0;
      if (drive_reset) release_cycle = cycle + 1;
      rst_n = ~drive_reset;
      trk_valid = 1'b0;
      trk_eoe = 1'b0;
      trk_data = '0;
      snapshot_buffer = (cycle < DIRECTED_END) ? 1'b0 : 1'($urandom_range(0, 1));
      snapshot_select[cycle] = snapshot_buffer;
      clear = 1'b0;
      clear_buffer = 1'($urandom_range(0, 1));
      if (release_clears.size() != 0 && release_clears[0].due == cycle) begin
        clear = 1'b1;
        clear_buffer = 1'(release_clears[0].buffer);
        void'(release_clears.pop_front());
        clear_sampled[cycle] = 1'b1;
        clear_sampled_buffer[cycle] = clear_buffer;
        releases_done++;
      end
      if (drive_reset) begin
        // Words while the reset is sampled, which are never taken
        if ($urandom_range(0, 3) != 0) begin
          trk_valid = 1'b1;
          trk_data = ($urandom_range(0, 3) == 0) ? random_packet() : random_track();
          trk_eoe = $urandom_range(0, 1) == 0;
        end
      end else if (cycle >= DIRECTED_START && cycle < DIRECTED_END) begin
        directed_word(cycle - DIRECTED_START, directed_valid, directed_eoe, directed_data);
        trk_valid = directed_valid;
        trk_eoe = directed_eoe;
        trk_data = directed_data;
      end else if (cycle >= DIRECTED_END) begin
        // Dense words around each end-of-event and around the window's edge, sparser ones elsewhere
        if ((next_eoe - cycle <= 4 && next_eoe - cycle >= -4) || $urandom_range(0, 99) < 45
            || (accepted_ends >= 2 && cycle - end_before_last >= EVENT_PERIOD - 3 && cycle - end_before_last <= EVENT_PERIOD + 2)) begin
          trk_valid = 1'b1;
          case ($urandom_range(0, 19))
            0, 1: trk_data = random_packet();
            2: trk_data = {2'b10, 94'($urandom)};
            3: trk_data = {2'b11, 94'($urandom)};
            default: trk_data = random_track();
          endcase
          if ($urandom_range(0, 9) == 0) trk_valid = 1'b0;
          // Packets just ahead of the end-of-event, tracks in its word and after it
          if (next_eoe - cycle <= 3 && next_eoe - cycle >= 1 && $urandom_range(0, 1) == 0) trk_data = random_packet();
          if (next_eoe - cycle <= 0 && next_eoe - cycle >= -4 && $urandom_range(0, 3) != 0) trk_data = random_track();
        end
        // Words on both sides of the first edge that takes a word after reset
        if (cycle - release_cycle >= CLOSED_EDGES - 4 && cycle - release_cycle <= CLOSED_EDGES + 2) begin
          trk_valid = 1'b1;
          trk_data = ($urandom_range(0, 3) == 0) ? random_packet() : random_track();
          trk_eoe = $urandom_range(0, 3) == 0;
        end
        if (cycle == next_eoe) begin
          trk_eoe = 1'b1;
        end else if (cycle == next_eoe - 1 && $urandom_range(0, 3) == 0) begin
          trk_eoe = 1'b1;
        end else if (accepted_ends >= 2 && cycle - end_before_last == EVENT_PERIOD - 1 && $urandom_range(0, 3) == 0) begin
          trk_eoe = 1'b1;
        end else if ($urandom_range(0, 999) == 0) begin
          trk_eoe = 1'b1;
        end
      end
      reference_step(cycle, rst_n, trk_valid, trk_eoe, trk_data);
      if (cycle > DIRECTED_END && cycle >= next_eoe) next_eoe = plan_end(cycle);
    end

    for (longint cycle = CYCLES; cycle < CYCLES + 12; cycle++) begin
      @(negedge clk);
      check_outputs(cycle - 1);
      snapshot_select[cycle] = snapshot_buffer;
      clear = 1'b0;
    end
    if (expect_prompt.size() != 0 || expect_cell.size() != 0 || expect_boundary.size() != 0)
      fail($sformatf("outputs missing at the end: %0d prompt, %0d cell, %0d boundary", expect_prompt.size(), expect_cell.size(), expect_boundary.size()));
    $display("seed %0d: %0d cells, %0d prompt, %0d out of grid, %0d cut, %0d boundaries, %0d dropped at the cap, %0d early, %0d config errors, %0d words ignored in the clear, %0d words sampled with the reset, %0d resets in mid-run",
             seed, seen_cell, seen_prompt, seen_out, seen_cut, seen_boundary, seen_cap, seen_early, seen_config_error, ignored_words, reset_words, resets_done);
    $display("seed %0d: lags %0d/%0d/%0d, ends at 255+L %0d/%0d/%0d, one edge earlier %0d/%0d/%0d, %0d words (%0d ends) ignored in the window, %0d taken at its edge, %0d ignored one edge before, %0d releases (%0d with counts, %0d beside the other buffer's counts)",
             seed, lags_seen[0], lags_seen[1], lags_seen[2], lag_edge_accepted[0], lag_edge_accepted[1], lag_edge_accepted[2],
             lag_edge_early[0], lag_edge_early[1], lag_edge_early[2], window_words, window_ends, window_edge_taken, window_edge_ignored,
             releases_done, releases_with_counts, releases_beside_counts);
    if (seen_cell < 100 || seen_prompt < 100 || seen_out < 100 || seen_boundary < 20 || seen_cap == 0 || seen_early == 0 || seen_config_error == 0 || ignored_words == 0 || reset_words < 10 || resets_done < 4)
      fail("stimulus did not reach every case");
    for (int l = 0; l < 3; l++) begin
      if (lags_seen[l] < 5 || lag_edge_accepted[l] < 2 || lag_edge_early[l] < 2)
        fail($sformatf("stimulus did not reach the lag rule's edge at lag %0d", l));
    end
    if (window_words < 100 || window_ends < 5 || window_edge_taken < 5 || window_edge_ignored < 5 || releases_with_counts < 10 || releases_beside_counts < 10)
      fail("stimulus did not reach the window rule's edge or the histogram clears");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
