// ----------------------------------------------------------------------
// fifo_mgr.sv : per-channel FIFO write side and room flags
// ----------------------------------------------------------------------

module fifo_mgr #(
  parameter int CHANNELS = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  fifo_valid,
  input  logic [31:0]           fifo_data,
  input  logic [5:0]            fifo_ch,
  input  logic [CHANNELS-1:0]   fifo_ch_onehot,
  input  logic                  fifo_sop,
  input  logic                  fifo_eop,
  input  logic [1:0]            fifo_mod,
  input  logic                  fifo_err,
  input  logic                  fifo_perr,
  input  logic                  fifo_nosel,
  output logic                  fifo_stall,
  input  logic                  ing_rst_seen,

  input  logic [CHANNELS*7-1:0] rd_all,
  input  logic [CHANNELS*5-1:0] tag_rd_all,
  input  logic [CHANNELS*6-1:0] wm_all,

  output logic [CHANNELS*7-1:0] wr_all,
  output logic [CHANNELS*5-1:0] tag_wr_all,
  output logic [CHANNELS-1:0]   room_all,

  output logic [7:0]            dwr_en,
  output logic [8:0]            dwr_addr,
  output logic [31:0]           dwr_data,
  output logic                  twr_en,
  output logic [9:0]            twr_addr,
  output logic [7:0]            twr_data,
  output logic                  tag_ev_valid,
  output logic [5:0]            tag_ev_ch,
  output logic [7:0]            tag_ev_byte,

  output logic                  ev_parity,
  output logic                  ev_errpkt,
  output logic                  ev_overflow,
  output logic                  ev_proto
);

  typedef logic [CHANNELS-1:0] vector_t;

  localparam logic [1:0] CODE_FULL    = 2'b00;
  localparam logic [1:0] CODE_PARTIAL = 2'b01;
  localparam logic [1:0] CODE_ABORT   = 2'b10;

  function automatic vector_t decode(input logic [5:0] index);
    vector_t onehot;
    for (int c = 0; c < CHANNELS; c++) begin
      onehot[c] = (index == 6'(c));
    end
    return onehot;
  endfunction

  // ------------------------------------------------------------------
  // Per-channel state
  // ------------------------------------------------------------------

  logic [6:0] wr_q [CHANNELS];
  logic [4:0] tag_wr_q [CHANNELS];
  vector_t    open_q;
  vector_t    drop_q;
  vector_t    err_q;

  logic [6:0] rd [CHANNELS];
  logic [4:0] tag_rd [CHANNELS];
  logic [5:0] wm [CHANNELS];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_pack
    assign rd[c]                = rd_all[c*7 +: 7];
    assign tag_rd[c]            = tag_rd_all[c*5 +: 5];
    assign wm[c]                = wm_all[c*6 +: 6];
    assign wr_all[c*7 +: 7]     = wr_q[c];
    assign tag_wr_all[c*5 +: 5] = tag_wr_q[c];
  end

  // ------------------------------------------------------------------
  // Fill and tag levels
  // ------------------------------------------------------------------

  logic [6:0] fill [CHANNELS];
  logic [4:0] tags_used [CHANNELS];
  vector_t    tag_pending;
  vector_t    fill_61;
  vector_t    fill_62;
  vector_t    fill_63;
  vector_t    tags_14;
  vector_t    tags_15;

  assign tag_pending = tag_ev_valid ? decode(tag_ev_ch) : '0;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_level
    assign fill[c]      = wr_q[c] - rd[c];
    assign tags_used[c] = tag_wr_q[c] - tag_rd[c];
    assign tags_14[c]   = tags_used[c] >= 5'd14;
    assign tags_15[c]   = tags_used[c] >= 5'd15;
  end

  // Fill flags are registered to shorten the word path. The word path adds
  // the advance of the previous entry, and a read pointer one cycle old
  // only makes the check stricter.
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      fill_61[c] <= fill[c] >= 7'd61;
      fill_62[c] <= fill[c] >= 7'd62;
      fill_63[c] <= fill[c] >= 7'd63;
    end
  end

  // ------------------------------------------------------------------
  // EOP-abort walk after an ingress reset
  // ------------------------------------------------------------------

  logic       walk_active;
  logic       walk_done;
  logic [5:0] walk_ch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_done   <= 1'b0;
      walk_ch     <= 6'd0;
    end else if (walk_active) begin
      walk_ch <= walk_ch + 6'd1;
      if (walk_ch == 6'(CHANNELS - 1)) begin
        walk_active <= 1'b0;
        walk_done   <= 1'b1;
      end
    end else if (ing_rst_seen && !walk_done) begin
      walk_active <= 1'b1;
      walk_ch     <= 6'd0;
    end else if (!ing_rst_seen) begin
      walk_done <= 1'b0;
    end
  end

  assign fifo_stall = walk_active;

  // ------------------------------------------------------------------
  // Entry lookup
  // ------------------------------------------------------------------

  logic       word;
  logic [5:0] ch;
  vector_t    ch_onehot;
  logic       open_c;
  logic       drop_c;
  logic       err_c;
  logic [6:0] wr_c;
  logic [4:0] tag_wr_c;
  logic       fill_61_c;
  logic       fill_62_c;
  logic       fill_63_c;
  logic       tags_14_c;
  logic       tags_15_c;

  assign word      = fifo_valid & ~fifo_nosel & ~walk_active;
  assign ch        = walk_active ? walk_ch : fifo_ch;
  assign ch_onehot = walk_active ? decode(walk_ch) : fifo_ch_onehot;

  always_comb begin
    open_c    = 1'b0;
    drop_c    = 1'b0;
    err_c     = 1'b0;
    wr_c      = 7'd0;
    tag_wr_c  = 5'd0;
    fill_61_c = 1'b0;
    fill_62_c = 1'b0;
    fill_63_c = 1'b0;
    tags_14_c = 1'b0;
    tags_15_c = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      open_c    = open_c    | (ch_onehot[c] & open_q[c]);
      drop_c    = drop_c    | (ch_onehot[c] & drop_q[c]);
      err_c     = err_c     | (ch_onehot[c] & err_q[c]);
      wr_c      = wr_c      | (ch_onehot[c] ? wr_q[c] : 7'd0);
      tag_wr_c  = tag_wr_c  | (ch_onehot[c] ? tag_wr_q[c] : 5'd0);
      fill_61_c = fill_61_c | (ch_onehot[c] & fill_61[c]);
      fill_62_c = fill_62_c | (ch_onehot[c] & fill_62[c]);
      fill_63_c = fill_63_c | (ch_onehot[c] & fill_63[c]);
      tags_14_c = tags_14_c | (ch_onehot[c] & tags_14[c]);
      tags_15_c = tags_15_c | (ch_onehot[c] & tags_15[c]);
    end
  end

  // previous entry of the same channel, not yet in the levels
  logic       last_advance;
  logic       last_two;
  logic [5:0] last_ch;
  logic       fill_same;
  logic       tag_same;
  logic       fill_full;
  logic       tags_full;
  logic [3:0] tag_ptr;

  assign fill_same = last_advance & (last_ch == ch);
  assign tag_same  = tag_ev_valid & (tag_ev_ch == ch);
  assign fill_full = fill_same ? (last_two ? fill_61_c : fill_62_c) : fill_63_c;
  assign tags_full = tag_same ? tags_14_c : tags_15_c;
  assign tag_ptr   = tag_wr_c[3:0] + (tag_same ? 4'd1 : 4'd0);

  // ------------------------------------------------------------------
  // Word rules
  // ------------------------------------------------------------------

  logic       discard;
  logic       proto;
  logic       accept;
  logic       merge;
  logic       overflow;
  logic       store;
  logic       filler;
  logic       close;
  logic       advance;
  logic       errored;
  logic [6:0] wr_next;
  logic [1:0] code;

  assign discard  = drop_c & ~fifo_sop;
  assign proto    = word & ~drop_c & ~open_c & ~fifo_sop;
  assign accept   = word & ~discard & ~proto;
  assign merge    = open_c & fifo_sop;
  assign overflow = accept & (fill_full | (fifo_eop & tags_full));
  assign store    = accept & ~overflow;

  // A filler closes a packet that has words stored. A packet whose first
  // word overflows has nothing to close and is only dropped.
  assign filler  = open_c & (overflow | walk_active);
  assign close   = filler | (store & fifo_eop);
  assign advance = store | filler;
  assign errored = err_c | merge | fifo_perr | fifo_err;
  assign wr_next = (close ? (wr_c | 7'd1) : wr_c) + 7'd1;

  always_comb begin
    if (filler || errored) begin
      code = CODE_ABORT;
    end else if (fifo_mod != 2'd0) begin
      code = CODE_PARTIAL;
    end else begin
      code = CODE_FULL;
    end
  end

  // ------------------------------------------------------------------
  // Channel update
  // ------------------------------------------------------------------

  vector_t update;

  assign update = (word | walk_active) ? ch_onehot : '0;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!rst_n) begin
        wr_q[c]   <= 7'd0;
        open_q[c] <= 1'b0;
        drop_q[c] <= 1'b0;
        err_q[c]  <= 1'b0;
      end else if (update[c]) begin
        if (advance) begin
          wr_q[c] <= wr_next;
        end
        if (filler || overflow || proto) begin
          open_q[c] <= 1'b0;
          drop_q[c] <= 1'b1;
          err_q[c]  <= 1'b0;
        end else if (store) begin
          open_q[c] <= ~fifo_eop;
          drop_q[c] <= 1'b0;
          err_q[c]  <= ~fifo_eop & (err_c | merge | fifo_perr);
        end
      end
    end
  end

  // tag pointers advance one cycle after the tag, with its event
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!rst_n) begin
        tag_wr_q[c] <= 5'd0;
      end else if (tag_pending[c]) begin
        tag_wr_q[c] <= tag_wr_q[c] + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_advance <= 1'b0;
    end else begin
      last_advance <= advance;
    end
  end

  always_ff @(posedge clk) begin
    last_ch  <= ch;
    last_two <= close & ~wr_c[0];
  end

  // ------------------------------------------------------------------
  // SRAM writes and events
  // ------------------------------------------------------------------

  logic [31:0] word_data;

  // A partial last word carries its valid byte count in its unused byte 0.
  always_comb begin
    word_data = fifo_data;
    if (filler) begin
      word_data = 32'h0;
    end else if (fifo_eop && fifo_mod != 2'd0) begin
      word_data[7:0] = 8'd4 - 8'(fifo_mod);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dwr_en      <= 8'h00;
      twr_en      <= 1'b0;
      ev_parity   <= 1'b0;
      ev_errpkt   <= 1'b0;
      ev_overflow <= 1'b0;
      ev_proto    <= 1'b0;
    end else begin
      dwr_en      <= advance ? (8'h01 << {ch[5:4], wr_c[0]}) : 8'h00;
      twr_en      <= close;
      ev_parity   <= fifo_valid & fifo_perr;
      ev_errpkt   <= store & fifo_eop & errored;
      ev_overflow <= overflow;
      ev_proto    <= proto | (fifo_valid & fifo_nosel);
    end
  end

  always_ff @(posedge clk) begin
    dwr_addr <= {ch[3:0], wr_c[5:1]};
    dwr_data <= word_data;
    twr_addr <= {ch, tag_ptr};
    twr_data <= {code, wr_c[5:0]};
  end

  assign tag_ev_valid = twr_en;
  assign tag_ev_ch    = twr_addr[9:4];
  assign tag_ev_byte  = twr_data;

  // ------------------------------------------------------------------
  // Room flags
  // ------------------------------------------------------------------

  // A watermark of 1 to 3 words counts as 4, so a packet that opens inside
  // a segment can always add the words that complete its block.
  logic                room_off;
  logic [CHANNELS-1:0] room_fill;

  assign room_off = ing_rst_seen | walk_active;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      room_fill[c] = (fill[c] < {1'b0, wm[c]}) | ((wm[c] != 6'd0) & (fill[c] < 7'd4));
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!rst_n || room_off) begin
        room_all[c] <= 1'b0;
      end else begin
        room_all[c] <= room_fill[c] & ~(tag_pending[c] ? tags_14[c] : tags_15[c]);
      end
    end
  end

endmodule
