-- Brenta-SMI grant pipeline

const
  STREAMS: 3;
  READS: 2;
  WINDOW: 2;
  BANKS: 2;
  ROWS: 2;
  DMA_DEPTH: 2;
  RESPONSE_SLOTS: 2;
  ENTRIES: STREAMS * WINDOW;
  DMA_HEAD: ENTRIES;

  -- Requests older than a new entry: the other windows, its own window and the DMA head
  BOUND: STREAMS * WINDOW;

  NO_READ: BANKS;
  NO_WRITE: BANKS * ROWS;

type
  stream_t: 0..STREAMS-1;
  position_t: 0..WINDOW-1;
  entry_t: 0..ENTRIES;
  address_t: 0..BANKS*ROWS-1;
  bank_t: 0..BANKS-1;
  depth_t: 0..DMA_DEPTH;
  response_t: 0..RESPONSE_SLOTS;
  count_t: 0..ENTRIES;

  Entry: record
    valid: boolean;
    address: address_t;
  end;

var
  window: array[entry_t] of Entry;
  older: array[entry_t] of array[entry_t] of boolean;
  same_bank: array[entry_t] of array[entry_t] of boolean;
  depends: array[entry_t] of array[entry_t] of boolean;

  dma_count: depth_t;
  dma_write: array[0..DMA_DEPTH-1] of boolean;
  dma_sram: boolean;
  dma_bank_reg: boolean;
  dma_responses: response_t;

  -- Registered decisions carried from the grant half of a cycle to its input half
  inputs: boolean;
  may_enqueue: array[stream_t] of boolean;
  may_offer: boolean;
  response_valid: boolean;
  response_arrives: boolean;
  new_head: boolean;

function stream_of(e: entry_t): stream_t;
begin
  return e / WINDOW;
end;

function entry_of(s: stream_t; p: position_t): entry_t;
begin
  return s * WINDOW + p;
end;

function bank_of(e: entry_t): bank_t;
begin
  return window[e].address % BANKS;
end;

function occupancy(s: stream_t): 0..WINDOW;
var count: 0..WINDOW;
begin
  count := 0;
  for p: position_t do
    if window[entry_of(s, p)].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function older_count(e: entry_t): count_t;
var count: count_t;
begin
  count := 0;
  for f: entry_t do
    if f != e & window[f].valid then
      if older[f][e] then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function eligible(e: entry_t): boolean;
var f: entry_t;
begin
  if !window[e].valid then
    return false;
  end;
  for p: position_t do
    f := entry_of(stream_of(e), p);
    if f != e & window[f].valid then
      if depends[e][f] then
        return false;
      end;
    end;
  end;
  return true;
end;

function blocked(e: entry_t): boolean;
begin
  for f: entry_t do
    if f != DMA_HEAD & window[f].valid & stream_of(f) != stream_of(e) then
      if older[f][e] & same_bank[f][e] then
        return true;
      end;
    end;
  end;
  return false;
end;

function response_free(): boolean;
begin
  return (dma_sram ? 1 : 0) + (dma_bank_reg ? 1 : 0) + dma_responses < RESPONSE_SLOTS;
end;

procedure clear_entry(e: entry_t);
begin
  window[e].valid := false;
  undefine window[e].address;
  for f: entry_t do
    undefine older[e][f];
    undefine older[f][e];
    undefine same_bank[e][f];
    undefine same_bank[f][e];
    undefine depends[e][f];
    undefine depends[f][e];
  end;
end;

procedure copy_bit(var target: boolean; source: boolean);
begin
  if isundefined(source) then
    undefine target;
  else
    target := source;
  end;
end;

-- Collapse the window: the entry and its table rows and columns move down
procedure move_entry(source: entry_t; target: entry_t);
begin
  window[target] := window[source];
  for f: entry_t do
    if f != source & f != target then
      copy_bit(older[target][f], older[source][f]);
      copy_bit(older[f][target], older[f][source]);
      copy_bit(same_bank[target][f], same_bank[source][f]);
      copy_bit(same_bank[f][target], same_bank[f][source]);
      copy_bit(depends[target][f], depends[source][f]);
      copy_bit(depends[f][target], depends[f][source]);
    end;
  end;
  clear_entry(source);
end;

-- Place e behind every valid entry in the age order
procedure enter_age(e: entry_t);
begin
  for f: entry_t do
    if f != e & window[f].valid then
      older[f][e] := true;
      older[e][f] := false;
    end;
  end;
end;

procedure enqueue(s: stream_t; address: address_t);
var e: entry_t;
begin
  e := entry_of(s, occupancy(s));
  window[e].valid := true;
  window[e].address := address;
  enter_age(e);
  assert older_count(e) <= BOUND "new request behind more than the bound";

  -- Fill the same-bank and dependency tables
  for f: entry_t do
    if f != e & f != DMA_HEAD & window[f].valid then
      same_bank[e][f] := (address % BANKS) = bank_of(f);
      same_bank[f][e] := same_bank[e][f];
      if stream_of(f) = s then
        depends[e][f] := s >= READS & window[f].address = address;
        depends[f][e] := false;
      end;
    end;
  end;
end;

procedure clear_inputs();
begin
  inputs := false;
  for s: stream_t do
    undefine may_enqueue[s];
  end;
  undefine may_offer;
  undefine response_valid;
  undefine response_arrives;
  undefine new_head;
end;

startstate
begin
  for e: entry_t do
    clear_entry(e);
  end;
  dma_count := 0;
  for i: 0..DMA_DEPTH-1 do
    undefine dma_write[i];
  end;
  dma_sram := false;
  dma_bank_reg := false;
  dma_responses := 0;
  clear_inputs();
end;

-- The grant half of a clk_core cycle works from registered state only
rule "grant"
  !inputs
==>
var
  has_pick: array[stream_t] of boolean;
  pick: array[stream_t] of entry_t;
  grant: array[stream_t] of boolean;
  dma_grant: boolean;
  dma_grantable: boolean;
  served: array[entry_t] of boolean;
  progress: boolean;
  owners: 0..STREAMS + 1;
  e: entry_t;
begin
  for s: stream_t do
    may_enqueue[s] := occupancy(s) < WINDOW;
  end;
  may_offer := dma_count < DMA_DEPTH;
  response_valid := dma_responses > 0;

  -- Stream pick
  for s: stream_t do
    has_pick[s] := false;
    undefine pick[s];
    for p: position_t do
      e := entry_of(s, p);
      if !has_pick[s] & eligible(e) then
        if !blocked(e) then
          has_pick[s] := true;
          pick[s] := e;
        end;
      end;
    end;
    for p: position_t do
      e := entry_of(s, p);
      if !has_pick[s] & eligible(e) then
        has_pick[s] := true;
        pick[s] := e;
      end;
    end;
  end;

  -- Age pick at each bank
  for s: stream_t do
    grant[s] := has_pick[s];
    if has_pick[s] then
      for t: stream_t do
        if t != s & has_pick[t] then
          if same_bank[pick[s]][pick[t]] & older[pick[t]][pick[s]] then
            grant[s] := false;
          end;
        end;
      end;
    end;
  end;

  -- DMA against every offered request, then cancel the stream grants
  -- A write needs a free response entry as a read does, because it is answered too.
  dma_grantable := dma_count > 0 & response_free();
  dma_grant := dma_grantable;
  if dma_grant then
    for s: stream_t do
      if has_pick[s] then
        if older[pick[s]][DMA_HEAD] then
          dma_grant := false;
        end;
      end;
    end;
  end;
  if dma_grant then
    for s: stream_t do
      grant[s] := false;
    end;
  end;

  -- Check ownership of each bank, counting a DMA grant in every bank
  for b: bank_t do
    owners := dma_grant ? 1 : 0;
    for s: stream_t do
      if grant[s] then
        if bank_of(pick[s]) = b then
          owners := owners + 1;
        end;
      end;
    end;
    assert owners <= 1 "two grants in one bank";
  end;

  -- Check that writes to one address leave in stream order
  for s: stream_t do
    if grant[s] & s >= READS then
      for p: position_t do
        e := entry_of(s, p);
        if e != pick[s] & window[e].valid then
          assert !(older[e][pick[s]] & window[e].address = window[pick[s]].address)
            "write passed an older write to the same address";
        end;
      end;
    end;
  end;

  -- Check progress: every waiting request sees an older one served
  for f: entry_t do
    served[f] := false;
  end;
  for s: stream_t do
    if grant[s] then
      served[pick[s]] := true;
    end;
  end;
  served[DMA_HEAD] := dma_grant;
  for w: entry_t do
    if window[w].valid & !served[w] & (w != DMA_HEAD | dma_grantable) then
      progress := false;
      for f: entry_t do
        if f != w & served[f] then
          if older[f][w] then
            progress := true;
          end;
        end;
      end;
      assert progress "a request waited while nothing older was served";
    end;
  end;

  -- DMA response path, a write's response as late as a read line
  response_arrives := dma_bank_reg;
  dma_bank_reg := dma_sram;
  dma_sram := dma_grant;

  -- Retire granted entries
  for s: stream_t do
    if grant[s] then
      clear_entry(pick[s]);
      if pick[s] = entry_of(s, 0) & window[entry_of(s, 1)].valid then
        move_entry(entry_of(s, 1), entry_of(s, 0));
      end;
    end;
  end;

  -- DMA request buffer
  new_head := false;
  if dma_grant then
    clear_entry(DMA_HEAD);
    if dma_count > 1 then
      dma_write[0] := dma_write[1];
    else
      undefine dma_write[0];
    end;
    undefine dma_write[1];
    dma_count := dma_count - 1;
    new_head := dma_count > 0;
  end;
  inputs := true;
end;

-- The input half: each stream's new request (a bank for a read, an address
-- for a write, or none), a DMA request (none, read or write) and the DMA
-- response ready
ruleset read0: 0..NO_READ; read1: 0..NO_READ; write0: 0..NO_WRITE;
        dma_offer: 0..2; dma_ready: boolean do
rule "inputs"
  inputs &
  (read0 = NO_READ | may_enqueue[0]) &
  (read1 = NO_READ | may_enqueue[1]) &
  (write0 = NO_WRITE | may_enqueue[2]) &
  (dma_offer = 0 | may_offer) &
  (!dma_ready | response_valid)
==>
begin
  if dma_ready then
    dma_responses := dma_responses - 1;
  end;
  if response_arrives then
    assert dma_responses < RESPONSE_SLOTS "DMA response buffer overflow";
    dma_responses := dma_responses + 1;
  end;

  -- Accept a DMA request
  if dma_offer != 0 then
    dma_write[dma_count] := (dma_offer = 2);
    dma_count := dma_count + 1;
    new_head := new_head | (dma_count = 1);
  end;

  -- New window entries in stream order, then a new DMA head
  if read0 != NO_READ then
    enqueue(0, read0);
  end;
  if read1 != NO_READ then
    enqueue(1, read1);
  end;
  if write0 != NO_WRITE then
    enqueue(2, write0);
  end;
  if new_head then
    clear_entry(DMA_HEAD);
    enter_age(DMA_HEAD);
    window[DMA_HEAD].valid := true;
    assert older_count(DMA_HEAD) <= BOUND "new DMA head behind more than the bound";
  end;
  clear_inputs();
end;
end;

invariant "age order is one order"
  forall e: entry_t do forall f: entry_t do
    (e != f & window[e].valid & window[f].valid) -> (older[e][f] != older[f][e])
  end end;

invariant "age order inside a window follows position"
  forall s: stream_t do
    (window[entry_of(s, 0)].valid & window[entry_of(s, 1)].valid)
      -> older[entry_of(s, 0)][entry_of(s, 1)]
  end;

invariant "window fills from position 0"
  forall s: stream_t do
    window[entry_of(s, 1)].valid -> window[entry_of(s, 0)].valid
  end;

invariant "same-bank table matches the addresses"
  forall e: entry_t do forall f: entry_t do
    (e != f & e != DMA_HEAD & f != DMA_HEAD & window[e].valid & window[f].valid)
      -> (same_bank[e][f] = (bank_of(e) = bank_of(f)))
  end end;

invariant "dependency table matches the addresses"
  forall s: stream_t do
    (window[entry_of(s, 0)].valid & window[entry_of(s, 1)].valid)
      -> (depends[entry_of(s, 1)][entry_of(s, 0)]
          = (s >= READS & window[entry_of(s, 0)].address = window[entry_of(s, 1)].address))
  end;

invariant "DMA head is in the age table exactly when the buffer holds a request"
  !inputs -> (window[DMA_HEAD].valid = (dma_count > 0));
