..
   ==========================================================================
   eco1-netlist-edit.rst
   ECO 1 edit and hold repair on release 1.1
   ==========================================================================

==================================================================
ECO 1 netlist edit and hold repair on release 1.1, to global route
==================================================================

Release 1.2 gives ``thermal_alert`` a clear level (``eco/eco1_rtl.patch``).
The patch adds 12 hysteresis flops in ``u_registers`` (``SENSOR_THRESHOLD``
bits 27 to 16, on aclk), changes the next state of
``u_sensor_interface.thermal_alert`` (clk) and the read data bits 16 to 27
(``u_registers.read_data``). This run builds the first half of the ECO on
release 1.1's routed database (``5_route.odb``, before the final stage): the
new netlist, the change list, the edited database with its new cells
placed, a hold repair by delay buffers and an incremental global route. The
edited database was run through the scan shift and reset benches. The
detailed route and the final stage are written as targets and were not run.

1. Steps
========

The steps are Makefile targets in the order below. Each runs from the
build of release 1.1, with ``NUM_CORES=3`` (``NUM_CORES=1`` for the timing
sessions, which ran beside the benches).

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
     - ``flow/eco1.tcl``, then ``flow/eco1_hold.tcl`` at SS and at FF
     - ``5_eco1_edit.odb`` (the edit), ``5_eco1_grt.odb`` (after the hold
       repair), each with its ``.sdc`` and ``_nets.txt``
   * - ``eco1-timing``
     - ``flow/eco1_timing.tcl``
     - one session a corner and constraint set (``ECO1_MODES``, default
       ``flow func shift``), on ``5_eco1_grt.odb`` unless ``ECO1_TIMED``
       names another database
   * - ``eco1-scan-sim``, ``eco1-scan-length-bad``
     - ``tests/scan/run_scan_shift.py``
     - shift through all 16 chains, chain 14 at 182 flops
   * - ``eco1-xcheck``
     - ``tests/xcheck/run_reset_x.py``
     - four-state reset run
   * - ``eco1-route``
     - ``flow/eco1_route.tcl``
     - ``5_eco1_route.odb`` (written, not run)
   * - ``eco1-final``
     - the flow's fill, report and GDS steps
     - ``6_final.*`` of variant ``eco1`` (written, not run)

Only ``eco1-synth`` is stamped. The others run whenever they are called.
Sampled every 5 s, the edit session and each timing session peaked at
about 2.0 GB. ``eco1-global-route`` took 5 min 47 s in all. It was run twice
and gave the same reports, setup slack list and list of touched nets.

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

The edit writes ``5_eco1_edit.odb``. Every existing cell is locked and the
fillers are removed. The new cells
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

4. Timing method
================

Each corner is timed in a session of its own. Nets that the ECO left alone
read release 1.1's extracted SPEF, and the touched nets are estimated from
their global routes. On the unedited ``5_route.odb`` the same script gave
the figures of release 1.1's last ECO check exactly (SS setup +7.693 ps and
hold +18.575 ps, FF setup +174.809 ps and hold +2.568 ps, commit hold at FF
+3.934 ps), so the method adds nothing of its own there.

The script times the flow's constraints, which leave ``scan_en`` and
``test_mode`` free, and with ``ECO1_MODE`` each sign-off mode's
constraints in their place. A mode's constraints are read only after the
parasitics, on a design loaded with an empty constraints file. Read at the
load and again after the parasitics, as the flow's are, they gave hold of
-164.9 ps at SS from ``scan_in[15]`` into
``u_sensor_interface.result_sensor[10]`` in the functional mode, against
+18.6 ps at sign-off. Read once, they give sign-off's functional figures
for release 1.1 at both corners.

5. Hold repair
==============

The edit left one endpoint under the hold margin at FF, the D input of
``u_sensor_interface.thermal_alert`` (clk), from ``u_registers.alert_on``
and the threshold and hysteresis flops (aclk) through all three inputs of
its new driver ``eco1_46175`` (AO21). The aclk to clk hold check carries
18 ps of uncertainty, and on these paths aclk reaches the launch flop 93 ps
before clk reaches the alert. Release 1.1's cone held them with 11 hold
buffers, which were removed with it.

``flow/eco1_hold.tcl`` repairs them with BUFx2_ASAP7_75t_R chains, the cell
of release 1.1's hold buffers. The HB delay cells are among the flow's
don't-use cells (``*xp*``). The slow session lists the SS setup slack of
every load pin of the touched nets. The fast session takes each path under
``ECO_HOLD_SLACK_MARGIN`` (2 ps) and walks back from its endpoint to the
first load pin, on a touched or new net, whose SS slack pays for the chain
and still leaves ``ECO_SETUP_SLACK_MARGIN`` (10 ps). A chain is sized at
12 ps of hold and 30 ps of SS setup a buffer, against the kit's 12.8 ps at
FF and 24.4 ps at SS at its lightest load. A chain lowers the setup bound of
every pin downstream of it. The buffers are created at their load, all
other cells are locked for ``detailed_placement``, the new nets are routed
globally, and the parasitics are estimated again before the next round.
Only new nets and nets of the edit's cone took buffers, so the SPEF of
every other net still holds.

The table lists the chains of each round. Slacks are at FF before the
round, and the SS setup bound is what the script reckons the pin has left.

.. list-table::
   :header-rows: 1

   * - Round
     - Path
     - Slack (ps)
     - Load pin
     - Buffers
     - SS setup bound (ps)
   * - 1
     - ``alert_on`` to ``thermal_alert``
     - -52.355
     - ``eco1_46175/B``
     - 5 (``eco1_hold_1`` to ``_5``)
     - 253.8
   * - 1
     - ``alert_on`` to ``thermal_alert``
     - -39.675
     - ``eco1_46175/A1``
     - 4 (``eco1_hold_6`` to ``_9``)
     - 34.8
   * - 1
     - ``threshold[0]`` to ``thermal_alert``
     - -1.700
     - ``eco1_46175/A2``
     - 1 (``eco1_hold_10``)
     - 82.7
   * - 2
     - ``threshold[0]`` to ``thermal_alert``
     - -1.579
     - ``eco1_46175/A2``
     - 1 (``eco1_hold_11``)
     - 52.7

Round 2 found the paths through A2 still short. The search of round 1 had
not listed every failing path (the edit's own timing shows -5.0 ps from
``hysteresis[9]``, through A2), which is why the rounds repeat until none
is left. The thermal_alert input's SS setup stays well above the bound
(+42.5 ps timed, 34.8 ps reckoned).

.. code-block:: text

   Hold round 1, 10 buffers   fast  hold    -1.579 ps (1 failing)
   Hold round 2, 1 buffers    fast  hold     2.568 ps (0 failing)
   total displacement 13.8 u, max displacement 1.7 u   (round 1)
   total displacement  1.8 u, max displacement 1.8 u   (round 2)
   [INFO GRT-0009] rerouting 13 nets.   Total overflow 0
   [INFO GRT-0009] rerouting 2 nets.    Total overflow 0
   Signal nets without wires or guides: 0

Legalization moved no buffer more than 1.8 um from its load, and the 11
stand between 184.4 and 187.1 um in x and 10.5 and 13.2 um in y. The
estimate warns
``EST-0026 Missing route to pin eco_repeat_120808/A in net net13439``
after each incremental route. The repeater is release 1.1's, its two nets
are not among the touched nets, and the SPEF gives their parasitics.

6. Timing after the repair
==========================

The first table gives the flow's constraints. The edit column is
``5_eco1_edit.odb`` and the last is ``5_eco1_grt.odb``. Slacks are in ps.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
     - Edit
     - After the hold repair
   * - Setup, whole design (SS)
     - +7.693
     - +7.693
     - +7.693
   * - Setup into the edited registers (SS)
     - +236.534
     - +112.723
     - +42.506
   * - Setup from the new flops (SS)
     - -
     - +141.433
     - +71.216
   * - Hold, whole design (SS)
     - +18.575
     - +8.693
     - +18.575
   * - Setup, whole design (FF)
     - +174.809
     - +174.809
     - +174.809
   * - Hold, whole design (FF)
     - +2.568
     - -52.355 (1 endpoint)
     - +2.568
   * - Hold into the edited registers (FF)
     - +5.827
     - -52.355
     - +3.210 (``thermal_alert``)
   * - Hold from the new flops (FF)
     - -
     - -5.002
     - +16.418
   * - Hold into ``u_registers.commit`` (FF)
     - +3.934
     - +3.934
     - +3.934
   * - Slew and load limits (SS, FF)
     - 0
     - 0
     - 0

The worst setup path of the design is unchanged, and so is the clk to
aclk hold into ``u_registers.commit``. With the chains, the SS setup into
the edited registers fell from +112.7 to +42.5 ps, above the 10 ps margin.

The second table gives the sign-off modes, timed on the unedited database
and after the repair in the same way, beside release 1.1's sign-off run.

.. list-table::
   :header-rows: 1

   * - Mode and check
     - Release 1.1, sign-off
     - Release 1.1, this script
     - After the hold repair
   * - func, setup (SS)
     - +7.693
     - +7.693
     - +7.693
   * - func, hold (SS)
     - +18.575
     - +18.575
     - +18.575
   * - func, setup (FF)
     - +174.809
     - +174.809
     - +174.809
   * - func, hold (FF)
     - +2.568
     - +2.568
     - +2.568
   * - shift, setup (SS)
     - +252.384
     - +252.384
     - +250.643
   * - shift, hold (SS)
     - +18.575
     - +24.479
     - +24.479
   * - shift, hold (FF)
     - +2.568
     - +3.934
     - +3.210
   * - shift, setup (FF)
     - +529.053
     - +529.053
     - +528.202

In the functional mode every figure equals release 1.1's, and no endpoint
fails in either mode. The shift hold figures of this script differ from
sign-off's for release 1.1 as well, so they are compared only with release
1.1 in the same session. The difference was not traced. A likely cause is
that ``test_mode`` holds the clock gates' SE at 1, through which the timer
here passes no clock edge, so that the gated registers go untimed. The
shift setup paths that lost 1.7 ps (SS) and 0.9 ps (FF) start at ``rst_n``
and were not traced either.

7. Scan and reset checks
========================

``tests/scan/run_scan_shift.py`` traces each chain's length from the
database (``flow/scan_netlist.tcl``) and has no fixed table of lengths.
The bench then needs each stream back exactly that many cycles later, so a
chain that lost a flop in the database would still pass. The
``eco1-scan-sim`` target therefore also requires chain 14 to trace to 182
flops, and ``eco1-scan-length-bad`` shows that check failing on a chain 14
one flop short. Both runs read ``5_eco1_grt.odb``.

.. code-block:: text

   chain 14: 182 flops, stream repeated 182 cycles later, not inverted
   SCAN PASS
   run with chain 3 one flop short: failed on chain 3 alone, as it should
   chain 14: 182 flops
   chain 14 traces to 181 flops, not 182
   chain 14 check failed on a chain one flop short as it should
   reset: XCHECK PASS: control outputs known from cycle 10 of the reset to cycle 600
   noreset: ... XCHECK FAIL: control outputs unknown in 591 cycles from cycle 10
   run without reset: failed, as it should

Every other chain traced to release 1.1's length. Both benches are
zero-delay runs of the netlist and do not check timing.

8. Detailed route stage
=======================

``flow/eco1_route.tcl`` (target ``eco1-route``) loads ``5_eco1_grt.odb``,
requires a global route on every net without wires, and routes those nets
with the flow's router settings as the timing ECO does. Every net with
wires keeps them and its guides. If the router stops on a pin it can no
longer reach (DRT-1231), the nets of the pins that it names lose their
wires and the route runs once more. Every net must then have wires, and
fillers, ``global_connect`` and ``check_placement`` follow before
``5_eco1_route.odb`` is written. ``eco1-final`` copies that database to
``5_route.odb`` of variant ``eco1`` and runs the flow's fill, final report
and GDS steps on it, the ones that the base variant's final stage runs.

Neither was run with the router. ``make eco1-route ECO1_ROUTE_DETAILED=0``
loaded the database and stopped before the route, writing nothing, and
``make -n eco1-final`` printed its commands.

.. code-block:: text

   Signal nets without wires: 552, 0 of them without guides
   Detailed route is off: nothing routed or written

The 552 nets are the 541 of the edit and the 11 of the hold chains.

9. Logic checks on the edited database
======================================

The ECO configuration ran its logic and frozen checks on the repaired
global-route database, from a checkout with the patched sources:

.. code-block:: text

   signoff run signoff/ashcroft_mdu_eco1.toml -D stage=5_eco1_grt
     --only equiv,rtl,frozen,structure,crossings,gatesim -j 6
   PASS  structure    7 of 7 items passed, 50 s
   PASS  equiv        6 of 6 items passed, 108 s
   PASS  crossings    8 of 8 items passed, 111 s
   FAIL  frozen       4 of 6 items passed, 160 s
     fail placement: 92 changes: _39082_ (removed), _39083_ (removed), ... and 87 more
     fail listed: 2 frozen.except names that match no change: eco1_*, u_registers.hysteresis*
   PASS  gatesim      24 of 24 items passed, 542 s
   PASS  rtl          7 of 7 items passed, 612 s
     note: not a full proof: 6 of 26299 compare points rest on 20000 random cycles

So the edited netlist equals the synthesized netlist of release 1.2 and
the patched RTL register by register, and the twelve bench runs, the
``alert`` run among them, pass on it. ``frozen`` keeps ports, pins, pin
order and outline. Its placement item counts only start cells that moved
or went: the 92 removed cells, and no moved one. Added cells are not
changes of the start, so the two except names match nothing. The check's
figures at this stage are 364 cells added, 92 removed, 0 resized, 0 moved
and 280 nets rerouted.

The edit now writes its removed cells (``5_eco1_edit_removed.txt``), and
``make update-eco1-frozen`` (``flow/eco1_frozen.py``) writes the frozen
table with them under except, in ``signoff/ashcroft_mdu_eco1_frozen.toml``,
which the ECO configuration includes and holds by ``[[rebuilt]]``. The
edit was run again for it, and with the table the check passes:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 118 s
           note: placement: frozen.except allows 92 changes

``make eco1-frozen-bad`` shows the writer stopping on a list with an
unreadable line. The configuration's goals bound the cells added (380,
the 364 of the edit and room for hold repair after the route), removed
(92), resized (0) and moved (0); nets rerouted is recorded until a
measured route sets its bound.

10. Not done
============

* No detailed route, filler placement, extraction or final stage (fill,
  GDS), because the router's 31 GB did not fit beside a release run on the
  same machine. There is therefore no routed result, and nothing here is
  judged by signoff. Every slack above is at global route, with the touched nets
  estimated, and the clock leaf that the new flops joined is timed on its
  global route.
* No timing at TT.
* The shift mode figures do not cover registers behind clock gates, and
  their differences from sign-off were not traced.
* No views. The sign-off configuration of release 1.2 still needs the
  removed cells under its frozen except list.

The detailed route, the final stage, the views and the sign-off of the
ECO build ran later and are recorded in ``runs/eco1-route``.
