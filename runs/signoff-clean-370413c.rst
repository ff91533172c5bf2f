..
   ==========================================================================
   signoff-clean-370413c.rst
   Whole sign-off run with the clock sink and slew fixes
   ==========================================================================

=====================================================
Whole sign-off run with the clock sink and slew fixes
=====================================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of
commit ``370413c`` with an empty build folder. Against ``ec3e627`` the
commit adds the clock stage's buffer for a register far from its leaf
buffer, the second slew round at the end of global route
(``runs/grt-slew-clock-sink``) and the bump feed points regenerated for the
current die. It has neither the hold margins of ``runs/hold-fast-corner``
nor the bump map of ``runs/ir-sensor-bumps``, and its placement ran at 8
threads. Synthesis to the end of global route took 44 minutes, detailed
routing 1 h 14 min at 31.8 GB with no violation left, and the whole
``make signoff`` 2 h 35 min. The routed layout is
``runs/route-clean-370413c-routing.png`` and its congestion map
``runs/route-clean-370413c-congestion.png``.

Results
=======

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 189 s
           fail pending/slew/*: nothing fails under the pending row ashcroft_mdu:electrical:slew/*: remove the row
   OPEN  slack        38 of 42 items passed, 201 s
           fail hold/func/TT: -0.000947 ns (at least 0), u_registers.readouts[21]$_SDFFE_PP0P_/QN to u_registers.read_data[21]$_SDFFCE_PN0P_/D; 1 of 18240 endpoints miss, by 0.000947 ns in all
           fail hold/func/FF: -0.018005 ns (at least 0), u_bank_select.ref_window[93]$_DFF_P_/QN to u_sad_array.group[0].pixel[11].used.ref_q[5]$_DFF_P_/D; 92 of 18240 endpoints miss, by 0.3171 ns in all
   FAIL  clocks       19 of 23 items passed, 654 s
           fail port_skew/func/SS/clk: 0.090236 ns (at most 0.04705), u_ctu_buffer.cur_ready$_SDFF_PP0_/CLK at 0.5778, mean 0.4876; 4 of 406 port registers over
           fail pending/slew/*: nothing fails under the pending row ashcroft_mdu:clocks:slew/*: remove the row
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  rtl          7 of 7 items passed, 914 s
   PASS  ir           2 of 2 items passed, 924 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL ashcroft_mdu (not signed off): 25 passed; failed: clocks, electrical; open: slack

Both fixes hold after routing. No pin is over the slew limit at any
corner in either mode (7, 3 and 26 pins at SS, TT and FF before), and the
worst clock pin has 41.3 ps of clock slew at TT (82.7 ps at
``u_decision.res_valid`` before). The two pending rows are removed, and
``rebuilt`` passes on the regenerated feed points.

Hold is worse than in ``ec3e627``: -18.0 ps at FF on 92 endpoints, worst
into the SAD array's reference pixel registers from ``u_bank_select``, and
-0.9 ps at TT on one ``clk`` to ``aclk`` read data path. The clock stage
inserted 135 hold buffers and global route 5 (315 and 39 in ``ec3e627``),
on a placement that differed from that run's from its first iteration
(``runs/place-repeat-8-threads``). The global-route hold margins of
``runs/hold-fast-corner`` came after this commit and are not in it.

Setup passes at every corner (+14.4 ps at SS into ``wd_in[41]`` of
``ref_field[2].ref_bank[3]``). The ``clk`` port window is 90.2 ps at SS,
4 of 406 port registers over, worst ``u_ctu_buffer.cur_ready`` again.

Figures
=======

The following table compares the run with the run of ``ec3e627``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ec3e627``
     - This run
   * - Setup, SS / TT / FF (func)
     - +18.4 / +130.5 / +173.1 ps
     - +14.4 / +98.6 / +143.4 ps
   * - Hold, SS / TT / FF (func)
     - +3.7 / +2.0 / -5.7 ps (17 endpoints)
     - +0.3 / -0.9 (1) / -18.0 ps (92)
   * - Slew over 320 ps, SS / TT / FF
     - 7 / 3 / 26 pins
     - 0 / 0 / 0
   * - Worst clock slew, TT
     - 82.7 ps (1 pin over)
     - 41.3 ps
   * - Port registers from the mean, SS
     - 88.3 ps, 4 of 406
     - 90.2 ps, 4 of 406
   * - IR drop VDD / VSS
     - 2.71% / 2.27%
     - 2.71% / 2.28%
   * - Final cells
     - 56,450
     - 57,755
   * - Hold buffers at the tree / at global route
     - 315 / 39
     - 135 / 5
   * - Detailed routing
     - 76 min, 31.2 GB
     - 74 min, 31.8 GB
   * - Routed wire length
     - 677,127 um
     - 682,941 um
   * - Power (bench workload, TT)
     - 195.4 mW
     - 195.9 mW
   * - Clock insertion, ``clk`` (project's script)
     - 389.9 to 550.8 ps, mean 460.4
     - 462.2 to 616.1 ps, mean 523.8

Scripts
=======

Every project script passed: SLVT 8.8% of 57,755 cells, starting
utilization 53.03%, SAD centroid 19.2 um from the sensor centre, the
floorplan and scan check (7,829 scan flops on 16 chains), the scan shift
run on every chain (and its failure on a chain made one flop short), the
reset X check (and its failure without reset), and the sensor supply drop
(0.478% VDD, 0.335% VSS). Clock insertion from the project's script:

.. code-block:: text

   INFO clock_clk                7656 pins, insertion 462.2 to 616.1 ps (mean 523.8), spread 153.9 ps
   INFO clock_aclk               172 pins, insertion 554.0 to 561.1 ps (mean 557.3), spread 7.1 ps
   INFO clock_sensor_clk         27 pins, insertion 232.1 to 287.7 ps (mean 277.4), spread 55.6 ps

Not checked
===========

The ``lock`` check had nothing to compare in the clone. The hand-off views
were built after the sign-off run; the committed ones are those of
``ec3e627``, which this configuration did not yet compare.
