// ----------------------------------------------------------------------
// credit_gate_tb.sv : credit table group gates against a reference
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module credit_gate_tb;

  // channel count of the die, from the define that the block takes
`ifdef AGG_CHANNELS
  localparam int  CHANNELS        = `AGG_CHANNELS;
`else
  localparam int  CHANNELS        = 50;
`endif

  localparam real PERIOD          = 12.8;
  localparam int  GROUP           = 4;
  localparam int  GROUPS          = (CHANNELS + GROUP - 1) / GROUP;
  localparam int  RANDOM_CYCLES   = 3000;
  localparam int  MAX_ERRORS      = 20;
  localparam int  WATCHDOG_CYCLES = 20000;

  // Random charges go up to five numbers past the last channel, within the
  // six bits of charge_ch, so that unbuilt numbers are charged at 50 channels.
  localparam int  CHARGE_LAST     = (CHANNELS + 5 < 64) ? CHANNELS + 5 : 63;

  int    seed;
  int    errors;
  int    cycle;
  string first_error;
  int    shown [string];

  // ====================================================================
  // Clock and error reporting
  // ====================================================================

  logic clk = 1'b0;

  always #(PERIOD / 2.0) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Each check shows its own first errors, so that a gate that is open in
  // every cycle does not hide a lost load.
  function automatic void fail(string check, string what);
    if (!shown.exists(check)) begin
      shown[check] = 0;
    end
    if (shown[check] < MAX_ERRORS) begin
      $display("GATES ERROR at cycle %0d: %s", cycle, what);
      shown[check]++;
    end
    if (errors == 0) begin
      first_error = what;
    end
    errors++;
  endfunction

  // ====================================================================
  // Credit table under test
  // ====================================================================

  logic                  rst_n;
  logic                  test_enable;
  logic                  commit;
  logic [CHANNELS-1:0]   commit_touched;
  logic [CHANNELS*2-1:0] commit_status_all;
  logic [CHANNELS*8-1:0] mb1_all;
  logic [CHANNELS*8-1:0] mb2_all;
  logic                  charge_valid;
  logic [5:0]            charge_ch;
  logic                  clear_all;
  logic [CHANNELS*8-1:0] credit_all;

  // The stimulus sets these at the falling edge.
  logic                  next_rst_n;
  logic                  next_test_enable;
  logic                  next_commit;
  logic [CHANNELS-1:0]   next_commit_touched;
  logic [CHANNELS*2-1:0] next_commit_status_all;
  logic [CHANNELS*8-1:0] next_mb1_all;
  logic [CHANNELS*8-1:0] next_mb2_all;
  logic                  next_charge_valid;
  logic [5:0]            next_charge_ch;
  logic                  next_clear_all;

  // Inputs are registers on clk, as in the block.
  always_ff @(posedge clk) begin
    rst_n             <= next_rst_n;
    test_enable       <= next_test_enable;
    commit            <= next_commit;
    commit_touched    <= next_commit_touched;
    commit_status_all <= next_commit_status_all;
    mb1_all           <= next_mb1_all;
    mb2_all           <= next_mb2_all;
    charge_valid      <= next_charge_valid;
    charge_ch         <= next_charge_ch;
    clear_all         <= next_clear_all;
  end

  credit_tbl #(
    .CHANNELS (CHANNELS)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .commit            (commit),
    .commit_touched    (commit_touched),
    .commit_status_all (commit_status_all),
    .mb1_all           (mb1_all),
    .mb2_all           (mb2_all),
    .charge_valid      (charge_valid),
    .charge_ch         (charge_ch),
    .clear_all         (clear_all),
    .credit_all        (credit_all)
  );

  // ====================================================================
  // Reference table, clocked every cycle
  // ====================================================================

  logic [7:0] expected [CHANNELS];
  logic [7:0] actual   [CHANNELS];
  logic       compare;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      actual[c] = credit_all[c*8 +: 8];
    end
  end

  // A group loads when reset, a clear, a commit touching one of its
  // channels or a charge to one of them would write an entry.
  function automatic logic group_loads(int group);
    logic any;

    any = !rst_n;
    for (int c = group * GROUP; c < CHANNELS && c < (group + 1) * GROUP; c++) begin
      any |= clear_all || (commit && commit_touched[c]) || (charge_valid && charge_ch == 6'(c));
    end
    return any;
  endfunction

  always @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      logic [7:0] grant;
      logic       charged;

      case (commit_status_all[c*2 +: 2])
        2'b00:   grant = mb1_all[c*8 +: 8];
        2'b01:   grant = mb2_all[c*8 +: 8];
        default: grant = 8'd0;
      endcase
      charged = charge_valid && (charge_ch == 6'(c));

      if (!rst_n || clear_all) begin
        expected[c] <= 8'd0;
      end else if (commit && commit_touched[c]) begin
        expected[c] <= (charged && grant != 8'd0) ? grant - 8'd1 : grant;
      end else if (charged && expected[c] != 8'd0) begin
        expected[c] <= expected[c] - 8'd1;
      end
    end
  end

  // The reference is valid once a reset has reached it.
  always @(negedge clk) begin
    if (compare) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (actual[c] !== expected[c]) begin
          fail("credit", $sformatf("credit of channel %0d is %0d, %0d expected", c, actual[c], expected[c]));
        end
      end
    end
  end

  // ====================================================================
  // Group clock edges
  // ====================================================================

  // Each group clock must pass exactly the edges at which the group loads
  // or the test enable is high: none more, so that the gate saves power.
  int group_edges    [GROUPS];
  int group_expected [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_count
    always @(posedge dut.g_group[g].group_clk) begin
      group_edges[g]++;
    end
  end

  always @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (group_loads(g) || test_enable) begin
        group_expected[g]++;
      end
    end
  end

  // One error a cycle at most, so that the credit errors are seen too.
  always @(negedge clk) begin
    if (compare) begin
      int wrong;

      wrong = -1;
      for (int g = GROUPS - 1; g >= 0; g--) begin
        if (group_edges[g] != group_expected[g]) begin
          wrong = g;
        end
      end
      if (wrong >= 0) begin
        fail("edges", $sformatf("group %0d clock: %0d edges, %0d expected from its loads", wrong,
                                group_edges[wrong], group_expected[wrong]));
      end
      for (int g = 0; g < GROUPS; g++) begin
        group_edges[g] = group_expected[g];
      end
    end
  end

  // ====================================================================
  // Stimulus
  // ====================================================================

  task automatic quiet();
    next_commit         = 1'b0;
    next_commit_touched = '0;
    next_charge_valid   = 1'b0;
    next_clear_all      = 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      quiet();
    end
  endtask

  task automatic new_grants();
    for (int c = 0; c < CHANNELS; c++) begin
      next_mb1_all[c*8 +: 8] = 8'($urandom_range(255, 1));
      next_mb2_all[c*8 +: 8] = 8'($urandom_range(255, 1));
    end
  endtask

  task automatic commit_one(int channel, logic [1:0] status, logic charge);
    @(negedge clk);
    quiet();
    next_commit                            = 1'b1;
    next_commit_touched[channel]           = 1'b1;
    next_commit_status_all[channel*2 +: 2] = status;
    next_charge_valid                      = charge;
    next_charge_ch                         = 6'(channel);
  endtask

  task automatic charge_one(int channel);
    @(negedge clk);
    quiet();
    next_charge_valid = 1'b1;
    next_charge_ch    = 6'(channel);
  endtask

  task automatic reset_for(int cycles);
    @(negedge clk);
    quiet();
    next_rst_n = 1'b0;
    idle(cycles - 1);
    @(negedge clk);
    next_rst_n = 1'b1;
  endtask

  // Sparse events, so that most group gates stay closed in most cycles.
  task automatic random_cycle();
    @(negedge clk);
    quiet();
    next_commit = ($urandom_range(19) == 0);
    for (int c = 0; c < CHANNELS; c++) begin
      next_commit_touched[c] = ($urandom_range(3) == 0);
      if ($urandom_range(7) == 0) begin
        next_commit_status_all[c*2 +: 2] = 2'($urandom);
      end
    end
    next_charge_valid = ($urandom_range(2) == 0);
    next_charge_ch    = 6'($urandom_range(CHARGE_LAST));
    next_clear_all    = ($urandom_range(499) == 0);
    if ($urandom_range(199) == 0) begin
      new_grants();
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    errors  = 0;
    cycle   = 0;
    compare = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      group_edges[g]    = 0;
      group_expected[g] = 0;
    end

    // from whatever state the registers start in, through a reset
    next_rst_n             = 1'b0;
    next_test_enable       = 1'b0;
    next_commit_status_all = '0;
    next_charge_ch         = '0;
    quiet();
    new_grants();
    idle(4);
    @(negedge clk);
    next_rst_n = 1'b1;
    @(negedge clk);
    compare = 1'b1;
    for (int g = 0; g < GROUPS; g++) begin
      group_edges[g]    = 0;
      group_expected[g] = 0;
    end

    // every channel alone: commit with each status, charge, both at once
    for (int c = 0; c < CHANNELS; c++) begin
      commit_one(c, 2'b00, 1'b0);
      idle(2);
      charge_one(c);
      idle(1);
      charge_one(c);
      charge_one(c);
      idle(3);
      commit_one(c, 2'b01, 1'b1);
      idle(1);
      commit_one(c, 2'($urandom_range(3, 2)), 1'b0);
      charge_one(c);
      commit_one(c, 2'b00, 1'b1);
      idle(2);
    end

    // commits that touch one channel of every group at once
    for (int k = 0; k < GROUP; k++) begin
      @(negedge clk);
      quiet();
      next_commit = 1'b1;
      for (int c = k; c < CHANNELS; c += GROUP) begin
        next_commit_touched[c]           = 1'b1;
        next_commit_status_all[c*2 +: 2] = 2'(k % 2);
      end
      idle(1);
    end
    idle(2);

    // charges to channel numbers that are not built, none at 64 channels
    for (int c = CHANNELS; c < 64; c++) begin
      charge_one(c);
    end

    // a clear alone, and a clear with a commit and a charge
    @(negedge clk);
    quiet();
    next_clear_all = 1'b1;
    idle(2);
    for (int c = 0; c < CHANNELS; c++) begin
      commit_one(c, 2'b00, 1'b0);
    end
    @(negedge clk);
    quiet();
    next_clear_all      = 1'b1;
    next_commit         = 1'b1;
    next_commit_touched = '1;
    next_charge_valid   = 1'b1;
    next_charge_ch      = 6'd5;
    idle(2);

    // a reset with credit left in every entry and nothing else loading
    for (int c = 0; c < CHANNELS; c++) begin
      commit_one(c, 2'b00, 1'b0);
    end
    idle(2);
    reset_for(2);
    idle(3);

    // random traffic, with a reset in the middle
    repeat (RANDOM_CYCLES / 2) random_cycle();
    reset_for(3);
    repeat (RANDOM_CYCLES / 2) random_cycle();
    idle(4);

    // test enable opens every group gate
    @(negedge clk);
    next_test_enable = 1'b1;
    repeat (50) random_cycle();
    @(negedge clk);
    quiet();
    next_test_enable = 1'b0;
    idle(4);

    begin
      int edges;
      int cycles;

      edges  = 0;
      cycles = cycle;
      for (int g = 0; g < GROUPS; g++) begin
        edges += group_edges[g];
      end
      $display("GATES NOTE credit: %0d group clock edges in %0d cycles of %0d groups (%0.1f%% open)",
               edges, cycles, GROUPS, 100.0 * edges / (cycles * GROUPS));
    end

    if (errors == 0) begin
      $display("GATES PASS credit");
    end else begin
      $display("GATES FAIL credit: %0d errors, first: %s", errors, first_error);
      $error("credit gate test failed");
    end
    $finish;
  end

  initial begin
    #(PERIOD * WATCHDOG_CYCLES);
    $display("GATES FAIL credit: watchdog, the run did not finish");
    $error("credit gate test hung");
    $finish;
  end

endmodule
