Clock tree and routing runs
===========================

These runs take the placements of *Placement runs* through the clock tree and
into routing. Only final-12, on the trial netlist, reached a routed database,
a GDS and a whole sign-off run. The routing of the frozen RTL goes on in
*Routing closure runs*.

cts-16: first clock tree
------------------------

The tree for clk_core and pclk was built by clock tree synthesis over the
whole tree, with the SRAM clock pins taken off the macro tree and hung on the
register tree, and wires modelled on M6 and M7. The flow's latency report
(``4_cts_latency.txt``) read::

   clk_core  SS  sinks  11121  min  297.2  mean  324.2  max  369.6  spread   72.4 ps
   clk_core  FF  sinks  11121  min  183.6  mean  211.8  max  249.2  spread   65.6 ps
   pclk      SS  sinks    928  min  167.9  mean  173.5  max  181.1  spread   13.1 ps

After delay buffers balanced the gated branches against the free ones,
``scripts/clock_skew.sh`` measured 77.7, 72.1 and 69.3 ps at SS, TT and FF
over 11,113 flops and the eight macro clock pins, with estimated wires. On
the same database every one of the 16 scan chains shifted its pattern with
the expected inversion, and SLVT was 0.41% of 60,625 cells.

The written netlist declared 20 ``clkdelay_*`` names twice, once for the
buffer and once for its net, so the scan-shift simulation stopped after the
chains had passed. The nets now carry their own names.

grt-16: global routing
----------------------

The first global route of the 16-entry tree (signals M2 to M7, trunk nets on
M6 and M7 with double spacing, adjustment 0.25) was stopped after 25 minutes.
Each congestion round dropped the spacing rule of a few more trunk nets
(``GRT-0273 Disabled NDR``) and started over. A probe with five rounds showed
the cause, a small overflow on the two trunk layers only::

   M6   461172   64989   14.09%   1 /  0 / 28
   M7   461135   44129    9.57%   0 /  2 / 16
   Total          3446761   962311   27.92%   1 /  2 / 44

The route stage now accepts the last overflowing gcells after ten rounds,
repairs timing on the global routes and routes again incrementally. That run
ended with no overflow and::

   worst slack max -1.6
   worst slack min -5.7
   tns max -1.6

The worst remaining paths run from the APB descriptor registers through the
crossing's take logic into the address generators, under the one-period
``set_max_delay`` of the crossing. Detailed routing then started and reported
no violations at 20% after 9 minutes (16 GB). The run was stopped before it
finished.

A second run of the stage, with repair seeing ``scan_en`` free so that its
12,000 loads get a buffer tree, ended the global-route repair at::

   worst slack max 2.4
   worst slack min -5.9
   tns max 0.0

Its detailed routing ended the first pass after 65 minutes (8 threads, 25 GB)
with 35,975 violations, most on M2 (end-of-line keep-out 9,217, shorts 3,341)
and 1,707 spacing violations on M6. The second pass was at 15,480 at 90%
after 58 minutes when it was stopped. The next attempt is judged at global
route first: a lower placement density than 0.62, and the cause of the M6
spacing markers near the reserved-track blockages and trunk vias.

Paths with a few ps left after the global-route repair, to address in the
RTL before freeze:

* the synchronized core reset reaches every flop through about 490 ps of
  buffers (``u_core_reset`` to the address generators' ``running`` and
  ``last_index``), so a local reset register in each unit would give that
  tree its own cycle;
* the write-data select of the grant path (``u_sched/offer_q`` into each
  write window's data mux and on to all eight banks' ``wd_in``) was -237.6 ps
  at global route and met only by buffering;
* the loop-bound compare of the address generators, nine levels deep behind
  the crossing's descriptor mux;
* ``u_sched/offer_bank_q`` and ``beaten_q`` from ``mode_source`` and the ROB
  port register.

The M8 and M9 power straps cross the keep-out, which carries routing
blockages on M1 to M5 only as the requirements state. Whether the straps
must also stop at its edge is left open.

cts-12: clock tree at 12 entries
--------------------------------

The 12-entry placement of ``place-12`` went through the same clock tree
stage. ``scripts/clock_skew.sh`` measured::

   SS   skew   118.1  limit 80 ps, parasitics estimated, kit clock wire
   TT   skew    98.9  limit 80 ps, parasitics estimated, kit clock wire
   FF   skew    90.6  limit 80 ps, parasitics estimated, kit clock wire

so the skew target is missed on this tree. The eight macro clock pins arrive
between 321 and 345 ps at SS. The delay-buffer balancing was tuned on the
16-entry tree, and its tolerance and buffer count are the first things to
revisit. The sign-off's pending list has carried the skew as ``clock_skew``
since this run.

route-12: first routing of the trial netlist
--------------------------------------------

The 12-entry trial netlist (commit bbb918c, placement density 0.62) went
through the tree, global routing and into detailed routing on 8 threads. The
tree stage moved one register (``u_rxbar/resp_data[179]``) that the tree
builder had hung on a net above the leaf buffers. Global routing, with M2 to
M5 derated by 0.25 and 353 trunk nets on M6 and M7 with double spacing, ended
with no overflow::

   M2   510551   221228   43.33%   0 / 0 / 0
   M3   719737   290253   40.33%   0 / 0 / 0
   M6   439775    75915   17.26%   0 / 0 / 0
   M7   438167    46275   10.56%   0 / 0 / 0

Setup was -40.7 ps before repair on the global routes and +0.1 ps after it,
with 2,035 hold buffers. Hold repair reached +10.0 ps, but legalization then
moved buffers at the SRAM pins by up to 38 um and hold read -13.8 ps at FF.

Detailed routing left 35,024 markers after its first pass (29 minutes, 22 GB)
and 11,070 after the second (41 minutes). The third pass ended at 10,168,
and the run was stopped in the fourth at 8,781::

   Viol/Layer       M2     M3     M4     M5     M6     M7
   eolKeepOut     8382   2148   1861    360    264     36
   Short          3352   1315    585    195    140     50
   Recheck        3732   2506    737    358    181     20
   Metal Spacing   760   1316    272     82   1414    754

Two thirds of the first pass's markers sit on M2 and M3, where every flop's
pins and the M2 rails meet. The placement had packed the logic to 62% in the
north half while the free core averaged 43.7%. The next run spreads the
placement to a density of 0.52, derates M2 by 0.5, M3 by 0.4 and M4 by 0.3 in
global routing, and repeats the hold repair after legalization.

route-12b: make signoff from a clean clone at freeze
----------------------------------------------------

``make signoff NUM_THREADS=6`` was started at 08:58 on a clean clone of
commit 732faf8, with the frozen RTL, a placement density of 0.52 and the
heavier global-route derating above. The clone was moved forward to 9343980
(filler fix of the finishing stage) before any stage that it changes had run.

================  ========  =========================================
stage             time (s)  result
================  ========  =========================================
synthesis              105  51,099 cells, 10,978 flops
floorplan               21  die 188.838 um x 145.260 um
global placement       732
placement               80  setup +36.4 ps, TNS 0
clock tree             320  setup +4.1 ps, hold +8.8 ps after repair
global routing        3000  stopped, see below
================  ========  =========================================

After the tree, ``scripts/clock_skew.sh`` read 92.2, 75.3 and 70.9 ps at SS,
TT and FF with estimated wires (41.3 ps with the clock wire on M6 and M7),
against 118.1 ps on the denser placement of route-12.

Global routing took 47 congestion rounds, 69 of the 394 trunk nets lost
their double spacing (``GRT-0273``), and the layers ended at::

   M2   338477   196694   58.11%   0 / 0 / 0
   M3   550160   293220   53.30%   0 / 0 / 0
   Total 2854542 1018102  35.67%   0 / 0 / 0

with 719,709 um of wire against 654,488 um on route-12. Setup read -490.8 ps
before repair, on one write-data net from a write window to the banks 4 to
7 (80 fF, 522 ps of wire). The repair on the global routes then showed no
progress for 50 minutes and the run was stopped at 10:09, after 71 minutes,
without a routed database. The derating went back to 0.25 on M2 to M5.

grt-12c: the frozen RTL at 0.52 with the usual derating
-------------------------------------------------------

The tree database of route-12b was taken through global routing again with
0.25 on M2 to M5 (commit 2ec632c, stages run by hand on 10 threads). Global
routing took 67 congestion rounds and 14 min 53 s, and ended with no
overflow, 704,844 um of wire and M2 at 51.9% against 43.3% on route-12. The
placement at 0.52 therefore asks more of M2 than the one at 0.62, not less.
Setup went from -172.1 ps to +1.2 ps in the repair; the hold repair of 413
endpoints (-26.2 ps at FF) had not finished after 25 minutes when the run was
stopped to leave the cores to the detailed routing of final-12. The flow
returned to a density of 0.62.

final-12: the first full pass, routed and signed off as it stands
-----------------------------------------------------------------

The global-route database of route-12 (trial netlist, density 0.62) was
routed again with ``DROUTE_END_ITER=2``, which runs three passes, then
filled, written out and streamed to GDS, on branch ``first-pass``. That branch
is commit 84edc97 of main, which holds the trial RTL, with the later fixes of
the finishing stage, the route stage and the checks applied. The stages were
run by hand with the Makefile's commands on 8 threads. Detailed routing took
1 h 41 min and left 10,168 markers, the same figures as route-12 at the same
point::

   Viol/Layer       M2     M3     M4     M5     M6     M7
   eolKeepOut     2187    988   1248    348     31     12
   Short           803    688    356     95     22      7
   EOL             510    305    246     65      8      3
   Metal Spacing   219    635    147     54     73     21

Fill and the final views took 77 s, and the GDS 10 s. ``signoff run
signoff/brenta_smi.toml -j 12 --record`` then ran every check in both modes
at SS, TT and FF in 18 minutes. Its verdict was SIGNOFF FAIL::

   setup (func)     +7.6 / +136.0 / +188.7 ps at SS / TT / FF, met
   hold (func)      -5.3 / -2.4 / -17.9 ps, 2 / 3 / 14 endpoints (SRAM wd_in of bank 0)
   hold (shift)     -17.4 ps at SS, rst_core_n into the reset synchronizer
   clock            skew 67.1 ps, slew 76.4 ps against 60 at TT on 9 pins
   electrical       max slew 0.364 ns against 0.32 on 76 pins at SS
   power            33.5 mW at TT on test=workload, passed
   IR drop          1.085% (7.6 mV) on VDD, passed
   routing          9,792 router markers
   drc              493 markers in 13 rules, around (109 to 119, 23 to 30) um
   lvs              310 shorts, no open

Function, coverage, mutants, equivalence, gate-level simulation, crossings,
placement, macros, grid, corners, parasitics and the constraint checks met
their limits. Most of them were still reported as failed, because the pending
list on that branch listed them as open. The structure check found ``paddr[1:0]`` unread, which the
interface specifies and which is now listed under ``[[allow]]``. The markers
of drc, lvs and the router crowd where the response crossbar meets the bank
data below the macro row, the convergence point that the requirements name
as the block's risk.

The team's scripts on the same database (``make scripts``):

====================================  ==============================================
script                                result
====================================  ==============================================
``scripts/check_floorplan.sh``        pass: 16 chains traced, 670 or 671 flops on
                                      clk_core and 928 on pclk, every flop on a chain
``scripts/check_rules.py``            fail: 281 trunk-layer violations on about 90
                                      trunk nets (133 by the later count of *Clock
                                      trunks and reserved tracks*), no padding or
                                      reserved-track violation
``tests/check_rules_fails.sh``        pass: 282, 1 and 2 violations on the broken copy
``scripts/slvt_share.py``             pass: 0.33% of 61,848 cells
``scripts/clock_skew.sh``             pass: 68.0, 51.0 and 41.3 ps at SS, TT and FF,
                                      extracted parasitics
``scripts/xcheck.sh``                 pass: 195 samples, no unknown control output
``tests/xcheck_fails.sh``             pass: unknown outputs without reset
``tests/scan_shift/run.sh``           pass: every one of the 16 chains
``tests/scan_shift/break_chain.sh``   pass: chain 7 opened at flop 300 failed
====================================  ==============================================

The first run of these scripts on a routed database found four faults in
them, now fixed: the rule script stopped at the first via, the floorplan
check lost three chains behind more than six hold buffers on the scan
inputs, the four-state check could not compile fill and tap cells, and two
self-tests passed for the wrong reason (one on a compile error, one on a
database that already had violations).

The trunk-layer violations bear out R17. Among them are nets into clock gates
with a buffer tree below (``clknet_leaf_12_clk_core``, which also clocks
registers) and roots of gated subtrees
(``clknet_0_g_read[1].u_rob/g_entry[3].gclk``), with segments of 1 to 5 um
on M3 to M5. Which of them the global router gave signal layers, and which
segments are the detailed router's pin-access jogs, was not separated.

Not run
-------

Detailed routing to convergence, on any netlist; routing, GDS and sign-off of
the frozen RTL; ``make signoff`` to its end from a clean clone.
