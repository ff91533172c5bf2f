..
   ==========================================================================
   eco1-coupling-bound.rst
   Study: timing bound of ECO 1's coupling to the clock tree
   ==========================================================================

=====================================================
Study: timing bound of ECO 1's coupling to the clocks
=====================================================

ECO 1's route lifts the clock tree's non-default rule from kept nets, so
64 segment pairs of 49 ECO nets lie inside the tree's double spacing of 11
clock nets (``runs/eco1-route``, section 10). Sign-off times no crosstalk
and grounds every coupling capacitor at its value. This study bounds what
that coupling can do to the timing, by static Miller factors, on the ECO
build's own extraction. Nothing of it enters the ECO or its views.

1. Method
=========

``make eco1-coupling-bound`` ran on the ECO build of ``runs/eco1-route``
(the working folder of that record, whose databases a fresh clone rebuilt
byte for byte):

1. ``flow/eco1_coupling_nets.tcl`` lists the 216 nets of the final
   database that carry a non-default rule, which are the clock tree's;
2. ``flow/eco1_coupling.py`` copies the SPEF of the ECO build's views and
   scales every coupling capacitor between such a ruled net and one of the
   552 nets that the ECO routed, by one factor where the ruled net's
   section lists it and by another where the ECO net's section lists it;
3. ``flow/eco1_coupling.tcl`` times each copy in mode ``func`` at SS, TT
   and FF with the delivered constraints of that corner and writes the
   worst setup and hold slack overall, for each clock pair and into
   ``u_registers.commit``.

A factor of 2 stands for an aggressor that switches against the victim at
the same time, 0 for one that switches with it. The following table lists
the five copies.

============ ============ ========== =======================================
Copy         Clock side   ECO side   Stands for
============ ============ ========== =======================================
base         1            1          the sign-off extraction, unchanged
slow         2            2          both sides slowed
fast         0            0          both sides sped up
clockslow    2            0          clock nets slowed, ECO nets sped up
clockfast    0            2          clock nets sped up, ECO nets slowed
============ ============ ========== =======================================

The scaler stopped, as it should, on a copy of the SPEF with one
capacitor line of five fields (``line 235018: capacitor not understood``),
which the target writes and runs before the real copies.

2. Coupling
===========

The ECO build's SPEF holds 152 coupling capacitors between ruled and ECO
nets, listed once in each net's section, 4.8 fF in all. They touch 14 of
the 216 clock nets, and the following excerpt gives each one's share next
to its whole wire capacitance (pin capacitance not counted).

.. code-block:: text

   net pairs coupled: 105, ruled nets touched: 14
     clknet_0_aclk_regs                  1.321 fF of    4.249 fF
     clknet_0_aclk                       0.802 fF of    1.662 fF
     clknet_0__24586_                    0.708 fF of    2.396 fF
     clknet_0__24584_                    0.510 fF of    2.308 fF
     aclk                                0.440 fF of    2.566 fF
     delaynet_0_aclk                     0.400 fF of    0.895 fF
     delaynet_1_aclk                     0.251 fF of    0.556 fF
     delaynet_2_sensor_clk               0.143 fF of    0.491 fF
     sensor_clk                          0.111 fF of    2.017 fF
     aclk_regs                           0.076 fF of    0.283 fF
     _24584_                             0.029 fF of    0.214 fF
     clknet_0__24585_                    0.019 fF of    0.824 fF
     _24586_                             0.001 fF of    0.148 fF
     delaynet_3_sensor_clk               0.000 fF of    0.261 fF

All but the two ``sensor_clk`` nets are on the ``aclk`` tree, from its
port through the delay line to the register trees and the gated clocks of
``u_registers`` (``_24584_`` to ``_24586_``). The ``clk`` tree has none, so
the shift lands almost wholly on ``aclk`` against ``clk``.

3. Slacks
=========

The following table gives the worst slacks in ps. The base copy equals the
sign-off run of the ECO build in every figure that both give (setup
+7.688 ps at SS, hold +2.585 ps at FF and +12.045 ps at TT, hold into
``u_registers.commit`` +3.56 ps at FF).

==================== ======== ========= ========= ========= =========
Figure               Corner   base      slow      fast      clockslow
==================== ======== ========= ========= ========= =========
Setup, all           SS       +7.688    +7.688    +7.688    +7.688
Setup, aclk to clk   SS       +12.741   +9.329    +16.190   +9.339
Hold, all            SS       +18.568   +18.568   +18.568   +18.568
Hold, all            TT       +12.045   +9.794    +14.337   +9.794
Hold, all            FF       +2.585    +1.846    +2.585    +1.846
Hold, clk to aclk    FF       +3.560    +1.846    +5.271    +1.846
Hold, aclk to clk    FF       +16.709   +18.169   +15.228   +18.169
Hold, sensor_clk     FF       +12.411   +12.340   +12.482   +12.340
==================== ======== ========= ========= ========= =========

The copy ``clockfast`` gave every figure of the table within 0.1 ps of
``fast``. The worst hold at TT is the ``clk`` to ``aclk`` path into
``u_registers.commit`` in every copy, and at FF in the copies that slow the
clock side.

With the ``aclk`` tree slowed by the full Miller factor, that hold falls
by 1.71 ps at FF, from +3.56 to +1.85 ps, and by 2.25 ps at TT, and the
setup from ``aclk`` to ``clk`` at SS falls by 3.4 ps, to +9.3 ps. No
endpoint fails in any copy, and the worst setup, on ``clk`` alone, does
not move. Release 1.1 had +3.9 ps on the same hold, so the ECO's cells
and its coupling together leave about half of it in the worst case.

4. Not checked
==============

* The bound takes no timing windows: every ECO net is taken to switch
  against every clock edge, which most of them, as register bits of
  ``aclk``, cannot do at the edge's time. An aggressor edge much faster
  than the victim's could exceed a factor of 2, which was not looked for.
* Only the coupling between clock nets and the ECO's nets is scaled. The
  coupling that release 1.1's full route left, kept nets among themselves,
  is not, since that build was signed off with it grounded.
* Noise (a glitch on a clock net while it is held) was not analysed.
* The study ran on the working build of ``runs/eco1-route``, not on the
  release build, which equals it in every database and, but for the date
  line, in its SPEF (``runs/release-1.2``).
