-- ============================================================================
-- ccr_slot.m : slot protocol of one bank, message level
-- ============================================================================

const
  RANKS      : 2;
  SLOTS      : 2;
  ROWS       : 2;
  IG_DEPTH   : 1;
  EG_CREDITS : 1;

  -- Ranks that share groups send their collectives in one common order.
  -- Set false to see the deadlock of two groups in crossed orders.
  COMMON_ORDER : true;

type
  rank_t     : 0..RANKS-1;
  position_t : 0..RANKS-1;
  count_t    : 0..RANKS;
  slot_t     : 0..SLOTS-1;
  row_t      : 0..ROWS-1;
  rows_t     : 0..ROWS;
  tag_t      : 0..1;
  credit_t   : 0..IG_DEPTH;
  eg_count_t : 0..EG_CREDITS;

  flit_t : record
    valid : boolean;
    chunk : slot_t;
    row   : row_t;
    tag   : tag_t;
  end;

  -- contributions held by one row, in the order they were added
  sum_t : record
    count : count_t;
    rank  : array [position_t] of rank_t;
    tag   : array [position_t] of tag_t;
  end;

  slot_state_t : record
    busy        : boolean;
    tag         : tag_t;
    rank        : rank_t;
    owner_valid : boolean;
    owner       : rank_t;
    final       : boolean;
    map         : array [rank_t] of boolean;
    order       : array [position_t] of rank_t;
    count       : count_t;
    written     : rows_t;
    data        : array [row_t] of sum_t;
  end;

  link_t : record
    tag     : array [slot_t] of tag_t;
    turn    : slot_t;
    sent    : array [slot_t] of boolean;
    open    : boolean;
    chunk   : slot_t;
    row     : row_t;
    credits : credit_t;
    buffer  : flit_t;
    request : flit_t;
  end;

  port_t : record
    busy    : boolean;
    slot    : slot_t;
    row     : rows_t;
    pull    : boolean;
    answer  : boolean;
    data    : sum_t;
    done    : boolean;
    credits : eg_count_t;
    expect  : array [slot_t] of tag_t;
    seen    : sum_t;
  end;

var
  gather : boolean;
  two    : boolean;
  mask   : array [rank_t] of boolean;
  spread : boolean;
  slot   : array [slot_t] of slot_state_t;
  link   : array [rank_t] of link_t;
  port   : array [rank_t] of port_t;


-- ============================================================================
-- Configuration
-- ============================================================================

-- Chunk c is in slot c (one group, base 0). With two set, slot c instead
-- holds the only chunk of group c, so that each collective of a group is one
-- chunk. A result goes to rank 0, or with spread set to rank c, so that one
-- port serves both slots or each its own.
function destination(c : slot_t) : rank_t;
begin
  if spread then
    return c;
  else
    return 0;
  end;
end;

function sends(r : rank_t; c : slot_t) : boolean;
begin
  if !mask[r] then
    return false;
  elsif gather then
    return c = r;
  else
    return true;
  end;
end;

-- next collective that the rank may start
function may_start(r : rank_t; c : slot_t) : boolean;
begin
  if !two then
    return !link[r].sent[c];
  elsif COMMON_ORDER then
    return c = link[r].turn;
  else
    return true;
  end;
end;

function is_target(s : slot_t; q : rank_t) : boolean;
begin
  if gather then
    return mask[q] & q != slot[s].rank;
  else
    return q = slot[s].rank;
  end;
end;

function mask_complete(s : slot_t) : boolean;
begin
  return forall r : rank_t do slot[s].map[r] = mask[r] endforall;
end;

function targets_served(s : slot_t) : boolean;
begin
  return forall q : rank_t do slot[s].map[q] = is_target(s, q) endforall;
end;

function mask_size() : count_t;
var n : count_t;
begin
  n := 0;
  for r : rank_t do
    if mask[r] then n := n + 1; end;
  end;
  return n;
end;


-- ============================================================================
-- Slot table
-- ============================================================================

procedure free_slot(s : slot_t);
begin
  undefine slot[s];
  slot[s].busy := false;
end;

function eligible(r : rank_t; f : flit_t) : boolean;
begin
  if f.row != 0 then
    return true;
  elsif !slot[f.chunk].busy then
    return true;
  elsif gather then
    return false;
  else
    return !slot[f.chunk].owner_valid & !slot[f.chunk].map[r] & !slot[f.chunk].final;
  end;
end;

procedure claim(r : rank_t; f : flit_t);
begin
  alias s : slot[f.chunk] do
    if !s.busy then
      undefine s;
      s.busy := true;
      s.tag := f.tag;
      s.written := 0;
      s.count := 0;
      for q : rank_t do s.map[q] := false; end;
      if gather then
        s.rank := r;
      else
        s.rank := destination(f.chunk);
      end;
    elsif s.tag != f.tag then
      error "a contribution joined a slot of another collective";
    end;

    s.owner_valid := true;
    s.owner := r;
    if !gather then
      s.order[s.count] := r;
      s.count := s.count + 1;
      s.map[r] := true;
      s.final := mask_complete(f.chunk);
    end;
  end;
end;

procedure write_row(r : rank_t; f : flit_t);
var i : position_t;
begin
  alias s : slot[f.chunk] do alias d : s.data[f.row] do
    if !s.busy | !s.owner_valid | s.owner != r then
      error "row from a rank that does not own the slot";
    end;

    if gather | s.count = 1 then
      undefine d;
      d.count := 1;
      d.rank[0] := r;
      d.tag[0] := f.tag;
    else
      -- operand check: the row holds exactly the earlier ranks of the order
      if d.count != s.count - 1 then
        error "operand is not the last written value";
      end;
      for p : position_t do
        if p < d.count & (d.rank[p] != s.order[p] | d.tag[p] != s.tag) then
          error "operand was summed out of acceptance order";
        end;
      end;
      i := d.count;
      d.rank[i] := r;
      d.tag[i] := f.tag;
      d.count := d.count + 1;
    end;

    if gather | s.final then
      s.written := s.written + 1;
    end;

    if f.row = ROWS - 1 then
      s.owner_valid := false;
      undefine s.owner;
      if gather & targets_served(f.chunk) then
        free_slot(f.chunk);
      end;
    end;
  end; end;
end;


-- ============================================================================
-- Start
-- ============================================================================

ruleset g : boolean; single : boolean; wide : boolean; groups : boolean do
  startstate "configuration"
    gather := g;
    two := groups;
    spread := wide;
    for r : rank_t do
      mask[r] := r = 0 | !single;
    end;
    for s : slot_t do
      free_slot(s);
    end;
    for r : rank_t do
      undefine link[r];
      for c : slot_t do
        link[r].tag[c] := 0;
        link[r].sent[c] := false;
      end;
      if sends(r, 0) then
        link[r].turn := 0;
      else
        link[r].turn := 1;
      end;
      link[r].open := false;
      link[r].credits := IG_DEPTH;
      link[r].buffer.valid := false;
      link[r].request.valid := false;
      undefine port[r];
      port[r].busy := false;
      port[r].pull := false;
      port[r].answer := false;
      port[r].done := false;
      port[r].credits := EG_CREDITS;
      for c : slot_t do port[r].expect[c] := 0; end;
    end;
  end;
end;


-- ============================================================================
-- Ingress links
-- ============================================================================

ruleset r : rank_t do alias l : link[r] do

  -- a rank sends every chunk of a collective before any of the next
  ruleset c : slot_t do
    rule "link sends first flit"
      !l.open & sends(r, c) & may_start(r, c) & l.credits > 0
    ==>
    begin
      l.credits := l.credits - 1;
      l.buffer.valid := true;
      l.buffer.chunk := c;
      l.buffer.row := 0;
      l.buffer.tag := l.tag[c];
      l.open := true;
      l.chunk := c;
      l.row := 1;
    end;
  end;

  rule "link sends next flit"
    l.open & l.credits > 0
  ==>
  begin
    l.credits := l.credits - 1;
    l.buffer.valid := true;
    l.buffer.chunk := l.chunk;
    l.buffer.row := l.row;
    l.buffer.tag := l.tag[l.chunk];
    if l.row = ROWS - 1 then
      if two then
        -- the common order alternates the groups that the rank sends
        l.tag[l.chunk] := 1 - l.tag[l.chunk];
        if sends(r, 1 - l.chunk) then
          l.turn := 1 - l.chunk;
        end;
      else
        l.sent[l.chunk] := true;
        if forall c : slot_t do l.sent[c] | !sends(r, c) endforall then
          for c : slot_t do
            l.tag[c] := 1 - l.tag[c];
            l.sent[c] := false;
          end;
        end;
      end;
      l.open := false;
      undefine l.chunk;
      undefine l.row;
    else
      l.row := l.row + 1;
    end;
  end;

  rule "buffer head moves to request register"
    l.buffer.valid & !l.request.valid
  ==>
  begin
    l.request := l.buffer;
    undefine l.buffer;
    l.buffer.valid := false;
    l.credits := l.credits + 1;
  end;

  rule "bank grants request"
    l.request.valid & eligible(r, l.request)
  ==>
  begin
    if l.request.row = 0 then
      claim(r, l.request);
    end;
    write_row(r, l.request);
    undefine l.request;
    l.request.valid := false;
  end;

end; end;


-- ============================================================================
-- Egress ports
-- ============================================================================

function offers(s : slot_t; q : rank_t) : boolean;
begin
  if !slot[s].busy then
    return false;
  elsif gather then
    return is_target(s, q) & !slot[s].map[q];
  else
    return slot[s].final & slot[s].rank = q;
  end;
end;

function readable(s : slot_t; row : rows_t) : boolean;
begin
  if row < ROWS then
    return row < slot[s].written;
  else
    return !gather & slot[s].written = ROWS;
  end;
end;

function same_order(a : sum_t; b : sum_t) : boolean;
begin
  return a.count = b.count
         & forall i : position_t do i >= a.count | a.rank[i] = b.rank[i] endforall;
end;

ruleset q : rank_t do alias p : port[q] do

  ruleset s : slot_t do
    rule "port chooses slot"
      !p.busy & offers(s, q)
      & !exists t : slot_t do t < s & offers(t, q) endexists
    ==>
    begin
      p.busy := true;
      p.slot := s;
      p.row := 0;
      undefine p.seen;
    end;
  end;

  rule "port pulls row"
    p.busy & !p.done & !p.pull & !p.answer & p.credits > 0
  ==>
  begin
    p.pull := true;
  end;

  rule "bank answers pull"
    p.pull & slot[p.slot].busy & readable(p.slot, p.row)
  ==>
  begin
    if !offers(p.slot, q) then
      error "pull from a port that the slot does not serve";
    end;
    if p.row < ROWS then
      p.data := slot[p.slot].data[p.row];
    else
      -- trailer: acceptance order, no tags
      undefine p.data;
      p.data.count := slot[p.slot].count;
      for i : position_t do
        if i < slot[p.slot].count then
          p.data.rank[i] := slot[p.slot].order[i];
        end;
      end;
    end;
    p.pull := false;
    p.answer := true;
  end;

  rule "port sends flit"
    p.answer & p.credits > 0
  ==>
  var complete : boolean;
  begin
    alias s : p.slot do alias d : p.data do
      if gather then
        if q = slot[s].rank then
          error "shard returned to its source";
        end;
        if d.count != 1 | d.rank[0] != s | d.tag[0] != p.expect[s] then
          error "shard row from another source or collective";
        end;
      elsif p.row < ROWS then
        if d.count != mask_size() then
          error "result row misses a contribution";
        end;
        for i : position_t do
          if i < d.count then
            if d.tag[i] != p.expect[s] then
              error "result row holds a contribution of another collective";
            end;
            if !mask[d.rank[i]] then
              error "result row holds a rank outside the mask";
            end;
          end;
        end;
        if p.row = 0 then
          p.seen := d;
        elsif !same_order(p.seen, d) then
          error "result rows were summed in different orders";
        end;
      else
        if !same_order(p.seen, d) then
          error "trailer differs from the order of the sums";
        end;
      end;
    end; end;

    p.credits := p.credits - 1;
    p.answer := false;
    undefine p.data;
    complete := (gather & p.row = ROWS - 1) | p.row = ROWS;
    if complete then
      p.done := true;
    else
      p.row := p.row + 1;
    end;
  end;

  rule "bank takes done"
    p.done
  ==>
  begin
    alias s : p.slot do
      if !slot[s].busy | !offers(s, q) then
        error "done for a slot that does not serve the port";
      end;
      if gather then
        slot[s].map[q] := true;
        if slot[s].written = ROWS & targets_served(s) then
          free_slot(s);
        end;
      elsif slot[s].written != ROWS then
        error "result done before the last row was written";
      else
        free_slot(s);
      end;
      p.expect[s] := 1 - p.expect[s];
    end;
    p.done := false;
    p.busy := false;
    undefine p.slot;
    undefine p.row;
    undefine p.seen;
  end;

  rule "downstream returns credit"
    p.credits < EG_CREDITS
  ==>
  begin
    p.credits := p.credits + 1;
  end;

end; end;


-- ============================================================================
-- Properties
-- ============================================================================

invariant "an owner is a rank that has arrived"
  forall s : slot_t do
    (slot[s].busy & slot[s].owner_valid) ->
      (gather & slot[s].owner = slot[s].rank) | (!gather & slot[s].map[slot[s].owner])
  endforall;

invariant "a final slot has every rank of the mask"
  forall s : slot_t do
    (slot[s].busy & !gather & slot[s].final) -> mask_complete(s)
  endforall;

liveness "every link, slot and port can drain"
  forall r : rank_t do
    !link[r].open & !link[r].buffer.valid & !link[r].request.valid
    & !port[r].busy & !port[r].done & port[r].credits = EG_CREDITS
  endforall
  & forall s : slot_t do !slot[s].busy endforall;
