-- ============================================================================
-- ccr_bank_pipe.m : one bank's pipeline, cycle by cycle
-- ============================================================================

-- Slot 0 holds a reduce chunk that ranks 0 and 1 contribute and port 1
-- receives. Slot 1 holds a shard that rank 1 sends and port 0 receives.
-- Reduce row i holds flit i. Shard row k holds flits 2k (low half) and 2k+1
-- (high half). Row r lies in SRAM r mod 2 at address slot. One rule is one
-- clock edge, and every register loads from the copy o of the state before it.

const
  PORTS       : 2;
  SLOTS       : 2;
  ROWS        : 2;
  FLITS       : 3;
  ROUNDS      : 4;
  VERSIONS    : 4;
  REDUCE_SLOT : 0;
  GATHER_SLOT : 1;
  TRAILER     : 4;

type
  port_t     : 0..PORTS-1;
  position_t : 0..PORTS-1;
  count_t    : 0..PORTS;
  slot_t     : 0..SLOTS-1;
  sram_t     : 0..1;
  half_t     : 0..1;
  row_t      : 0..ROWS-1;
  flit_t     : 0..FLITS-1;
  place_t    : 0..2 * ROWS - 1;
  length_t   : 0..FLITS;
  wanted_t   : 0..TRAILER;
  version_t  : 0..VERSIONS-1;
  round_t    : 0..ROUNDS-1;

  -- index: the flit index, which for a reduce chunk is also its row
  request_t : record
    valid    : boolean;
    slot     : slot_t;
    index    : flit_t;
    last     : boolean;
    round    : round_t;
    eligible : boolean;
  end;

  -- grant register and read stage; value is the version the grant will write
  grant_t : record
    valid       : boolean;
    port        : port_t;
    slot        : slot_t;
    index       : flit_t;
    last        : boolean;
    owner_first : boolean;
    final       : boolean;
    value       : version_t;
  end;

  stage_t : record
    valid : boolean;
    index : row_t;
    last  : boolean;
    final : boolean;
    value : version_t;
  end;

  -- A lane row with the halves that carry flits. Row TRAILER is the trailer.
  -- last: the higher half carried is the chunk's last flit. flit: the flit
  -- that each half really holds.
  lane_t : record
    valid : boolean;
    slot  : slot_t;
    row   : wanted_t;
    half  : array [half_t] of boolean;
    value : array [half_t] of version_t;
    flit  : array [half_t] of place_t;
    last  : boolean;
  end;

  -- a pull names a flit; the bank's register holds it with its verdict
  pull_t : record
    valid : boolean;
    flit  : wanted_t;
  end;

  verdict_t : record
    valid : boolean;
    slot  : slot_t;
    row   : wanted_t;
    half  : array [half_t] of boolean;
    last  : boolean;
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
    written     : length_t;
    closed      : boolean;
    length      : length_t;
  end;

  egress_state_t : enum { IDLE, SERVING, DONE };

  -- one-row receive window
  egress_t : record
    state     : egress_state_t;
    flit      : wanted_t;
    held      : array [half_t] of boolean;
    value     : array [half_t] of version_t;
    end_known : boolean;
    end_flit  : flit_t;
  end;

  source_t : record
    round : round_t;
    item  : 0..1;
    index : flit_t;
  end;

  bank_t : record
    request : array [port_t] of request_t;
    pointer : port_t;
    grant   : grant_t;
    read    : grant_t;
    operand : stage_t;
    add     : stage_t;
    round   : stage_t;
    last_wb : stage_t;
    pull    : array [port_t] of pull_t;
    verdict : array [port_t] of verdict_t;
    answer  : array [sram_t] of verdict_t;
    rdata   : array [sram_t] of array [half_t] of version_t;
    rflit   : array [sram_t] of array [half_t] of place_t;
    pull_rr : array [sram_t] of port_t;
    lane    : array [sram_t] of lane_t;
    slot    : array [slot_t] of slot_state_t;
    mem     : array [sram_t] of array [slot_t] of array [half_t] of version_t;
    mflit   : array [sram_t] of array [slot_t] of array [half_t] of place_t;
    egress  : array [port_t] of egress_t;
    source  : array [port_t] of source_t;
    ghost   : array [slot_t] of array [flit_t] of version_t;
    summed  : array [row_t] of count_t;
  end;

var
  b : bank_t;


-- ============================================================================
-- Sources
-- ============================================================================

-- Rank 0 sends one reduce chunk a round. Rank 1 sends a reduce chunk and a
-- shard, the shard first in odd rounds. Reduce chunks have two flits in
-- rounds 0 and 1 and one in rounds 2 and 3, shards three flits in even rounds
-- and two in odd rounds.
function source_slot(p : port_t; s : source_t) : slot_t;
begin
  if p = 1 & ((s.item = 1) = (s.round % 2 = 0)) then
    return GATHER_SLOT;
  else
    return REDUCE_SLOT;
  end;
end;

function chunk_length(slot : slot_t; round : round_t) : length_t;
begin
  if slot = REDUCE_SLOT then
    if round < 2 then return 2; else return 1; end;
  else
    if round % 2 = 0 then return 3; else return 2; end;
  end;
end;

function source_flit(p : port_t; s : source_t) : request_t;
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
-- Rows, slots and egress ports
-- ============================================================================

function row_of(slot : slot_t; flit : wanted_t) : wanted_t;
begin
  if slot = GATHER_SLOT & flit < FLITS then
    return flit / 2;
  else
    return flit;
  end;
end;

function half_of(slot : slot_t; flit : wanted_t) : half_t;
begin
  if slot = GATHER_SLOT & flit < FLITS then
    return flit % 2;
  else
    return 0;
  end;
end;

function row_flit(slot : slot_t; row : wanted_t; x : half_t) : place_t;
begin
  if slot = GATHER_SLOT then
    return 2 * row + x;
  else
    return row;
  end;
end;

function sram_of(row : wanted_t) : sram_t;
begin
  return row % 2;
end;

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

-- Verdict of a pull of one flit from the slot table of the cycle. The answer
-- carries every half of the row written so far.
function judge(s : slot_t; flit : wanted_t; t : slot_state_t) : verdict_t;
var v : verdict_t; row : wanted_t; top : length_t;
begin
  undefine v;
  v.valid := false;
  if !t.busy then
    return v;
  end;
  row := row_of(s, flit);
  if flit = TRAILER then
    if s = REDUCE_SLOT & t.final & t.closed & t.written = t.length then
      v.valid := true;
      v.half[0] := false;
      v.half[1] := false;
      v.last := true;
    end;
  elsif flit < t.written then
    v.valid := true;
    if s = GATHER_SLOT then
      v.half[0] := 2 * row < t.written;
      v.half[1] := 2 * row + 1 < t.written;
      if v.half[1] then top := 2 * row + 1; else top := 2 * row; end;
    else
      v.half[0] := true;
      v.half[1] := false;
      top := row;
    end;
    v.last := t.closed & top + 1 = t.length;
  end;
  if v.valid then
    v.slot := s;
    v.row := row;
  end;
  return v;
end;

function next_version(v : version_t) : version_t;
begin
  return (v + 1) % VERSIONS;
end;


-- ============================================================================
-- Admission
-- ============================================================================

-- The window holds the rows of the reduce grants at the two previous edges,
-- so it ages every cycle whether or not a cycle grants. Shard flits are never
-- held by it.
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
    if r.slot = GATHER_SLOT & o.add.valid
       & o.add.index = sram_of(row_of(GATHER_SLOT, r.index)) then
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
    b.verdict[p].valid := false;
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
  for k : sram_t do
    b.answer[k].valid := false;
    b.lane[k].valid := false;
    b.pull_rr[k] := 0;
    for s : slot_t do
      for h : half_t do
        b.mem[k][s][h] := 0;
        b.mflit[k][s][h] := row_flit(s, k, h);
      end;
    end;
  end;
  for i : row_t do
    b.summed[i] := 0;
  end;
  for s : slot_t do
    b.slot[s].busy := false;
    for i : flit_t do
      b.ghost[s][i] := 0;
    end;
  end;
end;


-- ============================================================================
-- Clock edge
-- ============================================================================

-- arrive: the link offers its next flit to an empty request register.
-- accept: the egress port has a credit.
ruleset arrive0 : boolean; arrive1 : boolean; accept0 : boolean; accept1 : boolean do
rule "clock"
  (accept0 -> b.egress[0].state = SERVING) & (accept1 -> b.egress[1].state = SERVING)
==>
var
  o           : bank_t;
  arrive      : array [port_t] of boolean;
  accept      : array [port_t] of boolean;
  granted     : boolean;
  winner      : port_t;
  r           : request_t;
  g           : grant_t;
  wt          : array [sram_t] of lane_t;
  operand     : version_t;
  reduce_read : boolean;
  result_due  : boolean;
  picked      : boolean;
  q           : port_t;
  f           : wanted_t;
  row         : wanted_t;
  h           : half_t;
  have        : boolean;
  next        : wanted_t;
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

  -- done from egress frees the slot
  for p : port_t do
    if o.egress[p].state = DONE then
      alias s : b.slot[served_slot(p)] do
        if !s.busy | !offered(p, o.slot[served_slot(p)]) then
          error "done for a slot that does not serve the port";
        end;
        if !s.closed | s.written != s.length then
          error "slot freed before its flits were written";
        end;
        undefine s;
        s.busy := false;
      end;
      undefine b.egress[p];
      b.egress[p].state := IDLE;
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
        error "flit from a rank that does not own the slot";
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

  -- SRAM writes: a shard half from the grant stage, a write-back from the
  -- round stage. Each is loaded into its SRAM's lane as the write-through.
  for k : sram_t do
    undefine wt[k];
    wt[k].valid := false;
  end;
  if o.grant.valid & o.grant.slot = GATHER_SLOT then
    row := row_of(GATHER_SLOT, o.grant.index);
    h := half_of(GATHER_SLOT, o.grant.index);
    alias w : wt[sram_of(row)] do
      b.mem[sram_of(row)][GATHER_SLOT][h] := o.grant.value;
      b.mflit[sram_of(row)][GATHER_SLOT][h] := o.grant.index;
      b.slot[GATHER_SLOT].written := b.slot[GATHER_SLOT].written + 1;
      if o.grant.index + 1 != b.slot[GATHER_SLOT].written then
        error "shard flits written out of order";
      end;
      w.valid := true;
      w.slot := GATHER_SLOT;
      w.row := row;
      w.half[h] := true;
      w.half[1 - h] := false;
      w.value[h] := o.grant.value;
      w.flit[h] := o.grant.index;
      w.last := o.grant.last;
    end;
  end;
  undefine b.last_wb;
  b.last_wb.valid := false;
  if o.round.valid then
    if o.grant.valid & o.grant.slot = GATHER_SLOT
       & sram_of(row_of(GATHER_SLOT, o.grant.index)) = o.round.index then
      error "shard write and write-back on one SRAM write port";
    end;
    for x : half_t do
      b.mem[o.round.index][REDUCE_SLOT][x] := o.round.value;
      b.mflit[o.round.index][REDUCE_SLOT][x] := o.round.index;
    end;
    b.last_wb := o.round;
    if o.round.final then
      b.slot[REDUCE_SLOT].written := b.slot[REDUCE_SLOT].written + 1;
      alias w : wt[o.round.index] do
        w.valid := true;
        w.slot := REDUCE_SLOT;
        w.row := o.round.index;
        w.half[0] := true;
        w.half[1] := false;
        w.value[0] := o.round.value;
        w.flit[0] := o.round.index;
        w.last := o.round.last;
      end;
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
      elsif o.last_wb.valid & o.last_wb.index = o.read.index then
        operand := o.last_wb.value;
      else
        operand := o.rdata[o.read.index][0];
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

  -- pulls: the bank registers each port's pull with its verdict
  for p : port_t do
    undefine b.verdict[p];
    b.verdict[p].valid := false;
    if o.pull[p].valid then
      b.verdict[p] := judge(served_slot(p), o.pull[p].flit, o.slot[served_slot(p)]);
    end;
  end;

  -- SRAM reads: the reduce read has the port, pulls take what is left. A
  -- trailer answer needs no read. No pull is picked for the edge at which a
  -- result row is written to its SRAM.
  for k : sram_t do
    undefine b.rdata[k];
    undefine b.rflit[k];
    undefine b.answer[k];
    b.answer[k].valid := false;
    reduce_read := o.grant.valid & o.grant.slot = REDUCE_SLOT & o.grant.index = k
                   & !o.grant.owner_first;
    result_due := o.add.valid & o.add.final & o.add.index = k;
    if reduce_read then
      b.rdata[k][0] := o.mem[k][REDUCE_SLOT][0];
    end;
    picked := false;
    for i : port_t do
      q := (o.pull_rr[k] + i) % PORTS;
      alias x : o.verdict[q] do
        if !picked & x.valid & !result_due & o.slot[x.slot].busy
           & ((x.row < TRAILER & sram_of(x.row) = k & !reduce_read)
              | (x.row = TRAILER & k = 0)) then
          picked := true;
          b.pull_rr[k] := 1 - q;
          b.answer[k] := x;
          if x.row < TRAILER then
            b.rdata[k] := o.mem[k][x.slot];
            b.rflit[k] := o.mflit[k][x.slot];
          end;
        end;
      end;
    end;
  end;

  -- lanes: write-through first, then a pull answer, else empty
  for k : sram_t do
    if wt[k].valid then
      b.lane[k] := wt[k];
    elsif o.answer[k].valid then
      alias a : o.answer[k] do alias l : b.lane[k] do
        undefine l;
        l.valid := true;
        l.slot := a.slot;
        l.row := a.row;
        l.half := a.half;
        l.last := a.last;
        for x : half_t do
          if a.half[x] then
            l.value[x] := o.rdata[k][x];
            l.flit[x] := o.rflit[k][x];
          end;
        end;
      end; end;
    else
      undefine b.lane[k];
      b.lane[k].valid := false;
    end;
  end;

  -- egress ports: take the expected flit from a lane or the window, or
  -- choose a slot
  for p : port_t do
    alias e : b.egress[p] do alias oe : o.egress[p] do
      if oe.state = SERVING then
        f := oe.flit;
        row := row_of(served_slot(p), f);
        h := half_of(served_slot(p), f);

        -- lanes of the slot fill the window for the expected row
        if f < TRAILER then
          for k : sram_t do
            alias l : o.lane[k] do
              if l.valid & l.slot = served_slot(p) & l.row = row then
                if l.last then
                  e.end_known := true;
                  if l.half[1] then
                    e.end_flit := 2 * l.row + 1;
                  elsif served_slot(p) = GATHER_SLOT then
                    e.end_flit := 2 * l.row;
                  else
                    e.end_flit := l.row;
                  end;
                end;
                for x : half_t do
                  if l.half[x] then
                    if l.flit[x] != row_flit(served_slot(p), row, x) then
                      error "lane half carries another flit than it names";
                    end;
                    e.held[x] := true;
                    e.value[x] := l.value[x];
                  end;
                end;
              end;
            end;
          end;
          have := e.held[h];
        else
          have := exists k : sram_t do
                    o.lane[k].valid & o.lane[k].slot = REDUCE_SLOT & o.lane[k].row = TRAILER
                  endexists;
        end;

        if accept[p] & have then
          if f < TRAILER then
            if e.value[h] != o.ghost[served_slot(p)][f] then
              error "egress sent a flit that is not the last written value";
            end;
            if f >= o.slot[served_slot(p)].written then
              error "egress sent a flit before it was written";
            end;
          elsif o.slot[REDUCE_SLOT].count != PORTS then
            error "trailer before every rank arrived";
          end;

          -- the slot ends with the flit that carries last
          if f = TRAILER | (served_slot(p) = GATHER_SLOT & e.end_known & f = e.end_flit) then
            if !o.slot[served_slot(p)].closed | e.end_flit + 1 != o.slot[served_slot(p)].length then
              error "egress port ended the slot before its last flit";
            end;
            undefine e;
            e.state := DONE;
          else
            if e.end_known & f = e.end_flit then
              next := TRAILER;
            else
              next := f + 1;
            end;
            e.flit := next;
            if row_of(served_slot(p), next) != row then
              for x : half_t do
                e.held[x] := false;
                undefine e.value[x];
              end;
            end;
          end;
        end;
      elsif oe.state = IDLE & offered(p, o.slot[served_slot(p)]) then
        e.state := SERVING;
        e.flit := 0;
        e.end_known := false;
        for x : half_t do e.held[x] := false; end;
      end;
    end; end;

    -- the port pulls its expected flit until it holds it
    undefine b.pull[p];
    b.pull[p].valid := false;
    if b.egress[p].state = SERVING then
      f := b.egress[p].flit;
      if f = TRAILER | !b.egress[p].held[half_of(served_slot(p), f)] then
        b.pull[p].valid := true;
        b.pull[p].flit := f;
      end;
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
        t := source_flit(p, o.source[p]);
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
