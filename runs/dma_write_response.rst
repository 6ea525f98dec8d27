DMA write responses
===================

The DMA port took a line write into its request buffer and answered nothing
once the write reached the banks. Only the head of the request buffer has an
age, so a write in the second entry is ordered against nothing. With
``dma_rsp_ready`` low and both response entries full, a read at the head
waits, and the write behind it waits as long. A DMA that took the request
handshake as the end of the write and then had rd0 started on the row gave
the array the old line. This is finding R16 of the design review.

The fix answers every write on ``dma_rsp``, in request order and after its
grant, with the data ignored. A write now reserves a response entry at its
grant like a read, so the head waits for a free entry either way. Two flops
delay the write grant to the edge at which a read line would reach the
response buffer, which keeps the order without a tag. The port list is
unchanged. The reference model, both Murphi models and the port trace follow
the same rule.

Test
----

The testbench expects one response for every request. The ``dma`` run holds
``dma_rsp_ready`` low, fills both response entries with reads of rows 1 and
2, queues a read of row 3 and has a write of row 5 accepted behind it. rd0 is
then started on row 5 and must read the old line. ``dma_rsp_ready`` is
released, and the run waits at most 112 edges for the write's response.
After it, rd0 is started on row 5 again and must read the new line.

Before the fix (commit 1f74718, the testbench with the RTL unchanged),
``signoff run signoff/brenta_smi.toml --only bench --out
build/signoff/bench_before`` passed none of the 12 runs. Each one first
stopped at the fill of the scratchpad, whose 256 line writes were never
answered:

.. code-block:: text

   ERROR 8597.148 ns, cycle 7310: DMA fence: DMA still busy at the time limit (0 queued, 256 responses due)
   ERROR 8991.108 ns, cycle 7645: no response for the DMA write of row 5 within 112 edges of dma_rsp_ready rising

The second line is the case itself in the ``dma`` run. rd0 started while the
write waited read the old line there as well, as the case says.

After the fix (commit f8416d3), the ``dma`` run shows the write answered
after the three held reads:

.. code-block:: text

   dma: write of row 5 accepted at cycle 717, both response entries full
   dma: rd0 run on row 5 checked against the old line, 191 edges after the write was accepted
   dma: write of row 5 answered after the three held reads
   dma: rd0 run on row 5 after the write's response checked against the new line

Results
-------

======================================  ===================  ===================
check                                   before (51c56f0)     after (f8416d3)
======================================  ===================  ===================
bench runs passed                       12 of 12             12 of 12
bench runs passed with the new case     0 of 12 (1f74718)    12 of 12
``words_per_cycle_unit``                6.000                6.000
``words_per_cycle_indirect``            5.072                5.090
``read_latency_cycles``                 5                    5
coverage, lines                         100% (614 of 614)    100% (620 of 620)
coverage, branches                      99.04% (207 of 209)  99.05% (209 of 211)
mutants, all                            28 of 30 (CI)        28 of 30
mutants, control                        20 of 20 (CI)        20 of 20
======================================  ===================  ===================

The function checks were run as ``signoff run signoff/brenta_smi.toml --only
lock,design,bench,coverage`` and ``--only mutants -j 1``, each with its own
``--out`` folder. The indirect figure moved because the fill of the
scratchpad now waits for its write responses, which shifts the testbench's
random draw of the offsets. The mutant figures before the fix are those of
the CI build of 93430ab. The two survivors after it are the same two
scheduler mutants (an address bit of one ``prior_q`` read in ``offered`` and
one in ``oldest_stay``).

``make -C model model`` passed at commit f8416d3, and each Murphi model failed
as expected with a write that wins without a free response entry (see
*Reference model and Murphi runs*). The flow was not run on this change, so
the two new flops are not timed yet. They load from the DMA grant, which
already fed the request and response pointers beside them.
