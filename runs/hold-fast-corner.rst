..
   ==========================================================================
   hold-fast-corner.rst
   Fast-corner hold lost between global route and routing
   ==========================================================================

======================================================
Fast-corner hold lost between global route and routing
======================================================

The clean-checkout run of ``4ec4efd`` ended global route with +2.0 ps of
hold in the flow's own figures and missed hold at sign-off by 10.2 ps at FF
(82 endpoints, ``ref_valid`` into ``u_window_loader.in_valid``), while SS
and TT passed. That run's databases were not kept. The loss was therefore
traced on the clean-checkout run of ``ec3e627`` (``make signoff
NUM_CORES=8`` in a fresh clone), whose stage databases were copied as they
appeared and timed again. The same run gives the baseline of the change.

1. Sessions
===========

Each timing session is an ``openroad`` session of the flow's script runner
(``make orfs-run``, three threads) with one corner loaded. It reads the
database, then either the sign-off constraints of ``func``
(``constraints/ashcroft_mdu_func.sdc`` with ``clock_tree_built`` set, so
that the port budgets count from the register nearest the mean) or the
stage's own written constraints (``5_1_grt.sdc``), propagates the clocks
and takes the parasitics from the global routes in the database or from
the SPEF that the ECO stage extracted from ``5_3_fillcell.odb``. With the
SPEF the constraints are read between two reads of it, as in
``flow/eco.tcl``. The sessions dump every endpoint within 60 ps of its
limit, with its startpoint and capture clock latency. These analysis
scripts stayed in the build folder and are not part of the repository.

On the routed database the session gave the sign-off run's figure exactly.

.. code-block:: text

   session   fast  hold  worst    -5.719 ps  failing    17  total    -46.166 ps
   signoff   fail hold/func/FF: -0.005719 ns (at least 0), u_sad_array.lane[1].u_lane.lambda_q[13]$_DFFE_PP_/QN
             to u_sequencer.lambda_value[13]$_DFFE_PP_/SI; 17 of 18240 endpoints miss, by 0.04617 ns in all
   eco       Routed, extracted          fast  setup   173.136 ps (   0)   hold    -5.719 ps (  17)

The flow's constraints in a session with both corners gave the same FF
figures as with FF alone (+2.266 ps), so the corner mix of the flow's
sessions plays no part at global route.

2. Cause
========

Two effects move FF hold between the flow's figure at global route and
sign-off.

The first concerns the input ports timed from ``clk``. Their budgets count
from the register that ``at_mean_arrival`` picks when the flow reads its
constraints after the tree (``u_merge_builder.multiplicand[17]``, with
placement parasitics and both corners), and the stage constraints keep
that register to the end. The sign-off constraints pick the register
nearest the mean afresh in each session (at FF ``u_decision.quad_sum[12]``
on the global routes, ``u_merge_builder.quotient[5]`` on the routed
wires). On the global-routed
database the kept register's clock arrives 8.944 ps later at FF than the
one that sign-off picks, so every ``clk`` input reads exactly 8.944 ps
better in the flow than under the sign-off constraints (0.934 ps for the
``aclk`` inputs). The input misses of ``4ec4efd`` (+2.0 ps at global route,
-10.2 ps signed off) are consistent with such an offset plus a few ps lost
in routing, but that run was not measured per endpoint.

The second is the routed clock tree. The mean ``clk`` latency at FF falls
from 301.4 ps on the global routes to 267.0 ps routed, and not evenly: the
register clock pins come 34.8 ps earlier on average, the SRAM clock pins
22.5 ps and the port registers 36 to 37 ps, so hold between branches moves
by -37 to +33 ps. No cell changed between global route and the
routed database (every one of the 60,160 instances of ``5_1_grt.odb``
keeps its master in ``5_3_fillcell.odb``), so threshold-voltage swaps play
no part.

The following table gives the change of FF hold from global route (sign-off
constraints) to the routed database, by endpoint class, for the endpoints
within 60 ps of their limit after routing.

.. list-table::
   :header-rows: 1

   * - Endpoint class
     - Endpoints
     - Mean change
     - Worst change
     - Capture latency change
   * - ``ref_`` inputs
     - 130
     - +10.8 ps
     - +6.1 ps
     - -36.6 ps
   * - ``cur_`` inputs
     - 130
     - +12.0 ps
     - +6.6 ps
     - -37.0 ps
   * - ``col_`` inputs
     - 43
     - +9.1 ps
     - +7.4 ps
     - -35.9 ps
   * - ``res_`` inputs
     - 7
     - +5.7 ps
     - -5.9 ps
     - -34.3 ps
   * - ``s_axi_`` inputs
     - 52
     - -0.4 ps
     - -2.7 ps
     - -9.6 ps
   * - ``scan_in`` inputs
     - 15
     - +1.1 ps
     - -14.0 ps
     - -33.9 ps
   * - Register to register
     - 12,214
     - -0.7 ps
     - -31.2 ps
     - -34.8 ps
   * - Register to SRAM
     - 601
     - -14.7 ps
     - -36.9 ps
     - -22.5 ps

In this run the inputs gained in routing, and none of the 17 routed misses
is an input path. They are 15 register paths and 2 SRAM pins, with 2.6 to
33.2 ps of hold at global route (the ``u_sequencer`` ``load_*`` to
``search_*`` paths had 2.6 to 5.7 ps and lost 6 to 9 ps). How far routing
moves the port registers against the mean differs from run to run (in
``4ec4efd`` the inputs missed), so the inputs cannot count on a gain, while
the offset of the kept register applies in every run.

3. Change
=========

Global route now repairs hold with 10 ps to spare (``GRT_HOLD_SLACK_MARGIN``,
2 ps before), the same as after the tree. The configuration's note that a
10 ps margin stalled at global route did not hold for this tree: on the
baseline's global-routed database none of the 424 endpoints under 10 ps of
FF hold had less than 60 ps of SS setup, and the repair reached +10.005 ps.

The ``clk`` inputs (341 ports: ``ref_``, ``cur_``, ``col_`` and ``res_``
inputs and ``scan_in[0]`` to ``scan_in[13]``) get 10 ps more at global
route (``GRT_INPUT_HOLD_MARGIN``, for the 8.944 ps offset of the kept
register). ``flow/post_cts.tcl`` sets their hold input delay to -10 ps
against the kept register at its end, after the tree's own repair, so the
tree stage's database is unchanged (byte-equal to the baseline's) and only
its written constraints differ, in those 341 lines:

.. code-block:: text

   [INFO FLW-0984] 341 clk inputs from u_merge_builder.multiplicand[17]$_SDFFCE_PN0P_/CLK: hold input delay -10 ps for global route
   set_input_delay -10.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_merge_builder.multiplicand[17]$_SDFFCE_PN0P_/CLK}] [get_ports {ref_valid}]

The script stops (``FLW-0983``) unless exactly one ``clk`` reference
register was picked, and it did so on the kit's ``gcd`` database, read
with constraints that name none. The sign-off constraints and
``constraints/ashcroft_mdu_common.tcl`` are unchanged, so every port keeps
the specification's -min of 0 at sign-off.

A first version set the 15 ps input margin in the flow's own SDC, which the
tree stage reads as well. The tree's repair then added 377 hold buffers
(315 before), and global route ended with -20.8 ps of setup at
``status_waiting`` (from ``col_first``) and -27.9 ps of hold at
``u_merge_builder.in_first`` (also from ``col_first``), which its repair
could not mend (one hold buffer, ``RSZ-0064``). That version was dropped.

4. Global route before and after
================================

The change was run from the baseline's placement at three threads: the
tree stage and global route (``make orfs-do-4_1_cts orfs-do-4_cts
orfs-do-5_1_grt``, with the stage margins of ``flow/config.mk``). The
baseline is the clean-checkout run itself. The tree stage at three threads
gave its database byte for byte, and global route of that tree at three
threads gave the same repair lines (its database differs in bytes). The
repair at global route read as follows.

.. code-block:: text

   baseline  repair_timing -setup_margin 40 -hold_margin 2 -repair_tns 100 -verbose
       final |  0 |  165 | 40 | 4 | 9 | +0.0% | 40.297 | -49150.9 | 0.0 | 0 | ref_field\[2\].ref_bank\[3\].u_sram.u_macro/wd_in[37]
       final |  0 |   39 |  0 | +0.0% |  2.266 | 0.000 | u_decision.result_cost[27]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 39 hold buffers.
   change    repair_timing -setup_margin 40 -hold_margin 10 -repair_tns 100 -verbose
       final |  0 |  165 | 40 | 4 | 9 | +0.0% | 40.297 | -49150.9 | 0.0 | 0 | ref_field\[2\].ref_bank\[3\].u_sram.u_macro/wd_in[37]
       final |  0 |  647 |  0 | +0.1% | 10.005 | 0.000 | u_decision.result_y[118]$_DFFE_PP_/SI
   [INFO RSZ-0032] Inserted 647 hold buffers.

The following table gives the figures at the end of global route. The
flow's figures are the stage's own (both corners, stage constraints), the
others come from one-corner sessions with the sign-off constraints of
``func``. Port path slacks are the worst path from each interface's inputs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline
     - Change
   * - Setup at SS, flow's figure
     - +40.30 ps
     - +30.11 ps (``ref_valid`` to ``status_waiting``)
   * - Setup at SS, sign-off constraints
     - +40.30 ps
     - +40.27 ps
   * - Hold at SS, sign-off constraints
     - +15.56 ps
     - +27.51 ps
   * - Hold at FF, flow's figure (repair's last line)
     - +2.27 ps
     - +10.01 ps
   * - Hold at FF, sign-off constraints
     - -3.66 ps (5 endpoints, -7.22 ps in all)
     - +9.42 ps
   * - Hold buffers, tree and global route
     - 315 and 39
     - 315 and 647
   * - ``ref_`` inputs, SS setup and FF hold
     - +52.18 and +2.71 ps
     - +41.56 and +12.01 ps
   * - ``cur_`` inputs
     - +60.84 and -0.17 ps
     - +58.22 and +11.69 ps
   * - ``col_`` inputs
     - +57.60 and -2.51 ps
     - +57.55 and +12.64 ps
   * - ``res_`` inputs
     - +65.07 and -3.66 ps
     - +67.17 and +13.72 ps
   * - ``s_axi_`` inputs
     - +641.25 and +8.16 ps
     - +641.25 and +9.42 ps
   * - ``scan_in`` inputs, FF hold
     - +0.80 ps
     - +13.31 ps
   * - Global route stage at three threads (repair)
     - 32 min (212 s)
     - 36 min (636 s)

The design's worst SS setup is not spent (+40.27 against +40.30 ps). The
``ref_`` input paths are: the repair put the hold buffers of ``ref_valid``
ahead of its fork, so its path to ``status_waiting`` lost 10.6 ps of SS
setup (the flow's figure, with the kept register, fell to +30.11 ps). On
the routed baseline the worst ``ref_`` input path had +54.35 ps at SS
against +18.44 ps for the design's worst (SRAM write data from
``u_window_loader.in_data[43]``), so the loss should stay clear of it, but
the change was not routed. The port budgets are the specification's in the
sign-off constraints, which are unchanged, and every input path meets its
budget at global route.

5. Routed hold by endpoint class
================================

The following table gives FF hold after routing by endpoint class: the
baseline as routed and signed off, and an estimate for the change, made by
adding each endpoint's loss in the baseline's routing (sign-off
constraints, global route to routed) to its slack at the change's global
route. The estimate holds only as far as routing moves each endpoint as it
did in the baseline; the change's new nets were not routed.

.. list-table::
   :header-rows: 1

   * - Endpoint class
     - Baseline routed
     - Change, estimate
   * - ``ref_`` inputs
     - +13.19 ps
     - +23.44 ps
   * - ``cur_`` inputs
     - +10.28 ps
     - +22.34 ps
   * - ``col_`` inputs
     - +9.59 ps
     - +21.63 ps
   * - ``res_`` inputs
     - +0.77 ps
     - +18.15 ps
   * - ``s_axi_`` inputs
     - +8.74 ps
     - +8.83 ps
   * - ``scan_in`` inputs
     - +0.53 ps
     - +5.77 ps
   * - Register to register
     - -5.72 ps (15 endpoints, -42.54 ps in all)
     - -1.45 ps (3 endpoints, -1.52 ps in all)
   * - Register to SRAM
     - -2.72 ps (2 endpoints, -3.63 ps in all)
     - -3.18 ps (1 endpoint)

The 13 ``u_sequencer``, ``u_decision`` and SRAM address misses of the
baseline had 2.6 to 8.7 ps at global route and have 13.0 to 20.4 ps with
the change. The four estimated misses left are the endpoints that lost 10.6
to 36 ps in routing (``ctu_buffer[0]`` ``wd_in[112]``, 33.2 ps at global
route, and ``u_registers.read_data[17]``, ``[21]`` and
``u_decision.stage_cost[0]``), which no margin at global route reaches
without taking setup; they are for the ECO stage on extracted wires.

6. Not checked
==============

* The change was not routed. Its routed FF hold, its routed SS setup (in
  particular ``ref_valid`` to ``status_waiting``) and the sign-off run of
  both modes come with the next whole run. The 647 hold buffers and their
  effect on the detailed route's time are also unmeasured there.
* The ``shift`` mode was not timed in these sessions. At sign-off of the
  baseline its FF hold misses were the same 17 endpoints, -5.719 ps.
* TT was not timed here. At sign-off of the baseline TT hold was +1.97 ps,
  at ``u_sequencer.lambda_value[13]``, one of the FF misses.
* ``4ec4efd`` was not measured per endpoint, so its input misses are
  explained by the mechanism only, not by figures of its own.
* ``GRT_HOLD_SLACK_MARGIN`` alone, without the input margin, was not run. It
  would likely leave ``ref_valid`` without hold buffers and spare the
  ``status_waiting`` setup, but leave the inputs 8.9 ps short of the flow's
  figure under the sign-off constraints.
