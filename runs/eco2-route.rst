..
   ==========================================================================
   eco2-route.rst
   ECO 2 edit, route, final stage and sign-off
   ==========================================================================

===========================================
ECO 2 edit, route, final stage and sign-off
===========================================

This run builds release 1.3: ECO 2 (``runs/eco2-function``) on the routed
database of release 1.2. The build folder was empty at its start, so every
stage was made here, at 8 threads, in the working checkout: release 1.1's
stages through its timing ECO (``make eco``, the scripts of ``758716c``),
ECO 1's edit, route and repair, and ECO 2 with the scripts of
``3159036``. The sign-off is in section 6.

1 Release 1.2 rebuilt
=====================

ECO 1's stages repeated ``runs/eco1-route``: the edit added 353 cells and
removed 92, 11 hold buffers were placed, the route rerouted 43 kept nets
and left 0 violations, and the repaired database timed at +7.688 ps setup
at SS, as in release 1.2. Its final database, built with ``make
eco1-final``, gives an SLVT share of 8.9% of 57,894 cells
(``make eco1-targets``). ECO 2 starts from ``eco1/5_eco1_repair.odb``,
which release 1.2's final stage copies to ``5_route.odb``.

2 Change list and edit
======================

``make eco2-extract`` compares release 1.3's synthesized netlist with
release 1.1's, whose cell names release 1.2's database still carries
outside ECO 1's cones. The registers and the sensor input of the change
are listed in ``eco/eco2_registers.txt``:

.. code-block:: text

   registers:                7829 in release 1.1, 7842 in release 1.3
   registers of the RTL change: 1 new, 11 changed, 0 not found changed; macro inputs: 1
   structural differences outside the RTL change, not edited: 6323 registers
   cells to add:      41 logic cells and 1 flops
   cells to remove:   31 of 67 in the old cones

The 6,323 other registers differ in structure only (ECO 1's 12 registers
among them), as resynthesis restructures and reflavors their cones, and
the sign-off equivalence check covers them. ``make eco2-extract-bad`` ran
the comparison on release 1.2's netlist, where no register of ECO 2 has
changed, and it failed as it should. The edit session (``make
eco2-global-route``):

.. code-block:: text

   Change list: 42 cells to add (1 flops), 31 to remove, 11 registers with a new cone
   Clock leaf clknet_1_1__leaf_sensor_clk_regs (clkbuf_1_1__f_sensor_clk_regs): 8 flops before, 9 after
   Cells removed: 30, 26 of them on the change list
   Scan chain 15: 24 flops before, 25 after, new flops after u_sensor_interface.converting$_SDFFE_PP0P_ and ahead of u_sensor_interface.request_seen$_DFF_P_
   Nets touched: 119, wires destroyed on 47
   Signal nets without wires or guides: 0

Five cells on the list were not in the database (buffers that the flow had
removed), and four buffers of the old cones that the list did not name went
with them. The edit reconnects the sensor's ``start`` pin to the new cone as
it does a register's D pin. With a change list naming a missing instance
the session stops with FLW-1008, and with a neighbour flop that matches
none with FLW-1009; both were run once and stopped so.

3 Hold repair and timing at global route
========================================

The sensor's ``start`` pin needs 100 ps hold, and the path from
``sensor_up`` through the new cone came out short:

.. code-block:: text

   Global route                   fast  hold   -46.133 ps (2 failing)  u_sensor_interface.sensor_up$_DFF_P_/QN -> u_thermal_sensor/start
       -46.133 ps  u_thermal_sensor/start: 5 x BUFx2_ASAP7_75t_R on u_thermal_sensor/start (SS setup 4560.3 ps left at most)
        -2.018 ps  u_merge_builder.stage_valid[0]$_DFFE_PP_/D: 1 x BUFx2_ASAP7_75t_R on u_merge_builder.stage_valid[0]$_DFFE_PP_/D (SS setup 692.5 ps left at most)
   Hold round 1, 6 buffers        fast  hold     2.585 ps (0 failing)  u_ctu_buffer.in_data[104]$_DFF_P_/QN -> ctu_buffer[0].u_sram.u_macro/wd_in[104]

``make eco2-timing`` then timed the edit at SS and FF in the flow's
constraints and both sign-off modes. In mode ``func`` at SS the worst setup
stayed +7.688 ps, the worst path into the edited registers had +484.6 ps
(``loop_count[0]`` into ``merge_loop_cycles[7]``), and no endpoint failed
setup or hold in any mode. On the edited database the scan shift run passed
with chain 15 at 25 flops (``make eco2-scan-sim``; ``make
eco2-scan-length-bad`` failed on a chain one flop short, as it should), and
the four-state reset run passed, its run without reset failing
(``make eco2-xcheck``).

4 Detailed route
================

``make eco2-route NUM_CORES=8`` took 17 min 15 s at a peak of 28.8 GB, with
194, 9, 7 and 0 violations after its four passes (the router's count at
the end of each pass; the first pass's progress line read 166 before that
count):

.. code-block:: text

   Signal nets without wires: 95, 0 of them without guides
   Kept nets whose non-default rule is lifted for the route: 216
   Signal nets without wires after the route: 0
   ECO nets routed: 88 of 95
   Kept nets rerouted: 11
   Violations left by the route: 0

The session matched the ECO's nets by name with the escapes of bus bits,
while its wire lists are read back without them, so seven ECO nets
(``merge_loop_cycles[0]`` to ``[6]``) were counted as kept nets. Read from
the session's wire lists with the names compared without escapes, all 95
ECO nets were routed and 4 kept nets were rerouted (``_13479_``,
``_13495_``, ``net14509`` and ``net14538``). ``flow/eco1_route.tcl`` now
compares the names so; the database is the same either way. A first run of
the route was lost after its last pass, in a step that put release 1.2's
fillers back under their own names: it stopped with a Tcl error that a
run of the step alone on the same database did not repeat. The step was
dropped rather than traced, since the fill of the flow's own
``filler_placement`` already repeats release 1.2's fillers outside the
ECO's cells (ECO 1's route left 112,365 of release 1.1's 112,816 fillers
unchanged in name, master and place), and the frozen check does not count
fillers.

5 Setup repair and final stage
==============================

``make eco2-repair`` extracted the routed database and timed it: no path
under the 10 ps margin runs through a new cell, so no flavor was swapped.

.. code-block:: text

   Timed                    func  slow  setup     7.669 ps (0 failing)  u_window_loader.in_data[47]$_DFF_P_/QN -> ref_field[2].ref_bank[3].u_sram.u_macro/wd_in[47]
   Timed                    func  fast  hold      2.584 ps (0 failing)  u_ctu_buffer.in_data[104]$_DFF_P_/QN -> ctu_buffer[0].u_sram.u_macro/wd_in[104]
   Timed                    shift slow  setup   227.158 ps (0 failing)  rst_n -> u_sensor_interface.interval_due$_SDFF_PP0_/D
   Timed                    shift fast  hold      3.594 ps (0 failing)  u_registers.commit_taken$_SDFFE_PP0P_/QN -> u_registers.commit$_SDFFE_PP0P_/D

``make eco2-final`` ran the flow's fill, report and GDS steps, ``make
update-eco2-frozen`` wrote the frozen list of the 30 removed cells, and
``make eco2-views`` wrote the views three times with equal results (19
views compared in each repeat). The LEF and the macro power file equal
release 1.2's. The constraints name other reference registers, and the
Liberty models differ in their values by small amounts.

6 Sign-off
==========

The first run of ``signoff run signoff/ashcroft_mdu_eco2.toml`` passed 30
checks and failed ``record``, because ``runs/signoff.csv`` had no row for
the configuration. A run with ``--record`` wrote the row, and a third run
compared with it:

.. code-block:: text

   signoff run signoff/ashcroft_mdu_eco2.toml
   PASS  rebuilt      12 of 12 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 171 s
   PASS  equiv        6 of 6 items passed, 178 s
   PASS  lvs          7 of 7 items passed, 365 s
   PASS  routing      5 of 5 items passed, 625 s
   PASS  ir           2 of 2 items passed, 808 s
   PASS  drc          3 of 3 items passed, 812 s
   PASS  mutants      2 of 2 items passed, 856 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ashcroft_mdu_eco2: 31 passed; not applicable: antenna, levels, faults

It took about 14 min 30 s, and the run with ``--record`` before it gave
``SIGNOFF PASS ashcroft_mdu_eco2: 30 passed; not applicable: antenna,
levels, faults, record``. The other 21 checks passed as well, among them
``slack`` (42 of 42 items), ``clocks`` (22 of 22) and ``gatesim`` (24 of
24).

``signoff run signoff/ashcroft_mdu_eco2.toml --release`` on the same build
then gave ``SIGNOFF PASS ashcroft_mdu_eco2: 31 passed; not applicable:
antenna, levels, faults`` in 14 min 13 s at a peak of 14.1 GB.

The frozen check kept ports, pins, pin order, outline and placement
against release 1.2's routed database, with the 30 removed cells listed,
and the goals measured 48 cells added, 30 removed, none resized or moved,
and 129 nets rerouted, against a bound of 136 set from this route.

7 Project checks
================

On the final database: ``make eco2-targets`` (SLVT 8.9% of 57,912 cells,
starting utilization 53.03%, floorplan and scan check passed with 7,842
scan flops on 16 chains), ``make eco2-scan-sim-final`` (SCAN PASS, chain 15
25 flops and inverted, and the run with chain 3 one flop short failed on
chain 3 alone), ``make eco2-xcheck-final`` (XCHECK PASS, and the run without
reset failed), ``make eco2-sensor-ir`` (0.478% and 0.335% of 0.7 V at the sensor pins) and ``make
eco2-ndr-spacing``. The last counts the ECO's wires beside kept clock wires
within the tree's double spacing:

.. code-block:: text

   Pairs within the rule's spacing: 13, 10 ECO nets beside 9 ruled nets, 2.02 um side by side

The nine ruled nets include the ``sensor_clk`` port net and root, and the
``aclk`` register root.

8 Figures
=========

The following table compares release 1.3 with release 1.2
(``runs/release-1.2``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup SS, hold FF (ps)
     - +7.688, +2.585
     - +7.669, +2.584
   * - Shift setup SS (ps)
     - +242.3
     - +227.2
   * - Port window SS, TT, FF (ps)
     - 42.8, 43.3, 44.3
     - 42.8, 43.2, 44.3
   * - Worst slew, clock slew (ps)
     - 314.5, 52.6
     - 314.5, 53.8
   * - IR drop VDD, VSS
     - 2.71%, 2.28%
     - 2.71%, 2.28%
   * - Cells, scan flops
     - 57,894, 7,841
     - 57,912, 7,842
   * - Chain 15
     - 24 flops, not inverted
     - 25 flops, inverted
   * - Power, bench workload
     - 195.7 mW
     - 195.7 mW
   * - ECO route
     - 21 min, 43 kept nets rerouted
     - 17 min, 4 kept nets rerouted

9 Not done
==========

* A clean-checkout ``make signoff`` of release 1.3 was not run.
* ECO 2's 13 wire pairs inside the clock tree's double spacing were not
  bounded for coupling, as ECO 1's were, and noise was not analysed.
* The cause of the lost first route's Tcl error was not found.
* The shift setup's fall from +242.3 ps to +227.2 ps at SS was not traced
  in this run; ``runs/eco2-shift-trace`` traced it later.
