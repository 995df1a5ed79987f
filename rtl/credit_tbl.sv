// ----------------------------------------------------------------------
// credit_tbl.sv : per-channel SPI-4.2 credit in 16-byte blocks
// ----------------------------------------------------------------------

module credit_tbl #(
  parameter int CHANNELS = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  commit,
  input  logic [CHANNELS-1:0]   commit_touched,
  input  logic [CHANNELS*2-1:0] commit_status_all,
  input  logic [CHANNELS*8-1:0] mb1_all,
  input  logic [CHANNELS*8-1:0] mb2_all,
  input  logic                  charge_valid,
  input  logic [5:0]            charge_ch,
  input  logic                  clear_all,
  output logic [CHANNELS*8-1:0] credit_all
);

  logic [CHANNELS*8-1:0] credit_q;
  logic [CHANNELS*8-1:0] credit_d;

  // A commit and a charge on one entry give the new value less one block.
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      logic [1:0] status;
      logic [7:0] grant;
      logic [7:0] credit;
      logic       charged;

      status  = commit_status_all[c*2 +: 2];
      credit  = credit_q[c*8 +: 8];
      charged = charge_valid && (charge_ch == 6'(c));

      case (status)
        2'b00:   grant = mb1_all[c*8 +: 8];
        2'b01:   grant = mb2_all[c*8 +: 8];
        default: grant = 8'd0;
      endcase

      if (clear_all) begin
        credit_d[c*8 +: 8] = 8'd0;
      end else if (commit && commit_touched[c]) begin
        if (charged && grant != 8'd0) begin
          credit_d[c*8 +: 8] = grant - 8'd1;
        end else begin
          credit_d[c*8 +: 8] = grant;
        end
      end else if (charged && credit != 8'd0) begin
        credit_d[c*8 +: 8] = credit - 8'd1;
      end else begin
        credit_d[c*8 +: 8] = credit;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
    end else begin
      credit_q <= credit_d;
    end
  end

  assign credit_all = credit_q;

endmodule
