..
   ==========================================================================
   signoff-clean-5bf4dc1.rst
   Whole sign-off run with the global-route hold margins and the bump map
   ==========================================================================

======================================================================
Whole sign-off run with the global-route hold margins and the bump map
======================================================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of
commit ``5bf4dc1`` with an empty build folder, from 06:52 to 09:26 UTC
(2 h 34 min, the views included). Against ``370413c``
(``runs/signoff-clean-370413c``) the commit adds the global-route hold
margins of ``runs/hold-fast-corner`` (10 ps, and 10 ps more at the ``clk``
inputs), the bump map and sensor grid edges of ``runs/ir-sensor-bumps``,
placement on 4 threads (``runs/place-repeat-8-threads``) and the views
built inside ``make signoff``. Detailed routing took 51 min (55 min with
its setup) at a peak of 30.6 GB and left no violation.

Results
=======

.. code-block:: text

   OPEN  slack        40 of 42 items passed
           fail hold/func/FF : -0.006617 ns (at least 0), u_bank_select.ref_window[86]$_DFF_P_/QN
                to u_sad_array.group[0].pixel[10].used.ref_q[6]$_DFF_P_/D; 5 of 18240 endpoints miss, by 0.01904 ns in all
           fail hold/shift/FF : the same 5 endpoints
   OPEN  clocks       19 of 22 items passed
           fail port_skew/func/SS/clk : 0.083531 ns (at most 0.04705), u_decision.beat[2]$_SDFFE_PP0P_/CLK
                at 0.5447, mean 0.4612; 10 of 406 port registers over (TT 10, FF 12)
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS : 11 pins over; worst _27465_/B 0.3301 ns (at most 0.32)
           fail slew/func/TT : 7 pins over; worst _29961_/A 0.3226 ns (at most 0.32)
           fail slew/func/FF : 24 pins over; worst _29961_/A 0.3381 ns (at most 0.32)
           (shift: the same pins)
   FAIL  rebuilt      3 of 11 items passed
           fail views/ashcroft_mdu_fast.lib, ashcroft_mdu_slow.lib and the six constraint files:
                they differ from build/views (committed from the run of ec3e627)
   SIGNOFF FAIL ashcroft_mdu (not signed off): 24 passed; failed: electrical, rebuilt; open: slack, clocks

Hold at FF falls from 92 missing endpoints (-18.0 ps) in ``370413c`` to 5
(-6.6 ps, -19.0 ps in all): three ``u_bank_select.ref_window`` to SAD array
``ref_q`` paths, ``u_decision.header_tag[5]`` (scan input) and
``u_decision.header_scored[0]``. TT hold passes (+3.5 ps), SS hold +10.8 ps.
Setup passes at every corner (+13.7 ps at SS, ``res_ready`` to
``u_decision.beat[1]``). The LEF and the macro power figures rebuilt equal
to the committed ones; the Liberty models and constraint files differ, as
expected for a new clock tree.

The slew misses are new in this placement: the 24 pins at FF are loads of
one net, ``net14552``, a BUFx10 that the placement repair put in to drive
81 loads (48 to 66 fF of pins and 17.8 fF of wire). Global route had them
inside its 20% margin.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - ``370413c``
     - This run
   * - Setup, SS / TT / FF (func)
     - +14.4 / +98.6 / +143.4 ps
     - +13.7 / +125.2 / +168.0 ps
   * - Hold, SS / TT / FF (func)
     - +0.3 / -0.9 (1) / -18.0 ps (92)
     - +10.8 / +3.5 / -6.6 ps (5)
   * - Slew over 320 ps, SS / TT / FF
     - 0 / 0 / 0
     - 11 / 7 / 24 pins
   * - Worst clock slew, TT
     - 41.3 ps
     - 34.8 ps
   * - Port registers from the mean, SS
     - 90.2 ps, 4 of 406
     - 83.5 ps, 10 of 406 (``u_decision.beat[2]``)
   * - IR drop VDD / VSS
     - 2.71% / 2.28%
     - 2.71% / 2.28%
   * - Sensor pins VDD / VSS
     - 0.478% / 0.335%
     - 0.478% / 0.335%
   * - Final cells
     - 57,755
     - 57,817
   * - Hold buffers at the tree / at global route
     - 135 / 5
     - 1,228 / 20
   * - Detailed routing
     - 74 min, 31.8 GB
     - 51 min, 30.6 GB
   * - Routed wire length
     - 682,941 um
     - 679,305 um
   * - Power (bench workload, TT)
     - 195.9 mW
     - 195.8 mW

Every project script passed: SLVT 8.9% of 57,817 cells, starting
utilization 53.03%, final 54.96%, SAD centroid 19.3 um from the sensor
centre, 7,829 scan flops on 16 chains, the scan shift run on every chain
(and its failure with chain 3 one flop short), the reset X check (and its
failure without reset), and the sensor supply drop.

Global route's hold repair
==========================

Global route's own repair found 841 endpoints under its 10 ps hold margin
and kept 20 hold buffers. For about 750 iterations it stood at
``u_bank_select.field_words_q[419]`` (scan input, -13.7 ps), then at
``u_decision.beat[1]`` (from ``res_ready``, -10.1 ps), whose clock arrives
150 ps after the port reference register through a leaf buffer 100 um
from its driver (133.8 ps for that one stage at FF, on a level-2 net of
86 fF that also feeds ``clk_far_sink_1`` 140 um away). The stage ended at
-1.5 ps by its own figures. The bump map's change left both rail figures
where they were: the worst points lie at SRAM corners, not beside the
sensor.

Repeatability at 8 threads
==========================

The placement of this run was copied into a second checkout of the same
commit, and the clock tree and global route stages were run again there
at 8 threads (``make orfs-do-4_1_cts orfs-do-4_cts``, then
``orfs-do-5_1_grt`` with the stage margins). The clock tree database was
byte-equal to this run's; its written constraints differed only in the
order of six ``set_timing_derate`` lines. The global-route guides were
byte-equal and the database written out as DEF was byte-equal (the
``.odb`` files differ in bytes). Detailed routing was not repeated. The
views' constraint files now sort those derate lines (commit ``7fec28f``).

Not done
========

* The views of this run were not committed: the next flow change
  (``runs/grt-calibrated-rc``) followed before the views, and the views go
  with the closing run of the flow.
* The slew misses of ``net14552`` were not repaired.
