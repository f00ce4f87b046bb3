-- Angora-PCS request and command protocol, with clk_fab and clk_sch resets
--
-- One pseudo-channel, two banks of two entries, two IDs, two write buffers,
-- one-word FIFOs and completion queue, three addresses (two rows in bank 0,
-- one in bank 1). Rules interleave freely, so every synchronizer may take
-- any time. Each command issues in one step, and timers, refresh and the
-- bypass limit are folded into a precharge that may happen whenever no
-- second half is pending. Left out: configuration writes, illegal packets,
-- parity, the rate switch, PHY update, and P-stage timing, which is in the
-- pipeline model. A full bank never holds back the FIFO head at this size.

const
  ID_COUNT: 2;
  WBUF_COUNT: 2;
  BANK_COUNT: 2;
  FIFO_DEPTH: 1;
  CREDIT_QUEUE_DEPTH: 1;
  DATA_DEPTH: 4;

type
  id_t: scalarset(ID_COUNT);
  wbuf_t: scalarset(WBUF_COUNT);
  bank_t: 0..BANK_COUNT-1;
  row_t: 0..1;
  entry_t: 0..1;
  pick_t: 0..2;
  pointer_t: 0..2*FIFO_DEPTH-1;
  slot_t: 0..FIFO_DEPTH-1;
  half_t: 0..1;
  done_t: 0..2;
  kind_t: enum { READ, WRITE, CONFIG_READ };
  ctype_t: enum { COMPLETION, READBACK, RESET_CREDIT };
  status_t: enum { FREE, LIVE, ORPHAN };
  phase_t: enum { WAIT_DRAIN, CREDIT_QUEUED, SEQUENCE_DONE };

  -- gen toggles on every use of an ID; it only serves the checks
  packet_t: record
    id: id_t;
    gen: boolean;
    kind: kind_t;
    bank: bank_t;
    row: row_t;
    wbuf: wbuf_t;
  end;

  entry_rec_t: record
    valid: boolean;
    id: id_t;
    gen: boolean;
    write: boolean;
    row: row_t;
    wbuf: wbuf_t;
    second: boolean;
    epoch: boolean;
  end;

  bank_rec_t: record
    entry: array [entry_t] of entry_rec_t;
    older: entry_t;
    open: boolean;
    row: row_t;
  end;

  credit_t: record
    ctype: ctype_t;
    id: id_t;
    gen: boolean;
    write: boolean;
    wbuf: wbuf_t;
  end;

  tag_t: record
    id: id_t;
    gen: boolean;
    write: boolean;
    wbuf: wbuf_t;
    half: half_t;
  end;

  token_t: record
    id: id_t;
    gen: boolean;
  end;

  front_t: record
    status: status_t;
    gen: boolean;
    kind: kind_t;
    bank: bank_t;
    row: row_t;
    wbuf: wbuf_t;
    credited: boolean;
    moved: done_t;
  end;

var
  -- front end and clk_fab side
  front: array [id_t] of front_t;
  buffer_owner: array [wbuf_t] of id_t;
  buffer_data: array [wbuf_t] of token_t;
  fab_reset: boolean;
  fab_clean: boolean;
  sch_clean_sync: boolean;
  open_sync: boolean;

  -- ingress FIFO, storage written in clk_fab
  ingress: array [slot_t] of packet_t;
  ingress_write: pointer_t;
  ingress_write_sync: pointer_t;
  ingress_read: pointer_t;
  ingress_read_sync: pointer_t;

  -- clk_sch side
  sch_reset: boolean;
  sch_clean: boolean;
  fab_clean_sync: boolean;
  sched_open: boolean;
  epoch: boolean;
  phase: phase_t;
  bank: array [bank_t] of bank_rec_t;
  completion: array [0..CREDIT_QUEUE_DEPTH-1] of credit_t;
  completion_count: 0..CREDIT_QUEUE_DEPTH;

  -- credit FIFO, storage written in clk_sch
  credit: array [slot_t] of credit_t;
  credit_write: pointer_t;
  credit_write_sync: pointer_t;
  credit_read: pointer_t;
  credit_read_sync: pointer_t;

  -- data path slice, in command order
  data: array [0..DATA_DEPTH-1] of tag_t;
  data_count: 0..DATA_DEPTH;

  -- checking state
  ahead: array [id_t] of array [id_t] of boolean;
  reset_owed: boolean;
  frozen: boolean;

-- pointer arithmetic
function distance(later: pointer_t; earlier: pointer_t): pointer_t;
begin
  return (later + 2*FIFO_DEPTH - earlier) % (2*FIFO_DEPTH);
end;

function advance(pointer: pointer_t): pointer_t;
begin
  return (pointer + 1) % (2*FIFO_DEPTH);
end;

-- side enables
function fab_side_active(): boolean;
begin
  return !fab_reset & sch_clean_sync;
end;

function sch_side_active(): boolean;
begin
  return !sch_reset & fab_clean_sync;
end;

function ready(): boolean;
begin
  return fab_side_active() & open_sync & distance(ingress_write, ingress_read_sync) < FIFO_DEPTH;
end;

-- traces of a request anywhere in the block or the data path
function id_in_flight(i: id_t): boolean;
begin
  for s: slot_t do
    if !isundefined(ingress[s].id) then
      if ingress[s].id = i then return true; end;
    end;
    if !isundefined(credit[s].ctype) then
      if credit[s].ctype != RESET_CREDIT & credit[s].id = i then return true; end;
    end;
  end;
  for b: bank_t do
    for e: entry_t do
      if bank[b].entry[e].valid & bank[b].entry[e].id = i then return true; end;
    end;
  end;
  for c: 0..CREDIT_QUEUE_DEPTH-1 do
    if c < completion_count then
      if completion[c].ctype != RESET_CREDIT & completion[c].id = i then return true; end;
    end;
  end;
  for d: 0..DATA_DEPTH-1 do
    if d < data_count then
      if data[d].id = i then return true; end;
    end;
  end;
  return false;
end;

function buffer_in_flight(w: wbuf_t): boolean;
begin
  for s: slot_t do
    if !isundefined(ingress[s].id) then
      if ingress[s].kind = WRITE & ingress[s].wbuf = w then return true; end;
    end;
  end;
  for b: bank_t do
    for e: entry_t do
      if bank[b].entry[e].valid & bank[b].entry[e].write then
        if bank[b].entry[e].wbuf = w then return true; end;
      end;
    end;
  end;
  for d: 0..DATA_DEPTH-1 do
    if d < data_count then
      if data[d].write & data[d].wbuf = w then return true; end;
    end;
  end;
  return false;
end;

-- a request that has not yet issued its last half
function waiting(i: id_t): boolean;
begin
  for s: slot_t do
    if !isundefined(ingress[s].id) then
      if ingress[s].id = i then return true; end;
    end;
  end;
  for b: bank_t do
    for e: entry_t do
      if bank[b].entry[e].valid & bank[b].entry[e].id = i then return true; end;
    end;
  end;
  return false;
end;

function old_epoch_live(): boolean;
begin
  return exists b: bank_t do exists e: entry_t do
    bank[b].entry[e].valid & bank[b].entry[e].epoch != epoch
  end end;
end;

function bank_full(b: bank_t): boolean;
begin
  return bank[b].entry[0].valid & bank[b].entry[1].valid;
end;

function oldest_hit(b: bank_t): pick_t;
var
  hit0: boolean;
  hit1: boolean;
begin
  if !bank[b].open then return 2; end;
  hit0 := bank[b].entry[0].valid & bank[b].entry[0].row = bank[b].row;
  hit1 := bank[b].entry[1].valid & bank[b].entry[1].row = bank[b].row;
  if hit0 & hit1 then return bank[b].older; end;
  if hit0 then return 0; end;
  if hit1 then return 1; end;
  return 2;
end;

function oldest_entry(b: bank_t): pick_t;
begin
  if bank[b].entry[0].valid & bank[b].entry[1].valid then return bank[b].older; end;
  if bank[b].entry[0].valid then return 0; end;
  if bank[b].entry[1].valid then return 1; end;
  return 2;
end;

function quiescent(): boolean;
begin
  return (forall i: id_t do front[i].status != LIVE end)
    & (forall s: slot_t do isundefined(ingress[s].id) & isundefined(credit[s].ctype) end)
    & (forall b: bank_t do !bank[b].entry[0].valid & !bank[b].entry[1].valid end)
    & completion_count = 0
    & data_count = 0
    & fab_side_active()
    & open_sync;
end;

-- storage of both FIFOs is garbage once both sides have reset
procedure forget_fifo_storage();
begin
  for s: slot_t do
    undefine ingress[s];
    undefine credit[s];
  end;
end;

procedure reset_fab_fifo_sides();
begin
  ingress_write := 0;
  ingress_read_sync := 0;
  credit_read := 0;
  credit_write_sync := 0;
end;

function fab_pointers_reset(): boolean;
begin
  return ingress_write = 0 & credit_read = 0;
end;

procedure reset_sch_fifo_sides();
begin
  ingress_read := 0;
  ingress_write_sync := 0;
  credit_write := 0;
  credit_read_sync := 0;
end;

function sch_pointers_reset(): boolean;
begin
  return ingress_read = 0 & credit_write = 0;
end;

procedure free_entry(b: bank_t; e: entry_t);
begin
  undefine bank[b].entry[e];
  bank[b].entry[e].valid := false;
  undefine bank[b].older;
end;

procedure empty_queues();
begin
  for b: bank_t do
    for e: entry_t do
      free_entry(b, e);
    end;
    bank[b].open := false;
    undefine bank[b].row;
  end;
end;

-- Forget checking state that nothing refers to any more. An orphan is a
-- request of a front end that has since been reset.
procedure tidy();
begin
  for w: wbuf_t do
    if isundefined(buffer_owner[w]) & !buffer_in_flight(w) then
      undefine buffer_data[w];
    end;
  end;
  for i: id_t do
    if front[i].status = FREE & !id_in_flight(i) then
      front[i].gen := false;
    end;
    if front[i].status = ORPHAN then
      if !id_in_flight(i) then
        front[i].gen := false;
        undefine front[i].kind;
        undefine front[i].bank;
        undefine front[i].row;
        undefine front[i].wbuf;
        front[i].status := FREE;
        for j: id_t do
          ahead[i][j] := false;
          ahead[j][i] := false;
        end;
      end;
    end;
  end;
end;

procedure push_completion(c: credit_t);
begin
  completion[completion_count] := c;
  completion_count := completion_count + 1;
end;

procedure release_front(i: id_t);
begin
  if front[i].kind = WRITE then
    undefine buffer_owner[front[i].wbuf];
  end;
  undefine front[i].kind;
  undefine front[i].bank;
  undefine front[i].row;
  undefine front[i].wbuf;
  undefine front[i].credited;
  undefine front[i].moved;
  front[i].status := FREE;
  for j: id_t do
    ahead[i][j] := false;
    ahead[j][i] := false;
  end;
end;

startstate "power-on reset"
begin
  for i: id_t do
    undefine front[i];
    front[i].status := FREE;
    front[i].gen := false;
    for j: id_t do
      ahead[i][j] := false;
    end;
  end;
  undefine buffer_owner;
  undefine buffer_data;
  undefine ingress;
  undefine credit;
  undefine completion;
  undefine data;
  fab_reset := false;
  fab_clean := true;
  sch_clean_sync := true;
  open_sync := true;
  reset_fab_fifo_sides();
  sch_reset := false;
  sch_clean := true;
  fab_clean_sync := true;
  sched_open := true;
  epoch := false;
  phase := SEQUENCE_DONE;
  empty_queues();
  reset_sch_fifo_sides();
  completion_count := 0;
  data_count := 0;
  reset_owed := false;
  frozen := false;
end;

------------------------------------------------------------------------
-- front end

ruleset i: id_t; k: kind_t; b: bank_t; r: row_t; w: wbuf_t do
  rule "front end sends a request"
    ready() & front[i].status != LIVE
    & (k = CONFIG_READ -> (b = 0 & r = 0))
    & (b = 1 -> r = 0)
    & (k = WRITE -> isundefined(buffer_owner[w]))
  ==>
  var
    p: packet_t;
  begin
    assert !id_in_flight(i) "ID reused while an earlier request with it is in flight";
    if k = WRITE then
      assert !buffer_in_flight(w) "write buffer reused while an earlier write with it is in flight";
    end;
    for j: id_t do
      ahead[i][j] := false;
      ahead[j][i] := false;
    end;
    front[i].gen := !front[i].gen;
    front[i].status := LIVE;
    front[i].kind := k;
    front[i].credited := false;
    front[i].moved := 0;
    undefine p;
    p.id := i;
    p.gen := front[i].gen;
    p.kind := k;
    if k != CONFIG_READ then
      front[i].bank := b;
      front[i].row := r;
      p.bank := b;
      p.row := r;
      for j: id_t do
        if j != i & front[j].status != FREE & waiting(j) then
          if front[j].kind != CONFIG_READ then
            if front[j].bank = b & front[j].row = r then
              ahead[j][i] := true;
            end;
          end;
        end;
      end;
    else
      undefine front[i].bank;
      undefine front[i].row;
    end;
    if k = WRITE then
      front[i].wbuf := w;
      p.wbuf := w;
      buffer_owner[w] := i;
      buffer_data[w].id := i;
      buffer_data[w].gen := front[i].gen;
    else
      undefine front[i].wbuf;
    end;
    ingress[ingress_write % FIFO_DEPTH] := p;
    ingress_write := advance(ingress_write);
  end;
end;

rule "front end takes a credit"
  fab_side_active() & distance(credit_write_sync, credit_read) > 0
==>
var
  c: credit_t;
begin
  c := credit[credit_read % FIFO_DEPTH];
  assert !isundefined(c.ctype) "credit FIFO read of a word that was never written or already read";
  undefine credit[credit_read % FIFO_DEPTH];
  credit_read := advance(credit_read);
  switch c.ctype
  case COMPLETION:
    assert front[c.id].status = LIVE & front[c.id].gen = c.gen "completion credit for a request that is not live";
    assert front[c.id].kind != CONFIG_READ "completion credit for a configuration read";
    assert (front[c.id].kind = WRITE) = c.write "completion credit with the wrong write flag";
    assert !front[c.id].credited "second completion credit for one request";
    if c.write then
      assert c.wbuf = front[c.id].wbuf "completion credit with the wrong write buffer";
    end;
    front[c.id].credited := true;
  case READBACK:
    assert front[c.id].status = LIVE & front[c.id].gen = c.gen "read-back credit for a request that is not live";
    assert front[c.id].kind = CONFIG_READ "read-back credit for a memory request";
    release_front(c.id);
  case RESET_CREDIT:
    assert reset_owed | (forall j: id_t do front[j].status != LIVE end) "reset credit that no clk_sch reset asked for";
    reset_owed := false;
    for j: id_t do
      if front[j].status = LIVE then
        release_front(j);
      end;
    end;
  end;
  tidy();
end;

-- a memory request is done when its credit and both halves of data are in
ruleset i: id_t do
  rule "front end retires a request"
    front[i].status = LIVE & front[i].kind != CONFIG_READ
    & front[i].credited & front[i].moved = 2
  ==>
  begin
    release_front(i);
    tidy();
  end;
end;

------------------------------------------------------------------------
-- resets

rule "rst_fab_n asserted"
  !fab_reset & !frozen
==>
begin
  fab_reset := true;
  fab_clean := false;
  for i: id_t do
    if front[i].status = LIVE then
      front[i].status := ORPHAN;
      undefine front[i].credited;
      undefine front[i].moved;
    end;
  end;
  undefine buffer_owner;
  reset_owed := false;
  ingress_read_sync := 0;
  credit_write_sync := 0;
  sch_clean_sync := false;
  open_sync := false;
  if !sch_side_active() then
    forget_fifo_storage();
  end;
  tidy();
end;

-- Pointers that cross reset only once clk_sch holds its side, because a
-- reset pointer that arrives ahead of the clean flag reads stale words.
rule "clk_fab side resets its FIFO pointers"
  fab_reset & !fab_clean_sync & !fab_pointers_reset()
==>
begin
  reset_fab_fifo_sides();
end;

-- the minimum reset length covers the clean flag's way into clk_sch
rule "rst_fab_n released"
  fab_reset & !fab_clean_sync & fab_pointers_reset()
==>
begin
  fab_reset := false;
  fab_clean := true;
end;

rule "rst_sch_n asserted"
  !sch_reset & !frozen
==>
begin
  sch_reset := true;
  sch_clean := false;
  fab_clean_sync := false;
  sched_open := false;
  epoch := false;
  phase := WAIT_DRAIN;
  empty_queues();
  undefine completion;
  completion_count := 0;
  ingress_write_sync := 0;
  credit_read_sync := 0;
  reset_owed := true;
  if !fab_side_active() then
    forget_fifo_storage();
  end;
  tidy();
end;

rule "clk_sch side resets its FIFO pointers"
  sch_reset & !sch_clean_sync & !sch_pointers_reset()
==>
begin
  reset_sch_fifo_sides();
end;

-- the minimum reset length covers the clean flag's way into clk_fab
rule "rst_sch_n released"
  sch_reset & !sch_clean_sync & sch_pointers_reset()
==>
begin
  sch_reset := false;
  sch_clean := true;
end;

rule "stop resets for the liveness check"
  !frozen
==>
begin
  frozen := true;
end;

------------------------------------------------------------------------
-- synchronizers

rule "fab_clean reaches clk_sch"
  !sch_reset & fab_clean_sync != fab_clean
==>
begin
  fab_clean_sync := fab_clean;
  if !fab_clean then
    -- Entries queued before are marked old whatever their epoch, because
    -- one bit would alias after a second clk_fab reset.
    for b: bank_t do
      for e: entry_t do
        if bank[b].entry[e].valid then
          bank[b].entry[e].epoch := epoch;
        end;
      end;
    end;
    epoch := !epoch;
    sched_open := false;

    -- Queued credits belong to the front end that was just reset, so
    -- pcs_credit drops them with the FIFO.
    undefine completion;
    completion_count := 0;
    reset_sch_fifo_sides();
    if !fab_side_active() then
      forget_fifo_storage();
    end;
    tidy();
  end;
end;

rule "sch_clean reaches clk_fab"
  !fab_reset & sch_clean_sync != sch_clean
==>
begin
  sch_clean_sync := sch_clean;
  if !sch_clean then
    reset_fab_fifo_sides();
    open_sync := false;
    if !sch_side_active() then
      forget_fifo_storage();
    end;
    tidy();
  end;
end;

rule "sched_open reaches clk_fab"
  fab_side_active() & open_sync != sched_open
==>
begin
  open_sync := sched_open;
end;

rule "ingress write pointer reaches clk_sch"
  sch_side_active() & ingress_write_sync != ingress_write
==>
begin
  ingress_write_sync := ingress_write;
end;

rule "ingress read pointer reaches clk_fab"
  fab_side_active() & ingress_read_sync != ingress_read
==>
begin
  ingress_read_sync := ingress_read;
end;

rule "credit write pointer reaches clk_fab"
  fab_side_active() & credit_write_sync != credit_write
==>
begin
  credit_write_sync := credit_write;
end;

rule "credit read pointer reaches clk_sch"
  sch_side_active() & credit_read_sync != credit_read
==>
begin
  credit_read_sync := credit_read;
end;

------------------------------------------------------------------------
-- clk_sch: dispatch

rule "dispatch pops the ingress head"
  sch_side_active() & distance(ingress_write_sync, ingress_read) > 0
==>
var
  p: packet_t;
  e: entry_t;
  c: credit_t;
begin
  p := ingress[ingress_read % FIFO_DEPTH];
  assert !isundefined(p.id) "ingress FIFO read of a word that was never written or already read";
  if p.kind = CONFIG_READ then
    if completion_count < CREDIT_QUEUE_DEPTH then
      undefine c;
      c.ctype := READBACK;
      c.id := p.id;
      c.gen := p.gen;
      c.write := false;
      push_completion(c);
      undefine ingress[ingress_read % FIFO_DEPTH];
      ingress_read := advance(ingress_read);
    end;
  elsif !bank_full(p.bank) then
    if bank[p.bank].entry[0].valid then e := 1; else e := 0; end;
    if bank[p.bank].entry[1 - e].valid then
      bank[p.bank].older := 1 - e;
    end;
    alias x: bank[p.bank].entry[e] do
      x.valid := true;
      x.id := p.id;
      x.gen := p.gen;
      x.write := p.kind = WRITE;
      x.row := p.row;
      if p.kind = WRITE then x.wbuf := p.wbuf; end;
      x.second := false;
      x.epoch := epoch;
    end;
    undefine ingress[ingress_read % FIFO_DEPTH];
    ingress_read := advance(ingress_read);
  end;
end;

------------------------------------------------------------------------
-- clk_sch: scheduler and east port

ruleset b: bank_t do
  rule "activate the oldest entry's row"
    !sch_reset & !bank[b].open & oldest_entry(b) != 2
  ==>
  begin
    bank[b].open := true;
    bank[b].row := bank[b].entry[oldest_entry(b)].row;
  end;

  -- also stands for refresh at its limit and the bypass limit
  rule "precharge"
    !sch_reset & bank[b].open
    & !(bank[b].entry[0].valid & bank[b].entry[0].second)
    & !(bank[b].entry[1].valid & bank[b].entry[1].second)
  ==>
  begin
    bank[b].open := false;
    undefine bank[b].row;
  end;

  rule "column command of the oldest row hit"
    !sch_reset & oldest_hit(b) != 2
    & (completion_count < CREDIT_QUEUE_DEPTH | !bank[b].entry[oldest_hit(b)].second)
  ==>
  var
    e: entry_t;
    t: tag_t;
    c: credit_t;
  begin
    e := oldest_hit(b);
    alias x: bank[b].entry[e] do
      for j: id_t do
        if ahead[j][x.id] then
          assert !waiting(j) "same-address requests issued out of arrival order";
        end;
      end;
      assert data_count < DATA_DEPTH "data path overflow";
      t.id := x.id;
      t.gen := x.gen;
      t.write := x.write;
      if x.write then t.wbuf := x.wbuf; else undefine t.wbuf; end;
      if x.second then t.half := 1; else t.half := 0; end;
      data[data_count] := t;
      data_count := data_count + 1;
      if !x.second then
        x.second := true;
      else
        if x.epoch = epoch then
          undefine c;
          c.ctype := COMPLETION;
          c.id := x.id;
          c.gen := x.gen;
          c.write := x.write;
          if x.write then c.wbuf := x.wbuf; end;
          push_completion(c);
        end;
        for j: id_t do
          ahead[x.id][j] := false;
        end;
        free_entry(b, e);
      end;
    end;
  end;
end;

------------------------------------------------------------------------
-- clk_sch: credits and the post-reset sequence

rule "completion queue writes the credit FIFO"
  sch_side_active() & completion_count > 0
  & distance(credit_write, credit_read_sync) < FIFO_DEPTH
==>
begin
  credit[credit_write % FIFO_DEPTH] := completion[0];
  credit_write := advance(credit_write);
  for c: 0..CREDIT_QUEUE_DEPTH-1 do
    if c + 1 < completion_count then
      completion[c] := completion[c + 1];
    end;
  end;
  undefine completion[completion_count - 1];
  completion_count := completion_count - 1;
end;

-- the sequence outlasts the data path's longest column-to-data time
rule "post-reset sequence queues the reset credit"
  !sch_reset & phase = WAIT_DRAIN & data_count = 0
  & completion_count < CREDIT_QUEUE_DEPTH
==>
var
  c: credit_t;
begin
  undefine c;
  c.ctype := RESET_CREDIT;
  push_completion(c);
  phase := CREDIT_QUEUED;
end;

-- Waits until clk_fab has read the reset credit out of the FIFO, because
-- sched_open would otherwise reach the front end ahead of it.
rule "post-reset sequence ends"
  !sch_reset & phase = CREDIT_QUEUED & sch_side_active()
  & !(exists c: 0..CREDIT_QUEUE_DEPTH-1 do
        c < completion_count & completion[c].ctype = RESET_CREDIT end)
  & distance(credit_write, credit_read_sync) = 0
==>
begin
  phase := SEQUENCE_DONE;
end;

-- REG_DATA_DRAIN covers the data path's longest column-to-data time
rule "sched_open rises"
  !sch_reset & !sched_open & phase = SEQUENCE_DONE & fab_clean_sync
  & !old_epoch_live() & data_count = 0
==>
begin
  sched_open := true;
end;

------------------------------------------------------------------------
-- data path slice

rule "data path moves the oldest command's data"
  data_count > 0
==>
var
  t: tag_t;
begin
  t := data[0];
  for d: 0..DATA_DEPTH-2 do
    data[d] := data[d + 1];
  end;
  undefine data[DATA_DEPTH - 1];
  data_count := data_count - 1;
  if t.write then
    assert buffer_data[t.wbuf].id = t.id & buffer_data[t.wbuf].gen = t.gen
      "write data taken from a buffer that holds another request's data";
    if front[t.id].status = LIVE & front[t.id].gen = t.gen then
      front[t.id].moved := front[t.id].moved + 1;
    end;
  else
    if front[t.id].status = LIVE then
      assert front[t.id].gen = t.gen & front[t.id].kind = READ
        "read data returned under an ID that another request holds";
      front[t.id].moved := front[t.id].moved + 1;
    else
      assert front[t.id].status = ORPHAN & front[t.id].gen = t.gen
        "read data returned under an ID that no request holds";
    end;
  end;
  tidy();
end;

------------------------------------------------------------------------
-- properties

invariant "no ID is queued twice"
  forall b: bank_t do forall e: entry_t do forall b2: bank_t do forall e2: entry_t do
    (bank[b].entry[e].valid & bank[b2].entry[e2].valid & !(b = b2 & e = e2))
    -> bank[b].entry[e].id != bank[b2].entry[e2].id
  end end end end;

invariant "a second half is pending only on an open row"
  forall b: bank_t do forall e: entry_t do
    (bank[b].entry[e].valid & bank[b].entry[e].second)
    -> (bank[b].open & bank[b].row = bank[b].entry[e].row)
  end end;

liveness "every accepted request completes or is voided and the link reopens"
  quiescent();

cover "an old-epoch entry is queued"
  old_epoch_live();

cover "two requests to one address are queued"
  bank[0].entry[0].valid & bank[0].entry[1].valid
  & bank[0].entry[0].row = bank[0].entry[1].row;

cover "a read and a write to one address are queued"
  bank[0].entry[0].valid & bank[0].entry[1].valid
  & bank[0].entry[0].row = bank[0].entry[1].row
  & bank[0].entry[0].write != bank[0].entry[1].write;

cover "a hit bypasses an older miss"
  bank[0].open & bank[0].entry[0].valid & bank[0].entry[1].valid
  & bank[0].entry[bank[0].older].row != bank[0].row
  & bank[0].entry[1 - bank[0].older].second;

cover "the reset credit is owed to live requests"
  reset_owed & exists i: id_t do front[i].status = LIVE end;

cover "an orphan's data is in flight"
  exists d: 0..DATA_DEPTH-1 do
    d < data_count & front[data[d].id].status = ORPHAN
  end;

cover "both resets are active"
  fab_reset & sch_reset;
