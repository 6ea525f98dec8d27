# Brenta-SMI

Brenta-SMI is the stream address generator and scratchpad interface of an
inference tile. Six affine stream engines (four read, two write) turn loop
descriptors into word addresses, a one-cycle scheduler grants each of eight
64-bit SRAM banks to one requester per cycle, and reorder buffers return read
words to the compute array in stream order. The tile DMA moves 512-bit lines
through the same banks, and the descriptors are written over APB on their own
clock. The block is flat (`brenta_smi`), in ASAP7, at 850 MHz (1.176 ns) at
the SS corner, with eight `fakeram_256x64` macros and about 51,000 cells.

**Release 1.4 is the crossing ECO's database (run r12, SIGNOFF PASS with 29 checks passed; run r13's `make signoff` passed on it again).** It is
release 1.3's layout with 20 gates added in filler sites by a functional ECO
(`make crossing_eco`, `flow/crossing_eco.py`), whose RTL and bench change is
the patch `eco/crossing.patch`, applied by make to a copy of the sources in
`build/eco/src`. The patch mends two faults of the clock crossing: a started
stream could read idle with neither DONE nor ABORTED for one pclk cycle after
a core reset, and in a four-state simulation the block never left its reset
handshake, because the two answer flops had no reset. The frozen RTL under
`rtl/` and the scripts that build release 1.3 stay as they are, so that make
still rebuilds release 1.3's database, from which the ECO starts. Its
sign-off configuration is `signoff/brenta_smi_crossing.toml`, with the locked
limits unchanged and a [frozen] table that holds placement (fillers apart),
clock tree, ports, pins, outline and the layers from V7 up to release 1.3.
Run r12 built it from an empty build folder and its sign-off gives **SIGNOFF
PASS with 29 checks passed** in both modes at SS, TT and FF; the team's
scripts pass on `9_final.odb`, the rule script with 0 / 0 / 0.

Release 1.3 (run r11, `make signoff` of b145350 from a clean checkout) is
release 1.2's layout with every clock-trunk wire on M6 and M7, put there by a
metal-only ECO (`make trunk_eco`, `flow/trunk_eco.py`, *Clock trunks and
reserved tracks*). Its sign-off (`signoff/brenta_smi_eco.toml`) gives SIGNOFF
PASS with 29 checks passed in both modes at SS, TT and FF, and release 1.2's
own sign-off passes in the same run. The figures are in `runs/r11/`.

![final layout](doc/images/layout.png)

The picture is release 1.4's final database (`9_final`, written by
`flow/image.py` in the stage `9_6_image` of `make crossing_eco` after run r13), with its
cells coloured by unit, the crossing ECO's 20 gates framed in black and the
wiring left out. The placement is r3c's apart from those gates: the macro row above the south-west keep-out (red
hatch) with each bank's logic in its channel, the response crossbar (orange)
in a band along the north side of the row, the four ROBs (blue) under their
read pins, the APB registers (pink) along the west edge, the scheduler (red),
windows, write buffers and address generators in the north band, and the DMA
buffers (brown) below the row.

## Status

Run r13 is `make signoff NUM_THREADS=12` of 861661c, 04:17 to 05:27, in the
build folder that run r12 left. The flow's stages are rebuilt when the
content of their inputs changes, and only two ran: the GDS of `6_final`
(written again from the same database, found out of date by its date) and
the synthesis of the patched sources for the equivalence check, whose patch
had changed in a comment since r12. The target then ran its three sign-off
runs, which all end in SIGNOFF PASS: release 1.2 (28 passed), release 1.3
(29) and release 1.4 (29), each with the figures that `runs/signoff.csv`
already held. The team's scripts pass on `9_final` with the patched
four-state checks, and the hand-off views pass their LEF and model checks
(`runs/r13/`). So the whole target has passed, though not from an empty
build folder. After it, on the same database:

- `signoff run signoff/brenta_smi_crossing.toml --release` (the release
  bars, with its own `--out`) gave SIGNOFF PASS with 30 checks passed,
  `record` among them with 18 of 18 figures equal to `runs/signoff.csv`.
- The new differential DRC of the crossing ECO's region (`make eco-drc`,
  `scripts/eco_drc.sh`) ran the platform's KLayout deck on 27 tiles of
  10 um around the ECO's cells and nets, cut from release 1.3's and release
  1.4's GDS. The sign-off's DRC samples 57 of the die's 285 windows; judged
  by where the stock markers of its run on release 1.4 lie, it covered one
  of the six windows that hold ECO cells.
  Release 1.4 adds no marker of a rule that release 1.3 does not break in
  those tiles; it adds 53 markers of four rules that release 1.3 breaks
  there 4,742 times (M1.S.2, M4.S.5, M5.S.5 and V5.M6.AUX.2, which the
  sign-off lists as rules that stock blocks break and does not judge). Its
  bad-input case, a 10 nm wide M1 rectangle beside an ECO inverter, fails
  it (`runs/r13/eco_drc.txt`).
- Nine more draws of the sign-off's DRC (`--only drc --seed 2` to `10`, each
  with its own `--out`) passed on release 1.4, each on 57 windows. Going by
  where their stock markers lie (`runs/probes/drc_windows/windows.py`, an
  estimate), the ten draws together covered about 201 of the 285 windows,
  the six that hold ECO cells among them, and the last draw added none; the
  rest are mostly macro and keep-out area, where stock markers are too few
  to show a window (`runs/r13/drc_seeds.txt`).
- The patched protocol model's two-reset run with the drain property (`make
  model-eco-drain`) found no error in 21,401,256 states (901 s on 4
  threads; 1,401 s in a first run while the sign-off runs shared the
  machine; `runs/r13/model_drain.txt`).

Run r12 built release 1.4 in this checkout's build folder, which started
empty. `make trunk_eco NUM_THREADS=12` (from 20:55, at 169bd7a) rebuilt
release 1.2, whose nine databases equal r5's byte for byte
(`runs/r12/r5_hashes_check.txt`), and the trunk ECO, whose markers,
corner pairs and changed nets equal r11's step for step
(`runs/r12/trunk_eco_steps.txt`). `make crossing_eco NUM_THREADS=12` then
added the 20 gates and routed their nets with 0 markers; the router's
whole-die check found no corner-spacing marker with a trunk net. The first
try of that route put five gates against padded cells, and the rule script
counted 5 padding violations; the gates now keep a site from the cells at
either end of their filler run, and the second try gives 0 / 0 / 0. The
figures of release 1.4 in the table below are r12's second try.
The crossing ECO's sign-off gives SIGNOFF PASS (29 passed) on `9_final`;
its first run failed only on an entry of the [frozen] table that matched no
change (fill is not counted), which was taken out (`runs/r12/`). *Crossing ECO* has the causes, the fixes and the run.

Run r11 (`make signoff NUM_THREADS=12` of b145350 from a clean checkout, 01:26
to the end of the sign-off runs at about 05:35 on this machine) is the run of
release 1.3. The nine databases of `runs/r5_hashes.txt` equal r5's byte for
byte (`runs/r11/r5_hashes_check.txt`). The trunk ECO ran from `6_final`
with 0 markers in every route but the corners route, whose 8 markers were
all against its own obstructions, which go after it; the corners check found
0 corner-spacing markers with a trunk net; the netlists equal release 1.2's.
Both sign-off runs end in SIGNOFF PASS: the ECO's (29 passed) and release
1.2's (28 passed). On `8_final.odb` the rule script reports 0 / 0 / 0 and
the team's scripts pass (`runs/r11/scripts.txt`). Stage times and the ECO's
lines are in `runs/r11/`, and the fifth attempt's last section of *Clock
trunks and reserved tracks* ("Run r11") has the whole account. The table below
names r11 for the figures of the ECO's database and r5 for those that only
release 1.2's runs measured and the ECO does not touch.

The paragraphs that follow are the record of release 1.2's runs.

Run r4 is `make signoff` of commit bbfefab in a new clone with an empty
build folder, on 12 threads (*Routing closure runs*). It rebuilt the design
from synthesis, placed it in fences that follow the read-return path, routed
it to zero router markers, ran the ECO stage, which routes the block again to
zero markers, and the stage that swaps cells on the last failing paths for
their SLVT twins without touching a wire. It took 3 h 11 min. Every database
it wrote, from the synthesized netlist to `6_final.odb`, is byte for byte the
same as that of r3c, the first run to pass, which had reached it from a clean
clone of b083685 fast-forwarded to f5303ed. The clone was then fast-forwarded
to 4f167cd, whose commits after bbfefab add two testbench cases (*Age order
cases*), the trunk probes and a new text for the pending row, and change no
input of the flow. `make signoff` there (r4b) rebuilt nothing, and ran the
sign-off, the team's scripts and the hand-off views again. Each run ends
with an error from the rule script alone.

Run r5 is `make signoff` of ee5d031, whose flow is r4's, in a new clone with
an empty build folder on another machine of the same kind, on 12 threads,
with the sign-off run, the team's scripts and the hand-off views started side
by side instead of one after the other. That machine is slower: the stages to
the GDS took 4 h 6 min (detailed routing 4,721 s, the ECO 5,009 s), and the
sign-off run 37 min. Every router pass left r4's markers, the swap stage made
r4's five swaps, and the sign-off (SIGNOFF PASS, 28 passed), the scripts and
the hand-off checks gave r4's figures; `--record` left `runs/signoff.csv`
unchanged. The table below names r5. The hashes of r5's databases are in
`runs/r5_hashes.txt`, for comparing later runs byte for byte.

| target | limit | measured | run |
|---|---|---|---|
| words per cycle, unit stride | 6.0 | 6.000 | r5 sign-off, bench `test=workload` |
| words per cycle, random indirect | 3.5 or more | 5.09 | r5 sign-off, bench `test=workload` |
| read latency | 6 cycles or fewer | 5 | r5 sign-off, bench `test=workload` |
| cells at synthesis | about 50,000 | 51,099 | r5, `1_synth` |
| setup, func and shift, SS / TT / FF | 0 or better | +10.7 / +183.4 / +249.8 ps (func; release 1.3: +11.1 / +183.3 / +249.7) | r12 sign-off of the crossing ECO |
| hold, func and shift, SS / TT / FF | 0 or better | +17.9 / +12.3 / +6.3 ps | r12 sign-off of the crossing ECO |
| clk_core skew, registers and macro clocks | 80 ps | 50.5 ps (sign-off); 51.1 / 39.9 / 35.5 ps at SS / TT / FF (`scripts/clock_skew.sh`) | r12, on the crossing ECO's database |
| scan shift, four-state check | every chain shifts, no unknown control output | 16 of 16 chains; four-state check pass on the netlist (idle) and on the patched RTL (stream 0 run to DONE); every bad-input case caught | r12, `make scripts` on `9_final.odb` |
| clock slew | 60 ps | 41.4 ps | r12 sign-off of the crossing ECO |
| router markers, DRC, LVS | none | 0 router markers; DRC (57 of 285 windows, the deck's default draw) and LVS pass | r12 sign-off of the crossing ECO |
| static IR drop on VDD | 3% | 1.187% (8.3 mV) | r12 sign-off of the crossing ECO |
| power at the workload, TT | reported | 33.2 mW | r12 sign-off of the crossing ECO |
| die area | 27,430 to 27,431 um2 | 27,430.6 um2 (188.838 um x 145.260 um) | r5 sign-off |
| SLVT share of cells | 25% or less | 0.40% of 62,717 cells | r12, `scripts/slvt_share.py` on `9_final.odb` |
| manufacturability rules | 0 violations | 0 trunk-layer, 0 padding and 0 reserved-track violations on release 1.4's database | r12, `scripts/check_rules.py` |
| mutants caught | 26 of 30, 14 of 20 | 100% (30 of 30) and 100% of control mutants (20 of 20) | r5 sign-off (28 of 30 at r3c, before the *Age order cases*) |
| coverage | 90% of lines and branches | 100% of lines, 99.05% of branches | r5 sign-off |
| hand-off views | abstract and models checked | abstract matches the database (pins, keep-out, 1,045 reserved tracks open); models within 6 ps of flat timing without derates (hold at the outputs not modelled); both self-tests fail as they must | r5, `make handoff` |
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS (29 passed) on the crossing ECO's database (release 1.4); release 1.3's: SIGNOFF PASS (29 passed) in r11 | r12 |

## Release 1.4

Release 1.4 is the crossing ECO's database of run r12
(`build/flow/9_final.odb` and `9_final.gds`): release 1.3's cells, wires and
clock tree with 20 gates added in filler sites and 54 nets routed again (the
24 whose pins changed, the 20 new ones and 10 neighbours that the router
moved). Its RTL is `rtl/` with `eco/crossing.patch` applied, which make does
in `build/eco/src`; `eco/design.json` names the patched sources and bench.
`make crossing_eco` builds it from `8_final` and `make handoff` writes its
views. Its sign-off gives SIGNOFF PASS (29 passed): setup +10.7 / +183.4 /
+249.8 ps and hold +17.9 / +12.3 / +6.3 ps at SS / TT / FF, 20 cells added,
none moved, removed or resized, 0 router markers, DRC and LVS pass. The
team's scripts pass on it, and the hand-off views passed their LEF and model
checks (`runs/r12/`).

## Release 1.3

Release 1.3 is the trunk ECO's database of run r11 (`build/flow/8_final.odb`
and `8_final.gds`): release 1.2's cells, pins, ports and netlist, with every
clock-trunk wire on M6 and M7. Its own sign-off (`signoff/brenta_smi_eco.toml`)
gives SIGNOFF PASS with 29 checks passed, the rule script 0 / 0 / 0, and
every team script passes on it. `make trunk_eco` rebuilds it from an empty
build folder, as run r12 did, and `make handoff FINAL=8_final` writes its views (*Brenta-SMI integration guide*).

## Release 1.2

Release 1.2 is the database of release 1.1, rebuilt byte for byte by run r4
from an empty build folder, with the sign-off run again at 4f167cd (r4b). On
r4b's database, `signoff run signoff/brenta_smi.toml --release` (with its own
`--out`) gave SIGNOFF PASS with 29 checks passed, the recorded figures of
`runs/signoff.csv` among them, and on r5's database, with the sign-off
command at version 1.6d, it gave the same verdict (29 passed). It is not signed off, because the team's
trunk-layer rule is missed (108 wires, see below). That rule is not judged by
the sign-off command; it stood in the pending list until release 1.3. You should know that
some clock-trunk wires run on M2 to M5 near their pins. `make signoff`
rebuilds the release and writes the hand-off views into `build/handoff`
(abstract LEF, port timing models at SS and FF, netlists, SPEF, SDC of both
modes, the rule script and its report), next to the GDS in
`build/flow/6_final.gds`. The *Brenta-SMI integration guide* tells you what
to do with each view.

Against release 1.1 (r3c), the layout and every view are unchanged. The
testbench has two more cases, and the mutants check catches 30 of 30. Against
release 1.0 (r2, not signed off), setup at SS went from -2.8 to +10.2 ps, the
two router markers at the keep-out's edge are gone, and five cells were
swapped to SLVT, four of them on the core reset's fan-out into the address
generator.

## RTL freeze

RTL freeze is declared at commit 9f49ba6, which merges the fixes of the
second design review (findings R13 to R17 of *Brenta-SMI design review*). A
response is returned for every DMA line write, every start cut short by a core
reset is reported as ABORTED, and the crossing no longer depends on the order
in which its synchronized signals arrive. From this commit on, a change under
`rtl/` needs a reason from a report, a review or a failing test, named in its
commit message.

| figure at freeze | value | run |
|---|---|---|
| cells after synthesis | 51,099, of which 10,978 flops | `make signoff` from a clean clone of 732faf8, `1_synth` |
| standard-cell area after synthesis | 7,062.5 um2, 7,862.8 um2 with scan flops | same |
| macro area | 5,617.9 um2 (eight `fakeram_256x64`) | same |
| outline at 52% | die 188.838 um x 145.260 um, keep-out side 29.052 um | same, `flow/area.py` |
| utilization after placement | 52.2% (7,896.1 um2 of cells and 5,617.9 um2 of macros over 25,869.6 um2) | clean CI build of 038b5d7, `scripts/check_floorplan.sh` |

## Using it

| command | what it does |
|---|---|
| `make test` | the CI test: testbench, coverage and mutants of the frozen and of the patched sources, the flow through detailed placement with its checks, both crossing sweeps, the patched four-state check on the RTL, `signoff --early`, the floorplan and scan check; the benches, the flow, both sweeps and the four-state check run side by side (697 s on 4 threads in the CI-like run of b6928e2, clean clone, empty HOME; 1,284 s before the sweeps ran side by side) |
| `make test-crossing` | the crossing testbench alone: every set of synchronized signals one edge late, against resets of either domain (about one minute) |
| `make model` | reference model and the two Murphi models (needs the Debian package `rumur`, outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `finish` | flow stages, a database each in `build/flow` (`eco` ends with the swap stage's `5_vt.odb`); `make route DROUTE_END_ITER=2` stops detailed routing after three passes |
| `make signoff` | rebuild release 1.2 to GDS through the ECO stage and the threshold-voltage swap stage, run the trunk ECO (`make trunk_eco`) and the crossing ECO (`make crossing_eco`) on it, sign off release 1.2 and the trunk ECO side by side (`signoff/brenta_smi.toml` on `6_final`, `signoff/brenta_smi_eco.toml` on `8_final`) and then the crossing ECO (`signoff/brenta_smi_crossing.toml` on `9_final`), run the team's own scripts on `9_final.odb` with the patched four-state check, run `make eco-drc`, and write the hand-off views; it fails unless every sign-off run ends in SIGNOFF PASS and every script passes. Run r13 ran the whole target in r12's build folder, where the flow had nearly nothing left to build: 70 minutes on 12 threads, most of it the three sign-off runs and the hand-off; from an empty build folder, r11's part up to the trunk ECO's sign-off took 4 h 33 min. Its recipe calls `$(MAKE)`, so `make -n signoff` runs it |
| `make handoff` | write the hand-off views from the crossing ECO's `build/flow/9_final.odb` (release 1.4) into `build/handoff`, check the abstract and the timing models, and copy the rule script with its report (about 15 minutes, see *Brenta-SMI integration guide*); `FINAL=8_final` and `FINAL=6_final` write those of releases 1.3 and 1.2 |
| `make eco-drc` | the differential DRC of the crossing ECO's region: the platform's KLayout deck on the same 10 um tiles of `8_final.gds` and `9_final.gds` around the ECO's cells and nets, failing on any new marker of a rule that the layout before the ECO does not break in those tiles, then its bad-input case (about 5 minutes on 12 threads; `make signoff` runs it after the scripts) |
| `make crossing_eco` | apply `eco/crossing.patch` to a copy of the sources (`make eco-src`, `build/eco/src`), synthesize the patched RTL for the equivalence check (`9_0_synth`), and run the crossing ECO on `8_final.odb`: the gates in filler sites and the route of their nets (`9_1_patch`, `flow/crossing_retry.sh`), the trunk ECO's whole-die corner check on the result (`9_2_corners_find`), the check of its report and the final views (`9_3_final`), extraction, the timing of both modes at SS and FF, the GDS of `9_final`, and its layout picture (`9_6_image`, `build/flow/reports/9_final.png`, copied to `doc/images/layout.png`) |
| `make test-function-eco`, `test-crossing-eco`, `test-xcheck-eco`, `model-eco`, `model-eco-drain` | the patched bench with coverage and mutants, the patched crossing sweep, the four-state check that runs a stream on the patched RTL, the patched protocol models, and the two-reset model run with the drain property (after `make eco-src`; the first three run in CI, and the last took 901 s on 4 threads in r13) |
| `make trunk_eco` | the metal-only trunk ECO on `6_final.odb`: the margin listing (`8_0_margins`), stacks, tops and the signal route (`8_1_stacks`, `8_1_tops`, `8_1_signals`, each an OpenROAD session), then the extraction, margin listing and repair of the signal-step database (`8_1_extract`, `8_1_repair_margins`, `8_1_repair`), the clean step (`8_1_clean`, `flow/trunk_retry.sh clean`), the corners steps (`8_1_corners_find`, `8_1_corners` by `flow/trunk_retry.sh corners`, `8_1_corners_check`: the router's whole-die check, the signal nets of corner pairs with a trunk net routed again, and the check again), then extraction, the timing of both modes at SS and FF, and the GDS of `8_final`; in r10 the margins took 75 s, the stacks 274 s, the tops 292 s, the signal route 2,082 s, the repair step 189 s and the clean step 1,140 s (two tries) on 12 threads |
| `make signoff-base` | release 1.2 alone: `make finish`, its sign-off, and the scripts and hand-off views on `6_final.odb` |

The project needs the installed `signoff` command, which is the project's
sign-off, together with OpenROAD, Yosys (with `read_slang`), Verilator,
Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts.
`build/` is a scratch folder and is never committed.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration guide |
| `eco/` | the crossing ECO's patch of the RTL, bench and checks, and the design file of the patched copy |
| `rtl/` | SystemVerilog, one module per file; `rtl/model/` holds the SRAM's simulation model |
| `tb/` | the self-checking testbench |
| `model/` | Python reference model and Murphi models |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | platform, synthesis, floorplan, pins, power grid, scan, placement, clock tree, routing and finishing stages |
| `scripts/`, `tests/` | the team's own checks and their bad-input cases |
| `signoff/` | sign-off configuration, locked limits and the pending list of open items |
| `runs/` | run table and run records, with their pictures |

## Open items and known weaknesses

- `make signoff` with the crossing ECO has not been run from an empty build
  folder. Run r13 ran it whole in the build folder of run r12, which had built
  release 1.2 and the trunk ECO by `make trunk_eco` from an empty folder
  (the nine databases of `runs/r5_hashes.txt` equal to r5's and the trunk
  ECO's counts equal to r11's) and then release 1.4 by `make crossing_eco`.
- The four-state check runs a stream only on the RTL (`scripts/xcheck.sh rtl`
  in the patched copy). On a gate netlist it stays idle after the resets,
  because a stream there goes unknown in the address generators: the mapped
  gates compute the next state of the `index` and `running` flops, which have
  no reset, as terms like Q & ~Q, which four-state simulation cannot resolve,
  and the scheduler's `prior_q` stays unknown as well. The idle check on the
  final netlist and the stream check on the RTL both pass.
- The protocol model is a clock-edge model of the crossing and the APB status
  since the crossing ECO. To finish within five minutes a run, it lets the
  `active` levels resolve only on time, checks DMA traffic only without
  resets and with one-word streams, has no upper bound on the clock ratio, and
  leaves the drain property out of the two-reset run. That run with the drain
  property is a target of its own (`make model-eco-drain`, outside `make
  model-eco` and CI), which found no error in 901 s on 4 threads in r13.
- The differential DRC of the crossing ECO's region (`make eco-drc`) judges
  only rules that release 1.3 breaks nowhere in its tiles. In r13 release 1.3
  broke 17 rules there: 15 of the sign-off's 16 stock rules, and ACTIVE.LUP.1
  (30 markers) and M1.S.4-5 (2), which are not on that list and had the same
  markers after the ECO; a new marker of any of the 17 would be listed, not
  judged. Its tiles cover the ECO's cells and the cells on their nets, 5 um
  wider (x 0 to 88.4 um, y 82.5 to 110.6 um). In r13 every wire of the
  ECO's 44 nets lies inside them, but of the 10 other nets whose wires the
  ECO's route changed, two reach beyond them (`cfg_count[292]` up to y 114.2
  um, `net3876` down to 77.9 um), and their wires outside the tiles are left
  to the sign-off's sampled windows (ten draws in r13, above).
- The bench allows at most 12 runs, so the crossing ECO's case `reset_status`
  runs after `reset_core` in the same run (`+test=reset_core
  +then=reset_status`).

- The trunk layers are not held in release 1.2. On r4 and r5 the rule
  script found 108 trunk-layer wires on 65 of 340 trunk nets (121 on r2,
  281 on the trial netlist). Most of them are detours of the detailed router
  at trunk pins, 1 to 7 um on M2 to M5, and the longest (up to 22.3 um) lie
  on global-route guides below M6 on 7 nets. The router has no per-net layer
  limit. Four attempts in the routing flow missed the rule (*Clock trunks and
  reserved tracks*): the layer range (108), the trunk nets routed first in
  pin windows on M2 to M5 (47 on the whole block), those windows cut apart
  and the detours blocked round by round (29 on the trunk nets alone), and
  the breaking nets routed again with every other net held, which did not
  converge in its first round.
- The fifth attempt, the metal-only ECO of `make trunk_eco`, meets the rule
  and passes its own sign-off in r11 (release 1.3); the rule's row has left
  `signoff/pending`. Weaknesses of the stage:
  - The margin hold keeps nets over 75% of a limit, and the repair step takes
    nets over 95%. Both fractions come from the rises seen in r6b and r8
    (up to 24%). The repair step has run on three databases (five nets in r8r
    and r10, four in r11).
  - The clean and corners routes stop on a pin without access point
    (DRT-1231), and `flow/trunk_retry.sh` runs them again with that net's
    wire taken off: in r11 the clean step took three tries (1,697 s) and the
    corners step two (3,506 s). The same pins came back from run to run
    (`u_sched/prior_q[0][134]$_DFFE_PP_/SI`, `u_sched/offer_q[11]$_SDFF_PP0_/SE`),
    and four tries is the limit.
  - The corners steps judge corner spacing by the router's whole-die check,
    which found the sign-off's 35 pairs exactly on r10's database; the
    sign-off's DRC deck runs on 57 of the die's 285 windows by default, so
    the rest of the die is covered for corner spacing with a trunk net by the
    router's check alone. The whole-die check takes about 32 GB.
  - The landings' gap on neighbouring tracks (0.064 um) was chosen from the
    five pairs of r10 and the layer's 0.04 um rule; it has been run on one
    design.
- The last setup misses are repaired after the ECO's route by SLVT swaps
  (five cells in r3c), because the ECO's setup repair is followed by a route
  of every wire that moved its worst path by 3.1 ps in r2 and 14.9 ps in r3.
  If a future miss needs more than a swap, the ECO's margin or a second
  repair round will be needed.
- The keep-out's blockage is found by three separate pieces of code, in
  `flow/macros.py`, `flow/pins.py` and `flow/regions.py`, and the ECO takes
  its side from the floorplan's `die.tcl`. A change to the keep-out must be
  followed in each of them.
- The swap stage repeats code of other files: its opening, which opens the
  routed block in both modes and reads the extraction at each corner, is the
  ECO's opening line for line, and its record of each cell's master is
  written again in `tests/footprint_fails.tcl`. A change to either must be
  made in both places. They were left as they are so that the flow of r4, the
  run from an empty build folder, stays the flow of this release.
- `scripts/model_tile.tcl` cuts the port budgets out of
  `constraints/func.sdc` at the comment `# Stop on a pattern that matches
  nothing`. If that comment changes, the model check stops with an error.
- The ECO routes the whole block again (about 40 minutes on 12 threads),
  because routing only the touched nets stopped on a pin without access point
  and then left markers that no pass cleared (*Post-route ECO*).
- Mutants: the default draw is caught in full (30 of 30 at af73259). The two
  scheduler mutants that survived it, an address bit of one `prior_q` read in
  `offered` and one in `oldest_stay`, are caught by two age order cases at
  the end of the contention run (*Age order cases*). Each case is built for
  one slot pattern of the windows, so it covers those two reads of the age
  matrix and little else, and another draw can still leave others alive. With
  `--seed 2` the check passed at 27 of 30, with survivors in the scheduler,
  the reset synchronizer's `test_mode` branch (no functional run raises
  `test_mode`), the DMA request clock gate's reset term, `ack_seen` in the
  crossing and `running` in the address generator (measured before the
  freeze fixes and before the age order cases). The trace run's DMA pattern
  was chosen among four candidates on the `--seed 2` draw, so part of its
  catch is specific to that draw.
- The core's hold of a START behind a stream still active after an APB reset
  can no longer be reached, since such a START is refused. It was kept, and a
  mutant there could not be caught.
- The crossing testbench delays each synchronized signal by one receiving
  edge only, and the pclk-to-core direction relies on the clock ratio.
- The trace run expects the testbench's own clock phases. A change of either
  clock in the bench needs `model/trace.py` to be run again.
- The reference model's unit-stride sweep starts the streams in index order
  only, and it models only the core side, not status or refusals.
- CI runs the mutants check on one core, because with several it once stopped
  with `Text file busy` while starting the bench's run scripts side by side.
- Figures that rest on the SRAM's typical-only, abstract views (its timing,
  10% derated, and its power) are estimates.
