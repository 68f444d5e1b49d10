-- ============================================================================
-- ccr_slot.m : slot protocol, table writes and egress order, cycle by cycle
-- ============================================================================

const
  RANKS    : 2;
  SLOTS    : 3;
  GROUPS   : 2;
  ROWS     : 2;
  IG_DEPTH : 1;

  -- Ranks that share groups send their collectives in one common order.
  -- Set false to see the deadlock of two groups in crossed orders.
  COMMON_ORDER : true;

  -- Egress ports take slots in the order in which they became ready. Set
  -- true to order them by claim instead, which deadlocks a shared rank.
  CLAIM_ORDER : false;

  -- A search result that finds nothing loads the slot announced in its
  -- cycle. Set false to lose that announcement.
  RESULT_TAKES_ANNOUNCED : true;

  -- The second table-write check also sees the data flits in the input
  -- registers. Set false to check against the registered vector alone.
  CHECK_INPUT_REGISTERS : true;

  -- Flits behind a pending table write wait for decode in the buffer. Set
  -- false to decode them at entry like any other flit.
  DECODE_AFTER_WRITE : true;

  -- The port takes a write only while neither check stage holds one. Set
  -- false to take one whenever the first stage is empty.
  ONE_WRITE_IN_CHECK : true;

type
  rank_t     : 0..RANKS-1;
  slot_t     : 0..SLOTS-1;
  group_t    : 0..GROUPS-1;
  key_t      : 0..2;
  row_t      : 0..ROWS-1;
  flit_idx_t : 0..ROWS;
  count_t    : 0..RANKS;
  tag_t      : 0..1;
  ahead_t    : 0..2;
  credit_t   : 0..IG_DEPTH;
  choice_t   : 0..4;

  scenario_t : enum { REDUCE, GATHER, CROSSED, SHARED, TABLE, OVERLAP, THREE };

  entry_t : record
    valid : boolean;
    base  : slot_t;
  end;

  -- ahead: earlier table writes of the link not yet applied or dropped
  flit_t : record
    valid : boolean;
    write : boolean;
    group : group_t;
    chunk : key_t;
    row   : row_t;
    tag   : tag_t;
    base  : slot_t;
    empty : boolean;
    ahead : ahead_t;
  end;

  buffer_t : record
    valid   : boolean;
    waiting : boolean;
    void    : boolean;
    flit    : flit_t;
    slot    : slot_t;
  end;

  write_t : record
    valid : boolean;
    group : group_t;
    base  : slot_t;
    empty : boolean;
  end;

  request_t : record
    valid    : boolean;
    slot     : slot_t;
    group    : group_t;
    chunk    : key_t;
    row      : row_t;
    tag      : tag_t;
    eligible : boolean;
  end;

  link_t : record
    -- upstream partner
    tag      : array [key_t] of tag_t;
    sent     : array [key_t] of boolean;
    turn     : key_t;
    wrote    : boolean;
    armed    : boolean;
    sending  : boolean;
    key      : key_t;
    row      : row_t;
    credits  : credit_t;
    writes   : ahead_t;

    -- ingress
    input     : flit_t;
    write     : write_t;
    buffer    : buffer_t;
    open      : boolean;
    open_slot : slot_t;
    open_group: group_t;
    moved     : boolean;
    moved_group : group_t;
  end;

  check_t : record
    valid  : boolean;
    link   : rank_t;
    group  : group_t;
    base   : slot_t;
    empty  : boolean;
    repeat : boolean;
    fault  : boolean;
  end;

  -- rows: contributions summed into each row
  slot_state_t : record
    busy        : boolean;
    group       : group_t;
    chunk       : key_t;
    tag         : tag_t;
    rank        : rank_t;
    owner_valid : boolean;
    owner       : rank_t;
    final       : boolean;
    map         : array [rank_t] of boolean;
    count       : count_t;
    rows        : array [row_t] of count_t;
    written     : flit_idx_t;
    closed      : boolean;
    ready       : boolean;
    untaken     : array [rank_t] of boolean;
    served      : array [rank_t] of boolean;
    taken       : array [rank_t] of boolean;
  end;

  grant_t : record
    valid    : boolean;
    port     : rank_t;
    slot     : slot_t;
    first    : boolean;
    announce : boolean;
  end;

  result_t : record
    valid : boolean;
    port  : rank_t;
    found : boolean;
    slot  : slot_t;
  end;

  -- offer: a known slot, or unknown while a search runs, with a candidate
  port_t : record
    busy       : boolean;
    slot       : slot_t;
    flit       : flit_idx_t;
    next_valid : boolean;
    next       : slot_t;
    done       : boolean;
    done_slot  : slot_t;
    take       : boolean;
    take_slot  : slot_t;
    has        : boolean;
    offer      : slot_t;
    unknown    : boolean;
    cand_valid : boolean;
    cand       : slot_t;
    expect     : array [key_t] of tag_t;
  end;

  state_t : record
    link        : array [rank_t] of link_t;
    entry       : array [group_t] of entry_t;
    slot_map    : array [slot_t] of boolean;
    slot_group  : array [slot_t] of group_t;
    first_check : check_t;
    second_check: check_t;
    write_rr    : rank_t;
    in_use      : array [group_t] of boolean;
    request     : array [rank_t] of request_t;
    req_groups  : array [group_t] of boolean;
    busy_groups : array [group_t] of boolean;
    pointer     : rank_t;
    grant       : grant_t;
    slot        : array [slot_t] of slot_state_t;
    before      : array [slot_t] of array [slot_t] of boolean;
    marked      : array [rank_t] of boolean;
    search_rr   : rank_t;
    result      : result_t;
    port        : array [rank_t] of port_t;
  end;

var
  scenario : scenario_t;
  gather   : boolean;
  spread   : boolean;
  mask     : array [group_t] of array [rank_t] of boolean;
  failed   : boolean;
  s        : state_t;


-- ============================================================================
-- Configuration
-- ============================================================================

-- REDUCE and GATHER: one group, chunk c in slot c. CROSSED: groups X and Y
-- over both ranks, one chunk each in slots 0 and 1. SHARED: X over both
-- ranks and Y over rank 0 alone, both results to port 0. TABLE: one group
-- whose entry each rank may write before each collective, with either slot.
-- OVERLAP: rank r writes group r with either slot or an empty mask, and
-- sends no data. THREE: rank 0 sends three shards to port 1 in any order.
function key_group(k : key_t) : group_t;
begin
  if scenario = CROSSED | scenario = SHARED | scenario = OVERLAP then
    return k;
  else
    return 0;
  end;
end;

function key_chunk(k : key_t) : key_t;
begin
  if scenario = REDUCE | scenario = GATHER | scenario = THREE then
    return k;
  else
    return 0;
  end;
end;

-- TABLE sends one-flit chunks, whose group no open chunk holds
function chunk_rows() : flit_idx_t;
begin
  if scenario = TABLE then
    return 1;
  else
    return ROWS;
  end;
end;

function flit_key(group : group_t; chunk : key_t) : key_t;
begin
  return group + chunk;
end;

function destination(k : key_t) : rank_t;
begin
  if spread then
    return k;
  else
    return 0;
  end;
end;

function sends(r : rank_t; k : key_t) : boolean;
begin
  if scenario = THREE then
    return r = 0;
  elsif (scenario = TABLE & k != 0) | k = 2 then
    return false;
  elsif !mask[key_group(k)][r] then
    return false;
  elsif gather then
    return k = r;
  else
    return true;
  end;
end;

function may_start(r : rank_t; k : key_t) : boolean;
begin
  alias l : s.link[r] do
    if scenario = REDUCE | scenario = GATHER | scenario = THREE then
      return !l.sent[k];
    elsif scenario = CROSSED & COMMON_ORDER then
      return k = l.turn;
    else
      return true;
    end;
  end;
end;

function wants(var o : state_t; t : slot_t; q : rank_t) : boolean;
begin
  if gather then
    return mask[o.slot[t].group][q] & q != o.slot[t].rank;
  else
    return q = o.slot[t].rank;
  end;
end;

function targets_served(var o : state_t; t : slot_t) : boolean;
begin
  return forall q : rank_t do o.slot[t].served[q] | !wants(o, t, q) endforall;
end;


-- ============================================================================
-- Ingress and group table
-- ============================================================================

-- A decoded flit, or the open chunk, holds the entry that it was decoded with.
function decode_slot(var o : state_t; r : rank_t; f : flit_t) : slot_t;
begin
  if f.row != 0 then
    return o.link[r].open_slot;
  else
    return o.entry[f.group].base + f.chunk;
  end;
end;

function holds_group(f : flit_t; g : group_t) : boolean;
begin
  return f.valid & !f.write & f.group = g;
end;

function decodes_input(var o : state_t; r : rank_t) : boolean;
begin
  alias l : o.link[r] do
    if !l.input.valid | (l.buffer.valid & l.buffer.waiting) then
      return false;
    elsif l.write.valid then
      return !DECODE_AFTER_WRITE & !l.input.write;
    else
      return true;
    end;
  end;
end;

function decodes_waiting(var o : state_t; r : rank_t) : boolean;
begin
  alias l : o.link[r] do
    return !l.write.valid & l.buffer.valid & l.buffer.waiting;
  end;
end;

-- in-use vector sources, each a register of the cycle
function group_source(var o : state_t; g : group_t) : boolean;
begin
  if o.req_groups[g] | o.busy_groups[g] then
    return true;
  end;
  for r : rank_t do
    alias l : o.link[r] do
      if !l.write.valid & holds_group(l.input, g) then
        return true;
      end;
      if l.open & l.open_group = g then
        return true;
      end;
      if l.buffer.valid & !l.buffer.void & holds_group(l.buffer.flit, g)
         & (!l.buffer.waiting | !l.write.valid) then
        return true;
      end;
      if l.moved & l.moved_group = g then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Every flit of group g decoded against its entry that is still live after
-- the edge. A rewrite of g at that edge must find none.
function decoded_live(var o : state_t; g : group_t) : boolean;
begin
  for r : rank_t do
    alias l : o.link[r] do
      if decodes_input(o, r) & holds_group(l.input, g) then
        return true;
      end;
      if l.buffer.valid & !l.buffer.void & holds_group(l.buffer.flit, g)
         & (!l.buffer.waiting | decodes_waiting(o, r)) then
        return true;
      end;
      if l.open & l.open_group = g then
        return true;
      end;
      if o.request[r].valid & o.request[r].group = g then
        return true;
      end;
    end;
  end;
  for t : slot_t do
    if o.slot[t].busy & o.slot[t].group = g then
      return true;
    end;
  end;
  return false;
end;


-- ============================================================================
-- Slot table
-- ============================================================================

procedure free_slot(var t : slot_state_t);
begin
  undefine t;
  t.busy := false;
end;

function eligible(var o : state_t; r : rank_t; q : request_t) : boolean;
begin
  alias t : o.slot[q.slot] do
    if q.row != 0 | !t.busy then
      return true;
    elsif gather | t.group != q.group | t.chunk != q.chunk then
      return false;
    else
      return !t.owner_valid & !t.map[r] & !t.final;
    end;
  end;
end;

function mask_size(g : group_t) : count_t;
var n : count_t;
begin
  n := 0;
  for r : rank_t do
    if mask[g][r] then n := n + 1; end;
  end;
  return n;
end;

-- grant of request q from rank r; returns whether the slot becomes ready
function grant_row(var o : state_t; r : rank_t; q : request_t) : boolean;
var announce : boolean;
begin
  announce := false;
  alias t : s.slot[q.slot] do
    if q.row = 0 then
      if !o.slot[q.slot].busy then
        undefine t;
        t.busy := true;
        t.group := q.group;
        t.chunk := q.chunk;
        t.tag := q.tag;
        t.written := 0;
        t.count := 0;
        t.final := false;
        t.closed := false;
        t.ready := false;
        for p : rank_t do
          t.map[p] := false;
          t.untaken[p] := false;
          t.served[p] := false;
          t.taken[p] := false;
        end;
        for i : row_t do t.rows[i] := 0; end;
        if gather then
          t.rank := r;
        else
          t.rank := destination(flit_key(q.group, q.chunk));
        end;
        announce := gather | CLAIM_ORDER;
      elsif gather then
        error "shard claimed a busy slot";
      elsif o.slot[q.slot].owner_valid | o.slot[q.slot].map[r] | o.slot[q.slot].final then
        error "first flit joined a slot that is owned or complete";
      elsif o.slot[q.slot].tag != q.tag & !failed then
        error "a contribution joined a slot of another collective";
      end;
      t.owner_valid := true;
      t.owner := r;
      if !gather then
        t.map[r] := true;
        t.count := t.count + 1;
        t.final := forall p : rank_t do t.map[p] = mask[t.group][p] endforall;
        if t.final & !CLAIM_ORDER then
          announce := true;
        end;
      end;
    elsif !o.slot[q.slot].busy | !o.slot[q.slot].owner_valid | o.slot[q.slot].owner != r then
      error "row from a rank that does not own the slot";
    end;

    -- each row holds exactly the earlier ranks of the order
    if gather | t.count = 1 then
      t.rows[q.row] := 1;
    elsif t.rows[q.row] != t.count - 1 then
      error "operand is not the last written value";
    else
      t.rows[q.row] := t.count;
    end;
    if gather | t.final then
      t.written := t.written + 1;
    end;

    if q.row = chunk_rows() - 1 then
      t.owner_valid := false;
      undefine t.owner;
      if gather | t.final then
        t.closed := true;
      end;
    end;
  end;
  return announce;
end;


-- ============================================================================
-- Start
-- ============================================================================

procedure preload(g : group_t; base : slot_t);
begin
  s.entry[g].valid := true;
  s.entry[g].base := base;
end;

procedure start(sc : scenario_t; g : boolean; single : boolean; wide : boolean);
begin
  scenario := sc;
  gather := g;
  spread := wide;
  failed := false;
  undefine s;
  for x : group_t do
    for r : rank_t do
      if sc = SHARED & x = 1 then
        mask[x][r] := r = 0;
      elsif sc = OVERLAP then
        mask[x][r] := r = x;
      else
        mask[x][r] := r = 0 | !single;
      end;
    end;
    s.entry[x].valid := false;
    s.in_use[x] := false;
    s.req_groups[x] := false;
    s.busy_groups[x] := false;
  end;
  if sc = REDUCE | sc = GATHER | sc = THREE then
    preload(0, 0);
  elsif sc = CROSSED | sc = SHARED then
    preload(0, 0);
    preload(1, 1);
  end;
  for t : slot_t do
    free_slot(s.slot[t]);
    s.slot_map[t] := false;
  end;
  for t : slot_t do
    for x : group_t do
      if s.entry[x].valid & s.entry[x].base = t then
        s.slot_map[t] := true;
        s.slot_group[t] := x;
      end;
    end;
  end;
  s.first_check.valid := false;
  s.second_check.valid := false;
  s.write_rr := 0;
  s.pointer := 0;
  s.grant.valid := false;
  for x : slot_t do
    for y : slot_t do s.before[x][y] := false; end;
  end;
  s.search_rr := 0;
  s.result.valid := false;
  for r : rank_t do
    alias l : s.link[r] do
      for k : key_t do
        l.tag[k] := 0;
        l.sent[k] := false;
      end;
      if sends(r, 0) then l.turn := 0; else l.turn := 1; end;
      l.wrote := false;
      l.armed := false;
      l.sending := false;
      l.credits := IG_DEPTH;
      l.writes := 0;
      l.input.valid := false;
      l.write.valid := false;
      l.buffer.valid := false;
      l.open := false;
      l.moved := false;
    end;
    s.request[r].valid := false;
    s.marked[r] := false;
    alias p : s.port[r] do
      p.busy := false;
      p.next_valid := false;
      p.done := false;
      p.take := false;
      p.has := false;
      p.unknown := false;
      p.cand_valid := false;
      for k : key_t do p.expect[k] := 0; end;
    end;
  end;
end;

ruleset g : boolean; single : boolean; wide : boolean do
  startstate "one reduce or all-gather group"
    if g then
      start(GATHER, true, single, false);
    else
      start(REDUCE, false, single, wide);
    end;
  end;
end;

ruleset g : boolean do
  startstate "two groups over both ranks"
    start(CROSSED, g, false, false);
  end;
end;

startstate "two reduce groups sharing rank 0"
  start(SHARED, false, false, false);
end;

startstate "table writes before each collective"
  start(TABLE, false, false, false);
end;

startstate "table writes of two groups"
  start(OVERLAP, false, false, true);
end;

startstate "three shards for one port"
  start(THREE, true, false, false);
end;


-- ============================================================================
-- Clock edge
-- ============================================================================

-- Choice per link: 0 idle, 1 the next flit, else the first flit of key
-- choice - 2. In TABLE a rank may instead write base choice - 2 before a
-- collective, and must write before its first. go: the egress port sends.
function choice_valid(r : rank_t; c : choice_t) : boolean;
begin
  alias l : s.link[r] do
    if c = 0 then
      return true;
    elsif failed | l.credits = 0 then
      return false;
    elsif l.sending then
      return c = 1;
    elsif scenario = TABLE then
      if c = 1 then
        return l.wrote & sends(r, 0);
      else
        return !l.armed & sends(r, 0);
      end;
    elsif scenario = OVERLAP then
      return true;
    else
      return c >= 2 & sends(r, c - 2) & may_start(r, c - 2);
    end;
  end;
end;

procedure source(var o : state_t; r : rank_t; c : choice_t);
begin
  alias l : s.link[r] do alias f : l.input do
    undefine f;
    f.valid := false;
    if c != 0 then
      f.valid := true;
      f.ahead := o.link[r].writes;
      l.credits := l.credits - 1;
      if scenario = OVERLAP then
        f.write := true;
        f.group := r;
        f.empty := c = 1;
        if c >= 2 then f.base := c - 2; else f.base := 0; end;
        l.writes := l.writes + 1;
      elsif !l.sending & scenario = TABLE & c >= 2 then
        f.write := true;
        f.group := 0;
        f.empty := false;
        f.base := c - 2;
        l.wrote := true;
        l.armed := true;
        l.writes := l.writes + 1;
      else
        if !l.sending then
          l.sending := true;
          if scenario = TABLE then l.key := 0; else l.key := c - 2; end;
          l.row := 0;
        end;
        f.write := false;
        f.group := key_group(l.key);
        f.chunk := key_chunk(l.key);
        f.row := l.row;
        f.tag := l.tag[l.key];
        if l.row = chunk_rows() - 1 then
          l.sending := false;
          if scenario = REDUCE | scenario = GATHER | scenario = THREE then
            l.sent[l.key] := true;
            if forall k : key_t do l.sent[k] | !sends(r, k) endforall then
              for k : key_t do
                l.tag[k] := 1 - l.tag[k];
                l.sent[k] := false;
              end;
            end;
          else
            l.tag[l.key] := 1 - l.tag[l.key];
            if sends(r, 1 - l.key) then
              l.turn := 1 - l.key;
            end;
            l.armed := false;
          end;
          undefine l.key;
          undefine l.row;
        else
          l.row := l.row + 1;
        end;
      end;
    end;
  end; end;
end;

-- decode of one flit against the entries before the edge
procedure decode(var o : state_t; r : rank_t; f : flit_t; var d : buffer_t);
begin
  alias l : s.link[r] do
    if f.ahead != 0 then
      error "flit decoded before its link's table write was applied or dropped";
    end;
    undefine d;
    d.valid := true;
    d.waiting := false;
    d.void := false;
    d.flit := f;
    if f.write then
      l.write.valid := true;
      l.write.group := f.group;
      l.write.base := f.base;
      l.write.empty := f.empty;
      d.void := true;
    elsif f.row = 0 & !o.entry[f.group].valid then
      -- not configured: dropped with an error
      failed := true;
      d.void := true;
    else
      d.slot := decode_slot(o, r, f);
      if f.row = 0 then
        l.open := true;
        l.open_slot := d.slot;
        l.open_group := f.group;
      end;
      if f.row = chunk_rows() - 1 then
        l.open := false;
        undefine l.open_slot;
        undefine l.open_group;
      end;
    end;
  end;
end;

procedure ingress(var o : state_t; r : rank_t);
var d : buffer_t;
begin
  alias l : s.link[r] do alias ol : o.link[r] do
    undefine l.moved_group;
    l.moved := false;

    -- buffer head: moves to its request register, or leaves if void
    if ol.buffer.valid & !ol.buffer.waiting then
      if ol.buffer.void then
        undefine l.buffer;
        l.buffer.valid := false;
        l.credits := l.credits + 1;
      elsif !o.request[r].valid then
        alias q : s.request[r] do
          undefine q;
          q.valid := true;
          q.slot := ol.buffer.slot;
          q.group := ol.buffer.flit.group;
          q.chunk := ol.buffer.flit.chunk;
          q.row := ol.buffer.flit.row;
          q.tag := ol.buffer.flit.tag;
          q.eligible := eligible(o, r, q);
        end;
        l.moved := true;
        l.moved_group := ol.buffer.flit.group;
        undefine l.buffer;
        l.buffer.valid := false;
        l.credits := l.credits + 1;
      end;
    end;

    -- decode a waiting flit, or the input register's flit
    if decodes_waiting(o, r) then
      decode(o, r, ol.buffer.flit, d);
      l.buffer := d;
      if ol.input.valid then
        error "buffer deeper than one entry";
      end;
    elsif ol.input.valid then
      if decodes_input(o, r) then
        decode(o, r, ol.input, d);
        if d.void then
          -- a table write or a dropped flit returns its credit at decode
          l.credits := l.credits + 1;
        else
          if l.buffer.valid then
            error "buffer deeper than one entry";
          end;
          l.buffer := d;
        end;
      else
        if l.buffer.valid then
          error "buffer deeper than one entry";
        end;
        undefine l.buffer;
        l.buffer.valid := true;
        l.buffer.waiting := true;
        l.buffer.void := false;
        l.buffer.flit := ol.input;
      end;
    end;
  end; end;
end;

procedure table_port(var o : state_t; var resolved : boolean; var link : rank_t);
var taken : boolean; r : rank_t; g : group_t; in_use : boolean;
begin
  resolved := false;
  undefine link;
  -- second check: group in use, then apply or drop
  undefine s.second_check;
  s.second_check.valid := false;
  if o.second_check.valid then
    alias c : o.second_check do
      g := c.group;
      in_use := o.in_use[g];
      if CHECK_INPUT_REGISTERS then
        for p : rank_t do
          if !o.link[p].write.valid & holds_group(o.link[p].input, g) then
            in_use := true;
          end;
        end;
      end;
      in_use := in_use & o.entry[g].valid;
      if c.repeat then
        -- accepted, entry unchanged
      elsif c.fault | in_use then
        failed := true;
      else
        if decoded_live(o, g) then
          error "group rewritten while a chunk decoded against its old entry is live";
        end;
        undefine s.entry[g];
        s.entry[g].valid := !c.empty;
        if !c.empty then
          s.entry[g].base := c.base;
        end;
      end;

      -- the write has left the port
      undefine s.link[c.link].write;
      s.link[c.link].write.valid := false;
      resolved := true;
      link := c.link;
    end;
  end;

  -- first check: repeat, range and overlap with the registered slot map
  if o.first_check.valid then
    s.second_check := o.first_check;
    alias c : s.second_check do
      c.repeat := !c.empty & o.entry[c.group].valid & o.entry[c.group].base = c.base;
      c.fault := !c.empty & o.slot_map[c.base] & o.slot_group[c.base] != c.group;
    end;
  end;

  -- arbiter: one write at a time, round-robin from the link after the last
  undefine s.first_check;
  s.first_check.valid := false;
  if !o.first_check.valid & (!o.second_check.valid | !ONE_WRITE_IN_CHECK) then
    taken := false;
    for i : rank_t do
      r := (o.write_rr + i) % RANKS;
      if !taken & o.link[r].write.valid
         & !(o.second_check.valid & o.second_check.link = r) then
        taken := true;
        s.first_check.valid := true;
        s.first_check.link := r;
        s.first_check.group := o.link[r].write.group;
        s.first_check.base := o.link[r].write.base;
        s.first_check.empty := o.link[r].write.empty;
        s.write_rr := (r + 1) % RANKS;
      end;
    end;
  end;

  -- registered slot map and in-use vector
  for t : slot_t do
    s.slot_map[t] := false;
    undefine s.slot_group[t];
    for x : group_t do
      if o.entry[x].valid & o.entry[x].base = t then
        s.slot_map[t] := true;
        s.slot_group[t] := x;
      end;
    end;
  end;
  for x : group_t do
    s.in_use[x] := group_source(o, x);
    s.req_groups[x] := exists p : rank_t do o.request[p].valid & o.request[p].group = x endexists;
    s.busy_groups[x] := exists t : slot_t do o.slot[t].busy & o.slot[t].group = x endexists;
  end;
end;


-- ============================================================================
-- Bank and egress
-- ============================================================================

function held(var o : state_t; p : rank_t) : boolean;
begin
  alias q : o.request[p] do
    return !q.valid | !q.eligible
           | (q.row = 0 & o.grant.valid & o.grant.first & o.grant.slot = q.slot);
  end;
end;

procedure admission(var o : state_t);
var winner : rank_t; granted : boolean; announce : boolean;
begin
  granted := false;
  undefine winner;
  if !held(o, o.pointer) then
    granted := true;
    winner := o.pointer;
  elsif !held(o, 1 - o.pointer) then
    granted := true;
    winner := 1 - o.pointer;
  end;

  undefine s.grant;
  s.grant.valid := false;
  if granted then
    announce := grant_row(o, winner, o.request[winner]);
    s.grant.valid := true;
    s.grant.port := winner;
    s.grant.slot := o.request[winner].slot;
    s.grant.first := o.request[winner].row = 0;
    s.grant.announce := announce;
    s.pointer := 1 - winner;
    undefine s.request[winner];
    s.request[winner].valid := false;
  end;

  -- eligibility from the registered slot table
  for p : rank_t do
    if o.request[p].valid & !(granted & winner = p) then
      s.request[p].eligible := eligible(o, p, o.request[p]);
    end;
  end;
end;

-- a port's take reaching the bank in this cycle
function take_of(var o : state_t; q : rank_t; t : slot_t) : boolean;
begin
  return o.port[q].take & o.port[q].take_slot = t;
end;

function announced(var o : state_t; q : rank_t) : boolean;
begin
  return o.grant.valid & o.grant.announce & wants(o, o.grant.slot, q);
end;

function older_wants(var o : state_t; q : rank_t) : boolean;
begin
  return exists t : slot_t do
    t != o.grant.slot & o.slot[t].busy & o.slot[t].ready & o.slot[t].untaken[q]
    & !take_of(o, q, t)
  endexists;
end;

-- slots that a search for port q can find
function searchable(var o : state_t; q : rank_t; t : slot_t) : boolean;
begin
  return o.slot[t].busy & o.slot[t].ready & o.slot[t].untaken[q]
         & !(o.grant.valid & o.grant.announce & o.grant.slot = t)
         & !take_of(o, q, t);
end;

procedure readiness(var o : state_t);
var found : boolean; slot : slot_t; q : rank_t; searched : boolean;
begin
  -- announcement: ready at the edge after the grant
  if o.grant.valid & o.grant.announce then
    alias t : s.slot[o.grant.slot] do
      t.ready := true;
      for p : rank_t do
        t.untaken[p] := wants(o, o.grant.slot, p);
      end;
      for x : slot_t do
        if x != o.grant.slot & o.slot[x].busy & o.slot[x].ready then
          s.before[x][o.grant.slot] := true;
        end;
      end;
    end;
  end;

  -- takes reaching the bank
  for p : rank_t do
    if o.port[p].take then
      if s.slot[o.port[p].take_slot].busy then
        s.slot[o.port[p].take_slot].untaken[p] := false;
      end;
      s.marked[p] := true;
    end;
  end;

  -- search unit: one marked port a cycle, round-robin
  undefine s.result;
  s.result.valid := false;
  searched := false;
  for i : rank_t do
    q := (o.search_rr + i) % RANKS;
    if !searched & o.marked[q] then
      searched := true;
      found := false;
      undefine slot;
      for j : slot_t do
        if searchable(o, q, j)
           & !exists x : slot_t do searchable(o, q, x) & o.before[x][j] endexists then
          found := true;
          slot := j;
        end;
      end;
      if found then
        s.result.slot := slot;
      end;
      s.result.valid := true;
      s.result.port := q;
      s.result.found := found;
      if !found then undefine s.result.slot; end;
      s.search_rr := (q + 1) % RANKS;
      if !o.port[q].take then
        s.marked[q] := false;
      end;
    end;
  end;
end;

procedure take(var o : state_t; q : rank_t; t : slot_t);
begin
  if !o.slot[t].busy | !wants(o, t, q) | o.slot[t].taken[q] then
    error "port took a slot that does not want it";
  end;
  s.port[q].take := true;
  s.port[q].take_slot := t;
  s.slot[t].taken[q] := true;
end;

function own_window(var o : state_t; q : rank_t; t : slot_t) : boolean;
begin
  alias p : o.port[q] do
    return (p.busy & p.slot = t) | (p.next_valid & p.next = t);
  end;
end;

-- A port holds the slot it sends and the next one. With a window empty it
-- takes the oldest slot that it knows.
procedure egress(var o : state_t; q : rank_t; go : boolean);
var ann : boolean; older : boolean; took : boolean; hit : boolean; complete : boolean;
    t : slot_t; k : key_t; taken : slot_t;
begin
  alias p : s.port[q] do alias op : o.port[q] do
    undefine p.take_slot;
    p.take := false;
    undefine p.done_slot;
    p.done := false;

    ann := announced(o, q);
    older := ann & older_wants(o, q);

    -- take
    took := false;
    undefine taken;
    if !op.busy | !op.next_valid then
      if op.has & !own_window(o, q, op.offer) then
        took := true;
        taken := op.offer;
      elsif ann & !older then
        took := true;
        taken := o.grant.slot;
      end;
      if took then
        take(o, q, taken);
      end;
    end;

    -- offer
    hit := o.result.valid & o.result.port = q & !op.take;
    if took then
      p.has := false;
      undefine p.offer;
      p.unknown := true;
      p.cand_valid := ann & o.grant.slot != taken;
      if p.cand_valid then p.cand := o.grant.slot; else undefine p.cand; end;
    elsif hit then
      if o.result.found then
        p.has := true;
        p.offer := o.result.slot;
      elsif op.has then
        -- keeps its offer
      elsif op.cand_valid then
        p.has := true;
        p.offer := op.cand;
      elsif ann & RESULT_TAKES_ANNOUNCED then
        p.has := true;
        p.offer := o.grant.slot;
      end;
      p.unknown := false;
      p.cand_valid := false;
      undefine p.cand;
    elsif ann & !op.unknown & !op.has then
      p.has := true;
      p.offer := o.grant.slot;
    elsif ann & op.unknown & !op.has & !older then
      p.has := true;
      p.offer := o.grant.slot;
    elsif ann & op.unknown & !op.has & !op.cand_valid then
      p.cand_valid := true;
      p.cand := o.grant.slot;
    end;

    -- send the expected flit of the current slot once it is written
    if op.busy & go then
      t := op.slot;
      alias d : o.slot[t] do
        if op.flit < chunk_rows() then
          hit := op.flit < d.written;
        else
          hit := d.closed & d.written = chunk_rows();
        end;
        if hit then
          k := flit_key(d.group, d.chunk);
          if d.tag != op.expect[k] & !failed then
            error "row from another collective";
          end;
          if gather & q = d.rank then
            error "shard returned to its source";
          end;
          if !gather & op.flit < chunk_rows() & d.rows[op.flit] != mask_size(d.group) & !failed then
            error "result row misses a contribution";
          end;
          complete := (gather & op.flit = chunk_rows() - 1) | op.flit = chunk_rows();
          if complete then
            -- the next slot becomes the current one
            p.done := true;
            p.done_slot := t;
            p.expect[k] := 1 - op.expect[k];
            p.busy := op.next_valid;
            if op.next_valid then
              p.slot := op.next;
              p.flit := 0;
            else
              undefine p.slot;
              undefine p.flit;
            end;
            p.next_valid := false;
            undefine p.next;
          else
            p.flit := op.flit + 1;
          end;
        end;
      end;
    end;

    -- the slot taken fills the first empty window
    if took then
      if !p.busy then
        p.busy := true;
        p.slot := taken;
        p.flit := 0;
      elsif !p.next_valid then
        p.next_valid := true;
        p.next := taken;
      else
        error "slot taken with both windows full";
      end;
    end;
  end; end;
end;

-- done from a port: a served map bit, or the slot freed
procedure done(var o : state_t; q : rank_t);
var t : slot_t;
begin
  if o.port[q].done then
    t := o.port[q].done_slot;
    if !o.slot[t].busy | !o.slot[t].taken[q] then
      error "done for a slot that does not serve the port";
    end;
    if gather then
      s.slot[t].served[q] := true;
      if s.slot[t].closed & targets_served(s, t) then
        free_slot(s.slot[t]);
      end;
    elsif o.slot[t].written != chunk_rows() then
      error "result done before the last row was written";
    else
      free_slot(s.slot[t]);
    end;
  end;
end;

procedure shard_without_targets(var o : state_t);
begin
  for t : slot_t do
    if gather & s.slot[t].busy & s.slot[t].closed & targets_served(s, t)
       & !exists q : rank_t do s.slot[t].taken[q] & !s.slot[t].served[q] endexists then
      free_slot(s.slot[t]);
    end;
  end;
end;

-- ghost: the link's later flits no longer wait for that write
procedure resolve(r : rank_t);
begin
  alias l : s.link[r] do
    l.writes := l.writes - 1;
    if l.input.valid & l.input.ahead > 0 then
      l.input.ahead := l.input.ahead - 1;
    end;
    if l.buffer.valid & l.buffer.flit.ahead > 0 then
      l.buffer.flit.ahead := l.buffer.flit.ahead - 1;
    end;
  end;
end;

ruleset c0 : choice_t; c1 : choice_t; go0 : boolean; go1 : boolean do
rule "clock"
  choice_valid(0, c0) & choice_valid(1, c1)
  & (go0 -> s.port[0].busy) & (go1 -> s.port[1].busy)
==>
var o : state_t; resolved : boolean; link : rank_t;
begin
  o := s;

  table_port(o, resolved, link);
  for r : rank_t do
    ingress(o, r);
  end;
  admission(o);
  readiness(o);
  egress(o, 0, go0);
  egress(o, 1, go1);
  for q : rank_t do
    done(o, q);
  end;
  shard_without_targets(o);
  source(o, 0, c0);
  source(o, 1, c1);
  if resolved then
    resolve(link);
  end;

  -- the pair order is kept for ready slots only
  for x : slot_t do
    for y : slot_t do
      if !(s.slot[x].busy & s.slot[x].ready & s.slot[y].busy & s.slot[y].ready) then
        s.before[x][y] := false;
      end;
    end;
  end;
end;
end;


-- ============================================================================
-- Properties
-- ============================================================================

invariant "valid entries never share a slot"
  forall x : group_t do forall y : group_t do
    (x != y & s.entry[x].valid & s.entry[y].valid) -> s.entry[x].base != s.entry[y].base
  endforall endforall;

invariant "a final slot has every rank of the mask"
  forall t : slot_t do
    (s.slot[t].busy & !gather & s.slot[t].final) ->
      forall r : rank_t do s.slot[t].map[r] = mask[s.slot[t].group][r] endforall
  endforall;

-- The bank counts per port up to two older slots, and a port whose take
-- reaches the bank reads the second count (specification, egress side of the
-- bank). That equals older_wants only while each take names a busy slot that
-- the port has not taken and that is not the slot announced with it.
invariant "a take names a slot that the port has not taken, other than the slot announced"
  forall q : rank_t do
    s.port[q].take ->
      (s.slot[s.port[q].take_slot].busy & s.slot[s.port[q].take_slot].untaken[q]
       & !(s.grant.valid & s.grant.announce & s.grant.slot = s.port[q].take_slot))
  endforall;

liveness "every link, slot and port can drain"
  failed
  | (forall r : rank_t do
       !s.link[r].sending & !s.link[r].input.valid & !s.link[r].buffer.valid
       & !s.link[r].write.valid & !s.request[r].valid
       & !s.port[r].busy & !s.port[r].next_valid & !s.port[r].done & !s.port[r].take
     endforall
     & forall t : slot_t do !s.slot[t].busy endforall
     & !s.first_check.valid & !s.second_check.valid);
