Hand-off views
==============

r4 and r4b: views of release 1.2
--------------------------------

``make handoff`` ran at the end of r4 and again in r4b, on the final database
that r4 rebuilt byte for byte from an empty build folder. Every view and check
result equals r3c's below. The abstract, the Liberty models, both netlists,
both SDC files, the clock arrivals and the model check are the same files.
The GDS and the SPEF files differ only in their dates, and the scan chain
list, the LEF check and the rule report only in the paths they name.

r3c: views of release 1.1
-------------------------

``make signoff`` of run r3c (*Routing closure runs*) ended with ``make
handoff`` on its final database, the one that sign-off passed, in about 20
minutes beside other jobs. Every view was written, and every check and
self-test of the views passed:

* The abstract check found all 1,557 signal pins and both supply pins, the
  29.052 um keep-out open on M1 to M5, and all 454 reserved M6 tracks and
  591 reserved M7 tracks open, with no shape of the layout in an opening
  (``lef_check.txt``). Its self-test failed on each of its three broken
  abstracts.
* The models in a tile reproduce the flat block's worst port slack of every
  modelled group within 6 ps without derates (``model_check.txt``), and the
  self-test, which shortens every compute input by 20 ps, failed at -22.8 ps.
* The clock arrives at the block's registers, on average, 246.8 ps after the
  clock pin at SS and 151.4 ps at FF for clk_core, and 121.9 and 79.2 ps for
  pclk (``clock_arrival_SS.txt``, ``clock_arrival_FF.txt``); r2 read 247.6,
  152.0, 121.7 and 79.0 ps.
* The rule script's report in the hand-off set gives 108 trunk-layer
  violations, no padding violation and no wire on a reserved track.

The limits found on r2 below hold for r3c too: the models carry no derate,
and hold at the block's outputs is not modelled (the tile reads it up to
403 ps higher than the flat block at SS).

r2: views of the frozen RTL
---------------------------

``make signoff`` of run r2 (*Routing closure runs*) ended with ``make
handoff`` on its final database, in about 13 minutes. Every view was written,
and every check and self-test of the views passed:

* The abstract check found all 1,557 signal pins and both supply pins, the
  29.052 um keep-out open on M1 to M5, and all 454 reserved M6 tracks and
  591 reserved M7 tracks open (``lef_check.txt``). Its self-test failed on
  each of its three broken abstracts.
* The models in a tile reproduce the flat block's worst port slack of every
  modelled group within 6 ps without derates (``model_check.txt``), and the
  self-test, which shortens every compute input by 20 ps, failed at -22.6 ps.
* The rule script's report in the hand-off set gives 121 trunk-layer
  violations, no padding violation and no wire on a reserved track.

===========  =====  ======  ======  ======  ======  ======  ======
group        check  SS      SS      SS      FF      FF      FF
                    flat    tile    diff    flat    tile    diff
===========  =====  ======  ======  ======  ======  ======  ======
compute in   setup  215.5   212.9   -2.6    369.9   370.9   +1.0
compute in   hold   61.4    64.0    +2.6    30.1    29.0    -1.1
compute out  setup  122.1   119.6   -2.5    342.7   338.6   -4.1
DMA in       setup  105.0   102.7   -2.3    279.9   280.9   +0.9
DMA in       hold   93.9    98.1    +4.2    43.3    42.9    -0.4
DMA out      setup  71.8    68.5    -3.3    260.3   256.7   -3.6
APB in       setup  1157.6  1152.2  -5.4    1479.0  1476.1  -2.9
APB in       hold   64.0    63.4    -0.7    27.6    24.7    -2.9
APB out      setup  1157.6  1152.2  -5.4    1479.0  1476.1  -2.9
scan in      hold   52.4    53.4    +1.0    30.7    30.3    -0.3
===========  =====  ======  ======  ======  ======  ======  ======

The limits found on final-12 hold here too. With the 5% derates on both
sides the tile reads up to 30.9 ps more setup slack at the inputs at SS, and
hold at the block's outputs is not modelled (the tile reads it up to 400 ps
high). The clock arrival at the registers, which the port budgets count
from, is 247.6 ps at SS and 152.0 ps at FF for clk_core, and 121.7 and
79.0 ps for pclk (``clock_arrival_SS.txt``, ``clock_arrival_FF.txt``).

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
