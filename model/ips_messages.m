const
  UPDATES: 3;
  LANES: 2;
  IMPLIEDS: 2;
  LEGS: 2;
  FLIGHT_DEPTH: 3;
  FIFO_DEPTH: 2;
  WRITE_DEPTH: 4;
  INTAKE_DEPTH: 6;

type
  trigger_t: 0..UPDATES;
  lane_t: 0..LANES-1;
  implied_t: 0..IMPLIEDS-1;
  leg_t: 0..LEGS-1;
  definition_t: enum { ORIGINAL, RATIO, EMPTY };

  -- a value is named by its definition and the version of every leg it uses
  value_t: record
    definition: definition_t;
    version: array [leg_t] of trigger_t;
  end;

  write_t: record
    is_definition: boolean;
    trigger: trigger_t;
    leg: leg_t;
    implied: implied_t;
    definition: definition_t;
  end;

  invalidation_t: record
    trigger: trigger_t;
    implied: implied_t;
  end;

  computation_t: record
    implied: implied_t;
    definition: definition_t;
    started: boolean;
    trigger: trigger_t;
    value: value_t;
    overtaken: boolean;
  end;

  result_t: record
    implied: implied_t;
    trigger: trigger_t;
    value: value_t;
  end;

  last_t: record
    valid: boolean;
    value: value_t;
  end;

  published_t: record
    valid: boolean;
    trigger: trigger_t;
    definition: definition_t;
  end;

  lane_state_t: record
    writes: array [0..WRITE_DEPTH-1] of write_t;
    write_count: 0..WRITE_DEPTH;
    intake: array [0..INTAKE_DEPTH-1] of invalidation_t;
    intake_count: 0..INTAKE_DEPTH;
    applied: trigger_t;
    legs: array [leg_t] of trigger_t;
    definition: array [implied_t] of definition_t;
    stale: array [implied_t] of boolean;
    pending: array [implied_t] of boolean;
    queue: array [0..IMPLIEDS-1] of implied_t;
    queue_count: 0..IMPLIEDS;
    flight: array [0..FLIGHT_DEPTH-1] of computation_t;
    flight_count: 0..FLIGHT_DEPTH;
    waiting: result_t;
    waiting_valid: boolean;
    last: array [implied_t] of last_t;
  end;

var
  -- stream of the run
  update_leg: array [1..UPDATES] of leg_t;
  definition_lane: lane_t;
  definition_implied: implied_t;
  definition_kind: definition_t;
  definition_position: 0..UPDATES;

  -- a leg write of the implied's row follows its last definition write in the stream
  owed: array [lane_t] of array [implied_t] of boolean;

  lane: array [lane_t] of lane_state_t;

  -- sequencer
  fifo: array [lane_t] of array [0..FIFO_DEPTH-1] of result_t;
  fifo_count: array [lane_t] of 0..FIFO_DEPTH;
  watermark: array [lane_t] of trigger_t;
  published_trigger: trigger_t;
  published: array [lane_t] of array [implied_t] of published_t;

-- dependency rows: lane 0 holds L0+L1 and L1, lane 1 holds L0 and L0-2*L1
function depends(l: lane_t; x: implied_t; g: leg_t): boolean;
begin
  if l = 0 then
    return x = 0 | g = 1;
  else
    return x = 1 | g = 0;
  end;
end;

function uses(l: lane_t; x: implied_t; d: definition_t; g: leg_t): boolean;
begin
  return d != EMPTY & depends(l, x, g);
end;

-- newest update to leg g in the state after update j
function version_after(j: trigger_t; g: leg_t): trigger_t;
var v: trigger_t;
begin
  v := 0;
  for k: trigger_t do
    if k >= 1 & k <= j then
      if update_leg[k] = g then
        v := k;
      end;
    end;
  end;
  return v;
end;

function reference(l: lane_t; x: implied_t; d: definition_t; j: trigger_t): value_t;
var v: value_t;
begin
  v.definition := d;
  for g: leg_t do
    if uses(l, x, d, g) then
      v.version[g] := version_after(j, g);
    else
      v.version[g] := 0;
    end;
  end;
  return v;
end;

-- a boolean wrapper keeps the record-valued call out of quantified expressions
function is_reference(v: value_t; l: lane_t; x: implied_t; j: trigger_t): boolean;
begin
  return v = reference(l, x, v.definition, j);
end;

function read_legs(l: lane_t; x: implied_t; d: definition_t): value_t;
var v: value_t;
begin
  v.definition := d;
  for g: leg_t do
    if uses(l, x, d, g) then
      v.version[g] := lane[l].legs[g];
    else
      v.version[g] := 0;
    end;
  end;
  return v;
end;

-- a computation whose leg reads have not started will read at least the applied count
function flight_trigger(l: lane_t; i: 0..FLIGHT_DEPTH-1): trigger_t;
begin
  if lane[l].flight[i].started then
    return lane[l].flight[i].trigger;
  else
    return lane[l].applied;
  end;
end;

function lane_watermark(l: lane_t): trigger_t;
var w: trigger_t;
begin
  w := lane[l].applied;
  for i := 0 to FLIGHT_DEPTH-1 do
    if i < lane[l].flight_count then
      if flight_trigger(l, i) < w then
        w := flight_trigger(l, i);
      end;
    end;
  end;
  if lane[l].waiting_valid & lane[l].waiting.trigger < w then
    w := lane[l].waiting.trigger;
  end;
  return w;
end;

function in_queue(l: lane_t; x: implied_t): boolean;
begin
  return exists i: 0..IMPLIEDS-1 do
    i < lane[l].queue_count & lane[l].queue[i] = x
  end;
end;

-- the sequencer is given each new watermark at once, the most permissive timing, since a late one only holds records back
procedure report(l: lane_t);
begin
  if lane_watermark(l) < watermark[l] then
    error "watermark fell";
  end;
  watermark[l] := lane_watermark(l);
end;

procedure check_pending(l: lane_t);
begin
  for x: implied_t do
    if lane[l].pending[x] != in_queue(l, x) then
      error "pending bit disagrees with the queue";
    end;
  end;
end;

procedure clear_lane(l: lane_t);
begin
  undefine lane[l].writes;
  lane[l].write_count := 0;
  undefine lane[l].intake;
  lane[l].intake_count := 0;
  lane[l].applied := 0;
  for g: leg_t do
    lane[l].legs[g] := 0;
  end;
  for x: implied_t do
    lane[l].definition[x] := ORIGINAL;
    lane[l].stale[x] := false;
    lane[l].pending[x] := false;
    lane[l].last[x].valid := false;
    undefine lane[l].last[x].value;
  end;
  undefine lane[l].queue;
  lane[l].queue_count := 0;
  undefine lane[l].flight;
  lane[l].flight_count := 0;
  undefine lane[l].waiting;
  lane[l].waiting_valid := false;
end;

procedure reset_all();
begin
  for l: lane_t do
    clear_lane(l);
    for x: implied_t do
      owed[l][x] := false;
      published[l][x].valid := false;
      undefine published[l][x].trigger;
      undefine published[l][x].definition;
    end;
    undefine fifo[l];
    fifo_count[l] := 0;
    watermark[l] := 0;
  end;
  published_trigger := 0;
end;

procedure append_write(l: lane_t; w: write_t);
begin
  if lane[l].write_count = WRITE_DEPTH then
    error "write buffer overflow";
  end;
  lane[l].writes[lane[l].write_count] := w;
  lane[l].write_count := lane[l].write_count + 1;
end;

-- invalidation after the hold
procedure invalidate(l: lane_t; k: trigger_t; x: implied_t);
var absorbed: boolean;
begin
  alias s: lane[l] do
    s.stale[x] := true;

    absorbed := false;
    for i := 0 to FLIGHT_DEPTH-1 do
      if i < s.flight_count then
        if s.flight[i].implied = x & !s.flight[i].overtaken & flight_trigger(l, i) >= k then
          absorbed := true;
        end;
      end;
    end;

    if absorbed then
      cover "invalidation absorbed in flight" true;
    else
      cover "invalidation after a definition write requeues" exists i: 0..FLIGHT_DEPTH-1 do
        i < s.flight_count & s.flight[i].implied = x & s.flight[i].overtaken & flight_trigger(l, i) >= k
      end;
      cover "invalidation overtakes a computation" exists i: 0..FLIGHT_DEPTH-1 do
        i < s.flight_count & s.flight[i].implied = x & flight_trigger(l, i) < k
      end;
      for i := 0 to FLIGHT_DEPTH-1 do
        if i < s.flight_count then
          if s.flight[i].implied = x & flight_trigger(l, i) < k then
            s.flight[i].overtaken := true;
          end;
        end;
      end;
      if !s.pending[x] then
        if s.queue_count = IMPLIEDS then
          error "recompute queue overflow";
        end;
        s.queue[s.queue_count] := x;
        s.queue_count := s.queue_count + 1;
        s.pending[x] := true;
      end;
    end;
  end;
end;

procedure apply_write(l: lane_t);
var w: write_t;
begin
  alias s: lane[l] do
    w := s.writes[0];
    for i := 0 to WRITE_DEPTH-2 do
      if i + 1 < s.write_count then
        s.writes[i] := s.writes[i+1];
      end;
    end;
    s.write_count := s.write_count - 1;
    undefine s.writes[s.write_count];

    if !w.is_definition then
      if w.trigger != s.applied + 1 then
        error "leg write out of stream order";
      end;
      s.legs[w.leg] := w.trigger;
      s.applied := w.trigger;
    else
      if w.definition = ORIGINAL then
        error "unexpected definition write";
      end;
      s.definition[w.implied] := w.definition;
      s.last[w.implied].valid := false;
      undefine s.last[w.implied].value;
      s.stale[w.implied] := false;
      for i := 0 to FLIGHT_DEPTH-1 do
        if i < s.flight_count then
          if s.flight[i].implied = w.implied then
            cover "definition write overtakes a computation" true;
            s.flight[i].overtaken := true;
          end;
        end;
      end;
    end;
  end;
end;

procedure push(l: lane_t);
begin
  if fifo_count[l] = FIFO_DEPTH then
    error "result without a fifo credit";
  end;
  if fifo_count[l] > 0 then
    if lane[l].waiting.trigger < fifo[l][fifo_count[l]-1].trigger then
      error "lane results out of order";
    end;
  end;
  if lane[l].waiting.trigger < watermark[l] then
    error "result behind its own watermark";
  end;
  cover "record held back by a watermark" exists m: lane_t do watermark[m] < lane[l].waiting.trigger end;
  fifo[l][fifo_count[l]] := lane[l].waiting;
  fifo_count[l] := fifo_count[l] + 1;
  undefine lane[l].waiting;
  lane[l].waiting_valid := false;
end;

-- ingress

procedure accept_update(k: trigger_t);
var w: write_t;
var v: invalidation_t;
begin
  undefine w;
  w.is_definition := false;
  w.trigger := k;
  w.leg := update_leg[k];
  for l: lane_t do
    append_write(l, w);
  end;

  -- the walker's row is sent whole, since the intake channel already covers its delay
  for l: lane_t do
    for x: implied_t do
      if depends(l, x, update_leg[k]) then
        owed[l][x] := true;
        v.trigger := k;
        v.implied := x;
        if lane[l].intake_count = INTAKE_DEPTH then
          error "intake overflow";
        end;
        lane[l].intake[lane[l].intake_count] := v;
        lane[l].intake_count := lane[l].intake_count + 1;
      end;
    end;
  end;
end;

procedure accept_definition();
var w: write_t;
begin
  owed[definition_lane][definition_implied] := false;
  undefine w;
  w.is_definition := true;
  w.implied := definition_implied;
  w.definition := definition_kind;
  append_write(definition_lane, w);
end;

-- no unit sees when the ingress accepted an update except through the channels,
-- so the whole stream is accepted at reset and every delay is left to the channels
procedure accept_stream();
begin
  for k: trigger_t do
    if k = definition_position then
      accept_definition();
    end;
    if k < UPDATES then
      accept_update(k + 1);
    end;
  end;
end;

-- the definition write goes to the L0+L1 implied of lane 0, between two updates, to keep the run within five minutes
ruleset g1: leg_t; g2: leg_t; g3: leg_t; l: 0..0; x: 0..0; kind: 0..1; position: 1..2 do
  startstate "stream"
  begin
    update_leg[1] := g1;
    update_leg[2] := g2;
    update_leg[3] := g3;
    definition_lane := l;
    definition_implied := x;
    if kind = 0 then
      definition_kind := RATIO;
    else
      definition_kind := EMPTY;
    end;
    definition_position := position;
    reset_all();
    accept_stream();
  end;
end;

-- lanes

ruleset l: lane_t do

  rule "intake"
    lane[l].intake_count > 0 & lane[l].intake[0].trigger <= lane[l].applied
  ==>
  var v: invalidation_t;
  begin
    v := lane[l].intake[0];
    for i := 0 to INTAKE_DEPTH-2 do
      if i + 1 < lane[l].intake_count then
        lane[l].intake[i] := lane[l].intake[i+1];
      end;
    end;
    lane[l].intake_count := lane[l].intake_count - 1;
    undefine lane[l].intake[lane[l].intake_count];

    if v.trigger = 0 then
      error "invalidation without an update";
    end;
    if !depends(l, v.implied, update_leg[v.trigger]) then
      error "invalidation of an implied outside the row";
    end;
    invalidate(l, v.trigger, v.implied);
    check_pending(l);
  end;

  rule "apply write"
    lane[l].write_count > 0
  ==>
  begin
    cover "invalidation held" lane[l].intake_count > 0 & lane[l].intake[0].trigger > lane[l].applied;
    apply_write(l);
    report(l);
  end;

  rule "definition read"
    lane[l].queue_count > 0 & lane[l].flight_count < FLIGHT_DEPTH
  ==>
  var x: implied_t;
  var c: computation_t;
  begin
    alias s: lane[l] do
      x := s.queue[0];
      for i := 0 to IMPLIEDS-2 do
        if i + 1 < s.queue_count then
          s.queue[i] := s.queue[i+1];
        end;
      end;
      s.queue_count := s.queue_count - 1;
      undefine s.queue[s.queue_count];
      s.pending[x] := false;

      if s.definition[x] = EMPTY then
        cover "empty definition dropped" true;
        s.stale[x] := false;
      else
        undefine c;
        c.implied := x;
        c.definition := s.definition[x];
        c.started := false;
        c.overtaken := false;
        s.flight[s.flight_count] := c;
        s.flight_count := s.flight_count + 1;
        cover "three computations in flight" s.flight_count = FLIGHT_DEPTH;
      end;
    end;
    check_pending(l);
  end;

  -- reads are atomic here, because no write is applied between the leg reads of one computation
  rule "leg reads"
    exists i: 0..FLIGHT_DEPTH-1 do
      i < lane[l].flight_count & !lane[l].flight[i].started
    end
  ==>
  var n: 0..FLIGHT_DEPTH-1;
  begin
    alias s: lane[l] do
      n := FLIGHT_DEPTH-1;
      for i := FLIGHT_DEPTH-1 to 0 by -1 do
        if i < s.flight_count then
          if !s.flight[i].started then
            n := i;
          end;
        end;
      end;
      s.flight[n].started := true;
      s.flight[n].trigger := s.applied;
      s.flight[n].value := read_legs(l, s.flight[n].implied, s.flight[n].definition);
    end;
  end;

  rule "last stage"
    lane[l].flight_count > 0 & lane[l].flight[0].started & !lane[l].waiting_valid
  ==>
  var c: computation_t;
  begin
    alias s: lane[l] do
      c := s.flight[0];
      for i := 0 to FLIGHT_DEPTH-2 do
        if i + 1 < s.flight_count then
          s.flight[i] := s.flight[i+1];
        end;
      end;
      s.flight_count := s.flight_count - 1;
      undefine s.flight[s.flight_count];

      if !c.overtaken then
        if c.definition != s.definition[c.implied] then
          error "computation survived a definition write";
        end;
        s.stale[c.implied] := false;
        cover "unchanged result dropped" s.last[c.implied].valid & s.last[c.implied].value = c.value;
        if !(s.last[c.implied].valid & s.last[c.implied].value = c.value) then
          s.last[c.implied].valid := true;
          s.last[c.implied].value := c.value;
          s.waiting.implied := c.implied;
          s.waiting.trigger := c.trigger;
          s.waiting.value := c.value;
          s.waiting_valid := true;
          cover "result waits for a fifo credit" fifo_count[l] = FIFO_DEPTH;
          if fifo_count[l] < FIFO_DEPTH then
            push(l);
          end;
        end;
      end;
    end;
    report(l);
  end;

  rule "fifo credit"
    lane[l].waiting_valid & fifo_count[l] < FIFO_DEPTH
  ==>
  begin
    push(l);
    report(l);
  end;

  -- sequencer

  rule "publish"
    fifo_count[l] > 0
    & (forall m: lane_t do
         (fifo_count[m] > 0 -> fifo[l][0].trigger <= fifo[m][0].trigger)
         & fifo[l][0].trigger <= watermark[m]
       end)
  ==>
  var r: result_t;
  begin
    r := fifo[l][0];
    for i := 0 to FIFO_DEPTH-2 do
      if i + 1 < fifo_count[l] then
        fifo[l][i] := fifo[l][i+1];
      end;
    end;
    fifo_count[l] := fifo_count[l] - 1;
    undefine fifo[l][fifo_count[l]];

    if !is_reference(r.value, l, r.implied, r.trigger) then
      error "record value differs from the leg state of its trigger";
    end;
    if r.trigger < published_trigger then
      error "records out of trigger order";
    end;
    if published[l][r.implied].valid
       & published[l][r.implied].trigger = r.trigger
       & published[l][r.implied].definition = r.value.definition then
      error "record published twice";
    end;

    -- a record older than the newest j can no longer be repeated, so it is forgotten
    if r.trigger > published_trigger then
      for m: lane_t do
        for y: implied_t do
          undefine published[m][y];
          published[m][y].valid := false;
        end;
      end;
    end;
    published_trigger := r.trigger;
    published[l][r.implied].valid := true;
    published[l][r.implied].trigger := r.trigger;
    published[l][r.implied].definition := r.value.definition;
  end;

end;

function lane_idle(l: lane_t): boolean;
begin
  return lane[l].write_count = 0
       & lane[l].intake_count = 0
       & lane[l].queue_count = 0
       & lane[l].flight_count = 0
       & !lane[l].waiting_valid
       & fifo_count[l] = 0;
end;

function quiescent(): boolean;
begin
  return forall l: lane_t do lane_idle(l) end;
end;

-- quiescence: the final checks run here, then the run starts again so that the deadlock check covers every other state
rule "restart"
  quiescent()
==>
begin
  for l: lane_t do
    for x: implied_t do
      if owed[l][x] & lane[l].definition[x] != EMPTY & !lane[l].last[x].valid then
        error "lost recompute: no result for the final state";
      end;
      if lane[l].last[x].valid then
        if lane[l].last[x].value.definition != lane[l].definition[x]
           | !is_reference(lane[l].last[x].value, l, x, UPDATES) then
          error "lost recompute: last result differs from the final state";
        end;
      end;
      if lane[l].stale[x] then
        error "stale bit set at quiescence";
      end;
    end;
  end;

  reset_all();
  accept_stream();
end;
