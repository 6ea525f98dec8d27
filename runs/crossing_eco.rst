Crossing ECO
============

Two faults of the clock crossing were found on release 1.3, whose RTL is
frozen. Both are mended by the patch ``eco/crossing.patch`` on a copy of the
sources and put into release 1.3's database as gates by ``flow/crossing_eco.py``
(``make crossing_eco``), which gives release 1.4.

Causes and fixes
----------------

**A started stream read idle with neither DONE nor ABORTED.** After a core
reset, ``smi_cdc`` drove BUSY to 0 at the pclk edge that registered the
synchronized core hold, the first edge at which ``abort_event`` was high,
but ``smi_apb_regs`` set ABORTED only at the next edge. A STATUS read that
completed at that edge (the third pclk edge after ``rst_core_n`` fell in the
failing case) returned 0x0, and DONE_ALL and ``irq`` showed the same gap. The
patch shows ``aborted | abort_event`` in STATUS, DONE_ALL and ``irq``, so the
idle view, the START refusal and ABORTED with ``irq`` appear at one edge. The
bench case ``reset_status`` reads STATUS and DONE_ALL at every pclk edge
across a core reset placed at each clk_core phase of pclk, and starts idle
streams at each edge. On the frozen RTL it fails:

::

   fall at clk_core offset 0, plan 0, shift 0, pclk edge 3 after the fall: stream 1 reads STATUS 00000000,
   with BUSY, DONE and ABORTED all 0 after its START was accepted

**The block never left its reset handshake in a four-state simulation.**
``apb_answer`` and ``core_answer`` had no reset, and each reset loads its hold
phase from the other side's answer, so in Icarus both phases stayed unknown
and every START was refused. The four-state check passed only because it
idled after reset. The patch clears each answer with its own domain's reset.
The check (``scripts/xcheck.sh rtl`` in the patched copy) now programs stream
0, starts it, runs it to DONE and checks every control output at every clock
edge. On the frozen RTL it fails (the START is refused and STATUS never reads
BUSY), on the patched RTL it passes.

**The answer resets alone opened a race.** The crossing sweep got four new
overlap cases: an APB reset during a core hold and a core reset during an APB
hold, each for both hold phases, over every set of late synchronizer outputs
and nine clk_core phases. With the answer resets alone it failed 840 of
50,688 cases, all of them a core reset followed by a one-cycle APB reset:

::

   ERROR apb_reset_in_core_hold_phase0 late=request phase=0 starts=2 apb_cycles=1 offset=1:
   core took stream 010000 after the resets with no START accepted

The core reset's cleared answer matched the APB hold's phase, loaded from the
answer before it, and ended the APB hold one edge after it began, at the edge
that cleared the request toggles. The APB reset's cleared answer had already
ended the core hold, so the core left its quiet state while its synchronized
toggle was still 1 and took a stale start. The patch ends the APB hold only
once every request toggle reads 0, so the core sees the toggles cleared
before it sees the hold end. The sweep then passes in full (50,688 cases, 0
failed), and the frozen RTL passes the new cases too.

The protocol model was rewritten as a clock-edge model of ``smi_cdc`` and
``smi_apb_regs``, since the old one modelled each answer as a valid bit with a
four-phase drop and could not show this race. Its run with three resets
found the race on the answer resets alone ("core took a start that was not
accepted"). With the hold waiting for zero toggles, the runs of ``make
model-eco`` give:

==================================================  ===========  ======  =================
run                                                 states       time    result
==================================================  ===========  ======  =================
protocol (no reset, two-word streams)               3,139,977    150 s   no error found
protocol-resets (two resets, no drain property)     21,401,256   225 s   no error found
protocol-dma-reset (one reset, one-word streams)    4,010,193    160 s   no error found
protocol-dma (DMA traffic, no reset)                1,629,104    84 s    no error found
==================================================  ===========  ======  =================

The two-reset run without the zero-toggle condition fails at once on "core
took a start that was not accepted". At three resets the exploration passed
26 million states in the five minutes allowed and did not end, and proving
the drain property at two resets was still far from done after several
minutes, so the run checks safety and deadlock only. These runs went on a
machine that was busy with the flow, in a scratch copy of the patched
sources.

The ECO
-------

``flow/crossing_eco.py patch`` starts from release 1.3's ``8_final.odb``:

=================================  ======================================================
change                             gates
=================================  ======================================================
answer resets                      an inverter of the reset and an AND gate ahead of each
                                   answer flop's D pin (4)
APB hold ends on zero toggles      two AND3 of the toggles' QN, an AOI21 with the hold's
                                   QN, and an OR gate ahead of the hold's D pin (4)
ABORTED view                       for each stream an inverter of ``abort_event`` and an
                                   AND gate with the ABORTED flop's QN, which takes every
                                   functional load of that QN; the scan-in loads stay (12)
=================================  ======================================================

Each gate takes the sites of filler cells next to its pins, in a spot free
of other nets' M2 shapes and a site clear of the cells at either end of the
filler run, and the sites left over get new fillers. No other cell moves. The
changed and new nets are routed again, globally and in detail, with the trunk
wires FIXED. The first route in r12 placed five gates against cells with five
or more signal pins, and the rule script counted 5 padding violations on that
database:

::

   padding	u_cdc/core_phase$_DFFE_PP_ (SDFHx1_ASAP7_75t_L) touches u_cdc/eco_apb_answer_reset_and on its right

The gates now keep a site from both ends of their filler run, and the patch
step was run again.

Run r12
-------

Run r12 began in this checkout's build folder, empty at the start, with ``make
trunk_eco NUM_THREADS=12`` of 169bd7a. Release 1.2's nine databases equal
r5's byte for byte, and the trunk ECO's markers, corner pairs, DRT-1231 pins
and changed nets equal r11's step for step (``runs/r12/``). ``make
crossing_eco NUM_THREADS=12`` then ran the patch step twice: the first
database broke the padding rule (above), the second gives:

* 20 gates placed in filler sites, 22 fillers added in the sites left over;
* 24 nets taken off and 20 new nets routed with 0 markers in 654 s, trunk
  wires unchanged, 10 other nets moved by the router;
* the router's whole-die check: 822 markers (823 on ``8_final``), none of
  them corner spacing with a trunk net;
* mode reports of ``9_final``: func at SS setup +10.7 ps (``8_final``:
  +11.1) and hold +17.9 ps, at FF setup +250.6 ps and hold +6.3 ps, shift
  met, no slew or capacitance violator;
* rule script 0 / 0 / 0.

The crossing ECO's sign-off (``signoff/brenta_smi_crossing.toml``) first gave
SIGNOFF FAIL with 28 checks passed: its only failure was the [frozen] table's
``except = ["FILLER*"]``, which matched no change, since the check does not
count fill. With that entry taken out it gives **SIGNOFF PASS, 29 passed**
(frozen 10 of 10, equiv 6 of 6 against the patched synthesis, bench 16 of
16, mutants 2 of 2, drc 3 of 3 in 57 of 285 windows, slack 36 of 36: setup
+10.7 / +183.4 / +249.8 ps and hold +17.9 / +12.3 / +6.3 ps at SS / TT /
FF; 20 cells added, none moved, removed or resized, 53 nets rerouted). The
team's scripts pass on ``9_final.odb`` (rule script 0 / 0 / 0, SLVT 0.40%,
skew 51.1 / 39.9 / 35.5 ps, the four-state checks on the netlist and the
stream check on the patched RTL with their bad-input cases, 16 of 16 chains
shift, the broken chain caught), and the hand-off views of ``9_final`` passed
their LEF and model checks. ``make signoff`` as a whole was not run in r12.

Run r13
-------

Run r13 is ``make signoff NUM_THREADS=12`` of 861661c in r12's build folder.
The flow rebuilds a stage when the content of its inputs changes, so only the
GDS of ``6_final`` (found older than its database) and the synthesis of the
patched sources (whose patch had changed in a comment) ran before the sign-off
runs. All three end in SIGNOFF PASS: release 1.2 with 28 passed, release 1.3
and release 1.4 with 29 each, and each wrote the figures that
``runs/signoff.csv`` already held. The team's scripts and the hand-off checks
pass on ``9_final`` as in r12 (``runs/r13/``).

After r13, the inverter-and-AND construction that the patch step repeated for
the answer resets and the ABORTED view became one function of
``flow/crossing_eco.py``, ``and_not``, which keeps each caller's order of
creation and connection. ``make crossing_eco NUM_THREADS=12`` on r13's build
folder then wrote ``9_final.odb``, ``9_final.v``, ``9_final_pg.v`` and
``9_final.def`` byte for byte equal to those signed off (9_1_patch 810 s).

The patched protocol model's two-reset run with the drain property, which the
model target leaves out, became the target ``make model-eco-drain`` (four
threads, a five-hour limit). In r13 it found no error: 21,401,256 states and
the drain property holding in every one, in 901 s, and in 1,401 s in a first
run while the sign-off runs shared the machine (``runs/r13/model_drain.txt``).

On release 1.4's database, ``signoff run signoff/brenta_smi_crossing.toml
--release`` gave SIGNOFF PASS with 30 checks passed, ``record`` among them
(18 of 18 figures equal to ``runs/signoff.csv``; ``runs/r13/release_summary.txt``).

Differential DRC of the ECO's region
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's DRC runs the deck on 57 of the die's 285 windows of 10 um.
Mapped onto that grid, the stock markers of its run on release 1.4 lie in
one of the six windows that hold ECO cells, so the sign-off need not have
seen the ECO's cells and wires at all. ``make eco-drc``
(``scripts/eco_drc.sh``, ``scripts/eco_drc.py``) covers the region: it cuts
27 tiles of 10 um over the ECO's cells and every cell on their 44 nets (5 um
wider on each side) out of ``8_final.gds`` and ``9_final.gds``, each cut 1 um
wider than its tile and flattened, runs the platform's KLayout deck on all 54
cuts, and compares the markers whose centre lies in a tile. A first try with
hierarchical cuts compared nothing useful: KLayout numbers the cell variants
that a cut makes in an order that the ECO's cells change, so 920 markers
seemed new. A try on one cut of the whole region had spent over ten minutes
on one rule (GATE.ACTIVE.S.4) when it was stopped.

In r13 the deck found 11,863 markers in the tiles before the ECO, in 17 rules
(the cuts' edges make 53,069 more, in the halos, which do not count). Fifteen
of those rules are among the 16 that the sign-off's run lists as broken by
stock blocks and does not judge; the other two, ACTIVE.LUP.1 (30) and
M1.S.4-5 (2), have the same markers after the ECO. After the ECO there are
11,899: no marker of any other rule, and 53 new markers of four of those
rules (M1.S.2 1, M4.S.5 10, M5.S.5 4, V5.M6.AUX.2 38), all four on the
sign-off's list. The check passes; its bad-input case,
a 10 nm wide M1 rectangle beside an ECO inverter, fails it with one new
M1.W.1 marker (``runs/r13/eco_drc.txt``).

The sign-off's own DRC was then drawn nine more times on release 1.4
(``signoff run signoff/brenta_smi_crossing.toml --only drc --seed N`` for N
= 2 to 10, each with its own ``--out``, 216 to 260 s each): every draw passed.
The probe ``runs/probes/drc_windows/windows.py`` maps each draw's stock
markers onto the grid of 19 by 15 windows and counts a window with ten or
more of them as covered. By that estimate the ten draws covered about 201 of
the 285 windows, all six that hold ECO cells among them (from the eighth
draw on), and the tenth added none (``runs/r13/drc_seeds.txt``).
