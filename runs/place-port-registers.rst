..
   ==========================================================================
   place-port-registers.rst
   Port registers placed beside their pins, and placement repeatability
   ==========================================================================

=========================================================
Port registers beside their pins, placement repeatability
=========================================================

1. Worst path of the clean sign-off run
========================================

The clean-checkout sign-off run of ``runs/signoff-clean-b13b945`` fails
setup at SS by -28.7 ps from ``u_decision.beat[1]`` into the result
register ``u_decision.res_data[14]``. The path ends at the register's D
pin, not at a port: it is a register-to-register path inside the decision
unit. In the routed database the capture register lies at (306, 87) um,
11 um from its pin on the east edge, and the launch register at
(230, 83) um. The cone runs west to x = 192 um and back, and a BUFx2 at
(237, 68) um drives 18.9 fF over the tier channel to the register. The
capture clock comes through the decision unit's clock gate and arrives
137 ps before the launch clock (442 against 579 ps).

.. code-block:: text

   u_decision.beat[1]/QN          40  41.1 fF   0.6738
   place11437/Y (BUFx2)            1  19.0 fF   1.3346
   u_decision.res_data[14]/D                    1.3519  data arrival
   u_decision.res_data[14]/CLK                  1.3827  (442 ps after the edge)
                                               -0.0287  slack (VIOLATED)

At global route of the seeded build (commit ``dd715c0``, 4 threads) every
port path meets its budget with room to spare, and the same register
endpoint has +126.1 ps. The loss to -28.7 ps comes after global route, on
the internal path and its clock, so placing the port registers does not
by itself repair it.

2. Placement rule
=================

``flow/port_registers.tcl`` runs before global placement
(``PRE_GLOBAL_PLACE_TCL``). It finds the registers of each budgeted
interface (``ref_``, ``cur_``, ``col_``, ``res_``, ``s_axi_``) by walking
each port's cone through logic to the first registers: forward from an
input, backward from an output. It sets each register at the free slot
nearest its pins, just inside the edge, and fixes it for global placement.
Slots lie on every other row with a gap between neighbours, so that hold
buffers find room. ``flow/global_place.tcl`` releases the registers after
global placement, and legalization and repair treat them as any other
cell. A port whose cone holds more than 8 registers leaves them free, and
so does a register with pins on two edges.

The following table gives the registers held per edge in the run of
commit ``d59ace3``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Interfaces
     - Registers
   * - West (channel between the tiers)
     - ``ref_``, ``cur_``
     - 262
   * - East (channel between the tiers)
     - ``res_``
     - 65
   * - North
     - ``col_``
     - 44
   * - South
     - ``s_axi_``
     - 89

Left free: ``res_ready`` (9 registers) and ``status_waiting`` (pins on the
west and north edges).

3. Results
==========

The run of commit ``d59ace3`` (``make global-route NUM_CORES=4``, from
global placement on) is set against the seeded build of commit
``dd715c0``, also at 4 threads. Both start from the same floorplan
database. The stage figures are the flow's own at the end of global route
(slow corner for setup, both corners for hold, global-route parasitics).
The floorplan check ran on each ``3_place.odb``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Seeded build
     - Port registers by pins
   * - Setup WNS after the repair (40 ps margin)
     - +31.1 ps
     - +37.3 ps
   * - Setup TNS
     - 0
     - 0
   * - Hold WNS and misses
     - -1.13 ps, 1 endpoint
     - +2.02 ps, 0
   * - Repair: resized, setup and hold buffers
     - 245, 28, 83
     - 305, 13, 49
   * - Worst setup before the repair
     - -41.8 ps
     - -79.7 ps (an SRAM write data pin)
   * - Global route overflow
     - 0
     - 0
   * - Global route wire length
     - 776,825 um
     - 777,396 um
   * - Standard cell area
     - 8,207.8 um2
     - 8,092.3 um2
   * - Setup at global placement (ideal clocks), WNS and TNS
     - -61.4 ps, -1,776.8 ps
     - -50.9 ps, -110.2 ps
   * - Detailed placement HPWL
     - 509,997 um
     - 517,008 um
   * - SAD centroid from the sensor centre (at most 25 um)
     - 18.5 um
     - 18.2 um

Every check of ``check_floorplan.tcl`` passes on both databases.

The next table gives the worst path through each interface's ports on the
global-routed databases, timed again in one session with both corners and
the route guides read back (setup at the slow corner, hold at the fast
one). That session puts the setup WNS of the seeded build at +24.0 ps,
against +31.1 ps in the stage itself, so the table compares the two builds
and does not replace the stage figures.

.. list-table::
   :header-rows: 1

   * - Ports
     - Seeded build, setup and hold (ps)
     - Port registers by pins, setup and hold (ps)
   * - ``ref_`` in
     - +185.1, -0.8
     - +113.5, +30.3
   * - ``ref_`` out
     - +255.9, +106.7
     - +209.4, +150.5
   * - ``cur_`` in
     - +174.5, -36.1
     - +153.8, +13.8
   * - ``cur_`` out
     - +312.2, +98.4
     - +269.9, +128.8
   * - ``col_`` in
     - +93.5, -19.8
     - +167.2, -17.3
   * - ``col_`` out
     - +119.6, +149.2
     - +121.5, +149.7
   * - ``res_`` in
     - +129.8, +3.9
     - +152.6, +11.0
   * - ``res_`` out
     - +184.8, +23.8
     - +253.0, +56.7
   * - ``s_axi_`` in
     - +577.3, +10.6
     - +578.3, +12.6
   * - ``s_axi_`` out
     - +553.4, +46.1
     - +586.3, +40.1
   * - Into the ``res_data`` registers
     - +126.1
     - +148.7

At global placement, before repair, ``u_ctu_buffer.cur_ready`` (-50.9 ps
from ``u_ctu_buffer.state[1]``) and the ``ref_ready`` output (-13.6 ps)
were the worst paths. The ready registers are port registers with wide
internal fan-in and fan-out, and held at the pins they pull their cone
with them. The repair at placement and global route closed both.

4. Repeatability
================

Two runs of the same commit (``d59ace3``) at ``NUM_CORES=4`` went side
by side into two build folders from the same floorplan, and each stage's
database was compared byte for byte and by a dump of every instance's
name, master, location, orientation and status and every net's pins.

.. list-table::
   :header-rows: 1

   * - Stage
     - Database bytes
     - Instances and nets
   * - ``3_1_place_gp_skip_io``
     - equal (also equal to the seeded build's)
     - equal
   * - ``3_2_place_iop``
     - equal (also equal to the seeded build's)
     - equal
   * - ``3_3_place_gp``
     - equal
     - equal
   * - ``3_4_place_resized``
     - equal
     - equal
   * - ``3_5_place_dp``
     - equal
     - equal
   * - ``4_1_cts`` and ``4_cts``
     - 10 bytes differ
     - equal (58,986 instances)

Global placement, timing-driven mode included, and the resizer repeat bit
for bit at a fixed count of 4 threads. The first stage that differs is
the clock tree stage, in the branch balancing of ``flow/post_cts.tcl``.
It walks the clock gate branches in the order of ``array names``, whose
keys are the database handles' names, and so in an order that changes
from run to run. The logs differ only in the order of three FLW-0980
lines:

.. code-block:: text

   run 1   u_ctu_buffer.u_clock_gate.u_icg 22.3 ps late: delaybuf_46_clk skipped
           _45745_ 19.5 ps late: delaybuf_14_clk skipped
           _45741_ 16.9 ps late: delaybuf_14_clk skipped
   run 2   u_ctu_buffer.u_clock_gate.u_icg 22.3 ps late: delaybuf_46_clk skipped
           _45741_ 16.9 ps late: delaybuf_14_clk skipped
           _45745_ 19.5 ps late: delaybuf_14_clk skipped

The netlist and placement come out the same, but the buffer and net that
two branches share are destroyed in a different order, which leaves the
database's free lists in another order. Later stages that walk the
database in its own order may then diverge. Walking the branches sorted
by instance name (``lsort`` on ``getName``) would pin it. That file is
outside this change and is left as it is.

The spread of the SAD centroid (18.2 to 18.6 um) came from runs at 8
threads, which were not repeated here. At 4 threads placement repeats, so
the spread at 8 threads is either the thread count or a change between
those runs. The seeded build and this run differ only by the port
registers and give 18.5 and 18.2 um.

5. Open items
=============

Neither build was routed or signed off, so the -28.7 ps path of section 1
was not timed again on extracted wires. The hold figures of the port
table come from a two-corner session, which the flow's settings note as
unreliable at the ports, and the stage's own hold figures are the ones
to judge by. Runs at 8 threads were not made. The seeded build's stage
stamps were made in another checkout and did not match this one, since
the stage hash takes in absolute paths; its synthesis results were
restored from a sibling seed of the same time and the stamps written
again, so that only global placement and after were redone.
