// ----------------------------------------------------------------------
// hold_after_reset.sv : no channel held just after an ingress reset
// ----------------------------------------------------------------------

// A selection needs a PAV answer, and the answer pipeline restarts at the
// reset, so every hold stays clear for the first three cycles after an
// ingress reset of any length. A release in those cycles changes nothing.

module hold_after_reset_check #(
  parameter int CHANNELS = 64
) (
  input logic                clk,
  input logic                rst_n,
  input logic [CHANNELS-1:0] hold
);

  logic       first = 1'b1;
  logic [2:0] since_reset = 3'd7;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (!rst_n) begin
      since_reset <= 3'd0;
    end else if (since_reset != 3'd7) begin
      since_reset <= since_reset + 3'd1;
    end
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
    if (!first && since_reset < 3'd3) begin
      assert (hold == '0);
    end
  end

endmodule

bind poll_arb hold_after_reset_check #(.CHANNELS(CHANNELS)) u_hold_after_reset_check (.*);
