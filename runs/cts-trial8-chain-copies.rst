..
   ==========================================================================
   cts-trial8-chain-copies.rst
   Clock gate copies cut along the scan chains
   ==========================================================================

===========================================
Clock gate copies cut along the scan chains
===========================================

The clock tree stage and global route ran from the placement of this
branch (``3_place.odb``, ``NUM_CORES=4``) with the change below, through the
ORFS targets of the two stages (``do-4_1_cts do-4_cts``, then
``do-5_1_grt`` with 40 ps setup and 2 ps hold margin), since ``make cts``
would redo synthesis in this checkout. The current stage was run again
from the same placement with the flow files of this branch's head
(``do-4_1_cts do-4_cts``, ``NUM_CORES=3``) to sort its hold buffers, and it
gave the figures of ``a3b1dd3`` again (2,430 endpoints at -82.7 ps before
repair, -8.40 ps after). Nothing was routed, and the flow is unchanged.

Change
======

The change starts from the gate copies of
``cts-trial7-gate-clones``:

* A gate's registers are cut into copies of 12 (6 below a nested gate) as
  runs of the scan order, found by following each SI back to the previous
  register's QN, instead of by bisection of their positions. The 73 gates
  became 1,337 (1,264 copies, 479 of them paired with inner gates).
* The copy nets are passed to the tree builder as database nets. Given by
  name to ``set_cts_config -skip_nets``, the SAD lanes' nets, whose names
  hold escaped brackets, were missed in trial 7 and got trees of their own.
* The sensor's gate drives the sensor's clock pin only. It becomes ICGx5
  and sits at the pin, so that it is a tree sink beside the sensor's
  registers.
* Leaves of 20 sinks within 50 um, and the tree builder's wire segments
  characterized to 70 ps of slew at the slow corner
  (``configure_cts_characterization -max_slew 70e-12``).
* After the root moves to the clk port, a BUFx24 at the centre of the
  tree's top buffers takes the root's fan-out. A late gate moves up past
  its leaf buffer only to a driver within 40 um.
* The last buffer of aclk's port chain takes the size (BUFx2 to BUFx24)
  whose latency lands nearest clk's mean.

Hold buffers
============

The following table gives the hold buffers of the tree stage by the
endpoint that each buffer's chain ends on, counted as the ``hold*`` cells
of each ``4_cts.odb`` from the same placement.

.. list-table::
   :header-rows: 1

   * - Endpoint group
     - Stock, ``dd715c0``
     - ``a3b1dd3``
     - Trial 7
     - This trial
   * - Port inputs
     - 1,056
     - 922
     - 1,211
     - 1,038
   * - Register D pins
     - 1,018
     - 910
     - 975
     - 802
   * - Register to register through an inverter
     - 1,984
     - 1,605
     - 873
     - 523
   * - Scan shift between copies of one gate
     - 0
     - 0
     - 1,796
     - 466
   * - Other scan shift
     - 447
     - 428
     - 364
     - 123
   * - SRAM inputs
     - 393
     - 321
     - 196
     - 219
   * - Sensor inputs
     - 0
     - 0
     - 15
     - 5
   * - Other
     - 456
     - 234
     - 345
     - 173
   * - All (cells in the database)
     - 5,354
     - 4,420
     - 5,775
     - 3,349
   * - Reported by ``RSZ-0032``
     - 5,354
     - 2,263
     - 5,775
     - 3,349

With trial 7's clusters, 1,235 shift endpoints had their two registers
under different copies of one gate. Cut along the chain, 378 such
endpoints are left (466 buffers). For 272 of them the capture clock is
within 10 ps of the launch clock at the slow corner, so most of what is
left is the 10 ps hold margin of the repair at copy boundaries.

The stage of ``a3b1dd3`` holds 4,420 hold buffers (``hold14668`` to
``hold19089``, all BUFx2), although its log reports 2,263, the figure in
``cts-trial5-branch-balance``. The three other stages report the count that
their databases hold. The cause of the difference was not found, so every
hold buffer figure of that stage taken from the log is an undercount.

Figures
=======

The following table gives the tree stage (both corners, placement
parasitics) and global route, from the stage logs. The slew rows were taken
in a session with the TT libraries on each stage's parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``a3b1dd3``
     - Trial 7
     - This trial
   * - Hold before repair (tree)
     - -82.7 ps, 2,430 endpoints, -22,678 ps in all
     - -108.3 ps, 2,704 endpoints, -34,169 ps in all
     - -111.6 ps, 1,377 endpoints, -20,511 ps in all
   * - Setup / hold after repair (tree)
     - +1.13 / -8.40 ps
     - +1.93 / -2.71 ps
     - +5.05 / +9.72 ps
   * - Clock pins over 60 ps, typical (tree)
     - 77 (worst 244.9 ps, the sensor)
     - 135 (worst 244.9 ps, the sensor)
     - 99 (worst 154.7 ps, an SRAM)
   * - Setup / hold after repair (global route)
     - +39.9 / +2.11 ps
     - +40.0 / +2.15 ps
     - +39.7 / +1.43 ps
   * - Hold buffers (global route)
     - not recorded
     - 82
     - 29
   * - Overflow, wire length (global route)
     - 0, 770,504 um
     - 0, 789,281 um
     - 0, 790,282 um
   * - Clock pins over 60 ps, typical (global route)
     - not taken
     - 373
     - 223 (worst 153.6 ps)

The following table gives the clocks at global route (slow corner,
global-route parasitics), from the clock insertion section of
``flow/final_targets.tcl`` and the count of trial 7 of the registers on the
paths of the ports ``ref_``, ``cur_``, ``col_``, ``res_`` and ``s_axi_``
(468 registers), each against its clock's mean.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 7
     - This trial
   * - ``clk`` insertion
     - 278.3 to 425.1 ps, mean 360.8
     - 279.6 to 433.8 ps, mean 359.4
   * - ``clk`` ungated registers, mean
     - 337.1 ps
     - 346.9 ps
   * - ``aclk`` insertion
     - mean 338.3 ps, 22.5 ps before clk
     - mean 348.5 ps, 10.9 ps before clk
   * - ``sensor_clk`` registers, sensor pin
     - mean 121.1 ps, pin 260.4 ps
     - mean 190.4 ps, pin 218.6 ps
   * - Port registers from their mean
     - -35.6 to +27.7 ps, none over 47.05 ps
     - -19.3 to +63.1 ps, 111 over

.. code-block:: text

   TARGET INFO clock_clk                7648 pins, insertion 279.6 to 433.8 ps (mean 359.4), spread 154.2 ps
   TARGET INFO clock_aclk               173 pins, insertion 327.6 to 371.5 ps (mean 348.5), spread 43.9 ps
   TARGET INFO clock_sensor_clk         27 pins, insertion 171.7 to 218.6 ps (mean 191.4), spread 46.9 ps
   PORTS all: 468 registers, worst +63.1 ps (u_ctu_buffer.in_data\[48\]$_DFF_P_), 111 over 47.05 ps

Cause
=====

The chain-order cut removes the cause of trial 7's extra hold buffers, and
the stage holds fewer than any other from this placement, but the stage is
not kept. Its port registers miss the 47.05 ps window, and it has more
clock pins over 60 ps at the typical corner than the stage of ``a3b1dd3``.

* Ten copies of ``u_ctu_buffer`` and ``u_window_loader`` land 54 to 63 ps
  after clk's mean, about 50 ps after most copies of their gates, and
  the worst port register (``u_ctu_buffer.in_data[48]``, +63.1 ps) is
  under one of them. The copies traced sit on ``clkbuf_leaf_3_clk`` and
  ``clkbuf_leaf_4_clk``, which hang from a level-3 buffer through two
  long-wire buffers (BUFx16f) of the tree builder's repair that the builder
  did not balance. The branch step moves a late gate only to a driver
  within 40 um, which none of them had.
* At global route the worst slews are on a long-wire buffer of the tree
  (154 ps, ``net15048``), on ICGx5 copies of 13 registers of
  ``u_bank_select`` (88 to 116 ps), on a level-3 leaf net (113 ps) and on
  the SRAM spurs (75 to 96 ps). At the tree, the west SRAM tier's pin
  buffer (155 ps) is the worst in both stages.
* clk's latency is no lower than in trial 7. The ungated registers went
  from 337 to 347 ps, and the branch step put 223 delay buffers in front of
  early branches, 90 of them in front of ungated leaf nets. The root's long
  wire took a BUFx12f before the trunk buffer.
* The sensor's clock pin now lands 28 ps after the mean of its registers
  (139 ps in trial 7), behind its own gate. Hold at
  ``u_thermal_sensor/mode[2]`` closes at +25.6 ps after global route, and
  the sensor is no longer the worst hold endpoint before repair. The
  sensor_clk tree, which now reaches the sensor, puts the registers 69 ps
  later than in trial 7.
* aclk lands 2.8 ps before clk at the tree (BUFx24 stays the best last
  buffer) and 10.9 ps before clk at global route, so routing still moves the
  two trees about 8 ps apart.

Open
====

The flow change is kept outside the repository as
``cts-trial8-flow.patch`` with ``cts_clone_gates.tcl``, in the trial folder
beside the build folders. Still to be tried: leaves balanced against the
tree builder's long-wire buffers (or those buffers removed by a shorter
distance between buffers), a delay step finer than one BUFx24 in front of a
gate, and an aclk target that allows for the drift at
global route. The 2,263 of ``cts-trial5-branch-balance`` is corrected there to the
4,420 cells of its database. The ``a3b1dd3`` stage was not taken to global route here,
the slew at global route was measured for this trial only, and the stage
was not timed by the sign-off run.
