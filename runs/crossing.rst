Crossing order runs
===================

The crossing testbench (``tests/crossing/crossing_tb.sv``) drives the APB side
(``smi_apb_regs``) and the crossing (``smi_cdc``) alone, with a stand-in for
the streams that stays active for a set number of clk_core cycles. It can
route each of nine synchronized signals through an extra flop on its receiving
clock, so that the signal arrives one edge late: the acknowledge toggles, the
active levels, the core hold, phase and answer into pclk, and the request
toggles, the APB hold, phase and answer into the core. Every one of the 512
sets of late signals is run against five cases:

* a one-cycle core reset while wr0 runs its second START, so that its request
  toggle is 0 and its acknowledge toggle is 1, followed by a START retried
  until the APB side takes it;
* an APB reset with the stream idle and both toggles at 1, followed at once by
  a new START;
* an APB reset while the stream runs, with a descriptor write and a START
  while it still reads BUSY;
* a one-cycle core reset placed 18 to 44 clk_core edges after the take of a
  30-cycle stream, so that it falls before, at and after the stream's end;
* core resets of 1, 8, 15, 22, 29 and 36 clk_core cycles, each timed from the
  rise of ``rst_core_n`` to the first pclk edge at which a START is accepted.

The cases other than the fourth run at nine phases of clk_core against pclk,
which makes 32,256 cases in all. After each reset the bench reads STATUS and
``irq``, counts the starts that the core takes, and runs one more START to
its end. You can repeat the sweep with ``make test-crossing``, which takes
about one minute.

Cause and fix
-------------

The core raised its hold and cleared its acknowledge toggles one clk_core
cycle apart, and the two pass separate synchronizers. If the hold resolves one
pclk edge after the cleared toggle, the pclk side sees the toggle change while
a start is pending and reports it as the stream's end. With the toggles at
request 0 and acknowledge 1 this sets DONE for a stream that the reset cut
short. The core now keeps the toggles through a core reset and clears them as
it leaves the hold, which it can do only after pclk has answered. After either
hold, the pclk side takes no completion and accepts no START until every
toggle reads 0.

From pclk to the core no order problem was found. The request toggles change
one pclk period after the hold and before the answer, and a delay of one
clk_core edge does not reorder them.

The old RTL also left a stream that the pclk side had seen active without
DONE or ABORTED after a core reset. That is the separate abort rule fixed in
commit a52448c, and it accounts for every failure of the first column that
the second column does not show.

Results
-------

Cases failed, out of 512 sets of late signals times the phases or offsets.
Each column ran the same testbench on the RTL of the commit named.

======================================  ===============  ===============  ===============
case                                    before a52448c   a52448c          cffa37a
======================================  ===============  ===============  ===============
core reset during the second START      4,608 of 4,608   1,520 of 4,608   0 of 4,608
APB reset with both toggles at 1        0 of 4,608       0 of 4,608       0 of 4,608
APB reset while the stream runs         0 of 4,608       0 of 4,608       0 of 4,608
core reset near the stream's end        8,217 of 13,824  1,157 of 13,824  0 of 13,824
first START after a core reset          0 of 4,608       0 of 4,608       0 of 4,608
======================================  ===============  ===============  ===============

On a52448c every failing case had the core hold late. With no signal late,
no case set DONE for a stream that the reset cut short. Lines from the log of
the run on a52448c::

   ERROR core_reset_second_start late=core_hold phase=0: DONE set for a stream that the core reset killed
   ERROR core_reset_near_end late=core_hold phase=0: DONE set for a stream that the core reset killed
   crossing: 32256 cases, 2677 failed, 4918 errors

and of the run after it::

   crossing: 32256 cases, 0 failed, 0 errors
   CROSSING PASS

The fix makes the pclk side wait for the cleared toggles, which delays the
first START after a core reset by up to one pclk cycle. In the fifth case the
worst delay went from 8 pclk edges to 9 with no signal late, and stayed at 11
over every set of late signals. The bench holds it to the interface's bound
of 9 and 11 edges.

What was not checked: delays of more than one edge, and late single bits of
the six-bit toggle and level vectors (each vector is delayed as a whole).
