..
   ==========================================================================
   signoff-clean-ec3e627.rst
   Whole sign-off run with the synthesis fix
   ==========================================================================

=========================================
Whole sign-off run with the synthesis fix
=========================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of
commit ``ec3e627`` with an empty build folder, followed by ``make views``.
The commit differs from ``4ec4efd`` in its synthesis, which no longer infers
ROMs and keeps constant flops (``runs/rtl-check-diagnosis``), in the ECO
stage's scripts (repair still off) and in the order of the clock stage's
branch balancing. Synthesis to the end of global route took 42 minutes,
detailed routing 1 h 16 min at 31.2 GB with no violation left after its
sixth pass, and the whole ``make signoff`` 2 h 38 min. The routed layout is
``runs/route-clean-ec3e627-routing.png`` and its congestion map
``runs/route-clean-ec3e627-congestion.png``, both drawn by the flow's final
report and scaled down.

Results
=======

.. code-block:: text

   FAIL  rebuilt      0 of 1 items passed, 0 s
           fail signoff/power_sources.toml: differs from build/ashcroft_mdu/checks/base/power_sources.toml
   OPEN  electrical   7 of 13 items passed, 202 s
           fail slew/func/SS: 7 pins over; worst place13715/A 0.3507 ns (at most 0.32), place13599/A 0.3463 ns (at most 0.32)
           fail slew/func/FF: 26 pins over; worst place13715/A 0.3358 ns (at most 0.32), _34097_/A1 0.3308 ns (at most 0.32)
   OPEN  slack        40 of 42 items passed, 207 s
           fail hold/func/FF: -0.005719 ns (at least 0), u_sad_array.lane[1].u_lane.lambda_q[13]$_DFFE_PP_/QN to u_sequencer.lambda_value[13]$_DFFE_PP_/SI; 17 of 18240 endpoints miss, by 0.04617 ns in all
   OPEN  clocks       17 of 22 items passed, 702 s
           fail port_skew/func/SS/clk: 0.08826 ns (at most 0.04705), u_ctu_buffer.cur_ready$_SDFF_PP0_/CLK at 0.5156, mean 0.4274; 4 of 406 port registers over
           fail slew/func/TT: 82.698 ps (at most 60), u_decision.res_valid$_SDFFE_PP0P_/CLK; 1 of 7835 pins over
   FAIL  rtl          7 of 8 items passed, 904 s
           fail pending/registers: nothing fails under the pending row ashcroft_mdu:rtl:registers: remove the row
   FAIL  ir           2 of 3 items passed, 946 s
           fail pending/drop/VDD: nothing fails under the pending row ashcroft_mdu:ir:drop/VDD: remove the row
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/setup_slack_ns: nothing fails under the pending row ashcroft_mdu:record:setup_slack_ns: remove the row
   SIGNOFF FAIL ashcroft_mdu (not signed off): 22 passed; failed: rtl, ir, rebuilt, record; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, levels, faults

The ``rtl`` check now passes on the final netlist (7,887 of 7,893 registers'
next states proved equal, and no difference in 64 random runs of 20,000
cycles), so the synthesis
fix holds through the whole flow. The VDD drop passes at 2.71% (at the
north-east SRAM, 307.3 x 156.3 um), VSS drops 2.27%, and the sensor pins
0.478% and 0.335%. The recorded figures now agree with the run
(``runs/signoff.csv`` rewritten by ``--record``). Those three pending rows
are removed.

The ``rebuilt`` miss is real: the synthesis fix added 1% of cell area, the
floorplan sized the die 315.792 um wide against 315.360 before, and the
committed bump feed points were still those of the narrower die. The IR
figures above therefore rest on feed points computed for the narrower
die. The feed points are regenerated with the next change to the bump
map.

Setup passes at every corner in both modes (+18.4 ps at SS, into
``wd_in[43]`` of ``ref_field[2].ref_bank[3]``). Hold misses only at FF, by
5.7 ps on 17 endpoints, against 10.2 ps on 82 input paths before. The
worst is the scan input of ``u_sequencer.lambda_value[13]``; the
report's worst path of each clock pair also shows data inputs inside
``clk`` (``u_sequencer.search_width[3]``, -5.5 ps) and ``clk`` to
``aclk`` read data paths (``u_registers.read_data[17]``, -1.4 ps). The
clock stage's hold repair stopped early (``RSZ-0064``, 315 buffers against
4,108 in ``4ec4efd``) and global route added 39, so the design carries far
fewer hold buffers, and detailed routing took 33 minutes less.

The seven slew pins at SS are the SRAM write data nets of
``runs/grt-slew-clock-sink``, which global route had left over the limit,
and the clock slew pin is ``u_decision.res_valid`` on its 92 um leaf wire.
Both causes have fixes at the clock stage and at global route since this
commit, not yet routed.

Figures
=======

The following table compares the run with the clean-checkout run of
``4ec4efd``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``4ec4efd``
     - This run
   * - Setup, SS / TT / FF (func)
     - +1.6 / +105.1 / +164.5 ps
     - +18.4 / +130.5 / +173.1 ps
   * - Hold, SS / TT / FF (func)
     - +2.1 / +3.2 / -10.2 ps (82 endpoints)
     - +3.7 / +2.0 / -5.7 ps (17 endpoints)
   * - Slew over 320 ps, SS / TT / FF
     - 11 / - / - pins, worst 425 ps
     - 7 / 3 / 26 pins, worst 350.7 ps
   * - Port registers from the mean, SS
     - 84.8 ps, 4 of 406
     - 88.3 ps, 4 of 406
   * - Clock slew over 60 ps, TT
     - 1 pin, 64.3 ps
     - 1 pin, 82.7 ps
   * - IR drop VDD / VSS
     - 3.32% / 2.26%
     - 2.71% / 2.27%
   * - Sensor pins VDD / VSS
     - 0.478% / 0.334%
     - 0.478% / 0.335%
   * - ``rtl`` registers
     - 1,515 not matched
     - passed
   * - Synthesized cells / final cells
     - 48,299 / 56,049
     - 48,931 / 56,450
   * - Die
     - 315.360 x 198.720 um
     - 315.792 x 198.720 um (62,754 um2)
   * - Final utilization
     - 54.77%
     - 54.79%
   * - Hold buffers at the tree / at global route
     - 4,108 / 49
     - 315 / 39
   * - Detailed routing
     - 108 min, 31.6 GB
     - 76 min, 31.2 GB
   * - Routed wire length
     - -
     - 677,127 um
   * - Power (bench workload, TT)
     - 195.1 mW
     - 195.4 mW

Scripts
=======

Every project script passed: SLVT 8.9% of 56,450 cells, starting
utilization 53.03%, SAD centroid 19.2 um from the sensor centre, 7,829 scan
flops on 16 chains with the shift run passing on every chain (and failing on
a chain made one flop short), the reset X check passing (and failing without
reset), and the sensor supply drop. Clock insertion from the project's
script:

.. code-block:: text

   INFO clock_clk                7656 pins, insertion 389.9 to 550.8 ps (mean 460.4), spread 160.9 ps
   INFO clock_aclk               172 pins, insertion 498.8 to 506.0 ps (mean 502.1), spread 7.2 ps
   INFO clock_sensor_clk         27 pins, insertion 200.0 to 217.9 ps (mean 213.4), spread 18.0 ps

Not checked
===========

The ``lock`` check had nothing to compare in the clone, as in every
clean-checkout run. The ECO stage ran with its repair off. The views that
``make views`` built from this database are recorded in
``runs/views-ec3e627``.
