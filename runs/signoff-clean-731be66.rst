..
   ==========================================================================
   signoff-clean-731be66.rst
   Closing sign-off run from a clean checkout
   ==========================================================================

==========================================
Closing sign-off run from a clean checkout
==========================================

A fresh clone of ``731be66`` ran ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record`` from an empty build folder, in a folder of its
own: synthesis, floorplan and power grid, placement with scan stitching,
clock trees, global and detailed route, the ECO stage with its repeater
route, the final stage and GDS, the hand-off views, ``signoff run
signoff/ashcroft_mdu.toml`` and the project's own checks. Nothing was
reused from another build. The run took 3 h 34 min 25 s and ended with
SIGNOFF PASS and every project check passed.

1. Result
=========

The verdict and the project's checks, as the run printed them:

.. code-block:: text

   SIGNOFF PASS ashcroft_mdu: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   PASS  rebuilt      11 of 11 items passed, 0 s
   PASS  slack        42 of 42 items passed, 149 s
   PASS  clocks       22 of 22 items passed, 556 s
   PASS  electrical   13 of 13 items passed, 143 s
   PASS  ir           2 of 2 items passed, 914 s
   PASS  drc          3 of 3 items passed, 968 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared

   TARGETS PASSED
   CHECK PASSED
   SCAN PASS
   run with chain 3 one flop short: failed on chain 3 alone, as it should
   reset: XCHECK PASS: control outputs known from cycle 10 of the reset to cycle 600
   run without reset: failed, as it should
   PASS sensor_ir_vdd      0.478% of 0.700 V at the sensor pins (limit 1.0%)
   PASS sensor_ir_vss      0.335% of 0.700 V at the sensor pins (limit 1.0%)
   every sign-off step passed

``record`` is not applicable because ``--record`` writes the figures in
place of comparing them. The file it wrote equals the committed
``runs/signoff.csv``, so the checkout stayed clean. The sign-off run of
``d630884`` on the signed-off build compared the same 15 figures and
passed ``record``, which gave 29 checks there. The clone has no locked
limits beside it, so ``lock`` was not applicable. ``signoff run
signoff/ashcroft_mdu.toml --only lock`` in the working checkout, which
has them, passed 2 of 2 items.

2. Time and memory
==================

The following table gives the stages by their log times.

===================================== ============= ===========
Stage                                 Elapsed       Peak memory
===================================== ============= ===========
Synthesis to the clock trees          20 min        1.8 GB
Global route                          26 min 8 s    3.2 GB
Detailed route                        70 min 46 s   31.0 GB
ECO, both sessions and the checks     57 min        31.5 GB
  of which the repeater route         45 min 13 s   31.5 GB
Final stage and GDS                   3 min         2.3 GB
Views, sign-off run, project checks   37 min        not read
Whole run                             3 h 34 min 25 s
===================================== ============= ===========

The detailed route left 0 violations after 18,425 in its first pass. The
ECO route went 527, 499, 499, 2, 2 and 0 over its passes, as in
``runs/eco-window-repeater``. A CI run on a clean clone shared the cores
during the sign-off run and the project checks.

3. Repeat
=========

The results were compared by checksum with the build of
``runs/eco-window-repeater``, whose sign-off run passed and whose views are
committed.

.. list-table::
   :header-rows: 1

   * - Result
     - Same as the signed-off build
   * - Synthesized netlist, floorplan, placement, tree and routed databases
     - yes
   * - ECO result (``5_4_eco_slow.odb``, ``5_route.odb``), final database
       and final netlist
     - yes
   * - Every view other than the GDS and SPEF, the read-back slacks
     - yes, file for file
   * - Global-route database (``5_1_grt.odb``)
     - no, bytes differ, and the routed database that follows is equal
   * - GDS
     - no, bytes differ, and KLayout's layout compare finds the layouts
       equal
   * - SPEF
     - the date line alone differs
   * - Sign-off figures (``report.json``, 101 figures)
     - all equal but the RTL simulation time (3.18 s against 2.87 s)
   * - Layout pictures of the final report
     - yes, byte for byte

The layout picture of this run therefore is
``runs/route-eco-2a5b1ae-routing.png``, with its congestion map
``runs/route-eco-2a5b1ae-congestion.png``.

4. Before and after
===================

The following table compares this run by class with the first whole
clean-checkout run of the closing work (``runs/signoff-clean-b13b945``).

.. list-table::
   :header-rows: 1

   * - Class
     - ``b13b945``
     - This run
   * - Verdict
     - SIGNOFF FAIL, 21 passed
     - SIGNOFF PASS, 28 passed (29 with ``record`` compared)
   * - Setup, SS / TT / FF (``func``)
     - -28.7 ps at SS, 26 endpoints
     - +7.7 / +128.7 / +174.8 ps
   * - Hold, SS / TT / FF (both modes)
     - -2.6 / -0.4 / -14.4 ps, 83 endpoints at FF
     - +18.6 / +12.4 / +2.6 ps
   * - Shift setup, SS
     - -
     - +252.4 ps
   * - Slew over 320 ps
     - 130 pins, worst 618 ps
     - 0 pins, worst 314.5 ps (SS)
   * - Port registers from the mean arrival
     - 60.1 ps, 15 of 404 over 47.05 ps
     - 42.8 / 43.3 / 44.3 ps at SS / TT / FF, 0 of 406
   * - Clock slew, TT
     - -
     - 52.9 ps (60 ps)
   * - ``clk`` insertion, SS
     - 470 to 605 ps (mean 529)
     - 419.8 to 536.4 ps (mean 482.5)
   * - IR drop VDD / VSS
     - 3.55% / 2.80%
     - 2.71% / 2.28%
   * - Sensor pins VDD / VSS
     - 2.07% / 1.15%
     - 0.478% / 0.335%
   * - ``rtl``, ``routing``, ``lvs``, ``record``
     - failed
     - passed (``record`` in the run of ``d630884``)
   * - Router and DRC violations
     - 0, 0
     - 0, 0
   * - Cells, cell area
     - 58,632 cells, 8,210 um2
     - 57,622 cells, 8,131.9 um2
   * - Die
     - 317.520 x 196.560 um, core equal to die
     - 315.792 x 198.720 um, core 0.270 um inside
   * - Power, bench workload
     - 195.9 mW
     - 195.7 mW

5. Worst paths
==============

The worst setup path at SS runs inside the block, from a window loader
data register through a chain of placement buffers to a data pin of an
SRAM of the third reference field. The launch clock passes seven delay
buffers (``delaybuf_58_clk`` to ``delaybuf_64_clk``) and the window
loader's clock gate, and the capture clock eight (``delaybuf_68_clk`` to
``delaybuf_75_clk``) and the east SRAM clock buffers.

.. code-block:: text

   Startpoint: u_window_loader.in_data[47]$_DFF_P_
   Endpoint: ref_field[2].ref_bank[3].u_sram.u_macro
        0.4934 ^ u_window_loader.in_data[47]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        0.9039 ^ place12919/Y (BUFx3_ASAP7_75t_SL)
        1.2415 ^ ref_field[2].ref_bank[3].u_sram.u_macro/wd_in[47] (fakeram_256x128)
        1.3194 ^ ref_field[2].ref_bank[3].u_sram.u_macro/clk (fakeram_256x128)
       -0.0500    1.2492   library setup time
                  0.0077   slack (MET)

The worst hold path at FF also ends at an SRAM, here the CTU buffer. Its
clock comes through the same eight delay buffers and the west SRAM clock
buffers, and the launching register sits on the branch of the
``u_ctu_buffer`` clock gate.

.. code-block:: text

   Startpoint: u_ctu_buffer.in_data[104]$_DFF_P_
   Endpoint: ctu_buffer[0].u_sram.u_macro
        0.2632 ^ u_ctu_buffer.in_data[104]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        0.3673 v ctu_buffer[0].u_sram.u_macro/wd_in[104] (fakeram_256x128)
        0.3110 ^ ctu_buffer[0].u_sram.u_macro/clk (fakeram_256x128)
        0.0500    0.3648   library hold time
                  0.0026   slack (MET)

The worst port register lies 44.3 ps from the mean at FF
(``u_ctu_buffer.in_valid``), 2.7 ps inside the window.

6. Not done
===========

* The byte differences of the global-route database and the GDS were not
  traced to their field, since every result made from them is equal.
* The ECO route's first-pass violations were counted by class only
  (metal spacing on M1 and M2 and shorts on M4), not located.
* The views' interface slacks (``make views-interfaces``) were read on the
  views of the signed-off build, which equal this run's, and not again on
  this run's.
