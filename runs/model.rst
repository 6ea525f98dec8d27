Reference model and Murphi runs
===============================

The reference model (``model/smi_model.py``) steps the block one clk_core
cycle at a time and predicts the three workload figures. The two Murphi
models check the scheduler tables cycle by cycle (``model/smi_grant.m``) and
the messages between the units and the clock domains
(``model/smi_protocol.m``). You can repeat every run below with
``make -C model model``, which took 5 min 47 s on two threads at commit
9f49ba6 and writes its logs to ``build/model``. It needs the Debian package
``rumur``.

Predictions
-----------

``python3 model/smi_model.py`` printed the following table (40 s in all).

=============  =======================  ===========================  ======================
ROB_ENTRIES    words_per_cycle_unit     words_per_cycle_indirect     read_latency_cycles
=============  =======================  ===========================  ======================
12             6.000                    5.022                        5
16             6.000                    5.056                        5
24             6.000                    5.038                        5
target         6.0                      3.5 or more                  6 or fewer
=============  =======================  ===========================  ======================

Every target is met at every size, so the throughput figures do not constrain
ROB_ENTRIES and the cell count can decide it.

The unit-stride figure is the lowest over 8,388,608 cases. They are every base
bank of each of the six streams (8^6) and every skew of one or two cycles
between successive starts (2^5), with the streams started in index order 0 to
5. Each stream is 4096 words long with stride 1, so it runs past the end of
the window. The sweep shares the work of cases whose scheduling state is equal
up to a common rotation of the banks. This is exact because the scheduler
treats every bank alike. The ROB is left out of that state, which holds
because no read waited more than 5 cycles in its window, so a ROB never held
more than 10 words. The run checks this bound and fails if it does not hold.
The 16 and 24 entry sizes therefore repeat the same cases.

.. code-block:: text

   ROB_ENTRIES 12: unit-stride sweep
     8388608 cases, 0 below 6.0, settled at most 8 cycles after the last first grant, 215704 states, longest wait 5 cycles
     12 cases simulated in full: lowest 6.000

Every case had all six streams granted in every cycle at most 8 cycles after
the last stream's first grant, well before the window opens 100 cycles after
it. With ``--rob 12 --skews 16 17 18`` (the spacing of six back-to-back APB
writes) the sweep covered 63,700,992 cases in 24 s, again all at 6.0 and
settled within 8 cycles.

The indirect figure is the lowest of five seeds (5.022 to 5.098 over all
runs). The scratchpad starts with random words and the write ports write
random words, so the index offsets stay uniform over 2048 words. The sources
read from bases 0, 683 and 1366 with stride 1, the consumers are 4000 words
long and start two cycles apart, and every consumer address is compared with
the source word that formed it. The figure hardly moves with the ROB size
because each consumer can look only four entries ahead in its window. The
sources run ahead until their ROBs fill, which is why the runs report about
3000 enqueues held by a full ROB.

The latency run starts one read stream at edge 3 after an APB write that
completes at edge 0. Its first word loads the read port register at edge 9,
and every word takes 5 cycles from window to port. The read data equal the
scratchpad.

The run also holds a DMA write to row 5 behind a read that waits for a
response entry, with ``dma_rsp_ready`` low until both entries hold read
lines. A read stream started while the write waits reads the old line. Once
the responses are taken, the write is granted at edge 37 and answered at edge
40, after the three reads ahead of it, and a read stream started after its
response reads the new line.

Model decisions
---------------

The architecture leaves these points open, and the model takes them as
follows.

* The window-full and ROB-full stalls use the registered occupancy. A grant or
  a port load in the same cycle frees its place from the next cycle on.
* A write port passes its word straight into the window when its buffer is
  empty. Without this a write stream's first request enters the window at
  edge 5, not at edge 4 as the interface states.
* A source's read port register feeds its consumer. The consumer enqueues at
  the edge after the index word reaches that register.
* The DMA head takes its age when it becomes the head, behind the stream
  entries of the same edge. Every DMA request, a write as well as a read,
  fills the response buffer three edges after its grant, and its response
  slot is counted from the grant. A write's response carries no line. The DMA
  head does not block a stream pick.
* Throughput counts stream grants at the banks, index reads included. The
  testbench counts at the ports, which differs only by the words in flight.

Starvation bound
----------------

A request waits at most N = S x W cycles in its window, where S is the number
of streams and W the window depth. For the block this is 24 cycles, so the
SRAM captures a request's address no later than 25 edges after the edge that
wrote it into the window.

When a request enters, the requests older than it are at most the entries of
the other windows (S-1)W, the W-1 older entries of its own window and the DMA
head, which is SW in all. Every later request is younger, because entries of
one edge are ordered by stream index and a DMA request takes its age when it
becomes the head. In every cycle the oldest grantable request is granted. It
is never blocked, so it is its stream's pick and wins its bank, and the DMA
wins only when it is older than every pick. A DMA request without a free
response slot is not grantable, but it blocks no stream pick. So in every
cycle that a request waits, an older request is served.

The grant model asserts both halves of this argument with N = 6: a new
request has at most N older requests, and a request that waits sees an older
one served in the same cycle.

Murphi runs
-----------

Each verifier was generated with ``rumur --threads 2 --pack-state off
--deadlock-detection stuck`` and compiled with ``cc -O2 -mcx16``.

=====================  =====================================  ==========  =============  ======  ==============
model                  configuration                          states      rules fired    time    result
=====================  =====================================  ==========  =============  ======  ==============
``smi_grant.m``        3 streams, windows of 2, 2 banks        929,030     4,327,413      100 s   no error found
``smi_protocol.m``     streams of 2 words, no resets           3,821,844   19,872,894     84 s    no error found
``smi_protocol.m``     1 word, up to 3 resets, no DMA          3,327,114   16,849,003     66 s    no error found
``smi_protocol.m``     1 word, 1 reset, DMA traffic            2,076,330   11,258,704     40 s    no error found
=====================  =====================================  ==========  =============  ======  ==============

The grant model steps the tables in two rules per cycle. The first works from
registered state only: stream pick, age pick at each bank, DMA win and cancel,
retirement with window collapse, and the DMA response pipe. The second takes
the cycle's inputs (each stream's new request, a DMA request, the DMA response
ready) and fills the age, same-bank and dependency tables. It checks one grant
per bank with a DMA grant counted in every bank, that writes to one address
leave in stream order, the consistency of every table, and the starvation
bound. A state with no successor fails as a deadlock.

The protocol model runs each unit as its own process and the two clock
domains as two processes. Every bank, ROB slot, port and handshake checks
that a message arrives in a state that expects it. It checks that a read
returns the value that the shadow recorded at its grant, that words leave the
read port in stream order, that a consumer's k-th address uses its source's
k-th word, that consumer and source start together, and that no start is
taken twice. Every accepted start must end in exactly one of DONE and
ABORTED, unless an APB reset clears its status, and DONE may be reported only
for a stream that ended at the core. As a liveness property, the block can
always drain to idle. The make target runs it again with ``RESETS 3``,
``LENGTH 1`` and ``DMA_REQUESTS false``, and with ``RESETS 1`` and
``LENGTH 1``. Three resets with DMA traffic did not finish in five minutes
(35 million states before the liveness check).

What the models leave out
-------------------------

* The grant model lets each stream enqueue or not in every cycle, which covers
  every ROB stall and port back-pressure. It has no ROB or read pipeline. Read
  requests carry only a bank, and write requests one of four addresses.
* The protocol model grants window entries in any order that the write
  dependency and bank occupancy allow, which covers the age rules but cannot
  check their bound. Read addresses are free choices. The DMA request buffer,
  the DMA response buffer and the write port buffer each hold one entry
  instead of two, because two entries each did not finish in five minutes.
* pclk samples each core signal on its own and at any time, which covers any
  skew between them. The core samples the pclk side in one step, which keeps
  the order of the pclk side's changes. This rests on the clocks, because
  those changes are at least one pclk period apart and the core sees each
  within three of its cycles. The crossing testbench covers a one-edge skew in
  both directions.
* The DONE and ABORTED bits are kept only as a record of the starts still
  owed a report, not as register state.
* With resets, streams are one word long, so order within a stream is
  checked only in the run without resets. More than three resets in one run
  are not explored, and DMA traffic meets at most one reset.

Counterexamples
---------------

The protocol model stopped three times on the reset handshake. Each trace is
a testbench case. In all three, both sides start idle with equal toggles.

1. **Two APB resets in a row.** An APB reset is asserted and released, the
   core answers, and the pclk side leaves its hold and accepts a START of
   stream 0. A second APB reset is asserted and released before the core has
   seen the first hold end. The pclk side then left its hold on the core's
   answer to the first reset and accepted a second START. The model stopped
   on its own record of pending starts, which was too strict, because an APB
   reset may drop a start in flight. The record was corrected, and a wait
   state was added in which the pclk side, like the core, stays idle after its
   hold until it sees the answer drop. Case 2 shows that a stale answer is a
   real hazard.
2. **Two core resets with a START between them.** A core reset is asserted and
   released, the pclk side answers, and the core leaves its hold. The pclk side
   sees the hold end, drops its answer and accepts a START of stream 0. A
   second core reset is asserted and released before the core has sampled the
   pclk side again. The core left its hold on the answer to the first reset.
   The pclk side then answered the second reset and reported the START as
   ABORTED, but the core, still seeing the request toggled, took the start, so
   an aborted start ran. The fix adds a phase bit to each hold, toggled by
   each reset and echoed in the answer. A hold is released only by an answer
   of its own phase.
3. **Three core resets.** The same sequence with a third core reset before the
   pclk side had answered the second one brought the phase back to that of the
   first answer. The fix keeps the phase when a reset arrives inside an
   unanswered hold, since it belongs to the same handshake.

Two more traces came from a later review of the resets, once pclk sampled
each core signal on its own and the model kept a record of the starts owed a
report. Both came from the resets run with the earlier rules restored, and
each stopped within 25,000 states.

4. **A cleared acknowledge ahead of the hold.** Stream 1 runs one START to
   its end, so both toggles are at 1, and a second START is accepted. A core
   reset clears the acknowledge toggle, pclk samples the toggle before the
   hold and reports DONE for a start that the core never took. The fix
   keeps the toggles through the core reset until pclk has answered, and pclk
   waits after the hold until it sees them at 0.
5. **A stream seen active and then reset.** The core takes a START, pclk sees
   it active, and a core reset ends it. The pclk side cleared the start
   without DONE or ABORTED. Every start whose end pclk has not seen is now
   reported as ABORTED.

Failures 2 and 3 need the core to act on a view of the pclk side that is more
than one pclk cycle old, which the 10 ns and 1.176 ns clocks do not give. The
model allows any clock ratio, and with the phase bit the handshake no longer
depends on it. After the phase fix, removing either side's wait state breaks
no check (5,958,460 and 5,531,328 states, no error). The wait states were kept
so that each reset completes a four-phase handshake.

To confirm that the checks can fail, the following changes were run and each
failed as expected.

=======================================================================  ===============================================
change                                                                   first failure
=======================================================================  ===============================================
grant model: the DMA wins without the age compare                        a request waited while nothing older was served
grant model: a DMA grant does not cancel the stream grants               two grants in one bank
grant model: each bank grants the lowest stream index                    a request waited while nothing older was served
grant model: youngest entry first, no dependency bits or progress check  write passed an older write to the same address
grant model: a DMA write wins without a free response entry              DMA response buffer overflow
protocol model: a DMA write wins without a free response entry           write of out-of-range value into dma_responses
protocol model (resets): the core ignores the answer phase               core took a start that was not accepted
protocol model (resets): the core reset clears the acknowledge toggles   completion reported for a stream that did not end
protocol model (resets): ABORTED only for a start never seen active      accepted start lost without DONE or ABORTED
=======================================================================  ===============================================

Removing the dependency bits alone breaks nothing (1,245,730 states, no
error, with the DMA rule before writes needed a response entry). Under the stream pick rule a younger entry of a stream is unblocked
only if every older entry of that stream in the same bank is unblocked too,
and the pick takes the oldest unblocked entry, so a write never passes an
older write to the same address even without the bits. The bits matter only
if the pick rule changes, as the fourth row shows.
