-- ============================================================================
-- ecr_write_pipe.m : ring write pipeline of one channel, per cycle
-- ============================================================================

-- Scaled sizes, see README.rst for the mapping to the block
const
  RING_WORDS   : 4;
  COUNT_MOD    : 16;
  WIN_LEN      : 2;
  RETIRE       : 4;
  SPACING      : 4;
  REPORT_AGE   : 5;
  REPORT_AHEAD : 1;
  OFFSET_MAX   : 1;
  EPOCH_AGES   : 2;
  STREAM_DRIFT : 1;

  -- Rules changed after counterexamples of this model
  ACCEPT_SEES_WRITE  : true;
  RELEASE_SEES_WRITE : true;
  CANCEL_WORD_KEPT   : true;
  CANCEL_SETS_BOUND  : true;
  CANCEL_ON_OFFSET   : true;

type
  Count       : 0..COUNT_MOD-1;
  SignedCount : -(COUNT_MOD/2)..(COUNT_MOD/2)-1;
  Span        : -2*COUNT_MOD..2*COUNT_MOD;
  Address     : 0..RING_WORDS-1;
  Offset      : 0..OFFSET_MAX;
  EpochAge    : 0..EPOCH_AGES-1;
  Stream      : enum { DS, US };
  Gap         : 0..SPACING-1;
  WinIndex    : 0..WIN_LEN;
  Wait        : 0..2;
  Seen        : 0..WIN_LEN;
  ReportPick  : 0..REPORT_AGE+REPORT_AHEAD+1;
  Command     : enum { CMD_NONE, CMD_RELEASE, CMD_REPLAY, CMD_BOTH };

  WindowState : enum { IDLE, OPEN, CLOSED, REPLAY_WAIT, RUNNING, RUNNING_RELEASE };
  PartState   : enum { PART_IDLE, PART_BUSY, PART_DONE };

  -- The epoch is a checking field only, counted in capture starts since
  -- the word was taken: 0 is the current epoch, 1 any older one
  Word : record
    count  : Count;
    offset : Offset;
    first  : boolean;
    epoch  : EpochAge;
  end;

  -- A word popped in cycle t sits in the encode register in t+1 (gap 0)
  -- and in the write stage in t+2 (gap 1)
  Lane : record
    gap      : Gap;
    word     : Word;
    raw      : Count;
    started  : boolean;
    seen     : Seen;
  end;

  Table : record
    present : boolean;
    popped  : Count;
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
  end;

  Reader : record
    index : WinIndex;
    wait  : Wait;
  end;

-- A ring word holds its count. A word that no later window may use (an
-- older epoch or offset, outside the frozen window) is left undefined.
var
  ring      : array [Stream] of array [Address] of Count;
  lane      : array [Stream] of Lane;
  table     : array [Stream] of Table;
  window    : Window;
  reader    : Reader;
  partition : PartState;
  us_offset : Offset;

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

function Running(state : WindowState) : boolean;
begin
  return state = RUNNING | state = RUNNING_RELEASE;
end;

function InWrite(s : Stream) : boolean;
begin
  return lane[s].gap = 1 & !isundefined(lane[s].word.count);
end;

function Aligned(s : Stream) : Count;
begin
  if s = DS then
    return lane[DS].raw;
  endif;
  return Wrap(lane[US].raw + us_offset);
end;

-- The window's own word at an address, as the pass expects it
function HoldsOwnWord(s : Stream; address : Address) : boolean;
var expected : Count;
begin
  expected := Wrap(Oldest(window.last) + (address - Oldest(window.last) % RING_WORDS + RING_WORDS) % RING_WORDS);
  return !isundefined(ring[s][address]) & ring[s][address] = expected;
end;

-- A freed window's words stay usable only in their own epoch and offset,
-- and only within the last ring lap of their stream
procedure DropWindowWords(offset : Offset; newest : array [Stream] of Count);
begin
  for a : Address do
    if InWindow(a, window.last) then
      if window.epoch != 0 then
        undefine ring[DS][a];
        undefine ring[US][a];
      elsif window.offset != offset then
        undefine ring[US][a];
      endif;
      for s : Stream do
        if !isundefined(ring[s][a]) then
          if Signed(newest[s], ring[s][a]) < 0
           | Signed(newest[s], ring[s][a]) >= RING_WORDS then
            undefine ring[s][a];
          endif;
        endif;
      endfor;
    endif;
  endfor;
end;

-- ============================================================================
-- Count rotation
-- ============================================================================

-- Every rule depends on count differences only, so states that differ by
-- whole ring laps in every count are merged
procedure RotateCounts(shift : Count);
begin
  for s : Stream do
    for a : Address do
      if !isundefined(ring[s][a]) then
        ring[s][a] := Wrap(ring[s][a] + shift);
      endif;
    endfor;
    if !isundefined(lane[s].word.count) then
      lane[s].word.count := Wrap(lane[s].word.count + shift);
    endif;
    if !isundefined(lane[s].raw) then
      lane[s].raw := Wrap(lane[s].raw + shift);
    endif;
    if !isundefined(table[s].popped) then
      table[s].popped := Wrap(table[s].popped + shift);
    endif;
    if !isundefined(table[s].newest) then
      table[s].newest := Wrap(table[s].newest + shift);
    endif;
    if !isundefined(table[s].bound) then
      table[s].bound := Wrap(table[s].bound + shift);
    endif;
  endfor;
  if !isundefined(window.last) then
    window.last := Wrap(window.last + shift);
  endif;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "capture start"
begin
  undefine ring;
  for s : Stream do
    lane[s].gap := SPACING - 1;
    undefine lane[s].word;
    lane[s].raw := 0;
    lane[s].started := false;
    lane[s].seen := 0;
    table[s].present := false;
    table[s].active := false;
    undefine table[s].popped;
    undefine table[s].newest;
    undefine table[s].offset;
    undefine table[s].bound;
  endfor;
  window.state := IDLE;
  undefine window.last;
  undefine window.offset;
  undefine window.epoch;
  undefine window.closed;
  undefine reader;
  partition := PART_IDLE;
  us_offset := 0;
end;

-- ============================================================================
-- Environment between cycles
-- ============================================================================

-- The offset is applied on the upstream side between two samples
rule "offset change"
  true
==>
begin
  us_offset := OFFSET_MAX - us_offset;
end;

-- The core sees capture stop, and both streams start again. Words
-- already in the pipeline still arrive, and the words left in the rings
-- belong to no later window, except those of a frozen window.
rule "capture restart"
  lane[DS].started & lane[US].started
==>
begin
  for s : Stream do
    lane[s].raw := 0;
    lane[s].started := false;
    lane[s].seen := 0;
    if !isundefined(lane[s].word.epoch) then
      lane[s].word.epoch := EPOCH_AGES - 1;
    endif;
    table[s].present := false;
    for a : Address do
      if window.state = IDLE then
        undefine ring[s][a];
      elsif !InWindow(a, window.last) then
        undefine ring[s][a];
      endif;
    endfor;
  endfor;
  if window.state != IDLE then
    window.epoch := EPOCH_AGES - 1;
  endif;
end;

-- ============================================================================
-- One core cycle
-- ============================================================================

-- A report names the last sample of a burst, counted from the last
-- usin_zero, and comes once the stream has taken a window's length of
-- samples: a burst is longer than the pipeline. A report while a window is
-- held, and a command with no window, change nothing and are left out.
ruleset pop_ds : boolean; pop_us : boolean; pick : ReportPick;
        command : Command; done : boolean do
rule "cycle"
  (!pop_ds | (lane[DS].gap = SPACING - 1
              & Signed(Wrap(Aligned(DS) + 1), Aligned(US)) <= STREAM_DRIFT))
  & (!pop_us | (lane[US].gap = SPACING - 1
                & Signed(Wrap(Aligned(US) + 1), Aligned(DS)) <= STREAM_DRIFT))
  & (!done | partition = PART_DONE)
  & (command = CMD_NONE | window.state != IDLE)
  & (pick = REPORT_AGE + REPORT_AHEAD + 1 | (window.state = IDLE & lane[US].seen = WIN_LEN))
==>
var state      : WindowState;
    frozen     : boolean;
    cancel     : boolean;
    suppressed : boolean;
    written    : array [Stream] of boolean;
    after      : array [Stream] of Table;
    word       : Word;
    address    : Address;
    last       : Count;
    oldest     : Count;
    ahead      : SignedCount;
    refused    : boolean;
    freeing    : boolean;
    newest     : array [Stream] of Count;
    release    : boolean;
    replay     : boolean;
    next       : Window;
    expected   : Count;
begin
  state  := window.state;
  frozen := state != IDLE;
  next   := window;

  -- Write stage: window cancel
  cancel := false;
  for s : Stream do
    if InWrite(s) & frozen then
      if !window.closed[s] then
        if lane[s].word.first then
          cancel := true;
        elsif CANCEL_ON_OFFSET & s = US & lane[s].word.offset != window.offset then
          cancel := true;
        endif;
      endif;
    endif;
  endfor;
  if cancel then
    switch state
    case OPEN, REPLAY_WAIT:
    else
      error "cancel of a window that is closed in both rings";
    endswitch;
  endif;

  -- Words of a window freed in this cycle, before the write stage writes
  release := command = CMD_RELEASE | command = CMD_BOTH;
  replay  := command = CMD_REPLAY | command = CMD_BOTH;
  freeing := cancel
           | (release & (state = OPEN | state = CLOSED | state = REPLAY_WAIT))
           | (done & (state = RUNNING_RELEASE | release));
  if freeing then
    for s : Stream do
      if InWrite(s) then
        newest[s] := lane[s].word.count;
      else
        newest[s] := table[s].newest;
      endif;
    endfor;
    if InWrite(US) then
      DropWindowWords(lane[US].word.offset, newest);
    else
      DropWindowWords(table[US].offset, newest);
    endif;
  endif;

  -- Write stage: suppression, ring write, closed flags, tables
  for s : Stream do
    after[s] := table[s];
    written[s] := false;
    if InWrite(s) then
      word := lane[s].word;
      address := word.count % RING_WORDS;
      suppressed := false;
      if frozen & !(cancel & CANCEL_WORD_KEPT) then
        if InWindow(address, window.last) then
          suppressed := window.closed[s] | Signed(word.count, window.last) > 0;
        endif;
      endif;
      if !suppressed then
        if frozen & !cancel & InWindow(address, window.last) then
          if HoldsOwnWord(s, address) then
            error "word of a frozen window overwritten";
          endif;
          if word.epoch != window.epoch then
            error "window filled with a word of another capture epoch";
          endif;
          if s = US & word.offset != window.offset then
            error "window filled with a word of another offset";
          endif;
        endif;
        if frozen & !freeing & InWindow(address, window.last) then
          ring[s][address] := word.count;
        elsif word.epoch != 0 then
          undefine ring[s][address];
        else
          ring[s][address] := word.count;
        endif;
        written[s] := true;
      endif;

      -- Upstream words of the previous offset are of no use to a later window
      if s = US & !word.first & word.offset != table[s].offset then
        for a : Address do
          if a != address & !(frozen & !cancel & InWindow(a, window.last)) then
            undefine ring[US][a];
          endif;
        endfor;
      endif;
      if frozen & !cancel & !window.closed[s] & Signed(word.count, window.last) >= 0 then
        next.closed[s] := true;
      endif;

      if word.first | (s = US & word.offset != table[s].offset) then
        after[s].active := true;
        after[s].bound  := word.count;
      endif;
      if word.first then
        after[s].present := true;
      endif;
      after[s].newest := word.count;
      after[s].offset := word.offset;
      if after[s].active then
        if Signed(after[s].newest, after[s].bound) >= RETIRE - 1 then
          after[s].active := false;
          undefine after[s].bound;
        endif;
      endif;
    endif;
  endfor;
  if cancel then
    next.state := IDLE;
    if CANCEL_SETS_BOUND then
      for s : Stream do
        if !(InWrite(s) & (lane[s].word.first | (s = US & lane[s].word.offset != table[s].offset))) then
          if !isundefined(after[s].newest) then
            after[s].active := true;
            after[s].bound  := Wrap(after[s].newest + 1);
          endif;
        endif;
      endfor;
    endif;
  endif;

  -- Burst report, against the tables as the write stage leaves them
  if pick <= REPORT_AGE + REPORT_AHEAD & !frozen then
    refused := false;
    for s : Stream do
      if !(ACCEPT_SEES_WRITE & after[s].present | !ACCEPT_SEES_WRITE & table[s].present) then
        refused := true;
      endif;
    endfor;
    if !refused then
      if ACCEPT_SEES_WRITE then
        last := Wrap(lane[US].raw - 1 + REPORT_AHEAD - pick + after[US].offset);
      else
        last := Wrap(lane[US].raw - 1 + REPORT_AHEAD - pick + table[US].offset);
      endif;
      oldest := Oldest(last);
      for s : Stream do
        if ACCEPT_SEES_WRITE then
          if after[s].active then
            if Signed(oldest, after[s].bound) < 0 then refused := true; endif;
          endif;
        elsif table[s].active then
          if Signed(oldest, table[s].bound) < 0 then refused := true; endif;
        endif;
        ahead := Signed(last, table[s].popped);
        if ahead >= RING_WORDS | ahead <= WIN_LEN - 1 - RING_WORDS then
          refused := true;
        endif;
      endfor;
    endif;
    if !refused then
      next.state  := OPEN;
      next.last   := last;
      if ACCEPT_SEES_WRITE then
        next.offset := after[US].offset;
      else
        next.offset := table[US].offset;
      endif;
      next.epoch  := 0;
      for s : Stream do
        next.closed[s] := Signed(after[s].newest, last) >= 0;
      endfor;
    endif;
  endif;

  -- Register command, against the state at the start of the cycle
  if release then
    switch state
    case OPEN, CLOSED, REPLAY_WAIT:
      next.state := IDLE;
      for s : Stream do
        if RELEASE_SEES_WRITE then
          if !isundefined(after[s].newest) then
            after[s].active := true;
            after[s].bound  := Wrap(after[s].newest + 1);
          endif;
        elsif !isundefined(table[s].newest) then
          after[s].active := true;
          after[s].bound  := Wrap(table[s].newest + 1);
        endif;
      endfor;
      state := IDLE;
    case RUNNING:
      next.state := RUNNING_RELEASE;
    else
    endswitch;
  endif;
  if replay & !cancel then
    switch state
    case OPEN:
      next.state := REPLAY_WAIT;
    case CLOSED:
      next.state := RUNNING;
    else
    endswitch;
  endif;

  -- Pass end, with a release in the same cycle taking effect at once
  if done then
    if next.state = RUNNING_RELEASE then
      next.state := IDLE;
      for s : Stream do
        if !isundefined(after[s].newest) then
          after[s].active := true;
          after[s].bound  := Wrap(after[s].newest + 1);
        endif;
      endfor;
    elsif next.state = RUNNING then
      next.state := CLOSED;
    else
      error "pass_done without a running pass";
    endif;
  endif;

  -- Held replay starts the cycle after both rings closed
  if window.state = REPLAY_WAIT & next.state = REPLAY_WAIT
   & window.closed[DS] & window.closed[US] then
    next.state := RUNNING;
  endif;

  -- Pass reads, both rings at one address; a write takes the port first
  if Running(window.state) & reader.index < WIN_LEN then
    if written[DS] | written[US] then
      if reader.wait = 2 then
        error "pass read waited more than two cycles";
      endif;
      reader.wait := reader.wait + 1;
    else
      expected := Wrap(Oldest(window.last) + reader.index);
      for s : Stream do
        if !HoldsOwnWord(s, expected % RING_WORDS) then
          error "pass reads a word that is not the window's own";
        endif;
      endfor;
      reader.index := reader.index + 1;
      reader.wait := 0;
      if reader.index = WIN_LEN then
        partition := PART_DONE;
      endif;
    endif;
  endif;
  if Running(next.state) & !Running(window.state) then
    if partition != PART_IDLE then
      error "pass_start to a partition that is busy";
    endif;
    partition := PART_BUSY;
    reader.index := 0;
    reader.wait := 0;
  endif;
  if done then
    partition := PART_IDLE;
    undefine reader;
  endif;

  -- Commit window and tables
  if next.state = IDLE then
    undefine next.last;
    undefine next.offset;
    undefine next.epoch;
    undefine next.closed;
  elsif next.closed[DS] & next.closed[US] & next.state = OPEN then
    next.state := CLOSED;
  endif;
  window := next;
  table := after;

  -- Pipeline advance and pops
  for s : Stream do
    if lane[s].gap < SPACING - 1 then
      lane[s].gap := lane[s].gap + 1;
      if lane[s].gap = 2 then
        undefine lane[s].word;
      endif;
    endif;
  endfor;
  for s : Stream do
    if (s = DS & pop_ds) | (s = US & pop_us) then
      lane[s].word.count := Aligned(s);
      lane[s].word.first := !lane[s].started;
      lane[s].word.epoch := 0;
      if s = US then
        lane[s].word.offset := us_offset;
      else
        lane[s].word.offset := 0;
      endif;
      lane[s].gap := 0;
      table[s].popped := lane[s].word.count;
      lane[s].raw := Wrap(lane[s].raw + 1);
      lane[s].started := true;
      if lane[s].seen < WIN_LEN then
        lane[s].seen := lane[s].seen + 1;
      endif;
    endif;
  endfor;
  if lane[DS].raw >= RING_WORDS then
    RotateCounts(COUNT_MOD - RING_WORDS);
  endif;
end;
endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "a closed window holds its own words"
  window.state != IDLE ->
  forall s : Stream do
    window.closed[s] ->
    forall i : 0..WIN_LEN-1 do
      HoldsOwnWord(s, Wrap(Oldest(window.last) + i) % RING_WORDS)
    end
  end;

invariant "an open window holds every word already written"
  window.state != IDLE ->
  forall s : Stream do
    !window.closed[s] ->
    forall i : 0..WIN_LEN-1 do
      Signed(Wrap(Oldest(window.last) + i), table[s].newest) > 0
      | HoldsOwnWord(s, Wrap(Oldest(window.last) + i) % RING_WORDS)
    end
  end;

invariant "a pass runs only on a window closed in both rings"
  Running(window.state) -> (window.closed[DS] & window.closed[US]);
