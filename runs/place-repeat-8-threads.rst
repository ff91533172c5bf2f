..
   ==========================================================================
   place-repeat-8-threads.rst
   Placement of two clean checkouts at 8 threads
   ==========================================================================

=============================================
Placement of two clean checkouts at 8 threads
=============================================

The whole runs of ``ec3e627`` (``runs/signoff-clean-ec3e627``) and of
``370413c`` went from clean checkouts at ``NUM_CORES=8``. The two commits
differ in no input of synthesis, floorplan or placement, and their stage
stamps agree through placement:

.. code-block:: text

   ec3e627: df70ce112693abcd aacdc45e20a747e3 51f17477821ec0e9 9210dc85536acb87
   370413c: df70ce112693abcd aacdc45e20a747e3 51f17477821ec0e9 9210dc85536acb87

The placements differ all the same. The global placement without I/O
gave the same figures to the last digit in both runs, and so did the pin
placement (I/O nets HPWL 43,322.45 um). The timing-driven global placement
that follows parted at its first initial-placement iteration, from the
same starting wire length, in the residual of its conjugate gradient
solve:

.. code-block:: text

   ec3e627: [InitialPlace]  Iter: 1 conjugate gradient residual: 0.00367856 HPWL: 752311757
   370413c: [InitialPlace]  Iter: 1 conjugate gradient residual: 0.00321746 HPWL: 752311757

The following table gives the figures that followed from it.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ec3e627``
     - ``370413c``
   * - Routability iterations of global placement
     - 1,281
     - 1,806
   * - Legalized wire length after detailed placement
     - 531,834.3 um
     - 535,240.4 um
   * - Mean ``clk`` register latency after branch balancing
     - 501.0 ps
     - 554.9 ps
   * - ``aclk`` balancing buffers
     - 13
     - 15

Two runs at 4 threads had repeated bit for bit through the resizer
(``runs/place-port-registers``). The global placement and placement
stages therefore run on 4 threads (``PLACE_THREADS``) whatever
``NUM_CORES`` says, which CI's flow step takes too. No run has yet shown
the clock tree, global route and detailed route stages to repeat at 8
threads.
