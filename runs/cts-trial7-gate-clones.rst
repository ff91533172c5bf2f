..
   ==========================================================================
   cts-trial7-gate-clones.rst
   Clock gates copied at their register clusters before the tree
   ==========================================================================

=============================================================
Clock gates copied at their register clusters before the tree
=============================================================

The clock tree stage and global route ran from the placement of this
branch (``3_place.odb``, ``NUM_CORES=4``) with the change below. Both ran
through the ORFS targets of the two stages (``do-4_1_cts do-4_cts``, then
``do-5_1_grt`` with 40 ps setup and 2 ps hold margin), since this branch's
stage hashes include the checkout's path and ``make cts`` started to redo
synthesis. The stock figures come from the stock stage of ``dd715c0`` in the
same build folder, measured with the same scripts, and from the stage of
``a3b1dd3`` as ``cts-trial5-branch-balance`` records it. Nothing was routed,
and the flow is unchanged.

Change
======

* Before the tree, each clock gate is copied once per cluster of its
  registers (16 registers by recursive bisection of their positions, 8
  below a nested gate). A copy (``<gate>_clone_<n>``, ICGx5) takes the
  original's ENA, SE and CLK nets, sits at its cluster's centre and drives
  its registers on ``<gate's net>_clone_<n>`` without buffers. These nets
  are kept out of the tree builder (``set_cts_config -skip_nets``). Every
  copy of an inner gate gets a copy of its parent gate beside it, so that a
  nested register sees two gates in series, both at the leaf level.
* The copies are legalized and the enable nets repaired before the tree
  (369 buffers on 139 nets). The 73 gates became 1,015 (942 copies, 362 of
  them paired with inner gates).
* The tree is built with ``-no_insertion_delay -dont_use_dummy_load``,
  leaves of 24 sinks within 60 um and buffers 100 um apart. Left to choose,
  the tree builder made 116 leaves of 30 sinks and six or seven levels, and
  the leaves were 360 ps from the port.
* After the tree the root buffer moves to the clk port and the placement's
  wire buffer on the port net goes, which takes the root's input arrival
  from over 100 ps to 8.2 ps. Each leaf-level branch (a gate, or the ungated
  registers of a leaf net) more than 12 ps early gets a BUFx24, and a late
  gate moves its clock input up past its leaf buffer, three gates to a net
  at most. The SRAM tiers and aclk's port chain are as before.

In scratch sessions, a first form of the branch step that took each
round's mean as its target ran away (924 delay buffers), and a form without
the limit of three put 116 gates on one level-2 net, whose slew reached 484
ps.

Each register's gating was compared before and after the stage. For every
clock pin of a register or SRAM, the gates between it and its clock port
were listed, each by the source of its ENA and SE through buffers. All 7,848
pins have the same list in ``3_place.odb`` and ``4_cts.odb``, and one copy
with its ENA moved to another gate's enable gave 15 pins that differ. All
1,015 gate output nets are of type CLOCK, and global route counts them among
its 2,117 clock nets (``GRT-0019``, 1,014 with the stock stage).

Figures
=======

The following table gives the tree stage (both corners, placement
parasitics) and global route, from the stage logs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock, ``dd715c0``
     - Stock, ``a3b1dd3``
     - Gate copies
   * - Hold before repair (tree)
     - -87.9 ps, 2,909 endpoints, -37,510 ps in all
     - -82.7 ps, 2,430 endpoints, -22,678 ps in all
     - -108.3 ps, 2,704 endpoints, -34,169 ps in all
   * - Setup / hold after repair (tree)
     - +0.11 / -6.10 ps
     - +1.13 / -8.40 ps
     - +1.93 / -2.71 ps
   * - Hold buffers (tree)
     - 5,354
     - 4,420 (2,263 in its log, see ``cts-trial8-chain-copies``)
     - 5,775
   * - Setup / hold after repair (global route)
     - +40.1 / +2.06 ps
     - +39.9 / +2.11 ps
     - +40.0 / +2.15 ps
   * - Hold buffers (global route)
     - 83
     - not recorded
     - 82
   * - Overflow, wire length (global route)
     - 0, 773,248 um
     - 0, 770,504 um
     - 0, 789,281 um
   * - Cell area (global route)
     - 8,207.8 um2
     - not recorded
     - 8,581.7 um2

The following table gives the clocks at global route (slow corner,
global-route parasitics), from the clock insertion section of
``flow/final_targets.tcl`` and a count of the registers on the paths of the
ports ``ref_``, ``cur_``, ``col_``, ``res_`` and ``s_axi_`` (468 registers,
against the 404 that sign-off counts), each against its clock's mean.
Clock slew at the typical corner was taken in a session with the TT
libraries on the same parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock, ``dd715c0``
     - Gate copies
   * - ``clk`` insertion
     - 525.5 to 637.2 ps, mean 584.7
     - 278.3 to 425.1 ps, mean 360.8
   * - ``clk`` registers only
     - not taken
     - 310.2 to 425.1 ps, ungated mean 337.1
   * - ``clk`` branch furthest from the mean
     - ``u_window_loader``, 129 registers, -52.9 ps
     - a ``lane[3]`` pair, 8 registers, +64.2 ps
   * - ``aclk`` insertion
     - 552.3 to 574.0 ps, mean 562.9 (15 port buffers)
     - 317.8 to 360.8 ps, mean 338.3 (8 port buffers)
   * - ``sensor_clk`` insertion
     - 268.0 to 295.7 ps, mean 286.7
     - 104.7 to 260.4 ps, mean 126.2
   * - Port registers from their mean
     - -54.0 to +38.4 ps, 129 over 47.05 ps
     - -35.6 to +27.7 ps, none over
   * - Clock pins over 60 ps of slew, typical
     - 143 (worst 201.5 ps, the sensor)
     - 373 (worst 201.1 ps, the sensor)

.. code-block:: text

   TARGET INFO clock_clk                7648 pins, insertion 278.3 to 425.1 ps (mean 360.8), spread 146.8 ps
   TARGET INFO clock_aclk               173 pins, insertion 317.8 to 360.8 ps (mean 338.3), spread 43.0 ps
   TARGET INFO clock_sensor_clk         27 pins, insertion 104.7 to 260.4 ps (mean 126.2), spread 155.7 ps

Cause
=====

The copies cut clk's latency by 224 ps and put every port register within
36 ps of its clock's mean, but the stage is not kept. Against the stage of
``a3b1dd3`` it takes 3,512 more hold buffers and 2.4% more wire, it has
374 um2 more cells than the stock stage of ``dd715c0``, and it misses aims
of its own:

* The ungated registers still arrive at 337 ps on average, through three
  levels of BUFx24 over 100 um segments and leaves of 24 clock pins, most
  of them gates (2.1 fF each, against 0.46 fF for a register). With one
  gate or two behind the leaves, clk's mean is 361 ps, not 300.
* aclk lies 22.5 ps before clk at global route (12.3 ps at the tree). Its
  chain stops within half a BUFx24 step at the tree, and routing moved
  the two trees apart.
* Without the insertion delay, the sensor's clock pin (behind an ICGx1 and
  a long wire) lands 139 ps after the mean of its registers. The worst
  hold endpoint of the tree's repair was ``u_thermal_sensor/mode[2]``
  (-108.3 ps), and it stayed the worst through most of the repair.
* Slew at the typical corner is over 60 ps on 373 clock pins: the level-2
  nets and the long-wire buffers that ``repair_clock_nets`` put behind the
  moved root (132 to 167 ps), and ICGx5 copies driving 16 registers (95 to
  106 ps).

The hold figure was not broken down by endpoint. The copies of one gate
sit on different leaves, each branch with an offset of its own, and the
scan chains are stitched within each gate, so shift paths between
neighbouring copies are a likely share of it.

Cells
=====

``ICG*`` stays in ``DONT_USE``. The copies are made by the script as
ICGx5, which drives 23 fF in 46 ps with 60 ps of slew at the slow corner
(ICGx1 and ICGx2 take 71 to 74 ps and 136 ps), and the resizer has no other
clock gate to swap them for. ICGx2 to ICGx5 could leave ``DONT_USE`` (not
``DONT_USE_SYNTH``) so that the resizer may size the copies, but the change
enters every stage's hash and redoes the build from synthesis, so it was
not tried.

Open
====

To be tried before the copies are taken up: the sensor gate sized and
placed at the sensor's clock pin, a last aclk step of a smaller buffer,
leaves limited by load rather than by count, and copies of 12 registers.
The hold repair's endpoints were not sorted by kind, and the stage was not
routed or timed by the sign-off run. The stage hashes of this branch
include the checkout's path, so ``make cts`` in another checkout redoes
every stage.
