# Brenta-SMI

Brenta-SMI is the stream address generator and scratchpad interface of an
inference tile. Six affine stream engines (four read, two write) turn loop
descriptors into word addresses, a one-cycle scheduler grants each of eight
64-bit SRAM banks to one requester per cycle, and reorder buffers return read
words to the compute array in stream order. The tile DMA moves 512-bit lines
through the same banks, and the descriptors are written over APB on their own
clock. The block is flat (`brenta_smi`), in ASAP7, at 850 MHz (1.176 ns) at
the SS corner, with eight `fakeram_256x64` macros and about 51,000 cells.

**Release 1.0, not signed off.** The frozen RTL is routed to GDS by
`make signoff` from a clean clone (run r2), and sign-off gives SIGNOFF FAIL
on two items: setup misses by 2.8 ps at SS on two endpoints, and the router's
checker finds two spacing markers between one net and the keep-out's routing
blockage. DRC, LVS, hold in both modes and every other check pass. The trunk
rule of the manufacturability script is also missed (121 wires). Each miss
stands in the pending list of sign-off (`signoff/pending`) with its figure
and cause.

![final layout](doc/images/layout.png)

The picture is the final database of run r2, with its cells coloured by unit
and the wiring left out: the macro row above the south-west keep-out (red
hatch) with each bank's logic in its channel, the response crossbar (orange)
in a band along the north side of the row, the four ROBs (blue) under their
read pins, the APB registers (pink) along the west edge, the scheduler (red),
windows, write buffers and address generators in the north band, and the DMA
buffers (brown) below the row.

## Status

Run r2 is the `make signoff` of commit 2e08e60 from a clean clone (*Routing
closure runs*). It rebuilt the design from synthesis, placed it in fences that
follow the read-return path, routed it to zero router markers, ran the ECO
stage (whose new routes left two), fill and the GDS, the whole sign-off with `--record`
(`runs/signoff.csv`), the team's scripts and the hand-off views. Its verdict
is SIGNOFF FAIL with 26 checks passed and `slack` and `routing` failed.

| target | limit | measured | run |
|---|---|---|---|
| words per cycle, unit stride | 6.0 | 6.000 | r2 sign-off, bench `test=workload` |
| words per cycle, random indirect | 3.5 or more | 5.09 | r2 sign-off, bench `test=workload` |
| read latency | 6 cycles or fewer | 5 | r2 sign-off, bench `test=workload` |
| cells at synthesis | about 50,000 | 51,099 | r2, `1_synth` |
| setup, func and shift, SS / TT / FF | 0 or better | **-2.8 ps** at SS in func on 2 of 22,620 endpoints, +180.4 / +245.8 ps at TT / FF | r2 sign-off |
| hold, func and shift, SS / TT / FF | 0 or better | +8.9 ps (FF), +12.1 ps (TT), +17.9 ps (SS) | r2 sign-off |
| clk_core skew, registers and macro clocks | 80 ps | 53.5 ps (sign-off); 65.9 / 49.3 / 39.5 ps at SS / TT / FF (`scripts/clock_skew.sh`) | r2 |
| scan shift, four-state check | every chain shifts, no unknown control output | 16 of 16 chains, four-state check pass | r2, `make scripts` |
| clock slew | 60 ps | 43.4 ps | r2 sign-off |
| router markers, DRC, LVS | none | **2** router markers; DRC and LVS pass | r2 sign-off |
| static IR drop on VDD | 3% | 1.178% (8.2 mV) | r2 sign-off |
| power at the workload, TT | reported | 33.2 mW | r2 sign-off |
| die area | 27,430 to 27,431 um2 | 27,430.6 um2 (188.838 um x 145.260 um) | r2 sign-off |
| SLVT share of cells | 25% or less | 0.38% of 62,697 cells | r2, `scripts/slvt_share.py` |
| manufacturability rules | 0 violations | **121** trunk-layer wires, no padding or reserved-track violation | r2, `scripts/check_rules.py` |
| mutants caught | 26 of 30, 14 of 20 | 93.3% (28 of 30) and 100% of control mutants (20 of 20) | r2 sign-off |
| coverage | 90% of lines and branches | 100% of lines, 99.05% of branches | r2 sign-off |
| hand-off views | abstract and models checked | abstract matches the database (pins, keep-out, 1,045 reserved tracks open); models within 6 ps of flat timing without derates (hold at the outputs not modelled); both self-tests fail as they must | r2, `make handoff` |
| whole sign-off | SIGNOFF PASS | SIGNOFF FAIL (slack, routing) | r2 |

## Release 1.0

Release 1.0 is the frozen RTL as routed by run r2, handed to chip
integration without sign-off. `make signoff` from a clean checkout rebuilds
it and writes the hand-off views into `build/handoff` (abstract LEF, port
timing models at SS and FF, netlists, SPEF, SDC of both modes, the rule script
and its report), next to the GDS in `build/flow/6_final.gds`. The
*Brenta-SMI integration guide* tells you what to do with each view. The open
items are the three misses above, which are also listed below with their
causes, and the weaknesses listed at the end of this file.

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
| `make test` | the CI test: testbench, coverage and mutants, the flow through detailed placement with its checks, the crossing testbench, `signoff --early`, the floorplan and scan check (916 s on 4 threads at 2e08e60) |
| `make test-crossing` | the crossing testbench alone: every set of synchronized signals one edge late, against resets of either domain (about one minute) |
| `make model` | reference model and the two Murphi models (needs the Debian package `rumur`, outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `finish` | flow stages, a database each in `build/flow`; `make route DROUTE_END_ITER=2` stops detailed routing after three passes |
| `make signoff` | rebuild to GDS through the ECO stage, run the whole sign-off and the team's own scripts, and write the hand-off views (about three hours on 12 threads and 25 GB in r2) |
| `make handoff` | write the hand-off views from `build/flow/6_final.odb` into `build/handoff`, check the abstract and the timing models, and copy the rule script with its report (about 15 minutes, see *Brenta-SMI integration guide*) |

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

- Setup at SS misses by 2.8 ps in func on two endpoints of the core reset's
  fan-out (`u_core_reset/u_sync/sync_stage2` into `u_sched/beaten_q`). The
  ECO's repair closed it to +0.3 ps on estimated routes for its new nets, and
  the routed result came out 3.1 ps worse. A setup margin in the ECO's repair
  would cover that spread, and no run has tried it yet.
- The router's checker finds two M3 spacing markers between
  `g_agu[0].u_agu/net3684` and the keep-out's routing blockage at its top
  edge. The net crosses the 2 um gap between the keep-out and the macro row.
  The blockage has no shape in the GDS, and the kit's DRC deck passes.
  Blocking M2 to M4 in that gap, or a design-rule width on the keep-out's
  blockage, would keep nets out of it, and no run has tried either.
- The trunk layers are not held. On r2 the rule script found 121 trunk-layer
  wires (281 on the trial netlist). Most of them are detours of the detailed
  router, 1 to 6.5 um long, from a pin on M2 to M5 before it climbs to M6,
  and a few lie on global-route guides below M6 on 7 nets. The router has no
  per-net layer range (*Clock trunks and reserved tracks*).
- The ECO routes the whole block again (about 40 minutes on 12 threads),
  because routing only the touched nets stopped on a pin without access point
  and then left markers that no pass cleared (*Post-route ECO*).
- Mutants: two scheduler mutants survive the default draw (an address bit of
  one `prior_q` read in `offered` and one in `oldest_stay`). With
  `--seed 2` the check still passes at 27 of 30, with survivors in the
  scheduler, the reset synchronizer's `test_mode` branch (no functional run
  raises `test_mode`), the DMA request clock gate's reset term, `ack_seen` in
  the crossing and `running` in the address generator (measured before the
  freeze fixes). The trace run's DMA pattern was chosen among four candidates
  on the `--seed 2` draw, so part of its catch is specific to that draw.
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
