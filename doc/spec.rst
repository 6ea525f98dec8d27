Brenta-SMI specification
========================

Brenta-SMI is the stream address generator and scratchpad interface of an
inference tile. It feeds one compute array through four 64-bit read ports and
two 64-bit write ports, and it lets the tile DMA move 512-bit lines through the
same scratchpad. Six stream engines turn loop descriptors into word addresses,
a one-cycle scheduler grants each of eight SRAM banks to one requester per
cycle, and reorder buffers return read words to the array in stream order. You
write the descriptors over APB, which runs on its own clock.

The block is implemented flat as ``brenta_smi`` in ASAP7. It runs at 850 MHz
(``clk_core`` period 1.176 ns) at the slow corner and holds eight
``fakeram_256x64`` macros and about 50,000 standard cells. What you see at the
ports and in the registers is defined in *Brenta-SMI interface*. This document
describes how the block delivers it and how it is laid out.

Units
-----

================================  ==============  ======  ==========================================
unit                              module          copies  contents
================================  ==============  ======  ==========================================
APB slave and descriptors         smi_apb_regs    1       pclk domain registers, status, interrupt
clock crossing                    smi_cdc         1       start and completion handshakes, capture
address generator                 smi_agu         6       loop counters, running addresses, index
request window                    smi_window      6       four entries in age order
scheduler                         smi_scheduler   1       stream pick, age pick, grant, age matrix
bank                              smi_bank        8       grant mux, SRAM, read register, tag
response crossbar                 smi_resp_xbar   1       8-to-4 word select and its register
reorder buffer                    smi_rob         4       ROB_ENTRIES words, read port register
write port                        smi_write_port  2       two-entry input buffer
DMA line port                     smi_dma         1       two request and two response lines
macro wrapper                     smi_sram        8       ``fakeram_256x64``, chip enable gating
clock gate                        smi_clock_gate  106     ``ICGx1_ASAP7_75t_L``, at 16 entries
synchronizer                      smi_sync                two stages, no reset, one per crossing
reset synchronizer                smi_reset_sync  2       two stages, bypassed in test mode
================================  ==============  ======  ==========================================

Streams 0 to 3 are read streams and streams 4 and 5 are write streams. The
parameter ``ROB_ENTRIES`` sets the depth of each reorder buffer. It was planned
at 16, may be set from 12 to 24 after the first synthesis, and is 12 (see
Sizes and margins). The ``CONFIG`` register reports the value.

Addressing and banking
----------------------

The scratchpad holds 2048 words of 64 bits (16 KB). Word address ``A[10:0]``
selects bank ``A[2:0]`` and row ``A[10:3]``, so consecutive words fall in
consecutive banks and a unit-stride stream visits every bank in turn. Row r of
all eight banks forms DMA line r, and bank b carries line bits
``[64b+63:64b]``. Each bank is one ``fakeram_256x64`` macro (256 rows of 64
bits) behind the wrapper ``smi_sram``.

The organisation of narrow 64-bit banks grouped into a wide 512-bit line
follows *HEMAIA: A 16 nm Heterogeneous Multi-Accelerator SoC with
Accelerator-Centric Execution*, Section II, where 64-bit banks form 512-bit
super-banks behind a narrow and wide interconnect. The two access widths on one
set of banks follow *Multi-Partner Project: CeCaS Accelerator Design for
Efficient Supercomputing in Automotive Systems*, Section II-B, in which a
column scratchpad is read either one column at a time or across all columns in
parallel. Here the streams use the narrow path and the DMA uses the parallel
one.

Address generation
------------------

Each stream engine (``smi_agu``) is a four-level nested affine address
generator, after the N-dimensional affine streamers of the HEMAIA paper,
Section II. Its descriptor holds a base word address and, for each level, a
16-bit count and a signed 16-bit stride in words (level 0 is innermost). The
address of iteration (i3, i2, i1, i0) is

   ``(BASE + i3*STRIDE3 + i2*STRIDE2 + i1*STRIDE1 + i0*STRIDE0 + X) mod 2048``

where X is 0 for an affine stream. The engine keeps a running address for each
level and adds one stride per step, so it needs no multiplier. Because every
address is taken modulo 2048, only the low 11 bits of each stride matter inside
the core. The engine produces at most one address per cycle and writes it into
its window when the window has a free entry and, for a read stream, its reorder
buffer has a free slot. A write stream also needs a word from its write port,
which travels with the address into the window. The last address of a read
stream carries the flag that becomes ``rd<i>_last``.

Indirect mode
~~~~~~~~~~~~~

In indirect mode (``CTRL.INDIRECT`` set) the consumer adds, to its k-th
address, bits [10:0] of the k-th word that its source read stream returns. The
source's reorder buffer head feeds the consumer's engine instead of the
source's read port, whose ``rd<i>_valid`` stays low. The consumer writes an
entry into its window only once the matching index word has arrived, so its
window holds complete addresses only.

Starting the consumer also starts its source, in the same crossing event. The
source then runs its own ``BASE`` and strides with the consumer's four counts,
so both streams have the same length and end together. The pclk side refuses
the start unless the source is another read stream that is affine, idle and not
claimed by another consumer. The full list is in *Brenta-SMI interface*,
section Refusal rules. While it serves, the source reads BUSY and CLAIMED and
its own start is refused. Only the consumer sets DONE.

The rule exists because a source started on its own sends its first words to
its own port before the consumer starts. The consumer then takes wrong offsets
and never completes.

Request windows
---------------

Each stream has a window (``smi_window``) of four entries. An entry is
written once, when the address generator hands over a request, and is freed
when it is granted. An entry granted at an edge can take a new request from
the next edge on. The entries keep their slots, and their order inside the
stream comes from the scheduler's age matrix, so a free slot is refilled
without moving the others and each entry's clock gate opens only at enqueue.
A read entry holds its address, its row and its reorder buffer slot. A write
entry holds its address and its data.

At enqueue the scheduler records, for the new entry and every entry present,
whether one is older than the other and whether they wait for the same bank.
These bits are registered, so the pick rules below start from flops.

Writes of one stream to one address must be performed in stream order. A
dependency bit that makes a write entry eligible only when no older entry of
its window holds the same address would give that order, but the pick rule
already gives it, so the bit is not built. Two entries of one stream with the
same address wait for the same bank. Whenever the older one is blocked by an
entry of another stream, the younger one is blocked by the same entry, and
when neither is blocked the older one is picked first. The younger entry is
therefore never offered while the older one waits. The reference model and
the grant model check this with the dependency bit removed, and the
testbench's stride-0 runs check the outcome at the ports. Every entry is
eligible as soon as it is written.

Scheduler
---------

The scheduler (``smi_scheduler``) decides every grant in the cycle in which it
drives the SRAM pins. There is no register between the grant and the macro.
In each cycle it performs four steps.

#. Every stream offers one entry. It offers its oldest entry that no older
   entry of another stream waits for in the same bank. If every entry is
   blocked in this way, it offers its oldest entry.
#. The bank of each offered entry is decoded from ``A[2:0]``.
#. Each bank grants the oldest stream that offers it an entry.
#. The DMA request at the head of its buffer wins instead when it is older than
   every offered stream request and a response buffer entry is free, for a
   write as well as a read. It then takes row r of all eight banks, and every
   stream grant of the cycle is cancelled.

The offers and the pairwise contests between them depend only on the windows
and the age matrix, so the scheduler decides them one cycle ahead, from the
next state of those tables, and holds them in flops. In the grant cycle only
the contest results, the DMA cancel and the bank decode remain in front of
the grant mux.

A stream whose oldest entry loses keeps offering it. Two unit-stride streams
that collide therefore fall one bank apart and both run at full rate from then
on. The blocking bits count only window entries of other streams, never the
DMA request.

Age order
~~~~~~~~~

Age is one order over the 24 window entries and the DMA request at the head of
its buffer. It is held as an age matrix that is updated when an entry is
written. A DMA request takes its place in the order when it reaches the head
of its buffer. Entries that are written in the same cycle are ordered by index,
stream 0 oldest, then stream 5, then the DMA request. A new entry is younger
than every entry already present, so nothing can become older than an entry
after it has been written.

Starvation bound
~~~~~~~~~~~~~~~~

Let W be the window depth (4), S the number of streams (6) and D the depth of
the DMA request buffer (2). Take the edge that writes a stream entry X into its
window as edge 0. X is granted at or before edge

   ``T_stream = W*S + 1 = 25``

and a DMA request is granted within ``D*(W*S + 1) = 50`` cycles of entering
the DMA request buffer, counting only cycles in which a response entry is
free. The argument has three steps.

#. The globally oldest stream entry E is never blocked. It is the oldest entry
   of its own window, so it is eligible, and no older entry of another stream
   exists to block it. Its stream therefore offers E. No offered entry is older
   at E's bank, so E wins that bank unless the DMA takes every bank. The DMA can
   win only when its request is older than every offered request, which means
   it is the globally oldest entry. In every cycle, therefore, either the
   globally oldest entry or the globally oldest stream entry is served.
#. When X is written, the entries older than X are at most the other
   ``W*S - 1`` window entries and one DMA request. Entries written later are
   younger. So at most ``W*S`` entries are older than X, and their number never
   grows.
#. In each cycle in which X is not granted, the entry served under step 1 is
   older than X, so the number of older entries falls by at least one. After
   ``W*S`` such cycles X is the oldest stream entry and is granted in the next
   cycle, at edge ``W*S + 1`` at the latest.

A DMA request at the head of its buffer has at most ``W*S`` older window
entries and is granted within ``W*S + 1`` cycles by the same argument. The
request behind it waits for the head first, which gives ``D*(W*S + 1)`` cycles.

A read word is then loaded into its read port register four edges after its
grant. Its older words in the same stream were written into the window at
least one cycle earlier and are bound by the same rule, so with ``rd<i>_ready``
held high every read word reaches its port register within
``W*S + 5 = 29`` edges of entering its window. The protocol model checks the
bound at its own size, where it is ``2*2 + 1 = 5`` edges.

Pipeline and latency
--------------------

A read takes five edges from the edge that writes it into the window to the
edge that loads the read port register. The limit is six.

====  =====================================================================
edge  event
====  =====================================================================
0     the address generator writes the request into the window
1     the grant drives the SRAM pins, and the SRAM captures the address
2     the bank read register captures ``rd_out``, and the tag moves with it
3     the response crossbar register captures the word beside its ROB
4     the ROB entry is written
5     the ROB head loads the read port register
====  =====================================================================

A write is done at edge 1, when the SRAM captures address, data and write
enable. A DMA read line is captured by the eight bank read registers at edge 2
and written into the DMA response buffer at edge 3. A DMA write's response
enters the response buffer at edge 3 as well, through two flops that delay its
grant, so that responses keep request order without a tag.

The macro reads before it writes, and its model drives unknown data after a
cycle without chip enable. A bank read register therefore loads only when its
tag says that a read was granted at the previous edge. The kit's Verilog model
of ``fakeram_256x64`` ORs each write into the old word, so every simulation
uses the project's own model of the macro. It has the same pins and timing
behaviour with a plain overwrite, and the sign-off configuration names it as
the macro's model.

Crossbars
---------

The request crossbar is the grant mux in each bank (``smi_bank``). It selects
address, write enable and data from one of seven requesters, the six streams
and the DMA, and drives the macro pins directly. For a DMA grant the bank takes
the DMA row and its own 64-bit slice of the DMA line.

The response crossbar (``smi_resp_xbar``) delivers each bank read register to
the read stream named in its tag. A stream is granted at most one bank per
cycle, so each read stream selects one of eight words with a one-hot select.
The crossbar register for each read stream sits beside that stream's ROB.

Reorder buffers
---------------

Each read stream has a reorder buffer (``smi_rob``) of ``ROB_ENTRIES`` entries
in flops. An entry holds the 64-bit word and the last flag. Slots are allocated
in stream order when an entry is written into the window, and the slot number
travels with the request as its tag. The address generator stalls when no slot
is free. The number of reads in flight for a stream can therefore never exceed
its slots, and a granted read always has a slot waiting for its word, so the
scheduler never has to check the ROB. The ROB head loads the read port register
when the head is filled and the register is empty or being taken. A slot is
freed when its word leaves the head. A slot freed at an edge can be allocated
from the next edge on.

Conflicts hold words back, so more entries keep the streams moving under
random indirect traffic. The reference model predicts throughput at 12, 16 and
24 entries.

Write ports
-----------

Each write port (``smi_write_port``) has a two-entry input buffer. It takes a
word when ``wr<i>_valid`` and ``wr<i>_ready`` are high, and the stream's
engine takes the word with its next address. ``wr<i>_ready`` is low while the
stream is idle and after the stream has taken its last word, so the port takes
exactly the stream's length.

A write stream ends in the cycle after its last window entry is granted, not
at the grant of the entry that carries the last address. Writes to different
banks can be granted out of order, so the entry with the last address need
not be the last write performed.

DMA line port
-------------

The DMA port (``smi_dma``) has a two-entry request buffer and a two-entry
response buffer, each entry a full line. Only the head of the request buffer
competes for the banks, so requests are performed in order and a read after a
write of the same row returns the written line. Every request reserves a
response entry when it is granted, and responses leave in request order. A
read's response carries its line. A write's response leaves the entry's line
as it was, because the DMA ignores its data, so only the valid bit and the
pointers move for it. A response entry freed when its response is taken can be
reserved from the next edge on, and the request behind the head takes its
place in the age order at the edge that grants the head. A DMA grant takes all eight banks in one cycle, so a
line read sees each stream write wholly before or wholly after it.

The write response is the DMA's only sign that a line has reached the banks.
Only the head of the request buffer has an age, so nothing orders a stream
behind a write that waits in the second entry. With ``dma_rsp_ready`` low and
both response entries full, a read at the head waits, and the write behind it
waits too. A stream started on that row then reads the old line. The DMA must
therefore wait for the write's response before a stream is started on the
row. A write needs a free response entry to win, because its response enters
the buffer three edges after the grant and cannot wait there.

Registers
---------

Every register, its fields and its reset value are defined in *Brenta-SMI
interface*, section APB registers, and the refusal rules in its section Refusal
rules. The layout is summarised here.

==============  ==========================================  =========================
offset          registers                                   held in
==============  ==========================================  =========================
0x40*s + 0x00   CTRL, BASE, LOOP0 to LOOP3 of stream s      pclk side, copied at start
0x40*s + 0x18   START, STATUS of stream s                   pclk side
0x200           IRQ_ENABLE                                  pclk side
0x204, 0x208    DONE_ALL, BUSY_ALL                          pclk side
0x20C           CONFIG                                      constant
==============  ==========================================  =========================

Clocks and crossings
--------------------

=========  ================================  ==============================
clock      period                            contents
=========  ================================  ==============================
clk_core   1.176 ns (func), 10 ns (shift)    everything but the APB side
pclk       10 ns                             APB slave, descriptors, status
=========  ================================  ==============================

The two clocks are asynchronous, and every crossing uses ``smi_sync`` or is
held stable by a handshake.

==========================  ==============  ============================================
signal                      direction       scheme
==========================  ==============  ============================================
start request, per stream   pclk to core    toggle, two-stage synchronizer
descriptor fields           pclk to core    captured on the synchronized start event
completion, per stream      core to pclk    toggle, two-stage synchronizer
stream active, per stream   core to pclk    level, two-stage synchronizer
core reset                  core to pclk    level, two-stage synchronizer
APB reset                   pclk to core    level, two-stage synchronizer
==========================  ==============  ============================================

The descriptor fields cross without a synchronizer. They are stable when the
core captures them because the pclk side refuses every descriptor write while
the stream reads BUSY, and BUSY is set at the edge that accepts the start. BUSY
reads true while the request and completion toggles differ or the synchronized
active level is set, so a START of a stream that the core still runs is
refused, also after an APB reset. The core also holds a start for a stream
that is still active until that stream ends, and only then captures the
descriptor. Because such a START is refused, this hold cannot be reached, and
it is kept only as a second guard.

Synchronizer stages carry no reset, so a synchronized level stays true through
a reset of the receiving side. Without this, an APB reset would clear the
active level and let a start enter a stream that is still running.

Resets
------

Each reset input passes a two-stage reset synchronizer (``smi_reset_sync``) in
its own domain, bypassed when ``test_mode`` is high. Every flop whose state
matters has a synchronous reset. Every clock gate's enable includes its
domain's reset, so gated registers see clock edges for as long as the reset
lasts. Without that, a DMA response entry behind a closed gate would keep its
valid bit through a core reset and show a stale line afterwards.

Each domain's reset is also sent to the other side through a synchronizer.
Both sides clear their halves of every handshake, and neither reads the other's
toggles until the other side has seen the reset and answered, so the toggles
are equal again before either side reads them. A short core reset can
otherwise leave a request toggle set against a cleared core copy, and the core
would restart a finished stream.

The hold on each side is released only by an answer of the right phase. Each
hold carries a phase bit, the other side echoes it, and a reset that arrives
while a hold is still unanswered keeps the same phase. Without the phase bit,
an answer left over from an earlier reset can release a later hold, and a
start that the APB side has reported as ABORTED still runs. The protocol
model found this with two core resets in a row and a START between them.

Each answer flop is cleared by its own domain's reset, so that both holds start
from known values. A cleared answer can then release the other side's hold of
phase 0 before that side has answered. The core's hold may end so, because the
APB reset that clears the answer raises the APB hold at the same edge and the
core stays quiet behind it. The APB hold ends only once every request toggle
reads 0. The core then sees the toggles cleared before it sees the hold end,
even when a core reset's cleared answer matches the phase early.

Each signal of a handshake passes its own synchronizer, and any of them can
resolve one receiving edge later than the others, so neither side may rely on
the order in which the other side's changes arrive. From pclk to the core the
order holds by timing. The pclk side changes its request toggles at least one
pclk period after its hold and before its answer, and the core sees each change
within three of its own cycles. From the core to pclk the changes are only one
clk_core cycle apart, so the design does not depend on their order:

* The core keeps its acknowledge toggles through a core reset until pclk has
  answered the hold, and clears them as it releases the hold.
* After either hold, the pclk side takes no completion and accepts no START
  until it has seen every acknowledge toggle at 0.

Without the first rule, a core reset during the second start of a stream
(request 0, acknowledge 1) clears the acknowledge, which can reach pclk ahead
of the hold and set DONE for a stream that was cut short. Without the second,
a toggle still on its way when the hold ends reads as the end of the next
start.

Core reset alone
   The core clears every stream, window, ROB, the scheduler and the DMA
   buffers. The SRAM contents are kept. While the reset lasts, every compute
   and DMA port holds valid and ready low. Once the pclk side has seen the
   reset, it reads every stream as idle and refuses a start with ``PSLVERR``.
   From that same pclk edge, every start whose end the pclk side has not seen
   reads as ABORTED, whether the core had taken it or not, and raises ``irq``
   if enabled. STATUS, DONE_ALL and ``irq`` take the crossing's abort event
   for the edge before the ABORTED flop holds it. The
   pclk side cannot tell reliably whether the core had taken a start, because
   a stream cut short a few clk_core cycles after its take may never show as
   active through the synchronizer. The ports accept transfers again in the
   first cycle after the synchronized reset ends.

APB reset alone
   The pclk side clears the descriptors and status, and the APB port accepts
   nothing while the reset lasts (``pready`` low). A running stream goes on to
   its end without reporting completion. The synchronized active level keeps
   BUSY true until it ends, so writes to its descriptor and a new start of it
   are refused until then.

Scan and clock gating
---------------------

Scan is full. There are 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``.
Chain 15 holds the pclk domain and chains 0 to 14 hold the clk_core domain, so
no chain mixes clock domains and no lockup latch is needed. No chain ends on a
synchronizer's first stage. The scan flop is ``SDFHx1_ASAP7_75t_L``, which has
only an inverting output, so every stage inverts the shifted data. A chain of
odd length returns the pattern inverted, and the shift test must expect it.

Clock gates are ``ICGx1_ASAP7_75t_L`` cells behind ``smi_clock_gate``, with the
test enable tied to ``scan_en`` so that every flop shifts. One gate serves each
ROB entry, each window entry, each stream's core descriptor copy, each DMA
buffer entry and each bank read register. That is 106 gates at 16 ROB entries
and 138 at 24. The bank wrapper holds chip enable low while ``scan_en`` is
high, so shifting never reads or writes a macro.

======  ============  ====================  ==================================
mode    clocks        scan_en, test_mode    use
======  ============  ====================  ==================================
func    functional    low                   normal operation
shift   10 ns both    high                  scan shift at 100 MHz
======  ============  ====================  ==================================

In func, ``scan_in`` and ``scan_out`` carry no data, and their paths are cut by
an exception whose reason is written beside it in the constraints.

Floorplan
---------

The floorplan follows the data flow. The macros form one row across the die.
The DMA buffers sit below it, next to the DMA pins on the south edge. The
scheduler, windows and response crossbar sit just above it, and the address
generators, ROBs and write buffers fill the north band under the compute pins.

::

    north: rd0 rd1 wr0 | clk_core rst_core_n | wr1 rd2 rd3
    +------+---------------------------------------------+
    | APB  | AGUs, ROBs under rd pins, wr buffers        |
    | regs |                                             | east:
    | CDC  | windows    scheduler    response crossbar   | scan
    |------+---------------------------------------------|
    | B0 ch B1  B2 ch B3  B4 ch B5  B6 ch B7  (macro row) |
    |------+---------------------------------------------|
    | keep-| DMA request and response buffers            |
    | out  |                                             |
    +------+---------------------------------------------+
    south: DMA line pins, grouped by bank, east of the keep-out

Outline and keep-out
~~~~~~~~~~~~~~~~~~~~

The die is a rectangle with width to height 1.3 to 1. Utilization is the area
of standard cells and macros over the core area less the keep-out, measured by
the project's own script, and it starts at 52%. Padding sites are not counted.
The keep-out is a square at the south-west corner with a side of one fifth of
the die height. It is reserved for the tile's process and thermal monitor. It
has a hard placement blockage and routing blockages on M1 to M5, and no pin
lies on its edges below M6.

Macro row
~~~~~~~~~

Each ``fakeram_256x64`` is 16.72 um wide and 42 um tall, with every signal pin
on its west edge on M4. The macros are placed in four pairs. In each pair the
left macro is mirrored about the vertical axis, so both pin edges face a common
channel 8 um wide. The pin-less backs of neighbouring pairs abut. The row is
therefore ``8*16.72 + 4*8 = 165.8`` um wide. It is centred across the die, with
its bottom edge 2 um above the keep-out's top edge. Banks 0 to 7 are placed
west to east. Each channel holds both banks' grant muxes, tag stages and read
registers beside their pins. Signals cross the row over the macros on M5 to M7
and drop into the channels, because the macros block only M1 to M4.

Regions and pins
~~~~~~~~~~~~~~~~

Placement starts from fences that follow the read-return path. Each bank's read
register feeds both the DMA response entries to the south and the response
crossbar to the north, so it stays in its channel with the rest of the bank's
logic. The crossbar is fenced in a band about 6 um deep along the north side of
the macro row, across the row's width, at about 30% density. Each bank's read
word leaves its channel northwards into that band, the select terms of every
bank lie side by side in it, and each stream's word is gathered along the band
and registered on its way to the ROB. Each ROB, with its port register, is
fenced against the north edge under its own read pins at about 50% density.
The rd0 and rd1 ROBs share the span between the APB strip and the end of the
rd1 pins, and the rd2 and rd3 ROBs sit under their own pins. The APB registers
are fenced in a strip along the west edge, beside and above the macro row, next
to the APB pins. The address generators, windows, scheduler, write buffers and
synchronizers are placed freely between these fences, and the DMA buffers fill
the band below the row. The scripts find macros, units and ports by query and
derive every fence from the row, the keep-out and the pin spans, so a change of
outline moves everything with it.

The fences replaced a placement in which the crossbar had gathered as one
cluster below the row, at the south mouth of the channel between banks 4 and 5,
so that every read word went south out of its channel and back north across the
row. That cluster was where detailed routing left most of its markers
(*Routing closure runs*).

=====  ======  ==========================================================
edge   pins    order
=====  ======  ==========================================================
north  402     rd0, rd1, wr0, then clk_core (M7) and rst_core_n at the
               middle, then wr1, rd2, rd3, from west to east
south  1037    DMA line, grouped by bank, each group as near its bank as
               the keep-out allows
west   84      APB and pclk, above the keep-out
east   34      scan_en, test_mode, scan chains
=====  ======  ==========================================================

The north order puts two ROBs and one write buffer in each half of the die. With
all four read ports in the west half, that half would hold every ROB at 45% to
60% density on flops alone.

Power grid
----------

Rails run on M1 and M2. Vertical M5 straps join the rails and cross the macros'
horizontal M4 power pins, which connects the macros without rings. M8
(horizontal) and M9 (vertical) carry only power, and the block's supply pins
are on M9. The via stacks from M5 to M8 stand between the reserved M6 and M7
tracks. The rails and the M5 straps stop at the keep-out, and the M8 and M9
straps cross it.

The limit is 3% static drop on each rail, which is 21 mV at the typical corner
(0.7 V). The macros are the largest local load. The kit's SRAM Liberty charges
1.345 pJ on each clock edge, which is
``2 * 1.345 pJ * 850 MHz = 2.29 mW`` per macro while the clock runs. That is
more than the 1.5 mW per macro assumed at full access, so no power is added to
the macros. The power and drop figures are conservative by about 0.8 mW per
macro.

Clock tree
----------

The ``clk_core`` pin is on M7 at the middle of the north edge. Clock tree
synthesis builds the whole tree, so the gated branches are balanced, with its
wire model on M6 and M7. The SRAM clock pins are moved from the macro tree to
the register tree, so that each macro is balanced with the registers that
launch its grant and capture its read word. A clock net is a trunk when one of
its loads is a clock buffer, or a clock gate whose output net is a trunk. The
tree's dummy loads do not count. Before global routing, every trunk net gets
the layer range M6 to M7, and pclk is routed the same way. Clock nets carry no
spacing rule, because M6 and M7 are lightly used and a double-spacing rule made
global routing drop it net by net over many congestion rounds. Leaf clusters
hold at most 12 sinks within 20 um, since the leaf nets route on M2 to M5. No
clock buffer is placed in the keep-out or over a macro.

The skew limit is 80 ps over clk_core's registers and macro clock pins. The
project's own script measures it after clock tree synthesis and after routing.

Manufacturability rules
-----------------------

The chip's manufacturability rules apply to every tile.

* Clock trunks, from the root to the last buffer level above the leaf buffers,
  are routed on M6 and M7 only.
* Every cell with five or more signal pins has one site of padding on each
  side. ``SDFHx1`` has five signal pins, so every scan flop is padded.
* Every fifth M6 and M7 track is reserved for the chip's global nets and holds
  no block shape.

A script derives the project's platform from the installed ASAP7 kit at build
time, under the build folder. It keeps the kit's LEF and Liberty files as they
are, so the kit's sign-off decks still apply. It removes every track k of M6
and M7 with k divisible by five from the routing grid and blocks it, counting
from the kit's track offset at the die origin. Both layers have a 64 nm pitch
in their routing direction, so one track in every 320 nm is reserved. It also
lists every cell with five or more signal pins for padding, and the padding
holds in every placement and legalization step.

The rule script reads the routed database and reports every violation of the
trunk layers, the padding (no cell with signal pins within one site) and the
reserved tracks. It must report zero. It is also run once on a database that
breaks each rule and must fail there.

Sizes and margins
-----------------

The figures in this section are estimates made before synthesis. The measured
ones are recorded with the runs.

Flops at 16 ROB entries
~~~~~~~~~~~~~~~~~~~~~~~

======================================  ======  ========================================
part                                    flops   basis
======================================  ======  ========================================
ROBs                                    4,200   4 x 16 x 65, plus pointers
DMA buffers                             2,070   2 x 522 request, 2 x 513 response
descriptors, both domains               1,650   6 x 142 pclk, 6 x 122 core, status
windows, age matrix, tags               1,350   write windows hold their data
address generators                      650     6 x (4 counters + 4 running addresses)
bank, crossbar and port registers       1,300   8 x 64 bank, 4 x 64 crossbar, ports
total                                   11,200
======================================  ======  ========================================

The core copy of a descriptor keeps strides modulo 2048, which is why it is
smaller than the pclk copy. Each step of four ROB entries adds 1,040 flops and
moves about 1,400 cells.

Cells and area
~~~~~~~~~~~~~~

Synthesis and repair are expected to add about 25,000 logic cells and 10,000
buffers, which gives about 47,000 cells. The cells are counted at the first
synthesis, and ``ROB_ENTRIES`` is then set between 12 and 24 to come nearest to
50,000 cells. The planned size is changed only if the count is still off with
the parameter at a bound.

The first synthesis counted 51,191 cells at 12 entries, 54,840 at 16 and
61,966 at 24, so each step of four entries moves about 3,600 cells, not
1,400. Every entry adds a 64-bit word with its clock gate, a wider write
decode and a wider head multiplexer in each of the four ROBs. ``ROB_ENTRIES``
is therefore 12. The reference model and the testbench both meet every
throughput target at 12 entries, so the cell count decides. Synthesis at 12
entries gives 7,060 um2 of standard cells, 7,860 um2 with scan flops, and the
flow sizes the die from that measured area to 188.8 um by 145.3 um (keep-out
side 29.1 um) at 52.0%.

The scan flops take about 4,100 um2 (``SDFHx1`` is 1.35 um by 0.27 um). The
logic and buffers take about 3,300 um2 at an average of 6.5 sites, because the
platform bars the weakest (xp) cells. That makes 7,400 um2 of standard cells at
16 entries and 8,200 um2 at 24. The eight macros take ``8 * 16.72 * 42 =
5,618`` um2.

Outline
~~~~~~~

With height H, the die is 1.3H wide and the keep-out takes ``(H/5)^2``, so the
area available is ``1.3H^2 - 0.04H^2 = 1.26H^2``. The sizes below take the core
as the whole die.

=====================  =============  =============
figure                 16 entries     24 entries
=====================  =============  =============
cells and macros       13,018 um2     13,818 um2
area at 52%            25,035 um2     26,573 um2
die (W x H)            183 x 141 um   189 x 145 um
keep-out side          28.2 um        29.0 um
macro row (y)          30.2 to 72.2   31.0 to 73.0
north band height      68.8 um        72.2 um
=====================  =============  =============

The outline is fixed at RTL freeze from the measured area.

Grant path
~~~~~~~~~~

The grant is the one path that pipelining cannot absorb. It runs from the
window and age registers through stream pick, bank decode, the pairwise age
select, the per-bank AND over six rivals, the DMA cancel and the 7-to-1 grant
mux to the SRAM pins.

=============================================  =========
term                                           ps
=============================================  =========
period                                         1176
setup uncertainty                              -35
SRAM setup, 50 ps with 10% derate              -55
scan flop clock-to-QN at SS with OCV           -77
clock skew                                     -80
available for logic and wire                   929
logic in LVT at SS with OCV                    about 580
wire to the farthest channel, with repeaters   about 350
=============================================  =========

The wire share covers about 90 um from the scheduler to the farthest channel.
The scheduler therefore sits at the middle of the row, and its select lines are
buffered as a tree toward the channels. SLVT cells are kept to this path and
stay below 25% of all cells. The ROB head mux, the response crossbar and the
port paths have more slack, because each starts and ends at a register beside
its pins.

Pins
~~~~

======  =====================================================  =====
edge    count                                                  pins
======  =====================================================  =====
north   4 x (1 + 1 + 64 + 1) + 2 x (1 + 1 + 64) + 2            402
south   3 + 8 + 512 + 2 + 512                                  1037
west    5 + 12 + 32 + 32 + 3                                   84
east    2 + 16 + 16                                            34
======  =====================================================  =====

Targets
-------

================================  ============================================
target                            value
================================  ============================================
clk_core                          850 MHz at SS, 0.63 V, 100 C, 5% OCV
hold                              met at FF as well
pclk                              100 MHz, asynchronous to clk_core
uncertainty                       setup 35 ps, hold 8 ps
clk_core skew                     80 ps
modes                             func, and shift at 100 MHz
SLVT share                        25% of cells at most
static IR drop                    3% per rail
signal layers                     M1 to M7, with M8 and M9 for power only
outline                           1.3 to 1, 52% starting utilization
``words_per_cycle_unit``          6.0
``words_per_cycle_indirect``      3.5 or more
``read_latency_cycles``           6 or fewer
manufacturability rule script     zero violations
================================  ============================================

The port budgets are listed in *Brenta-SMI integration guide*, section Port
budgets.

Verification
------------

Throughput is the number of words moved between the banks and the six streams
per cycle, index words included. It is measured over 2,000 cycles that start
100 cycles after the last stream's first grant, with the compute ports always
ready and valid, so that start-up collisions stay outside the window. The
testbench's workload run prints each figure as a line ``FIGURE name value``.

============================  =========================================================
figure                        workload
============================  =========================================================
``words_per_cycle_unit``      six affine streams of stride 1, started by six APB writes
``words_per_cycle_indirect``  rd0 indexes rd1, rd2 indexes wr0, rd3 indexes wr1,
                              offsets uniform over 2048 words
``read_latency_cycles``       one read stream alone in an empty block
============================  =========================================================

The Python reference model predicts all three figures before the RTL exists.
It must reach 6.0 on unit stride for every base bank and every skew of one or
two cycles between the starts. Its predictions at 12, 16 and 24 ROB entries
decide ``ROB_ENTRIES`` together with the cell count.

The testbench is written from this document and *Brenta-SMI interface*,
independently of the RTL. It checks every word against its own
shadow of the scratchpad. Its runs cover:

* both throughput workloads and the latency run
* each reset alone in mid-traffic, a short pulse of each, and an access in the
  first cycle after each reset ends
* a start during the other domain's reset
* DMA traffic against streams, and DMA back-pressure held across a core reset
  with both response entries full
* a DMA write held behind a read with both response entries full, and a read
  stream on its row started before and after the write's response
* back-pressure on every port
* a write stream with repeated addresses (stride 0), and DMA writes to rows
  never written
* every refused start and descriptor write
* every indirect source, with the read ports held ready
* a read and a write of one word that reach their bank in the order that the
  scheduler's age rules give, once behind an offer that a DMA grant cancelled
  and once with every entry of the writing stream blocked

The workload run also gives the switching activity for power. A four-state
simulation checks that no control output is unknown after reset, and a scan
shift simulation runs through every chain. A separate crossing testbench
(``make test-crossing``) drives the APB side and the crossing alone, delays
every set of synchronized signals by one receiving edge over a range of reset
phases, and checks the status, the takes and the interrupt after each reset of
either domain.

Two Murphi models check the protocol ahead of the RTL. The message model covers
the scheduler, windows, ROB and DMA with two streams, two banks, windows of two
entries and ROBs of two. The pipeline model steps the grant pipeline cycle by
cycle. Between them they check ownership, data, order, deadlock, the starvation
bound, the start of an indirect pair and a reset of either domain during a
handshake. Each model is kept to the smallest size at which requests collide.

Estimates
---------

The SRAM view is abstract, and its Liberty has a single typical-only
characterization that is used at every corner. Every figure that rests on it
is an estimate. This covers the SRAM setup and clock-to-output times in the
grant and read paths, the macro power and therefore the IR drop, and any timing
at the SS or FF corner through a macro pin.
