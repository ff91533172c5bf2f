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
(8 to 24, 16 as built). The ports and registers are given in the interface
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
up. The list therefore holds 1 to 5 entries.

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
the left candidate, pruning and the zero fill remain. The merge loop counts
the cycles from the edge at which a CTU's split decision is registered to
the edge at which the next CTU's merge list is complete, and must be at most
6. ``MERGE_LOOP_MAX`` holds the longest loop seen.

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
Search: 4 fields x 24 passes x 256 cycles       24,576
Pipeline drain and decision                     at most 64
Stall while the last field's window is refilled at most 512 (1,024 at a row
                                                start)
Total                                           at most 26,950
=============================================== ==============================

A pass reads the current CTU in 16x16-block Z order, one 16-pixel row a
cycle, so a lane closes a 16x16 SAD every 16 cycles, a 32x32 every 64 and
the 64x64 every 256. A partial row's pass reads the 8 present 16x16 blocks
only, in 128 cycles.
