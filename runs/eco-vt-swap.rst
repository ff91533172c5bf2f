..
   ==========================================================================
   eco-vt-swap.rst
   Threshold-voltage swaps as the ECO on the routed database
   ==========================================================================

=========================================================
Threshold-voltage swaps as the ECO on the routed database
=========================================================

After routing, the run of ``cfb6fe8`` missed hold at FF by 9.6 ps on 5
endpoints and the slew limit at SS on 5 pins. The ECO that adds and resizes
cells (``runs/eco-repair-trial``) needs an incremental route that visits
the whole die in every pass, and it did not end. Every cell of the kit
comes in three threshold-voltage flavors (SLVT, LVT, RVT) that share one
layout, so a swap of flavor keeps every wire and every placement and needs
no route at all.

1. Cause of the misses
======================

The five slew pins at SS were the loads and outputs of three ``INVx1``
RVT inverters, each driving a single load 60 to 80 um away over about
20 fF of wire (``_27464_`` into ``_27465_/B``, 329.8 ps). Global route had
estimated them under the 20% margin of the repair.

The worst FF hold path ran from ``u_bank_select.ref_window[94]`` through
an inverter and two buffers into ``u_sad_array.group[0].pixel[11].used.ref_q[6]``.
Its capture clock came late: the leaf buffer ``clkbuf_leaf_11_u_sad_array.gclk``
sat 53 ps of wire from its driver, with 161 ps of slew at its input.

.. code-block:: text

   clkbuf_2_2_0_u_sad_array.gclk/Y (BUFx24_ASAP7_75t_L)   fanout 11, 56.4 fF
   clkbuf_leaf_11_u_sad_array.gclk/A    slew 160.7 ps, wire 53.2 ps
   ...ref_q[6]$_DFF_P_/CLK              362.6 ps
   slack (VIOLATED)                     -9.6035 ps

2. Method
=========

``ECO_REPAIR = vt`` runs ``flow/eco_vt.tcl`` in the ECO's one-corner
sessions, each timed on the SPEF of its own extraction session:

* The slow session takes the driver of every pin over the slew limit one
  flavor faster, in rounds, until no pin is over. It reads the pins from
  the timer's report and stops (``FLW-0964``) when their number differs
  from the timer's count. It then writes the setup slack of every cell
  output under 200 ps.
* The fast session reads that list (``FLW-0965`` stops it when the list is
  missing) and, in rounds, slows one data path cell of each hold path under
  2 ps by a flavor: the one with the most setup left after the step,
  counting 20 ps of setup at SS for each step and charging it to every
  cell of the path, and never below the 10 ps setup margin. Where no data
  cell can take a step, the buffer that clocks the launching register
  takes one, once, when every register it clocks has the setup for a step
  and each of their inputs 10 ps more hold than the margin.
* Two last sessions time the result at each corner, as before.

``make eco-parse-check`` (in the CI's flow step) feeds the report reader a
good report and one with a violator line in another layout. The bad one
stops with ``FLW-0964``, as it should. ``FLW-0965`` was seen to stop a fast
session whose slow session's list had been moved away.

3. Results
==========

On the routed database of ``cfb6fe8``, ``make signoff`` of ``7d80c9e``
reused every stage through routing by equal stamps and ran the ECO, the
final stage, the views and the sign-off (53 min at 6 threads). The data
cell swaps sufficed there, so the clock step of ``b15e81d`` was not used.

.. code-block:: text

   slow  Slew round 1: 5 pins over the limit, drivers one flavor faster
         _27464_ _28959_ _38125_   INVx1_ASAP7_75t_R -> INVx1_ASAP7_75t_L
   fast  Hold round 1: 10 paths under 2.0 ps, 10 cells one flavor slower (SDFHx1 L -> R)
         Hold round 2: 2 paths under 2.0 ps, 2 cells one flavor slower (BUFx6f L -> R)
         After hold round 2   fast  setup 167.608 ps   hold 0.265 ps (0)

   SIGNOFF FAIL ashcroft_mdu (not signed off): 25 passed; failed: slack, electrical; open: clocks
       fail pending/hold/*: nothing fails under the pending row ashcroft_mdu:slack:hold/*: remove the row
       fail pending/slew/*: nothing fails under the pending row ashcroft_mdu:electrical:slew/*: remove the row

Every hold and slew item passed at every corner in both modes; the two
failures are the pending rows that no longer had a miss under them. The
port window stayed open (82.6 ps, 10 of 406). The committed views passed
``rebuilt``, so the swaps changed none of the delivered models.

The routed database of the release build (``runs/release-1.0``) was not
used to write the swaps, and the ECO sessions alone were run on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cfb6fe8``, before
     - ``cfb6fe8``, after (sign-off)
     - Release build, before
     - Release build, after (ECO sessions)
   * - Setup, SS
     - +30.4 ps
     - +30.4 ps
     - +11.7 ps
     - +11.7 ps
   * - Hold, SS / TT / FF
     - +12.5 / +5.1 / -9.6 ps (5)
     - +20.4 / +13.5 / +0.3 ps
     - +19.6 / +4.9 / -10.8 ps (5)
     - +19.6 / not timed / +0.8 ps
   * - Slew over 320 ps, SS
     - 5 pins
     - 0 (worst 313.4 ps)
     - 5 pins
     - 0
   * - Cells swapped
     - -
     - 15 (3 faster, 12 slower)
     - -
     - 16 (3 faster, 11 data cells and 2 clock leaf buffers slower)

On the release build the data cells alone took FF hold to -3.6 ps on 2
endpoints: both paths were RVT already from end to end. One step on each
of the leaf buffers ``clkbuf_leaf_46_u_bank_select.gclk`` and
``clkbuf_leaf_47_u_bank_select.gclk`` (BUFx24 LVT to RVT) then brought it
to +0.8 ps, and SS setup moved from +11.674 to +11.746 ps.

4. Not checked
==============

* The release build's ECO result has no sign-off run: its TT hold, clock
  slew and port window after the clock steps are not known. The ECO
  sessions' own figures have equalled the sign-off run's in every case
  compared so far.
* The 20 ps of SS setup charged per step is an upper estimate, not a
  measured figure; the worst SS setup did not move in either database.
* The last FF hold path of ``cfb6fe8`` ends 0.3 ps above zero, under the
  2 ps margin. Its cells are all RVT, and the clock step did not exist
  when that run was made.
* A swap to a faster flavor raises leakage; SLVT cells stayed at 8.9% of
  the cells.
