Age order cases
===============

With the default draw, the mutants check of sign-off left two of its 30
mutants alive, both in the scheduler (``smi_scheduler``) and both in a read of
the age matrix ``prior_q``. The names of the entries follow the scheduler,
where entry 4s+k is slot k of stream s.

======  ===============  ==========================================================
mutant  logic            change
======  ===============  ==========================================================
24      ``offered``      bit 3 of the row address of one read inverted: whether
                         entry 0 (stream 0, slot 0) blocks entry 13 (stream 3,
                         slot 1) is read from row 8 (stream 2, slot 0)
25      ``oldest_stay``  bit 1 of the row address of one read inverted: whether
                         entry 20 (wr1, slot 0) is older than entry 21 (wr1,
                         slot 1) is read from row 22 (wr1, slot 2)
======  ===============  ==========================================================

Mutant 24 can act only in a cycle in which stream 0's offer from slot 0 is
not granted while stream 3 holds a word in slot 1. Mutant 25 can act only when
every entry of wr1 is blocked, so that wr1 falls back to its oldest entry. With
slot 0 older than slot 1 and slot 2 empty, it then offers both. Either way the
change alters which words a stream offers in a cycle, and in most such cycles
it only moves grants by a cycle or two. The bench's shadow of the
scratchpad accepts a read and a write of one word in either order, as
*Brenta-SMI interface*, section Where requests meet, allows, so no check saw
the difference.

The cases
---------

The contention run now ends with two cases in which a read and a write of one
word meet in a bank. The order in which they are granted follows from the rules
of *Brenta-SMI specification*, sections Scheduler and Age order, and the bench
checks it through the word that the read returns. Each case holds every port,
starts its streams, and lets three DMA reads wait with ``dma_rsp_ready`` low.
Two reads fill the response entries and the third waits at the head of the
request buffer, older than every entry written later. A read stream with its
port held runs ``ROB_ENTRIES`` + 1 words ahead, so at ``ROB_ENTRIES`` 12 its
next word is word 13. The bench then raises the ports and ``dma_rsp_ready`` at
set edges. Edges and cycles below count from one origin for each case, and
cycle n ends at edge n + 1.

In the case *cancelled offer*, rd3 moves from edge 3, rd0 from edge 4, and wr0
and the DMA responses from edge 5. Stream 0's words are all in bank 1. Stream 3's
words 13 to 15 read addresses 554, 553 and 552, in banks 2, 1 and 0, and wr0
writes 552 once.

=====  ==========================================================================
cycle  what the age rules give
=====  ==========================================================================
4      stream 3's word 13 (bank 2) is alone and granted
5      stream 0's word 13 and stream 3's word 14 offer bank 1, stream 0's the
       older. The DMA read is older than both, a response entry is free, so the
       DMA wins and both stream grants are cancelled.
6      stream 0's word 13 wins bank 1. Stream 3's word 14 waits behind it, so
       stream 3 offers word 15, a read of 552 in bank 0 written at edge 6. wr0's
       write of 552 was written at the same edge by a higher stream, so the read
       is older and wins bank 0.
7      wr0 writes 552, and stream 3's word 14 is granted
=====  ==========================================================================

With mutant 24, stream 3 takes word 14 as free in cycle 6 and offers it, so
wr0's write is alone in bank 0 and rd3 returns the new word.

In the case *blocked window*, rd0, rd1 and wr1 move from edge 4, and rd3 and
the DMA responses from edge 6. Stream 0's words are all in bank 1. Stream 1's
words 13 and 14 read addresses 233 and 232, in banks 1 and 0, wr1 writes 801
and then 800, and stream 3's word 13 reads 800.

=====  ==========================================================================
cycle  what the age rules give
=====  ==========================================================================
5      stream 0's word 13, stream 1's word 13 and wr1's first word offer bank 1,
       and stream 0 wins
6      the DMA wins and cancels the offers of stream 1 and wr1. Stream 1's word
       14 and wr1's write of 800 are written in bank 0 at edge 6.
7      stream 1's word 13 is granted in bank 1. wr1's first entry waits behind
       it and its second behind stream 1's word 14, so wr1 offers only its first
       entry, which loses bank 1. Stream 3's read of 800, written at edge 7, is
       alone in bank 0 and is granted.
8      stream 1's word 14 in bank 0, and wr1's first word in bank 1
9      wr1 writes 800
=====  ==========================================================================

With mutant 25, wr1 offers both entries in cycle 7. Its entry for 800 is older
than stream 3's read and holds bank 0, so the write reaches 800 first and rd3
returns the new word.

The reference model follows the same cycles. ``python3 model/smi_model.py``
replays both cases with the same descriptors, port edges and DMA response, and
prints:

.. code-block:: text

   age order, cancelled offer: rd3 granted in cycle 6, the write in cycle 7, rd3 read the old word
   age order, blocked window: rd3 granted in cycle 7, the write in cycle 9, rd3 read the old word

With each mutant applied to a copy of the RTL outside the repository, the
contention run failed with Verilator seeds 1, 2, 3 and 7, each time in its own
case, and it passed on the unchanged RTL with the same seeds. Lines from the
mutants check's logs after the change:

.. code-block:: text

   ERROR 8968.301 ns, cycle 7626: cancelled offer: rd3 word 15 at address 552 is 8469465fc98a6163, the later write's word, expected the old word 174d5abb2c840c9c
   ERROR 9448.301 ns, cycle 8034: blocked window: rd3 word 13 at address 800 is 1882c5ed6e058e8b, the later write's word, expected the old word 4a47d52148dd3c1f

Results
-------

Both columns ran the same RTL with the default draw. The function checks were
run as ``signoff run signoff/brenta_smi.toml --only design,bench,coverage -j 1``
and ``--only mutants -j 1``, each with its own ``--out`` folder, one core each,
beside a long flow run of another checkout. Times are the wall times that
sign-off reports, and the bench time includes its Verilator build.

========================================  =====================  =====================
check                                     before (bbfefab)       after (af73259)
========================================  =====================  =====================
bench runs passed                         12 of 12               12 of 12
mutants, all                              28 of 30               30 of 30
mutants, control                          20 of 20               20 of 20
coverage, lines                           100% (616 of 616)      100% (616 of 616)
coverage, branches                        99.05% (208 of 210)    99.05% (208 of 210)
``words_per_cycle_unit``                  6.000                  6.000
``words_per_cycle_indirect``              5.09                   5.09
``read_latency_cycles``                   5                      5
contention run, simulated time            9 us                   10 us
all 12 runs, simulated time               114 us                 115 us
bench check                               133.5 s                135.0 s
mutants check                             586 s                  468 s
========================================  =====================  =====================

The cases come after the contention run's random rounds, so those rounds draw
the same descriptors as before. The mutants check is shorter because the two
former survivors now stop in the contention run, where before each ran all 12
runs and was then analysed as a survivor. In its logs, the time from the end
of mutant 23's runs to the end of mutant 26's was 153 s before and 34 s after. The gate-level runs were not made, since they need
the flow's netlists. The cases depend on no register that reset leaves
unknown, as the relations they use are all written when their entries enter
the windows.

Each case is built for one slot pattern of the windows and one timing of the
ports, so it covers these two reads of ``prior_q`` and little else of the age
matrix. Another draw can still leave other reads of it alive.
