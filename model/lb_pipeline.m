-- SIZES
const
  PACKETS: 4;
  OUTPUTS: 2;
  FULL_EGRESS: 1;         -- outputs with prefetch, credit, markers and flush
  MAX_WORDS: 3;           -- two beats, the second one short
  HOLD_DEPTH: 4;          -- beats
  HOLD_RANGE: 8;
  DESCRIPTORS: 3;
  WINDOW: 4;
  DEPTH: 2;
  POINTER_RANGE: 8;
  POINTER_START: 5;
  AHEAD_LIMIT: 3;         -- DEPTH + one word of prefetch
  CROSSING_SLACK: 1;
  MARKERS: 2;
  CLOSES: 1;

  -- broken variants, all false in the checked model
  FREE_AFTER_BANK0: false;
  WATERMARK_AT_ISSUE: false;
  DROP_NOT_LATCHED: false;
  IGNORE_OTHER_LANE: false;
  IDLE_LANE_NEVER_SELECTS: false;
  WRITTEN_IGNORED: false;
  TAKE_MISSES_CLOSE: false;
  TAKE_MISSES_LAST_CLOSE: false;
  LATE_CLOSE_MISSED: false;

type
  packet_t: 0..PACKETS-1;
  packet_count_t: 0..PACKETS;
  output_t: 0..OUTPUTS-1;
  route_input_t: 0..OUTPUTS;    -- OUTPUTS means no route this cycle
  lane_t: 0..1;
  bank_t: 0..1;
  words_t: 1..MAX_WORDS;
  word_t: 0..MAX_WORDS-1;
  word_count_t: 0..MAX_WORDS;
  lane_word_t: 0..MAX_WORDS;    -- one past the end once a lane misses its close
  beat_t: 0..1;
  timestamp_t: 0..PACKETS;
  hold_pointer_t: 0..HOLD_RANGE-1;
  hold_slot_t: 0..HOLD_DEPTH-1;
  hold_count_t: 0..HOLD_DEPTH;
  descriptor_slot_t: 0..DESCRIPTORS-1;
  descriptor_count_t: 0..DESCRIPTORS;
  pointer_t: 0..POINTER_RANGE-1;
  slot_t: 0..DEPTH-1;

  status_t: enum { WAITING, ARRIVED, QUEUED, IN_LANE, READ, DONE };

  beat_entry_t: record
    packet: packet_t;
    beat: beat_t;
  end;

  word_entry_t: record
    packet: packet_t;
    word: word_t;
  end;

  lane_state_t: record
    packet: packet_t;
    word: lane_word_t;
    complete: boolean;          -- last beat written, end known to the lane
  end;

  marker_t: record
    w: timestamp_t;
    tag: pointer_t;
  end;

  held_marker_t: record
    w: timestamp_t;
    tag: pointer_t;
    reached: boolean;
  end;

  packet_state_t: record
    words: words_t;
    start: hold_pointer_t;
    route: output_t;
    status: status_t;
    written: word_count_t;      -- words past the queue write stage
    dropped: boolean;
    sent: word_count_t;         -- words the receiver has seen
    closed: boolean;
  end;

  queue_t: record
    ram: array[slot_t] of word_entry_t;
    write_pointer: pointer_t;
    open: boolean;
    closed_seen: boolean;       -- the core has run a cycle with wr_open low
    flushed: boolean;
    pending: marker_t;
    read_pointer: pointer_t;
    prefetch: word_entry_t;
    credit: boolean;
    held: held_marker_t;
    transit_words: 0..CROSSING_SLACK;
    open_packet: packet_t;
    last_started: packet_t;
    last_marker: timestamp_t;
  end;

var
  parity: bank_t;                -- lane 0 reads bank 0 on even cycles, lane 1 on odd
  packet: array[packet_t] of packet_state_t;
  entered: packet_count_t;
  beats_sent: 0..2;
  credits: hold_count_t;
  hold_write: hold_pointer_t;
  hold: array[hold_slot_t] of array[bank_t] of beat_entry_t;
  routed: packet_count_t;
  descriptor: array[descriptor_slot_t] of packet_t;
  descriptor_count: descriptor_count_t;
  close_last: packet_t;          -- packet closed by the last cycle's beat, while routed and not taken
  lane: array[lane_t] of lane_state_t;
  read_stage: array[lane_t] of word_entry_t;
  write_stage: array[lane_t] of word_entry_t;
  watermark: timestamp_t;
  newest_written: timestamp_t;
  queue: array[output_t] of queue_t;
  markers_left: 0..MARKERS;
  closes_left: 0..CLOSES;
  chained: boolean;

-- FUNCTIONS
function timestamp(p: packet_t): timestamp_t;
begin
  return p + 1;
end;

function beats(p: packet_t): beat_t;
begin
  return (packet[p].words + 1) / 2 - 1;
end;

function arriving(p: packet_t): boolean;
begin
  return beats_sent > 0 & p = entered - 1;
end;

function beat_written(p: packet_t; b: beat_t): boolean;
begin
  return packet[p].status != WAITING & (!arriving(p) | b < beats_sent);
end;

function complete(p: packet_t): boolean;
begin
  return packet[p].status != WAITING & !arriving(p);
end;

function distance(start: pointer_t; finish: pointer_t): pointer_t;
begin
  return (finish + POINTER_RANGE - start) % POINTER_RANGE;
end;

function hold_distance(start: hold_pointer_t; finish: hold_pointer_t): hold_pointer_t;
begin
  return (finish + HOLD_RANGE - start) % HOLD_RANGE;
end;

function in_flight(p: packet_t): boolean;
begin
  if WATERMARK_AT_ISSUE then
    return packet[p].status != WAITING & packet[p].status != READ & packet[p].status != DONE;
  end;
  return packet[p].status != WAITING & packet[p].status != DONE;
end;

-- next beat that the oldest unfinished packet still needs
function hold_free_pointer(): hold_pointer_t;
var
  read: word_count_t;
begin
  for p: packet_t do
    if packet[p].status != WAITING & packet[p].status != READ & packet[p].status != DONE then
      read := 0;
      for l: lane_t do
        if !isundefined(lane[l].packet) then
          if lane[l].packet = p then
            read := lane[l].word;
          end;
        end;
      end;
      if FREE_AFTER_BANK0 then
        return (packet[p].start + (read + 1) / 2) % HOLD_RANGE;
      end;
      return (packet[p].start + read / 2) % HOLD_RANGE;
    end;
  end;
  return hold_write;
end;

function hold_used(): hold_pointer_t;
begin
  return hold_distance(hold_free_pointer(), hold_write);
end;

function descriptors_reserved(): packet_count_t;
begin
  return descriptor_count + entered - routed;
end;

function in_stages(k: output_t): 0..4;
var
  count: 0..4;
begin
  count := 0;
  for l: lane_t do
    if !isundefined(read_stage[l].packet) then
      if packet[read_stage[l].packet].route = k then
        count := count + 1;
      end;
    end;
    if !isundefined(write_stage[l].packet) then
      if packet[write_stage[l].packet].route = k then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function room(k: output_t): boolean;
begin
  return distance(queue[k].read_pointer, queue[k].write_pointer) + in_stages(k) < DEPTH;
end;

function holds(l: lane_t; k: output_t): boolean;
begin
  if isundefined(lane[l].packet) then
    return false;
  end;
  return packet[lane[l].packet].route = k;
end;

function next_word(k: output_t): pointer_t;
begin
  if isundefined(queue[k].prefetch.packet) then
    return queue[k].read_pointer;
  end;
  return (queue[k].read_pointer + POINTER_RANGE - 1) % POINTER_RANGE;
end;

function transit(k: output_t): boolean;
begin
  return isundefined(queue[k].held.w) & !isundefined(queue[k].pending.w);
end;

function marker_ready(k: output_t): boolean;
begin
  return !isundefined(queue[k].held.w) & queue[k].held.reached
       & isundefined(queue[k].open_packet) & queue[k].credit;
end;

function drained(): boolean;
begin
  return forall p: packet_t do packet[p].status = WAITING | packet[p].status = DONE end
       & beats_sent = 0
       & forall l: lane_t do
           isundefined(lane[l].packet) & isundefined(read_stage[l].packet)
           & isundefined(write_stage[l].packet)
         end
       & forall k: output_t do
           queue[k].open & queue[k].read_pointer = queue[k].write_pointer
           & isundefined(queue[k].prefetch.packet) & isundefined(queue[k].open_packet)
           & isundefined(queue[k].pending.w) & isundefined(queue[k].held.w)
         end;
end;

procedure close_packet(p: packet_t);
begin
  packet[p].closed := true;
  undefine packet[p].sent;
end;

procedure discard(var entry: word_entry_t);
begin
  if !isundefined(entry.packet) then
    close_packet(entry.packet);
  end;
  undefine entry;
end;

procedure deliver_word(k: output_t; entry: word_entry_t);
var
  p: packet_t;
begin
  p := entry.packet;
  if packet[p].closed then
    error "stale word delivered after its packet was closed";
  end;
  if packet[p].route != k then
    error "word delivered on the wrong output";
  end;
  if packet[p].sent != entry.word then
    error "word lost or duplicated";
  end;
  if timestamp(p) < queue[k].last_marker then
    error "packet below the watermark delivered after its marker";
  end;
  if entry.word = 0 then
    if !isundefined(queue[k].open_packet) then
      error "packet started inside another";
    end;
    if !isundefined(queue[k].last_started) then
      if p <= queue[k].last_started then
        error "packets out of order on an output";
      end;
    end;
    queue[k].last_started := p;
    queue[k].open_packet := p;
  elsif isundefined(queue[k].open_packet) then
    error "packet tail delivered without its head";
  elsif queue[k].open_packet != p then
    error "words of two packets interleaved";
  end;
  packet[p].sent := packet[p].sent + 1;
  if entry.word = packet[p].words - 1 then
    close_packet(p);
    undefine queue[k].open_packet;
  end;
end;

procedure normalize();
begin
  for k: output_t do
    if !transit(k) then
      queue[k].transit_words := 0;
    end;
  end;
end;

-- START
startstate "idle"
begin
  parity := 0;
  for p: packet_t do
    undefine packet[p];
    packet[p].status := WAITING;
  end;
  entered := 0;
  beats_sent := 0;
  credits := 0;
  hold_write := 0;
  undefine hold;
  routed := 0;
  undefine descriptor;
  descriptor_count := 0;
  undefine close_last;
  undefine lane;
  undefine read_stage;
  undefine write_stage;
  watermark := 0;
  newest_written := 0;
  for k: output_t do
    undefine queue[k];
    queue[k].write_pointer := POINTER_START;
    queue[k].read_pointer := POINTER_START;
    queue[k].open := true;
    queue[k].closed_seen := false;
    queue[k].flushed := false;
    queue[k].credit := false;
    queue[k].transit_words := 0;
    queue[k].last_marker := 0;
  end;
  markers_left := MARKERS;
  closes_left := CLOSES;
  chained := false;
end;

-- CORE CYCLE
ruleset send: boolean; size: words_t; route_input: route_input_t; expire: boolean do
  rule "core clock"
    (send | size = 1)
    & (send -> credits > 0 & (beats_sent > 0 | entered < PACKETS))
    & (!(send & beats_sent = 0) -> size = 1)
    & (route_input < OUTPUTS -> routed < entered)
    & (expire -> markers_left > 0)
  ==>
  var
    old_watermark: timestamp_t;
    candidate: timestamp_t;
    found: boolean;
    free_count: hold_pointer_t;
    reserved: packet_count_t;
    old_credits: hold_count_t;
    space: array[output_t] of boolean;
    next_lane: array[lane_t] of lane_state_t;
    next_read_stage: array[lane_t] of word_entry_t;
    wrote: array[output_t] of boolean;
    read_slot: array[lane_t] of hold_pointer_t;
    read_any: array[lane_t] of boolean;
    finishing: array[lane_t] of boolean;
    took: array[lane_t] of boolean;
    written: boolean;
    last: boolean;
    bank: bank_t;
    staged: word_entry_t;
    p: packet_t;
    k: output_t;
    w: lane_word_t;
    slot: hold_pointer_t;
    taken: boolean;
    preferred: boolean;
    blocked: boolean;
    grant: boolean;
  begin
    -- WATERMARK CANDIDATE
    old_watermark := watermark;
    found := false;
    candidate := newest_written;
    for q: packet_t do
      if !found & in_flight(q) then
        candidate := timestamp(q);
        found := true;
      end;
    end;
    free_count := HOLD_DEPTH - hold_used();
    reserved := descriptors_reserved();
    old_credits := credits;
    for j: output_t do
      space[j] := room(j);
    end;

    -- DROPS WHILE WR_OPEN IS LOW
    -- A stalled lane drops its started packet too, not only the words that reach the write stage.
    for j: output_t do
      if !queue[j].open then
        queue[j].closed_seen := true;
        for q: packet_t do
          if packet[q].status = IN_LANE | packet[q].status = READ then
            if packet[q].route = j & !DROP_NOT_LATCHED then
              if packet[q].status = READ then
                packet[q].dropped := true;
              else
                for l: lane_t do
                  if !isundefined(lane[l].packet) then
                    if lane[l].packet = q & lane[l].word > 0 then
                      packet[q].dropped := true;
                    end;
                  end;
                end;
              end;
            end;
          end;
        end;
      end;
    end;

    -- MARKER EXPIRY
    if expire then
      markers_left := markers_left - 1;
      for j: output_t do
        if j < FULL_EGRESS then
          queue[j].pending.w := watermark;
          queue[j].pending.tag := queue[j].write_pointer;
        end;
      end;
    end;

    -- QUEUE WRITE STAGE
    for j: output_t do
      wrote[j] := false;
    end;
    for l: lane_t do
      if !isundefined(write_stage[l].packet) then
        staged := write_stage[l];
        p := staged.packet;
        k := packet[p].route;
        if wrote[k] then
          error "two words written into one queue in a cycle";
        end;
        wrote[k] := true;
        cover "word of a packet still arriving dropped"
          CLOSES = 0 | ((!queue[k].open | packet[p].dropped) & arriving(p));

        if !queue[k].open | packet[p].dropped then
          if !packet[p].closed then
            close_packet(p);
          end;
          packet[p].dropped := true;
        else
          if distance(queue[k].read_pointer, queue[k].write_pointer) >= DEPTH then
            error "queue overflow";
          end;
          if !isundefined(queue[k].ram[queue[k].write_pointer % DEPTH].packet) then
            error "queue word overwritten before it was read";
          end;
          queue[k].ram[queue[k].write_pointer % DEPTH] := staged;
          queue[k].write_pointer := (queue[k].write_pointer + 1) % POINTER_RANGE;
        end;

        packet[p].written := packet[p].written + 1;
        if packet[p].written = packet[p].words then
          packet[p].status := DONE;
          if timestamp(p) > newest_written then
            newest_written := timestamp(p);
          end;
        end;
      end;
    end;
    write_stage := read_stage;

    -- LANE READS
    -- A lane reads a beat of a packet still arriving once the write position has passed it.
    for l: lane_t do
      undefine next_read_stage[l];
      next_lane[l] := lane[l];
      read_any[l] := false;
      took[l] := false;
      finishing[l] := isundefined(lane[l].packet) & !IDLE_LANE_NEVER_SELECTS;
      if !isundefined(lane[l].packet) then
        p := lane[l].packet;
        w := lane[l].word;
        k := packet[p].route;
        bank := (parity + l) % 2;
        slot := (packet[p].start + w / 2) % HOLD_RANGE;
        written := lane[l].complete | slot != hold_write | WRITTEN_IGNORED;
        cover "lane waits for a beat being written"
          w % 2 = bank & (space[k] | !queue[k].open) & !written;
        if w % 2 = bank & (space[k] | !queue[k].open) & written then
          if w >= packet[p].words then
            error "lane read past the end of its packet";
          end;
          if !beat_written(p, w / 2) then
            error "holding FIFO read before its beat was written";
          end;
          alias entry: hold[slot % HOLD_DEPTH][bank] do
            if isundefined(entry.packet) then
              error "holding FIFO read of a free entry";
            elsif entry.packet != p | entry.beat != w / 2 then
              error "holding FIFO entry overwritten before it was read";
            end;
            undefine entry;
          end;
          read_slot[l] := slot;
          read_any[l] := true;
          next_read_stage[l].packet := p;
          next_read_stage[l].word := w;
          last := lane[l].complete & w = packet[p].words - 1;
          if last then
            packet[p].status := READ;
            undefine next_lane[l];
            finishing[l] := true;
          else
            next_lane[l].word := w + 1;
          end;
        end;
      end;
    end;
    if read_any[0] & read_any[1] & (parity + 0) % 2 = (parity + 1) % 2 then
      error "both lanes read one bank in a cycle";
    end;

    -- LANE SELECTION
    -- A lane chooses on its bank-1 cycle, so that the next packet starts on its next bank-0 cycle.
    for l: lane_t do
      if (parity + l) % 2 = 1 & finishing[l] & isundefined(next_lane[l].packet) then
        taken := false;
        for pass: 0..1 do
          for d: descriptor_slot_t do
            if !taken & d < descriptor_count & d < WINDOW then
              p := descriptor[d];
              k := packet[p].route;
              preferred := false;
              if !isundefined(lane[l].packet) then
                preferred := packet[lane[l].packet].route = k;
              end;
              blocked := false;
              for other: lane_t do
                if other != l & !IGNORE_OTHER_LANE then
                  if !isundefined(next_lane[other].packet) then
                    if packet[next_lane[other].packet].route = k then
                      blocked := true;
                    end;
                  end;
                end;
              end;
              for o: descriptor_slot_t do
                if o < d then
                  if packet[descriptor[o]].route = k then
                    blocked := true;
                  end;
                end;
              end;
              if !blocked & (pass = 1 | preferred) then
                if preferred & read_any[l] then
                  chained := true;
                end;
                -- the snapshot misses the closes of this cycle and the last one
                next_lane[l].packet := p;
                next_lane[l].word := 0;
                next_lane[l].complete := complete(p);
                if TAKE_MISSES_LAST_CLOSE & !isundefined(close_last) then
                  if close_last = p then
                    next_lane[l].complete := false;
                  end;
                end;
                took[l] := true;
                cover "packet taken in the cycle after its close"
                  !isundefined(close_last) & close_last = p;
                packet[p].status := IN_LANE;
                for m: descriptor_slot_t do
                  if m >= d & m < descriptor_count - 1 then
                    descriptor[m] := descriptor[m + 1];
                  end;
                end;
                undefine descriptor[descriptor_count - 1];
                descriptor_count := descriptor_count - 1;
                taken := true;
              end;
            end;
          end;
        end;
      end;
    end;
    lane := next_lane;
    read_stage := next_read_stage;

    -- ROUTE INTO THE DESCRIPTOR FIFO
    if route_input < OUTPUTS then
      if descriptor_count = DESCRIPTORS then
        error "descriptor FIFO overflow";
      end;
      packet[routed].route := route_input;
      packet[routed].status := QUEUED;
      descriptor[descriptor_count] := routed;
      descriptor_count := descriptor_count + 1;
      routed := routed + 1;
    end;

    -- INGRESS BEAT
    undefine close_last;
    if send then
      if beats_sent = 0 then
        p := entered;
        entered := entered + 1;
        packet[p].words := size;
        packet[p].start := hold_write;
        packet[p].status := ARRIVED;
        packet[p].written := 0;
        packet[p].dropped := false;
        packet[p].sent := 0;
        packet[p].closed := false;
      else
        p := entered - 1;
      end;
      if free_count = 0 then
        error "holding FIFO overflow";
      end;
      for l: lane_t do
        if read_any[l] & read_slot[l] % HOLD_DEPTH = hold_write % HOLD_DEPTH then
          error "holding FIFO read and written at one address in a cycle";
        end;
      end;
      alias entry: hold[hold_write % HOLD_DEPTH] do
        if !isundefined(entry[0].packet) | !isundefined(entry[1].packet) then
          error "holding FIFO entry overwritten before it was read";
        end;
        entry[0].packet := p;
        entry[0].beat := beats_sent;
        if beats_sent * 2 + 1 < packet[p].words then
          entry[1].packet := p;
          entry[1].beat := beats_sent;
        end;
      end;
      hold_write := (hold_write + 1) % HOLD_RANGE;
      credits := credits - 1;
      if beats_sent = beats(p) then
        beats_sent := 0;
        if packet[p].status = QUEUED then
          close_last := p;
        end;

        -- close seen by a lane that holds the packet or takes it in this cycle
        for l: lane_t do
          if !isundefined(lane[l].packet) then
            if lane[l].packet = p then
              cover "packet taken in the cycle of its close"
                took[l];
              cover "packet closed after it was taken"
                !took[l];
              if !(took[l] & TAKE_MISSES_CLOSE) & !(!took[l] & LATE_CLOSE_MISSED) then
                lane[l].complete := true;
              end;
            end;
          end;
        end;
      else
        beats_sent := beats_sent + 1;
      end;
    end;

    -- CREDIT FOR THE NEXT BEAT
    -- Compare with the credits held at the start of the cycle, the one used in it included.
    grant := free_count > old_credits & DESCRIPTORS - reserved > old_credits;
    if grant then
      credits := credits + 1;
    end;

    -- WATERMARK
    if candidate > watermark then
      watermark := candidate;
    end;
    if watermark < old_watermark then
      error "watermark moved backwards";
    end;

    parity := 1 - parity;
    normalize();
  end;
end;

-- EGRESS
ruleset k: output_t do
  rule "plain output takes a word"
    k >= FULL_EGRESS & queue[k].read_pointer != queue[k].write_pointer
  ==>
  begin
    alias slot: queue[k].ram[queue[k].read_pointer % DEPTH] do
      if isundefined(slot.packet) then
        error "stale word read from the queue";
      end;
      deliver_word(k, slot);
      undefine slot;
    end;
    queue[k].read_pointer := (queue[k].read_pointer + 1) % POINTER_RANGE;
    normalize();
  end;
end;

ruleset k: 0..FULL_EGRESS-1 do
  rule "egress reads a word"
    queue[k].open & isundefined(queue[k].prefetch.packet)
    & queue[k].read_pointer != queue[k].write_pointer
  ==>
  begin
    alias slot: queue[k].ram[queue[k].read_pointer % DEPTH] do
      if isundefined(slot.packet) then
        error "stale word read from the queue";
      end;
      queue[k].prefetch := slot;
      undefine slot;
    end;
    queue[k].read_pointer := (queue[k].read_pointer + 1) % POINTER_RANGE;
    normalize();
  end;

  rule "egress sends a word"
    queue[k].open & !isundefined(queue[k].prefetch.packet) & queue[k].credit
    & !marker_ready(k)
    & (queue[k].transit_words < CROSSING_SLACK | !transit(k))
  ==>
  begin
    deliver_word(k, queue[k].prefetch);
    undefine queue[k].prefetch;
    queue[k].credit := false;
    if transit(k) then
      queue[k].transit_words := queue[k].transit_words + 1;
    end;
    if !isundefined(queue[k].held.w) then
      if next_word(k) = queue[k].held.tag then
        queue[k].held.reached := true;
      end;
    end;
    normalize();
  end;

  rule "receiver grants a credit"
    queue[k].open & !queue[k].credit
  ==>
  begin
    queue[k].credit := true;
    normalize();
  end;

  rule "egress captures a marker"
    queue[k].open & transit(k)
  ==>
  var
    ahead: pointer_t;
  begin
    queue[k].held.w := queue[k].pending.w;
    queue[k].held.tag := queue[k].pending.tag;
    undefine queue[k].pending;
    ahead := distance(next_word(k), queue[k].held.tag);
    queue[k].held.reached := ahead = 0 | ahead > AHEAD_LIMIT;
    normalize();
  end;

  rule "egress sends the marker"
    queue[k].open & marker_ready(k)
  ==>
  begin
    if queue[k].held.w < queue[k].last_marker then
      error "marker W decreased on an output";
    end;
    queue[k].last_marker := queue[k].held.w;
    undefine queue[k].held;
    queue[k].credit := false;
    normalize();
  end;

  -- an egress reset seen by the core closes wr_open until the flush is done
  rule "queue closes"
    queue[k].open & closes_left > 0
  ==>
  begin
    closes_left := closes_left - 1;
    queue[k].open := false;
    queue[k].closed_seen := false;
    queue[k].flushed := false;
    queue[k].credit := false;
    discard(queue[k].prefetch);
    if !isundefined(queue[k].open_packet) then
      close_packet(queue[k].open_packet);
      undefine queue[k].open_packet;
    end;
    undefine queue[k].held;
    normalize();
  end;

  rule "egress flushes the queue"
    !queue[k].open & !queue[k].flushed
  ==>
  begin
    for s: slot_t do
      discard(queue[k].ram[s]);
    end;
    queue[k].read_pointer := queue[k].write_pointer;
    queue[k].flushed := true;
    normalize();
  end;

  rule "queue reopens"
    !queue[k].open & queue[k].flushed & queue[k].closed_seen
  ==>
  begin
    queue[k].open := true;
    queue[k].closed_seen := false;
    queue[k].flushed := false;
    normalize();
  end;
end;

-- PROPERTIES
invariant "watermark passes no unfinished packet"
  forall p: packet_t do
    packet[p].status != WAITING & packet[p].status != DONE -> watermark <= timestamp(p)
  end;

invariant "no packet lost once the pipeline drains"
  drained()
  ->
  forall p: packet_t do
    packet[p].status = WAITING | packet[p].closed
  end;

liveness "pipeline and queues drain"
  drained();

cover "next packet chained on the same lane"
  chained;

cover "marker delivered"
  MARKERS = 0 | exists k: output_t do queue[k].last_marker > 1 end;

cover "queue closed, reopened and drained"
  CLOSES = 0 | (closes_left = 0 & drained() & entered = PACKETS);
