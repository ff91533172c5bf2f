..
   ==========================================================================
   eco1-function.rst
   Function checks of ECO 1 on the patched sources
   ==========================================================================

==============================================
Function checks of ECO 1 on the patched sources
==============================================

ECO 1 gives ``thermal_alert`` a clear level below its set level, with the
hysteresis width in ``SENSOR_THRESHOLD``\ [27:16] (interface document,
section 4.1). Its RTL and testbench changes are ``eco/eco1_rtl.patch`` and
``eco/eco1_tb.patch``, which ``make eco1-sources`` applies to copies of
``rtl/`` and ``tb/`` in ``build/eco1``. The ECO's configuration,
``signoff/ashcroft_mdu_eco1.toml``, reads them through
``eco/design_eco1.json``, which adds the bench run ``alert`` to the eleven
of release 1.1.

1. Bench run ``alert``
======================

The run was written from the interface document alone. It covers the
reset value, a write of 0x0000_0A00 as a driver of release 1.1 makes it,
the read-back of the new bits, a width below, equal to and above the set
level, the set level 0xFFF, writes during a readout (one early, two in the
last two ``sensor_clk`` periods of the conversion), alert disable, and
``rst_n`` and ``aresetn`` each alone with a readout in flight. The
registers run now expects 0x0FFF_0123 after a write of 0xFFFF_F123.

2. Results
==========

On the patched sources, from the working checkout with the locked files
beside it:

.. code-block:: text

   signoff run signoff/ashcroft_mdu_eco1.toml --only lock,design,bench -j 2
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 14 s
   PASS  bench        17 of 17 items passed, 135 s

   signoff run signoff/ashcroft_mdu_eco1.toml --only bench,coverage,mutants -j 2
   PASS  bench        17 of 17 items passed, 405 s
   PASS  coverage     3 of 3 items passed, 406 s
   PASS  mutants      2 of 2 items passed, 714 s

The same bench on the RTL of release 1.1 fails ``registers`` and ``alert``
and passes the other ten runs. In ``alert`` every check that needs the
width fails (read-back, held alerts between the levels, the levels kept
through ``rst_n``), and every check of release 1.1's behaviour passes: the
reset value, the 1.1-style write, writes during a readout, disable and
``aresetn``.

Against the draw of the closing run of release 1.1
(``runs/signoff-clean-731be66``), 48 of the 50 mutants are the same, most
at shifted line numbers in the two patched files. Two were drawn anew:
``'result > clear_level'`` stuck at 0 (``mdu_sensor_interface.sv`` line
274, in the new logic), which ``alert`` catches, and ``u_sequencer.start``
stuck at 0 (``mdu_sequencer.sv`` line 185, control), which is caught too.
They take the places of ``'result > threshold'`` inverted (control) and a
bit of ``u_sad_array.lane[7].u_lane.quarter_q`` inverted.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ECO 1
   * - Bench runs
     - 11 (16 items)
     - 12 (17 items)
   * - Mutants caught
     - 28 of 30
     - 28 of 30
   * - Control mutants caught
     - 19 of 20
     - 19 of 20
   * - Survivors
     - ``mdu_sequencer.sv:226``, ``mdu_clock_gate.sv:13``,
       ``mdu_sequencer.sv:511``
     - the same three
   * - Bench workload CTU cycles
     - 26,916
     - 26,916

3. Not checked
==============

* No write lands exactly in the ``clk`` cycle in which a readout completes.
  The two late writes are shown to be answered before completion only by
  the busy bit read after their response.
* Gate-level simulation of the ECO's netlists waits for its layout.
