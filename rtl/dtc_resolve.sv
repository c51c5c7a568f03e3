// Resolve of one event over the label table. From prepare, while the queues drain, a
// pass of one or two labels a cycle marks the labels that were issued and whose start
// row is not vetoed. From start, stage 1 marks the accepted clusters, stages 2 to 4
// count them and pick the leading one in a tournament (most tracks, then lowest label),
// and stages 5 to 7 divide its radius sum by its track count. The event's buffer picks
// its start rows and prompt histogram.
module dtc_resolve #(
  parameter int LABEL_ENTRIES = 64
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        prepare,
  input  logic                        start,
  input  logic                        buffer,
  input  logic [7:0]                  track_threshold,
  input  logic [3:0]                  veto_threshold,
  input  logic [255:0]                prompt_counts,
  input  logic [6:0]                  labels_issued,
  input  logic [LABEL_ENTRIES*7-1:0]  root,
  input  logic [LABEL_ENTRIES*8-1:0]  count,
  input  logic [LABEL_ENTRIES*12-1:0] radius_sum,
  input  logic [LABEL_ENTRIES*16-1:0] start_row,
  output logic [6:0]                  accepted,
  output logic [7:0]                  lead_tracks,
  output logic [4:0]                  lead_radius,
  output logic [7:0]                  lead_row
);

  // The tournament runs over a power of two of entries, the unused ones empty.
  localparam int SIZE = (LABEL_ENTRIES > 64) ? 128 : 64;
  localparam int GROUPS = SIZE / 8;
  localparam int STAGE_2_OUT = SIZE / 4;
  localparam int STAGE_3_OUT = SIZE / 16;
  localparam int FINAL_LEVELS = (SIZE > 64) ? 3 : 2;

  // The eligibility pass takes at most 49 cycles.
  localparam int LANES = (LABEL_ENTRIES + 47) / 48;
  localparam int STEPS = (LABEL_ENTRIES + LANES - 1) / LANES;
  localparam int PADDED = STEPS * LANES;
  localparam int STEP_BITS = $clog2(STEPS);

  // Track threshold and buffer
  // A threshold of zero acts as one, which also rejects clusters without tracks.
  logic [7:0] threshold_q;
  logic       buffer_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold_q <= '0;
      buffer_q <= 1'b0;
    end else if (prepare) begin
      threshold_q <= (track_threshold == 8'd0) ? 8'd1 : track_threshold;
      buffer_q <= buffer;
    end
  end

  logic [LABEL_ENTRIES*8-1:0] event_start_row;
  logic [127:0]               event_prompt;

  assign event_start_row = start_row[LABEL_ENTRIES*8*buffer_q +: LABEL_ENTRIES*8];
  assign event_prompt = prompt_counts[128*buffer_q +: 128];

  // Eligibility pass
  // The issued labels, the start rows, the veto threshold and the histogram hold still
  // from prepare on, so each label's veto bin is looked up once here instead of by one
  // multiplexer per label in stage 1. The bins are registered before the histogram
  // lookup, and the results shift in LANES at a time and end in label order.
  logic                 pass_active_q;
  logic                 lookup_active_q;
  logic [STEP_BITS-1:0] step_q;
  logic [STEP_BITS-1:0] lookup_step_q;
  logic [PADDED-1:0]    eligible_q;
  logic [LANES-1:0]     lane_eligible;
  logic [6:0]           lane_label [LANES];
  logic [4:0]           lane_bin [LANES];
  logic [4:0]           lane_bin_q [LANES];
  logic [3:0]           lane_prompt [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_bin[l] = '0;
      for (int k = 0; k < STEPS; k++) begin
        if ((k * LANES + l < LABEL_ENTRIES) && (step_q == STEP_BITS'(k))) begin
          lane_bin[l] = event_start_row[8*(k*LANES+l) + 3 +: 5];
        end
      end
      lane_label[l] = 7'(lookup_step_q) * 7'(LANES) + 7'(l);
      lane_prompt[l] = event_prompt[4*lane_bin_q[l] +: 4];
      lane_eligible[l] = (lane_label[l] < labels_issued) & ((veto_threshold == 4'd0) | (lane_prompt[l] < veto_threshold));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active_q <= 1'b0;
      lookup_active_q <= 1'b0;
      step_q <= '0;
    end else begin
      lookup_active_q <= pass_active_q;
      if (prepare) begin
        pass_active_q <= 1'b1;
        step_q <= '0;
      end else if (pass_active_q) begin
        step_q <= step_q + STEP_BITS'(1);
        if (step_q == STEP_BITS'(STEPS - 1)) begin
          pass_active_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    lookup_step_q <= step_q;
    for (int l = 0; l < LANES; l++) begin
      lane_bin_q[l] <= lane_bin[l];
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_active_q) begin
      eligible_q <= {lane_eligible, eligible_q[PADDED-1:LANES]};
    end
  end

  // Stage valids
  logic [6:1] stage_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[5:1], start};
    end
  end

  // Accepted clusters
  logic [SIZE-1:0] accept;
  logic [SIZE-1:0] accept_q;
  logic [7:0]      entry_count [LABEL_ENTRIES];
  logic [7:0]      entry_row [LABEL_ENTRIES];

  always_comb begin
    accept = '0;
    for (int i = 0; i < LABEL_ENTRIES; i++) begin
      entry_count[i] = count[8*i +: 8];
      entry_row[i] = event_start_row[8*i +: 8];
      accept[i] = (root[7*i +: 7] == 7'(i)) & (entry_count[i] >= threshold_q) & eligible_q[i];
    end
  end

  // The stage registers load every cycle, and only the result waits for its stage valid.
  always_ff @(posedge clk) begin
    accept_q <= accept;
  end

  // Two tournament levels and group counts
  logic [7:0] key [SIZE];
  logic [7:0] level_1_count [SIZE/2];
  logic [6:0] level_1_index [SIZE/2];
  logic [7:0] level_2_count [STAGE_2_OUT];
  logic [6:0] level_2_index [STAGE_2_OUT];
  logic [3:0] group_count [GROUPS];

  always_comb begin
    for (int i = 0; i < SIZE; i++) begin
      key[i] = '0;
      if (i < LABEL_ENTRIES) begin
        key[i] = accept_q[i] ? entry_count[i % LABEL_ENTRIES] : 8'd0;
      end
    end
    for (int i = 0; i < SIZE / 2; i++) begin
      if (key[2*i] >= key[2*i+1]) begin
        level_1_count[i] = key[2*i];
        level_1_index[i] = 7'(2*i);
      end else begin
        level_1_count[i] = key[2*i+1];
        level_1_index[i] = 7'(2*i+1);
      end
    end
    for (int i = 0; i < STAGE_2_OUT; i++) begin
      if (level_1_count[2*i] >= level_1_count[2*i+1]) begin
        level_2_count[i] = level_1_count[2*i];
        level_2_index[i] = level_1_index[2*i];
      end else begin
        level_2_count[i] = level_1_count[2*i+1];
        level_2_index[i] = level_1_index[2*i+1];
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_count[g] = '0;
      for (int j = 0; j < 8; j++) begin
        group_count[g] = group_count[g] + 4'(accept_q[8*g+j]);
      end
    end
  end

  logic [7:0] stage2_count_q [STAGE_2_OUT];
  logic [6:0] stage2_index_q [STAGE_2_OUT];
  logic [3:0] stage2_group_q [GROUPS];

  always_ff @(posedge clk) begin
    for (int i = 0; i < STAGE_2_OUT; i++) begin
      stage2_count_q[i] <= level_2_count[i];
      stage2_index_q[i] <= level_2_index[i];
    end
    for (int g = 0; g < GROUPS; g++) begin
      stage2_group_q[g] <= group_count[g];
    end
  end

  // Two more levels and the accepted count
  logic [7:0] level_3_count [STAGE_2_OUT/2];
  logic [6:0] level_3_index [STAGE_2_OUT/2];
  logic [7:0] level_4_count [STAGE_3_OUT];
  logic [6:0] level_4_index [STAGE_3_OUT];
  logic [7:0] accepted_total;

  always_comb begin
    for (int i = 0; i < STAGE_2_OUT / 2; i++) begin
      if (stage2_count_q[2*i] >= stage2_count_q[2*i+1]) begin
        level_3_count[i] = stage2_count_q[2*i];
        level_3_index[i] = stage2_index_q[2*i];
      end else begin
        level_3_count[i] = stage2_count_q[2*i+1];
        level_3_index[i] = stage2_index_q[2*i+1];
      end
    end
    for (int i = 0; i < STAGE_3_OUT; i++) begin
      if (level_3_count[2*i] >= level_3_count[2*i+1]) begin
        level_4_count[i] = level_3_count[2*i];
        level_4_index[i] = level_3_index[2*i];
      end else begin
        level_4_count[i] = level_3_count[2*i+1];
        level_4_index[i] = level_3_index[2*i+1];
      end
    end
    accepted_total = '0;
    for (int g = 0; g < GROUPS; g++) begin
      accepted_total = accepted_total + 8'(stage2_group_q[g]);
    end
  end

  logic [7:0] stage3_count_q [STAGE_3_OUT];
  logic [6:0] stage3_index_q [STAGE_3_OUT];
  logic [6:0] stage3_accepted_q;

  always_ff @(posedge clk) begin
    for (int i = 0; i < STAGE_3_OUT; i++) begin
      stage3_count_q[i] <= level_4_count[i];
      stage3_index_q[i] <= level_4_index[i];
    end
    stage3_accepted_q <= accepted_total[6:0];
  end

  // Last tournament levels
  logic [7:0] final_count [STAGE_3_OUT];
  logic [6:0] final_index [STAGE_3_OUT];

  always_comb begin
    for (int i = 0; i < STAGE_3_OUT; i++) begin
      final_count[i] = stage3_count_q[i];
      final_index[i] = stage3_index_q[i];
    end
    for (int level = 0; level < FINAL_LEVELS; level++) begin
      for (int i = 0; i < STAGE_3_OUT / 2; i++) begin
        if (i < (STAGE_3_OUT >> (level + 1))) begin
          if (final_count[2*i] >= final_count[2*i+1]) begin
            final_count[i] = final_count[2*i];
            final_index[i] = final_index[2*i];
          end else begin
            final_count[i] = final_count[2*i+1];
            final_index[i] = final_index[2*i+1];
          end
        end
      end
    end
  end

  logic [7:0] stage4_count_q;
  logic [6:0] stage4_index_q;
  logic [6:0] stage4_accepted_q;

  always_ff @(posedge clk) begin
    stage4_count_q <= final_count[0];
    stage4_index_q <= final_index[0];
    stage4_accepted_q <= stage3_accepted_q;
  end

  // Division steps
  // The quotient is below 32 because every cell's radius bin is at most 31.
  function automatic logic [12:0] divide_step(input logic [12:0] remainder, input logic [7:0] divisor, input int shift);
    logic [12:0] trial;
    trial = 13'(divisor) << shift;
    divide_step = (remainder >= trial) ? remainder - trial : remainder;
  endfunction

  function automatic logic quotient_bit(input logic [12:0] remainder, input logic [7:0] divisor, input int shift);
    quotient_bit = remainder >= (13'(divisor) << shift);
  endfunction

  // Leader's sums and quotient bit 4
  logic [11:0] lead_sum;
  logic [7:0]  lead_start;

  always_comb begin
    lead_sum = '0;
    lead_start = '0;
    for (int i = 0; i < LABEL_ENTRIES; i++) begin
      if (stage4_index_q == 7'(i)) begin
        lead_sum = radius_sum[12*i +: 12];
        lead_start = entry_row[i];
      end
    end
  end

  logic [7:0]  stage5_count_q;
  logic [7:0]  stage5_row_q;
  logic [6:0]  stage5_accepted_q;
  logic [12:0] stage5_remainder_q;
  logic        stage5_quotient_q;

  always_ff @(posedge clk) begin
    stage5_count_q <= stage4_count_q;
    stage5_row_q <= lead_start;
    stage5_accepted_q <= stage4_accepted_q;
    stage5_remainder_q <= divide_step({1'b0, lead_sum}, stage4_count_q, 4);
    stage5_quotient_q <= quotient_bit({1'b0, lead_sum}, stage4_count_q, 4);
  end

  // Quotient bits 3 and 2
  logic [12:0] remainder_3;

  assign remainder_3 = divide_step(stage5_remainder_q, stage5_count_q, 3);

  logic [7:0]  stage6_count_q;
  logic [7:0]  stage6_row_q;
  logic [6:0]  stage6_accepted_q;
  logic [12:0] stage6_remainder_q;
  logic [4:2]  stage6_quotient_q;

  always_ff @(posedge clk) begin
    stage6_count_q <= stage5_count_q;
    stage6_row_q <= stage5_row_q;
    stage6_accepted_q <= stage5_accepted_q;
    stage6_remainder_q <= divide_step(remainder_3, stage5_count_q, 2);
    stage6_quotient_q <= {stage5_quotient_q, quotient_bit(stage5_remainder_q, stage5_count_q, 3), quotient_bit(remainder_3, stage5_count_q, 2)};
  end

  // Quotient bits 1 and 0, and the result
  // With no accepted cluster the leading count is zero and every leading field is zero.
  logic [12:0] remainder_1;
  logic [4:0]  quotient;
  logic        have_lead;

  assign remainder_1 = divide_step(stage6_remainder_q, stage6_count_q, 1);
  assign quotient = {stage6_quotient_q[4:2], quotient_bit(stage6_remainder_q, stage6_count_q, 1), quotient_bit(remainder_1, stage6_count_q, 0)};
  assign have_lead = stage6_count_q != 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= '0;
      lead_tracks <= '0;
      lead_radius <= '0;
      lead_row <= '0;
    end else begin
      if (stage_valid_q[6]) begin
        accepted <= stage6_accepted_q;
        lead_tracks <= stage6_count_q;
        lead_radius <= have_lead ? quotient : 5'd0;
        lead_row <= have_lead ? stage6_row_q : 8'd0;
      end
    end
  end

endmodule
