// ----------------------------------------------------------------------
// credit_tbl.sv : per-channel SPI-4.2 credit in 16-byte blocks
// ----------------------------------------------------------------------

module credit_tbl #(
  parameter int CHANNELS = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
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

  localparam int GROUP  = 4;
  localparam int GROUPS = (CHANNELS + GROUP - 1) / GROUP;

  logic [CHANNELS*8-1:0] credit_q;
  logic [CHANNELS*8-1:0] credit_d;
  logic [CHANNELS-1:0]   load;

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

      load[c] = clear_all || (commit && commit_touched[c]) || charged;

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

  // Each group of channels is clocked only when one of its entries loads,
  // and throughout reset.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = g * GROUP;
    localparam int COUNT = (FIRST + GROUP <= CHANNELS) ? GROUP : CHANNELS - FIRST;

    logic               group_clk;
    logic [COUNT*8-1:0] credit_r;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (~rst_n | (|load[FIRST +: COUNT])),
      .test_enable (test_enable),
      .gclk        (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (!rst_n) begin
        credit_r <= '0;
      end else begin
        credit_r <= credit_d[FIRST*8 +: COUNT*8];
      end
    end

    assign credit_q[FIRST*8 +: COUNT*8] = credit_r;
  end

  assign credit_all = credit_q;

endmodule
