# Brenta-SMI

Brenta-SMI is the stream address generator and scratchpad interface of an
inference tile. Six affine stream engines (four read, two write) turn loop
descriptors into word addresses, a one-cycle scheduler grants each of eight
64-bit SRAM banks to one requester per cycle, and reorder buffers return read
words to the compute array in stream order. The tile DMA moves 512-bit lines
through the same banks, and the descriptors are written over APB on their own
clock. The block is flat (`brenta_smi`), in ASAP7, at 850 MHz (1.176 ns) at
the SS corner, with eight `fakeram_256x64` macros and about 51,000 cells.

![placed layout](doc/images/layout.png)

The picture is the placed block of run `place-12` (the CI build of commit
7df7cda), coloured by unit: the macro row above the south-west keep-out (red
hatch) with each bank's logic in its channel, the DMA buffers (brown) below
it, the scheduler (red) and windows above it, the ROBs (blue) west of the row,
across the top and on the east side, and the APB registers and crossings in
the north-west corner.

## Status

**Not signed off.** The block is synthesized, placed and given its clock tree
at full size on its designed floorplan, with setup met at placement. Routing,
the GDS and the whole sign-off run are still open, and the clock skew of the
12-entry tree misses its target. Every open item stands in `signoff/pending`
with its figure. RTL freeze has not been declared. Run records are in
`runs/`, starting with `runs/README.rst`.

| target | limit | measured | run |
|---|---|---|---|
| words per cycle, unit stride | 6.0 | 6.000 | bench `test=workload`, CI build of 7df7cda |
| words per cycle, random indirect | 3.5 or more | 5.072 | bench `test=workload`, CI build of 7df7cda |
| read latency | 6 cycles or fewer | 5 | bench `test=workload`, CI build of 7df7cda |
| cells at first synthesis | about 50,000 | 51,191 at ROB_ENTRIES 12 | `runs/sizing.rst` |
| worst setup slack at placement, SS, OCV | -59 ps or better | +23.9 ps, TNS 0 | `place-12`, CI build of 7df7cda |
| clk_core skew, registers and macro clocks | 80 ps | 118.1 / 98.9 / 90.6 ps at SS / TT / FF, **missed** | `cts-12`, `scripts/clock_skew.sh`, estimated wires |
| SLVT share of cells | 25% or less | 0% (LVT only) | `place-12`, `scripts/slvt_share.py` |
| utilization at the floorplan | 52% | 52.0% (die 188.8 um x 145.3 um) | `place-12` |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 (27 and 18 with `--seed 2`) | CI build of 93430ab |
| coverage | 90% of lines and branches | 100% of lines, 99.0% of branches | CI build of 93430ab |
| routed, GDS, whole sign-off | SIGNOFF PASS | open | see `signoff/pending` |

## RTL freeze

RTL freeze is declared at commit 9f49ba6, which merges the fixes of the
second plan review (R13 to R17 in `doc/design_review.rst`): a response for
every DMA line write, an ABORTED report for every start cut short by a core
reset, and a crossing that no longer depends on the order in which its
synchronized signals arrive. From this commit on, a change under `rtl/` needs
a reason from a report, a review or a failing test, named in its commit
message.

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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | flow stages, a database each in `build/flow` |
| `make signoff` | rebuild to GDS, run the whole sign-off and the team's own scripts |

The project needs the installed `signoff` command, which is the project's
sign-off, together with OpenROAD, Yosys (with `read_slang`), Verilator,
Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts.
`build/` is a scratch folder and is never committed.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; `rtl/model/` holds the SRAM's simulation model |
| `tb/` | the self-checking testbench |
| `model/` | Python reference model and Murphi models |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | platform, synthesis, floorplan, pins, power grid, scan, placement, clock tree, routing and finishing stages |
| `scripts/`, `tests/` | the team's own checks and their bad-input cases |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table and run records |

## Open items and known weaknesses

- Routing has not finished, so there is no GDS, no rule-script report on a
  routed database and no whole sign-off run. `signoff/pending` lists each
  sign-off check that waits for them, and each of the team's own checks that
  has not passed yet (`clock_skew`, `manufacturability_rules`, `scan_shift`,
  `four_state_reset`).
- clk_core skew on the 12-entry tree is 118.1 ps at SS against 80 ps
  (`runs/route.rst`). The 16-entry tree met it at 77.7 ps.
- Mutants: two scheduler mutants survive the default draw (an address bit of
  one `prior_q` read in `offered` and one in `oldest_stay`). With
  `--seed 2` the check still passes at 27 of 30, with survivors in the
  scheduler, the reset synchronizer's `test_mode` branch (no functional run
  raises `test_mode`), the DMA request clock gate's reset term, `ack_seen` in
  the crossing and `running` in the address generator. The trace run's DMA
  pattern was chosen among four candidates on the `--seed 2` draw, so part of
  its catch is specific to that draw.
- The trace run expects the testbench's own clock phases. A change of either
  clock in the bench needs `model/trace.py` to be run again.
- The reference model's unit-stride sweep starts the streams in index order
  only.
- CI runs the mutants check on one core, because with several it once stopped
  with `Text file busy` while starting the bench's run scripts side by side.
- Points that the interface leaves to the implementation and the testbench
  assumes: the APB side sees a core reset begin within 16 pclk cycles, a
  stream ended by a core reset after its last word may or may not set DONE,
  and writes to the read-only registers are accepted and ignored.
- Figures that rest on the SRAM's typical-only, abstract views (its timing,
  10% derated, and its power) are estimates.
