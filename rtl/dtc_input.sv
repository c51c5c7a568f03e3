// Input stage of the engine. The west pins are registered, then each word is decoded.
// No word is taken until 130 edges after reset is released, while the grid memories
// are cleared. The decode splits tracks from packets, applies the track cap and the
// end-of-event rule, and marks every track with the buffer index of its event. An end
// is accepted when the labeler can take its event's scan at most two cycles late, and
// a word is ignored while the event before last may still hold its buffer.
module dtc_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        trk_valid,
  input  logic        trk_eoe,
  input  logic [95:0] trk_data,
  output logic        track_valid,
  output logic        track_buffer,
  output logic [15:0] track_curv,
  output logic [15:0] track_phi,
  output logic [15:0] track_d0,
  output logic [3:0]  track_quality,
  output logic        packet_valid,
  output logic [15:0] packet_value,
  output logic [7:0]  packet_address,
  output logic [7:0]  packet_tag,
  output logic        boundary,
  output logic        boundary_buffer,
  output logic [1:0]  boundary_lag,
  output logic [15:0] event_tracks,
  output logic [1:0]  event_track_cap,
  output logic [1:0]  event_early_eoe
);

  localparam int CLOSED_EDGES = 130;
  localparam int EVENT_PERIOD = 382;
  localparam int SCAN_CYCLES = 257;
  localparam int MAX_LAG = 2;
  localparam int TRACK_CAP = 128;

  // Take window after reset
  // Edge R, the first to sample the pin high, still resets the unit, so the count starts
  // one edge later and the window opens for the word sampled at edge R + CLOSED_EDGES.
  logic       open_q;
  logic [7:0] closed_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      closed_count_q <= '0;
    end else if (!open_q) begin
      closed_count_q <= closed_count_q + 8'd1;
      open_q <= closed_count_q == 8'(CLOSED_EDGES - 2);
    end
  end

  // Pin registers
  // Bits 93 to 52 are not used by any word type and are not registered. A word sampled
  // at the first edge of a reset still enters these registers, and the reset clears them
  // and the decode at the next edge, so it is never taken.
  logic        pin_valid_q;
  logic        pin_eoe_q;
  logic [1:0]  pin_type_q;
  logic [51:0] pin_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid_q <= 1'b0;
      pin_eoe_q <= 1'b0;
    end else begin
      pin_valid_q <= trk_valid & open_q;
      pin_eoe_q <= trk_eoe & open_q;
    end
  end

  always_ff @(posedge clk) begin
    pin_type_q <= trk_data[95:94];
    pin_data_q <= trk_data[51:0];
  end

  // Word decode
  // A word within EVENT_PERIOD edges of the end before last is dropped whole, like a word
  // during the memory clear, because that event's buffer and histogram may still be busy.
  logic       word_open;
  logic       word_valid;
  logic       word_eoe;
  logic       is_track;
  logic       is_packet;
  logic       at_cap;
  logic       take_track;
  logic       drop_track;
  logic       accept_eoe;
  logic       early_eoe;
  logic [7:0] tracks_next;
  logic [9:0] lag_excess;
  logic [1:0] lag_next;

  logic       parity_q;
  logic       first_q;
  logic       before_last_q;
  logic [8:0] gap_q;
  logic [8:0] gap_before_q;
  logic [1:0] lag_q;
  logic [7:0] tracks_q;
  logic       track_cap_q;
  logic       early_eoe_q;

  assign word_open = ~before_last_q | (gap_before_q == 9'(EVENT_PERIOD));
  assign word_valid = pin_valid_q & word_open;
  assign word_eoe = pin_eoe_q & word_open;
  assign is_track = word_valid & (pin_type_q == 2'b00);
  assign is_packet = word_valid & (pin_type_q == 2'b01);
  assign at_cap = tracks_q == 8'(TRACK_CAP);
  assign take_track = is_track & ~at_cap;
  assign drop_track = is_track & at_cap;
  assign accept_eoe = word_eoe & (first_q | (10'(gap_q) >= 10'(SCAN_CYCLES - MAX_LAG) + 10'(lag_q)));
  assign early_eoe = word_eoe & ~accept_eoe;
  assign tracks_next = tracks_q + 8'(take_track);

  // Booking lag
  // The scan of an event takes SCAN_CYCLES, so the next one starts late by what is left
  // of it. An accepted end leaves at most MAX_LAG.
  assign lag_excess = 10'(lag_q) + 10'(SCAN_CYCLES) - 10'(gap_q);
  assign lag_next = (first_q || lag_excess[9] || (lag_excess == 10'd0)) ? 2'd0 : lag_excess[1:0];

  // Event state
  // Both gap counters saturate at the event period, so each reads the edges since its
  // end whenever that matters.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_q <= 1'b0;
      first_q <= 1'b1;
      before_last_q <= 1'b0;
      gap_q <= '0;
      gap_before_q <= '0;
      lag_q <= '0;
      tracks_q <= '0;
      track_cap_q <= 1'b0;
      early_eoe_q <= 1'b0;
    end else if (accept_eoe) begin
      parity_q <= ~parity_q;
      first_q <= 1'b0;
      before_last_q <= ~first_q;
      gap_q <= 9'd1;
      gap_before_q <= (gap_q == 9'(EVENT_PERIOD)) ? gap_q : gap_q + 9'd1;
      lag_q <= lag_next;
      tracks_q <= '0;
      track_cap_q <= 1'b0;
      early_eoe_q <= 1'b0;
    end else begin
      if (gap_q != 9'(EVENT_PERIOD)) begin
        gap_q <= gap_q + 9'd1;
      end
      if (gap_before_q != 9'(EVENT_PERIOD)) begin
        gap_before_q <= gap_before_q + 9'd1;
      end
      tracks_q <= tracks_next;
      track_cap_q <= track_cap_q | drop_track;
      early_eoe_q <= early_eoe_q | early_eoe;
    end
  end

  // Ended events, one record per buffer
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_n) begin
        event_tracks[8*b +: 8] <= '0;
        event_track_cap[b] <= 1'b0;
        event_early_eoe[b] <= 1'b0;
      end else if (accept_eoe && (parity_q == 1'(b))) begin
        event_tracks[8*b +: 8] <= tracks_next;
        event_track_cap[b] <= track_cap_q | drop_track;
        event_early_eoe[b] <= early_eoe_q;
      end
    end
  end

  // Decoded words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_valid <= 1'b0;
      packet_valid <= 1'b0;
      boundary <= 1'b0;
      boundary_buffer <= 1'b0;
      boundary_lag <= '0;
    end else begin
      track_valid <= take_track;
      packet_valid <= is_packet;
      boundary <= accept_eoe;
      boundary_buffer <= parity_q;
      boundary_lag <= lag_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take_track) begin
      track_buffer <= parity_q;
      track_curv <= pin_data_q[15:0];
      track_phi <= pin_data_q[31:16];
      track_d0 <= pin_data_q[47:32];
      track_quality <= pin_data_q[51:48];
    end
  end

  always_ff @(posedge clk) begin
    if (is_packet) begin
      packet_value <= pin_data_q[15:0];
      packet_address <= pin_data_q[23:16];
      packet_tag <= pin_data_q[31:24];
    end
  end

endmodule
