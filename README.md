# Brenta-SMI

Brenta-SMI is the stream address generator and scratchpad interface of an
inference tile. Six affine stream engines (four read, two write) turn loop
descriptors into word addresses, a one-cycle scheduler grants each of eight
64-bit SRAM banks to one requester per cycle, and reorder buffers return read
words to the compute array in stream order. The tile DMA moves 512-bit lines
through the same banks, and the descriptors are written over APB on their own
clock. The block is flat (`brenta_smi`), in ASAP7, at 850 MHz (1.176 ns) at
the SS corner, with eight `fakeram_256x64` macros and about 51,000 cells.

![final layout](doc/images/layout.png)

The picture is the final database of run `final-12` (the trial netlist
after three detailed-routing passes and fill), with its cells coloured by
unit and the wiring left out: the macro row above the south-west keep-out (red
hatch) with each bank's logic in its channel, the DMA buffers (brown) below
it, the scheduler (red) and windows above it, the ROBs (blue) west of the row,
across the top and on the east side, and the APB registers and crossings in
the north-west corner.

## Status

**Not signed off.** The RTL is frozen (see below). The first full pass took
the 12-entry trial netlist through the clock tree, global routing with no
overflow, three detailed-routing passes that still leave 10,168 markers, fill,
the final database and a GDS, and a whole sign-off run on it in both modes at
SS, TT and FF (run `final-12`, *Clock tree and routing runs*). That run's
verdict is SIGNOFF FAIL, and every item that failed stands in the sign-off's
pending list with its figure and cause. The frozen RTL has been placed, given
its clock tree and routed globally with no overflow, and its detailed routing
is in progress (run `r1`, *Routing closure runs*). It has no routed database
yet. The run records are in `runs/`, starting with the run table in *Runs*.

| target | limit | measured | run |
|---|---|---|---|
| words per cycle, unit stride | 6.0 | 6.000 | bench `test=workload`, frozen RTL (9f49ba6) |
| words per cycle, random indirect | 3.5 or more | 5.09 | bench `test=workload`, frozen RTL (9f49ba6) |
| read latency | 6 cycles or fewer | 5 | bench `test=workload`, frozen RTL (9f49ba6) |
| cells at synthesis | about 50,000 | 51,099 (frozen RTL) | `route-12b`, *Clock tree and routing runs* |
| worst setup slack at placement, SS, OCV | -59 ps or better | +23.9 ps, TNS 0 (density 0.62) | `place-12`, clean CI build of 7df7cda |
| clk_core skew, registers and macro clocks | 80 ps | 68.0 / 51.0 / 41.3 ps at SS / TT / FF, extracted (frozen RTL tree before routing: 92.2 ps at SS, estimated) | `final-12`, `scripts/clock_skew.sh` |
| SLVT share of cells | 25% or less | 0.33% of 61,848 cells | `final-12`, `scripts/slvt_share.py` |
| utilization at the floorplan | 52% | 52.0% (die 188.8 um x 145.3 um) | `place-12` |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | frozen RTL (9f49ba6) |
| coverage | 90% of lines and branches | 100% of lines, 99.05% of branches | frozen RTL (9f49ba6) |
| manufacturability rules | 0 violations | 281 trunk-layer violations, **missed** | `final-12`, `scripts/check_rules.py` |
| hand-off views | abstract and models checked | abstract matches the database, models within 5.4 ps of flat timing without derates (hold at the outputs not modelled) | `handoff-12`, *Hand-off views* |
| routed, GDS, whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: setup met (+7.6 ps at SS), hold -17.9 ps, 493 DRC markers, 310 LVS shorts, 9,792 router markers | `final-12`, the sign-off's pending list |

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
| `make test` | the CI test: testbench, coverage and mutants, the flow through detailed placement with its checks, the crossing testbench, `signoff --early`, the floorplan and scan check (about 25 minutes on 4 threads) |
| `make test-crossing` | the crossing testbench alone: every set of synchronized signals one edge late, against resets of either domain (about one minute) |
| `make model` | reference model and the two Murphi models (needs the Debian package `rumur`, outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `finish` | flow stages, a database each in `build/flow`; `make route DROUTE_END_ITER=2` stops detailed routing after three passes |
| `make signoff` | rebuild to GDS through the ECO stage, run the whole sign-off and the team's own scripts, and write the hand-off views |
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

- Detailed routing did not converge in useful time on the floorplan of the
  trial netlist. The router went from 35,024 markers to 11,070, 10,168 and
  8,781 over its first passes at 30 to 40 minutes each, two thirds of them on
  M2 and M3. Spreading the placement (density 0.52) raised M2 demand in global
  routing instead of lowering it, and heavier derating of M2 and M3 stalled
  the repair on the global routes (*Clock tree and routing runs*). The routed
  result of `final-12` is therefore stopped after three passes and is not
  clean. The fences of run `r1` follow the read-return path, and its first two
  passes left 24,827 and 4,852 markers at 11 minutes each on 12 threads
  (*Routing closure runs*). Its later passes are not recorded yet.
- The frozen RTL has no routed database yet. `make signoff` from a clean
  clone was started once (run `route-12b`) and stopped after 71 minutes in
  the repair on the global routes, so it gave no GDS and no sign-off verdict.
- The trunk layers are not held. On `final-12` the rule script found 281
  trunk-layer wires on 133 of its 353 trunk nets. 70 of them lie on
  global-route guides below M6, and 211 lie at pins outside every guide, where
  the detailed router leaves a pin on a lower layer before it climbs to M6
  (*Clock trunks and reserved tracks*). Since run `r1` the clock nets carry
  no spacing rule, but that alone does not keep them on M6 and M7.
- Hold after the repair on the global routes read -13.8 ps at FF on the trial
  netlist, because legalization moved hold buffers at the SRAM pins. The flow
  now repeats the hold repair after legalization. In `r1` hold read +10.0 ps
  at FF after global routing, and no routed run has used the repeated repair
  yet.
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
