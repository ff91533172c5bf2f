..
   ==========================================================================
   synth-lanes.rst
   Flow synthesis at three lane counts, and the choice of LANES
   ==========================================================================

===================================
Synthesis cell counts and ``LANES``
===================================

The flow's synthesis (``make synth``, slow corner, 941 ps, LVT, RVT and SLVT
cells, no adder map, flops without a scan twin barred) was run on the RTL of
commit ``7091f5b`` at three lane counts, each as its own flow variant
(``VARIANT=l16 FLOW_ARGS=LANES=16`` and so on). Counts are Yosys's
statistics of the synthesized netlist; the logic cells are the total less
the 18 fakeram_256x128, the fakeram7_128x64 and the sensor.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells in all
     - Logic cells
     - Flops
     - Chip area (um2, macros included)
   * - 16
     - 76,310
     - 76,290
     - 10,863
     - 35,603
   * - 12
     - 59,963
     - 59,943
     - 9,328
     - 33,595
   * - 8
     - 49,422
     - 49,402
     - 7,792
     - 32,090

Eight lanes come nearest the planned 50,000 cells (1.2% under), so
``LANES`` is 8 from commit ``fcfb7a8`` on. The CTU schedule does not depend
on ``LANES`` (a pass is 256 cycles whatever the lane count), so the cycle
budget is unchanged; the search range narrows to -4 to +3 horizontally.

After the synthesis script gave the kept SAD array's cells public names and
swapped the scan twins in (commit ``a5e248a``), synthesis at 8 lanes
gives 49,372 cells in all, 49,352 logic cells, of which 22,557 are in
``u_sad_array``, and a chip area of 32,661 um2.
