// Unit testbench of dtc_op_queue against a queue model.
module dtc_op_queue_tb;

  parameter int WIDTH = 27;
  parameter int POP_PORTS = 2;
  parameter int SEED = 1;

  localparam int DEPTH = 64;
  localparam int PUSH_PORTS = 16;

  logic                        clk;
  logic                        rst_n;
  logic                        clear;
  logic [PUSH_PORTS-1:0]       push_valid;
  logic [PUSH_PORTS*WIDTH-1:0] push_data;
  logic [POP_PORTS-1:0]        pop_valid;
  logic [POP_PORTS*WIDTH-1:0]  pop_data;
  logic                        empty;
  logic                        overflow;

  dtc_op_queue #(
    .WIDTH(WIDTH),
    .POP_PORTS(POP_PORTS),
    .DEPTH(DEPTH),
    .PUSH_PORTS(PUSH_PORTS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .push_valid(push_valid),
    .push_data(push_data),
    .pop_valid(pop_valid),
    .pop_data(pop_data),
    .empty(empty),
    .overflow(overflow)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  int errors;
  int checks;
  int cycle;
  int dropped_total;
  int popped_total;

  logic [WIDTH-1:0] model [$];
  bit               model_overflow;
  bit               model_pop_valid [POP_PORTS];
  logic [WIDTH-1:0] model_pop_data [POP_PORTS];
  logic [WIDTH-1:0] serial;

  function automatic void fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endfunction

  // Pops from the start-of-cycle contents, then pushes in slot order while there is room
  function automatic void model_step();
    for (int p = 0; p < POP_PORTS; p++) begin
      model_pop_valid[p] = 0;
    end
    if (clear) begin
      model.delete();
      model_overflow = 0;
      return;
    end
    for (int p = 0; p < POP_PORTS; p++) begin
      if (model.size() > 0) begin
        model_pop_valid[p] = 1;
        model_pop_data[p] = model.pop_front();
        popped_total++;
      end
    end
    for (int j = 0; j < PUSH_PORTS; j++) begin
      if (push_valid[j]) begin
        if (model.size() < DEPTH) begin
          model.push_back(push_data[j*WIDTH +: WIDTH]);
        end else begin
          model_overflow = 1;
          dropped_total++;
        end
      end
    end
  endfunction

  function automatic void compare_model();
    for (int p = 0; p < POP_PORTS; p++) begin
      checks++;
      if (pop_valid[p] != model_pop_valid[p]) begin
        fail($sformatf("pop %0d valid %0d, expected %0d", p, pop_valid[p], model_pop_valid[p]));
      end else if (model_pop_valid[p] && pop_data[p*WIDTH +: WIDTH] != model_pop_data[p]) begin
        fail($sformatf("pop %0d data %h, expected %h", p, pop_data[p*WIDTH +: WIDTH], model_pop_data[p]));
      end
    end
    checks++;
    if (empty != (model.size() == 0) || overflow != model_overflow) begin
      fail($sformatf("empty %0d overflow %0d, expected %0d %0d (size %0d)", empty, overflow, model.size() == 0, model_overflow, model.size()));
    end
  endfunction

  // Pushes carry a running serial number, so order and loss both show
  function automatic void set_pushes(int percent);
    push_valid = '0;
    for (int j = 0; j < PUSH_PORTS; j++) begin
      push_data[j*WIDTH +: WIDTH] = WIDTH'($urandom);
      if (int'($urandom % 100) < percent) begin
        push_valid[j] = 1'b1;
        push_data[j*WIDTH +: WIDTH] = serial;
        serial++;
      end
    end
  endfunction

  task automatic step();
    model_step();
    @(negedge clk);
    compare_model();
    clear = 1'b0;
    push_valid = '0;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    errors = 0;
    checks = 0;
    cycle = 0;
    serial = '0;
    dropped_total = 0;
    popped_total = 0;
    void'($urandom(SEED));
    rst_n = 1'b0;
    clear = 1'b0;
    push_valid = '1;
    push_data = '1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    push_valid = '0;
    model_overflow = 0;
    for (int p = 0; p < POP_PORTS; p++) begin
      model_pop_valid[p] = 0;
    end
    compare_model();

    // Bursts of 16 until the queue overflows, then drain
    for (int n = 0; n < 6; n++) begin
      set_pushes(100);
      step();
    end
    repeat (40) step();

    // Overflow cleared by clear, with pushes in the same cycle ignored
    set_pushes(100);
    clear = 1'b1;
    step();
    repeat (3) step();

    // Queue full to the last place, and a burst that fits only after this cycle's pops
    for (int n = 0; n < 4; n++) begin
      set_pushes(100);
      step();
    end
    set_pushes(100);
    step();
    repeat (70) step();

    // Random traffic with occasional clears
    for (int n = 0; n < 20000; n++) begin
      int load;
      load = (n / 500) % 4;
      set_pushes(load == 0 ? 3 : (load == 1 ? 10 : (load == 2 ? 30 : 0)));
      if (($urandom % 3000) == 0) begin
        clear = 1'b1;
      end
      step();
    end

    checks++;
    if (dropped_total == 0 || popped_total < 1000) begin
      fail($sformatf("traffic too light: %0d dropped, %0d popped", dropped_total, popped_total));
    end

    if (errors == 0 && checks > 0) begin
      $display("PASS dtc_op_queue_tb WIDTH=%0d POP_PORTS=%0d: %0d checks, %0d popped, %0d dropped", WIDTH, POP_PORTS, checks, popped_total, dropped_total);
    end else begin
      $display("FAIL dtc_op_queue_tb WIDTH=%0d POP_PORTS=%0d: %0d errors in %0d checks", WIDTH, POP_PORTS, errors, checks);
    end
    $finish;
  end

endmodule
