const
  UPDATES: 3;
  IMPLIEDS: 2;
  LEGS: 2;
  SLOTS: 2;
  WRITE_DEPTH: 2;
  INTAKE_DEPTH: 2;

type
  trigger_t: 0..UPDATES;
  implied_t: 0..IMPLIEDS-1;
  leg_t: 0..LEGS-1;
  slot_t: 0..SLOTS-1;
  definition_t: enum { ORIGINAL, RATIO, SHORT, EMPTY };

  -- write port: 0 idle, 1 and 2 a write to L0 or L1, 3 to 5 X0 := L0 - L1, L0 or empty, 6 and 7 X1 := -L1 or empty
  arrival_t: 0..7;

  value_t: record
    definition: definition_t;
    version: array [slot_t] of trigger_t;
  end;

  last_t: record
    valid: boolean;
    value: value_t;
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
    valid: boolean;
    implied: implied_t;
    definition: definition_t;
    wait: 0..1;
    trigger: trigger_t;
    slot: slot_t;
    version: array [slot_t] of trigger_t;
    last: last_t;
    overtaken: boolean;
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
    boundary_open: boolean;
    boundary_left: 0..WRITE_DEPTH;
    ahead: computation_t;
    reading: computation_t;
    data: computation_t;
    check: computation_t;
    result: array [implied_t] of last_t;
  end;

var
  -- spine side
  sent: trigger_t;
  definition_sent: boolean;
  update_leg: array [1..UPDATES] of leg_t;
  invalidating: 1..UPDATES+1;
  invalidated: array [implied_t] of boolean;

  lane: lane_state_t;

  -- result path and checks
  pushed: trigger_t;
  reported: trigger_t;
  waited: 0..WRITE_DEPTH;
  owed: array [implied_t] of boolean;
  newest: array [implied_t] of trigger_t;

-- dependency row of this lane: X0 = L0 + L1, X1 = 2 * L1
function depends(x: implied_t; g: leg_t): boolean;
begin
  return x = 0 | g = 1;
end;

function slot_count(x: implied_t; d: definition_t): 0..SLOTS;
begin
  if d = EMPTY then
    return 0;
  elsif x = 0 & d != SHORT then
    return 2;
  else
    return 1;
  end;
end;

function slot_leg(x: implied_t; s: slot_t): leg_t;
begin
  if x = 0 & s = 0 then
    return 0;
  else
    return 1;
  end;
end;

function arrival_implied(a: arrival_t): implied_t;
begin
  if a <= 5 then
    return 0;
  else
    return 1;
  end;
end;

function arrival_definition(a: arrival_t): definition_t;
begin
  if a = 3 | a = 6 then
    return RATIO;
  elsif a = 4 then
    return SHORT;
  else
    return EMPTY;
  end;
end;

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

function is_reference(v: value_t; x: implied_t; j: trigger_t): boolean;
var r: value_t;
begin
  r.definition := v.definition;
  for s: slot_t do
    if s < slot_count(x, v.definition) then
      r.version[s] := version_after(j, slot_leg(x, s));
    else
      r.version[s] := 0;
    end;
  end;
  return r = v;
end;

function computation_trigger(c: computation_t; applied: trigger_t): trigger_t;
begin
  if c.valid & isundefined(c.trigger) then
    return applied;
  else
    return c.trigger;
  end;
end;

-- least j of everything not yet pushed, unstarted work counting as the applied count
function watermark_of(s: lane_state_t): trigger_t;
var w: trigger_t;
begin
  w := s.applied;
  if s.reading.valid & s.reading.trigger < w then
    w := s.reading.trigger;
  end;
  if s.data.valid & s.data.trigger < w then
    w := s.data.trigger;
  end;
  if s.check.valid & s.check.trigger < w then
    w := s.check.trigger;
  end;
  return w;
end;

function absorbs(c: computation_t; x: implied_t; k: trigger_t; applied: trigger_t): boolean;
begin
  return c.valid & c.implied = x & !c.overtaken & computation_trigger(c, applied) >= k;
end;

procedure empty_stage(var c: computation_t);
begin
  undefine c;
  c.valid := false;
end;

procedure overtake(var c: computation_t; x: implied_t; k: trigger_t);
begin
  if c.valid & c.implied = x & c.trigger < k then
    c.overtaken := true;
  end;
end;

procedure reset_all();
begin
  sent := 0;
  definition_sent := false;
  undefine update_leg;
  invalidating := 1;

  undefine lane;
  lane.write_count := 0;
  lane.intake_count := 0;
  lane.applied := 0;
  for g: leg_t do
    lane.legs[g] := 0;
  end;
  for x: implied_t do
    invalidated[x] := false;
    lane.definition[x] := ORIGINAL;
    lane.stale[x] := false;
    lane.pending[x] := false;
    lane.result[x].valid := false;
    owed[x] := false;
    newest[x] := 0;
  end;
  lane.queue_count := 0;
  lane.boundary_open := false;
  lane.boundary_left := 0;
  empty_stage(lane.ahead);
  empty_stage(lane.reading);
  empty_stage(lane.data);
  empty_stage(lane.check);

  pushed := 0;
  reported := 0;
  waited := 0;
end;

function write_ok(a: arrival_t): boolean;
begin
  if a = 0 then
    return true;
  elsif lane.write_count = WRITE_DEPTH then
    return false;
  elsif a <= 2 then
    return sent < UPDATES;
  else
    return !definition_sent;
  end;
end;

-- invalidations of an update follow its leg write by at least one cycle
function invalidation_ok(v: 0..IMPLIEDS): boolean;
begin
  if v = 0 then
    return true;
  else
    return lane.intake_count < INTAKE_DEPTH
         & invalidating <= sent
         & depends(v - 1, update_leg[invalidating])
         & !invalidated[v - 1];
  end;
end;

startstate "reset"
begin
  reset_all();
end;

ruleset a: arrival_t; v: 0..IMPLIEDS do
  rule "cycle"
    write_ok(a) & invalidation_ok(v)
  ==>
  var old: lane_state_t;
  var c: computation_t;
  var w: write_t;
  var n: invalidation_t;
  var wm, k: trigger_t;
  var left: 0..WRITE_DEPTH;
  var x: implied_t;
  var definition_busy, ready, ahead_ends, absorbed, changed: boolean;
  var clear_by_result, clear_by_definition, set_by_intake: array [implied_t] of boolean;
  begin
    -- every decision of the cycle reads the registers as they were at its clock edge
    old := lane;
    for y: implied_t do
      clear_by_result[y] := false;
      clear_by_definition[y] := false;
      set_by_intake[y] := false;
    end;

    -- watermark of this cycle
    wm := watermark_of(old);
    if wm < reported then
      error "watermark fell";
    end;

    -- last stage
    c := old.check;
    if c.valid & c.overtaken then
      cover "overtaken result dropped" true;
    end;
    if c.valid & !c.overtaken then
      x := c.implied;
      if c.definition != old.definition[x] then
        error "result of a replaced definition reached the last stage";
      end;
      if newest[x] > c.trigger then
        error "result older than a processed invalidation reached the last stage";
      end;
      if c.last != old.result[x] then
        error "last result changed after it was read";
      end;
      clear_by_result[x] := true;
      changed := !(c.last.valid & c.last.value.definition = c.definition & c.last.value.version = c.version);
      cover "unchanged result dropped" !changed;
      if changed then
        lane.result[x].valid := true;
        lane.result[x].value.definition := c.definition;
        lane.result[x].value.version := c.version;
        if !is_reference(lane.result[x].value, x, c.trigger) then
          error "result differs from its definition over the leg state of its trigger";
        end;
        if c.trigger < pushed then
          error "results pushed out of trigger order";
        end;
        if c.trigger < reported then
          error "result pushed behind an earlier watermark";
        end;
        pushed := c.trigger;
      end;
    end;

    -- stages behind the leg reads
    lane.check := old.data;
    empty_stage(lane.data);

    -- leg port: reads of one implied, or an implied boundary
    definition_busy := false;
    if old.reading.valid then
      c := old.reading;
      c.version[c.slot] := old.legs[slot_leg(c.implied, c.slot)];
      if c.slot + 1 = slot_count(c.implied, c.definition) then
        undefine c.slot;
        lane.data := c;
        empty_stage(lane.reading);
      else
        lane.reading.version[c.slot] := c.version[c.slot];
        lane.reading.slot := c.slot + 1;
      end;
      lane.boundary_open := false;
      lane.boundary_left := 0;
    else
      -- only the writes present when the boundary began are applied in it
      ready := old.ahead.valid & old.ahead.wait = 0 & slot_count(old.ahead.implied, old.ahead.definition) > 0;
      if old.boundary_open then
        left := old.boundary_left;
      else
        left := old.write_count;
      end;
      if old.boundary_open & left = 0 & !ready then
        left := old.write_count;
      end;

      if left > 0 then
        w := lane.writes[0];
        if lane.write_count > 1 then
          lane.writes[0] := lane.writes[1];
        end;
        lane.write_count := lane.write_count - 1;
        undefine lane.writes[lane.write_count];

        if !w.is_definition then
          if w.trigger != old.applied + 1 then
            error "leg write out of stream order";
          end;
          lane.legs[w.leg] := w.trigger;
          lane.applied := w.trigger;
          for y: implied_t do
            if depends(y, w.leg) then
              owed[y] := true;
            end;
          end;
        else
          definition_busy := true;
          x := w.implied;
          -- a result leaving the last stage in this cycle is not dropped, but this clear wins over its write
          lane.definition[x] := w.definition;
          undefine lane.result[x];
          lane.result[x].valid := false;
          clear_by_definition[x] := true;
          owed[x] := false;
          if lane.ahead.valid & lane.ahead.implied = x then
            cover "definition write overtakes a definition read ahead" true;
            lane.ahead.overtaken := true;
          end;
          if lane.check.valid & lane.check.implied = x then
            lane.check.overtaken := true;
          end;
        end;
        lane.boundary_open := true;
        lane.boundary_left := left - 1;

      elsif ready then
        c := old.ahead;
        undefine c.wait;
        c.trigger := old.applied;
        c.last := old.result[c.implied];
        for s: slot_t do
          c.version[s] := 0;
        end;
        c.version[0] := old.legs[slot_leg(c.implied, 0)];
        if slot_count(c.implied, c.definition) = 1 then
          lane.data := c;
        else
          c.slot := 1;
          lane.reading := c;
        end;
        empty_stage(lane.ahead);
        lane.boundary_open := false;
        lane.boundary_left := 0;

      else
        lane.boundary_open := false;
        lane.boundary_left := 0;
      end;
    end;

    -- a ready implied waits only for the writes present when its boundary began
    if lane.ahead.valid & old.ahead.valid & old.ahead.wait = 0 & slot_count(old.ahead.implied, old.ahead.definition) > 0 then
      cover "ready implied waits for boundary writes" true;
      if waited = WRITE_DEPTH then
        error "ready implied held longer than the write buffer depth";
      end;
      waited := waited + 1;
    else
      waited := 0;
    end;

    -- definition register
    ahead_ends := false;
    if lane.ahead.valid & old.ahead.valid then
      if old.ahead.wait = 1 then
        lane.ahead.wait := 0;
      elsif slot_count(old.ahead.implied, old.ahead.definition) = 0 then
        cover "empty definition dropped" true;
        if !lane.ahead.overtaken then
          clear_by_result[old.ahead.implied] := true;
        end;
        ahead_ends := true;
        empty_stage(lane.ahead);
      end;
    end;

    -- definition read, two cycles ahead of the first leg read
    if old.queue_count > 0 & !lane.ahead.valid & !definition_busy then
      x := old.queue[0];
      if lane.queue_count > 1 then
        lane.queue[0] := lane.queue[1];
      end;
      lane.queue_count := lane.queue_count - 1;
      undefine lane.queue[lane.queue_count];
      lane.pending[x] := false;
      lane.ahead.valid := true;
      lane.ahead.implied := x;
      lane.ahead.definition := old.definition[x];
      lane.ahead.wait := 1;
      lane.ahead.overtaken := false;
    end;

    -- intake, held until the lane has applied the update
    cover "invalidation held" old.intake_count > 0 & old.intake[0].trigger > old.applied;
    if old.intake_count > 0 & old.intake[0].trigger <= old.applied then
      n := old.intake[0];
      if lane.intake_count > 1 then
        lane.intake[0] := lane.intake[1];
      end;
      lane.intake_count := lane.intake_count - 1;
      undefine lane.intake[lane.intake_count];

      x := n.implied;
      k := n.trigger;
      -- an invalidation absorbed into a computation that ends this cycle must not set the stale bit
      set_by_intake[x] := !(absorbs(old.check, x, k, old.applied) | ahead_ends & absorbs(old.ahead, x, k, old.applied));
      if newest[x] < k then
        newest[x] := k;
      end;
      absorbed := absorbs(old.ahead, x, k, old.applied)
                | absorbs(old.reading, x, k, old.applied)
                | absorbs(old.data, x, k, old.applied)
                | absorbs(old.check, x, k, old.applied);
      cover "invalidation absorbed in flight" absorbed;
      cover "invalidation after a definition write requeues" !absorbed & (old.ahead.valid & old.ahead.implied = x & old.ahead.overtaken
        | old.reading.valid & old.reading.implied = x & old.reading.overtaken & old.reading.trigger >= k
        | old.data.valid & old.data.implied = x & old.data.overtaken & old.data.trigger >= k
        | old.check.valid & old.check.implied = x & old.check.overtaken & old.check.trigger >= k);
      if !absorbed then
        cover "invalidation overtakes a computation" old.reading.valid & old.reading.implied = x & old.reading.trigger < k
          | old.data.valid & old.data.implied = x & old.data.trigger < k
          | old.check.valid & old.check.implied = x & old.check.trigger < k;
        cover "invalidation absorbed by the pending bit" old.pending[x];
        overtake(lane.reading, x, k);
        overtake(lane.data, x, k);
        overtake(lane.check, x, k);
        if !old.pending[x] then
          lane.queue[lane.queue_count] := x;
          lane.queue_count := lane.queue_count + 1;
          lane.pending[x] := true;
        end;
      end;
    end;

    -- stale bits: a definition write clears over any set, an invalidation sets over a finishing computation
    for y: implied_t do
      if clear_by_definition[y] then
        lane.stale[y] := false;
      elsif set_by_intake[y] then
        lane.stale[y] := true;
      elsif clear_by_result[y] then
        lane.stale[y] := false;
      end;
    end;

    -- spine arrivals
    if a != 0 then
      undefine w;
      if a <= 2 then
        sent := sent + 1;
        update_leg[sent] := a - 1;
        w.is_definition := false;
        w.trigger := sent;
        w.leg := a - 1;
      else
        definition_sent := true;
        w.is_definition := true;
        w.implied := arrival_implied(a);
        w.definition := arrival_definition(a);
      end;
      lane.writes[lane.write_count] := w;
      lane.write_count := lane.write_count + 1;
    end;

    if v != 0 then
      n.trigger := invalidating;
      n.implied := v - 1;
      lane.intake[lane.intake_count] := n;
      lane.intake_count := lane.intake_count + 1;
      invalidated[v - 1] := true;
      if forall y: implied_t do invalidated[y] | !depends(y, update_leg[invalidating]) end then
        invalidating := invalidating + 1;
        for y: implied_t do
          invalidated[y] := false;
        end;
      end;
    end;

    reported := wm;
  end;
end;

function quiescent(): boolean;
begin
  return sent = UPDATES
       & definition_sent
       & invalidating = UPDATES + 1
       & lane.write_count = 0
       & lane.intake_count = 0
       & lane.queue_count = 0
       & !lane.ahead.valid
       & !lane.reading.valid
       & !lane.data.valid
       & !lane.check.valid;
end;

-- quiescence: the final checks run here, then the run starts again so that the deadlock check covers every other state
rule "restart"
  quiescent()
==>
begin
  for x: implied_t do
    if owed[x] & lane.definition[x] != EMPTY & !lane.result[x].valid then
      error "lost recompute: no result for the final state";
    end;
    if lane.result[x].valid then
      if lane.result[x].value.definition != lane.definition[x]
         | !is_reference(lane.result[x].value, x, UPDATES) then
        error "lost recompute: last result differs from the final state";
      end;
    end;
    if lane.stale[x] then
      error "stale bit set at quiescence";
    end;
  end;

  reset_all();
end;

invariant "pending marks exactly the queued implieds"
  forall x: implied_t do
    lane.pending[x] = exists i: 0..IMPLIEDS-1 do
      i < lane.queue_count & lane.queue[i] = x
    end
  end;

invariant "no write is applied inside leg reads"
  lane.reading.valid -> !lane.boundary_open;

-- the intake compares each invalidation with at most three computations
invariant "at most three computations in flight"
  !(lane.ahead.valid & lane.reading.valid & lane.data.valid & lane.check.valid);

cover "three computations in flight"
  lane.ahead.valid & lane.data.valid & lane.check.valid;

liveness "quiescence stays reachable"
  quiescent();
