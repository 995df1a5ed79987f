// ----------------------------------------------------------------------
// sram_gate_tb.sv : SRAM port clock gates against the macro model
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module sram_gate_tb;

  localparam real PERIOD          = 12.8;
  localparam int  RANDOM_CYCLES   = 600;
  localparam int  MAX_ERRORS      = 10;
  localparam int  WATCHDOG_CYCLES = 5000;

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

  // Each check shows its own first errors, so that a check that fails in
  // every cycle does not hide another.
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
  // Wrappers under test
  // ====================================================================

  logic        rst_n;
  logic        test_enable;
  logic        data_wr_en;
  logic [8:0]  data_wr_addr;
  logic [31:0] data_wr_data;
  logic        data_rd_en;
  logic [8:0]  data_rd_addr;
  logic [31:0] data_rd_data;
  logic        tag_wr_en;
  logic [9:0]  tag_wr_addr;
  logic [7:0]  tag_wr_data;
  logic        tag_rd_en;
  logic [9:0]  tag_rd_addr;
  logic [7:0]  tag_rd_data;

  // The stimulus sets these at the falling edge.
  logic        next_rst_n;
  logic        next_test_enable;
  logic        next_data_wr_en;
  logic [8:0]  next_data_wr_addr;
  logic [31:0] next_data_wr_data;
  logic        next_data_rd_en;
  logic [8:0]  next_data_rd_addr;
  logic        next_tag_wr_en;
  logic [9:0]  next_tag_wr_addr;
  logic [7:0]  next_tag_wr_data;
  logic        next_tag_rd_en;
  logic [9:0]  next_tag_rd_addr;

  // Every select, address and data input is a register on clk, as in the
  // block. The stimulus must not drive them from a process that waits on
  // the clock, because the simulator then lets the gated edge see the new
  // values.
  always_ff @(posedge clk) begin
    rst_n        <= next_rst_n;
    test_enable  <= next_test_enable;
    data_wr_en   <= next_data_wr_en;
    data_wr_addr <= next_data_wr_addr;
    data_wr_data <= next_data_wr_data;
    data_rd_en   <= next_data_rd_en;
    data_rd_addr <= next_data_rd_addr;
    tag_wr_en    <= next_tag_wr_en;
    tag_wr_addr  <= next_tag_wr_addr;
    tag_wr_data  <= next_tag_wr_data;
    tag_rd_en    <= next_tag_rd_en;
    tag_rd_addr  <= next_tag_rd_addr;
  end

  sram_512x32 u_data (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .wr_en       (data_wr_en),
    .wr_addr     (data_wr_addr),
    .wr_data     (data_wr_data),
    .rd_en       (data_rd_en),
    .rd_addr     (data_rd_addr),
    .rd_data     (data_rd_data)
  );

  sram_1024x8 u_tag (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .wr_en       (tag_wr_en),
    .wr_addr     (tag_wr_addr),
    .wr_data     (tag_wr_data),
    .rd_en       (tag_rd_en),
    .rd_addr     (tag_rd_addr),
    .rd_data     (tag_rd_data)
  );

  // ====================================================================
  // Reference contents
  // ====================================================================

  logic [31:0] data_mirror [512];
  logic        data_known  [512];
  logic [7:0]  tag_mirror  [1024];
  logic        tag_known   [1024];

  // A write is taken at the port's edge that samples the select.
  always @(posedge clk) begin
    if (data_wr_en) begin
      data_mirror[data_wr_addr] <= data_wr_data;
      data_known[data_wr_addr]  <= 1'b1;
    end
    if (tag_wr_en) begin
      tag_mirror[tag_wr_addr] <= tag_wr_data;
      tag_known[tag_wr_addr]  <= 1'b1;
    end
  end

  // ====================================================================
  // Reset and select models
  // ====================================================================

  // Registers and the gates' latches start at random values, so nothing is
  // judged before the wrappers have sampled a reset, and then only from the
  // edge after it, which every port passes.
  logic reset_seen;
  logic judged;

  always @(posedge clk) begin
    reset_seen <= reset_seen || !rst_n;
    judged     <= reset_seen;
  end

  // trailing selects, as in the wrappers
  logic data_wr_last;
  logic data_rd_last;
  logic tag_wr_last;
  logic tag_rd_last;

  always @(posedge clk) begin
    data_wr_last <= rst_n ? data_wr_en : 1'b1;
    data_rd_last <= rst_n ? data_rd_en : 1'b1;
    tag_wr_last  <= rst_n ? tag_wr_en : 1'b1;
    tag_rd_last  <= rst_n ? tag_rd_en : 1'b1;
  end

  // selects of the previous cycle
  logic data_wr_previous;
  logic data_rd_previous;
  logic tag_wr_previous;
  logic tag_rd_previous;

  always @(posedge clk) begin
    data_wr_previous <= data_wr_en;
    data_rd_previous <= data_rd_en;
    tag_wr_previous  <= tag_wr_en;
    tag_rd_previous  <= tag_rd_en;
  end

  // ====================================================================
  // Port edges against the selects
  // ====================================================================

  // A port edge passes when the select, the trailing select or the test
  // enable was high in the cycle before it, and no other edge. Edges are
  // counted in each cycle, from its rising edge to its falling edge.
  int   data_wr_edges;
  int   data_rd_edges;
  int   tag_wr_edges;
  int   tag_rd_edges;
  int   data_wr_total;
  int   data_rd_total;
  int   tag_wr_total;
  int   tag_rd_total;
  logic data_wr_due;
  logic data_rd_due;
  logic tag_wr_due;
  logic tag_rd_due;
  logic data_rd_stopped;
  logic tag_rd_stopped;

  always @(posedge u_data.wr_clk) data_wr_edges++;
  always @(posedge u_data.rd_clk) data_rd_edges++;
  always @(posedge u_tag.wr_clk)  tag_wr_edges++;
  always @(posedge u_tag.rd_clk)  tag_rd_edges++;

  always @(posedge clk) begin
    data_wr_due <= data_wr_en || data_wr_last || test_enable;
    data_rd_due <= data_rd_en || data_rd_last || test_enable;
    tag_wr_due  <= tag_wr_en || tag_wr_last || test_enable;
    tag_rd_due  <= tag_rd_en || tag_rd_last || test_enable;
  end

  function automatic void check_edges(string port, int seen, logic due);
    if (seen != int'(due)) begin
      fail({port, " edges"}, $sformatf("%s port clock: %0d edges in the cycle, %0d expected from its select",
                                       port, seen, int'(due)));
    end
  endfunction

  always @(negedge clk) begin
    if (judged) begin
      check_edges("data write", data_wr_edges, data_wr_due);
      check_edges("data read", data_rd_edges, data_rd_due);
      check_edges("tag write", tag_wr_edges, tag_wr_due);
      check_edges("tag read", tag_rd_edges, tag_rd_due);
    end
    data_rd_stopped <= (data_rd_edges == 0);
    tag_rd_stopped  <= (tag_rd_edges == 0);
    data_wr_total += data_wr_edges;
    data_rd_total += data_rd_edges;
    tag_wr_total  += tag_wr_edges;
    tag_rd_total  += tag_rd_edges;
    data_wr_edges = 0;
    data_rd_edges = 0;
    tag_wr_edges  = 0;
    tag_rd_edges  = 0;
  end

  // ====================================================================
  // Registered chip selects inside the macros
  // ====================================================================

  // The macro registers csb at each port edge and keeps its word line and
  // sense enable on in the low half of the clock while the registered
  // select is active. A port that was not selected in the previous cycle
  // has had its trailing edge, or a reset edge, and must be deselected
  // inside the macro in the low half of this cycle.
  int data_wr_deselected;
  int data_rd_deselected;
  int tag_wr_deselected;
  int tag_rd_deselected;

  function automatic void check_deselected(string port, logic csb_reg);
    if (csb_reg !== 1'b1) begin
      fail({port, " select"}, $sformatf("%s port held selected inside the macro after its last access", port));
    end
  endfunction

  always @(negedge clk) begin
    if (judged) begin
      if (!data_wr_previous) begin
        data_wr_deselected++;
        check_deselected("data write", u_data.u_macro.csb0_reg);
      end
      if (!data_rd_previous) begin
        data_rd_deselected++;
        check_deselected("data read", u_data.u_macro.csb1_reg);
      end
      if (!tag_wr_previous) begin
        tag_wr_deselected++;
        check_deselected("tag write", u_tag.u_macro.csb0_reg);
      end
      if (!tag_rd_previous) begin
        tag_rd_deselected++;
        check_deselected("tag read", u_tag.u_macro.csb1_reg);
      end
    end
  end

  // ====================================================================
  // Read data, taken at the edge after the read edge
  // ====================================================================

  logic        data_read_q;
  logic [8:0]  data_read_addr_q;
  logic [31:0] data_output_q;
  logic        tag_read_q;
  logic [9:0]  tag_read_addr_q;
  logic [7:0]  tag_output_q;
  int          data_reads;
  int          tag_reads;
  int          data_held_checks;
  int          tag_held_checks;

  // The macro model drives its output unknown shortly after every edge,
  // the trailing edge included, so read data is taken at the edge after
  // the read edge and no later. A port with no edge in the last cycle must
  // still show what it showed at the edge before.
  always @(posedge clk) begin
    data_read_q      <= data_rd_en;
    data_read_addr_q <= data_rd_addr;
    data_output_q    <= data_rd_data;
    tag_read_q       <= tag_rd_en;
    tag_read_addr_q  <= tag_rd_addr;
    tag_output_q     <= tag_rd_data;

    if (judged && data_read_q) begin
      data_reads++;
      if (!data_known[data_read_addr_q]) begin
        fail("data", $sformatf("data read of unwritten address %0d", data_read_addr_q));
      end else if (data_rd_data !== data_mirror[data_read_addr_q]) begin
        fail("data", $sformatf("data read of address %0d gave %h, %h expected",
                               data_read_addr_q, data_rd_data, data_mirror[data_read_addr_q]));
      end
    end else if (judged && data_rd_stopped) begin
      data_held_checks++;
      if (data_rd_data !== data_output_q) begin
        fail("data", $sformatf("data read port output changed to %h with its clock stopped, %h held",
                               data_rd_data, data_output_q));
      end
    end

    if (judged && tag_read_q) begin
      tag_reads++;
      if (!tag_known[tag_read_addr_q]) begin
        fail("tag", $sformatf("tag read of unwritten address %0d", tag_read_addr_q));
      end else if (tag_rd_data !== tag_mirror[tag_read_addr_q]) begin
        fail("tag", $sformatf("tag read of address %0d gave %h, %h expected",
                               tag_read_addr_q, tag_rd_data, tag_mirror[tag_read_addr_q]));
      end
    end else if (judged && tag_rd_stopped) begin
      tag_held_checks++;
      if (tag_rd_data !== tag_output_q) begin
        fail("tag", $sformatf("tag read port output changed to %h with its clock stopped, %h held",
                               tag_rd_data, tag_output_q));
      end
    end
  end

  // ====================================================================
  // Stimulus
  // ====================================================================

  task automatic quiet();
    next_data_wr_en = 1'b0;
    next_data_rd_en = 1'b0;
    next_tag_wr_en  = 1'b0;
    next_tag_rd_en  = 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      quiet();
    end
  endtask

  task automatic data_write(logic [8:0] addr, logic [31:0] value);
    @(negedge clk);
    quiet();
    next_data_wr_en   = 1'b1;
    next_data_wr_addr = addr;
    next_data_wr_data = value;
  endtask

  task automatic data_read(logic [8:0] addr);
    @(negedge clk);
    quiet();
    next_data_rd_en   = 1'b1;
    next_data_rd_addr = addr;
  endtask

  task automatic tag_write(logic [9:0] addr, logic [7:0] value);
    @(negedge clk);
    quiet();
    next_tag_wr_en   = 1'b1;
    next_tag_wr_addr = addr;
    next_tag_wr_data = value;
  endtask

  task automatic tag_read(logic [9:0] addr);
    @(negedge clk);
    quiet();
    next_tag_rd_en   = 1'b1;
    next_tag_rd_addr = addr;
  endtask

  // Every port in one cycle, reads and writes on different addresses
  task automatic all_ports(logic [8:0] data_wr_at, logic [8:0] data_rd_at,
                           logic [9:0] tag_wr_at, logic [9:0] tag_rd_at);
    @(negedge clk);
    next_data_wr_en   = 1'b1;
    next_data_wr_addr = data_wr_at;
    next_data_wr_data = $urandom;
    next_data_rd_en   = 1'b1;
    next_data_rd_addr = data_rd_at;
    next_tag_wr_en    = 1'b1;
    next_tag_wr_addr  = tag_wr_at;
    next_tag_wr_data  = 8'($urandom);
    next_tag_rd_en    = 1'b1;
    next_tag_rd_addr  = tag_rd_at;
  endtask

  // Reset with every select low. The caller releases it at the next
  // falling edge, together with the stimulus of the first cycle after it.
  task automatic reset_hold(int cycles);
    @(negedge clk);
    quiet();
    next_rst_n = 1'b0;
    idle(cycles - 1);
  endtask

  // One cycle of random traffic: no port reads the address that the other
  // port of its macro writes in the same cycle.
  task automatic random_cycle();
    logic [8:0] data_addr;
    logic [9:0] tag_addr;

    @(negedge clk);
    next_data_wr_en   = ($urandom_range(9) < 3);
    next_data_wr_addr = 9'($urandom_range(31));
    next_data_wr_data = $urandom;
    next_tag_wr_en    = ($urandom_range(9) < 2);
    next_tag_wr_addr  = 10'($urandom_range(31));
    next_tag_wr_data  = 8'($urandom);

    data_addr = 9'($urandom_range(31));
    next_data_rd_en = data_known[data_addr] && ($urandom_range(9) < 3);
    if (next_data_rd_en) begin
      next_data_rd_addr = data_addr;
      next_data_wr_addr = data_addr ^ 9'h100;
    end

    tag_addr = 10'($urandom_range(31));
    next_tag_rd_en = tag_known[tag_addr] && ($urandom_range(9) < 2);
    if (next_tag_rd_en) begin
      next_tag_rd_addr = tag_addr;
      next_tag_wr_addr = tag_addr ^ 10'h200;
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    errors            = 0;
    cycle             = 0;
    reset_seen        = 1'b0;
    judged            = 1'b0;
    next_rst_n        = 1'b0;
    next_test_enable  = 1'b0;
    next_data_wr_addr = '0;
    next_data_wr_data = '0;
    next_data_rd_addr = '0;
    next_tag_wr_addr  = '0;
    next_tag_wr_data  = '0;
    next_tag_rd_addr  = '0;
    quiet();
    for (int i = 0; i < 512; i++) data_known[i] = 1'b0;
    for (int i = 0; i < 1024; i++) tag_known[i] = 1'b0;

    // from whatever state the registers start in, through a reset
    idle(4);
    @(negedge clk);
    next_rst_n = 1'b1;

    // selects low: the trailing edge of reset, then no port edge at all
    idle(8);

    // back-to-back writes on one port
    for (int i = 0; i < 8; i++) begin
      data_write(9'(i), $urandom);
    end
    for (int i = 0; i < 8; i++) begin
      tag_write(10'(i), 8'($urandom));
    end

    // first access after 1 to 31 deselected cycles, then the data held
    for (int gap = 1; gap <= 31; gap = gap * 2 + 1) begin
      idle(gap);
      data_read(9'(gap % 8));
      idle(gap);
      tag_read(10'(gap % 8));
      idle(gap);
      data_write(9'(gap % 8), $urandom);
      idle(gap);
      data_read(9'(gap % 8));
    end

    // consecutive reads of one port, then a write read back one cycle later
    for (int i = 0; i < 8; i++) begin
      data_read(9'(7 - i));
    end
    for (int i = 0; i < 8; i++) begin
      tag_read(10'(i));
    end
    data_write(9'd5, 32'hdead_beef);
    idle(1);
    data_read(9'd5);
    tag_write(10'd6, 8'h5a);
    idle(1);
    tag_read(10'd6);
    idle(20);

    // random traffic, with a reset right after an access on every port
    // and an access on every port in the first cycle after reset
    repeat (RANDOM_CYCLES / 2) random_cycle();
    all_ports(9'd40, 9'd1, 10'd40, 10'd1);
    reset_hold(3);
    all_ports(9'd41, 9'd40, 10'd41, 10'd40);
    next_rst_n = 1'b1;
    idle(2);
    data_read(9'd41);
    tag_read(10'd41);
    idle(4);
    repeat (RANDOM_CYCLES / 2) random_cycle();
    idle(20);

    // test enable opens every port gate, with and without a select
    @(negedge clk);
    next_test_enable = 1'b1;
    idle(6);
    data_write(9'd3, 32'h0123_4567);
    tag_write(10'd3, 8'ha5);
    data_read(9'd3);
    tag_read(10'd3);
    idle(6);
    @(negedge clk);
    next_test_enable = 1'b0;
    idle(4);
    data_read(9'd3);
    tag_read(10'd3);
    idle(10);

    $display("GATES NOTE sram: %0d data reads, %0d tag reads, %0d and %0d held-data checks",
             data_reads, tag_reads, data_held_checks, tag_held_checks);
    $display("GATES NOTE sram: edges data write %0d, data read %0d, tag write %0d, tag read %0d in %0d cycles",
             data_wr_total, data_rd_total, tag_wr_total, tag_rd_total, cycle);
    $display("GATES NOTE sram: deselected inside the macro after the last access: data write %0d, data read %0d, tag write %0d, tag read %0d cycles",
             data_wr_deselected, data_rd_deselected, tag_wr_deselected, tag_rd_deselected);

    if (data_reads < 50 || tag_reads < 20 || data_held_checks < 100 || tag_held_checks < 100
        || data_wr_deselected < 100 || data_rd_deselected < 100
        || tag_wr_deselected < 100 || tag_rd_deselected < 100) begin
      fail("stimulus", "too few reads, held-data or select checks: the stimulus is broken");
    end

    if (errors == 0) begin
      $display("GATES PASS sram");
    end else begin
      $display("GATES FAIL sram: %0d errors, first: %s", errors, first_error);
      $error("sram gate test failed");
    end
    $finish;
  end

  initial begin
    #(PERIOD * WATCHDOG_CYCLES);
    $display("GATES FAIL sram: watchdog, the run did not finish");
    $error("sram gate test hung");
    $finish;
  end

endmodule
