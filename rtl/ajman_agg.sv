// ----------------------------------------------------------------------
// ajman_agg.sv : UTOPIA/POS-PHY Level 3 to SPI-4.2 channel aggregator
// ----------------------------------------------------------------------

// The channel count of a die: 50 unless its design description defines
// AGG_CHANNELS (64 on the derivative die)
`ifndef AGG_CHANNELS
`define AGG_CHANNELS 50
`endif

module ajman_agg #(
  parameter int CHANNELS    = `AGG_CHANNELS,
  parameter int SCAN_CHAINS = 12
) (
  input  logic                   core_clk,
  input  logic                   ing_clk,
  input  logic                   ring_clk,
  input  logic                   core_rst_n,
  input  logic                   ing_rst_n,
  input  logic                   ring_rst_n,

  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic                   ing_pav,
  input  logic                   ing_val,
  input  logic                   ing_sop,
  input  logic                   ing_eop,
  input  logic                   ing_err,
  input  logic [1:0]             ing_mod,
  input  logic                   ing_prty,
  input  logic [31:0]            ing_data,
  output logic [5:0]             ing_addr,
  output logic                   ing_sel,
  output logic                   ing_enb_n,

  output logic [63:0]            spi_tdat,
  output logic [3:0]             spi_tctl,
  input  logic [1:0]             spi_tstat,

  input  logic [7:0]             ring_din,
  input  logic                   ring_fin,
  output logic [7:0]             ring_dout,
  output logic                   ring_fout
);

  // ------------------------------------------------------------------
  // Scan ports
  // ------------------------------------------------------------------

  // The chains are stitched in the layout flow, which also drives scan_out.
  logic [SCAN_CHAINS-1:0] scan_in_unused;
  logic                   test_enable;

  assign scan_in_unused = scan_in;
  assign scan_out       = '0;
  assign test_enable    = scan_en | test_mode;

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  logic core_rst_n_int;
  logic ing_rst_n_int;
  logic ring_rst_n_int;
  logic core_in_reset;
  logic ing_in_reset;
  logic ring_in_reset_unused;
  logic core_sees_ing_rst;
  logic ing_sees_core_rst;
  logic ring_sees_core_rst;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n_int),
    .in_reset  (core_in_reset)
  );

  reset_sync u_ing_reset (
    .clk       (ing_clk),
    .rst_pin_n (ing_rst_n),
    .test_mode (test_mode),
    .rst_n     (ing_rst_n_int),
    .in_reset  (ing_in_reset)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_pin_n (ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_rst_n_int),
    .in_reset  (ring_in_reset_unused)
  );

  sync_cell u_core_sees_ing (
    .clk (core_clk),
    .d   (ing_in_reset),
    .q   (core_sees_ing_rst)
  );

  sync_cell u_ing_sees_core (
    .clk (ing_clk),
    .d   (core_in_reset),
    .q   (ing_sees_core_rst)
  );

  // The ring node turns away commands while the register file behind it is in reset.
  sync_cell u_ring_sees_core (
    .clk (ring_clk),
    .d   (core_in_reset),
    .q   (ring_sees_core_rst)
  );

  // ------------------------------------------------------------------
  // Core reset stages
  // ------------------------------------------------------------------

  // The synchronized core reset reaches each core unit through a flop of
  // its own, so that no single net spans the core in one cycle. Every unit
  // enters and leaves reset in the same cycle, one cycle after the
  // synchronizer and together with core_in_reset.
  logic       rst_n_fifo_read;
  logic       rst_n_fifo_mgr;
  logic [8:0] rst_n_sram;
  logic       rst_n_stat;
  logic       rst_n_credit;
  logic       rst_n_sched;
  logic       rst_n_read;
  logic       rst_n_framer;
  logic       rst_n_reg_cdc;
  logic       rst_n_reg_file;

  always_ff @(posedge core_clk) begin
    rst_n_fifo_read <= core_rst_n_int;
    rst_n_fifo_mgr  <= core_rst_n_int;
    rst_n_sram      <= {9{core_rst_n_int}};
    rst_n_stat      <= core_rst_n_int;
    rst_n_credit    <= core_rst_n_int;
    rst_n_sched     <= core_rst_n_int;
    rst_n_read      <= core_rst_n_int;
    rst_n_framer    <= core_rst_n_int;
    rst_n_reg_cdc   <= core_rst_n_int;
    rst_n_reg_file  <= core_rst_n_int;
  end

  // ------------------------------------------------------------------
  // Ingress
  // ------------------------------------------------------------------

  logic                pav;
  logic                word_valid;
  logic                word_sop;
  logic                word_eop;
  logic                word_err;
  logic                word_perr;
  logic [1:0]          word_mod;
  logic [31:0]         word_data;
  logic [5:0]          word_ch;
  logic                word_nosel;
  logic                fifo_high;
  logic [CHANNELS-1:0] room_ing;
  logic [CHANNELS-1:0] room_core;

  ing_rx u_ing_rx (
    .clk        (ing_clk),
    .rst_n      (ing_rst_n_int),
    .ing_pav    (ing_pav),
    .ing_val    (ing_val),
    .ing_sop    (ing_sop),
    .ing_eop    (ing_eop),
    .ing_err    (ing_err),
    .ing_mod    (ing_mod),
    .ing_prty   (ing_prty),
    .ing_data   (ing_data),
    .pav        (pav),
    .word_valid (word_valid),
    .word_sop   (word_sop),
    .word_eop   (word_eop),
    .word_err   (word_err),
    .word_perr  (word_perr),
    .word_mod   (word_mod),
    .word_data  (word_data)
  );

  poll_arb #(
    .CHANNELS (CHANNELS)
  ) u_poll_arb (
    .clk           (ing_clk),
    .rst_n         (ing_rst_n_int),
    .core_rst_seen (ing_sees_core_rst),
    .room          (room_ing),
    .pav           (pav),
    .word_valid    (word_valid),
    .word_eop      (word_eop),
    .fifo_high     (fifo_high),
    .ing_addr      (ing_addr),
    .ing_sel       (ing_sel),
    .ing_enb_n     (ing_enb_n),
    .word_ch       (word_ch),
    .word_nosel    (word_nosel)
  );

  room_sync #(
    .CHANNELS (CHANNELS)
  ) u_room_sync (
    .clk       (ing_clk),
    .room_core (room_core),
    .room      (room_ing)
  );

  // ------------------------------------------------------------------
  // Ingress FIFO
  // ------------------------------------------------------------------

  logic        fifo_valid;
  logic [31:0] fifo_data;
  logic [5:0]  fifo_ch;
  logic [63:0] fifo_ch_onehot;
  logic        fifo_sop;
  logic        fifo_eop;
  logic [1:0]  fifo_mod;
  logic        fifo_err;
  logic        fifo_perr;
  logic        fifo_nosel;
  logic        fifo_stall;

  ing_fifo u_ing_fifo (
    .wr_clk           (ing_clk),
    .wr_rst_n         (ing_rst_n_int),
    .wr_core_rst_seen (ing_sees_core_rst),
    .wr_valid         (word_valid),
    .wr_data          (word_data),
    .wr_ch            (word_ch),
    .wr_sop           (word_sop),
    .wr_eop           (word_eop),
    .wr_mod           (word_mod),
    .wr_err           (word_err),
    .wr_perr          (word_perr),
    .wr_nosel         (word_nosel),
    .wr_high          (fifo_high),
    .rd_clk           (core_clk),
    .rd_rst_n         (rst_n_fifo_read),
    .rd_ing_rst_seen  (core_sees_ing_rst),
    .rd_stall         (fifo_stall),
    .rd_valid         (fifo_valid),
    .rd_data          (fifo_data),
    .rd_ch            (fifo_ch),
    .rd_ch_onehot     (fifo_ch_onehot),
    .rd_sop           (fifo_sop),
    .rd_eop           (fifo_eop),
    .rd_mod           (fifo_mod),
    .rd_err           (fifo_err),
    .rd_perr          (fifo_perr),
    .rd_nosel         (fifo_nosel)
  );

  // ------------------------------------------------------------------
  // Channel FIFO write side
  // ------------------------------------------------------------------

  logic [CHANNELS*7-1:0] wr_all;
  logic [CHANNELS*5-1:0] tag_wr_all;
  logic [CHANNELS*7-1:0] rd_all;
  logic [CHANNELS*5-1:0] tag_rd_all;
  logic [CHANNELS*6-1:0] wm_all;
  logic [7:0]            dwr_en;
  logic [8:0]            dwr_addr;
  logic [31:0]           dwr_data;
  logic                  twr_en;
  logic [9:0]            twr_addr;
  logic [7:0]            twr_data;
  logic                  tag_ev_valid;
  logic [5:0]            tag_ev_ch;
  logic [7:0]            tag_ev_byte;
  logic                  ev_parity;
  logic                  ev_errpkt;
  logic                  ev_overflow;
  logic                  ev_proto;

  fifo_mgr #(
    .CHANNELS (CHANNELS)
  ) u_fifo_mgr (
    .clk            (core_clk),
    .rst_n          (rst_n_fifo_mgr),
    .fifo_valid     (fifo_valid),
    .fifo_data      (fifo_data),
    .fifo_ch        (fifo_ch),
    .fifo_ch_onehot (fifo_ch_onehot[CHANNELS-1:0]),
    .fifo_sop       (fifo_sop),
    .fifo_eop       (fifo_eop),
    .fifo_mod       (fifo_mod),
    .fifo_err       (fifo_err),
    .fifo_perr      (fifo_perr),
    .fifo_nosel     (fifo_nosel),
    .fifo_stall     (fifo_stall),
    .ing_rst_seen   (core_sees_ing_rst),
    .rd_all         (rd_all),
    .tag_rd_all     (tag_rd_all),
    .wm_all         (wm_all),
    .wr_all         (wr_all),
    .tag_wr_all     (tag_wr_all),
    .room_all       (room_core),
    .dwr_en         (dwr_en),
    .dwr_addr       (dwr_addr),
    .dwr_data       (dwr_data),
    .twr_en         (twr_en),
    .twr_addr       (twr_addr),
    .twr_data       (twr_data),
    .tag_ev_valid   (tag_ev_valid),
    .tag_ev_ch      (tag_ev_ch),
    .tag_ev_byte    (tag_ev_byte),
    .ev_parity      (ev_parity),
    .ev_errpkt      (ev_errpkt),
    .ev_overflow    (ev_overflow),
    .ev_proto       (ev_proto)
  );

  // ------------------------------------------------------------------
  // SRAMs
  // ------------------------------------------------------------------

  // u_data_(2p) holds the even words of pair p and u_data_(2p+1) the odd ones
  logic [7:0]   data_csb1;
  logic [8:0]   data_addr1;
  logic [255:0] data_dout1;
  logic         tag_csb1;
  logic [9:0]   tag_addr1;
  logic [7:0]   tag_dout1;
  sram_512x32 u_data_0 (
    .clk         (core_clk),
    .rst_n       (rst_n_sram[0]),
    .test_enable (test_enable),
    .wr_en       (dwr_en[0]),
    .wr_addr     (dwr_addr),
    .wr_data     (dwr_data),
    .rd_en       (~data_csb1[0]),
    .rd_addr     (data_addr1),
    .rd_data     (data_dout1[0 +: 32])
  );
  sram_512x32 u_data_1 (
    .clk         (core_clk),
    .rst_n       (rst_n_sram[1]),
    .test_enable (test_enable),
    .wr_en       (dwr_en[1]),
    .wr_addr     (dwr_addr),
    .wr_data     (dwr_data),
    .rd_en       (~data_csb1[1]),
    .rd_addr     (data_addr1),
    .rd_data     (data_dout1[32 +: 32])
  );
  sram_512x32 u_data_2 (
    .clk         (core_clk),
    .rst_n       (rst_n_sram[2]),
    .test_enable (test_enable),
    .wr_en       (dwr_en[2]),
    .wr_addr     (dwr_addr),
    .wr_data     (dwr_data),
    .rd_en       (~data_csb1[2]),
    .rd_addr     (data_addr1),
    .rd_data     (data_dout1[64 +: 32])
  );
  sram_512x32 u_data_3 (
    .clk         (core_clk),
    .rst_n       (rst_n_sram[3]),
    .test_enable (test_enable),
    .wr_en       (dwr_en[3]),
    .wr_addr     (dwr_addr),
    .wr_data     (dwr_data),
    .rd_en       (~data_csb1[3]),
    .rd_addr     (data_addr1),
    .rd_data     (data_dout1[96 +: 32])
  );
  sram_512x32 u_data_4 (
    .clk         (core_clk),
    .rst_n       (rst_n_sram[4]),
    .test_enable (test_enable),
    .wr_en       (dwr_en[4]),
    .wr_addr     (dwr_addr),
    .wr_data     (dwr_data),
    .rd_en       (~data_csb1[4]),
    .rd_addr     (data_addr1),
    .rd_data     (data_dout1[128 +: 32])
  );
  sram_512x32 u_data_5 (
    .clk         (core_clk),
    .rst_n       (rst_n_sram[5]),
    .test_enable (test_enable),
    .wr_en       (dwr_en[5]),
    .wr_addr     (dwr_addr),
    .wr_data     (dwr_data),
    .rd_en       (~data_csb1[5]),
    .rd_addr     (data_addr1),
    .rd_data     (data_dout1[160 +: 32])
  );
  sram_512x32 u_data_6 (
    .clk         (core_clk),
    .rst_n       (rst_n_sram[6]),
    .test_enable (test_enable),
    .wr_en       (dwr_en[6]),
    .wr_addr     (dwr_addr),
    .wr_data     (dwr_data),
    .rd_en       (~data_csb1[6]),
    .rd_addr     (data_addr1),
    .rd_data     (data_dout1[192 +: 32])
  );
  sram_512x32 u_data_7 (
    .clk         (core_clk),
    .rst_n       (rst_n_sram[7]),
    .test_enable (test_enable),
    .wr_en       (dwr_en[7]),
    .wr_addr     (dwr_addr),
    .wr_data     (dwr_data),
    .rd_en       (~data_csb1[7]),
    .rd_addr     (data_addr1),
    .rd_data     (data_dout1[224 +: 32])
  );
  sram_1024x8 u_tag (
    .clk         (core_clk),
    .rst_n       (rst_n_sram[8]),
    .test_enable (test_enable),
    .wr_en       (twr_en),
    .wr_addr     (twr_addr),
    .wr_data     (twr_data),
    .rd_en       (~tag_csb1),
    .rd_addr     (tag_addr1),
    .rd_data     (tag_dout1)
  );

  // ------------------------------------------------------------------
  // Status, credit and scheduling
  // ------------------------------------------------------------------

  logic [128*6-1:0]      cal_all;
  logic [6:0]            cal_len;
  logic [3:0]            cal_m;
  logic [CHANNELS*8-1:0] mb1_all;
  logic [CHANNELS*8-1:0] mb2_all;
  logic [15:0]           data_max_t;
  logic [3:0]            alpha;
  logic                  commit;
  logic [CHANNELS-1:0]   commit_touched;
  logic [CHANNELS*2-1:0] commit_status_all;
  logic                  fresh_valid;
  logic [CHANNELS-1:0]   fresh;
  logic                  in_sync;
  logic                  sync_lost;
  logic                  dip2_now;
  logic [8:0]            slots_to_dip2;
  logic                  ev_dip2;
  logic                  ev_syncloss;
  logic [CHANNELS*8-1:0] credit_all;
  logic                  charge_valid;
  logic [5:0]            charge_ch;

  stat_rx #(
    .CHANNELS (CHANNELS)
  ) u_stat_rx (
    .clk               (core_clk),
    .rst_n             (rst_n_stat),
    .spi_tstat         (spi_tstat),
    .cal_all           (cal_all),
    .cal_len           (cal_len),
    .cal_m             (cal_m),
    .commit            (commit),
    .commit_touched    (commit_touched),
    .commit_status_all (commit_status_all),
    .fresh_valid       (fresh_valid),
    .fresh             (fresh),
    .in_sync           (in_sync),
    .sync_lost         (sync_lost),
    .dip2_now          (dip2_now),
    .slots_to_dip2     (slots_to_dip2),
    .ev_dip2           (ev_dip2),
    .ev_syncloss       (ev_syncloss)
  );

  credit_tbl #(
    .CHANNELS (CHANNELS)
  ) u_credit_tbl (
    .clk               (core_clk),
    .rst_n             (rst_n_credit),
    .test_enable       (test_enable),
    .commit            (commit),
    .commit_touched    (commit_touched),
    .commit_status_all (commit_status_all),
    .mb1_all           (mb1_all),
    .mb2_all           (mb2_all),
    .charge_valid      (charge_valid),
    .charge_ch         (charge_ch),
    .clear_all         (sync_lost),
    .credit_all        (credit_all)
  );

  // tokens from the scheduler and, delayed, into the framer
  logic       tok_valid;
  logic [1:0] tok_type;
  logic [5:0] tok_ch;
  logic       tok_sop;
  logic [1:0] tok_pair;
  logic [8:0] tok_addr;
  logic       tok_nwords;
  logic       tok_final;
  logic [1:0] tok_code;
  logic [6:0] tok_train_k;
  logic [3:0] tok_alpha;
  logic       trd_en;
  logic [9:0] trd_addr;
  logic [7:0] trd_data;
  logic       trd_data_valid;
  logic [5:0] trd_ch;

  burst_sched #(
    .CHANNELS (CHANNELS)
  ) u_burst_sched (
    .clk            (core_clk),
    .rst_n          (rst_n_sched),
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
    .rd_all         (rd_all),
    .tag_rd_all     (tag_rd_all),
    .charge_valid   (charge_valid),
    .charge_ch      (charge_ch),
    .tok_valid      (tok_valid),
    .tok_type       (tok_type),
    .tok_ch         (tok_ch),
    .tok_sop        (tok_sop),
    .tok_pair       (tok_pair),
    .tok_addr       (tok_addr),
    .tok_nwords     (tok_nwords),
    .tok_final      (tok_final),
    .tok_code       (tok_code),
    .tok_train_k    (tok_train_k),
    .tok_alpha      (tok_alpha),
    .trd_en         (trd_en),
    .trd_addr       (trd_addr)
  );

  // ------------------------------------------------------------------
  // Read path and framer
  // ------------------------------------------------------------------

  logic [63:0] row_data;
  logic        f_tok_valid;
  logic [1:0]  f_tok_type;
  logic [5:0]  f_tok_ch;
  logic        f_tok_sop;
  logic        f_tok_nwords;
  logic        f_tok_final;
  logic [1:0]  f_tok_code;
  logic [6:0]  f_tok_train_k;
  logic [3:0]  f_tok_alpha;

  rd_path u_rd_path (
    .clk            (core_clk),
    .rst_n          (rst_n_read),
    .test_enable    (test_enable),
    .tok_valid      (tok_valid),
    .tok_type       (tok_type),
    .tok_ch         (tok_ch),
    .tok_sop        (tok_sop),
    .tok_pair       (tok_pair),
    .tok_addr       (tok_addr),
    .tok_nwords     (tok_nwords),
    .tok_final      (tok_final),
    .tok_code       (tok_code),
    .tok_train_k    (tok_train_k),
    .tok_alpha      (tok_alpha),
    .trd_en         (trd_en),
    .trd_addr       (trd_addr),
    .data_dout1     (data_dout1),
    .tag_dout1      (tag_dout1),
    .data_csb1      (data_csb1),
    .data_addr1     (data_addr1),
    .tag_csb1       (tag_csb1),
    .tag_addr1      (tag_addr1),
    .row_data       (row_data),
    .f_tok_valid    (f_tok_valid),
    .f_tok_type     (f_tok_type),
    .f_tok_ch       (f_tok_ch),
    .f_tok_sop      (f_tok_sop),
    .f_tok_nwords   (f_tok_nwords),
    .f_tok_final    (f_tok_final),
    .f_tok_code     (f_tok_code),
    .f_tok_train_k  (f_tok_train_k),
    .f_tok_alpha    (f_tok_alpha),
    .trd_data       (trd_data),
    .trd_data_valid (trd_data_valid),
    .trd_ch         (trd_ch)
  );

  tx_framer u_tx_framer (
    .clk           (core_clk),
    .rst_n         (rst_n_framer),
    .f_tok_valid   (f_tok_valid),
    .f_tok_type    (f_tok_type),
    .f_tok_ch      (f_tok_ch),
    .f_tok_sop     (f_tok_sop),
    .f_tok_nwords  (f_tok_nwords),
    .f_tok_final   (f_tok_final),
    .f_tok_code    (f_tok_code),
    .f_tok_train_k (f_tok_train_k),
    .f_tok_alpha   (f_tok_alpha),
    .row_data      (row_data),
    .spi_tdat      (spi_tdat),
    .spi_tctl      (spi_tctl)
  );

  // ------------------------------------------------------------------
  // Configuration ring and registers
  // ------------------------------------------------------------------

  logic        ring_busy;
  logic        ring_node_busy;
  logic [7:0]  ring_read_data;
  logic        ring_command;
  logic        hold_we;
  logic [15:0] hold_addr;
  logic [7:0]  hold_data;
  logic        acc_valid;
  logic        acc_we;
  logic [15:0] acc_addr;
  logic [7:0]  acc_wdata;
  logic [7:0]  acc_rdata;

  ring_node u_ring_node (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n_int),
    .ring_din  (ring_din),
    .ring_fin  (ring_fin),
    .ring_dout (ring_dout),
    .ring_fout (ring_fout),
    .busy      (ring_node_busy),
    .read_data (ring_read_data),
    .command   (ring_command),
    .hold_we   (hold_we),
    .hold_addr (hold_addr),
    .hold_data (hold_data)
  );

  assign ring_node_busy = ring_busy | ring_sees_core_rst;

  reg_cdc u_reg_cdc (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n_int),
    .command    (ring_command),
    .hold_we    (hold_we),
    .hold_addr  (hold_addr),
    .hold_data  (hold_data),
    .busy       (ring_busy),
    .read_data  (ring_read_data),
    .core_clk   (core_clk),
    .core_rst_n (rst_n_reg_cdc),
    .acc_valid  (acc_valid),
    .acc_we     (acc_we),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_rdata  (acc_rdata)
  );

  reg_file #(
    .CHANNELS (CHANNELS)
  ) u_reg_file (
    .clk         (core_clk),
    .rst_n       (rst_n_reg_file),
    .test_enable (test_enable),
    .acc_valid   (acc_valid),
    .acc_we      (acc_we),
    .acc_addr    (acc_addr),
    .acc_wdata   (acc_wdata),
    .acc_rdata   (acc_rdata),
    .ev_parity   (ev_parity),
    .ev_errpkt   (ev_errpkt),
    .ev_overflow (ev_overflow),
    .ev_proto    (ev_proto),
    .ev_dip2     (ev_dip2),
    .ev_syncloss (ev_syncloss),
    .in_sync     (in_sync),
    .wm_all      (wm_all),
    .mb1_all     (mb1_all),
    .mb2_all     (mb2_all),
    .cal_all     (cal_all),
    .cal_len     (cal_len),
    .cal_m       (cal_m),
    .data_max_t  (data_max_t),
    .alpha       (alpha)
  );

endmodule
