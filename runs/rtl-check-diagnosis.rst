..
   ==========================================================================
   rtl-check-diagnosis.rst
   Sign-off rtl check on each stage of b13b945
   ==========================================================================

===========================================
Sign-off rtl check on each stage of b13b945
===========================================

The clean-checkout run of ``runs/signoff-clean-b13b945`` failed the
``rtl`` check, which compares the final netlist with the RTL by induction,
while ``equiv`` proved the final netlist equal to the synthesized one. The
second routed pass of ``runs/signoff-first-pass`` had passed the same
check. The commit between them (``95a4222``) buffers the 32 scan ports at
their pins, repairs slew and load with 20% margin and keeps pins off the
edge straps. The check's own lines of the failing run were:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 1860 s
           fail registers: 1516 of 7847 registers' next states differ from the RTL:
             cfg_lambda, sensor_mode, status_busy, status_waiting, u_ctu_buffer.cur_ready and 1511 more
           note: compared only with scan_en = 0
           note: 49 registers of the RTL have no partner: u_merge_builder.stage_inside[3], ...
           note: 40 registers of the final netlist have no partner: _45752_, u_ctu_buffer.state[0], ...

Its ``points.txt`` holds 1,514 registers as ``unmatched`` (they differ only
through registers with no partner) and two as ``differs``: ``cfg_lambda``
and ``sensor_mode``. These two are the check's state codings of the
configuration vectors, dropped when the RTL and netlist values clashed.
All 110 outputs, 7,801 clocks and resets and 2,582 macro inputs were proved
equal. The check holds ``scan_en`` at 0 and leaves ``test_mode`` free in
both designs, which carry the same test bypass, and it compares no
``scan_out`` port.

Runs
====

``signoff run signoff/ashcroft_mdu.toml --only rtl -j 1`` was run on a
copy of the clean-checkout tree, with its databases of each stage selected
by ``-D stage=...``. One more database was written from
``3_3_place_gp.odb`` with the 32 scan port buffers taken out and their
loads joined to the ports again, as the scan stitching left them before
``95a4222``. A last run read ``1_synth.odb`` from a synthesis with
``SYNTH_ARGS = -noabc -nofsm``, so that Yosys keeps the RTL's state
encodings. Two runs on the final database drew other random patterns for
the check's guesses (``--seed``). The following table gives the results.

.. list-table::
   :header-rows: 1

   * - Database
     - Registers not matched
     - Without a partner (RTL, netlist)
     - Time
   * - ``6_final`` (the sign-off run itself)
     - 1,516 of 7,847
     - 49, 40
     - 1,860 s
   * - ``6_final``, copy
     - 1,516 of 7,847, the same points
     - 49, 40
     - 1,154 s
   * - ``6_final``, ``--seed 1``
     - 1,502 of 7,833
     - 65, 56
     - 1,055 s
   * - ``6_final``, ``--seed 2``
     - 1,506 of 7,843
     - 53, 44
     - 1,081 s
   * - ``3_3_place_gp`` (scan stitched, port buffers in)
     - 2,443 of 7,840
     - 46, 36
     - 1,134 s
   * - ``3_3_place_gp``, port buffers taken out
     - 2,443 of 7,840, the same points
     - 46, 36
     - 1,133 s
   * - ``2_floorplan`` (before scan stitching and the placement repairs)
     - 1,516 of 7,847
     - 49, 40
     - 1,097 s
   * - ``1_synth`` (synthesized netlist)
     - 1,516 of 7,847, the same points as ``2_floorplan``
     - 49, 40
     - 1,076 s
   * - ``1_synth``, synthesis with ``-nofsm``
     - 2,667 of 7,832
     - 52, 38
     - 640 s

Cause
=====

The check fails on the synthesized netlist itself, with the same count as
on the final database, so the failure does not come from the layout or
from ``95a4222``. The scan port buffers change nothing: with and without
them the placed database gives the same list of points. Other seeds move
the count by a few registers but fail alike.

Two synthesis steps leave RTL registers without a partner in the netlist.
Yosys turns a case statement of the register file (``mdu_registers``) into
a ROM (``proc_rom``), and ``memory_dff`` then takes the register that
drives the ROM's address, ``u_registers.write_address``, into the ROM's
read port. The ROM is mapped to logic around one new flop (``_45752_``),
which the RTL does not have. Every register written through the write
decode then has no proved next state, the check fails to pair the
configuration vectors (``cfg_lambda``, ``cfg_tag``, ``sensor_mode``), and
the failure spreads to ``u_decision`` and the sequencer. Second,
``opt_dff`` replaces flops that load a constant and have no reset by the
constant. Among them are
``u_merge_builder.stage_inside[3:0]`` (its source is
``{col_inside, 4'b1111}``) and ``u_decision.result_header[63]``, whose
loads ``list_scored`` and ``res_data[63]`` then differ from the RTL before
the first load.

The recoded state machines, the merged ``clk`` reset synchronizer and the
names of the configuration vectors, which the RTL read names after their
top-level nets (``cfg_lambda`` for ``u_registers.lambda``), are handled
by the check once these two steps are changed.

Synthesis trials
================

Each trial changed ``flow/synth.tcl`` alone, was synthesized in a build
variant of its own, and was checked with ``signoff run
signoff/ashcroft_mdu.toml --only rtl -j 1 -D stage=...`` on its
``1_synth.odb``. The cell area is that of ``synth_stat.txt`` without the
19 SRAM macros and the sensor (25,686.9 um2). All runs were made with
signoff 1.6d and Yosys 0.69. The following table gives the results.

.. list-table::
   :header-rows: 1

   * - Change to synthesis
     - Registers not matched
     - Without a partner (RTL, netlist)
     - Cell area (um2)
   * - none (``b13b945``)
     - 1,516 of 7,847
     - 49, 40
     - 6,875.1
   * - flops named after the net name that survives ``opt_clean -purge``
     - 174 of 7,856
     - 27, 13
     - 6,875.1
   * - ``fsm -norecode``
     - 2,667 of 7,828
     - 56, 48
     - 6,878.1
   * - both of the above
     - 178 of 7,853
     - 35, 27
     - 6,878.1
   * - ``proc -norom``
     - 5 of 7,885
     - 5, 0
     - 6,886.5
   * - ``proc -norom``, flops named as in the second row
     - 5 of 7,885
     - 5, 0
     - 6,954.5
   * - ``proc -norom``, every ``opt`` with ``-keepdc``
     - 3 of 7,878
     - 0, 6
     - 7,016.7
   * - ``proc -norom``, ``opt_dff -keepdc`` after each ``opt -noff``
     - none, pass in 596 s
     - 0, 0
     - 6,945.3

Naming the flops after their top-level nets also renames flops that the
constraints and the crossing list name (``u_sensor_interface.result_sensor``
becomes ``sensor_result``, the synchronizer ``stages`` become ``d`` and
``q``), and it is not needed once the ROM is avoided. With ``-keepdc`` on
every ``opt``, six flops of the ``u_ctu_buffer``, ``u_merge_builder`` and
``u_window_loader`` handshakes lose their names.

Fix
===

``flow/synth.tcl`` now runs the steps of ``synth -flatten -noabc`` itself,
with ``proc -norom`` and with ``opt_dff -keepdc`` in place of the plain
``opt_dff`` inside each ``opt``. The script stops with an error if
``SYNTH_ARGS`` holds anything but ``-noabc``, since it no longer passes
them on. The check's lines on the synthesized database before and after
the change were:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 1076 s
           fail registers: 1516 of 7847 registers' next states differ from the RTL:
             sensor_mode, cfg_tag, status_busy, status_waiting, u_ctu_buffer.cur_ready and 1511 more

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 547 s
           note: compared only with scan_en = 0
           note: not a full proof: 6 of 26263 compare points rest on 20000 random cycles
             (u_decision.result_header[62], u_decision.stage_lane[3], u_decision.stage_lane[4] and 3 more)

A second run with ``--seed 1`` also passed (633 s), with the same six
points on random runs. The synthesized netlist keeps 7,829 flops (7,822
before), all of them scan flops (``SDFHx1``), and the same 73 clock gates.
``make floorplan`` on it reports 7,829 scan flops and 57 inferred clock
gates on ``scan_en``, with 6 flops left without scan, as before (7,822,
57, 6). Timing was read in
OpenROAD from each ``1_synth.odb`` with its ``1_synth.sdc``, with ideal
clocks and no wire parasitics. The following table compares the two
netlists.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``b13b945``
     - This change
   * - Cell area (um2)
     - 6,875.1
     - 6,945.3 (+1.0%)
   * - Cells
     - 48,299
     - 48,931
   * - Worst setup slack, slow (ps)
     - -63.5
     - -6.9
   * - Total negative setup slack (ps)
     - -2,256.8
     - -57.2

Not checked
===========

The rtl check was run on the synthesized database only. The flow was
redone up to the floorplan; placement, routing and the whole sign-off run
were not, so the effect on the final area, timing and
``record:cell_area_um2`` is not known. Six compare points rest on the
check's random runs (``u_decision.result_header[62]``,
``u_decision.stage_lane[3]`` and more). The passing run of
``runs/signoff-first-pass`` is still not explained, since its database
was not kept. The scan port buffers were not taken out of a routed
database, only out of the placed one.
