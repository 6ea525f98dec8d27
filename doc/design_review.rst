Brenta-SMI design review
========================

The architecture of Brenta-SMI was reviewed before any design work, against
the requirements alone. Each finding below was shown on a concrete case worked
through the architecture: normal traffic, resets, errors and mode changes, and
the budgets recomputed from the kit's files. Every fix is part of *Brenta-SMI
specification* as it stands. Any later change to the architecture is reviewed
in the same way and added here. Findings R13 to R17 came from a second review
of the specification, and were checked against the RTL and the flow. Findings
R18 and R19 came from the routed runs.

The last column names the run that covered each finding. A finding is closed
only when that run is recorded among the run records and passes.

.. list-table::
   :header-rows: 1
   :widths: 4 26 6 26 22 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R1
     - An index source started before its consumer sends about ten words to
       its own port while that port is ready. The consumer takes the wrong
       offsets, never completes, and BUSY stays set until a core reset. A
       shorter or longer source and two consumers on one source fail the same
       way.
     - high
     - Starting the consumer starts its source in the same crossing event. The
       source runs its own base and strides with the consumer's counts and
       sends every word to the consumer. The start is refused unless the
       source is another read stream that is affine, idle and unclaimed.
     - Testbench run of every indirect source with the read ports ready, a
       refused start for each refusal rule, and the protocol model's check of
       an indirect start.
     - Passed: bench ``test=indirect`` (every read stream as a source, its
       port ready and silent) and the refusal cases of ``test=refusals``, CI
       run of commit 727bb47. The protocol model's indirect-start check found
       no error.
   * - R2
     - With a retry rule that offers an entry in another bank after a loss,
       the retried entry meets the winner's next word on unit-stride streams.
       One stream loses every cycle, and the block settles at 5.0 words per
       cycle in 7 of 32 start-skew cases.
     - high
     - Each stream offers its oldest eligible entry that no older entry of
       another stream waits for in the same bank, else its oldest. The
       blocking bits come from registered state.
     - Reference model over every base bank and start skew of one or two
       cycles (6.0 in every case), and ``words_per_cycle_unit`` from the
       testbench.
     - Passed: the reference model gives 6.000 in all 8,388,608 base-bank and
       skew cases. Bench ``test=workload`` measures 6.000 and
       ``test=collide`` sweeps stream pairs over every bank offset, CI run of
       commit 727bb47.
   * - R3
     - The kit's Verilog model of ``fakeram_256x64`` ORs each write into the
       old word, and its array starts unknown. Writing 5 and then 2 to one
       word reads back 7, and one unknown index word corrupts a whole bank.
     - high
     - Every simulation uses the project's own model of the macro, with the
       same pins, read before write, unknown data after an idle cycle and a
       plain overwrite. The sign-off configuration names it as the macro's
       model.
     - Testbench run of a write stream with stride 0, DMA line writes to rows
       never written, and gate-level simulation in sign-off.
     - Passed at RTL: bench ``test=repeat`` with the team's own model
       (stride-0 writes, DMA writes to unwritten rows), commit 727bb47.
       Gate-level simulation in sign-off is open until the routed netlist
       exists.
   * - R4
     - A throughput window that opens at the last stream's first grant
       includes the start-up collisions and reads 5.998 on a correct design.
     - medium
     - The window opens 100 cycles after the last stream's first grant and
       lasts 2,000 cycles.
     - ``FIGURE`` lines of the workload run, and the reference model's
       prediction.
     - Passed: the bench and the model both measure over 2,000 cycles that
       start 100 cycles after the last first word or grant. Every unit-stride
       case settles within 8 cycles.
   * - R5
     - A core reset shorter than the pclk side's synchronizer delay leaves the
       pclk request toggle set against a cleared core copy, and the core
       restarts a finished or running stream. A start written early in a long
       core reset is acknowledged and then lost.
     - high
     - Each domain's reset is sent to the other side, and each side holds its
       half of every handshake cleared until the other side has answered. A
       start that was accepted but not taken is reported as ABORTED.
     - Testbench runs of a short core reset pulse and of a long core reset
       with a start in its first cycles, and the protocol model's check of a
       reset during a handshake.
     - Passed: bench ``test=reset_core`` (long reset with a START in its
       first cycles, a one-cycle pulse, a pulse one edge after a START),
       commit 727bb47. The protocol model found that the hold also needs a
       phase bit, which the RTL carries.
   * - R6
     - A DMA response entry whose clock gate stays closed through a core reset
       keeps its valid bit and line, because the reset is synchronous.
       ``dma_rsp_valid`` rises with a stale line in the first cycle after the
       reset.
     - high
     - Every clock gate's enable includes its domain's reset.
     - Testbench run of a core reset with ``dma_rsp_ready`` low and both
       response entries full, and the four-state simulation after reset.
     - Passed: bench ``test=dma`` (both response entries full,
       ``dma_rsp_ready`` low across a long and a one-cycle core reset),
       commit 727bb47, and the four-state Icarus check on the synthesized
       netlist (no unknown control output after reset).
   * - R7
     - An APB reset clears the synchronizer that carries a stream's active
       level. BUSY reads false for two pclk cycles, and a start enters a
       stream that is still running.
     - medium
     - Synchronizer stages carry no reset. The core holds a start for an
       active stream until that stream ends.
     - Testbench run of an APB reset alone during a stream, followed at once
       by a start of that stream.
     - Passed: bench ``test=reset_apb``, commit 727bb47.
   * - R8
     - A designed trunk with clock tree synthesis only below its taps leaves
       the gated branches unbalanced (84 ps with 72 gates in this kit, against
       106 to 138 gates here). A symmetric H-tree puts its nodes on macros,
       channels and the keep-out. The grant budget had no skew term.
     - high
     - Clock tree synthesis builds the whole tree and balances the gated
       branches. Trunk nets get the layer range M6 to M7 before global
       routing. The grant budget carries 80 ps of skew.
     - Skew report of the project's own script at the clock tree stage, the
       manufacturability rule script, and slow-corner timing of the grant
       path.
     - Skew: 77.7, 72.1 and 69.3 ps at SS, TT and FF on the first clock-tree
       database (ROB_ENTRIES 16, before routing, estimated wires). On the
       routed trial netlist (``final-12``) the skew was 68.0, 51.0 and
       41.3 ps on extracted parasitics and sign-off met setup at +7.6 ps at
       SS, but the rule script found 281 trunk-layer violations (*Clock tree
       and routing runs*). Open for the frozen RTL, which is not routed yet.
   * - R9
     - With channels of 6.5 um, padded flops and muxes fill 39% of the channel
       sites before hold buffers, and about 350 signals cross the north mouth
       of each channel against about 396 vertical tracks.
     - high
     - The pin-less backs of neighbouring pairs abut, so each channel can be
       8 um wide while the row stays 165.8 um wide. Signals cross the row over
       the macros on M5 to M7.
     - Global-route congestion map and overflow at placement, kept with the
       run record.
     - Open. The first global route of the 16-entry placement overflowed in
       44 gcells on M6 and M7 only (demand 28% overall, 14% on M6), around
       the trunk nets' spacing rule (*Clock tree and routing runs*). Global
       routing of the frozen RTL in run ``r1`` ended in its first round with
       no overflow, and its congestion map shows no hot spot at the channel
       mouths (*Routing closure runs*). Its detailed routing has not finished.
   * - R10
     - With the north pins in the order rd0 to rd3 and then wr0 and wr1, the
       west half holds all four ROBs at 45% to 60% density on flops alone,
       while the east half holds 264 flops.
     - medium
     - The north order is rd0, rd1, wr0, then clk_core and rst_core_n, then
       wr1, rd2, rd3.
     - Placement density map of the first placed run.
     - Pin order passed: ``scripts/check_floorplan.py`` finds the north
       groups in this order on every placed database. The unit-coloured
       picture of run place-12 shows the ROBs west of the macro row, across
       the top and on the east side, not packed into the west half. No
       density map was produced, so the finding stays partly open.
   * - R11
     - The area estimate assumed 3.9 sites per logic cell, below the smallest
       cell that the platform allows. The outline, the keep-out side and the
       row position all came out too small.
     - high
     - Standard cells are estimated at 7,400 um2 at 16 ROB entries and
       8,200 um2 at 24, which gives a die of about 183 um by 141 um. The row
       is placed from the keep-out's top edge, and utilization is taken over
       the core less the keep-out.
     - Area report of the first synthesis and the project's utilization
       script.
     - Passed: the first synthesis gives 51,191 cells at 12 entries, and the
       floorplan script sizes the die from the measured area to 52% over the
       core less the keep-out (*Sizing of ROB_ENTRIES*).
   * - R12
     - The SRAM Liberty already charges 2.29 mW per macro through its clock
       pin at 850 MHz. Adding the assumed 1.5 mW on top counts each macro at
       3.79 mW.
     - medium
     - No power is added to the macros. The Liberty figure covers the assumed
       1.5 mW with a margin of about 0.8 mW per macro, which the documents
       state.
     - Sign-off power and static IR drop checks.
     - On the routed trial netlist (``final-12``) sign-off read 33.5 mW at TT
       on the workload run, 19.5 mW of it in the macros, and a static drop of
       1.085% on VDD, both passed. Open for the frozen RTL, which is not
       routed yet.
   * - R13
     - A core reset arrives while wr0 runs its second START, so that its request
       toggle is 0 and its acknowledge toggle is 1. The core cleared the
       acknowledge one clk_core cycle after raising its hold, and the two pass
       separate synchronizers. If the hold resolves one pclk edge later, pclk
       reads the cleared toggle as the stream's end and sets DONE for a
       half-written result. The reverse case, an APB reset read as a START by
       the core, does not occur, because the request toggles change one pclk
       period after the hold.
     - high
     - The core keeps its acknowledge toggles through a core reset until pclk
       has answered the hold, and clears them as it releases it. After either
       hold, pclk takes no completion and accepts no START until every toggle
       reads 0.
     - Crossing testbench, which makes every set of synchronized signals one
       receiving edge late against resets of either domain, and the protocol
       model with each core signal sampled on its own.
     - Passed: before the fix 1,520 of 4,608 second-START cases and 1,157 of
       13,824 cases near a stream's end set DONE for a stream that the reset
       cut short, each with the core hold late. After it none of 32,256 cases
       fails (commit cffa37a, *Crossing order runs*). The protocol model
       stops on the same trace with the old rule and finds no error with the
       new one.
   * - R14
     - wr0 has written 50 of its 100 words when the core alone is reset. The
       pclk side had seen the stream active, so it ended with neither DONE nor
       ABORTED. A driver that waits for ``irq`` hangs, and one that polls BUSY
       takes a partial result. Whether a START taken a few cycles before the
       reset counted as seen depended on the synchronizer's phase.
     - high
     - A core reset reports every START whose end pclk has not seen as
       ABORTED, whether the core had taken it or not. IRQ_ENABLE covers
       ABORTED as well as DONE.
     - Bench ``test=reset_core`` with wr0 cut short half way and a core reset
       at each edge from 3 to 11 after a START, the crossing testbench, and the
       protocol model's record of the starts owed a report.
     - Passed: on the old RTL the START read ABORTED only for resets up to
       edge 8 after it, never raised ``irq``, and wr0 read neither bit. From
       commit a52448c every case reads ABORTED with ``irq``, and sign-off
       bench and coverage pass on commit ba6ce2f.
   * - R15
     - rd0 is held by ``rd0_ready`` low when the APB side alone is reset. A
       descriptor write is refused because the stream reads BUSY, but the
       reviewed architecture accepted the START and held it until the old
       stream ended, so the core captured the cleared descriptor. The RTL and
       the testbench already refused that START, while *Brenta-SMI
       interface*, section Timing of a start, and the specification still
       described the held start.
     - low
     - No change to the RTL. The documents give the refusal as the only rule:
       the active level keeps BUSY set while the core runs the stream, so its
       descriptor writes and START are refused until BUSY reads 0.
     - Bench ``test=reset_apb``, which stalls stream 0 across an APB reset,
       expects the descriptor write and the START to be refused, and then runs
       a new descriptor to DONE, and the third case of the crossing
       testbench.
     - Passed with the design unchanged: ``test=reset_apb`` passes on the old
       and the new RTL, and none of the 4,608 crossing cases of an APB reset
       during a stream failed before or after the fixes of R13 and R14.
   * - R16
     - With ``dma_rsp_ready`` low and both response entries full, a DMA read
       waits at the head of the request buffer and a write to row 5 is
       accepted into the second entry. The DMA takes the handshake as the end
       of the write, and rd0 is started on row 5. Only the head has an age, so
       rd0 reads row 5 before the write and the array gets the old line. No
       response or status tells the DMA when the write is done.
     - high
     - Every DMA write gets its own response on ``dma_rsp``, in request
       order and after its grant, with the data ignored. A write, like a read,
       wins only with a free response entry. A stream started after the
       write's response reads the new line.
     - Bench ``test=dma``: rd0 started while the write waits must read the
       old line, and rd0 started after the write's response the new one. The
       reference model's check of the same case and the port trace.
     - Failed on commit 1f74718, where no write response came. Passed on
       commit f8416d3 with every bench run, the reference model and
       ``make model``, as recorded in *DMA write responses*.
   * - R17
     - One DMA request entry has about 521 flops behind one clock gate, so the
       tree builder puts buffer levels between that gate and its leaf buffers.
       The net into the gate is then above the last buffer level, yet a rule
       that exempts every net with a gate among its loads leaves it free to
       route on M2 to M5, and a rule script with the same definition reports
       nothing.
     - high
     - A clock net is trunk when one of its loads is a clock buffer, or a clock
       gate whose output net is trunk. Dummy loads that the tree builder leaves
       open don't count. The route stage and the rule script share this
       definition, and the tree stage moves any register that the tree builder
       hung on a trunk net down to the nearest leaf net.
     - ``scripts/check_rules.py`` on the routed database, and its self-test
       ``tests/check_rules_fails.sh``.
     - On the 12-entry tree the definition gives 314 trunk nets against 251
       before, 35 of them into gates, and one register was moved off a trunk
       net. The self-test caught a trunk on M3, a wire on a reserved track and
       a padded flop against its neighbour. On the routed trial netlist
       (``final-12``) the rule script found 281 trunk-layer violations, on
       nets into clock gates and on gated subtree roots, so the rule is
       defined in both places but not yet met (*Clock tree and routing runs*).
   * - R18
     - On the routed trial netlist the response crossbar had gathered below
       the macro row at the south mouth of the channel between banks 4 and 5.
       Every read word left its channel southwards and crossed the row back
       north to its ROB, and the router's markers, the DRC markers and the LVS
       shorts crowded at that mouth. The north half of the core was packed to
       62% while the core averaged 43.7%.
     - high
     - Fences that follow the read-return path (*Brenta-SMI specification*,
       Regions and pins): each bank's logic in its channel, the crossbar in a
       band along the north side of the row, each ROB under its own read pins
       and the APB registers in a strip on the west edge.
     - Run ``r1`` in *Routing closure runs*: congestion and marker maps,
       marker count per detailed-routing pass.
     - Global routing had no overflow in its first round and no hot spot at
       the channel mouths. The router's markers fell to 24,827 and 4,852 after
       two passes, against 35,024 and 11,070, and detailed routing converged:
       to one marker in r1 and to none in 12 passes (39 minutes) in r2. After
       r2's ECO, sign-off found DRC and LVS clean and two router markers at the
       keep-out's edge, which stand in the pending list.
   * - R19
     - The flow gave every trunk net a double-spacing rule. Global routing then
       ended each round with overflow on M6 and M7 and dropped the rule net by
       net over 67 rounds, and detailed routing marked trunk wires that stood
       at the layer's own spacing from the reserved-track blockages (1,414 and
       754 spacing markers on M6 and M7 in the first pass of ``route-12``).
     - medium
     - Clock nets carry no spacing rule. The layer range M6 to M7 stays.
     - Run ``r1`` in *Routing closure runs*, and *Clock trunks and reserved
       tracks*.
     - 188 spacing markers on M6 and none on M7 after the first pass of r1,
       and none on either after the last. The trunk-layer rule itself is not
       met: ``scripts/check_rules.py`` found 121 trunk-layer wires on r2's
       final database.
