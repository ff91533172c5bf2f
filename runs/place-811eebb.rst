..
   ==========================================================================
   place-811eebb.rst
   Placement of the full design through detailed placement
   ==========================================================================

=====================================
Placement at commit ``811eebb``
=====================================

``make place NUM_CORES=8``, then ``make place-timing``, ``make
check-floorplan``, ``make check-floorplan-bad`` and ``make layout-image``,
flow variant ``base``, ``LANES`` = 8, 8 threads. The same figures come from
commit ``f423c07``, which changes only the check's bad input.

Synthesis and floorplan
=======================

.. code-block:: text

   synthesis        48,319 cells (48,299 logic cells, 7,822 scan flops)
                    chip area 32,562 um2 with the 19 SRAMs and the sensor
                    SLVT cells 5,517 of 48,299 logic cells (11.4%)
   floorplan        die 317.520 x 196.560 um (1.615:1), core = die
                    cells 6,875 um2 + macros and sensor 26,218 um2
                    = 53.02% of the core (starting utilization)
   after placement  design area 33,381 um2, 53% of the core

The starting utilization counts the synthesized cells (scan flops
included, as synthesis swaps them in) and the macros and sensor by their
LEF outlines, against the core, which is the die.

Stage times (8 threads): synthesis 60 s, floorplan 42 s, power grid 14 s,
global placement without pins 25 s, global placement 4 min 32 s, resizing
68 s, detailed placement 91 s; about 11 minutes in all.

Flow checks
===========

The global placement stage found no fault (flow_checks.tcl: constraints
that match nothing, unconstrained endpoints, illegal macros, unconnected
supplies). An earlier run, before the flow joined the repair buffers to the
supplies, stopped there on 8,307 unconnected supply pins, so the check is
seen to fail.

The floorplan check on ``3_place.odb``:

.. code-block:: text

   PASS start_utilization    52.17 % of the core from 32562 um2 synthesized (target 53 %)
   PASS aspect_ratio         die 317.520 x 196.560 um, 1.615:1 (target 1.60), core 0.000 um inside
   PASS sensor_position      centre (127.01, 108.10) um, 0.00 and -0.01 um from 40 % and 55 % of the die
   PASS sensor_halo          0 standard cells within 5.0 um of the sensor
   PASS sad_centroid         21225 cells, centroid (143.8, 100.5) um, 18.4 um from the sensor centre (at most 25)
   PASS macro_keepouts       20 macros inside the die, fixed, apart and clear of cells
   PASS macro_orientation    20 macros by zone and tier, west MY, east R0
   PASS pin_sides            547 signal pins on the side of their interface
   PASS scan_flops           7822 scan flops, 6 reset synchronizer flops without twin, 0 other flops without twin, 0 not yet on a chain
   PASS scan_chains          7822 of 7822 scan flops on 16 chains (clk 14, aclk 1, sensor_clk 1)
   PASS routing_layers       signals up to M7, supply pins on M9
   CHECK PASSED

On a copy with ``ref_field[0].ref_bank[0]`` turned to R0 the check fails
(macro_orientation, macro_keepouts), as ``make check-floorplan-bad``
requires. (Its starting utilization uses Yosys's area, 52.17%; the
floorplan's own count from the LEF outlines is 53.02%.)

The 16 chains hold 544 or 545 flops each in ``clk``, 171 in ``aclk`` and 24
in ``sensor_clk``.

Timing after detailed placement
===============================

``make place-timing`` (flow/place_timing.tcl): flow SDC with scan flops,
clock gates, 5% derates and 28 ps setup uncertainty, placement parasitics,
ideal clocks:

.. code-block:: text

   slow: worst setup slack 20.0 ps, worst hold slack -3.5 ps
   fast: worst setup slack 260.1 ps, worst hold slack -8.9 ps
   total negative setup slack, all corners: 0.0 ps

The worst setup endpoints are now inside the SAD lanes:

.. code-block:: text

   u_sad_array.lane[3].u_lane.cost[15]/D    20.04
   u_sad_array.lane[0].u_lane.cost[15]/D    22.58
   u_sad_array.lane[3].u_lane.ctu_q[19]/D   27.69
   u_decision.buffer_full/D                 29.19

Hold is not repaired before the clock tree; the misses above are with ideal
clocks.

Paths between ``clk`` and ``aclk``
==================================

The flow SDC adds the 10 ps allowed between the two clocks' arrivals at the
ports to their inter-clock uncertainty (18 ps for hold, 38 ps for setup).
The worst paths between them at placement (one run of flow/place_timing's
setting, ideal clocks):

.. code-block:: text

   clk  -> aclk  hold, fast    +26.9 ps  u_registers.readouts[13] -> u_registers.read_data[13]
   aclk -> clk   hold, fast    +22.6 ps  u_registers.status_clear_toggle -> u_registers.status_clear_copy
   aclk -> clk   setup, slow  +278.5 ps  u_registers.interval[1] -> u_sensor_interface.interval_due

Early sign-off
==============

``signoff run signoff/ashcroft_mdu.toml --early .../3_place.odb``:
SIGNOFF PARTIAL, with lock, placement (taps), constrained (19 items),
exceptions (3) and sdc (22) passed.

Pictures and congestion
=======================

``place-811eebb.png``: macros grey, sensor red, placement blockages
outlined yellow (sensor halo, above-row SRAM strip), SAD array cells
orange, other flops light blue, other cells dark blue.

``place-811eebb-congestion.png``: estimated routing demand (RUDY, each
signal net's pin bounding box spread over it, 2 um bins), black to red to
yellow, sensor outlined cyan. The mean demand over the sensor's east-west
band (sensor height +- 10 um, the die's whole width) is 34.7 um/um2,
against 21.6 over the die; the highest bins sit at the pin gaps of the west
SRAM tiers. This is an estimate at placement; the global route congestion
map that the review asks for needs a routing run.
