// ----------------------------------------------------------------------
// onehot_select.sv : scheduler one-hot selects against indexed reads
// ----------------------------------------------------------------------

// After a reset, every one-hot channel register of the scheduler must decode
// its channel number, and every AND-OR select by it must give the value that
// an indexed read by that number gives. The delayed row event no longer keeps
// its channel number, so a shadow of it is kept here.

module onehot_select_check #(
  parameter int CHANNELS = 64
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic [CHANNELS*7-1:0] wr_all,
  input logic [CHANNELS-1:0]   fresh,
  input logic [6:0]            rd_q [CHANNELS],
  input logic [4:0]            tag_rd_q [CHANNELS],
  input logic [7:0]            head_q [CHANNELS],
  input logic [CHANNELS-1:0]   head_valid_q,
  input logic [CHANNELS-1:0]   sop_next_q,
  input logic [CHANNELS-1:0]   has_data_q,
  input logic [4:0]            tags_used [CHANNELS],
  input logic [CHANNELS-1:0]   credit_nz,
  input logic [CHANNELS-1:0]   masked,
  input logic [CHANNELS-1:0]   consume_now,
  input logic [CHANNELS-1:0]   write_through,
  input logic [CHANNELS*7-1:0] rd_all,
  input logic                  active_q,
  input logic                  ev_valid_q,
  input logic                  ev_consume_q,
  input logic                  evd_valid_q,
  input logic [6:0]            evd_old_rd_q,
  input logic [5:0]            offer_ch_q,
  input logic [5:0]            act_ch_q,
  input logic [5:0]            ev_ch_q,
  input logic [CHANNELS-1:0]   offer_onehot_q,
  input logic [CHANNELS-1:0]   act_onehot_q,
  input logic [CHANNELS-1:0]   ev_onehot_q,
  input logic [CHANNELS-1:0]   evd_onehot_q,
  input logic [6:0]            offer_rd,
  input logic [6:0]            offer_wr,
  input logic [4:0]            offer_used,
  input logic [4:0]            offer_tag_rd,
  input logic                  offer_head_valid,
  input logic [7:0]            offer_head,
  input logic                  offer_through,
  input logic                  offer_credit_nz,
  input logic                  offer_has_data,
  input logic                  offer_sop_next,
  input logic                  offer_in_event,
  input logic [6:0]            act_wr,
  input logic [4:0]            act_used,
  input logic                  act_head_valid,
  input logic [7:0]            act_head,
  input logic                  act_through,
  input logic                  act_credit_nz,
  input logic                  act_fresh_bit,
  input logic [4:0]            ev_used
);

  // ------------------------------------------------------------------
  // Reset and shadow of the delayed row event
  // ------------------------------------------------------------------

  logic       first = 1'b1;
  logic       reset_seen = 1'b0;
  logic [5:0] evd_ch_shadow;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (!rst_n) begin
      reset_seen    <= 1'b1;
      evd_ch_shadow <= '0;
    end else begin
      evd_ch_shadow <= ev_ch_q;
    end
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end

  // ------------------------------------------------------------------
  // One-hot registers
  // ------------------------------------------------------------------

  always_comb begin
    if (reset_seen) begin
      assert ({1'b0, offer_ch_q} < 7'(CHANNELS));
      assert ({1'b0, act_ch_q} < 7'(CHANNELS));
      assert ({1'b0, ev_ch_q} < 7'(CHANNELS));
      assert ({1'b0, evd_ch_shadow} < 7'(CHANNELS));
      assert (offer_onehot_q == CHANNELS'(1) << offer_ch_q);
      assert (act_onehot_q == CHANNELS'(1) << act_ch_q);
      assert (ev_onehot_q == CHANNELS'(1) << ev_ch_q);
      assert (evd_onehot_q == CHANNELS'(1) << evd_ch_shadow);
    end
  end

  // ------------------------------------------------------------------
  // Selects of the offered channel
  // ------------------------------------------------------------------

  always_comb begin
    if (reset_seen) begin
      assert (offer_rd == rd_q[offer_ch_q]);
      assert (offer_wr == wr_all[offer_ch_q*7 +: 7]);
      assert (offer_used == tags_used[offer_ch_q]);
      assert (offer_tag_rd == tag_rd_q[offer_ch_q]);
      assert (offer_head_valid == head_valid_q[offer_ch_q]);
      assert (offer_head == head_q[offer_ch_q]);
      assert (offer_through == write_through[offer_ch_q]);
      assert (offer_credit_nz == credit_nz[offer_ch_q]);
      assert (offer_has_data == has_data_q[offer_ch_q]);
      assert (offer_sop_next == sop_next_q[offer_ch_q]);
      assert (offer_in_event == (ev_valid_q && ev_ch_q == offer_ch_q));
    end
  end

  // ------------------------------------------------------------------
  // Selects of the active channel and the row event
  // ------------------------------------------------------------------

  always_comb begin
    if (reset_seen) begin
      assert (act_wr == wr_all[act_ch_q*7 +: 7]);
      assert (act_used == tags_used[act_ch_q]);
      assert (act_head_valid == head_valid_q[act_ch_q]);
      assert (act_head == head_q[act_ch_q]);
      assert (act_through == write_through[act_ch_q]);
      assert (act_credit_nz == credit_nz[act_ch_q]);
      assert (act_fresh_bit == fresh[act_ch_q]);
      assert (ev_used == tags_used[ev_ch_q]);
    end
  end

  // ------------------------------------------------------------------
  // Per-channel decodes
  // ------------------------------------------------------------------

  always_comb begin
    if (reset_seen) begin
      for (int c = 0; c < CHANNELS; c++) begin
        assert (masked[c] == ((active_q && act_ch_q == 6'(c)) || (ev_valid_q && ev_ch_q == 6'(c))));
        assert (consume_now[c] == (ev_valid_q && ev_consume_q && ev_ch_q == 6'(c)));
        if (evd_valid_q && evd_ch_shadow == 6'(c)) begin
          assert (rd_all[c*7 +: 7] == evd_old_rd_q);
        end else begin
          assert (rd_all[c*7 +: 7] == rd_q[c]);
        end
      end
    end
  end

endmodule

bind burst_sched onehot_select_check #(.CHANNELS(CHANNELS)) u_onehot_select_check (.*);
