// Track extrapolation in six stages, with the quality and impact-parameter cuts, the
// radius and phi estimate of the production point, and the cell or prompt bin. Each stage
// that reads a configuration register keeps its own copy and loads it from the active
// set when the event boundary passes it, so the last track of one event and the first
// of the next each use their own event's constants. The first stage reads the active
// set itself, which changes as the boundary leaves the input register.
module dtc_extrap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_boundary,
  input  logic        in_buffer,
  input  logic [15:0] in_curv,
  input  logic [15:0] in_phi,
  input  logic [15:0] in_d0,
  input  logic [3:0]  in_quality,
  input  logic [3:0]  quality_min,
  input  logic [15:0] d0_cut,
  input  logic [15:0] radius_gain,
  input  logic [7:0]  radius_offset,
  input  logic [3:0]  phi_shift,
  output logic        prompt_valid,
  output logic        prompt_buffer,
  output logic [4:0]  prompt_bin,
  output logic        cell_valid,
  output logic        cell_buffer,
  output logic [7:0]  cell_row,
  output logic [4:0]  cell_radius
);

  localparam logic [15:0] D0_CUT_DEFAULT = 16'd256;
  localparam logic [15:0] RADIUS_GAIN_DEFAULT = 16'd2048;
  localparam logic [7:0]  RADIUS_OFFSET_DEFAULT = 8'd0;
  localparam logic [3:0]  PHI_SHIFT_DEFAULT = 4'd12;

  // Quality cut and |d0|
  logic        pass_quality;
  logic [16:0] abs_d0;

  logic        stage1_valid_q;
  logic        stage1_boundary_q;
  logic        stage1_buffer_q;
  logic [15:0] stage1_curv_q;
  logic [15:0] stage1_phi_q;
  logic [15:0] stage1_d0_q;
  logic [16:0] stage1_abs_d0_q;

  assign pass_quality = in_quality >= quality_min;
  assign abs_d0 = in_d0[15] ? (17'd0 - {1'b1, in_d0}) : {1'b0, in_d0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
      stage1_boundary_q <= 1'b0;
    end else begin
      stage1_valid_q <= in_valid & pass_quality;
      stage1_boundary_q <= in_boundary;
    end
  end

  // Data registers load every cycle and only the valids are reset. The input
  // registers hold between tracks, so the data does not toggle then.
  always_ff @(posedge clk) begin
    stage1_buffer_q <= in_buffer;
    stage1_curv_q <= in_curv;
    stage1_phi_q <= in_phi;
    stage1_d0_q <= in_d0;
    stage1_abs_d0_q <= abs_d0;
  end

  // Stage 2 constants
  logic [15:0] d0_cut_2_q;
  logic [15:0] radius_gain_2_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d0_cut_2_q <= D0_CUT_DEFAULT;
      radius_gain_2_q <= RADIUS_GAIN_DEFAULT;
    end else if (stage1_boundary_q) begin
      d0_cut_2_q <= d0_cut;
      radius_gain_2_q <= radius_gain;
    end
  end

  // Prompt cut and partial products
  // Each product is split by nibbles of its second factor, and stage 3 adds the four
  // partial products. The top nibble is the signed one.
  logic               prompt;
  logic               displaced;
  logic signed [17:0] distance;
  logic signed [15:0] curvature;
  logic signed [4:0]  gain_nibble [3];
  logic signed [3:0]  gain_top;
  logic signed [4:0]  d0_nibble [3];
  logic signed [3:0]  d0_top;
  logic signed [22:0] radius_part [3];
  logic signed [21:0] radius_part_top;
  logic signed [20:0] phi_part [3];
  logic signed [19:0] phi_part_top;

  assign prompt = stage1_abs_d0_q < {1'b0, d0_cut_2_q};
  assign displaced = stage1_valid_q & ~prompt;
  assign distance = signed'({1'b0, stage1_abs_d0_q});
  assign curvature = signed'(stage1_curv_q);
  assign gain_top = signed'(radius_gain_2_q[15:12]);
  assign d0_top = signed'(stage1_d0_q[15:12]);
  assign radius_part_top = distance * gain_top;
  assign phi_part_top = curvature * d0_top;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      gain_nibble[i] = signed'({1'b0, radius_gain_2_q[4*i +: 4]});
      d0_nibble[i] = signed'({1'b0, stage1_d0_q[4*i +: 4]});
      radius_part[i] = distance * gain_nibble[i];
      phi_part[i] = curvature * d0_nibble[i];
    end
  end

  logic               stage2_valid_q;
  logic               stage2_prompt_q;
  logic               stage2_boundary_q;
  logic               stage2_buffer_q;
  logic [4:0]         stage2_prompt_bin_q;
  logic [15:0]        stage2_phi_q;
  logic signed [22:0] stage2_radius_part_q [3];
  logic signed [21:0] stage2_radius_part_top_q;
  logic signed [20:0] stage2_phi_part_q [3];
  logic signed [19:0] stage2_phi_part_top_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid_q <= 1'b0;
      stage2_prompt_q <= 1'b0;
      stage2_boundary_q <= 1'b0;
    end else begin
      stage2_valid_q <= displaced;
      stage2_prompt_q <= stage1_valid_q & prompt;
      stage2_boundary_q <= stage1_boundary_q;
    end
  end

  always_ff @(posedge clk) begin
    stage2_buffer_q <= stage1_buffer_q;
    stage2_prompt_bin_q <= stage1_phi_q[15:11];
  end

  always_ff @(posedge clk) begin
    stage2_phi_q <= stage1_phi_q;
    stage2_radius_part_top_q <= radius_part_top;
    stage2_phi_part_top_q <= phi_part_top;
    for (int i = 0; i < 3; i++) begin
      stage2_radius_part_q[i] <= radius_part[i];
      stage2_phi_part_q[i] <= phi_part[i];
    end
  end

  assign prompt_valid = stage2_prompt_q;
  assign prompt_buffer = stage2_buffer_q;
  assign prompt_bin = stage2_prompt_bin_q;

  // Product sums
  logic signed [32:0] radius_product;
  logic signed [31:0] phi_product;

  assign radius_product = 33'(stage2_radius_part_q[0]) + (33'(stage2_radius_part_q[1]) <<< 4) + (33'(stage2_radius_part_q[2]) <<< 8) + (33'(stage2_radius_part_top_q) <<< 12);
  assign phi_product = 32'(stage2_phi_part_q[0]) + (32'(stage2_phi_part_q[1]) <<< 4) + (32'(stage2_phi_part_q[2]) <<< 8) + (32'(stage2_phi_part_top_q) <<< 12);

  logic               stage3_valid_q;
  logic               stage3_boundary_q;
  logic               stage3_buffer_q;
  logic [15:0]        stage3_phi_q;
  logic signed [16:0] stage3_radius_scaled_q;
  logic signed [31:0] stage3_phi_product_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid_q <= 1'b0;
      stage3_boundary_q <= 1'b0;
    end else begin
      stage3_valid_q <= stage2_valid_q;
      stage3_boundary_q <= stage2_boundary_q;
    end
  end

  always_ff @(posedge clk) begin
    stage3_buffer_q <= stage2_buffer_q;
    stage3_phi_q <= stage2_phi_q;
    stage3_radius_scaled_q <= radius_product[32:16];
    stage3_phi_product_q <= phi_product;
  end

  // Stage 4 constants
  logic [7:0] radius_offset_4_q;
  logic [3:0] phi_shift_4_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      radius_offset_4_q <= RADIUS_OFFSET_DEFAULT;
      phi_shift_4_q <= PHI_SHIFT_DEFAULT;
    end else if (stage3_boundary_q) begin
      radius_offset_4_q <= radius_offset;
      phi_shift_4_q <= phi_shift;
    end
  end

  // Radius offset and phi shift
  logic signed [17:0] radius;
  logic signed [31:0] phi_delta;

  assign radius = 18'(stage3_radius_scaled_q) - 18'(signed'(radius_offset_4_q));
  assign phi_delta = stage3_phi_product_q >>> phi_shift_4_q;

  logic               stage4_valid_q;
  logic               stage4_buffer_q;
  logic [15:0]        stage4_phi_q;
  logic signed [17:0] stage4_radius_q;
  logic signed [31:0] stage4_phi_delta_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid_q <= 1'b0;
    end else begin
      stage4_valid_q <= stage3_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    stage4_buffer_q <= stage3_buffer_q;
    stage4_phi_q <= stage3_phi_q;
    stage4_radius_q <= radius;
    stage4_phi_delta_q <= phi_delta;
  end

  // Phi estimate and radius range
  logic               radius_in_grid;
  logic signed [32:0] phi_estimate;

  assign radius_in_grid = stage4_radius_q[17:5] == 13'd0;
  assign phi_estimate = 33'(stage4_phi_delta_q) + 33'(signed'({1'b0, stage4_phi_q}));

  logic               stage5_valid_q;
  logic               stage5_buffer_q;
  logic [4:0]         stage5_radius_q;
  logic [24:0]        stage5_phi_estimate_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage5_valid_q <= 1'b0;
    end else begin
      stage5_valid_q <= stage4_valid_q & radius_in_grid;
    end
  end

  always_ff @(posedge clk) begin
    stage5_buffer_q <= stage4_buffer_q;
    stage5_radius_q <= stage4_radius_q[4:0];
    stage5_phi_estimate_q <= phi_estimate[32:8];
  end

  // Phi range and cell
  logic phi_in_grid;

  assign phi_in_grid = stage5_phi_estimate_q[24:8] == 17'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_valid <= 1'b0;
    end else begin
      cell_valid <= stage5_valid_q & phi_in_grid;
    end
  end

  always_ff @(posedge clk) begin
    cell_buffer <= stage5_buffer_q;
    cell_row <= stage5_phi_estimate_q[7:0];
    cell_radius <= stage5_radius_q;
  end

endmodule
