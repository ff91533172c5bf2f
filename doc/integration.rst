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
are routed on M2 to M7, and its supply pins are VDD and VSS straps on M9,
which the chip's bumps feed from above.

The block is not signed off. Its latest sign-off run, of commit
``cfb6fe8`` (``runs/signoff-cfb6fe8``), misses hold at FF by 9.6 ps on 5
endpoints inside the block, the slew limit on 5 pins at SS (329.8 ps at
worst) and the ``clk`` port registers' window (82.6 ps against 47.05 ps,
10 of 406 port registers); setup passes with +30.4 ps at SS, and clock
slew, IR drop, DRC and LVS pass. The committed views come from that run.
The figures below were measured on the earlier run of ``ec3e627`` and
name it; they have not been measured again on ``cfb6fe8``, except where a
section names that run. The whole sign-off run from a clean checkout
of commit ``ec3e627`` (``runs/signoff-clean-ec3e627``) ended with SIGNOFF
FAIL, and its open misses are the following, each with its row in
``signoff/pending``:

* hold at FF, -5.7 ps on 17 endpoints, all of them on paths inside the
  block (SS and TT pass);
* slew over 320 ps on 7 pins at SS (3 at TT, 26 at FF, worst 350.7 ps);
* clock slew over 60 ps on one pin, 82.7 ps at TT at the clock pin of
  ``u_decision.res_valid``;
* the ``clk`` port registers' window, 88.3 ps from the mean arrival at SS
  against 47.05 ps, on 4 of 406 port registers.

The run's ``rtl``, ``ir`` and ``record`` checks failed only on pending rows
under which nothing failed any longer, and those rows have been removed.
Its ``rebuilt`` check failed on the bump feed points, which were still
those of the previous die (section 8.2). The hand-off views built from that
run's final database are ``runs/views-ec3e627``. Every measured figure
below names the run that made it. The ports, streams and registers are
given in the interface document, and the function, floorplan and timing in
the specification.

2 Outline and layers
====================

The die adds one row (0.27 um) above and below the core and 0.108 um on
either side, so that the rails of the outermost rows and the cells' own
rails stay inside the outline, on which chip assembly abuts blocks. The
following table gives the outline of the final database of
``runs/signoff-clean-ec3e627``.

============== ===================================== ==========
Figure         Value                                 Unit
============== ===================================== ==========
Die            315.792 x 198.720, origin at (0, 0)   um
Core           (0.108, 0.270) to (315.684, 198.450)  um
Core size      315.576 x 198.180                     um
Die area       62,754.2                              um2
Core area      62,540.9                              um2
Utilization    53.03 at the floorplan, 54.79 final   %
Aspect         1.589
============== ===================================== ==========

The final utilization counts 8,049 um2 of cells and 26,218 um2 of macros
in the core, without fill. The abstract of ``runs/views-ec3e627`` has the
same size, 315.792 by 198.72 um. The synthesis of ``ec3e627`` added about
1% of cell area, so the floorplan made the die 0.432 um wider than the
315.360 um of the commits before it.

The SRAMs stand upright in a south and a north tier in the west and east
zones, at the core edges, on the first M4 track grid point inside the core
(0.144 um from the west and east die edges, 0.288 um from the south and
north ones). The thermal sensor's centre lies at 40% of the die width and
55% of its height, at (126.34, 109.30) um, which the floorplan check of
``runs/signoff-clean-ec3e627`` found 0.02 and 0.00 um off. The layers are
used as follows.

========= ================================================================
Layers    Use
========= ================================================================
M1, M2    Standard cell rails, and signals on M2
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
following table gives the signal pins of the abstract of
``runs/views-ec3e627`` by edge and layer, with the span of their centres
along the edge.

======= ==================================== ===== ===== ===================
Edge    Ports                                Pins  Layer Centres (um)
======= ==================================== ===== ===== ===================
West    ``ref_*``, ``cur_*``                 262   M4    y 85.356 to 113.388
East    ``res_*``                            66    M4    y 85.356 to 113.388
North   ``col_*``, ``thermal_alert``         68    M5    x 192.012 to 237.804
South   ``s_axi_*``, ``clk``, ``aclk``,      151   M5    x 98.028 to 208.428
        ``sensor_clk``, ``rst_n``,
        ``aresetn``, ``scan_en``,
        ``scan_in``, ``scan_out``,
        ``test_mode``
Total                                        547
======= ==================================== ===== ===== ===================

This gives 328 pins on M4 and 219 on M5, and no signal pin lies on another
layer. The counts follow from the port widths of the interface document,
section 1. The floorplan check of ``runs/signoff-clean-ec3e627`` found all
547 signal pins on the side of their interface in the final database. Pin
coordinates come from the placer and are read from the abstract.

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
against 28 ps and 8 ps on every other path. The two ports lie 79.4 um
apart on the south edge, ``clk`` at x = 98.028 um and ``aclk`` at
x = 177.420 um (``runs/views-ec3e627``). The crossings between
``sensor_clk`` and ``clk`` go through two-flop synchronizers and need
nothing of the chip.

4.2 Clock insertion
-------------------

Each clock has its own tree inside the block. The clock tree stage buffers
the ``aclk`` port until the mean ``aclk`` latency at the registers reaches
that of ``clk``. In ``runs/signoff-clean-ec3e627`` it added 13 buffers,
which gave 508.1 ps against 501.5 ps with placement parasitics. The
following table gives the insertion delays from the ports to the register
and SRAM clock pins on the final extracted wires at the slow corner, as the
project's targets script reported them for that run.

============== ========== ================ ========= ==========
Clock          Clock pins Insertion (ps)   Mean (ps) Spread (ps)
============== ========== ================ ========= ==========
``clk``        7,656      389.9 to 550.8   460.4     160.9
``aclk``       172        498.8 to 506.0   502.1     7.2
``sensor_clk`` 27         200.0 to 217.9   213.4     18.0
============== ========== ================ ========= ==========

On the final wires ``aclk`` arrives 41.7 ps later than ``clk`` on average.
The sign-off timing counts both trees as built. Every path between the two
clocks meets setup, and a ``clk`` to ``aclk`` read data path into
``u_registers.read_data[17]`` misses hold by 1.4 ps at FF, one of the 17
endpoints of section 1.

The port budgets of section 6 count from the mean clock arrival at the
port registers. The sign-off clocks check measures how far each port
register's clock arrival lies from that mean, and the following table gives
its figures for mode ``func`` in ``runs/signoff-clean-ec3e627``.

============== ============== ========= ======= ======= =======
Clock          Port registers Limit     SS      TT      FF
============== ============== ========= ======= ======= =======
``clk``        406            47.05 ps  88.3 ps 81.5 ps 77.9 ps
``aclk``       88             94.1 ps   2.7 ps  3.2 ps  3.8 ps
``sensor_clk`` 2              1,000 ps  2.4 ps  1.1 ps  0.4 ps
============== ============== ========= ======= ======= =======

At every corner 4 of the 406 ``clk`` port registers lie outside the
window, which is an open miss. The worst is ``u_ctu_buffer.cur_ready``, at
515.6 ps against the mean of 427.4 ps at SS. The ``aclk`` and
``sensor_clk`` port registers are well inside theirs. In mode ``shift``
the window is 500 ps, and every port register lies inside it.

5 Resets
========

Each reset is asserted asynchronously at its domain's reset synchronizer
and released through two further plain flops, so the logic leaves reset on
a clock edge. The following table gives each domain's reset and the order
in which it leaves it.

============== =========== ==================================================
Domain         Reset       Leaves reset
============== =========== ==================================================
``sensor_clk`` ``rst_n``   When its synchronizer, on ``sensor_clk``, has
                           passed the release of ``rst_n``
``clk``        ``rst_n``   When its own synchronizer has passed the release
                           and the ``sensor_clk`` side's release has been
                           synchronized back into ``clk``
``aclk``       ``aresetn`` When its synchronizer, on ``aclk``, has passed
                           the release of ``aresetn``
============== =========== ==================================================

The chip runs all three clocks, asserts both resets and releases them. The
two releases may come in either order, since each reset acts on its own
domains only. ``sensor_clk`` must run while ``rst_n`` is released,
otherwise the ``clk`` domain stays in reset. Every ``s_axi_*ready``
output stays low until both releases have been seen, and the stream ready
outputs and ``res_valid`` stay low until the release of ``rst_n`` has
reached both halves of the sensor interface. ``rst_n`` or ``aresetn``
alone may be asserted later, with the effects given in the interface
document, section 5.3.

The reset ports need no timing relation to the clocks. Inside the block
the path from ``rst_n`` is bounded at 941 ps and that from ``aresetn`` at
1,882 ps, without hold or removal checks. In ``runs/signoff-clean-ec3e627``
the recovery paths met these bounds with 921.6 ps (``rst_n``) and
1,875.6 ps (``aresetn``) to spare at SS. The four-state run of the same
run's final netlist held both resets low for 40 ``clk`` cycles with all
clocks running (``clk`` at 10 ns), and every control output was known from
cycle 10 of the reset to cycle 600. The same run without reset found them
unknown from cycle 10, so the check is seen to fail.

6 Port budgets
==============

The external delays below are the chip's share of each path. They count
from the mean clock arrival at the block's port registers, and the minimum
external delay is 0 ps on every interface. The block is timed with inputs
driven by a BUFx2_ASAP7_75t_L and outputs loaded with 5 fF. The following
table gives the budgets of mode ``func`` with the worst setup slack at SS
and the worst hold slack at FF of each interface in
``runs/signoff-clean-ec3e627``, the worst corners of every interface.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay, max / min (ps)
     - Output delay, max / min (ps)
     - Setup at SS, in / out (ps)
     - Hold at FF, in / out (ps)
   * - ``ref_*``
     - ``clk``
     - 420 / 0
     - 420 / 0
     - +172.9 / +170.2
     - +13.2 / +145.2
   * - ``cur_*``
     - ``clk``
     - 375 / 0
     - 375 / 0
     - +169.5 / +138.4
     - +10.3 / +213.4
   * - ``col_*``
     - ``clk``
     - 470 / 0
     - 470 / 0
     - +53.5 / +183.0
     - +9.6 / +110.5
   * - ``res_*``
     - ``clk``
     - 420 / 0
     - 420 / 0
     - +74.2 / +235.4
     - +0.8 / +58.2
   * - ``s_axi_*``
     - ``aclk``
     - 940 / 0
     - 940 / 0
     - +648.9 / +549.0
     - +8.7 / +41.7
   * - ``scan_in``, ``scan_out``
     - chain's clock
     - 40% of the period / 0
     - 40% of the period / 0
     - +241.1 / +208.1
     - +0.5 / +49.7

No figure read for an interface is negative, at SS, TT or FF in either
mode. The figures come from the run's list of the worst slack at every
timing endpoint with the start of that path, since its path reports keep
only the five worst paths of each path group and give nothing per
interface. An output figure is the worst path to a port of the interface.
An input figure is the worst of the endpoints whose own worst path starts
at a port of the interface. A path from a port into an endpoint with a
worse path from inside the block does not appear in that list, so the
input figures were not read in full and a worse input path may exist. The
17 endpoints of the hold miss all have their worst paths from registers
inside the block.

The budgets rest on ``at_mean_arrival`` of the sign-off kit's constraint
procedures, which the chip does not have. The hand-off constraints of
section 10 therefore name the chosen register's clock pin as
``-reference_pin`` of each budget, one file per mode and corner.

7 Thermal alert
===============

``thermal_alert`` is a registered level in ``clk`` on the north edge, for
the chip's power manager. It is valid at the port within 1,882 ps of the
``clk`` edge at the block's ``clk`` port, and it has no hold requirement,
so the power manager takes it as a level. In
``runs/signoff-clean-ec3e627`` the path from
``u_sensor_interface.thermal_alert`` to the port met this bound with a
slack of 1,137.3 ps at SS, 1,317.0 ps at TT and 1,416.4 ps at FF.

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
sensor's supply pins. The following table gives the static drop of the
routed database of ``runs/signoff-clean-ec3e627`` at the power of section
8.3 (0.195 W on VDD). Its feed points were computed for the previous die,
0.432 um narrower, and have been regenerated for the current die since.

=============== ========= ======== ========================================
Figure          Drop      Limit    Worst pin
=============== ========= ======== ========================================
VDD drop        2.71%,    3%       ``ref_field[3].ref_bank[3]``, north-east
                18.9 mV            SRAM, (307.288, 156.336) um
VSS rise        2.27%,    3%       ``ref_field[0].ref_bank[0]``, south-west
                15.9 mV            SRAM, (8.504, 42.192) um
Sensor VDD      0.478%,   1%       Sensor supply pins
                3.3 mV
Sensor VSS      0.335%,   1%       Sensor supply pins
                2.3 mV
=============== ========= ======== ========================================

The next table compares the routed clean-checkout runs and the grids
rebuilt on their databases.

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

The sign-off power of ``runs/signoff-clean-ec3e627`` is 195.4 mW at the
typical corner, on the bench's sustained workload of 204,107.7 ns
(216,905 ``clk`` cycles at 0.941 ns) with the extracted parasitics, which
is 39,890 nJ. All 193,895 pins are annotated with workload activity. The
activity comes from a run without cell delays, so glitch power is left
out. The specification's estimate was 152 to 192 mW (section 7.3). The
following table gives the split by group.

=============== ======== ==================================================
Group           mW       Basis
=============== ======== ==================================================
Macros          169.4    112.05 added for the 20 macros (section 11) and
                         57.4 from the SRAMs' own Liberty views
Clock network   9.8      Liberty, workload activity
Sequential      7.6      Liberty, workload activity
Combinational   8.6      Liberty, workload activity
Total           195.4
=============== ======== ==================================================

Of the 83.4 mW that Liberty gives without the added macro figures,
71.3 mW is internal power, 9.6 mW switching power and 2.5 mW leakage. The
SRAMs and the sensor enter the figure with the estimates of section 11, so
the total and the IR drop of section 8.2 are estimates.

9 Test
======

9.1 Scan chains
---------------

Every flop other than the six asynchronous reset stages is a scan flop,
stitched after global placement into 16 chains that never cross a clock
domain. The kit's scan flop has only an inverted output, so each stage
inverts and a chain of odd length delivers its input inverted. The
following table gives the chains of the final database of
``runs/signoff-clean-ec3e627``, 7,829 scan flops in all, with the length
that the scan shift run traced on each.

=========================== ============== ===== ==============================
Chains                      Clock          Flops ``scan_out`` against ``scan_in``
=========================== ============== ===== ==============================
0, 1, 3, 4, 6, 7, 9, 10, 12 ``clk``        545   Inverted
2, 5, 8, 11, 13             ``clk``        546   Not inverted
14                          ``aclk``       170   Not inverted
15                          ``sensor_clk`` 24    Not inverted
=========================== ============== ===== ==============================

The stitch cuts the 7,635 ``clk`` flops into 14 parts in placement order,
which gives the lengths of chains 0 to 13. The shift run on the final
database traced each chain from ``scan_in[k]`` to ``scan_out[k]`` and saw
the stream repeated after the chain's length, and it failed on chain 3
alone when that chain was made one flop short. Each scan port has a buffer
at its pin.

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
clock, and the resets are held inactive. The sensor's clock gate has its
test enable tied low, so ``test_mode`` stops the sensor's clock and the
sensor never sees the shift clock. The 24 flops of chain 15 beside it
shift on the ungated ``sensor_clk``, so the tester drives that port as
well. Both controls change only between shift and capture. The flow's
constraints bound their paths inside the block at 6,000 ps (60% of the
shift period) with no hold check, and the sign-off modes hold them
constant. Each scan port takes 40% of its chain's clock period outside the
block, which is 4,000 ps in shift.

``runs/signoff-clean-ec3e627`` timed the shift mode at a setup slack of
+263.4 ps at SS, on the 941 ps bound of ``rst_n``, and hold slacks of
+3.7 ps at SS and -5.7 ps at FF, with 17 endpoints missing by 46.2 ps in
all, as in mode ``func``. In that mode the scan ports had setup slacks of
+5,676.5 ps (``scan_in``) and +5,643.5 ps (``scan_out``) at SS and hold
slacks of +0.5 ps and +49.7 ps at FF. Capture is not a sign-off mode of
the block.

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
     - Layout, with the SRAM and sensor cells as references only, without
       shapes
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
     - Macro power figures of section 11, each with its basis
   * - ``ashcroft_mdu_slacks.txt``
     - Worst slacks of the read-back check

The committed views come from the final database of
``runs/signoff-cfb6fe8``, whose delivered constraints read back with the
sign-off run's worst slacks (+30.4 ps setup and +12.5 ps hold at SS,
-9.6 ps hold at FF in ``func``). The description below is of the earlier
build ``runs/views-ec3e627``, from the final database of
``runs/signoff-clean-ec3e627``. Its GDS is the file whose DRC and LVS that
run passed. The abstract has the outline of section 2, the pins of
section 3, 12 VDD and 13 VSS straps on M9 as pins, obstructions over the
whole block on the implant layers and M1 to M7, and one on each of the 35
M8 strap shapes. The netlist without physical cells is the final stage's
own, and the physical netlist adds 3,690 taps, 31,647 fillers and 81,063
decaps. The constraints name ``u_merge_builder.stage_record[43]``
(``clk``), ``u_registers.read_data[10]`` (``aclk``) and
``u_sensor_interface.mode_sensor[1]`` (``sensor_clk``) as reference
registers at the slow corner, the same as the sign-off run at SS. The
register differs by corner, hence one file per mode and corner. The
following table gives the read-back worst slacks, which equal the sign-off
run's in all 12 figures.

============ ============ ===========
Mode, corner Setup (ps)   Hold (ps)
============ ============ ===========
func, slow   +18.436      +3.684
func, typ.   +130.529     +1.967
func, fast   +173.136     -5.719
shift, slow  +263.355     +3.684
shift, typ.  +425.703     +1.967
shift, fast  +512.689     -5.719
============ ============ ===========

The kit's extraction rules hold a single process corner, and the flow's
final stage extracts the routed design once with them. The views therefore
carry one SPEF for every corner. It is the final stage's extraction and,
but for its date line, equals the sign-off run's, which reads the same
file at SS, TT and FF.

The timing models carry neither the 5% timing derate nor the 10% on the
SRAMs and the sensor. Of the 547 ports, 499 have arcs in both models
(376 setup, 373 hold and 124 clock to output). The 48 without are the three
clocks, ``scan_en`` and ``test_mode``, the 41 unread inputs and the two
constant response bits. The sensor's views are copies of the project's
own. ``make views-check-bad`` failed on both bad inputs with these views,
as it should (``runs/views-ec3e627``). The following were not checked:
the abstract in a chip-level route (the cut layers carry no obstruction), the models against flat timing in a context, and
the constraints in a timer other than OpenSTA.

11 Estimates
============

The kit's SRAMs are abstract and have no power view, and the sensor's
figure comes from its sheet. The locked limits
(``signoff/ashcroft_mdu.limits.toml``) give the power that sign-off adds
for each macro, and the hand-off views of ``runs/views-ec3e627`` carry the
same figures, listed in the following table.

=================== ========= ======= ========= ==========================
Macro               Instances mW each mW total  Basis
=================== ========= ======= ========= ==========================
fakeram_256x128     18        6.00    108.00    Estimate, no power view
fakeram7_128x64     1         3.00    3.00      Estimate, no power view
thermal_sensor      1         1.05    1.05      Estimate from the sheet,
                                                1.5 mA at 0.7 V
Total                                 112.05
=================== ========= ======= ========= ==========================

Sign-off adds these figures to what the SRAMs' own Liberty views give,
57.4 mW at the bench workload in ``runs/signoff-clean-ec3e627``, while the
sensor's views give none. The power of section 8.3 and the IR drop of
section 8.2 rest on these figures and are estimates. The SRAMs have a
single typical timing view and the sensor's sheet gives one delay for
every corner, so both are derated by 10% each way, and every path through
them is an estimate too. The kit ships no model of fakeram7_128x64, so the
project provides one with the kit's ports (``tb/fakeram7_128x64_model.sv``)
for simulation.

The views and the figures of ``runs/signoff-clean-ec3e627`` come from a
database that is not signed off, with the open misses of section 1. The
closing run replaces the following figures.

======================= ====================== ==============================
Figure                  Value now              Run
======================= ====================== ==============================
Outline                 315.792 x 198.720 um   ``runs/signoff-clean-ec3e627``
IR drop VDD / VSS       2.71% / 2.27%, on feed ``runs/signoff-clean-ec3e627``
                        points of the previous
                        die
Sensor supply VDD / VSS 0.478% / 0.335%        ``runs/signoff-clean-ec3e627``
Power, bench workload   195.4 mW               ``runs/signoff-clean-ec3e627``
``clk`` insertion       389.9 to 550.8 ps      ``runs/signoff-clean-ec3e627``
Port register window    88.3 ps at SS          ``runs/signoff-clean-ec3e627``
Worst setup and hold    +18.4 ps (SS), -5.7 ps ``runs/signoff-clean-ec3e627``
                        (FF)
Chain lengths           545, 546, 170, 24      ``runs/signoff-clean-ec3e627``
Read-back worst slacks  as the sign-off run's  ``runs/views-ec3e627``
======================= ====================== ==============================
