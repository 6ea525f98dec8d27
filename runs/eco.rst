Post-route ECO
==============

Brenta-SMI is signed off in two modes, ``func`` and ``shift``, at SS, TT and
FF on extracted parasitics. The flow's stages repair with one constraint set,
and the ECO stage repairs what is left on the routed database before fill.
You run it with ``make eco``, and ``make signoff`` runs it between detailed
routing and finishing.

How the modes are timed
-----------------------

The flow times one constraint set a session: ``func.sdc`` with ``scan_en``
free, as before, and with the shift checks that the functional constraints
leave out (``add_shift_checks`` in ``flow/modes.tcl``). Hold does not depend
on the clock period, so that set already covers the scan paths of shift. The
shift checks it lacked are the resets with ``test_mode`` high, where
``rst_core_n`` and ``presetn`` bypass their synchronizers and are timed as
clocked inputs. ``test_mode`` is therefore left free, and each reset gets
shift's minimum input delay and its hold check into its synchronizer back.
No maximum input delay is added, so the bypass takes no setup check at the
functional period and functional setup is unchanged. Hold repair keeps the
setup slack of every path that it buffers.

OpenSTA in this OpenROAD does accept several modes in one session
(``read_sdc -mode`` and ``define_scene``). With ``func`` and ``shift``
loaded together on the routed database, however, the ``func`` scenes
reported no paths and the ``shift`` scenes carried the functional reset
bound (-2,272 ps at SS into ``u_core_reset/u_sync/sync_stage1``), so the
flow does not use it.

Each mode is also timed as sign-off reads it, one mode and one corner a
session, by ``flow/report_mode.tcl``. The ECO stage does this before and
after its repair, and writes one line a session into
``build/flow/reports/STAGE_modes.txt``.

Note that the flow's own ``shift`` reports read better than sign-off's on
the ports. On ``rst_core_n`` into its synchronizer the flow read -1.3 ps at
SS and sign-off -17.4 ps, because the reference register's clock arrival,
which sets the port budgets, came out at 274.2 ps against sign-off's
258.1 ps. OpenSTA passes no clock edge through a clock gate whose test
enable is held high, so in ``shift`` the gated registers drop out of the mean
arrival, which is the likely cause. The flow's constraint set, whose clock
gates are not held, gave -17.6 ps on the same path at FF, so repair sees the
miss.

The ECO stage
-------------

``make eco`` runs these steps on ``5_route.odb``:

#. Extract with the kit's ``rcx_patterns.rules`` (``flow/extract.tcl``), with
   the via resistances of the platform's RC file given to the cut layers, and
   time both modes at SS and FF. ``flow/eco.tcl`` then reads the SPEF at
   both corners.
#. Repair slew and capacitance (``repair_design``), then hold with a 10 ps
   margin, inside ``global_route -start_incremental``.
#. Lock every cell that was there before with the same master, legalize with
   the padding and the channel fences, and unlock them again, so that only
   new cells move.
#. Destroy the wires of every net whose pins changed or whose cells are new
   or moved, close the incremental global route and route in detail.
#. Write ``5_eco.odb``, extract it again and time both modes at SS and FF.
   ``flow/tracks.py`` then checks the reserved M6 and M7 tracks.

Results on final-12
-------------------

The stage was run on a copy of the routed ``final-12`` database (three
detailed-routing passes, 9,792 router markers left). Its per-mode reports of
that database, beside sign-off's figures of the filled one:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup (ps)
     - hold (ps)
     - slew and capacitance violators
     - sign-off setup (ps)
     - sign-off hold (ps)
   * - func SS
     - 7.6
     - -1.6
     - 76
     - 7.6
     - -5.3
   * - func FF
     - 182.7
     - -17.9
     - 20
     - 188.7
     - -17.9
   * - shift SS
     - 3191.2
     - -4.5
     - 76
     - 3191.2
     - -17.4
   * - shift FF
     - 3462.2
     - -5.3
     - 20
     - 3462.2
     - -17.9

Repair found 11 slew violations and 234 hold endpoints, and added 10 buffers
and 334 hold buffers (+0.2% area). Legalization moved 326 new cells by at
most 24.9 um, and 682 nets were left to route again. The
flow's constraint set read, at SS and FF together:

.. list-table::
   :header-rows: 1

   * - report
     - setup (ps)
     - hold (ps)
     - slew and capacitance violators
   * - ``5_5_eco_before``
     - 7.6
     - -17.9
     - 80
   * - ``5_5_eco_repaired``
     - 7.6
     - 10.0
     - 10

The repaired figures time the new and changed nets from their pins alone,
because they have no extracted wires yet. Of the ten violators left, four are
DMA response data inputs (``data[4]`` and ``data[186]`` of
``u_dma/g_response``, up to 342.9 ps against 320 ps), two are on
``g_bank[0].u_bank/_209_/Y`` and the new buffer ``u_rxbar/wire15400`` that it
drives, and four are ``SE`` pins in ``g_read[0].u_rob`` at FF.

Runtime
-------

Extraction took 34 s, and each per-mode report took 50 s to 56 s. The ECO
session read the SPEF at both corners and repaired and legalized in about
4 minutes, and the router then took about 5 minutes to read the design, find
pin access and assign tracks.

Detailed routing is the cost. Although few nets change, the router's first
pass works over the whole design:

.. list-table::
   :header-rows: 1

   * - threads
     - first pass at 10%
     - router memory
     - resident size when stopped
   * - 4
     - 4 min 25 s
     - 12.2 GB
     - 13.9 GB
   * - 3
     - 5 min 31 s
     - 11.8 GB
     - 13.2 GB

Both runs were stopped at 10% of the first pass, because a process of more
than 10 GB does not fit beside the other jobs on this machine. The first pass
alone would take about 45 minutes on 4 threads. Note that the memory hardly
falls with the thread count, so you need a slot of about 14 GB for
``make eco``.

On the frozen RTL
-----------------

On the routed databases of r1 and r2 (*Routing closure runs*) the stage met
two router faults in turn.

The first ECO of r1 routed only the 789 touched nets. Its router stopped at
60% of its first pass on a pin of an untouched flop, and r2 stopped on the
same pin::

   [ERROR DRT-1231] Pin u_sched/prior_q\[0\]\[134\]$_DFFE_PP_/SI does not have access point

Neither the flop, its neighbours within 1.5 um nor its SI net had changed.
Padding the new cells for legalization did not change it, nor did taking the
wires of every net within 2 um of each new cell (15,590 nets). Taking the
wires of the 90 nets on the cells around that pin did: r2's second attempt
passed it. That attempt, however, ended with 364 markers that no pass after
the fifth cleared, most of them M2 shorts and end-of-line keep-out around
new cells that legalization had placed under the wires of untouched nets.

The stage therefore takes every signal wire off and routes the whole block
again on the new global routes. It also repairs setup now, since r2's
extracted routes read -5.4 ps at SS before the ECO.

In r2 the whole-block route took 2,607 s with the repair, and ended with two
markers between one net and the keep-out's routing blockage. On the new
extraction the flow read, one session a mode and corner::

   5_6_eco_func_SS    setup     -2.8 ps  hold     17.9 ps  violators 0
   5_6_eco_func_FF    setup    243.7 ps  hold      8.8 ps  violators 0
   5_6_eco_shift_SS   setup   3117.2 ps  hold     31.7 ps  violators 0
   5_6_eco_shift_FF   setup   3454.7 ps  hold     10.3 ps  violators 0

Sign-off read the same: setup -2.8 ps at SS on two endpoints, hold +8.9 ps at
FF in both modes, no slew or capacitance violation. The repair had read
+0.3 ps of setup on its estimated new nets, so the routed result came out
3.1 ps worse.

In r3 the repair aimed at 10 ps above zero and read +10.2 ps on its
estimates, and the routed result came out at -4.7 ps, 14.9 ps worse and on
another path (*Routing closure runs*). A margin in the repair cannot be shown
to cover a route of every wire that follows it. The last misses are therefore
repaired after the route, by threshold-voltage swaps that change no wire
(``5_8_vt``, ``flow/vt_swap.tcl``): five swaps took r3's block to +10.2 ps.

What failed or went unchecked
-----------------------------

* The trial runs on ``final-12`` were stopped at 10% of the first pass, so
  their figures are those of the repair before routing.
* The incremental global route dropped the spacing rule of two clock leaf
  nets (``GRT-0273`` on ``clknet_4_0__leaf_clk_core_regs`` and
  ``clknet_4_11__leaf_clk_core_regs``), although no clock net and no net with
  a rule was among the 682 that the stage routes again. Check in the routed
  result whether those two nets kept their double spacing.
* One round of ``repair_design`` left ten slew violators. A second round after
  the new nets are extracted may be needed.
* The database still carries the router markers of the three passes of
  ``final-12``. With ``DROUTE_END_ITER`` above 0 the ECO's router will work
  on them too, which will take longer than the first pass alone.
