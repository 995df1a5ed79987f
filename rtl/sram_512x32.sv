// ----------------------------------------------------------------------
// sram_512x32.sv : 512x32 two-port SRAM, write port and read port
// ----------------------------------------------------------------------

module sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic        wr_csb;
  logic        rd_csb;
  logic        wr_clk;
  logic        rd_clk;
  logic        wr_last_q;
  logic        rd_last_q;
  logic [31:0] port0_unused;

  assign wr_csb = ~wr_en;
  assign rd_csb = ~rd_en;

  // Each port is clocked in the cycles in which it is selected and in the
  // cycle after, by the same registered select that drives its chip select.
  // The macro registers its chip select on the clock edge and keeps its word
  // line and sense enable on while the clock is low, so every access needs a
  // deselected edge after it, and reset clocks every port deselected.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_last_q <= 1'b1;
      rd_last_q <= 1'b1;
    end else begin
      wr_last_q <= wr_en;
      rd_last_q <= rd_en;
    end
  end

  clock_gate u_wr_gate (
    .clk         (clk),
    .enable      (wr_en | wr_last_q),
    .test_enable (test_enable),
    .gclk        (wr_clk)
  );

  clock_gate u_rd_gate (
    .clk         (clk),
    .enable      (rd_en | rd_last_q),
    .test_enable (test_enable),
    .gclk        (rd_clk)
  );

  // Port 0 only writes, whole words. Port 1 only reads, and its data is
  // valid after the falling edge of the read cycle.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (wr_clk),
    .csb0   (wr_csb),
    .web0   (wr_csb),
    .wmask0 (4'b1111),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (port0_unused),
    .clk1   (rd_clk),
    .csb1   (rd_csb),
    .addr1  (rd_addr),
    .dout1  (rd_data)
  );

endmodule
