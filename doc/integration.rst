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

Release 1.0 (commit ``109040a``) is not signed off. Its clean-checkout
build, which the chip takes, ended with SIGNOFF FAIL both in ``make
signoff`` and under ``--release`` (``runs/release-1.0``). Setup passes at
every corner, with +11.7 ps at SS, and clock slew, IR drop, routing, DRC
and LVS pass. The open items of that build are the following, the first
three each with a row in ``signoff/pending`` until the newest build:

* hold at FF, -10.8 ps on 5 endpoints in both modes, all of them on paths
  from ``u_bank_select.ref_window`` into SAD array registers inside the
  block (SS and TT pass);
* the ``clk`` port registers' window, 72.7 ps from the mean arrival at SS
  against 47.05 ps, on 4 of 406 port registers (section 4.2);
* slew over 320 ps on 5 pins at SS, worst 342.9 ps at the output of the
  sensor's clock gate (TT and FF pass);
* ``rebuilt``: the Liberty models and constraints that ``make views``
  built from the release database differ from the committed views
  (section 10), because synthesis did not repeat between runs and
  checkout folders. Synthesis was made to repeat after the release
  (``runs/synth-repeat``); whether a clean checkout then rebuilds the
  committed views has not been shown.

The threshold-voltage ECO that followed the release cleared every hold and
slew miss in a sign-off run on the routed database of ``cfb6fe8``, leaving
the port window open (``runs/eco-vt-swap``). It is not in release 1.0.

The newest build (``runs/eco-window-repeater``) is signed off (SIGNOFF
PASS, 29 checks passed). It passes setup (+7.7 ps at SS), hold (+2.6 ps
at FF), the port window (44.3 ps at worst, at FF) and slew at every
corner. Its ECO takes the clock leaf of the two last port registers
outside the window to SLVT and puts one repeater on a 178 um net. The
views committed in ``views/`` are this build's (section 10). The other
sections keep the figures of release 1.0 and older runs, each naming its
run.

Every measured figure below names the run that made it. Studies that were
run only on older databases keep their own figures and runs. The ports,
streams and registers are given in the interface document, and the
function, floorplan and timing in the specification.

2 Outline and layers
====================

The die adds one row (0.27 um) above and below the core and 0.108 um on
either side, so that the rails of the outermost rows and the cells' own
rails stay inside the outline, on which chip assembly abuts blocks. The
following table gives the outline of the final database of
``runs/release-1.0``.

============== ===================================== ==========
Figure         Value                                 Unit
============== ===================================== ==========
Die            315.792 x 198.720, origin at (0, 0)   um
Core           (0.108, 0.270) to (315.684, 198.450)  um
Core size      315.576 x 198.180                     um
Die area       62,754.2                              um2
Core area      62,540.9                              um2
Utilization    53.03 at the floorplan, 55.05 final   %
Aspect         1.589
============== ===================================== ==========

The final utilization counts 8,213 um2 of cells and 26,218 um2 of macros
in the core, without fill. The abstract built from that database has the
same size, 315.792 by 198.72 um, and equals the committed one. The
synthesis of ``ec3e627`` added about 1% of cell area, so the floorplan
made the die 0.432 um wider than the 315.360 um of the commits before it.

The SRAMs stand upright in a south and a north tier in the west and east
zones, at the core edges, on the first M4 track grid point inside the core
(0.144 um from the west and east die edges, 0.288 um from the south and
north ones). The thermal sensor's centre lies at 40% of the die width and
55% of its height, at (126.34, 109.30) um, which the floorplan check of
``runs/release-1.0`` found 0.02 and 0.00 um off. The layers are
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
``runs/release-1.0`` by edge and layer, with the span of their centres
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
section 1. The floorplan check of ``runs/release-1.0`` found all 547
signal pins on the side of their interface in the final database. Pin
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
x = 177.420 um (``runs/release-1.0``). The crossings between
``sensor_clk`` and ``clk`` go through two-flop synchronizers and need
nothing of the chip.

4.2 Clock insertion
-------------------

Each clock has its own tree inside the block. The clock tree stage buffers
the ``aclk`` port until the mean ``aclk`` latency at the registers reaches
that of ``clk``. In ``runs/release-1.0`` it added 15 buffers, which gave
564.9 ps against 555.6 ps with placement parasitics. The following table
gives the insertion delays from the ports to the register and SRAM clock
pins on the final extracted wires at the slow corner, as the project's
targets script reported them for that run.

============== ========== ================ ========= ==========
Clock          Clock pins Insertion (ps)   Mean (ps) Spread (ps)
============== ========== ================ ========= ==========
``clk``        7,656      463.5 to 597.7   524.2     134.2
``aclk``       172        553.7 to 561.5   557.2     7.8
``sensor_clk`` 27         269.3 to 288.0   278.9     18.7
============== ========== ================ ========= ==========

On the final wires ``aclk`` arrives later than ``clk`` on average, at
557.2 ps against 524.2 ps. The sign-off timing counts both trees as built.
Of the endpoints whose worst path runs between the two clocks, the worst
setup slack is +132.8 ps at SS (``aclk`` to ``clk``) and the worst hold
slack +4.4 ps at FF (``clk`` to ``aclk``, into
``u_registers.read_data[19]``). None of the 5 endpoints of the FF hold
miss of section 1 lies on such a path.

The port budgets of section 6 count from the mean clock arrival at the
port registers. The sign-off clocks check measures how far each port
register's clock arrival lies from that mean, and the following table gives
its figures for mode ``func`` in ``runs/release-1.0``.

============== ============== ========= ======= ======= =======
Clock          Port registers Limit     SS      TT      FF
============== ============== ========= ======= ======= =======
``clk``        406            47.05 ps  72.7 ps 67.5 ps 64.8 ps
``aclk``       88             94.1 ps   3.8 ps  4.4 ps  4.8 ps
``sensor_clk`` 2              1,000 ps  10.6 ps 8.8 ps  7.8 ps
============== ============== ========= ======= ======= =======

At every corner 4 of the 406 ``clk`` port registers lie outside the
window, which is an open miss. The worst is ``u_ctu_buffer.cur_ready``, at
560.5 ps against the mean of 487.8 ps at SS. The ``aclk`` and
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
1,882 ps, without hold or removal checks. In ``runs/release-1.0`` the
recovery paths met these bounds with 918.9 ps (``rst_n``) and 1,876.5 ps
(``aresetn``) to spare at SS. The four-state run of the same run's final
netlist held both resets low for 40 ``clk`` cycles with all clocks running
(``clk`` at 10 ns), and every control output was known from cycle 10 of
the reset to cycle 600. The same run without reset found them unknown from
cycle 10, so the check is seen to fail.

6 Port budgets
==============

The external delays below are the chip's share of each path. They count
from the mean clock arrival at the block's port registers, and the minimum
external delay is 0 ps on every interface. The block is timed with inputs
driven by a BUFx2_ASAP7_75t_L and outputs loaded with 5 fF. The following
table gives the budgets of mode ``func`` with the worst setup slack at SS
and the worst hold slack at FF of each interface in ``runs/release-1.0``,
the worst corners of every interface.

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
     - +32.3 / +159.7
     - +28.6 / +149.3
   * - ``cur_*``
     - ``clk``
     - 375 / 0
     - 375 / 0
     - +114.3 / +11.7
     - +27.1 / +293.4
   * - ``col_*``
     - ``clk``
     - 470 / 0
     - 470 / 0
     - +117.6 / +204.0
     - +31.0 / +97.3
   * - ``res_*``
     - ``clk``
     - 420 / 0
     - 420 / 0
     - +60.3 / +282.5
     - +30.1 / +49.6
   * - ``s_axi_*``
     - ``aclk``
     - 940 / 0
     - 940 / 0
     - +623.7 / +533.8
     - +11.2 / +39.7
   * - ``scan_in``, ``scan_out``
     - chain's clock
     - 40% of the period / 0
     - 40% of the period / 0
     - +196.4 / +214.5
     - +19.0 / +60.2

No figure read for an interface is negative, at SS, TT or FF in either
mode. The figures come from the run's list of the worst slack at every
timing endpoint with the start of that path, since its path reports keep
only the five worst paths of each path group and give nothing per
interface. An output figure is the worst path to a port of the interface.
An input figure is the worst of the endpoints whose own worst path starts
at a port of the interface. A path from a port into an endpoint with a
worse path from inside the block does not appear in that list, so the
input figures were not read in full and a worse input path may exist. The
5 endpoints of the hold miss all have their worst paths from registers
inside the block. The block's worst setup slack at SS, +11.7 ps, is the
output path from ``u_ctu_buffer.cur_ready`` to the ``cur_ready`` port.

The budgets rest on ``at_mean_arrival`` of the sign-off kit's constraint
procedures, which the chip does not have. The hand-off constraints of
section 10 therefore name the chosen register's clock pin as
``-reference_pin`` of each budget, one file per mode and corner.

7 Thermal alert
===============

``thermal_alert`` is a registered level in ``clk`` on the north edge, for
the chip's power manager. It is valid at the port within 1,882 ps of the
``clk`` edge at the block's ``clk`` port, and it has no hold requirement,
so the power manager takes it as a level. In ``runs/release-1.0`` the path
from ``u_sensor_interface.thermal_alert`` to the port met this bound with a
slack of 1,110.3 ps at SS, 1,301.7 ps at TT and 1,408.9 ps at FF.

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
routed database of ``runs/release-1.0`` at the power of section 8.3
(0.196 W on VDD). Its feed points equal those written from its own
floorplan.

=============== ========= ======== ========================================
Figure          Drop      Limit    Worst pin
=============== ========= ======== ========================================
VDD drop        2.71%,    3%       ``ref_field[3].ref_bank[3]``, north-east
                18.9 mV            SRAM, (307.288, 156.336) um
VSS rise        2.28%,    3%       ``ref_field[0].ref_bank[0]``, south-west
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
   * - Routed, ``runs/release-1.0``
     - 2.71% (18.9 mV)
     - 2.28% (15.9 mV)
     - 0.48% (3.3 mV)
     - 0.34% (2.3 mV)

On the release database the worst VDD pin is at the corner of the east
SRAM tier (``ref_field[3].ref_bank[3]``, (307.29, 156.34) um) and the
worst VSS pin at the west tier's (``ref_field[0].ref_bank[0]``, (8.50,
42.19) um), as on the database of ``ec3e627``. The ring around the sensor
was studied on the database of ``ec3e627`` only (``runs/ir-sensor-bumps``).
There, within 10 um of the sensor's halo, the VDD drop is at most 10.8 mV
(1.54%) with the current bump map and grid, against 13.4 mV (1.91%) with
the lattice sites left out. The routed run of ``4ec4efd`` had its worst
VDD pin in that ring, at (131.81, 126.36) um.

These figures are the block's own share of the drop, taken from an ideal
supply at every feed point. The chip's drop from its supply to the bumps
adds to them, so the chip's budget must hold the sum.

8.3 Power at the bench workload
-------------------------------

The sign-off power of ``runs/release-1.0`` is 195.9 mW at the typical
corner, on the bench's sustained workload of 204,107.7 ns (216,905 ``clk``
cycles at 0.941 ns) with the extracted parasitics, which is 39,977 nJ. All
197,857 pins are annotated with workload activity. The activity comes from
a run without cell delays, so glitch power is left out. The specification's
estimate was 152 to 192 mW (section 7.3). The following table gives the
split by group.

=============== ======== ==================================================
Group           mW       Basis
=============== ======== ==================================================
Macros          169.4    112.05 added for the 20 macros (section 11) and
                         57.4 from the SRAMs' own Liberty views
Clock network   10.1     Liberty, workload activity
Sequential      7.6      Liberty, workload activity
Combinational   8.8      Liberty, workload activity
Total           195.9
=============== ======== ==================================================

Without the added macro figures, Liberty gives 71.6 mW of internal power,
9.6 mW of switching power and 2.5 mW of leakage. The SRAMs and the sensor
enter the figure with the estimates of section 11, so the total and the IR
drop of section 8.2 are estimates.

9 Test
======

9.1 Scan chains
---------------

Every flop other than the six asynchronous reset stages is a scan flop,
stitched after global placement into 16 chains that never cross a clock
domain. The kit's scan flop has only an inverted output, so each stage
inverts and a chain of odd length delivers its input inverted. The
following table gives the chains of the final database of
``runs/release-1.0``, 7,829 scan flops in all, with the length that the
scan shift run traced on each.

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

``runs/release-1.0`` timed the shift mode at a setup slack of +234.6 ps at
SS, on the 941 ps bound of ``rst_n``, and hold slacks of +19.6 ps at SS and
-10.8 ps at FF, with 5 endpoints missing by 25.8 ps in all, as in mode
``func``. In that mode the scan ports had setup slacks of +5,631.8 ps
(``scan_in``) and +5,649.9 ps (``scan_out``) at SS and hold slacks of
+19.0 ps and +60.2 ps at FF. Capture is not a sign-off mode of the block.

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

The views committed in ``views/`` (the abstract, both timing models, the
six constraint files and the macro power table) come from the final
database of the newest build (``runs/eco-window-repeater``), not from the
release build, which carries those of ``cfb6fe8``. ``make views`` on a checkout builds the views from that checkout's
own final database, and sign-off compares them with the committed copies.
In ``runs/release-1.0`` the abstract and the macro power table equal the
committed ones, but both timing models (2,187 entries of the slow model
and 2,216 of the fast one) and all six constraint files differ, since the
release build started from another synthesized netlist. The timing models
and constraints must therefore come from the same build as the GDS and
netlists they are used with. The committed constraints read back with the
worst slacks of ``runs/signoff-cfb6fe8`` (+30.4 ps setup and +12.5 ps hold
at SS, -9.6 ps hold at FF in ``func``) and name other reference registers
than the release build's. The newest build's constraints read back with
the following worst slacks, equal to its sign-off run's, and name
``u_sad_array.lane[7].u_lane.cost[18]`` (``clk``),
``u_registers.counter_clear_toggle`` (``aclk``) and
``u_sensor_interface.u_sensor_reset.hold[1]`` (``sensor_clk``) as
reference registers at the slow corner.

============ ============ ===========
Mode, corner Setup (ps)   Hold (ps)
============ ============ ===========
func, slow   +7.693       +18.575
func, typ.   +128.735     +12.442
func, fast   +174.809     +2.568
shift, slow  +252.384     +18.575
shift, typ.  +437.705     +12.442
shift, fast  +529.053     +2.568
============ ============ ===========

The description below is of the views that ``make views`` built from the
final database of ``runs/release-1.0``. The GDS is the file whose DRC and
LVS that run passed. The abstract has the outline of section 2, the pins of
section 3, 12 VDD and 13 VSS straps on M9 as pins, obstructions over the
whole block on the implant layers and M1 to M7, and one on each of the 35
M8 strap shapes. The netlist without physical cells is the final stage's
own, and the physical netlist adds 3,690 taps, 32,242 fillers and 80,520
decaps. The constraints name ``u_sad_array.lane[2].u_lane.carry_q[7]``
(``clk``), ``u_registers.alert_on`` (``aclk``) and
``u_sensor_interface.u_sensor_reset.hold[0]`` (``sensor_clk``) as
reference registers at the slow corner, the same as the sign-off run at
SS. The register differs by corner, hence one file per mode and corner.
The following table gives the read-back worst slacks, which equal the
sign-off run's in all 12 figures.

============ ============ ===========
Mode, corner Setup (ps)   Hold (ps)
============ ============ ===========
func, slow   +11.674      +19.601
func, typ.   +112.651     +4.863
func, fast   +158.950     -10.840
shift, slow  +234.580     +19.601
shift, typ.  +408.712     +4.863
shift, fast  +506.417     -10.840
============ ============ ===========

The kit's extraction rules hold a single process corner, and the flow's
final stage extracts the routed design once with them. The views therefore
carry one SPEF for every corner. It is the final stage's extraction and,
but for its date line, equals the sign-off run's, which reads the same
file at SS, TT and FF.

The timing models carry neither the 5% timing derate nor the 10% on the
SRAMs and the sensor. Of the 547 ports, 499 have arcs in both models (375
setup, 373 hold and 124 clock to output), in the release build's models as
in the committed ones. The 48 without are the three clocks, ``scan_en`` and
``test_mode``, the 41 unread inputs and the two constant response bits. The
sensor's views are copies of the project's own. ``make views-check-bad``
was not run on the views of the release build. It failed on both bad inputs
with the committed views, as it should (``runs/signoff-cfb6fe8``). The
following were not checked: the abstract in a chip-level route (the cut
layers carry no obstruction), the models against flat timing in a context,
and the constraints in a timer other than OpenSTA.

11 Estimates
============

The kit's SRAMs are abstract and have no power view, and the sensor's
figure comes from its sheet. The locked limits
(``signoff/ashcroft_mdu.limits.toml``) give the power that sign-off adds
for each macro. The macro power table of the hand-off views carries the
same figures, in ``runs/release-1.0`` as in the committed views, and the
following table lists them.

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
57.4 mW at the bench workload in ``runs/release-1.0``, while the
sensor's views give none. The power of section 8.3 and the IR drop of
section 8.2 rest on these figures and are estimates. The SRAMs have a
single typical timing view and the sensor's sheet gives one delay for
every corner, so both are derated by 10% each way, and every path through
them is an estimate too. The kit ships no model of fakeram7_128x64, so the
project provides one with the kit's ports (``tb/fakeram7_128x64_model.sv``)
for simulation.

The views and the figures of ``runs/release-1.0`` come from a database
that is not signed off, with the open items of section 1. A signed-off run
replaces the following figures.

======================= ====================== ==============================
Figure                  Value now              Run
======================= ====================== ==============================
Outline                 315.792 x 198.720 um   ``runs/release-1.0``
IR drop VDD / VSS       2.71% / 2.28%          ``runs/release-1.0``
Sensor supply VDD / VSS 0.478% / 0.335%        ``runs/release-1.0``
Power, bench workload   195.9 mW               ``runs/release-1.0``
``clk`` insertion       463.5 to 597.7 ps      ``runs/release-1.0``
Port register window    72.7 ps at SS          ``runs/release-1.0``
Worst setup and hold    +11.7 ps (SS),         ``runs/release-1.0``
                        -10.8 ps (FF)
Chain lengths           545, 546, 170, 24      ``runs/release-1.0``
Read-back worst slacks  as the sign-off run's  ``runs/release-1.0``
======================= ====================== ==============================
