..
   ==========================================================================
   specification.rst
   Ashcroft-MDU specification
   ==========================================================================

==========================
Ashcroft-MDU specification
==========================

1 Design
========

Ashcroft-MDU is the integer-pel motion decision unit of a field-coded 1080i
HEVC encoder. For every 64x64 CTU of a field picture it builds up to five
merge candidates, scores them, searches integer positions around the best
one in each of the four most recent coded fields, and emits the cheapest
partitioning (64x64, four 32x32 or sixteen 16x16 blocks) with its motion.
One unit serves two 1080i60 services. Each service codes 60 fields per
second of 30 x 9 CTUs, so the unit finishes 32,400 CTUs/s and a CTU gets at
most 30,000 cycles of the 1.0625 GHz core clock.

The block is one flat ASAP7 level with 19 SRAM macros and an embedded thermal
sensor. Its size follows the parameter ``LANES``, the number of SAD lanes
(8 to 24, 8 as built). The ports and registers are given in the interface
document.

2 Picture geometry
==================

A picture is ``W`` CTUs wide (``PIC_SIZE``\ [4:0]) and ``H`` lines high
(``PIC_SIZE``\ [25:16]). It has ``R`` = ceil(``H``/64) CTU rows, and the last
row is partial when ``H`` mod 64 is 32. A 540-line field is coded as 544
lines, so its ninth CTU row is partial. CTUs are processed in raster order.

In a partial row the lower 32x32 blocks (Z order 2 and 3) and their 16x16
blocks (Z order 8 to 15) are absent. The current stream carries rows 0 to 31
of each CTU only, absent blocks take part in no sum, and the 64x64 split is
forced.

3 Function
==========

3.1 Motion records
------------------

A motion record is (``ref``, ``mvx``, ``mvy``): a reference field slot 0 to
3 and a vector in integer pixels. Two records are equal when all three
fields are equal.

3.2 Merge list
--------------

The merge list of the CTU at (``cx``, ``cy``) is built from five sources,
taken in this order:

====== ============================================ ==========================
Source Record                                       Available when
====== ============================================ ==========================
A1     Final motion of the left CTU at its block    ``cx`` > 0
       (column 3, bottom present block row)
B1     Above-row entry 4*``cx`` + 3                 ``cy`` > 0
B0     Above-row entry 4*``cx`` + 4                 ``cy`` > 0 and
                                                    ``cx`` < ``W`` - 1
B2     Above-row entry 4*``cx`` - 1                 ``cy`` > 0 and ``cx`` > 0
Col    Scaled collocated vector, ``ref`` = 0        collocated beat available
                                                    with ``td`` /= 0
====== ============================================ ==========================

An available source enters the list when its record differs from every
record already in it. The list is then filled with zero records
(``ref`` = 0, 1, 2, 3 in turn, vector (0, 0)), each added only when not
already present, until it holds five entries or the zero records are used
up. The list therefore holds 4 or 5 entries.

B1, B0 and B2 always take the values that the CTU row above (row
``cy`` - 1) left in the above-row memory, even where a CTU of row ``cy`` has
since rewritten the entry (B2 after the left CTU's decision) or where the
writing CTU decided just before (B0 and B1 at a row start in a picture of one
or two CTUs' width).

The final motion of a block is the motion of the chosen partition that
covers it (section 3.6). The bottom present block row is block row 3, or 1
in a partial row. The above-row memory holds one entry per 16-pixel column
of the picture. After each CTU's decision, entries 4*``cx`` to
4*``cx`` + 3 are written with the final motion of the CTU's bottom present
block row, columns 0 to 3.

3.3 Temporal scaling
--------------------

The collocated vector is scaled by the HEVC rule with ``tb`` =
``TEMPORAL_DIST`` and ``td`` from the collocated beat, both signed 8-bit:

* ``tx`` = (16384 + (\|``td``\| >> 1)) / ``td``, the division truncating
  toward zero
* ``dsf`` = Clip3(-4096, 4095, (``tb`` * ``tx`` + 32) >> 6), an arithmetic
  shift
* ``mv`` = Clip3(-32768, 32767, Sign(``dsf`` * ``mvcol``) *
  ((\|``dsf`` * ``mvcol``\| + 127) >> 8)) for each component

Same-parity and opposite-parity references differ only in the distances
that software programs (even for the same parity, odd for the opposite).
For example ``td`` = 2, ``tb`` = 1 and ``mvcol`` = 24 give 12.

3.4 Window test and scoring
---------------------------

A vector is inside the window when -32 <= ``mvx`` <= 32 and
-32 <= ``mvy`` <= 32. The windows are rings of banks and would return wrapped
pixels beyond that. A list entry outside the window keeps its place but is
not scored and can never become the search centre. The list always holds an
inside entry, since decisions stay inside the window and the zero records
are inside.

Each inside entry ``i`` is scored in list order with one pass in its own
field at its own vector. The cost of partition ``p`` is
SAD\ :sub:`p` + ``LAMBDA`` * ``mbits``\ (``i``), with ``mbits`` = 1, 2, 3,
4, 4 for ``i`` = 0 to 4. The search centre is the inside entry whose 64x64
cost is lowest, the earlier entry winning a tie. In a partial row the 64x64
cost sums the present blocks only.

SAD\ :sub:`p` is the sum over the block's present pixels of
\|cur(``x``, ``y``) - ref\ :sub:`f`\ (``x`` + ``mvx``, ``y`` + ``mvy``)\|.

3.5 Search
----------

Let ``N`` be ``SEARCH_ROWS`` and (``ref*``, ``mv*``) the search centre. The
centre vector is clamped so that every searched position stays inside the
window:

* ``cx*`` = Clip3(-32 + floor(``LANES``/2), 32 - (``LANES`` - 1 -
  floor(``LANES``/2)), ``mv*x``)
* ``cy*`` = Clip3(-32 + floor(``N``/2), 32 - (``N`` - 1 - floor(``N``/2)),
  ``mv*y``)

Fields 0 to 3 are searched in turn, each at the same clamped centre. Pass
``j`` = 0 to ``N`` - 1 of a field has vertical offset ``dy`` = ``j`` -
floor(``N``/2), and lane ``l`` scores horizontal offset ``dx`` = ``l`` -
floor(``LANES``/2). At 16 lanes and 24 rows that is -8 to +7 by -12 to +11.
The position (``cx*`` + ``dx``, ``cy*`` + ``dy``) in field ``f`` costs
SAD\ :sub:`p` + ``LAMBDA`` * ``bits``, with

* ``bits`` = ``se``\ (``mvdx``) + ``se``\ (``mvdy``) + ``rbits``\ (``f``)
* (``mvdx``, ``mvdy``) = position - ``mv*``
* ``se``\ (``v``) = 2*floor(log2(``k`` + 1)) + 1, ``k`` = 2*``v`` - 1 for
  ``v`` > 0 and -2*``v`` otherwise
* ``rbits`` = 1, 2, 3, 3 for ``f`` = 0 to 3

3.6 Decision
------------

For each of the 21 partitions the decision keeps the lowest cost seen, with
its record and its merge flag and index. Costs are compared in this order:
list entries in list order, then fields 0 to 3, passes in order of ``j``,
and lanes in order of ``l``. A later cost replaces the kept one only when
it is strictly lower.

The split is chosen bottom up. 32x32 block ``q`` is split when the sum of
its four 16x16 costs is lower than its own cost, and its choice cost is the
lower of the two. The CTU is split when the sum of the four choice costs is
lower than the 64x64 cost. In a partial row the CTU is always split, and
blocks 2 and 3 are absent.

The chosen partitions are the 64x64 block when the CTU is not split, each
present 32x32 block that is not split in a split CTU, and each 16x16 block
of a split 32x32 block.

3.7 Merge loop
--------------

The left candidate of a CTU is its left neighbour's decision, so the merge
list cannot be built ahead. The above-row entries and the scaled collocated
vector are fetched and prepared during the previous CTU's search, and only
the left candidate, pruning and the zero fill remain. At a row start of a
picture one or two CTUs wide, B1 or B0 is the decision of the CTU before
(section 3.2). Every CTU but the first of a picture waits for that decision
before its list is built. The merge loop counts the cycles from the edge at
which a CTU's split decision is registered to the edge at which the next
CTU's merge list is complete, and must be at most 6. ``MERGE_LOOP_MAX``
holds the longest loop between two CTUs of one picture, which is every loop
into a CTU other than the first of a picture.

3.8 CTU schedule
----------------

The budget below is for steady operation with both streams keeping up. It
counts from the second CTU of a picture, since the first waits for four
whole windows.

=============================================== ==============================
Phase                                           Cycles
=============================================== ==============================
Merge loop                                      at most 6
Score up to five candidates, 256 cycles each    at most 1,280
Search: 4 fields x ``N`` passes x 256 cycles    24,576 at ``N`` = 24
Pipeline drain and decision                     at most 64
Stall while the last field's window is refilled at most 512 (1,024 at a row
                                                start)
Total                                           at most 26,950 at ``N`` = 24
=============================================== ==============================

A pass reads the current CTU in 16x16-block Z order, one 16-pixel row a
cycle, so a lane closes a 16x16 SAD every 16 cycles, a 32x32 every 64 and
the 64x64 every 256. A partial row's pass reads the 8 present 16x16 blocks
only, in 128 cycles.

4 Units
=======

The units below make up the block. Every unit runs on ``clk`` except where
the table says otherwise.

.. list-table::
   :header-rows: 1

   * - Module
     - Instance
     - Job
   * - ``mdu_window_loader``
     - ``u_window_loader``
     - Writes ``ref_`` beats into the field windows, one bank at a time
   * - ``mdu_ctu_buffer``
     - ``u_ctu_buffer``
     - Ping-pong current-CTU buffers, one loaded while the other is searched
   * - ``mdu_merge_builder``
     - ``u_merge_builder``
     - Merge list, above-row memory, collocated input and scaling
   * - ``mdu_bank_select``
     - ``u_bank_select``
     - Field select of each bank index, word rotation and aligner
   * - ``mdu_sad_array``
     - ``u_sad_array``
     - ``LANES`` x ``mdu_sad_lane``, block sums, costs and the minimum over lanes
   * - ``mdu_decision``
     - ``u_decision``
     - Best record per partition, split choice, result buffer and beats
   * - ``mdu_sequencer``
     - ``u_sequencer``
     - CTU phases, pass addresses, centre clamping, shadow sets
   * - ``mdu_registers``
     - ``u_registers``
     - AXI4-Lite slave and configuration on ``aclk``, status and counters on ``clk``
   * - ``mdu_sensor_interface``
     - ``u_sensor_interface``
     - Readout handshake across ``sensor_clk`` and ``clk``, alert with set
       and clear levels
   * - ``thermal_sensor``
     - ``u_thermal_sensor``
     - Thermal sensor black box

SRAMs, clock gates and synchronizers sit behind the wrappers
``mdu_sram_256x128``, ``mdu_sram_128x64``, ``mdu_clock_gate``,
``mdu_synchronizer`` and ``mdu_reset_synchronizer``.

5 Memories
==========

All macros are kit SRAMs, single port, with a single typical timing view.
Their timing is derated by 10%, and every figure that rests on them is an
estimate. The following table gives the groups.

.. list-table::
   :header-rows: 1

   * - Group
     - Macro
     - Count
     - Address
   * - ``ref_field[f].ref_bank[b]``
     - fakeram_256x128
     - 16
     - {slot / 4, window row}
   * - ``ctu_buffer[p]``
     - fakeram_256x128
     - 2
     - {row[5:0], word[1:0]}
   * - ``u_above_row``
     - fakeram7_128x64
     - 1
     - 16-pixel column, 0 to 119

A field window is a ring of eight 16-pixel column slots. Window column
``u`` (0 to 127) of the CTU at column ``cx`` sits in slot
``s`` = (``u``/16 + 4*``cx``) mod 8, held by bank ``s`` mod 4. A CTU
therefore overwrites only the four slots that the previous CTU no longer
needs, and a row start rewrites all eight. A read enables the four banks of
the field being scored or searched. The loader enables the one bank that it
writes, which always belongs to a field that is not being read, so each
macro has its own address, enable and write select.

A pass reads window row 32 + 16*``by`` + ``r`` + ``vy`` for block row ``r``
of block (``bx``, ``by``), from start pixel ``p`` = 32 + 16*``bx`` + ``vx``
- floor(``LANES``/2) in a search and ``p`` = 32 + 16*``bx`` + ``vx`` when a
candidate is scored (lane 0 alone). The four banks give words ``p``/16 to
``p``/16 + 3, which are rotated into order and shifted by ``p`` mod 16 to
give ``LANES`` + 15 pixels. Pixels beyond the window are never compared, so
the wrapped words there do not matter.

The kit ships no model of fakeram7_128x64, so the project provides one with
the kit's ports. The sensor's supply current and the SRAM power figures are
estimates: 6 mW per 256x128 macro, 3 mW for the 128x64 macro and 1.05 mW
(1.5 mA) for the sensor.

5.1 Thermal sensor views
------------------------

The project writes the sensor's abstract and timing views from its sheet
(24 x 24 um, blocks M1 to M5, 50 MHz clock, start and mode with 300 ps setup
and 100 ps hold, result and done valid 3 ns after the clock edge, 1.5 mA
from the core rails). They read the sheet as follows.

* LEF (``views/thermal_sensor.lef``): a 24 x 24 um CLASS BLOCK whose
  obstruction covers the whole outline on M1 to M5 and nothing above, so
  that M6 and M7 cross it. The 19 signal pins lie on M4 on the west edge,
  which faces the sensor interface's flops, 0.96 um apart on the M4 track
  grid. VDD and VSS are full-height M5 stripes, alternating 1.2 um apart,
  which the sensor's own M6 straps cross.
* Liberty (``views/thermal_sensor_ss.lib``, ``_tt.lib``, ``_ff.lib``, at the
  kit's 0.63, 0.70 and 0.77 V): ``clk`` is a clock pin. ``start`` and
  ``mode[3:0]`` have setup and hold checks of 300 ps and 100 ps to the
  rising clock at every slew. ``result[11:0]`` and ``done`` have one
  rising-edge arc from ``clk`` of 3,000 ps at every slew and load up to
  46 fF. "Valid 3 ns after the edge" is read as an output that changes no
  earlier and settles no later than 3 ns, so 3,000 ps is both the maximum
  and the minimum clock-to-output delay: the ``sensor_clk`` flops that take
  ``result`` and ``done`` have no hold exposure, and 3 ns leaves most of the
  20 ns period for setup. The sheet gives one figure for all corners, so the three views
  hold the same delays, and every mode derates the sensor's cell delays by
  10% each way.
* Power: the views carry no power; the sensor's 1.05 mW (1.5 mA at
  0.7 V) is stated to sign-off separately.

The sheet does not describe the readout protocol. The sensor interface
relies on the behaviour below, which the project's sensor model has, and
which chip integration must confirm for the sensor.

* A ``start`` sampled high at a rising ``clk`` edge while the sensor is
  idle begins a conversion in the ``mode`` sampled with it.
* A ``start`` during a conversion, including at the edge that ends it, is
  ignored, and the conversion goes on.
* ``done`` is high for the one ``clk`` period after the edge that ends a
  conversion, and ``result`` is valid while it is high.
* The sensor has no reset. A conversion under way when ``rst_n`` is
  asserted runs to its end and raises ``done``.

``tests/views/check_sensor_views.py`` holds the views to these readings
and runs in CI, together with a copy carrying a wrong setup value, which it
must reject.

6 Clocks, resets and test
=========================

6.1 Clocks
----------

The clocks are listed below.

============== ========= ========================================== ========
Clock          Period    Drives                                     Relation
============== ========= ========================================== ========
``clk``        941 ps    Datapath, control, SRAMs, status and       master
                         counters
``aclk``       1,882 ps  AXI4-Lite slave and configuration          synchronous,
                         registers                                  rising on
                                                                    every other
                                                                    ``clk``
                                                                    rising edge
``sensor_clk`` 20 ns     About 30 flops beside the sensor, and the  asynchronous
                         sensor through a clock gate
============== ========= ========================================== ========

Paths between ``aclk`` and ``clk`` are timed as synchronous paths, with 10
ps for the ports' arrival difference added to their uncertainty (the window
that the chip must meet is in the integration notes, section 4.1). An event
crosses from ``aclk`` to ``clk`` as a toggle that ``clk`` turns into a
one-cycle pulse, so a one-``aclk`` strobe is never seen twice. The clear of
``COMMIT`` at a picture start crosses back, and the ``clk`` side masks the
set until the clear has been seen, so one set is never taken twice.

The crossings between ``sensor_clk`` and ``clk`` use a toggle handshake
through two-flop synchronizers, and the 12-bit result is held stable until
the ``clk`` side has taken it. The constraints bound them by set_max_delay
and remove their hold checks.

6.2 Resets
----------

Each reset is asserted asynchronously at the reset synchronizer and reaches
the logic through two further plain flops, so the logic enters and leaves
reset on a clock edge with all its bits together. The logic behind it uses
synchronous reset, because the kit's scan flops have no asynchronous reset.
The asynchronous stages are the only non-scan flops. In test mode the
synchronizers are bypassed from the reset ports.

``rst_n`` also resets the sensor interface through a ``sensor_clk``
synchronizer. The whole ``clk`` domain stays in reset until the sensor
side's release has been synchronized back, so no stale toggle is seen after
a short reset. ``sensor_clk`` must therefore run while ``rst_n`` is
released. The sensor itself has no reset, so the sensor side leaves its
reset by awaiting one conversion, whose result it drops, before it serves a
readout (interface document, section 4). While a domain is in reset its ports accept nothing. What each
reset does alone is given in the interface document, section 5.3.

6.3 Test
--------

The design is fully scanned. Every flop other than the asynchronous reset
stages is a scan flop, stitched into 16 chains after global placement: 14 in
``clk``, one in ``aclk`` and one in ``sensor_clk``, so no chain crosses a
clock domain. Within a domain the flops of one clock gate follow each other,
gates in order of their cells' mean x position and each gate's flops in
placement order, so that shift paths stay inside one branch of the clock
tree. No chain ends on a synchronizer's first stage. The kit's scan flop
has only an inverted output, so chains invert between stages.

Clock gating uses the kit ICG behind ``mdu_clock_gate``, one per unit and
per lane, with further gates inferred by synthesis from register enables.
The ICG test enable is driven by ``scan_en``. The sensor's own clock gate is
closed by ``test_mode`` and has its test enable tied low, and the sensor's
``start`` is held low in test mode, so the sensor never sees the 10 ns shift
clock.

In mode ``shift`` the sign-off constraints set ``scan_en`` and ``test_mode``
to 1 and drive each clock at 10 ns. The flow's constraints leave both free,
because an ICG whose test enable is held at 1 passes no edge in OpenSTA and
its flops would get no hold repair.

6.4 Clock trees
---------------

The tree builder makes one tree for each clock, with LVT buffers routed on
M5 and above, where the wire resistance is a fraction of the kit's default
estimate. The ``clk`` registers sit about 550 ps deep behind the clock
gates' branches, while ``aclk`` drives fewer than 200 registers. Because the
two clocks exchange data on coincident edges, the clock tree stage adds
buffers at the ``aclk`` port until the mean ``aclk`` latency at the
registers reaches that of ``clk``. The SRAM clock pins stay on the tree
builder's own macro branch, which in the second clock tree trial arrived
within 30 ps of the ungated registers' range. Hanging them on the nearest
ungated register branch put them up to 234 um from it. The constraints are read again
once the tree is built, so the port budgets count from the mean arrival at
the port registers, and setup and hold are then repaired at both corners.

7 Floorplan
===========

7.1 Size
--------

Starting utilization is counted as synthesized standard-cell area plus
macro and sensor area over the core area. The macros take 25,642 um2
(18 x 16.72 x 84 um plus 16.72 x 21.6 um) and the sensor 576 um2. At 53%
and 1.6:1 the core width is sqrt(1.6 x area / 0.53) and the height a 1.6th
of it. The floorplan script computes both from the synthesized netlist.
The die adds one row (0.27 um) above and below the core and 0.108 um on
either side, so that the rails of the outermost rows and the cells' own
rails stay inside the block's outline, on which chip assembly abuts blocks.
With the planned 6,500 um2 of cells this gives about 314 x 196 um. The
measured figures are in the README, with the run that produced them.

7.2 Placement
-------------

The sensor's centre is at 40% of the die width and 55% of its height, with
a 5 um placement halo in which no standard cell may sit. The SAD array
surrounds it in a region of about 75 x 110 um, lanes north and south of the
hole, and its cell centroid must lie within 25 um of the sensor centre. The
sensor blocks M1 to M5 only, so M6 (east-west) and M7 (north-south) cross
it.

The region steers global placement: from the west zone's pin gap to 55.7%
of the die width, 110 um tall and centred on the sensor. It is removed
before legalization, which would hold it as a fence against the other cells
that global placement leaves inside it, so the floorplan check holds the
centroid rule on the placed design. The SAD array's cells keep the prefix
``u_sad_array.`` in the netlist, which is how the region and the check find
them. The SRAMs' read data pins lie at the bottom of each macro in both
tiers; without the region the array settles about 48 um south of the
sensor.

The macros stand upright (84 um tall) in two tiers, south and north, at
the core edges on the first M4 track grid point inside the core, and never
in the SAD array's columns. Their pins are on
one long edge on M4, so each macro keeps orientation R0 or MY with its pins
facing the array, with a 3.3 um pin-access gap to its neighbour. The zones
below are given at the planned size, from west to east.

============= =============== ===============================================
Zone          x (um)          Contents
============= =============== ===============================================
West          0 to 100        10 macros, 5 a tier, MY (pins east). South:
                              bank 0 of fields 0 to 3 and ``ctu_buffer[0]``.
                              North: bank 1 of fields 0 to 3 and
                              ``ctu_buffer[1]``
West channel  0 to 100,       ``ref_`` and ``cur_`` pins, window loader,
              between tiers   current-CTU write, field select of banks 0 and
                              1, aligner, current-word register
Centre        100 to 175      SAD array around the sensor. Registers, clock
                              roots and AXI logic south of it, collocated
                              input north of it
East strip    175 to 232      Decision unit, merge builder, sequencer,
                              above-row SRAM, result buffer
East          232 to 314      8 macros, 4 a tier, R0 (pins west). South:
                              bank 2. North: bank 3
East channel  232 to 314,     Field select of banks 2 and 3, ``res_`` pins
              between tiers
============= =============== ===============================================

Each tier group holds bank ``b`` of all four fields, so the 4:1 field select
and its register sit in the group's channel and only 4 x 128 bits travel to
the aligner rather than 2,048. The 256 bits from the east groups are the
only bus that crosses the sensor's band, on M6 over it and around it. The
loader's write bus to the east banks runs through the south strip, and the
window and current word reach the lanes from the west channel without
crossing the hole.

Pins are placed by interface: ``ref_*`` and ``cur_*`` west, ``res_*`` east,
``col_*`` and ``thermal_alert`` north, ``s_axi_*``, clocks, resets, scan and
``test_mode`` south. The channels between the tiers carry no placement
blockage, since the logic above sits there; the strip between the
above-row SRAM and the east zone has a soft one for the SRAM's pin access.

The field select register is copied for every 32-bit slice of each tier
group, so that each copy sits beside the multiplexers that it drives.

7.3 Power grid
--------------

The grid has M1 and M2 rails, M5 and M6 straps, M7 straps over the whole
core (densest over the macro tiers, since M7 is the only vertical layer
between M6 and M8), and M8 and M9 straps that carry chip power, with the
block's supply pins on M9. Signals use M1 to M7 only, so the M8 and M9
straps are drawn at the layers' maximum width of 2 um. Macro supply pins
(M4) are reached by M5 straps in a macro grid and joined up through M6 and
M7.

Power is estimated at 111 mW of macros, 1.05 mW for the sensor and 40 to
80 mW of logic, 152 to 192 mW in all: 2.5 to 3.1 W/mm2 on average and about
3.6 W/mm2 over a macro tier. The IR-drop analysis takes the chip's bumps as
sources, each a 16 um pad footprint of points on the M9 straps, on a 50 um
pitch per rail. The VSS lattice lies 12.5 um east and 25 um north of the
VDD lattice, and the whole lattice is centred on the die, so that VDD's
west and south margins equal VSS's east and north margins. The M9 straps
are laid through the lattice columns. The limits are 3% per rail and 1% at
the sensor supply pins.

The sensor cannot reach 1% on the shared mesh inside the hot array, nor
through a branch to a lattice bump that it shares with the mesh. Its supply
pins (M5 stripes) are fed by their own M6 and M7 straps, kept apart from the
array's mesh, and by a dedicated VDD and VSS bump over the sensor. This
sensor grid covers the sensor and its 5 um halo, except that its south and
north edges are drawn in to the midpoint between two rails, so that the
rows beside the halo keep their via stacks to M5. Each of
these pads lands only on an M9 riser of the sensor's own branch, which
crosses an M8 landing strap on the sensor's M7 straps under the pad. The
riser continues to the nearest lattice bump of its rail, so that each net is
in one piece within the block; no other load hangs on it. The two sensor
bumps stand 12.5 um south (VDD) and north (VSS) of the sensor centre.

A lattice site whose pad would come within 9 um of a sensor pad is not
left out. It moves half a pitch (25 um) along its row onto the next M9
strap of its rail, to the east where that keeps 9 um from every other pad,
else to the west. One VDD and one VSS site move east, so that the SAD array
around the sensor keeps a bump of each rail beside it. Left out, the VDD
site would leave the lanes north-east of the sensor 35 to 50 um from the
nearest VDD bump.

The integration notes state the lattice, its moved sites and the sensor
bumps as the block's bump requirement, which is given in the following table for the
current outline (block coordinates, pad centres).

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

8 Timing
========

The clock is 941 ps at SS, 0.63 V, 100 C with 5% OCV and 28 ps setup
uncertainty. Hold is checked at SS and FF with 8 ps. Every path ends in a
register within one cycle except the crossings. An SRAM read (218 ps,
240 ps derated) is registered after at most the 4:1 field select. The
aligner, the broadcast to the lanes, the absolute differences and each two
adder levels are separate stages. Flops and clock buffers are LVT, and RVT
and SLVT serve repair, with SLVT at most 32% of the cells.

The external delays count from the mean clock arrival at the port
registers, and are given in the interface document, section 1.3. Inputs
are driven by BUFx2 of the LVT library and outputs see 5 fF.

9 Verification
==============

The reference model predicts every result beat of a picture from its
configuration and its input streams. The self-checking testbench plays
pictures generated by the model, checks each result beat and the
registers, and runs in at most 12 runs under 40 s together on RTL. Its
sustained workload prints ``FIGURE ctu_cycles N``, the longest interval
between the last result beats of successive CTUs after the first, and
``FIGURE merge_loop_cycles N`` from ``MERGE_LOOP_MAX``. The design review
table lists the run that covers each finding.

10 Release 1.2
==============

Release 1.2 is a functional ECO on the database of release 1.1. It gives
``thermal_alert`` a clear level below its set level, so that the alert no
longer follows each readout at a temperature near the level (interface
document, section 4.1). The hysteresis width is a 12-bit field of
``SENSOR_THRESHOLD`` on ``aclk`` in ``u_registers``, reset to 0. The
clear level and the alert's next state are formed in
``u_sensor_interface`` on ``clk``, where the set level is already
compared, so the alert stays one register on ``clk``. The width crosses
from ``aclk`` to ``clk`` as the set level does, as a register on the
related clock that changes only on a write.

The RTL of release 1.1 stays locked. The ECO's RTL and testbench changes
are patches in ``eco/`` that the build applies to a copy of the tree. The
reference model covers the result beats only, so it has no change.

11 Release 1.3
==============

Release 1.3 is a functional ECO on the database of release 1.2. The sensor
side of ``u_sensor_interface`` gets one flop on ``sensor_clk``, set by its
reset, which raises the sensor's ``start`` at the first edge after the
reset, holds any readout request pending, and is cleared by the next
``done``, whose result is dropped (section 6.2 and interface document,
section 4). The strobe of the merge loop in ``u_merge_builder`` fires for
every list with a left or an above neighbour (section 3.7). The changes are
patches in ``eco/`` applied after those of release 1.2, and the reference
model has no change.
