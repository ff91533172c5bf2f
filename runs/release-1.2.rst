..
   ==========================================================================
   release-1.2.rst
   Release 1.2: clean-checkout run and release sign-off
   ==========================================================================

=====================================================
Release 1.2: clean-checkout run and release sign-off
=====================================================

Release 1.2 is commit ``fe21dd5``. It adds ECO 1, the clear level of
``thermal_alert`` (interface document, section 4.1), as a functional ECO
on the routed database of release 1.1, whose flow it keeps unchanged. Its
``make signoff`` builds release 1.1's database and signs it off with the
base configuration, then applies ECO 1 and signs that build off with the
ECO configuration (``signoff/ashcroft_mdu_eco1.toml``). Chip integration
takes the ECO build's views in ``views_eco1/``.

1. Runs
=======

A fresh clone of ``fe21dd5`` was made beside the locked files, which the
lock copy left unchanged, with an empty build folder. It ran ``make
signoff NUM_CORES=8`` without ``--record``, so that ``record`` compared
the committed rows of ``runs/signoff.csv`` and ``lock`` was judged in both
configurations. On that build, ``signoff run signoff/ashcroft_mdu_eco1.toml
--release --out build/signoff-release-eco1`` and then ``signoff run
signoff/ashcroft_mdu.toml --release --out build/signoff-release`` ran.

.. code-block:: text

   make signoff, base:  SIGNOFF PASS ashcroft_mdu: 30 passed; not applicable: frozen, antenna, levels, faults
                        PASS  lock         2 of 2 items passed, 0 s
                        PASS  rebuilt      11 of 11 items passed, 0 s
                        PASS  record       17 of 17 items passed, 0 s
                        VIEWS REPEAT PASS
                        TARGETS PASSED
                        CHECK PASSED
                        SCAN PASS
                        run with chain 3 one flop short: failed on chain 3 alone, as it should
                        reset: XCHECK PASS: control outputs known from cycle 10 of the reset to cycle 600
                        run without reset: failed, as it should
                        PASS sensor_ir_vdd      0.478% of 0.700 V at the sensor pins (limit 1.0%)
                        PASS sensor_ir_vss      0.335% of 0.700 V at the sensor pins (limit 1.0%)
   make signoff, ECO 1: VIEWS REPEAT PASS
                        PASS  lock         1 of 1 items passed, 0 s
                        PASS  rebuilt      12 of 12 items passed, 0 s
                        PASS  record       17 of 17 items passed, 0 s
                        SIGNOFF PASS ashcroft_mdu_eco1: 31 passed; not applicable: antenna, levels, faults
                        TARGETS PASSED
                        CHECK PASSED
                        SCAN PASS
                        run with chain 3 one flop short: failed on chain 3 alone, as it should
                        reset: XCHECK PASS: control outputs known from cycle 10 of the reset to cycle 600
                        run without reset: failed, as it should
                        PASS sensor_ir_vdd      0.478% of 0.700 V at the sensor pins (limit 1.0%)
                        PASS sensor_ir_vss      0.335% of 0.700 V at the sensor pins (limit 1.0%)
                        every ECO 1 sign-off step passed
                        every sign-off step passed
   --release, ECO 1:    SIGNOFF PASS ashcroft_mdu_eco1: 31 passed; not applicable: antenna, levels, faults
   --release, base:     SIGNOFF PASS ashcroft_mdu: 30 passed; not applicable: frozen, antenna, levels, faults

Each step ended with exit code 0, and the checkout's ``git status`` was
clean after them. Neither configuration has a pending row, so nothing was
open under ``--release``. The base configuration judged the views in ``views/``
against release 1.1's build (``rebuilt``, 11 of 11), and the ECO
configuration those in ``views_eco1/`` against the ECO build (12 of 12).
``frozen`` passed 6 of 6 in the ECO configuration, with the 92 removed
cells under ``except``, and is not applicable in the base one, which
freezes nothing. The ECO configuration's goals passed 9 of 9: 364 cells
added, 92 removed, none resized or moved, 903 nets rerouted (at most 950).
The scan shift run of the ECO build traced chain 14 at 182 flops.

2. Time and memory
==================

The following table gives the stages by their logs. The run shared the
cores with a timing study (up to five single-thread sessions, 2 minutes)
during placement, and with a CI run (four threads, 23 minutes) during the
clock trees, global route and the start of detailed route.

===================================== ============= ===========
Stage                                 Elapsed       Peak memory
===================================== ============= ===========
Synthesis to placement                10 min 26 s   1.7 GB
Clock trees                           5 min 35 s    1.8 GB
Global route                          16 min 49 s   3.2 GB
Detailed route                        47 min 50 s   31.2 GB
Timing ECO of release 1.1             41 min 7 s    31.8 GB
  of which the repeater route         37 min 33 s   31.8 GB
Final stage and GDS                   2 min 27 s    2.3 GB
Views, repeats, sign-off, checks      about 33 min  not read
ECO 1, from synthesis to checks       about 67 min  not read
  of which the ECO route              21 min        30.7 GB
Whole ``make signoff``                3 h 44 min 58 s, peak 31.2 GB
``--release``, ECO 1                  12 min 24 s   14.2 GB
``--release``, base                   11 min 35 s   13.4 GB
===================================== ============= ===========

The detailed route left 0 violations. The timing ECO's route went from 527
markers over its first pass to 0, and ECO 1's route from 702 to 0 in five
passes (702, 144, 115, 1, 0), rerouting 43 kept nets, as in
``runs/eco1-route``.

3. Repeat
=========

The results were compared by checksum with release 1.1's clean-checkout
build (``runs/release-1.1``) for the base stages, and with the ECO build
of ``runs/eco1-route`` and its repeat from a fresh clone for ECO 1.

.. list-table::
   :header-rows: 1

   * - Result
     - Same as before
   * - Every database of the base stages, synthesis to final, and the
       final netlist
     - yes, release 1.1's
   * - Every database of ECO 1 (synthesis, edit, global route, route,
       repair, final), the final netlist, the swap and change lists
     - yes, the ECO build's
   * - SPEF files of both builds
     - the date line alone differs
   * - Constraint files that the flow writes
     - the same lines, the SRAMs' derate lines in another order
   * - GDS of both builds
     - bytes differ, and ``strmcmp`` finds each layout equal
   * - Synthesis's first RTLIL file
     - the checkout's path in source attributes alone differs
   * - Views other than the GDS and SPEF
     - equal to the committed ones (``rebuilt``) and to those of the
       earlier builds
   * - Sign-off figures (101 base, 106 ECO 1), in ``make signoff`` and
       under ``--release``
     - all equal but the RTL simulation time (2.56 to 2.91 s)

Every figure of release 1.1 therefore stands for the base build, and every
figure of ``runs/eco1-route`` for the ECO build. The following table gives
the main figures of the ECO build, which release 1.2 delivers, from its
``--release`` run.

===================================== ============================ ==========
Figure                                ECO build                    Limit
===================================== ============================ ==========
Setup SS / TT / FF                    +7.688 / +131.803 /          slack 0
                                      +174.814 ps
Hold SS / TT / FF                     +18.568 / +12.045 /          slack 0
                                      +2.585 ps
Port register window                  44.3 ps                      47.05 ps
Clock slew                            52.6 ps                      60 ps
Cells placed                          57,894                       none
IR drop VDD / VSS                     2.71% / 2.28%                3%
Power, bench workload                 195.7 mW                     none
Mutants caught                        28 of 30, 19 of 20           26, 14
===================================== ============================ ==========

The final report's 16 layout pictures of the ECO build equal those of
``runs/eco1-route`` byte for byte, so the picture of this release is
``runs/eco1-route-routing.png``, with the new cells and wires in
``runs/eco1-route-cells.png``.

4. Not checked
==============

* The bench of this release holds ``scan_en`` at 0. The SAD array's clock
  gate mutant survives it, and is proved equal at the ports with
  ``scan_en`` free outside CI (``runs/bench-survivors-formal``).
* The SRAMs and the sensor have no power view and typical timing only.
* 64 segment pairs of 49 ECO nets lie inside the clock tree's double
  spacing of 11 kept clock nets. Sign-off times no crosstalk. A static
  bound failed no endpoint (``runs/eco1-coupling-bound``), and noise on the
  clock nets was not analysed.
