-- ----------------------------------------------------------------------
-- spi4_messages.m : status, credit and burst message model
-- ----------------------------------------------------------------------

-- ----------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------

const
  CHANNELS     : 2;
  QUEUE_WORDS  : 1;    -- words held per channel in the block
  BLOCK_WORDS  : 1;
  BURST_BLOCKS : 2;
  MB1          : 2;    -- MaxBurst1, blocks
  MB2          : 1;    -- MaxBurst2, blocks
  NP_RESERVE   : 2;    -- grants the receiver keeps room for
  NP_BLOCKS    : (NP_RESERVE + 1) * MB1;
  LINK_ITEMS   : 2;    -- words and control words in flight
  SEQ_SIZE     : 2;
  FRAME_CODES  : 9;    -- 3 ^ CHANNELS at most
  LOSS_FRAMES  : 2;    -- bad frames in SYNC before sync loss
  CHECK_FIRST_BLOCK : false;  -- true: first block checked after CTRL
  RECEIVER_FIFO     : false;  -- true: receiver fill sets the status

type
  channel   : 0..CHANNELS-1;
  credit_t  : 0..MB1;
  np_fill_t : 0..NP_BLOCKS;
  seq_t     : 0..SEQ_SIZE-1;
  age_t     : 0..2;
  status_t  : enum { STARVING, HUNGRY, SATISFIED };
  kind_t    : enum { PAYLOAD, IDLE, TRAIN, DATA };

  word_t : record
    last : boolean;
  end;

  item_t : record
    kind  : kind_t;
    ch    : channel;      -- payload control only
    sop   : boolean;      -- payload control only
    eops  : boolean;      -- every control word
    seq   : seq_t;        -- data only
    last  : boolean;      -- data only, reference for the checks
    age   : age_t;        -- data only, commits since charged
  end;

  frame_t : record
    status : array [channel] of status_t;
    good   : boolean;
  end;

var
  -- ingress side of the block
  queue       : array [channel] of array [0..QUEUE_WORDS-1] of word_t;
  queue_count : array [channel] of 0..QUEUE_WORDS;
  queue_seq   : array [channel] of seq_t;

  -- status receiver and credit table
  in_sync     : boolean;
  good_count  : 0..1;
  bad_count   : 0..LOSS_FRAMES-1;
  credit      : array [channel] of credit_t;

  -- sequencer
  active      : boolean;
  burst_ch    : channel;
  burst_blocks: 0..BURST_BLOCKS;
  block_words : 0..BLOCK_WORDS;
  block_open  : boolean;
  block_age   : age_t;     -- commits since the open block was charged
  cut         : boolean;
  eops_due    : boolean;
  sop_next    : array [channel] of boolean;

  -- links
  link        : array [0..LINK_ITEMS-1] of item_t;
  link_count  : 0..LINK_ITEMS;
  status_link : frame_t;
  status_full : boolean;

  -- network processor
  np_in_burst : boolean;
  np_ch       : channel;
  np_words    : 0..BURST_BLOCKS*BLOCK_WORDS;
  np_last     : boolean;
  np_open     : array [channel] of boolean;
  np_seq      : array [channel] of seq_t;
  np_fill     : array [channel] of np_fill_t;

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

-- A block can start when a whole block is held or the packet ends in it.
function block_ready(c: channel): boolean;
begin
  if queue_count[c] >= BLOCK_WORDS then
    return true;
  end;
  for i: 0..QUEUE_WORDS-1 do
    if i < queue_count[c] & queue[c][i].last then
      return true;
    end;
  end;
  return false;
end;

procedure send(it: item_t);
begin
  assert link_count < LINK_ITEMS "link overrun";
  link[link_count] := it;
  link_count := link_count + 1;
end;

procedure send_control(k: kind_t);
var it: item_t;
begin
  undefine it;
  it.kind := k;
  it.eops := eops_due;
  eops_due := false;
  send(it);
end;

procedure send_payload(c: channel; s: boolean);
var it: item_t;
begin
  undefine it;
  it.kind := PAYLOAD;
  it.ch   := c;
  it.sop  := s;
  it.eops := eops_due;
  eops_due := false;
  send(it);
end;

procedure pop_link();
begin
  for i: 0..LINK_ITEMS-1 do
    if i + 1 < LINK_ITEMS then
      link[i] := link[i+1];
    end;
  end;
  undefine link[LINK_ITEMS-1];
  link_count := link_count - 1;
end;

procedure pop_queue(c: channel);
begin
  for i: 0..QUEUE_WORDS-1 do
    if i + 1 < QUEUE_WORDS then
      queue[c][i] := queue[c][i+1];
    end;
  end;
  undefine queue[c][QUEUE_WORDS-1];
  queue_count[c] := queue_count[c] - 1;
  queue_seq[c] := (queue_seq[c] + 1) % SEQ_SIZE;
end;

procedure commit(f: frame_t);
var fresh: boolean;
begin
  fresh := false;
  for c: channel do
    credit[c]  := max_burst(f.status[c]);
    if f.status[c] != SATISFIED then
      fresh := true;
    end;
  end;
  for i: 0..LINK_ITEMS-1 do
    if i < link_count & link[i].kind = DATA & link[i].age < 2 then
      link[i].age := link[i].age + 1;
    end;
  end;
  if block_open then
    if block_age < 2 then
      block_age := block_age + 1;
    end;
  end;
  if fresh & active then
    cut := true;
  end;
end;

procedure lose_sync();
begin
  in_sync    := false;
  good_count := 0;
  bad_count  := 0;
  for c: channel do
    credit[c]  := 0;
  end;
end;

-- A word charged before the last two commits is still in flight.
function stale_in_link(): boolean;
begin
  for i: 0..LINK_ITEMS-1 do
    if i < link_count & link[i].kind = DATA then
      if link[i].age = 2 then
        return true;
      end;
    end;
  end;
  return false;
end;

-- ----------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------

startstate "reset"
begin
  undefine queue;
  undefine link;
  undefine status_link;
  undefine burst_ch;
  undefine np_ch;
  for c: channel do
    queue_count[c] := 0;
    queue_seq[c]   := 0;
    credit[c]      := 0;
    sop_next[c]    := true;
    np_open[c]     := false;
    np_seq[c]      := 0;
    np_fill[c]     := 0;
  end;
  in_sync      := false;
  good_count   := 0;
  bad_count    := 0;
  active       := false;
  burst_blocks := 0;
  block_words  := 0;
  block_open   := false;
  undefine block_age;
  cut          := false;
  eops_due     := false;
  link_count   := 0;
  status_full  := false;
  np_in_burst  := false;
  np_words     := 0;
  np_last      := false;
end;

-- ----------------------------------------------------------------------
-- Ingress words
-- ----------------------------------------------------------------------

ruleset c: channel; last: boolean do
  rule "ingress word"
    queue_count[c] < QUEUE_WORDS
  ==>
  begin
    queue[c][queue_count[c]].last := last;
    queue_count[c] := queue_count[c] + 1;
  end;
end;

-- ----------------------------------------------------------------------
-- Network processor status frames
-- ----------------------------------------------------------------------

-- The receiver reports from its own fill and keeps room for two more
-- grants, because the block may still be sending under the previous
-- status and the one before it when a slot is built. Without the FIFO
-- every status is allowed.
function slot_allowed(c: channel; s: status_t): boolean;
var free: np_fill_t;
begin
  if !RECEIVER_FIFO then
    return true;
  end;
  free := NP_BLOCKS - np_fill[c];
  if free >= MB1 + NP_RESERVE * MB1 then
    return s = STARVING;
  elsif free >= MB2 + NP_RESERVE * MB1 then
    return s = HUNGRY;
  else
    return s = SATISFIED;
  end;
end;

-- Frame choice code: base-3 digit c is the status of channel c.
function pow3(n: 0..CHANNELS): 1..FRAME_CODES;
var p: 1..FRAME_CODES;
begin
  p := 1;
  for i: 1..CHANNELS do
    if i <= n then
      p := p * 3;
    end;
  end;
  return p;
end;

function code_status(code: 0..FRAME_CODES-1; c: channel): status_t;
var digit: 0..2;
begin
  digit := (code / pow3(c)) % 3;
  switch digit
    case 0: return STARVING;
    case 1: return HUNGRY;
  else
    return SATISFIED;
  end;
end;

ruleset code: 0..FRAME_CODES-1; good: boolean do
  rule "np frame"
    !status_full & !stale_in_link() & code < pow3(CHANNELS) &
    forall c: channel do slot_allowed(c, code_status(code, c)) end
  ==>
  begin
    for c: channel do
      status_link.status[c] := code_status(code, c);
    end;
    status_link.good := good;
    status_full := true;
  end;
end;

ruleset c: channel do
  rule "np drain"
    np_fill[c] > 0
  ==>
  begin
    np_fill[c] := np_fill[c] - 1;
  end;
end;

-- ----------------------------------------------------------------------
-- Status receiver
-- ----------------------------------------------------------------------

rule "status frame"
  status_full
==>
begin
  if !in_sync then
    if status_link.good then
      if good_count = 1 then
        in_sync    := true;
        good_count := 0;
        commit(status_link);
      else
        good_count := 1;
      end;
    else
      good_count := 0;
    end;
  else
    if status_link.good then
      bad_count := 0;
      commit(status_link);
    elsif bad_count = LOSS_FRAMES-1 then
      lose_sync();
    else
      bad_count := bad_count + 1;
    end;
  end;
  undefine status_link;
  status_full := false;
end;

-- ----------------------------------------------------------------------
-- Sequencer
-- ----------------------------------------------------------------------

rule "training"
  !active & !in_sync & link_count = 0
==>
begin
  send_control(TRAIN);
end;

rule "idle with eop"
  !active & eops_due & link_count < LINK_ITEMS
==>
begin
  send_control(IDLE);
end;

function block_allowed(): boolean;
begin
  return burst_blocks < BURST_BLOCKS & credit[burst_ch] > 0 & !cut & block_ready(burst_ch);
end;

procedure charge(c: channel);
begin
  assert credit[c] > 0 "credit overspent";
  credit[c] := credit[c] - 1;
  block_age := 0;
end;

procedure end_burst();
begin
  active       := false;
  cut          := false;
  block_open   := false;
  undefine block_age;
  burst_blocks := 0;
  block_words  := 0;
  undefine burst_ch;
end;

-- The burst start check also covers the first block, which is charged
-- with the payload control word. A commit between the two must not leave
-- a payload control word without data.
ruleset c: channel do
  rule "burst start"
    !active & in_sync & credit[c] > 0 & block_ready(c) & link_count < LINK_ITEMS
  ==>
  begin
    send_payload(c, sop_next[c]);
    active       := true;
    burst_ch     := c;
    burst_blocks := 0;
    block_words  := 0;
    cut          := false;
    block_open   := false;
    undefine block_age;
    if !CHECK_FIRST_BLOCK then
      charge(c);
      block_open := true;
    end;
  end;
end;

rule "block start refused"
  active & !block_open & !block_allowed()
==>
begin
  end_burst();
end;

rule "data word"
  active & link_count < LINK_ITEMS & (block_open | block_allowed())
==>
var it: item_t; c: channel;
begin
  c := burst_ch;
  assert queue_count[c] > 0 "word sent from an empty queue";

  if !block_open then
    charge(c);
    block_open := true;
  end;

  undefine it;
  it.kind  := DATA;
  it.seq   := queue_seq[c];
  it.last  := queue[c][0].last;
  it.age   := block_age;
  send(it);

  if queue[c][0].last then
    eops_due    := true;
    sop_next[c] := true;
    end_burst();
  else
    sop_next[c] := false;
    if block_words = BLOCK_WORDS-1 then
      block_words  := 0;
      block_open   := false;
      undefine block_age;
      burst_blocks := burst_blocks + 1;
    else
      block_words := block_words + 1;
    end;
  end;
  pop_queue(c);
end;

-- ----------------------------------------------------------------------
-- Network processor receiver
-- ----------------------------------------------------------------------

rule "np receive"
  link_count > 0
==>
var it: item_t;
begin
  it := link[0];
  pop_link();

  if it.kind = DATA then
    if !np_in_burst then
      error "data word outside a burst";
    end;
    if np_last then
      error "data word after a packet end in one burst";
    end;
    if it.seq != np_seq[np_ch] then
      error "word lost, duplicated or out of order";
    end;
    if RECEIVER_FIFO & np_words % BLOCK_WORDS = 0 then
      if np_fill[np_ch] = NP_BLOCKS then
        error "receiver FIFO overflow";
      end;
      np_fill[np_ch] := np_fill[np_ch] + 1;
    end;
    np_seq[np_ch] := (np_seq[np_ch] + 1) % SEQ_SIZE;
    np_words := np_words + 1;
    np_last  := it.last;
  else
    -- close the previous burst
    if np_in_burst then
      if np_words = 0 then
        error "payload control word not followed by data";
      end;
      if it.eops then
        if !np_last then
          error "EOP on a word that does not end a packet";
        end;
        np_open[np_ch] := false;
      else
        if np_last then
          error "packet end lost";
        end;
        if np_words % BLOCK_WORDS != 0 then
          error "burst without EOP is not a whole number of blocks";
        end;
      end;
    elsif it.eops then
      error "EOP in a control word that follows no data";
    end;
    np_in_burst := false;
    np_words    := 0;
    np_last     := false;
    undefine np_ch;

    if it.kind = PAYLOAD then
      if it.sop & np_open[it.ch] then
        error "SOP inside an open packet";
      end;
      if !it.sop & !np_open[it.ch] then
        error "burst without SOP outside a packet";
      end;
      np_open[it.ch] := true;
      np_in_burst    := true;
      np_ch          := it.ch;
    end;
  end;
end;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

liveness "every word leaves"
  forall c: channel do queue_count[c] = 0 end & link_count = 0;

liveness "receiver drains"
  forall c: channel do np_fill[c] = 0 end;

-- ----------------------------------------------------------------------
-- Coverage
-- ----------------------------------------------------------------------

cover "cut pending"          cut;
cover "second block"         active & burst_blocks = 1;
cover "eop waiting"          eops_due;
cover "sync lost in burst"   active & !in_sync;
