// ----------------------------------------------------------------------
// room_hold_tb.sv : room flag age at every arbiter selection
// ----------------------------------------------------------------------

`timescale 1ns/1fs

module room_hold_tb;
  import agg_ref_pkg::*;

  // ====================================================================
  // Run options
  // ====================================================================

  // Channel count of the die, from the define that the block takes. It
  // hides the package's CHANNELS, so that this test follows the die alone.
`ifdef AGG_CHANNELS
  localparam int  CHANNELS     = `AGG_CHANNELS;
`else
  localparam int  CHANNELS     = 50;
`endif

  localparam real CORE_GRADE   = 12.8;
  localparam real ING_NOMINAL  = 12.86;
  localparam real RING_PERIOD  = 50.0;
  localparam real RESET_NS     = 1600.0;
  localparam int  MAX_ERRORS   = 10;

  // the room flag must come from a core edge this many edges after the one
  // that wrote the segment's last word, so that the tag pointer is in it too
  localparam int  ABSORB_EDGES = 2;

  int  seed;
  int  traffic_cycles;
  real core_ppm;
  real core_nominal;
  real ing_ppm;
  real core_period;
  real ing_period;
  real core_phase;
  real ing_phase;
  real aperture;

  // ====================================================================
  // Design under test
  // ====================================================================

  logic        core_clk;
  logic        ing_clk;
  logic        ring_clk;
  logic        core_rst_n;
  logic        ing_rst_n;
  logic        ring_rst_n;
  logic        ing_pav;
  logic        ing_val;
  logic        ing_sop;
  logic        ing_eop;
  logic        ing_err;
  logic [1:0]  ing_mod;
  logic        ing_prty;
  logic [31:0] ing_data;
  logic [5:0]  ing_addr;
  logic        ing_sel;
  logic        ing_enb_n;
  logic [63:0] spi_tdat;
  logic [3:0]  spi_tctl;
  logic [1:0]  spi_tstat;
  logic [7:0]  ring_din;
  logic        ring_fin;
  logic [7:0]  ring_dout;
  logic        ring_fout;
  logic [11:0] scan_out;

  ajman_agg dut (
    .core_clk   (core_clk),
    .ing_clk    (ing_clk),
    .ring_clk   (ring_clk),
    .core_rst_n (core_rst_n),
    .ing_rst_n  (ing_rst_n),
    .ring_rst_n (ring_rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (12'h000),
    .scan_out   (scan_out),
    .ing_pav    (ing_pav),
    .ing_val    (ing_val),
    .ing_sop    (ing_sop),
    .ing_eop    (ing_eop),
    .ing_err    (ing_err),
    .ing_mod    (ing_mod),
    .ing_prty   (ing_prty),
    .ing_data   (ing_data),
    .ing_addr   (ing_addr),
    .ing_sel    (ing_sel),
    .ing_enb_n  (ing_enb_n),
    .spi_tdat   (spi_tdat),
    .spi_tctl   (spi_tctl),
    .spi_tstat  (spi_tstat),
    .ring_din   (ring_din),
    .ring_fin   (ring_fin),
    .ring_dout  (ring_dout),
    .ring_fout  (ring_fout)
  );

  // ====================================================================
  // Verdict
  // ====================================================================

  int    errors;
  string first_error;

  function automatic void fail(string what);
    errors++;
    if (errors == 1)
      first_error = what;
    if (errors <= MAX_ERRORS)
      $display("ROOM-HOLD ERROR at %0.3f ns: %s", $realtime, what);
  endfunction

  // ====================================================================
  // Core edges
  // ====================================================================

  // Edge n (from 1) is core_time[n-1]. A room value "from edge n" is the
  // value that room_all took at that edge.
  real core_time[$];

  // Latest core edge whose output a flop clocked at time t surely took. A
  // synchronizer clocked less than the aperture after the launching edge may
  // take either value in silicon, and the older one is assumed. The aperture
  // stands for clock-to-output, setup and the skew within each clock tree.
  function automatic int edge_before(real t, real window);
    int n;
    n = core_time.size();
    while (n > 0 && core_time[n-1] + window >= t)
      n--;
    return n;
  endfunction

  // ====================================================================
  // Ingress FIFO mirror
  // ====================================================================

  typedef struct {
    int      channel;
    bit      last;
    bit      nosel;
    real     pushed;
    int      seen_edge;
    int      late;
    int      pop_edge;
    int      pop_edge_late;
  } entry_t;

  entry_t  mirror[$];
  entry_t  staged;
  bit      staged_valid;
  int      last_pop_edge;
  int      last_pop_edge_late;

  // per channel: selections, segments written into the channel FIFO and the
  // core edge that wrote the last word of the latest one
  int selections[CHANNEL_NUMBERS];
  int absorbed[CHANNEL_NUMBERS];
  int absorb_edge[CHANNEL_NUMBERS];
  int absorb_edge_late[CHANNEL_NUMBERS];
  int segment_end_cycle[CHANNEL_NUMBERS];

  // figures
  int checked;
  int first_selections;
  int tight;
  int least_gap;
  int least_margin;
  int least_margin_count;
  int least_margin_sim;
  int late_pointer_words;
  int late_room_samples;

  always @(posedge core_clk) begin : core_side
    int     edge_now;
    int     expected;
    real    now;
    entry_t entry;

    now = $realtime;
    core_time.push_back(now);
    edge_now = core_time.size();

    // word handled by the FIFO manager in the cycle just ended
    if (dut.u_fifo_mgr.fifo_valid === 1'b1) begin
      if (!staged_valid) begin
        fail("FIFO manager took a word that the mirror did not see popped");
      end else begin
        if (dut.u_fifo_mgr.fifo_ch !== 6'(staged.channel))
          fail($sformatf("mirror out of step: word of channel %0d, mirror has %0d",
                         dut.u_fifo_mgr.fifo_ch, staged.channel));
        if (staged.last && !staged.nosel) begin
          absorbed[staged.channel]++;
          absorb_edge[staged.channel]      = edge_now;
          absorb_edge_late[staged.channel] = edge_now + staged.pop_edge_late - staged.pop_edge;
        end
      end
      staged_valid = 0;
    end

    // A pop registers its entry at this edge. The late pop edge is the one
    // that results when every pointer capture inside the aperture is taken
    // to resolve one edge later.
    if (dut.u_ing_fifo.rd_pop === 1'b1) begin
      if (mirror.size() == 0) begin
        fail("ingress FIFO popped a word that the mirror did not see written");
      end else begin
        entry = mirror.pop_front();
        if (entry.seen_edge == 0) begin
          fail("ingress FIFO popped a word before its write pointer crossed");
        end else begin
          expected = entry.seen_edge + 2;
          if (last_pop_edge + 1 > expected)
            expected = last_pop_edge + 1;
          if (edge_now != expected)
            fail($sformatf("pop at core edge %0d, the pointer model gives %0d", edge_now, expected));
        end
        entry.pop_edge      = edge_now;
        entry.pop_edge_late = entry.seen_edge + entry.late + 2;
        if (entry.pop_edge_late < last_pop_edge_late + 1)
          entry.pop_edge_late = last_pop_edge_late + 1;
        if (entry.pop_edge_late < edge_now)
          entry.pop_edge_late = edge_now;
        last_pop_edge      = edge_now;
        last_pop_edge_late = entry.pop_edge_late;
        staged       = entry;
        staged_valid = 1;
      end
    end

    // first capture of each write pointer by the core's synchronizer
    foreach (mirror[i]) begin
      if (mirror[i].seen_edge == 0 && mirror[i].pushed < now) begin
        mirror[i].seen_edge = edge_now;
        mirror[i].late      = (now - mirror[i].pushed <= aperture) ? 1 : 0;
        late_pointer_words += mirror[i].late;
      end
    end

    if (dut.u_fifo_mgr.ev_overflow === 1'b1)
      fail("overflow in the channel FIFO manager");
  end

  // ====================================================================
  // Arbiter side
  // ====================================================================

  // Stamps of the two room synchronizer stages: the core edge whose room
  // value each holds, as simulated and with the aperture taken as missed.
  int meta_stamp;
  int meta_stamp_late;
  int room_stamp;
  int room_stamp_late;
  int ing_cycle;
  int room_falls;

  logic [CHANNELS-1:0] room_previous;

  function automatic void check_selection(int channel, int cycle);
    int margin;
    int margin_sim;
    int gap;

    if (channel >= CHANNELS) begin
      fail($sformatf("selection of channel %0d, which is not built", channel));
      return;
    end
    if (dut.u_poll_arb.room[channel] !== 1'b1)
      fail($sformatf("channel %0d selected without its room flag", channel));

    if (selections[channel] == 0) begin
      first_selections++;
    end else if (absorbed[channel] < selections[channel]) begin
      fail($sformatf("channel %0d selected in ingress cycle %0d before the core wrote its previous segment",
                     channel, cycle));
    end else begin
      checked++;
      margin     = room_stamp_late - (absorb_edge_late[channel] + ABSORB_EDGES);
      margin_sim = room_stamp - (absorb_edge[channel] + ABSORB_EDGES);
      gap        = cycle - segment_end_cycle[channel];
      if (margin < 0)
        fail($sformatf("channel %0d selected in ingress cycle %0d, %0d cycles after its segment, on a room flag from core edge %0d; its last word was written at edge %0d (%0d with late pointer capture), so the flag must come from edge %0d or later",
                       channel, cycle, gap, room_stamp_late, absorb_edge[channel],
                       absorb_edge_late[channel], absorb_edge_late[channel] + ABSORB_EDGES));
      if (margin < least_margin) begin
        least_margin       = margin;
        least_margin_count = 0;
      end
      if (margin == least_margin)
        least_margin_count++;
      if (margin_sim < least_margin_sim)
        least_margin_sim = margin_sim;
      if (gap < least_gap)
        least_gap = gap;
      if (gap <= HOLD_CYCLES + 8)
        tight++;
    end
    selections[channel]++;
  endfunction

  always @(posedge ing_clk) begin : arbiter_side
    int  cycle;
    int  channel;
    real now;

    // Times go through a real, because Verilator 5.046 cut $realtime to whole
    // nanoseconds inside the assignment pattern below.
    now = $realtime;

    cycle     = ing_cycle;
    ing_cycle = ing_cycle + 1;

    // selection decided in the cycle just ended, on that cycle's room flags
    if (ing_rst_n && dut.u_poll_arb.select_now === 1'b1)
      check_selection(int'(dut.u_poll_arb.select_ch), cycle);

    if (dut.u_poll_arb.segment_end === 1'b1) begin
      channel = int'(dut.u_poll_arb.word_ch);
      segment_end_cycle[channel] = cycle;
    end

    // word written into the ingress FIFO at this edge
    if (dut.u_ing_fifo.wr_push === 1'b1)
      mirror.push_back('{channel:       int'(dut.u_ing_fifo.wr_ch),
                         last:          dut.u_poll_arb.segment_end === 1'b1,
                         nosel:         dut.u_ing_fifo.wr_nosel === 1'b1,
                         pushed:        now,
                         seen_edge:     0,
                         late:          0,
                         pop_edge:      0,
                         pop_edge_late: 0});

    // room flag falls, to show that the fill reaches the watermarks
    for (int c = 0; c < CHANNELS; c++)
      if (room_previous[c] === 1'b1 && dut.u_poll_arb.room[c] === 1'b0)
        room_falls++;
    room_previous = dut.u_poll_arb.room;

    // room synchronizer stages, advanced at this edge
    room_stamp      = meta_stamp;
    room_stamp_late = meta_stamp_late;
    meta_stamp      = edge_before(now, 0.0);
    meta_stamp_late = edge_before(now, aperture);
    if (meta_stamp_late != meta_stamp)
      late_room_samples++;
  end

  // ====================================================================
  // Mapper
  // ====================================================================

  agg_random traffic_random;
  agg_random status_random;

  bit active[CHANNEL_NUMBERS];
  int packet_left[CHANNEL_NUMBERS];
  int length_low;
  int length_high;
  int gap_per_mille;
  bit traffic_on;

  // outstanding selections in order, with the first cycle each may send in
  int pending_channel[$];
  int pending_start[$];
  int segment_words;
  int mapper_cycle;

  always @(posedge ing_clk) begin : mapper
    int          channel;
    int          length;
    logic [31:0] data;
    bit          eop;

    mapper_cycle++;

    // selection or poll on the pins in the cycle just ended
    if (!ing_rst_n) begin
      pending_channel.delete();
      pending_start.delete();
      segment_words = 0;
      ing_pav <= 1'b0;
    end else if (ing_sel === 1'b1) begin
      pending_channel.push_back(int'(ing_addr));
      pending_start.push_back(mapper_cycle + 1);
      ing_pav <= 1'b0;
    end else begin
      ing_pav <= traffic_on && active[ing_addr];
    end

    // word for the cycle now starting
    ing_val <= 1'b0;
    ing_sop <= 1'b0;
    ing_eop <= 1'b0;
    if (ing_rst_n && ing_enb_n === 1'b0 && pending_channel.size() > 0 && pending_start[0] <= mapper_cycle
        && !traffic_random.chance(gap_per_mille)) begin
      channel = pending_channel[0];
      if (packet_left[channel] == 0) begin
        length = traffic_random.range(length_low, length_high);
        packet_left[channel] = length;
        ing_sop <= 1'b1;
      end
      packet_left[channel]--;
      eop  = (packet_left[channel] == 0);
      data = traffic_random.next();
      ing_val  <= 1'b1;
      ing_eop  <= eop;
      ing_mod  <= eop ? 2'(traffic_random.below(4)) : 2'b00;
      ing_err  <= 1'b0;
      ing_data <= data;
      ing_prty <= ~(^data);
      segment_words++;
      if (eop || segment_words == 16) begin
        segment_words = 0;
        void'(pending_channel.pop_front());
        void'(pending_start.pop_front());
      end
    end
  end

  // ====================================================================
  // Status channel: frames of the reset calendar, good DIP-2
  // ====================================================================

  localparam int FRAME_SLOTS = CHANNELS + 2;

  logic [1:0] frame[FRAME_SLOTS];
  int         frame_slot;

  function automatic void build_frame();
    bit odd_sum;
    bit even_sum;
    int draw;
    frame[0] = FRAMING;
    odd_sum  = 0;
    even_sum = 0;
    for (int k = 1; k <= CHANNELS; k++) begin
      draw = status_random.below(100);
      frame[k] = (draw < 55) ? STARVING : (draw < 85) ? HUNGRY : SATISFIED;
      if (k % 2 == 1) begin
        odd_sum  ^= frame[k][1];
        even_sum ^= frame[k][0];
      end else begin
        odd_sum  ^= frame[k][0];
        even_sum ^= frame[k][1];
      end
    end
    frame[CHANNELS + 1] = {~odd_sum, ~even_sum};
  endfunction

  always @(posedge core_clk) begin : network_processor
    if (frame_slot == 0)
      build_frame();
    spi_tstat  <= frame[frame_slot];
    frame_slot <= (frame_slot == FRAME_SLOTS - 1) ? 0 : frame_slot + 1;
  end

  // ====================================================================
  // Configuration ring
  // ====================================================================

  task automatic ring_write(int address, logic [7:0] value);
    logic [7:0] bytes[4];
    bytes[0] = {OP_WRITE, 6'd0};
    bytes[1] = 8'(address >> 8);
    bytes[2] = 8'(address);
    bytes[3] = value;
    for (int i = 0; i < 4; i++) begin
      @(negedge ring_clk);
      ring_din = bytes[i];
      ring_fin = (i == 0);
    end
    @(negedge ring_clk);
    ring_din = 8'h00;
    ring_fin = 1'b0;
    repeat (12) @(negedge ring_clk);
  endtask

  // Watermarks of the first eight channels, the largest legal one among
  // them. The others get 0 and are then never polled, so that a channel
  // whose hold ends is polled again at once.
  localparam int WATCHED = 8;
  localparam int WATERMARKS[WATCHED] = '{48, 48, 40, 16, 4, 48, 1, 33};

  bit configured;

  task automatic configure();
    for (int c = 0; c < CHANNELS; c++)
      ring_write(REG_WM + c, (c < WATCHED) ? 8'(WATERMARKS[c]) : 8'd0);
    for (int c = 0; c < CHANNELS; c++)
      if (dut.wm_all[c*6 +: 6] !== ((c < WATCHED) ? 6'(WATERMARKS[c]) : 6'd0))
        fail($sformatf("watermark of channel %0d reads %0d after its ring write", c, dut.wm_all[c*6 +: 6]));
    configured = 1;
  endtask

  // ====================================================================
  // Traffic phases
  // ====================================================================

  // A phase picks the active channels, packet lengths and word gaps. Before
  // the watermarks are written every channel takes part, and after it only
  // the first eight, mostly one to four of them at a time, so that the hold
  // is all that keeps two segments of a channel apart.
  task automatic traffic_phase(bit few);
    int size;
    int draw;
    for (int c = 0; c < CHANNEL_NUMBERS; c++)
      active[c] = 0;
    draw = traffic_random.below(100);
    if (few)
      size = (draw < 45) ? 1 : (draw < 70) ? 2 : (draw < 90) ? traffic_random.range(3, 4) : WATCHED;
    else
      size = (draw < 30) ? 1 : (draw < 50) ? 2 : (draw < 80) ? traffic_random.range(3, 16) : CHANNELS;
    for (int i = 0; i < size; i++)
      active[few ? traffic_random.below(WATCHED) : traffic_random.below(CHANNELS)] = 1;
    case (traffic_random.below(5))
      0: begin length_low = 1;  length_high = 1;  end
      1: begin length_low = 2;  length_high = 4;  end
      2: begin length_low = 1;  length_high = 48; end
      3: begin length_low = 16; length_high = 48; end
      default: begin length_low = 5; length_high = 16; end
    endcase
    case (traffic_random.below(4))
      0: gap_per_mille = 100;
      1: gap_per_mille = 300;
      default: gap_per_mille = 0;
    endcase
    repeat (traffic_random.range(150, 400)) @(posedge ing_clk);
  endtask

  // ====================================================================
  // Run
  // ====================================================================

  initial begin
    errors             = 0;
    first_error        = "";
    staged_valid       = 0;
    last_pop_edge      = 0;
    last_pop_edge_late = 0;
    checked            = 0;
    first_selections   = 0;
    tight              = 0;
    least_gap          = 1 << 30;
    least_margin       = 1 << 30;
    least_margin_count = 0;
    least_margin_sim   = 1 << 30;
    late_pointer_words = 0;
    late_room_samples  = 0;
    meta_stamp         = 0;
    meta_stamp_late    = 0;
    room_stamp         = 0;
    room_stamp_late    = 0;
    ing_cycle          = 0;
    room_falls         = 0;
    room_previous      = '0;
    frame_slot         = 0;
    configured         = 0;
    segment_words      = 0;
    mapper_cycle       = 0;
    traffic_on         = 0;
    length_low         = 1;
    length_high        = 16;
    gap_per_mille      = 0;
    for (int c = 0; c < CHANNEL_NUMBERS; c++) begin
      selections[c]        = 0;
      absorbed[c]          = 0;
      absorb_edge[c]       = 0;
      absorb_edge_late[c]  = 0;
      segment_end_cycle[c] = 0;
      active[c]            = 0;
      packet_left[c]       = 0;
    end
    core_clk   = 1'b0;
    ing_clk    = 1'b0;
    ring_clk   = 1'b0;
    core_rst_n = 1'b0;
    ing_rst_n  = 1'b0;
    ring_rst_n = 1'b0;
    spi_tstat  = FRAMING;
    ring_din   = 8'h00;
    ring_fin   = 1'b0;
    ing_pav    = 1'b0;
    ing_val    = 1'b0;
    ing_sop    = 1'b0;
    ing_eop    = 1'b0;
    ing_err    = 1'b0;
    ing_mod    = 2'b00;
    ing_prty   = 1'b1;
    ing_data   = 32'h0;
  end

  initial begin
    real aperture_ps;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", traffic_cycles))
      traffic_cycles = 20000;
    if (!$value$plusargs("core_ppm=%f", core_ppm))
      core_ppm = 0.0;
    if (!$value$plusargs("ing_ppm=%f", ing_ppm))
      ing_ppm = 0.0;
    if (!$value$plusargs("aperture_ps=%f", aperture_ps))
      aperture_ps = 2000.0;
    if (!$value$plusargs("core_ns=%f", core_nominal))
      core_nominal = CORE_GRADE;
    aperture = aperture_ps / 1000.0;
    if ($bits(dut.u_poll_arb.room) != CHANNELS)
      fail($sformatf("the block has %0d room flags, the bench is built for %0d channels",
                     $bits(dut.u_poll_arb.room), CHANNELS));

    traffic_random = new(seed * 23 + 5);
    status_random  = new(seed * 29 + 6);

    // jitter-free clocks at their ppm offsets, each from a random phase
    core_period = core_nominal / (1.0 + core_ppm * 1.0e-6);
    ing_period  = ING_NOMINAL / (1.0 + ing_ppm * 1.0e-6);
    core_phase  = core_period * real'(traffic_random.below(1000000)) / 1.0e6;
    ing_phase   = ing_period * real'(traffic_random.below(1000000)) / 1.0e6;
    if (aperture >= core_period || aperture >= ing_period)
      fail("the aperture must be shorter than both clock periods");
    $display("ROOM-HOLD NOTE seed %0d, core %0.6f ns (%0.1f ppm) from %0.4f ns, ingress %0.6f ns (%0.1f ppm) from %0.4f ns, aperture %0.0f ps",
             seed, core_period, core_ppm, core_phase, ing_period, ing_ppm, ing_phase, aperture_ps);
    fork
      begin
        #(core_phase);
        forever begin
          core_clk = 1'b1;
          #(core_period / 2.0);
          core_clk = 1'b0;
          #(core_period / 2.0);
        end
      end
      begin
        #(ing_phase);
        forever begin
          ing_clk = 1'b1;
          #(ing_period / 2.0);
          ing_clk = 1'b0;
          #(ing_period / 2.0);
        end
      end
      begin
        forever begin
          #(RING_PERIOD / 2.0);
          ring_clk = ~ring_clk;
        end
      end
    join_none

    // resets together, longer than the longest minimum
    #(RESET_NS);
    core_rst_n = 1'b1;
    ing_rst_n  = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);

    fork
      configure();
    join_none
    traffic_on = 1;
    while (!configured || ing_cycle < traffic_cycles / 4)
      traffic_phase(0);
    while (ing_cycle < traffic_cycles)
      traffic_phase(1);
    traffic_on = 0;
    repeat (64) @(posedge ing_clk);

    if (checked < 100)
      fail($sformatf("only %0d selections followed an earlier segment of their channel", checked));
    if (tight == 0)
      fail("no selection came within 8 cycles of the end of its channel's hold");
    if (dut.u_stat_rx.in_sync !== 1'b1)
      fail("the status receiver is not in SYNC, so no channel FIFO drains");

    $display("ROOM-HOLD FIGURE %0d selections checked, %0d first selections, %0d within %0d ingress cycles of their segment",
             checked, first_selections, tight, HOLD_CYCLES + 8);
    $display("ROOM-HOLD FIGURE least ingress cycles from a segment's last word to its channel's next selection: %0d",
             least_gap);
    $display("ROOM-HOLD FIGURE least room flag margin: %0d core edges with captures inside %0.0f ps taken late (%0d selections), %0d as simulated",
             least_margin, aperture_ps, least_margin_count, least_margin_sim);
    $display("ROOM-HOLD FIGURE captures inside the aperture: %0d write pointers, %0d room samples",
             late_pointer_words, late_room_samples);
    $display("ROOM-HOLD FIGURE room flag falls at the arbiter: %0d", room_falls);
    if (errors == 0) begin
      $display("ROOM-HOLD PASS");
    end else begin
      $display("ROOM-HOLD FAIL %0d errors, first: %s", errors, first_error);
      $error("room hold check found %0d errors", errors);
    end
    $finish;
  end

endmodule
