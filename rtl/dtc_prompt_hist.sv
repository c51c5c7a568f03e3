// Prompt-track histograms, one per event buffer, 32 bins of 4-bit saturating counts.
// A histogram is cleared at its own event's release. The next event of that buffer
// takes no word before then.
module dtc_prompt_hist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         increment_valid,
  input  logic         increment_buffer,
  input  logic [4:0]   increment_bin,
  input  logic         clear,
  input  logic         clear_buffer,
  output logic [255:0] read_counts
);

  logic [3:0] count_q [2][32];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < 32; i++) begin
        if (!rst_n) begin
          count_q[b][i] <= '0;
        end else if (clear && (clear_buffer == 1'(b))) begin
          count_q[b][i] <= '0;
        end else if (increment_valid && (increment_buffer == 1'(b)) && (increment_bin == 5'(i)) && (count_q[b][i] != 4'd15)) begin
          count_q[b][i] <= count_q[b][i] + 4'd1;
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < 32; i++) begin
        read_counts[128*b + 4*i +: 4] = count_q[b][i];
      end
    end
  end

endmodule
