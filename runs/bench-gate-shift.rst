..
   ==========================================================================
   bench-gate-shift.rst
   Clock gate check in shift, sensor run
   ==========================================================================

=====================
Clock gates in shift
=====================

The check that this record describes was withdrawn, and the bench is back
as release 1.1 has it. A bench bound to a cell inside the design fails the
sign-off ``design`` check:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 15 s
     fail bench/inside: 1 places where the bench reaches inside the design:
     .../tb/mdu_tb.sv:2172 bind ICGx1_ASAP7_75t_L

The run below was made with ``--only bench`` and ``--only
bench,coverage,mutants``, which leave ``design`` out, so the failure showed
only when the ECO 1 configuration ran ``design`` on the same bench. At the
ports the mutant shows in no way that the bench could test: with
``scan_en`` at 0 it is proved equal, and with ``scan_en`` at 1 the gates
only load registers in idle cycles. It stays a survivor of the mutants
check (28 of 30), and it is proved equal at the ports with ``scan_en`` free in
``runs/bench-survivors-formal``. The sections below record what the
withdrawn check did and gave.

Every clock gate on ``clk`` has its test enable on ``scan_en``, so in
shift it must pass the clock whatever its enable. The one exception is the
sensor's gate (``u_sensor_interface.u_sensor_clock_gate``), which runs on
``sensor_clk`` with its test enable tied low and its enable on
``~test_mode``, so test mode closes it. The bench had held ``scan_en`` at 0
in every run, and the sign-off mutants check's draw 14 (``SE`` of the SAD
array's gate inverted, ``mdu_clock_gate.sv:13``) survived: with ``scan_en``
at 0 that gate is only held open, which changes nothing that is read
(``runs/bench-survivors-formal``), while in shift it follows its enable
instead of passing the clock.

Check
=====

The bench now binds a checker, ``mdu_tb_gate_check``, to every instance of
the kit cell ``ICGx1_ASAP7_75t_L``. Once the bench's ``scan_en`` has been
high since the clock edge before, ``GCLK`` must equal ``CLK`` 50 ps after
every edge of ``CLK``, so that a change of ``scan_en`` at an edge is never
judged. A gate whose clock differs from ``clk`` is exempt, which leaves out
the sensor's gate alone. The checker is bound to the cell and not to
``mdu_clock_gate``, because the mutants check simulates a flattened netlist
in which only the cells remain, and it takes ``scan_en`` from the bench,
because a fault may lie on the cell's own ``SE`` pin.

The ``sensor`` run gained a shift phase. After its test-mode readout
request, ``scan_en`` is raised for 40 clk cycles with the design idle and
``test_mode`` high, as in mode ``shift``. It is lowered at the edge at
which ``rst_n`` and ``aresetn`` both fall, and test mode is left through
that reset as before. The result sink is disarmed and above-row writes are
dropped while ``scan_en`` is high, and the AXI domain is now reset with the
core, because a netlist with scan chains shifts every flop. The checks that
the sensor sees no clock edge and no start in test mode now span the shift
as well. The checker waits out its delay only around shift. With the
delay after every gate edge the eleven runs of a bench check took 10.3 s,
and in the form committed they take 5.4 s against 3.6 s for the bench
before this change (one process each, back to back).

Results
=======

With the RTL as it is, every bench run passes, here and in the bench check
of the mutants run below:

.. code-block:: text

   signoff run signoff/ashcroft_mdu.toml --only bench -j 2
   PASS  bench        16 of 16 items passed, 100 s
   sensor: $finish at 27us, walltime 0.17 s; workload 1.7 s

On a copy of the tree with ``.SE (~test_enable)`` in ``mdu_clock_gate.sv``
the ``sensor`` run fails and the other ten pass. Run again with no error
limit, the checker fires on each of the 15 gates on ``clk`` at every
rising edge of the shift, which shows that every one of them has its
enable low there:

.. code-block:: text

   FAIL  bench        15 of 16 items passed
     fail run/test=sensor: %Error: mdu_tb.sv:1891: Assertion failed in
     mdu_tb.dut.u_sequencer.u_clock_gate.u_icg.gate_check: gated clock 0
     against clock 1 with scan_en high
   40 failures at each of u_bank_select, u_ctu_buffer, u_decision,
   u_merge_builder, u_sad_array, u_sad_array.lane[0] to lane[7],
   u_sequencer and u_window_loader (u_clock_gate.u_icg.gate_check)
   test mode: sensor saw 96 clock edges (the sensor's gate, opened by the
   same edit)

The following table compares the sign-off mutants check before and after
this change, from ``signoff run signoff/ashcroft_mdu.toml --only
bench,coverage,mutants -j 4``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Mutants caught
     - 28 of 30
     - 29 of 30
   * - Control mutants caught
     - 19 of 20
     - 19 of 20
   * - Draw 14 (``SE`` of the SAD array's gate inverted)
     - survived
     - caught, ``sensor``
   * - Mutants check time
     - 913 s (one process)
     - 467 s (four processes)

The draw is the same 50 mutants as before, and only the verdict of draw 14
changed. Draw 1 (``mdu_sequencer.sv:226``) and control draw 97
(``mdu_sequencer.sv:511``) still survive. Both are proved equivalent in
``runs/bench-survivors-formal``, the second with ``scan_en`` at 0 and with
``scan_en`` free.

Not checked
===========

* Gate-level simulation binds the checker to nothing, because it flattens
  both netlists and the gates are no longer cells there. ``signoff run
  signoff/ashcroft_mdu.toml --only gatesim -j 4`` on a copy of the
  signed-off build's synthesis netlist and final database, with this
  bench, passed 22 of 22 items (618 s), so the shift phase, which shifts
  every scan flop of the final netlist, leaves the run passing. That copy
  is not a sign-off run of this commit.
* The shift phase runs at the functional clock periods, not at the 10 ns
  shift clock, and no capture cycle follows it.
* The weights reset mutant (control draw 97) with ``scan_en`` at 1.
