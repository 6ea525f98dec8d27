Hand-off views
==============

handoff-12: views of final-12
-----------------------------

``make handoff`` wrote every view from the final database of run
``final-12``, the trial netlist after three detailed-routing passes and fill,
with its markers left. The frozen RTL has no routed database yet, so these
views and figures stand for the method and not for the block that will be
handed off. Every session ran on four threads and stayed under 1.6 GB.

The abstract check read the LEF back against the database and passed. It
found all 1,557 signal pins with their direction, layer, edge and position,
both supply nets on M9 only with the database's 33 straps, no obstruction over
a pin of its layer, no shape on M1 to M5 over the 29.052 um keep-out, and all
454 reserved M6 tracks and 591 reserved M7 tracks open over 0.096 um. Tracing
the layout found no wire or via in those openings. Its self-test moved
``clk_core`` by one track pitch, covered the reserved M6 track at 32.016 um
and put an M3 obstruction into the keep-out, and each copy failed with its
own item.

The models were checked in a tile: the Liberty model, a buffer that stands
for the tile's clock tree to the neighbours' registers, and the port budgets
of ``constraints/func.sdc`` read against that buffer. The buffer reaches the
arrival of the flat run's reference register. The flat run timed the routed
database with the hand-off SPEF and ``constraints/func.sdc`` as written. The
table gives the worst port slack of each group in ps, without derates, which
the models do not carry. The check passes within 6 ps.

===========  =====  ======  ======  ======  ======  ======  ======
group        check  SS      SS      SS      FF      FF      FF
                    flat    tile    diff    flat    tile    diff
===========  =====  ======  ======  ======  ======  ======  ======
compute in   setup  199.1   196.3   -2.7    380.4   380.8   +0.4
compute in   hold   80.0    83.0    +3.0    38.5    38.4    -0.1
compute out  setup  253.1   249.6   -3.5    448.0   444.3   -3.7
DMA in       setup  83.2    80.8    -2.3    262.3   262.9   +0.6
DMA in       hold   110.4   114.8   +4.4    50.9    51.2    +0.3
DMA out      setup  54.4    50.2    -4.1    206.0   202.2   -3.8
APB in       setup  1228.0  1222.7  -5.4    1486.1  1482.2  -3.9
APB in       hold   64.4    62.9    -1.5    29.4    26.9    -2.4
APB out      setup  1228.0  1222.7  -5.4    1486.1  1482.2  -3.9
scan in      hold   26.9    29.9    +3.0    16.5    16.6    +0.1
===========  =====  ======  ======  ======  ======  ======  ======

With the derates of ``func.sdc`` on both sides, the outputs still agree within
6 ps, but the tile reads up to 32.4 ps more setup slack at the inputs at SS
(22.6 ps at FF) and up to 27.3 ps more hold slack. ``write_timing_model``
leaves the derates out of its arcs, so a 5% derate on the model cannot
separate the late data path from the early clock inside the block as the flat
run does. The flat run with derates also shows a hold miss on ``scan_in`` in
func: -5.3 ps at SS and -2.7 ps at FF.

Hold at the outputs is not modelled. Each clock-to-output and combinational
arc holds only the latest delay, so the tile read the output groups' hold
slack 14 to 172 ps higher than the flat run at SS and FF. Hold at the
block's outputs must therefore be judged on the netlist and SPEF.

The rule script reported 281 trunk-layer violations, no padding violation and
no wire on a reserved track, as in the sign-off run of final-12.

Not checked: the reset inputs, whose bounds name the synchronizers inside the
block and are not part of the port budgets; shift mode, for which no model is
written; the GDS against the abstract, beyond both coming from the same
database; and the views of the frozen RTL, which has not been routed.
