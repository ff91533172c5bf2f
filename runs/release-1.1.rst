..
   ==========================================================================
   release-1.1.rst
   Release 1.1: clean-checkout run and release sign-off
   ==========================================================================

=====================================================
Release 1.1: clean-checkout run and release sign-off
=====================================================

Release 1.1 is commit ``6797dda``. It holds the flow and constraints of the
signed-off build of ``731be66`` and its views, with the timing groups of
the two Liberty models put in a fixed order (``runs/views-order``). It
supersedes release 1.0, which is not for integration.

1. Runs
=======

A fresh clone of ``6797dda`` was made beside the locked files, which the
lock copy left unchanged, with an empty build folder. It ran ``make
signoff NUM_CORES=8`` without ``--record``, so that ``record`` compared the
committed ``runs/signoff.csv`` and ``lock`` was judged. ``signoff run
signoff/ashcroft_mdu.toml --release --out build/signoff-release`` then ran
on that build.

.. code-block:: text

   make signoff:  SIGNOFF PASS ashcroft_mdu: 30 passed; not applicable: frozen, antenna, levels, faults
                  PASS  lock         2 of 2 items passed, 0 s
                  PASS  rebuilt      11 of 11 items passed, 0 s
                  PASS  record       17 of 17 items passed, 0 s
                  VIEWS REPEAT PASS (repeat 1: 19 views compared, repeat 2: 19 views compared)
                  TARGETS PASSED
                  CHECK PASSED
                  SCAN PASS
                  run with chain 3 one flop short: failed on chain 3 alone, as it should
                  reset: XCHECK PASS: control outputs known from cycle 10 of the reset to cycle 600
                  run without reset: failed, as it should
                  PASS sensor_ir_vdd      0.478% of 0.700 V at the sensor pins (limit 1.0%)
                  PASS sensor_ir_vss      0.335% of 0.700 V at the sensor pins (limit 1.0%)
                  every sign-off step passed
   --release:     SIGNOFF PASS ashcroft_mdu: 30 passed; not applicable: frozen, antenna, levels, faults

Under ``--release`` nothing may be open, and nothing was: the base
configuration has no pending row. Its 101 figures equal those of the first
run but the RTL simulation time (2.74 s against 2.67 s). ``frozen`` is not
applicable because the base configuration freezes
nothing, ``antenna`` because the kit has no antenna rules, ``levels``
because no macro is a hardened block, and ``faults`` because no fault is
listed. The first model write put the timing groups of three pins in order
in each model, as did both repeats, so the order of ``rst_n`` came out as
the writer gave it this time.

2. Time and memory
==================

The following table gives the stages by their logs. The run shared the
cores with a CI run (four threads) and work of up to eight further threads
for about two hours of its first half.

===================================== ============= ===========
Stage                                 Elapsed       Peak memory
===================================== ============= ===========
Synthesis to placement                18 min        1.7 GB
Clock trees                           8 min 24 s    1.8 GB
Global route                          25 min 34 s   3.2 GB
Detailed route                        73 min 19 s   31.3 GB
ECO, all sessions                     60 min 17 s   31.1 GB
  of which the repeater route         48 min 51 s   31.1 GB
Final stage and GDS                   3 min         2.3 GB
Views, repeats, sign-off, checks      36 min        not read
Whole ``make signoff``                3 h 45 min 23 s, peak 31.8 GB
``--release``                         12 min 21 s   12.9 GB
===================================== ============= ===========

The detailed route left 0 violations, and the ECO route went 527 over its
first pass to 0, as before.

3. Repeat
=========

The results were compared by checksum with the signed-off build of
``runs/eco-window-repeater``, which ``runs/signoff-clean-731be66`` had
rebuilt bit for bit.

.. list-table::
   :header-rows: 1

   * - Result
     - Same as the signed-off build
   * - Synthesized netlist, synthesis, floorplan, placement and tree
       databases
     - yes
   * - Global-route database
     - no, bytes differ, and the routed database that follows is equal
   * - Routed, fill, ECO and final databases, final netlist
     - yes
   * - GDS
     - bytes differ, and KLayout's layout compare finds the layouts equal
   * - SPEF
     - the date line alone differs
   * - Views other than the GDS and SPEF
     - equal to the committed ones (``rebuilt``, 11 of 11)
   * - Sign-off figures (101)
     - all equal but the RTL simulation time (2.67 s against 3.18 s)

Every figure of the signed-off build therefore stands for release 1.1:
setup +7.7 ps at SS, hold +2.6 ps at FF, port window 44.3 ps against
47.05 ps, no slew pin over 320 ps, clock slew 52.9 ps, IR drop 2.71% on
VDD, 57,622 cells and 195.7 mW.

The final report's layout pictures equal those of the signed-off build
byte for byte, so the picture of this release is
``runs/route-eco-2a5b1ae-routing.png``, with its congestion map
``runs/route-eco-2a5b1ae-congestion.png``.

4. Not checked
==============

* The bench of this release holds ``scan_en`` at 0. The SAD array's clock
  gate mutant survives it, and is proved equal at the ports with
  ``scan_en`` free outside CI (``runs/bench-survivors-formal``).
* The SRAMs and the sensor have no power view and typical timing only.
