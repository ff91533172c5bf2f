..
   ==========================================================================
   grt-slew-clock-sink.rst
   Far clock sink and a second slew round at global route
   ==========================================================================

======================================================
Far clock sink and a second slew round at global route
======================================================

Two misses of ``runs/signoff-clean-4ec4efd`` were traced to the stages
before detailed routing, on the placement of the whole run of commit
``ec3e627`` (synthesis to placement reused, clock tree and global route
rerun at 4 threads in a build of their own).

Clock slew at ``u_decision.res_valid``
======================================

The register is held beside its east pin (x = 310 um). It has no clock
gate, so it is a sink of the free register tree, and the tree builder hung
it on ``clkbuf_leaf_10_clk_regs`` with the rest of that cluster at x = 203
to 208 um. The leaf wire ran 92.3 um to it, and it was the only register
clock pin over 45 ps at TT with the tree's placement parasitics (64.1 ps,
64.3 ps in the sign-off run). No other register lies more than 50 um from
its leaf buffer.

The clock stage now gives such a register a BUFx12f beside it, fed from the
leaf buffer's input, so that it skips the leaf buffer and keeps a latency
near the leaf's other registers. A buffer fed from the leaf net itself gave
the same slew but 31 ps more latency at SS, which the port window would
not take.

.. code-block:: text

   [INFO FLW-0981] u_decision.res_valid$_SDFFE_PP0P_ 92.3 um from clkbuf_leaf_10_clk_regs: own clock buffer
   [INFO FLW-0982] registers far from their leaf buffer: 1 given a buffer of their own

Slew at global route
====================

Seven nets stayed over the 320 ps limit at the end of global route, up to
459 ps at SS (``place13301/A``), although the stage repairs slew and load
20% inside the limits. Each is an SRAM write data bit that a BUFx10 near
the west tier drives to two west macros and, 175 um east, to a BUFx3 for
the east tier. The stage repairs slew before setup, and the setup repair's
sizing, cloning and rerouting left these long nets over. A second
``repair_design`` on the final global routes fixed them in a trial session
(18 buffers in 15 nets), so ``flow/post_grt.tcl`` now runs it at the end of
the stage. Its buffers cost ``ref_field[3].ref_bank[2]`` 54 ps of setup on
``wd_in[13]`` (-15.9 ps), so setup and hold are repaired after it with the
stage's margins.

.. code-block:: text

   [INFO RSZ-0034] Found 28 slew violations.
   [INFO RSZ-0038] Inserted 36 buffers in 28 nets.
   [INFO RSZ-0094] Found 2 endpoints with setup violations.
   [INFO RSZ-0051] Resized 10 instances: 3 up, 0 up match, 0 down, 7 VT
   [INFO RSZ-0033] No hold violations found.
   worst slack max 40.41
   worst slack min 2.39

Figures
=======

The following table gives the figures at the end of global route. Slacks
are the flow's, both corners loaded; slew and clock slew come from
one-corner sessions on the stage's database with global route parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole run of ``ec3e627``
     - Far sink buffered
     - Far sink and second slew round
   * - Setup
     - +40.3 ps
     - +38.3 ps
     - +40.4 ps
   * - Hold
     - +2.27 ps
     - +2.39 ps
     - +2.39 ps
   * - Pins over 320 ps, SS / FF
     - 7 (459.3 ps) / 6 (443.6 ps)
     - -
     - 0 / 0
   * - Clock slew at ``res_valid``, TT
     - 55.1 ps
     - 9.1 ps
     - 9.1 ps
   * - Global route wire length
     - -
     - 769,080 um
     - -

Not checked
===========

Neither change has been through detailed routing. The sign-off run of the
earlier layout had 11 pins over the slew limit after routing against the
seven seen here at global route, so routed wires may still add some. Two
clock gates on the tree builder's delay line (``_46995_`` and ``_47002_``,
71 um from their driver) read 59.8 and 58.5 ps of clock slew at TT with
global route parasitics (65.5 and 65.2 ps in the whole run), which the
sign-off run of ``4ec4efd`` did not report; they were left as they are.
