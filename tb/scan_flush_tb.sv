// ----------------------------------------------------------------------
// scan_flush_tb.sv : shift test through every scan chain
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int  CHAINS       = 12;
  localparam real SHIFT_PERIOD = 50.0;
  localparam int  HEAD_BITS    = 8;
  localparam int  LONE_START   = 12;
  localparam int  TAIL_START   = 40;
  localparam int  STREAM_BITS  = 48;
  localparam int  MAX_REPORTS  = 4;

  // ====================================================================
  // Shift clock on all three clock pins
  // ====================================================================

  logic shift_clk;

  initial begin
    shift_clk = 1'b0;
    forever #(SHIFT_PERIOD / 2) shift_clk = ~shift_clk;
  end

  // ====================================================================
  // Design under test
  // ====================================================================

  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [5:0]        ing_addr;
  logic              ing_sel;
  logic              ing_enb_n;
  logic [63:0]       spi_tdat;
  logic [3:0]        spi_tctl;
  logic [7:0]        ring_dout;
  logic              ring_fout;

  ajman_agg dut (
    .core_clk   (shift_clk),
    .ing_clk    (shift_clk),
    .ring_clk   (shift_clk),
    .core_rst_n (1'b1),
    .ing_rst_n  (1'b1),
    .ring_rst_n (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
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
  // Stream of each chain
  // ====================================================================

  // Bit k of the stream that enters chain i. A fixed head and its
  // complement as tail catch inversion and stuck bits, and a single one
  // placed by chain number catches a wrong length or a crossed chain.
  function automatic logic stream_bit(int chain, int k);
    logic [HEAD_BITS-1:0] head;
    head = 8'b0011_0101;
    if (k < HEAD_BITS) begin
      return head[HEAD_BITS-1-k];
    end
    if (k == LONE_START + chain) begin
      return 1'b1;
    end
    if (k >= TAIL_START && k < STREAM_BITS) begin
      return ~head[HEAD_BITS-1-(k-TAIL_START)];
    end
    return 1'b0;
  endfunction

  // ====================================================================
  // Shift and compare
  // ====================================================================

  int   length [CHAINS];
  int   faults [CHAINS];
  int   chains_given;
  int   longest;
  logic expected;

  initial begin
    if (!$value$plusargs("chains=%d", chains_given) || chains_given != CHAINS) begin
      $fatal(1, "scan flush: +chains=%0d expected", CHAINS);
    end
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", i), length[i]) || length[i] < 1) begin
        $fatal(1, "scan flush: no +length_%0d", i);
      end
      if (length[i] > longest) begin
        longest = length[i];
      end
      faults[i] = 0;
    end

    // Bit k enters before edge k+1, and after edge n the chain end holds
    // the bit that entered length edges before it. Before that the chain
    // still holds its unknown start state.
    for (int i = 0; i < CHAINS; i++) begin
      scan_in[i] = stream_bit(i, 0);
    end
    for (int n = 1; n <= longest + STREAM_BITS; n++) begin
      @(negedge shift_clk);
      for (int i = 0; i < CHAINS; i++) begin
        expected = n >= length[i] ? stream_bit(i, n - length[i]) : 1'bx;
        if (scan_out[i] !== expected) begin
          if (faults[i] < MAX_REPORTS) begin
            $display("scan flush: chain %0d after %0d edges: expected %b, got %b",
                     i, n, expected, scan_out[i]);
          end
          faults[i]++;
        end
        scan_in[i] = stream_bit(i, n);
      end
    end

    // ==================================================================
    // Verdict
    // ==================================================================

    for (int i = 0; i < CHAINS; i++) begin
      $display("SCAN chain %0d length %0d %s (%0d bad bits)", i, length[i],
               faults[i] == 0 ? "ok" : "FAIL", faults[i]);
      if (faults[i] != 0) begin
        $error("scan flush: chain %0d fails", i);
      end
    end
    $finish;
  end

endmodule
