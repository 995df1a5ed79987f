// ----------------------------------------------------------------------
// tx_framer.sv : SPI-4.2 lanes, control words, DIP-4 and training
// ----------------------------------------------------------------------

module tx_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        f_tok_valid,
  input  logic [1:0]  f_tok_type,
  input  logic [5:0]  f_tok_ch,
  input  logic        f_tok_sop,
  input  logic        f_tok_nwords,
  input  logic        f_tok_final,
  input  logic [1:0]  f_tok_code,
  input  logic [6:0]  f_tok_train_k,
  input  logic [3:0]  f_tok_alpha,
  input  logic [63:0] row_data,
  output logic [63:0] spi_tdat,
  output logic [3:0]  spi_tctl
);

  localparam logic [1:0] TOK_CTRL  = 2'd1;
  localparam logic [1:0] TOK_ROW   = 2'd2;
  localparam logic [1:0] TOK_TRAIN = 2'd3;

  localparam logic [1:0] LANE_DATA  = 2'd0;
  localparam logic [1:0] LANE_CTRL  = 2'd1;
  localparam logic [1:0] LANE_TRAIN = 2'd2;

  localparam logic [15:0] TRAIN_CTRL = 16'h0FFF;
  localparam logic [15:0] TRAIN_DATA = 16'hF000;

  function automatic logic [3:0] dip4_fold(input logic [15:0] p);
    return {p[15] ^ p[11] ^ p[7] ^ p[3],
            p[14] ^ p[10] ^ p[6] ^ p[2],
            p[13] ^ p[9]  ^ p[5] ^ p[1],
            p[12] ^ p[8]  ^ p[4] ^ p[0]};
  endfunction

  logic [63:0] tdat_q;
  logic [3:0]  tctl_q;
  logic [15:0] dip_acc_q;
  logic [1:0]  eops_pending_q;
  logic [2:0]  train_phase_q;

  // ----------------------------------------------------------------------
  // Last word of a final row: valid bytes, data lanes and EOPS
  // ----------------------------------------------------------------------

  logic        is_row;
  logic        is_ctrl;
  logic        is_train;
  logic [1:0]  count_bits;
  logic [2:0]  valid_bytes;
  logic [2:0]  data_lanes;
  logic [1:0]  row_eops;

  always_comb begin
    is_row   = f_tok_valid && f_tok_type == TOK_ROW;
    is_ctrl  = f_tok_valid && f_tok_type == TOK_CTRL;
    is_train = f_tok_valid && f_tok_type == TOK_TRAIN;

    count_bits = f_tok_nwords ? row_data[1:0] : row_data[33:32];
    if (f_tok_code == 2'b01 && count_bits != 2'b00) begin
      valid_bytes = {1'b0, count_bits};
    end else begin
      valid_bytes = 3'd4;
    end

    if (!f_tok_final) begin
      data_lanes = 3'd4;
    end else begin
      data_lanes = {1'b0, f_tok_nwords, 1'b0} + ((valid_bytes <= 3'd2) ? 3'd1 : 3'd2);
    end

    // Code 11 is never written and is sent as an abort.
    if (f_tok_code[1]) begin
      row_eops = 2'b01;
    end else if (valid_bytes[0]) begin
      row_eops = 2'b11;
    end else begin
      row_eops = 2'b10;
    end
  end

  // ----------------------------------------------------------------------
  // Training position
  // ----------------------------------------------------------------------

  logic [2:0]  phase;
  logic [6:0]  train_last;
  logic        train_pad;
  logic [3:0]  train_ctrl_lanes;

  always_comb begin
    phase            = (f_tok_train_k == 7'd0) ? 3'd0 : train_phase_q;
    train_last       = {1'b0, f_tok_alpha, 2'b00} + {3'b000, f_tok_alpha};
    train_pad        = f_tok_train_k == train_last;

    // control lanes of each cycle of the 20-word pattern, lane 0 in bit 3
    case (phase)
      3'd0:    train_ctrl_lanes = 4'b0111;
      3'd1:    train_ctrl_lanes = 4'b1111;
      3'd2:    train_ctrl_lanes = 4'b1110;
      default: train_ctrl_lanes = 4'b0000;
    endcase
  end

  // ----------------------------------------------------------------------
  // Lane contents before DIP-4
  // ----------------------------------------------------------------------

  logic [1:0]  lane_kind [4];
  logic [15:0] lane_word [4];
  logic [3:0]  lane_tctl;
  logic [1:0]  eops_next;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_kind[i] = LANE_CTRL;
      lane_word[i] = 16'h0000;
    end
    eops_next = 2'b00;

    if (is_row) begin
      for (int i = 0; i < 4; i++) begin
        if (3'(i) < data_lanes) begin
          lane_kind[i] = LANE_DATA;
          lane_word[i] = row_data[63-16*i -: 16];
        end else if (3'(i) == data_lanes) begin
          lane_word[i] = {1'b0, row_eops, 13'h0000};
        end
      end
      if (f_tok_final && data_lanes == 3'd4) begin
        eops_next = row_eops;
      end else begin
        eops_next = eops_pending_q;
      end
    end else if (is_train) begin
      for (int i = 0; i < 4; i++) begin
        if (i == 0 && f_tok_train_k == 7'd0) begin
          lane_word[i] = {1'b0, eops_pending_q, 13'h0000};
        end else if (i != 0 && train_pad) begin
          lane_word[i] = 16'h0000;
        end else begin
          lane_kind[i] = LANE_TRAIN;
          lane_word[i] = train_ctrl_lanes[3-i] ? TRAIN_CTRL : TRAIN_DATA;
        end
      end
    end else begin
      lane_word[0] = {1'b0, eops_pending_q, 13'h0000};
      if (is_ctrl) begin
        lane_word[3] = {1'b1, 2'b00, f_tok_sop, 2'b00, f_tok_ch, 4'h0};
      end
    end

    for (int i = 0; i < 4; i++) begin
      if (lane_kind[i] == LANE_TRAIN) begin
        lane_tctl[3-i] = lane_word[i] == TRAIN_CTRL;
      end else begin
        lane_tctl[3-i] = lane_kind[i] == LANE_CTRL;
      end
    end
  end

  // ----------------------------------------------------------------------
  // DIP-4 across the lanes in wire order
  // ----------------------------------------------------------------------

  // Training words leave the sum empty, so the next control word covers only itself.

  logic [15:0] parity;
  logic [15:0] rotated;
  logic [63:0] tdat_d;

  always_comb begin
    parity = dip_acc_q;
    tdat_d = '0;
    for (int i = 0; i < 4; i++) begin
      rotated = {parity[14:0], parity[15]};
      case (lane_kind[i])
        LANE_DATA: begin
          tdat_d[63-16*i -: 16] = lane_word[i];
          parity                = rotated ^ lane_word[i];
        end
        LANE_CTRL: begin
          tdat_d[63-16*i -: 16] = {lane_word[i][15:4], dip4_fold(rotated ^ {lane_word[i][15:4], 4'hF})};
          parity                = 16'h0000;
        end
        default: begin
          tdat_d[63-16*i -: 16] = lane_word[i];
          parity                = 16'h0000;
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------
  // Output registers
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tdat_q         <= {4{16'h000F}};
      tctl_q         <= 4'b1111;
      dip_acc_q      <= 16'h0000;
      eops_pending_q <= 2'b00;
      train_phase_q  <= 3'd0;
    end else begin
      tdat_q         <= tdat_d;
      tctl_q         <= lane_tctl;
      dip_acc_q      <= parity;
      eops_pending_q <= eops_next;
      if (is_train) begin
        train_phase_q <= (phase == 3'd4) ? 3'd0 : phase + 3'd1;
      end
    end
  end

  assign spi_tdat = tdat_q;
  assign spi_tctl = tctl_q;

endmodule
