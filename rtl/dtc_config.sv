// Configuration registers. Packets write the shadow set, which is copied to the active
// set at each accepted end-of-event. A packet in the word of that end-of-event is
// written first, so the copy carries it. The ending event's own set is kept as its
// buffer's snapshot for resolve and output, since the next event's set is active by then.
module dtc_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        packet_valid,
  input  logic [15:0] packet_value,
  input  logic [7:0]  packet_address,
  input  logic [7:0]  packet_tag,
  input  logic        boundary,
  input  logic        boundary_buffer,
  input  logic        snapshot_buffer,
  output logic [3:0]  quality_min,
  output logic [15:0] d0_cut,
  output logic [15:0] radius_gain,
  output logic [7:0]  radius_offset,
  output logic [3:0]  phi_shift,
  output logic [7:0]  event_track_threshold,
  output logic [3:0]  event_veto_threshold,
  output logic [7:0]  event_tag,
  output logic        event_config_error
);

  localparam logic [3:0]  QUALITY_MIN_DEFAULT = 4'd1;
  localparam logic [15:0] D0_CUT_DEFAULT = 16'd256;
  localparam logic [15:0] RADIUS_GAIN_DEFAULT = 16'd2048;
  localparam logic [7:0]  RADIUS_OFFSET_DEFAULT = 8'd0;
  localparam logic [3:0]  PHI_SHIFT_DEFAULT = 4'd12;
  localparam logic [7:0]  TRACK_THRESHOLD_DEFAULT = 8'd3;
  localparam logic [3:0]  VETO_THRESHOLD_DEFAULT = 4'd4;

  // Shadow set
  logic [3:0]  shadow_quality_min_q;
  logic [15:0] shadow_d0_cut_q;
  logic [15:0] shadow_radius_gain_q;
  logic [7:0]  shadow_radius_offset_q;
  logic [3:0]  shadow_phi_shift_q;
  logic [7:0]  shadow_track_threshold_q;
  logic [3:0]  shadow_veto_threshold_q;
  logic [7:0]  shadow_tag_q;
  logic        shadow_error_q;

  // Shadow set with this word's packet
  logic [6:0]  write_register;
  logic        known_address;
  logic [3:0]  quality_min_next;
  logic [15:0] d0_cut_next;
  logic [15:0] radius_gain_next;
  logic [7:0]  radius_offset_next;
  logic [3:0]  phi_shift_next;
  logic [7:0]  track_threshold_next;
  logic [3:0]  veto_threshold_next;
  logic [7:0]  tag_next;
  logic        error_next;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      write_register[i] = packet_valid & (packet_address == 8'(i));
    end
  end

  assign known_address = |write_register;
  assign quality_min_next = write_register[0] ? packet_value[3:0] : shadow_quality_min_q;
  assign d0_cut_next = write_register[1] ? packet_value : shadow_d0_cut_q;
  assign radius_gain_next = write_register[2] ? packet_value : shadow_radius_gain_q;
  assign radius_offset_next = write_register[3] ? packet_value[7:0] : shadow_radius_offset_q;
  assign phi_shift_next = write_register[4] ? packet_value[3:0] : shadow_phi_shift_q;
  assign track_threshold_next = write_register[5] ? packet_value[7:0] : shadow_track_threshold_q;
  assign veto_threshold_next = write_register[6] ? packet_value[3:0] : shadow_veto_threshold_q;
  assign tag_next = known_address ? packet_tag : shadow_tag_q;
  assign error_next = shadow_error_q | (packet_valid & ~known_address);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_quality_min_q <= QUALITY_MIN_DEFAULT;
      shadow_d0_cut_q <= D0_CUT_DEFAULT;
      shadow_radius_gain_q <= RADIUS_GAIN_DEFAULT;
      shadow_radius_offset_q <= RADIUS_OFFSET_DEFAULT;
      shadow_phi_shift_q <= PHI_SHIFT_DEFAULT;
      shadow_track_threshold_q <= TRACK_THRESHOLD_DEFAULT;
      shadow_veto_threshold_q <= VETO_THRESHOLD_DEFAULT;
      shadow_tag_q <= '0;
    end else if (packet_valid) begin
      shadow_quality_min_q <= quality_min_next;
      shadow_d0_cut_q <= d0_cut_next;
      shadow_radius_gain_q <= radius_gain_next;
      shadow_radius_offset_q <= radius_offset_next;
      shadow_phi_shift_q <= phi_shift_next;
      shadow_track_threshold_q <= track_threshold_next;
      shadow_veto_threshold_q <= veto_threshold_next;
      shadow_tag_q <= tag_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_error_q <= 1'b0;
    end else if (boundary) begin
      shadow_error_q <= 1'b0;
    end else begin
      shadow_error_q <= error_next;
    end
  end

  // Active set
  logic [7:0] track_threshold_q;
  logic [3:0] veto_threshold_q;
  logic [7:0] tag_q;
  logic       error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quality_min <= QUALITY_MIN_DEFAULT;
      d0_cut <= D0_CUT_DEFAULT;
      radius_gain <= RADIUS_GAIN_DEFAULT;
      radius_offset <= RADIUS_OFFSET_DEFAULT;
      phi_shift <= PHI_SHIFT_DEFAULT;
      track_threshold_q <= TRACK_THRESHOLD_DEFAULT;
      veto_threshold_q <= VETO_THRESHOLD_DEFAULT;
      tag_q <= '0;
      error_q <= 1'b0;
    end else if (boundary) begin
      quality_min <= quality_min_next;
      d0_cut <= d0_cut_next;
      radius_gain <= radius_gain_next;
      radius_offset <= radius_offset_next;
      phi_shift <= phi_shift_next;
      track_threshold_q <= track_threshold_next;
      veto_threshold_q <= veto_threshold_next;
      tag_q <= tag_next;
      error_q <= error_next;
    end
  end

  // Snapshots of the ending events' sets, one per buffer
  logic [7:0] snapshot_track_threshold_q [2];
  logic [3:0] snapshot_veto_threshold_q [2];
  logic [7:0] snapshot_tag_q [2];
  logic       snapshot_error_q [2];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_n) begin
        snapshot_track_threshold_q[b] <= TRACK_THRESHOLD_DEFAULT;
        snapshot_veto_threshold_q[b] <= VETO_THRESHOLD_DEFAULT;
        snapshot_tag_q[b] <= '0;
        snapshot_error_q[b] <= 1'b0;
      end else if (boundary && (boundary_buffer == 1'(b))) begin
        snapshot_track_threshold_q[b] <= track_threshold_q;
        snapshot_veto_threshold_q[b] <= veto_threshold_q;
        snapshot_tag_q[b] <= tag_q;
        snapshot_error_q[b] <= error_q;
      end
    end
  end

  assign event_track_threshold = snapshot_track_threshold_q[snapshot_buffer];
  assign event_veto_threshold = snapshot_veto_threshold_q[snapshot_buffer];
  assign event_tag = snapshot_tag_q[snapshot_buffer];
  assign event_config_error = snapshot_error_q[snapshot_buffer];

endmodule
