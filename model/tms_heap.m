-- ============================================================================
-- tms_heap.m : heap pipeline of one group, cycle by cycle
-- ============================================================================

-- Four levels stand for the eight of the RTL. Levels 0 and 1 are flops like
-- levels 0 to 3 there, and levels 2 and 3 are SRAM like levels 4 to 7, so in
-- both no SRAM read of an operation comes before its start cycle.

const
  -- tree and admission limit
  LEVELS    : 4;
  NODES     : 15;
  FIRST_RAM : 2;
  CAPACITY  : 9;

  -- Keys have duplicates. One live entry at a time may carry a mark, which
  -- tracks that entry through the tree.
  KEYS      : 2;
  MARKS     : true;

type
  node_t  : 1..NODES;
  key_t   : 0..KEYS-1;
  count_t : 0..NODES;
  side_t  : 0..1;
  stage_t : 1..LEVELS-1;
  ram_t   : FIRST_RAM..LEVELS-1;

  entry_t : record
    key  : key_t;
    mark : boolean;
  end;

  word_t : record
    entry : entry_t;
    free  : array[side_t] of count_t;
  end;

  kind_t : enum { INSERT, POP, REPLACE };

  operation_t : record
    kind       : kind_t;
    node       : node_t;
    full       : boolean;
    carry      : entry_t;
    first      : word_t;
    first_side : side_t;
    sibling_full : boolean;
  end;

  port_t : record
    read  : boolean;
    raddr : node_t;
    rdata : word_t;
    write : boolean;
    waddr : node_t;
    wdata : word_t;
  end;

var
  flop       : array[1..3] of word_t;
  ram        : array[4..NODES] of word_t;
  smaller    : array[1..(NODES-1)/2] of side_t;
  heap_free  : count_t;
  port       : array[ram_t] of port_t;
  stage      : array[stage_t] of operation_t;
  active     : array[stage_t] of boolean;
  started    : boolean;

  pop_in     : boolean;
  ins_valid  : boolean;
  ins_entry  : entry_t;
  replace_q  : boolean;
  after_full : boolean;
  after_head : entry_t;

  held       : array[key_t] of count_t;
  mark_live  : boolean;
  mark_key   : key_t;

-- ----------------------------------------------------------------------------
-- Tree shape
-- ----------------------------------------------------------------------------

function level_of(n: node_t): 0..LEVELS-1;
var m: node_t; l: 0..LEVELS-1;
begin
  m := n;
  l := 0;
  while m > 1 do
    m := m / 2;
    l := l + 1;
  endwhile;
  return l;
end;

function ancestor(n: node_t; k: 0..LEVELS-1): node_t;
var m: node_t;
begin
  m := n;
  while level_of(m) > k do
    m := m / 2;
  endwhile;
  return m;
end;

function child_size(k: 0..LEVELS-1): count_t;
var size: count_t;
begin
  size := 0;
  for l := k + 1 to LEVELS-1 do
    size := 2 * size + 1;
  endfor;
  return size;
end;

function word_of(n: node_t): word_t;
begin
  if n < 4 then return flop[n]; endif;
  return ram[n];
end;

function entry_of(n: node_t): entry_t;
begin
  if n < 4 then return flop[n].entry; endif;
  return ram[n].entry;
end;

function key_of(n: node_t): key_t;
begin
  if n < 4 then return flop[n].entry.key; endif;
  return ram[n].entry.key;
end;

-- Right only when strictly smaller, so equal keys keep the left child
function pick_side(left_full: boolean; left: entry_t; right_full: boolean; right: entry_t): side_t;
begin
  if !right_full then return 0; endif;
  if !left_full then return 1; endif;
  if right.key < left.key then return 1; endif;
  return 0;
end;

-- ----------------------------------------------------------------------------
-- Reference multiset
-- ----------------------------------------------------------------------------

function held_total(): count_t;
var total: count_t;
begin
  total := 0;
  for k: key_t do total := total + held[k]; endfor;
  return total;
end;

function held_min(): key_t;
begin
  for k: key_t do
    if held[k] > 0 then return k; endif;
  endfor;
  error "minimum of an empty heap";
  return 0;
end;

-- ----------------------------------------------------------------------------
-- Environment limits
-- ----------------------------------------------------------------------------

function starts_now(): boolean;
begin
  return pop_in | (!started & ins_valid);
end;

function takes_now(): boolean;
begin
  return (pop_in & replace_q) | (!pop_in & !started & ins_valid);
end;

function free_after_start(): count_t;
begin
  if pop_in & !replace_q then return heap_free + 1; endif;
  if !pop_in & !started & ins_valid then return heap_free - 1; endif;
  return heap_free;
end;

-- ----------------------------------------------------------------------------
-- Power-up
-- ----------------------------------------------------------------------------

startstate "power_up"
begin
  undefine flop;
  undefine ram;
  undefine smaller;
  heap_free := NODES;
  for l: ram_t do
    port[l].read := false;
    port[l].write := false;
    undefine port[l].raddr;
    undefine port[l].rdata;
    undefine port[l].waddr;
    undefine port[l].wdata;
  endfor;
  undefine stage;
  for k: stage_t do active[k] := false; endfor;
  started := false;
  pop_in := false;
  ins_valid := false;
  undefine ins_entry;
  replace_q := false;
  after_full := false;
  undefine after_head;
  for k: key_t do held[k] := 0; endfor;
  mark_live := false;
  undefine mark_key;
end;

-- ----------------------------------------------------------------------------
-- One core clock cycle
-- ----------------------------------------------------------------------------

-- pop_next: the merge decides a pop in this cycle, so it arrives in the next.
-- new_key = KEYS leaves the insert queue as it is.
ruleset pop_next: boolean; new_key: 0..KEYS; new_mark: boolean do
rule "cycle"
  (!pop_next | (!starts_now() & free_after_start() < NODES))
  & (new_key < KEYS | !new_mark)
  & (new_key = KEYS | ((!ins_valid | takes_now()) & free_after_start() >= 1 + NODES - CAPACITY))
  & (!new_mark | (MARKS & !mark_live))
==>
var
  next_flop    : array[1..3] of word_t;
  next_ram     : array[4..NODES] of word_t;
  next_smaller : array[1..(NODES-1)/2] of side_t;
  next_free    : count_t;
  next_port    : array[ram_t] of port_t;
  next_stage   : array[stage_t] of operation_t;
  next_active  : array[stage_t] of boolean;
  rdata        : array[ram_t] of word_t;
  op           : operation_t;
  start_op     : operation_t;
  own          : word_t;
  sib          : word_t;
  child        : word_t;
  written      : word_t;
  new_full     : boolean;
  child_full   : boolean;
  side         : side_t;
  n            : node_t;
  taken        : boolean;
  busy_k       : boolean;
  popped       : entry_t;
  low          : entry_t;
  high         : entry_t;
begin
  next_flop := flop;
  next_ram := ram;
  next_smaller := smaller;
  next_free := heap_free;
  undefine next_stage;
  for k: stage_t do next_active[k] := false; endfor;
  taken := false;

  -- registered read data with the one-cycle write bypass
  for l: ram_t do
    if port[l].read then
      if port[l].write & port[l].waddr = port[l].raddr then
        rdata[l] := port[l].wdata;
      else
        rdata[l] := port[l].rdata;
      endif;
    else
      undefine rdata[l];
    endif;
    next_port[l].read := false;
    next_port[l].write := false;
    undefine next_port[l].raddr;
    undefine next_port[l].rdata;
    undefine next_port[l].waddr;
    undefine next_port[l].wdata;
  endfor;

  -- operation start
  undefine start_op;
  if pop_in then
    assert !started "pop arrived one cycle after a start";
    assert heap_free < NODES "pop of an empty heap";
    popped := flop[1].entry;
    assert popped.key = held_min() "pop returned an entry that is not the minimum";
    held[popped.key] := held[popped.key] - 1;
    if popped.mark then
      assert mark_live & mark_key = popped.key "marked entry returned twice";
      mark_live := false;
    endif;
    start_op.node := 1;
    start_op.full := true;
    if replace_q then
      assert ins_valid "replace without a queued insert";
      start_op.kind := REPLACE;
      start_op.carry := ins_entry;
      held[ins_entry.key] := held[ins_entry.key] + 1;
      taken := true;
    else
      start_op.kind := POP;
      next_free := heap_free + 1;
    endif;
  elsif !started & ins_valid then
    start_op.kind := INSERT;
    start_op.node := 1;
    start_op.full := heap_free < NODES;
    start_op.carry := ins_entry;
    held[ins_entry.key] := held[ins_entry.key] + 1;
    next_free := heap_free - 1;
    taken := true;
  endif;

  -- level decisions, oldest operation first so that a rewritten bit can
  -- steer the younger operation's read address in the same cycle
  for k := LEVELS-1 to 0 by -1 do
    if k = 0 then
      busy_k := pop_in | (!started & ins_valid);
      if busy_k then op := start_op; endif;
    else
      busy_k := active[k];
      if busy_k then op := stage[k]; endif;
    endif;

    if busy_k then
      n := op.node;
      undefine own;
      undefine sib;

      -- own word and sibling
      if k < FIRST_RAM then
        if op.full then own := flop[n]; endif;
        if k > 0 then
          if op.sibling_full then sib := flop[n + 1 - 2 * (n % 2)]; endif;
        endif;
      else
        if op.kind = INSERT then
          assert port[k].read & port[k].raddr = 2 * (n / 2) + 1 "second read does not name the right child";
        else
          assert port[k].read & port[k].raddr = n + 1 - 2 * (n % 2) "second read does not name the sibling";
        endif;
        if op.kind = INSERT & n % 2 = 1 then
          if op.full then own := rdata[k]; endif;
          if op.sibling_full then sib := op.first; endif;
        else
          if op.full then own := op.first; endif;
          if op.sibling_full then sib := rdata[k]; endif;
        endif;
      endif;

      if op.kind = INSERT then
        if !op.full then
          written.entry := op.carry;
          if k < LEVELS-1 then
            written.free[0] := child_size(k);
            written.free[1] := child_size(k);
          else
            undefine written.free;
          endif;
        else
          assert k < LEVELS-1 "insert found no free node";
          if op.carry.key < own.entry.key then
            low := op.carry;
            high := own.entry;
          else
            low := own.entry;
            high := op.carry;
          endif;
          if own.free[0] > 0 then side := 0; else side := 1; endif;
          assert own.free[side] > 0 "insert found no free subtree";
          written.entry := low;
          written.free := own.free;
          written.free[side] := own.free[side] - 1;
          next_active[k+1] := true;
          next_stage[k+1].kind := INSERT;
          next_stage[k+1].node := 2 * n + side;
          next_stage[k+1].full := own.free[side] < child_size(k);
          next_stage[k+1].carry := high;
          next_stage[k+1].sibling_full := own.free[1 - side] < child_size(k);
          if k + 1 >= FIRST_RAM then
            assert port[k+1].read & port[k+1].raddr = 2 * n "first read does not name the left child";
            next_stage[k+1].first := rdata[k+1];
          endif;
        endif;
        new_full := true;

      else
        -- pop and replace follow the smaller-child path
        child_full := false;
        if k < LEVELS-1 & (own.free[0] < child_size(k) | own.free[1] < child_size(k)) then
          side := smaller[n];
          child_full := own.free[side] < child_size(k);
          if child_full then
            if k + 1 < FIRST_RAM then
              child := flop[2 * n + side];
            else
              assert port[k+1].read & port[k+1].raddr = 2 * n + side "first read does not name the smaller child";
              child := rdata[k+1];
            endif;
          endif;
        endif;
        if child_full & (op.kind = POP | child.entry.key < op.carry.key) then
          written.entry := child.entry;
          written.free := own.free;
          if op.kind = POP then
            written.free[side] := own.free[side] + 1;
          endif;
          new_full := true;
          next_active[k+1] := true;
          next_stage[k+1].kind := op.kind;
          next_stage[k+1].node := 2 * n + side;
          next_stage[k+1].full := true;
          if op.kind = REPLACE then next_stage[k+1].carry := op.carry; endif;
          if k + 1 >= FIRST_RAM then next_stage[k+1].first := child; endif;
          next_stage[k+1].sibling_full := own.free[1 - side] < child_size(k);
        elsif op.kind = REPLACE then
          written.entry := op.carry;
          written.free := own.free;
          new_full := true;
        else
          new_full := false;
        endif;
      endif;

      -- write the level, or leave an emptied node as whatever it held
      if new_full then
        if k < FIRST_RAM then
          next_flop[n] := written;
        else
          next_ram[n] := written;
          next_port[k].write := true;
          next_port[k].waddr := n;
          next_port[k].wdata := written;
        endif;
      else
        if k < FIRST_RAM then undefine next_flop[n]; else undefine next_ram[n]; endif;
      endif;

      -- smaller-child bit of the parent
      if k > 0 then
        if new_full then
          if n % 2 = 0 then
            next_smaller[n / 2] := pick_side(true, written.entry, op.sibling_full, sib.entry);
          else
            next_smaller[n / 2] := pick_side(op.sibling_full, sib.entry, true, written.entry);
          endif;
        elsif op.sibling_full then
          next_smaller[n / 2] := 1 - n % 2;
        else
          undefine next_smaller[n / 2];
        endif;
      endif;

      -- after-operation head
      if k = 0 & op.kind != INSERT then
        if after_full then
          assert new_full & written.entry.key = after_head.key & written.entry.mark = after_head.mark
            "after-operation head differs from the new root";
        else
          assert !new_full "after-operation head empty but the root is not";
        endif;
      endif;
    endif;
  endfor;

  -- reads: first read of level l for the operation now at level l-1,
  -- second read for the operation that read there in the previous cycle
  for l: ram_t do
    if active[l-1] then
      n := stage[l-1].node;
      if stage[l-1].kind = INSERT then
        side := 1;
      else
        side := 1 - stage[l-1].first_side;
      endif;
      next_port[l].read := true;
      next_port[l].raddr := 2 * n + side;
      next_port[l].rdata := ram[2 * n + side];
    endif;
    if next_active[l-1] then
      assert !next_port[l].read "two reads of one level in one cycle";
      n := next_stage[l-1].node;
      if next_stage[l-1].kind = INSERT | isundefined(next_smaller[n]) then
        side := 0;
      else
        side := next_smaller[n];
      endif;
      next_stage[l-1].first_side := side;
      next_port[l].read := true;
      next_port[l].raddr := 2 * n + side;
      next_port[l].rdata := ram[2 * n + side];
    endif;
  endfor;

  -- after-operation head for a pop that may start in the next cycle
  -- It is loaded from this cycle's level-1 decision, not from the level-1
  -- flops, because the previous operation may rewrite level 1 in this cycle.
  after_full := false;
  undefine after_head;
  replace_q := ins_valid & !taken;
  if !(pop_in | (!started & ins_valid)) & next_free < NODES then
    if next_flop[1].free[0] < child_size(0) | next_flop[1].free[1] < child_size(0) then
      side := next_smaller[1];
      assert next_flop[1].free[side] < child_size(0) "root bit names an empty child";
      after_full := true;
      after_head := next_flop[2 + side].entry;
    endif;
    if replace_q then
      if !after_full | ins_entry.key <= after_head.key then
        after_full := true;
        after_head := ins_entry;
      endif;
    endif;
  endif;

  -- commit
  flop := next_flop;
  ram := next_ram;
  smaller := next_smaller;
  heap_free := next_free;
  port := next_port;
  stage := next_stage;
  active := next_active;
  started := pop_in | (!started & ins_valid);
  pop_in := pop_next;

  -- insert queue
  if taken then
    ins_valid := false;
    undefine ins_entry;
  endif;
  if new_key < KEYS then
    ins_valid := true;
    ins_entry.key := new_key;
    ins_entry.mark := new_mark;
    if new_mark then
      mark_live := true;
      mark_key := new_key;
    endif;
  endif;
end;
endruleset;

-- ----------------------------------------------------------------------------
-- Core reset
-- ----------------------------------------------------------------------------

-- The RAM words keep what they held. They are made undefined here, which
-- stands for any content and turns every use of one into an error.
rule "core_reset"
  true
==>
begin
  undefine flop;
  undefine ram;
  undefine smaller;
  heap_free := NODES;
  for l: ram_t do
    port[l].read := false;
    port[l].write := false;
    undefine port[l].raddr;
    undefine port[l].rdata;
    undefine port[l].waddr;
    undefine port[l].wdata;
  endfor;
  undefine stage;
  for k: stage_t do active[k] := false; endfor;
  started := false;
  pop_in := false;
  ins_valid := false;
  undefine ins_entry;
  replace_q := false;
  after_full := false;
  undefine after_head;
  for k: key_t do held[k] := 0; endfor;
  mark_live := false;
  undefine mark_key;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "free count matches the held entries"
  heap_free + held_total() = NODES;

invariant "root is the minimum"
  heap_free < NODES -> flop[1].entry.key = held_min();

-- With no operation in flight the whole tree is checked: validity closed
-- toward the root, exact free counts, heap order, smaller-child bits, and
-- the multiset of entries.
function tree_consistent(): boolean;
var
  full   : array[node_t] of boolean;
  count  : array[key_t] of count_t;
  marked : count_t;
  w      : word_t;
  empty  : count_t;
  c      : node_t;
begin
  for n: node_t do full[n] := false; endfor;
  full[1] := heap_free < NODES;
  for n: node_t do
    if full[n] & level_of(n) < LEVELS-1 then
      w := word_of(n);
      for s: side_t do
        full[2 * n + s] := w.free[s] < child_size(level_of(n));
      endfor;
    endif;
  endfor;

  for k: key_t do count[k] := 0; endfor;
  marked := 0;
  for n: node_t do
    if full[n] then
      w := word_of(n);
      count[w.entry.key] := count[w.entry.key] + 1;
      if w.entry.mark then
        if !mark_live | w.entry.key != mark_key then return false; endif;
        marked := marked + 1;
      endif;
      if level_of(n) < LEVELS-1 then
        for s: side_t do
          c := 2 * n + s;
          empty := 0;
          for m: node_t do
            if !full[m] & level_of(m) >= level_of(c) then
              if ancestor(m, level_of(c)) = c then
                empty := empty + 1;
              endif;
            endif;
          endfor;
          if empty != w.free[s] then return false; endif;
          if full[c] & key_of(c) < w.entry.key then return false; endif;
        endfor;
        if full[2 * n] | full[2 * n + 1] then
          if pick_side(full[2 * n], entry_of(2 * n), full[2 * n + 1], entry_of(2 * n + 1))
             != smaller[n] then
            if !(full[2 * n] & full[2 * n + 1]
                 & key_of(2 * n) = key_of(2 * n + 1)) then
              return false;
            endif;
          endif;
        endif;
      endif;
    endif;
  endfor;

  for k: key_t do
    if count[k] != held[k] then return false; endif;
  endfor;
  if ins_valid & ins_entry.mark then marked := marked + 1; endif;
  if mark_live then return marked = 1; endif;
  return marked = 0;
end;

function idle(): boolean;
begin
  for k: stage_t do
    if active[k] then return false; endif;
  endfor;
  return true;
end;

invariant "tree consistent when idle"
  idle() -> tree_consistent();
