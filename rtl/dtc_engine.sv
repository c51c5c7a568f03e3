// Displaced-track clustering engine, top level
module dtc_engine #(
  parameter int LABEL_ENTRIES = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        trk_valid,
  input  logic        trk_eoe,
  input  logic [95:0] trk_data,
  output logic        trig_valid,
  output logic [63:0] trig_data,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Queued labels are never null, so they take only the bits of an issued label.
  localparam int LABEL_BITS = $clog2(LABEL_ENTRIES);
  localparam int MERGE_WIDTH = 2 * LABEL_BITS;
  localparam int DEPOSIT_WIDTH = LABEL_BITS + 20;

  // Reset register
  // The pin drives this flip-flop alone, and the flip-flop drives the reset of every
  // unit, so the pin's input delay stays off the reset tree and the tree has a whole cycle.
  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // Input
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

  // Configuration
  logic [3:0]  quality_min;
  logic [15:0] d0_cut;
  logic [15:0] radius_gain;
  logic [7:0]  radius_offset;
  logic [3:0]  phi_shift;
  logic [7:0]  event_track_threshold;
  logic [3:0]  event_veto_threshold;
  logic [7:0]  event_tag;
  logic        event_config_error;
  logic        event_buffer;

  dtc_config u_config (
    .clk(clk),
    .rst_n(reset_n_q),
    .packet_valid(packet_valid),
    .packet_value(packet_value),
    .packet_address(packet_address),
    .packet_tag(packet_tag),
    .boundary(boundary),
    .boundary_buffer(boundary_buffer),
    .snapshot_buffer(event_buffer),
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

  // Extrapolation
  logic       prompt_valid;
  logic       prompt_buffer;
  logic [4:0] prompt_bin;
  logic       cell_valid;
  logic       cell_buffer;
  logic [7:0] cell_row;
  logic [4:0] cell_radius;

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

  // Prompt histograms
  logic [255:0] prompt_counts;
  logic         release_word;

  dtc_prompt_hist u_prompt_hist (
    .clk(clk),
    .rst_n(reset_n_q),
    .increment_valid(prompt_valid),
    .increment_buffer(prompt_buffer),
    .increment_bin(prompt_bin),
    .clear(release_word),
    .clear_buffer(event_buffer),
    .read_counts(prompt_counts)
  );

  // Fill
  logic        fill_read_enable;
  logic        fill_read_buffer;
  logic [7:0]  fill_read_row;
  logic [63:0] fill_read_data;
  logic        fill_write_enable;
  logic        fill_write_buffer;
  logic [7:0]  fill_write_row;
  logic [63:0] fill_write_data;
  logic [63:0] fill_write_mask;

  dtc_fill u_fill (
    .clk(clk),
    .rst_n(reset_n_q),
    .request_valid(cell_valid),
    .request_buffer(cell_buffer),
    .request_row(cell_row),
    .request_radius(cell_radius),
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

  // Event control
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
  logic         merge_empty;
  logic         merge_overflow;
  logic         deposit_empty;
  logic         deposit_overflow;
  logic         push_buffer;
  logic         table_init;
  logic         queue_hold;
  logic         apply_enable;
  logic         drain_error;
  logic         resolve_prepare;
  logic         resolve_start;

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

  // Grid memories
  dtc_grid_sram u_grid0_lo (
    .clk(clk),
    .test_enable(scan_en),
    .read_enable(sram_read_enable[0]),
    .read_address(sram_read_address[0 +: 7]),
    .read_data(sram_read_data[0 +: 64]),
    .write_enable(sram_write_enable[0]),
    .write_address(sram_write_address[0 +: 7]),
    .write_data(sram_write_data[0 +: 64]),
    .write_mask(sram_write_mask[0 +: 64])
  );

  dtc_grid_sram u_grid0_hi (
    .clk(clk),
    .test_enable(scan_en),
    .read_enable(sram_read_enable[1]),
    .read_address(sram_read_address[7 +: 7]),
    .read_data(sram_read_data[64 +: 64]),
    .write_enable(sram_write_enable[1]),
    .write_address(sram_write_address[7 +: 7]),
    .write_data(sram_write_data[64 +: 64]),
    .write_mask(sram_write_mask[64 +: 64])
  );

  dtc_grid_sram u_grid1_lo (
    .clk(clk),
    .test_enable(scan_en),
    .read_enable(sram_read_enable[2]),
    .read_address(sram_read_address[14 +: 7]),
    .read_data(sram_read_data[128 +: 64]),
    .write_enable(sram_write_enable[2]),
    .write_address(sram_write_address[14 +: 7]),
    .write_data(sram_write_data[128 +: 64]),
    .write_mask(sram_write_mask[128 +: 64])
  );

  dtc_grid_sram u_grid1_hi (
    .clk(clk),
    .test_enable(scan_en),
    .read_enable(sram_read_enable[3]),
    .read_address(sram_read_address[21 +: 7]),
    .read_data(sram_read_data[192 +: 64]),
    .write_enable(sram_write_enable[3]),
    .write_address(sram_write_address[21 +: 7]),
    .write_data(sram_write_data[192 +: 64]),
    .write_mask(sram_write_mask[192 +: 64])
  );

  // Row labeler
  logic [15:0]  pair_valid;
  logic [111:0] pair_keep;
  logic [111:0] pair_other;
  logic [15:0]  deposit_valid;
  logic [111:0] deposit_label;
  logic [127:0] deposit_count;
  logic [191:0] deposit_radius_sum;
  logic         new_label_valid;
  logic         new_label_buffer;
  logic [6:0]   new_label_first;
  logic [5:0]   new_label_number;
  logic [7:0]   new_label_row;
  logic [6:0]   labels_issued;
  logic         label_overflow;

  dtc_labeler #(
    .LABEL_ENTRIES(LABEL_ENTRIES)
  ) u_labeler (
    .clk(clk),
    .rst_n(reset_n_q),
    .row_valid(row_valid),
    .row_flush(row_flush),
    .row_buffer(row_buffer),
    .row_index(row_index),
    .row_data(row_data),
    .push_buffer(push_buffer),
    .pair_valid(pair_valid),
    .pair_keep(pair_keep),
    .pair_other(pair_other),
    .deposit_valid(deposit_valid),
    .deposit_label(deposit_label),
    .deposit_count(deposit_count),
    .deposit_radius_sum(deposit_radius_sum),
    .new_label_valid(new_label_valid),
    .new_label_buffer(new_label_buffer),
    .new_label_first(new_label_first),
    .new_label_number(new_label_number),
    .new_label_row(new_label_row),
    .labels_issued(labels_issued),
    .label_overflow(label_overflow)
  );

  // Operation queues
  logic [16*MERGE_WIDTH-1:0]   merge_push_data;
  logic [16*DEPOSIT_WIDTH-1:0] deposit_push_data;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      merge_push_data[s*MERGE_WIDTH +: MERGE_WIDTH] = {pair_keep[s*7 +: LABEL_BITS], pair_other[s*7 +: LABEL_BITS]};
      deposit_push_data[s*DEPOSIT_WIDTH +: DEPOSIT_WIDTH] = {deposit_label[s*7 +: LABEL_BITS], deposit_count[s*8 +: 8], deposit_radius_sum[s*12 +: 12]};
    end
  end

  logic                       merge_pop_valid;
  logic [MERGE_WIDTH-1:0]     merge_pop_data;
  logic [1:0]                 deposit_pop_valid;
  logic [2*DEPOSIT_WIDTH-1:0] deposit_pop_data;

  dtc_op_queue #(
    .WIDTH(MERGE_WIDTH),
    .POP_PORTS(1)
  ) u_merge_queue (
    .clk(clk),
    .rst_n(reset_n_q),
    .hold(queue_hold),
    .handover(table_init),
    .push_valid(pair_valid),
    .push_data(merge_push_data),
    .pop_valid(merge_pop_valid),
    .pop_data(merge_pop_data),
    .empty(merge_empty),
    .overflow(merge_overflow)
  );

  dtc_op_queue #(
    .WIDTH(DEPOSIT_WIDTH),
    .POP_PORTS(2)
  ) u_deposit_queue (
    .clk(clk),
    .rst_n(reset_n_q),
    .hold(queue_hold),
    .handover(table_init),
    .push_valid(deposit_valid),
    .push_data(deposit_push_data),
    .pop_valid(deposit_pop_valid),
    .pop_data(deposit_pop_data),
    .empty(deposit_empty),
    .overflow(deposit_overflow)
  );

  // Union engine
  logic [13:0]                 union_deposit_label;
  logic [15:0]                 union_deposit_count;
  logic [23:0]                 union_deposit_radius_sum;
  logic [LABEL_ENTRIES*7-1:0]  table_root;
  logic [LABEL_ENTRIES*8-1:0]  table_count;
  logic [LABEL_ENTRIES*12-1:0] table_radius_sum;
  logic [LABEL_ENTRIES*16-1:0] table_start_row;
  logic                        union_busy;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      union_deposit_label[p*7 +: 7] = 7'(deposit_pop_data[p*DEPOSIT_WIDTH + 20 +: LABEL_BITS]);
      union_deposit_count[p*8 +: 8] = deposit_pop_data[p*DEPOSIT_WIDTH + 12 +: 8];
      union_deposit_radius_sum[p*12 +: 12] = deposit_pop_data[p*DEPOSIT_WIDTH +: 12];
    end
  end

  dtc_union #(
    .LABEL_ENTRIES(LABEL_ENTRIES)
  ) u_union (
    .clk(clk),
    .rst_n(reset_n_q),
    .init(table_init),
    .merge_valid(merge_pop_valid & apply_enable),
    .merge_a(7'(merge_pop_data[LABEL_BITS +: LABEL_BITS])),
    .merge_b(7'(merge_pop_data[0 +: LABEL_BITS])),
    .deposit_valid(deposit_pop_valid & {2{apply_enable}}),
    .deposit_label(union_deposit_label),
    .deposit_count(union_deposit_count),
    .deposit_radius_sum(union_deposit_radius_sum),
    .new_label_valid(new_label_valid),
    .new_label_buffer(new_label_buffer),
    .new_label_first(new_label_first),
    .new_label_number(new_label_number),
    .new_label_row(new_label_row),
    .root(table_root),
    .count(table_count),
    .radius_sum(table_radius_sum),
    .start_row(table_start_row),
    .busy(union_busy)
  );

  // Resolve
  logic [6:0] accepted;
  logic [7:0] lead_tracks;
  logic [4:0] lead_radius;
  logic [7:0] lead_row;

  dtc_resolve #(
    .LABEL_ENTRIES(LABEL_ENTRIES)
  ) u_resolve (
    .clk(clk),
    .rst_n(reset_n_q),
    .prepare(resolve_prepare),
    .start(resolve_start),
    .buffer(event_buffer),
    .track_threshold(event_track_threshold),
    .veto_threshold(event_veto_threshold),
    .prompt_counts(prompt_counts),
    .labels_issued(labels_issued),
    .root(table_root),
    .count(table_count),
    .radius_sum(table_radius_sum),
    .start_row(table_start_row),
    .accepted(accepted),
    .lead_tracks(lead_tracks),
    .lead_radius(lead_radius),
    .lead_row(lead_row)
  );

  // Output
  dtc_output u_output (
    .clk(clk),
    .rst_n(reset_n_q),
    .release_word(release_word),
    .accepted(accepted),
    .lead_tracks(lead_tracks),
    .lead_radius(lead_radius),
    .lead_row(lead_row),
    .tag(event_tag),
    .tracks(event_tracks[8*event_buffer +: 8]),
    .labels(labels_issued),
    .label_overflow(label_overflow),
    .track_cap(event_track_cap[event_buffer]),
    .early_eoe(event_early_eoe[event_buffer]),
    .drain_error(drain_error),
    .config_error(event_config_error),
    .trig_valid(trig_valid),
    .trig_data(trig_data)
  );

  // Scan chains are stitched in the layout.
  assign scan_out = 8'h00;

endmodule
