// ----------------------------------------------------------------------
// channel_index.sv : channel numbers that index per-channel state
// ----------------------------------------------------------------------

// Each checker starts from a reset and then holds every channel number that
// indexes a per-channel array of its module below CHANNELS. The numbers are
// compared in seven bits, since 6'(64) is 0. At 64 channels every six-bit
// number names a built channel, so the assertions hold by their widths.

module sched_index_check #(
  parameter int CHANNELS = 64
) (
  input logic       clk,
  input logic       rst_n,
  input logic [5:0] offer_ch_q,
  input logic [5:0] act_ch_q,
  input logic [5:0] ev_ch_q
);

  logic first = 1'b1;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
    if (reset_seen) begin
      assert ({1'b0, offer_ch_q} < 7'(CHANNELS));
      assert ({1'b0, act_ch_q} < 7'(CHANNELS));
      assert ({1'b0, ev_ch_q} < 7'(CHANNELS));
    end
  end

endmodule

module arb_index_check #(
  parameter int CHANNELS = 64
) (
  input logic       clk,
  input logic       rst_n,
  input logic [5:0] poll_ptr,
  input logic [5:0] select_ch,
  input logic       select_now,
  input logic [5:0] poll_ch
);

  logic first = 1'b1;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
    if (reset_seen) begin
      assert ({1'b0, poll_ptr} < 7'(CHANNELS));
      assert ({1'b0, poll_ch} < 7'(CHANNELS));
      if (select_now) begin
        assert ({1'b0, select_ch} < 7'(CHANNELS));
      end
    end
  end

endmodule

bind burst_sched sched_index_check #(.CHANNELS(CHANNELS)) u_index_check (.*);
bind poll_arb arb_index_check #(.CHANNELS(CHANNELS)) u_index_check (.*);
