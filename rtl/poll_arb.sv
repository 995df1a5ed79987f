// ----------------------------------------------------------------------
// poll_arb.sv : ingress polling and selection arbiter
// ----------------------------------------------------------------------

module poll_arb #(
  parameter int CHANNELS = 64
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                core_rst_seen,

  input  logic [CHANNELS-1:0] room,
  input  logic                pav,
  input  logic                word_valid,
  input  logic                word_eop,
  input  logic                fifo_high,

  output logic [5:0]          ing_addr,
  output logic                ing_sel,
  output logic                ing_enb_n,

  output logic [5:0]          word_ch,
  output logic                word_nosel
);

  localparam int QUEUE_DEPTH   = 4;
  localparam int COUNT_BITS    = (QUEUE_DEPTH < 4) ? 2 : 3;
  localparam int HOLD_CYCLES   = 16;
  localparam int SEGMENT_WORDS = 16;

  typedef logic [CHANNELS-1:0]   vector_t;
  typedef logic [COUNT_BITS-1:0] count_t;

  // ------------------------------------------------------------------
  // Vector functions
  // ------------------------------------------------------------------

  // Requests are searched as two copies side by side, the copy masked by
  // the round-robin pointer first, so no wide select follows the search.
  typedef logic [2*CHANNELS-1:0] double_t;

  // Log-depth prefix OR: bit i is set when any bit at or below i is set.
  function automatic double_t prefix_or(input double_t x);
    double_t p;
    p = x;
    for (int step = 1; step < 2 * CHANNELS; step = step * 2) begin
      p = p | (p << step);
    end
    return p;
  endfunction

  function automatic logic [5:0] encode(input vector_t onehot);
    logic [5:0] index;
    index = 6'd0;
    for (int c = 0; c < CHANNELS; c++) begin
      index = index | (onehot[c] ? 6'(c) : 6'd0);
    end
    return index;
  endfunction

  function automatic vector_t decode(input logic [5:0] index);
    vector_t onehot;
    for (int c = 0; c < CHANNELS; c++) begin
      onehot[c] = (index == 6'(c));
    end
    return onehot;
  endfunction

  function automatic vector_t at_or_above(input logic [5:0] index);
    vector_t mask;
    for (int c = 0; c < CHANNELS; c++) begin
      mask[c] = (6'(c) >= index);
    end
    return mask;
  endfunction

  function automatic logic [5:0] next_channel(input logic [5:0] index);
    return (index == 6'(CHANNELS - 1)) ? 6'd0 : index + 6'd1;
  endfunction

  // ------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------

  vector_t    pav_q;
  vector_t    hold;
  vector_t    select_mask;
  vector_t    poll_mask;
  logic [5:0] poll_ptr;

  logic [5:0] queue_ch [QUEUE_DEPTH];
  count_t     queue_count;
  logic [3:0] word_count;

  logic       release_valid [HOLD_CYCLES];
  logic [5:0] release_ch [HOLD_CYCLES];

  logic       poll_valid_0;
  logic       poll_valid_1;
  logic       poll_valid_2;
  logic [5:0] poll_addr_1;
  logic [5:0] poll_addr_2;

  logic       running;
  logic       segment_end;
  count_t     queue_kept;

  assign running = ~core_rst_seen;

  // ------------------------------------------------------------------
  // Selection among channels with data and room
  // ------------------------------------------------------------------

  vector_t    select_req;
  double_t    select_search;
  double_t    select_prefix;
  double_t    select_first;
  vector_t    select_onehot;
  vector_t    select_mask_next;
  logic [5:0] select_ch;
  logic       select_any;
  logic       select_now;

  assign select_req    = pav_q & room & ~hold;
  assign select_search = {select_req, select_req & select_mask};
  assign select_prefix = prefix_or(select_search);
  assign select_first  = select_search & ~(select_prefix << 1);
  assign select_onehot = select_first[CHANNELS-1:0] | select_first[2*CHANNELS-1:CHANNELS];
  assign select_any    = select_prefix[2*CHANNELS-1];

  always_comb begin
    if (select_prefix[CHANNELS-1]) begin
      select_mask_next = select_prefix[CHANNELS-1:0] << 1;
    end else begin
      select_mask_next = select_prefix[2*CHANNELS-1:CHANNELS] << 1;
    end
  end

  // A segment whose last word is in the input register frees its entry in
  // the same cycle, to keep short segments back to back.
  assign select_ch  = encode(select_onehot);
  assign select_now = running & select_any & (queue_kept < count_t'(QUEUE_DEPTH));

  // ------------------------------------------------------------------
  // Poll of channels with room and no known data
  // ------------------------------------------------------------------

  vector_t    poll_req;
  double_t    poll_search;
  double_t    poll_prefix;
  double_t    poll_first;
  vector_t    poll_onehot;
  vector_t    poll_mask_next;
  logic [5:0] poll_ch;
  logic [5:0] poll_ptr_next;
  logic       poll_any;
  logic       poll_held;

  assign poll_req    = room & ~hold & ~pav_q;
  assign poll_search = {poll_req, poll_req & poll_mask};
  assign poll_prefix = prefix_or(poll_search);
  assign poll_first  = poll_search & ~(poll_prefix << 1);
  assign poll_onehot = poll_first[CHANNELS-1:0] | poll_first[2*CHANNELS-1:CHANNELS];
  assign poll_any    = poll_prefix[2*CHANNELS-1];

  always_comb begin
    if (poll_prefix[CHANNELS-1]) begin
      poll_mask_next = poll_prefix[CHANNELS-1:0] << 1;
    end else if (poll_any) begin
      poll_mask_next = poll_prefix[2*CHANNELS-1:CHANNELS] << 1;
    end else begin
      poll_mask_next = at_or_above(next_channel(poll_ptr));
    end
  end

  // With no candidate the pointer itself is polled, even if it is held.
  // The next pointer is encoded from the one-hot vector rotated by one, to
  // keep an incrementer off the decision path.
  assign poll_ch       = poll_any ? encode(poll_onehot) : poll_ptr;
  assign poll_held     = ~poll_any & hold[poll_ptr];
  assign poll_ptr_next = poll_any ? encode({poll_onehot[CHANNELS-2:0], poll_onehot[CHANNELS-1]}) : next_channel(poll_ptr);

  // ------------------------------------------------------------------
  // Segment tracking and hold release
  // ------------------------------------------------------------------

  // The word in the input register was on the pins one cycle before the
  // selection in the output register, so that selection does not own it.
  vector_t release_onehot;
  logic    word_owned;

  assign word_owned     = (queue_count != count_t'(ing_sel));
  assign segment_end    = word_valid & word_owned & (word_eop | (word_count == 4'(SEGMENT_WORDS - 1)));
  assign release_onehot = release_valid[HOLD_CYCLES-1] ? decode(release_ch[HOLD_CYCLES-1]) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count <= 4'd0;
    end else if (word_valid && word_owned) begin
      word_count <= segment_end ? 4'd0 : word_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < HOLD_CYCLES; i++) begin
        release_valid[i] <= 1'b0;
      end
    end else begin
      release_valid[0] <= segment_end;
      for (int i = 1; i < HOLD_CYCLES; i++) begin
        release_valid[i] <= release_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    release_ch[0] <= queue_ch[0];
    for (int i = 1; i < HOLD_CYCLES; i++) begin
      release_ch[i] <= release_ch[i-1];
    end
  end

  // ------------------------------------------------------------------
  // Outstanding selections
  // ------------------------------------------------------------------

  assign queue_kept = queue_count - count_t'(segment_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_kept + count_t'(select_now);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (select_now && queue_kept == count_t'(i)) begin
        queue_ch[i] <= select_ch;
      end else if (segment_end && i < QUEUE_DEPTH - 1) begin
        queue_ch[i] <= queue_ch[i+1];
      end
    end
  end

  assign word_ch    = queue_ch[0];
  assign word_nosel = ~word_owned;

  // ------------------------------------------------------------------
  // PAV, hold and round-robin pointers
  // ------------------------------------------------------------------

  // An answer counts only if the channel was not held at the poll and is
  // not held now, because a selection in between makes it stale.
  vector_t answer_onehot;
  vector_t pav_next;
  vector_t hold_next;

  assign answer_onehot = poll_valid_2 ? (decode(poll_addr_2) & ~hold) : '0;

  always_comb begin
    pav_next  = (pav_q & ~answer_onehot) | (answer_onehot & {CHANNELS{pav}});
    hold_next = hold & ~release_onehot;
    if (select_now) begin
      pav_next  = pav_next & ~select_onehot;
      hold_next = hold_next | select_onehot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pav_q <= '0;
      hold  <= '0;
    end else begin
      pav_q <= pav_next;
      hold  <= hold_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_mask <= '1;
      poll_mask   <= '1;
      poll_ptr    <= 6'd0;
    end else if (select_now) begin
      select_mask <= select_mask_next;
    end else if (running) begin
      poll_mask   <= poll_mask_next;
      poll_ptr    <= poll_ptr_next;
    end
  end

  // ------------------------------------------------------------------
  // Output register and poll answer pipeline
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ing_sel      <= 1'b0;
      ing_addr     <= 6'd0;
      ing_enb_n    <= 1'b1;
      poll_valid_0 <= 1'b0;
      poll_valid_1 <= 1'b0;
      poll_valid_2 <= 1'b0;
    end else begin
      ing_sel      <= select_now;
      ing_enb_n    <= ~running | fifo_high;
      poll_valid_0 <= running & ~select_now & ~poll_held;
      poll_valid_1 <= poll_valid_0;
      poll_valid_2 <= poll_valid_1;
      if (!running) begin
        ing_addr <= 6'd0;
      end else if (select_now) begin
        ing_addr <= select_ch;
      end else begin
        ing_addr <= poll_ch;
      end
    end
  end

  always_ff @(posedge clk) begin
    poll_addr_1 <= ing_addr;
    poll_addr_2 <= poll_addr_1;
  end

endmodule
