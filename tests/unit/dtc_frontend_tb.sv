// Unit testbench of dtc_input, dtc_config and dtc_extrap against a cycle-exact word-level reference
module dtc_frontend_tb;

  parameter int CYCLES = 60000;

  localparam int EVENT_PERIOD = 382;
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
  logic [7:0]  event_tracks;
  logic        event_track_cap;
  logic        event_early_eoe;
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
  bit      in_reset = 1'b1;
  longint  first_take = 0;
  bit      have_accepted = 1'b0;
  longint  last_accepted = 0;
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
      have_accepted = 1'b0;
      parity = 1'b0;
      tracks = 0;
      track_cap = 1'b0;
      early_eoe = 1'b0;
      while (expect_prompt.size() != 0 && expect_prompt[$].due > cycle) void'(expect_prompt.pop_back());
      while (expect_cell.size() != 0 && expect_cell[$].due > cycle) void'(expect_cell.pop_back());
      while (expect_boundary.size() != 0 && expect_boundary[$].due > cycle) void'(expect_boundary.pop_back());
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
    if (eoe) begin
      if (!have_accepted || cycle - last_accepted >= EVENT_PERIOD) begin
        expect_boundary.push_back('{cycle + BOUNDARY_DELAY, {parity, 8'(tracks), track_cap, early_eoe, 8'(active.tag), 1'(active.error), 8'(active.registers[5]), 4'(active.registers[6])}});
        if (active.error) seen_config_error++;
        active = shadow;
        shadow.error = 0;
        parity = ~parity;
        tracks = 0;
        track_cap = 1'b0;
        early_eoe = 1'b0;
        have_accepted = 1'b1;
        last_accepted = cycle;
      end else begin
        early_eoe = 1'b1;
        seen_early++;
      end
    end
  endfunction

  // Outputs after an edge
  // The configuration snapshot is loaded one edge after the boundary pulse. At an edge
  // that acts on a reset, every output must hold its reset value instead.
  bit          snapshot_due = 1'b0;
  int unsigned snapshot_want;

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

  function automatic void check_outputs(longint now);
    if (reset_sampled.exists(now - 1)) begin
      if ({prompt_valid, cell_valid, boundary, track_valid, packet_valid} !== 5'b0)
        fail($sformatf("valid output after reset edge %0d", now));
      if ({event_tag, event_config_error, event_track_threshold, event_veto_threshold} !== {8'd0, 1'b0, 8'd3, 4'd4})
        fail($sformatf("snapshot not at its defaults after reset edge %0d", now));
      snapshot_due = 1'b0;
    end
    if (snapshot_due) begin
      if ({event_tag, event_config_error, event_track_threshold, event_veto_threshold} != 21'(snapshot_want))
        fail($sformatf("snapshot %h, expected %h", {event_tag, event_config_error, event_track_threshold, event_veto_threshold}, 21'(snapshot_want)));
      snapshot_due = 1'b0;
    end
    if (prompt_valid === 1'b1) seen_prompt++;
    if (cell_valid === 1'b1) seen_cell++;
    if (boundary === 1'b1) begin
      seen_boundary++;
      if (expect_boundary.size() != 0 && expect_boundary[0].due == now) begin
        snapshot_due = 1'b1;
        snapshot_want = expect_boundary[0].value;
      end
    end
    check_queue("prompt", expect_prompt, prompt_valid === 1'b1, 32'({prompt_buffer, prompt_bin}), 32'h3f, now);
    check_queue("cell", expect_cell, cell_valid === 1'b1, 32'({cell_buffer, cell_row, cell_radius}), 32'h3fff, now);
    check_queue("boundary", expect_boundary, boundary === 1'b1, {boundary_buffer, event_tracks, event_track_cap, event_early_eoe, 21'd0}, 32'hffe00000, now);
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

  longint next_eoe;
  longint release_cycle;
  bit     drive_reset;
  int     reset_hold;
  int     resets_left;
  int     resets_done;

  int seed;

  initial begin
    resets_done = 0;
    reset_hold = 0;
    release_cycle = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    shadow = default_set();
    active = default_set();
    next_eoe = 200;
    resets_left = 8;
    for (longint cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs(cycle - 1);

      // Reset at the start and up to eight times in mid-run, for one to three cycles
      if (cycle < 4) begin
        reset_hold = 1;
      end else if (reset_hold == 0 && resets_left > 0 && cycle > 5000 && $urandom_range(0, 5000) == 0) begin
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
      if (drive_reset) begin
        // Words while the reset is sampled, which are never taken
        if ($urandom_range(0, 3) != 0) begin
          trk_valid = 1'b1;
          trk_data = ($urandom_range(0, 3) == 0) ? random_packet() : random_track();
          trk_eoe = $urandom_range(0, 1) == 0;
        end
      end else begin
        // Dense words around each end-of-event, sparser ones elsewhere
        if ((next_eoe - cycle <= 4 && next_eoe - cycle >= -4) || $urandom_range(0, 99) < 45) begin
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
          next_eoe = cycle + EVENT_PERIOD + (($urandom_range(0, 2) == 0) ? 0 : $urandom_range(0, 40));
        end else if (cycle == next_eoe - 1 && $urandom_range(0, 3) == 0) begin
          trk_eoe = 1'b1;
        end else if ($urandom_range(0, 999) == 0) begin
          trk_eoe = 1'b1;
        end
      end
      reference_step(cycle, rst_n, trk_valid, trk_eoe, trk_data);
    end

    for (longint cycle = CYCLES; cycle < CYCLES + 12; cycle++) begin
      @(negedge clk);
      check_outputs(cycle - 1);
    end
    if (expect_prompt.size() != 0 || expect_cell.size() != 0 || expect_boundary.size() != 0)
      fail($sformatf("outputs missing at the end: %0d prompt, %0d cell, %0d boundary", expect_prompt.size(), expect_cell.size(), expect_boundary.size()));
    $display("seed %0d: %0d cells, %0d prompt, %0d out of grid, %0d cut, %0d boundaries, %0d dropped at the cap, %0d early, %0d config errors, %0d words ignored in the clear, %0d words sampled with the reset, %0d resets in mid-run",
             seed, seen_cell, seen_prompt, seen_out, seen_cut, seen_boundary, seen_cap, seen_early, seen_config_error, ignored_words, reset_words, resets_done);
    if (seen_cell < 100 || seen_prompt < 100 || seen_out < 100 || seen_boundary < 20 || seen_cap == 0 || seen_early == 0 || seen_config_error == 0 || ignored_words == 0 || reset_words < 10 || resets_done < 4)
      fail("stimulus did not reach every case");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
