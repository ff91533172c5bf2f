..
   ==========================================================================
   eco2-clock-slew.rst
   Study: the clk and aclk window against the transitions at the clock ports
   ==========================================================================

=====================================================
Study: clock port transitions and the clk-aclk window
=====================================================

``clk`` and ``aclk`` come from one source, and the paths between them are
timed as synchronous paths. Integration notes section 4.1 gave the chip
a window of 10 ps of arrival difference at the two ports, which the
constraints add to the uncertainty of those paths. The delivered
constraints drive every input, the clock ports too, by a
``BUFx2_ASAP7_75t_L``, so the sign-off and the views time the clocks
with that cell's transition and delay at each port. This study asks what
the chip may give instead. It changes nothing in the design, the
constraints or the views.

1. What was run
===============

``make eco2-clock-slew`` on the working build of ``runs/eco2-route``
(release 1.3's netlist and SPEF in ``build/views_eco2``):

1. ``flow/clock_port_drive.tcl`` reads each delivered constraint file of
   mode ``func`` and prints the transition and the arrival after the edge
   (the driving cell's delay) at ``clk`` and ``aclk`` in the two checks
   that a late ``aclk`` makes worse: hold from ``clk`` to ``aclk`` and
   setup from ``aclk`` to ``clk``.
2. For each mode and corner, the target copies the delivered constraint
   file without the driving cells of ``clk``, ``aclk`` and ``sensor_clk``
   (it stops unless it finds exactly three). ``flow/clock_port_slew.tcl``
   then sets each pair of transitions at ``clk`` and ``aclk`` from 5, 10,
   20, 35, 50, 70, 100 and 150 ps (64 pairs; ``sensor_clk`` takes the
   ``clk`` value), with both clocks arriving at their ports at time 0. For
   each pair it writes the worst setup and hold slack and those of the
   four checks between the two clocks. It stops if a port's transition is
   not the one set. Run on a delivered file, whose driving cells stay in
   force, it stopped as it should (``FAIL clk port slew 34.598766 ps, not
   the 20 ps set``).
3. ``flow/clock_slew_window.py`` turns each pair into a window. The
   constraints already allow 10 ps of arrival difference, so a slack S of
   a check that a late ``aclk`` makes worse lets ``aclk`` arrive up to
   10 + S ps after ``clk``, and likewise for an early ``aclk``. The window
   takes the least over both modes and the three corners. It stopped, as
   it should, on a copy of the table with one figure missing (``line 2:
   figure missing or not a number``).

The target ran twice with the same tables.

2. What sign-off assumed
========================

The driving cell is slower into the ``clk`` port, whose net is longer and
more loaded, than into the ``aclk`` port:

.. code-block:: text

   corner   port  transition  arrival after the edge
   slow     clk     66.82 ps        30.45 ps
   slow     aclk    34.09 ps        15.18 ps
   typical  clk     45.27 ps        22.16 ps
   typical  aclk    23.32 ps        10.90 ps
   fast     clk     33.26 ps        17.74 ps
   fast     aclk    17.76 ps         8.38 ps

So the sign-off timed ``clk`` arriving 9.4 ps (FF) to 15.3 ps (SS) after
``aclk`` at the ports, before the 10 ps of the uncertainty. Both checks
that bind between the two clocks lose margin when ``aclk`` arrives late,
so this offset is margin that a chip delivering the two clocks at the same
time would not give.

3. Window
=========

The following excerpt of ``window.txt`` gives how late (positive) or
early ``aclk`` may arrive against ``clk`` at the ports, in ps, for equal
and for some unequal transitions. A negative late limit means that
``aclk`` must arrive that much before ``clk``.

.. code-block:: text

     clk  aclk     late  set by                          early  set by
       5     5   +12.05  hold clk>aclk func fast        +30.03  hold aclk>clk func fast
      10    10   +11.28  hold clk>aclk func fast        +30.64  hold aclk>clk func fast
      20    20    +9.76  hold clk>aclk func fast        +31.96  hold aclk>clk func fast
      35    35    +7.79  hold clk>aclk func fast        +33.57  hold aclk>clk func fast
      50    50    +6.68  hold clk>aclk func fast        +34.45  hold aclk>clk func fast
      70    70    +4.92  hold clk>aclk func fast        +35.96  hold aclk>clk func fast
     100   100    +3.22  hold clk>aclk func fast        +37.34  hold aclk>clk func fast
     150   150    -1.31  setup aclk>clk func slow       +39.56  hold aclk>clk func fast
      35    20   +10.56  hold clk>aclk func fast        +31.08  hold aclk>clk func fast
      70    35    +9.22  hold clk>aclk func fast        +32.03  hold aclk>clk func fast
      20    35    +7.00  hold clk>aclk func fast        +34.45  hold aclk>clk func fast
       5    70    +0.91  setup aclk>clk func slow       +39.55  hold aclk>clk func fast

The window is set by ``aclk``'s transition more than by ``clk``'s: from 5
to 35 ps on ``aclk`` the late limit falls by about 6 ps at FF, where the
same step on ``clk`` gives about 2 ps back. The hold from ``clk`` to
``aclk`` at FF sets the late limit in most pairs up to 70 ps on ``aclk``,
and the setup from ``aclk`` to ``clk`` at SS in most pairs beyond. Under
the delivered constraints these two checks end at ``u_registers.commit``
(from ``u_registers.commit_taken``) and at
``u_sensor_interface.thermal_alert`` (from ``u_registers.hysteresis[11]``
at SS), as ``drive.txt`` gives. An early ``aclk`` has at least 24 ps in
every pair.

4. Reading
==========

* The window of 10 ps either way that integration notes section 4.1 gave
  holds only where the late limit is at least 10 ps: with equal
  transitions, only up to about 18 ps at the ports. With equal arrivals
  and equal transitions of 35 ps, ``aclk`` may be at most 7.8 ps late.
  Section 4.1 now gives the window of this study in place of the 10 ps.
* No check fails with the clocks as sign-off drove them; the study says
  what the chip must give, not that the block misses its targets.
* The window could be widened in the block by delay on the hold path into
  ``u_registers.commit``, which has over 360 ps of setup at SS. That would
  be a change of the routed database, and none was made.

5. Not checked
==============

* Each pair takes the same transition at every corner; a chip's clock
  tree is faster at FF than at SS, which the table does not follow.
* ``set_input_transition`` sets the rising and the falling transition
  alike.
* The window assumes the arrival difference is the same at every corner.
* The study ran on the working build of ``runs/eco2-route``.
