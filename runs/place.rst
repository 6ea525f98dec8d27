Placement runs
==============

place-16: first placement at full size
--------------------------------------

The first full run of the flow placed the 16-entry netlist (commit c6db325)
on the designed floorplan: a die of 192.3 um by 148.0 um at 51.6% over the
core less the keep-out, the macro row 2.0 um above the keep-out, and 16 scan
chains stitched after global placement. After detailed placement and setup
repair at SS with 5% OCV and 35 ps of uncertainty, ``3_place_timing.txt``
read::

   worst slack max 9.3
   tns max 0.0

The grant path was not among the ten worst paths. The worst paths ran from
the APB descriptor registers through the crossing's take logic into the
address generators' loop bounds, which a ``set_max_delay`` of one core
period bounds, with 117 ps to spare.

Timing-driven global placement is the longest step before routing: 781 s
and 871 s in the two runs on 8 threads, and 664 s and 742 s in the clean
builds on 4 threads.

ci-fail-1: first clean CI build
-------------------------------

The first clean build from the repository (commit c6db325, 12 entries)
stopped at the placement checks::

   CHECK FAIL timing: check_setup is not clean
   CHECK FAIL supplies: 4288 supply pins unconnected

Three causes were found. Timing-driven global placement keeps the buffers of
its repair calls, and they had no supply connections, so ``global_connect``
now follows the placer. The SI pins were still open because the checks read
the database before the chains were stitched. The first stages of the two
reset synchronizers are bounded only by a ``set_max_delay`` from their
unclocked reset ports, which ``check_setup`` lists as unconstrained; the check
lets exactly those two endpoints through by name.

With those fixed the next clean build found three cells over the keep-out's
hard blockage. Global placement does not honour the blockage fully and
legalization moves the cells out, so CI now takes the flow through detailed
placement and reads ``3_place.odb``. Detailed placement then stopped::

   [ERROR DPL-0017] cannot place instance g_bank\[1\].u_bank/read_data\[42\]$_DFF_P_.

Each channel fence started 6 nm before the rows of its channel and ended
inside a site. The fences are now snapped to whole sites of whole rows.

place-12: placement at 12 entries
---------------------------------

With the fences snapped, the clean CI build of the 12-entry netlist places
legally and meets setup at SS::

   worst slack max 23.9
   tns max 0.0
   Design area 13525 um^2 51% utilization.

=====================  =========  =========
figure                 place-16   place-12
=====================  =========  =========
cells after placement  60,445     50,290
worst setup slack      +9.3 ps    +23.9 ps
total negative slack   0          0
SLVT share             0%         0%
=====================  =========  =========

The README's first layout picture was this run, and the final database of
final-12 has since replaced it. Read against finding R10, the ROB cells are
not packed into the west half: they sit in a column west of the macro row,
across the top centre and on the east side, and the APB registers and
synchronizers fill the north-west corner.

Not yet checked at this stage: hold (repaired after the clock tree), the
global-route congestion of the 12-entry placement, and the grant path with
real wires.
