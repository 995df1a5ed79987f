// ----------------------------------------------------------------------
// ing_fifo.sv : ingress to core word FIFO, Gray pointers
// ----------------------------------------------------------------------

module ing_fifo (
  // write side (ing_clk)
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_core_rst_seen,
  input  logic        wr_valid,
  input  logic [31:0] wr_data,
  input  logic [5:0]  wr_ch,
  input  logic        wr_sop,
  input  logic        wr_eop,
  input  logic [1:0]  wr_mod,
  input  logic        wr_err,
  input  logic        wr_perr,
  input  logic        wr_nosel,
  output logic        wr_high,

  // read side (core_clk)
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_ing_rst_seen,
  input  logic        rd_stall,
  output logic        rd_valid,
  output logic [31:0] rd_data,
  output logic [5:0]  rd_ch,
  output logic [63:0] rd_ch_onehot,
  output logic        rd_sop,
  output logic        rd_eop,
  output logic [1:0]  rd_mod,
  output logic        rd_err,
  output logic        rd_perr,
  output logic        rd_nosel
);

  localparam int DEPTH      = 16;
  localparam int HIGH_LEVEL = 12;
  localparam int WIDTH      = 45;

  function automatic logic [4:0] to_gray(input logic [4:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];

  logic [4:0] wr_ptr;
  logic [4:0] wr_gray;
  logic [4:0] wr_gray_sync;
  logic [4:0] rd_ptr;
  logic [4:0] rd_gray;
  logic [4:0] rd_gray_sync;

  // ------------------------------------------------------------------
  // Pointer synchronizers
  // ------------------------------------------------------------------

  for (genvar i = 0; i < 5; i++) begin : g_ptr_sync
    sync_cell u_wr_sync (
      .clk (rd_clk),
      .d   (wr_gray[i]),
      .q   (wr_gray_sync[i])
    );
    sync_cell u_rd_sync (
      .clk (wr_clk),
      .d   (rd_gray[i]),
      .q   (rd_gray_sync[i])
    );
  end

  // ------------------------------------------------------------------
  // Write side
  // ------------------------------------------------------------------

  logic [4:0] wr_level;
  logic       wr_full;
  logic       wr_push;
  logic [4:0] wr_ptr_next;

  assign wr_level    = wr_ptr - from_gray(rd_gray_sync);
  assign wr_full     = wr_level[4];
  assign wr_high     = wr_level >= 5'(HIGH_LEVEL);
  assign wr_push     = wr_valid & ~wr_full;
  assign wr_ptr_next = wr_ptr + 5'd1;

  // The write pointer is cleared only while the core is in reset as well,
  // because the core samples it during a reset of this domain alone.
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n && wr_core_rst_seen) begin
      wr_ptr  <= 5'd0;
      wr_gray <= 5'd0;
    end else if (wr_push) begin
      wr_ptr  <= wr_ptr_next;
      wr_gray <= to_gray(wr_ptr_next);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      storage[wr_ptr[3:0]] <= {wr_nosel, wr_perr, wr_err, wr_mod, wr_eop, wr_sop, wr_ch, wr_data};
    end
  end

  // ------------------------------------------------------------------
  // Read side
  // ------------------------------------------------------------------

  logic             rd_flush;
  logic             rd_pop;
  logic [4:0]       rd_ptr_next;
  logic [WIDTH-1:0] rd_entry;
  logic [WIDTH-1:0] rd_next;
  logic [63:0]      rd_entry_onehot;

  assign rd_flush    = ~rd_rst_n | rd_ing_rst_seen;
  assign rd_pop      = ~rd_flush & ~rd_stall & (rd_gray != wr_gray_sync);
  assign rd_ptr_next = rd_ptr + 5'd1;

  // Either reset alone flushes by following the synchronized write pointer.
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n && rd_ing_rst_seen) begin
      rd_ptr  <= 5'd0;
      rd_gray <= 5'd0;
    end else if (rd_flush) begin
      rd_ptr  <= from_gray(wr_gray_sync);
      rd_gray <= wr_gray_sync;
    end else if (rd_pop) begin
      rd_ptr  <= rd_ptr_next;
      rd_gray <= to_gray(rd_ptr_next);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= rd_pop;
    end
  end

  assign rd_next = storage[rd_ptr[3:0]];

  // The channel is also held decoded, which takes the decoder off the
  // channel FIFO's one-cycle update path.
  always_ff @(posedge rd_clk) begin
    if (rd_pop) begin
      rd_entry        <= rd_next;
      rd_entry_onehot <= 64'd1 << rd_next[37:32];
    end
  end

  assign {rd_nosel, rd_perr, rd_err, rd_mod, rd_eop, rd_sop, rd_ch, rd_data} = rd_entry;
  assign rd_ch_onehot = rd_entry_onehot;

endmodule
