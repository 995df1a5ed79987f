// ----------------------------------------------------------------------
// tag_limit.sv : FIFO manager overflow and tag rules under the hold
// ----------------------------------------------------------------------

// The FIFO manager is taken alone. One channel, any of the built ones, is
// watched, and the inputs that concern it keep to what the rest of the block
// guarantees:
//   - its watermark is a legal one, 48 words or less,
//   - the scheduler reads only what is stored, one row (two words) and one tag
//     at most per cycle, and its pointers are 0 after a core reset,
//   - its words come in segments that end at EOP or at the 16th word,
//   - a segment starts only after the room flag of the channel was 1 in a
//     cycle at least three cycles after the end of the previous segment,
//     because the hold covers the room flag path (specification, section 4),
//   - after a core reset one segment may arrive without such a room flag,
//     since the selection in progress is still served,
//   - the ingress FIFO delivers no word after the first cycle of an ingress
//     reset, and a core reset lasts two cycles or more,
//   - the ingress FIFO's read register gives the channel both as a number
//     and one-hot,
//   - the core sees an ingress reset for longer than the EOP-abort walk, as the
//     minimum reset length ensures (specification, section 2).
// The other channels take any input.

module tag_limit_check #(
  parameter int CHANNELS = 64
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic                  fifo_valid,
  input logic                  fifo_eop,
  input logic                  ing_rst_seen,
  input logic                  walk_active,
  input logic                  word,
  input logic [5:0]            ch,
  input logic [5:0]            fifo_ch,
  input logic [CHANNELS-1:0]   fifo_ch_onehot,
  input logic                  overflow,
  input logic                  tag_same,
  input logic [CHANNELS-1:0]   tag_pending,
  input logic                  room_off,
  input logic [CHANNELS*7-1:0] wr_all,
  input logic [CHANNELS*5-1:0] tag_wr_all,
  input logic [CHANNELS*7-1:0] rd_all,
  input logic [CHANNELS*5-1:0] tag_rd_all,
  input logic [CHANNELS*6-1:0] wm_all,
  input logic [CHANNELS-1:0]   room_all,
  input logic [CHANNELS-1:0]   open_q
);

  // ------------------------------------------------------------------
  // Channel of the ingress FIFO's word
  // ------------------------------------------------------------------

  always_comb begin
    assume (fifo_ch_onehot == (({1'b0, fifo_ch} < 7'(CHANNELS)) ? (CHANNELS'(1) << fifo_ch) : '0));
  end

  // ------------------------------------------------------------------
  // Watched channel
  // ------------------------------------------------------------------

  // a register with no reset and no change keeps its arbitrary start value
  logic [5:0] watched;

  always_ff @(posedge clk) begin
    watched <= watched;
  end

  logic [6:0] wr;
  logic [4:0] tag_wr;
  logic [6:0] rd;
  logic [4:0] tag_rd;
  logic [5:0] wm;
  logic       room;
  logic       pending;
  logic       open;

  always_comb begin
    wr      = 7'd0;
    tag_wr  = 5'd0;
    rd      = 7'd0;
    tag_rd  = 5'd0;
    wm      = 6'd0;
    room    = 1'b0;
    pending = 1'b0;
    open    = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (watched == 6'(c)) begin
        wr      = wr_all[c*7 +: 7];
        tag_wr  = tag_wr_all[c*5 +: 5];
        rd      = rd_all[c*7 +: 7];
        tag_rd  = tag_rd_all[c*5 +: 5];
        wm      = wm_all[c*6 +: 6];
        room    = room_all[c];
        pending = tag_pending[c];
        open    = open_q[c];
      end
    end
  end

  // ------------------------------------------------------------------
  // Segments and room of the watched channel
  // ------------------------------------------------------------------

  logic       first = 1'b1;
  logic       reset_seen = 1'b0;
  logic       rst_n_q;
  logic       rst_n_q2;
  logic       ing_rst_seen_q;
  logic       walk_q = 1'b0;
  logic       walk_q2 = 1'b0;
  logic [6:0] wr_q;
  logic [4:0] tag_wr_q;
  logic [6:0] rd_q;
  logic [4:0] tag_rd_q;
  logic [3:0] seg_words;
  logic       granted;
  logic [1:0] blind;
  logic       own_word;
  logic       seg_end;

  assign own_word = word && ch == watched;
  assign seg_end  = own_word && (fifo_eop || seg_words == 4'd15);

  always_ff @(posedge clk) begin
    first          <= 1'b0;
    rst_n_q        <= rst_n;
    rst_n_q2       <= rst_n_q | first;
    ing_rst_seen_q <= ing_rst_seen;
    walk_q         <= walk_active && !first;
    walk_q2        <= walk_q;
    wr_q           <= wr;
    tag_wr_q       <= tag_wr;
    rd_q           <= rd;
    tag_rd_q       <= tag_rd;
    if (!rst_n) begin
      reset_seen <= 1'b1;
      seg_words  <= 4'd0;
      granted    <= 1'b1;
      blind      <= 2'd0;
    end else if (ing_rst_seen) begin
      seg_words <= 4'd0;
      granted   <= 1'b0;
      blind     <= 2'd0;
    end else if (own_word) begin
      granted <= 1'b0;
      if (seg_end) begin
        seg_words <= 4'd0;
        blind     <= 2'd2;
      end else begin
        seg_words <= seg_words + 4'd1;
      end
    end else if (blind != 2'd0) begin
      blind <= blind - 2'd1;
    end else if (seg_words == 4'd0 && room) begin
      granted <= 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Inputs
  // ------------------------------------------------------------------

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
    assume ({1'b0, watched} < 7'(CHANNELS));
    if (!first && !rst_n_q && rst_n_q2) begin
      assume (!rst_n);
    end
    assume (wm <= 6'd48);
    if (!first && !rst_n_q) begin
      assume (rd == 7'd0);
      assume (tag_rd == 5'd0);
    end else if (!first && rst_n) begin
      assume (rd[0] == 1'b0);
      assume (rd - rd_q <= 7'd2);
      assume (rd - rd_q <= wr_q - rd_q);
      assume (tag_rd - tag_rd_q <= 5'd1);
      assume (tag_rd - tag_rd_q <= tag_wr_q - tag_rd_q);
    end
    if (!first && ing_rst_seen && ing_rst_seen_q) begin
      assume (!fifo_valid);
    end
    if (reset_seen && (walk_active || walk_q || walk_q2)) begin
      assume (ing_rst_seen);
    end
    if (rst_n && own_word && seg_words == 4'd0) begin
      assume (granted);
    end
  end

  // ------------------------------------------------------------------
  // Properties
  // ------------------------------------------------------------------

  always_comb begin
    if (reset_seen && rst_n) begin
      // rule 4 never applies
      assert (!(own_word && overflow));
      // no word follows a tag of its own channel in the next cycle
      assert (!(own_word && tag_same));
      // a room flag computed with a tag of the channel pending falls in the blind window
      if (pending && !room_off) begin
        assert (blind != 2'd0);
      end
    end
  end

  // ------------------------------------------------------------------
  // Invariants that carry the proof
  // ------------------------------------------------------------------

  // Tags in use count the one being written. A granted channel holds at most
  // 47 words and 14 tags, a segment adds one word per word, and its end adds
  // the tag and the pad, or a filler closes the open packet.
  logic [5:0] tags;
  logic [6:0] fill;

  assign tags = {1'b0, tag_wr - tag_rd} + {5'd0, pending};
  assign fill = wr - rd;

  always_comb begin
    if (reset_seen && rst_n && !first && rst_n_q) begin
      assert (fill <= 7'd64);
      assert (tags <= 6'd15);
      if (seg_words == 4'd0 && granted) begin
        assert (tags <= 6'd14);
        assert (fill <= 7'd47);
      end
      if (seg_words != 4'd0) begin
        assert (tags <= 6'd14);
        assert (fill <= 7'd47 + {3'd0, seg_words});
      end
      if (open) begin
        assert (tags <= 6'd14);
        assert (fill <= 7'd63);
      end
    end
  end

endmodule

bind fifo_mgr tag_limit_check #(.CHANNELS(CHANNELS)) u_tag_limit_check (.*);
