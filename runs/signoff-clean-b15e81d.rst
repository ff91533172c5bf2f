..
   ==========================================================================
   signoff-clean-b15e81d.rst
   Clean-checkout run with repeatable synthesis and the ECO swaps
   ==========================================================================

==============================================================
Clean-checkout run with repeatable synthesis and the ECO swaps
==============================================================

A fresh clone of ``6bfc7b4`` (sorted synthesis, ``runs/synth-repeat``)
ran ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from an empty build
folder. While it was in placement, its checkout was advanced to
``b15e81d``, which changes only ``flow/eco_vt.tcl`` (the clock step of the
hold swaps); the ECO stage, whose input that file is, ran later with it.
Every other stage's inputs are equal in the two commits, so the build is
that of ``b15e81d``. The whole ``make signoff`` took 2 h 48 min, beside
other runs; detailed routing took 67 min at a peak of 31.1 GB and left no
violation. The project's own checks on the final database (targets,
floorplan and scan check, scan shift, four-state run, sensor supply drop)
passed; only the sign-off run failed. ``runs/signoff.csv`` holds this run's
recorded figures.

1. Result
=========

.. code-block:: text

   SIGNOFF FAIL ashcroft_mdu (not signed off): 24 passed; failed: slack, rebuilt;
   open: clocks, electrical
     fail pending/hold/*: nothing fails under the pending row ashcroft_mdu:slack:hold/*: remove the row
     fail slew/func/SS: 1 pins over; worst place13440/A 0.3283 ns (at most 0.32)
     fail port_skew/func/SS/clk: 0.051603 ns (at most 0.04705), u_ctu_buffer.cur_ready$_SDFF_PP0_/CLK
          at 0.4998, mean 0.4482; 2 of 406 port registers over (TT 49.4 ps, FF 48.0 ps, 2 over)
     rebuilt: 2 of 11 items passed (the committed views were those of cfb6fe8)

Hold passed at every corner in both modes, so its pending row is removed.
The views of this build are now committed in ``views/``; the LEF differs
from the earlier one in pin positions (the first two differences are 0.19 and 0.38 um).

2. ECO
======

.. code-block:: text

   Routed, extracted   slow  setup 7.842 ps   hold 18.517 ps   slew 2
   Slew round 1: 2 pins over the limit, drivers one flavor faster
     place13441  BUFx10_ASAP7_75t_L -> BUFx10_ASAP7_75t_SL
     _41948_     AO21x1_ASAP7_75t_R -> AO21x1_ASAP7_75t_L
   Slew round 2: 1 pins over the limit ... no driver has a faster flavor
   Routed, extracted   fast  setup 175.140 ps   hold -3.464 ps (9)
   Hold round 1: 25 paths under 2.0 ps, 24 cells one flavor slower
   Hold round 3: ...   fast  hold 2.021 ps (0)

One clock step was refused (``clkbuf_4_5_0_u_window_loader.gclk``: one of
its registers' scan inputs had 10.2 ps of hold), and none was taken. The
ECO's report names the pins over the limit only by count, so the last
slew pin was read from the sign-off run.

3. Figures
==========

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - This run
   * - Setup, SS / TT / FF (func)
     - +11.7 / +112.7 / +159.0 ps
     - +7.8 / +130.3 / +175.1 ps
   * - Hold, SS / TT / FF (func)
     - +19.6 / +4.9 / -10.8 ps (5)
     - +18.5 / +12.6 / +2.0 ps
   * - Slew over 320 ps, SS
     - 5 pins, worst 342.9 ps
     - 1 pin, 328.3 ps
   * - Port registers from the mean, SS
     - 72.7 ps, 4 of 406
     - 51.6 ps, 2 of 406
   * - Worst clock slew, TT
     - 39.7 ps
     - 52.9 ps
   * - Mean clock arrival at SS, ``clk`` / ``aclk``
     - 487.8 / 523.6 ps
     - 448.2 / 472.8 ps
   * - Final cells
     - 58,433
     - 57,621
   * - Power at the bench workload
     - 195.9 mW
     - 195.7 mW
   * - IR drop, VDD / VSS
     - 2.71% / 2.28%
     - 2.71% / 2.28%

Every other group passed, among them ``drc``, ``lvs``, ``routing``,
``ir``, ``power``, ``gatesim``, ``equiv``, ``rtl``, ``bench``,
``coverage``, ``mutants`` and ``goals``.

4. Not done
===========

* No second clean checkout of ``b15e81d`` has been built, so it is not
  shown that placement, the tree and routing repeat from the sorted
  netlist and that a clean checkout rebuilds the committed views.
* The last slew pin needs a larger driver, which changes its footprint and
  needs a route; the ECO does not do that.
