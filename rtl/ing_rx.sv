// ----------------------------------------------------------------------
// ing_rx.sv : ingress input register and parity check
// ----------------------------------------------------------------------

module ing_rx (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ing_pav,
  input  logic        ing_val,
  input  logic        ing_sop,
  input  logic        ing_eop,
  input  logic        ing_err,
  input  logic [1:0]  ing_mod,
  input  logic        ing_prty,
  input  logic [31:0] ing_data,

  output logic        pav,
  output logic        word_valid,
  output logic        word_sop,
  output logic        word_eop,
  output logic        word_err,
  output logic        word_perr,
  output logic [1:0]  word_mod,
  output logic [31:0] word_data
);

  logic        prty_q;

  // ------------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pav        <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      pav        <= ing_pav;
      word_valid <= ing_val;
    end
  end

  always_ff @(posedge clk) begin
    word_sop  <= ing_sop;
    word_eop  <= ing_eop;
    word_err  <= ing_err;
    word_mod  <= ing_mod;
    prty_q    <= ing_prty;
    word_data <= ing_data;
  end

  // odd parity over data and parity bit
  assign word_perr = ~(^{prty_q, word_data});

endmodule
