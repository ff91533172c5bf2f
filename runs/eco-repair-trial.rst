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
``runs/signoff-clean-b13b945``), one corner a session. It was run twice:
first at ``NUM_CORES=6`` with extraction inside each ECO session, then at
``NUM_CORES=3`` (six for the route) with extraction in sessions of its own,
at commit ``5c4ffe0``. Each session was started by hand as ``make
orfs-run`` with the arguments of the Makefile's ECO sessions, since the
work build has no stage stamps and ``make eco`` would have rebuilt every
stage.

1. Extraction against sign-off
==============================

Each session reads the SPEF of its input, reads the flow's constraints
with the tree built, propagates the clocks and reads the SPEF again. On the
routed database this gave the sign-off run's figures to the femtosecond in
both runs, as the following table shows (sign-off figures from the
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
against 17.4 and 25.8 ps setup). The timing sessions on the routed result
are there to show it.

The slow session removed the wires of 105 nets and the fast one of 120,
leaving 518 signal nets without wires for the one detailed route. Swaps of
threshold voltage keep their nets' wires.

3. Why the route did not end
============================

The first route of the fast session read 562,032 guides and assigned
tracks for 437,000 wires, and was stopped at 60% of its first pass with
1,238,575 violations (33 GB). With the guides of kept nets cleared, it read
9,649 guides, went over the whole die again, and was killed at 31.7 GB at
30% of its first pass with 756,867 violations. The first ECO trial
(``runs/eco-trial-first``) stopped with 2,077,700 violations.

.. code-block:: text

   [INFO DRT-0157] Number of guides:     9649
       Completing 20% with 0 violations.
       Completing 30% with 756867 violations.
       elapsed time = 00:14:20, memory = 30511.94 (MB).

The cause is the extraction. ``extract_parasitics`` orders the wires of
every routed net in the database before it extracts them, and writes them
back in a shorter form without the router's patches. The sessions
extracted first and then repaired, routed and wrote the same database, so
the router read every kept net in that rewritten form, found it in
violation and not connected to its pins, and worked on the whole die. On
the full design's routed database, read alone and extracted, the count of
wire entries fell as follows.

.. code-block:: text

   Before extraction: 60843 routed nets, 2664704 wire entries
   After extraction: 60843 routed nets, 493422 wire entries

The router itself leaves a routed net alone in its first three passes
(incremental mode, taken when any net has wires) and routes there only the
nets without wires. It visits every tile of the die in each pass all the
same, so a route after an ECO costs a pass over the whole die however
small the change.

4. Evidence on a small design
=============================

The cause was shown on the platform's ``gcd`` design (431 routed nets),
built to ``6_final`` by the stock flow with its own settings and three
threads. The ECO sessions used one-corner libraries of the kit (slow and
fast, as this project's), the kit's extraction rules, a copy of the
design's constraints with a 1,400 ps clock so that setup repair was not
needed, and a hold margin of 70 ps so that the fast session inserted hold
buffers. Routing layers were M2 to M7 in the database (``getMinRoutingLayer``
2, ``getMaxRoutingLayer`` 7), as at the route stage.

A detailed route of the routed database with no change, in a session of
its own, gave the following, first as read and then after
``extract_parasitics`` in the same session.

.. code-block:: text

   routed nets 431 entries 12590
   [INFO DRT-0199]   Number of violations = 4.

   after extraction: routed nets 431 entries 2264
       Completing 100% with 5698 violations.
   Error: checkConnectivity break, net net28
   [ERROR DRT-0206] checkConnectivity error.

In DEF the extracted database had 4,292 points for 9,549 and none of the
507 patches (``RECT``), and every routed net was written differently. The
ECO script as it was (extraction, repair, guides of kept nets cleared,
route) gave the same failure after 12 hold buffers.

.. code-block:: text

   Routed nets whose guides were cleared: 419
   [INFO DRT-0157] Number of guides:     232
       Completing 100% with 5317 violations.
   [ERROR DRT-0206] checkConnectivity error.

With the extraction moved to a session of its own, the route of the same
12 hold buffers (24 nets) was compared with and without the guides of kept
nets, and with other changes, as the following table shows. Kept nets
rerouted are nets whose pins did not change but whose wires differ from
the input's in DEF.

.. list-table::
   :header-rows: 1

   * - Variant
     - Guides
     - Violations by pass
     - Left
     - Kept nets rerouted
     - Session
   * - Guides of kept nets cleared
     - 232
     - 15, 9, 4, then 4 to the 25th pass, 56 from the 57th
     - 56 after 64 passes
     - 238 of 419
     - 17 min 12 s
   * - Guides kept
     - 3,079
     - 24, 9, 4, 0
     - 0
     - 5 of 419
     - 1 min 2 s
   * - Guides kept, fill placed before the route
     - 3,079
     - 24, 9, 4, 0
     - 0
     - not compared
     - 1 min 3 s
   * - Guides kept, no incremental global route
     - 3,041
     - 29, 9, 4, 0
     - 0
     - not compared
     - 1 min 8 s
   * - Guides kept, 6 cells resized to another footprint
     - 3,089
     - 14, 11, 4, 0
     - 0
     - 14 of 419 (11 had lost their wires)
     - 1 min 15 s

The 4 violations left after the second pass are as many as the unchanged
database shows when routed again. The third pass works only in the guides
of the nets in a violation, so with the guides of kept nets cleared it
found nothing to do, and the count then rose at each pass that rips up
whole tiles (25th, 33rd, 41st, 49th and 57th). The five kept nets that
moved with the guides kept were three clock nets and two signal nets. Fill
placed before the route made no difference, since the ECO removes all fill
before it places new cells and places it again after the route.

The whole sequence of sessions of ``make eco`` then ran on ``gcd``. The
following table gives its figures.

.. list-table::
   :header-rows: 1

   * - Session
     - Setup
     - Hold
   * - Slow, as routed
     - +86.374 ps
     - +111.185 ps (nothing to repair)
   * - Fast, as routed
     - +629.864 ps
     - +55.410 ps
   * - Fast, after 12 hold buffers (estimate)
     - +629.864 ps
     - +70.346 ps
   * - Slow, routed result extracted
     - +85.030 ps
     - +144.551 ps
   * - Fast, routed result extracted
     - +629.354 ps
     - +70.374 ps

5. Fix
======

Extraction now runs in ``flow/eco_extract.tcl``, in a session of its own
that reads the database and writes only its SPEF. The Makefile runs it
before each ECO session, whose input it is, and ``flow/eco.tcl`` reads that
SPEF and never extracts. A session stops (``FLW-0962``) when the SPEF of
its input is missing or older than the input, and it was seen to stop so
on a database touched after its extraction. The SPEF of the extraction
session equals the one the ECO session wrote before, apart from its date.

Nets that keep their wires keep their guides. The script writes its result
only at its end, under a temporary name that is then renamed, and removes
an older result when it starts. It stops (``FLW-0963``) when a net is
still without wires after the route, and logs the violations left in the
route's report. A session killed in the first pass of the route on ``gcd``
left no result, where a stale result had been put before it. ``FLW-0963``
has not been seen to fail. The routed result is timed at both corners by
two sessions with repair off, after its own extraction.

6. Full design
==============

The slow session, with the SPEF of its own extraction session, gave the
same figures as before to the femtosecond (-28.687 ps setup, -2.608 ps
hold, 130 slew pins), and the same repair (+10.863 ps setup, +3.426 ps
hold, 105 nets without wires). The fast session, run without routing,
repaired hold from -31.108 ps (88 endpoints) to +2.031 ps with 120 hold
buffers and left 518 signal nets without wires, also as before.

The route session (repair off, input the fast session's result, six
threads) started at 20:50 UTC with 46 GB free. It read every guide and
kept the wires, and its first pass reported 1,034 violations at 30%,
where the run with extraction in the session had 756,867. Its memory rose
as before, to 27.3 GB at 30%. That run was stopped at 21:16 UTC in its first pass
and started again at 21:35 UTC on the same input. Its first pass ended
after 41 min with 2,973 violations and its second after 38 min with 663,
a pass of about 40 minutes on the whole die, since every pass visits
every tile. The run had not ended its third pass when this record was
written, so the route's end and the routed figures at both corners are
not known.

.. code-block:: text

   Signal nets without wires: 518
   [INFO DRT-0157] Number of guides:     562032
       Completing 10% with 0 violations.
       elapsed time = 00:02:20, memory = 9818.89 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:08:28, memory = 25593.43 (MB).
       Completing 30% with 1034 violations.
       elapsed time = 00:11:04, memory = 27317.86 (MB).

7. Time and memory
==================

The following table gives each session's time and peak memory at three
threads, those of the route at six.

.. list-table::
   :header-rows: 1

   * - Session
     - Time
     - Peak memory
   * - Extraction of the routed database
     - 42 s
     - 0.4 GB
   * - Slow, repair
     - 2 min 26 s
     - 2.6 GB
   * - Extraction of the slow session's result
     - 30 s
     - 0.4 GB
   * - Fast, repair without route
     - 2 min 20 s
     - 2.4 GB
   * - Extraction of the fast session's result
     - 31 s
     - 0.4 GB
   * - Route, pin access
     - 8 min 1 s
     - 1.8 GB
   * - Route, first pass to 30%
     - 11 min 4 s
     - 27.3 GB

The route stage of the clean-checkout run took 2 h 6 min in detailed
routing, 37 min 40 s of it in the first pass, with a peak of 30.9 GB.

8. Not done
===========

No ECO result of the full design has been routed to the end, so there are
no after-route figures and the sign-off groups ``slack``, ``electrical``
and ``clocks`` were not run on an ECO result. The repair stays off
(``ECO_REPAIR = 0``), and with it off the stage times each corner and
passes the database on unchanged (shown on ``gcd``: the result equals the
input). The following remain open:

* The end of the full design's ECO route, its time, its peak memory and
  the violations it leaves. Its first pass costs about as much memory as
  the route stage's.
* The effect on SS setup of hold buffers added at FF.
* Per-mode figures from the ECO itself. Only the sign-off run tells
  ``func`` and ``shift`` apart.
* Setup repair on ``gcd`` stopped with ``RSZ-0074`` (no global route to a
  pin of an unchanged net) at clocks of 310 and 600 ps, so the small design
  was shown with hold buffers and resizes only. The full design's setup
  repair did not meet it.
* ``FLW-0963`` (nets without wires after the route) has not been seen to
  fail.
