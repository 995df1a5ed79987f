// ----------------------------------------------------------------------
// stat_rx.sv : SPI-4.2 status framing, DIP-2 and staging
// ----------------------------------------------------------------------

module stat_rx #(
  parameter int CHANNELS = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            spi_tstat,
  input  logic [128*6-1:0]      cal_all,
  input  logic [6:0]            cal_len,
  input  logic [3:0]            cal_m,
  output logic                  commit,
  output logic [CHANNELS-1:0]   commit_touched,
  output logic [CHANNELS*2-1:0] commit_status_all,
  output logic                  fresh_valid,
  output logic [CHANNELS-1:0]   fresh,
  output logic                  in_sync,
  output logic                  sync_lost,
  output logic                  dip2_now,
  output logic [8:0]            slots_to_dip2,
  output logic                  ev_dip2,
  output logic                  ev_syncloss
);

  // ----------------------------------------------------------------------
  // Slot position and sync state
  // ----------------------------------------------------------------------

  typedef enum logic [1:0] {
    FRAMING  = 2'd0,
    CALENDAR = 2'd1,
    DIP2     = 2'd2
  } slot_kind_t;

  logic [1:0]            tstat_q;
  slot_kind_t            kind_q;
  logic [6:0]            entry_q;
  logic [3:0]            rep_q;
  logic                  odd_q;
  logic [1:0]            parity_q;
  logic                  framed_q;
  logic                  all_ones_q;
  logic                  sync_q;
  logic                  good_q;
  logic [1:0]            bad_q;
  logic [10:0]           since_start_q;
  logic [10:0]           to_dip_q;
  logic                  fresh_valid_q;
  logic [CHANNELS-1:0]   fresh_q;
  logic                  ev_dip2_q;
  logic                  ev_syncloss_q;
  logic [CHANNELS-1:0]   touched_q;
  logic [CHANNELS*2-1:0] stage_q;

  logic                  is_framing;
  logic                  is_calendar;
  logic                  is_dip2;
  logic                  framing_seen;
  logic                  frame_start;
  logic                  hunt_restart;
  logic                  stage_slot;
  logic                  last_slot;
  logic                  frame_good;
  logic [5:0]            slot_channel;
  logic [CHANNELS-1:0]   stage_hungry;

  assign is_framing   = kind_q == FRAMING;
  assign is_calendar  = kind_q == CALENDAR;
  assign is_dip2      = kind_q == DIP2;
  assign framing_seen = tstat_q == 2'b11;
  assign last_slot    = (entry_q == cal_len) && (rep_q == cal_m);
  assign slot_channel = cal_all[10'(entry_q) * 10'd6 +: 6];

  // In HUNT a frame starts only where 11 is seen. In SYNC the position is kept.
  assign frame_start  = is_framing && (sync_q || framing_seen);

  // An 11 in a calendar slot during HUNT starts the candidate frame again there.
  // Without this, an all-STARVING frame (DIP-2 of 11) can lock one slot late.
  assign hunt_restart = is_calendar && !sync_q && framing_seen;
  assign stage_slot   = is_calendar && !hunt_restart;
  // A frame of nothing but 11 is the network processor asking for training, never status.
  assign frame_good   = is_dip2 && framed_q && !all_ones_q && (tstat_q == ~parity_q);

  assign commit       = frame_good && (sync_q || good_q);
  assign sync_lost    = is_dip2 && sync_q && !frame_good && (bad_q == 2'd3);

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      stage_hungry[c] = !stage_q[c*2+1];
    end
  end

  // ----------------------------------------------------------------------
  // Framing, DIP-2 accumulation and sync machine
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tstat_q       <= 2'b00;
      kind_q        <= FRAMING;
      entry_q       <= '0;
      rep_q         <= '0;
      odd_q         <= 1'b1;
      parity_q      <= 2'b00;
      framed_q      <= 1'b0;
      all_ones_q    <= 1'b0;
      sync_q        <= 1'b0;
      good_q        <= 1'b0;
      bad_q         <= 2'd0;
      since_start_q <= '0;
      to_dip_q      <= '0;
      fresh_valid_q <= 1'b0;
      fresh_q       <= '0;
      ev_dip2_q     <= 1'b0;
      ev_syncloss_q <= 1'b0;
    end else begin
      tstat_q <= spi_tstat;

      // slot kind
      case (kind_q)
        FRAMING: begin
          if (frame_start) begin
            kind_q <= CALENDAR;
          end
        end
        CALENDAR: begin
          if (last_slot && !hunt_restart) begin
            kind_q <= DIP2;
          end
        end
        default: begin
          kind_q <= FRAMING;
        end
      endcase

      // calendar position and diagonal parity
      if (frame_start || hunt_restart) begin
        entry_q  <= '0;
        rep_q    <= '0;
        odd_q    <= 1'b1;
        parity_q <= 2'b00;
        framed_q <= framing_seen;
        all_ones_q <= 1'b1;
      end else if (is_calendar) begin
        if (!framing_seen) begin
          all_ones_q <= 1'b0;
        end
        if (entry_q == cal_len) begin
          entry_q <= '0;
          rep_q   <= rep_q + 4'd1;
        end else begin
          entry_q <= entry_q + 7'd1;
        end
        odd_q <= !odd_q;
        if (odd_q) begin
          parity_q <= parity_q ^ tstat_q;
        end else begin
          parity_q <= parity_q ^ {tstat_q[0], tstat_q[1]};
        end
      end

      // a good HUNT frame must be followed directly by a framing slot
      if ((is_framing && !sync_q && !framing_seen) || hunt_restart) begin
        good_q <= 1'b0;
      end

      // frame verdict
      if (is_dip2) begin
        if (sync_q) begin
          if (frame_good) begin
            bad_q <= 2'd0;
          end else if (bad_q == 2'd3) begin
            sync_q <= 1'b0;
            good_q <= 1'b0;
            bad_q  <= 2'd0;
          end else begin
            bad_q <= bad_q + 2'd1;
          end
        end else if (frame_good) begin
          if (good_q) begin
            sync_q <= 1'b1;
            good_q <= 1'b0;
            bad_q  <= 2'd0;
          end else begin
            good_q <= 1'b1;
          end
        end else begin
          good_q <= 1'b0;
        end
      end

      // distance to the next DIP-2 slot, taken from the length of the previous frame
      if (frame_start || hunt_restart) begin
        since_start_q <= 11'd1;
      end else if (since_start_q != 11'h7ff) begin
        since_start_q <= since_start_q + 11'd1;
      end
      if (is_dip2) begin
        to_dip_q <= since_start_q;
      end else if (to_dip_q != '0) begin
        to_dip_q <= to_dip_q - 11'd1;
      end

      // commit side outputs
      fresh_valid_q <= commit;
      if (commit) begin
        fresh_q <= touched_q & stage_hungry;
      end
      ev_dip2_q     <= is_dip2 && sync_q && !frame_good;
      ev_syncloss_q <= sync_lost;
    end
  end

  // ----------------------------------------------------------------------
  // Per-channel staging
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (stage_slot && slot_channel == 6'(c)) begin
        stage_q[c*2 +: 2] <= tstat_q;
      end
    end
  end

  // Touched flags clear at every DIP-2 slot, so a bad frame never leaks into the next one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      touched_q <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (is_dip2) begin
          touched_q[c] <= 1'b0;
        end else if (stage_slot && slot_channel == 6'(c)) begin
          touched_q[c] <= 1'b1;
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------------

  assign commit_touched    = touched_q;
  assign commit_status_all = stage_q;
  assign fresh_valid       = fresh_valid_q;
  assign fresh             = fresh_q;
  assign in_sync           = sync_q;
  assign dip2_now          = is_dip2;

  // Reported as far away in HUNT until one good frame is seen.
  assign slots_to_dip2     = (!(sync_q || good_q) || to_dip_q[10:9] != 2'b00) ? 9'h1ff : to_dip_q[8:0];
  assign ev_dip2           = ev_dip2_q;
  assign ev_syncloss       = ev_syncloss_q;

endmodule
