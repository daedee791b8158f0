-- ============================================================================
-- ecr_messages.m : freeze, release and replay messages
-- ============================================================================

-- Scaled sizes, see README.rst for the mapping to the block
const
  RING_WORDS   : 4;
  COUNT_MOD    : 16;
  WIN_LEN      : 2;
  RETIRE       : 4;
  FIFO_DEPTH   : 1;
  CHANNELS     : 1;
  EPOCH_AGES   : 3;
  OFFSET_MAX   : 1;
  REPORT_AGE   : 7;
  HEAD_START   : 0;

  -- Offset transfer from the registers, checked in a run of its own
  -- without capture; otherwise the upstream offset changes freely
  TRANSFER     : false;

  -- Rules changed after counterexamples of this model
  PRESENT_FROM_FIRST : true;
  CANCEL_SETS_BOUND  : true;
  CANCEL_ON_OFFSET   : true;
  CANCEL_ON_STOP     : true;
  RESEND_AFTER_CORE  : true;
  OVERRUN_ONE_DIFF   : true;

type
  Count       : 0..COUNT_MOD-1;
  SignedCount : -(COUNT_MOD/2)..(COUNT_MOD/2)-1;
  Span        : -2*COUNT_MOD..2*COUNT_MOD;
  Address     : 0..RING_WORDS-1;
  Offset      : 0..OFFSET_MAX;
  EpochAge    : 0..EPOCH_AGES-1;
  Channel     : scalarset(CHANNELS);
  Stream      : enum { DS, US };
  WinIndex    : 0..WIN_LEN;
  Age         : 0..REPORT_AGE;
  Fill        : 0..FIFO_DEPTH;
  Seen        : 0..WIN_LEN;

  WindowState : enum { IDLE, OPEN, CLOSED, REPLAY_WAIT, RUNNING, RUNNING_RELEASE };
  PartState   : enum { PART_IDLE, PART_BUSY, PART_DONE };

  -- The epoch is a checking field only, counted in capture starts since
  -- the word was taken: 0 is the current epoch, the last value any older
  FifoWord : record
    chan   : Channel;
    first  : boolean;
    count  : Count;
    offset : Offset;
    epoch  : EpochAge;
  end;

  CaptureChannel : record
    raw     : Count;
    started : boolean;
    seen    : Seen;
  end;

  Capture : record
    chan : array [Channel] of CaptureChannel;
    fifo : array [0..FIFO_DEPTH-1] of FifoWord;
    fill : Fill;
  end;

  Track : record
    present : boolean;
    newest  : Count;
    offset  : Offset;
    active  : boolean;
    bound   : Count;
  end;

  Window : record
    state  : WindowState;
    last   : Count;
    offset : Offset;
    epoch  : EpochAge;
    closed : array [Stream] of boolean;
    index  : WinIndex;
  end;

  -- A ring word holds its count, and in the downstream ring whether it
  -- was taken before the last downstream start
  RingWord : record
    count : Count;
    old   : boolean;
  end;

-- A word that no later window may use (an older epoch or offset, outside
-- a frozen window) is left undefined
var
  ring       : array [Stream] of array [Channel] of array [Address] of RingWord;
  capture    : array [Stream] of Capture;
  running    : array [Stream] of boolean;
  demod_age  : EpochAge;
  track      : array [Stream] of array [Channel] of Track;
  window     : array [Channel] of Window;
  partition  : array [Channel] of PartState;

  capture_en : boolean;
  offset_reg : array [Channel] of Offset;
  dirty      : array [Channel] of boolean;
  us_offset  : array [Channel] of Offset;
  xfer_busy  : boolean;
  xfer_chan  : Channel;
  xfer_value : Offset;

-- ============================================================================
-- Count arithmetic
-- ============================================================================

function Wrap(value : Span) : Count;
begin
  return (value % COUNT_MOD + COUNT_MOD) % COUNT_MOD;
end;

function Signed(a : Count; b : Count) : SignedCount;
var difference : Count;
begin
  difference := (a - b + COUNT_MOD) % COUNT_MOD;
  if difference >= COUNT_MOD / 2 then
    return difference - COUNT_MOD;
  endif;
  return difference;
end;

function Oldest(last : Count) : Count;
begin
  return Wrap(last - (WIN_LEN - 1));
end;

function InWindow(address : Address; last : Count) : boolean;
begin
  return (address - Oldest(last) % RING_WORDS + RING_WORDS) % RING_WORDS < WIN_LEN;
end;

function Frozen(c : Channel) : boolean;
begin
  return window[c].state != IDLE;
end;

function Running(c : Channel) : boolean;
begin
  return window[c].state = RUNNING | window[c].state = RUNNING_RELEASE;
end;

function Protected(c : Channel; address : Address) : boolean;
begin
  return Frozen(c) & InWindow(address, window[c].last);
end;

function OwnWord(s : Stream; c : Channel; i : WinIndex) : boolean;
var count : Count;
begin
  count := Wrap(Oldest(window[c].last) + i);
  return !isundefined(ring[s][c][count % RING_WORDS].count)
       & ring[s][c][count % RING_WORDS].count = count
       & (s = US | ring[s][c][count % RING_WORDS].old = (window[c].epoch != 0));
end;

-- ============================================================================
-- Controller
-- ============================================================================

-- A freed window's words stay usable only in their own epoch and offset,
-- and only within the last ring lap of their stream
procedure FreeWindow(c : Channel);
begin
  if Frozen(c) then
    for a : Address do
      if InWindow(a, window[c].last) then
        if window[c].epoch != 0 & window[c].epoch != demod_age then
          undefine ring[DS][c][a];
          undefine ring[US][c][a];
        elsif isundefined(track[US][c].offset) then
          undefine ring[US][c][a];
        elsif window[c].offset != track[US][c].offset then
          undefine ring[US][c][a];
        endif;
        for s : Stream do
          if !isundefined(ring[s][c][a].count) & !isundefined(track[s][c].newest) then
            if Signed(track[s][c].newest, ring[s][c][a].count) < 0
             | Signed(track[s][c].newest, ring[s][c][a].count) >= RING_WORDS then
              undefine ring[s][c][a];
            endif;
          endif;
        endfor;
      endif;
    endfor;
  endif;
  window[c].state := IDLE;
  undefine window[c].last;
  undefine window[c].offset;
  undefine window[c].epoch;
  undefine window[c].closed;
  undefine window[c].index;
end;

-- Words dropped while the window was frozen are missing from here on
procedure BoundAfterWindow(c : Channel);
begin
  for s : Stream do
    if !isundefined(track[s][c].newest) then
      track[s][c].active := true;
      track[s][c].bound  := Wrap(track[s][c].newest + 1);
    endif;
  endfor;
end;

procedure CancelWindow(c : Channel);
begin
  switch window[c].state
  case OPEN, REPLAY_WAIT:
    FreeWindow(c);
    if CANCEL_SETS_BOUND then
      BoundAfterWindow(c);
    endif;
  else
    error "cancel of a window that is closed in both rings or idle";
  endswitch;
end;

procedure StartPass(c : Channel);
begin
  assert window[c].closed[DS] & window[c].closed[US] "pass start before both rings closed";
  if partition[c] != PART_IDLE then
    error "pass_start to a partition that is busy";
  endif;
  window[c].state := RUNNING;
  window[c].index := 0;
  partition[c] := PART_BUSY;
end;

procedure Release(c : Channel);
begin
  switch window[c].state
  case IDLE, RUNNING_RELEASE:
  case OPEN, CLOSED, REPLAY_WAIT:
    FreeWindow(c);
    BoundAfterWindow(c);
  case RUNNING:
    window[c].state := RUNNING_RELEASE;
  endswitch;
end;

procedure Replay(c : Channel);
begin
  switch window[c].state
  case OPEN:
    window[c].state := REPLAY_WAIT;
  case CLOSED:
    StartPass(c);
  case IDLE, REPLAY_WAIT, RUNNING, RUNNING_RELEASE:
  endswitch;
end;

procedure PassDone(c : Channel);
begin
  switch window[c].state
  case RUNNING:
    window[c].state := CLOSED;
    undefine window[c].index;
  case RUNNING_RELEASE:
    FreeWindow(c);
    BoundAfterWindow(c);
  else
    error "pass_done without a running pass";
  endswitch;
end;

procedure Report(c : Channel; raw_last : Count);
var last   : Count;
    oldest : Count;
    ahead  : SignedCount;
    stale  : boolean;
    late   : boolean;
begin
  if Frozen(c) then
    return;
  endif;

  for s : Stream do
    if !track[s][c].present then
      return;
    endif;
  endfor;

  -- Stale words
  last   := Wrap(raw_last + track[US][c].offset);
  oldest := Oldest(last);
  stale  := false;
  for s : Stream do
    if track[s][c].active then
      if Signed(oldest, track[s][c].bound) < 0 then
        stale := true;
      endif;
    endif;
  endfor;
  if stale then
    return;
  endif;

  -- Overrun
  late := false;
  for s : Stream do
    if OVERRUN_ONE_DIFF then
      ahead := Signed(last, track[s][c].newest);
      if ahead >= RING_WORDS | ahead <= WIN_LEN - 1 - RING_WORDS then
        late := true;
      endif;
    elsif Signed(track[s][c].newest, oldest) >= RING_WORDS
        | Signed(last, track[s][c].newest) >= RING_WORDS then
      late := true;
    endif;
  endfor;
  if late then
    return;
  endif;

  -- Freeze
  window[c].state  := OPEN;
  window[c].last   := last;
  window[c].offset := track[US][c].offset;
  window[c].epoch  := demod_age;
  for s : Stream do
    window[c].closed[s] := Signed(track[s][c].newest, last) >= 0;
  endfor;
  if window[c].closed[DS] & window[c].closed[US] then
    window[c].state := CLOSED;
  endif;
end;

procedure CloseStream(c : Channel; s : Stream);
begin
  window[c].closed[s] := true;
  if window[c].closed[DS] & window[c].closed[US] & window[c].state = OPEN then
    window[c].state := CLOSED;
  endif;
end;

procedure StopPresence();
begin
  for s : Stream do
    for c : Channel do
      track[s][c].present := false;
    endfor;
  endfor;
end;

-- ============================================================================
-- Ring write stage
-- ============================================================================

procedure WriteWord(s : Stream; word : FifoWord);
var c        : Channel;
    address  : Address;
    changed  : boolean;
    suppress : boolean;
begin
  c := word.chan;
  address := word.count % RING_WORDS;

  -- Word order within an epoch
  if !word.first then
    if isundefined(track[s][c].newest) then
      error "word without a first word";
    endif;
    if Wrap(word.count - word.offset) != Wrap(track[s][c].newest - track[s][c].offset + 1) then
      error "word out of order";
    endif;
  endif;

  -- Window cancel
  if Frozen(c) then
    if !window[c].closed[s] then
      if word.first then
        CancelWindow(c);
      elsif CANCEL_ON_OFFSET & s = US & word.offset != window[c].offset then
        CancelWindow(c);
      endif;
    endif;
  endif;

  -- Bound
  changed := s = US & !word.first & word.offset != track[s][c].offset;
  if word.first | changed then
    track[s][c].active := true;
    track[s][c].bound  := word.count;
  endif;
  if word.first | !PRESENT_FROM_FIRST then
    track[s][c].present := true;
  endif;

  -- Upstream words of the previous offset are of no use to a later window
  if changed then
    for a : Address do
      if !Protected(c, a) then
        undefine ring[US][c][a];
      endif;
    endfor;
  endif;

  -- Suppression
  suppress := false;
  if Protected(c, address) then
    suppress := window[c].closed[s] | Signed(word.count, window[c].last) > 0;
  endif;
  if !suppress then
    if Protected(c, address) then
      if word.epoch != window[c].epoch then
        error "window filled with a word of another capture epoch";
      endif;
      if s = US & word.offset != window[c].offset then
        error "window filled with a word of another offset";
      endif;
      ring[s][c][address].count := word.count;
      ring[s][c][address].old := s = DS & word.epoch != 0;
    elsif word.epoch != 0 & word.epoch != demod_age then
      undefine ring[s][c][address];
    else
      ring[s][c][address].count := word.count;
      ring[s][c][address].old := s = DS & word.epoch != 0;
    endif;
  endif;

  -- Closed flag
  if Frozen(c) then
    if !window[c].closed[s] & Signed(word.count, window[c].last) >= 0 then
      CloseStream(c, s);
    endif;
  endif;

  track[s][c].newest := word.count;
  track[s][c].offset := word.offset;

  -- Retirement, after a ring of words. Counts run on by one word at a
  -- time between two bound events, so the count difference is the
  -- block's word counter.
  if track[s][c].active then
    if Signed(track[s][c].newest, track[s][c].bound) >= RETIRE - 1 then
      track[s][c].active := false;
      undefine track[s][c].bound;
    endif;
  endif;
end;

-- ============================================================================
-- Count rotation
-- ============================================================================

-- Every rule depends on count differences only, so states that differ by
-- whole ring laps in every count are merged
procedure RotateCounts(shift : Count);
begin
  for s : Stream do
    for c : Channel do
      for a : Address do
        if !isundefined(ring[s][c][a].count) then
          ring[s][c][a].count := Wrap(ring[s][c][a].count + shift);
        endif;
      endfor;
      if !isundefined(capture[s].chan[c].raw) then
        capture[s].chan[c].raw := Wrap(capture[s].chan[c].raw + shift);
      endif;
      if !isundefined(track[s][c].newest) then
        track[s][c].newest := Wrap(track[s][c].newest + shift);
      endif;
      if !isundefined(track[s][c].bound) then
        track[s][c].bound := Wrap(track[s][c].bound + shift);
      endif;
    endfor;
    for i : 0..FIFO_DEPTH-1 do
      if !isundefined(capture[s].fifo[i].count) then
        capture[s].fifo[i].count := Wrap(capture[s].fifo[i].count + shift);
      endif;
    endfor;
  endfor;
  for c : Channel do
    if !isundefined(window[c].last) then
      window[c].last := Wrap(window[c].last + shift);
    endif;
  endfor;
end;

procedure KeepFirstLap(c : Channel);
begin
  if capture[DS].chan[c].raw >= RING_WORDS then
    RotateCounts(COUNT_MOD - RING_WORDS);
  endif;
end;

-- ============================================================================
-- Capture side
-- ============================================================================

procedure FlushFifo(s : Stream);
begin
  capture[s].fill := 0;
  undefine capture[s].fifo;
end;

-- Both streams stop in one step: the upstream side takes at most one more
-- sample of a channel before it sees ds_started fall. The demodulator
-- keeps counting from its last usin_zero, but its reports until the next
-- first words change nothing once presence is cleared at a stop.
procedure StopCapture();
begin
  for s : Stream do
    running[s] := false;
  endfor;
  undefine capture[DS].chan;
  if PRESENT_FROM_FIRST then
    undefine capture[US].chan;
  else
    for c : Channel do
      undefine capture[US].chan[c].started;
    endfor;
  endif;
end;

-- Once a stopped stream has drained and its channel is not present, the
-- next word is a first word, which sets every field again
procedure TidyTracks();
begin
  for s : Stream do
    if !running[s] & capture[s].fill = 0 then
      for c : Channel do
        if !track[s][c].present then
          track[s][c].active := false;
          undefine track[s][c].newest;
          undefine track[s][c].offset;
          undefine track[s][c].bound;
        endif;
      endfor;
    endif;
  endfor;
end;

function AlignedNext(s : Stream; c : Channel) : Count;
begin
  if s = DS then
    return capture[DS].chan[c].raw;
  endif;
  return Wrap(capture[US].chan[c].raw + us_offset[c]);
end;

procedure Sample(s : Stream; c : Channel);
var word : FifoWord;
begin
  word.chan   := c;
  word.first  := !capture[s].chan[c].started;
  word.count  := AlignedNext(s, c);
  word.epoch  := 0;
  if s = US then
    word.offset := us_offset[c];
  else
    word.offset := 0;
  endif;
  capture[s].fifo[capture[s].fill] := word;
  capture[s].fill := capture[s].fill + 1;
  capture[s].chan[c].raw := Wrap(capture[s].chan[c].raw + 1);
  capture[s].chan[c].started := true;
  if s = US & capture[US].chan[c].seen < WIN_LEN then
    capture[US].chan[c].seen := capture[US].chan[c].seen + 1;
  endif;
end;

-- ============================================================================
-- Start state
-- ============================================================================

procedure ClearCore();
begin
  for s : Stream do
    for c : Channel do
      track[s][c].present := false;
      track[s][c].active  := false;
      undefine track[s][c].newest;
      undefine track[s][c].offset;
      undefine track[s][c].bound;
    endfor;
  endfor;
  for c : Channel do
    window[c].state := IDLE;
    FreeWindow(c);
    partition[c] := PART_IDLE;
    offset_reg[c] := 0;
  endfor;
  capture_en := false;
  xfer_busy := false;
  undefine xfer_chan;
  undefine xfer_value;
end;

startstate "power up"
begin
  undefine ring;
  for s : Stream do
    running[s] := false;
  endfor;
  demod_age := 0;
  for s : Stream do
    undefine capture[s].chan;
    FlushFifo(s);
  endfor;
  ClearCore();
  for c : Channel do
    dirty[c] := false;
    us_offset[c] := 0;
  endfor;
end;

-- ============================================================================
-- Register writes
-- ============================================================================

ruleset c : Channel do

  rule "CMD release"
    !TRANSFER
  ==>
  begin
    Release(c);
  end;

  rule "CMD replay"
    !TRANSFER
  ==>
  begin
    Replay(c);
  end;

  -- Releases are applied before replays within one write
  rule "CMD release and replay"
    !TRANSFER
  ==>
  begin
    Release(c);
    Replay(c);
  end;

  ruleset value : Offset do
    rule "OFFSET write"
      TRANSFER
    ==>
    begin
      offset_reg[c] := value;
      dirty[c] := true;
    end;
  endruleset;

endruleset;

rule "CTRL capture on"
  !TRANSFER & !capture_en
==>
begin
  capture_en := true;
end;

-- The streams see the cleared enable long before a second write can set it
rule "CTRL capture off"
  capture_en
==>
begin
  capture_en := false;
  StopCapture();
  if PRESENT_FROM_FIRST then
    StopPresence();
  endif;
  if CANCEL_ON_STOP then
    for c : Channel do
      if window[c].state = OPEN | window[c].state = REPLAY_WAIT then
        CancelWindow(c);
      endif;
    endfor;
  endif;
  TidyTracks();
end;

-- ============================================================================
-- Offset transfer
-- ============================================================================

ruleset c : Channel do
  rule "offset send"
    TRANSFER & !xfer_busy & dirty[c]
  ==>
  begin
    xfer_busy := true;
    xfer_chan := c;
    xfer_value := offset_reg[c];
    dirty[c] := false;
  end;
endruleset;

-- Applied between two samples of the channel, acknowledged at once
rule "offset apply"
  TRANSFER & xfer_busy
==>
begin
  us_offset[xfer_chan] := xfer_value;
  xfer_busy := false;
  undefine xfer_chan;
  undefine xfer_value;
end;

ruleset c : Channel do
  rule "offset change upstream"
    !TRANSFER
  ==>
  begin
    us_offset[c] := OFFSET_MAX - us_offset[c];
  end;
endruleset;

-- ============================================================================
-- Capture and write
-- ============================================================================

-- The downstream stream starts first. Its earlier words now belong to the
-- demodulator's epoch only.
rule "ds start"
  !running[DS] & !running[US] & capture_en
==>
begin
  running[DS] := true;
  if demod_age < EPOCH_AGES - 1 then
    demod_age := demod_age + 1;
  endif;
  for c : Channel do
    capture[DS].chan[c].raw := 0;
    capture[DS].chan[c].started := false;
    for a : Address do
      if !isundefined(ring[DS][c][a].count) then
        ring[DS][c][a].old := true;
      endif;
    endfor;
  endfor;
  for s : Stream do
    for i : 0..FIFO_DEPTH-1 do
      if !isundefined(capture[s].fifo[i].epoch) then
        if capture[s].fifo[i].epoch < EPOCH_AGES - 1 then
          capture[s].fifo[i].epoch := capture[s].fifo[i].epoch + 1;
        endif;
      endif;
    endfor;
  endfor;
  for c : Channel do
    if Frozen(c) then
      if window[c].epoch < EPOCH_AGES - 1 then
        window[c].epoch := window[c].epoch + 1;
      endif;
    endif;
  endfor;
end;

-- The upstream stream starts at its next sample of channel 0, and the
-- demodulator counts from here. Words left in the rings from before now
-- belong to no later window, except those of a frozen window.
rule "us start"
  running[DS] & !running[US]
==>
begin
  running[US] := true;
  demod_age := 0;
  for c : Channel do
    capture[US].chan[c].raw := 0;
    capture[US].chan[c].started := false;
    capture[US].chan[c].seen := 0;
    for a : Address do
      if !Protected(c, a) then
        if !isundefined(ring[DS][c][a].count) then
          if ring[DS][c][a].old then
            undefine ring[DS][c][a];
          endif;
        endif;
        undefine ring[US][c][a];
      endif;
    endfor;
  endfor;
end;

-- Both stream clocks run at one rate. The downstream stream may take
-- HEAD_START samples before the upstream one starts, then the streams take
-- their samples in pairs.
ruleset c : Channel do

  rule "sample downstream alone"
    running[DS] & capture[DS].chan[c].raw < HEAD_START
    & (!running[US] | capture[US].chan[c].raw = 0)
    & capture[DS].fill < FIFO_DEPTH
  ==>
  begin
    Sample(DS, c);
  end;

  rule "sample both"
    running[DS] & running[US]
    & capture[DS].fill < FIFO_DEPTH & capture[US].fill < FIFO_DEPTH
  ==>
  begin
    Sample(DS, c);
    Sample(US, c);
    KeepFirstLap(c);
  end;

endruleset;

ruleset s : Stream do

  rule "write stage"
    capture[s].fill > 0
  ==>
  var word : FifoWord;
  begin
    word := capture[s].fifo[0];
    for i : 0..FIFO_DEPTH-1 do
      if i < capture[s].fill - 1 then
        capture[s].fifo[i] := capture[s].fifo[i + 1];
      endif;
    endfor;
    undefine capture[s].fifo[capture[s].fill - 1];
    capture[s].fill := capture[s].fill - 1;
    WriteWord(s, word);
    TidyTracks();
  end;

endruleset;

-- ============================================================================
-- Burst reports
-- ============================================================================

-- The demodulator names the last sample of a burst, counted from its last
-- usin_zero. A burst is longer than the FIFO, so the first word of an epoch
-- has left the FIFO before any report of that epoch.
ruleset c : Channel; age : Age do
  rule "burst report"
    !isundefined(capture[US].chan[c].seen) & capture[US].chan[c].seen = WIN_LEN
  ==>
  begin
    Report(c, Wrap(capture[US].chan[c].raw - 1 - age));
  end;
endruleset;

-- ============================================================================
-- Pass
-- ============================================================================

ruleset c : Channel do

  rule "replay start"
    window[c].state = REPLAY_WAIT & window[c].closed[DS] & window[c].closed[US]
  ==>
  begin
    StartPass(c);
  end;

  rule "pass read"
    Running(c) & window[c].index < WIN_LEN
  ==>
  begin
    for s : Stream do
      if !OwnWord(s, c, window[c].index) then
        error "pass reads a word of another lap, epoch or offset";
      endif;
    endfor;
    if partition[c] != PART_BUSY then
      error "sample pair to a partition without a pass";
    endif;
    window[c].index := window[c].index + 1;
    if window[c].index = WIN_LEN then
      partition[c] := PART_DONE;
    endif;
  end;

  rule "pass done"
    partition[c] = PART_DONE
  ==>
  begin
    partition[c] := PART_IDLE;
    PassDone(c);
  end;

endruleset;

-- ============================================================================
-- Resets
-- ============================================================================

-- Each reset is one step. What it clears is applied at once, and every
-- restart after it is a rule of its own.
rule "ds reset"
  true
==>
begin
  StopCapture();
  FlushFifo(DS);
  if PRESENT_FROM_FIRST then
    StopPresence();
  endif;
  TidyTracks();
end;

rule "us reset"
  true
==>
begin
  StopCapture();
  FlushFifo(US);
  for c : Channel do
    us_offset[c] := 0;
    dirty[c] := TRANSFER;
  endfor;
  xfer_busy := false;
  undefine xfer_chan;
  undefine xfer_value;
  if PRESENT_FROM_FIRST then
    StopPresence();
  endif;
  TidyTracks();
end;

rule "core reset"
  true
==>
begin
  StopCapture();
  FlushFifo(DS);
  FlushFifo(US);
  ClearCore();
  for c : Channel do
    dirty[c] := TRANSFER & RESEND_AFTER_CORE;
  endfor;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- Ownership
invariant "a pass runs only on a window closed in both rings"
  forall c : Channel do
    Running(c) -> (window[c].closed[DS] & window[c].closed[US])
  end;

invariant "partition busy exactly while its pass runs"
  forall c : Channel do
    (partition[c] != PART_IDLE) = Running(c)
  end;

-- Data
invariant "a closed window holds its own words"
  forall c : Channel do
    Frozen(c) ->
    forall s : Stream do
      window[c].closed[s] -> forall i : 0..WIN_LEN-1 do OwnWord(s, c, i) end
    end
  end;

invariant "an open window holds every word already written"
  forall c : Channel do
    Frozen(c) ->
    forall s : Stream do
      !window[c].closed[s] ->
      forall i : 0..WIN_LEN-1 do
        isundefined(track[s][c].newest)
        | Signed(Wrap(Oldest(window[c].last) + i), track[s][c].newest) > 0
        | OwnWord(s, c, i)
      end
    end
  end;

-- Deadlock: a held replay waits only for words that will still come, and
-- an offset differs on the upstream side only while it is on its way
invariant "a held replay can still start"
  forall c : Channel do
    window[c].state = REPLAY_WAIT ->
    forall s : Stream do
      window[c].closed[s] | running[s] | capture[s].fill > 0 | capture_en
    end
  end;

invariant "an offset differs upstream only while it is being sent"
  TRANSFER ->
  forall c : Channel do
    us_offset[c] != offset_reg[c] -> (dirty[c] | (xfer_busy & xfer_chan = c))
  end;
