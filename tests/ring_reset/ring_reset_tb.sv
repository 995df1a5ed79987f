// ----------------------------------------------------------------------
// ring_reset_tb.sv : ring register read across a core reset
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module ring_reset_tb;

  localparam real RING_PERIOD     = 50.0;
  localparam real ING_PERIOD      = 12.86;
  localparam real ING_PHASE       = 3.1;
  localparam real POWER_ON_NS     = 1600.0;
  localparam real CORE_RESET_MIN  = 1000.0;
  localparam int  CHAINS          = 12;
  localparam int  MAX_POSITIONS   = 200;

  // Every trial starts on a multiple of 6.4 us, which is a whole number of
  // cycles of both core periods and of the ring clock, so the handshake
  // meets the same clock edges in every trial as in the reference.
  localparam real TRIAL_NS        = 6400.0;
  localparam real FIRST_TRIAL_NS  = 3200.0;

  // The specification bounds the spacing of accepted commands, but not the
  // end of an access performed again after a core reset. The read after
  // the reset waits twice the command spacing to be sure of acceptance.
  localparam int  COMMAND_SPACING = 20;
  localparam int  SETTLE_CYCLES   = 32;

  localparam logic [1:0]  OP_WRITE = 2'b01;
  localparam logic [1:0]  OP_READ  = 2'b10;
  localparam logic [7:0]  EXECUTED = 8'hC0;
  localparam logic [7:0]  REJECTED = 8'h00;
  localparam logic [15:0] WM0      = 16'h0000;
  localparam logic [7:0]  WM_RESET = 8'h20;

  // every byte comes back on the third ring edge after the bench drives it
  localparam int  RING_LATENCY    = 3;

  // ====================================================================
  // Clocks and design
  // ====================================================================

  // The core clock's first edge comes core_phase after time 0. The default
  // puts no core edge on a ring edge; +core_phase_ns= moves the core edges
  // onto ring edges, so that the node samples acc_rdata in the time step of
  // a core edge.
  real core_period;
  real core_phase;

  logic core_clk;
  logic ing_clk;
  logic ring_clk;

  initial begin
    core_period = 12.8;
    core_phase  = 1.7;
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("core_phase_ns=%f", core_phase));
    core_clk = 1'b0;
    #(core_phase);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ing_clk = 1'b0;
    #(ING_PHASE);
    forever #(ING_PERIOD / 2.0) ing_clk = ~ing_clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  logic              core_rst_n;
  logic              ing_rst_n;
  logic              ring_rst_n;
  logic [CHAINS-1:0] scan_out;
  logic [5:0]        ing_addr;
  logic              ing_sel;
  logic              ing_enb_n;
  logic [63:0]       spi_tdat;
  logic [3:0]        spi_tctl;
  logic [7:0]        ring_din;
  logic              ring_fin;
  logic [7:0]        ring_dout;
  logic              ring_fout;

  ajman_agg dut (
    .core_clk   (core_clk),
    .ing_clk    (ing_clk),
    .ring_clk   (ring_clk),
    .core_rst_n (core_rst_n),
    .ing_rst_n  (ing_rst_n),
    .ring_rst_n (ring_rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    ({CHAINS{1'b0}}),
    .scan_out   (scan_out),
    .ing_pav    (1'b0),
    .ing_val    (1'b0),
    .ing_sop    (1'b0),
    .ing_eop    (1'b0),
    .ing_err    (1'b0),
    .ing_mod    (2'b00),
    .ing_prty   (1'b1),
    .ing_data   (32'h0),
    .ing_addr   (ing_addr),
    .ing_sel    (ing_sel),
    .ing_enb_n  (ing_enb_n),
    .spi_tdat   (spi_tdat),
    .spi_tctl   (spi_tctl),
    .spi_tstat  (2'b11),
    .ring_din   (ring_din),
    .ring_fin   (ring_fin),
    .ring_dout  (ring_dout),
    .ring_fout  (ring_fout)
  );

  // ====================================================================
  // Errors
  // ====================================================================

  int errors;

  initial errors = 0;

  function automatic void fail(string message);
    $display("RING-RESET ERROR %0.3f ns: %s", $realtime, message);
    errors++;
  endfunction

  // ====================================================================
  // Ring port
  // ====================================================================

  class ring_frame;
    logic [1:0]  op;
    logic [15:0] address;
    logic [7:0]  data;
    real         byte0_time;
    bit          executed;
    bit          done;
    logic [7:0]  returned;
  endclass

  typedef struct {
    logic [7:0] value;
    logic       fin;
    int         index;
    ring_frame  frame;
  } ring_byte_t;

  ring_byte_t tx_queue [$];
  ring_byte_t history [16];
  int         ring_cycle;
  bit         watch_outputs;

  initial begin
    ring_cycle    = 0;
    watch_outputs = 1'b0;
    ring_din      = 8'h00;
    ring_fin      = 1'b0;
    for (int i = 0; i < 16; i++) begin
      history[i] = '{value: 8'h00, fin: 1'b0, index: -1, frame: null};
    end
  end

  function automatic void check_forwarded(ring_byte_t sent);
    logic [7:0] expected;

    expected = sent.value;
    if (sent.frame != null && sent.index == 0) begin
      sent.frame.executed = ring_dout == EXECUTED;
      if (ring_dout == EXECUTED || ring_dout == REJECTED) begin
        expected = ring_dout;
      end
    end
    if (sent.frame != null && sent.index == 3) begin
      if (sent.frame.executed && sent.frame.op == OP_READ) begin
        expected = ring_dout;
      end
      sent.frame.returned = ring_dout;
      sent.frame.done     = 1'b1;
    end
    if (ring_dout !== expected || ring_fout !== sent.fin) begin
      fail($sformatf("ring byte %h/%b forwarded as %h/%b", expected, sent.fin, ring_dout, ring_fout));
    end
  endfunction

  always @(posedge ring_clk) begin : ring_port
    ring_byte_t next_byte;

    // byte forwarded in the cycle just ended
    if (watch_outputs) begin
      if ($isunknown({ring_dout, ring_fout})) begin
        fail($sformatf("ring output unknown (%h/%b)", ring_dout, ring_fout));
      end else begin
        check_forwarded(history[(ring_cycle - RING_LATENCY) & 15]);
      end
    end

    // byte for the cycle now starting
    next_byte = '{value: 8'h00, fin: 1'b0, index: -1, frame: null};
    if (tx_queue.size() > 0) begin
      next_byte = tx_queue.pop_front();
      if (next_byte.index == 0) begin
        next_byte.frame.byte0_time = $realtime;
      end
      if (next_byte.index == 0 && next_byte.frame.op == OP_READ && recording && read_sent < 0.0) begin
        read_sent = $realtime;
      end
    end
    history[ring_cycle & 15] = next_byte;
    ring_din   <= next_byte.value;
    ring_fin   <= next_byte.fin;
    ring_cycle <= ring_cycle + 1;
  end

  function automatic ring_frame queue_frame(logic [1:0] op, logic [15:0] address, logic [7:0] data);
    ring_frame frame;

    frame = new();
    frame.op       = op;
    frame.address  = address;
    frame.data     = data;
    frame.executed = 1'b0;
    frame.done     = 1'b0;
    tx_queue.push_back('{value: {op, 6'd0},    fin: 1'b1, index: 0, frame: frame});
    tx_queue.push_back('{value: address[15:8], fin: 1'b0, index: 1, frame: frame});
    tx_queue.push_back('{value: address[7:0],  fin: 1'b0, index: 2, frame: frame});
    tx_queue.push_back('{value: data,          fin: 1'b0, index: 3, frame: frame});
    return frame;
  endfunction

  task automatic wait_returned(ring_frame frame, string name);
    int limit;

    limit = 400;
    while (!frame.done && limit > 0) begin
      @(negedge ring_clk);
      limit--;
    end
    if (!frame.done) begin
      fail($sformatf("%s never came back", name));
    end else if (!frame.executed) begin
      fail($sformatf("%s rejected", name));
    end
  endtask

  task automatic wait_ring_cycles(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // ====================================================================
  // Read buffer crossing
  // ====================================================================

  // The node takes acc_rdata on a ring edge with the request and the
  // synchronized acknowledge up. The value must not have changed since the
  // acknowledge rose, including in the time step of that edge.
  real rdata_changed;
  real ack_rose;
  int  crossing_samples;

  initial begin
    rdata_changed    = -1.0;
    ack_rose         = -1.0;
    crossing_samples = 0;
  end

  always @(dut.u_reg_file.acc_rdata) begin
    rdata_changed = $realtime;
  end

  always @(posedge dut.u_reg_cdc.ack) begin
    ack_rose = $realtime;
  end

  always @(posedge ring_clk) begin : crossing_check
    real        sample_time;
    logic [7:0] sample_value;

    if (ring_rst_n && dut.u_reg_cdc.req && dut.u_reg_cdc.ack_sync && !dut.u_reg_cdc.hold_we) begin
      sample_time  = $realtime;
      sample_value = dut.u_reg_file.acc_rdata;
      crossing_samples++;
      @(negedge ring_clk);
      if ($isunknown(sample_value)) begin
        fail($sformatf("the node sampled acc_rdata unknown at %0.3f ns", sample_time));
      end
      if (rdata_changed > ack_rose && rdata_changed <= sample_time) begin
        fail($sformatf("acc_rdata changed at %0.3f ns, after the acknowledge at %0.3f ns, and the node sampled it at %0.3f ns",
                       rdata_changed, ack_rose, sample_time));
      end
    end
  end

  // ====================================================================
  // Reference handshake
  // ====================================================================

  // Times of the reference read: the request, the node taking the read
  // buffer and the node no longer busy, each the first after the read.
  real edges [$];
  bit  recording;
  real read_sent;
  real request_rose;
  real node_sampled;
  real busy_fell;

  initial begin
    recording    = 1'b0;
    read_sent    = -1.0;
    request_rose = -1.0;
    node_sampled = -1.0;
    busy_fell    = -1.0;
  end

  always @(posedge core_clk) begin
    if (recording) begin
      edges.push_back($realtime);
    end
  end

  always @(posedge ring_clk) begin
    if (recording) begin
      edges.push_back($realtime);
    end
    if (request_rose >= 0.0 && node_sampled < 0.0
        && dut.u_reg_cdc.req && dut.u_reg_cdc.ack_sync && !dut.u_reg_cdc.hold_we) begin
      node_sampled = $realtime;
    end
  end

  always @(posedge dut.u_reg_cdc.req) begin
    if (recording && read_sent >= 0.0 && request_rose < 0.0) begin
      request_rose = $realtime;
    end
  end

  always @(negedge dut.ring_node_busy) begin
    if (node_sampled >= 0.0 && busy_fell < 0.0) begin
      busy_fell = $realtime;
    end
  end

  // ====================================================================
  // Trials
  // ====================================================================

  logic [7:0] posted_expected;
  real        reference_byte0;

  // One trial: write WM[0], read it (the read that the reset may cross),
  // hold an optional core reset of the minimum length from fall_offset
  // after the trial start, then read again to see what the first read gave.
  task automatic run_trial(int trial, bit with_reset, real fall_offset,
                           output logic [7:0] value, output logic [7:0] returned);
    real        start;
    ring_frame  write_frame;
    ring_frame  read_frame;
    ring_frame  check_frame;
    bit         reset_done;

    start = FIRST_TRIAL_NS + trial * TRIAL_NS;
    if ($realtime > start) begin
      fail($sformatf("trial %0d starts late, the previous one ran past %0.3f ns", trial, start));
    end else begin
      #(start - $realtime);
    end
    // 1 to 31, so never the reset value 0x20 nor a cleared 0x00
    value = 8'(1 + trial % 31);

    // core reset at its position
    reset_done = !with_reset;
    if (with_reset) begin
      fork
        begin
          #(fall_offset);
          core_rst_n = 1'b0;
          #(CORE_RESET_MIN);
          core_rst_n = 1'b1;
          reset_done = 1'b1;
        end
      join_none
    end

    // write, then the read under test
    @(negedge ring_clk);
    write_frame = queue_frame(OP_WRITE, WM0, value);
    wait_ring_cycles(COMMAND_SPACING);
    read_frame = queue_frame(OP_READ, WM0, 8'h00);
    wait_returned(write_frame, $sformatf("trial %0d: write of WM[0]", trial));
    wait_returned(read_frame, $sformatf("trial %0d: read of WM[0]", trial));
    if (read_frame.executed && read_frame.returned !== posted_expected) begin
      fail($sformatf("trial %0d: first read returned %h, expected %h from the previous read",
                     trial, read_frame.returned, posted_expected));
    end
    if (trial == 0) begin
      reference_byte0 = read_frame.byte0_time - start;
    end else if (read_frame.byte0_time - start != reference_byte0) begin
      fail($sformatf("trial %0d: read sent %0.3f ns into the trial, the reference at %0.3f ns",
                     trial, read_frame.byte0_time - start, reference_byte0));
    end

    // read again once the reset is over
    wait (reset_done);
    wait_ring_cycles(SETTLE_CYCLES);
    check_frame = queue_frame(OP_READ, WM0, 8'h00);
    wait_returned(check_frame, $sformatf("trial %0d: read of WM[0] after the reset", trial));
    returned = check_frame.returned;

    // the second read took WM[0] after the reset, if any
    posted_expected = with_reset ? WM_RESET : value;
    wait_ring_cycles(COMMAND_SPACING);
  endtask

  // ====================================================================
  // Sequence
  // ====================================================================

  real positions [$];
  bit  after_core [$];

  function automatic bit whole(real ratio);
    return ratio - $floor(ratio + 0.5) < 1.0e-6 && $floor(ratio + 0.5) - ratio < 1.0e-6;
  endfunction

  initial begin : sequence_run
    logic [7:0] returned;
    logic [7:0] value;
    real        window_start;
    real        window_end;
    int         core_positions;
    int         ring_positions;
    int         before_count;
    int         reset_count;
    int         coincident;

    // power-on reset, longer than every minimum
    core_rst_n = 1'b0;
    ing_rst_n  = 1'b0;
    ring_rst_n = 1'b0;
    #(4.0 * RING_PERIOD);
    watch_outputs = 1'b1;
    #(POWER_ON_NS - 4.0 * RING_PERIOD);
    core_rst_n = 1'b1;
    ing_rst_n  = 1'b1;
    ring_rst_n = 1'b1;
    if (!whole(FIRST_TRIAL_NS / core_period) || !whole(TRIAL_NS / core_period)) begin
      fail($sformatf("core period %0.3f ns does not divide the trial slot of %0.1f ns", core_period, TRIAL_NS));
    end

    // reference read without a reset, recording every clock edge
    posted_expected = 8'h00;
    recording = 1'b1;
    run_trial(0, 1'b0, 0.0, value, returned);
    recording = 1'b0;
    if (returned !== value) begin
      fail($sformatf("reference read returned %h, expected %h", returned, value));
    end
    if (request_rose < 0.0 || node_sampled < 0.0 || busy_fell < 0.0) begin
      fail("reference handshake not seen");
    end

    // positions: one fall between every two clock edges of the window
    window_start = FIRST_TRIAL_NS + reference_byte0 + RING_PERIOD;
    window_end   = busy_fell + RING_PERIOD;
    edges.sort();
    coincident = 0;
    for (int i = 0; i + 1 < edges.size(); i++) begin
      if (edges[i] >= window_start && edges[i] <= window_end && edges[i + 1] == edges[i]) begin
        coincident++;
      end
      if (edges[i] >= window_start && edges[i + 1] <= window_end && edges[i + 1] > edges[i]) begin
        positions.push_back((edges[i] + edges[i + 1]) / 2.0);
        // ring edges lie at 25 ns + k * 50 ns
        after_core.push_back(!whole((edges[i] - RING_PERIOD / 2.0) / RING_PERIOD));
      end
    end
    if (positions.size() == 0 || positions.size() > MAX_POSITIONS) begin
      fail($sformatf("%0d reset positions in the window", positions.size()));
    end
    $display("RING-RESET NOTE reference: read sent at %0.3f ns, request up %0.3f ns, acknowledge taken %0.3f ns, node free %0.3f ns after the trial start",
             reference_byte0, request_rose - FIRST_TRIAL_NS, node_sampled - FIRST_TRIAL_NS,
             busy_fell - FIRST_TRIAL_NS);

    // one trial per position
    core_positions = 0;
    ring_positions = 0;
    before_count   = 0;
    reset_count    = 0;
    foreach (positions[p]) begin
      if (errors > 200) begin
        break;
      end
      run_trial(p + 1, 1'b1, positions[p] - FIRST_TRIAL_NS, value, returned);
      if (after_core[p]) begin
        core_positions++;
      end else begin
        ring_positions++;
      end
      if (returned === value) begin
        before_count++;
      end else if (returned === WM_RESET) begin
        reset_count++;
      end else begin
        fail($sformatf("position %0d, fall %0.3f ns after the request: the read across the reset returned %h, not %h (read before the reset) or %h (reset value)",
                       p, positions[p] - request_rose, returned, value, WM_RESET));
      end
      $display("RING-RESET NOTE position %0d, fall %0.3f ns after the request (after a %s edge): returned %h",
               p, positions[p] - request_rose, after_core[p] ? "core" : "ring", returned);
    end

    $display("RING-RESET NOTE core phase %0.3f ns: %0d core edges on ring edges in the window",
             core_phase, coincident);
    $display("RING-RESET NOTE core period %0.3f ns: %0d reset positions (%0d core cycles, %0d ring cycles) from %0.3f to %0.3f ns after the request",
             core_period, positions.size(), core_positions, ring_positions,
             window_start - request_rose, window_end - request_rose);
    $display("RING-RESET NOTE outcomes: %0d the value read before the reset, %0d the reset value, %0d node samples of acc_rdata checked",
             before_count, reset_count, crossing_samples);
    if (errors == 0 && core_positions + ring_positions == positions.size() && positions.size() > 0) begin
      $display("RING-RESET PASS");
    end else begin
      $display("RING-RESET FAIL %0d errors", errors);
      $error("ring read across a core reset");
    end
    $finish;
  end

endmodule
