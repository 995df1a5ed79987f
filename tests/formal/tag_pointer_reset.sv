// ----------------------------------------------------------------------
// tag_pointer_reset.sv : tag read pointer kept into a core reset
// ----------------------------------------------------------------------

// The scheduler and the FIFO manager run twice on the same inputs, from one
// start of zeros. The second scheduler takes the row-event write to the tag
// read pointer of channel KEPT in a reset cycle, in place of the clear. The
// core reset comes from a two-stage synchronizer and lasts at least the 1.0 us
// minimum of the pin (78 core cycles) in functional mode. Only two cycles are
// assumed here. The FIFO manager reads tag_rd_all, so it is taken into the
// pair, and no other unit reads it.

module tag_pointer_reset_pair #(
  parameter int CHANNELS = 50,
  parameter int KEPT     = 8
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic                  fifo_valid,
  input logic [31:0]           fifo_data,
  input logic [5:0]            fifo_ch,
  input logic [CHANNELS-1:0]   fifo_ch_onehot,
  input logic                  fifo_sop,
  input logic                  fifo_eop,
  input logic [1:0]            fifo_mod,
  input logic                  fifo_err,
  input logic                  fifo_perr,
  input logic                  fifo_nosel,
  input logic                  ing_rst_seen,
  input logic [CHANNELS*6-1:0] wm_all,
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
  // Reference pair
  // ------------------------------------------------------------------

  logic [CHANNELS*7-1:0] ref_wr_all;
  logic [CHANNELS*5-1:0] ref_tag_wr_all;
  logic [CHANNELS*7-1:0] ref_rd_all;
  logic [CHANNELS*5-1:0] ref_tag_rd_all;
  logic                  ref_tag_ev_valid;
  logic [5:0]            ref_tag_ev_ch;
  logic [7:0]            ref_tag_ev_byte;
  logic [CHANNELS-1:0]   ref_room_all;
  logic [72:0]           ref_fifo_out;
  logic [53:0]           ref_sched_out;

  fifo_mgr #(
    .CHANNELS (CHANNELS)
  ) u_ref_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .fifo_valid   (fifo_valid),
    .fifo_data    (fifo_data),
    .fifo_ch      (fifo_ch),
    .fifo_ch_onehot (fifo_ch_onehot),
    .fifo_sop     (fifo_sop),
    .fifo_eop     (fifo_eop),
    .fifo_mod     (fifo_mod),
    .fifo_err     (fifo_err),
    .fifo_perr    (fifo_perr),
    .fifo_nosel   (fifo_nosel),
    .fifo_stall   (ref_fifo_out[0]),
    .ing_rst_seen (ing_rst_seen),
    .rd_all       (ref_rd_all),
    .tag_rd_all   (ref_tag_rd_all),
    .wm_all       (wm_all),
    .wr_all       (ref_wr_all),
    .tag_wr_all   (ref_tag_wr_all),
    .room_all     (ref_room_all),
    .dwr_en       (ref_fifo_out[8:1]),
    .dwr_addr     (ref_fifo_out[17:9]),
    .dwr_data     (ref_fifo_out[49:18]),
    .twr_en       (ref_fifo_out[50]),
    .twr_addr     (ref_fifo_out[60:51]),
    .twr_data     (ref_fifo_out[68:61]),
    .tag_ev_valid (ref_tag_ev_valid),
    .tag_ev_ch    (ref_tag_ev_ch),
    .tag_ev_byte  (ref_tag_ev_byte),
    .ev_parity    (ref_fifo_out[69]),
    .ev_errpkt    (ref_fifo_out[70]),
    .ev_overflow  (ref_fifo_out[71]),
    .ev_proto     (ref_fifo_out[72])
  );

  burst_sched #(
    .CHANNELS (CHANNELS)
  ) u_ref_sched (
    .clk            (clk),
    .rst_n          (rst_n),
    .wr_all         (ref_wr_all),
    .tag_wr_all     (ref_tag_wr_all),
    .tag_ev_valid   (ref_tag_ev_valid),
    .tag_ev_ch      (ref_tag_ev_ch),
    .tag_ev_byte    (ref_tag_ev_byte),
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
    .charge_valid   (ref_sched_out[0]),
    .charge_ch      (ref_sched_out[6:1]),
    .tok_valid      (ref_sched_out[7]),
    .tok_type       (ref_sched_out[9:8]),
    .tok_ch         (ref_sched_out[15:10]),
    .tok_sop        (ref_sched_out[16]),
    .tok_pair       (ref_sched_out[18:17]),
    .tok_addr       (ref_sched_out[27:19]),
    .tok_nwords     (ref_sched_out[28]),
    .tok_final      (ref_sched_out[29]),
    .tok_code       (ref_sched_out[31:30]),
    .tok_train_k    (ref_sched_out[38:32]),
    .tok_alpha      (ref_sched_out[42:39]),
    .trd_en         (ref_sched_out[43]),
    .trd_addr       (ref_sched_out[53:44])
  );

  // ------------------------------------------------------------------
  // Pair with the kept pointer
  // ------------------------------------------------------------------

  logic [CHANNELS*7-1:0] kept_wr_all;
  logic [CHANNELS*5-1:0] kept_tag_wr_all;
  logic [CHANNELS*7-1:0] kept_rd_all;
  logic [CHANNELS*5-1:0] kept_tag_rd_all;
  logic                  kept_tag_ev_valid;
  logic [5:0]            kept_tag_ev_ch;
  logic [7:0]            kept_tag_ev_byte;
  logic [CHANNELS-1:0]   kept_room_all;
  logic [72:0]           kept_fifo_out;
  logic [53:0]           kept_sched_out;

  fifo_mgr #(
    .CHANNELS (CHANNELS)
  ) u_kept_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .fifo_valid   (fifo_valid),
    .fifo_data    (fifo_data),
    .fifo_ch      (fifo_ch),
    .fifo_ch_onehot (fifo_ch_onehot),
    .fifo_sop     (fifo_sop),
    .fifo_eop     (fifo_eop),
    .fifo_mod     (fifo_mod),
    .fifo_err     (fifo_err),
    .fifo_perr    (fifo_perr),
    .fifo_nosel   (fifo_nosel),
    .fifo_stall   (kept_fifo_out[0]),
    .ing_rst_seen (ing_rst_seen),
    .rd_all       (kept_rd_all),
    .tag_rd_all   (kept_tag_rd_all),
    .wm_all       (wm_all),
    .wr_all       (kept_wr_all),
    .tag_wr_all   (kept_tag_wr_all),
    .room_all     (kept_room_all),
    .dwr_en       (kept_fifo_out[8:1]),
    .dwr_addr     (kept_fifo_out[17:9]),
    .dwr_data     (kept_fifo_out[49:18]),
    .twr_en       (kept_fifo_out[50]),
    .twr_addr     (kept_fifo_out[60:51]),
    .twr_data     (kept_fifo_out[68:61]),
    .tag_ev_valid (kept_tag_ev_valid),
    .tag_ev_ch    (kept_tag_ev_ch),
    .tag_ev_byte  (kept_tag_ev_byte),
    .ev_parity    (kept_fifo_out[69]),
    .ev_errpkt    (kept_fifo_out[70]),
    .ev_overflow  (kept_fifo_out[71]),
    .ev_proto     (kept_fifo_out[72])
  );

  burst_sched_kept #(
    .CHANNELS (CHANNELS)
  ) u_kept_sched (
    .clk            (clk),
    .rst_n          (rst_n),
    .wr_all         (kept_wr_all),
    .tag_wr_all     (kept_tag_wr_all),
    .tag_ev_valid   (kept_tag_ev_valid),
    .tag_ev_ch      (kept_tag_ev_ch),
    .tag_ev_byte    (kept_tag_ev_byte),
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
    .rd_all         (kept_rd_all),
    .tag_rd_all     (kept_tag_rd_all),
    .charge_valid   (kept_sched_out[0]),
    .charge_ch      (kept_sched_out[6:1]),
    .tok_valid      (kept_sched_out[7]),
    .tok_type       (kept_sched_out[9:8]),
    .tok_ch         (kept_sched_out[15:10]),
    .tok_sop        (kept_sched_out[16]),
    .tok_pair       (kept_sched_out[18:17]),
    .tok_addr       (kept_sched_out[27:19]),
    .tok_nwords     (kept_sched_out[28]),
    .tok_final      (kept_sched_out[29]),
    .tok_code       (kept_sched_out[31:30]),
    .tok_train_k    (kept_sched_out[38:32]),
    .tok_alpha      (kept_sched_out[42:39]),
    .trd_en         (kept_sched_out[43]),
    .trd_addr       (kept_sched_out[53:44])
  );

  // ------------------------------------------------------------------
  // Reset length
  // ------------------------------------------------------------------

  logic rst_n_q  = 1'b1;
  logic rst_n_q2 = 1'b1;
  logic kept_window;

  always_ff @(posedge clk) begin
    rst_n_q  <= rst_n;
    rst_n_q2 <= rst_n_q;
  end

  // the cycle after the first cycle of a reset
  assign kept_window = !rst_n_q && rst_n_q2;

  always_comb begin
    if (kept_window) begin
      assume (!rst_n);
    end
  end

  // ------------------------------------------------------------------
  // Outputs of the pair
  // ------------------------------------------------------------------

  always_comb begin
    assert (kept_fifo_out == ref_fifo_out);
    assert (kept_tag_ev_valid == ref_tag_ev_valid);
    assert (kept_tag_ev_ch == ref_tag_ev_ch);
    assert (kept_tag_ev_byte == ref_tag_ev_byte);
    assert (kept_room_all == ref_room_all);
    assert (kept_wr_all == ref_wr_all);
    assert (kept_tag_wr_all == ref_tag_wr_all);
    assert (kept_sched_out == ref_sched_out);
    assert (kept_rd_all == ref_rd_all);
  end

  // ------------------------------------------------------------------
  // State of the pair, which carries the induction
  // ------------------------------------------------------------------

  // Every register matches its copy, except the kept pointer while the block
  // is in reset, and the FIFO manager's last_two in the cycle after a reset
  // cycle, which was computed from that pointer and is not read before its
  // next write.

`define SAME_SCHED(name) assert (u_kept_sched.name == u_ref_sched.name);
`define SAME_FIFO(name) assert (u_kept_fifo.name == u_ref_fifo.name);

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (c != KEPT || rst_n) begin
        `SAME_SCHED(tag_rd_q[c])
      end
      `SAME_SCHED(rd_q[c])
      `SAME_SCHED(head_q[c])
      `SAME_FIFO(wr_q[c])
      `SAME_FIFO(tag_wr_q[c])
    end
    if (rst_n_q) begin
      `SAME_FIFO(last_two)
    end

    `SAME_SCHED(head_valid_q)
    `SAME_SCHED(sop_next_q)
    `SAME_SCHED(elig_q)
    `SAME_SCHED(has_data_q)
    `SAME_SCHED(fresh_pending_q)
    `SAME_SCHED(active_q)
    `SAME_SCHED(act_ch_q)
    `SAME_SCHED(act_onehot_q)
    `SAME_SCHED(act_rd_q)
    `SAME_SCHED(act_tag_rd_q)
    `SAME_SCHED(row2_q)
    `SAME_SCHED(blk_ends_q)
    `SAME_SCHED(blk_nwords_q)
    `SAME_SCHED(blk_code_q)
    `SAME_SCHED(blocks_q)
    `SAME_SCHED(from_offer_q)
    `SAME_SCHED(cut_q)
    `SAME_SCHED(cut_fresh_q)
    `SAME_SCHED(training_q)
    `SAME_SCHED(train_k_q)
    `SAME_SCHED(train_last_q)
    `SAME_SCHED(train_alpha_q)
    `SAME_SCHED(offer_valid_q)
    `SAME_SCHED(offer_ch_q)
    `SAME_SCHED(offer_onehot_q)
    `SAME_SCHED(offer_fresh_q)
    `SAME_SCHED(rr_ptr_q)
    `SAME_SCHED(stale_q)
    `SAME_SCHED(ctrl_prev_q)
    `SAME_SCHED(act_check_q)
    `SAME_SCHED(offer_check_q)
    `SAME_SCHED(ev_valid_q)
    `SAME_SCHED(ev_ch_q)
    `SAME_SCHED(ev_onehot_q)
    `SAME_SCHED(ev_rd_q)
    `SAME_SCHED(ev_old_rd_q)
    `SAME_SCHED(ev_charge_q)
    `SAME_SCHED(ev_consume_q)
    `SAME_SCHED(ev_sop_q)
    `SAME_SCHED(ev_tag_rd_q)
    `SAME_SCHED(evd_valid_q)
    `SAME_SCHED(evd_onehot_q)
    `SAME_SCHED(evd_old_rd_q)
    `SAME_SCHED(trd_en_q)
    `SAME_SCHED(trd_addr_q)
    `SAME_SCHED(alpha_eff_q)
    `SAME_SCHED(t_train_q)
    `SAME_SCHED(since_dip2_q)
    `SAME_SCHED(period_cnt_q)
    `SAME_SCHED(period_q)
    `SAME_SCHED(lead_q)
    `SAME_SCHED(threshold_q)
    `SAME_SCHED(train_count_q)
    `SAME_SCHED(due_q)
    `SAME_SCHED(tok_valid_q)
    `SAME_SCHED(tok_type_q)
    `SAME_SCHED(tok_ch_q)
    `SAME_SCHED(tok_sop_q)
    `SAME_SCHED(tok_pair_q)
    `SAME_SCHED(tok_addr_q)
    `SAME_SCHED(tok_nwords_q)
    `SAME_SCHED(tok_final_q)
    `SAME_SCHED(tok_code_q)
    `SAME_SCHED(tok_train_k_q)
    `SAME_SCHED(tok_alpha_q)

    `SAME_FIFO(open_q)
    `SAME_FIFO(drop_q)
    `SAME_FIFO(err_q)
    `SAME_FIFO(fill_61)
    `SAME_FIFO(fill_62)
    `SAME_FIFO(fill_63)
    `SAME_FIFO(walk_active)
    `SAME_FIFO(walk_done)
    `SAME_FIFO(walk_ch)
    `SAME_FIFO(last_advance)
    `SAME_FIFO(last_ch)
    `SAME_FIFO(dwr_en)
    `SAME_FIFO(dwr_addr)
    `SAME_FIFO(dwr_data)
    `SAME_FIFO(twr_en)
    `SAME_FIFO(twr_addr)
    `SAME_FIFO(twr_data)
    `SAME_FIFO(ev_parity)
    `SAME_FIFO(ev_errpkt)
    `SAME_FIFO(ev_overflow)
    `SAME_FIFO(ev_proto)
    `SAME_FIFO(room_all)
  end

`undef SAME_SCHED
`undef SAME_FIFO

endmodule
