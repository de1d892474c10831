-- ----------------------------------------------------------------------------
-- message_protocol.m    Hub, sockets and home memory message protocol
-- ----------------------------------------------------------------------------

const
  SOCKETS        : 3;
  LINES          : 2;
  WAYS           : 1;
  INGRESS_DEPTH  : 1;
  EGRESS_DEPTH   : 3;
  WRITE_SLOTS    : 2;
  READ_DEPTH     : 3;
  HOME           : 0;

  -- False gives the stale read of a home that owns a line before its data
  HOME_WAITS_FOR_OWN_DATA : true;

type
  Socket       : 0 .. SOCKETS - 1;
  Line         : 0 .. LINES - 1;
  Way          : 0 .. WAYS - 1;
  Value        : 0 .. 1;
  EgressCount  : 0 .. EGRESS_DEPTH;
  IngressCount : 0 .. INGRESS_DEPTH;
  ReadCount    : 0 .. READ_DEPTH;
  Owed         : -SOCKETS .. SOCKETS;

  RequestOp : enum { GETS, GETM, PUTS, PUTM };

  MessageOp : enum { CMT_S, CMT_M, CMT_PUT, FWD_S, FWD_M, INV, MEM_RD,
                     MEM_WB, CMT_S_RD, CMT_M_RD, CMT_S_WB, INV_RD, BINV,
                     BINV_M, NO_MESSAGE };

  -- Transient names: first letter from, second to, then what is awaited
  CacheState : enum { INVALID, SHARED, MODIFIED,
                      IS_COMMIT, IS_DATA, IS_DATA_INVALID,
                      IM_COMMIT, IM_DATA, IM_DATA_SHARED, IM_DATA_SHARED_INVALID,
                      IM_DATA_INVALID, IM_DATA_BACK,
                      SM_COMMIT, SI_COMMIT, MI_COMMIT, II_COMMIT };

  Request : record
    op   : RequestOp;
    line : Line;
  end;

  Message : record
    op        : MessageOp;
    line      : Line;
    requester : Socket;
  end;

  CacheLine : record
    state      : CacheState;
    value      : Value;
    forward_to : Socket;
  end;

  SocketState : record
    cache         : array [Line] of CacheLine;
    ingress       : array [0 .. INGRESS_DEPTH - 1] of Request;
    ingress_count : IngressCount;
    egress        : array [0 .. EGRESS_DEPTH - 1] of Message;
    egress_count  : EgressCount;
  end;

  DirectoryWay : record
    valid   : boolean;
    line    : Line;
    owned   : boolean;
    sharers : array [Socket] of boolean;
  end;

  Data : record
    valid : boolean;
    value : Value;
  end;

  PendingRead : record
    requester : Socket;
    need      : Owed;
  end;

  Memory : record
    value      : Value;
    owed       : Owed;
    reads      : array [0 .. READ_DEPTH - 1] of PendingRead;
    read_count : ReadCount;
  end;

  CommitRole  : enum { COMMIT_NONE, COMMIT_SHARED, COMMIT_MODIFIED, COMMIT_PUT };
  ForwardRole : enum { FORWARD_NONE, FORWARD_SHARED, FORWARD_MODIFIED };

  Roles : record
    commit   : CommitRole;
    forward  : ForwardRole;
    inv      : boolean;
    mem_read : boolean;
    mem_wb   : boolean;
  end;

var
  sockets   : array [Socket] of SocketState;
  ways      : array [Way] of DirectoryWay;
  pointer   : Way;
  memory    : array [Line] of Memory;
  fills     : array [Socket] of array [Line] of Data;
  writes    : array [Line] of array [0 .. WRITE_SLOTS - 1] of Data;
  last      : array [Line] of Value;
  closed    : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function home_of (l : Line) : Socket;
begin
  return HOME;
end;

function revoke_pending (s : Socket; l : Line) : boolean;
begin
  for i : 0 .. EGRESS_DEPTH - 1 do
    if i < sockets[s].egress_count then
      if sockets[s].egress[i].line = l
         & (sockets[s].egress[i].op = INV | sockets[s].egress[i].op = INV_RD
            | sockets[s].egress[i].op = BINV) then
        return true;
      end;
    end;
  end;
  return false;
end;

function stable (c : CacheState) : boolean;
begin
  return c = INVALID | c = SHARED | c = MODIFIED;
end;

-- One transaction at a time for each socket
function idle (s : Socket) : boolean;
begin
  return !closed & sockets[s].ingress_count = 0
         & forall l : Line do stable(sockets[s].cache[l].state) end;
end;

function readable (c : CacheState) : boolean;
begin
  return c = SHARED | c = SM_COMMIT;
end;

procedure send_fill (r : Socket; l : Line; v : Value);
begin
  assert !fills[r][l].valid "second fill in flight to one requester";
  fills[r][l].valid := true;
  fills[r][l].value := v;
end;

-- Owner that is the home writes its own memory at once
procedure write_back (s : Socket; l : Line; v : Value);
var placed : boolean;
begin
  if home_of(l) = s then
    memory[l].value := v;
  else
    placed := false;
    for k : 0 .. WRITE_SLOTS - 1 do
      if !placed & !writes[l][k].valid then
        writes[l][k].valid := true;
        writes[l][k].value := v;
        placed := true;
      end;
    end;
    assert placed "write-back slots full";
  end;
end;

procedure push_egress (p : Socket; op : MessageOp; l : Line; r : Socket);
begin
  if op != NO_MESSAGE then
    assert sockets[p].egress_count < EGRESS_DEPTH "egress overflow";
    sockets[p].egress[sockets[p].egress_count].op := op;
    sockets[p].egress[sockets[p].egress_count].line := l;
    if op = FWD_S | op = FWD_M | op = MEM_RD | op = INV_RD
       | op = CMT_S_RD | op = CMT_M_RD then
      sockets[p].egress[sockets[p].egress_count].requester := r;
    else
      undefine sockets[p].egress[sockets[p].egress_count].requester;
    end;
    sockets[p].egress_count := sockets[p].egress_count + 1;
  end;
end;

-- Merge of roles on one port into one opcode
function merge (x : Roles) : MessageOp;
begin
  if x.forward != FORWARD_NONE then
    if x.commit != COMMIT_NONE | x.inv | x.mem_read | x.mem_wb then
      error "forward merged with another role";
    end;
    if x.forward = FORWARD_SHARED then return FWD_S; else return FWD_M; end;
  end;

  if x.inv then
    if x.commit != COMMIT_NONE | x.mem_wb then error "invalidation with no code"; end;
    if x.mem_read then return INV_RD; else return INV; end;
  end;

  switch x.commit
  case COMMIT_NONE:
    if x.mem_read & x.mem_wb then error "read and write-back on one port"; end;
    if x.mem_read then return MEM_RD; end;
    if x.mem_wb then return MEM_WB; end;
    return NO_MESSAGE;
  case COMMIT_SHARED:
    if x.mem_read & x.mem_wb then error "read and write-back on one port"; end;
    if x.mem_read then return CMT_S_RD; end;
    if x.mem_wb then return CMT_S_WB; end;
    return CMT_S;
  case COMMIT_MODIFIED:
    if x.mem_wb then error "commit M with write-back"; end;
    if x.mem_read then return CMT_M_RD; end;
    return CMT_M;
  case COMMIT_PUT:
    if x.mem_read | x.mem_wb then error "put commit with memory role"; end;
    return CMT_PUT;
  endswitch;
end;

-- ----------------------------------------------------------------------------
-- Hub lookup, one request in the global order
-- ----------------------------------------------------------------------------

procedure lookup (r : Socket; q : Request);
var
  roles       : array [Socket] of Roles;
  victim_op   : array [Socket] of MessageOp;
  hit         : boolean;
  hit_way     : Way;
  free        : boolean;
  free_way    : Way;
  owner       : Socket;
  l           : Line;
  h           : Socket;
  last_sharer : boolean;
  victim      : Line;
begin
  l := q.line;
  h := home_of(l);
  victim := l;

  for p : Socket do
    roles[p].commit := COMMIT_NONE;
    roles[p].forward := FORWARD_NONE;
    roles[p].inv := false;
    roles[p].mem_read := false;
    roles[p].mem_wb := false;
    victim_op[p] := NO_MESSAGE;
  end;

  -- Tag match
  hit := false;
  free := false;
  for w : Way do
    if ways[w].valid & ways[w].line = l then
      hit := true;
      hit_way := w;
    end;
    if !ways[w].valid & !free then
      free := true;
      free_way := w;
    end;
  end;

  if hit & ways[hit_way].owned then
    for p : Socket do
      if ways[hit_way].sharers[p] then owner := p; end;
    end;
  end;

  -- Allocation and eviction
  if !hit & (q.op = GETS | q.op = GETM) then
    if !free then
      free_way := pointer;
      victim := ways[free_way].line;
      for p : Socket do
        if ways[free_way].sharers[p] then
          if ways[free_way].owned then
            victim_op[p] := BINV_M;
            if home_of(victim) != p then victim_op[home_of(victim)] := MEM_WB; end;
          else
            victim_op[p] := BINV;
          end;
        end;
      end;
      pointer := (pointer + 1) % WAYS;
    end;
    hit_way := free_way;
    ways[hit_way].valid := true;
    ways[hit_way].line := l;
    ways[hit_way].owned := false;
    for p : Socket do ways[hit_way].sharers[p] := false; end;
  end;

  -- Actions of the request
  switch q.op
  case GETS:
    if !hit | !ways[hit_way].owned then
      roles[r].commit := COMMIT_SHARED;
      roles[h].mem_read := true;
      ways[hit_way].sharers[r] := true;
    elsif owner != r then
      roles[owner].forward := FORWARD_SHARED;
      roles[r].commit := COMMIT_SHARED;
      if h != r & h != owner then roles[h].mem_wb := true; end;
      if h = r then roles[r].mem_wb := true; end;
      ways[hit_way].owned := false;
      ways[hit_way].sharers[r] := true;
    else
      error "GetS from the owner";
    end;

  case GETM:
    if !hit | !ways[hit_way].owned then
      for p : Socket do
        if ways[hit_way].sharers[p] & p != r then roles[p].inv := true; end;
      end;
      roles[r].commit := COMMIT_MODIFIED;
      roles[h].mem_read := true;
    elsif owner != r then
      roles[owner].forward := FORWARD_MODIFIED;
      roles[r].commit := COMMIT_MODIFIED;
    else
      error "GetM from the owner";
    end;
    ways[hit_way].owned := true;
    for p : Socket do ways[hit_way].sharers[p] := (p = r); end;

  case PUTS, PUTM:
    roles[r].commit := COMMIT_PUT;
    if hit then
      if ways[hit_way].owned & owner = r & q.op = PUTS then
        error "PutS from the owner";
      end;
      if ways[hit_way].sharers[r] then
        if ways[hit_way].owned & h != r then roles[h].mem_wb := true; end;
        ways[hit_way].sharers[r] := false;
        ways[hit_way].owned := false;
        last_sharer := true;
        for p : Socket do
          if ways[hit_way].sharers[p] then last_sharer := false; end;
        end;
        if last_sharer then
          ways[hit_way].valid := false;
          undefine ways[hit_way].line;
          undefine ways[hit_way].owned;
        end;
      end;
    end;
  endswitch;

  -- Victim message first, then the line message
  for p : Socket do
    push_egress(p, victim_op[p], victim, r);
    push_egress(p, merge(roles[p]), l, r);
  end;
end;

-- ----------------------------------------------------------------------------
-- Home memory
-- ----------------------------------------------------------------------------

procedure memory_read (l : Line; r : Socket);
begin
  assert memory[l].read_count < READ_DEPTH "memory read queue overflow";
  alias m : memory[l] do
    m.reads[m.read_count].requester := r;
    if m.owed > 0 then
      m.reads[m.read_count].need := m.owed;
    else
      m.reads[m.read_count].need := 0;
    end;
    m.read_count := m.read_count + 1;
  end;
end;

procedure memory_notice (l : Line);
begin
  assert memory[l].owed < SOCKETS "too many write-backs expected";
  memory[l].owed := memory[l].owed + 1;
end;

procedure memory_arrival (l : Line; v : Value);
begin
  alias m : memory[l] do
    m.value := v;
    assert m.owed > -SOCKETS "write-back count out of range";
    m.owed := m.owed - 1;
    for i : 0 .. READ_DEPTH - 1 do
      if i < m.read_count then
        if m.reads[i].need > 0 then m.reads[i].need := m.reads[i].need - 1; end;
      end;
    end;
  end;
end;

-- Home gives up a line whose data is still on its way to it
procedure own_notice (s : Socket; l : Line);
begin
  if HOME_WAITS_FOR_OWN_DATA & home_of(l) = s then
    memory_notice(l);
  end;
end;

procedure deferred_write_back (s : Socket; l : Line; v : Value);
begin
  if HOME_WAITS_FOR_OWN_DATA & home_of(l) = s then
    memory_arrival(l, v);
  else
    write_back(s, l, v);
  end;
end;

-- ----------------------------------------------------------------------------
-- Socket cache, one hub message
-- ----------------------------------------------------------------------------

procedure cache_message (s : Socket; op : MessageOp; m : Message);
var l : Line;
begin
  l := m.line;
  alias c : sockets[s].cache[l] do

  switch op
  case CMT_S:
    if c.state = IS_COMMIT then c.state := IS_DATA;
    else error "unexpected CMT_S"; end;

  case CMT_M:
    if c.state = IM_COMMIT | c.state = SM_COMMIT then
      c.state := IM_DATA;
      undefine c.value;
    else
      error "unexpected CMT_M";
    end;

  case CMT_PUT:
    switch c.state
    case MI_COMMIT:
      write_back(s, l, c.value);
      c.state := INVALID;
      undefine c.value;
    case SI_COMMIT, II_COMMIT:
      c.state := INVALID;
      undefine c.value;
    else
      error "unexpected CMT_PUT";
    endswitch;

  case FWD_S:
    switch c.state
    case MODIFIED, MI_COMMIT:
      send_fill(m.requester, l, c.value);
      write_back(s, l, c.value);
      if c.state = MODIFIED then c.state := SHARED; else c.state := SI_COMMIT; end;
    case IM_DATA:
      c.state := IM_DATA_SHARED;
      c.forward_to := m.requester;
      own_notice(s, l);
    else
      error "unexpected FWD_S";
    endswitch;

  case FWD_M:
    switch c.state
    case MODIFIED, MI_COMMIT:
      send_fill(m.requester, l, c.value);
      if c.state = MODIFIED then c.state := INVALID; else c.state := II_COMMIT; end;
      undefine c.value;
    case IM_DATA:
      c.state := IM_DATA_INVALID;
      c.forward_to := m.requester;
    else
      error "unexpected FWD_M";
    endswitch;

  case INV, BINV:
    switch c.state
    case SHARED:
      c.state := INVALID;
      undefine c.value;
    case SM_COMMIT:
      c.state := IM_COMMIT;
      undefine c.value;
    case SI_COMMIT:
      c.state := II_COMMIT;
      undefine c.value;
    case IS_DATA:
      c.state := IS_DATA_INVALID;
    case IM_DATA_SHARED:
      c.state := IM_DATA_SHARED_INVALID;
    else
      error "unexpected invalidation";
    endswitch;

  case BINV_M:
    switch c.state
    case MODIFIED, MI_COMMIT:
      write_back(s, l, c.value);
      if c.state = MODIFIED then c.state := INVALID; else c.state := II_COMMIT; end;
      undefine c.value;
    case IM_DATA:
      c.state := IM_DATA_BACK;
      own_notice(s, l);
    else
      error "unexpected BINV_M";
    endswitch;
  endswitch;

  end;
end;

procedure consume (s : Socket);
var m : Message;
begin
  m := sockets[s].egress[0];
  for i : 0 .. EGRESS_DEPTH - 2 do
    if i + 1 < sockets[s].egress_count then
      sockets[s].egress[i] := sockets[s].egress[i + 1];
    else
      undefine sockets[s].egress[i];
    end;
  end;
  undefine sockets[s].egress[EGRESS_DEPTH - 1];
  sockets[s].egress_count := sockets[s].egress_count - 1;

  -- Memory part of the message
  if m.op = MEM_RD | m.op = CMT_S_RD | m.op = CMT_M_RD | m.op = INV_RD then
    assert home_of(m.line) = s "memory read at a socket that is not home";
    memory_read(m.line, m.requester);
  end;
  if m.op = MEM_WB | m.op = CMT_S_WB then
    assert home_of(m.line) = s "write-back notice at a socket that is not home";
    memory_notice(m.line);
  end;

  -- Cache part of the message
  switch m.op
  case CMT_S, CMT_S_RD, CMT_S_WB:
    cache_message(s, CMT_S, m);
  case CMT_M, CMT_M_RD:
    cache_message(s, CMT_M, m);
  case INV, INV_RD:
    cache_message(s, INV, m);
  case CMT_PUT, FWD_S, FWD_M, BINV, BINV_M:
    cache_message(s, m.op, m);
  case MEM_RD, MEM_WB:
  else
    error "message with no code";
  endswitch;
end;

procedure issue (s : Socket; op : RequestOp; l : Line);
begin
  alias k : sockets[s].ingress_count do
    sockets[s].ingress[k].op := op;
    sockets[s].ingress[k].line := l;
    k := k + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate
  for s : Socket do
    for l : Line do
      sockets[s].cache[l].state := INVALID;
      undefine sockets[s].cache[l].value;
      undefine sockets[s].cache[l].forward_to;
      fills[s][l].valid := false;
      undefine fills[s][l].value;
    end;
    undefine sockets[s].ingress;
    undefine sockets[s].egress;
    sockets[s].ingress_count := 0;
    sockets[s].egress_count := 0;
  end;

  for w : Way do
    ways[w].valid := false;
    undefine ways[w].line;
    undefine ways[w].owned;
    for p : Socket do ways[w].sharers[p] := false; end;
  end;
  pointer := 0;

  for l : Line do
    memory[l].value := 0;
    memory[l].owed := 0;
    undefine memory[l].reads;
    memory[l].read_count := 0;
    last[l] := 0;
    for k : 0 .. WRITE_SLOTS - 1 do
      writes[l][k].valid := false;
      undefine writes[l][k].value;
    end;
  end;
  closed := false;
end;

-- ----------------------------------------------------------------------------
-- Socket requests and stores
-- ----------------------------------------------------------------------------

ruleset s : Socket; l : Line do
  rule "GetS"
    sockets[s].cache[l].state = INVALID & idle(s)
  ==>
  begin
    issue(s, GETS, l);
    sockets[s].cache[l].state := IS_COMMIT;
  end;

  -- The second line is only read, to bound the states
  rule "GetM"
    l = 0
    & (sockets[s].cache[l].state = INVALID | sockets[s].cache[l].state = SHARED)
    & idle(s)
  ==>
  begin
    issue(s, GETM, l);
    if sockets[s].cache[l].state = INVALID then
      sockets[s].cache[l].state := IM_COMMIT;
    else
      sockets[s].cache[l].state := SM_COMMIT;
    end;
  end;

  rule "PutS"
    sockets[s].cache[l].state = SHARED & idle(s)
  ==>
  begin
    issue(s, PUTS, l);
    sockets[s].cache[l].state := SI_COMMIT;
  end;

  rule "PutM"
    sockets[s].cache[l].state = MODIFIED & idle(s)
  ==>
  begin
    issue(s, PUTM, l);
    sockets[s].cache[l].state := MI_COMMIT;
  end;
end;

ruleset s : Socket; l : Line; v : Value do
  rule "Store"
    !closed & sockets[s].cache[l].state = MODIFIED & sockets[s].cache[l].value != v
  ==>
  begin
    sockets[s].cache[l].value := v;
    last[l] := v;
  end;
end;

-- ----------------------------------------------------------------------------
-- Hub order and egress
-- ----------------------------------------------------------------------------

-- Any port may go next, since the order between ports is free
ruleset r : Socket do
  rule "Order"
    sockets[r].ingress_count > 0
    & forall p : Socket do sockets[p].egress_count <= EGRESS_DEPTH - 2 end
  ==>
  var q : Request;
  begin
    q := sockets[r].ingress[0];
    for i : 0 .. INGRESS_DEPTH - 1 do
      if i + 1 < sockets[r].ingress_count then
        sockets[r].ingress[i] := sockets[r].ingress[i + 1];
      else
        undefine sockets[r].ingress[i];
      end;
    end;
    sockets[r].ingress_count := sockets[r].ingress_count - 1;
    lookup(r, q);
  end;
end;

ruleset s : Socket do
  rule "Consume"
    sockets[s].egress_count > 0
  ==>
  begin
    consume(s);
  end;
end;

-- ----------------------------------------------------------------------------
-- Data network, any order
-- ----------------------------------------------------------------------------

-- A fill that overtakes its commit marker waits until the marker is consumed
ruleset s : Socket; l : Line do
  rule "Fill"
    fills[s][l].valid
    & sockets[s].cache[l].state != IS_COMMIT
    & sockets[s].cache[l].state != IM_COMMIT
    & sockets[s].cache[l].state != SM_COMMIT
  ==>
  var v : Value;
  begin
    v := fills[s][l].value;
    fills[s][l].valid := false;
    undefine fills[s][l].value;

    alias c : sockets[s].cache[l] do
    switch c.state
    case IS_DATA:
      c.state := SHARED;
      c.value := v;
    case IS_DATA_INVALID:
      c.state := INVALID;
    case IM_DATA:
      c.state := MODIFIED;
      c.value := v;
    case IM_DATA_SHARED:
      send_fill(c.forward_to, l, v);
      deferred_write_back(s, l, v);
      c.state := SHARED;
      c.value := v;
      undefine c.forward_to;
    case IM_DATA_SHARED_INVALID:
      send_fill(c.forward_to, l, v);
      deferred_write_back(s, l, v);
      c.state := INVALID;
      undefine c.forward_to;
    case IM_DATA_INVALID:
      send_fill(c.forward_to, l, v);
      c.state := INVALID;
      undefine c.forward_to;
    case IM_DATA_BACK:
      deferred_write_back(s, l, v);
      c.state := INVALID;
    else
      error "unexpected fill";
    endswitch;
    end;
  end;
end;

ruleset l : Line; k : 0 .. WRITE_SLOTS - 1 do
  rule "Write-back arrives"
    writes[l][k].valid
  ==>
  begin
    memory_arrival(l, writes[l][k].value);

    -- Keep the slots packed
    for i : 0 .. WRITE_SLOTS - 2 do
      if i >= k then
        writes[l][i].valid := writes[l][i + 1].valid;
        if writes[l][i + 1].valid then
          writes[l][i].value := writes[l][i + 1].value;
        else
          undefine writes[l][i].value;
        end;
      end;
    end;
    writes[l][WRITE_SLOTS - 1].valid := false;
    undefine writes[l][WRITE_SLOTS - 1].value;
  end;
end;

ruleset l : Line do
  rule "Memory serves read"
    memory[l].read_count > 0 & memory[l].reads[0].need = 0
  ==>
  begin
    alias m : memory[l] do
      send_fill(m.reads[0].requester, l, m.value);
      for i : 0 .. READ_DEPTH - 2 do
        if i + 1 < m.read_count then
          m.reads[i] := m.reads[i + 1];
        else
          undefine m.reads[i];
        end;
      end;
      undefine m.reads[READ_DEPTH - 1];
      m.read_count := m.read_count - 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

function quiet () : boolean;
begin
  for s : Socket do
    if sockets[s].ingress_count > 0 | sockets[s].egress_count > 0 then return false; end;
    for l : Line do
      if fills[s][l].valid then return false; end;
      if !(sockets[s].cache[l].state = INVALID | sockets[s].cache[l].state = SHARED
           | sockets[s].cache[l].state = MODIFIED) then return false; end;
    end;
  end;
  for l : Line do
    if memory[l].read_count > 0 | writes[l][0].valid then return false; end;
  end;
  return true;
end;

invariant "single writer"
  forall l : Line do
    forall s : Socket do
      forall t : Socket do
        s = t | !(sockets[s].cache[l].state = MODIFIED & sockets[t].cache[l].state = MODIFIED)
      end
    end
  end;

invariant "writer excludes live readers"
  forall l : Line do
    forall s : Socket do
      forall t : Socket do
        s = t | sockets[s].cache[l].state != MODIFIED
        | !readable(sockets[t].cache[l].state) | revoke_pending(t, l)
      end
    end
  end;

invariant "owner holds the last written value"
  forall l : Line do
    forall s : Socket do
      (sockets[s].cache[l].state != MODIFIED & sockets[s].cache[l].state != MI_COMMIT)
      | sockets[s].cache[l].value = last[l]
    end
  end;

invariant "reader gets the last written value"
  forall l : Line do
    forall s : Socket do
      !readable(sockets[s].cache[l].state) | revoke_pending(s, l)
      | sockets[s].cache[l].value = last[l]
    end
  end;

invariant "directory agrees with the sockets when quiet"
  !quiet() |
  forall l : Line do
    forall s : Socket do
      (exists w : Way do
        ways[w].valid & ways[w].line = l & ways[w].sharers[s]
        & (ways[w].owned = (sockets[s].cache[l].state = MODIFIED))
      end)
      = (sockets[s].cache[l].state != INVALID)
    end
  end;

invariant "memory holds the last written value when quiet and not owned"
  !quiet() |
  forall l : Line do
    (exists s : Socket do sockets[s].cache[l].state = MODIFIED end)
    | memory[l].value = last[l]
  end;


-- ----------------------------------------------------------------------------
-- Deadlock: once requests stop, every transaction must complete
-- ----------------------------------------------------------------------------

rule "Stop requests"
  !closed
==>
begin
  closed := true;
end;

rule "Resume requests"
  closed & quiet()
==>
begin
  closed := false;
end;
