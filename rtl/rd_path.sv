// ----------------------------------------------------------------------
// rd_path.sv : FIFO SRAM reads, pair capture and row convergence
// ----------------------------------------------------------------------

module rd_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         tok_valid,
  input  logic [1:0]   tok_type,
  input  logic [5:0]   tok_ch,
  input  logic         tok_sop,
  input  logic [1:0]   tok_pair,
  input  logic [8:0]   tok_addr,
  input  logic         tok_nwords,
  input  logic         tok_final,
  input  logic [1:0]   tok_code,
  input  logic [6:0]   tok_train_k,
  input  logic [3:0]   tok_alpha,
  input  logic         trd_en,
  input  logic [9:0]   trd_addr,
  input  logic [255:0] data_dout1,
  input  logic [7:0]   tag_dout1,
  output logic [7:0]   data_csb1,
  output logic [8:0]   data_addr1,
  output logic         tag_csb1,
  output logic [9:0]   tag_addr1,
  output logic [63:0]  row_data,
  output logic         f_tok_valid,
  output logic [1:0]   f_tok_type,
  output logic [5:0]   f_tok_ch,
  output logic         f_tok_sop,
  output logic         f_tok_nwords,
  output logic         f_tok_final,
  output logic [1:0]   f_tok_code,
  output logic [6:0]   f_tok_train_k,
  output logic [3:0]   f_tok_alpha,
  output logic [7:0]   trd_data,
  output logic         trd_data_valid,
  output logic [5:0]   trd_ch
);

  localparam logic [1:0] TOK_ROW = 2'd2;

  typedef struct packed {
    logic       valid;
    logic [1:0] kind;
    logic [5:0] ch;
    logic       sop;
    logic [1:0] pair;
    logic       nwords;
    logic       ends;
    logic [1:0] code;
    logic [6:0] train_k;
    logic [3:0] alpha;
  } token_t;

  token_t token_in;
  token_t stage5_q;
  token_t stage6_q;
  token_t stage7_q;

  logic        out_valid_q;
  logic [1:0]  out_kind_q;
  logic [5:0]  out_ch_q;
  logic        out_sop_q;
  logic        out_nwords_q;
  logic        out_ends_q;
  logic [1:0]  out_code_q;
  logic [6:0]  out_train_k_q;
  logic [3:0]  out_alpha_q;
  logic [7:0]  csb_q;
  logic [8:0]  addr_q;
  logic [63:0] capture_q [4];
  logic [63:0] row_q;
  logic        tag_read_q;
  logic [5:0]  tag_ch_q;
  logic        tag_valid_q;
  logic [5:0]  tag_valid_ch_q;
  logic [7:0]  tag_data_q;

  assign token_in = '{
    valid:   tok_valid,
    kind:    tok_type,
    ch:      tok_ch,
    sop:     tok_sop,
    pair:    tok_pair,
    nwords:  tok_nwords,
    ends:    tok_final,
    code:    tok_code,
    train_k: tok_train_k,
    alpha:   tok_alpha
  };

  // ----------------------------------------------------------------------
  // Token delay, equal for every token type
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage5_q <= '0;
      stage6_q <= '0;
      stage7_q <= '0;
      out_valid_q   <= 1'b0;
      out_kind_q    <= 2'd0;
      out_ch_q      <= '0;
      out_sop_q     <= 1'b0;
      out_nwords_q  <= 1'b0;
      out_ends_q    <= 1'b0;
      out_code_q    <= 2'b00;
      out_train_k_q <= '0;
      out_alpha_q   <= 4'd1;
    end else begin
      stage5_q <= token_in;
      stage6_q <= stage5_q;
      stage7_q <= stage6_q;
      out_valid_q   <= stage7_q.valid;
      out_kind_q    <= stage7_q.kind;
      out_ch_q      <= stage7_q.ch;
      out_sop_q     <= stage7_q.sop;
      out_nwords_q  <= stage7_q.nwords;
      out_ends_q    <= stage7_q.ends;
      out_code_q    <= stage7_q.code;
      out_train_k_q <= stage7_q.train_k;
      out_alpha_q   <= stage7_q.alpha;
    end
  end

  // ----------------------------------------------------------------------
  // Data macro port 1: only the addressed pair is selected
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csb_q  <= 8'hff;
      addr_q <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        csb_q[s] <= !(tok_valid && tok_type == TOK_ROW && tok_pair == 2'(s / 2));
      end
      if (tok_valid && tok_type == TOK_ROW) begin
        addr_q <= tok_addr;
      end
    end
  end

  // Read data follows the falling edge, so it is taken at the next rising
  // edge. Each pair's capture register is clocked only in that cycle.
  for (genvar p = 0; p < 4; p++) begin : g_capture
    logic        capture;
    logic        capture_clk;
    logic [63:0] capture_r;

    assign capture = stage6_q.valid && stage6_q.kind == TOK_ROW && stage6_q.pair == 2'(p);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (capture),
      .test_enable (test_enable),
      .gclk        (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture_r <= {data_dout1[(2*p)*32 +: 32], data_dout1[(2*p+1)*32 +: 32]};
    end

    assign capture_q[p] = capture_r;
  end

  always_ff @(posedge clk) begin
    if (stage7_q.valid && stage7_q.kind == TOK_ROW) begin
      row_q <= capture_q[stage7_q.pair];
    end
  end

  // ----------------------------------------------------------------------
  // Tag macro port 1, head prefetch
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_read_q     <= 1'b0;
      tag_ch_q       <= '0;
      tag_valid_q    <= 1'b0;
      tag_valid_ch_q <= '0;
    end else begin
      tag_read_q     <= trd_en;
      tag_ch_q       <= trd_addr[9:4];
      tag_valid_q    <= tag_read_q;
      tag_valid_ch_q <= tag_ch_q;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_read_q) begin
      tag_data_q <= tag_dout1;
    end
  end

  // ----------------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------------

  assign data_csb1      = csb_q;
  assign data_addr1     = addr_q;
  assign tag_csb1       = !trd_en;
  assign tag_addr1      = trd_addr;
  assign row_data       = row_q;
  assign f_tok_valid    = out_valid_q;
  assign f_tok_type     = out_kind_q;
  assign f_tok_ch       = out_ch_q;
  assign f_tok_sop      = out_sop_q;
  assign f_tok_nwords   = out_nwords_q;
  assign f_tok_final    = out_ends_q;
  assign f_tok_code     = out_code_q;
  assign f_tok_train_k  = out_train_k_q;
  assign f_tok_alpha    = out_alpha_q;
  assign trd_data       = tag_data_q;
  assign trd_data_valid = tag_valid_q;
  assign trd_ch         = tag_valid_ch_q;

endmodule
