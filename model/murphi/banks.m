-- ==========================================================================
-- banks.m : row-bank ownership and line order model
-- ==========================================================================

const
  PARTITIONS : 2;
  BANKS      : 3;
  STREAMS    : 3;
  EXTRACTORS : 2;
  ROIS       : 4;
  PLACES     : 3;
  PATTERNS   : 3;

type
  partition_t : 0..PARTITIONS-1;
  bank_t      : 0..BANKS-1;
  position_t  : 0..BANKS;
  stream_t    : 0..STREAMS-1;
  roi_t       : 0..ROIS-1;
  roi_scan_t  : 0..ROIS;
  place_t     : 0..PLACES;
  slot_t      : 0..1;
  line_t      : 0..6;
  offset_t    : -2..6;
  pattern_t   : 0..PATTERNS-1;

  span_t  : enum { WEST, EAST, BOTH };
  state_t : enum { FREE, WRITING, STORED, READING };
  kind_t  : enum { HEADER, LAST };

  -- first is the place of the row's first line in each stream's output,
  -- counted from the next line to leave
  bank_r : record
    state   : state_t;
    pattern : pattern_t;
    tasks   : 0..ROIS;
    passed  : array [stream_t] of boolean;
    first   : array [stream_t] of offset_t;
  end;

  task_r : record
    bank : bank_t;
    roi  : roi_t;
    slot : slot_t;
  end;

  beat_r : record
    bank : bank_t;
    kind : kind_t;
    roi  : roi_t;
  end;

  stream_r : record
    busy      : boolean;
    task      : task_r;
    roi_next  : roi_t;
    owns      : array [partition_t] of boolean;
    stopped   : boolean;
    reserved  : place_t;
    buffered  : place_t;
    flying    : boolean;
    flight    : beat_r;
    line_open : boolean;
  end;

var
  banks       : array [bank_t] of bank_r;
  order       : array [bank_t] of bank_t;
  stored      : position_t;
  writing     : boolean;
  writer_bank : bank_t;
  streams     : array [stream_t] of stream_r;
  draining    : boolean;

-- --------------------------------------------------------------------------
-- ROI table and row patterns
-- --------------------------------------------------------------------------

-- ROI 3 is a second ROI of stream 0
function roi_stream(r : roi_t) : stream_t;
begin
  if r = 3 then
    return 0;
  end;
  return r;
end;

-- ROIs 0 and 1 span both partitions, and ROIs 2 and 3 lie in the west one,
-- so that stream 0 turns west inside a row.
function roi_span(r : roi_t) : span_t;
begin
  if r >= 2 then
    return WEST;
  end;
  return BOTH;
end;

-- pattern 0: no ROI, 1: every ROI, 2: ROIs 1 and 2
function pattern_has(pattern : pattern_t; r : roi_t) : boolean;
begin
  switch pattern
  case 0:
    return false;
  case 1:
    return true;
  else
    return r = 1 | r = 2;
  end;
end;

function active(b : bank_t; r : roi_t) : boolean;
begin
  return pattern_has(banks[b].pattern, r);
end;

-- Every task has two slots, the header slot and the last data slot. A task
-- of both partitions reads the last beat of the west one in its header slot
-- and splits its data slot across the two.
function uses(r : roi_t; slot : slot_t; p : partition_t) : boolean;
begin
  switch roi_span(r)
  case WEST:
    return p = 0;
  case EAST:
    return p = 1;
  else
    return p = 0 | slot = 1;
  end;
end;

function last_in(r : roi_t; slot : slot_t; p : partition_t) : boolean;
begin
  return slot = 1 & uses(r, slot, p);
end;

-- partition of a task's last read
function final_partition(r : roi_t) : partition_t;
begin
  if roi_span(r) = WEST then
    return 0;
  end;
  return 1;
end;

-- --------------------------------------------------------------------------
-- Queries
-- --------------------------------------------------------------------------

function lines(b : bank_t; s : stream_t) : line_t;
var
  count : line_t;
begin
  count := 0;
  for r : roi_t do
    if active(b, r) & roi_stream(r) = s then
      count := count + 1;
    end;
  end;
  return count;
end;

function line_index(b : bank_t; s : stream_t; below : roi_t) : line_t;
var
  count : line_t;
begin
  count := 0;
  for r : roi_t do
    if r < below & active(b, r) & roi_stream(r) = s then
      count := count + 1;
    end;
  end;
  return count;
end;

function next_roi(b : bank_t; s : stream_t; from : roi_scan_t) : roi_scan_t;
begin
  for r : roi_t do
    if r >= from & active(b, r) & roi_stream(r) = s then
      return r;
    end;
  end;
  return ROIS;
end;

function in_use(b : bank_t) : boolean;
begin
  return banks[b].state = STORED | banks[b].state = READING;
end;

-- lines of the row that have still to leave on the stream
function remaining(b : bank_t; s : stream_t) : line_t;
begin
  if lines(b, s) = 0 then
    return 0;
  elsif banks[b].first[s] >= 0 then
    return lines(b, s);
  elsif banks[b].first[s] + lines(b, s) > 0 then
    return banks[b].first[s] + lines(b, s);
  end;
  return 0;
end;

-- position in the order list of the oldest stored row that s has not passed
function current_row(s : stream_t) : position_t;
begin
  for i : bank_t do
    if i < stored then
      if !banks[order[i]].passed[s] then
        return i;
      end;
    end;
  end;
  return stored;
end;

function owners(p : partition_t) : 0..STREAMS;
var
  count : 0..STREAMS;
begin
  count := 0;
  for s : stream_t do
    if streams[s].owns[p] then
      count := count + 1;
    end;
  end;
  return count;
end;

function free_banks() : position_t;
var
  count : position_t;
begin
  count := 0;
  for b : bank_t do
    if banks[b].state = FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function stopped_links() : 0..STREAMS;
var
  count : 0..STREAMS;
begin
  count := 0;
  for s : stream_t do
    if streams[s].stopped then
      count := count + 1;
    end;
  end;
  return count;
end;

function reads_bank(s : stream_t; b : bank_t) : boolean;
begin
  if streams[s].busy then
    if streams[s].task.bank = b then
      return true;
    end;
  end;
  if streams[s].flying then
    return streams[s].flight.bank = b;
  end;
  return false;
end;

function read_of(b : bank_t) : boolean;
begin
  return exists s : stream_t do reads_bank(s, b) endexists;
end;

function still_needs(s : stream_t; b : bank_t) : boolean;
begin
  if reads_bank(s, b) then
    return true;
  end;
  if in_use(b) then
    return !banks[b].passed[s];
  end;
  return false;
end;

function drained(s : stream_t) : boolean;
begin
  return !streams[s].busy
       & !streams[s].flying
       & streams[s].buffered = 0
       & current_row(s) = stored;
end;

-- --------------------------------------------------------------------------
-- Scheduler actions
-- --------------------------------------------------------------------------

procedure free_bank(b : bank_t);
begin
  banks[b].state := FREE;
  undefine banks[b].pattern;
  undefine banks[b].tasks;
  undefine banks[b].passed;
  undefine banks[b].first;
end;

procedure hand_over(s : stream_t; b : bank_t; r : roi_t);
begin
  if !in_use(b) then
    error "task of a bank that is not stored";
  end;
  streams[s].busy := true;
  streams[s].task.bank := b;
  streams[s].task.roi := r;
  streams[s].task.slot := 0;
  banks[b].tasks := banks[b].tasks + 1;
  banks[b].state := READING;

  if next_roi(b, s, r + 1) = ROIS then
    banks[b].passed[s] := true;
    streams[s].roi_next := 0;
  else
    streams[s].roi_next := r + 1;
  end;
end;

function releasable(b : bank_t) : boolean;
begin
  return in_use(b)
       & banks[b].tasks = 0
       & forall s : stream_t do banks[b].passed[s] endforall;
end;

procedure release(b : bank_t);
var
  i : position_t;
begin
  for s : stream_t do
    if remaining(b, s) > 0 then
      error "bank freed while a stream has still to read it";
    end;
  end;

  i := 0;
  while order[i] != b do
    i := i + 1;
  end;
  while i + 1 < stored do
    order[i] := order[i + 1];
    i := i + 1;
  end;
  stored := stored - 1;
  undefine order[stored];
  free_bank(b);
end;

-- Pointer moves, handovers and releases are taken at once, because their
-- delay in the scheduler changes no outcome that the model checks.
procedure settle();
var
  changed : boolean;
  b       : bank_t;
  r       : roi_scan_t;
begin
  changed := true;
  while changed do
    changed := false;

    -- stream pointers and handovers
    for s : stream_t do
      if current_row(s) < stored then
        b := order[current_row(s)];
        r := next_roi(b, s, streams[s].roi_next);
        if r = ROIS then
          banks[b].passed[s] := true;
          streams[s].roi_next := 0;
          changed := true;
        elsif !streams[s].busy then
          hand_over(s, b, r);
          changed := true;
        end;
      end;
    end;

    -- bank release
    for k : bank_t do
      if releasable(k) then
        release(k);
        changed := true;
      end;
    end;
  end;
end;

-- --------------------------------------------------------------------------
-- Start
-- --------------------------------------------------------------------------

startstate "reset"
begin
  for b : bank_t do
    free_bank(b);
  end;
  undefine order;
  stored := 0;
  writing := false;
  undefine writer_bank;
  draining := false;

  for s : stream_t do
    streams[s].busy := false;
    undefine streams[s].task;
    streams[s].roi_next := 0;
    for p : partition_t do
      streams[s].owns[p] := false;
    end;
    streams[s].stopped := false;
    streams[s].reserved := 0;
    streams[s].buffered := 0;
    streams[s].flying := false;
    undefine streams[s].flight;
    streams[s].line_open := false;
  end;
end;

-- --------------------------------------------------------------------------
-- Row starts and ends from the timing generator
-- --------------------------------------------------------------------------

ruleset pattern : pattern_t do
  rule "row start accepted"
    !draining & !writing & free_banks() > 0
  ==>
  var
    b : bank_t;
  begin
    writing := true;

    -- a row with no active ROI claims no bank
    if pattern != 0 then
      b := 0;
      while banks[b].state != FREE do
        b := b + 1;
      end;
      banks[b].state := WRITING;
      banks[b].pattern := pattern;
      banks[b].tasks := 0;
      for s : stream_t do
        banks[b].passed[s] := false;
      end;
      writer_bank := b;
    end;
  end;
endruleset;

-- both drops leave every bank as it is
rule "row start dropped, row_hold high"
  !draining & !writing & free_banks() = 0
==>
begin
  assert forall b : bank_t do banks[b].state != FREE endforall "row start dropped with a free bank";
end;

rule "row start dropped, inside a row"
  !draining & writing
==>
begin
  assert isundefined(writer_bank) | banks[writer_bank].state = WRITING "row start inside a row without a writing bank";
end;

rule "row end, row stored"
  writing
==>
var
  b : bank_t;
begin
  if !isundefined(writer_bank) then
    b := writer_bank;
    if banks[b].state != WRITING then
      error "row end for a bank that is not being written";
    end;

    for s : stream_t do
      banks[b].first[s] := 0;
      for k : bank_t do
        if in_use(k) then
          banks[b].first[s] := banks[b].first[s] + remaining(k, s);
        end;
      end;
      if lines(b, s) = 0 then
        undefine banks[b].first[s];
      end;
    end;

    banks[b].state := STORED;
    order[stored] := b;
    stored := stored + 1;
  end;
  writing := false;
  undefine writer_bank;
  settle();
end;

rule "row dropped, early or missing end"
  writing
==>
begin
  if !isundefined(writer_bank) then
    if banks[writer_bank].state != WRITING then
      error "row drop for a bank that is not being written";
    end;
    free_bank(writer_bank);
  end;
  writing := false;
  undefine writer_bank;
end;

rule "stray row end"
  !draining & !writing
==>
begin
  assert isundefined(writer_bank) "stray row end with a claimed bank";
end;

-- --------------------------------------------------------------------------
-- Streams: slot issue, landing and link
-- --------------------------------------------------------------------------

ruleset s : stream_t do

  -- a task starts only when its stream has places for both its slots
  rule "slot issued"
    streams[s].busy
    & !streams[s].flying
    & (streams[s].task.slot = 1 | PLACES - streams[s].reserved >= 2)
    & forall p : partition_t do
        uses(streams[s].task.roi, streams[s].task.slot, p)
        -> (streams[s].owns[p] | owners(p) < EXTRACTORS)
      endforall
  ==>
  var
    r    : roi_t;
    slot : slot_t;
    b    : bank_t;
  begin
    r := streams[s].task.roi;
    slot := streams[s].task.slot;
    b := streams[s].task.bank;

    if banks[b].state != READING then
      error "read of a bank that is not stored";
    end;

    if slot = 0 then
      streams[s].reserved := streams[s].reserved + 2;
    end;

    for p : partition_t do
      if uses(r, slot, p) then
        streams[s].owns[p] := true;
      end;
    end;

    streams[s].flying := true;
    streams[s].flight.bank := b;
    if slot = 0 then
      streams[s].flight.kind := HEADER;
      streams[s].flight.roi := r;
    else
      streams[s].flight.kind := LAST;
    end;

    if slot = 1 then
      streams[s].busy := false;
      undefine streams[s].task;
      settle();
    else
      streams[s].task.slot := 1;
    end;

    -- The extractor of the last read stays with the next task when that
    -- task starts in the same partition and is already admitted.
    for p : partition_t do
      if last_in(r, slot, p) then
        if !(p = final_partition(r)
             & streams[s].busy
             & uses(streams[s].task.roi, 0, p)
             & PLACES - streams[s].reserved >= 2) then
          streams[s].owns[p] := false;
        end;
      end;
    end;
  end;

  -- capture of the read, the done report and the landing of the beat keep
  -- issue order, because every slot has the same latency
  rule "slot landed"
    streams[s].flying
  ==>
  var
    b : bank_t;
  begin
    b := streams[s].flight.bank;

    if streams[s].flight.kind = HEADER then
      if streams[s].line_open then
        error "header inside a line";
      end;
      if banks[b].first[s] + line_index(b, s, streams[s].flight.roi) != 0 then
        error "line out of row and ROI order";
      end;
      for k : bank_t do
        if in_use(k) then
          if remaining(k, s) > 0 then
            banks[k].first[s] := banks[k].first[s] - 1;
          end;
        end;
      end;
      streams[s].line_open := true;
    else
      if !streams[s].line_open then
        error "last beat outside a line";
      end;
      streams[s].line_open := false;
      if banks[b].state != READING | banks[b].tasks = 0 then
        error "done report for a bank without an open task";
      end;
      banks[b].tasks := banks[b].tasks - 1;
    end;

    -- a running link takes the beat at once
    if streams[s].stopped then
      streams[s].buffered := streams[s].buffered + 1;
    else
      streams[s].reserved := streams[s].reserved - 1;
    end;

    streams[s].flying := false;
    undefine streams[s].flight;
    settle();
  end;

  -- a third stopped link would leave nothing to check
  rule "link stops for good"
    !streams[s].stopped & stopped_links() < STREAMS - 1
  ==>
  begin
    streams[s].stopped := true;
  end;

endruleset;

-- --------------------------------------------------------------------------
-- Properties
-- --------------------------------------------------------------------------

invariant "no bank is written and read at once"
  forall b : bank_t do
    banks[b].state = WRITING -> !read_of(b)
  endforall;

invariant "no free bank is read"
  forall b : bank_t do
    banks[b].state = FREE -> !read_of(b)
  endforall;

invariant "at most two owners per partition"
  forall p : partition_t do
    owners(p) <= EXTRACTORS
  endforall;

invariant "reserved places cover every beat in flight or buffered"
  forall s : stream_t do
    streams[s].buffered <= streams[s].reserved
  endforall;

-- --------------------------------------------------------------------------
-- Drain check
-- --------------------------------------------------------------------------

-- Once the drain begins, no row starts and every rule makes progress, so a
-- state without an enabled rule is a deadlock that the checker reports.
rule "drain begins"
  !draining
==>
begin
  draining := true;
end;

function drain_done() : boolean;
begin
  return !writing
       & forall s : stream_t do streams[s].stopped | drained(s) endforall
       & forall b : bank_t do
           banks[b].state = FREE
           | exists s : stream_t do streams[s].stopped & still_needs(s, b) endexists
         endforall;
end;

rule "drained"
  draining & drain_done()
==>
begin
end;
