// Grid fill, a masked read-modify-write of the 2-bit saturating count of one cell.
// A request reads its row, the next cycle adds one to its cell, and the cycle after
// writes the row back with a mask on that cell alone. A later request to the same
// buffer and row inside that window takes the whole updated row from the newest write
// in flight instead of the SRAM data.
module dtc_fill (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request_valid,
  input  logic        request_buffer,
  input  logic [7:0]  request_row,
  input  logic [4:0]  request_radius,
  output logic        read_enable,
  output logic        read_buffer,
  output logic [7:0]  read_row,
  input  logic [63:0] read_data,
  output logic        write_enable,
  output logic        write_buffer,
  output logic [7:0]  write_row,
  output logic [63:0] write_data,
  output logic [63:0] write_mask
);

  logic        lookup_valid_q;
  logic        lookup_buffer_q;
  logic [7:0]  lookup_row_q;
  logic [4:0]  lookup_radius_q;
  logic        lookup_from_write_q;
  logic        lookup_from_written_q;

  logic        write_valid_q;
  logic        write_buffer_q;
  logic [7:0]  write_row_q;
  logic [4:0]  write_radius_q;
  logic [63:0] write_data_q;

  logic [63:0] written_data_q;

  // Bypass decision
  // The row in the lookup stage is written two edges later, the row in the write stage
  // at the next edge, the same edge as this request's read. The SRAM read is blocked
  // in both cases, the second because the read data is undefined.
  logic match_lookup;
  logic match_write;

  assign match_lookup = lookup_valid_q & (lookup_buffer_q == request_buffer) & (lookup_row_q == request_row);
  assign match_write = write_valid_q & (write_buffer_q == request_buffer) & (write_row_q == request_row);
  assign read_enable = request_valid & ~match_lookup & ~match_write;
  assign read_buffer = request_buffer;
  assign read_row = request_row;

  // Lookup stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid_q <= 1'b0;
    end else begin
      lookup_valid_q <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_buffer_q <= request_buffer;
    lookup_row_q <= request_row;
    lookup_radius_q <= request_radius;
    lookup_from_write_q <= match_lookup;
    lookup_from_written_q <= match_write;
  end

  // Cell increment
  logic [63:0] base_row;
  logic [63:0] updated_row;
  logic [1:0]  cell_count;

  assign base_row = lookup_from_write_q ? write_data_q : (lookup_from_written_q ? written_data_q : read_data);

  always_comb begin
    updated_row = base_row;
    for (int i = 0; i < 32; i++) begin
      cell_count = base_row[2*i +: 2];
      if (lookup_radius_q == 5'(i)) begin
        updated_row[2*i +: 2] = (cell_count == 2'd3) ? 2'd3 : cell_count + 2'd1;
      end
    end
  end

  // Write stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= lookup_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    write_buffer_q <= lookup_buffer_q;
    write_row_q <= lookup_row_q;
    write_radius_q <= lookup_radius_q;
    write_data_q <= updated_row;
  end

  always_ff @(posedge clk) begin
    written_data_q <= write_data_q;
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      write_mask[2*i +: 2] = (write_radius_q == 5'(i)) ? 2'b11 : 2'b00;
    end
  end

  assign write_enable = write_valid_q;
  assign write_buffer = write_buffer_q;
  assign write_row = write_row_q;
  assign write_data = write_data_q;

endmodule
