..
   ==========================================================================
   cts-trial2-5d4473c.rst
   Clock tree with aclk balanced to clk, and global route
   ==========================================================================

============================================
Clock tree with ``aclk`` balanced to ``clk``
============================================

``make cts`` then ``make global-route``, ``NUM_CORES=8``, at commit
``5d4473c``, from the placed database of ``place-811eebb``.

Where the latency goes
======================

Clock arrival at the register pins of the first trial's tree, grouped by
the clock gate or port that drives each register (slow corner, after
repair; ``arrival_max_rise`` at each clock pin):

.. code-block:: text

   clk, ungated registers          577   613 to 682 ps
   clk, SRAM clock pins             19   585 to 700 ps
   u_bank_select gate              740   677 to 763 ps
   u_sad_array gate                630   650 to 722 ps
   u_ctu_buffer gate               257   660 to 752 ps
   lane gates (8 x 212)           1696   601 to 704 ps
   u_decision gate                 507   569 to 589 ps
   aclk registers                   93   156 to 166 ps
   sensor_clk registers             14   290 ps

The ``clk`` registers sit about 640 ps deep, ``aclk``'s about 160 ps; the
difference, not any one path, gave the 213 ps hold miss of the first trial.

Balancing
=========

The clock tree stage now adds BUFx24 buffers at the ``aclk`` port, one at a
time, until ``aclk``'s mean register latency reaches ``clk``'s:

.. code-block:: text

   aclk balanced to clk: 16 buffers, mean register latency 581.5 ps against 577.5 ps

After repair (setup margin 0, hold margin 10 ps):

.. code-block:: text

   worst slack max 0.08 ps
   worst slack min -7.82 ps
   tns max 0.00

Hold repair found 4,802 failing endpoints and inserted 8,193 hold buffers
(1.9% of the area). Of the loads that the hold buffers' chains end on,
2,286 are scan inputs (SI), 661 flop data inputs and 2,736 other gate
inputs: the hold work comes from scan stitching across branches of
different depth and from the 190 ps spread between the gated branches.

Global route
============

No overflow on any layer (18.26% of the resources used). After the global
route the repair found 113 setup and 902 hold endpoints; setup ended at
+0.067 ps. The hold repair then reached +3.2 ps on
``u_sad_array.node[2].registered.cost_q[10]/D`` and kept adding buffers
(850 more, no gain) against its 10 ps margin; the run was stopped there,
so no global-route database was written and detailed routing was not
started. The route stages need a hold margin that the repair can reach,
and the route stages' stamp now includes the repair margins.

Found on the way
================

The power grid's M9 straps (and some M8 shapes) stand 9 nm beyond the die
edge (the global router warns: "Net VSS has wires/vias outside die area").
The grid script must clip them before the layout is signed off.

Next
====

* Stitch the chains by clock branch (flops of one gate and leaf together)
  so that shift paths stop needing hold buffers.
* Build the gated branches to one depth (an own trunk to the gates and the
  free leaf clusters), to bring the 190 ps spread down.

Chains stitched by clock gate (scratch variant)
===============================================

A copy of commit ``cafd358`` whose scan stitching orders each domain's
flops by the clock gate (or port) that drives them, gate groups in order
of their centroid's x and each group walked in bands, was taken from
synthesis through the clock tree stage in a build folder of its own:

.. code-block:: text

   aclk balanced to clk: 15 buffers, mean register latency 553.3 ps against 551.5 ps
   hold endpoints before repair   2,529   (4,802 with stitching by place only)
   hold buffers inserted          4,867   (8,193)
   repair time                    55 s    (189 s)
   worst slack max 0.45 ps, worst slack min -4.59 ps, tns max 0.00

The change is not in the flow yet: it moves the placement, so its figures,
checks and simulations have to be made again with it.
