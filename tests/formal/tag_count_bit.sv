// ----------------------------------------------------------------------
// tag_count_bit.sv : scheduler pair with a free bit 0 of ev_used
// ----------------------------------------------------------------------

// The scheduler runs twice on the same inputs, from one start of zeros. The
// second copy takes bit 0 of ev_used, the tag count of the row event's
// channel, from used_bit. The count is read only by the prefetch compare
// against 2, so the pair must never part. A mutant confined to that bit, at
// any channel, then changes no output of the block.

module tag_count_bit_pair #(
  parameter int CHANNELS = 50
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic                  used_bit,
  input logic [CHANNELS*7-1:0] wr_all,
  input logic [CHANNELS*5-1:0] tag_wr_all,
  input logic                  tag_ev_valid,
  input logic [5:0]            tag_ev_ch,
  input logic [7:0]            tag_ev_byte,
  input logic [CHANNELS*8-1:0] credit_all,
  input logic                  fresh_valid,
  input logic [CHANNELS-1:0]   fresh,
  input logic                  in_sync,
  input logic                  dip2_now,
  input logic [8:0]            slots_to_dip2,
  input logic [15:0]           data_max_t,
  input logic [3:0]            alpha,
  input logic [7:0]            trd_data,
  input logic                  trd_data_valid,
  input logic [5:0]            trd_ch
);

  // ------------------------------------------------------------------
  // Reference scheduler
  // ------------------------------------------------------------------

  logic [CHANNELS*7-1:0] ref_rd_all;
  logic [CHANNELS*5-1:0] ref_tag_rd_all;
  logic [53:0]           ref_out;

  burst_sched #(
    .CHANNELS (CHANNELS)
  ) u_ref (
    .clk            (clk),
    .rst_n          (rst_n),
    .wr_all         (wr_all),
    .tag_wr_all     (tag_wr_all),
    .tag_ev_valid   (tag_ev_valid),
    .tag_ev_ch      (tag_ev_ch),
    .tag_ev_byte    (tag_ev_byte),
    .credit_all     (credit_all),
    .fresh_valid    (fresh_valid),
    .fresh          (fresh),
    .in_sync        (in_sync),
    .dip2_now       (dip2_now),
    .slots_to_dip2  (slots_to_dip2),
    .data_max_t     (data_max_t),
    .alpha          (alpha),
    .trd_data       (trd_data),
    .trd_data_valid (trd_data_valid),
    .trd_ch         (trd_ch),
    .rd_all         (ref_rd_all),
    .tag_rd_all     (ref_tag_rd_all),
    .charge_valid   (ref_out[0]),
    .charge_ch      (ref_out[6:1]),
    .tok_valid      (ref_out[7]),
    .tok_type       (ref_out[9:8]),
    .tok_ch         (ref_out[15:10]),
    .tok_sop        (ref_out[16]),
    .tok_pair       (ref_out[18:17]),
    .tok_addr       (ref_out[27:19]),
    .tok_nwords     (ref_out[28]),
    .tok_final      (ref_out[29]),
    .tok_code       (ref_out[31:30]),
    .tok_train_k    (ref_out[38:32]),
    .tok_alpha      (ref_out[42:39]),
    .trd_en         (ref_out[43]),
    .trd_addr       (ref_out[53:44])
  );

  // ------------------------------------------------------------------
  // Scheduler with the free bit
  // ------------------------------------------------------------------

  logic [CHANNELS*7-1:0] free_rd_all;
  logic [CHANNELS*5-1:0] free_tag_rd_all;
  logic [53:0]           free_out;

  burst_sched_free #(
    .CHANNELS (CHANNELS)
  ) u_free (
    .clk            (clk),
    .used_bit       (used_bit),
    .rst_n          (rst_n),
    .wr_all         (wr_all),
    .tag_wr_all     (tag_wr_all),
    .tag_ev_valid   (tag_ev_valid),
    .tag_ev_ch      (tag_ev_ch),
    .tag_ev_byte    (tag_ev_byte),
    .credit_all     (credit_all),
    .fresh_valid    (fresh_valid),
    .fresh          (fresh),
    .in_sync        (in_sync),
    .dip2_now       (dip2_now),
    .slots_to_dip2  (slots_to_dip2),
    .data_max_t     (data_max_t),
    .alpha          (alpha),
    .trd_data       (trd_data),
    .trd_data_valid (trd_data_valid),
    .trd_ch         (trd_ch),
    .rd_all         (free_rd_all),
    .tag_rd_all     (free_tag_rd_all),
    .charge_valid   (free_out[0]),
    .charge_ch      (free_out[6:1]),
    .tok_valid      (free_out[7]),
    .tok_type       (free_out[9:8]),
    .tok_ch         (free_out[15:10]),
    .tok_sop        (free_out[16]),
    .tok_pair       (free_out[18:17]),
    .tok_addr       (free_out[27:19]),
    .tok_nwords     (free_out[28]),
    .tok_final      (free_out[29]),
    .tok_code       (free_out[31:30]),
    .tok_train_k    (free_out[38:32]),
    .tok_alpha      (free_out[42:39]),
    .trd_en         (free_out[43]),
    .trd_addr       (free_out[53:44])
  );

  // ------------------------------------------------------------------
  // Outputs of the pair
  // ------------------------------------------------------------------

  always_comb begin
    assert (free_out == ref_out);
    assert (free_rd_all == ref_rd_all);
    assert (free_tag_rd_all == ref_tag_rd_all);
  end

  // ------------------------------------------------------------------
  // State of the pair, which carries the induction
  // ------------------------------------------------------------------

`define SAME(name) assert (u_free.name == u_ref.name);

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      `SAME(rd_q[c])
      `SAME(tag_rd_q[c])
      `SAME(head_q[c])
    end

    `SAME(head_valid_q)
    `SAME(sop_next_q)
    `SAME(elig_q)
    `SAME(has_data_q)
    `SAME(fresh_pending_q)
    `SAME(active_q)
    `SAME(act_ch_q)
    `SAME(act_onehot_q)
    `SAME(act_rd_q)
    `SAME(act_tag_rd_q)
    `SAME(row2_q)
    `SAME(blk_ends_q)
    `SAME(blk_nwords_q)
    `SAME(blk_code_q)
    `SAME(blocks_q)
    `SAME(from_offer_q)
    `SAME(cut_q)
    `SAME(cut_fresh_q)
    `SAME(training_q)
    `SAME(train_k_q)
    `SAME(train_last_q)
    `SAME(train_alpha_q)
    `SAME(offer_valid_q)
    `SAME(offer_ch_q)
    `SAME(offer_onehot_q)
    `SAME(offer_fresh_q)
    `SAME(rr_ptr_q)
    `SAME(stale_q)
    `SAME(ctrl_prev_q)
    `SAME(act_check_q)
    `SAME(offer_check_q)
    `SAME(ev_valid_q)
    `SAME(ev_ch_q)
    `SAME(ev_onehot_q)
    `SAME(ev_rd_q)
    `SAME(ev_old_rd_q)
    `SAME(ev_charge_q)
    `SAME(ev_consume_q)
    `SAME(ev_sop_q)
    `SAME(ev_tag_rd_q)
    `SAME(evd_valid_q)
    `SAME(evd_onehot_q)
    `SAME(evd_old_rd_q)
    `SAME(trd_en_q)
    `SAME(trd_addr_q)
    `SAME(alpha_eff_q)
    `SAME(t_train_q)
    `SAME(since_dip2_q)
    `SAME(period_cnt_q)
    `SAME(period_q)
    `SAME(lead_q)
    `SAME(threshold_q)
    `SAME(train_count_q)
    `SAME(due_q)
    `SAME(tok_valid_q)
    `SAME(tok_type_q)
    `SAME(tok_ch_q)
    `SAME(tok_sop_q)
    `SAME(tok_pair_q)
    `SAME(tok_addr_q)
    `SAME(tok_nwords_q)
    `SAME(tok_final_q)
    `SAME(tok_code_q)
    `SAME(tok_train_k_q)
    `SAME(tok_alpha_q)
  end

`undef SAME

endmodule
