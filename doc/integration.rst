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

Chip integration takes release 1.3, commit ``1c8582c``
(``runs/releases``), and its views in ``views_eco2/`` (sections 10, 13
and 14). Release 1.3 is release 1.1 with ECO 1, which gives
``thermal_alert`` a clear level below its set level, and ECO 2, which makes
the sensor interface await one conversion after ``rst_n`` and
``MERGE_LOOP_MAX`` count the loop into every CTU but the first of a
picture, each applied to the routed database before it. Its build gave
SIGNOFF PASS with ``signoff/ashcroft_mdu_eco2.toml`` and passed every
project check (``runs/eco2-route``). It passes setup (+7.7 ps at SS), hold
(+2.6 ps at FF), the port window (44.3 ps at worst, at FF, against
47.05 ps) and slew at every corner in both modes. A fresh clone of the
release gave the same databases and SIGNOFF PASS in ``make signoff`` and
under ``signoff run --release`` (``runs/release-1.3``). Section 14 gives
what ECO 2 changed.

Release 1.2 (commit ``fe21dd5``, ``runs/release-1.2``) is signed off from a
clean checkout and superseded by release 1.3. Section 13 gives what ECO 1
changed.

Release 1.1 (commit ``6797dda``, ``runs/release-1.1``) is signed off and
superseded by release 1.2. Its flow is that of ``731be66``, and its timing
ECO takes the clock leaf of the two last port registers outside the window
to SLVT and puts one repeater on a 178 um net. Release 1.0 (commit
``109040a``, ``runs/release-1.0``) is not for integration. It missed hold
at FF, the port window and the slew limit, and its views did not rebuild.

The following items are open:

* The ``clk`` tree still has about 360 ps of delay buffers in front of the
  register tree, and the mean ``clk`` arrival at the registers is 448 ps at
  SS. Three trees without them each lost the port window, clock slew or
  the ``aclk`` match. The port window passes by the ECO's clock leaf step,
  with 2.7 ps to spare at FF.
* Release 1.1's timing ECO route visits the whole die in every pass, so
  the route of one repeater took 38 to 51 min at 31 GB. The routes of
  ECO 1 (21 min) and ECO 2 (17 min) stay beside their own nets.
* The ECOs' new wires keep only the layer spacing to kept clock wires, so
  64 segment pairs of ECO 1 and 13 of ECO 2 lie inside the clock tree's
  double spacing (sections 13 and 14). Sign-off times no crosstalk. A
  static bound of both ECOs' coupling to the clock nets, at 0 and twice
  its value, fails no endpoint (``runs/eco2-coupling-bound``); noise on
  the clock nets was not analysed.
* The window in which the chip may deliver ``clk`` and ``aclk`` depends
  on the transitions at their ports, and is less than 10 ps late for
  ``aclk`` when both transitions are equal and above about 18 ps
  (section 4.1, ``runs/eco2-clock-slew``).
* The flush after ``rst_n`` relies on the sensor ignoring a start while it
  converts and ending every conversion with one ``done`` (specification,
  section 5.1). Only the project's sensor model has been run against it,
  so chip integration must confirm it for the sensor.
* Three mutants survive the sign-off check (28 of 30 caught, 19 of 20 in
  control). All three are proved equal to the RTL at its ports by
  k-induction with ``scan_en`` free (``runs/bench-survivors-formal``), and
  the proofs are not part of CI.
* The power and timing of the SRAMs and the sensor are estimates
  (section 11).

Sections 2 to 12 describe release 1.1's build, which the ECO builds keep
but for what sections 13 and 14 list. Every measured figure in them is of
``runs/eco-window-repeater`` unless it names another run. The closing run
of release 1.1 and both release runs built the same databases and gave
the same sign-off figures. Studies that were run only on older
databases keep their own figures and runs. The ports, streams and
registers are given in the interface document, and the function,
floorplan and timing in the specification.

2 Outline and layers
====================

The die adds one row (0.27 um) above and below the core and 0.108 um on
either side, so that the rails of the outermost rows and the cells' own
rails stay inside the outline, on which chip assembly abuts blocks. The
following table gives the outline of the final database of
``runs/eco-window-repeater``.

============== ===================================== ==========
Figure         Value                                 Unit
============== ===================================== ==========
Die            315.792 x 198.720, origin at (0, 0)   um
Core           (0.108, 0.270) to (315.684, 198.450)  um
Core size      315.576 x 198.180                     um
Die area       62,754.2                              um2
Core area      62,540.9                              um2
Utilization    53.03 at the floorplan, 54.92 final   %
Aspect         1.589
============== ===================================== ==========

The final utilization is the targets script's and counts 8,132 um2 of
cells and 26,218 um2 of macros in the core, without fill. The abstract
built from that database has the same size, 315.792 by 198.72 um, and
equals the committed one. The synthesis of ``ec3e627`` added about 1% of
cell area, so the floorplan made the die 0.432 um wider than the
315.360 um of the commits before it.

The SRAMs stand upright in a south and a north tier in the west and east
zones, at the core edges, on the first M4 track grid point inside the core
(0.144 um from the west and east die edges, 0.288 um from the south and
north ones). The thermal sensor's centre lies at 40% of the die width and
55% of its height. The floorplan check of ``runs/signoff-clean-731be66``
on the final database found its centre at (126.34, 109.30) um, 0.02 and
0.00 um off, and no standard cell within the 5 um halo. The layers are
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
``runs/eco-window-repeater`` by edge and layer, with the span of their
centres along the edge.

======= ==================================== ===== ===== ===================
Edge    Ports                                Pins  Layer Centres (um)
======= ==================================== ===== ===== ===================
West    ``ref_*``, ``cur_*``                 262   M4    y 85.356 to 113.388
East    ``res_*``                            66    M4    y 85.356 to 113.388
North   ``col_*``, ``thermal_alert``         68    M5    x 192.300 to 237.804
South   ``s_axi_*``, ``clk``, ``aclk``,      151   M5    x 98.028 to 208.044
        ``sensor_clk``, ``rst_n``,
        ``aresetn``, ``scan_en``,
        ``scan_in``, ``scan_out``,
        ``test_mode``
Total                                        547
======= ==================================== ===== ===== ===================

This gives 328 pins on M4 and 219 on M5, and no signal pin lies on another
layer. The counts follow from the port widths of the interface document,
section 1. Every one of the 547 signal pins of the abstract lies on the
edge of its interface, as the floorplan check of
``runs/signoff-clean-731be66`` found in the final database. Pin coordinates come from the placer and are read
from the abstract.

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
source. Paths between the two clocks are timed as synchronous paths, and
the constraints add 10 ps to their uncertainty, which gives 38 ps for
setup and 18 ps for hold against 28 ps and 8 ps on every other path. The
constraints also drive each clock port, like every input, by a
``BUFx2_ASAP7_75t_L``, which puts ``clk`` at its port 9.4 ps (FF) to
15.3 ps (SS) after ``aclk``, since the ``clk`` port's net carries more
load.

How far apart the chip may deliver the two clocks therefore depends on
the transitions at the two ports. ``aclk`` may arrive at its port at most
24 ps before ``clk``, and at most the time given below after it; a
negative figure means that ``aclk`` must arrive that much before ``clk``.
The figures come from ``runs/eco2-clock-slew``, with both clocks' arrival
at their ports taken as equal and the same transition at every corner.
For transitions between the rows or columns, read the next larger
``aclk`` row and the next smaller ``clk`` column.

============ ====== ====== ====== ====== ====== ====== ======
``aclk`` tr. ``clk`` transition (ps)
------------ ------------------------------------------------
(ps)         5      10     20     35     50     70     100
============ ====== ====== ====== ====== ====== ====== ======
5            12.1   12.5   13.2   13.9   14.7   15.4   16.2
10           10.8   11.3   11.9   12.7   13.5   14.2   15.0
20           8.7    9.1    9.8    10.6   11.3   12.0   12.8
35           5.9    6.3    7.0    7.8    8.6    9.2    10.0
50           4.0    4.4    5.1    5.9    6.7    7.3    8.1
70           0.9    1.6    2.7    3.5    4.3    4.9    5.7
100          -4.1   -3.4   -2.1   -0.7   0.8    2.1    3.2
============ ====== ====== ====== ====== ====== ====== ======

Up to about 70 ps on ``aclk`` the limit is the hold from
``u_registers.commit_taken`` (``clk``) into ``u_registers.commit``
(``aclk``) at FF, and beyond it mostly the setup from the ``aclk``
registers into ``u_sensor_interface.thermal_alert`` at SS. The
``aclk`` port's transition counts about three times as much as the
``clk`` port's. The two ports lie 79.4 um
apart on the south edge, ``clk`` at x = 98.028 um and ``aclk`` at
x = 177.420 um in the abstract of ``runs/eco-window-repeater``. The
crossings between ``sensor_clk`` and ``clk`` go through two-flop
synchronizers and need nothing of the chip.

4.2 Clock insertion
-------------------

Each clock has its own tree inside the block. The clock tree stage buffers
the ``aclk`` port until the mean ``aclk`` latency at the registers reaches
that of ``clk``. In ``runs/eco-window-repeater`` it added 13 buffers, which
gave 507.5 ps against 513.9 ps with placement parasitics. The following
table gives the insertion delays from the ports to the register and SRAM
clock pins on the final extracted wires at the slow corner, as the
project's targets script reported them for ``runs/eco-window-repeater``.

============== ========== ================ ========= ==========
Clock          Clock pins Insertion (ps)   Mean (ps) Spread (ps)
============== ========== ================ ========= ==========
``clk``        7,656      419.8 to 536.4   482.5     116.6
``aclk``       172        500.2 to 507.6   503.5     7.4
``sensor_clk`` 27         196.9 to 234.3   224.9     37.4
============== ========== ================ ========= ==========

On the final wires ``aclk`` arrives later than ``clk`` on average, at
503.5 ps against 482.5 ps. The sign-off timing counts both trees as built.
Of the endpoints in the sign-off run's endpoint list whose worst path runs
between the two clocks, the worst setup slack is +123.6 ps at SS (``aclk``
to ``clk``, into ``u_sensor_interface.interval_due``) and the worst hold
slack +3.9 ps at FF (``clk`` to ``aclk``, from
``u_registers.commit_taken`` into ``u_registers.commit``).

The port budgets of section 6 count from the mean clock arrival at the
port registers. The sign-off clocks check measures how far each port
register's clock arrival lies from that mean, and the following table gives
its figures for mode ``func`` in ``runs/eco-window-repeater``.

============== ============== ========= ======= ======= =======
Clock          Port registers Limit     SS      TT      FF
============== ============== ========= ======= ======= =======
``clk``        406            47.05 ps  42.8 ps 43.3 ps 44.3 ps
``aclk``       88             94.1 ps   3.2 ps  3.7 ps  4.1 ps
``sensor_clk`` 2              1,000 ps  9.8 ps  8.2 ps  7.3 ps
============== ============== ========= ======= ======= =======

Every port register lies inside its window at every corner. The worst
``clk`` port registers are ``u_ctu_buffer.cur_ready``, at 491.2 ps against
the mean of 448.4 ps at SS, and ``u_ctu_buffer.in_valid``, at 325.1 ps
against 280.7 ps at FF. Both sit on the one clock leaf that the ECO took
to SLVT. In mode ``shift`` the window is 500 ps, and every port register
lies inside it.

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
1,882 ps, without hold or removal checks. In the endpoint list of the
sign-off run of ``runs/eco-window-repeater`` the recovery paths met these
bounds with 926.8 ps (``rst_n``) and 1,875.0 ps (``aresetn``) to spare at
SS. The four-state run of the same build's final netlist held both resets
low for 40 ``clk`` cycles with all clocks running (``clk`` at 10 ns), and
every control output was known from cycle 10 of the reset to cycle 600.
The same run without reset found them unknown from cycle 10, so the check
is seen to fail.

6 Port budgets
==============

The external delays below are the chip's share of each path. They count
from the mean clock arrival at the block's port registers, and the minimum
external delay is 0 ps on every interface. The block is timed with inputs
driven by a BUFx2_ASAP7_75t_L and outputs loaded with 5 fF. The following
table gives the budgets of mode ``func`` with the worst setup slack at SS
and the worst hold slack at FF of each interface, which are its worst
corners, read from the views of ``runs/eco-window-repeater`` with ``make
views-interfaces``.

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
     - +19.9 / +140.1
     - +23.1 / +151.9
   * - ``cur_*``
     - ``clk``
     - 375 / 0
     - 375 / 0
     - +51.9 / +206.2
     - +21.6 / +173.8
   * - ``col_*``
     - ``clk``
     - 470 / 0
     - 470 / 0
     - +53.1 / +254.2
     - +19.2 / +92.8
   * - ``res_*``
     - ``clk``
     - 420 / 0
     - 420 / 0
     - +68.7 / +272.8
     - +23.7 / +46.8
   * - ``s_axi_*``
     - ``aclk``
     - 940 / 0
     - 940 / 0
     - +636.0 / +483.6
     - +10.3 / +41.3
   * - ``scan_in``, ``scan_out``
     - chain's clock
     - 40% of the period / 0
     - 40% of the period / 0
     - +233.8 / +234.3
     - +7.6 / +47.1
   * - ``thermal_alert``
     - ``clk``
     - none
     - bounded at 1,882 ps (section 7)
     - none / +1,056.7
     - none / not timed

``make views-interfaces`` reads each corner's libraries, the view netlist,
the stand-alone constraints of the mode and corner and the SPEF into a
fresh OpenSTA, as the read-back check of section 10 does. For each
interface it searches every path from its input ports and every path to
its output ports, with the worst path of each endpoint kept, and reports
the worst setup and hold slack with the path's start and end. It fails if
an interface matches no port or gives no path. It was run for both modes
at the slow, typical and fast corners, and ``ashcroft_mdu_interfaces.txt``
in the views holds all 150 figures, each with the number of the
interface's ports on that side and of the paths found, one per endpoint.
No figure is negative. The following lines of the file give the two
smallest setup figures at SS and the two smallest hold figures at FF.

.. code-block:: text

   mode   corner   interface      dir     check  ports  paths   slack_ps  worst path
   func   slow     ref            input   setup    130    131     19.886  ref_valid -> status_waiting$_SDFF_PP0_/D
   func   slow     cur            input   setup    130    131     51.856  cur_valid -> status_waiting$_SDFF_PP0_/D
   func   fast     s_axi          input   hold      71     52     10.345  s_axi_wdata[2] -> u_registers.write_data[2]$_DFFE_PN_/D
   func   fast     scan           input   hold      16     16      7.630  scan_in[14] -> u_registers.write_address[1]$_DFFE_PN_/SI

The worst setup paths from ``ref_*``, ``cur_*`` and ``col_*`` all end at
``status_waiting``. The block's worst setup slack at SS, +7.7 ps, lies on a
path inside the block, from ``u_window_loader.in_data[47]`` to an SRAM
data pin, and its worst hold slack at FF, +2.6 ps, from
``u_ctu_buffer.in_data[104]`` into an SRAM. Where the sign-off run's list
of the worst path at each endpoint holds the same path, it gives the same
slack (for example +19.9 ps from ``ref_valid``, +140.1 ps to ``ref_ready``
and +41.3 ps to ``s_axi_rdata[0]``). The reset ports are left to section 5,
and ``scan_en`` and ``test_mode`` are constants in both modes. The
interface figures of the timing models were not compared with these.

The budgets rest on ``at_mean_arrival`` of the sign-off kit's constraint
procedures, which the chip does not have. The hand-off constraints of
section 10 therefore name the chosen register's clock pin as
``-reference_pin`` of each budget, one file per mode and corner.

7 Thermal alert
===============

``thermal_alert`` is a registered level in ``clk`` on the north edge, for
the chip's power manager. It is valid at the port within 1,882 ps of the
``clk`` edge at the block's ``clk`` port, and it has no hold requirement,
so the power manager takes it as a level. In ``runs/eco-window-repeater``
the path from ``u_sensor_interface.thermal_alert`` to the port met this
bound with a slack of 1,056.7 ps at SS, 1,242.9 ps at TT and 1,346.2 ps at
FF, read from its views with ``make views-interfaces``. The sign-off run's
endpoint list gives the same three figures.

A sensor readout starts on a write to ``SENSOR_REQUEST`` or when the
sampling interval of ``SENSOR_CONTROL``\ [31:16] expires, in units of 256
``clk`` cycles. How long a readout takes, also the first one after
``rst_n``, and how readouts, the alert enable and ``rst_n`` set and clear
``thermal_alert`` is given in the interface document, section 4, and the
set and clear levels in section 4.1. ``STATUS``\ [16] holds a copy of the
alert.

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
routed database of ``runs/eco-window-repeater`` at the power of section
8.3 (0.196 W on VDD). Its feed points equal those written from its own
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
   * - Routed, ``runs/eco-window-repeater``
     - 2.71% (18.9 mV)
     - 2.28% (15.9 mV)
     - 0.48% (3.3 mV)
     - 0.34% (2.3 mV)

On the database of ``runs/eco-window-repeater`` the worst VDD pin is at
the corner of the east SRAM tier (``ref_field[3].ref_bank[3]``, (307.29,
156.34) um) and the worst VSS pin at the west tier's
(``ref_field[0].ref_bank[0]``, (8.50, 42.19) um), as on the database of
``ec3e627``. The ring around the sensor was studied on the database of
``ec3e627`` only (``runs/ir-sensor-bumps``). There, within 10 um of the
sensor's halo, the VDD drop is at most 10.8 mV (1.54%) with the current
bump map and grid, against 13.4 mV (1.91%) with the lattice sites left
out. The routed run of ``4ec4efd`` had its worst
VDD pin in that ring, at (131.81, 126.36) um.

These figures are the block's own share of the drop, taken from an ideal
supply at every feed point. The chip's drop from its supply to the bumps
adds to them, so the chip's budget must hold the sum.

8.3 Power at the bench workload
-------------------------------

The sign-off power of ``runs/eco-window-repeater`` is 195.7 mW at the
typical corner, on the bench's sustained workload of 204,107.7 ns (216,905
``clk`` cycles at 0.941 ns) with the extracted parasitics, which is
39,943 nJ. All 196,225 pins are annotated with workload activity. The
activity comes from a run without cell delays, so glitch power is left
out. The specification's estimate was 152 to 192 mW (section 7.3). The
following table gives the split by group.

=============== ======== ==================================================
Group           mW       Basis
=============== ======== ==================================================
Macros          169.4    112.05 added for the 20 macros (section 11) and
                         57.4 from the SRAMs' own Liberty views
Clock network   10.0     Liberty, workload activity
Sequential      7.6      Liberty, workload activity
Combinational   8.7      Liberty, workload activity
Total           195.7
=============== ======== ==================================================

Without the added macro figures, Liberty gives 71.4 mW of internal power,
9.7 mW of switching power and 2.5 mW of leakage. The SRAMs and the sensor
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
``runs/eco-window-repeater``, 7,829 scan flops in all, with the length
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

The sign-off run of ``runs/eco-window-repeater`` timed the shift mode at a
setup slack of +252.4 ps at SS, on the 941 ps bound of ``rst_n``, and hold
slacks of +18.6 ps at SS and +2.6 ps at FF, the same as in mode ``func``.
In that mode the scan ports have setup slacks of +5,669.2 ps (``scan_in``)
and +5,669.7 ps (``scan_out``) at SS and hold slacks of +7.6 ps and
+47.1 ps at FF, read from its views with ``make views-interfaces``.
Capture is not a sign-off mode of the block.

10 Hand-off views
=================

``make views`` builds the views from the final database into
``build/views``, reads each constraint file back in a fresh OpenSTA with
the netlist and SPEF, and writes the worst slacks. ``make views-check-bad``
must then fail on renamed reference pins and on a model without the arc of
``res_valid``, and ``make views-interfaces`` times every interface on the
views (section 6). The following table lists the views.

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
   * - ``ashcroft_mdu_interfaces.txt``
     - Worst slacks of each interface, written by ``make views-interfaces``

The views committed in ``views/`` (the abstract, both timing models, the
six constraint files, the macro power table and the sensor's views) are
those of release 1.1. They equal, file for file, those that ``make views``
built from the final database of ``runs/eco-window-repeater``, with the
timing groups of the two models put in a fixed order by
``flow/lib_order.py`` (``runs/views-order``). The views of release 1.3,
which chip integration takes, are the same files in ``views_eco2/``, built
by ``make eco2-views`` from the ECO 2 build's final database (section 14),
and those of release 1.2 are in ``views_eco1/``, built
by ``make eco1-views`` from the ECO build's final database (section 13),
without the sensor's views, which stay in ``views/`` unchanged. ``make views`` on a
checkout builds the views from that checkout's own final database, and
sign-off compares them with the committed copies. The timing models and
constraints must come from the same build as the GDS and netlists they
are used with.

In ``runs/eco-window-repeater`` the GDS is the final stage's, whose DRC and
LVS the sign-off run passed. The abstract has the outline of section 2, the
pins of section 3, 12 VDD and 13 VSS straps on M9 as pins, obstructions
over the whole block on the implant layers and M1 to M7, and one on each of
the 35 M8 strap shapes. The netlist without physical cells is the final
stage's own, and the physical netlist adds 3,690 taps, 32,025 fillers and
80,791 decaps. The constraints name the reference registers that the
sign-off run chose at each corner. At the slow corner these are
``u_sad_array.lane[7].u_lane.cost[18]`` (``clk``),
``u_registers.counter_clear_toggle`` (``aclk``) and
``u_sensor_interface.u_sensor_reset.hold[1]`` (``sensor_clk``). The ``clk``
and ``aclk`` registers differ by corner, hence one file per mode and
corner. The following table gives the read-back worst slacks, which equal
the sign-off run's in all 12 figures.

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

The kit's extraction rules hold a single process corner, and the flow's
final stage extracts the routed design once with them. The views therefore
carry one SPEF for every corner. It is the final stage's extraction and,
but for its date line, equals the sign-off run's, which reads the same
file at SS, TT and FF.

The timing models carry neither the 5% timing derate nor the 10% on the
SRAMs and the sensor. Of the 547 ports, 499 have arcs in both models (375
setup, 373 hold and 124 clock to output). The 48 without are the three
clocks, ``scan_en`` and ``test_mode``, the 41 unread inputs and the two
constant response bits. The sensor's views are copies of the project's
own. ``make views-check-bad`` on copies of the views of
``runs/eco-window-repeater`` failed on both bad inputs, as it should. The
following were not checked: the abstract in a chip-level route (the cut
layers carry no obstruction), the models against flat timing in a context,
and the constraints in a timer other than OpenSTA.

11 Estimates
============

The kit's SRAMs are abstract and have no power view, and the sensor's
figure comes from its sheet. The locked limits
(``signoff/ashcroft_mdu.limits.toml``) give the power that sign-off adds
for each macro. The macro power table of the hand-off views carries the
same figures, in ``runs/eco-window-repeater`` as in the committed views,
and the following table lists them.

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
57.4 mW at the bench workload in ``runs/eco-window-repeater``, while the
sensor's views give none. The power of section 8.3 and the IR drop of
section 8.2 rest on these figures and are estimates. The SRAMs have a
single typical timing view and the sensor's sheet gives one delay for
every corner, so both are derated by 10% each way, and every path through
them is an estimate too. The kit ships no model of fakeram7_128x64, so the
project provides one with the kit's ports (``tb/fakeram7_128x64_model.sv``)
for simulation.

12 Main figures
===============

The following table gives the main figures of the signed-off build,
``runs/eco-window-repeater``, against their limits. The closing run
``runs/signoff-clean-731be66`` gave the same figures.

======================== ============================ =====================
Figure                   Value                        Limit
======================== ============================ =====================
Die                      315.792 x 198.720 um,        61,800 to 63,100 um2
                         62,754 um2
Utilization, final       54.92%                       none stated
Setup, SS / TT / FF      +7.7 / +128.7 / +174.8 ps    slack 0
Hold, SS / TT / FF       +18.6 / +12.4 / +2.6 ps      slack 0
Port register window     42.8 / 43.3 / 44.3 ps        47.05 ps
Slew, SS                 314.5 ps                     320 ps
Clock slew, TT           52.9 ps                      60 ps
``clk`` insertion, SS    419.8 to 536.4 ps            none stated
IR drop VDD / VSS        2.71% / 2.28%                3%
Sensor supply VDD / VSS  0.478% / 0.335%              1%
Power, bench workload    195.7 mW                     none, estimate 152 to
                                                      192 mW
Chain lengths            545, 546, 170 and 24 flops   none stated
======================== ============================ =====================

The timing figures are those of mode ``func``, and the port register
window is given at SS, TT and FF. The power and the IR drop rest on the
macro estimates of section 11. The power lies 3.7 mW above the
specification's estimate, to which sign-off does not hold it.

13 Release 1.2 (ECO 1)
======================

Release 1.2 gives ``thermal_alert`` a clear level below its set level.
It is a functional ECO on the routed database of release 1.1, built and
signed off from a clean checkout (``runs/release-1.2``), whose ECO build
equals that of ``runs/eco1-route`` bit for bit. The following list gives
what changed from release 1.1.

Registers
   ``SENSOR_THRESHOLD``\\ [27:16] is a hysteresis width, reset to 0
   (interface document, section 4.1). The alert is set when a readout
   exceeds the set level, ``SENSOR_THRESHOLD``\\ [11:0], cleared when a
   readout is at or below the clear level (the set level minus the width,
   held at 0), and held otherwise. A width of 0, which both the reset and
   a release 1.1 driver's write give, reproduces release 1.1. The register
   still resets to 0xFFF (interface document, section 3.1), with the width
   at 0.

Scan chains
   The twelve width flops are scan flops on ``aclk`` without a clock gate,
   as the set level's are. They join chain 14 after
   ``u_registers.threshold[11]`` and ahead of ``u_registers.threshold[10]``,
   which makes chain 14 182 flops long instead of 170; the shift run
   traced it at that length. Chain 14 still delivers ``scan_in[14]``
   uninverted at ``scan_out[14]``. The other chains are unchanged. The
   block has 7,841 scan flops.

Clock
   The new flops hang on the ``aclk`` leaf ``clkbuf_3_1__f_aclk_regs``,
   which now drives 19 flops instead of 7, so ``aclk`` has 184 clock pins
   instead of 172. Its insertion at SS is 502.5 to 509.8 ps, against 500.2
   to 507.6 ps.

Timing
   Sign-off of the ECO build gave the figures of release 1.1: setup
   +7.688 ps at SS, hold +2.585 ps at FF, the port register window at
   44.3 ps of 47.05 ps at FF and slew at 314.5 ps of 320 ps. The new alert
   path, from ``u_registers.threshold`` into
   ``u_sensor_interface.thermal_alert``, has at least 10 ps of setup at SS
   after 18 flavor swaps of the ECO's own cells. The hold into
   ``u_registers.commit`` at FF is +3.6 ps, against +3.9 ps. The path from
   ``thermal_alert`` to the port is unchanged. The ECO's route keeps only
   the layer spacing to kept clock wires: 64 segment pairs of 49 new nets,
   40 um side by side, lie inside the clock tree's double spacing, beside
   the ``aclk`` and ``sensor_clk`` roots among others (``runs/eco1-route``,
   section 10).
   Sign-off times no crosstalk. With the coupling between clock nets and
   the ECO's nets taken at twice its value, so that the ``aclk`` tree is
   slowed, the hold into ``u_registers.commit`` at FF falls to +1.85 ps,
   and no endpoint fails at any corner (``runs/eco1-coupling-bound``).
   Noise on the clock nets was not analysed.

Views
   The views of the ECO 1 build are in ``views_eco1/``, which chip
   integration took for release 1.2. Its LEF and macro power file equal
   those of release 1.1. Its constraints take other reference registers
   for the port budgets, and the values of its Liberty models differ (the
   ``aclk`` pin's capacitance, for one, is 4.83 fF against 4.60 fF).
   ``views/`` keeps release 1.1's views for the base configuration, whose
   sign-off compares them with release 1.1's build.

14 Release 1.3 (ECO 2)
======================

Release 1.3 is a functional ECO on the routed database of release 1.2,
built and signed off in one working checkout from an empty build folder
(``runs/eco2-route``) and again from a fresh clone (``runs/release-1.3``).
The following list gives what changed from release 1.2.

Behaviour
   After ``rst_n`` the sensor interface raises the sensor's ``start`` at
   the first ``sensor_clk`` edge after its own reset and drops the
   ``done`` that follows, so the first readout after ``rst_n`` takes up to
   one more conversion time (interface document, section 4). The sensor
   thus converts once after every ``rst_n`` (specification, section 5.1).
   ``MERGE_LOOP_MAX`` takes the loop into every CTU but the first of a
   picture (specification, section 3.7). No register, port or port budget
   changes.

Scan chains
   The flush flop ``u_sensor_interface.flushing`` is a scan flop on
   ``sensor_clk`` without a clock gate. It joins chain 15 after
   ``u_sensor_interface.converting`` and ahead of
   ``u_sensor_interface.request_seen``, which makes chain 15 25 flops long
   instead of 24, so ``scan_out[15]`` now delivers ``scan_in[15]``
   inverted. The shift run traced it at that length. The other chains are
   unchanged, and the block has 7,842 scan flops.

Clock
   The new flop hangs on the ``sensor_clk`` leaf net
   ``clknet_1_1__leaf_sensor_clk_regs``, driven by
   ``clkbuf_1_1__f_sensor_clk_regs``, which now drives 9 flops instead of
   8. The leaf net was routed again with the ECO's nets.

Timing
   Sign-off gave setup +7.669 ps at SS (release 1.2: +7.688 ps), hold +2.584
   ps at FF (+2.585 ps), the port register window at 44.3 ps of 47.05 ps at
   FF and slew at 314.5 ps of 320 ps. The worst path into the edited
   registers had +484.6 ps of setup at SS at global route, and after the
   route no path under 10 ps ran through a new cell. Five hold buffers
   repair the sensor's ``start`` pin, whose 100 ps hold from ``sensor_up``
   had -46.1 ps at FF after the edit, and one a kept register beside the new
   merge loop cones. The shift mode's setup at SS, on the 941 ps bound of
   ``rst_n`` into ``u_sensor_interface.interval_due``, is +227.2 ps against
   +242.3 ps: two new loads on ``rst_n``'s input buffer and a new wire on
   ``sensor_released``'s net slow the path's first stages by 15.2 ps
   (``runs/eco2-shift-trace``). The ECO's route left 13 segment pairs of 10
   new nets, 2.0 um side by side, inside the clock tree's double spacing,
   beside the ``sensor_clk`` and ``aclk`` roots among others. With the
   coupling between clock nets and both ECOs' nets at 0 and twice its
   value, no endpoint fails in mode ``func`` at any corner; the worst case
   is the hold into ``u_registers.commit`` at FF, +1.858 ps with the clock
   side slowed (``runs/eco2-coupling-bound``).

Views
   The views of release 1.3 are in ``views_eco2/``. Its LEF and macro
   power file equal those of release 1.2. Its constraints take other
   reference registers for the port budgets, and the values of its
   Liberty models differ slightly (the cell area, for one, is 33,851.0 um2
   against 33,849.3 um2 in the slow model).
