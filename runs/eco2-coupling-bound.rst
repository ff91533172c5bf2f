..
   ==========================================================================
   eco2-coupling-bound.rst
   Study: timing bound of both ECOs' coupling to the clock tree
   ==========================================================================

==========================================================
Study: timing bound of the ECOs' coupling to the clocks
==========================================================

Both ECO routes lift the clock tree's non-default rule from kept nets, so
new wires lie inside the tree's double spacing of kept clock wires: 64
segment pairs of ECO 1 (``runs/eco1-route``, section 10) and 13 of ECO 2
(``runs/eco2-route``). Sign-off times no crosstalk and grounds every
coupling capacitor at its value. ``runs/eco1-coupling-bound`` bounded ECO
1's coupling on release 1.2. This study bounds the coupling of both ECOs'
nets on release 1.3, by the same method. Nothing of it enters the ECO or
its views.

1. Method
=========

``make eco2-coupling-bound`` ran on the working build of
``runs/eco2-route``. It runs the same steps as ``eco1-coupling-bound``
(``flow/eco1_coupling_nets.tcl``, ``flow/eco1_coupling.py``,
``flow/eco1_coupling.tcl``; both targets now share one recipe in the
Makefile, and ``make -n eco1-coupling-bound`` printed the same commands
before and after that change, but for line breaks; ECO 1's study was not
run again), with three differences:

* the database is release 1.3's final stage, and the SPEF, netlist and
  constraints are those of its views (``build/views_eco2``);
* the ECO nets are the union of the nets that ECO 1 and ECO 2 routed (644
  and 125, 3 in both lists, 766 in all). 644 of them have a section in the
  SPEF; the other 122 are not in the final netlist, since the edits
  removed their cells;
* the 216 ruled nets are read from release 1.3's final database.

Each copy scales every coupling capacitor between a ruled net and an ECO
net by one factor where the ruled net's section lists it and by another
where the ECO net's section lists it. The copies are those of ECO 1's
study: base (1, 1), slow (2, 2), fast (0, 0), clockslow (2 on the clock
side, 0 on the ECO side) and clockfast (0, 2). Each is timed in mode
``func`` at SS, TT and FF with the delivered constraints of that corner.

The scaler stopped, as it should, on a copy of the SPEF with one capacitor
line of five fields (``line 235082: capacitor not understood``), which the
target writes and runs before the real copies.

2. Coupling
===========

The SPEF holds 188 coupling capacitors between ruled and ECO nets, 5.12 fF
in all (ECO 1 alone on release 1.2: 152, 4.8 fF). They touch 25 of the 216
clock nets (ECO 1 alone: 14). The following excerpt of ``base.txt`` gives
each one's share next to its whole wire capacitance.

.. code-block:: text

   ruled nets 216 of 216 named, ECO nets 644 of 766 named
   ruled side:   188 capacitors,    5.122 fF
   net pairs coupled: 131, ruled nets touched: 25
     clknet_0_aclk_regs                  1.383 fF of    4.285 fF
     clknet_0_aclk                       0.802 fF of    1.662 fF
     clknet_0__24586_                    0.707 fF of    2.397 fF
     clknet_0__24584_                    0.510 fF of    2.308 fF
     aclk                                0.440 fF of    2.566 fF
     delaynet_0_aclk                     0.400 fF of    0.895 fF
     delaynet_1_aclk                     0.253 fF of    0.558 fF
     delaynet_2_sensor_clk               0.143 fF of    0.491 fF
     sensor_clk                          0.136 fF of    2.032 fF
     clknet_0__24580_                    0.094 fF of    1.286 fF
     aclk_regs                           0.076 fF of    0.282 fF
     _24584_                             0.029 fF of    0.214 fF
     clknet_0_sensor_clk_regs            0.029 fF of    0.392 fF
     delaynet_0_sensor_clk               0.027 fF of    0.276 fF
     sensor_clk_regs                     0.024 fF of    0.084 fF
     clknet_0__24585_                    0.019 fF of    0.824 fF
     clknet_0__24575_                    0.017 fF of    3.111 fF
     delaynet_6_sensor_clk               0.015 fF of    0.240 fF
     _24575_                             0.006 fF of    0.159 fF
     clknet_0_sensor_clk                 0.006 fF of    0.192 fF
     clknet_0_u_decision.gclk_regs       0.005 fF of    5.994 fF
     clknet_0__24571_                    0.001 fF of    3.656 fF
     _24586_                             0.001 fF of    0.148 fF
     delaynet_3_sensor_clk               0.000 fF of    0.261 fF
     delaynet_4_sensor_clk               0.000 fF of    0.410 fF

The nets that ECO 1's study listed carry nearly the same coupling as
there. The eleven added ones, most on the ``sensor_clk`` tree, carry
0.22 fF together.

3. Slacks
=========

The following table gives the worst slacks in ps. The base copy equals
the sign-off run of release 1.3 in the figures that both give (setup
+7.669 ps at SS, hold +2.584 ps at FF).

==================== ======== ========= ========= ========= ========= =========
Figure               Corner   base      slow      fast      clockslow clockfast
==================== ======== ========= ========= ========= ========= =========
Setup, all           SS       +7.669    +7.669    +7.669    +7.669    +7.669
Setup, aclk to clk   SS       +14.021   +10.572   +17.509   +10.582   +17.498
Hold, all            SS       +19.479   +19.478   +19.480   +19.478   +19.480
Hold, all            TT       +12.088   +9.809    +14.363   +9.809    +14.363
Hold, all            FF       +2.584    +1.858    +2.584    +1.858    +2.584
Hold, clk to aclk    FF       +3.594    +1.858    +5.328    +1.858    +5.328
Hold, aclk to clk    FF       +15.278   +16.757   +13.779   +16.757   +13.779
Hold, sensor_clk     FF       +12.626   +12.548   +12.704   +12.548   +12.704
==================== ======== ========= ========= ========= ========= =========

The worst hold at FF in the copies that slow the clock side is the ``clk``
to ``aclk`` path into ``u_registers.commit``, as in ECO 1's study: +1.858
ps, against +1.846 ps there. The setup from ``aclk`` to ``clk`` at SS falls
by 3.4 ps, to +10.6 ps. The ``sensor_clk`` tree, which ECO 2's wires touch,
moves its hold by 0.08 ps. No endpoint fails in any copy, and the worst
setup, on ``clk`` alone, does not move.

4. Not checked
==============

* As in ECO 1's study, the bound takes no timing windows, and an
  aggressor edge much faster than the victim's could exceed a factor of 2,
  which was not looked for.
* Only the coupling between clock nets and the ECOs' nets is scaled, not
  that among kept nets.
* Noise (a glitch on a clock net while it is held) was not analysed.
* ECO 2's nets alone were not scaled apart from ECO 1's.
* The study ran on the working build of ``runs/eco2-route``. Whether the
  clean-checkout build of release 1.3 gives the same SPEF is recorded in
  ``runs/release-1.3``.
