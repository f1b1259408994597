-- SIZES
const
  PACKETS: 3;
  OUTPUTS: 2;
  QUEUES: 1;              -- outputs with a queue, crossing and flush
  MAX_WORDS: 2;
  DEPTH: 2;
  POINTER_RANGE: 8;       -- four times the depth, as 512 for 128 words
  POINTER_START: 6;       -- so that three packets wrap the pointers
  AHEAD_LIMIT: 3;         -- (tag - next word) above this reads as passed
  CREDIT_LIMIT: 1;
  CROSSING_SLACK: 1;      -- words an egress sends while a marker crosses to it
  MARKER_WORD_LIMIT: 4;   -- DEPTH + MAX_WORDS
  MARKERS: 3;
  CORE_RESETS: 1;
  EGRESS_RESETS: 1;
  SHORT_EGRESS_RESETS: false;  -- egr_rst_n may end before the core has seen it

  -- broken variants, all false in the checked model
  WRITE_SIDE_ADOPTS: false;
  READ_BEFORE_FLUSH: false;
  EGRESS_REPLACES_MARKER: false;
  MARKER_USES_READ_POINTER: false;
  SHORT_QUIET: false;
  REQUEST_BEFORE_STOP: false;
  MARKER_ACK_NOT_REALIGNED: false;
  EGRESS_DOWN_IGNORED: false;
  ACK_BEFORE_SETTLE: false;
  FLUSH_ACK_CLEARED_BY_EGRESS_RESET: false;
  FLUSH_REQUESTED_KEPT: false;
  WATERMARK_SKIPS_LANES: false;
  MARKER_OVERWRITES_PREFETCH: false;
  REACHED_BY_EQUALITY_ONLY: false;
  CROSSING_CLEARED_BY_CORE_RESET: false;
  READ_AHEAD_OF_INGRESS: false;

type
  packet_t: 0..PACKETS-1;
  packet_count_t: 0..PACKETS;
  output_t: 0..OUTPUTS-1;
  queue_index_t: 0..QUEUES-1;
  lane_t: scalarset(2);
  length_t: 1..MAX_WORDS;
  word_t: 0..MAX_WORDS-1;
  sent_t: 0..MAX_WORDS;
  timestamp_t: 0..PACKETS;
  pointer_t: 0..POINTER_RANGE-1;
  slot_t: 0..DEPTH-1;
  credit_t: 0..CREDIT_LIMIT;
  epoch_t: 0..CORE_RESETS; -- core resets still to come when a marker was made

  fate_t: enum { WAITING, QUEUED, IN_LANE, WRITTEN, DROPPED, LOST };

  word_entry_t: record
    packet: packet_t;
    word: word_t;
    last: boolean;
  end;

  lane_state_t: record
    packet: packet_t;
    word: word_t;
    dropping: boolean;
  end;

  marker_t: record
    w: timestamp_t;
    tag: pointer_t;
    epoch: epoch_t;
  end;

  held_marker_t: record
    w: timestamp_t;
    tag: pointer_t;
    epoch: epoch_t;
    reached: boolean;
  end;

  queue_t: record
    -- core side
    ram: array[slot_t] of word_entry_t;
    write_pointer: pointer_t;
    write_pointer_jumped: boolean;  -- moved by more than one code, not yet settled
    read_pointer_seen: pointer_t;
    read_pointer_jumped: boolean;
    running: boolean;               -- wr_open
    flush_requested: boolean;       -- request sent since writing stopped
    flush_req: boolean;
    flush_ack_seen: boolean;
    egress_down_seen: boolean;
    pending: marker_t;
    crossing: marker_t;
    marker_req: boolean;
    marker_ack_seen: boolean;
    req_cleared: boolean;           -- req cleared while the egress may have left reset

    -- egress side
    read_pointer: pointer_t;
    prefetch: word_entry_t;
    credits: credit_t;
    flush_req_seen: boolean;
    flush_ack: boolean;
    egress_down: boolean;           -- in reset or waiting for its flush
    output_cut: boolean;            -- terminating word sent, flush still to come
    settling: boolean;              -- read pointer moved, acknowledge not yet sent
    marker_req_seen: boolean;
    marker_req_last: boolean;
    marker_ack: boolean;
    held: held_marker_t;
    transit_words: 0..CROSSING_SLACK;
    words_behind_marker: 0..MARKER_WORD_LIMIT;
  end;

  receiver_t: record
    open_packet: packet_t;          -- undefined between packets
    last_started: packet_t;
    last_marker: timestamp_t;
    last_marker_epoch: epoch_t;
  end;

var
  entered: packet_count_t;
  arriving: sent_t;               -- words written of the newest packet, while it is short of its end
  route: array[packet_t] of output_t;
  length: array[packet_t] of length_t;
  fate: array[packet_t] of fate_t;
  sent: array[packet_t] of sent_t;
  closed: array[packet_t] of boolean;
  watermark: timestamp_t;
  newest_written: timestamp_t;
  lane: array[lane_t] of lane_state_t;
  queue: array[queue_index_t] of queue_t;
  receiver: array[output_t] of receiver_t;

  core_reset: boolean;
  egress_reset: boolean;
  egress_reset_seen: boolean;     -- in the core domain
  core_reset_seen: boolean;       -- in the egress domain
  core_clear_unseen: boolean;     -- core side cleared in a reset the egress has not yet seen
  markers_left: 0..MARKERS;
  core_resets_left: 0..CORE_RESETS;
  egress_resets_left: 0..EGRESS_RESETS;

-- FUNCTIONS
function timestamp(p: packet_t): timestamp_t;
begin
  return p + 1;
end;

function word_written(p: packet_t; w: word_t): boolean;
begin
  return p + 1 < entered | isundefined(arriving) | w < arriving;
end;

function distance(start: pointer_t; finish: pointer_t): pointer_t;
begin
  return (finish + POINTER_RANGE - start) % POINTER_RANGE;
end;

function in_flight(p: packet_t): boolean;
begin
  return fate[p] = QUEUED | fate[p] = IN_LANE;
end;

function lane_holds(l: lane_t; k: output_t): boolean;
begin
  return !isundefined(lane[l].packet) & route[lane[l].packet] = k;
end;

function eligible(l: lane_t; p: packet_t): boolean;
var
  older: 0..PACKETS;
begin
  if fate[p] != QUEUED then
    return false;
  end;
  older := 0;
  for o: packet_t do
    if o < p & fate[o] = QUEUED then
      if route[o] = route[p] then
        return false;
      end;
      older := older + 1;
    end;
  end;
  if older >= 4 then
    return false;
  end;
  for other: lane_t do
    if other != l & lane_holds(other, route[p]) then
      return false;
    end;
  end;
  return true;
end;

function open_for_writes(k: output_t): boolean;
begin
  return k >= QUEUES | queue[k].running;
end;

function room(k: output_t): boolean;
begin
  return k >= QUEUES | distance(queue[k].read_pointer_seen, queue[k].write_pointer) < DEPTH;
end;

function next_word(k: queue_index_t): pointer_t;
begin
  if MARKER_USES_READ_POINTER | isundefined(queue[k].prefetch.packet) then
    return queue[k].read_pointer;
  end;
  return (queue[k].read_pointer + POINTER_RANGE - 1) % POINTER_RANGE;
end;

-- the egress side will flush before it reads again
function doomed(k: queue_index_t): boolean;
begin
  return egress_reset | queue[k].egress_down;
end;

-- FLUSH HANDSHAKE
function flush_pending(k: queue_index_t): boolean;
begin
  return queue[k].flush_req != queue[k].flush_ack_seen;
end;

function core_sees_egress_down(k: queue_index_t): boolean;
begin
  if EGRESS_DOWN_IGNORED then
    return egress_reset_seen;
  end;
  return queue[k].egress_down_seen;
end;

-- Seven egress cycles after both resets are released, as the egress sees
-- them, the core has seen the egress release too, so it clears nothing more.
-- A pointer that it cleared has settled by then, and the egress has seen the
-- core reset in which it was cleared.
function egress_quiet(): boolean;
begin
  return !egress_reset & !core_reset_seen
       & ((!egress_reset_seen & !core_clear_unseen) | SHORT_QUIET);
end;

function flushing(k: queue_index_t): boolean;
begin
  return egress_quiet() & !queue[k].settling
       & queue[k].flush_req_seen != queue[k].flush_ack;
end;

function output_hold(k: queue_index_t): boolean;
begin
  return flushing(k) | queue[k].output_cut;
end;

function handshake_idle(k: queue_index_t): boolean;
begin
  return queue[k].marker_req = queue[k].marker_ack;
end;

function core_sees_idle(k: queue_index_t): boolean;
begin
  return queue[k].marker_req = queue[k].marker_ack_seen;
end;

function transit(k: queue_index_t): boolean;
begin
  return isundefined(queue[k].held.w)
       & ((!isundefined(queue[k].pending.w) & queue[k].running)
          | queue[k].marker_req != queue[k].marker_req_last);
end;

function marker_ready(k: queue_index_t): boolean;
begin
  return !isundefined(queue[k].held.w) & queue[k].held.reached
       & isundefined(receiver[k].open_packet) & queue[k].credits > 0;
end;

function drained(): boolean;
begin
  return !core_reset & !egress_reset
       & forall l: lane_t do isundefined(lane[l].packet) end
       & forall p: packet_t do fate[p] != QUEUED end
       & forall k: output_t do isundefined(receiver[k].open_packet) end
       & forall k: queue_index_t do
           queue[k].running & !queue[k].egress_down
           & !queue[k].settling & !queue[k].output_cut
           & queue[k].flush_req_seen = queue[k].flush_req
           & queue[k].flush_ack_seen = queue[k].flush_ack
           & queue[k].egress_down_seen = queue[k].egress_down
           & queue[k].read_pointer = queue[k].write_pointer
           & isundefined(queue[k].prefetch.packet)
           & isundefined(queue[k].pending.w)
           & isundefined(queue[k].held.w)
           & handshake_idle(k)
         end;
end;

procedure update_watermark();
var
  candidate: timestamp_t;
  found: boolean;
begin
  found := false;
  candidate := newest_written;
  for p: packet_t do
    if !found & (fate[p] = QUEUED | (fate[p] = IN_LANE & !WATERMARK_SKIPS_LANES)) then
      candidate := timestamp(p);
      found := true;
    end;
  end;
  if candidate > watermark then
    watermark := candidate;
  end;
end;

procedure close_packet(p: packet_t);
begin
  closed[p] := true;
  undefine sent[p];
end;

procedure discard(var entry: word_entry_t);
begin
  if !isundefined(entry.packet) then
    close_packet(entry.packet);
  end;
  undefine entry;
end;

-- the flush or a receiver reset ends a packet in progress
procedure cut_open_packet(k: output_t);
begin
  if !isundefined(receiver[k].open_packet) then
    close_packet(receiver[k].open_packet);
    undefine receiver[k].open_packet;
  end;
end;

-- CORE QUEUE CONTROL
procedure enter_stopped(k: queue_index_t);
begin
  queue[k].running := false;

  -- a lane stalled on a full queue must see wr_open low too
  for l: lane_t do
    if lane_holds(l, k) & lane[l].word > 0 then
      lane[l].dropping := true;
    end;
  end;
end;

procedure step_queue_mode(k: queue_index_t);
begin
  if core_reset then
    return;
  end;
  if queue[k].running & core_sees_egress_down(k) then
    if !REQUEST_BEFORE_STOP then
      enter_stopped(k);
    elsif !flush_pending(k) then
      queue[k].flush_req := !queue[k].flush_req;
    end;
  end;

  -- reopen on the answer to a request sent since writing stopped, else ask again
  if !queue[k].running & !flush_pending(k) then
    if queue[k].flush_requested & !core_sees_egress_down(k) then
      if queue[k].read_pointer_jumped & !doomed(k) then
        error "queue reopened before its read pointer copy settled";
      end;
      queue[k].running := true;
      queue[k].flush_requested := false;
    else
      queue[k].flush_req := !queue[k].flush_req;
      queue[k].flush_requested := true;
    end;
  end;
end;

procedure clear_core_side(k: queue_index_t);
begin
  core_clear_unseen := true;
  if queue[k].write_pointer != 0 then
    queue[k].write_pointer := 0;
    queue[k].write_pointer_jumped := true;
  end;
  if queue[k].marker_req then
    queue[k].marker_req := false;
    queue[k].req_cleared := true;
  end;
  undefine queue[k].crossing;
  queue[k].flush_req := false;
end;

procedure clear_egress_side(k: queue_index_t);
begin
  if queue[k].read_pointer != 0 then
    queue[k].read_pointer := 0;
    queue[k].read_pointer_jumped := true;
  end;
  queue[k].marker_ack := false;
  queue[k].flush_ack := false;
end;

-- RECEIVER
procedure deliver_word(k: output_t; entry: word_entry_t);
var
  p: packet_t;
begin
  p := entry.packet;
  if closed[p] then
    error "stale word delivered after its packet was closed";
  end;
  if route[p] != k then
    error "word delivered on the wrong output";
  end;
  if sent[p] != entry.word then
    error "word lost or duplicated";
  end;
  if timestamp(p) < receiver[k].last_marker then
    error "packet below the watermark delivered after its marker";
  end;
  if entry.word = 0 then
    if !isundefined(receiver[k].open_packet) then
      error "packet started inside another";
    end;
    if !isundefined(receiver[k].last_started) then
      if p <= receiver[k].last_started then
        error "packets out of order on an output";
      end;
    end;
    receiver[k].last_started := p;
    receiver[k].open_packet := p;
  elsif isundefined(receiver[k].open_packet) then
    error "packet tail delivered without its head";
  elsif receiver[k].open_packet != p then
    error "words of two packets interleaved";
  end;
  sent[p] := sent[p] + 1;
  if entry.last then
    close_packet(p);
    undefine receiver[k].open_packet;
  end;
end;

-- IDLE FIELDS
procedure normalize();
begin
  for k: queue_index_t do
    if !transit(k) then
      queue[k].transit_words := 0;
    end;
    if handshake_idle(k) then
      undefine queue[k].crossing;
      queue[k].req_cleared := false;
    end;

    -- the synchronized toggles matter only around a reset or flush
    if !doomed(k) then
      queue[k].marker_req_seen := queue[k].marker_req_last;
    end;
    if queue[k].running then
      queue[k].marker_ack_seen := queue[k].marker_ack;
    end;
  end;
end;

-- START
startstate "idle"
begin
  entered := 0;
  undefine arriving;
  watermark := 0;
  newest_written := 0;
  core_reset := false;
  egress_reset := false;
  egress_reset_seen := false;
  core_reset_seen := false;
  core_clear_unseen := false;
  markers_left := MARKERS;
  core_resets_left := CORE_RESETS;
  egress_resets_left := EGRESS_RESETS;
  for p: packet_t do
    undefine route[p];
    undefine length[p];
    fate[p] := WAITING;
    undefine sent[p];
    closed[p] := false;
  end;
  for l: lane_t do
    undefine lane[l];
  end;
  for k: output_t do
    undefine receiver[k];
    receiver[k].last_marker := 0;
    receiver[k].last_marker_epoch := CORE_RESETS;
  end;
  for k: queue_index_t do
    undefine queue[k];
    queue[k].write_pointer := POINTER_START;
    queue[k].write_pointer_jumped := false;
    queue[k].read_pointer_seen := POINTER_START;
    queue[k].read_pointer_jumped := false;
    queue[k].running := true;
    queue[k].flush_requested := false;
    queue[k].flush_req := false;
    queue[k].flush_ack_seen := false;
    queue[k].egress_down_seen := false;
    queue[k].marker_req := false;
    queue[k].marker_ack_seen := false;
    queue[k].req_cleared := false;
    queue[k].read_pointer := POINTER_START;
    queue[k].credits := 0;
    queue[k].flush_req_seen := false;
    queue[k].flush_ack := false;
    queue[k].egress_down := false;
    queue[k].output_cut := false;
    queue[k].settling := false;
    queue[k].marker_req_seen := false;
    queue[k].marker_req_last := false;
    queue[k].marker_ack := false;
    queue[k].transit_words := 0;
    queue[k].words_behind_marker := 0;
  end;
end;

-- INGRESS AND LANES
-- A packet enters with its first word and its route, so a lane can take it
-- before the rest is written.
ruleset k: output_t; size: length_t do
  rule "packet enters"
    entered < PACKETS & !core_reset & isundefined(arriving)
  ==>
  var
    p: packet_t;
  begin
    p := entered;
    route[p] := k;
    length[p] := size;
    fate[p] := QUEUED;
    sent[p] := 0;
    entered := entered + 1;
    if size > 1 then
      arriving := 1;
    end;
    update_watermark();
    normalize();
  end;
end;

rule "ingress writes a word"
  !core_reset & !isundefined(arriving)
==>
begin
  arriving := arriving + 1;
  if arriving = length[entered - 1] then
    undefine arriving;
  end;
  normalize();
end;

ruleset l: lane_t do
  rule "lane takes a descriptor"
    !core_reset & isundefined(lane[l].packet)
    & exists p: packet_t do eligible(l, p) end
  ==>
  var
    taken: boolean;
  begin
    taken := false;
    for p: packet_t do
      if !taken & eligible(l, p) then
        lane[l].packet := p;
        lane[l].word := 0;
        lane[l].dropping := false;
        fate[p] := IN_LANE;
        taken := true;
      end;
    end;
    normalize();
  end;

  rule "lane moves a word"
    !core_reset & !isundefined(lane[l].packet)
    & (word_written(lane[l].packet, lane[l].word) | READ_AHEAD_OF_INGRESS)
    & (lane[l].dropping
       | !open_for_writes(route[lane[l].packet])
       | room(route[lane[l].packet]))
  ==>
  var
    p: packet_t;
    k: output_t;
    entry: word_entry_t;
  begin
    p := lane[l].packet;
    k := route[p];
    entry.packet := p;
    entry.word := lane[l].word;
    entry.last := lane[l].word = length[p] - 1;
    if !word_written(p, lane[l].word) then
      error "word read from the holding FIFO before it was written";
    end;

    if !open_for_writes(k) then
      lane[l].dropping := true;
    end;
    cover "word of a packet still arriving moved by its lane"
      !isundefined(arriving) & p + 1 = entered;
    cover "word of a packet still arriving dropped by its lane"
      EGRESS_RESETS = 0 | (!isundefined(arriving) & p + 1 = entered & lane[l].dropping);

    if lane[l].dropping then
      -- the word is read from the holding FIFO and thrown away
    elsif k >= QUEUES then
      deliver_word(k, entry);
    else
      if queue[k].read_pointer_jumped & !doomed(k) then
        error "queue written with its read pointer copy in transition";
      end;
      alias slot: queue[k].ram[queue[k].write_pointer % DEPTH] do
        if !isundefined(slot.packet) then
          if !doomed(k) then
            error "queue word overwritten before it was read";
          end;
          discard(slot);
        end;
        slot := entry;
      end;
      queue[k].write_pointer := (queue[k].write_pointer + 1) % POINTER_RANGE;
    end;

    if entry.last then
      if lane[l].dropping then
        fate[p] := DROPPED;
      else
        fate[p] := WRITTEN;
      end;
      undefine lane[l];
      newest_written := timestamp(p);
      update_watermark();
    else
      lane[l].word := lane[l].word + 1;
    end;
    normalize();
  end;
end;

-- MARKER UNIT
rule "marker interval expires"
  !core_reset & markers_left > 0
==>
begin
  markers_left := markers_left - 1;
  for k: queue_index_t do
    queue[k].pending.w := watermark;
    queue[k].pending.tag := queue[k].write_pointer;
    queue[k].pending.epoch := core_resets_left;
  end;
  normalize();
end;

-- RESETS
rule "core reset asserted"
  !core_reset & core_resets_left > 0
==>
begin
  core_reset := true;
  core_resets_left := core_resets_left - 1;
  if egress_reset & !SHORT_EGRESS_RESETS then
    egress_reset_seen := true;
  end;
  for l: lane_t do
    undefine lane[l];
  end;
  for p: packet_t do
    if in_flight(p) then
      fate[p] := LOST;
    end;
  end;
  watermark := 0;
  newest_written := 0;
  for k: output_t do
    if k >= QUEUES then
      cut_open_packet(k);
    end;
  end;
  for k: queue_index_t do
    undefine queue[k].pending;
    if CROSSING_CLEARED_BY_CORE_RESET then
      undefine queue[k].crossing;
    end;
    enter_stopped(k);
    if !FLUSH_REQUESTED_KEPT then
      queue[k].flush_requested := false;
    end;
    queue[k].flush_ack_seen := queue[k].flush_ack;
    queue[k].egress_down_seen := queue[k].egress_down;
    if egress_reset_seen then
      clear_core_side(k);
    end;
  end;
  normalize();
end;

-- A reset lasts far longer than a synchronizer. A domain entering reset
-- sees at once a reset of the other domain that is under way, and takes the
-- flush signals as they stand, because in reset it acts on none of them.
-- When it leaves reset, the other domain has seen the reset and what the
-- reset did to its flush toggle (and egress_down), unless the other domain
-- is in reset itself. With SHORT_EGRESS_RESETS only the core reset is long.
rule "core reset released"
  core_reset & core_reset_seen
  & (egress_reset | SHORT_EGRESS_RESETS
     | forall k: queue_index_t do queue[k].flush_req_seen = queue[k].flush_req end)
==>
begin
  core_reset := false;

  -- a packet cut at the ingress stays marked through the reset, for its cover
  undefine arriving;
  for k: queue_index_t do
    if WRITE_SIDE_ADOPTS & queue[k].write_pointer != queue[k].read_pointer_seen then
      queue[k].write_pointer := queue[k].read_pointer_seen;
      queue[k].write_pointer_jumped := true;
    end;
    step_queue_mode(k);
  end;
  normalize();
end;

rule "egress reset asserted"
  !egress_reset & egress_resets_left > 0
==>
begin
  egress_reset := true;
  egress_resets_left := egress_resets_left - 1;
  if core_reset & !SHORT_EGRESS_RESETS then
    core_reset_seen := true;
    core_clear_unseen := false;
  end;
  for k: queue_index_t do
    discard(queue[k].prefetch);
    cut_open_packet(k);
    queue[k].credits := 0;
    if !SHORT_EGRESS_RESETS then
      queue[k].flush_req_seen := queue[k].flush_req;
    end;
    queue[k].egress_down := true;
    queue[k].output_cut := false;
    queue[k].settling := false;
    undefine queue[k].held;
    queue[k].words_behind_marker := 0;
    if FLUSH_ACK_CLEARED_BY_EGRESS_RESET then
      queue[k].flush_ack := false;
    end;
    if core_reset_seen then
      clear_egress_side(k);
    end;
  end;
  normalize();
end;

rule "egress reset released"
  egress_reset
  & (SHORT_EGRESS_RESETS
     | egress_reset_seen
       & forall k: queue_index_t do
           queue[k].egress_down_seen & (core_reset | queue[k].flush_ack_seen = queue[k].flush_ack)
         end)
==>
begin
  egress_reset := false;
  for k: queue_index_t do
    queue[k].marker_req_last := queue[k].marker_req_seen;
    queue[k].marker_ack := queue[k].marker_req_last;
  end;
  normalize();
end;

rule "core sees the egress reset indicator"
  egress_reset_seen != egress_reset
==>
begin
  egress_reset_seen := egress_reset;
  for k: queue_index_t do
    if egress_reset_seen & core_reset then
      clear_core_side(k);
    end;
    step_queue_mode(k);
  end;
  normalize();
end;

rule "egress sees the core reset indicator"
  core_reset_seen != core_reset
==>
begin
  core_reset_seen := core_reset;
  core_clear_unseen := false;
  if core_reset_seen & egress_reset then
    for k: queue_index_t do
      clear_egress_side(k);
    end;
  end;
  normalize();
end;

-- QUEUE CROSSINGS
ruleset k: queue_index_t do
  rule "core sees the read pointer"
    queue[k].read_pointer_seen != queue[k].read_pointer
  ==>
  begin
    queue[k].read_pointer_seen := queue[k].read_pointer;
    queue[k].read_pointer_jumped := false;
    if !core_reset & queue[k].running & !doomed(k)
       & distance(queue[k].read_pointer_seen, queue[k].write_pointer) > DEPTH then
      error "read pointer passed the write pointer";
    end;
    normalize();
  end;

  rule "core sees egress_down"
    queue[k].egress_down_seen != queue[k].egress_down
  ==>
  begin
    queue[k].egress_down_seen := queue[k].egress_down;
    step_queue_mode(k);
    normalize();
  end;

  rule "egress sees flush_req"
    queue[k].flush_req_seen != queue[k].flush_req
  ==>
  begin
    queue[k].flush_req_seen := queue[k].flush_req;
    normalize();
  end;

  rule "core sees flush_ack"
    queue[k].flush_ack_seen != queue[k].flush_ack
  ==>
  begin
    queue[k].flush_ack_seen := queue[k].flush_ack;
    if !core_reset & queue[k].running then
      error "flush acknowledged without a request";
    end;
    step_queue_mode(k);
    normalize();
  end;

-- EGRESS FLUSH
  rule "egress ends the packet in progress"
    flushing(k) & !isundefined(receiver[k].open_packet) & queue[k].credits > 0
  ==>
  begin
    queue[k].credits := queue[k].credits - 1;
    cut_open_packet(k);
    queue[k].output_cut := true;
    normalize();
  end;

  rule "egress flushes the queue"
    flushing(k) & isundefined(receiver[k].open_packet)
  ==>
  begin
    if !core_reset & queue[k].running then
      error "flush while the queue is open";
    end;

    -- a pointer cleared by a core reset has settled once the core has seen
    -- the egress leave reset
    if queue[k].write_pointer_jumped then
      if egress_reset_seen then
        error "flush took a write pointer in transition";
      end;
      queue[k].write_pointer_jumped := false;
    end;

    -- the core stopped loading markers before it sent the request
    queue[k].marker_req_seen := queue[k].marker_req;

    discard(queue[k].prefetch);
    for s: slot_t do
      discard(queue[k].ram[s]);
    end;
    if queue[k].read_pointer != queue[k].write_pointer then
      queue[k].read_pointer := queue[k].write_pointer;
      queue[k].read_pointer_jumped := true;
    end;

    undefine queue[k].held;
    queue[k].words_behind_marker := 0;
    if !MARKER_ACK_NOT_REALIGNED then
      queue[k].marker_req_last := queue[k].marker_req_seen;
    end;
    queue[k].marker_ack := queue[k].marker_req_last;
    queue[k].egress_down := false;
    queue[k].output_cut := false;
    if ACK_BEFORE_SETTLE then
      queue[k].flush_ack := queue[k].flush_req_seen;
    else
      queue[k].settling := true;
    end;
    normalize();
  end;

  -- The acknowledge trails the read pointer jump by four egress cycles, so
  -- the core holds the new pointer and the realigned marker ack once it sees it.
  rule "egress acknowledges the flush"
    !egress_reset & queue[k].settling
  ==>
  begin
    queue[k].flush_ack := queue[k].flush_req_seen;
    queue[k].settling := false;
    queue[k].read_pointer_seen := queue[k].read_pointer;
    queue[k].read_pointer_jumped := false;
    queue[k].marker_ack_seen := queue[k].marker_ack;
    normalize();
  end;

-- EGRESS DATA
  rule "egress reads a word"
    !egress_reset & (!queue[k].egress_down | READ_BEFORE_FLUSH) & !output_hold(k)
    & isundefined(queue[k].prefetch.packet)
    & queue[k].read_pointer != queue[k].write_pointer
  ==>
  begin
    if distance(queue[k].read_pointer, queue[k].write_pointer) > DEPTH then
      error "write pointer ahead of the read pointer by more than the depth";
    end;
    alias slot: queue[k].ram[queue[k].read_pointer % DEPTH] do
      if isundefined(slot.packet) then
        error "stale word read from the queue";
      end;
      if queue[k].write_pointer_jumped then
        error "queue read with its write pointer in transition";
      end;
      queue[k].prefetch := slot;
      undefine slot;
    end;
    queue[k].read_pointer := (queue[k].read_pointer + 1) % POINTER_RANGE;
    if !isundefined(queue[k].held.w) & next_word(k) = queue[k].held.tag then
      queue[k].held.reached := true;
    end;
    normalize();
  end;

  rule "egress sends a word"
    !egress_reset & !output_hold(k) & !isundefined(queue[k].prefetch.packet)
    & queue[k].credits > 0 & !marker_ready(k)
    & (queue[k].transit_words < CROSSING_SLACK | !transit(k))
  ==>
  begin
    deliver_word(k, queue[k].prefetch);
    undefine queue[k].prefetch;
    queue[k].credits := queue[k].credits - 1;

    if transit(k) then
      queue[k].transit_words := queue[k].transit_words + 1;
    end;
    if !isundefined(queue[k].held.w) then
      if queue[k].words_behind_marker = MARKER_WORD_LIMIT then
        error "backlogged output holds its marker too long";
      end;
      queue[k].words_behind_marker := queue[k].words_behind_marker + 1;
      if next_word(k) = queue[k].held.tag then
        queue[k].held.reached := true;
      end;
    end;
    normalize();
  end;

  rule "receiver grants a credit"
    !egress_reset & queue[k].credits < CREDIT_LIMIT
  ==>
  begin
    queue[k].credits := queue[k].credits + 1;
    normalize();
  end;

-- MARKER CROSSING
  rule "core loads the crossing register"
    !core_reset & queue[k].running
    & core_sees_idle(k) & !isundefined(queue[k].pending.w)
  ==>
  begin
    queue[k].crossing := queue[k].pending;
    undefine queue[k].pending;
    queue[k].marker_req := !queue[k].marker_req;
    normalize();
  end;

  rule "core sees the marker acknowledge"
    !queue[k].running & queue[k].marker_ack_seen != queue[k].marker_ack
  ==>
  begin
    queue[k].marker_ack_seen := queue[k].marker_ack;
    normalize();
  end;

  -- while it waits for its flush the egress acknowledges without capturing
  rule "egress sees the marker request"
    doomed(k) & queue[k].marker_req_seen != queue[k].marker_req
  ==>
  begin
    queue[k].marker_req_seen := queue[k].marker_req;
    if !(egress_reset & core_reset_seen) then
      queue[k].marker_req_last := queue[k].marker_req_seen;
      queue[k].marker_ack := queue[k].marker_req_seen;
    end;
    normalize();
  end;

  rule "egress captures a marker"
    !doomed(k) & queue[k].marker_req != queue[k].marker_req_last
  ==>
  var
    ahead: pointer_t;
  begin
    if isundefined(queue[k].crossing.w) then
      error "marker request with an empty crossing register";
    end;
    if !isundefined(queue[k].held.w) & !EGRESS_REPLACES_MARKER then
      error "marker request while the egress slot is full";
    end;
    queue[k].marker_req_last := queue[k].marker_req;
    queue[k].held.w := queue[k].crossing.w;
    queue[k].held.tag := queue[k].crossing.tag;
    queue[k].held.epoch := queue[k].crossing.epoch;
    ahead := distance(next_word(k), queue[k].held.tag);
    queue[k].held.reached := ahead = 0 | (ahead > AHEAD_LIMIT & !REACHED_BY_EQUALITY_ONLY);
    if EGRESS_REPLACES_MARKER then
      queue[k].marker_ack := queue[k].marker_req_last;
    end;
    normalize();
  end;

  rule "egress sends the marker"
    !doomed(k) & !output_hold(k) & marker_ready(k)
  ==>
  begin
    -- W restarts from 0 after a core reset
    if queue[k].held.epoch = receiver[k].last_marker_epoch
       & queue[k].held.w < receiver[k].last_marker then
      error "marker W decreased on an output";
    end;
    receiver[k].last_marker := queue[k].held.w;
    receiver[k].last_marker_epoch := queue[k].held.epoch;
    queue[k].credits := queue[k].credits - 1;
    if MARKER_OVERWRITES_PREFETCH then
      undefine queue[k].prefetch;
    end;
    undefine queue[k].held;
    queue[k].words_behind_marker := 0;
    if !EGRESS_REPLACES_MARKER then
      if handshake_idle(k) & !queue[k].req_cleared then
        error "marker acknowledge without a request";
      end;
      queue[k].marker_ack := queue[k].marker_req_last;
    end;
    normalize();
  end;
end;

-- END OF TRAFFIC
rule "traffic drained"
  drained()
==>
begin
end;

-- PROPERTIES
invariant "watermark passes no unfinished packet"
  forall p: packet_t do
    in_flight(p) -> watermark <= timestamp(p)
  end;

invariant "no packet lost once the queues drain"
  drained()
  ->
  forall p: packet_t do
    fate[p] = WAITING | closed[p]
    | ((fate[p] = DROPPED | fate[p] = LOST) & sent[p] = 0)
  end;

liveness "queues, flushes and markers drain"
  drained();

cover "marker delivered with the newest W"
  MARKERS = 0 | receiver[0].last_marker = PACKETS;

cover "packet cut by a flush"
  EGRESS_RESETS = 0 | exists p: packet_t do closed[p] & fate[p] = DROPPED end;

cover "pointers wrapped"
  queue[0].read_pointer < POINTER_START & queue[0].read_pointer > 0;

cover "flush word sent"
  CORE_RESETS = 0 | queue[0].output_cut;

cover "flush postponed by a core reset after its flush word"
  CORE_RESETS < 2 | (queue[0].output_cut & core_reset);

cover "packet cut at the ingress by a core reset after a word of it went out"
  CORE_RESETS = 0
  | (core_reset & !isundefined(arriving) & (closed[entered - 1] | sent[entered - 1] > 0));

cover "write pointer cleared with both domains in reset"
  CORE_RESETS = 0 | EGRESS_RESETS = 0 | queue[0].write_pointer_jumped;
