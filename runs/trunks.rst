Clock trunks and reserved tracks
================================

These runs look at the two routing rules that final-12 did not meet or met
only at a cost. One rule is that a trunk net routes on M6 and M7 alone. The
other is that the reserved tracks stay empty without extra spacing markers on
M6 and M7. The databases are the routed trial netlist of final-12 and the
frozen tree of route-12b (density 0.52).

Trunk nets off M6 and M7
------------------------

On the final-12 database the rule script reports 281 trunk-layer wires. They
sit on 133 of the 353 trunk nets, not on about 90 as first estimated. Each
wire was compared with its net's guides in the global-route database:

=====================================  ========  ====  ==============  ==========
cause                                  segments  nets  longest (um)    mean (um)
=====================================  ========  ====  ==============  ==========
on a global-route guide below M6             70     9           23.98        5.35
outside every guide, at a pin               211   125            6.50        1.78
=====================================  ========  ====  ==============  ==========

By layer, the 281 wires are on M2 (15), M3 (57), M4 (99) and M5 (110). 255 of
them lie within 2 um of one of their net's own pins, and the median gap is
0.08 um. The second class therefore comes from the detailed router. It leaves
a pin on M3 to M5 for up to 6.5 um before it climbs to M6, and its guide cost
is too weak to stop it.

The rule script counts these correctly. It skips every via, including the
metal of each via on M2 to M5, and it allows a wire of up to 1 um below M6
anywhere on a trunk net. A via stack from an M1 pin to M6 needs at most a
step of a few M6 pitches (0.064 um each) to reach a free track, so the 1 um
allowance covers the stack, and each of the 281 wires is a real violation.

The global router does not treat the trunk nets as leaf nets. For all 353
trunk nets, ``isNonLeafClock`` of the global router returns true, including
nets into clock gates, because the CLK pin of the kit's ICG cells is not a
register clock pin. The nets therefore get the ``-clock M6-M7`` range.
Even so, the range is not a hard limit. On the frozen tree, without any
spacing rule on the trunk nets, global routing ended in 60 s with no
overflow and still gave M4 and M5 wire to 24 of 394 trunk nets::

   probe: initial 394 trunk nets, 24 with 204 guides off M6 and M7 away from their pins

Most of these nets are roots of gated subtrees of ``g_read[0].u_rob``. One of
them, ``clknet_0_g_read[0].u_rob/g_entry[1].gclk``, has only buffer loads
with M1 pins and an M5 guide 13 um long. When the trunk nets were routed
alone with the signal range set to M6 and M7, one net was left (``pclk``,
whose port is on M4)::

   two: trunks alone 394 trunk nets, 1 with 2 guides off M6 and M7 away from their pins

A second global route of the other nets then re-routed the trunk nets, so
the guides of the first pass were lost, and 24 nets were off M6 and M7 again.

The trunk spacing rule made the global route slow. With double spacing on
the trunk nets, each round of ten congestion iterations ended with an
overflow on M6 and M7, and the router dropped the rule of some nets
(``GRT-0273``) and started again. The frozen tree took 67 such rounds, and
without the rule it needed one. On the frozen tree the nets that lost the rule
include five names of the nine nets of the first class, but leaving the rule
out does not keep the nets on M6 and M7.

The global-route stage now lists every trunk net with guides below M6 away
from its pins in ``5_1_trunk_guides.txt``, and reports the count in its log.
On the probe database it listed the 24 nets above.

Spacing markers on M6 and M7
----------------------------

The 1,414 M6 and 754 M7 metal-spacing markers of route-12 were counted after
the first pass (iteration 0). The second and third passes of final-12 left
102 and 73 on M6 and 30 and 21 on M7. No report of the first pass was kept,
so the markers below are those of the later passes:

===============================  ===========  ===========  ===========  ===========
sources of the marker            M6 pass 2    M6 pass 3    M7 pass 2    M7 pass 3
===============================  ===========  ===========  ===========  ===========
trunk net and obstruction                  7            3            1            1
one trunk net with itself                 36           30           20           17
trunk net and another net                 14            8            5            1
two other nets                            45           32            4            2
===============================  ===========  ===========  ===========  ===========

Every marker with an obstruction among its sources involves a trunk net, and
the gap is 0.032 um. The gap between a wire on the track next to a reserved
track and the obstruction on that track is 0.032 um, which meets the
layer's spacing (0.032 um for wires up to 0.032 um wide) but not the trunk
rule's 0.064 um. No wire of another net at the same gap was marked, so the
obstruction itself is not taken as a wide shape. Every marker of a net with
itself is also a trunk net at a 0.032 um gap, so these come from the double
spacing rule applied within the net. Together the trunk rule causes at least 33 of 73
M6 markers and 18 of 21 M7 markers in the third pass. These markers are the
router's own and not layout errors, because 0.032 um is legal for the kit.

Any blockage on a reserved track lies within 0.048 um of a wire on the next
track, which is less than the trunk rule's spacing. A narrower blockage
therefore does not help, and only grid removal alone avoids the conflict.
M6 and M7 carry the kit's right-way on-grid rule, so a right-way wire can't
sit on a removed track. A wrong-way jog or a via pad across a reserved track
would still be possible, and the rule script would catch it.

Not done
--------

* No change to the floorplan was made. The obstructions are still drawn,
  because the experiment that routes a small design with grid removal alone
  and proves the tracks empty with the rule script was not run.
* No mechanism was found that keeps every trunk net on M6 and M7 in global
  routing. Routing the trunk nets alone with the signal range on M6 and M7
  works for 393 of 394 nets, but keeping those guides through the second pass
  and the repair rounds was not shown.
* Detailed routing of the trunk nets was not changed or run. Its 211 wires at
  the pins remain.
* The first-pass markers of route-12 were not placed, because no report of
  that pass exists.

Second attempt: the router's own detours
----------------------------------------

The first attempt (global routing with the ``-clock M6-M7`` range and no
spacing rule, r1 to r3) left 127, 121 and 108 trunk-layer wires. Each run
lists 7 trunk nets with global-route guides below M6, which carry the longest
wires (up to 22.3 um in r3); the rest are detours at pins.

To tell crowding from the router's own choice, the trunk nets were routed
alone (``runs/probes/trunks_alone.tcl``): on r2's routed database, which r3
repeats exactly, every signal wire was removed and the global routes of every
other net were taken off, and the detailed router ran two passes on 3 threads
(20 minutes, 81 and then 6 markers). The 340 trunk nets met no other net.
They still took 163, 204, 170 and 267 um of M2 to M5 against 4,355 and
4,805 um of M6 and M7, and the rule script counted 108 trunk-layer wires
(19 on M2, 40 on M3, 13 on M4 and 36 on M5), as many as in r3 with every net
routed. Many are the same wires as in r2. For example ``g_bank[6].u_bank/read_gclk``
joins its clock gate's GCLK pin to the A pin of its first buffer 1.5 um away.
Its global route has an M6 guide between the two pins' routing cells and the
pin stacks within those cells only, and the detailed router still joins the
pins with a 1.57 um M2 wire outside every guide, in both runs.

The detours are therefore the detailed router's choice, since a short wire
costs less than ten vias, and they are not caused by other nets. This OpenROAD
has no per-net layer limit for the detailed router. Setting the signal range
to M6 and M7 for a trunk-only route stops it at the pins (``DRT-0255``, no
path), because it then cannot reach the M1 pins at all.

The next probe blocks M2 to M5 while the trunk nets are routed
(``runs/probes/trunk_windows.py``): the trunk nets are routed first, alone,
with M2 to M5 blocked everywhere except a window at each of their pins (the
pin widened by 0.35 um on each side, at most 0.9 um on each axis, 1,860
windows and 3,031 blockages a layer). Their wires are then copied as special
wires and the nets are made special, so that the router leaves them in place
while it routes every other net, and afterwards the copies are removed and
the nets made regular again. Copying and restoring was checked on the database
of the trunk-only probe above: 340 nets held and released, the rule script's list unchanged, and
the special wires of ``pclk`` equal to its wires shape for shape. The windowed
first route is slow, since the router still visits the whole die in every
pass: on 4 threads that shared the machine with sign-off runs it took about
ten minutes a pass, and it ended clean after four passes (310, 12, 2 and 0
markers). The trunk nets alone then had 49 trunk-layer wires, against 108
without the windows. The windows of neighbouring clock cells overlap into
open corridors: ``g_bank[6].u_bank/read_gclk`` keeps its 1.57 um M2 wire,
because the windows of its buffer's A pin, of the gate's CLK pin (a pin of
the parent trunk net) and of the gate's GCLK pin join from 153.5 to 155.8 um.
Windows are shared by every trunk net, and this router has no blockage for
one net alone, so a window that stays open for one net is open for its
neighbours too. Smaller windows would part most of them, but a pin under an
M5 strap pair needs about 0.3 um to reach a free M5 track.

With smaller windows (``WINDOW_MARGIN_UM=0.2``, ``WINDOW_SIZE_UM=0.6``,
3,415 blockages a layer) the trunk-only route went 408, 37, 30, 23, 23, 18,
18 and 17 markers and stopped at the probe's limit of ten passes with 17, on
14 trunk nets: metal spacing against the window blockages and against VSS,
where a pin's window is too small to climb clear of its neighbours. The trunk
nets then had 8 trunk-layer wires of 1.03 to 2.66 um (``g_read[*]`` gate
outputs and two ``g_read[3].u_rob`` and ``g_read[0].u_rob`` subtree roots),
and the probe would route the 14 marked nets again with the other nets,
without windows.

The second route of the probe with the 0.9 um windows, every other net around
the 340 held trunk nets, first stopped at once: the router refuses global
routes on a special net (``DRT-0218``, 294 nets), so the held nets now drop
their guides. Run again on 8 threads, it went
24,511, 5,110, 4,251, 334, 114, 49, 49, 7, 7, 2, 2, 2, 2 and 0 markers in 14
passes (74 minutes, 23.0 GB at its peak), close to the ECO's own route, and
then the router crashed while it wrote its pin access points back to the
database (signal 11 in ``dbITerm::setAccessPoint``), so no database came out
and the trunk wires of the whole route were not counted. The held special
nets, whose pins the router does not access, are the likely cause; this was
not examined.

The probe did not join the flow, and the rule stays missed. Windows of about
0.6 um that still let a pin under an M5 strap pair climb, with the ECO's
route of the other nets, are the next step.

Third attempt: windows cut apart, and detours blocked round by round
--------------------------------------------------------------------

The 47 to 49 wires that the 0.9 um windows leave show where the windows join.
The gated subtrees of the ROBs and windows place their entry gates (ICGx1,
with a CLK pin 0.54 um long) and the subtree buffers (BUFx12f, with a Y pin
0.64 um long) side by side, so the windows of a dozen pins of different nets
touch. A net then runs through them on M4 and M5, for example
``clknet_0_g_read[3].u_rob/g_entry[5].gclk`` with 2.6 um of M5 among the
entry gates of ``g_read[3]``. A wire along a BUFx12f's Y pin to the next
pin already reaches 1.1 um (``clknet_4_4__leaf_clk_core_regs`` on M2).

Three more variants of the trunk-only route ran on r2's ECO database, on 3
threads beside the sign-off run r4 (``runs/probes/trunk_windows_cut.py`` and
``runs/probes/trunk_reblock.py``). The first two cut touching windows apart
in the middle between their pins and count the pairs of pins that lie too
close for a cut. The third starts from the second and, in each round, blocks
every trunk wire over 1 um below M6 on its own layer, one pitch to each side
and outside its own net's windows, and routes those nets again.

=====================================================  =====================================  =================
windows                                                markers after each pass                trunk-layer wires
=====================================================  =====================================  =================
0.9 um (second attempt)                                310, 12, 2, 0                          49
0.6 um (second attempt)                                408, 37 ... 17 (10 passes)             8
1.0 um, every pair closer than 0.1 um cut (2,039       755, 494, 468, 384 (stopped)           not counted
cuts, 277 pairs of pins too close)
0.9 um, pairs of one net cut (117 cuts, 14 too close)  318, 18, 7, 2, 2, 2, 2 ... 2            47
the same, then two rounds of blocking (48 and 33       149 ... 2, then 135 ... 4              33, then 29
blockages, 32 and 25 nets routed again)
=====================================================  =====================================  =================

Cutting every pair apart leaves windows too narrow to climb out of the
clusters, and that route did not converge. Cutting only the windows of one
net changes almost nothing, because the corridors run through the windows of
other nets. Blocking the detours found makes the router take the next free
track or layer, and each round removed only a quarter of them.

The crash of the second route was reproduced in ten minutes by a single pass
that routes 300 other nets around the held trunk nets
(``runs/probes/held_wires_detached.py``): signal 11 in
``dbITerm::setAccessPoint``, called from the router's
``updateDbAccessPoints``. Detaching the held nets' own wires did not prevent
it. With the held nets' pins disconnected for the route and connected again
afterwards (``runs/probes/held_pins_disconnected.py``), the pass ended
normally, since the router writes no access point for a pin without a net,
and all 340 held wires came back shape for shape.

With that, the second route of the trunk-first ECO ran to the end
(``runs/probes/trunk_second_route.py``, 6 threads beside the sign-off runs):
every other net routed around the 338 held trunk nets of the cut 0.9 um
windows, and the two trunk nets left in markers routed with them, in 24,929,
5,071, 4,231, 224, 63, 18, 11, 11, 1, 1, 1 and 0 markers in 12 passes
(82 minutes, 22.4 GB at its peak). All 338 wires came back shape for shape.
The rule script on that database found 47 trunk-layer wires, no padding
violation and no wire on a reserved track, against 121 for the same ECO
database routed by the flow (r2) and 108 for r3 and r4.

The trunk-first route thus more than halves the count but did not reach zero
in any variant, and the trunk rule stays missed after three attempts. The
cause lies in the placement: trunk clock cells stand side by side, with long
M1 pins, so no window can be both large enough to climb and apart from its
neighbours. The next step is to space the trunk-level clock buffers and gates
in the tree stage, so that each pin gets a window of its own, and to route the
trunk nets first in the ECO with the held pins disconnected. That changes the
placement and needs a full run. The flow is unchanged.

Fourth attempt: the pin windows of different nets, and the breaking nets routed again with every other net held
------------------------------------------------------------------------------------------------------------------

The third attempt ended with a plan to space the trunk clock cells apart in
the tree stage, so that each pin window stands alone. Before that change was
made, two probes ran on the routed database of r5 (``5_route.odb``, from the
flow of r4, *Routing closure runs*).

``runs/probes/trunk_window_joins.py`` builds the 0.9 um windows of the second
attempt at each of the 1,858 pins of the 340 trunk nets, counts the pairs of
windows of different nets that touch or lie closer than 0.1 um, and colours
the nets greedily so that no two nets with touching windows share a round::

   340 trunk nets, 1858 pins
   2277 pairs of windows of different nets touch, on 340 nets; 338 pairs are two pins of one cell, 483 pairs lie in one row
       514  BUFx12f.A - BUFx12f.A
       357  BUFx12f.A - BUFx12f.Y
       183  ICGx1.CLK - ICGx1.GCLK
       162  BUFx12f.Y - ICGx1.GCLK
       158  BUFx12f.A - ICGx1.CLK
       156  BUFx12f.Y - ICGx1.CLK
   pin distance in one row (um): median 0.59, 90th percentile 0.69, max 0.97
   10 rounds of 66, 70, 62, 51, 35, 19, 18, 13, 4, 2 nets

Every trunk net has a window that touches a window of another net. 338 of
the pairs are the input and the output of one trunk buffer or gate (a
BUFx12f's A and Y, an ICGx1's CLK and GCLK), which sit on the parent and the
child net and which no spacing of cells can part. The probe counts a pair as
in one row when its two cells stand at the same height, so its 483 pairs in
one row include those 338, and its one-row pin distances include them too.
Of the 1,939 pairs between two cells, 145 lie in one row, where padding would
part them, and 1,794 lie in different rows, since a window of 0.9 um spans
three rows of 0.27 um. Spacing the cells in the tree stage would therefore
part at most 145 of the 2,277 joins, and the plan was dropped before it was
built. Windows that touch
must instead not be open in the same route, which for all 340 trunk nets
takes 10 routes.

``runs/probes/trunk_held_reroute.py`` tries this for the nets that break the
rule only, on the routed block, so that the rounds are few and small. Every
other routed net is held for the route (special wires in place of its wire,
its own wire detached, its pins disconnected, as in the third attempt), M2 to
M5 are blocked outside the windows of the nets being routed, and the nets go
in rounds with no touching windows within a round. A round that leaves
markers is taken back. On r5's ``5_route.odb`` it found 73 trunk nets with 118
wires over 1 um below M6, and planned 4 rounds of 35, 22, 11 and 5 nets.
Holding all 62,389 routed nets, these 73 among them, took 30 s. The first
round, on 4 threads beside r5's ECO, went:

===========  =======  ===========
pass         markers  time
===========  =======  ===========
1                131  17 min 45 s
2                 57  22 min 17 s
3                 56  43 s
4                 26  32 s
5                 26  30 s
6                 17  10 min 59 s
7                 17  33 s
===========  =======  ===========

It was stopped in its eighth pass (16 markers), after 56 minutes, when the
machine's memory ran low beside the ECO (18.9 GB for the probe, 26 GB for the
ECO). No round was kept, so there is no count of trunk-layer wires after it.
Two things follow. Passes 1, 2 and 6 visit the whole die although only 35
nets are routed: together they took 184 processor minutes, against 213 for
the first pass of r5's whole-block route, so four rounds, with a take-back
where markers stay, cost several times the ECO's own route. And with every other net fixed, a pin whose window holds no free
way up keeps its marker, because the wires in the way cannot move; 17 markers
were left on 35 nets after 7 passes.

The trunk rule stays missed after four attempts, at 108 wires on the final
database. What limits it is the router: it has no layer range for one net,
and each of its routes visits the whole die, so parting the pin windows by
routes costs 4 to 10 routes. Ways that remain, none of them tried:

* a via stack from each trunk pin to M6, drawn before routing as the net's
  own fixed pin access, so that the trunk nets route in one pass with M2 to
  M5 blocked everywhere;
* the rounds of the first probe merged by cutting windows of different nets
  apart where their pins allow it, and only pins closer than the cut kept
  apart by rounds, with the cost measured on 12 threads.

Fifth attempt: a via stack of its own at every trunk pin, and the trunks joined on M6 and M7 alone
---------------------------------------------------------------------------------------------------

The four attempts before this one let the detailed router reach the trunk
pins through M2 to M5 in one route with every trunk net, so the pin windows of
neighbouring nets joined into corridors. This attempt gives every trunk pin its
own access to M6 before any trunk wire is drawn, as a net of its own, so that
no two trunk pins share a route below M6, and then joins the stack tops with
the routing layers set to M6 and M7, where the router cannot leave them. It is
a metal-only ECO on release 1.2's final database: no cell, pin or port
changes.

The construction, in three router sessions:

* **Stacks.** On a scratch copy of the block, with every regular net that is
  not a trunk net removed, each of the 1,859 trunk pins (every instance pin of
  the 340 trunk nets, and the ``pclk`` port on M4; the ``clk_core`` port is on
  M7 and needs none) is moved onto a stack net of its own. The stack net's
  other pin is a port with an M6 box, the landing: 0.4 um long on a kept M6
  track within the pin's height or one M6 pitch around it, centred on the pin
  and moved by up to 0.4 um only where the track is taken. Landings on one
  track keep 0.1 um apart. The stack nets are routed on M2 to M6, so the
  router draws each via stack and its jogs with its own design rules.
* **Tops.** On a new scratch copy, each trunk net's pins are replaced by ports
  made of the M6 shapes of its stacks, and the trunk nets are routed with the
  routing layers set to M6 and M7, so that no wire of this route can lie
  below M6.
* **Signals.** On release 1.2's database, each trunk net's wire is replaced
  by its stack wires and its top wire. Every signal net with a shape within
  two pitches of its layer of a new trunk shape is taken off and routed again
  on its own global routes, with every other net held as special wires and
  its pins disconnected (the workaround of the third attempt).

Each step is a session of its own, since the router keeps its design from one
call to the next within a session and did not find the ports made after its
first call (``DRT-0104 Terminal trunk_top_1 not found``). The wires go from
one session to the next as their encoding steps in a file (paths, points,
vias and the router's patch rectangles); on 7,342 routed nets of release 1.2
the wires made again from their steps had the same shapes and patches, and
the shape comparison that the stage uses found a wire with its patch dropped,
and one with a point moved by 36 nm, different
(``runs/probes/trunk_roundtrip.py``).

Two candidates ran on the trunk nets alone (``runs/probes/trunk_stacks.py``
and ``runs/probes/trunk_tops.py``, then the first two steps of the flow stage
``flow/trunk_eco.py``):

====================================  ================================  ========================================  =================
candidate                             stack route markers               top route markers                         trunk-layer wires
====================================  ================================  ========================================  =================
A: landings kept a layer spacing      38, 3, 3, 2, 2, 0 (8 threads,     336, 12, 7, 6, 6, then 1 for 11           0
from the supply's M6 shapes           929 s)                            passes (stopped at the probe's limit)
B: landings kept 0.3 um from the      37, 3, 3, 2, 2, 0 (12 threads,    359, 14, 9, 6, 6, then 1 for 11           0
supply's M6 shapes on their track     711 s)                            passes, 0 at the 17th (12 threads,
and the tracks beside it                                                761 s)
====================================  ================================  ========================================  =================

The trunk-layer wires are the rule script's count (``scripts/check_rules.py``)
on the trunk nets alone, which also found no padding and no reserved-track
violation. In candidate A no stack shape reached more than 0.53 um beyond
the box of its pin (median 0.20 um). The one marker that A left was an M6
spacing marker between ``clknet_4_8__leaf_clk_core_regs`` and ``VDD``: the
stack top lay one track below an M6 pad of the supply's M5 to M8 via stack,
which is 54 nm tall and so stands 21 nm from a wire on the next track, and the
top's join ran east along that track past the pad to its M7 via. Candidate B
keeps each landing 0.3 um from any supply shape on its track or the tracks
beside it, which leaves at least four M7 tracks for the join's via on either
side, and its top route ended with no marker.

Two first runs of the flow stage failed and were changed before B. With the
other nets hidden (wire detached, pins disconnected) instead of removed, the
stack route went 78, 46, 30, 29, 29 and 27 markers (stopped), 27 of the 29
of its fifth pass min-area markers on the M7 port pins of DMA and read-port
nets whose wires were hidden, and the stage now works on a scratch
copy with the other nets removed. A port left without a net crashes the
router (signal 11 in ``TopLayerBTermHandler::processBTermsAboveTopLayer``), so
the ``pclk`` port stays on a net of its own during the top route.

.. image:: ../doc/images/trunks_rob0_r5.png
   :width: 45%
.. image:: ../doc/images/trunks_rob0_eco.png
   :width: 45%

The pictures show the twelve entry gates of ``g_read[0].u_rob`` (grey, other
cells hatched) with every trunk wire in a window 1 um around them, in release
1.2 (left, r5's final database) and on the trunk nets alone of candidate B
(right, ``8_trunks_alone.odb``): M2 dark blue, M3 green, M4 orange, M5 red,
M6 purple, M7 light blue, pins grey (``runs/probes/trunk_picture.py``). In
release 1.2 the gates' nets run on M3 to M5 between the gates; after the ECO
each pin has a short stack (the orange and red stubs) and every join is on M6
and M7.

The whole block (run r6: the clone of r5 with the stage added, ``make
trunk_eco`` on 12 threads, so on r5's ``6_final.odb``, whose hashes are in
``r5_hashes.txt``). The signal step put each trunk net's new wire in place
(0 trunk-layer wires over 1 um), found 6,960 signal nets with a shape within
two pitches of a new trunk shape (on the layer of the shape, with the cut
layers at the pitch of the layer below) and held the other 55,714 routed
nets, the trunk nets among them. The two pitches are there because the router
does not check two held shapes against each other, so every signal shape near
enough to a new trunk shape to break a spacing, end-of-line or cut rule must
be routed again. The route of the 6,960 nets went 26,463, 9,893, 8,536, 2,780, 1,781, 1,559, 1,481, 1,379, 1,342 and 1,315
markers in 10 passes (1 h 47 min on 12 threads, the last three passes beside
a CI run), and it was stopped, since it lost only 2 to 7% a pass. In the sixth
pass, 1,559 markers lay on 633 nets: end-of-line keep-out (630) and shorts
(552) on M2 to M4 for the most part, between two signal nets or a signal net
and an instance pin; 11 were shorts with a trunk net. 1,178 of them (76%)
lay in one spot of about 6 um by 14 um east of the keep-out at the south
edge (x 29.7 to 39.0 um, y 0.4 to 16.7 um, most within x 33 to 37 and y 3 to
9 um), among the DMA request nets and the leaf clock nets of
``u_dma/g_request[1]`` (``u_dma/net5154`` is in 82 markers there). The
markers elsewhere, 381, were spread over the die. For comparison, the
release's own ECO route of every signal net went 24,081, 4,848, 3,942,
208 ... 0 in 9 passes in r5.

========================================  ======================  ===================================
trunk-layer wires (rule script)           release 1.2             fifth attempt (r6)
========================================  ======================  ===================================
trunk nets alone                          108 (r2's database,     0 (stacks and tops, 0 markers)
                                          second attempt)
whole block                               108 on 65 nets (r5)     r6: no final database (signal route
                                                                  not converged); r6b: 0 (every
                                                                  signal net routed again; no timing
                                                                  or sign-off yet)
========================================  ======================  ===================================

The spot is not crowded by trunk wires. In its core, 4 um by 6 um at x 33
to 37 um and y 3 to 9 um, release 1.2 has 202 cells (101 of them BUFx2
port buffers) and 2,661 signal wire segments (660 on M2, 900 on M3), and
only two trunk nets, with 42 wire segments in r5 and 51 after the ECO
(of which 21 on M3 to M5, the stacks). The few signal nets that the
two-pitch rule takes off there have to find a way back between held wires
that cannot move, in the densest routing of the block.

What is left: the signal route. In the spot above, every signal net that
crosses it, not only those near a trunk shape, could be routed again, so that
the router has the room it had in the release's own ECO. Routing every signal net again with only the
trunk nets held is the release ECO's own method, which converged, but it moves
setup by up to 15 ps (*Routing closure runs*) and the ECO may not change a
cell, so the timing would have to be held by metal; a tighter clearance
reroutes fewer nets but relies on the router's spacing being the largest rule
distance. The trunk nets alone are done and need not change.

A second way for the signal step was started with the time left (run r6b:
``TRUNK_ECO_REROUTE=all``, in a scratch folder on r6's stack and top wires,
12 threads): every one of the 62,334 signal nets is routed again on its
global routes with only the 340 trunk nets held, as the release's own ECO
stage routes the block again. It went 25,150, 5,425, 4,559, 496, 240, 206, 59, 2, 2 and 0 markers in 10 passes
(the step took 4,617 s), against the release ECO's 24,081, 4,848, 3,942,
208, 40, 6, 2, 2 and 0 in r5. The step's checks passed: no trunk wire below
M6 over 1 um, and ``8_final.v`` and ``8_final_pg.v`` equal release 1.2's. The
rule script on that ``8_final.odb`` found 0 trunk-layer wires, 0 padding and
0 reserved-track violations, the first whole-block database to meet the rule.
Nothing else was run on it before the session ended: no extraction or
timing, no GDS, no sign-off and none of the other team scripts. The
release ECO's whole route moved setup by up to 15 ps (*Routing closure
runs*), the worst path has +10.2 ps at SS, and this ECO may not change a
cell, so timing is the first thing to check on it.

Timing of the whole-block route, the margin hold and the repair step (r6b, r8, r8r)
-----------------------------------------------------------------------------------

**r6b's timing.** r6b's ``8_final.odb`` was extracted and reported by hand
with the stage's own extraction and mode reports (``flow/extract.tcl``,
``flow/report_mode.tcl``, 8 threads, in its scratch folder). Setup and hold
held: +7.4 and +17.2 ps in func at SS, +255.9 and +6.2 ps at FF (release
1.2: +10.2, +18.0, +250.8, +7.9). But 7 pins broke the cells' 320 ps slew
limit at FF, in both modes: the scan-enable pins of ``net6781``, a BUFx24
driving 48 pins, at up to 323 ps (286 ps in release 1.2). Its wire was
83.8 um against 82.0 um (``runs/probes/eco_r8/trunk_netlen.py``), so the rise came from the tree the router drew
between the pins, not from length. Across all pins over 60% of their limit,
r6b's slews rose by up to 24% at FF and 21.5% at SS against release 1.2's;
in the band from 80 to 85% of the limit the largest rise was 19.3%
(``runs/probes/eco_r8/slew_compare.py``).
``scripts/clock_skew.sh`` on r6b's database gave 50.7 / 38.7 / 34.4 ps at
SS / TT / FF (release 1.2: 65.9 / 49.3 / 39.5).

**Margin hold (``flow/trunk_margins.tcl``, ``TRUNK_ECO_MARGIN`` = 0.75).** A
new first step lists, in four sessions side by side (func and shift at SS
and FF, on ``6_final.odb`` with ``5_eco.spef``), every pin over 75% of its
slew or capacitance limit in release 1.2: 102 nets. The signal step holds
those nets as release 1.2 routed them unless they come within two pitches
of a new trunk shape. The listing fails on a line it cannot read and when
its report may have left pins out; with ``MARGIN_ROWS=100`` it stopped as
it must ("the slew report ends at 100 rows with 29.345 of slack").

**r8** is ``make signoff NUM_THREADS=12`` of ee45f35 in r5's clone (make
rebuilt nothing before the ECO). Stacks 687 s (0 markers), tops 787 s (359,
14, 9, 6, 6, 1 ... 0, as in r6), margins 140 s. Of the 102 margin nets, 22
were held and 80 came within two pitches of a new trunk shape and were
routed again, ``net6781`` among them (its closest approach is half an M3
pitch, ``runs/probes/eco_r8/margin_clearance.py``). The signal route went 25,136, 5,549, 4,574, 382, 108, 49, 35, 38, 8,
6, 6, 2, 2, 2 and 0 markers in 15 passes (5,806 s). The mode reports gave
setup +10.2 ps and hold +16.5 ps in func at SS, +251.6 and +6.5 ps at FF,
but 13 slew violators at SS, all on ``g_read[1].u_rob/net5234`` (up to
326.2 ps). r8 was stopped after those reports; its GDS and sign-off did not
run.

**Repair step.** The signal step now writes ``8_signals.odb``; it is
extracted, ``flow/trunk_margins.tcl`` lists the nets with a pin over
``TRUNK_ECO_REPAIR`` (0.95) of a limit there, and the repair step routes
those nets again with every other net held. Three ways were tried on r8's
signal-step database, in a scratch folder, by hand (``runs/probes/eco_r8/r8_repair.sh``; the first two
ran as earlier versions of the step, which were not kept):

* a rule of twice the width on M3 to M7 for the 5 listed nets: 2,242,
  1,638, 1,749 markers (metal spacing 751, rectangle-only 711, shorts 178
  in the second pass), stopped;
* an incremental global route with the signal layers set to M4 to M7: the
  nets' new guides stayed on M1 to M3, stopped before routing;
* the nets' guides on M2 and M3 moved to M4 and M5 outside their pins'
  gcells, which get a guide on every layer from M1 to M5 (``lift_guides``):
  0 markers in 324 s (the step 372 s). This is the committed step.

Run **r8r** is r8's signal-step database with that repair step, run by hand
at 19bec72's code in the scratch folder, then the stage's extraction and
mode reports (``runs/probes/eco_r8/r8r_timing.sh``), the GDS (``flow/gds.py``), the ECO's sign-off
(``signoff run signoff/brenta_smi_eco.toml --record``) and ``make scripts``
in r5's clone with those files in ``build/flow``. It is not a ``make`` run.

=======================================  =========================  =============================
figure                                   release 1.2 (r5)           trunk ECO (r8r)
=======================================  =========================  =============================
trunk-layer, padding, reserved-track     108 / 0 / 0                **0 / 0 / 0**
(``scripts/check_rules.py``)
setup, func, SS / FF (mode reports)      +10.2 / +250.8 ps          +10.2 / +251.6 ps
hold, func, SS / FF (mode reports)       +18.0 / +7.9 ps            +16.5 / +6.5 ps
slew and capacitance violators           0                          0 (all four mode reports)
setup / hold in sign-off                 +10.2 / +7.9 ps            +10.2 / +6.5 ps
clk_core skew, SS / TT / FF (script)     65.9 / 49.3 / 39.5 ps      50.8 / 39.2 / 34.8 ps
team scripts (``make scripts``)          all but the rule script    **all pass** (floorplan and
                                                                    scan, rules 0, footprint,
                                                                    SLVT 0.40%, skew, four-state
                                                                    check, scan shift 16 of 16,
                                                                    and their bad-input cases)
sign-off                                 SIGNOFF PASS, 28 passed    **SIGNOFF FAIL**, 27 passed;
                                                                    drc and routing failed
=======================================  =========================  =============================

The ECO's sign-off passed every other check, ``frozen`` among them (12 of
12: netlist, placement, base layers, clock tree, ports, pins, pin order and
outline kept, V7 to M9 unchanged), in 1,454 s. It failed on corner-to-corner
spacing alone:

* ``drc``: rule M2.S.6, 14, and M3.S.6, 19 ("Min. corner-to-corner spacing
  between two M2 / M3: 20nm");
* ``routing``: Corner_Spacing on M2 42, M3 70, M4 3 and M6 6 (121 pairs).

Every one of the 121 pairs has a net that was held as special wires in one
of the ECO's routes: a held margin net against a rerouted net (46), a
repaired net against a net held in the repair route (38), a trunk net
against a rerouted net (32), and 5 trunk against trunk on M6 (stack tops,
which the top route saw as port shapes). The router's own checks found no
marker in any of these routes, so it does not apply the corner spacing rule
against special wires or port shapes. Release 1.2's routes, which hold no
net, have none.

A detailed route of the whole repaired database with every net regular
again was tried by hand (``runs/probes/eco_r8/r8r_clean_route.tcl``): its first pass found 19 to 20
markers by a third of the die, but it stopped on a pin without access point
(DRT-1231) at 70%, and the second try, with that net's wire taken off, was
killed when a sign-off run was started beside it by mistake (``make -n
signoff`` runs the recipe, since it calls ``$(MAKE)``; that run also emptied
the sign-off folders of r5 and r8r, whose summaries were kept in their
logs). The third try, again with that net's wire taken off, finished its
first pass with 1 marker (20 at most on the way), then stopped in post
processing on a connectivity error (DRT-0206) of the trunk net
``g_read[3].u_win/delaynet_1_clk_core``, at the ICG clock pins of two window
entry gates and their BUFx12f driver. Whether the router moved that trunk
net or read its assembled stack and top wires as apart was not found. The sign-off's detailed reports of r8r are therefore gone; the
figures above are from its console summary.

What is left for the trunk ECO:

* the corner spacing against held shapes. Ways: a last route of the whole
  database with every net regular (as tried), whose router would mend them
  but may also move trunk wires, so the trunk nets would need guides on M6
  and M7 only outside their pins' gcells; or holding no net as special
  wires at all;
* ``make signoff`` from a clean checkout with the ECO in it. On this kind of
  machine it takes about 4 h 5 min to ``6_final`` (r5), about 2 h 10 min for
  the ECO (r8 and r8r) and 25 min for the sign-off, more than a session's six
  hours before landing. A clone with an empty build folder (ee45f35) was
  taken through global routing in this session: ``1_synth.v``,
  ``3_place.odb`` and ``4_cts.odb`` equal r5's byte for byte.

Clean step on r8r's database (run r9c, by hand)
-----------------------------------------------------------------------------------

The clean step (``flow/trunk_eco.py clean``, run through ``flow/trunk_clean.sh`` in
``make trunk_eco`` after the repair step) routes the repaired database once more
with every net regular, so that the router applies its corner spacing rule to all
wires. Three findings made it work; each was seen on r8r's database:

* DRT-0206 came from the assembled trunk wires: a top wire that starts inside a
  stack's line-end extension, without touching the stack's last point, reads as
  apart for the router, whose connectivity follows path points. A model of that
  reading (``flow/trunk_joints.py``) found 114 such gaps on 94 trunk nets of r8r's
  database (a superset of the router's 19); it was seen to fail on those wires. The
  step adds a zero-extension joint inside metal already drawn at each gap, and
  fails if a joint lies outside the metal or a trunk net still reads as apart.
* DRT-1231: the held routes of the signal and repair steps lose the pins' access
  points (219,056 of 220,046 signal pins had none on r8r's database; 1,112, the
  macros' among them, in release 1.2). The step runs ``pin_access`` first (back to
  1,112). One pin, ``u_sched/prior_q[0][134]$_DFFE_PP_/SI``, still stopped the
  router, so its net's wire (``u_sched/_00449_``) is taken off and routed again;
  ``flow/trunk_clean.sh`` does that from the log, and now reads the pin names
  without pathname expansion (bash stripped their escapes in one try).
* With every net regular, the router read 267 to 287 markers on r8r's database
  after its first pass and took the trunk nets up around them: after its second
  pass 295 markers stood on trunk nets alone (min area, end-of-line keep-out and
  spacing on M6). The installed router takes a net whose wire is written as FIXED
  as fixed: it never takes it up for a marker, runs its all-net passes
  incrementally, and does not write it back. The step now writes the trunk wires
  as FIXED.

Run r9c (``runs/probes/eco_r9/r9_clean.sh``, 12 threads, on r8r's repaired
database in a scratch build folder): 267 markers after the first pass, 0 after the
second; 53 nets' wires changed, none of them a trunk net; 0 trunk wires below M6
over the 1 um allowance; the netlists equal release 1.2's; 1,657 s. The rule
script on its ``8_final.odb``: RULES PASS.

``runs/probes/eco_r9/r9_after.sh`` on r9c then wrote the GDS, the extraction and the
four mode reports (``runs/probes/eco_r9/r9c_modes.txt``): func at SS setup +10.2 ps,
hold +16.5 ps; func at FF setup +251.6 ps, hold +6.6 ps; shift at SS and FF met;
0 slew or capacitance violators in all four.

Not run on r9c before this commit: the
ECO's sign-off (``runs/probes/eco_r9/r9_after.sh`` and ``r9_signoff.sh`` are the
script for it) and the team scripts. Whether the corner-spacing pairs and the
33 DRC errors of r8r are gone is therefore not known, and the ECO is not signed
off. ``make trunk_eco`` from ``6_final`` with the clean step in it has not run.

Run r10: ``make signoff`` of 8b31597 from a clean checkout, with the clean step
-----------------------------------------------------------------------------------

Run r10 is ``make signoff NUM_THREADS=12`` of commit 8b31597 in a new clone
with an empty build folder, on a machine of the same kind as r5's but about
2.6 times faster (the first detailed route took 1,806 s against r5's 4,721 s).
It took 3 h 25 min from synthesis to the end of the hand-off views. Its figures
and excerpts are in ``runs/r10/``: ``runtimes.txt`` (every stage),
``r5_hashes_check.txt``, ``eco_steps.txt`` (the trunk ECO's own lines and the
mode reports), ``signoff_summary.txt`` (both sign-off runs), ``scripts.txt``
(the team scripts on the ECO's database) and ``routing_violations.txt``.

* Release 1.2: every database that ``runs/r5_hashes.txt`` lists, from
  ``1_synth.v`` to ``6_final.def``, equals r5's byte for byte, and its sign-off
  (``signoff/brenta_smi.toml``) gives SIGNOFF PASS with 28 checks passed.
* The trunk ECO, as ``make trunk_eco`` runs it from ``6_final``: stacks (274 s,
  1,859 stack wires, 0 markers), tops (292 s, 0 markers, 0 trunk wires below M6
  over the allowance), signals (2,082 s; 62,312 signal nets routed again, 362
  held; 0 markers), repair (189 s; 5 nets over 95% of a limit routed again on
  lifted guides; 0 markers) and clean (1,140 s in two tries: the first stopped on
  the pin ``u_sched/prior_q[0][134]$_DFFE_PP_/SI`` without access point, and
  ``flow/trunk_clean.sh`` took its net's wire off for the second; 114 joints on
  94 trunk nets, 0 markers, 53 nets changed, none of them a trunk net, the
  netlists equal release 1.2's). The clean step's counts (joints, markers,
  changed nets) and the mode reports below are those of r9c, which ran the same
  step by hand on r8r's database.
* Mode reports of the ECO's database: func at SS setup +10.2 ps, hold +16.5 ps;
  func at FF setup +251.6 ps, hold +6.6 ps; shift met at SS (+3,115.2 / +26.3 ps)
  and FF (+3,449.9 / +10.3 ps); no slew or capacitance violator.
* Team scripts on the ECO's ``8_final.odb``: all pass, with their bad-input
  cases (floorplan and scan, rule script 0 trunk-layer, 0 padding and 0
  reserved-track violations, footprint, SLVT 0.40%, skew 50.8 / 39.2 / 34.8 ps at
  SS / TT / FF, four-state check, scan shift on all 16 chains and the broken
  chain caught).
* The ECO's sign-off (``signoff/brenta_smi_eco.toml``): **SIGNOFF FAIL**, 27
  checks passed, ``drc`` and ``routing`` failed. DRC: 1 M2.S.6 and 6 M3.S.6
  (corner-to-corner spacing) in the 57 of 285 windows that the deck ran on (r8r:
  14 and 19). Routing: 35 corner-spacing pairs (M2 4, M3 24, M4 1, M6 6; r8r:
  121). Every pair has a trunk net in it; 29 pair a trunk net with a signal or
  other clock net, and 6 pair two trunk nets (5 on M6, 1 on M2). The DRC
  positions match routing pairs (164.48, 132.71 on M2; 118.79, 100.30 on M3).
* So the clean step removed the pairs between two signal nets that the held
  routes caused, but not those against the trunk wires. The clean route ran
  with the trunk wires FIXED, and the router does not report corner spacing
  against them (its route ended at 0 markers): the same blindness that the held
  special wires caused, now on the trunk wires alone. The 6 pairs of two trunk
  nets are likely from the stacks and tops steps, whose trunk-only routes held
  the stack wires while they routed the tops; that was not checked.
* ``make signoff`` ended with an error, as its recipe requires when a sign-off
  run does not end in SIGNOFF PASS. ``make handoff`` in it wrote the views from
  release 1.2's database (the Makefile's default until the ECO is signed off):
  LEF check and model check pass, and the rule report there shows release 1.2's
  108 trunk-layer wires.

Probe r10k: the remaining corner-spacing pairs repaired by hand
-----------------------------------------------------------------------------------

``runs/probes/eco_r10/corners.py`` runs on a copy of r10's ``8_final.odb`` in a
scratch folder (``/var/cache/r10k/B``, as ``8_cleaned.odb``). It is not part of
the flow.

* ``find`` writes the trunk wires as ROUTED and runs the router's
  ``check_drc`` over the whole die with the database's own gcell grid: 882
  markers, most of them end-of-line keep-out and end-of-line spacing between
  signal nets, which the sign-off does not fail on; of the corner-spacing
  markers, 15 were counted with a trunk net (that count missed the trunk nets
  with brackets in their names, whose escapes differ between the database and
  the report; the script compares names without escapes since). The sign-off's
  routing check reads the die in tiles with a gcell grid of its own, and its
  pairs differ from these, so ``fix`` takes its markers from the sign-off's
  tile reports of r10 instead.
* ``fix`` reads the corner-spacing markers of those reports (79 distinct
  boxes for the 35 pairs). For a pair of a trunk net and another net, it takes
  the other net's wire off and puts an obstruction on the marker's layer over
  the marker grown by 60 nm, so that the router keeps that net clear of the
  trunk wire's corner; for a pair of two trunk nets, it writes both trunk
  wires as ROUTED, so that the router sees the pair and may take them up
  inside the guides that the clean step gave them. It then routes as the
  clean step does, takes the obstructions off and writes the trunk wires as
  FIXED again.
* First try (12 threads): 30 nets taken off, 29 obstructions, 5 trunk pairs
  (10 trunk nets) written as ROUTED; 429 markers after the first pass, 106 after
  the second, then the router stopped on a pin without access point (DRT-1231,
  ``u_sched/offer_q[11]$_SDFF_PP0_/SE``, net ``net6948``), 661 s.
* Second try, with ``net6948``'s wire taken off too (31 nets, 1,354 s):
  479 markers after the first pass, 106, 99, 6, 6, then 2 from the sixth pass
  to the last (the 47th); both are spacing to an obstruction on M2, beside the
  pins of ``u_dma/_2727_`` and ``net6711``, and go with the obstructions. No
  net was left without a wire. ``runs/probes/eco_r10/after.sh`` then wrote its
  GDS and ran the ECO's sign-off with ``--only routing,drc`` on it: **routing
  PASS (6 of 6) and drc PASS (3 of 3)**, on the same 57 of 285 windows as r10.
  But the rule script finds 1 trunk-layer wire: ``clknet_3_3_0_clk_core_regs``,
  3.47 um on M4, one of the ten trunk nets written as ROUTED, which the router
  took up and routed again partly below M6 (guides steer the router but do not
  bind it). Excerpts: ``runs/probes/eco_r10/r10k_try2.txt``.
* Third try: the same, with ``clknet_3_3_0_clk_core_regs`` kept FIXED
  (``KEEP_FIXED``), so that its pair with ``clknet_4_7__leaf_clk_core_regs`` on M6
  is left to the other net. Running at this commit.
