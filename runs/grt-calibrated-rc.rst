..
   ==========================================================================
   grt-calibrated-rc.rst
   Global-route wire capacitance calibrated to the extraction
   ==========================================================================

==========================================================
Global-route wire capacitance calibrated to the extraction
==========================================================

Hold moved by up to 37 ps per endpoint between global route and sign-off
(``runs/hold-fast-corner``), mostly because the routed clock reached the
registers earlier than global route had timed it. This record measures the
cause on the databases of three whole runs and gives the change of commit
``cfb6fe8``.

Each figure comes from a one-corner ``openroad`` session of the flow's
script runner (``make orfs-run``, one thread) that reads a database, the
sign-off constraints of ``func`` with the tree built, and either the
global-route estimate of the database (``estimate_parasitics
-global_routing`` on ``5_1_grt.odb``) or the SPEF that the ECO stage
extracted from ``5_3_fillcell.odb``. The study scripts stayed in the build
folder and are not part of the repository.

1. Wire capacitance
===================

Per net, the timer's wire capacitance from the estimate and from the
extraction, summed by class and by the layer that holds most of the net's
guides:

.. list-table::
   :header-rows: 1

   * - Nets
     - ``ec3e627``: extracted / estimated
     - ``370413c``: extracted / estimated
   * - Clock nets, all
     - 0.757 (973 nets)
     - 0.762 (996 nets)
   * - Clock, mostly M2 / M3 / M4 / M5 / M6
     - 0.766 / 0.806 / 0.773 / 0.661 / 0.792
     - 0.771 / 0.800 / 0.760 / 0.688 / 0.845
   * - Signal nets, all
     - 0.905 (57,699 nets)
     - 0.909 (58,976 nets)
   * - Signal, mostly M2 / M3 / M4 / M5 / M6 / M7
     - 0.772 / 0.921 / 0.918 / 0.991 / 0.961 / 1.187
     - 0.772 / 0.926 / 0.932 / 0.996 / 0.968 / 1.174

The platform's layer values fit the signal nets above M2 within 10%, but
not the clock nets: one clock net of ``ec3e627`` on M4 and M5,
``clknet_2_2__leaf_u_bank_select.gclk``, was estimated at 33.6 fF of wire
and extracted at 20.5 fF.

2. Clock arrival
================

Clock arrival at FF (minimum, rising) at the 8,010 register, clock gate
and SRAM clock pins of ``ec3e627``, routed against global route, with the
layer capacitance scaled in the global-route session:

.. list-table::
   :header-rows: 1

   * - Global-route capacitance
     - Mean change
     - Spread (sd)
     - Range
   * - Platform's values
     - -31.7 ps
     - 5.8 ps
     - -49.0 to -3.8 ps
   * - All layers x 0.757
     - -12.7 ps
     - 4.0 ps
     - -23.1 to -0.3 ps
   * - Clock ratios by layer
     - -9.8 ps
     - 3.7 ps
     - -19.0 to +1.5 ps
   * - Clock ratios, resistance x 0.8
     - -2.1 ps
     - 4.2 ps
     - -10.9 to +11.6 ps
   * - Clock ratios, resistance x 0.6
     - +5.3 ps
     - 5.5 ps
     - -4.8 to +25.5 ps

The spread, which is what moves hold, is least with the capacitance ratios
and the platform's resistance, which the change keeps.

3. Hold and setup, global route against routed
==============================================

For each endpoint within 60 ps of its limit in both sessions, the routed
slack minus the global-route slack. ``ec3e627`` and ``370413c`` gave the
ratios; ``5bf4dc1`` (``runs/signoff-clean-5bf4dc1``) was not used for them.

.. list-table::
   :header-rows: 1

   * - Run, FF hold
     - Global-route capacitance
     - Endpoints
     - sd
     - 1st percentile
     - Worst
   * - ``ec3e627``
     - platform's
     - 13,192
     - 4.80 ps
     - -20.6 ps
     - -36.9 ps
   * - ``ec3e627``
     - clock nets calibrated
     - 13,264
     - 3.76 ps
     - -15.3 ps
     - -31.6 ps
   * - ``ec3e627``
     - clock nets and signal M2 calibrated
     - 13,311
     - 3.53 ps
     - -12.9 ps
     - -30.3 ps
   * - ``ec3e627``
     - clock and signal nets calibrated (the change)
     - 13,340
     - 3.44 ps
     - -11.8 ps
     - -27.2 ps
   * - ``5bf4dc1``
     - platform's
     - 13,212
     - 3.59 ps
     - -13.6 ps
     - -31.1 ps
   * - ``5bf4dc1``
     - the change
     - 13,318
     - 3.13 ps
     - -9.5 ps
     - -24.5 ps

On ``5bf4dc1`` the worst FF hold under the sign-off constraints read
+7.2 ps at global route with the platform's values and +4.2 ps with the
change; sign-off read -6.6 ps.

Setup moves the other way. The SRAM write data paths from
``u_window_loader.in_data`` lost 26 to 28 ps of SS setup in routing on
``ec3e627`` (+40.3 ps at global route, +18.4 ps routed at
``ref_field[2].ref_bank[3]`` ``wd_in[43]``), and with the change global
route reads them 9 to 13 ps better still (+53.2 ps). In that path the
routed SRAM clock arrives 60 ps earlier than the platform's estimate and
25 ps earlier than the change's, and the data 39 ps and 9 ps earlier. On
``5bf4dc1`` the worst SS setup read +29.6 ps at global route, +37.5 ps with
the change, and +13.7 ps routed (``res_ready`` to ``u_decision.beat[1]``).
The stage's 40 ps setup margin is left as it is.

4. Change
=========

``flow/clock_rc.tcl`` provides ``estimate_calibrated_parasitics``: it
estimates the design with each layer's capacitance scaled by the clock
ratios and writes the SPEF, estimates it again with the signal ratios
(M2 0.77, M3 0.92, M4 0.93, M5 0.99, M6 0.96, M7 1.18; clock M2 0.77,
M3 0.80, M4 0.77, M5 0.67, M6 0.82, M7 0.82), and reads, one corner at a
time, the second SPEF with the clock nets' sections taken from the first
(``flow/spef_merge.py``, which stops when a clock net is missing from
either file). The signal values stay set, so repair estimates new and
changed nets with them. ``flow/post_grt.tcl`` calls it before its repair
round and for the stage's last figures; the stage's first repair, by the
platform's flow, still uses the platform's values.

Checks made on the ``ec3e627`` global-route database:

* ``read_spef`` of the clock sections alone cleared the other nets'
  parasitics (a signal net read 0 fF of wire), which is why the script
  merges whole files. With the merged file the signal net read its
  calibrated 2.36 fF and the clock pins their calibrated arrivals.
* After a hold repair in the same session (109 hold buffers), two clock
  pins kept their calibrated arrivals to the hundredth of a picosecond,
  so repair does not estimate unchanged nets again.
* The merge found all 973 clock nets in both files.

5. Global route replayed
========================

The global-route stage of ``cfb6fe8`` ran at 8 threads from the clock tree
of ``runs/signoff-clean-5bf4dc1`` (the stages before it have equal stamps).
The platform's repair ended as in that run (841 endpoints under 10 ps, 20
hold buffers kept); the calibrated round then found 175 endpoints under
10 ps and 2 setup misses under 40 ps, resized 2 cells and kept 2 hold
buffers. The stage ended at +40.8 ps of setup and -0.96 ps of hold at
``u_decision.beat[1]`` on its own calibrated figures, with 4 endpoints
under 10 ps. A repair of that one endpoint with the setup margin at 0
brought hold to +10.0 ps and took worst setup from +40.8 to +12.6 ps: the
hold fix of ``res_ready`` delays its setup paths, since ``beat[1]``'s clock
arrives 150 ps after the port reference register.

The routed result of this stage is ``runs/signoff-cfb6fe8``.

6. Not done
===========

* The ratios are fixed numbers from two runs. They are not measured again
  in each run, and a design change that moves the clock nets to other
  layers or widths would need them measured again.
* Resistance was not calibrated, beyond the two trials above.
* The SRAM write data setup loss in routing (26 to 28 ps) is not
  explained beyond the clock and data arrival figures above.
