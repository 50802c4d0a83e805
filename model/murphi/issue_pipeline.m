-- ==========================================================================
-- issue_pipeline.m : cycle model of the segment issue pipeline
-- ==========================================================================

const
  PARTITIONS : 2;
  EXTRACTORS : 2;
  BANKS      : 2;
  STREAMS    : 3;
  BEATS      : 2;
  LINE_MAX   : 3;
  SHAPES     : 3;

type
  partition_t : 0..PARTITIONS-1;
  extractor_t : 0..EXTRACTORS-1;
  bank_t      : 0..BANKS-1;
  stream_t    : 0..STREAMS-1;
  beat_t      : 0..PARTITIONS*BEATS-1;
  length_t    : 1..LINE_MAX;
  slot_t      : -1..LINE_MAX-1;
  shape_t     : 0..SHAPES-1;

  half_t : enum { WHOLE, WEST_HALF, EAST_HALF };

  -- first is the first source beat B0, and last_read is set when the last
  -- slot reads source beat B0 + N
  task_r : record
    bank      : bank_t;
    first     : beat_t;
    length    : length_t;
    last_read : boolean;
    slot      : slot_t;
  end;

  stream_r : record
    busy      : boolean;
    task      : task_r;
    owns      : array [partition_t] of boolean;
    extractor : array [partition_t] of extractor_t;
    stalled   : boolean;
    landing   : slot_t;
  end;

  held_r : record
    stream : stream_t;
    beat   : beat_t;
  end;

  beat_r : record
    valid  : boolean;
    stream : stream_t;
    slot   : slot_t;
    half   : half_t;
  end;

  extractor_r : record
    busy   : boolean;
    owner  : stream_t;
    held   : held_r;
    output : beat_r;
  end;

  kind_r : record
    valid : boolean;
    slot  : slot_t;
    last  : boolean;
    split : boolean;
  end;

  command_r : record
    used  : boolean;
    read  : boolean;
    beat  : beat_t;
    emit  : boolean;
    half  : half_t;
  end;

var
  streams    : array [stream_t] of stream_r;
  extractors : array [partition_t] of array [extractor_t] of extractor_r;
  kinds      : array [stream_t] of kind_r;
  priority   : stream_t;
  draining   : boolean;

-- --------------------------------------------------------------------------
-- Slot commands
-- --------------------------------------------------------------------------

function partition_of(g : beat_t) : partition_t;
begin
  return g / BEATS;
end;

function reads_next(t : task_r; k : slot_t) : boolean;
begin
  return k < t.length - 1 | t.last_read;
end;

-- Slot -1 reads B0. Slot k emits the beat built from the held beat B0 + k
-- and, when it reads, from B0 + k + 1. A slot whose two beats lie in
-- different partitions sends an emit to the west one and a read with an
-- emit to the east one.
function command(t : task_r; k : slot_t; q : partition_t) : command_r;
var
  c    : command_r;
  held : beat_t;
begin
  c.used := false;
  c.read := false;
  c.emit := false;
  undefine c.beat;
  undefine c.half;

  if k = -1 then
    if partition_of(t.first) = q then
      c.used := true;
      c.read := true;
      c.beat := t.first;
    end;
    return c;
  end;

  held := t.first + k;
  if reads_next(t, k) & partition_of(held + 1) != partition_of(held) then
    if partition_of(held) = q then
      c.used := true;
      c.emit := true;
      c.half := WEST_HALF;
    elsif partition_of(held + 1) = q then
      c.used := true;
      c.read := true;
      c.beat := held + 1;
      c.emit := true;
      c.half := EAST_HALF;
    end;
  elsif partition_of(held) = q then
    c.used := true;
    c.emit := true;
    c.half := WHOLE;
    if reads_next(t, k) then
      c.read := true;
      c.beat := held + 1;
    end;
  end;
  return c;
end;

function uses(t : task_r; k : slot_t; q : partition_t) : boolean;
var
  c : command_r;
begin
  c := command(t, k, q);
  return c.used;
end;

function split(t : task_r; k : slot_t) : boolean;
begin
  return uses(t, k, 0) & uses(t, k, 1);
end;

-- the task's last command in partition q
function last_in(t : task_r; k : slot_t; q : partition_t) : boolean;
begin
  for j : slot_t do
    if j > k & j < t.length then
      if uses(t, j, q) then
        return false;
      end;
    end;
  end;
  return uses(t, k, q);
end;

-- --------------------------------------------------------------------------
-- Landing, one fixed-latency stage after issue
-- --------------------------------------------------------------------------

-- Every command has the same latency, so one register stands for the whole
-- delay and the beats of one cycle land together.
procedure land();
var
  whole : 0..PARTITIONS*EXTRACTORS;
  west  : 0..PARTITIONS*EXTRACTORS;
  east  : 0..PARTITIONS*EXTRACTORS;
  west_partition : partition_t;
  east_partition : partition_t;
  k     : kind_r;
begin
  for s : stream_t do
    whole := 0;
    west := 0;
    east := 0;
    undefine west_partition;
    undefine east_partition;
    for p : partition_t do
      for e : extractor_t do
        alias o : extractors[p][e].output do
          if o.valid then
            if o.stream = s then
              if !kinds[s].valid | o.slot != kinds[s].slot then
                error "beat lands without its slot";
              end;
              switch o.half
              case WHOLE:
                whole := whole + 1;
              case WEST_HALF:
                west := west + 1;
                west_partition := p;
              case EAST_HALF:
                east := east + 1;
                east_partition := p;
              end;
            end;
          end;
        end;
      end;
    end;

    k := kinds[s];
    if k.valid then
      if k.slot != streams[s].landing then
        error "beat lands out of order";
      end;
      if k.slot = -1 then
        if whole + west + east != 0 then
          error "header slot lands with data";
        end;
      elsif k.split then
        if west != 1 | east != 1 | whole != 0 then
          error "halves of a split beat land apart";
        end;
        if east_partition != west_partition + 1 then
          error "halves of a split beat from wrong partitions";
        end;
      else
        if whole != 1 | west + east != 0 then
          error "data beat lands incomplete";
        end;
      end;
      if k.last then
        streams[s].landing := -1;
      else
        streams[s].landing := k.slot + 1;
      end;
    else
      if whole + west + east != 0 then
        error "beat lands for a stream without a slot";
      end;
      if streams[s].landing != -1 & !streams[s].stalled then
        error "gap inside a line without a stall";
      end;
    end;
  end;

  for p : partition_t do
    for e : extractor_t do
      extractors[p][e].output.valid := false;
      undefine extractors[p][e].output.stream;
      undefine extractors[p][e].output.slot;
      undefine extractors[p][e].output.half;
    end;
  end;
  for s : stream_t do
    kinds[s].valid := false;
    undefine kinds[s].slot;
    undefine kinds[s].last;
    undefine kinds[s].split;
  end;
end;

-- --------------------------------------------------------------------------
-- Start
-- --------------------------------------------------------------------------

startstate "reset"
begin
  for s : stream_t do
    streams[s].busy := false;
    undefine streams[s].task;
    for p : partition_t do
      streams[s].owns[p] := false;
    end;
    undefine streams[s].extractor;
    streams[s].stalled := false;
    streams[s].landing := -1;
    kinds[s].valid := false;
    undefine kinds[s].slot;
    undefine kinds[s].last;
    undefine kinds[s].split;
  end;
  for p : partition_t do
    for e : extractor_t do
      extractors[p][e].busy := false;
      undefine extractors[p][e].owner;
      undefine extractors[p][e].held;
      extractors[p][e].output.valid := false;
      undefine extractors[p][e].output.stream;
      undefine extractors[p][e].output.slot;
      undefine extractors[p][e].output.half;
    end;
  end;
  priority := 0;
  draining := false;
end;

-- --------------------------------------------------------------------------
-- Tasks from the scheduler, taken between clock edges
-- --------------------------------------------------------------------------

-- Shape 0 is a one-beat line that starts on the last beat of the west
-- partition, shape 1 a three-beat line that splits its second data slot, and
-- shape 2 a two-beat line in the east partition.
ruleset s : stream_t; b : bank_t; shape : shape_t do
  rule "task handed over"
    !draining & !streams[s].busy
  ==>
  begin
    streams[s].busy := true;
    streams[s].task.bank := b;
    streams[s].task.slot := -1;
    switch shape
    case 0:
      streams[s].task.first := 1;
      streams[s].task.length := 1;
      streams[s].task.last_read := true;
    case 1:
      streams[s].task.first := 0;
      streams[s].task.length := 3;
      streams[s].task.last_read := false;
    else
      streams[s].task.first := 2;
      streams[s].task.length := 2;
      streams[s].task.last_read := false;
    end;
  end;
endruleset;

rule "drain begins"
  !draining
==>
begin
  draining := true;
end;

-- --------------------------------------------------------------------------
-- Clock edge
-- --------------------------------------------------------------------------

ruleset pause0 : boolean; pause1 : boolean; pause2 : boolean do
  rule "clock"
    !draining | (!pause0 & !pause1 & !pause2)
  ==>
  var
    pause  : array [stream_t] of boolean;
    taken  : array [partition_t] of array [extractor_t] of boolean;
    took   : array [partition_t] of boolean;
    bank_read : array [partition_t] of array [bank_t] of boolean;
    choice : array [partition_t] of extractor_t;
    c      : command_r;
    s      : stream_t;
    ok     : boolean;
    issued : boolean;
    busy   : boolean;
    k      : slot_t;
  begin
    pause[0] := pause0;
    pause[1] := pause1;
    pause[2] := pause2;

    land();

    for p : partition_t do
      took[p] := false;
      for e : extractor_t do
        taken[p][e] := false;
      end;
      for b : bank_t do
        bank_read[p][b] := false;
      end;
    end;

    -- streams in rotating priority order
    issued := false;
    busy := false;
    for i : stream_t do
      s := (priority + i) % STREAMS;
      streams[s].stalled := false;
      if streams[s].busy then
        busy := true;
      end;

      if streams[s].busy & !pause[s] then
        alias t : streams[s].task do
          k := t.slot;
          ok := true;
          undefine choice;

          -- an extractor it owns or a free one, and a bank no other stream
          -- reads. Only one stream takes a new extractor in a partition in
          -- a cycle, and a second taker waits.
          for p : partition_t do
            c := command(t, k, p);
            if c.used then
              if streams[s].owns[p] then
                choice[p] := streams[s].extractor[p];
              else
                for e : extractor_t do
                  if isundefined(choice[p]) & !extractors[p][e].busy & !taken[p][e] then
                    choice[p] := e;
                  end;
                end;
                if isundefined(choice[p]) | took[p] then
                  ok := false;
                end;
              end;
              if c.read then
                if bank_read[p][t.bank] then
                  ok := false;
                end;
              end;
            end;
          end;

          if ok then
            issued := true;
            for p : partition_t do
              c := command(t, k, p);
              if c.used then
                alias x : extractors[p][choice[p]] do
                  if taken[p][choice[p]] then
                    error "two commands on one extractor in one cycle";
                  end;
                  taken[p][choice[p]] := true;
                  if !streams[s].owns[p] then
                    if took[p] then
                      error "two extractors taken in one partition in one cycle";
                    end;
                    took[p] := true;
                    x.busy := true;
                    x.owner := s;
                    streams[s].owns[p] := true;
                    streams[s].extractor[p] := choice[p];
                  end;
                  if x.owner != s then
                    error "command on an extractor of another stream";
                  end;

                  if c.read then
                    if bank_read[p][t.bank] then
                      error "two extractors read one bank in one cycle";
                    end;
                    bank_read[p][t.bank] := true;
                  end;

                  -- the east half takes its lanes from the beat that it reads
                  if c.emit & c.half != EAST_HALF then
                    if isundefined(x.held.stream) then
                      error "emit without a held beat";
                    end;
                    if x.held.stream != s | x.held.beat != t.first + k then
                      error "held beat belongs to another stream or beat";
                    end;
                  end;

                  if c.emit then
                    x.output.valid := true;
                    x.output.stream := s;
                    x.output.slot := k;
                    x.output.half := c.half;
                  end;

                  if c.read then
                    x.held.stream := s;
                    x.held.beat := c.beat;
                  end;

                  if last_in(t, k, p) then
                    x.busy := false;
                    undefine x.owner;
                    undefine x.held;
                    streams[s].owns[p] := false;
                    undefine streams[s].extractor[p];
                  end;
                end;
              end;
            end;

            kinds[s].valid := true;
            kinds[s].slot := k;
            kinds[s].last := k = t.length - 1;
            kinds[s].split := k >= 0 & split(t, k);

            if k = t.length - 1 then
              streams[s].busy := false;
              undefine streams[s].task;
            else
              t.slot := k + 1;
            end;
          else
            streams[s].stalled := true;
          end;
        end;
      elsif streams[s].busy then
        streams[s].stalled := true;
      end;
    end;

    -- with no pause and no new task, some stream must issue in every cycle
    if draining & busy & !issued then
      error "deadlock: no stream can issue";
    end;

    priority := (priority + 1) % STREAMS;
  end;
endruleset;

-- --------------------------------------------------------------------------
-- Properties
-- --------------------------------------------------------------------------

invariant "an owned extractor is held by exactly its owner"
  forall p : partition_t do
    forall e : extractor_t do
      extractors[p][e].busy
      -> (streams[extractors[p][e].owner].owns[p]
          & streams[extractors[p][e].owner].extractor[p] = e)
    endforall
  endforall;

invariant "a stream owns extractors only inside a task"
  forall s : stream_t do
    forall p : partition_t do
      streams[s].owns[p] -> streams[s].busy
    endforall
  endforall;
