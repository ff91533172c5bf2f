..
   ==========================================================================
   release-1.3.rst
   Release 1.3: clean-checkout run and release sign-off
   ==========================================================================

=====================================================
Release 1.3: clean-checkout run and release sign-off
=====================================================

Release 1.3 is commit ``1c8582c``. It adds ECO 2, the sensor interface's
flush after ``rst_n`` and the merge loops into row starts, as a functional
ECO on the routed database of release 1.2, which is release 1.1 with ECO 1.
Its ``make signoff`` builds release 1.1's routed database, applies ECO 1's
edit, route and repair and then ECO 2, and signs the result off with
``signoff/ashcroft_mdu_eco2.toml``. Chip integration takes the views in
``views_eco2/``. The build of ``runs/eco2-route`` was made from an empty
build folder in the working checkout; this run repeats it from a fresh
clone.

1. Runs
=======

A fresh clone of ``1c8582c`` was made beside the locked files, which the
lock copy left unchanged, with an empty build folder. It ran ``make
signoff NUM_CORES=8`` without ``--record``, so that ``record`` compared
the committed row of ``runs/signoff.csv``. On that build, ``signoff run
signoff/ashcroft_mdu_eco2.toml --release --out
build/signoff-release-eco2`` then ran.

.. code-block:: text

   make signoff:  PASS  rebuilt      12 of 12 items passed
                  PASS  lock         1 of 1 items passed
                  PASS  equiv        6 of 6 items passed
                  PASS  frozen       6 of 6 items passed
                  PASS  goals        9 of 9 items passed
                  PASS  record       17 of 17 items passed
                  SIGNOFF PASS ashcroft_mdu_eco2: 31 passed; not applicable: antenna, levels, faults
                  PASS slvt_share               8.9% of 57912 cells (limit 32%)
                  CHECK PASSED (floorplan and scan check)
                  chain 15: 25 flops, stream repeated 25 cycles later,     inverted
                  SCAN PASS
                  run with chain 3 one flop short: failed on chain 3 alone, as it should
                  reset: XCHECK PASS: control outputs known from cycle 10 of the reset to cycle 600
                  run without reset: failed, as it should
                  PASS sensor_ir_vdd      0.478% of 0.700 V at the sensor pins (limit 1.0%)
                  PASS sensor_ir_vss      0.335% of 0.700 V at the sensor pins (limit 1.0%)
                  every ECO 2 sign-off step passed
                  every sign-off step passed
   --release:     SIGNOFF PASS ashcroft_mdu_eco2: 31 passed; not applicable: antenna, levels, faults

Both ended with exit code 0, and the checkout's ``git status`` was clean
after them. The configuration has no pending row, so nothing was
open under ``--release``. ``rebuilt`` judged the views in ``views_eco2/``
against this build, ``frozen`` the 30 removed cells under ``except``, and
the goals 48 cells added, 30 removed, none resized or moved and 129 nets
rerouted (at most 136).

2. Time and memory
==================

The following table gives the stages by their logs. The run shared the
cores with a CI run (four threads, 29 minutes) during placement, the
clock trees and global route, and with short timing studies (up to six
single-thread sessions, a few minutes each) during global and detailed
route.

===================================== ============= ===========
Stage                                 Elapsed       Peak memory
===================================== ============= ===========
Synthesis to placement                12 min 15 s   1.7 GB
Clock trees                           6 min 58 s    1.8 GB
Global route                          21 min 36 s   3.2 GB
Detailed route                        51 min 25 s   30.7 GB
Timing ECO of release 1.1             41 min 51 s   not read
  of which the repeater route         37 min 58 s   30.3 GB
ECO 1, synthesis to repair            31 min 56 s   not read
  of which the ECO route              21 min 43 s   29.5 GB
ECO 2, synthesis to final and GDS     33 min 58 s   not read
  of which the ECO route              21 min 10 s   29.0 GB
Views, repeats, sign-off, checks      38 min 42 s   not read
Whole ``make signoff``                3 h 58 min 58 s, peak 31.0 GB
``--release``                         14 min 6 s    14.2 GB
===================================== ============= ===========

The route times are from the logs' file times and include the route's
setup and its writes; the detailed router's own count was 34 min 4 s for
the repeater, 18 min 15 s for ECO 1 and 17 min 32 s for ECO 2. The
stages' peak memory is what their logs give (the flow's stage summary,
or the router's peak for the three ECO routes); the whole run's peak is
the maximum resident size that ``time -v`` gave for ``make``. The detailed routes left 0 violations: the repeater's
after six passes (527, 499, 499, 2, 2, 0), ECO 1's after five (702, 144,
115, 1, 0) with 43 kept nets rerouted, and ECO 2's after four (194, 9, 7,
0) with 4 kept nets rerouted, as in ``runs/release-1.2`` and
``runs/eco2-route``.

3. Repeat
=========

The results were compared with the build of ``runs/eco2-route`` (the
working build, which ``runs/eco2-coupling-bound``, ``runs/eco2-shift-trace``
and ``runs/eco2-clock-slew`` also read).

.. list-table::
   :header-rows: 1

   * - Result
     - Same as before
   * - Every database of the base stages from synthesis to the timing ECO
       but the global route's, and the synthesized netlist
     - yes; the global route's database differs, as in
       ``runs/release-1.1``
   * - Every database of ECO 1 (synthesis, edit, global route, route,
       repair) and of ECO 2 (synthesis, edit, global route, route, repair,
       fill, final), the final netlist and DEF, the change, hold and swap
       lists
     - yes
   * - SPEF files
     - the date line alone differs
   * - Constraint files that the flow writes
     - the same lines in another order
   * - GDS of the final stage, merged and final, and of the views
     - bytes differ, and ``strmcmp`` finds each layout equal
   * - Synthesis's first RTLIL file of each build
     - the checkout's path alone differs
   * - Views other than the GDS and SPEF
     - equal to the committed ones (``rebuilt``) and to the working
       build's
   * - Sign-off figures (106), in ``make signoff`` and under
       ``--release``
     - all equal but the RTL simulation time (4.139 s in the working
       build, 3.844 s here and 3.806 s under ``--release``)

Every figure of ``runs/eco2-route`` therefore stands for this build, and
so do the studies that read the working build.

4. Not checked
==============

* The bench of this release holds ``scan_en`` at 0. Three mutants survive
  it, and are proved equal at the ports with ``scan_en`` free outside CI
  (``runs/bench-survivors-formal``).
* The SRAMs and the sensor have no power view and typical timing only.
* The ECOs' wires inside the clock tree's double spacing are bounded only
  statically (``runs/eco2-coupling-bound``).
* The window for ``clk`` and ``aclk`` at the ports depends on their
  transitions (``runs/eco2-clock-slew``, integration notes section 4.1).
