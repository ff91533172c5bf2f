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
them the placed database gives the same list of points. The run on the
final database differs from the one on the synthesized database only in
which configuration vector clashes (``cfg_lambda`` in place of
``cfg_tag``). Other seeds move the count by a few registers but fail alike,
so the failure is not one unlucky draw.

The registers that the check leaves without a partner on the synthesized
netlist fall into four groups:

- State machines recoded by Yosys, most from two bits to three:
  ``u_ctu_buffer.state``, ``u_window_loader.state``,
  ``u_merge_builder.list_state`` and ``stream``, and
  ``u_sequencer.ctu_state`` and ``next_state``, which with
  ``u_sequencer.position_x`` and ``position_y`` (``ctu_x`` and ``ctu_y`` in
  the RTL) fall out together.
- The ``clk`` reset synchronizer ``u_reset_clk``, which synthesis merges
  into ``u_sensor_interface.u_release_reset`` (same clock, reset and test
  mode).
- ``_45752_``, an ``aclk`` flop without a name in the AXI write capture
  (its D reads the enable of ``u_registers.write_address``).
- The configuration vectors with a reset value (``cfg_tag``,
  ``sensor_mode``), which the check takes for state codings and drops.

With ``-nofsm`` the sequencer pairs, but the other state registers stay
without a partner at their RTL width, two more configuration vectors
clash (``cfg_lambda``, ``cfg_temporal_dist``), and 1,289 registers are
reported as differing (1,088 of them in ``u_decision``, 903 of those its
``best_*`` vectors). The setting
costs 156.6 um2 of synthesized area (32,718.6 against 32,562.1 um2) and is
not taken.

RTL, synthesis script and synthesis settings are unchanged since commit
``811eebb``, so the passing run read a netlist synthesized from the same
sources. Why that run passed was not found: neither its database nor its
``rtl`` folder was kept, and the tool release it ran under was not
recorded. The runs here were all made with signoff 1.6d and Yosys 0.69.

Not checked
===========

No flow or RTL change was made. The scan port buffers were not taken out
of a routed database, only out of the placed one. Whether the synthesized
netlist matches the RTL was not shown by any other means than the
gate-level bench and ``equiv`` of the sign-off run.
