..
   ==========================================================================
   synth-repeat.rst
   Synthesis repeated across runs and checkout folders
   ==========================================================================

==================================================
Synthesis repeated across runs and checkout folders
==================================================

The clean-checkout run of ``109040a`` (``runs/release-1.0``) failed the
``rebuilt`` check on every Liberty model and every delivered SDC, although
no input of any stage had changed since the run of ``cfb6fe8`` whose views
were committed. The stage stamps of both builds agreed through routing
(synthesis ``df70ce112693abcd``), and yet their synthesized netlists
differed. The committed views could therefore not be rebuilt from a
checkout, and stage stamps did not stand for equal results.

1. Cause
========

Synthesis alone (``make synth``, about 2 minutes) was run on ``109040a``
in two checkout folders whose paths differ in length, and then again in one
of them. Lines holding ``src`` attributes were left out of the comparisons.

.. list-table::
   :header-rows: 1

   * - Comparison
     - Netlist lines that differ
   * - Release build against the build of ``cfb6fe8`` (two folders)
     - 19,464
   * - Two folders, same commit
     - differ (internal net numbering in ``u_sad_array``)
   * - One folder, run twice, after the checkout path was cut from names
     - 18,350

The checkpoint that synthesis reads names internal objects after the RTL's
absolute path (``$add$/<checkout>/rtl/mdu_sad_lane.sv:53$14708_Y``), and
the scan map's cells carried its absolute path in ``src``. Cutting both
made the design text equal across folders but did not make the netlist
repeat, so the path was not the whole cause.

Each step was then written out in both folders. The design after ``abc``
was equal, wire for wire and in order. After ``splitnets`` the same wires
stood in another order (333,754 lines of the dump differ), and later passes
(``opt_clean``, ``rename -enumerate``, ``write_verilog``) number new names
in that order. ``splitnets`` run alone on the written design gave the same
order twice, so the order follows the session's memory layout rather than
the design. This version of Yosys (0.69) no longer sorts the design when
``write_rtlil`` runs; the option ``-sort`` does it in place.

2. Fix
======

``flow/synth.tcl`` now cuts the repository's own path from the checkpoint
before reading it, drops the ``src`` attribute of the scan flops (which
named the scan map by its absolute path), and sorts the design in place
(``write_rtlil -sort`` to ``/dev/null``) after ``splitnets`` and after every
later pass that renames or adds objects. The cell count is unchanged
(48,931).

.. list-table::
   :header-rows: 1

   * - Runs of ``6bfc7b4`` synthesis
     - Result
   * - Folder A and folder B, 2 threads each, side by side
     - equal netlists, byte for byte
   * - Folder A at 4 threads and folder B at 2, again
     - equal to the first pair, byte for byte

3. Consequences
===============

Every build before ``6bfc7b4`` may have started from its own netlist, even
with equal stage stamps. This applies to the comparison of the placements
of ``ec3e627`` and ``370413c`` (``runs/place-repeat-8-threads``), which
attributed their difference to threads in global placement. That record
was written before this cause was known, and its attribution is in doubt.
Stages reused by equal stamps from an existing build, such as the run of
``cfb6fe8`` from that of ``5bf4dc1``, are unaffected, since they reuse the
same files.

Whether the placement, clock tree and routing repeat from one netlist in
another folder has not been shown. The clean-checkout run of ``6bfc7b4``
starts from the sorted synthesis; a second clean run in another folder is
needed to show that the views it builds are rebuilt exactly.
