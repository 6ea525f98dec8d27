# Brenta-SMI

Brenta-SMI is the stream address generator and scratchpad interface of an
inference tile. Six affine stream engines (four read, two write) turn loop
descriptors into word addresses, a one-cycle scheduler grants each of eight
64-bit SRAM banks to one requester per cycle, and reorder buffers return read
words to the compute array in stream order. The tile DMA moves 512-bit lines
through the same banks, and the descriptors are written over APB on their own
clock. The block is flat (`brenta_smi`), in ASAP7, at 850 MHz (1.176 ns) at
the SS corner, with eight `fakeram_256x64` macros and about 51,000 cells.

**Not signed off: SIGNOFF PASS at runs r4b and r5, with the trunk-layer
rule missed.** The frozen RTL is routed to GDS with zero router markers, and the
whole sign-off (`signoff run signoff/brenta_smi.toml --record`) gives
SIGNOFF PASS with 28 checks passed, in both modes at SS, TT and FF. `make
signoff` from an empty build folder (run r4) rebuilds the same databases
byte for byte, and on another machine (run r5) gives the same figures. One of the team's own rules is not met: the manufacturability
script finds 108 clock-trunk wires on M2 to M5, where the trunks must route
on M6 and M7 only. It stands in the pending list of sign-off
(`signoff/pending`) with its figure and cause, after five attempts, and
every other team script passes. The design counts as signed off only when
the sign-off passes and every one of the team's scripts passes too, so it is
not signed off yet, and release 1.2 stays the release.

The fifth attempt is a metal-only ECO on release 1.2's final database
(`make trunk_eco`, `flow/trunk_eco.py`, *Clock trunks and reserved tracks*).
It gives every trunk pin a via stack of its own up to M6, joins the stack
tops with the routing layers set to M6 and M7, routes every signal net again
around them, except the nets close to their slew limit in release 1.2,
repairs the nets whose slew the new route pushed over 95% of the limit, and
routes the whole database once more with every net regular and the trunk
wires written as FIXED (the clean step).

Run r10 is `make signoff NUM_THREADS=12` of 8b31597 from a clean checkout
with an empty build folder (3 h 25 min on this machine). It rebuilt every
database of release 1.2 byte for byte against `runs/r5_hashes.txt`, and
release 1.2's sign-off gave SIGNOFF PASS again (28 passed). It then ran the
ECO from `6_final`: 0 router markers in every step, 0 trunk-layer, padding
and reserved-track violations from the rule script, and every team script
passes on the ECO's database (skew 50.8 / 39.2 / 34.8 ps at SS / TT / FF,
16 of 16 chains shift). Timing is unchanged at the worst path: func setup
+10.2 ps at SS, hold +16.5 ps at SS and +6.6 ps at FF. **The ECO's own
sign-off (`signoff/brenta_smi_eco.toml`) fails** on corner-to-corner spacing,
with 7 DRC errors in the windows that its deck ran on (33 in r8r) and 35 pairs
from its routing check (121 in r8r). Every pair has a trunk net in it: the
router does not check corner spacing against the FIXED trunk wires of the
clean step, as it did not against the held wires before. So `make signoff`
ends with an error, the ECO is not a release, and release 1.2 stays the
release. The figures are in `runs/r10/`.

![final layout](doc/images/layout.png)

The picture is the final database of r3c, which r4 rebuilt byte for byte,
with its cells coloured by unit and the wiring left out: the macro row above the south-west keep-out (red
hatch) with each bank's logic in its channel, the response crossbar (orange)
in a band along the north side of the row, the four ROBs (blue) under their
read pins, the APB registers (pink) along the west edge, the scheduler (red),
windows, write buffers and address generators in the north band, and the DMA
buffers (brown) below the row.

## Status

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
| setup, func and shift, SS / TT / FF | 0 or better | +10.2 / +181.0 / +250.7 ps (func) | r5 sign-off |
| hold, func and shift, SS / TT / FF | 0 or better | +18.0 / +12.8 / +7.9 ps | r5 sign-off |
| clk_core skew, registers and macro clocks | 80 ps | 55.5 ps (sign-off); 65.9 / 49.3 / 39.5 ps at SS / TT / FF (`scripts/clock_skew.sh`) | r5 |
| scan shift, four-state check | every chain shifts, no unknown control output | 16 of 16 chains, four-state check pass | r5, `make scripts` |
| clock slew | 60 ps | 41.4 ps | r5 sign-off |
| router markers, DRC, LVS | none | 0 router markers; DRC and LVS pass | r5 sign-off |
| static IR drop on VDD | 3% | 1.181% (8.3 mV) | r5 sign-off |
| power at the workload, TT | reported | 33.2 mW | r5 sign-off |
| die area | 27,430 to 27,431 um2 | 27,430.6 um2 (188.838 um x 145.260 um) | r5 sign-off |
| SLVT share of cells | 25% or less | 0.40% of 62,697 cells | r5, `scripts/slvt_share.py` |
| manufacturability rules | 0 violations | **108** trunk-layer wires, no padding or reserved-track violation (0 / 0 / 0 on the trunk ECO's database of r10, which fails its own sign-off on corner spacing) | r5 and r10, `scripts/check_rules.py` |
| mutants caught | 26 of 30, 14 of 20 | 100% (30 of 30) and 100% of control mutants (20 of 20) | r5 sign-off (28 of 30 at r3c, before the *Age order cases*) |
| coverage | 90% of lines and branches | 100% of lines, 99.05% of branches | r5 sign-off |
| hand-off views | abstract and models checked | abstract matches the database (pins, keep-out, 1,045 reserved tracks open); models within 6 ps of flat timing without derates (hold at the outputs not modelled); both self-tests fail as they must | r5, `make handoff` |
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS (28 passed) | r5 |

## Release 1.2

Release 1.2 is the database of release 1.1, rebuilt byte for byte by run r4
from an empty build folder, with the sign-off run again at 4f167cd (r4b). On
r4b's database, `signoff run signoff/brenta_smi.toml --release` (with its own
`--out`) gave SIGNOFF PASS with 29 checks passed, the recorded figures of
`runs/signoff.csv` among them, and on r5's database, with the sign-off
command at version 1.6d, it gave the same verdict (29 passed). It is not signed off, because the team's
trunk-layer rule is missed (108 wires, see below). That rule is not judged by
the sign-off command, and it stays in the pending list. You should know that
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
| `make test` | the CI test: testbench, coverage and mutants, the flow through detailed placement with its checks, the crossing testbench, `signoff --early`, the floorplan and scan check (1,024 s on 4 threads at 0c30cf6, beside other jobs) |
| `make test-crossing` | the crossing testbench alone: every set of synchronized signals one edge late, against resets of either domain (about one minute) |
| `make model` | reference model and the two Murphi models (needs the Debian package `rumur`, outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `finish` | flow stages, a database each in `build/flow` (`eco` ends with the swap stage's `5_vt.odb`); `make route DROUTE_END_ITER=2` stops detailed routing after three passes |
| `make signoff` | rebuild release 1.2 to GDS through the ECO stage and the threshold-voltage swap stage, run the metal-only trunk ECO on it (`make trunk_eco`), sign off both databases side by side (`signoff/brenta_smi.toml` on `6_final`, `signoff/brenta_smi_eco.toml` on `8_final`), run the team's own scripts on `8_final.odb` and write the hand-off views; it fails unless both sign-off runs end in SIGNOFF PASS and every script passes (release 1.2 alone: 3 h 11 min on 12 threads in r4, 4 h 6 min to the GDS in r5; the whole target 3 h 25 min on 12 threads in r10, on a faster machine). Its recipe calls `$(MAKE)`, so `make -n signoff` runs it |
| `make handoff` | write the hand-off views from release 1.2's `build/flow/6_final.odb` into `build/handoff`, check the abstract and the timing models, and copy the rule script with its report (about 15 minutes, see *Brenta-SMI integration guide*); `make handoff FINAL=8_final` writes them from the trunk ECO's database, which is not signed off |
| `make trunk_eco` | the metal-only trunk ECO on `6_final.odb`: the margin listing (`8_0_margins`), stacks, tops and the signal route (`8_1_stacks`, `8_1_tops`, `8_1_signals`, each an OpenROAD session), then the extraction, margin listing and repair of the signal-step database (`8_1_extract`, `8_1_repair_margins`, `8_1_repair`), the clean step (`8_1_clean`, `flow/trunk_clean.sh`), then extraction, the timing of both modes at SS and FF, and the GDS of `8_final`; in r10 the margins took 75 s, the stacks 274 s, the tops 292 s, the signal route 2,082 s, the repair step 189 s and the clean step 1,140 s (two tries) on 12 threads |
| `make signoff-base` | release 1.2 alone: `make finish`, its sign-off, and the scripts and hand-off views on `6_final.odb` |

The project needs the installed `signoff` command, which is the project's
sign-off, together with OpenROAD, Yosys (with `read_slang`), Verilator,
Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts.
`build/` is a scratch folder and is never committed.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration guide |
| `rtl/` | SystemVerilog, one module per file; `rtl/model/` holds the SRAM's simulation model |
| `tb/` | the self-checking testbench |
| `model/` | Python reference model and Murphi models |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | platform, synthesis, floorplan, pins, power grid, scan, placement, clock tree, routing and finishing stages |
| `scripts/`, `tests/` | the team's own checks and their bad-input cases |
| `signoff/` | sign-off configuration, locked limits and the pending list of open items |
| `runs/` | run table and run records, with their pictures |

## Open items and known weaknesses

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
  on its database (r10, `make signoff` from a clean checkout: 0 / 0 / 0, every
  team script passes) but fails its own sign-off on corner-to-corner spacing:
  DRC M2.S.6 1 and M3.S.6 6 in the 57 of 285 windows that the deck ran on, and
  35 corner-spacing pairs from the routing check (M2 4, M3 24, M4 1, M6 6).
  Each pair has a trunk net in it; 5 pair two trunk nets, all on M6. The clean step's
  route, which ended at 0 markers, took the trunk wires as FIXED, and the
  router does not report corner spacing against them. Other weaknesses of
  the stage:
  - The margin hold keeps nets over 75% of a limit, and the repair step takes
    nets over 95%. Both fractions come from the rises seen in r6b and r8
    (up to 24%). The repair step has run on one database (five nets, the same
    in r8r and r10).
  - The clean step stops on a pin without access point (DRT-1231) on its
    first try in every run so far, and `flow/trunk_clean.sh` runs it again
    with that net's wire taken off: one retry costs about 6 minutes in r10.
  - The repair of the remaining pairs is a probe, not part of the flow
    (`runs/probes/eco_r10/corners.py`, *Clock trunks and reserved tracks*,
    probe r10k). On a copy of r10's database it parted every pair against a
    signal net, by taking that net off behind an obstruction and routing it
    again, and the sign-off's routing and drc checks passed (`--only
    routing,drc`). But the pairs of two trunk nets were not parted without
    the router taking one trunk net 3.47 um onto M4. So no database yet has
    both the rule script and the ECO's sign-off clean.
  The trunk rule therefore stays in `signoff/pending` at release 1.2's 108.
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
- Points that the interface leaves to the implementation and the testbench
  assumes: the APB side sees a core reset begin within 16 pclk cycles, and
  writes to the read-only registers are accepted and ignored.
- Figures that rest on the SRAM's typical-only, abstract views (its timing,
  10% derated, and its power) are estimates.
