..
   ==========================================================================
   eco-window-repeater.rst
   Port window swaps and a slew repeater in the ECO
   ==========================================================================

================================================
Port window swaps and a slew repeater in the ECO
================================================

After the clean-checkout runs of ``b15e81d`` and ``dbe4a4a``
(``runs/signoff-clean-b15e81d``, ``runs/signoff-clean-dbe4a4a``), two
sign-off items were open: two port registers 51.6 ps from the mean clock
arrival at SS (limit 47.05 ps), and one pin 328.3 ps over a 320 ps slew
limit at SS. Both were fixed at their cause on the routed database by the
ECO stage (``flow/eco_vt.tcl``, ``flow/eco_repeat.tcl``).

1. Causes
=========

``u_ctu_buffer.cur_ready`` and ``u_ctu_buffer.in_valid`` are the only two
registers on the leaf ``clkbuf_leaf_2_clk_regs`` (BUFx24, LVT), which also
drives a tree-builder dummy load (CKINVDCx14). At SS the leaf alone takes
68.6 to 78.8 ps, and the next port registers lie 14 ps nearer the mean
(``u_decision.result_stall`` at +38.1 ps).

The slew pin ``place13440/A`` is the far end of ``net13439``: its driver
``place13441`` (BUFx10, SLVT after the swaps) sits at x = 55 um beside two
SRAM data pins, and the load is 178 um away, mostly on M6. The sign-off
extraction gives the net 3.41 kOhm and 53.8 fF of wire. The driver's own
output slew is 29 ps; the rest is the wire, so no faster flavor or larger
driver helps.

2. Fix
======

* Port window: the slow session finds the registers on paths from and to
  the ports with a budget (468 clock pins), and takes the clock buffer of
  each register more than the window less 6 ps from the mean one flavor
  toward the mean. The step is undone where setup at the buffer's
  registers drops under the ECO's 10 ps margin or a register overshoots.
  The fast session takes no clock step on a buffer that clocks a port
  register.
* Kept cells: cells that the slow session took faster (slew, window) are
  listed, and the fast session does not slow them for hold. Without the
  list, the hold swaps took ``place13441`` back to LVT in a trial session.
* Repeater: a pin that stays over the limit at the fastest flavor gets a
  BUFx6f (SLVT) at the midpoint between its driver and the loads over the
  limit, legalized with every other cell locked. Both nets lose their
  wires, get global routes, and are routed by the fast session
  (``ECO_SLEW_REPEATERS = 1``).

.. code-block:: text

   Port window: 468 port register clock pins
     u_ctu_buffer.cur_ready$_SDFF_PP0_/CLK   +51.602 ps from the mean, clock buffer 'clkbuf_leaf_2_clk_regs'
     clkbuf_leaf_2_clk_regs                  BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_SL
     step at clkbuf_leaf_2_clk_regs kept: setup 95.2 ps at its registers
   Slew round 2: no driver has a faster flavor
     repeater 1 at (145.0, 78.7) um on net13439 for 1 pins, 194.2 um from its driver
     eco_repeat_120808 placed at (144.9, 79.1) um
   Hold round 4: ... fast hold 1.707 ps (0)
   [INFO DRT-0199]   Number of violations = 527.   (pass 0, 19 min 17 s)
   [INFO DRT-0199]   Number of violations = 499.   (pass 1, 18 min 58 s)
   [INFO DRT-0199]   Number of violations = 2.     (pass 3)
   [INFO DRT-0199]   Number of violations = 0.
   elapsed time = 00:50:41, peak = 30540.84 (MB)
   Signal nets without wires after the route: 0
   Routed, extracted   slow  setup 7.693 ps  hold 18.575 ps  slew 0
   Routed, extracted   fast  setup 174.809 ps  hold 2.568 ps  slew 0

3. Run
======

The build is a copy of the clean-checkout build of ``b15e81d`` (its
stages to the route are bit for bit those of ``runs/signoff-clean-dbe4a4a``).
``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` at ``2a5b1ae`` reused
every stage to the route and ran the ECO and the final stage; the whole
run took 1 h 43 min. Its sign-off run failed only on ``rebuilt`` (the
views changed) and on the two pending rows, under which nothing failed any
more. The views and ``runs/signoff.csv`` of this build are committed and
the pending rows removed. The flow of the commits after ``2a5b1ae`` differs
from it only in the ``ECO_SLEW_REPEATERS`` switch, which is on and keeps
the behaviour, and in the slow session's message when it is off; the stage
hashes differ, so the ECO was not run again.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``runs/signoff-clean-dbe4a4a``
     - This build
   * - Port registers from the mean, SS / TT / FF
     - 51.6 / 49.4 / 48.0 ps, 2 of 406 over
     - 42.8 / 43.3 / 44.3 ps, none over
   * - Slew over 320 ps, SS
     - 1 pin, 328.3 ps
     - none, worst 314.5 ps (``_45156_/A2``)
   * - Setup, SS / TT / FF (func)
     - +7.8 / +130.3 / +175.1 ps
     - +7.7 / +128.7 / +174.8 ps
   * - Hold, SS / TT / FF (func)
     - +18.5 / +12.6 / +2.0 ps
     - +18.6 / +12.4 / +2.6 ps
   * - Worst clock slew, TT
     - 52.9 ps
     - 52.9 ps
   * - Final cells, cell area
     - 57,621, 8,131.8 um2
     - 57,622, 8,131.9 um2
   * - Power at the bench workload
     - 195.7 mW
     - 195.7 mW

4. Sign-off
===========

With the views, the recorded figures and the removal of the pending rows
committed (``d630884``), ``signoff run signoff/ashcroft_mdu.toml`` on this
build, with its checkout at ``d630884``, took 13 min 49 s:

.. code-block:: text

   SIGNOFF PASS ashcroft_mdu: 29 passed; not applicable: lock, frozen, antenna, levels, faults
     port_skew/func/FF/clk: 0.04432 ns (at most 0.04705), u_ctu_buffer.in_valid$_SDFF_PP0_/CLK
          at 0.3251, mean 0.2807; 0 of 406 port registers over
     slew/func/SS: 0 pins over; worst _45156_/A2 0.3145 ns (at most 0.32)
     rebuilt: 11 of 11; record: every recorded figure within its band

5. Repeat at the committed flow
===============================

The clean-checkout build of ``dbe4a4a`` (``runs/signoff-clean-dbe4a4a``)
was advanced to ``99397ab`` and ran ``make views NUM_CORES=8``, which
reused every stage to the route and ran the ECO of the committed flow.
Its slow session's database and its routed result (``5_4_eco_slow.odb``,
``5_route.odb``) equal this build's bit for bit, and its check sessions
read the same figures (SS setup +7.693 ps, FF hold +2.568 ps, no slew
pin). Its route took 42 min 18 s at a peak of 30.1 GB and left no
violation.

6. Failures on the way
======================

* The first ``make signoff`` of this build ran beside the sign-off run of
  ``runs/signoff-clean-dbe4a4a``, and the kernel killed the ECO route at
  29.4 GB, 80% into its first pass. The eco stage was stamped as done all
  the same, because its sessions form one ``&&`` chain that bash's ``-e``
  does not stop on; the final stage then failed on the missing routed
  database. The stamp now follows the chain by ``&&`` (``2a5b1ae``).
* With 499 violations after two passes the route looked stuck, and
  repeaters were switched off in ``e8ca464``; the third pass left 2 and
  the fourth none, and ``4e23ab9`` switched them on again. A build of
  ``e8ca464`` with repeaters off listed the pin (``Repeaters are off: 1
  pins stay over the slew limit (place13440/A)``) and was not signed off.

7. Not done
===========

* No whole ``make signoff`` of the committed flow has been made from a
  clean checkout; the repeat above reused the clean-checkout build's stages
  to the route, and its final stage and views were not compared here.
* The 527 violations of the route's first pass were not looked into; they
  were gone after the fourth.
* ``FLW-0966`` (a slew pin without a layout pin) has not been seen to fire.
