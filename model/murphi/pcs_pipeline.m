-- Angora-PCS scheduler pipeline, stages D, C, P and R, one rule per clk_sch edge
--
-- One pseudo-channel, two banks of three entries, four IDs, three addresses
-- (two rows in bank 0, one in bank 1). Bank timers, refresh, the bypass
-- limit and col_hold are folded into P's freedom to leave any candidate
-- ungranted and to precharge a bank that has no second half pending.
-- The write buffer pointer travels with the ID in the descriptor, so the ID
-- stands for both. Left out: resets and epochs, the write flag, QoS and
-- urgency, the second pseudo-channel and the shared bus. Resets are in the
-- protocol model.

const
  ID_COUNT: 4;
  DEPTH: 3;
  NONE: DEPTH;

type
  id_t: scalarset(ID_COUNT);
  bank_t: 0..1;
  row_t: 0..1;
  entry_t: 0..DEPTH-1;
  pick_t: 0..DEPTH;
  half_t: 0..1;
  count_t: 0..2;
  row_grant_t: enum { NO_ROW, ACT_0, ACT_1, PRE_0, PRE_1, PRE_BOTH };
  row_candidate_t: enum { NO_CANDIDATE, ACTIVATE, PRECHARGE };
  status_t: enum { FREE, WAITING, QUEUED };

  request_t: record
    valid: boolean;
    id: id_t;
    gen: boolean;
    bank: bank_t;
    row: row_t;
  end;

  -- queue flops; id and gen are kept only for the checks
  entry_rec_t: record
    valid: boolean;
    second: boolean;
    retiring: boolean;
    row: row_t;
    id: id_t;
    gen: boolean;
  end;

  bank_rec_t: record
    entry: array [entry_t] of entry_rec_t;
    older: array [entry_t] of array [entry_t] of boolean;
    open: boolean;
    row: row_t;
  end;

  word_t: record
    id: id_t;
    gen: boolean;
  end;

  candidate_t: record
    column: pick_t;
    half: half_t;
    row: row_candidate_t;
    target: row_t;
  end;

  grant_t: record
    valid: boolean;
    bank: bank_t;
    entry: entry_t;
    half: half_t;
    id: id_t;
    gen: boolean;
  end;

  read_t: record
    valid: boolean;
    half: half_t;
    word: word_t;
    id: id_t;
    gen: boolean;
  end;

  owner_t: record
    status: status_t;
    gen: boolean;
    bank: bank_t;
    row: row_t;
    issued: count_t;
  end;

var
  head: request_t;
  bank: array [bank_t] of bank_rec_t;
  store: array [bank_t] of array [entry_t] of word_t;
  candidate: array [bank_t] of candidate_t;
  masked: array [bank_t] of boolean;
  grant: grant_t;
  read: read_t;

  -- checking state
  owner: array [id_t] of owner_t;
  ahead: array [id_t] of array [id_t] of boolean;

function live(b: bank_t; x: entry_t): boolean;
begin
  return bank[b].entry[x].valid & !bank[b].entry[x].retiring;
end;

function hit(b: bank_t; x: entry_t): boolean;
begin
  return live(b, x) & bank[b].entry[x].row = bank[b].row;
end;

function oldest_hit(b: bank_t): pick_t;
begin
  if !bank[b].open then return NONE; end;
  for x: entry_t do
    if hit(b, x) & !(exists y: entry_t do y != x & hit(b, y) & bank[b].older[y][x] end) then
      return x;
    end;
  end;
  return NONE;
end;

function oldest_entry(b: bank_t): pick_t;
begin
  for x: entry_t do
    if live(b, x) & !(exists y: entry_t do y != x & live(b, y) & bank[b].older[y][x] end) then
      return x;
    end;
  end;
  return NONE;
end;

function second_pending(b: bank_t): boolean;
begin
  return exists e: entry_t do
    bank[b].entry[e].valid & bank[b].entry[e].second & !bank[b].entry[e].retiring
  end;
end;

function free_entry(b: bank_t): pick_t;
begin
  for x: entry_t do
    if !bank[b].entry[x].valid then return x; end;
  end;
  return NONE;
end;

-- stage C, from the queue state of the current cycle
function candidate_of(b: bank_t): candidate_t;
var
  c: candidate_t;
  e: pick_t;
begin
  undefine c;
  c.column := oldest_hit(b);
  if c.column != NONE then
    if bank[b].entry[c.column].second then c.half := 1; else c.half := 0; end;
  end;
  c.row := NO_CANDIDATE;
  if !bank[b].open then
    e := oldest_entry(b);
    if e != NONE then
      c.row := ACTIVATE;
      c.target := bank[b].entry[e].row;
    end;
  elsif !second_pending(b) then
    c.row := PRECHARGE;
  end;
  return c;
end;

function row_bank_uses(r: row_grant_t; b: bank_t): boolean;
begin
  switch r
  case ACT_0, PRE_0: return b = 0;
  case ACT_1, PRE_1: return b = 1;
  case PRE_BOTH: return true;
  else return false;
  end;
end;

function row_legal(r: row_grant_t): boolean;
begin
  switch r
  case NO_ROW: return true;
  case ACT_0: return !masked[0] & candidate[0].row = ACTIVATE;
  case ACT_1: return !masked[1] & candidate[1].row = ACTIVATE;
  case PRE_0: return !masked[0] & candidate[0].row = PRECHARGE;
  case PRE_1: return !masked[1] & candidate[1].row = PRECHARGE;
  case PRE_BOTH:
    return !masked[0] & candidate[0].row = PRECHARGE
      & !masked[1] & candidate[1].row = PRECHARGE;
  end;
end;

function column_legal(c: pick_t; r: row_grant_t): boolean;
begin
  if c = NONE then return true; end;
  if c > 1 then return false; end;
  return !masked[c] & candidate[c].column != NONE & !row_bank_uses(r, c);
end;

function quiescent(): boolean;
begin
  return !head.valid & !grant.valid & !read.valid
    & (forall b: bank_t do forall x: entry_t do !bank[b].entry[x].valid end end);
end;

-- one clk_sch edge; every stage samples the state of the cycle before it
procedure edge(c: pick_t; r: row_grant_t; arrival: request_t);
var
  write_valid: boolean;
  write_bank: bank_t;
  write_entry: entry_t;
  next_bank: array [bank_t] of bank_rec_t;
  next_head: request_t;
  next_grant: grant_t;
  next_read: read_t;
  next_candidate: array [bank_t] of candidate_t;
  e: pick_t;
begin
  next_bank := bank;
  next_head := head;

  -- D: allocate the lowest free entry and write its descriptor word
  write_valid := false;
  undefine write_bank;
  undefine write_entry;
  if head.valid then
    e := free_entry(head.bank);
    if e != NONE then
      write_valid := true;
      write_bank := head.bank;
      write_entry := e;
      alias x: next_bank[head.bank].entry[e] do
        x.valid := true;
        x.second := false;
        x.retiring := false;
        x.row := head.row;
        x.id := head.id;
        x.gen := head.gen;
      end;
      for y: entry_t do
        if y != e & bank[head.bank].entry[y].valid & !bank[head.bank].entry[y].retiring then
          next_bank[head.bank].older[y][e] := true;
          next_bank[head.bank].older[e][y] := false;
        end;
      end;
      owner[head.id].status := QUEUED;
      undefine next_head;
      next_head.valid := false;
    end;
  end;

  -- R: the macro samples the read address held in the P register
  undefine next_read;
  next_read.valid := false;
  if grant.valid then
    assert !(write_valid & write_bank = grant.bank & write_entry = grant.entry)
      "descriptor word read and written on one edge";
    next_read.valid := true;
    next_read.half := grant.half;
    next_read.word := store[grant.bank][grant.entry];
    next_read.id := grant.id;
    next_read.gen := grant.gen;
    assert next_read.word.id = grant.id & next_read.word.gen = grant.gen
      "column command read another request's descriptor";
  end;
  if write_valid then
    store[write_bank][write_entry].id := head.id;
    store[write_bank][write_entry].gen := head.gen;
  end;

  -- an entry whose last half was granted at the previous edge is freed now
  for b: bank_t do
    for x: entry_t do
      if bank[b].entry[x].valid & bank[b].entry[x].retiring then
        undefine next_bank[b].entry[x];
        next_bank[b].entry[x].valid := false;
        undefine store[b][x];
      end;
    end;
  end;

  -- P: grants from the C register, not from the queue
  undefine next_grant;
  next_grant.valid := false;
  if c != NONE then
    e := candidate[c].column;
    alias x: next_bank[c].entry[e] do
      assert bank[c].entry[e].valid & !bank[c].entry[e].retiring
        & bank[c].entry[e].second = (candidate[c].half = 1)
        "column grant from a stale candidate";
      assert bank[c].open & bank[c].row = bank[c].entry[e].row
        "column grant to a row that is not open";
      next_grant.valid := true;
      next_grant.bank := c;
      next_grant.entry := e;
      next_grant.half := candidate[c].half;
      next_grant.id := x.id;
      next_grant.gen := x.gen;
      if candidate[c].half = 0 then
        x.second := true;
      else
        x.retiring := true;
      end;
    end;
  end;
  for b: bank_t do
    if row_bank_uses(r, b) then
      if candidate[b].row = ACTIVATE then
        assert !bank[b].open "activate to an open bank";
        next_bank[b].open := true;
        next_bank[b].row := candidate[b].target;
      else
        assert !second_pending(b) "precharge with a second half pending";
        next_bank[b].open := false;
        undefine next_bank[b].row;
      end;
    end;
  end;

  -- age bits are kept only between two queued entries
  for b: bank_t do
    for x: entry_t do
      for y: entry_t do
        if !(next_bank[b].entry[x].valid & next_bank[b].entry[y].valid) | x = y then
          undefine next_bank[b].older[x][y];
        end;
      end;
    end;
  end;

  -- C: candidates of the cycle that ends at this edge
  for b: bank_t do
    next_candidate[b] := candidate_of(b);
  end;

  -- east port, two edges after the grant
  if read.valid then
    assert owner[read.id].status = QUEUED & owner[read.id].gen = read.gen
      "column command of a request that is not live";
    assert owner[read.id].issued = read.half "halves of a request out of order";
    for j: id_t do
      if ahead[j][read.id] then
        error "same-address requests issued out of arrival order";
      end;
    end;
    owner[read.id].issued := owner[read.id].issued + 1;
    if read.half = 1 then
      owner[read.id].status := FREE;
      undefine owner[read.id].bank;
      undefine owner[read.id].row;
      undefine owner[read.id].issued;
      for j: id_t do
        ahead[read.id][j] := false;
      end;
    end;
  end;

  -- the FIFO presents a new head once the old one has gone
  if arrival.valid then
    alias i: arrival.id do
      owner[i].gen := !owner[i].gen;
      owner[i].status := WAITING;
      owner[i].bank := arrival.bank;
      owner[i].row := arrival.row;
      owner[i].issued := 0;
      for j: id_t do
        ahead[i][j] := false;
        ahead[j][i] := owner[j].status != FREE & j != i
          & owner[j].bank = arrival.bank & owner[j].row = arrival.row;
      end;
      next_head := arrival;
      next_head.gen := owner[i].gen;
    end;
  end;

  -- a free ID's generation matters only while its words are still around
  for j: id_t do
    if owner[j].status = FREE then
      if !(exists b: bank_t do exists x: entry_t do
             !isundefined(store[b][x].id) & store[b][x].id = j end end)
         & !(grant.valid & grant.id = j) & !(next_grant.valid & next_grant.id = j)
         & !(next_read.valid & next_read.id = j) then
        owner[j].gen := false;
      end;
    end;
  end;

  head := next_head;
  bank := next_bank;
  candidate := next_candidate;
  for b: bank_t do
    masked[b] := (c = b) | row_bank_uses(r, b);
  end;
  grant := next_grant;
  read := next_read;
end;

startstate "reset"
begin
  undefine head;
  head.valid := false;
  for b: bank_t do
    undefine bank[b];
    for x: entry_t do
      bank[b].entry[x].valid := false;
    end;
    bank[b].open := false;
    masked[b] := false;
    undefine candidate[b];
    candidate[b].column := NONE;
    candidate[b].row := NO_CANDIDATE;
  end;
  undefine store;
  undefine grant;
  grant.valid := false;
  undefine read;
  read.valid := false;
  for i: id_t do
    undefine owner[i];
    owner[i].status := FREE;
    owner[i].gen := false;
    for j: id_t do
      ahead[i][j] := false;
    end;
  end;
end;

ruleset c: pick_t; r: row_grant_t do
  rule "clk_sch edge"
    column_legal(c, r) & row_legal(r)
  ==>
  var
    none: request_t;
  begin
    undefine none;
    none.valid := false;
    edge(c, r, none);
  end;
end;

ruleset c: pick_t; r: row_grant_t; i: id_t; nb: bank_t; nr: row_t do
  rule "clk_sch edge, new FIFO head"
    column_legal(c, r) & row_legal(r)
    & owner[i].status = FREE & (nb = 1 -> nr = 0)
    & (!head.valid | free_entry(head.bank) != NONE)
  ==>
  var
    arrival: request_t;
  begin
    arrival.valid := true;
    arrival.id := i;
    arrival.gen := false;
    arrival.bank := nb;
    arrival.row := nr;
    edge(c, r, arrival);
  end;
end;

invariant "a second half is pending only on an open row"
  forall b: bank_t do forall e: entry_t do
    (bank[b].entry[e].valid & bank[b].entry[e].second & !bank[b].entry[e].retiring)
    -> (bank[b].open & bank[b].row = bank[b].entry[e].row)
  end end;

liveness "every queued request reaches the port"
  quiescent();

cover "the head waits for a full bank"
  head.valid & free_entry(head.bank) = NONE;

cover "a freed entry is written two edges after its last grant"
  grant.valid & grant.half = 1 & head.valid & head.bank = grant.bank
  & (forall x: entry_t do x = grant.entry | bank[grant.bank].entry[x].valid end);

cover "three requests to one address are queued"
  forall x: entry_t do bank[0].entry[x].valid & bank[0].entry[x].row = 0 end;

cover "a hit bypasses an older miss"
  exists x: entry_t do exists y: entry_t do
    x != y & bank[0].open & live(0, x) & live(0, y) & bank[0].older[y][x]
    & bank[0].entry[y].row != bank[0].row & bank[0].entry[x].second
  end end;
