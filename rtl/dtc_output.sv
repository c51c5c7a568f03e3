// Trigger word register, driven onto the east pins at the release cycle
module dtc_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        release_word,
  input  logic [6:0]  accepted,
  input  logic [7:0]  lead_tracks,
  input  logic [4:0]  lead_radius,
  input  logic [7:0]  lead_row,
  input  logic [7:0]  tag,
  input  logic [7:0]  tracks,
  input  logic [6:0]  labels,
  input  logic        label_overflow,
  input  logic        track_cap,
  input  logic        early_eoe,
  input  logic        drain_error,
  input  logic        config_error,
  output logic        trig_valid,
  output logic [63:0] trig_data
);

  logic [7:0]  event_number_q;
  logic [63:0] word;

  // An event whose set carries the configuration-error bit accepts no cluster.
  assign word = {event_number_q, config_error, drain_error, early_eoe, track_cap, label_overflow, labels, tracks, tag,
                 config_error ? 28'd0 : {lead_row, lead_radius, lead_tracks, accepted}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trig_valid <= 1'b0;
      trig_data <= '0;
      event_number_q <= '0;
    end else begin
      trig_valid <= release_word;
      if (release_word) begin
        trig_data <= word;
        event_number_q <= event_number_q + 8'd1;
      end
    end
  end

endmodule
