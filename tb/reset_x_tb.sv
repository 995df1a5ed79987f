// ----------------------------------------------------------------------
// reset_x_tb.sv : no unknown control output after reset
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD    = 12.8;
  localparam real ING_PERIOD     = 12.86;
  localparam real RING_PERIOD    = 50.0;
  localparam real CORE_RESET_MIN = 1000.0;
  localparam real ING_RESET_MIN  = 1500.0;
  localparam real RING_RESET_MIN = 500.0;
  localparam real RUN_AFTER      = 4000.0;
  localparam int  CHAINS         = 12;
  localparam int  MAX_REPORTS    = 4;

  // The pins are low from the start, so every output register has taken
  // its reset value by the fourth edge of its clock: two synchronizer
  // stages, the core's reset stage, then the register.
  localparam int  SETTLE_EDGES   = 4;

  // ====================================================================
  // Clocks, with unrelated phases
  // ====================================================================

  logic core_clk;
  logic ing_clk;
  logic ring_clk;

  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    ing_clk = 1'b0;
    #3.1;
    forever #(ING_PERIOD / 2) ing_clk = ~ing_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #7.7;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // ====================================================================
  // Design under test
  // ====================================================================

  logic              core_rst_n;
  logic              ing_rst_n;
  logic              ring_rst_n;
  logic [CHAINS-1:0] scan_out;
  logic [5:0]        ing_addr;
  logic              ing_sel;
  logic              ing_enb_n;
  logic [63:0]       spi_tdat;
  logic [3:0]        spi_tctl;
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
    .ring_din   (8'h00),
    .ring_fin   (1'b0),
    .ring_dout  (ring_dout),
    .ring_fout  (ring_fout)
  );

  // ====================================================================
  // Resets at their minimum lengths
  // ====================================================================

  initial begin
    core_rst_n = 1'b0;
    ing_rst_n  = 1'b0;
    ring_rst_n = 1'b0;
    fork
      #(CORE_RESET_MIN) core_rst_n = 1'b1;
      #(ING_RESET_MIN)  ing_rst_n  = 1'b1;
      #(RING_RESET_MIN) ring_rst_n = 1'b1;
    join
  end

  // ====================================================================
  // Samples, one per cycle of each output's own clock
  // ====================================================================

  localparam int OUTPUTS = 8;

  string names [OUTPUTS] = '{"ing_sel", "ing_enb_n", "ing_addr", "spi_tctl", "spi_tdat",
                             "scan_out", "ring_fout", "ring_dout"};
  int    samples [OUTPUTS];
  int    unknown [OUTPUTS];

  function automatic void sample(int index, logic known);
    samples[index]++;
    if (!known) begin
      if (unknown[index] < MAX_REPORTS) begin
        $display("reset x: %s is unknown at %0.2f ns", names[index], $realtime);
      end
      unknown[index]++;
    end
  endfunction

  int ing_edges;
  int core_edges;
  int ring_edges;

  initial begin
    ing_edges  = 0;
    core_edges = 0;
    ring_edges = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      samples[i] = 0;
      unknown[i] = 0;
    end
  end

  always @(posedge ing_clk)  ing_edges++;
  always @(posedge core_clk) core_edges++;
  always @(posedge ring_clk) ring_edges++;

  always @(negedge ing_clk) begin
    if (ing_edges >= SETTLE_EDGES) begin
      sample(0, !$isunknown(ing_sel));
      sample(1, !$isunknown(ing_enb_n));
      sample(2, !$isunknown(ing_addr));
    end
  end

  always @(negedge core_clk) begin
    if (core_edges >= SETTLE_EDGES) begin
      sample(3, !$isunknown(spi_tctl));
      sample(4, !$isunknown(spi_tdat));
      sample(5, !$isunknown(scan_out));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= SETTLE_EDGES) begin
      sample(6, !$isunknown(ring_fout));
      sample(7, !$isunknown(ring_dout));
    end
  end

  // ====================================================================
  // Verdict
  // ====================================================================

  string failed;

  initial begin
    #(ING_RESET_MIN + RUN_AFTER);
    failed = "";
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("RESET-X %-10s samples %6d unknown %6d", names[i], samples[i], unknown[i]);
      if (unknown[i] != 0 || samples[i] == 0) begin
        failed = {failed, " ", names[i]};
      end
    end
    if (failed == "") begin
      $display("RESET-X PASS");
    end else begin
      $display("RESET-X FAIL%s", failed);
      $error("reset x: unknown control outputs after reset:%s", failed);
    end
    $finish;
  end

endmodule
