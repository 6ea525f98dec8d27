Routing closure runs
====================

These runs take the frozen RTL (9f49ba6, 51,099 cells) from placement through
detailed routing. Each attempt is judged at global routing and after the first
passes of the detailed router before it is allowed to run on. The pictures are
in ``runs/images``. Congestion maps show, for each global-routing cell, the
usage of M2 to M7 together over their capacity as the global router records
it, from white (empty) over yellow to red (full) and black (over capacity).
Blocked tracks count as used, so the macros and the keep-out read full.

Starting point
--------------

In ``final-12`` (trial netlist, *Clock tree and routing runs*) the response
crossbar had gathered as one dense cluster below the macro row, at the south
mouth of the channel between banks 4 and 5. Every read word went south out of
its channel into that cluster and back north across the row to the ROBs, and
the router's markers, the DRC markers and the LVS shorts crowded there. The
north half of the core was packed to the placement density of 62%, and the
east and south-east held little logic (``final12_congestion.png``).

r1: fences from the read-return path
------------------------------------

Commit 893d210 places the read-return path by fences that
``flow/regions.py`` derives from the macro row, the keep-out and the pin spans
before global placement:

* each channel holds its two banks' logic, so that the read register stays
  between the macro pins and feeds the DMA response entries to the south and
  the crossbar to the north,
* the crossbar is a band about 6 um deep along the north side of the row,
  across its width, at 32% density,
* each ROB with its port register sits against the north edge under its own
  read pins at 54% to 55% (rd0 and rd1 share the span east of the APB strip),
* the APB registers fill a strip along the west edge, beside and above the row,
  at 51%.

The placer adds the area of every placement blockage to each fence, wherever
the blockage lies, and stopped with GPL-0301 on the ROB fences (427%). The
keep-out has no rows, so its blockage is lifted for global placement alone and
put back afterwards. The same commit takes the spacing rules off the clock
nets, since double spacing had made global routing drop the rule net by net
over 67 congestion rounds and caused the M6 and M7 spacing markers
(*Clock trunks and reserved tracks*), and it limits leaf clusters to 12 sinks
within 20 um.

Placement and the tree
~~~~~~~~~~~~~~~~~~~~~~

The unit-coloured placement is ``r1_placement.png``. The crossbar (orange) lies
in its band above the row, each ROB (blue) under its pins, and the scheduler,
windows and address generators fill the middle of the north band. Over 5 um
bins the mean density is 40.2% and the 90th percentile 60.0%, against 45.5%
and 78.2% in ``final-12``.

=====================  ==========  ==========
figure                 final-12    r1
=====================  ==========  ==========
setup at placement     \-          +15.8 ps
setup after the tree   \-          +0.3 ps
hold after the tree    \-          +9.6 ps
clk_core skew, SS      92.2 ps     61.1 ps
=====================  ==========  ==========

The skew is on estimated wires (``scripts/clock_skew.sh`` on the global-route
database: 61.1, 56.3 and 54.8 ps at SS, TT and FF). The frozen RTL's earlier
tree (``route-12b``) read 92.2 ps.

Global routing
~~~~~~~~~~~~~~

Global routing finished in its first round with no overflow, in 875 s with its
repair, against 1,337 s for ``grt-12c``::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        510552   216330      42.37%   0 / 0 / 0
   M3        719737   296318      41.17%   0 / 0 / 0
   M4        555342   167555      30.17%   0 / 0 / 0
   M5        592270   117749      19.88%   0 / 0 / 0
   M6        439775    89024      20.24%   0 / 0 / 0
   M7        438167    34988       7.99%   0 / 0 / 0

The total wire is 649,114 um (``grt-12c``: 704,844 um). Setup was -55.7 ps
before repair, on a descriptor path from the APB strip into an address
generator, and +0.7 ps after it, with hold at +10.0 ps at FF. The congestion
map (``r1_congestion.png``) has no hot spot at the channel mouths. The warmest
areas are the strip beside the row on the west and the south-west corner east
of the keep-out, where the DMA pins of bank 0 are pushed east of the keep-out.
Nine trunk nets still have guides below M6 away from their pins
(``reports/5_1_trunk_guides.txt``).

Detailed routing
~~~~~~~~~~~~~~~~

Detailed routing ran on 12 threads with about 24 GB at its peak.

======  ===============  ===============
pass    final-12         r1
======  ===============  ===============
1       35,024           24,827
2       11,070           4,852
3       10,168           3,830
4       8,781 (stopped)  314
5       \-               120
6       \-               13
7 to 8  \-               11
9 on    \-               1
======  ===============  ===============

The first pass took 11 minutes against 29 to 41 on 8 threads, and the whole
route 2,619 s. After the first pass the markers were mostly end-of-line
keep-out on M2 (8,094), M2 shorts (2,419) and rechecks, with 188 metal-spacing
markers on M6 and none on M7 (``route-12``: 1,414 and 754). After the second
pass they were spread thinly over the north band (``r1_markers_pass2.png``),
with one dense spot of 562 markers at the south-west corner just east of the
keep-out (M3 and M4 end-of-line and spacing on DMA nets and the rails). From
the ninth pass to the last, one marker stayed::

   violation type: Metal Spacing
   srcs: obstruction:  obstruction:  obstruction:  obstruction:  obstruction:  net:g_agu\[0\].u_agu/net3684
   bbox = (16.2720, 29.0520) - (16.2900, 29.0650) on Layer M3

It is an M3 wire of an address generator just above the top edge of the
keep-out's routing blockage. The blockage has no shape in the GDS, so this
marker is the router's own. The routed database has 551,835 um of wire and
716,933 vias, and no shape on a reserved track (``flow/tracks.py``).

Timing on the extracted routes, before the ECO, one session per mode and
corner (``reports/5_4_route_modes.txt``)::

   5_4_route_func_SS    setup      6.1 ps  hold     16.3 ps  slew and capacitance violators 71
   5_4_route_func_FF    setup    239.9 ps  hold     -5.2 ps  slew and capacitance violators 32
   5_4_route_shift_SS   setup   3111.3 ps  hold    -12.1 ps  slew and capacitance violators 71
   5_4_route_shift_FF   setup   3441.4 ps  hold    -12.7 ps  slew and capacitance violators 32

The slew violators are inputs on high-fanout nets of the rd0 ROB and of the
APB registers, up to 338.5 ps against 320 ps. The global-route stage now
repairs slew and capacitance to 90% of their limits.

ECO on r1
~~~~~~~~~

The ECO stage (*Post-route ECO*) took hold on the extracted routes from
-30.5 ps to +10.1 ps in the merged constraints of both modes, and the slew and
capacitance violators from 73 to 2, with 397 new, resized or moved cells and
789 nets to route again. Its detailed routing then stopped at 60% of the first
pass::

   [ERROR DRT-1231] Pin u_sched/prior_q\[0\]\[134\]$_DFFE_PP_/SI does not have access point

The flop, its neighbours within 1.5 um and its SI net were all unchanged by
the ECO. Padding the new cells for legalization did not change this, and
taking the wires of every net within 2 um of each new cell (15,590 nets) only
led the router to the same pin again. The stage now takes the wires of the
nets around the pin that the router names and routes again, up to three
times.

r2: make signoff from a clean clone
-----------------------------------

Run r2 is the run that signs off. It was cloned from main at 4efdec8 into an
empty build folder. The stages through the clock tree ran on 4 threads, and
global routing, detailed routing and everything after it on 12. Before each
later step the clone was fast-forwarded on main, and each fast-forward changed
only files of stages that had not run yet, so the content stamps rebuilt
nothing: to 515b8cd before global routing (slew and capacitance repaired to
90% of their limits), to 6962f5e before detailed routing, and to a259a96
before ``make signoff`` (the ECO fixes below). The placement is that of r1.

==============================  ============  ============
figure                          r1            r2
==============================  ============  ============
setup at placement              +15.8 ps      +15.8 ps
setup and hold after the tree   +0.3, +9.6    +0.3, +9.6
setup before global repair      -55.7 ps      -63.4 ps
setup and hold after it         +0.7, +10.0   +0.5, +10.0
trunk nets with guides off      9             7
markers after pass 1, 2, 3      24,827,       24,223,
                                4,852, 3,830  4,893, 4,202
markers at the end              1             0 (pass 12)
detailed routing                2,619 s       2,359 s
wire, vias                      551,835 um,   551,506 um,
                                716,933       717,204
==============================  ============  ============

The global router's table of r2::

   M2   510552   216637   42.43%   0 / 0 / 0
   M3   719737   294879   40.97%   0 / 0 / 0
   M4   555342   168538   30.35%   0 / 0 / 0
   M5   592270   119026   20.10%   0 / 0 / 0
   M6   439775    87909   19.99%   0 / 0 / 0
   M7   438167    35264    8.05%   0 / 0 / 0

Each mode at each corner after the tree and after global routing, on
estimated wires, and on the extracted routes before the ECO::

   4_3_cts_func_SS     setup      0.3 ps  hold     19.1 ps  violators 4
   4_3_cts_func_FF     setup    214.5 ps  hold      9.6 ps  violators 2
   4_3_cts_shift_SS    setup   3176.8 ps  hold     29.6 ps  violators 4
   4_3_cts_shift_FF    setup   3539.1 ps  hold     10.2 ps  violators 2
   5_1_grt_func_SS     setup      3.6 ps  hold     23.4 ps  violators 0
   5_1_grt_func_FF     setup    214.5 ps  hold      4.3 ps  violators 0
   5_4_route_func_SS   setup     -5.4 ps  hold     16.6 ps  violators 144
   5_4_route_func_FF   setup    249.1 ps  hold     -2.6 ps  violators 77
   5_4_route_shift_SS  setup   3122.1 ps  hold     31.5 ps  violators 144
   5_4_route_shift_FF  setup   3460.7 ps  hold     10.2 ps  violators 77

The 90% slew target on the global routes did not carry over to the extracted
routes: r2 has 144 slew violators at SS against r1's 71, on high-fanout nets
of the ROBs, the APB registers and the crossing (up to 354.3 ps against
320 ps). Setup missed by 5.4 ps on a path from the core reset synchronizer
through the rd0 ROB and window into the scheduler. The ECO stage repaired only
slew, capacitance and hold, so it now repairs setup as well, and the first
``make signoff`` of r2 was stopped in the ECO and started again at a259a96.

ECO and sign-off of r2
~~~~~~~~~~~~~~~~~~~~~~

The ECO at a259a96 repaired 151 slew and capacitance violators down to 7 on
estimated routes, setup from -5.4 to +0.3 ps and hold from -2.6 to +10.0 ps,
with 286 new, resized or moved cells. Its router stopped on the same SI pin
as r1's (DRT-1231), passed it once the 90 nets around it were taken off, and
then ended with 364 markers that no pass after the fifth cleared. That
``make signoff`` was stopped, the ECO was changed to route the whole block
again on its new global routes (a43232b), and ``make signoff`` was started
again at that commit and fast-forwarded to 2e08e60 (pending list only) before
sign-off read it.

The whole-block route of the ECO took 2,607 s with the repair and went
24,463, 4,834, 4,071, 201, 29 and 23 markers over its first passes, and ended
at 2::

   violation type: Metal Spacing
   srcs: obstruction: ... net:g_agu\[0\].u_agu/net3684
   bbox = (16.1280, 29.0520) - (16.1460, 29.0650) on Layer M3
   bbox = (19.1520, 29.0520) - (19.1700, 29.0650) on Layer M3

This is the net of r1's last marker. It crosses the 2 um gap between the top
of the keep-out and the bottom of the macro row, where M1 to M5 are blocked
below and M1 to M4 above. The flow's timing after the ECO, one session a mode
and corner on the new extraction::

   5_6_eco_func_SS    setup     -2.8 ps  hold     17.9 ps  violators 0
   5_6_eco_func_FF    setup    243.7 ps  hold      8.8 ps  violators 0
   5_6_eco_shift_SS   setup   3117.2 ps  hold     31.7 ps  violators 0
   5_6_eco_shift_FF   setup   3454.7 ps  hold     10.3 ps  violators 0

The whole sign-off (``signoff run signoff/brenta_smi.toml --record``, in
``make signoff``) gave SIGNOFF FAIL with 26 checks passed and two failed::

   FAIL  slack     setup/func/SS: -0.002818 ns (at least 0), u_core_reset/u_sync/sync_stage2$_DFF_P_/QN
                   to u_sched/beaten_q[3][4]$_SDFF_PP0_/D; 2 of 22620 endpoints miss, by 0.003669 ns in all
   FAIL  routing   rules/Metal_Spacing/M3: 2 ... g_agu[0].u_agu/net3684 and obstruction ...

DRC, LVS, hold in both modes at every corner, clocks, electrical, power, IR
drop, equivalence, gate-level simulation, crossings and the rest passed.

=============================  ==============  ====================
figure                         final-12        r2
=============================  ==============  ====================
setup, SS, func                +7.6 ps         -2.8 ps (2 endpoints)
setup, TT and FF, func         +136.0, +188.7  +180.4, +245.8 ps
hold, worst of both modes      -17.9 ps        +8.9 ps (FF)
clock skew, sign-off           67.1 ps         53.5 ps
clock slew, sign-off           76.4 ps         43.4 ps
router markers                 9,792           2
DRC markers judged             493             0
LVS                            310 shorts      pass
power at the workload, TT      33.5 mW         33.2 mW
static drop on VDD             1.085%          1.178% (8.2 mV)
wire                           \-              552,102 um
=============================  ==============  ====================

The team's scripts on r2's final database: the floorplan and scan check
passed; the rule script found 121 trunk-layer wires (r1: 127), no padding and
no reserved-track violation, and its self-test failed on the broken database
as it must; the SLVT share is 0.38% of 62,697 cells; the clk_core skew on the
extracted routes is 65.9, 49.3 and 39.5 ps at SS, TT and FF; the four-state
check passed and caught its broken case; scan shift passed on all 16 chains
(670 to 671 flops on clk_core, 923 on pclk) and failed on the chain opened at
flop 300, as it must.

What is left
~~~~~~~~~~~~

* Setup at SS misses by 2.8 ps on two endpoints of the core reset's fan-out.
  The ECO's repair reads its own new nets from their pins until the next
  extraction, so it closed the path to +0.3 ps on estimates and the routed
  result came out 3.1 ps worse. A setup margin in the ECO's repair of about
  10 ps would cover that spread. No run has tried it.
* The two markers at the keep-out's top edge. The 2 um gap between the
  keep-out and the macro row is the only way below the row on M2 to M4, and
  the router ends an M3 wire there too close to the blockage. Blocking M2 to
  M4 in that gap, or giving the keep-out's blockage the layer's minimum width
  as its design-rule width, would keep the nets out of it. No run has tried
  either.
* The trunk rule (*Clock trunks and reserved tracks*): 121 wires, most of them
  detailed-routing detours at pins.

r3: make signoff with the ECO's two fixes
------------------------------------------

Run r3 is the ``make signoff`` of commit b083685 from a clean clone, on 12
threads from the start. The commit changes only the ECO of r2: its setup
repair aims at 10 ps above zero (``-setup_margin 10``), and while it routes
the block it blocks M2 to M4 from the top edge of the keep-out up to the rail
of the first row above it (29.052 to 29.133 um, where no cell stands), so that
no M2-M3 via lands its M3 metal within the spacing of the keep-out's blockage.
The blockages are removed before the database is written. The dead retry loop
of the ECO and its touched-net bookkeeping went in the same commit, and the
global-route stage's two legalization rounds became one procedure, with the
second writing its own congestion report.

Every stage through extraction repeated r2 exactly: the same slacks after the
tree and global routing, the same marker counts in every pass of detailed
routing (24,223 down to 0 in 12 passes), and a ``5_route.odb`` equal to r2's
byte for byte. The ECO then repaired the same 290 cells, read +10.2 ps of setup
and +10.0 ps of hold on its estimates, and routed the block again in nine
passes (24,081, 4,848, 3,942, 208, 40, 6, 2, 2, 0), 2,416 s with the repair.
The band at the keep-out left no marker there. On the new extraction::

   5_6_eco_func_SS    setup     -4.7 ps  hold     18.0 ps  violators 0
   5_6_eco_func_FF    setup    250.8 ps  hold      7.9 ps  violators 0
   5_6_eco_shift_SS   setup   3109.5 ps  hold     31.3 ps  violators 0
   5_6_eco_shift_FF   setup   3437.6 ps  hold     10.3 ps  violators 0

The margin did not carry over. The new whole-block route moved the worst path
by 14.9 ps (+10.2 on estimates, -4.7 routed), more than r2's 3.1 ps, and onto
another path: from the core reset synchronizer through ``u_cdc`` and a
56-load buffer (``u_cdc/place3159``, 262 ps of slew at its far loads) into
``g_agu[0].u_agu/last_index``, with its launch clock 39 ps later than its
capture clock. Since every wire is routed again after the repair, no margin
in the repair can be shown to be enough.

The whole sign-off (``signoff run signoff/brenta_smi.toml --record``) gave
SIGNOFF FAIL with 26 checks passed. ``routing`` passed every item, with 0
router markers, and failed only because the pending row of r2's two markers
had nothing left under it. ``slack`` read -4.731 ps at SS in func on one of
22,620 endpoints, the path above, and hold +7.9 ps at FF::

   OPEN  slack    fail setup/func/SS: -0.004731 ns (at least 0), u_core_reset/u_sync/sync_stage2$_DFF_P_/QN
                  to g_agu[0].u_agu/last_index[2][15]$_SDFF_PP0_/D; 1 of 22620 endpoints miss
   FAIL  routing  fail pending/*: nothing fails under the pending row brenta_smi:routing: remove the row

DRC (0 judged markers), LVS, clocks (skew 55.5 ps, clock slew 41.4 ps),
electrical, power (33.2 mW), IR drop (1.181%), equivalence, gate-level
simulation and the rest passed. The rule script found 108 trunk-layer wires
and no padding or reserved-track violation. r3's ``make signoff`` was stopped
in the team's scripts once sign-off had read it, because its one miss is
repaired after the routes (below) and r3b runs the scripts and hand-off again.

Threshold-voltage swap after the route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last setup misses are repaired on the extraction of the final routes, by
a stage that changes no wire (``5_8_vt``, ``flow/vt_swap.tcl``): it times
both modes at SS and FF, as the ECO does, and runs the resizer's setup repair
with threshold-voltage swaps alone (``repair_timing -setup -sequence vt_swap
-setup_margin 10``). The kit's L and SL views of a cell have the same size and
the same pin shapes, and differ only in their implant layer, so the routes
and their extraction stay valid. A footprint check (``flow/footprint.tcl``)
stops the stage if any cell changed size or pin shapes, or came or went; its
self-test (``tests/footprint_fails.tcl``, in ``make scripts``) passes a swap
from OR3x1 L to SL and catches a swap to OR3x2.

On r3's routed block it swapped five cells, four of them on the failing path
(``g_agu[0].u_agu/_1532_`` OR3x1, ``u_cdc/_2645_`` AND5x2, ``u_cdc/_5018_``
and ``_5031_`` AO32x1, ``u_sched/_09322_`` AND3x1, all L to SL), and took
setup from -4.7 to +10.2 ps with hold unchanged at +7.9 ps. The resizer
crashed on the first swap until the global router's incremental mode was
opened around it, since each swap calls back into the global router.

r3b: the swap stage, and 24 open nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

r3's clone was fast-forwarded to 6b26e39 (the swap stage and the pending
list without the routing and slack rows) and ``make signoff`` was run again.
The content stamps rebuilt only the new stage and what follows it. The stage
swapped the five cells and read +10.2 ps, and sign-off then passed slack but
failed parasitics, LVS and routing on 24 open nets, the nets on the five
swapped cells::

   FAIL  lvs      fail opens: 24 of 63335 nets open: u_cdc/net3186 (u_cdc/place3184/A on M1 ...
   FAIL  routing  fail opens: 24 of 63333 signal nets open: ...

In the session of the stage, the number of nets with wires fell from 62,674
to 62,650 during ``repair_timing``: the resizer's swaps took the wires of the
swapped cells' nets away. r3b was stopped after sign-off. The stage now only
chooses the swaps and writes them to a list (``objects/5_8_vt_swaps.txt``),
and a step with odb alone (``flow/apply_swaps.py``) makes them and fails
unless every routed net keeps every wire shape. That check was seen to fail
on a copy of the step that removed one wire (``desc_count[41]``) and on a
list that named the wrong old master. On r3's block it swapped the same five
cells with all 62,674 routed nets unchanged, and a fresh session on the new
database with r3's extraction read +10.2 ps at SS in func.

r3c: SIGNOFF PASS
~~~~~~~~~~~~~~~~~

r3's clone was fast-forwarded again, to f5303ed, and ``make signoff`` was run
once more; again only the swap stage and what follows it were rebuilt. Every
stage before it is r3's, from the clean clone of b083685. The stage's timing,
one session a mode and corner::

   5_8_vt_func_SS     setup     10.2 ps  hold     18.0 ps  violators 0
   5_8_vt_func_FF     setup    250.8 ps  hold      7.9 ps  violators 0
   5_8_vt_shift_SS    setup   3109.5 ps  hold     31.3 ps  violators 0
   5_8_vt_shift_FF    setup   3437.6 ps  hold     10.3 ps  violators 0

The whole sign-off (``signoff run signoff/brenta_smi.toml --record``) gave::

   SIGNOFF PASS brenta_smi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ==============  ==============
figure                         r2              r3c
=============================  ==============  ==============
setup, SS, func                -2.8 ps         +10.2 ps
setup, TT and FF, func         +180.4, +245.8  +181.0, +250.7
hold, worst of both modes      +8.9 ps (FF)    +7.9 ps (FF)
clock skew, sign-off           53.5 ps         55.5 ps
clock slew, sign-off           43.4 ps         41.4 ps
router markers                 2               0
DRC markers judged             0               0
LVS                            pass            pass
power at the workload, TT      33.2 mW         33.2 mW
static drop on VDD             1.178%          1.181% (8.3 mV)
wire                           552,102 um      551,995 um
=============================  ==============  ==============

The team's scripts on r3c's final database: the floorplan and scan check
passed; the rule script found 108 trunk-layer wires (r2: 121), no padding and
no reserved-track violation, and its self-test failed on the broken database
as it must; the footprint self-test passed an L-to-SL swap and caught a swap
to another drive strength; the SLVT share is 0.40% of 62,697 cells (248
cells); the clk_core skew on the extracted routes is 65.9, 49.3 and 39.5 ps
at SS, TT and FF; the four-state check passed and caught its broken case;
scan shift passed on all 16 chains (671 and 670 flops on clk_core, 923 on
pclk) and failed on the chain opened for the break test (chain 7), as it
must. ``make signoff`` therefore ended with an error, from the rule script
alone. The hand-off views were written and their checks passed
(*Hand-off views*).

On the same database, ``signoff run signoff/brenta_smi.toml --release --out
build/signoff/release`` gave::

   SIGNOFF PASS brenta_smi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``record`` among the passed checks (18 of 18 figures equal to those that
r3c's ``--record`` wrote into ``runs/signoff.csv``).

What is left after r3c
~~~~~~~~~~~~~~~~~~~~~~

* The trunk rule (*Clock trunks and reserved tracks*): 108 wires, a third of
  them on M5. Routed alone on the block the trunk nets make 108 as well, and
  routed first in pin windows they made 49 (0.9 um windows) and 8 (0.6 um
  windows, with 17 router markers left).
* r3c is a clean clone whose last stages ran again at f5303ed. No ``make
  signoff`` of f5303ed from an empty build folder has been run.
* The ECO's setup repair is followed by a route of every wire, which moved the
  worst path by 3.1 ps in r2 and 14.9 ps in r3. The swap stage covers what is
  left after that route as long as swaps on the failing paths suffice.

r4: make signoff from an empty build folder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

r4 is ``make signoff`` of bbfefab in a new clone with an empty build folder, on
12 threads, with no step run by hand. bbfefab has the flow of f5303ed; the
commits between them change documents, records and probes only. The run took
3 h 11 min from synthesis to the last hand-off check. Detailed routing took
2,782 s (24,223, 4,893, 4,202, 194 ... 2 and 0 markers in 12 passes) and the
ECO 2,511 s (24,081, 4,848, 3,942, 208, 40, 6, 2, 2 and 0 in 9 passes, peak
26.7 GB).

Every database of the flow is byte for byte the same as r3's and r3c's, from
the synthesized netlist through ``3_place.odb``, ``4_cts.odb``,
``5_route.odb``, ``5_eco.odb`` and ``5_vt.odb`` to ``6_final.odb``. The GDS
differs from r3c's only in the dates of its library and structure records
(12,313,087 records, equal once those dates are left out).

The whole sign-off gave::

   SIGNOFF PASS brenta_smi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +10.2 ps at SS and hold +7.9 ps at FF, 0 router markers, DRC and
LVS pass, and every recorded figure equal to r3c's, so ``--record`` left
``runs/signoff.csv`` unchanged. The team's scripts gave r3c's results again:
the rule script 108 trunk-layer wires and no other violation (the one failing
script, so ``make signoff`` ended with an error), and every other script and
self-test passed. The hand-off views were written and their checks passed.

r4b: sign-off at 4f167cd
~~~~~~~~~~~~~~~~~~~~~~~~

r4's clone was fast-forwarded to 4f167cd, whose commits after bbfefab add the
testbench's age order cases (*Age order cases*), the trunk probes and a new
text for the pending row. No input of a flow stage changed, and ``make
signoff`` rebuilt nothing before the sign-off. The sign-off gave SIGNOFF PASS
with 28 checks passed and the same figures as r4, except that the mutants
check now catches 30 of 30 (28 of 30 in r3c and r4) and 20 of 20 control
mutants. The team's scripts and the hand-off views gave r4's results again;
the hand-off files equal r3c's apart from dates and the paths that some
reports name (*Hand-off views*). On the same database, ``signoff run
signoff/brenta_smi.toml --release --out build/signoff/release`` gave::

   SIGNOFF PASS brenta_smi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``record`` among the passed checks (18 of 18 figures equal to
``runs/signoff.csv``).

r5: make signoff of ee5d031 on another machine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

r5 is a new clone of ee5d031, whose flow is r4's, with an empty build folder,
on a new machine of the same kind (15 cores of an Intel Xeon at 2.0 GHz,
47 GB), on 12 threads: ``make cts`` and then ``make signoff``. When the flow
reached the sign-off run, the team's scripts (``make scripts``) and the
hand-off views (``make handoff``) were started beside it by hand, and the
``make signoff`` around the sign-off run was stopped, so that the three ran
side by side rather than one after the other; each of them is the command
that ``make signoff`` runs.

This machine is slower. Detailed routing took 4,721 s (r4: 2,782 s) and the
ECO 5,009 s (r4: 2,511 s), with the same markers after every pass as r4:
24,223, 4,893, 4,202, 194 ... 2 and 0 in the route, and 24,081, 4,848, 3,942,
208, 40, 6, 2, 2 and 0 in the ECO. The stages from synthesis to the GDS took
14,739 s (4 h 6 min). The swap stage swapped the same five cells, and the
stage reports read setup +10.2 ps at SS and hold +7.9 ps at FF, as in r4.
The hashes of r5's databases are in ``runs/r5_hashes.txt``, the first such
record, so that a later run can be compared byte for byte; r4's databases
were not kept, and r5 is compared with r4 by its figures only.

The whole sign-off gave::

   SIGNOFF PASS brenta_smi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

in 37 minutes beside the scripts and the hand-off views, with setup +10.2 ps at SS and
hold +7.9 ps at FF, 0 router markers, DRC and LVS pass, and 16 recorded
figures equal to those of ``runs/signoff.csv``, which ``--record`` left
unchanged. The team's scripts gave r4's results: the rule script 108
trunk-layer wires and no padding or reserved-track violation, the one failing
script; the floorplan check, the footprint self-test, the SLVT share (0.40%),
the skew (65.9, 49.3 and 39.5 ps at SS, TT and FF), the four-state check, the
scan shift on 16 of 16 chains and the self-tests passed. The hand-off views
were written and their checks passed (LEF check, and the model check within
6.0 ps without derates). On the same database, with the sign-off command at
version 1.6d, ``signoff run signoff/brenta_smi.toml --release --out
build/signoff/release`` gave::

   SIGNOFF PASS brenta_smi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``record`` among the passed checks (18 of 18 figures equal to
``runs/signoff.csv``).

What is left after r5
~~~~~~~~~~~~~~~~~~~~~

* The trunk rule (*Clock trunks and reserved tracks*): 108 wires. Four
  attempts missed it. The best, a trunk-first route in pin windows, made 47
  on the whole block. The windows of different trunk nets touch at 2,277
  pairs of pins, 338 of them within one cell, so spacing the trunk cells in
  the tree stage, the step planned after r4, cannot part them; routing the
  nets with touching windows apart takes 4 to 10 routes of the whole die, and
  the fourth attempt's first round did not converge in 7 passes.
* The ECO's setup repair is followed by a route of every wire, which moved the
  worst path by 3.1 ps in r2 and 14.9 ps in r3. The swap stage covers what is
  left after that route as long as swaps on the failing paths suffice.
