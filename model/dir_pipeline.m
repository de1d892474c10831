-- ----------------------------------------------------------------------------
-- dir_pipeline.m    Directory pipeline, cycle by cycle, against one-step reference
-- ----------------------------------------------------------------------------

const
  PORTS          : 2;
  SLOTS          : 2;
  TARGETS        : 3;
  READ_TO_WRITE  : 4;
  ROOM_LAG       : 8;
  STAGING_DEPTH  : 10;
  QUEUE_DEPTH    : 10;
  REQUESTS       : 3;

  -- Room run: port 0 to bank 0, port 1 to bank 1, port 0 link may stall
  ROOM_RUN       : false;

  -- False lets lookups ordered after a fatal one take effect, as the hub does
  SQUASH_AFTER_FATAL : false;

type
  Port      : 0 .. PORTS - 1;
  Slot      : 0 .. SLOTS - 1;
  Target    : 0 .. TARGETS - 1;
  Bank      : 0 .. 1;
  Kind      : 0 .. 3 * TARGETS - 1;
  Choice    : 0 .. 3 * TARGETS;
  State     : 0 .. 2;
  Count     : 0 .. 2;
  Staging   : 0 .. STAGING_DEPTH;
  Queue     : 0 .. QUEUE_DEPTH;
  Age       : 0 .. PORTS * SLOTS;
  Budget    : 0 .. REQUESTS;
  Sequence  : 0 .. 3;

  Check     : enum { GOOD, SINGLE, DOUBLE };
  Injection : enum { INJECT_NONE, INJECT_SINGLE, INJECT_DOUBLE };

  -- Way 0 holds the requested line, way 1 another line that can be damaged
  Stored : record
    state  : State;
    check1 : Check;
  end;

  Logical : record
    state : State;
    mark1 : boolean;
  end;

  Entry : record
    valid    : boolean;
    kind     : Kind;
    sequence : Sequence;
  end;

  Reference : record
    slot : Slot;
    port : Port;
  end;

  Lookup : record
    valid        : boolean;
    port         : Port;
    slot         : Slot;
    kind         : Kind;
    read         : Stored;
    set          : Logical;
    corrected    : boolean;
    uncorrectable: boolean;
    bypassed     : boolean;
    writes       : boolean;
    fatal        : boolean;
    messages     : array [Port] of Count;
  end;

  History : record
    valid  : boolean;
    target : Target;
    set    : Logical;
  end;

var
  -- Windows and age order
  window        : array [Port] of array [Slot] of Entry;
  port_busy     : array [Port] of array [Slot] of boolean;
  age           : array [0 .. PORTS * SLOTS - 1] of Reference;
  age_count     : Age;
  arrived       : array [Port] of Sequence;

  -- Bank reservation, picks of the last D cycles
  picked        : array [1 .. READ_TO_WRITE] of History;

  -- Stages after the pick
  read_stage    : Lookup;
  data_stage    : Lookup;
  correct_stage : Lookup;
  update_stage  : Lookup;
  write_stage   : Lookup;
  multicast     : Lookup;

  -- Sets written in the last two cycles
  written       : array [1 .. READ_TO_WRITE - 2] of History;

  banks         : array [Target] of Stored;

  -- Egress and room
  staging       : array [Port] of Staging;
  queue         : array [Port] of Queue;
  room_port     : array [Port] of boolean;
  room_pick     : boolean;

  -- Errors
  inject_armed  : boolean;
  inject_kind   : Injection;
  inject_bank   : Bank;
  injected      : boolean;
  fatal         : boolean;
  stopped       : boolean;
  correctable_count : 0 .. 7;

  -- One-step reference
  reference     : array [Target] of Logical;
  reference_fatal : boolean;
  budget        : Budget;
  resting       : boolean;

-- ----------------------------------------------------------------------------
-- Request kinds and the directory action
-- ----------------------------------------------------------------------------

function target_of (k : Kind) : Target;
begin
  return k / 3;
end;

-- Targets 0 and 1 are two sets of bank 0, target 2 a set of bank 1
function bank_of (t : Target) : Bank;
begin
  if t = 2 then return 1; else return 0; end;
end;

function changes (k : Kind) : boolean;
begin
  return k % 3 != 1;
end;

function misses (k : Kind) : boolean;
begin
  return k % 3 = 2;
end;

-- A marked way never hits, and a miss beside it cannot be answered
function is_fatal (k : Kind; x : Logical) : boolean;
begin
  return misses(k) & x.mark1;
end;

function new_set (k : Kind; x : Logical) : Logical;
var y : Logical;
begin
  y := x;
  if changes(k) then y.state := (x.state + 1) % 3; end;
  return y;
end;

-- Requester gets a commit, and a victim message on a miss
function message_count (p : Port; r : Port; k : Kind; x : Logical) : Count;
begin
  -- Room run sends two messages to port 0 for every lookup
  if ROOM_RUN then
    if p = 0 then return 2; else return 0; end;
  end;

  if p = r then
    if misses(k) then return 2; else return 1; end;
  end;
  if !changes(k) | x.state = 0 then return 0; end;
  if misses(k) & x.state = 2 then return 2; end;
  return 1;
end;

function room (s : Staging; q : Queue) : boolean;
begin
  return s <= STAGING_DEPTH - ROOM_LAG - 1
         & s + q <= QUEUE_DEPTH + STAGING_DEPTH - 2 * (ROOM_LAG + 1);
end;

procedure clear_lookup (var x : Lookup);
begin
  undefine x;
  x.valid := false;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

procedure cycle (arrival : array [Port] of Choice; credit : array [Port] of boolean;
                 inject : Injection; inject_to : Bank);
var
  found       : boolean;
  chosen      : 0 .. PORTS * SLOTS - 1;
  next_read   : Lookup;
  next_data   : Lookup;
  next_correct: Lookup;
  next_update : Lookup;
  next_write  : Lookup;
  source      : Logical;
  hit         : boolean;
  write_bank  : boolean;
  t           : Target;
  r           : Port;
  e           : Reference;
  free        : boolean;
  free_slot   : Slot;
  pick_stop   : boolean;
  pick_room   : boolean;
begin
  pick_stop := fatal;
  pick_room := room_pick;

  -- Room flags from this cycle's counts, registered twice
  room_pick := forall p : Port do room_port[p] end;
  for p : Port do room_port[p] := room(staging[p], queue[p]); end;

  -- Link and egress queue
  for p : Port do
    if queue[p] > 0 & credit[p] then queue[p] := queue[p] - 1; end;
    if staging[p] > 0 & queue[p] < QUEUE_DEPTH then
      staging[p] := staging[p] - 1;
      queue[p] := queue[p] + 1;
    end;
  end;

  -- Multicast register to staging
  if multicast.valid then
    for p : Port do
      assert staging[p] + multicast.messages[p] <= STAGING_DEPTH "staging overflow";
      staging[p] := staging[p] + multicast.messages[p];
    end;
  end;
  for p : Port do
    assert staging[p] + queue[p] <= STAGING_DEPTH + QUEUE_DEPTH "egress overflow";
  end;

  -- UPD: bypass, reference, action
  next_write := update_stage;
  if update_stage.valid then
    t := target_of(update_stage.kind);
    r := update_stage.port;
    source := update_stage.set;
    next_write.bypassed := false;

    -- Youngest matching writer wins: WR stage, then the last two writes
    hit := false;
    if write_stage.valid & write_stage.writes & target_of(write_stage.kind) = t then
      source := write_stage.set;
      hit := true;
    end;
    for i : 1 .. READ_TO_WRITE - 2 do
      if !hit & written[i].valid & written[i].target = t then
        source := written[i].set;
        hit := true;
      end;
    end;
    if hit then
      next_write.bypassed := true;
      next_write.corrected := false;
      next_write.uncorrectable := false;
    end;

    -- Reference: the SRAM shows new damage that no bypass hides
    if !hit & source.mark1 & !reference[t].mark1 then
      reference[t].mark1 := true;
    end;

    if reference_fatal & SQUASH_AFTER_FATAL then
      assert stopped "request ordered after the fatal one takes effect";
    else
      assert source = reference[t] "set differs from the one-step reference";
    end;

    next_write.set := new_set(update_stage.kind, source);
    next_write.fatal := !stopped & is_fatal(update_stage.kind, source);
    next_write.writes := !stopped & !next_write.fatal
                         & next_write.set != source;
    for p : Port do
      if stopped | next_write.fatal then
        next_write.messages[p] := 0;
      else
        next_write.messages[p] := message_count(p, r, update_stage.kind, source);
      end;
    end;
    if next_write.fatal then
      next_write.uncorrectable := true;
      undefine next_write.set;
    end;

    -- One-step reference; a fatal request changes nothing
    if !(reference_fatal & SQUASH_AFTER_FATAL) then
      if is_fatal(update_stage.kind, reference[t]) then
        reference_fatal := true;
      else
        reference[t] := new_set(update_stage.kind, reference[t]);
      end;
    end;

    if next_write.fatal & SQUASH_AFTER_FATAL then stopped := true; end;
    undefine next_write.read;
    undefine next_write.port;
  end;

  -- WR: bank write, injection, events
  write_bank := false;
  if write_stage.valid then
    t := target_of(write_stage.kind);
    if write_stage.corrected then
      assert !write_stage.bypassed "correction counted for a bypassed lookup";
      if correctable_count < 7 then correctable_count := correctable_count + 1; end;
    end;
    if write_stage.fatal then fatal := true; end;
    if write_stage.writes then
      write_bank := true;
      banks[t].state := write_stage.set.state;
      if write_stage.set.mark1 then
        banks[t].check1 := DOUBLE;
      else
        banks[t].check1 := GOOD;
      end;
      if inject_armed & inject_bank = bank_of(t) then
        if inject_kind = INJECT_SINGLE & banks[t].check1 = GOOD then
          banks[t].check1 := SINGLE;
        else
          banks[t].check1 := DOUBLE;
        end;
        inject_armed := false;
        undefine inject_kind;
        undefine inject_bank;
      end;
    end;
  end;
  multicast := write_stage;
  if multicast.valid then
    undefine multicast.kind;
    undefine multicast.set;
    undefine multicast.corrected;
    undefine multicast.uncorrectable;
    undefine multicast.bypassed;
    undefine multicast.writes;
    undefine multicast.fatal;
  end;

  -- Sets written this cycle and in the last one
  for i := READ_TO_WRITE - 2 to 2 by -1 do
    written[i] := written[i - 1];
  end;
  if write_stage.valid & write_stage.writes then
    written[1].valid := true;
    written[1].target := target_of(write_stage.kind);
    written[1].set := write_stage.set;
  else
    undefine written[1];
    written[1].valid := false;
  end;

  -- COR: decode the stored set
  next_update := correct_stage;
  if correct_stage.valid then
    undefine next_update.read;
    next_update.set.state := correct_stage.read.state;
    next_update.set.mark1 := correct_stage.read.check1 = DOUBLE;
    next_update.corrected := correct_stage.read.check1 = SINGLE;
    next_update.uncorrectable := correct_stage.read.check1 = DOUBLE;
  end;

  -- RDD and RD: the bank is read in RD
  next_correct := data_stage;
  next_data := read_stage;
  if read_stage.valid then
    undefine next_data.slot;
    t := target_of(read_stage.kind);
    assert !(write_bank & bank_of(target_of(write_stage.kind)) = bank_of(t))
      "bank read and written in one cycle";
    next_data.read := banks[t];
  end;

  -- PICK: oldest eligible entry
  clear_lookup(next_read);
  found := false;
  if !pick_stop & pick_room then
    for i : 0 .. PORTS * SLOTS - 1 do
      if !found & i < age_count then
        e := age[i];
        t := target_of(window[e.port][e.slot].kind);
        if !(picked[READ_TO_WRITE].valid
             & bank_of(picked[READ_TO_WRITE].target) = bank_of(t)) then
          found := true;
          chosen := i;
        end;
      end;
    end;
  end;

  for i := READ_TO_WRITE to 2 by -1 do
    picked[i] := picked[i - 1];
  end;
  undefine picked[1];
  picked[1].valid := false;

  if found then
    e := age[chosen];

    -- Age order within a port, for entries of one bank
    for i : 0 .. PORTS * SLOTS - 1 do
      if i < chosen then
        if age[i].port = e.port then
          assert bank_of(target_of(window[age[i].port][age[i].slot].kind))
                 != bank_of(target_of(window[e.port][e.slot].kind))
            "younger entry of one port and bank picked first";
          if !ROOM_RUN then
            assert window[age[i].port][age[i].slot].sequence
                   != window[e.port][e.slot].sequence
              "two entries of one port with one arrival number";
          end;
        end;
      end;
    end;

    next_read.valid := true;
    next_read.port := e.port;
    next_read.slot := e.slot;
    next_read.kind := window[e.port][e.slot].kind;
    next_read.corrected := false;
    next_read.uncorrectable := false;
    picked[1].valid := true;
    picked[1].target := target_of(next_read.kind);
    undefine picked[1].set;

    window[e.port][e.slot].valid := false;
    undefine window[e.port][e.slot].kind;
    undefine window[e.port][e.slot].sequence;
    for i : 0 .. PORTS * SLOTS - 2 do
      if i >= chosen then
        if i + 1 < age_count then
          age[i] := age[i + 1];
        else
          undefine age[i];
        end;
      end;
    end;
    undefine age[PORTS * SLOTS - 1];
    age_count := age_count - 1;
  end;

  -- ENQ: arrivals in port order, seen by the pick next cycle
  for p : Port do
    if arrival[p] < 3 * TARGETS then
      free := false;
      for s : Slot do
        if !free & !port_busy[p][s] then
          free := true;
          free_slot := s;
        end;
      end;
      assert free "arrival without a credit";
      port_busy[p][free_slot] := true;
      window[p][free_slot].valid := true;
      window[p][free_slot].kind := arrival[p];
      if !ROOM_RUN then
        window[p][free_slot].sequence := arrived[p];
        arrived[p] := (arrived[p] + 1) % 4;
      end;
      age[age_count].port := p;
      age[age_count].slot := free_slot;
      age_count := age_count + 1;
      if !ROOM_RUN then budget := budget - 1; end;
    end;
  end;

  -- Port frees the slot at the end of RD
  if read_stage.valid then
    port_busy[read_stage.port][read_stage.slot] := false;
  end;

  -- Injection arms for the next request write of its bank
  if inject != INJECT_NONE then
    inject_armed := true;
    inject_kind := inject;
    inject_bank := inject_to;
    injected := true;
  end;

  read_stage := next_read;
  data_stage := next_data;
  correct_stage := next_correct;
  update_stage := next_update;
  write_stage := next_write;
end;

-- ----------------------------------------------------------------------------
-- Start state and inputs
-- ----------------------------------------------------------------------------

startstate
  for p : Port do
    for s : Slot do
      window[p][s].valid := false;
      undefine window[p][s].kind;
      undefine window[p][s].sequence;
      port_busy[p][s] := false;
    end;
    arrived[p] := 0;
    staging[p] := 0;
    queue[p] := 0;
    room_port[p] := true;
  end;
  undefine age;
  age_count := 0;
  for i : 1 .. READ_TO_WRITE do
    undefine picked[i];
    picked[i].valid := false;
  end;
  for i : 1 .. READ_TO_WRITE - 2 do
    undefine written[i];
    written[i].valid := false;
  end;
  clear_lookup(read_stage);
  clear_lookup(data_stage);
  clear_lookup(correct_stage);
  clear_lookup(update_stage);
  clear_lookup(write_stage);
  clear_lookup(multicast);
  for t : Target do
    banks[t].state := 0;
    banks[t].check1 := GOOD;
    reference[t].state := 0;
    reference[t].mark1 := false;
  end;
  room_pick := true;
  inject_armed := false;
  undefine inject_kind;
  undefine inject_bank;
  injected := false;
  fatal := false;
  stopped := false;
  correctable_count := 0;
  reference_fatal := false;
  budget := REQUESTS;
  resting := false;
end;

function slot_free (p : Port) : boolean;
begin
  return exists s : Slot do !port_busy[p][s] end;
end;

function allowed (p : Port; a : Choice) : boolean;
begin
  if a = 3 * TARGETS then return true; end;
  if !slot_free(p) then return false; end;
  if ROOM_RUN then return a = 1 + 6 * p; end;

  -- Second and third targets take only changing hits
  return budget > 0 & (a < 3 | a % 3 = 0);
end;

function drained () : boolean;
begin
  return !read_stage.valid & !data_stage.valid & !correct_stage.valid
         & !update_stage.valid & !write_stage.valid & !multicast.valid
         & (forall p : Port do staging[p] = 0 & queue[p] = 0 end)
         & (age_count = 0 | fatal);
end;

-- A drained pipeline may rest, so that only a stuck one stutters
rule "rest"
  drained() & !resting
==>
begin
  resting := true;
end;

ruleset a0 : Choice; a1 : Choice; c0 : boolean; c1 : boolean; j : Injection do
  rule "cycle"
    allowed(0, a0) & allowed(1, a1)
    & (ROOM_RUN & c1 | ((c0 & c1)
                   & (a0 = 3 * TARGETS | a1 = 3 * TARGETS | budget >= 2)))
    & (j = INJECT_NONE | (!ROOM_RUN & !injected))
  ==>
  var
    arrival : array [Port] of Choice;
    credit  : array [Port] of boolean;
  begin
    arrival[0] := a0;
    arrival[1] := a1;
    credit[0] := c0;
    credit[1] := c1;

    -- Injection aims at bank 0, which holds two sets
    cycle(arrival, credit, j, 0);
    resting := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "every window entry is in the age list once"
  forall p : Port do
    forall s : Slot do
      window[p][s].valid
      = (exists i : 0 .. PORTS * SLOTS - 1 do
           i < age_count & age[i].port = p & age[i].slot = s
         end)
    end
  end;

