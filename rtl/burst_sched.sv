// ----------------------------------------------------------------------
// burst_sched.sv : egress eligibility, round robin and burst sequencer
// ----------------------------------------------------------------------

module burst_sched #(
  parameter int CHANNELS = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [CHANNELS*7-1:0] wr_all,
  input  logic [CHANNELS*5-1:0] tag_wr_all,
  input  logic                  tag_ev_valid,
  input  logic [5:0]            tag_ev_ch,
  input  logic [7:0]            tag_ev_byte,
  input  logic [CHANNELS*8-1:0] credit_all,
  input  logic                  fresh_valid,
  input  logic [CHANNELS-1:0]   fresh,
  input  logic                  in_sync,
  input  logic                  dip2_now,
  input  logic [8:0]            slots_to_dip2,
  input  logic [15:0]           data_max_t,
  input  logic [3:0]            alpha,
  input  logic [7:0]            trd_data,
  input  logic                  trd_data_valid,
  input  logic [5:0]            trd_ch,
  output logic [CHANNELS*7-1:0] rd_all,
  output logic [CHANNELS*5-1:0] tag_rd_all,
  output logic                  charge_valid,
  output logic [5:0]            charge_ch,
  output logic                  tok_valid,
  output logic [1:0]            tok_type,
  output logic [5:0]            tok_ch,
  output logic                  tok_sop,
  output logic [1:0]            tok_pair,
  output logic [8:0]            tok_addr,
  output logic                  tok_nwords,
  output logic                  tok_final,
  output logic [1:0]            tok_code,
  output logic [6:0]            tok_train_k,
  output logic [3:0]            tok_alpha,
  output logic                  trd_en,
  output logic [9:0]            trd_addr
);

  localparam logic [1:0] TOK_IDLE  = 2'd0;
  localparam logic [1:0] TOK_CTRL  = 2'd1;
  localparam logic [1:0] TOK_ROW   = 2'd2;
  localparam logic [1:0] TOK_TRAIN = 2'd3;

  typedef struct packed {
    logic       ok;
    logic       ends;
    logic [1:0] offset;
    logic [1:0] code;
  } block_check_t;

  // Next block of a channel from base index: data present, packet end within 4 words
  function automatic block_check_t check_block(
    input logic [6:0] wr,
    input logic [6:0] base,
    input logic [4:0] used,
    input logic       head_ok,
    input logic [7:0] head
  );
    logic [6:0]   fill;
    logic [5:0]   offset;
    logic         near;
    block_check_t result;

    fill          = wr - base;
    offset        = head[5:0] - base[5:0];
    near          = head_ok && (offset < 6'd4);
    result.ok     = (head_ok || used == 5'd0) && (near ? (fill > {5'd0, offset[1:0]}) : (fill >= 7'd4));
    result.ends   = near;
    result.offset = offset[1:0];
    result.code   = head[7:6];
    return result;
  endfunction

  // ----------------------------------------------------------------------
  // Per-channel state
  // ----------------------------------------------------------------------

  logic [6:0]          rd_q       [CHANNELS];
  logic [4:0]          tag_rd_q   [CHANNELS];
  logic [7:0]          head_q     [CHANNELS];
  logic [CHANNELS-1:0] head_valid_q;
  logic [CHANNELS-1:0] sop_next_q;
  logic [CHANNELS-1:0] elig_q;
  logic [CHANNELS-1:0] has_data_q;
  logic [CHANNELS-1:0] fresh_pending_q;

  logic [6:0]          fill       [CHANNELS];
  logic [4:0]          tags_used  [CHANNELS];
  logic [CHANNELS-1:0] credit_nz;
  logic [CHANNELS-1:0] has_data;
  logic [CHANNELS-1:0] masked;
  logic [CHANNELS-1:0] consume_now;
  logic [CHANNELS-1:0] write_through;

  // ----------------------------------------------------------------------
  // Sequencer state
  // ----------------------------------------------------------------------

  logic         active_q;
  logic [5:0]   act_ch_q;
  logic [CHANNELS-1:0] act_onehot_q;
  logic [6:0]   act_rd_q;
  logic [4:0]   act_tag_rd_q;
  logic         row2_q;
  logic         blk_ends_q;
  logic         blk_nwords_q;
  logic [1:0]   blk_code_q;
  logic [2:0]   blocks_q;
  logic         from_offer_q;
  logic         cut_q;
  logic         cut_fresh_q;

  logic         training_q;
  logic [6:0]   train_k_q;
  logic [6:0]   train_last_q;
  logic [3:0]   train_alpha_q;

  logic         offer_valid_q;
  logic [5:0]   offer_ch_q;
  logic [CHANNELS-1:0] offer_onehot_q;
  logic         offer_fresh_q;
  logic [5:0]   rr_ptr_q;
  logic         stale_q;
  logic         ctrl_prev_q;

  block_check_t act_check_q;
  block_check_t offer_check_q;

  // row events, applied to the per-channel state one cycle after the decision
  logic         ev_valid_q;
  logic [5:0]   ev_ch_q;
  logic [CHANNELS-1:0] ev_onehot_q;
  logic [6:0]   ev_rd_q;
  logic [6:0]   ev_old_rd_q;
  logic         ev_charge_q;
  logic         ev_consume_q;
  logic         ev_sop_q;
  logic [4:0]   ev_tag_rd_q;
  logic         evd_valid_q;
  logic [CHANNELS-1:0] evd_onehot_q;
  logic [6:0]   evd_old_rd_q;

  logic         trd_en_q;
  logic [9:0]   trd_addr_q;

  // training timing
  logic [3:0]   alpha_eff_q;
  logic [6:0]   t_train_q;
  logic [2:0]   since_dip2_q;
  logic [11:0]  period_cnt_q;
  logic [11:0]  period_q;
  logic [12:0]  lead_q;
  logic [15:0]  threshold_q;
  logic [15:0]  train_count_q;
  logic         due_q;

  // token register
  logic         tok_valid_q;
  logic [1:0]   tok_type_q;
  logic [5:0]   tok_ch_q;
  logic         tok_sop_q;
  logic [1:0]   tok_pair_q;
  logic [8:0]   tok_addr_q;
  logic         tok_nwords_q;
  logic         tok_final_q;
  logic [1:0]   tok_code_q;
  logic [6:0]   tok_train_k_q;
  logic [3:0]   tok_alpha_q;

  // ----------------------------------------------------------------------
  // Per-channel fill, data and eligibility
  // ----------------------------------------------------------------------

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      fill[c]        = wr_all[c*7 +: 7] - rd_q[c];
      tags_used[c]   = tag_wr_all[c*5 +: 5] - tag_rd_q[c];
      credit_nz[c]   = credit_all[c*8 +: 8] != 8'd0;
      has_data[c]    = (tags_used[c] == 5'd0 || head_valid_q[c]) && (fill[c] >= 7'd4 || tags_used[c] != 5'd0);
      masked[c]      = (active_q && act_onehot_q[c]) || (ev_valid_q && ev_onehot_q[c]);
      consume_now[c] = ev_valid_q && ev_consume_q && ev_onehot_q[c];
      write_through[c] = tag_ev_valid && tag_ev_ch == 6'(c) &&
                         (tags_used[c] == 5'd0 || (tags_used[c] == 5'd1 && consume_now[c]));
    end
  end

  // ----------------------------------------------------------------------
  // Offer: round robin over eligible channels, fresh ones first
  // ----------------------------------------------------------------------

  // Lowest set bit of requests at or after the pointer, else lowest set bit
  function automatic logic [CHANNELS-1:0] round_robin(
    input logic [CHANNELS-1:0] requests,
    input logic [5:0]          pointer
  );
    logic [CHANNELS-1:0] upper;
    logic [CHANNELS-1:0] pool;
    logic [CHANNELS-1:0] seen;

    for (int c = 0; c < CHANNELS; c++) begin
      upper[c] = requests[c] && (6'(c) >= pointer);
    end
    pool = (upper != '0) ? upper : requests;

    // inclusive prefix OR in log steps
    seen = pool;
    for (int step = 1; step < CHANNELS; step = step * 2) begin
      seen = seen | (seen << step);
    end
    return pool & ~(seen << 1);
  endfunction

  function automatic logic [5:0] encode(input logic [CHANNELS-1:0] onehot);
    logic [5:0] index;

    index = 6'd0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (onehot[c]) begin
        index = index | 6'(c);
      end
    end
    return index;
  endfunction

  logic [CHANNELS-1:0] fresh_elig;
  logic                fresh_elig_any;
  logic [CHANNELS-1:0] pick_fresh;
  logic [CHANNELS-1:0] pick_any;
  logic                pick_valid;
  logic [CHANNELS-1:0] pick_onehot;

  // Both picks run side by side. The fresh one wins when it has a request.
  // The offer is held one-hot as well as by number, and names channel 0
  // when there is no request.
  always_comb begin
    fresh_elig     = elig_q & fresh_pending_q;
    fresh_elig_any = fresh_elig != '0;
    pick_fresh     = round_robin(fresh_elig, rr_ptr_q);
    pick_any       = round_robin(elig_q, rr_ptr_q);
    pick_valid     = elig_q != '0;
    pick_onehot    = fresh_elig_any ? pick_fresh : pick_any;
    pick_onehot[0] = pick_onehot[0] | !pick_valid;
  end

  // ----------------------------------------------------------------------
  // Block look-ahead for the active channel and for the offered channel
  // ----------------------------------------------------------------------

  logic [6:0]   act_base;
  logic [6:0]   act_wr;
  logic [4:0]   act_used;
  logic         act_head_valid;
  logic [7:0]   act_head;
  logic         act_through;
  logic         act_credit_nz;
  logic         act_fresh_bit;
  logic [6:0]   offer_rd;
  logic [6:0]   offer_wr;
  logic [4:0]   offer_used;
  logic [4:0]   offer_tag_rd;
  logic         offer_head_valid;
  logic [7:0]   offer_head;
  logic         offer_through;
  logic         offer_credit_nz;
  logic         offer_has_data;
  logic         offer_sop_next;
  logic         offer_in_event;
  block_check_t act_check;
  block_check_t offer_check;

  // Per-channel values of the active and the offered channel, selected by
  // their one-hot registers
  always_comb begin
    act_wr           = '0;
    act_used         = '0;
    act_head_valid   = 1'b0;
    act_head         = '0;
    act_through      = 1'b0;
    act_credit_nz    = 1'b0;
    act_fresh_bit    = 1'b0;
    offer_rd         = '0;
    offer_wr         = '0;
    offer_used       = '0;
    offer_tag_rd     = '0;
    offer_head_valid = 1'b0;
    offer_head       = '0;
    offer_through    = 1'b0;
    offer_credit_nz  = 1'b0;
    offer_has_data   = 1'b0;
    offer_sop_next   = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      act_wr           = act_wr           | ({7{act_onehot_q[c]}} & wr_all[c*7 +: 7]);
      act_used         = act_used         | ({5{act_onehot_q[c]}} & tags_used[c]);
      act_head_valid   = act_head_valid   | (act_onehot_q[c] & head_valid_q[c]);
      act_head         = act_head         | ({8{act_onehot_q[c]}} & head_q[c]);
      act_through      = act_through      | (act_onehot_q[c] & write_through[c]);
      act_credit_nz    = act_credit_nz    | (act_onehot_q[c] & credit_nz[c]);
      act_fresh_bit    = act_fresh_bit    | (act_onehot_q[c] & fresh[c]);
      offer_rd         = offer_rd         | ({7{offer_onehot_q[c]}} & rd_q[c]);
      offer_wr         = offer_wr         | ({7{offer_onehot_q[c]}} & wr_all[c*7 +: 7]);
      offer_used       = offer_used       | ({5{offer_onehot_q[c]}} & tags_used[c]);
      offer_tag_rd     = offer_tag_rd     | ({5{offer_onehot_q[c]}} & tag_rd_q[c]);
      offer_head_valid = offer_head_valid | (offer_onehot_q[c] & head_valid_q[c]);
      offer_head       = offer_head       | ({8{offer_onehot_q[c]}} & head_q[c]);
      offer_through    = offer_through    | (offer_onehot_q[c] & write_through[c]);
      offer_credit_nz  = offer_credit_nz  | (offer_onehot_q[c] & credit_nz[c]);
      offer_has_data   = offer_has_data   | (offer_onehot_q[c] & has_data_q[c]);
      offer_sop_next   = offer_sop_next   | (offer_onehot_q[c] & sop_next_q[c]);
    end
    offer_in_event = ev_valid_q && ((ev_onehot_q & offer_onehot_q) != '0);
  end

  // The tag being written through is taken at once, because the write pointer
  // can already cover the word that it ends.
  always_comb begin
    act_base    = row2_q ? act_rd_q + 7'd2 : act_rd_q;
    act_check   = check_block(act_wr, act_base, act_used, act_head_valid || act_through,
                              act_through ? tag_ev_byte : act_head);
    offer_check = check_block(offer_wr, offer_rd, offer_used, offer_head_valid || offer_through,
                              offer_through ? tag_ev_byte : offer_head);
  end

  // ----------------------------------------------------------------------
  // Sequencer decision
  // ----------------------------------------------------------------------

  logic         fresh_hit;
  logic         block_start;
  logic         row2;
  logic         first_block;
  block_check_t check;
  logic         act_credit;
  logic         cut_now;
  logic         cont;
  logic         single_row;
  logic         end_now;
  logic         free;
  logic         train_fits;
  logic         train_ok;
  logic         train_go;
  logic         act_fresh;
  logic         restart_go;
  logic         offer_ok;
  logic         start_go;
  logic [3:0]   alpha_eff;

  always_comb begin
    fresh_hit   = fresh_valid && (fresh != '0);
    block_start = active_q && !row2_q;
    row2        = active_q && row2_q;
    first_block = blocks_q == 3'd0;
    check       = from_offer_q ? offer_check_q : act_check_q;
    act_credit  = act_credit_nz;
    cut_now     = cut_q || fresh_hit;

    // The first block was granted by the start check, so it ignores credit and cut.
    cont        = block_start && check.ok &&
                  (first_block || (blocks_q != 3'd4 && act_credit && !cut_now));
    single_row  = check.ends && !check.offset[1];
    end_now     = block_start && !cont;
    free        = (!active_q && !training_q) || end_now;

    // Out of sync, training runs back to back but keeps clear of a DIP-2 slot that can bring SYNC.
    train_fits  = slots_to_dip2 >= {2'b00, t_train_q};
    train_ok    = train_fits &&
                  (!in_sync || (due_q && since_dip2_q >= 3'd4 && !dip2_now && !fresh_elig_any));
    train_go    = free && train_ok;

    // A fresh channel cut at a block boundary starts its next burst at once.
    act_fresh   = fresh_hit ? act_fresh_bit : cut_fresh_q;
    restart_go  = end_now && !train_go && cut_now && !first_block && act_fresh &&
                  act_credit && check.ok && in_sync && !dip2_now;

    // No burst starts with the DIP-2 slot in the input register, since the commit at the
    // end of that cycle can withdraw the credit of the first block.
    offer_ok    = offer_valid_q && !fresh_hit && !stale_q && !ctrl_prev_q && in_sync &&
                  !dip2_now && offer_credit_nz && offer_has_data && !offer_in_event;
    start_go    = free && !train_go && !restart_go && offer_ok;

    alpha_eff   = (alpha == 4'd0) ? 4'd1 : alpha;
  end

  // ----------------------------------------------------------------------
  // Sequencer registers and token
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q      <= 1'b0;
      act_ch_q      <= '0;
      act_onehot_q  <= CHANNELS'(1);
      act_rd_q      <= '0;
      act_tag_rd_q  <= '0;
      row2_q        <= 1'b0;
      blk_ends_q    <= 1'b0;
      blk_nwords_q  <= 1'b0;
      blk_code_q    <= 2'b00;
      blocks_q      <= 3'd0;
      from_offer_q  <= 1'b0;
      cut_q         <= 1'b0;
      cut_fresh_q   <= 1'b0;
      training_q    <= 1'b0;
      train_k_q     <= '0;
      train_last_q  <= '0;
      train_alpha_q <= 4'd1;
      rr_ptr_q      <= '0;
      ctrl_prev_q   <= 1'b0;
      tok_valid_q   <= 1'b0;
      tok_type_q    <= TOK_IDLE;
      tok_ch_q      <= '0;
      tok_sop_q     <= 1'b0;
      tok_pair_q    <= 2'b00;
      tok_addr_q    <= '0;
      tok_nwords_q  <= 1'b0;
      tok_final_q   <= 1'b0;
      tok_code_q    <= 2'b00;
      tok_train_k_q <= '0;
      tok_alpha_q   <= 4'd1;
      ev_valid_q    <= 1'b0;
      ev_ch_q       <= '0;
      ev_onehot_q   <= CHANNELS'(1);
      ev_rd_q       <= '0;
      ev_old_rd_q   <= '0;
      ev_charge_q   <= 1'b0;
      ev_consume_q  <= 1'b0;
      ev_sop_q      <= 1'b0;
      ev_tag_rd_q   <= '0;
    end else begin
      // token defaults
      tok_valid_q   <= 1'b1;
      tok_type_q    <= TOK_IDLE;
      tok_ch_q      <= act_ch_q;
      tok_sop_q     <= 1'b0;
      tok_pair_q    <= act_ch_q[5:4];
      tok_addr_q    <= {act_ch_q[3:0], act_rd_q[5:1]};
      tok_nwords_q  <= 1'b1;
      tok_final_q   <= 1'b0;
      tok_code_q    <= 2'b00;
      tok_train_k_q <= train_k_q;
      tok_alpha_q   <= train_alpha_q;
      ctrl_prev_q   <= 1'b0;

      // row event defaults
      ev_valid_q    <= 1'b0;
      ev_ch_q       <= act_ch_q;
      ev_onehot_q   <= act_onehot_q;
      ev_rd_q       <= act_rd_q + 7'd2;
      ev_old_rd_q   <= act_rd_q;
      ev_charge_q   <= 1'b0;
      ev_consume_q  <= 1'b0;
      ev_sop_q      <= check.ends;
      ev_tag_rd_q   <= act_tag_rd_q + 5'd1;

      if (training_q) begin
        // training in progress
        tok_type_q <= TOK_TRAIN;
        if (train_k_q == train_last_q) begin
          training_q <= 1'b0;
        end else begin
          train_k_q <= train_k_q + 7'd1;
        end
      end else if (row2) begin
        // second row of a block
        tok_type_q   <= TOK_ROW;
        tok_nwords_q <= blk_ends_q ? blk_nwords_q : 1'b1;
        tok_final_q  <= blk_ends_q;
        tok_code_q   <= blk_code_q;
        ev_valid_q   <= 1'b1;
        act_rd_q     <= act_rd_q + 7'd2;
        row2_q       <= 1'b0;
        if (blk_ends_q) begin
          active_q <= 1'b0;
        end
      end else if (cont) begin
        // first row of a block, one block charged
        tok_type_q   <= TOK_ROW;
        tok_nwords_q <= single_row ? check.offset[0] : 1'b1;
        tok_final_q  <= single_row;
        tok_code_q   <= check.code;
        ev_valid_q   <= 1'b1;
        ev_charge_q  <= 1'b1;
        ev_consume_q <= check.ends;
        act_rd_q     <= act_rd_q + 7'd2;
        blocks_q     <= blocks_q + 3'd1;
        from_offer_q <= 1'b0;
        blk_ends_q   <= check.ends;
        blk_nwords_q <= check.offset[0];
        blk_code_q   <= check.code;
        if (single_row) begin
          active_q <= 1'b0;
        end else begin
          row2_q <= 1'b1;
        end
      end else if (train_go) begin
        // training start
        active_q      <= 1'b0;
        training_q    <= 1'b1;
        train_k_q     <= 7'd1;
        train_last_q  <= t_train_q - 7'd1;
        train_alpha_q <= alpha_eff_q;
        tok_type_q    <= TOK_TRAIN;
        tok_train_k_q <= 7'd0;
        tok_alpha_q   <= alpha_eff_q;
      end else if (restart_go) begin
        // new burst of the cut channel, mid-packet
        tok_type_q   <= TOK_CTRL;
        tok_sop_q    <= 1'b0;
        blocks_q     <= 3'd0;
        from_offer_q <= 1'b0;
        rr_ptr_q     <= act_ch_q + 6'd1;
        ctrl_prev_q  <= 1'b1;
      end else if (start_go) begin
        // new burst from the offer
        tok_type_q   <= TOK_CTRL;
        tok_ch_q     <= offer_ch_q;
        tok_sop_q    <= offer_sop_next;
        active_q     <= 1'b1;
        act_ch_q     <= offer_ch_q;
        act_onehot_q <= offer_onehot_q;
        act_rd_q     <= offer_rd;
        act_tag_rd_q <= offer_tag_rd;
        blocks_q     <= 3'd0;
        from_offer_q <= 1'b1;
        rr_ptr_q     <= offer_ch_q + 6'd1;
        ctrl_prev_q  <= 1'b1;
      end else if (end_now) begin
        active_q <= 1'b0;
      end

      // cut of the running burst by a commit with fresh channels
      if (restart_go || start_go || !active_q) begin
        cut_q <= 1'b0;
      end else if (fresh_hit) begin
        cut_q <= 1'b1;
      end
      if (fresh_hit) begin
        cut_fresh_q <= act_fresh_bit;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Offer and fresh restriction registers
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid_q   <= 1'b0;
      offer_ch_q      <= '0;
      offer_onehot_q  <= CHANNELS'(1);
      offer_fresh_q   <= 1'b0;
      stale_q         <= 1'b0;
      fresh_pending_q <= '0;
      act_check_q     <= '0;
      offer_check_q   <= '0;
    end else begin
      offer_valid_q  <= pick_valid;
      offer_ch_q     <= encode(pick_onehot);
      offer_onehot_q <= pick_onehot;
      offer_fresh_q <= fresh_elig_any;
      stale_q       <= fresh_hit;
      act_check_q   <= act_check;
      offer_check_q <= offer_check;

      if (fresh_hit && !restart_go) begin
        fresh_pending_q <= fresh;
      end else if (restart_go || (start_go && offer_fresh_q) || !fresh_elig_any) begin
        fresh_pending_q <= '0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Per-channel updates: row events, head tag cache, eligibility
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        rd_q[c]     <= '0;
        tag_rd_q[c] <= '0;
      end
      sop_next_q   <= '1;
      head_valid_q <= '0;
      elig_q       <= '0;
      has_data_q   <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        // row event
        if (ev_valid_q && ev_onehot_q[c]) begin
          rd_q[c] <= ev_rd_q;
          if (ev_charge_q) begin
            sop_next_q[c] <= ev_sop_q;
          end
          if (ev_consume_q) begin
            tag_rd_q[c] <= ev_tag_rd_q;
          end
        end

        // head tag cache: write-through when the cache is the next head, else prefetch return
        if (write_through[c]) begin
          head_valid_q[c] <= 1'b1;
        end else if (trd_data_valid && trd_ch == 6'(c)) begin
          head_valid_q[c] <= 1'b1;
        end else if (consume_now[c]) begin
          head_valid_q[c] <= 1'b0;
        end

        elig_q[c]     <= has_data[c] && credit_nz[c] && !masked[c] && in_sync;
        has_data_q[c] <= has_data[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (write_through[c]) begin
        head_q[c] <= tag_ev_byte;
      end else if (trd_data_valid && trd_ch == 6'(c)) begin
        head_q[c] <= trd_data;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Head prefetch and delayed read pointers
  // ----------------------------------------------------------------------

  logic [4:0] ev_used;

  always_comb begin
    ev_used = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      ev_used = ev_used | ({5{ev_onehot_q[c]}} & tags_used[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trd_en_q     <= 1'b0;
      trd_addr_q   <= '0;
      evd_valid_q  <= 1'b0;
      evd_onehot_q <= CHANNELS'(1);
      evd_old_rd_q <= '0;
    end else begin
      trd_en_q     <= ev_valid_q && ev_consume_q && (ev_used >= 5'd2);
      trd_addr_q   <= {ev_ch_q, ev_tag_rd_q[3:0]};
      evd_valid_q  <= ev_valid_q;
      evd_onehot_q <= ev_onehot_q;
      evd_old_rd_q <= ev_old_rd_q;
    end
  end

  // The write side sees a freed row one cycle late, so a new word can never
  // reach the macro in the cycle in which the old row is still being read.
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (evd_valid_q && evd_onehot_q[c]) begin
        rd_all[c*7 +: 7] = evd_old_rd_q;
      end else begin
        rd_all[c*7 +: 7] = rd_q[c];
      end
      tag_rd_all[c*5 +: 5] = tag_rd_q[c];
    end
  end

  // ----------------------------------------------------------------------
  // Training timing
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alpha_eff_q   <= 4'd1;
      t_train_q     <= 7'd6;
      since_dip2_q  <= 3'd7;
      period_cnt_q  <= '0;
      period_q      <= '0;
      lead_q        <= '0;
      threshold_q   <= '0;
      train_count_q <= '0;
      due_q         <= 1'b0;
    end else begin
      alpha_eff_q <= alpha_eff;
      t_train_q   <= {1'b0, alpha_eff, 2'b00} + {3'b000, alpha_eff} + 7'd1;

      if (dip2_now) begin
        since_dip2_q <= 3'd1;
      end else if (since_dip2_q != 3'd7) begin
        since_dip2_q <= since_dip2_q + 3'd1;
      end

      // frame period, measured between DIP-2 slots
      if (dip2_now) begin
        period_cnt_q <= 12'd1;
        period_q     <= period_cnt_q;
      end else if (period_cnt_q != 12'hfff) begin
        period_cnt_q <= period_cnt_q + 12'd1;
      end
      lead_q <= {1'b0, period_q} + 13'd24;

      if ({3'b000, lead_q} < data_max_t) begin
        threshold_q <= data_max_t - {3'b000, lead_q};
      end else begin
        threshold_q <= '0;
      end

      if (train_go) begin
        train_count_q <= '0;
      end else if (train_count_q != 16'hffff) begin
        train_count_q <= train_count_q + 16'd1;
      end
      due_q <= (data_max_t != 16'd0) && (train_count_q >= threshold_q);
    end
  end

  // ----------------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------------

  assign charge_valid = ev_valid_q && ev_charge_q;
  assign charge_ch    = ev_ch_q;
  assign tok_valid    = tok_valid_q;
  assign tok_type     = tok_type_q;
  assign tok_ch       = tok_ch_q;
  assign tok_sop      = tok_sop_q;
  assign tok_pair     = tok_pair_q;
  assign tok_addr     = tok_addr_q;
  assign tok_nwords   = tok_nwords_q;
  assign tok_final    = tok_final_q;
  assign tok_code     = tok_code_q;
  assign tok_train_k  = tok_train_k_q;
  assign tok_alpha    = tok_alpha_q;
  assign trd_en       = trd_en_q;
  assign trd_addr     = trd_addr_q;

endmodule
