// ----------------------------------------------------------------------
// reg_cdc.sv : ring to core register access handshake
// ----------------------------------------------------------------------

module reg_cdc (
  // ring side (ring_clk)
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        command,
  input  logic        hold_we,
  input  logic [15:0] hold_addr,
  input  logic [7:0]  hold_data,
  output logic        busy,
  output logic [7:0]  read_data,

  // core side (core_clk)
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        acc_valid,
  output logic        acc_we,
  output logic [15:0] acc_addr,
  output logic [7:0]  acc_wdata,
  input  logic [7:0]  acc_rdata
);

  logic req;
  logic req_sync;
  logic ack;
  logic ack_sync;

  sync_cell u_req_sync (
    .clk (core_clk),
    .d   (req),
    .q   (req_sync)
  );

  sync_cell u_ack_sync (
    .clk (ring_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  // ------------------------------------------------------------------
  // Ring side
  // ------------------------------------------------------------------

  assign busy = req | ack_sync;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      req <= 1'b0;
    end else if (command) begin
      req <= 1'b1;
    end else if (ack_sync) begin
      req <= 1'b0;
    end
  end

  // acc_rdata is held by the core from the acknowledge until the next access
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      read_data <= 8'h00;
    end else if (req && ack_sync && !hold_we) begin
      read_data <= acc_rdata;
    end
  end

  // ------------------------------------------------------------------
  // Core side
  // ------------------------------------------------------------------

  logic start;

  assign start = req_sync & ~ack & ~acc_valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      acc_valid <= 1'b0;
      ack       <= 1'b0;
    end else begin
      acc_valid <= start;
      if (acc_valid) begin
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // The holding register is stable while the request is up.
  always_ff @(posedge core_clk) begin
    if (start) begin
      acc_we    <= hold_we;
      acc_addr  <= hold_addr;
      acc_wdata <= hold_data;
    end
  end

endmodule
