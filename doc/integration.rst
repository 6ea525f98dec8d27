Brenta-SMI integration guide
============================

Brenta-SMI is a flat ASAP7 block, ``brenta_smi``, that sits beside the compute
array of each inference tile. Its compute ports are on the north edge, the DMA
line port on the south edge, APB on the west edge and the scan ports on the
east edge. A square at the south-west corner is left free for the tile's
process and thermal monitor. The function is defined in *Brenta-SMI
interface*, and the design and layout in *Brenta-SMI specification*. This
guide covers what you need to place the block in a tile, connect it and time
it.

Release 1.4 is the release that is handed off. It is the final database of
run r12: release 1.3's layout with 20 gates added in filler sites by a
functional ECO, which mends the crossing's status view after a core reset and
gives its reset handshake a known start. Its sign-off gives SIGNOFF PASS
(29 checks passed) in both modes at SS, TT and FF, and the team's own
scripts pass on it, the manufacturability rule script with 0 violations.
Run r13 (``make signoff``) signed it off again, together with releases 1.2
and 1.3, and wrote its hand-off views; the figures in this guide are r13's
on release 1.4 unless marked otherwise.

Hand-off views
--------------

``make handoff`` writes every view from the final database of release 1.4,
the crossing ECO's (``build/flow/9_final.odb`` and ``9_final.gds``), into
``build/handoff/`` and then runs the checks on them. It takes about 15
minutes on four threads. In runs r12 and r13 the LEF check and the model check passed
on those views (every modelled group within 6.0 ps of flat timing without
derates). ``make handoff FINAL=8_final`` writes the views of release 1.3 and
``FINAL=6_final`` those of release 1.2. The ECOs change no pin or port, so
the three databases have the same abstract outline and pins; their netlists
(release 1.4's), parasitics, timing models and GDS differ.

====================================  ==============================================================
file                                  contents and use
====================================  ==============================================================
``brenta_smi.gds``                    standard cells and routing; each macro is an empty cell
``brenta_smi.lef``                    abstract: outline, pins, obstructions, keep-out and reserved tracks open
``brenta_smi_func_SS.lib``            port timing model of mode func at SS, with the clock insertion delay
``brenta_smi_func_FF.lib``            the same at FF
``clock_arrival_SS.txt``, ``_FF``     clock arrival at the block's registers, which the port budgets count from
``brenta_smi.v``                      netlist of the logic, scan chains stitched, without fill and taps
``brenta_smi_physical.v``             netlist of every cell with its supply pins, fill and taps included
``brenta_smi_SS.spef``, ``_FF``       parasitics extracted from the routed block
``brenta_smi_func.sdc``               func constraints as applied to the routed block
``brenta_smi_shift.sdc``              shift constraints as applied to the routed block
``brenta_smi_scan_chains.txt``        every scan chain, stage by stage
``check_rules.py``, ``rules.txt``     the manufacturability rule script and its report on the block
``lef_check.txt``                     verdict of the abstract's check against the database
``model_check.txt``                   port slacks of the models in a tile against the flat block
====================================  ==============================================================

The kit has no layout for ``fakeram_256x64``, only its abstract, so the GDS
holds each macro as an empty cell at its place. You must merge the SRAM layout
that the chip uses before running DRC and LVS on the tile.

Use the abstract and the Liberty models to place, route and time the tile with
the block as a macro. Use the netlist, the SPEF of the corner and the SDC of
the mode for flat timing of the tile. The two SDC files are written by the
timer after reading the block's own constraints on the routed database, so
each port budget already names its reference register and no Tcl of the
project is needed to read them. The SPEF files of SS and FF hold the same
extraction, because the kit has one set of extraction rules.

Outline and placement
---------------------

The outline is a rectangle of 188.838 um by 145.260 um (width to height 1.3
to 1). The keep-out is a square of 29.052 um at the south-west corner, one
fifth of the block height. The block has no cells there and no shapes on M1 to
M5, and no pin lies on its edges. The abstract has no obstruction on M1 to M5
over the square, so you can place the monitor there and route to it. ASAP7's
technology LEF has no overlap layer, so the macro's outline still covers the
square. Place the monitor there as a fixed instance and allow it to overlap the
block's outline.

Every fifth M6 and M7 track is reserved for the chip's global nets. The tracks
are counted from the kit's track offset at the block origin, 0.016 um, with
the kit's 0.064 um pitch, so a reserved track lies at 0.016 um plus every
multiple of 0.320 um. M6 runs east to west, so its reserved tracks are rows
(454 of them). M7 runs north to south, so its reserved tracks are columns
(591). The abstract leaves each reserved track open across the whole block,
0.096 um wide: the track's wire of 0.032 um and one spacing of 0.032 um on
either side.

Place the block in its own orientation (R0) with its origin on a multiple of
0.320 um from the chip origin in both axes, and keep the chip's M6 and M7
track offsets at 0.016 um. The reserved tracks then fall on the same tracks as
in the rest of the chip. If you mirror the block, the reserved tracks move
with the die edge: check the alignment against the abstract first.

The abstract's obstructions are the block's own shapes, merged by the abstract
writer, with the keep-out, the reserved tracks and one spacing around every
pin cut out. The implant layers are kept as the cells draw them.

Pin map
-------

Every signal pin sits on the die edge, 0.192 um deep, on the middle of a track.
Pins on M4 and M5 are 0.024 um wide and pins on M6 and M7 are 0.032 um wide. No
pin lies on a reserved track. The figures in this table are read from the
database and are checked against the abstract by ``make handoff``.

======  =====  ===================  ========================================================
edge    pins   layers               order
======  =====  ===================  ========================================================
north   402    M5 (308), M7 (94)    west to east: rd0, rd1, wr0, ``clk_core``, ``rst_core_n``,
                                    wr1, rd2, rd3
south   1,037  M5 (782), M7 (255)   west to east, from 30.1 um: the DMA line bits by bank,
                                    with the control pins after bank 3
west    84     M4 (65), M6 (19)     south to north, from 32.1 um: ``pclk``, ``presetn``,
                                    ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``,
                                    ``prdata``, ``pready``, ``pslverr``, ``irq``
east    34     M4 (28), M6 (6)      south to north, from 60.7 um: ``scan_en``,
                                    ``test_mode``, ``scan_in[0:15]``, ``scan_out[0:15]``
======  =====  ===================  ========================================================

Each compute stream on the north edge is a group of ``valid``, ``ready``,
``last`` (read streams only) and then its 64 data bits in ascending order.
``clk_core`` is on M7 at 94.480 um, the middle of the edge, with
``rst_core_n`` beside it. On the south edge, bank b carries request and
response bits ``64b`` to ``64b+63`` in pairs, centred on the bank's macro. The
control group (``dma_req_valid``, ``dma_req_ready``, ``dma_req_write``,
``dma_req_row``, ``dma_rsp_valid``, ``dma_rsp_ready``) lies between 93.7 um and
95.3 um. Take the exact position and layer of each pin from the abstract.

Clocks and resets
-----------------

==============  =====  ==================  ==========================================
port            edge   clock               note
==============  =====  ==================  ==========================================
``clk_core``    north  1.176 ns in func    pin on M7 at the middle of the edge
``rst_core_n``  north  clk_core            next to ``clk_core``
``pclk``        west   10 ns               asynchronous to ``clk_core``
``presetn``     west   pclk                next to ``pclk``
==============  =====  ==================  ==========================================

``pclk`` is on M4 at the west edge (at 32.1 um), not on a trunk layer, so a
tile route of ``pclk`` must come down to M4 at the block edge. Inside the
block, the trunk of ``pclk`` climbs from that pin to M6 through a via stack
whose wires below M6 are each shorter than 1 um. Moving
the pin to M6 would change a pin, which the metal-only ECO of release 1.3
does not do.

The block contains its whole clock tree from each clock pin. The two clocks
have no phase relation, and the block's constraints treat them as
asynchronous. Every crossing between them passes a two-stage synchronizer or
is a descriptor field that is stable when it is loaded.

Each reset is active low and passes a two-stage synchronizer in its own clock
domain, so you can drive it from the tile's reset tree without timing it to the
clock. The constraints bound each reset input to one clk_core period
(1.176 ns) to its synchronizer and check no hold there. The logic enters reset
two edges of its own clock after the pin falls and leaves it two edges after
the pin rises. Hold a reset low for at least one full period of its own clock
so that the synchronizer samples it. Each reset may be asserted alone, in
mid-traffic:

* A core reset clears every stream, window, ROB, the scheduler and the DMA
  buffers, keeps the scratchpad contents, and holds every compute and DMA
  valid and ready output low while it lasts. Each stream whose START the APB
  side had accepted and whose end it had not seen reports ABORTED.
* An APB reset clears every APB register and holds ``pready`` low. Streams
  already running go on to their end without reporting DONE or ABORTED.

The full behaviour of each case is given in *Brenta-SMI interface*, section
Resets. With ``test_mode`` high, both synchronizers are bypassed and each reset
acts directly on the logic. That is used only in shift.

Port budgets
------------

The budgets are the external delays that the block's constraints assume at each
port. The block keeps the rest of the period, less 35 ps of setup uncertainty.

======================  =====  ========  ============  =============  ==============
interface               edge   clock     input delay   output delay   block's share
======================  =====  ========  ============  =============  ==============
compute read and write  north  clk_core  470 ps        470 ps         671 ps
DMA line                south  clk_core  590 ps        590 ps         551 ps
APB                     west   pclk      4.0 ns        4.0 ns         5.965 ns
every port in shift     all    10 ns     3.0 ns        3.0 ns         6.965 ns
======================  =====  ========  ============  =============  ==============

The budgets count from the mean clock arrival at the block's registers, not
from the clock pin. The constraints take the register whose arrival lies
nearest that mean as the reference of every input and output delay. The
arrival measured from the clock pin, with no driver on the pin, is:

==========  ======  ====================  ==========================================
clock       corner  mean arrival          reference register, early to late (OCV)
==========  ======  ====================  ==========================================
clk_core    SS      250.7 ps              229.6 to 271.9 ps
clk_core    FF      154.4 ps              142.4 to 166.4 ps
pclk        SS      123.5 ps              113.6 to 133.5 ps
pclk        FF      80.3 ps               74.3 to 86.3 ps
==========  ======  ====================  ==========================================

These are r13's figures for release 1.4, which ``make handoff`` writes into
``clock_arrival_SS.txt`` and ``clock_arrival_FF.txt``.
Balance the tile's clock tree so that the registers that drive and capture the
block's ports see the clock that much after the block's clock pin. The
Liberty models give the spread of the block's own tree as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on the clock pins.

Every port is modelled as driven by ``BUFx4_ASAP7_75t_L`` and loaded with
4 fF. The minimum input and output delay is 0, so hold is met with no delay
outside the block. Every compute and DMA port starts or ends at a register next
to its pin. In func, ``scan_in`` and ``scan_out`` carry no data, so their setup
is not checked, but their hold is.

Timing with the models
----------------------

Each Liberty model was written in an OpenROAD session of its own corner, from
the routed database with extracted parasitics and the func constraints without
their driving cells, so no driver delay is counted into its arcs. Load the SS
model for setup and the FF model for hold, each in its own corner.

Note the following limits of the models, which ``model_check.txt`` measures:

* The models hold no derate. Apply the tile's on-chip variation to the block
  instance as to any cell. In r13 the models with a 5% derate read up to
  31 ps more setup slack at the inputs than the flat block with its own
  derates (compute inputs at SS), because a flat run derates the path and the
  clock inside the block apart.
* Each clock-to-output and combinational arc holds only the latest delay.
  A hold check that ends at one of the block's outputs is therefore optimistic
  with the models (by up to 403 ps at SS in r13, at ``wr0_ready``). Judge hold at the
  block's outputs with the netlist and SPEF, or keep the 0 ps minimum output
  delay of the budgets, which the block meets on its own.

Without derates, a tile run of the models reproduces the flat block's worst
port slack of each group within 6 ps at SS and FF (run r13's
``model_check.txt``; *Hand-off views* has the earlier runs).

Power
-----

The supply pins are vertical straps on M9: 16 of VDD and 17 of VSS, each
1.6 um wide, from 1.071 um to 144.189 um. Each net repeats every 11.52 um. M8
and M9 carry only power inside the block. Connect the chip's grid to the M9
straps along their full length, to avoid adding drop at the block boundary.

The block's own limit is 3% static drop on each rail, 21 mV at the typical
corner, measured from its M9 pins. On release 1.4 the sign-off run of r13
measured 33.2 mW at the typical corner (19.4 mW of it in the macros) and
8.3 mV (1.19%) of static drop, with the grid fed along every M9 strap. The drop in the
chip's grid up to those pins adds to it, so the chip's share must be kept
within whatever remains of the tile's total. The macro power comes from the
SRAM Liberty, which is typical-only. It is about 0.8 mW per macro above the
1.5 mW per macro that the chip budget assumes, so the block's figures are
conservative.

Scan
----

=============  =====  ==================================================
port           edge   use
=============  =====  ==================================================
``scan_en``    east   shift enable, low in func
``test_mode``  east   bypasses both reset synchronizers, low in func
``scan_in``    east   16 chain inputs
``scan_out``   east   16 chain outputs
=============  =====  ==================================================

Chain 15 holds the pclk domain and chains 0 to 14 the clk_core domain, so no
chain crosses clock domains. Shift at 100 MHz on both clocks with ``scan_en``
and ``test_mode`` high, which is mode shift and its constraints. With
``test_mode`` high, ``rst_core_n`` and ``presetn`` act directly on the logic.
The scan flops have only an inverting output, so every stage inverts the data
and a chain of odd length returns the pattern inverted. Take the chain
lengths from ``brenta_smi_scan_chains.txt``. In release 1.4 chains 0 to 4 have 671
stages, chains 5 to 14 have 670 and chain 15 has 923. The macros are
disabled while ``scan_en`` is high.

In functional mode, tie ``scan_en`` and ``test_mode`` low.

Status at hand-off
------------------

The table lists what release 1.4 and its hand-off views have been checked
against. The project's pending list is empty.

==============================================  ===================================================
item                                            state
==============================================  ===================================================
routing and GDS                                 r12: 0 router markers; r13: DRC and LVS pass
DRC of the crossing ECO's region (27 tiles)     r13: no new marker of a rule that release 1.3
                                                does not break there (``make eco-drc``)
release bars of the sign-off                    r13: SIGNOFF PASS (30 passed) with ``--release``
sign-off DRC, ten draws of 57 windows           r13: each passes; about 201 of 285 windows covered
sign-off run at every corner and mode           r12 and r13: SIGNOFF PASS (29 passed)
setup and hold, func, SS / TT / FF              r13: setup +10.7 / +183.4 / +249.8 ps, hold
                                                +17.9 / +12.3 / +6.3 ps (equal to r12's)
manufacturability rule script, zero violations  r13: 0 trunk-layer, 0 padding and 0 reserved-track
static IR drop                                  r13: 8.3 mV (1.187%), fed along every M9 strap
abstract LEF                                    r13: checked against the database, pass
Liberty models at SS and FF                     r13: within 6.0 ps of flat timing in a tile, pass
==============================================  ===================================================
