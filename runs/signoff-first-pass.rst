..
   ==========================================================================
   signoff-first-pass.rst
   First routed pass and whole sign-off runs
   ==========================================================================

=========================================
First routed pass and whole sign-off runs
=========================================

The flow ran from the placement of ``runs/cts-trial3-sram-hang`` (chains
stitched by clock gate, commit ``09d6694``) through the clock tree, global
and detailed route, the ECO stage and the final stage to GDS, with
``NUM_CORES=8``. The database carries the grid of commit ``e53a8c8``, that
is without the bottom-row via stacks that commit ``df5aef4`` adds; every
other script is that of ``df5aef4``. ``signoff run
signoff/ashcroft_mdu.toml --record`` then ran every group, modes ``func``
and ``shift``, at every corner, in 16 minutes.

Flow figures
============

The following table gives the figures of each stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Clock tree
     - aclk balanced by 15 buffers (553.4 against 547.7 ps mean latency);
       after repair setup -0.12 ps, hold -7.2 ps, 3,545 hold buffers
   * - Global route
     - no overflow on any layer, 18.4% of the resources used; after repair
       setup +0.06 ps, hold +2.04 ps, 46 more hold buffers (67 s)
   * - Detailed route
     - 17,686 violations after the first pass, 0 after the eighth;
       670,392 um of wire; 53.6 minutes, 31 GB
   * - Final
     - 54.8% utilization (7,980 um2 of cells, 26,218 um2 of macros),
       112,830 fill cells, 1,015 clock buffers

Two sign-off runs
=================

The first run read a routed database that the ECO stage had written after
extracting its wires, which drops the router's patches:

.. code-block:: text

   FAIL  drc          2 of 9 items passed
           fail rule/V1.M2.EN.2: 28458 of 'enclosure of V1 by M2 on one side : 5nm'
   FAIL  routing      3 of 20 items passed
           fail rules/Min_Area/M2: 22992 in .../routing/violations.txt

The ECO stage now writes the database before it extracts. The second run,
on the same routing with its patches, is the first whole run of record:

.. code-block:: text

   SIGNOFF FAIL ashcroft_mdu (not signed off): 22 passed; failed: grid,
   routing, ir, lvs, slack, clocks, electrical; not applicable: frozen,
   antenna, levels, faults, record

Passed: lock, rebuilt, placement, size, structure, design, crossings,
equiv, rtl, bench, coverage, mutants, gatesim, parasitics, corners, macros,
constrained, exceptions, sdc, power (195.6 mW), drc and goals.

Misses
======

Each miss below stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - setup -19.4 ps at SS (22 endpoints in the SAD lanes); hold -17.7 ps
       at SS on ``scan_in[10]``, -10.9 ps at FF (48 endpoints)
     - no repair after routing
   * - electrical
     - 176 pins over the 320 ps slew limit at SS (worst 425 ps); 11 scan
       ports without a port buffer
     - no slew repair after routing; the scan stitching joins ports to
       flops directly
   * - grid, lvs opens, ir VSS
     - 198 VSS pins of the bottom row cut off; VSS not analysed
     - no via stacks on the bottom rail (fixed in the grid script since)
   * - routing shorts, lvs shorts
     - VSS to ``aclk``, ``s_axi_awaddr[4]`` and ``col_data[59]`` on M5 at
       the die edge
     - the pin placer put three M5 pins on VSS strap tracks
   * - clocks
     - ``clk`` port registers up to 63.6 ps from the mean at SS (limit
       47.05 ps), 105 of 404
     - the ``clk`` tree spreads 155 ps between its gated branches
   * - ir
     - VDD 3.55% (limit 3%) at the corner of the east SRAM tier
     - the grid over the macro tiers
   * - sensor supply (project script)
     - VDD 2.07% at the sensor pin (limit 1%)
     - the sensor's own branches do not yet hold it apart

The project's own scripts on the final database all ran: the floorplan and
scan check passed every item (its routing-layer item, seen to fail with
``MAX_ROUTING_LAYER=M6``), the scan shift run passed through all 16 chains
and failed with one chain length wrong, the four-state run passed and
failed without reset, the targets script gave SLVT 7.4% of 56,080 cells,
starting utilization 53.02%, final utilization 54.79%, and clock insertion
of 476 to 631 ps (``clk``), 558 to 585 ps (``aclk``) and 229 to 277 ps
(``sensor_clk``). The targets script fails when the floorplan's size report
is missing, and the sensor supply script fails when an IR voltage file is
missing, as it did for VSS here.

Second pass
===========

A second routed pass ran the committed scripts of commit ``df5aef4``
(with the bottom-rail via stacks) from the floorplan in another build
folder, after two attempts had been stopped by the kernel's out-of-memory
killer: their detailed route (25 to 29 GB) had run beside a sign-off run.
Placement, clock tree and global route repeated the first pass's figures
(3,545 hold buffers after the tree, no overflow); the repair after global
route added 147 hold buffers. Detailed routing ended after 64 passes with
one violation, in 67 minutes. That build became the flow's result, and a
second whole sign-off run followed:

.. code-block:: text

   SIGNOFF FAIL ashcroft_mdu (not signed off): 22 passed; failed: grid,
   ir, lvs; open: routing, slack, clocks, electrical

Each of the three failures was a pending row of the first run under which
nothing failed any longer (VSS in one piece, no open, VSS analysed). With
those rows removed, every remaining miss is listed. The figures change as
follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Setup, SS
     - -19.4 ps, 22 endpoints
     - -42.4 ps, 40 endpoints
   * - Hold, SS and FF
     - -17.7 ps, -10.9 ps (48 endpoints)
     - -16.9 ps, -10.2 ps (17 endpoints)
   * - Slew over 320 ps, SS
     - 176 pins, worst 425 ps
     - 90 pins, worst 549 ps
   * - Port register skew, SS
     - 63.6 ps, 105 of 404
     - 66.2 ps, 59 of 404
   * - VDD drop, VSS rise
     - 3.55%, not analysed
     - 3.55%, 2.80%
   * - Sensor pins (project script)
     - VDD 2.07%, VSS not analysed
     - VDD 2.07%, VSS 1.15%
   * - VSS connected, LVS opens
     - 198 pins cut off, VSS open
     - pass

The project's scripts passed again on this database (targets: SLVT 7.4%
of 56,158 cells, final utilization 54.80%, ``clk`` insertion 475 to 625 ps;
floorplan and scan check, scan shift and four-state runs), and the sensor
supply script failed with the figures above. ``runs/signoff.csv`` holds
this run's figures.
