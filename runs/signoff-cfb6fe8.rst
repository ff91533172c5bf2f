..
   ==========================================================================
   signoff-cfb6fe8.rst
   Sign-off run with the calibrated global-route parasitics
   ==========================================================================

========================================================
Sign-off run with the calibrated global-route parasitics
========================================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran in a clone of
commit ``cfb6fe8``. Its stages through the clock tree have the same stamps
as the clean-checkout run of ``5bf4dc1`` (``runs/signoff-clean-5bf4dc1``),
whose databases it reused; global route ran in this clone
(``runs/grt-calibrated-rc``), and everything after it too. A first start
was killed in its detailed route by the kernel's out-of-memory handler,
while study sessions ran beside it; the second took 1 h 50 min to the end
of ``make signoff``, detailed routing 66 min at a peak of 30.9 GB with no
violation left. The routed layout is ``runs/route-cfb6fe8-routing.png`` and
its congestion map ``runs/route-cfb6fe8-congestion.png``.

Results
=======

.. code-block:: text

   OPEN  slack        40 of 42 items passed
           fail hold/func/FF : -0.009603 ns (at least 0), u_bank_select.ref_window[94]$_DFF_P_/QN
                to u_sad_array.group[0].pixel[11].used.ref_q[6]$_DFF_P_/D; 5 of 18240 endpoints miss, by 0.02746 ns in all
           fail hold/shift/FF : the same 5 endpoints
   OPEN  clocks       19 of 22 items passed
           fail port_skew/func/SS/clk : 0.082577 ns (at most 0.04705), u_decision.beat[4]$_SDFFE_PP0P_/CLK
                at 0.5435, mean 0.4609; 10 of 406 port registers over (TT 11, FF 13)
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS : 5 pins over; worst _27465_/B 0.3298 ns (at most 0.32), _28961_/A2 0.324 ns
           fail slew/shift/SS : the same pins
   FAIL  rebuilt      3 of 11 items passed (the committed views were those of ec3e627)
   SIGNOFF FAIL ashcroft_mdu (not signed off): 24 passed; failed: electrical, rebuilt; open: slack, clocks

The views of this run are now committed in ``views/``; ``signoff run
--only rebuilt`` with them passed 11 of 11 items in this clone.

Against the run of ``5bf4dc1``, whose placement and tree it shares, SS
setup gains 16.7 ps and the slew misses at TT and FF are gone (24 pins at
FF before, all loads of one 81-load net). FF hold is not better: five
endpoints miss, by -9.6 ps against -6.6 ps, the worst again a
``u_bank_select.ref_window`` to SAD array ``ref_q`` path (the other four
were not read here). The
calibrated round at global route left these above its 10 ps margin; they
lose more than that in routing, as the tail of ``runs/grt-calibrated-rc``
(worst -24.5 ps on ``5bf4dc1``) allows.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``5bf4dc1``
     - This run
   * - Setup, SS / TT / FF (func)
     - +13.7 / +125.2 / +168.0 ps
     - +30.4 / +124.7 / +167.6 ps
   * - Hold, SS / TT / FF (func)
     - +10.8 / +3.5 / -6.6 ps (5)
     - +12.5 / +5.1 / -9.6 ps (5)
   * - Slew over 320 ps, SS / TT / FF
     - 11 / 7 / 24 pins
     - 5 / 0 / 0 pins
   * - Worst clock slew, TT
     - 34.8 ps
     - 34.7 ps
   * - Port registers from the mean, SS
     - 83.5 ps, 10 of 406
     - 82.6 ps, 10 of 406
   * - IR drop VDD / VSS; sensor pins
     - 2.71% / 2.28%; 0.478% / 0.335%
     - 2.71% / 2.28%; 0.478% / 0.335%
   * - Final cells
     - 57,817
     - 57,975
   * - Hold buffers kept at global route (platform's round, calibrated round)
     - 20
     - 20, 2
   * - Detailed routing
     - 51 min, 30.6 GB
     - 66 min, 30.9 GB
   * - Power (bench workload, TT)
     - 195.8 mW
     - 195.9 mW

Every project script passed: SLVT share, 53.03% starting and 54.98% final
utilization, SAD centroid 19.3 um from the sensor centre, floorplan and
scan check, scan shift on all 16 chains (and its failure with chain 3 one
flop short), the reset X check (and its failure without reset), and the
sensor supply drop. Clock insertion from the targets script:

.. code-block:: text

   INFO clock_clk                7656 pins, insertion 443.2 to 581.8 ps (mean 495.6), spread 138.6 ps
   INFO clock_aclk               172 pins, insertion 499.8 to 505.1 ps (mean 502.4), spread 5.3 ps
   INFO clock_sensor_clk         27 pins, insertion 200.0 to 234.2 ps (mean 224.4), spread 34.3 ps

Views
=====

``make views`` ran inside ``make signoff``. Each delivered constraint file
read back in a fresh OpenSTA session with the netlist and SPEF gave the
sign-off run's worst slacks (setup, then hold, in ps):

.. code-block:: text

   func   slow        30.386    12.473
   func   typical    124.671     5.108
   func   fast       167.608    -9.603
   shift  slow       270.583    12.473
   shift  typical    458.696     5.108
   shift  fast       530.527    -9.603

``make views-check-bad`` on these views made the read-back check fail on
both of its bad inputs (a renamed reference pin, and the slow model
without the arc of ``res_valid``), as it should.

Not done
========

* The run is not from an empty build folder: synthesis to the clock tree
  were reused from the clean-checkout run of ``5bf4dc1`` by equal stage
  stamps. Detailed routing has not been shown to repeat at 8 threads, so
  whether a clean checkout of this commit rebuilds the committed views
  equal is not known yet.
* The five FF hold misses and five SS slew pins are not repaired; the ECO
  stage's repair stays off (``runs/eco-repair-trial``).
