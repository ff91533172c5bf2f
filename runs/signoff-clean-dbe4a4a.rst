..
   ==========================================================================
   signoff-clean-dbe4a4a.rst
   Second clean-checkout run: the build repeats the committed views
   ==========================================================================

================================================================
Second clean-checkout run: the build repeats the committed views
================================================================

A fresh clone of ``dbe4a4a`` ran ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record`` from an empty build folder, in another folder than
the run of ``b15e81d`` (``runs/signoff-clean-b15e81d``) whose views are
committed. ``dbe4a4a`` differs from ``b15e81d`` only in records, documents,
views and pending rows, so every stage had the same inputs. The whole run
took 2 h 36 min; detailed routing took 61 min 41 s at a peak of 31.1 GB and
left no violation.

1. Result
=========

.. code-block:: text

   SIGNOFF OPEN ashcroft_mdu (not signed off): 26 passed; open: clocks, electrical;
   not applicable: lock, frozen, antenna, levels, faults, record
     open port_skew/func/SS/clk: 0.051603 ns (at most 0.04705), u_ctu_buffer.cur_ready$_SDFF_PP0_/CLK
          at 0.4998, mean 0.4482; 2 of 406 port registers over
     open slew/func/SS: 1 pins over; worst place13440/A 0.3283 ns (at most 0.32)
     rebuilt: 11 of 11 items passed
       views/ashcroft_mdu_slow.lib: 0 entries differ from build/views/ashcroft_mdu_slow.lib
       views/ashcroft_mdu.lef: equals build/views/ashcroft_mdu.lef

This is the first run in which nothing fails outside the two pending rows.
``slack`` passed (42 of 42), with the same figures as the run of
``b15e81d`` to the femtosecond, and ``rebuilt`` passed on every view. The
project's own checks (targets, floorplan and scan check, scan shift,
four-state run, sensor supply drop) passed.

2. Repeat
=========

The results of the two folders were compared by checksum.

.. list-table::
   :header-rows: 1

   * - Result
     - Same in both folders
   * - Synthesized netlist, synthesis, floorplan, placement and tree databases
     - yes
   * - Routed database, ECO result, final database, final netlist
     - yes
   * - Global-route database (``5_1_grt.odb``)
     - no (bytes differ, the routed database that follows is equal)
   * - GDS and SPEF
     - no (bytes differ, every view made from them is equal)

The sorted synthesis (``runs/synth-repeat``) and placement at four threads
therefore give the same layout from a clean checkout in any folder, and
the committed views are those of the committed flow.

3. Not done
===========

* The cause of the byte differences in the global-route database, GDS and
  SPEF was not looked into, since every result made from them is equal.
