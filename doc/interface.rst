Brenta-SMI interface
====================

Brenta-SMI connects one compute array and the tile DMA to a 16 KB scratchpad.
You program up to six streams over APB, start them, and then move words through
four read ports and two write ports while the DMA moves whole lines through its
own port. This page gives everything that you can see at the ports and in the
registers. The block's internal organisation is in *Brenta-SMI
specification*.

Conventions
-----------

* Every handshake is valid/ready. A transfer happens on a rising edge of the
  port's clock at which both valid and ready are high. Valid never waits for
  ready. Once valid is high, it stays high with its data until the transfer.
* A *word* is 64 bits. A *line* is 512 bits, the eight words of one row.
* Word address ``A[10:0]`` selects bank ``A[2:0]`` and row ``A[10:3]``. Line
  bits ``[64b+63:64b]`` are bank b's word of the row, so the word at address
  ``8r+b`` is bits ``[64b+63:64b]`` of line r.
* Cycle counts are in clk_core cycles unless the text says pclk.
* Streams are numbered 0 to 5. Streams 0 to 3 are read streams and drive ports
  ``rd0`` to ``rd3``. Streams 4 and 5 are write streams and take ports ``wr0``
  and ``wr1``.

Ports
-----

Compute array, clk_core domain:

======================  =====  =====  ====================================================
port                    dir    width  meaning
======================  =====  =====  ====================================================
``rd<i>_valid``         out    1      read stream i has a word for the array
``rd<i>_ready``         in     1      the array takes the word
``rd<i>_data``          out    64     the word, in stream order
``rd<i>_last``          out    1      high with the stream's last word
``wr<i>_valid``         in     1      the array offers a word for write stream 4+i
``wr<i>_ready``         out    1      the block takes the word
``wr<i>_data``          in     64     the word, in stream order
======================  =====  =====  ====================================================

DMA line port, clk_core domain:

======================  =====  =====  ====================================================
port                    dir    width  meaning
======================  =====  =====  ====================================================
``dma_req_valid``       in     1      a line request is offered
``dma_req_ready``       out    1      the block takes the request
``dma_req_write``       in     1      1 writes the line, 0 reads it
``dma_req_row``         in     8      row r of the request
``dma_req_data``        in     512    the line to write (ignored for a read)
``dma_rsp_valid``       out    1      a response is returned, one for every request
``dma_rsp_ready``       in     1      the DMA takes the response
``dma_rsp_data``        out    512    the line of a read (ignore it for a write)
======================  =====  =====  ====================================================

APB3, pclk domain:

======================  =====  =====  ====================================================
port                    dir    width  meaning
======================  =====  =====  ====================================================
``pclk``                in     1      APB clock, asynchronous to clk_core
``presetn``             in     1      APB reset, active low
``psel``                in     1      select
``penable``             in     1      access phase
``pwrite``              in     1      1 for a write
``paddr``               in     12     byte address; bits [1:0] are ignored
``pwdata``              in     32     write data
``prdata``              out    32     read data, valid in the access phase
``pready``              out    1      high in every access phase, low during the APB reset
``pslverr``             out    1      the access was refused (see the refusal rules)
``irq``                 out    1      level interrupt, high while any enabled DONE or ABORTED bit is set
======================  =====  =====  ====================================================

Clock, reset and test:

======================  =====  =====  ====================================================
port                    dir    width  meaning
======================  =====  =====  ====================================================
``clk_core``            in     1      core clock, 1.176 ns
``rst_core_n``          in     1      core reset, active low
``scan_en``             in     1      scan shift enable, 0 in functional mode
``test_mode``           in     1      bypasses the reset synchronizers, 0 in functional mode
``scan_in``             in     16     scan chain inputs
``scan_out``            out    16     scan chain outputs
======================  =====  =====  ====================================================

``scan_in`` and ``scan_out`` carry no function. The chains are stitched in the
layout, so ``scan_out`` is constant 0 in the RTL. Chain 15 holds the pclk domain
and chains 0 to 14 hold the clk_core domain. Hold ``scan_en`` and ``test_mode``
low in functional mode.

The clk_core period must be less than one third of the pclk period.

APB registers
-------------

Every register is 32 bits. Bits not listed read as 0 and ignore writes. A
write to a read-only register or field completes without ``pslverr`` and
changes nothing.
``pready`` is high in every access phase outside the APB reset, so every access
takes two pclk cycles. An access to an address that is not listed is refused
with ``pslverr`` and reads 0.

Stream s has a block of eight registers at byte offset ``0x40 * s``
(s = 0 to 5):

======  ========  ======  ===========================================================
offset  name      access  fields
======  ========  ======  ===========================================================
0x00    CTRL      RW      [0] INDIRECT, [5:4] SOURCE (a read stream, 0 to 3)
0x04    BASE      RW      [10:0] base word address
0x08    LOOP0     RW      [15:0] COUNT, [31:16] STRIDE (level 0, innermost)
0x0C    LOOP1     RW      as LOOP0, level 1
0x10    LOOP2     RW      as LOOP0, level 2
0x14    LOOP3     RW      as LOOP0, level 3 (outermost)
0x18    START     WO      a write with bit 0 set starts the stream; reads 0
0x1C    STATUS    R/W1C   [0] BUSY (RO), [1] DONE (W1C), [2] ABORTED (W1C),
                          [3] CLAIMED (RO)
======  ========  ======  ===========================================================

Global registers:

======  ==========  ======  =========================================================
offset  name        access  fields
======  ==========  ======  =========================================================
0x200   IRQ_ENABLE  RW      [5:0] one enable for each stream's DONE and ABORTED bits
0x204   DONE_ALL    R/W1C   [5:0] DONE of streams 0 to 5, [13:8] ABORTED of 0 to 5
0x208   BUSY_ALL    RO      [5:0] BUSY of streams 0 to 5, [13:8] CLAIMED of 0 to 5
0x20C   CONFIG      RO      [7:0] ROB_ENTRIES, [11:8] 6 (streams), [15:12] 8 (banks)
======  ==========  ======  =========================================================

Every register resets to 0 on the APB reset. The core reset clears no APB
register, but it does change what BUSY reads (see Resets).

Stream programming
------------------

A stream visits, for i3 from 0 to COUNT3-1, i2 from 0 to COUNT2-1, i1 from 0 to
COUNT1-1 and i0 from 0 to COUNT0-1 (i0 innermost), the word address

   ``(BASE + i3*STRIDE3 + i2*STRIDE2 + i1*STRIDE1 + i0*STRIDE0 + X) mod 2048``

STRIDE is a signed 16-bit count of words. X is 0 for an affine stream. For an
indirect stream (INDIRECT = 1), X is the value of bits [10:0] of the k-th word
that the source stream (SOURCE) reads, for the stream's k-th address. The
stream's length is COUNT0*COUNT1*COUNT2*COUNT3 words.

A read stream returns the words at its addresses on ``rd<i>`` in address order,
with ``rd<i>_last`` on the last word. A write stream writes the k-th word taken
at ``wr<i>`` to its k-th address. The write port takes exactly the stream's
length in words: ``wr<i>_ready`` is low while the stream is idle, and low again
once the stream has taken its last word.

Starting an indirect stream (the consumer) also starts its source in the same
event. The source runs with its own BASE and strides and the consumer's four
counts, so both have the same length. Every word that the source reads goes to
the consumer and none to the source's own port, whose ``rd<i>_valid`` stays low.
The source reads BUSY and CLAIMED until the consumer ends, and its DONE bit is
not set. The consumer sets its DONE bit when it ends.

A stream ends when its last word has been taken at its read port (read
stream), taken by its consumer (source), or written into its bank (write
stream). DONE is then set, and ``irq`` rises if IRQ_ENABLE has the stream's bit.
DONE is set at most four pclk cycles after the stream ends, or five if a
synchronizer resolves an edge late. A START leaves DONE and ABORTED as they
are.

Refusal rules
-------------

A refused write changes nothing and completes with ``pslverr`` high. The APB
side refuses:

1. a write to CTRL, BASE or LOOP0 to LOOP3 of a stream that reads BUSY;
2. a START of a stream that reads BUSY (a source serving a consumer reads BUSY);
3. a START with any COUNT equal to 0;
4. a START of an indirect stream whose SOURCE is the stream itself, is not a
   read stream, reads BUSY, has INDIRECT set, or is claimed by another consumer;
5. a START while the APB side sees the core in reset (see Resets);
6. any access to an address that is not listed.

BUSY reads 1 from the pclk edge that accepts a START until the pclk side has
seen the stream end, and while the stream serves as a source. After an APB
reset it also reads 1 for as long as the core still runs a stream that was
started before the reset. A START is accepted only when the write's bit 0 is
set. A START write with bit 0 clear does nothing and is not refused.

Timing of a start
-----------------

A START write completes at the pclk edge P at which ``psel``, ``penable`` and
``pready`` are high. Counting the clk_core edges strictly after P as 1, 2, 3 and
so on, the core takes the start at edge 3 and a read stream's first request
enters its window at edge 4. A write stream's first request enters its window
at the edge after its write port takes the first word, which is edge 5 at the
earliest because ``wr<i>_ready`` is low until the start is taken. This count
assumes that no clk_core edge falls within a setup time of P, as in
simulation. In silicon the first synchronizer stage can resolve one edge later,
and every later event moves with it. With the banks, the window and the ROB
free, and ``rd<i>_ready`` high, a read stream's first word is loaded into its
read port register at edge 9, so ``rd<i>_valid`` is first seen high after
edge 9. The read latency, from the edge that writes a request into the window
to the edge that loads the read port register, is 5 cycles. The testbench
measures it as (the edge at which ``rd<i>_valid`` rises) minus 4.

A stream that the core still runs reads BUSY, also after an APB reset, so a
START of it is refused under rule 2 and never waits for the stream to end.
Write the descriptor and the START again once BUSY reads 0.

DMA line transfers
------------------

The DMA port holds two requests and two responses. It takes a request while
one of its request entries is free, and it returns exactly one response for
every request, in request order. A read's response carries the line. A
write's response carries no data and is returned once the line is in the
scratchpad. The handshake on ``dma_req`` only tells you that the block holds
the request, and a request is done when its response is taken.

A request is performed only when a response entry is free for it, a write as
well as a read. With ``dma_rsp_ready`` held low, an accepted write can
therefore wait for any time behind earlier requests, and a stream that you
start meanwhile can read the row as it was before the write. A stream whose
START completes after the write's response was taken reads the written line,
except for words that a write stream writes after the DMA write. So wait for
the write's response before you start a stream on the row. A core reset drops
every request and response that the port holds, and a write whose response
you had not taken may or may not have reached the scratchpad.

Throughput
----------

Without contention each stream moves one word per cycle, so six streams with
unit strides and ports that are always ready and valid move 6.0 words per
cycle once the start-up collisions have passed. The block reaches 3.5 or more
words per cycle with random indirect offsets: rd0 indexing rd1, rd2 indexing
wr0 and rd3 indexing wr1. Each index word counts as one word moved, so the
testbench counts two words for each word of a consumer.

Where requests meet
-------------------

+--------------------------------------------------+-----------------------------------------------------+
| case                                             | outcome                                             |
+==================================================+=====================================================+
| one write stream writes one address twice        | the later word stays; writes of one stream to one   |
|                                                  | address are performed in stream order               |
+--------------------------------------------------+-----------------------------------------------------+
| two write streams write one word                 | order free; the word holds one of the two values,   |
|                                                  | never a mix                                         |
+--------------------------------------------------+-----------------------------------------------------+
| a read stream and a write stream on one word     | order free; the read returns the whole old or the   |
|                                                  | whole new word                                      |
+--------------------------------------------------+-----------------------------------------------------+
| a read stream reads one address twice            | both reads return the word as it is at each read    |
+--------------------------------------------------+-----------------------------------------------------+
| DMA line access and a stream access on one row   | order free; the DMA access takes all eight banks    |
|                                                  | in one cycle, so a line read sees each stream write |
|                                                  | wholly before or wholly after it                    |
+--------------------------------------------------+-----------------------------------------------------+
| two DMA requests                                 | performed in request order; a read after a write    |
|                                                  | of the same row returns the written line            |
+--------------------------------------------------+-----------------------------------------------------+
| DMA responses                                    | one for each read and each write, returned in       |
|                                                  | request order                                       |
+--------------------------------------------------+-----------------------------------------------------+
| a stream started after a DMA write's response    | the stream reads the written line, or a later       |
|                                                  | write stream's word                                 |
+--------------------------------------------------+-----------------------------------------------------+
| a stream started before a DMA write's response   | order free; each word is the old or the new one     |
+--------------------------------------------------+-----------------------------------------------------+
| source and consumer of an indirect pair          | the source's k-th word is the consumer's k-th       |
|                                                  | offset; the source's port stays silent              |
+--------------------------------------------------+-----------------------------------------------------+
| a START during the core reset                    | refused (rule 5), or, if accepted before the APB    |
|                                                  | side saw the reset, reported as ABORTED             |
+--------------------------------------------------+-----------------------------------------------------+
| a stream's end and a core reset                  | DONE if the APB side saw the end before the reset,  |
|                                                  | else ABORTED, never both and never neither          |
+--------------------------------------------------+-----------------------------------------------------+
| descriptor writes during the core reset          | accepted unless the stream reads BUSY               |
+--------------------------------------------------+-----------------------------------------------------+
| a W1C clear at the pclk edge that sets its bit,  | the bit stays set                                   |
| or at the next edge for an ABORTED set by a core |                                                     |
| reset                                            |                                                     |
+--------------------------------------------------+-----------------------------------------------------+
| any access during the APB reset                  | not taken: ``pready`` stays low                     |
+--------------------------------------------------+-----------------------------------------------------+

Among streams, the scheduler serves the oldest request first, bank by bank.
Every request is served within a bounded time, which *Brenta-SMI
specification* derives in its section Starvation bound.

Resets
------

Both resets are active low and can be driven without regard to their clock.
Each passes a two-stage reset synchronizer in its own domain and acts
synchronously behind it, so the logic enters reset two edges after the input
falls and leaves it two edges after the input rises. No transfer happens from
the third edge after the input falls to the second edge after it rises. The
third edge after it rises can carry a transfer. This holds for the compute and
DMA ports on clk_core and for the APB port on pclk. Hold a reset low for at
least one full cycle of its own clock. ``test_mode`` high bypasses both
synchronizers.

Core reset (``rst_core_n`` low)
   Every stream, window, ROB, the scheduler and the DMA buffers are cleared.
   The scratchpad contents are kept. While the reset lasts, ``rd<i>_valid``,
   ``wr<i>_ready``, ``dma_req_ready`` and ``dma_rsp_valid`` are low, so no
   transfer is accepted or offered. A line held in the DMA response buffer is
   dropped. The pclk side sees the reset at most three pclk cycles after
   ``rst_core_n`` falls, or four if a synchronizer resolves an edge late. From
   the pclk edge at which it sees the reset, every stream reads idle (BUSY 0,
   CLAIMED 0) and a START is refused. At that same edge every START that the
   pclk side had accepted and whose end it had not yet seen reads ABORTED for
   its stream, in STATUS and DONE_ALL, whether the core had taken it or not,
   and ``irq`` rises if IRQ_ENABLE has the stream's bit. A stream whose end the pclk side had already seen keeps
   DONE. A source serving a consumer sets neither bit, since its consumer
   reports the pair. A stream started before the last APB reset also sets
   neither, because that reset cleared its status. The ports accept transfers
   again in the first cycle after the synchronized reset ends. The APB side
   accepts a START again at most nine pclk cycles after ``rst_core_n`` rises,
   or eleven if synchronizers resolve an edge late.

APB reset (``presetn`` low)
   Every APB register is cleared and ``pready`` is low. A stream already
   running goes on to its end, but neither its DONE nor its ABORTED bit is
   set, even if a core reset cuts it short. A START accepted before the reset
   is taken by the core if its request has crossed, which with the functional
   clocks it always has, and then runs in the same way. For up to eight pclk
   cycles after ``presetn`` rises the APB side also refuses a START, which
   cannot be seen in practice because every COUNT is then 0 (rule 3). BUSY
   reads 1 while the core still reports the stream active, so writes to that
   stream's descriptor and its START are refused (rules 1 and 2) until it
   ends. CLAIMED reads 0 after the reset, and a source that still serves reads
   BUSY only while the core still runs it. Once BUSY reads 0, write the
   descriptor and then the START.

A reset of one domain never disturbs transfers of the other domain's ports
beyond what is listed above.
