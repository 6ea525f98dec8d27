#!/usr/bin/env python3
# Brenta-SMI port trace generator

import argparse
import sys

from smi_model import STREAMS, Descriptor, Smi

ROB_ENTRIES = 12

# Testbench clocks in ps
CORE_PERIOD_PS = 1176
CORE_FIRST_EDGE_PS = 588
PCLK_PERIOD_PS = 10000
PCLK_FIRST_EDGE_PS = 8301
APB_WRITE_PS = 2 * PCLK_PERIOD_PS

# Contention scenario
# Stream 1 stays in one bank for twelve words at a time while stream 0 sweeps
# the banks, stream 2 strides by 3 and stream 3 runs backwards, so windows hold
# entries that are blocked in one bank and free in another. Stream 4 writes each
# address three times and stream 5 moves one bank and one row per word.
DESCRIPTORS = {
    0: Descriptor(base=8 * 4, counts=(24, 3, 1, 1), strides=(1, 64, 0, 0)),
    1: Descriptor(base=8 * 40, counts=(12, 4, 1, 1), strides=(8, 1, 0, 0)),
    2: Descriptor(base=8 * 100 + 2, counts=(60, 1, 1, 1), strides=(3, 0, 0, 0)),
    3: Descriptor(base=8 * 140 + 7, counts=(56, 1, 1, 1), strides=(-1, 0, 0, 0)),
    4: Descriptor(base=8 * 170 + 1, counts=(3, 20, 1, 1), strides=(0, 1, 0, 0)),
    5: Descriptor(base=8 * 200, counts=(50, 1, 1, 1), strides=(9, 0, 0, 0)),
}

# (stream, idle pclk cycles before its START write)
STARTS = ((0, 0), (2, 0), (4, 0), (1, 1), (5, 0), (3, 0))


def dma_requests(first, spacing, count):
    """(edge, write, row) of each DMA request, offered after that edge.

    The requests arrive while the streams run. Every third one writes a row
    and the next one reads it back.
    """
    requests = []
    for i in range(count):
        row = (10 + 7 * (i - 1 if i % 3 == 2 else i)) % 256
        requests.append((first + spacing * i, int(i % 3 == 1), row))
    return tuple(requests)


DMA_REQUESTS = dma_requests(20, 8, 14)

PORT_NAMES = ("rd0", "rd1", "rd2", "rd3", "wr0", "wr1", "dma_req", "dma_rsp")


def core_edges_until(time_ps):
    return (time_ps - CORE_FIRST_EDGE_PS) // CORE_PERIOD_PS + 1


def start_edges():
    """Edge of every START write, counted from the first one.

    The testbench waits for pclk to come back to its phase at time zero and
    then writes the STARTs back to back, each after its idle cycles.
    """
    edges = []
    time_ps = PCLK_FIRST_EDGE_PS
    for _, idle in STARTS:
        time_ps += idle * PCLK_PERIOD_PS + APB_WRITE_PS
        edges.append(core_edges_until(time_ps))
    return [edge - edges[0] for edge in edges]


def limited(value, bits):
    return value & ((1 << bits) - 1)


def loop_word(count, stride):
    return (limited(stride, 16) << 16) | limited(count, 16)


def simulate():
    model = Smi(ROB_ENTRIES)
    events = []
    offers = {"moved": 0, "cycles": 0}

    # Record every word taken at a write port
    default_data = model.wr_data

    def write_taken(stream, k):
        events.append((model.cycle + 1, stream, k))
        return default_data(stream, k)

    model.wr_data = write_taken
    for stream, descriptor in DESCRIPTORS.items():
        model.configure(stream, descriptor)

    # The core takes each START at its third edge
    pending_starts = {edge + 3: stream for (stream, _), edge in zip(STARTS, start_edges())}
    pending_dma = {edge: (write, row) for edge, write, row in DMA_REQUESTS}
    requests = 0
    while pending_starts or pending_dma or model.busy():
        if model.cycle in pending_starts:
            model.start(pending_starts.pop(model.cycle))
        if model.cycle in pending_dma:
            write, row = pending_dma.pop(model.cycle)
            model.dma_request(write, row, 0)

        # Count cycles in which some stream offers other than its oldest entry
        picks = model._picks()
        if any(pick is not model.streams[pick.stream].window[0] for pick in picks):
            offers["moved"] += 1
        if len(picks) > 1:
            offers["cycles"] += 1

        waiting = len(model.dma_offered)
        model.step()
        if len(model.dma_offered) < waiting:
            events.append((model.cycle, 6, requests))
            requests += 1
        if model.cycle > 5000:
            raise RuntimeError("scenario did not finish in 5000 cycles")

    for stream in range(STREAMS):
        for edge, k, *_ in model.port_log[stream]:
            events.append((edge, stream, k))
    responses = [edge for edge, kind, *_ in model.dma_log if kind in ("read", "written")]
    events.extend((edge, 7, n) for n, edge in enumerate(responses))
    events.sort()
    return events, offers


def main():
    parser = argparse.ArgumentParser(description="Write the expected port trace of the trace run")
    parser.add_argument("output", help="trace file to write")
    args = parser.parse_args()

    events, offers = simulate()
    last = events[-1][0]
    lengths = {stream: DESCRIPTORS[stream].length() for stream in DESCRIPTORS}
    for stream in range(STREAMS):
        seen = sum(1 for _, port, _ in events if port == stream)
        if seen != lengths[stream]:
            raise RuntimeError("stream %d moved %d of %d words" % (stream, seen, lengths[stream]))

    lines = [
        "# Brenta-SMI port trace",
        "# Generated by model/trace.py from the cycle reference model model/smi_model.py:",
        "#   python3 model/trace.py tests/cases/port_trace.txt",
        "# Edges count clk_core rising edges after the pclk edge of the first START.",
        "# %d transfers up to edge %d, %d cycles with two or more offers, "
        "%d of them with an offer other than the stream's oldest entry"
        % (len(events), last, offers["cycles"], offers["moved"]),
        "rob %d" % ROB_ENTRIES,
        "# stream, BASE, LOOP0, LOOP1, LOOP2, LOOP3 (register values in hex)",
    ]
    for stream, descriptor in sorted(DESCRIPTORS.items()):
        loops = " ".join("%08x" % loop_word(count, stride)
                         for count, stride in zip(descriptor.counts, descriptor.strides))
        lines.append("stream %d %03x %s" % (stream, descriptor.base, loops))
    lines.append("# stream, idle pclk cycles before the START write, its edge")
    for (stream, idle), edge in zip(STARTS, start_edges()):
        lines.append("start %d %d %d" % (stream, idle, edge))
    lines.append("# edge after which the request is offered, write, row")
    for edge, write, row in DMA_REQUESTS:
        lines.append("dma %d %d %d" % (edge, write, row))
    lines.append("# port, edge of the transfer")
    for edge, port, _ in events:
        lines.append("%s %d" % (PORT_NAMES[port], edge))
    lines.append("end %d" % last)

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("trace: %d transfers up to edge %d written to %s" % (len(events), last, args.output))
    print("trace: %d cycles with two or more offers, %d with an offer other than the oldest entry"
          % (offers["cycles"], offers["moved"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
