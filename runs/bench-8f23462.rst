..
   ==========================================================================
   bench-8f23462.rst
   Bench, coverage and mutants at LANES = 8
   ==========================================================================

=================================
Bench, coverage and mutants
=================================

``signoff run signoff/ashcroft_mdu.toml --only bench,coverage,mutants`` on
commit ``8f23462`` (the RTL of ``811eebb``, with the bench pictures
``lam_max`` and ``wide`` added).

.. code-block:: text

   PASS  bench        16 of 16 items passed, 68 s
   PASS  coverage     3 of 3 items passed, 70 s
   PASS  mutants      2 of 2 items passed, 156 s
   figures: bench_ctu_cycles=26916 bench_merge_loop_cycles=3

All eleven runs pass, and every result beat of every picture equals the
model's; the runs together simulate for 2.5 s. Coverage over all runs:
98.9% of lines (1,181 of 1,194) and 98.1% of branches (570 of 581), with no
exclusion. Not reached: the unreachable ``default`` arms of three state
machines, the clipping arms of the temporal scale factor and of the centre
clamp, a negative target distance in the scaling multiplier, the forwarded
above motion of a one-CTU-wide picture of two rows or more, and the wait of
the split decision on a full result buffer.

Mutants
=======

Drawn over all modules: 26 of 30 caught (bar 26). In control logic: 19 of
20 caught (bar 14). Two survivors of earlier draws got better tests:

* a response dropped while ``rst_n`` is low (``mdu_registers``, line 541):
  ``core_reset`` (d) now offers a read response across a core reset with
  ``rready`` already high, and fails on the mutant;
* one rate-weight bit never written in lane 1 (``mdu_sad_lane``, line 107):
  picture ``lam_max`` (LAMBDA 255) now uses the weights' upper bits;
* the above motion captured as above-right (``mdu_merge_builder``, line
  412): picture ``wide`` (three CTUs by two rows) now reads above-right
  from the above-row memory.

The five survivors that remain, with the reasoning that was done for each
(no proof was run beyond the tool's own):

* ``mdu_sequencer.sv:226``, ``forward_above_right`` true at every position
  of a two-CTU-wide picture: the forwarded value is used only where an
  above-right CTU exists, which in a two-wide picture is only at x = 0 of a
  row below the first, where the flag is already true. No input shows it.
* ``mdu_merge_builder.sv:383``, the above-row write of column 2 of a CTU
  lost: the merge list reads only columns 3 (above) and 0 of the next CTU
  (above-right) from the memory, so the lost write is never read.
* ``mdu_clock_gate.sv:13``, the SAD array's clock gate held open in
  functional mode: the registers behind it then load in idle cycles, and
  no output uses those loads. Only power shows it.
* ``mdu_registers.sv:413`` and ``mdu_sequencer.sv:511``, the reset value of
  ``busy`` and of ``weights_active`` inverted: both are reloaded on the
  first clock after the reset ends, before any AXI access can reach them
  (``busy``) or any pass can use the weights (``weights_active``). No test
  was found that sees them.
