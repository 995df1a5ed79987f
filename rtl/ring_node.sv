// ----------------------------------------------------------------------
// ring_node.sv : configuration ring node, frame decode and forward
// ----------------------------------------------------------------------

module ring_node (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  ring_din,
  input  logic        ring_fin,
  output logic [7:0]  ring_dout,
  output logic        ring_fout,

  input  logic        busy,
  input  logic [7:0]  read_data,
  output logic        command,
  output logic        hold_we,
  output logic [15:0] hold_addr,
  output logic [7:0]  hold_data
);

  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ  = 2'b10;
  localparam logic [1:0] OP_DONE  = 2'b11;

  logic [7:0] din_q;
  logic       fin_q;

  // ------------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      din_q <= 8'h00;
      fin_q <= 1'b0;
    end else begin
      din_q <= ring_din;
      fin_q <= ring_fin;
    end
  end

  // ------------------------------------------------------------------
  // Frame position
  // ------------------------------------------------------------------

  // frame_open and next_index describe the byte after a frame's first byte
  logic       frame_open;
  logic [1:0] next_index;
  logic [1:0] index;
  logic       in_frame;

  assign in_frame = fin_q | frame_open;
  assign index    = fin_q ? 2'd0 : next_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      next_index <= 2'd0;
    end else if (in_frame) begin
      frame_open <= (index != 2'd3);
      next_index <= index + 2'd1;
    end
  end

  // ------------------------------------------------------------------
  // Command decode
  // ------------------------------------------------------------------

  logic [1:0] op;
  logic [5:0] hop;
  logic       first;
  logic       is_command;
  logic       execute;
  logic       executing;
  logic       exec_read;

  assign op         = din_q[7:6];
  assign hop        = din_q[5:0];
  assign first      = fin_q;
  assign is_command = (op == OP_WRITE) | (op == OP_READ);
  assign execute    = first & is_command & (hop == 6'd0) & ~busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      executing <= 1'b0;
      exec_read <= 1'b0;
    end else if (first) begin
      executing <= execute;
      exec_read <= op == OP_READ;
    end else if (in_frame && index == 2'd3) begin
      executing <= 1'b0;
    end
  end

  assign command = executing & in_frame & (index == 2'd3);

  // ------------------------------------------------------------------
  // Holding register
  // ------------------------------------------------------------------

  // No reset: the core may be reading it while this domain is in reset.
  always_ff @(posedge clk) begin
    if (execute) begin
      hold_we <= op == OP_WRITE;
    end
    if (executing && in_frame && index == 2'd1) begin
      hold_addr[15:8] <= din_q;
    end
    if (executing && in_frame && index == 2'd2) begin
      hold_addr[7:0] <= din_q;
    end
    if (command && !exec_read) begin
      hold_data <= din_q;
    end
  end

  // ------------------------------------------------------------------
  // Forwarding register
  // ------------------------------------------------------------------

  logic [7:0] byte_out;

  always_comb begin
    byte_out = din_q;
    if (first && is_command) begin
      if (hop != 6'd0) begin
        byte_out = {op, hop - 6'd1};
      end else if (busy) begin
        byte_out = 8'h00;
      end else begin
        byte_out = {OP_DONE, 6'd0};
      end
    end else if (command && exec_read) begin
      byte_out = read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_dout <= 8'h00;
      ring_fout <= 1'b0;
    end else begin
      ring_dout <= byte_out;
      ring_fout <= fin_q;
    end
  end

endmodule
