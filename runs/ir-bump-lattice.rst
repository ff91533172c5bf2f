..
   ==========================================================================
   ir-bump-lattice.rst
   Core inset, centred bump lattice and sensor bumps
   ==========================================================================

==============================================
Core inset, centred bump lattice and sensor bumps
==============================================

The clean-checkout run of ``b13b945`` (``runs/signoff-clean-b13b945``)
left three misses in the floorplan and power plan: rails of the outermost
rows standing 9 nm past the die edge, 3.55% of VDD drop at the east SRAM
tier's corner, and 2.07% (VDD) and 1.15% (VSS) at the sensor supply pins.
Commit ``17e9e46`` changes the floorplan and the grid. Its IR figures come
from the grid rebuilt on that run's routed database, not from a routed pass
of the new floorplan, which has not been made.

1 Method
========

The supply wires and supply pins of VDD and VSS were removed from the
routed database of the clean-checkout run (``6_final.odb``), and
``flow/pdn.tcl``, ``pdngen`` and ``flow/pdn_branches.tcl`` built the grid
again on it. The result was written as a stage of its own in the build's
results, and the sign-off IR group ran on it:

.. code-block:: text

   signoff run signoff/ashcroft_mdu.toml --only ir -D stage=6_ir_ref --out ...
   python3 flow/sensor_ir.py .../ir ...

Signal wiring does not enter the static drop of the supply nets. The new
grid's run used a copy of the configuration whose only change is the
included feed points, written by ``flow/power_sources.tcl`` from the
rebuilt database. The routed database keeps its own die (317.520 x
196.560 um) with its core on the die, so its bottom VSS rail was joined by
the via stacks that ``pdn_branches.tcl`` added before the inset; the new
floorplan needs no such join. On that die the lattice margins differ by
about 1 um from the new outline's.

With the scripts of ``bd3e6c5`` the rebuilt grid has the reference's shape
count on every layer and via level, and the IR group repeats the
reference figures to the last digit (table below), so the method matches.

2 Activity
==========

The IR group takes each instance's power from the workload run of the same
sign-off run: ``test=workload``, 216,905 clk cycles at 0.941 ns, power
read with the extracted parasitics. The power step's list of pins without
workload activity (``power/unannotated.txt``) is empty: 0 of 197,681 pins,
so 100% are annotated against the 95% bar. The clean-checkout report's
power check gives the same figure (``annotated: 100 % (at least 95), of
197681 pins``, 195.9 mW). The solver reads 0.196 W on VDD in both runs
below.

3 Outline
=========

The core was the die, so the M1 and M2 rails of the outermost rows, their
via stacks and the cells' own rails (ASAP7 draws them 9 nm past the cell)
stood past the die edge. The core is now inset by one row (0.27 um) above
and below and by 0.108 um on either side, which keeps rows and M2 tracks
counted from the die origin. The core takes the 53% starting utilization,
and the die is rounded to 2.16 um in height and 0.432 um in width as
before. The M5 straps now end one row inside the die, so ``pins.tcl``
keeps pins off every strap that ends within 1 um of a pin edge.

The first placement of the inset floorplan, with the SRAM tiers still
flush with the die edges, stopped after global placement on the flow's
macro check (``18 flow faults``, ``illegal macro: ... outside the core``).
The tiers now stand on the first M4 track grid point inside the core,
0.144 um from the west and east edges and 0.288 um from the south and
north ones, so that their pins stay on the die's M4 tracks. The floorplan
check and the pin spans take a tier within 1 um of an edge as standing at
it.

``make floorplan`` gives the following outline.

.. code-block:: text

   Die: 0 0 315.360 198.720, core: 0.108 0.270 315.252 198.450
   die                       62668.3 um2
   core                      62455.2 um2
   utilization                 52.99 %
   aspect                      1.587

The die area lies within the outline goal (61,800 to 63,100 um2). A new
``outline`` item of ``flow/check_floorplan.tcl`` looks at every supply
wire and via, every block pin and every shape of each placed cell or macro
within 1 um of the edge. It fails on the clean-checkout run's databases
and passes on the new floorplan.

.. code-block:: text

   clean-checkout 2_floorplan.odb
   FAIL outline  of 134173 shapes, 250 supply shapes, 0 pin shapes and 14 cells leave the die
   clean-checkout 3_place.odb
   FAIL outline  of 137375 shapes, 250 supply shapes, 0 pin shapes and 45 cells leave the die
   new 2_floorplan.odb
   PASS outline  of 133030 shapes, 0 supply shapes, 0 pin shapes and 0 cells leave the die
   PASS macro_orientation  20 macros by zone and tier, west MY, east R0

4 VDD and VSS drop
==================

The bump lattice was laid from the first M9 strap at 11.7 um, so it left
24.2 um to the west edge and 43.3 um to the east edge on VDD, and 36.7 um
west and 30.8 um east on VSS, whose three rows also left 50 um at the
south edge. The worst pins were the SRAMs farthest from a bump column:
VDD at the east tier's outer SRAM, VSS at the west tier's. The current
file shows that the east tier's current reaches it sideways on M8: across
x = 295 um in the south tier, 65% of 10.7 mA flows on M8, 27% on the macro
grid's M6 and 8% in the SRAM pins, and in the channel 78% on M8 and 16% on
M6. Over the outer SRAM, all of its 12.9 mA comes down through the M7
straps (13.7 mA through the M7 to M8 vias, 12.9 mA through M6 to M7), so
the macro grid is joined and the drop lies in the lateral M8 path.

The lattice is now centred on the die: VDD's west and south margins equal
VSS's east and north margins (27.5 and 10.8 um on the method's die, 26.4
and 11.9 um on the new one), with four rows per rail. The M9 straps are
laid through its columns, and M8 and M9 are drawn at their maximum width
of 2 um, since they carry no signals. M8 then carries 71% of the lateral
current into the outer SRAM. The table gives the sign-off IR group's
results.

.. list-table::
   :header-rows: 1

   * - Run
     - VDD drop
     - VSS rise
     - Worst VDD pin
     - Worst VSS pin
   * - Clean-checkout run, routed
     - 3.5481% (24.8 mV)
     - 2.7987% (19.6 mV)
     - ref_field[3].ref_bank[2] (309.16, 41.90)
     - ref_field[0].ref_bank[0] (8.36, 41.90)
   * - Grid of ``bd3e6c5`` rebuilt
     - 3.5481% (24.8 mV)
     - 2.7987% (19.6 mV)
     - same
     - same
   * - Grid of ``17e9e46`` rebuilt
     - 2.6166% (18.3 mV)
     - 2.359% (16.5 mV)
     - same
     - same

The voltage map's worst drop per SRAM column in the south tier (20 um bins
of ``ir/VDD.voltage.csv`` at y = 40 to 60 um) moved as the next table
shows, in mV.

.. list-table::
   :header-rows: 1

   * - Bin (x, um)
     - 0
     - 20
     - 240
     - 260
     - 280
     - 300
   * - VDD before
     - 11.6
     - 6.8
     - 10.1
     - 8.1
     - 17.8
     - 24.8
   * - VDD after
     - 11.1
     - 5.8
     - 8.9
     - 7.6
     - 12.6
     - 18.3
   * - VSS before
     - 19.6
     - 13.8
     - 9.6
     - 11.2
     - 7.9
     - 13.6
   * - VSS after
     - 16.5
     - 11.6
     - 5.6
     - 7.8
     - 5.3
     - 9.2

The next highest VDD drop after the change is 18.2 mV in the top row at
x = 100 um, beside the west tier, where the lattice's top VDD row now lies
35.8 um below the edge (21.6 um before).

5 Sensor supply
===============

The voltage map puts the sensor pins at 14.5 mV (VDD) and 8.0 mV (VSS),
while the mesh around the sensor reads 8 to 10 mV. The drop arose in the
sensor's own branches, each carrying the whole 1.5 mA: on VDD the landing
row was the lowest free one, so a 26 um M9 riser (9.5 mV, sum of current
times resistance over its segments) and an 8 um M8 feeder (3.1 mV) led to
the bump at (124.2, 125.0) um; on VSS a 14 um riser (5.0 mV) and an 8 um
feeder (3.0 mV). A 1.6 um strap of M8 or M9 takes 0.25 ohm/um, so no
branch from the lattice, 50 um apart per rail, can hold 1% (7 mV).

The sensor now has a bump of its own on each rail over it: VDD 12.5 um
south and VSS 12.5 um north of its centre, each pad centred on a core
strap of the other rail, so that it covers no core strap of its own and
lands only on the sensor's M9 riser. The riser crosses the M8 landing strap
under the pad and continues to the nearest lattice bump of its rail, which
keeps each net in one piece. The two lattice sites whose pads would come
within 9 um of the sensor bumps are left out. In the new run the joins to
the lattice carry 0.000 mA, so nothing else draws on the sensor bumps, and
the sign-off grid group passes on the rebuilt database (7 of 7 items, both
nets connected and fed).

.. list-table::
   :header-rows: 1

   * - Run
     - Sensor VDD
     - Sensor VSS
   * - Clean-checkout run, routed
     - 2.067% (14.5 mV)
     - 1.146% (8.0 mV)
   * - Grid of ``bd3e6c5`` rebuilt
     - 2.067%
     - 1.146%
   * - Grid of ``17e9e46`` rebuilt
     - 0.419% (2.9 mV)
     - 0.363% (2.5 mV)

6 Bump requirement
==================

The block needs the chip's bump map to place two bumps over the thermal
sensor, in addition to the 50 um lattice of each rail, and to tie them to
the chip's VDD and VSS. On the current outline they are 16 um pads centred
at (113.93, 96.80) um (VDD) and (126.43, 121.80) um (VSS), block
coordinates, landing on the block's M9 at x = 120.18 and 132.68 um. The
lattice sites VDD (126.43, 111.86) um and VSS (138.93, 136.86) um are left
out for them. Without these two bumps the sensor is fed only through its
joins to the lattice, and the sensor limit of 1% is not met.

7 Not checked
=============

* No routed pass of the new floorplan; all drop figures come from the
  rebuilt grid on the clean-checkout routed database, with its die.
* DRC of the 2 um M8 and M9 straps and of the sensor branches was not run
  (the widths are at the layers' maximum; the wide-metal spacing is 1 um
  and the branches keep 1.3 um).
* Timing, congestion and routing of the new outline were not measured.
  Placement was: global placement passed the flow's checks (0 faults),
  ``make check-floorplan`` passed every item on the placed database
  (outline: 0 of 135,997 shapes leave the die; SAD centroid 18.2 um from
  the sensor; 547 pins on their sides), and ``make check-floorplan-bad``
  failed on the turned macro as it should.
* ``signoff/pending`` still lists the VDD drop and the sensor drop; a run
  of the new grid makes the VDD row fail as resolved ("nothing fails under
  the pending row").
