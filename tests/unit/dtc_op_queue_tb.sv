// Unit testbench of dtc_op_queue against a queue model with held entries.
module dtc_op_queue_tb;

  parameter int WIDTH = 27;
  parameter int POP_PORTS = 2;
  parameter int SEED = 1;

  localparam int DEPTH = 128;
  localparam int PUSH_PORTS = 16;

  logic                        clk;
  logic                        rst_n;
  logic                        hold;
  logic                        handover;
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
    .hold(hold),
    .handover(handover),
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

  // Traffic counts
  int popped_total;
  int dropped_live;
  int dropped_held;
  int discarded_total;
  int handovers;
  int handovers_with_leftovers;
  int handovers_with_held;
  int held_overflow_handed;

  // Model: live entries first, then the next event's held entries
  typedef struct {
    logic [WIDTH-1:0] data;
    bit               held;
  } entry_t;

  entry_t           model [$];
  bit               model_overflow;
  bit               model_held_overflow;
  bit               model_pop_valid [POP_PORTS];
  logic [WIDTH-1:0] model_pop_data [POP_PORTS];
  logic [WIDTH-1:0] serial;

  function automatic void fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endfunction

  function automatic int model_live();
    int n;
    n = 0;
    foreach (model[i]) begin
      if (!model[i].held) n++;
    end
    return n;
  endfunction

  function automatic int model_held();
    return model.size() - model_live();
  endfunction

  // Pops from the start-of-cycle live entries, then the handover, then pushes in slot
  // order while there is room after this cycle's pops
  function automatic void model_step();
    int pops;
    int room;
    bit dropped;
    int leftovers;
    for (int p = 0; p < POP_PORTS; p++) begin
      model_pop_valid[p] = 0;
    end
    pops = handover ? 0 : ((model_live() > POP_PORTS) ? POP_PORTS : model_live());
    room = DEPTH - model.size() + pops;
    for (int p = 0; p < pops; p++) begin
      if (model[0].held) begin
        fail("model: a held entry ahead of a live one, stimulus out of contract");
      end
      model_pop_valid[p] = 1;
      model_pop_data[p] = model[0].data;
      void'(model.pop_front());
      popped_total++;
    end
    if (handover) begin
      leftovers = model_live();
      handovers++;
      if (leftovers > 0) handovers_with_leftovers++;
      if (model_held() > 0) handovers_with_held++;
      if (model_held_overflow) held_overflow_handed++;
      discarded_total += leftovers;
      repeat (leftovers) void'(model.pop_front());
      foreach (model[i]) begin
        model[i].held = 0;
      end
    end
    dropped = 0;
    for (int j = 0; j < PUSH_PORTS; j++) begin
      if (push_valid[j]) begin
        if (room > 0) begin
          model.push_back('{push_data[j*WIDTH +: WIDTH], hold && !handover});
          room--;
        end else begin
          dropped = 1;
          if (hold && !handover) dropped_held++;
          else dropped_live++;
        end
      end
    end
    if (handover) begin
      model_overflow = model_held_overflow | dropped;
      model_held_overflow = 0;
    end else if (dropped && hold) begin
      model_held_overflow = 1;
    end else if (dropped) begin
      model_overflow = 1;
    end
  endfunction

  function automatic void compare_model();
    for (int p = 0; p < POP_PORTS; p++) begin
      checks++;
      if (pop_valid[p] !== model_pop_valid[p]) begin
        fail($sformatf("pop %0d valid %0d, expected %0d", p, pop_valid[p], model_pop_valid[p]));
      end else if (model_pop_valid[p] && pop_data[p*WIDTH +: WIDTH] !== model_pop_data[p]) begin
        fail($sformatf("pop %0d data %h, expected %h", p, pop_data[p*WIDTH +: WIDTH], model_pop_data[p]));
      end
    end
    checks++;
    if (empty !== (model_live() == 0) || overflow !== model_overflow) begin
      fail($sformatf("empty %0d overflow %0d, expected %0d %0d (%0d live, %0d held)", empty, overflow,
                     model_live() == 0, model_overflow, model_live(), model_held()));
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
    hold = 1'b0;
    handover = 1'b0;
    push_valid = '0;
  endtask

  function automatic void check_value(string what, int got, int want);
    checks++;
    if (got != want) begin
      fail($sformatf("%s: %0d, expected %0d", what, got, want));
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    int held_phase;
    int live_pushed;
    errors = 0;
    checks = 0;
    cycle = 0;
    serial = '0;
    popped_total = 0;
    dropped_live = 0;
    dropped_held = 0;
    discarded_total = 0;
    handovers = 0;
    handovers_with_leftovers = 0;
    handovers_with_held = 0;
    held_overflow_handed = 0;
    void'($urandom(SEED));
    rst_n = 1'b0;
    hold = 1'b1;
    handover = 1'b0;
    push_valid = '1;
    push_data = '1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    hold = 1'b0;
    push_valid = '0;
    model_overflow = 0;
    model_held_overflow = 0;
    for (int p = 0; p < POP_PORTS; p++) begin
      model_pop_valid[p] = 0;
    end
    compare_model();

    // Bursts of 16 until the queue overflows, then drain
    for (int n = 0; n < 10; n++) begin
      set_pushes(100);
      step();
    end
    check_value("live overflow after bursts", int'(overflow), 1);
    repeat (140) step();

    // Handover on an empty queue clears the live overflow
    handover = 1'b1;
    step();
    check_value("overflow after an empty handover", int'(overflow), 0);

    // Held entries never pop: the live ones drain, then the queue stays quiet
    for (int n = 0; n < 3; n++) begin
      set_pushes(100);
      step();
    end
    for (int n = 0; n < 4; n++) begin
      set_pushes(100);
      hold = 1'b1;
      step();
    end
    repeat (60) step();
    check_value("held entries after the live ones drained", model_held(), 64);
    check_value("empty with only held entries", int'(empty), 1);
    repeat (5) step();

    // Hold lowered without a handover and without pushes: the held entries stay held
    for (int n = 0; n < 8; n++) begin
      hold = n[0];
      step();
    end
    check_value("held entries after hold fell", model_held(), 64);

    // Handover: held entries become live and pop in order, with pushes in the same cycle
    handover = 1'b1;
    set_pushes(50);
    step();
    repeat (80) step();
    check_value("queue drained after the handover", model.size(), 0);

    // Handover with live leftovers: they are dropped and never pop
    for (int n = 0; n < 6; n++) begin
      set_pushes(100);
      step();
    end
    for (int n = 0; n < 2; n++) begin
      set_pushes(100);
      hold = 1'b1;
      step();
    end
    repeat (3) step();
    handover = 1'b1;
    step();
    check_value("live entries after a handover with leftovers", model_live(), 32);
    repeat (40) step();

    // Held overflow: the live flag stays low until the handover passes it on
    for (int n = 0; n < 6; n++) begin
      set_pushes(100);
      step();
    end
    for (int n = 0; n < 4; n++) begin
      set_pushes(100);
      hold = 1'b1;
      step();
    end
    check_value("live overflow beside a held overflow", int'(overflow), 0);
    check_value("held overflow", int'(model_held_overflow), 1);
    repeat (4) step();
    handover = 1'b1;
    step();
    check_value("held overflow handed over", int'(overflow), 1);
    repeat (140) step();
    handover = 1'b1;
    step();
    check_value("overflow after the next handover", int'(overflow), 0);

    // Live overflow while entries are held: the held event starts clean
    for (int n = 0; n < 2; n++) begin
      set_pushes(100);
      hold = 1'b1;
      step();
    end
    handover = 1'b1;
    step();
    for (int n = 0; n < 8; n++) begin
      set_pushes(100);
      step();
    end
    check_value("live overflow", int'(overflow), 1);
    repeat (100) step();
    set_pushes(30);
    hold = 1'b1;
    step();
    repeat (3) step();
    handover = 1'b1;
    step();
    check_value("overflow after the handover of a clean held event", int'(overflow), 0);
    repeat (140) step();

    // Hold raised and lowered without a handover while pushes come only with hold low
    for (int n = 0; n < 40; n++) begin
      hold = ($urandom % 2) == 0;
      if (!hold) begin
        set_pushes(20);
      end
      step();
    end
    check_value("held entries after hold toggled without held pushes", model_held(), 0);
    repeat (60) step();

    // Hold toggled between held pushes, then two handovers back to back
    for (int n = 0; n < 12; n++) begin
      hold = 1'b1;
      if (n % 3 == 0) begin
        set_pushes(40);
      end else if (n % 3 == 1) begin
        hold = 1'b0;
      end
      step();
    end
    handover = 1'b1;
    step();
    handover = 1'b1;
    step();
    repeat (60) step();

    // Queue full to the last place, and a burst that fits only after this cycle's pops
    for (int n = 0; n < 8; n++) begin
      set_pushes(100);
      step();
    end
    set_pushes(100);
    step();
    repeat (140) step();

    // Random events: the owner's pushes, then the next event's held pushes, then a
    // handover at a random point. A cycle without pushes may carry either hold value.
    held_phase = 0;
    live_pushed = 0;
    for (int n = 0; n < 30000; n++) begin
      int load;
      load = (n / 700) % 4;
      if (held_phase == 0 && ($urandom % 150) == 0) begin
        held_phase = 1;
      end
      if (($urandom % 4) != 0) begin
        set_pushes(load == 0 ? 3 : (load == 1 ? 10 : (load == 2 ? 35 : 0)));
      end
      hold = (held_phase == 1) ? ((push_valid != '0) || ($urandom % 2) == 0) : ((push_valid == '0) && ($urandom % 8) == 0);
      if (held_phase == 1 && ($urandom % 60) == 0) begin
        handover = 1'b1;
        hold = 1'b0;
        held_phase = 0;
      end else if (held_phase == 0 && ($urandom % 1500) == 0) begin
        handover = 1'b1;
        hold = 1'b0;
      end
      step();
    end

    checks++;
    if (dropped_live == 0 || dropped_held == 0 || popped_total < 5000 || handovers < 100 || handovers_with_leftovers < 20
        || handovers_with_held < 20 || held_overflow_handed < 3) begin
      fail($sformatf("traffic too light: %0d live and %0d held dropped, %0d popped, %0d handovers, %0d with leftovers, %0d with held entries, %0d held overflows handed over",
                     dropped_live, dropped_held, popped_total, handovers, handovers_with_leftovers, handovers_with_held, held_overflow_handed));
    end

    if (errors == 0 && checks > 0) begin
      $display("PASS dtc_op_queue_tb WIDTH=%0d POP_PORTS=%0d: %0d checks, %0d popped, %0d live and %0d held dropped, %0d discarded at %0d handovers",
               WIDTH, POP_PORTS, checks, popped_total, dropped_live, dropped_held, discarded_total, handovers);
    end else begin
      $display("FAIL dtc_op_queue_tb WIDTH=%0d POP_PORTS=%0d: %0d errors in %0d checks", WIDTH, POP_PORTS, errors, checks);
    end
    $finish;
  end

endmodule
