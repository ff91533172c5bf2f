..
   ==========================================================================
   eco1-netlist-edit.rst
   ECO 1 netlist edit on release 1.1, to global route
   ==========================================================================

==================================================
ECO 1 netlist edit on release 1.1, to global route
==================================================

Release 1.2 gives ``thermal_alert`` a clear level (``eco/eco1_rtl.patch``).
The patch adds 12 hysteresis flops in ``u_registers`` (``SENSOR_THRESHOLD``
bits 27 to 16, on aclk), changes the next state of
``u_sensor_interface.thermal_alert`` (clk) and the read data bits 16 to 27
(``u_registers.read_data``). This run builds the first half of the ECO on
release 1.1's routed database (``5_route.odb``, before the final stage): the
new netlist, the change list, the edited database with its new cells
placed, and an incremental global route. It stops before detailed routing.

1. Steps
========

The steps are Makefile targets in the order below. Each runs from the
build of release 1.1, with ``NUM_CORES=3``.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Result
   * - ``eco1-synth``
     - ``flow/synth.tcl`` (variant ``eco1``)
     - ``1_2_yosys.v`` of release 1.2, stamped as the synth stage is
   * - ``eco1-extract``
     - ``flow/eco1_extract.py``
     - ``eco1_changes.txt``, ``eco1_compare.txt``
   * - ``eco1-extract-bad``
     - ``flow/eco1_extract.py``
     - must fail: release 1.1 against itself
   * - ``eco1-global-route``
     - ``flow/eco1.tcl``
     - ``5_eco1_grt.odb`` and its ``.sdc``, ``5_eco1_grt_nets.txt``
   * - ``eco1-timing``
     - ``flow/eco1_timing.tcl``
     - one session a corner, slow then fast

Only ``eco1-synth`` is stamped. The other three run whenever they are
called. Sampled every 5 s, the edit session and each timing session peaked
at about 2.0 GB.

2. Netlist comparison
=====================

The comparison numbers every net of both netlists by its structure, with
register outputs (by register name), ports, macro outputs and constants as
leaves, so that internal names do not count. A buffer's output takes its
input's number, because placement removed the 2,718 buffers that ABC put
into release 1.1's netlist. Resynthesis restructured far more than the RTL
change:

.. code-block:: text

   registers:                7829 in release 1.1, 7841 in release 1.2
   new registers:            12
   removed registers:        0
   changed next-state cones: 4541
   changed clock gate cones: 1928 (next state equal)
   changed outputs, macro inputs: 166
   registers of the RTL change: 12 new, 13 changed, 0 not found changed
   structural differences outside the RTL change, not edited: 6456 registers
       1024  u_sad_array.lane[*].u_lane.diff_q[*]
        441  u_decision.best_cost[*]
   cells to add:      341 logic cells and 12 flops
   cells to remove:   80 of 156 in the old cones

The differences reach the SAD array, whose RTL is unchanged. A second
synthesis of release 1.1 in a scratch variant gave a netlist equal bit for
bit to the signed-off one, so they come from the new RTL and not from a
run-to-run spread. The rule is therefore the RTL diff's registers, listed in
the script: the comparison must find each of them new or changed, or the
target fails, and every other difference is written to ``eco1_compare.txt``
and left to the sign-off equivalence check. Against itself, release 1.1
gives no difference at all, and the target fails on the 25 listed
registers (``make eco1-extract-bad``).

New cones are copied from release 1.2 back to the first net whose structure
release 1.1 already has (166 nets reused). The cells to remove are the old
cones' cells that no kept register, output or macro input reads.

3. Database edit
================

Every existing cell is locked and the fillers are removed. The new cells
are created under the names ``eco1_*``, and the new flops under their
register names (``u_registers.hysteresis[N]$_SDFFE_PP0P_``). They are SDFHx1
scan flops, as the synthesis scan map makes them, so their cones already
read QN. The old cones are then swept from the changed registers' D inputs:
a logic cell that drives nothing is removed, and its fan-in is visited in
turn.

.. code-block:: text

   Change list: 353 cells to add (12 flops), 80 to remove, 13 registers with a new cone
   Clock leaf clknet_3_1__leaf_aclk_regs (clkbuf_3_1__f_aclk_regs): 7 flops before, 19 after
   Cells removed: 92, 80 of them on the change list
   New cells from the mean of their pins: max 6.71 um (eco1_38797), mean 1.79 um
   Scan chain 14 (aclk): 170 flops before, 182 after, new flops after
     u_registers.threshold\[11\]$_SDFFE_PP1P_ and ahead of u_registers.threshold\[10\]$_SDFFE_PP1P_
   Nets touched: 633, wires destroyed on 188
   [INFO GRT-0009] rerouting 541 nets.
   Total          5214870          6119            0.12%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 5076 um

The 12 removed cells that the list does not name are repair buffers of
release 1.1 in the old cones: 11 hold buffers (``hold15015`` to ``hold19911``)
and ``place12049``. Every listed cell was removed.

The new flops take the clock leaf, the scan enable net and the scan chain
position of ``u_registers.threshold[11]``. Its leaf (BUFx24) drove the
fewest flops of the aclk register tree (7), and the leaf of
``u_registers.commit`` (``clknet_3_4__leaf_aclk_regs``) was left alone,
because the clk to aclk hold into commit has release 1.1's smallest margin.
The 12 flops are chained nearest first from ``threshold[11]``. Every SDFHx1
inverts, and an even number of new flops keeps the chain's polarity.

Each new cell was placed at the mean of its connected pins (the driver for
an input, the loads for an output), new cells counting from the pass after
they had a place, and legalized with every existing cell locked
(``detailed_placement``: 650.7 um of movement in all, 6.6 um at most). The
existing cells then got their old status back. The wires of 188 existing
nets were destroyed: 175 synthesized nets that gained or lost pins, 11 repair
nets, the clock leaf ``clknet_3_1__leaf_aclk_regs`` and
``u_sensor_interface.u_sensor_clock_gate.enable``. With the 353 new nets,
541 nets were routed globally with no overflow on any layer.

4. Timing
=========

Each corner is timed in a session of its own. Nets that the ECO left alone
read release 1.1's extracted SPEF, and the 633 touched nets are estimated
from their global routes. On the unedited ``5_route.odb`` the same script
gave the figures of release 1.1's last ECO check exactly (SS setup
+7.693 ps and hold +18.575 ps, FF setup +174.809 ps and hold +2.568 ps,
commit hold at FF +3.934 ps), so the method adds nothing of its own there.
The table gives the slacks in ps.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
     - ECO 1 at global route
   * - Setup, whole design (SS)
     - +7.693
     - +7.693
   * - Setup into the edited registers (SS)
     - +236.534
     - +112.723
   * - Setup from the new flops (SS)
     - -
     - +141.433
   * - Hold, whole design (SS)
     - +18.575
     - +8.693
   * - Hold, whole design (FF)
     - +2.568
     - -52.355 (1 endpoint)
   * - Hold from the new flops (FF)
     - -
     - -5.002
   * - Hold into ``u_registers.commit`` (FF)
     - +3.934
     - +3.934
   * - Slew and load limits (SS, FF)
     - 0
     - 0

The one hold miss is ``u_sensor_interface.thermal_alert`` at FF, from
``u_registers.alert_on`` (aclk) and from the hysteresis flops. The new cone
lacks the hold buffers that release 1.1's cone had, which were removed with
it. The worst setup path of the whole design is unchanged.

5. Not done
===========

* No hold repair, so thermal_alert misses hold at FF by 52.4 ps. The
  flavor swaps of the timing ECO cannot give that much, so it needs delay
  cells on that path.
* No detailed route, filler placement, extraction or final stage (fill,
  GDS), so there is no routed result to sign off and nothing here is judged
  by signoff. The clock leaf that the new flops joined is timed on its
  global route.
* No views, and no sign-off configuration for release 1.2. It needs the
  release 1.2 netlist as files.synth, a [frozen] entry with the new and
  removed cells under except, and the new flops on the clock tree.
* The scan shift run was not repeated on the new chain length (182 flops on
  chain 14), and the bench was not run on the edited netlist.
