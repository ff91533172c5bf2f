..
   ==========================================================================
   integration.rst
   Integration notes of Ashcroft-MDU for the chip
   ==========================================================================

==============================
Ashcroft-MDU integration notes
==============================

1 Design
========

Ashcroft-MDU is the integer-pel motion decision unit of a field-coded 1080i
HEVC encoder. The chip takes it as one flat ASAP7 hard block with 19 SRAM
macros and an embedded thermal sensor. It runs its datapath on ``clk`` at
941 ps and its AXI4-Lite slave on ``aclk`` at 1,882 ps, both from one
source, and the sensor on an asynchronous 20 ns ``sensor_clk``. Its signals
use M1 to M7, and its supply pins are VDD and VSS straps on M9, which the
chip's bumps feed from above.

The block is not signed off. The whole sign-off run from a clean checkout
(``runs/signoff-clean-b13b945``) ended with SIGNOFF FAIL, and each of its
open misses stands in ``signoff/pending``. Every measured figure below
names the run that made it. The ports, streams and registers are given in
the interface document, and the function, floorplan and timing in the
specification.

2 Outline and layers
====================

The die adds one row (0.27 um) above and below the core and 0.108 um on
either side, so that the rails of the outermost rows and the cells' own
rails stay inside the outline, on which chip assembly abuts blocks. The
following table gives the current outline, from ``make floorplan`` of
commit ``17e9e46`` (``runs/ir-bump-lattice``).

============== ===================================== ==========
Figure         Value                                 Unit
============== ===================================== ==========
Die            315.360 x 198.720, origin at (0, 0)   um
Core           (0.108, 0.270) to (315.252, 198.450)  um
Die area       62,668.3                              um2
Core area      62,455.2                              um2
Utilization    52.99                                 %
Aspect         1.587
============== ===================================== ==========

The routed database of ``runs/signoff-clean-b13b945``, and with it the
hand-off views of section 10, still has the earlier outline of
317.520 x 196.560 um with the core on the die. No routed pass of the
current outline has been made.

The SRAMs stand upright in a south and a north tier in the west and east
zones, at the core edges, on the first M4 track grid point inside the core
(0.144 um from the west and east die edges, 0.288 um from the south and
north ones).
The thermal sensor's centre lies at 40% of the die width and 55% of its
height. The layers are used as follows.

========= ================================================================
Layers    Use
========= ================================================================
M1, M2    Standard cell rails and signals
M3 to M7  Signals, and supply straps on M5, M6 and M7
M4, M5    Signal pins at the edges (section 3)
M8        Supply straps, 2 um wide, no signals
M9        Supply straps and the block's VDD and VSS pins, 2 um wide
========= ================================================================

3 Pins
======

The pins of an interface share one edge, and each group lies in the widest
span of its edge that no macro within 1 um of the edge takes. The west and
east groups therefore lie between the SRAM tiers, in the channels of the
specification, section 7.2. Pins keep off every supply strap of their layer
that ends within 1 um of the edge, with one pin spacing either side. The
following table gives the pins per edge.

======= ================================================== ===== =====
Edge    Ports                                              Pins  Layer
======= ================================================== ===== =====
West    ``ref_*``, ``cur_*``                               262   M4
East    ``res_*``                                          66    M4
North   ``col_*``, ``thermal_alert``                       68    M5
South   ``s_axi_*``, ``clk``, ``aclk``, ``sensor_clk``,    151   M5
        ``rst_n``, ``aresetn``, ``scan_en``,
        ``scan_in``, ``scan_out``, ``test_mode``
Total                                                      547
======= ================================================== ===== =====

The counts follow from the port widths of the interface document,
section 1. The floorplan check found all 547 signal pins on the side of
their interface on the placed database of the current outline
(``runs/ir-bump-lattice``), and the abstract of ``runs/views-first`` holds
328 pins on M4 and 219 on M5. Pin coordinates come from the placer and are
read from the abstract of the closing run.

4 Clocks
========

4.1 Clock relation
------------------

The clocks are listed below.

============== ========= ================================================
Clock          Period    Relation
============== ========= ================================================
``clk``        941 ps    Master
``aclk``       1,882 ps  From the source of ``clk``, rising with every
                         other rising edge of ``clk``
``sensor_clk`` 20 ns     Asynchronous to both
============== ========= ================================================

The chip must deliver ``clk`` and ``aclk`` to the block's ports from one
source with at most 10 ps of arrival difference. Paths between the two
clocks are timed as synchronous paths, and the constraints add the 10 ps
to their uncertainty, which gives 38 ps for setup and 18 ps for hold
against 28 ps and 8 ps on every other path. The crossings between
``sensor_clk`` and ``clk`` go through two-flop synchronizers and need
nothing of the chip.

4.2 Clock insertion
-------------------

Each clock has its own tree inside the block. The clock tree stage buffers
the ``aclk`` port until the mean ``aclk`` latency at the registers reaches
that of ``clk``, so that the two clocks still meet at the registers. The
following table gives the insertion delays from the ports to the
registers.

============== =========================== ===============================
Clock          Insertion                   Run
============== =========================== ===============================
``clk``        470 to 605 ps, mean 529 ps  ``runs/signoff-clean-b13b945``
``aclk``       558 to 585 ps               ``runs/signoff-first-pass``,
                                           first pass
``sensor_clk`` 229 to 277 ps               ``runs/signoff-first-pass``,
                                           first pass
============== =========================== ===============================

The port budgets of section 6 count from the mean clock arrival at the
port registers. In ``runs/signoff-clean-b13b945`` the ``clk`` port
registers lay up to 60.1 ps from that mean at SS, 15 of 404 over the
47.05 ps limit, which is an open miss. The later clock stage, with the
SRAMs on the register tree and the clock gates' branches balanced, brings
this to 17.7 ps at global route (``runs/cts-trial5-branch-balance``),
which has not been routed yet.

5 Resets
========

Each reset is asserted asynchronously at its domain's reset synchronizer
and released through two further plain flops, so the logic leaves reset on
a clock edge. The following table gives what each reset covers.

============ ============================ =================================
Reset        Clears                       Synchronized in
============ ============================ =================================
``rst_n``    ``clk`` domain and the       ``clk`` and ``sensor_clk``. The
             sensor interface             ``clk`` domain leaves reset once
                                          the ``sensor_clk`` side's release
                                          has been synchronized back
``aresetn``  ``aclk`` domain              ``aclk``
============ ============================ =================================

The chip runs all three clocks, asserts both resets and releases them. The
two releases may come in either order, since each reset acts on its own
domain only. ``sensor_clk`` must run while ``rst_n`` is released,
otherwise the ``clk`` domain stays in reset. Every ``s_axi_*ready`` output
stays low until both releases have been seen, and the stream ready outputs
and ``res_valid`` stay low until the release of ``rst_n`` has reached both
halves of the sensor interface. ``rst_n`` or ``aresetn`` alone may be
asserted later, with the effects given in the interface document,
section 5.3.

The reset ports need no timing relation to the clocks. Inside the block
the path from ``rst_n`` is bounded at 941 ps and that from ``aresetn`` at
1,882 ps, without hold or removal checks. In the four-state run of the
placed netlist (``runs/xcheck-placed``) both resets were held low for 40
``clk`` cycles with all clocks running (``clk`` at 10 ns), and every
control output was known from cycle 10 of the reset.

6 Port budgets
==============

The external delays below are the chip's share of each path. They count
from the mean clock arrival at the block's port registers, and the minimum
external delay is 0 ps on every interface. The block is timed with inputs
driven by a BUFx2_ASAP7_75t_L and outputs loaded with 5 fF. The following
table gives the budgets of the functional mode with the sign-off figure of
``runs/signoff-clean-b13b945``. That run timed every port, but its record
keeps the worst setup and hold paths only, so an interface without a
figure has none recorded. The last column gives the worst setup slack per
interface at global route, from ``runs/place-port-registers``, before
routing and sign-off.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay, max / min (ps)
     - Output delay, max / min (ps)
     - Sign-off (``runs/signoff-clean-b13b945``)
     - Setup at global route, in / out (ps)
   * - ``ref_*``
     - ``clk``
     - 420 / 0
     - 420 / 0
     - hold -2.6 ps at SS, ``ref_valid`` into ``u_window_loader.in_valid``
       (open)
     - +113.5 / +209.4
   * - ``cur_*``
     - ``clk``
     - 375 / 0
     - 375 / 0
     - not recorded
     - +153.8 / +269.9
   * - ``col_*``
     - ``clk``
     - 470 / 0
     - 470 / 0
     - not recorded
     - +167.2 / +121.5
   * - ``res_*``
     - ``clk``
     - 420 / 0
     - 420 / 0
     - not recorded
     - +152.6 / +253.0
   * - ``s_axi_*``
     - ``aclk``
     - 940 / 0
     - 940 / 0
     - not recorded
     - +578.3 / +586.3
   * - ``scan_in``, ``scan_out``
     - chain's clock
     - 40% of the period / 0
     - 40% of the period / 0
     - not recorded
     - not measured

The worst setup path of the sign-off run (-28.7 ps) ends at the D pin of
the result register ``u_decision.res_data[14]`` and is internal to the
decision unit (``runs/place-port-registers``). The budgets rest on
``at_mean_arrival`` of the sign-off kit's constraint procedures, which the
chip does not have. The hand-off constraints of section 10 therefore name
the chosen register's clock pin as ``-reference_pin`` of each budget, one
file per mode and corner.

7 Thermal alert
===============

``thermal_alert`` is a registered level in ``clk`` on the north edge, for
the chip's power manager. It is valid at the port within 1,882 ps of the
``clk`` edge at the block's ``clk`` port, and it has no hold requirement,
so the power manager takes it as a level. Its sign-off figure is not
recorded.

The alert changes only at the end of a readout. A readout starts on a
write to ``SENSOR_REQUEST`` or when the sampling interval of
``SENSOR_CONTROL``\ [31:16] expires, in units of 256 ``clk`` cycles, and
it takes the sensor's conversion time plus at most four ``sensor_clk``
periods and four ``clk`` cycles. With the alert enabled, ``thermal_alert``
becomes 1 when the result exceeds ``SENSOR_THRESHOLD`` and 0 otherwise.
It is 0 with the alert disabled, and during and after ``rst_n`` until the
first readout that completes with the alert enabled. ``STATUS``\ [16]
holds a copy of it.

8 Power
=======

8.1 Grid and bump requirement
-----------------------------

The grid has M1 and M2 rails, straps on M5, M6 and M7, and 2 um straps on
M8 and M9 that carry chip power. The block takes its supply from a lattice
of bumps on a 50 um pitch per rail, with the VSS lattice 12.5 um east and
25 um north of the VDD lattice and the whole lattice centred on the die.
Each bump is a 16 um pad over the block's M9 straps, which run through the
lattice columns.

The thermal sensor draws 1.5 mA from the core rails and has its own M6 and
M7 straps, apart from the SAD array's mesh, fed by a dedicated VDD and VSS
bump over it. Each of these pads lands only on an M9 riser of the sensor's
own branch, which continues to the nearest lattice bump of its rail and
carries no other load. The two lattice sites whose pads would come within
9 um of the sensor bumps move 25 um east along their rows, onto the next
M9 strap of their rail, and keep feeding the SAD array around the sensor.

The chip's bump map must place the following bumps over the block and tie
them to the chip's VDD and VSS. The pad centres are in block coordinates of
the current outline (specification, section 7.3).

.. list-table::
   :header-rows: 1

   * - Bumps
     - Net
     - Pad centres (um)
   * - Lattice
     - VDD
     - x = 26.65 + 50i, y = 11.86 + 50j, i = 0 to 5, j = 0 to 3
   * - Lattice
     - VSS
     - x = 39.15 + 50i, y = 36.86 + 50j, i = 0 to 5, j = 0 to 3
   * - Moved
     - VDD
     - (126.65, 111.86) to (151.65, 111.86)
   * - Moved
     - VSS
     - (139.15, 136.86) to (164.15, 136.86)
   * - Sensor
     - VDD
     - (114.15, 96.80), landing on the riser at x = 120.40
   * - Sensor
     - VSS
     - (126.65, 121.80), landing on the riser at x = 132.90

This gives 24 lattice bumps, one of them moved, and one sensor bump per
rail. Without the
sensor bumps the sensor is fed only through its joins to the lattice, and
its 1% limit is not met.

8.2 IR drop
-----------

The sign-off IR analysis feeds each bump at eight points, 2 um apart along
the M9 strap under its pad, 200 points per rail in all. ``make
update-power-sources`` writes them from the floorplan into
``signoff/power_sources.toml``. The limits are 3% per rail and 1% at the
sensor's supply pins. The following table gives the drop of the routed
clean-checkout runs and of the grids rebuilt on their databases.

.. list-table::
   :header-rows: 1

   * - Run
     - VDD drop
     - VSS rise
     - Sensor VDD
     - Sensor VSS
   * - Routed, ``runs/signoff-clean-b13b945``
     - 3.55% (24.8 mV)
     - 2.80% (19.6 mV)
     - 2.07% (14.5 mV)
     - 1.15% (8.0 mV)
   * - Grid of ``17e9e46`` rebuilt on that database, ``runs/ir-bump-lattice``
     - 2.62% (18.3 mV)
     - 2.36% (16.5 mV)
     - 0.42% (2.9 mV)
     - 0.36% (2.5 mV)
   * - Routed, ``runs/signoff-clean-4ec4efd``
     - 3.32% (23.2 mV)
     - 2.26%
     - 0.48%
     - 0.33%
   * - Routed database of ``ec3e627``, lattice sites left out,
       ``runs/ir-sensor-bumps``
     - 2.71% (18.9 mV)
     - 2.27% (15.9 mV)
     - 0.48% (3.3 mV)
     - 0.34% (2.3 mV)
   * - Same database, sites moved and sensor grid edges drawn in,
       ``runs/ir-sensor-bumps``
     - 2.71% (18.9 mV)
     - 2.27% (15.9 mV)
     - 0.48% (3.3 mV)
     - 0.34% (2.3 mV)

On the database of ``ec3e627`` the worst VDD pin is at the corner of the
east SRAM tier (``ref_field[3].ref_bank[3]``, (307.29, 156.34) um) and the
worst VSS pin at the west tier's (``ref_field[0].ref_bank[0]``, (8.50,
42.19) um). Within 10 um of the sensor's halo the VDD drop is at most
10.8 mV (1.54%) with the current bump map and grid, against 13.4 mV
(1.91%) with the lattice sites left out. The routed run of ``4ec4efd``
had its worst VDD pin in that ring, at (131.81, 126.36) um. The sign-off
IR run of the closing run replaces these figures.

These figures are the block's own share of the drop, taken from an ideal
supply at every feed point. The chip's drop from its supply to the bumps
adds to them, so the chip's budget must hold the sum.

8.3 Power at the bench workload
-------------------------------

The sign-off power of ``runs/signoff-clean-b13b945`` is 195.9 mW at the
typical corner, on the bench's sustained workload of 216,905 ``clk``
cycles at 0.941 ns with the extracted parasitics. All
197,681 pins are annotated with workload activity, and the IR solver reads
0.196 W on VDD (``runs/ir-bump-lattice``). The specification's estimate
was 152 to 192 mW (section 7.3). The SRAMs and the sensor enter the figure
with the estimates of section 11.

9 Test
======

9.1 Scan chains
---------------

Every flop other than the six asynchronous reset stages is a scan flop,
stitched after global placement into 16 chains that never cross a clock
domain. The kit's scan flop has only an inverted output, so each stage
inverts and a chain of odd length delivers its input inverted. The
following table gives the chains of the placed database of
``runs/place-811eebb``, 7,822 scan flops in all.

======================== ============== ===== ==============================
Chains                   Clock          Flops ``scan_out`` against ``scan_in``
======================== ============== ===== ==============================
0, 4, 9                  ``clk``        544   Not inverted
1 to 3, 5 to 8, 10 to 13 ``clk``        545   Inverted
14                       ``aclk``       171   Inverted
15                       ``sensor_clk`` 24    Not inverted
======================== ============== ===== ==============================

The stitch cuts the 7,627 ``clk`` flops into 14 equal parts in placement
order, which gives the lengths of chains 0 to 13. The scan shift run traced
each chain from ``scan_in[k]`` to ``scan_out[k]`` and saw the stream
repeated after the chain's length (``runs/scan-shift-93eaad6``). The shift
run on the final database of ``runs/signoff-clean-b13b945`` passed through
all 16 chains. Each scan port has a buffer at its pin.

9.2 Test controls
-----------------

The test controls are used as follows.

============== ============================================================
Port           Use
============== ============================================================
``scan_en``    Selects the scan input of every scan flop, and opens every
               clock gate through its test enable
``test_mode``  Bypasses the reset synchronizers from the reset ports,
               closes the sensor's clock gate and holds the sensor's
               ``start`` low
============== ============================================================

In functional operation both are held at 0, and the functional sign-off
sets them so. In shift both are 1, every clock port takes the 10 ns shift
clock, and the resets are held inactive. The sensor never sees the shift
clock, but the 24 flops of chain 15 beside it shift on ``sensor_clk``, so
the tester drives that port as well. Both controls change only between
shift and capture. The flow's constraints bound their paths inside the
block at 6,000 ps (60% of the shift period) with no hold check, and the
sign-off modes hold them constant. Each scan port takes 40% of its chain's
clock period outside the block, which is 4,000 ps in shift.

The sign-off run of ``runs/signoff-clean-b13b945`` timed the shift mode at
a setup slack of +371.4 ps at SS and hold slacks of -2.6 ps at SS and
-14.4 ps at FF, which are open misses (``runs/views-first``). Capture is not a
sign-off mode of the block.

10 Hand-off views
=================

``make views`` builds the views from the final database into
``build/views``, reads each constraint file back in a fresh OpenSTA with
the netlist and SPEF, and writes the worst slacks. ``make views-check-bad``
must then fail on renamed reference pins and on a model without the arc of
``res_valid``. The following table lists the views.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``ashcroft_mdu.gds``
     - Layout, with the SRAM and sensor cells empty
   * - ``ashcroft_mdu.lef``
     - Abstract: outline, 547 signal pins, VDD and VSS pins on M9,
       obstructions over M1 to M7 and on each M8 strap
   * - ``ashcroft_mdu.v``
     - Netlist without physical cells
   * - ``ashcroft_mdu_physical.v``
     - Netlist with taps, fillers, decaps and supply connections
   * - ``ashcroft_mdu.spef``
     - Parasitics of the one extraction corner, for every corner
   * - ``ashcroft_mdu_{func,shift}_{slow,typical,fast}.sdc``
     - Constraints of each mode and corner, standing alone, with each port
       budget against a reference pin
   * - ``ashcroft_mdu_{slow,fast}.lib``
     - Timing models of mode ``func``
   * - ``thermal_sensor.lef``, ``thermal_sensor_{ss,tt,ff}.lib``
     - The sensor's own views
   * - ``ashcroft_mdu_macro_power.txt``
     - Macro power figures of section 11
   * - ``ashcroft_mdu_slacks.txt``
     - Worst slacks of the read-back check

The only build so far (``runs/views-first``) came from the final database
of ``runs/signoff-clean-b13b945``. Its outline, pins and M9 straps (13 VDD
and 14 VSS) are those of the earlier outline, before the core inset, the
centred lattice and the sensor bumps. The read-back worst slacks equal the
sign-off run's in all 12 mode, corner and check figures (mode ``func`` at
SS: setup -28.687 ps, hold -2.608 ps).

The timing models carry neither the 5% timing derate nor the 10% on the
SRAMs and the sensor. Of the 547 ports, 499 have arcs. The 48 without are
the three clocks, ``scan_en`` and ``test_mode``, the 41 unread inputs and
the two constant response bits. The following were not checked: the
abstract in a chip-level route (the cut layers carry no obstruction), the
models against flat timing in a context, the GDS beyond the final stage's
own merge, and the constraints in a timer other than OpenSTA.

11 Estimates
============

The kit's SRAMs are abstract and have no power view, and the sensor's
figure comes from its sheet. The locked limits
(``signoff/ashcroft_mdu.limits.toml``) give the macros' power, and the
hand-off views carry the same figures, listed in the following table.

=================== ========= ======= ========= ==========================
Macro               Instances mW each mW total  Basis
=================== ========= ======= ========= ==========================
fakeram_256x128     18        6.00    108.00    Estimate, no power view
fakeram7_128x64     1         3.00    3.00      Estimate, no power view
thermal_sensor      1         1.05    1.05      Sheet, 1.5 mA at 0.7 V
Total                                 112.05
=================== ========= ======= ========= ==========================

The power of section 8.3 and the IR drop of section 8.2 rest on these
figures and are estimates. The SRAMs have a single typical timing view and
the sensor's sheet gives one delay for every corner, so both are derated
by 10% each way, and every path through them is an estimate too. The kit
ships no model of fakeram7_128x64, so the project provides one with the
kit's ports (``tb/fakeram7_128x64_model.sv``) for simulation.

The views and the figures of ``runs/signoff-clean-b13b945`` come from a
database that is not signed off. Its open misses that bear on the chip are
setup at SS, hold at
SS and FF, slew on 130 pins, the port registers' spread about the mean,
the VDD drop and the sensor supply drop. The closing run replaces the
following figures.

=========================== ================= ==============================
Figure                      Value now         Run
=========================== ================= ==============================
Outline of the views        317.520 x 196.560 ``runs/views-first``
                            um
IR drop VDD / VSS           2.62% / 2.36%     ``runs/ir-bump-lattice``
                            (rebuilt grid)
Sensor supply VDD / VSS     0.42% / 0.36%     ``runs/ir-bump-lattice``
                            (rebuilt grid)
Power at the bench workload 195.9 mW          ``runs/signoff-clean-b13b945``
``clk`` insertion           470 to 605 ps     ``runs/signoff-clean-b13b945``
Port register spread        60.1 ps at SS     ``runs/signoff-clean-b13b945``
Worst setup and hold        -28.7 ps, -2.6 ps ``runs/signoff-clean-b13b945``
                            (SS), -14.4 ps
                            (FF)
Chain lengths               544, 545, 171, 24 ``runs/place-811eebb``
=========================== ================= ==============================
