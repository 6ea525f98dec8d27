#!/usr/bin/env python3
# Brenta-SMI cycle reference model

import argparse
import random
import sys
import time
from collections import deque

WORDS = 2048
BANKS = 8
ROWS = WORDS // BANKS
STREAMS = 6
READ_STREAMS = 4
WINDOW_ENTRIES = 4
WRITE_BUFFER_ENTRIES = 2
DMA_BUFFER_ENTRIES = 2
DMA_AGE_INDEX = 6
WORD_MASK = (1 << 64) - 1

MEASURE_DELAY = 100
MEASURE_CYCLES = 2000
ROB_SIZES = (12, 16, 24)

TARGET_UNIT = 6.0
TARGET_INDIRECT = 3.5
TARGET_LATENCY = 6


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


class Descriptor:
    __slots__ = ("base", "counts", "strides", "indirect", "source")

    def __init__(self, base=0, counts=(1, 1, 1, 1), strides=(0, 0, 0, 0),
                 indirect=False, source=0):
        self.base = base % WORDS
        self.counts = tuple(counts)
        self.strides = tuple(signed16(s) for s in strides)
        self.indirect = indirect
        self.source = source

    def length(self):
        c0, c1, c2, c3 = self.counts
        return c0 * c1 * c2 * c3

    def affine_address(self, k):
        address = self.base
        for count, stride in zip(self.counts, self.strides):
            address += (k % count) * stride
            k //= count
        return address % WORDS


def stream_addresses(descriptor, index_words=None):
    """Word addresses of a stream in stream order.

    index_words gives the source's words for an indirect stream, in the
    order that the source reads them, and may stop short of the stream.
    """
    addresses = []
    length = descriptor.length()
    if descriptor.indirect:
        length = min(length, len(index_words))
    for k in range(length):
        address = descriptor.affine_address(k)
        if descriptor.indirect:
            address += index_words[k] & (WORDS - 1)
        addresses.append(address % WORDS)
    return addresses


class Entry:
    __slots__ = ("stamp", "stream", "address", "bank", "data", "word")

    def __init__(self, stamp, stream, address, data, word):
        self.stamp = stamp
        self.stream = stream
        self.address = address
        self.bank = address % BANKS
        self.data = data
        self.word = word


class Stream:
    def __init__(self, index):
        self.index = index
        self.is_write = index >= READ_STREAMS
        self.clear()

    def clear(self):
        self.active = False
        self.run = None
        self.length = 0
        self.issued = 0
        self.counters = [0, 0, 0, 0]
        self.next_address = 0
        self.window = []
        self.source = None
        self.consumer = None
        self.first_grant = None
        self.done = False

        # ROB slots in stream order: [word, written_edge, data, enqueue_edge, address]
        self.rob = deque()
        self.port_valid = False
        self.port_word = None
        self.delivered = 0

        self.write_buffer = deque()
        self.taken = 0
        self.written = 0

    def clone(self):
        other = Stream.__new__(Stream)
        other.__dict__.update(self.__dict__)
        other.window = list(self.window)
        other.counters = list(self.counters)
        other.rob = deque(map(list.copy, self.rob))
        other.write_buffer = deque(self.write_buffer)
        return other


class Smi:
    def __init__(self, rob_entries=16, memory=None, seed=1):
        self.rob_entries = rob_entries
        if memory is None:
            generator = random.Random(seed)
            memory = [generator.getrandbits(64) for _ in range(WORDS)]
        self.memory = list(memory)
        self.rd_ready = lambda stream, cycle: True
        self.wr_data = lambda stream, k: (stream << 56) ^ (k * 0x9E3779B97F4A7C15 & WORD_MASK)
        self.dma_rsp_ready = lambda cycle: True
        self.cycle = 0
        self.logging = True
        self.descriptors = [Descriptor() for _ in range(STREAMS)]
        self.grant_counts = []
        self.latencies = []
        self.stats = {"max_wait": 0, "rob_stalls": 0}
        self.reset_core()

        self.port_log = [[] for _ in range(STREAMS)]
        self.index_log = [[] for _ in range(STREAMS)]
        self.write_log = []
        self.dma_log = []

    def reset_core(self):
        """Clear every stream and DMA buffer and keep the scratchpad."""
        self.streams = [Stream(s) for s in range(STREAMS)]
        self.dma_offered = deque()
        self.dma_buffer = deque()
        self.dma_responses = deque()

    def clone(self):
        other = Smi.__new__(Smi)
        other.__dict__.update(self.__dict__)
        other.memory = list(self.memory)
        other.streams = [stream.clone() for stream in self.streams]
        other.descriptors = list(self.descriptors)
        other.dma_offered = deque(self.dma_offered)
        other.dma_buffer = deque(list(item) for item in self.dma_buffer)
        other.dma_responses = deque(list(item) for item in self.dma_responses)
        other.grant_counts = list(self.grant_counts)
        other.latencies = list(self.latencies)
        other.port_log = [list(log) for log in self.port_log]
        other.index_log = [list(log) for log in self.index_log]
        other.write_log = list(self.write_log)
        other.dma_log = list(self.dma_log)
        return other

    # Descriptors and starts

    def configure(self, stream, descriptor):
        self.descriptors[stream] = descriptor

    def start(self, index):
        """The core takes a start at the edge that began the current cycle."""
        stream = self.streams[index]
        descriptor = self.descriptors[index]
        if stream.active or stream.consumer is not None:
            raise ValueError("stream %d is busy" % index)
        if descriptor.indirect:
            source = self.streams[descriptor.source]
            own = self.descriptors[descriptor.source]
            if (descriptor.source == index or source.is_write or source.active
                    or own.indirect or source.consumer is not None):
                raise ValueError("stream %d: source %d refused" % (index, descriptor.source))
            self._activate(source, Descriptor(own.base, descriptor.counts, own.strides))
            source.consumer = index
        self._activate(stream, descriptor)
        if descriptor.indirect:
            stream.source = descriptor.source

    def _activate(self, stream, run):
        stream.clear()
        stream.active = True
        stream.run = run
        stream.length = run.length()
        stream.next_address = run.base

    def dma_request(self, write, row, line=None):
        self.dma_offered.append((write, row % ROWS, line))

    # Scheduler

    def _picks(self):
        # Oldest waiting entry of each bank, and the oldest of any other stream
        first = {}
        second = {}
        for stream in self.streams:
            for entry in stream.window:
                bank = entry.bank
                holder = first.get(bank)
                if holder is None or entry.stamp < holder.stamp:
                    if holder is not None and holder.stream != entry.stream:
                        second[bank] = holder
                    first[bank] = entry
                elif entry.stream != holder.stream:
                    other = second.get(bank)
                    if other is None or entry.stamp < other.stamp:
                        second[bank] = entry

        picks = []
        for stream in self.streams:
            window = stream.window
            oldest_eligible = None
            choice = None
            for position, entry in enumerate(window):
                if stream.is_write and any(older.address == entry.address
                                           for older in window[:position]):
                    continue
                if oldest_eligible is None:
                    oldest_eligible = entry
                holder = first[entry.bank]
                if holder.stream == entry.stream:
                    holder = second.get(entry.bank)
                if holder is None or holder.stamp > entry.stamp:
                    choice = entry
                    break
            if choice is None:
                choice = oldest_eligible
            if choice is not None:
                picks.append(choice)
        return picks

    def schedule(self):
        """Grants of the current cycle: (stream entries, DMA granted)."""
        picks = self._picks()
        if self.dma_buffer:
            stamp = self.dma_buffer[0][3]
            slot_free = len(self.dma_responses) < DMA_BUFFER_ENTRIES
            if slot_free and all(stamp < pick.stamp for pick in picks):
                return [], True
        winners = {}
        for pick in picks:
            holder = winners.get(pick.bank)
            if holder is None or pick.stamp < holder.stamp:
                winners[pick.bank] = pick
        return list(winners.values()), False

    # One clock edge

    def step(self):
        n = self.cycle
        edge = n + 1
        streams = self.streams
        grants, dma_grant = self.schedule()
        dma_ready = len(self.dma_buffer) < DMA_BUFFER_ENTRIES

        # Decide enqueues and write port transfers from registered state
        active = [stream for stream in streams if stream.active]
        enqueue = [False] * STREAMS
        offsets = [0] * STREAMS
        write_ready = [False] * STREAMS
        for stream in active:
            s = stream.index
            if stream.is_write:
                write_ready[s] = (stream.taken < stream.length
                                  and len(stream.write_buffer) < WRITE_BUFFER_ENTRIES)
            if stream.issued >= stream.length or len(stream.window) >= WINDOW_ENTRIES:
                continue
            # A write word enters the window from the buffer, at the earliest one edge after the port takes it
            if stream.is_write and not stream.write_buffer:
                continue
            if stream.source is not None:
                source = streams[stream.source]
                if not source.port_valid:
                    continue
                offsets[s] = source.port_word[1] & (WORDS - 1)
            if not stream.is_write and len(stream.rob) >= self.rob_entries:
                self.stats["rob_stalls"] += 1
                continue
            enqueue[s] = True

        # Perform the bank accesses of this cycle
        stats = self.stats
        for entry in grants:
            stream = streams[entry.stream]
            if stream.first_grant is None:
                stream.first_grant = n
            wait = n - (entry.stamp >> 3)
            if wait > stats["max_wait"]:
                stats["max_wait"] = wait
            stream.window.remove(entry)
            if stream.is_write:
                self.memory[entry.address] = entry.data
                if self.logging:
                    self.write_log.append((edge, entry.stream, entry.word, entry.address, entry.data))
                stream.written += 1
            else:
                slot = stream.rob[entry.word - stream.rob[0][0]]
                slot[1] = n + 4
                slot[2] = self.memory[entry.address]
                slot[4] = entry.address
        self.grant_counts.append(len(grants))

        # Perform the DMA access and queue its response, a write's as late as a read's
        if dma_grant:
            write, row, line, stamp = self.dma_buffer.popleft()
            if write:
                for bank in range(BANKS):
                    self.memory[row * BANKS + bank] = (line >> (64 * bank)) & WORD_MASK
                if self.logging:
                    self.dma_log.append((edge, "write", row, line))
                self.dma_responses.append([n + 3, row, None, "written"])
            else:
                line = 0
                for bank in range(BANKS):
                    line |= self.memory[row * BANKS + bank] << (64 * bank)
                self.dma_responses.append([n + 3, row, line, "read"])
            if self.dma_buffer:
                self.dma_buffer[0][3] = edge * 8 + DMA_AGE_INDEX

        # Move read ports and ROB heads
        for stream in active:
            if stream.is_write:
                continue
            if stream.consumer is not None:
                transfer = stream.port_valid and enqueue[stream.consumer]
            else:
                transfer = stream.port_valid and self.rd_ready(stream.index, n)
            if transfer:
                if self.logging:
                    log = self.port_log if stream.consumer is None else self.index_log
                    log[stream.index].append((edge,) + stream.port_word)
                stream.delivered += 1
                stream.port_valid = False
            if not stream.port_valid and stream.rob:
                head = stream.rob[0]
                if head[1] is not None and head[1] <= n:
                    stream.rob.popleft()
                    stream.port_valid = True
                    stream.port_word = (head[0], head[2], head[4])
                    if self.logging:
                        self.latencies.append((stream.index, head[0], head[3], edge))

        # Write the new window entries
        for stream in active:
            s = stream.index
            if not enqueue[s]:
                continue
            k = stream.issued
            address = (stream.next_address + offsets[s]) % WORDS
            self._advance(stream)
            data = None
            if stream.is_write:
                data = stream.write_buffer.popleft()
            else:
                stream.rob.append([k, None, None, edge, None])
            stream.window.append(Entry(edge * 8 + s, s, address, data, k))
            stream.issued += 1

        # Fill the write port buffers
        for stream in streams[READ_STREAMS:]:
            if write_ready[stream.index]:
                stream.write_buffer.append(self.wr_data(stream.index, stream.taken))
                stream.taken += 1

        # Move the DMA buffers
        if self.dma_responses:
            head = self.dma_responses[0]
            if head[0] <= n and self.dma_rsp_ready(n):
                self.dma_responses.popleft()
                if self.logging:
                    self.dma_log.append((edge, head[3], head[1], head[2]))
        if self.dma_offered and dma_ready:
            write, row, line = self.dma_offered.popleft()
            self.dma_buffer.append([write, row, line, edge * 8 + DMA_AGE_INDEX])

        # End finished streams
        for stream in active:
            if stream.is_write:
                finished = stream.written >= stream.length
            else:
                finished = stream.delivered >= stream.length
            if finished:
                self._finish(stream)

        self.cycle = edge

    def _advance(self, stream):
        counts = stream.run.counts
        strides = stream.run.strides
        counters = stream.counters
        address = stream.next_address
        for level in range(4):
            counters[level] += 1
            address += strides[level]
            if counters[level] < counts[level]:
                break
            counters[level] = 0
            address -= counts[level] * strides[level]
        stream.next_address = address % WORDS

    def _finish(self, stream):
        stream.active = False
        stream.done = stream.consumer is None
        if stream.source is not None:
            self.streams[stream.source].consumer = None
            stream.source = None

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def busy(self):
        return (any(s.active for s in self.streams) or bool(self.dma_buffer)
                or bool(self.dma_responses) or bool(self.dma_offered))


# Throughput window

def window_figure(model, streams):
    first = [model.streams[s].first_grant for s in streams]
    if None in first:
        raise RuntimeError("a stream was never granted")
    begin = max(first) + MEASURE_DELAY
    end = begin + MEASURE_CYCLES
    if len(model.grant_counts) < end:
        raise RuntimeError("run ended before the measurement window closed")
    return sum(model.grant_counts[begin:end]) / MEASURE_CYCLES, begin


def unit_descriptor(stream, bank, length):
    return Descriptor(base=256 * stream + bank, counts=(length, 1, 1, 1), strides=(1, 0, 0, 0))


# Unit-stride workload

UNIT_LENGTH = 4096


def run_unit_case(rob_entries, banks, skews):
    """One unit-stride case simulated through its whole window."""
    model = Smi(rob_entries)
    model.logging = False
    starts = [0]
    for skew in skews:
        starts.append(starts[-1] + skew)
    for s in range(STREAMS):
        model.configure(s, unit_descriptor(s, banks[s], UNIT_LENGTH))
    for s in range(STREAMS):
        while model.cycle < starts[s]:
            model.step()
        model.start(s)
    while len(model.grant_counts) < starts[-1] + 3 * MEASURE_DELAY + MEASURE_CYCLES:
        model.step()
    return window_figure(model, range(STREAMS))[0]


def unit_state_key(model):
    """Scheduling state with banks taken relative to time and stream 0's base.

    A common rotation of every bank leaves the scheduler's decisions
    unchanged, so two cases with equal keys have the same future. The ROB is
    left out, which holds while no read entry waits long enough to fill it.
    """
    n = model.cycle
    shift = n + model.bank_reference
    parts = []
    for stream in model.streams:
        if not stream.active:
            parts.append(None)
            continue
        window = tuple((n - (e.stamp >> 3)) * BANKS + (e.bank - shift) % BANKS
                       for e in stream.window)
        parts.append((window, (stream.next_address - shift) % BANKS,
                      len(stream.write_buffer), stream.first_grant is not None))
    return tuple(parts)


class UnitSweep:
    """Every base bank of every stream and every choice of skews between starts.

    Streams start in index order. The sweep walks the tree of starts and
    shares every subtree whose starting key has been seen before, and after
    the last start it follows each case until its key repeats.
    """

    def __init__(self, rob_entries, skews=(1, 2)):
        self.rob_entries = rob_entries
        self.skews = skews
        self.subtrees = {}
        self.settle = {}
        self.cases = 0
        self.failures = []
        self.worst_settle = 0
        self.states = 0

    def run(self):
        model = Smi(self.rob_entries, memory=[0] * WORDS)
        model.logging = False
        model.bank_reference = 0
        self.stats = model.stats
        self.cases, failures, self.worst_settle = self._node(0, model, ())

        # Keep the ROB out of the key only while no read can fill it
        self.max_wait = self.stats["max_wait"]
        if self.stats["rob_stalls"] or self.max_wait + 5 >= self.rob_entries:
            raise RuntimeError("ROB of %d entries can fill: the sweep key is not exact"
                               % self.rob_entries)
        self.figures = [run_unit_case(self.rob_entries, banks, skews)
                        for banks, skews in self.failures[:8]]
        return failures

    def _node(self, level, model, path):
        key = (level, unit_state_key(model))
        if key in self.subtrees:
            return self.subtrees[key]
        cases = 0
        failures = 0
        worst = 0
        for bank in range(BANKS):
            child = model.clone() if bank < BANKS - 1 else model
            if level == 0:
                child.bank_reference = bank
            child.configure(level, unit_descriptor(level, bank, UNIT_LENGTH))
            child.start(level)
            if level == STREAMS - 1:
                settle_after_grant = self._finish(child)
                cases += 1
                if settle_after_grant is None or settle_after_grant > MEASURE_DELAY:
                    failures += 1
                    banks = [p[0] for p in path] + [bank]
                    self.failures.append((banks, [p[1] for p in path]))
                else:
                    worst = max(worst, settle_after_grant)
                continue
            for skew in self.skews:
                grandchild = child.clone() if skew != self.skews[-1] else child
                grandchild.run(skew)
                sub_cases, sub_failures, sub_worst = self._node(
                    level + 1, grandchild, path + ((bank, skew),))
                cases += sub_cases
                failures += sub_failures
                worst = max(worst, sub_worst)
        self.subtrees[key] = (cases, failures, worst)
        return cases, failures, worst

    def _finish(self, model):
        """Cycles from the last first grant until every stream is granted every cycle."""
        path = []
        index = {}
        key = unit_state_key(model)
        while key not in self.settle:
            if key in index:
                loop = path[index[key]:]
                full = all(grants == STREAMS for _, grants, _ in loop)
                for loop_key, _, _ in loop:
                    self.settle[loop_key] = (0, 0) if full else (None, 0)
                path = path[:index[key]]
                break
            if len(path) > 4 * MEASURE_DELAY:
                for path_key, _, _ in path:
                    self.settle[path_key] = (None, 0)
                return None
            index[key] = len(path)
            granted = all(p is None or p[-1] for p in key)
            model.step()
            self.states += 1
            path.append((key, model.grant_counts[-1], granted))
            key = unit_state_key(model)
        settle, to_granted = self.settle[key]
        for path_key, _, granted in reversed(path):
            settle = None if settle is None else settle + 1
            to_granted = 0 if granted else to_granted + 1
            self.settle[path_key] = (settle, to_granted)
        if settle is None:
            return None
        # The last first grant is in the cycle before the first fully granted key
        return settle - (to_granted - 1)


def spot_check(rob_entries, choices, count=12):
    """Simulate a few unit-stride cases in full, without the sweep's key."""
    generator = random.Random(rob_entries)
    figures = []
    for _ in range(count):
        banks = [generator.randrange(BANKS) for _ in range(STREAMS)]
        skews = [generator.choice(choices) for _ in range(STREAMS - 1)]
        figures.append(run_unit_case(rob_entries, banks, skews))
    print("  %d cases simulated in full: lowest %.3f" % (count, min(figures)), flush=True)
    return figures


# Random indirect workload

INDIRECT_LENGTH = 4000
INDIRECT_PAIRS = ((0, 1), (2, 4), (3, 5))
INDIRECT_SEEDS = (1, 2, 3, 4, 5)


def run_indirect(rob_entries, seed):
    model = Smi(rob_entries, seed=seed)
    generator = random.Random(seed * 7919)
    model.wr_data = lambda stream, k: generator.getrandbits(64)
    for number, (source, consumer) in enumerate(INDIRECT_PAIRS):
        model.configure(source, Descriptor(base=683 * number, counts=(1, 1, 1, 1),
                                           strides=(1, 0, 0, 0)))
        model.configure(consumer, Descriptor(base=0, counts=(INDIRECT_LENGTH, 1, 1, 1),
                                             strides=(1, 0, 0, 0), indirect=True,
                                             source=source))
    starts = {0: INDIRECT_PAIRS[0][1], 2: INDIRECT_PAIRS[1][1], 4: INDIRECT_PAIRS[2][1]}
    while any(s.first_grant is None for s in model.streams):
        if model.cycle in starts:
            model.start(starts[model.cycle])
        model.step()
        if model.cycle > MEASURE_CYCLES:
            raise RuntimeError("an indirect stream was never granted")
    end = max(s.first_grant for s in model.streams) + MEASURE_DELAY + MEASURE_CYCLES
    model.run(end - model.cycle)
    if not all(s.active for s in model.streams):
        raise RuntimeError("indirect streams ended inside the measurement window")
    figure, _ = window_figure(model, range(STREAMS))
    check_indirect_addresses(model)
    return figure, model.stats["rob_stalls"]


def check_indirect_addresses(model):
    """Compare each consumer's addresses with its source's words."""
    for source, consumer in INDIRECT_PAIRS:
        offsets = [data for _, _, data, _ in model.index_log[source]]
        expected = stream_addresses(model.descriptors[consumer], offsets)
        if consumer < READ_STREAMS:
            seen = [(word, address) for _, word, _, address in model.port_log[consumer]]
            in_order = [word for word, _ in seen] == list(range(len(seen)))
        else:
            seen = [(word, address) for _, stream, word, address, _ in model.write_log
                    if stream == consumer]
            in_order = True
        if not seen or not in_order or any(expected[word] != address for word, address in seen):
            raise RuntimeError("stream %d addresses differ from its source's words" % consumer)


# Read latency

def run_latency(rob_entries):
    """One read stream alone, started by an APB write that completes at edge 0."""
    model = Smi(rob_entries)
    model.configure(0, Descriptor(base=5, counts=(64, 1, 1, 1), strides=(1, 0, 0, 0)))
    model.run(3)
    model.start(0)
    while model.busy():
        model.step()
    rise = min(edge for _, _, _, edge in model.latencies)
    worst = max(load - enqueue for _, _, enqueue, load in model.latencies)
    if rise - 4 != worst:
        raise RuntimeError("latency %d differs from start timing %d" % (worst, rise - 4))
    expected = [model.memory[a] for a in stream_addresses(model.descriptors[0])]
    if [data for _, _, data, _ in model.port_log[0]] != expected:
        raise RuntimeError("read data differ from the scratchpad")
    return worst


# Completion of a DMA line write

COMPLETION_ROW = 5


def row_line(model, row):
    line = 0
    for bank in range(BANKS):
        line |= model.memory[row * BANKS + bank] << (64 * bank)
    return line


def read_row(model, row):
    """Run read stream 0 once over a row and return its words as a line."""
    model.configure(0, Descriptor(base=row * BANKS, counts=(BANKS, 1, 1, 1), strides=(1, 0, 0, 0)))
    first = len(model.port_log[0])
    model.start(0)
    while model.streams[0].active:
        model.step()
        if model.cycle > 5000:
            raise RuntimeError("read stream on row %d did not finish" % row)
    line = 0
    for bank, (_, _, data, _) in enumerate(model.port_log[0][first:]):
        line |= data << (64 * bank)
    return line


def run_write_completion():
    """A line write accepted behind a read that waits for a response entry.

    dma_rsp_ready stays low until both response entries hold a read line and a
    third read waits at the head. The write behind it must not be performed,
    and a stream started then reads the old line. Once the responses are taken,
    the write is answered after the three reads, and a stream started after
    its response reads the new line. Returns the edges of the write's grant
    and of its response.
    """
    model = Smi(12)
    held = [True]
    model.dma_rsp_ready = lambda cycle: not held[0]
    old_line = row_line(model, COMPLETION_ROW)
    new_line = random.Random(COMPLETION_ROW).getrandbits(64 * BANKS)

    # Fill both response entries, then queue a read and the write
    model.dma_request(False, 1)
    model.dma_request(False, 2)
    model.run(10)
    model.dma_request(False, 3)
    model.dma_request(True, COMPLETION_ROW, new_line)
    model.run(10)
    if model.dma_offered or len(model.dma_buffer) != 2:
        raise RuntimeError("the read and the write are not both in the DMA request buffer")

    # A stream started now runs ahead of the held write
    if read_row(model, COMPLETION_ROW) != old_line:
        raise RuntimeError("a stream read row %d before its write was granted" % COMPLETION_ROW)

    # Take the responses until the write's own
    held[0] = False
    while not any(kind == "written" for _, kind, _, _ in model.dma_log):
        model.step()
        if model.cycle > 5000:
            raise RuntimeError("the write of row %d was never answered" % COMPLETION_ROW)
    answered = [(kind, row) for _, kind, row, _ in model.dma_log if kind != "write"]
    if answered != [("read", 1), ("read", 2), ("read", 3), ("written", COMPLETION_ROW)]:
        raise RuntimeError("DMA responses out of request order: %s" % answered)
    granted = next(edge for edge, kind, _, _ in model.dma_log if kind == "write")
    response = next(edge for edge, kind, _, _ in model.dma_log if kind == "written")
    if response <= granted:
        raise RuntimeError("write of row %d answered before its grant" % COMPLETION_ROW)

    # A stream started after the response reads the new line
    if read_row(model, COMPLETION_ROW) != new_line:
        raise RuntimeError("a stream started after the write's response missed the new line")
    return granted, response


# Age order cases

AGE_READY_EDGE = 200


def age_cases(rob_entries):
    """The two age order cases of the testbench's contention run.

    A held read port lets its stream run ROB_ENTRIES + 1 words ahead, and each
    word that the port then takes lets one more enter the window an edge
    later. Reads give (base, count, stride, first edge at which the port takes
    a word), writes (base, count, stride, edge at which wr takes the first
    word). Edges count from AGE_READY_EDGE.
    """
    ahead = rob_entries + 1
    cancelled = ("cancelled offer",
                 {0: (8 * 10 + 1, ahead + 1, 8, 4), 3: (8 * 69 + 2 + ahead, ahead + 3, -1, 3)},
                 {4: (8 * 69, 1, 1, 5)},
                 5, (3, ahead + 2, 4, 0))
    blocked = ("blocked window",
               {0: (8 * 10 + 1, ahead + 1, 8, 4), 1: (8 * 29 + 1 + ahead, ahead + 2, -1, 4),
                3: (8 * 100 - 8 * ahead, ahead + 1, 8, 6)},
               {5: (8 * 100 + 1, 2, -1, 4)},
               6, (3, ahead, 5, 1))
    return cancelled, blocked


def run_age_case(rob_entries, case):
    """Return the cycles that grant the contested read and write, and whether the read saw the old word.

    Three DMA reads wait behind responses held by dma_rsp_ready, so the third
    is older than every stream entry and wins the cycle after its release.
    """
    name, reads, writes, response_edge, (reader, word, writer, writer_word) = case
    model = Smi(rob_entries)
    origin = AGE_READY_EDGE
    model.rd_ready = lambda stream, cycle: stream in reads and cycle + 1 >= origin + reads[stream][3]
    model.dma_rsp_ready = lambda cycle: cycle + 1 >= origin + response_edge
    for stream, (base, count, stride, _) in list(reads.items()) + list(writes.items()):
        model.configure(stream, Descriptor(base=base, counts=(count, 1, 1, 1), strides=(stride, 0, 0, 0)))
    for row in (1, 2, 3):
        model.dma_request(False, row)
    model.run(20)
    for stream in reads:
        model.start(stream)
    address = reads[reader][0] + word * reads[reader][2]
    old_word = model.memory[address % WORDS]

    # Start each write stream so that wr takes its first word at its edge
    granted = {}
    while model.busy() or model.cycle < origin + 20:
        for stream, (_, _, _, edge) in writes.items():
            if model.cycle + 1 == origin + edge:
                model.start(stream)
        grants, _ = model.schedule()
        for entry in grants:
            granted[(entry.stream, entry.word)] = model.cycle - origin
        model.step()
        if model.cycle > origin + 1000:
            raise RuntimeError("age order case %s did not finish" % name)

    seen = next(data for _, k, data, _ in model.port_log[reader] if k == word)
    return name, granted[(reader, word)], granted[(writer, writer_word)], seen == old_word


# Predictions

def main():
    parser = argparse.ArgumentParser(description="Brenta-SMI reference model predictions")
    parser.add_argument("--rob", type=int, nargs="*", default=list(ROB_SIZES))
    parser.add_argument("--skews", type=int, nargs="*", default=[1, 2],
                        help="cycles between successive starts in the unit-stride sweep")
    args = parser.parse_args()

    rows = []
    missed = []
    sweep = None
    for rob_entries in args.rob:
        began = time.time()
        print("ROB_ENTRIES %d: unit-stride sweep" % rob_entries, flush=True)
        if sweep is None or sweep.rob_entries > rob_entries:
            sweep = UnitSweep(rob_entries, tuple(args.skews))
            sweep.run()
            print("  %d cases, %d below 6.0, settled at most %d cycles after the last "
                  "first grant, %d states, longest wait %d cycles"
                  % (sweep.cases, len(sweep.failures), sweep.worst_settle, sweep.states,
                     sweep.max_wait), flush=True)
        else:
            print("  same as ROB_ENTRIES %d, which never filled its ROB" % sweep.rob_entries)
        unit = min(sweep.figures) if sweep.figures else TARGET_UNIT
        unit = min([unit] + spot_check(rob_entries, tuple(args.skews)))

        print("ROB_ENTRIES %d: random indirect, seeds %s" % (rob_entries, INDIRECT_SEEDS),
              flush=True)
        results = [run_indirect(rob_entries, seed) for seed in INDIRECT_SEEDS]
        indirect = min(figure for figure, _ in results)
        print("  " + " ".join("%.3f" % figure for figure, _ in results)
              + "  (%d enqueues held by a full ROB)" % sum(stalls for _, stalls in results),
              flush=True)

        latency = run_latency(rob_entries)
        print("ROB_ENTRIES %d: latency %d cycles, %.1f s" % (rob_entries, latency, time.time() - began),
              flush=True)

        rows.append((rob_entries, unit, indirect, latency))
        if unit < TARGET_UNIT:
            missed.append("words_per_cycle_unit at %d" % rob_entries)
        if indirect < TARGET_INDIRECT:
            missed.append("words_per_cycle_indirect at %d" % rob_entries)
        if latency > TARGET_LATENCY:
            missed.append("read_latency_cycles at %d" % rob_entries)

    granted, response = run_write_completion()
    print("DMA write behind a held read: granted at edge %d, answered at edge %d, "
          "streams before and after the response read the old and the new line" % (granted, response))

    for case in age_cases(args.rob[0]):
        name, read_cycle, write_cycle, old_word = run_age_case(args.rob[0], case)
        print("age order, %s: rd3 granted in cycle %d, the write in cycle %d, rd3 read the %s word"
              % (name, read_cycle, write_cycle, "old" if old_word else "new"))
        if not old_word or read_cycle >= write_cycle:
            missed.append("age order, %s" % name)

    print()
    print("%-12s %-22s %-26s %s" % ("ROB_ENTRIES", "words_per_cycle_unit",
                                    "words_per_cycle_indirect", "read_latency_cycles"))
    for rob_entries, unit, indirect, latency in rows:
        print("%-12d %-22.3f %-26.3f %d" % (rob_entries, unit, indirect, latency))
    print("%-12s %-22s %-26s %s" % ("target", "6.0", "3.5 or more", "6 or fewer"))
    if missed:
        print("MISSED: " + ", ".join(missed))
        return 1
    print("all targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
