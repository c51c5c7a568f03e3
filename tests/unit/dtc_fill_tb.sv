// Unit testbench of dtc_fill with dtc_event_ctrl and the four grid SRAMs against a cell-count reference
module dtc_fill_tb;

  parameter int ROUNDS = 40;
  parameter int REQUESTS = 400;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reset_n_q;
  logic        request_valid = 1'b0;
  logic        request_buffer = 1'b0;
  logic [7:0]  request_row = '0;
  logic [4:0]  request_radius = '0;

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
  logic         scan_start;
  logic         row_valid;
  logic         row_flush;
  logic [7:0]   row_index;
  logic [63:0]  row_data;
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
    .boundary(1'b0),
    .boundary_buffer(1'b0),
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
    .scan_start(scan_start),
    .row_valid(row_valid),
    .row_flush(row_flush),
    .row_index(row_index),
    .row_data(row_data),
    .merge_empty(1'b1),
    .merge_overflow(1'b0),
    .deposit_empty(1'b1),
    .deposit_overflow(1'b0),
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

  int unsigned rows [4];
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int round = 0; round < ROUNDS; round++) begin
      // Reset and the memory clear
      // Requests start at edge R+130, after the memory clear.
      rst_n = 1'b0;
      request_valid = 1'b0;
      repeat (2) @(negedge clk);
      rst_n = 1'b1;
      repeat (130) @(negedge clk);
      if ($isunknown({fill_read_enable, fill_write_enable, sram_read_enable, sram_write_enable})) fail("unknown enable after reset");
      for (int b = 0; b < 2; b++)
        for (int r = 0; r < 256; r++)
          for (int c = 0; c < 32; c++)
            counts[b][r][c] = 0;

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
    $display("seed %0d: %0d rounds, %0d requests on a row in its write cycle, %0d at saturation", seed, ROUNDS, collisions, saturated);
    if (collisions < 100 || saturated < 100) fail("stimulus did not reach the bypass or saturation");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
