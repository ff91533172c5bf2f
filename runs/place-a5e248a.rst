..
   ==========================================================================
   place-a5e248a.rst
   First placement of the full design, before the field select copies
   ==========================================================================

=====================================
Placement at commit ``a5e248a``
=====================================

``make place NUM_CORES=8`` from synthesis to detailed placement, flow
variant ``base``, ``LANES`` = 8. It decided two things: that the SAD
array's region must steer global placement only, and that the field select
register had to be copied.

Global placement
================

With a placement region for ``u_sad_array`` over the whole height (x 100 to
176 um), the global placer's overflow stayed between 0.6 and 0.8 for over
4,000 iterations while the array's logic carried no hierarchical names
(synthesis had flattened them to anonymous cells, so only its flops were in
the region). Once the synthesis script gave the kept array's cells public
names, the same region converged to about 0.15 and then diverged; the
placer fell back to a snapshot at 0.21. The placer also counted every
blockage of the die, the soft channel blockages among them, against the
region: a 75 x 110 um box region failed with GPL-0301 (utilization
226%). With the channel blockages removed (the plan puts logic in the
channels), a 75 x 110 um box centred on the sensor, and a target overflow
of 0.2, global placement converged without divergence.

Legalization then failed (DPL-0036, 104 cells): the legalizer treats the
region as a fence and could not move the other cells that global placement
had left inside it. The region is therefore removed after global placement
and the floorplan check holds the array's centroid instead.

Without any region the array's centroid lay at (151.1, 67.7) um, 48.5 um
from the sensor centre, drawn south by the SRAMs' read data pins, which sit
at the bottom of every macro in both tiers.

Timing after detailed placement
===============================

From the flow's own report (3_detailed_place.rpt), slow corner, placement
parasitics, ideal clocks:

.. code-block:: text

   tns max -224.16
   worst slack max -61.58

Eight endpoints failed, all ``u_bank_select.field_words_q``. The worst path
starts at the one field select register ``u_bank_select.field_q[0]``,
which drove the selects of all 2,048 field-select bits across both tier
zones through a five-deep buffer tree (about 500 ps before the first mux):

.. code-block:: text

   u_bank_select.field_q[0]$_DFF_P_/QN (SDFHx4)        69.15
   place14227/Y (BUFx3)                               112.85
   place14226/Y (BUFx6f)        fanout 40             162.02
   place14218/Y (BUFx5)         fanout 35             329.00
   place14215/Y (BUFx5)         fanout 54             401.05
   place14214/Y (BUFx3)         fanout 76             504.78
   ... two gates ...
   u_bank_select.field_words_q[194]/D                 917.25
   slack                                              -61.58

Commit ``811eebb`` copies the select register for every 32-bit slice of
each tier group (record ``place-811eebb``).
