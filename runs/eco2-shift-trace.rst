..
   ==========================================================================
   eco2-shift-trace.rst
   Study: the shift-mode setup that ECO 2 cost at SS
   ==========================================================================

===================================================
Study: the shift-mode setup that ECO 2 cost at SS
===================================================

The sign-off run of release 1.3 gave the shift mode's worst setup at SS as
+227.2 ps, against +242.3 ps for release 1.2 (``runs/eco2-route``). Both
are the same endpoint, ``u_sensor_interface.interval_due``, on the 941 ps
bound from ``rst_n``. This study traces where the 15 ps went. It changes
nothing in the design, the ECO or its views.

1. What was run
===============

``make eco2-shift-trace`` on the working build of ``runs/eco2-route``
(release 1.2's final stage in the ECO 1 results, release 1.3's views in
``build/views_eco2``). For each release, ``flow/eco2_shift_trace.tcl``
reads the routed netlist and the flow's SPEF in a fresh OpenSTA at SS,
with the delivered shift constraints at SS (release 1.2's from
``views_eco1/``, release 1.3's from its views). It reports the worst setup
path. For every net that a cell on the path drives, it lists the loads,
the capacitance and the worst slew at each pin. For each such cell, it
lists any other input whose slew is worse than the path's input, with that
input's net. The target then compares the two reports line by line.

The two worst slacks equal the sign-off figures:

.. code-block:: text

   release_1.2.txt:worst setup slack 242.3312 ps
   release_1.3.txt:worst setup slack 227.1576 ps

2. Where the time went
======================

The path is the same cell for cell in both releases: ``rst_n``, its input
buffer ``input8272``, ``_24606_`` (AND2), ``_24607_`` (AOI21), ``_24608_``
(NOR2), ``place13963``, ``_26139_``, ``_39328_`` and on to the flop through
two hold buffers. Every stage after ``place13963`` is within 0.3 ps of
release 1.2. The 15.17 ps come from four stages:

============================ ========== ========== ======= ==================================
Stage                        1.2 (ps)   1.3 (ps)   Change  Cause
============================ ========== ========== ======= ==================================
``input8272`` (rst_n buffer)     30.81      36.26   +5.45  two new loads, see below
wire to ``_24606_/B``             1.02       1.55   +0.53  longer net
``_24606_`` (AND2)               45.64      49.76   +4.12  input slew 26 to 37 ps
``_24608_`` (NOR2)               46.64      47.50   +0.86  input slew 43 to 45 ps
``place13963`` (BUFx5)           51.29      55.29   +4.00  input slew 70 to 88 ps, see below
other stages                                        +0.21
============================ ========== ========== ======= ==================================

Two of ECO 2's new cells take ``rst_n`` from its input buffer:

.. code-block:: text

   Net net8271 (input8272/Y)      release 1.2     release 1.3
     loads                        5               7 (+ eco2_24281/B, eco2_45862/A2)
     wire capacitance             1.094 fF        2.258 fF
     total capacitance            3.68-4.50 fF    5.67-7.11 fF

The slew at the output of ``_24608_`` is the worst over its two inputs.
Its other input, ``_24608_/A``, is driven by
``u_sensor_interface.sensor_released``, whose net ECO 2 also taps:

.. code-block:: text

   Net _04679_ (u_sensor_interface.sensor_released QN)
                                  release 1.2     release 1.3
     loads                        3               4 (+ eco2_24283/A)
     wire capacitance             0.777 fF        5.522 fF
     total capacitance            3.15-4.09 fF    8.56-9.78 fF
     slew at _24608_/A            61.7 ps         127.8 ps

So ``_24608_``'s output slew rises from 69.9 to 87.9 ps (fall) without
the path's own input changing much, and ``place13963`` is 4 ps slower.

3. Reading
==========

ECO 2's new cells read ``rst_n`` (two loads) and ``sensor_released`` (one
load; the ``clk``-side flag that the sensor side has left its reset, which
holds the core reset). The two loads on ``rst_n``'s buffer cost 10.1 ps
(the buffer, its wire and the next AND2's slower input); the new 4.7 fF
wire on ``sensor_released``'s net costs about 4.9 ps through the NOR2's
output slew. The sign-off run's slew and capacitance checks pass on both
nets. The shift mode's bound from ``rst_n`` is 941 ps, and the path keeps
+227.2 ps of it. No repair is needed, and none was made.

4. Not checked
==============

* The trace reads the flow's SPEF, not sign-off's extraction. Both give
  the same worst slack here, to 0.1 ps.
* Only the worst path at SS in mode ``shift`` was traced; the other
  ``rst_n`` paths lost the same 15 ps through the same first stages
  (+269.4 to +254.3 ps into ``status_waiting``, +279.9 to +264.9 ps into
  ``u_ctu_buffer.loaded[0]``), as a report of the three worst showed while
  the script was written. Their full lists were not kept.
