-- ============================================================================
-- ccr_bank_pipe.m : one bank's pipeline, cycle by cycle
-- ============================================================================

-- Slot 0 holds a reduce chunk that ranks 0 and 1 contribute and port 1
-- receives. Slot 1 holds a shard that rank 1 sends and port 0 receives. Row
-- {slot, index} lies in SRAM index at address slot. One rule is one clock
-- edge, and every register loads from the copy o of the state before it.

const
  PORTS       : 2;
  SLOTS       : 2;
  ROWS        : 2;
  ROUNDS      : 4;
  VERSIONS    : 4;
  REDUCE_SLOT : 0;
  GATHER_SLOT : 1;

type
  port_t     : 0..PORTS-1;
  position_t : 0..PORTS-1;
  count_t    : 0..PORTS;
  slot_t     : 0..SLOTS-1;
  index_t    : 0..ROWS-1;
  rows_t     : 0..ROWS;
  version_t  : 0..VERSIONS-1;
  round_t    : 0..ROUNDS-1;

  request_t : record
    valid    : boolean;
    slot     : slot_t;
    index    : index_t;
    last     : boolean;
    round    : round_t;
    eligible : boolean;
  end;

  -- grant register and read stage; value is the version the grant will write
  grant_t : record
    valid       : boolean;
    port        : port_t;
    slot        : slot_t;
    index       : index_t;
    last        : boolean;
    owner_first : boolean;
    final       : boolean;
    value       : version_t;
  end;

  stage_t : record
    valid : boolean;
    index : index_t;
    last  : boolean;
    final : boolean;
    value : version_t;
  end;

  -- row ROWS on a lane or in a pull is the trailer
  lane_t : record
    valid : boolean;
    slot  : slot_t;
    row   : rows_t;
    last  : boolean;
    value : version_t;
  end;

  pull_t : record
    valid : boolean;
    row   : rows_t;
  end;

  slot_state_t : record
    busy        : boolean;
    round       : round_t;
    owner_valid : boolean;
    owner       : port_t;
    owner_first : boolean;
    map         : array [port_t] of boolean;
    order       : array [position_t] of port_t;
    count       : count_t;
    final       : boolean;
    written     : rows_t;
    closed      : boolean;
    length      : rows_t;
  end;

  egress_state_t : enum { IDLE, SERVING, DONE };

  egress_t : record
    state : egress_state_t;
    row   : rows_t;
  end;

  source_t : record
    round : round_t;
    item  : 0..1;
    index : index_t;
  end;

  bank_t : record
    request : array [port_t] of request_t;
    pointer : port_t;
    grant   : grant_t;
    read    : grant_t;
    operand : stage_t;
    add     : stage_t;
    round   : stage_t;
    last_wb : lane_t;
    rdata   : array [index_t] of version_t;
    answer  : array [index_t] of lane_t;
    pull    : array [port_t] of pull_t;
    pull_rr : array [index_t] of port_t;
    lane    : array [index_t] of lane_t;
    slot    : array [slot_t] of slot_state_t;
    mem     : array [index_t] of array [slot_t] of version_t;
    egress  : array [port_t] of egress_t;
    source  : array [port_t] of source_t;
    ghost   : array [slot_t] of array [index_t] of version_t;
    summed  : array [index_t] of count_t;
  end;

var
  b : bank_t;


-- ============================================================================
-- Sources
-- ============================================================================

-- Rank 0 sends one reduce chunk a round. Rank 1 sends a reduce chunk and a
-- shard, the shard first in odd rounds. Reduce chunks have two rows in rounds
-- 0 and 1 and one row in rounds 2 and 3, shards two rows in even rounds.
function source_slot(p : port_t; s : source_t) : slot_t;
begin
  if p = 1 & ((s.item = 1) = (s.round % 2 = 0)) then
    return GATHER_SLOT;
  else
    return REDUCE_SLOT;
  end;
end;

function chunk_length(slot : slot_t; round : round_t) : rows_t;
begin
  if slot = REDUCE_SLOT then
    if round < 2 then return 2; else return 1; end;
  else
    if round % 2 = 0 then return 2; else return 1; end;
  end;
end;

function source_row(p : port_t; s : source_t) : request_t;
var r : request_t;
begin
  undefine r;
  r.valid := true;
  r.slot := source_slot(p, s);
  r.index := s.index;
  r.last := s.index = chunk_length(r.slot, s.round) - 1;
  r.round := s.round;
  return r;
end;

procedure advance(p : port_t; var s : source_t);
begin
  if s.index + 1 < chunk_length(source_slot(p, s), s.round) then
    s.index := s.index + 1;
  else
    s.index := 0;
    if p = 1 & s.item = 0 then
      s.item := 1;
    else
      s.item := 0;
      s.round := (s.round + 1) % ROUNDS;
    end;
  end;
end;


-- ============================================================================
-- Slots and egress ports
-- ============================================================================

function eligible(p : port_t; r : request_t; s : slot_state_t) : boolean;
begin
  if r.index != 0 | !s.busy then
    return true;
  elsif r.slot = GATHER_SLOT then
    return false;
  else
    return !s.owner_valid & !s.map[p] & !s.final;
  end;
end;

function served_slot(q : port_t) : slot_t;
begin
  if q = 0 then
    return GATHER_SLOT;
  else
    return REDUCE_SLOT;
  end;
end;

function offered(q : port_t; s : slot_state_t) : boolean;
begin
  if !s.busy then
    return false;
  elsif q = 0 then
    return !s.map[0];
  else
    return s.final;
  end;
end;

function readable(s : slot_t; row : rows_t; t : slot_state_t) : boolean;
begin
  if !t.busy then
    return false;
  elsif row < ROWS then
    return row < t.written;
  else
    return s = REDUCE_SLOT & t.final & t.closed & t.written = t.length;
  end;
end;

function next_version(v : version_t) : version_t;
begin
  return (v + 1) % VERSIONS;
end;


-- ============================================================================
-- Admission
-- ============================================================================

-- The window is the rows of the reduce grants in the grant and read stages,
-- so it holds the two previous cycles whether or not they granted.
function masked(p : port_t; var o : bank_t) : boolean;
begin
  alias r : o.request[p] do
    if !r.valid then
      return true;
    end;
    if !r.eligible then
      return true;
    end;
    if r.slot = REDUCE_SLOT then
      if o.grant.valid & o.grant.slot = REDUCE_SLOT & o.grant.index = r.index then
        return true;
      end;
      if o.read.valid & o.read.index = r.index then
        return true;
      end;
    end;
    if r.index = 0 & o.grant.valid & o.grant.index = 0 & o.grant.slot = r.slot then
      return true;
    end;
    if r.slot = GATHER_SLOT & o.add.valid & o.add.index = r.index then
      return true;
    end;
    return false;
  end;
end;


-- ============================================================================
-- Start
-- ============================================================================

startstate "reset"
  undefine b;
  for p : port_t do
    b.request[p].valid := false;
    b.pull[p].valid := false;
    b.egress[p].state := IDLE;
    b.source[p].round := 0;
    b.source[p].item := 0;
    b.source[p].index := 0;
  end;
  b.pointer := 0;
  b.grant.valid := false;
  b.read.valid := false;
  b.operand.valid := false;
  b.add.valid := false;
  b.round.valid := false;
  b.last_wb.valid := false;
  for k : index_t do
    b.answer[k].valid := false;
    b.lane[k].valid := false;
    b.pull_rr[k] := 0;
    b.summed[k] := 0;
    for s : slot_t do
      b.mem[k][s] := 0;
      b.ghost[s][k] := 0;
    end;
  end;
  for s : slot_t do
    b.slot[s].busy := false;
  end;
end;


-- ============================================================================
-- Clock edge
-- ============================================================================

-- arrive: the link offers its next flit to an empty request register.
-- accept: the egress port has a credit for a matching lane.
ruleset arrive0 : boolean; arrive1 : boolean; accept0 : boolean; accept1 : boolean do
rule "clock"
  true
==>
var
  o           : bank_t;
  arrive      : array [port_t] of boolean;
  accept      : array [port_t] of boolean;
  granted     : boolean;
  winner      : port_t;
  r           : request_t;
  g           : grant_t;
  wt          : array [index_t] of lane_t;
  operand     : version_t;
  reduce_read : boolean;
  picked      : boolean;
  q           : port_t;
  row         : rows_t;
begin
  o := b;
  arrive[0] := arrive0;
  arrive[1] := arrive1;
  accept[0] := accept0;
  accept[1] := accept1;

  -- round-robin pick
  granted := false;
  undefine winner;
  if !masked(o.pointer, o) then
    granted := true;
    winner := o.pointer;
  elsif !masked(1 - o.pointer, o) then
    granted := true;
    winner := 1 - o.pointer;
  end;

  -- done from egress frees or marks the slot
  for p : port_t do
    if o.egress[p].state = DONE then
      alias s : b.slot[served_slot(p)] do
        if !s.busy | !offered(p, o.slot[served_slot(p)]) then
          error "done for a slot that does not serve the port";
        end;
        if !s.closed | s.written != s.length then
          error "slot freed before its rows were written";
        end;
        undefine s;
        s.busy := false;
      end;
      b.egress[p].state := IDLE;
      undefine b.egress[p].row;
    end;
  end;

  -- grant: slot table, ownership and sum order
  undefine g;
  g.valid := false;
  if granted then
    r := o.request[winner];
    if o.grant.valid & o.grant.port = winner then
      error "port granted in two consecutive cycles";
    end;
    g.valid := true;
    g.port := winner;
    g.slot := r.slot;
    g.index := r.index;
    g.last := r.last;
    g.owner_first := false;
    g.final := false;
    alias s : b.slot[r.slot] do
      if r.index = 0 then
        if !o.slot[r.slot].busy then
          undefine s;
          s.busy := true;
          s.round := r.round;
          s.count := 0;
          s.written := 0;
          s.final := false;
          s.closed := false;
          s.owner_first := true;
          for p : port_t do s.map[p] := false; end;
        elsif r.slot = GATHER_SLOT then
          error "shard claimed a busy slot";
        elsif o.slot[r.slot].owner_valid | o.slot[r.slot].map[winner] | o.slot[r.slot].final then
          error "first flit joined a slot that is owned or complete";
        elsif o.slot[r.slot].round != r.round then
          error "contribution joined a slot of another collective";
        else
          s.owner_first := false;
        end;
        s.owner_valid := true;
        s.owner := winner;
        if r.slot = REDUCE_SLOT then
          s.order[s.count] := winner;
          s.count := s.count + 1;
          s.map[winner] := true;
          s.final := forall p : port_t do s.map[p] endforall;
        end;
      elsif !o.slot[r.slot].busy | !o.slot[r.slot].owner_valid | o.slot[r.slot].owner != winner then
        error "row from a rank that does not own the slot";
      end;

      if r.slot = REDUCE_SLOT then
        g.final := s.final;
        g.owner_first := s.owner_first;
        if g.owner_first then
          b.summed[r.index] := 1;
        elsif o.summed[r.index] != s.count - 1 then
          error "row summed out of acceptance order";
        elsif s.order[o.summed[r.index]] != winner then
          error "row summed out of acceptance order";
        else
          b.summed[r.index] := o.summed[r.index] + 1;
        end;
      end;

      if r.last then
        s.owner_valid := false;
        undefine s.owner;
        undefine s.owner_first;
        if r.slot = GATHER_SLOT | s.final then
          s.closed := true;
          s.length := r.index + 1;
        end;
      end;
    end;
    g.value := next_version(o.ghost[r.slot][r.index]);
    b.ghost[r.slot][r.index] := g.value;
    b.pointer := 1 - winner;
  end;
  b.grant := g;

  -- SRAM writes: shard from the grant stage, write-back from the round stage
  for k : index_t do
    undefine wt[k];
    wt[k].valid := false;
  end;
  if o.grant.valid & o.grant.slot = GATHER_SLOT then
    b.mem[o.grant.index][GATHER_SLOT] := o.grant.value;
    b.slot[GATHER_SLOT].written := b.slot[GATHER_SLOT].written + 1;
    wt[o.grant.index].valid := true;
    wt[o.grant.index].slot := GATHER_SLOT;
    wt[o.grant.index].row := o.grant.index;
    wt[o.grant.index].last := o.grant.last;
    wt[o.grant.index].value := o.grant.value;
  end;
  undefine b.last_wb;
  b.last_wb.valid := false;
  if o.round.valid then
    if o.grant.valid & o.grant.slot = GATHER_SLOT & o.grant.index = o.round.index then
      error "shard write and write-back on one SRAM write port";
    end;
    b.mem[o.round.index][REDUCE_SLOT] := o.round.value;
    b.last_wb.valid := true;
    b.last_wb.slot := REDUCE_SLOT;
    b.last_wb.row := o.round.index;
    b.last_wb.value := o.round.value;
    if o.round.final then
      b.slot[REDUCE_SLOT].written := b.slot[REDUCE_SLOT].written + 1;
      wt[o.round.index].valid := true;
      wt[o.round.index].slot := REDUCE_SLOT;
      wt[o.round.index].row := o.round.index;
      wt[o.round.index].last := o.round.last;
      wt[o.round.index].value := o.round.value;
    end;
  end;

  -- reduce stages, with forwarding into the operand register
  undefine b.read;
  b.read.valid := false;
  if o.grant.valid & o.grant.slot = REDUCE_SLOT then
    b.read := o.grant;
  end;
  undefine b.operand;
  b.operand.valid := false;
  if o.read.valid then
    if !o.read.owner_first then
      if o.round.valid & o.round.index = o.read.index then
        operand := o.round.value;
      elsif o.last_wb.valid & o.last_wb.row = o.read.index then
        operand := o.last_wb.value;
      else
        operand := o.rdata[o.read.index];
      end;
      if next_version(operand) != o.read.value then
        error "operand is not the last written value";
      end;
    end;
    b.operand.valid := true;
    b.operand.index := o.read.index;
    b.operand.last := o.read.last;
    b.operand.final := o.read.final;
    b.operand.value := o.read.value;
  end;
  b.add := o.operand;
  b.round := o.add;

  -- SRAM reads: the reduce read has the port, pulls take what is left. A
  -- trailer answer needs no read and uses lane 0.
  for k : index_t do
    undefine b.rdata[k];
    undefine b.answer[k];
    b.answer[k].valid := false;
    reduce_read := o.grant.valid & o.grant.slot = REDUCE_SLOT & o.grant.index = k
                   & !o.grant.owner_first;
    if reduce_read then
      b.rdata[k] := o.mem[k][REDUCE_SLOT];
    end;
    picked := false;
    for i : port_t do
      q := (o.pull_rr[k] + i) % PORTS;
      if !picked & o.pull[q].valid then
        row := o.pull[q].row;
        if ((row = k & !reduce_read) | (row = ROWS & k = 0))
           & readable(served_slot(q), row, o.slot[served_slot(q)]) then
          picked := true;
          b.pull_rr[k] := 1 - q;
          b.answer[k].valid := true;
          b.answer[k].slot := served_slot(q);
          b.answer[k].row := row;
          alias t : o.slot[served_slot(q)] do
            b.answer[k].last := row = ROWS | (t.closed & row + 1 = t.length);
          end;
          if row < ROWS then
            b.rdata[k] := o.mem[k][served_slot(q)];
          end;
        end;
      end;
    end;
  end;

  -- lanes: write-through first, then a pull answer, else empty
  for k : index_t do
    if wt[k].valid then
      b.lane[k] := wt[k];
    elsif o.answer[k].valid then
      b.lane[k] := o.answer[k];
      if o.answer[k].row < ROWS then
        b.lane[k].value := o.rdata[k];
      end;
    else
      undefine b.lane[k];
      b.lane[k].valid := false;
    end;
  end;

  -- egress ports: take the expected row, or choose a slot
  for p : port_t do
    alias e : b.egress[p] do
      if o.egress[p].state = SERVING then
        for k : index_t do
          alias l : o.lane[k] do
            if accept[p] & l.valid & l.slot = served_slot(p) & l.row = o.egress[p].row then
              if l.row < ROWS then
                if l.value != o.ghost[l.slot][l.row] then
                  error "egress took a row that is not the last written value";
                end;
              elsif o.slot[REDUCE_SLOT].count != PORTS then
                error "trailer before every rank arrived";
              end;
              if l.row = ROWS | (p = 0 & l.last) then
                e.state := DONE;
              elsif l.last then
                e.row := ROWS;
              else
                e.row := l.row + 1;
              end;
            end;
          end;
        end;
      elsif o.egress[p].state = IDLE & offered(p, o.slot[served_slot(p)]) then
        e.state := SERVING;
        e.row := 0;
      end;
    end;
    undefine b.pull[p];
    b.pull[p].valid := o.egress[p].state = SERVING;
    if b.pull[p].valid then
      b.pull[p].row := o.egress[p].row;
    end;
  end;

  -- request registers: load from the link when empty, else refresh eligibility
  for p : port_t do
    alias t : b.request[p] do
      if granted & winner = p then
        undefine t;
        t.valid := false;
      elsif o.request[p].valid then
        t.eligible := eligible(p, t, o.slot[t.slot]);
      elsif arrive[p] then
        t := source_row(p, o.source[p]);
        t.eligible := eligible(p, t, o.slot[t.slot]);
        advance(p, b.source[p]);
      end;
    end;
  end;
end;
end;


-- ============================================================================
-- Properties
-- ============================================================================

invariant "a final slot has every rank"
  b.slot[REDUCE_SLOT].busy & b.slot[REDUCE_SLOT].final -> b.slot[REDUCE_SLOT].count = PORTS;

liveness "the bank can drain"
  forall p : port_t do
    !b.request[p].valid & b.egress[p].state = IDLE & b.source[p].item = 0
    & b.source[p].index = 0
  endforall
  & !b.grant.valid & !b.read.valid & !b.operand.valid & !b.add.valid & !b.round.valid
  & forall s : slot_t do !b.slot[s].busy endforall;
