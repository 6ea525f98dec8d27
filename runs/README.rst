Runs
====

These are the runs of Brenta-SMI from its first synthesis through routing and
the hand-off views, with the function runs that changed the design. The table
has one row per run that reached a stage. Slacks are at the SS corner with 5%
OCV and 35 ps setup uncertainty (hold at FF with 8 ps), from the flow's own
reports unless the row says sign-off. Area is standard-cell area without taps
and fill. A dash means the stage did not produce the figure.

.. csv-table::
   :file: table.csv
   :header-rows: 1

The hand-off run handoff-12 (*Hand-off views*) and the ECO trials on a copy of
final-12 (*Post-route ECO*) have no row. Their figures are given in those
records only.

Records of the runs that decided something are in this folder, one file each:

* *Sizing of ROB_ENTRIES*
* *Placement runs*
* *Clock tree and routing runs*
* *Clock trunks and reserved tracks*
* *Routing closure runs*
* *Post-route ECO*
* *Hand-off views*
* *Crossing order runs*
* *DMA write responses*
* *Age order cases*
* *Reference model and Murphi runs*
* *Crossing ECO*

``signoff.csv`` is written by ``signoff run --record``. It held the bench
figures of both configurations since r3c, the first run that passed, which r4
and r4b wrote again unchanged (*Routing closure runs*); run r10's ``make
signoff`` added the layout figures of both (``brenta_smi``: release 1.2;
``brenta_smi_eco``: the trunk ECO's database, which failed its sign-off), and run r11's wrote the ECO's figures again from release 1.3's database, which passed. ``r5_hashes.txt`` holds the
sha256 of r5's databases, written by the command that its header names, for
comparing a later run byte for byte. The probes under ``probes/`` are the scripts of the
trunk-layer experiments in *Clock trunks and reserved tracks*; they are not
part of the flow. The fifth of those experiments became the flow stage
``flow/trunk_eco.py`` (``make trunk_eco``), whose runs r6, r6b, r8 and r8r
have rows in the table; its pictures are in ``doc/images/trunks_rob0_r5.png``
and ``trunks_rob0_eco.png``. ``probes/eco_r8/`` holds the scripts that r6b's
timing, r8's repair and r8r's timing and last route ran by hand, with the
probes whose figures the record quotes; they ran in scratch folders under
``/var/cache``, whose paths they name.
``r10/`` holds excerpts of run r10, ``make signoff`` of 8b31597 from a clean
checkout: the stage times, the hash comparison with r5, the trunk ECO's own
lines, both sign-off summaries, the team scripts and the ECO sign-off's routing
pairs; each file's first line names what wrote it. ``probes/eco_r10/`` holds the
probe that repairs those pairs by hand.
``r12/`` holds excerpts of run r12, the build of release 1.4: the stage times, the hash
comparison with r5, the trunk ECO's and the crossing ECO's lines, the crossing ECO's sign-off
summary, the team scripts and the hand-off checks.
``r13/`` holds excerpts of run r13, ``make signoff`` in r12's build folder: the summaries of
its three sign-off runs and of the release-bar run on release 1.4, the team scripts, the hand-off
checks, the differential DRC of the crossing ECO's region, nine more draws of the sign-off's DRC
with the windows that they covered (estimated by ``probes/drc_windows/windows.py``), and the
patched protocol model's two-reset run with the drain property.
