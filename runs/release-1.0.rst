..
   ==========================================================================
   release-1.0.rst
   Release 1.0: clean-checkout run and release sign-off
   ==========================================================================

=====================================================
Release 1.0: clean-checkout run and release sign-off
=====================================================

Release 1.0 is commit ``109040a``. It holds the flow of ``cfb6fe8`` and the
views of that run; the commits after ``cfb6fe8`` change records and
documents only. The block is not signed off in this release.

1. Runs
=======

A fresh clone of ``109040a`` ran ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record`` from an empty build folder. It took 2 h 16 min
(8,186 s). Detailed routing took 52 min 38 s at a peak of 31.4 GB and left
no violation. ``signoff run signoff/ashcroft_mdu.toml --release --out
build/signoff-release`` then ran on that build in 22 min 25 s.

.. code-block:: text

   make signoff:    SIGNOFF FAIL ashcroft_mdu (not signed off): 24 passed; failed: rebuilt;
                    open: slack, clocks, electrical
   --release:       SIGNOFF FAIL ashcroft_mdu (not signed off): 25 passed; failed: slack, clocks,
                    electrical, rebuilt

Under ``--release`` nothing may be open, so the three pending rows count as
failures there. Both runs read the same build and gave the same figures.
The routed layout is ``runs/route-release-1.0-routing.png`` and its
congestion map ``runs/route-release-1.0-congestion.png``.

2. Misses
=========

.. code-block:: text

   slack       hold/func/FF: -0.01084 ns, u_bank_select.ref_window[93]$_DFF_P_/QN to
               u_sad_array.group[0].pixel[11].used.ref_q[5]$_DFF_P_/D; 5 of 18240 endpoints
               miss, by 0.02579 ns in all (shift: the same 5)
   clocks      port_skew/func/SS/clk: 0.072678 ns (at most 0.04705),
               u_ctu_buffer.cur_ready$_SDFF_PP0_/CLK at 0.5605, mean 0.4878; 4 of 406 over
               (TT 67.5 ps, FF 64.8 ps, 4 over at each)
   electrical  slew/func/SS: 5 pins over; worst u_sensor_interface.u_sensor_clock_gate.u_icg/GCLK
               0.3429 ns (at most 0.32), _27345_/A2 0.3371 ns (shift: the same pins)
   rebuilt     3 of 11 items passed; both Liberty models and all six delivered SDC files
               differ from the committed ones

The ``rebuilt`` failure has its cause in synthesis, which did not repeat
between runs or checkout folders in this flow (``runs/synth-repeat``). The
clean checkout synthesized another netlist than the build whose views are
committed, although every stage stamp agreed, and every later stage
followed from it.

3. Figures
==========

The following table sets the release build against the run of
``cfb6fe8`` (``runs/signoff-cfb6fe8``), whose views the release commit
carries.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cfb6fe8``
     - Release 1.0
   * - Setup, SS / TT / FF (func)
     - +30.4 / +124.7 / +167.6 ps
     - +11.7 / +112.7 / +159.0 ps
   * - Hold, SS / TT / FF (func)
     - +12.5 / +5.1 / -9.6 ps (5)
     - +19.6 / +4.9 / -10.8 ps (5)
   * - Slew over 320 ps, SS
     - 5 pins, worst 329.8 ps
     - 5 pins, worst 342.9 ps
   * - Port registers from the mean, SS
     - 82.6 ps, 10 of 406
     - 72.7 ps, 4 of 406
   * - Worst clock slew, TT
     - 34.7 ps
     - 39.7 ps
   * - Mean clock arrival at SS, ``clk`` / ``aclk``
     - not read
     - 487.8 / 523.6 ps
   * - Final cells
     - 57,975
     - 58,433
   * - Wire length
     - 679,560 um
     - 677,185 um
   * - Power at the bench workload
     - 195.9 mW
     - 195.9 mW
   * - IR drop, VDD
     - 2.71%
     - 2.71%

Every other group passed, among them ``drc``, ``lvs``, ``routing``,
``ir``, ``power``, ``gatesim``, ``equiv``, ``rtl``, ``bench``,
``coverage``, ``mutants`` and ``goals``.

4. Not done
===========

The views of this build were not committed, since the synthesis fix
(``runs/synth-repeat``) changes every stage after it. The figures of this
release are those of its own build, given above; the README names them as
such. The ECO of threshold-voltage swaps (``runs/eco-vt-swap``) came after
this release and is not in it.
