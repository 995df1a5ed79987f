-- ----------------------------------------------------------------------
-- burst_pipeline.m : cycle model of credit, offer and sequencer
-- ----------------------------------------------------------------------

-- ----------------------------------------------------------------------
-- Sizes and options
-- ----------------------------------------------------------------------

const
  CHANNELS     : 2;
  FIFO_WORDS   : 6;    -- per channel, relative to the read pointer
  TAGS         : 2;    -- per channel
  BLOCK_WORDS  : 4;
  BURST_BLOCKS : 2;
  MB1          : 2;
  MB2          : 1;
  TRAIN_CYCLES : 2;
  FRAME_GAP    : 6;    -- fewest cycles between DIP-2 slots
  BOUND_CYCLE  : 4;    -- CTRL token visible by this cycle after DIP-2
  STARVE_MAX   : 10;   -- cycles with data and credit but no data token
  FRAME_CODES  : 16;   -- 4 ^ CHANNELS at most
  BAD_FRAME    : FRAME_CODES + 1;
  SYNC_LOSS    : FRAME_CODES + 2;

  START_AT_COMMIT    : false;  -- true: a burst may start as the credit table is written
  RESTRICT_FROM_TWO  : true;   -- false: restriction may end in cycle 1
  MASK_AFTER         : 0;      -- cycles a channel stays masked after its burst
  UNMASK_ON_CUT      : true;   -- false: a cut burst's channel stays masked

type
  channel  : 0..CHANNELS-1;
  offset_t : 0..FIFO_WORDS-1;
  fill_t   : 0..FIFO_WORDS;
  credit_t : 0..MB1;
  status_t : enum { STARVING, HUNGRY, SATISFIED, UNTOUCHED };
  slot_t   : enum { FREE, WORD, LAST };
  token_t  : enum { T_IDLE, T_CTRL, T_ROW, T_TRAIN };

var
  -- write side, relative to each channel's read pointer
  slot        : array [channel] of array [offset_t] of slot_t;
  fill        : array [channel] of fill_t;
  tag         : array [channel] of array [0..TAGS-1] of offset_t;
  tags_used   : array [channel] of 0..TAGS;

  -- head tag cache and its prefetch
  head_valid  : array [channel] of boolean;
  head        : array [channel] of offset_t;
  fetch1      : boolean;
  fetch1_ch   : channel;
  fetch2      : boolean;
  fetch2_ch   : channel;

  -- status and credit
  in_sync     : boolean;
  good_count  : 0..1;
  since_dip2  : 0..FRAME_GAP;
  fresh_frame : boolean;
  trained     : boolean;       -- a training started in this frame
  credit      : array [channel] of credit_t;

  -- eligibility and offer
  eligible    : array [channel] of boolean;
  mask_after  : array [channel] of 0..MASK_AFTER;
  fresh       : array [channel] of boolean;
  offer_valid : boolean;
  offer_ch    : channel;
  rr_ptr      : channel;

  -- sequencer
  active      : boolean;
  burst_ch    : channel;
  blocks_sent : 0..BURST_BLOCKS;
  row2_words  : 0..2;          -- second row of the open block
  row2_last   : boolean;
  cut         : boolean;
  train_left  : 0..TRAIN_CYCLES;

  -- reference checks
  bound_set   : array [channel] of boolean;
  starve      : 0..STARVE_MAX;

-- ----------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------

function max_burst(s: status_t): credit_t;
begin
  switch s
    case STARVING: return MB1;
    case HUNGRY:   return MB2;
  else
    return 0;
  end;
end;

-- Frame choice code: base-4 digit c is the calendar status of channel c.
function pow4(n: 0..CHANNELS): 1..FRAME_CODES;
var p: 1..FRAME_CODES;
begin
  p := 1;
  for i: 1..CHANNELS do
    if i <= n then
      p := p * 4;
    end;
  end;
  return p;
end;

function code_status(code: 0..FRAME_CODES-1; c: channel): status_t;
var digit: 0..3;
begin
  digit := (code / pow4(c)) % 4;
  switch digit
    case 0: return STARVING;
    case 1: return HUNGRY;
    case 2: return SATISFIED;
  else
    return UNTOUCHED;
  end;
end;

function has_data(c: channel): boolean;
begin
  return (tags_used[c] = 0 | head_valid[c]) & (fill[c] >= BLOCK_WORDS | tags_used[c] > 0);
end;

-- Next channel of a set at or after the round-robin pointer.
function pick(set: array [channel] of boolean; from: channel; var ch: channel): boolean;
var i: channel;
begin
  for k: 0..CHANNELS-1 do
    i := (from + k) % CHANNELS;
    if set[i] then
      ch := i;
      return true;
    end;
  end;
  return false;
end;

-- Read one row of channel c: words at offsets 0 and 1, then move the
-- read pointer on by two (a pad after an even packet end is skipped).
procedure read_row(c: channel; words: 1..2; ends: boolean);
begin
  for i: 0..1 do
    if i < words then
      if slot[c][i] = FREE then
        error "word read before it was written, or read twice";
      end;
      if ends & i = words-1 then
        if slot[c][i] != LAST then
          error "packet end read as a plain word";
        end;
      elsif slot[c][i] = LAST then
        error "packet end missed";
      end;
    elsif slot[c][i] != FREE then
      error "word skipped";
    end;
  end;
  assert fill[c] >= 2 "read pointer passes the write pointer";

  for i: 0..FIFO_WORDS-1 do
    if i + 2 < FIFO_WORDS then
      slot[c][i] := slot[c][i+2];
    else
      slot[c][i] := FREE;
    end;
  end;
  fill[c] := fill[c] - 2;

  for t: 0..TAGS-1 do
    if t < tags_used[c] then
      if tag[c][t] < 2 then
        error "tag behind the read pointer";
      end;
      tag[c][t] := tag[c][t] - 2;
    end;
  end;
  if head_valid[c] then
    if head[c] < 2 then
      error "head cache behind the read pointer";
    end;
    head[c] := head[c] - 2;
  end;
end;

procedure consume_tag(c: channel);
begin
  for t: 0..TAGS-1 do
    if t + 1 < tags_used[c] then
      tag[c][t] := tag[c][t+1];
    else
      undefine tag[c][t];
    end;
  end;
  tags_used[c] := tags_used[c] - 1;
end;

-- ----------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------

startstate "reset"
begin
  undefine tag;
  undefine head;
  undefine fetch1_ch;
  undefine fetch2_ch;
  undefine offer_ch;
  undefine burst_ch;
  for c: channel do
    for i: offset_t do
      slot[c][i] := FREE;
    end;
    fill[c]       := 0;
    tags_used[c]  := 0;
    head_valid[c] := false;
    credit[c]     := 0;
    eligible[c]   := false;
    mask_after[c] := 0;
    fresh[c]      := false;
    bound_set[c]  := false;
  end;
  fetch1      := false;
  fetch2      := false;
  in_sync     := false;
  good_count  := 0;
  since_dip2  := 0;
  fresh_frame := false;
  trained     := false;
  offer_valid := false;
  rr_ptr      := 0;
  active      := false;
  blocks_sent := 0;
  row2_words  := 0;
  row2_last   := false;
  cut         := false;
  train_left  := 0;
  starve      := 0;
end;

-- ----------------------------------------------------------------------
-- One core cycle
-- ----------------------------------------------------------------------

-- word: 0 none, 1 + 2c plain word of channel c, 2 + 2c packet end
-- frame: 0 none, 1..FRAME_CODES good frame, BAD_FRAME, SYNC_LOSS
ruleset word: 0..2*CHANNELS; frame: 0..SYNC_LOSS; due: boolean do
  rule "cycle"
    (frame = 0 | since_dip2 = FRAME_GAP & !(in_sync & train_left > 0)) &
    (frame = 0 | frame > FRAME_CODES | frame - 1 < pow4(CHANNELS)) &
    (frame != SYNC_LOSS | in_sync) &
    (!due | !trained)
  ==>
  var
    -- visible in this cycle
    fill_now   : array [channel] of fill_t;
    tags_now   : array [channel] of 0..TAGS;
    data_now   : array [channel] of boolean;
    credit_now : array [channel] of credit_t;
    masked_now : array [channel] of boolean;
    fresh_now  : array [channel] of boolean;
    elig_now   : array [channel] of boolean;
    rr_now     : channel;
    active_now : boolean;
    sync_now   : boolean;
    since_now  : 0..FRAME_GAP;
    -- decided in this cycle
    commit     : boolean;
    any_fresh  : boolean;
    frame_fresh: array [channel] of boolean;
    new_credit : array [channel] of credit_t;
    restricted : array [channel] of boolean;
    restrict   : boolean;
    charge     : boolean;
    charge_ch  : channel;
    fetch_req  : boolean;
    fetch_ch   : channel;
    token      : token_t;
    free       : boolean;
    ok         : boolean;
    ch         : channel;
    ended_ch   : channel;
    ended      : boolean;
    end_at     : offset_t;
    from_fresh : boolean;
    wch        : channel;
    wlast      : boolean;
  begin
    for c: channel do
      fill_now[c]   := fill[c];
      tags_now[c]   := tags_used[c];
      data_now[c]   := has_data(c);
      credit_now[c] := credit[c];
      masked_now[c] := mask_after[c] > 0 | (active & burst_ch = c & !(UNMASK_ON_CUT & cut));
      fresh_now[c]  := fresh[c];
      elig_now[c]   := eligible[c];
    end;
    rr_now     := rr_ptr;
    active_now := active;
    sync_now   := in_sync;
    since_now  := since_dip2;
    charge     := false;
    fetch_req  := false;
    ended      := false;
    from_fresh := false;
    undefine charge_ch;
    undefine fetch_ch;
    undefine ended_ch;

    if exists c: channel do bound_set[c] end & since_now = BOUND_CYCLE then
      error "status-to-burst bound missed";
    end;

    ---------------------------------------------------------------- status frame
    commit    := false;
    any_fresh := false;
    for c: channel do
      frame_fresh[c] := false;
      new_credit[c]  := 0;
    end;
    if frame >= 1 & frame <= FRAME_CODES then
      if in_sync | good_count = 1 then
        commit := true;
        for c: channel do
          if code_status(frame-1, c) = UNTOUCHED then
            new_credit[c] := credit[c];
          else
            new_credit[c] := max_burst(code_status(frame-1, c));
          end;
          frame_fresh[c] := code_status(frame-1, c) = STARVING |
                            code_status(frame-1, c) = HUNGRY;
          if frame_fresh[c] then
            any_fresh := true;
          end;
        end;
      end;
    end;

    ---------------------------------------------------------------- sequencer
    token := T_IDLE;
    free  := false;

    if train_left > 0 then
      token := T_TRAIN;
      train_left := train_left - 1;

    elsif active & row2_words > 0 then
      read_row(burst_ch, row2_words, row2_last);
      token := T_ROW;
      if row2_last then
        ended    := true;
        ended_ch := burst_ch;
      end;
      row2_words := 0;
      row2_last  := false;

    elsif active then
      ch := burst_ch;
      ok := blocks_sent < BURST_BLOCKS & credit_now[ch] > 0 & !cut &
            ((head_valid[ch] & head[ch] < BLOCK_WORDS) | fill[ch] >= BLOCK_WORDS);
      if ok then
        charge      := true;
        charge_ch   := ch;
        token       := T_ROW;
        blocks_sent := blocks_sent + 1;
        if head_valid[ch] & head[ch] < BLOCK_WORDS then
          -- final block: consume the tag, prefetch the next one
          end_at := head[ch];
          if tag[ch][0] != end_at then
            error "head cache differs from the head tag";
          end;
          if tags_used[ch] >= 2 then
            fetch_req := true;
            fetch_ch  := ch;
          end;
          consume_tag(ch);
          head_valid[ch] := false;
          undefine head[ch];
          if end_at <= 1 then
            read_row(ch, end_at + 1, true);
            ended    := true;
            ended_ch := ch;
          else
            read_row(ch, 2, false);
            row2_words := end_at - 1;
            row2_last  := true;
          end;
        else
          read_row(ch, 2, false);
          row2_words := 2;
          row2_last  := false;
        end;
      else
        if blocks_sent = 0 then
          error "payload control word not followed by data";
        end;
        ended    := true;
        ended_ch := ch;
        free     := true;
      end;

    else
      free := true;
    end;

    if ended then
      active      := false;
      blocks_sent := 0;
      cut         := false;
      undefine burst_ch;
    end;

    -- free sequencer: training first, then the offer
    if free then
      if !in_sync then
        token      := T_TRAIN;
        train_left := TRAIN_CYCLES - 1;
      elsif due & since_now >= 4 &
            !exists c: channel do fresh_now[c] & elig_now[c] end then
        token      := T_TRAIN;
        train_left := TRAIN_CYCLES - 1;
        trained    := true;
      elsif offer_valid & !(fresh_frame & (since_now = 1 | since_now = 2)) &
            (START_AT_COMMIT | !(commit | frame = SYNC_LOSS)) then
        ch := offer_ch;
        if credit_now[ch] > 0 & data_now[ch] then
          token       := T_CTRL;
          active      := true;
          burst_ch    := ch;
          blocks_sent := 0;
          rr_ptr      := (ch + 1) % CHANNELS;
          from_fresh  := fresh_now[ch];
          if bound_set[ch] then
            for c: channel do
              bound_set[c] := false;
            end;
          end;
        end;
      end;
    end;

    ---------------------------------------------------------------- head prefetch
    -- A request is registered, the tag SRAM is read in the next cycle and
    -- the capture register loads the cache one cycle later.
    if fetch2 then
      if tags_used[fetch2_ch] = 0 | head_valid[fetch2_ch] then
        error "prefetch result without a waiting tag";
      end;
      head_valid[fetch2_ch] := true;
      head[fetch2_ch]       := tag[fetch2_ch][0];
    end;
    fetch2 := fetch1;
    if fetch1 then
      fetch2_ch := fetch1_ch;
    else
      undefine fetch2_ch;
    end;
    fetch1 := fetch_req;
    if fetch_req then
      fetch1_ch := fetch_ch;
    else
      undefine fetch1_ch;
    end;

    ---------------------------------------------------------------- write side
    if word != 0 then
      wch   := (word-1) / 2;
      wlast := (word-1) % 2 = 1;
      if fill_now[wch] < FIFO_WORDS & !(wlast & tags_now[wch] = TAGS) &
         !(wlast & fill_now[wch] % 2 = 0 & fill_now[wch] + 2 > FIFO_WORDS) then
        if wlast then
          slot[wch][fill[wch]] := LAST;
          tag[wch][tags_used[wch]] := fill[wch];
          -- write-through: tags_used already counts this cycle's consumption
          if tags_used[wch] = 0 then
            head_valid[wch] := true;
            head[wch]       := fill[wch];
          end;
          tags_used[wch] := tags_used[wch] + 1;
          if fill[wch] % 2 = 0 then
            fill[wch] := fill[wch] + 2;
          else
            fill[wch] := fill[wch] + 1;
          end;
        else
          slot[wch][fill[wch]] := WORD;
          fill[wch] := fill[wch] + 1;
        end;
      end;
    end;

    ---------------------------------------------------------------- credit table
    if charge then
      if credit_now[charge_ch] = 0 then
        error "credit overspent";
      end;
    end;
    for c: channel do
      if commit then
        credit[c] := new_credit[c];
        if charge & charge_ch = c & credit[c] > 0 then
          credit[c] := credit[c] - 1;
        end;
      elsif frame = SYNC_LOSS then
        credit[c] := 0;
      elsif charge & charge_ch = c then
        credit[c] := credit[c] - 1;
      end;
    end;

    ---------------------------------------------------------------- eligibility and offer
    restrict := false;
    for c: channel do
      restricted[c] := elig_now[c] & fresh_now[c];
      if restricted[c] then
        restrict := true;
      end;
    end;
    if restrict then
      offer_valid := pick(restricted, rr_now, offer_ch);
    else
      offer_valid := pick(elig_now, rr_now, offer_ch);
    end;
    if !offer_valid then
      undefine offer_ch;
    end;

    for c: channel do
      eligible[c] := data_now[c] & credit_now[c] > 0 & sync_now & !masked_now[c];
      if ended & ended_ch = c then
        mask_after[c] := MASK_AFTER;
      elsif mask_after[c] > 0 then
        mask_after[c] := mask_after[c] - 1;
      end;
    end;

    -- fresh restriction
    if commit & any_fresh then
      for c: channel do
        fresh[c] := frame_fresh[c];
      end;
      if active then
        cut := true;
      end;
    elsif from_fresh |
          (!restrict & (!RESTRICT_FROM_TWO | !fresh_frame | since_now >= 2)) then
      for c: channel do
        fresh[c] := false;
      end;
    end;

    ---------------------------------------------------------------- status receiver
    -- A fresh channel counts when it has data in cycles 1 and 2, so that
    -- words still read by the burst in progress are not counted.
    if fresh_frame & since_now = 1 & sync_now then
      for c: channel do
        bound_set[c] := fresh_now[c] & data_now[c] & credit_now[c] > 0;
      end;
    elsif since_now = 2 then
      for c: channel do
        bound_set[c] := bound_set[c] & data_now[c];
      end;
    end;
    if since_now >= BOUND_CYCLE then
      for c: channel do
        bound_set[c] := false;
      end;
    end;

    if frame != 0 then
      since_dip2  := 1;
      trained     := false;
      fresh_frame := commit & any_fresh;
      if frame <= FRAME_CODES then
        if !in_sync then
          if good_count = 1 then
            in_sync    := true;
            good_count := 0;
          else
            good_count := 1;
          end;
        end;
      elsif frame = SYNC_LOSS then
        in_sync := false;
      elsif !in_sync then
        good_count := 0;
      end;
    else
      if since_dip2 < FRAME_GAP then
        since_dip2 := since_dip2 + 1;
      end;
      if since_now >= BOUND_CYCLE then
        fresh_frame := false;
      end;
    end;

    ---------------------------------------------------------------- progress
    if sync_now & (token = T_IDLE | token = T_TRAIN) &
       exists c: channel do data_now[c] & credit_now[c] > 0 end then
      if starve = STARVE_MAX then
        error "data and credit but no burst";
      end;
      starve := starve + 1;
    else
      starve := 0;
    end;
  end;
end;

-- ----------------------------------------------------------------------
-- Coverage
-- ----------------------------------------------------------------------

cover "second block of a burst"   active & blocks_sent = BURST_BLOCKS & row2_words > 0;
cover "cut pending"               cut;
cover "tag prefetch in flight"    fetch2;
cover "every tag in use"          exists c: channel do tags_used[c] = TAGS end;
cover "training in sync"          in_sync & train_left > 0;
cover "fresh restriction"         exists c: channel do fresh[c] & eligible[c] end &
                                  exists c: channel do !fresh[c] & eligible[c] end;
cover "bound armed"               exists c: channel do bound_set[c] end;
