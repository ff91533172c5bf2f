..
   ==========================================================================
   cts-trial6-gate-retap.rst
   Clock gates in the register tree, tried without a delay line
   ==========================================================================

=============================================================
Clock gates in the register tree, tried without a delay line
=============================================================

The clock tree step ran in scratch sessions from the placement of this
branch (``3_place.odb``, ``NUM_CORES=4``), with ``pre_cts.tcl`` and the
flow's call of ``clock_tree_synthesis``, and with options added to it. Arrivals
are rising, late, at the slow corner, on placement parasitics. Neither
``make cts`` nor global route was run with any of it, and the flow is
unchanged.

Cause
=====

The tree builder puts the clock gates on its macro tree, balances every
gated branch against the deepest one and puts the difference in front of the
ungated registers. Built with ``-no_insertion_delay``, the gates become sinks
beside the registers and no delay buffer is added, which shows what each
part costs. A gated branch, from the gate's clock pin to the mean of its
registers, takes 85 ps for eight registers and 150 to 210 ps for the large
gates (ICGx1, then three or four BUFx24 levels at 30 to 75 ps a stage). In
``u_decision``, ``u_merge_builder``, ``u_sequencer`` and the SAD lanes the
gates nest two deep. The port's driver (BUFx2 in the constraints) takes 117
ps to reach the root buffer in the middle of the block.

The following table gives one register's clock path with
``-no_insertion_delay`` (database reloaded with the flow's constraints).

.. list-table::
   :header-rows: 1

   * - Pin
     - Arrival (ps)
   * - ``clkbuf_0_clk/A``
     - 117.3
   * - ``clkbuf_leaf_15_clk/A``
     - 288.6
   * - ``u_decision.u_clock_gate.u_icg/CLK``
     - 336.0
   * - ``_45724_/CLK`` (nested gate, 937 registers)
     - 478.8
   * - ``u_decision.result_x[147]`` clock pin
     - 634.7

Trial
=====

A trial script after the tree moved the clk root buffer to the port, then
moved each gate's clock input up its tree to the node whose arrival plus the
gate's branch latency came nearest the registers it must meet (the ungated
registers of its clock, or those of its parent gate), deepest gates first.
The SRAM tiers were tapped from any net of the ungated tree, and aclk was
balanced by the port chain as before. Timing was not repaired.

The root buffer's input arrival fell from 117.3 to 8.6 ps. Inside the SAD
lanes the nested gates came within 0.1 to 21 ps of their lane's registers.
Everywhere else the gates could not get early enough:

.. code-block:: text

   [INFO FLW-0982] clk _45724_: clock input moved to clknet_0_u_decision.gclk, 81.7 ps from 482.2 ps
   [INFO FLW-0982] clk u_sad_array.u_clock_gate.u_icg: clock input moved to clknet_1_0_0_clk, 91.5 ps from 329.5 ps
   [INFO FLW-0982] clk u_bank_select.u_clock_gate.u_icg: clock input moved to clknet_0_clk, 59.8 ps from 329.3 ps

Of the top-level gates, 22 ended on ``clknet_1_0_0_clk`` and two on
``clknet_0_clk``. Their
wires slowed those nets, ``repair_clock_nets`` added 8 buffers on 6 nets, and
the ungated registers moved from 291.0 to 394.6 ps (mean) with their spread
from 25.7 to 166.9 ps. The script took 13 minutes without repair.

Figures
=======

The following table gives the tree step, and after it the trial script, for
all registers of each clock (SRAMs left out).

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock call
     - ``-no_insertion_delay``
     - Trial script
   * - ``clk`` registers (ps)
     - 524.1 to 611.7, mean 553.9
     - 276.4 to 614.0, mean 487.1
     - 308.4 to 576.0, mean 470.0
   * - ``clk`` ungated registers, mean (ps)
     - 543.3
     - 291.0
     - 394.6
   * - Delay buffers (CTS-0037)
     - 94
     - 0
     - 0
   * - ``aclk`` registers (ps)
     - 156.4 to 179.3, mean 167.4
     - 101.7 to 195.7, mean 145.9
     - 443.1 to 511.8, mean 478.7 (13 port buffers)
   * - ``sensor_clk`` registers (ps)
     - 275.8 to 290.9, mean 283.8
     - 103.7 to 190.9, mean 144.2
     - 106.5 to 163.7, mean 133.0

Leaf clusters of 24 registers within 60 um, and of 40 within 80 um, gave the
large gates' branches 157 to 202 ps and 163 to 183 ps, so wider leaves gain
nothing. ``u_bank_select`` spreads 54.0 ps inside its own branch with either
call, so that spread does not come from the tree above the gate.

The figures for the stock stage at global route (``5_1_grt.odb`` of
``dd715c0``, built from the same placement) come from the clock insertion
section of ``flow/final_targets.tcl``, run on global-route parasitics:

.. code-block:: text

   INFO clock_clk                7648 pins, insertion 525.5 to 637.2 ps (mean 584.7), spread 111.6 ps
   INFO clock_aclk               173 pins, insertion 552.3 to 574.0 ps (mean 562.9), spread 21.7 ps
   INFO clock_sensor_clk         27 pins, insertion 268.0 to 295.7 ps (mean 286.7), spread 27.7 ps

In that database the clk branch furthest from the mean is
``u_window_loader`` (52.9 ps early) and the widest is ``u_bank_select``
(64.8 ps).

Port registers
==============

The following table gives where the registers on port paths sit, found
from paths starting at the inputs and ending at the outputs other than
clocks, resets, scan and test mode (470 registers, against the 404 that
sign-off counts).

.. list-table::
   :header-rows: 1

   * - Clock
     - Branch
     - Registers
   * - ``clk``
     - ``u_ctu_buffer``
     - 129
   * - ``clk``
     - ``u_window_loader``
     - 129
   * - ``clk``
     - ``_45722_``
     - 64
   * - ``clk``
     - gates below ``u_merge_builder``
     - 42
   * - ``clk``
     - ungated
     - 18
   * - ``aclk``
     - three gates
     - 80
   * - ``aclk``
     - ungated
     - 8

Open
====

No tap point lets a gated branch reach the ungated registers, so without
shallower gated branches the choice is between a delay line in some place
and a skew of 100 ps or more. The tree step is therefore left as it was in
``a3b1dd3``. Three steps remain to be tried: a clone of each large gate at
each leaf cluster before the tree, so that the gates are sinks at leaf level
and drive their registers directly; clock gates larger than ICGx1, which
``DONT_USE`` now forbids; and the root buffer at the clk port, which took
108 ps off the root buffer's input in the trial. That delay is common to
every clk register, so it changes no skew, but aclk's chain would be that
much shorter. The north-row SRAM pin buffers and the spread
inside ``u_bank_select`` were not worked on. No setup, hold, hold buffer,
overflow, wire length or port skew figure was made for any of the trials.
