-- Brenta-SMI protocol model

const
  -- The model target also runs this file with RESETS 3, LENGTH 1 and no DMA requests,
  -- and with RESETS 1 and LENGTH 1
  LENGTH: 2;
  RESETS: 0;
  WINDOW: 2;
  ROB: 2;
  ADDRESSES: 2;
  DMA_REQUESTS: true;
  DMA_DEPTH: 1;
  RESPONSE_SLOTS: 1;
  WRITE_BUFFER: 1;
  DMA_VALUE: 3;

type
  stream_t: 0..1;
  word_t: 0..LENGTH-1;
  count_t: 0..LENGTH;
  position_t: 0..WINDOW-1;
  slot_t: 0..ROB-1;
  address_t: 0..ADDRESSES-1;
  value_t: 0..3;
  depth_t: 0..DMA_DEPTH;
  response_t: 0..RESPONSE_SLOTS;

  -- Stream 0 reads, stream 1 writes and can be indirect with stream 0 as its source
  Entry: record
    valid: boolean;
    word: word_t;
    address: address_t;
    data: value_t;
  end;

  MessageKind: enum { IDLE, READ, WRITE };

  Message: record
    kind: MessageKind;
    stream: stream_t;
    word: word_t;
    address: address_t;
    data: value_t;
  end;

  SlotState: enum { FREE, ALLOCATED, GRANTED, WRITTEN };

  Slot: record
    state: SlotState;
    word: word_t;
    data: value_t;
  end;

  Pending: enum { NONE, ACCEPTED, IN_FLIGHT };

var
  -- pclk side
  p_reset: boolean;
  p_hold: boolean;
  p_phase: boolean;
  p_wait: boolean;
  p_answer: boolean;
  p_answer_phase: boolean;
  p_request: array[stream_t] of boolean;
  p_ack_seen: array[stream_t] of boolean;
  p_claimed: boolean;
  p_indirect: boolean;
  p_settling: boolean;

  -- core side handshake
  c_reset: boolean;
  c_hold: boolean;
  c_phase: boolean;
  c_wait: boolean;
  c_answer: boolean;
  c_answer_phase: boolean;
  c_request_seen: array[stream_t] of boolean;
  c_ack: array[stream_t] of boolean;
  c_report: array[stream_t] of boolean;

  -- synchronized views, never reset
  view_request: array[stream_t] of boolean;
  view_p_hold: boolean;
  view_p_phase: boolean;
  view_p_answer: boolean;
  view_p_answer_phase: boolean;
  view_ack: array[stream_t] of boolean;
  view_active: array[stream_t] of boolean;
  view_c_hold: boolean;
  view_c_phase: boolean;
  view_c_answer: boolean;
  view_c_answer_phase: boolean;

  -- streams
  active: array[stream_t] of boolean;
  source: boolean;
  indirect: boolean;
  issued: array[stream_t] of count_t;
  window: array[stream_t] of array[position_t] of Entry;
  rob: array[slot_t] of Slot;
  rob_head: slot_t;
  port_valid: boolean;
  port_word: word_t;
  port_data: value_t;
  delivered: count_t;
  write_buffer: 0..WRITE_BUFFER;
  taken: count_t;
  written: count_t;

  -- banks and DMA
  inbox: array[address_t] of Message;
  memory: array[address_t] of value_t;
  shadow: array[address_t] of value_t;
  dma_count: depth_t;
  dma_write: array[0..DMA_DEPTH-1] of boolean;
  dma_responses: response_t;

  -- accepted starts not yet taken by the core, and resets left to explore
  pending: array[stream_t] of Pending;
  resets_left: 0..RESETS;

  -- accepted starts still owed DONE or ABORTED, and streams that ended at the core since their start
  owed: array[stream_t] of boolean;
  ended: array[stream_t] of boolean;

function busy(s: stream_t): boolean;
begin
  return p_request[s] != p_ack_seen[s] | view_active[s] | (s = 0 & p_claimed);
end;

function pclk_running(): boolean;
begin
  return !p_reset & !p_hold & !p_wait & !p_answer & !view_c_hold & !p_settling;
end;

function core_running(): boolean;
begin
  return !c_reset & !c_hold & !c_wait & !c_answer & !view_p_hold;
end;

function occupancy(s: stream_t): 0..WINDOW;
begin
  if window[s][1].valid then return 2; end;
  if window[s][0].valid then return 1; end;
  return 0;
end;

function rob_used(): 0..ROB;
var count: 0..ROB;
begin
  count := 0;
  for i: slot_t do
    if rob[i].state != FREE then count := count + 1; end;
  end;
  return count;
end;

procedure clear_entry(var e: Entry);
begin
  e.valid := false;
  undefine e.word;
  undefine e.address;
  undefine e.data;
end;

procedure clear_message(var m: Message);
begin
  m.kind := IDLE;
  undefine m.stream;
  undefine m.word;
  undefine m.address;
  undefine m.data;
end;

procedure clear_slot(var slot: Slot);
begin
  slot.state := FREE;
  undefine slot.word;
  undefine slot.data;
end;

procedure clear_port();
begin
  port_valid := false;
  undefine port_word;
  undefine port_data;
end;

procedure clear_stream(s: stream_t);
begin
  active[s] := false;
  issued[s] := 0;
  for p: position_t do
    clear_entry(window[s][p]);
  end;
  if s = 0 then
    source := false;
    for i: slot_t do
      clear_slot(rob[i]);
    end;
    rob_head := 0;
    clear_port();
    delivered := 0;
  else
    indirect := false;
    write_buffer := 0;
    taken := 0;
    written := 0;
  end;
end;

procedure append_entry(s: stream_t; word: word_t; address: address_t);
var p: position_t;
begin
  p := occupancy(s);
  window[s][p].valid := true;
  window[s][p].word := word;
  window[s][p].address := address;
  if s = 1 then
    window[s][p].data := word + 1;
  end;
end;

-- End a stream and send its completion if its start is still reported
procedure end_stream(s: stream_t);
begin
  if s = 0 & source then
    clear_stream(0);
  else
    clear_stream(s);
    if c_report[s] then
      c_ack[s] := !c_ack[s];
      c_report[s] := false;
      ended[s] := true;
    end;
  end;
end;

procedure clear_core();
begin
  clear_stream(0);
  clear_stream(1);
  for a: address_t do
    clear_message(inbox[a]);
  end;
  dma_count := 0;
  for i: 0..DMA_DEPTH-1 do
    undefine dma_write[i];
  end;
  dma_responses := 0;
end;

startstate
begin
  p_reset := false;
  p_hold := false;
  p_phase := false;
  p_wait := false;
  p_answer := false;
  p_answer_phase := false;
  p_claimed := false;
  p_indirect := false;
  p_settling := false;
  c_reset := false;
  c_hold := false;
  c_phase := false;
  c_wait := false;
  c_answer := false;
  c_answer_phase := false;
  for s: stream_t do
    p_request[s] := false;
    p_ack_seen[s] := false;
    c_request_seen[s] := false;
    c_ack[s] := false;
    c_report[s] := false;
    view_request[s] := false;
    view_ack[s] := false;
    view_active[s] := false;
    pending[s] := NONE;
    owed[s] := false;
    ended[s] := false;
  end;
  view_p_hold := false;
  view_p_phase := false;
  view_p_answer := false;
  view_p_answer_phase := false;
  view_c_hold := false;
  view_c_phase := false;
  view_c_answer := false;
  view_c_answer_phase := false;
  resets_left := RESETS;
  clear_core();
  for a: address_t do
    memory[a] := 0;
    shadow[a] := 0;
  end;
end;

-- APB side

ruleset s: stream_t; with_source: boolean do
rule "APB start"
  pclk_running() & !busy(s) & (!with_source | (s = 1 & !busy(0)))
==>
begin
  assert pending[s] != ACCEPTED "start accepted while one is pending";
  p_request[s] := !p_request[s];
  pending[s] := ACCEPTED;
  owed[s] := true;
  ended[s] := false;
  if s = 1 then
    p_indirect := with_source;
    p_claimed := with_source;
  end;
end;
end;

ruleset s: stream_t do
-- As in the RTL, a toggle that changes while no start is pending is left for the next start to see
rule "pclk sees a completion"
  pclk_running() & p_request[s] != p_ack_seen[s] & view_ack[s] != p_ack_seen[s]
==>
begin
  assert owed[s] & ended[s] "completion reported for a stream that did not end";
  owed[s] := false;
  p_ack_seen[s] := view_ack[s];
  if s = 1 & p_indirect then
    p_claimed := false;
  end;
end;
end;

rule "APB reset asserted"
  !p_reset & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  -- A reset inside an unanswered hold keeps its phase
  if !p_hold then
    p_phase := !p_phase;
  end;
  p_reset := true;
  p_hold := true;
  p_wait := false;
  p_answer := false;
  p_claimed := false;
  p_indirect := false;
  p_settling := true;
  for s: stream_t do
    p_request[s] := false;
    p_ack_seen[s] := false;
    owed[s] := false;
    if pending[s] = ACCEPTED then
      pending[s] := IN_FLIGHT;
    end;
  end;
end;

rule "APB reset released"
  p_reset
==>
begin
  p_reset := false;
end;

-- Only an answer to this reset's phase releases the hold
rule "pclk leaves its hold"
  !p_reset & p_hold & view_c_answer & view_c_answer_phase = p_phase
==>
begin
  p_hold := false;
  p_wait := true;
end;

rule "pclk sees the answer dropped"
  p_wait & !view_c_answer
==>
begin
  p_wait := false;
end;

-- Every start whose end pclk has not seen is reported as aborted, taken by the core or not
rule "pclk answers the core reset"
  !p_reset & view_c_hold & (!p_answer | p_answer_phase != view_c_phase)
==>
begin
  for s: stream_t do
    if p_request[s] != p_ack_seen[s] & !p_hold then
      assert owed[s] "ABORTED for a start that was already reported";
      owed[s] := false;
      if pending[s] = ACCEPTED then
        pending[s] := NONE;
      end;
    end;
    assert !owed[s] "accepted start lost without DONE or ABORTED";
    p_request[s] := false;
    p_ack_seen[s] := false;
  end;
  p_claimed := false;
  p_indirect := false;
  p_settling := true;
  p_answer := true;
  p_answer_phase := view_c_phase;
end;

rule "pclk drops its answer"
  p_answer & !view_c_hold
==>
begin
  p_answer := false;
end;

-- The cleared acknowledge toggles can arrive after the hold has gone
rule "pclk sees the acknowledge toggles cleared"
  p_settling & !p_reset & !p_hold & !view_c_hold & !view_ack[0] & !view_ack[1]
==>
begin
  p_settling := false;
end;

-- Synchronizers
-- The core samples the pclk side in one step, because every pclk change is at least one pclk
-- period after the one before and the core sees each within three of its own cycles. pclk samples
-- each core signal on its own, since the core changes them only a cycle apart.

rule "core samples the pclk side"
  view_p_hold != p_hold | view_p_phase != p_phase |
  view_p_answer != p_answer | view_p_answer_phase != p_answer_phase |
  view_request[0] != p_request[0] | view_request[1] != p_request[1]
==>
begin
  view_p_hold := p_hold;
  view_p_phase := p_phase;
  view_p_answer := p_answer;
  view_p_answer_phase := p_answer_phase;
  view_request := p_request;
end;

rule "pclk samples the core hold"
  view_c_hold != c_hold
==>
begin
  view_c_hold := c_hold;
end;

rule "pclk samples the core phase"
  view_c_phase != c_phase
==>
begin
  view_c_phase := c_phase;
end;

rule "pclk samples the core answer"
  view_c_answer != c_answer | view_c_answer_phase != c_answer_phase
==>
begin
  view_c_answer := c_answer;
  view_c_answer_phase := c_answer_phase;
end;

ruleset s: stream_t do
rule "pclk samples an acknowledge toggle"
  view_ack[s] != c_ack[s]
==>
begin
  view_ack[s] := c_ack[s];
end;

rule "pclk samples an active level"
  view_active[s] != active[s]
==>
begin
  view_active[s] := active[s];
end;
end;

-- Core side handshake

ruleset s: stream_t do
rule "core takes a start"
  core_running() & view_request[s] != c_request_seen[s] & !active[s] &
  !(s = 0 & source) & !(s = 1 & p_indirect & (active[0] | source))
==>
begin
  assert pending[s] != NONE "core took a start that was not accepted";
  pending[s] := NONE;
  c_request_seen[s] := view_request[s];
  c_report[s] := true;
  active[s] := true;
  if s = 1 & p_indirect then
    -- Consumer and source start in the same event
    assert !active[0] & !source "source busy at an indirect start";
    indirect := true;
    source := true;
    active[0] := true;
  end;
end;
end;

rule "core reset asserted"
  !c_reset & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  -- A write granted in this cycle still reaches the SRAM
  for a: address_t do
    if inbox[a].kind = WRITE then
      memory[a] := inbox[a].data;
    end;
  end;
  clear_core();
  if !c_hold then
    c_phase := !c_phase;
  end;
  c_reset := true;
  c_hold := true;
  c_wait := false;
  c_answer := false;
  -- The acknowledge toggles keep their value until pclk has answered
  for s: stream_t do
    c_request_seen[s] := false;
    c_report[s] := false;
  end;
end;

rule "core reset released"
  c_reset
==>
begin
  c_reset := false;
end;

rule "core leaves its hold"
  !c_reset & c_hold & view_p_answer & view_p_answer_phase = c_phase
==>
begin
  c_hold := false;
  c_wait := true;
  for s: stream_t do
    c_ack[s] := false;
  end;
end;

rule "core sees the answer dropped"
  c_wait & !view_p_answer
==>
begin
  c_wait := false;
end;

-- A stream still running finishes without reporting its completion
rule "core answers the APB reset"
  !c_reset & view_p_hold & (!c_answer | c_answer_phase != view_p_phase)
==>
begin
  for s: stream_t do
    c_request_seen[s] := false;
    c_ack[s] := false;
    c_report[s] := false;
    if pending[s] = IN_FLIGHT then
      pending[s] := NONE;
    end;
  end;
  c_answer := true;
  c_answer_phase := view_p_phase;
end;

rule "core drops its answer"
  c_answer & !view_p_hold
==>
begin
  c_answer := false;
end;

-- Read stream

ruleset a: address_t do
rule "read request enters the window"
  !c_reset & active[0] & issued[0] < LENGTH & occupancy(0) < WINDOW & rob_used() < ROB
==>
var slot: slot_t;
begin
  slot := (rob_head + rob_used()) % ROB;
  assert rob[slot].state = FREE & slot = issued[0] % ROB "ROB slot allocated out of order";
  rob[slot].state := ALLOCATED;
  rob[slot].word := issued[0];
  append_entry(0, issued[0], a);
  issued[0] := issued[0] + 1;
end;
end;

rule "ROB head loads the port register"
  !c_reset & !port_valid & rob[rob_head].state = WRITTEN
==>
begin
  assert rob[rob_head].word = delivered "read word out of stream order";
  port_valid := true;
  port_word := rob[rob_head].word;
  port_data := rob[rob_head].data;
  clear_slot(rob[rob_head]);
  rob_head := (rob_head + 1) % ROB;
end;

rule "read port transfers a word"
  !c_reset & port_valid & !source
==>
begin
  assert port_word = delivered "read port out of stream order";
  delivered := delivered + 1;
  clear_port();
  if delivered = LENGTH then
    end_stream(0);
  end;
end;

-- Write stream

rule "write port takes a word"
  !c_reset & active[1] & taken < LENGTH & write_buffer < WRITE_BUFFER
==>
begin
  write_buffer := write_buffer + 1;
  taken := taken + 1;
end;

ruleset a: address_t do
rule "write request enters the window"
  !c_reset & active[1] & issued[1] < LENGTH & occupancy(1) < WINDOW & write_buffer > 0 &
  (!indirect | (port_valid & a = port_data % ADDRESSES))
==>
begin
  if indirect then
    -- The consumer's k-th address takes the source's k-th word
    assert port_word = issued[1] "index word out of step with the consumer";
    assert port_word = delivered "source word skipped";
    delivered := delivered + 1;
    clear_port();
    if delivered = LENGTH then
      end_stream(0);
    end;
  end;
  write_buffer := write_buffer - 1;
  append_entry(1, issued[1], a);
  issued[1] := issued[1] + 1;
end;
end;

-- Scheduler and banks: any order that the window rules allow

ruleset s: stream_t; p: position_t do
rule "grant a window entry"
  !c_reset & window[s][p].valid & inbox[window[s][p].address].kind = IDLE &
  !(s = 1 & p = 1 & window[1][0].valid & window[1][0].address = window[1][1].address)
==>
var e: Entry;
begin
  e := window[s][p];
  alias m: inbox[e.address] do
    m.stream := s;
    m.word := e.word;
    m.address := e.address;
    if s = 0 then
      m.kind := READ;
      m.data := shadow[e.address];
      assert rob[e.word % ROB].state = ALLOCATED "grant for a read without a ROB slot";
      rob[e.word % ROB].state := GRANTED;
    else
      m.kind := WRITE;
      m.data := e.data;
      shadow[e.address] := e.data;
    end;
  end;
  if p = 0 & window[s][1].valid then
    window[s][0] := window[s][1];
  end;
  clear_entry(window[s][occupancy(s) - 1]);
end;
end;

ruleset a: address_t do
rule "bank performs its access"
  inbox[a].kind != IDLE
==>
begin
  alias m: inbox[a] do
    if m.kind = READ then
      assert memory[a] = m.data "read returned a value other than the shadow's";
      alias slot: rob[m.word % ROB] do
        assert slot.state = GRANTED & slot.word = m.word "response that the ROB does not expect";
        slot.state := WRITTEN;
        slot.data := memory[a];
      end;
    else
      memory[a] := m.data;
      written := written + 1;
      if written = LENGTH then
        end_stream(1);
      end;
    end;
  end;
  clear_message(inbox[a]);
end;
end;

-- DMA line port

ruleset write: boolean do
rule "DMA request accepted"
  DMA_REQUESTS & !c_reset & dma_count < DMA_DEPTH
==>
begin
  dma_write[dma_count] := write;
  dma_count := dma_count + 1;
end;
end;

-- The DMA takes every bank in one cycle, and a write is answered like a read
rule "DMA granted"
  !c_reset & dma_count > 0 & dma_responses < RESPONSE_SLOTS &
  forall a: address_t do inbox[a].kind = IDLE end
==>
begin
  if dma_write[0] then
    for a: address_t do
      memory[a] := DMA_VALUE;
      shadow[a] := DMA_VALUE;
    end;
  else
    for a: address_t do
      assert memory[a] = shadow[a] "DMA line differs from the shadow";
    end;
  end;
  dma_responses := dma_responses + 1;
  for i: 0..DMA_DEPTH-1 do
    if i + 1 < dma_count then
      dma_write[i] := dma_write[i + 1];
    end;
  end;
  undefine dma_write[dma_count - 1];
  dma_count := dma_count - 1;
end;

rule "DMA takes a response"
  !c_reset & dma_responses > 0
==>
begin
  dma_responses := dma_responses - 1;
end;

invariant "a source serves only an indirect consumer"
  source -> (active[0] & active[1] & indirect);

liveness "the block can drain"
  !c_reset & !p_reset & !c_hold & !p_hold & !c_answer & !p_answer & !c_wait &
  !active[0] & !active[1] & !source & dma_count = 0 & dma_responses = 0 &
  pending[0] = NONE & pending[1] = NONE & !owed[0] & !owed[1] & !p_settling &
  p_request[0] = p_ack_seen[0] & p_request[1] = p_ack_seen[1];
