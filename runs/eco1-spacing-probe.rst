..
   ==========================================================================
   eco1-spacing-probe.rst
   Probe: ECO 1 wires routed again with the clock tree's spacing
   ==========================================================================

=======================================================
Probe: ECO wires beside clock wires, with double spacing
=======================================================

ECO 1's route lifts the clock tree's non-default rule from kept nets, so
that it stays beside its own nets (``runs/eco1-route``, section 1). Its
price is that 49 ECO nets run inside the rule's double spacing of 11 kept
clock nets, 64 segment pairs and 40.3 um side by side (section 10 there).
This probe asks what it costs to give that spacing back. It is a study on
a copy of the ECO build; nothing of it enters the ECO or its views.

1. What was run
===============

``make eco1-spacing-probe NUM_CORES=8``, in a fresh clone with a copy of
release 1.1's build after ``make eco1-signoff`` (``runs/eco1-route``,
section 9):

1. ``flow/eco1_spacing_probe.tcl`` loads the repaired database
   (``5_eco1_repair.odb``), gives the 49 ECO nets that
   ``eco1-ndr-spacing`` lists beside kept clock wires a rule of twice each
   layer's spacing on M1 to M7 (the clock tree's own), removes their wires,
   keeps their guides and writes ``5_eco1_spacing_input.odb``;
2. ``flow/eco1_route.tcl``, unchanged, routes it: the kept nets lose their
   rules for the route, and the 49 nets, which have no wires, keep the new
   one;
3. the spacing count of ``eco1-ndr-spacing`` runs on the result.

2. Result
=========

The probe ran twice, first from a copy of the scripts with the rule's
lines inside the route script, then from the committed target; both gave
the same markers per pass and counts, and the wire shapes that the spacing
count read are equal byte for byte.

.. code-block:: text

   Probe: 49 ECO nets given the double spacing rule and unrouted
   Signal nets without wires: 49, 0 of them without guides
   Kept nets whose non-default rule is lifted for the route: 216
   ECO nets that keep their non-default rule: 49
   markers per pass: 1519, 1031, 880, 117, 18, 8, 2, 2, 0
   ECO nets routed: 49 of 49
   Kept nets rerouted: 451
   Kept nets with only their wire encoding changed: 7
   Violations left by the route: 0

The committed run took 37 min 35 s at a peak of 32.7 GB resident, the
router 33 min 31 s. The spacing count on its result:

.. code-block:: text

   layer  pairs  ECO nets  ruled nets  side by side
   M2         5         4           3       0.88 um
   M3         5         5           4       0.56 um
   M4         9         8           4       3.77 um
   M5         3         3           1       2.18 um
   Pairs within the rule's spacing: 22, 19 ECO nets beside 7 ruled nets, 7.39 um side by side

Of the 451 nets rerouted, 219 are other ECO nets and 232 are nets of
release 1.1. The ECO route of ``runs/eco1-route`` took 21 min 25 s at
30.0 GB and rerouted 43.

3. Reading
==========

Giving the spacing back is not local. To clear the first pass's markers
around the 49 nets, the router moved 451 nets that had wires, among them
232 of release 1.1 and six clock root nets (``aclk``, ``clknet_0_aclk``,
``clknet_0_aclk_regs``, ``delaynet_1_aclk``, ``delaynet_2_sensor_clk``,
``clknet_0__24584_``), which it then routed with their rule lifted. So the
probe trades 42 pairs within the rule for rerouted clock roots. That is
worse for the clocks than the ECO's route, which moves no clock root. The
probe was not timed, and it is not taken into the ECO. The 64 pairs stay
listed open with the ECO build.
