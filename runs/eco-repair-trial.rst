..
   ==========================================================================
   eco-repair-trial.rst
   Timing repair in the ECO stage on the routed database
   ==========================================================================

=====================================================
Timing repair in the ECO stage on the routed database
=====================================================

The ECO stage (``flow/eco.tcl``) was run with ``ECO_REPAIR=1`` on the routed
and filled database of the clean-checkout run (``5_3_fillcell.odb`` of
``runs/signoff-clean-b13b945``), ``NUM_CORES=6``, one corner a session. Each
session was started by hand as ``make orfs-run`` with the arguments of the
Makefile's ``ECO_SLOW`` and ``ECO_FAST`` lines, since the work build has no
stage stamps and ``make eco`` would have rebuilt every stage.

1. Extraction against sign-off
==============================

Each session extracts, writes the SPEF, reads it, reads the flow's
constraints with the tree built, propagates the clocks and reads the SPEF
again. On the routed database this gave the sign-off run's figures to the
femtosecond, as the following table shows (sign-off figures from the
``func`` mode of ``runs/signoff-clean-b13b945``).

.. list-table::
   :header-rows: 1

   * - Corner
     - Figure
     - ECO session
     - Sign-off
   * - SS
     - Setup
     - -28.687 ps, 26 endpoints
     - -28.687 ps, 26 endpoints
   * - SS
     - Hold
     - -2.608 ps, 1 endpoint
     - -2.608 ps, 1 endpoint
   * - SS
     - Pins over the slew limit
     - 130
     - 130
   * - FF
     - Setup
     - +228.115 ps
     - +228.115 ps
   * - FF
     - Hold
     - -14.400 ps, 83 endpoints
     - -14.400 ps, 83 endpoints
   * - FF
     - Pins over the slew limit
     - 134
     - 134

The flow's constraints leave ``scan_en`` and ``test_mode`` free, so they
hold the functional and the shift paths at once. At sign-off the ``shift``
mode's hold misses are the same 83 endpoints as the ``func`` mode's, and
its setup has 371 ps to spare, so one repair on the flow's constraints
serves both modes. The modes are told apart only by the sign-off run.

2. Repair
=========

The slow session repaired slew and load 20% inside the limits, then setup
with 10 ps to spare (``ECO_SETUP_SLACK_MARGIN``), then hold with 2 ps.

.. code-block:: text

   [INFO RSZ-0034] Found 73 slew violations.
   [INFO RSZ-0038] Inserted 101 buffers in 68 nets.
   [INFO RSZ-0094] Found 49 endpoints with setup violations.
       final | 0 | 35 | 0 | 0 | 9 | +0.0% | 10.863 | ...
   [INFO RSZ-0051] Resized 35 instances: 8 up, 0 up match, 0 down, 27 VT
   [INFO RSZ-0032] Inserted 1 hold buffers.

The fast session found no slew or setup miss and repaired hold.

.. code-block:: text

   [INFO RSZ-0046] Found 129 endpoints with hold violations.
       final | 0 | 120 | 0 | +0.0% | 2.031 | 0.000 | ...group[0].pixel[2].used.ref_q[6]/D
   [INFO RSZ-0032] Inserted 120 hold buffers.

The following table gives the sessions' own figures. Nets changed by the
repair have no extracted wires until the route, so these figures are
estimates for them.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup
     - Hold
     - Slew pins
   * - SS, routed
     - -28.687 ps (26)
     - -2.608 ps (1)
     - 130
   * - SS, after slew and load repair
     - -16.774 ps (20)
     - -2.608 ps (1)
     - 0
   * - SS, after setup repair
     - +10.863 ps
     - -2.608 ps (1)
     - 0
   * - SS, hold round 1
     - +10.863 ps before and after
     - +3.426 ps
     - 0
   * - FF, start of its session
     - +228.417 ps
     - -31.108 ps (88)
     - 0
   * - FF, hold round 1
     - +228.417 ps before and after
     - +2.031 ps
     - 0

The FF hold worsened from -14.4 to -31.1 ps in the slow session, from the
27 cells swapped to a faster threshold voltage and from the unrouted new
nets, which time without wire. One hold round was enough at each corner.
The hold repair at FF cannot see SS setup in its one-corner session. At
sign-off only two FF hold misses lay on paths with less than 30 ps of SS
setup (``node[2].registered.cost_q[12]`` and ``[8]``, -3.6 and -2.0 ps hold
against 17.4 and 25.8 ps setup). The timing session on the routed result
(``ECO_CHECK``) is there to show it.

The slow session removed the wires of 105 nets and the fast one of 120,
leaving 518 signal nets without wires for the one detailed route. Swaps of
threshold voltage keep their nets' wires.

3. Detailed route
=================

The first route of the fast session read 562,032 guides and assigned
tracks for 437,000 wires: every net of the database still held the first
global route's guides, and the router routed the whole design again over
its wires.

.. code-block:: text

   [INFO DRT-0157] Number of guides:     562032
   [INFO DRT-0184] Done with 253134 vertical wires in 12 frboxes and 184127 horizontal wires in 7 frboxes.
       Completing 60% with 1238575 violations.
       elapsed time = 00:25:40, memory = 33056.12 (MB).

It was stopped there, 47 minutes into the session, at 34.7 GB. The first
ECO trial (``runs/eco-trial-first``) stopped with 2,077,700 violations,
most likely for the same cause. The script now clears the guides of every
net that keeps its wires before the route. The second route, from the
repaired database of a fast session run without routing, read 9,649
guides.

.. code-block:: text

   Routed nets whose guides were cleared: 60547
   [INFO DRT-0157] Number of guides:     9649
   [INFO DRT-0184] Done with 4371 vertical wires in 12 frboxes and 3242 horizontal wires in 7 frboxes.

The router still went over the whole die. Its first pass reported 756,867
violations at 30%, and the session was killed at 31.7 GB by the machine's
memory limit, 24 minutes into it.

.. code-block:: text

       Completing 20% with 0 violations.
       elapsed time = 00:11:07, memory = 28454.04 (MB).
       Completing 30% with 756867 violations.
       elapsed time = 00:14:20, memory = 30511.94 (MB).

Why the router still finds so many violations with only the ECO's guides
was not found. Whether it keeps a net's wires once that net has no guides
was not checked.

4. Time and memory
==================

The following table gives each session's time and peak memory.

.. list-table::
   :header-rows: 1

   * - Session
     - Time
     - Peak memory
   * - Slow, repair
     - 4 min 2 s
     - 2.7 GB
   * - Fast, repair without route
     - 3 min 33 s
     - 2.5 GB
   * - Fast, timing of the routed database
     - 5 min 19 s
     - 1.4 GB
   * - Fast, repair and route with every guide (stopped)
     - 47 min 27 s
     - 34.7 GB
   * - Fast, route with the ECO's guides only (killed)
     - 24 min 31 s
     - 32.0 GB

Pin access took 12 min 42 s with every guide and 7 min 7 s with the ECO's
guides only.

5. Not done
===========

No ECO result was routed, so there are no after-route figures, the
``ECO_CHECK`` session did not run, and the sign-off groups ``slack``,
``electrical`` and ``clocks`` were not run on an ECO result. The repair
stays off (``ECO_REPAIR = 0``). The stage still times each corner and
passes the database on unchanged. The following remain open:

* The detailed route of the ECO's 518 nets. It has not ended, even with
  the guides of kept nets cleared.
* The effect on SS setup of hold buffers added at FF.
* Per-mode figures from the ECO itself. Only the sign-off run tells
  ``func`` and ``shift`` apart.
* A killed route session leaves its output written before the route, so
  ``5_route.odb`` then holds nets without wires.
