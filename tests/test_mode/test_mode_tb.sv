// ----------------------------------------------------------------------
// test_mode_tb.sv : core reset from its pin in test mode
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module test_mode_tb;

  localparam real CORE_PERIOD = 12.8;
  localparam real ING_PERIOD  = 12.86;
  localparam real RING_PERIOD = 50.0;
  localparam real RESET_NS    = 1000.0;
  localparam real RUN_NS      = 3000.0;
  localparam int  CHAINS      = 12;

  // The pin passes the synchronizer in test mode, so the core reset stages
  // take it on the next edge and the framer's output on the edge after.
  localparam int  SETTLE_EDGES = 3;

  localparam logic [15:0] IDLE_WORD  = 16'h000F;
  localparam logic [15:0] TRAIN_CTRL = 16'h0FFF;

  // ====================================================================
  // Clocks and design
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
    .test_mode  (1'b1),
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
  // Framer output by core edge
  // ====================================================================

  int  errors;
  int  edges_since_change;
  bit  in_reset;
  int  idle_cycles;
  int  train_cycles;

  function automatic bit all_idle();
    return spi_tctl == 4'hF && spi_tdat == {4{IDLE_WORD}};
  endfunction

  function automatic bit any_training();
    for (int lane = 0; lane < 4; lane++) begin
      if (spi_tctl[lane] && spi_tdat[lane*16 +: 16] == TRAIN_CTRL) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    errors             = 0;
    edges_since_change = 0;
    idle_cycles        = 0;
    train_cycles       = 0;
  end

  // Outputs are read at the falling edge, after the rising edge's updates
  always @(negedge core_clk) begin
    edges_since_change++;
    if (edges_since_change > SETTLE_EDGES) begin
      if (in_reset && !all_idle()) begin
        if (errors < 4) begin
          $display("TEST-MODE ERROR %0.2f ns: framer output %h/%h in core reset, idle expected",
                   $realtime, spi_tctl, spi_tdat);
        end
        errors++;
      end
      if (!in_reset && all_idle()) begin
        idle_cycles++;
      end
      if (!in_reset && any_training()) begin
        train_cycles++;
      end
    end
  end

  // ====================================================================
  // Sequence
  // ====================================================================

  task automatic set_core_reset(bit asserted);
    @(posedge core_clk);
    #1.0;
    core_rst_n         = !asserted;
    in_reset           = asserted;
    edges_since_change = 0;
  endtask

  initial begin
    core_rst_n = 1'b0;
    ing_rst_n  = 1'b0;
    ring_rst_n = 1'b0;
    in_reset   = 1'b1;
    #(RESET_NS);
    ing_rst_n  = 1'b1;
    ring_rst_n = 1'b1;
    set_core_reset(1'b0);

    // Out of reset, the framer trains, because the status input never syncs
    #(RUN_NS);
    if (train_cycles == 0) begin
      $display("TEST-MODE ERROR: no training word in %0.0f ns after the core reset was released", RUN_NS);
      errors++;
    end
    $display("TEST-MODE NOTE out of reset: %0d cycles with training, %0d cycles all idle",
             train_cycles, idle_cycles);

    // A second reset takes the framer back to idle words
    set_core_reset(1'b1);
    #(RESET_NS);

    if (errors == 0) begin
      $display("TEST-MODE PASS");
    end else begin
      $display("TEST-MODE FAIL %0d errors", errors);
      $error("test mode: core reset not taken from its pin");
    end
    $finish;
  end

endmodule
