..
   ==========================================================================
   README.rst
   Patches of the ECOs on the locked sources
   ==========================================================================

=====
ECO 1
=====

1 Contents
==========

Release 1.2 is a functional ECO on the database of release 1.1. It gives
``thermal_alert`` a clear level below its set level, with the hysteresis
width in ``SENSOR_THRESHOLD``\ [27:16] (interface document, section 4.1).
The RTL and testbench of release 1.1 are locked, so the change is held
here as patches. The folder contains the following files.

====================== ========================================================
File                   Content
====================== ========================================================
``eco1_rtl.patch``     Change of ``u_registers``, ``u_sensor_interface`` and
                       the top-level wiring
``eco1_tb.patch``      Change of the testbench, applied when present
``design_eco1.json``   Design description of release 1.2, reading the
                       patched copies
====================== ========================================================

2 Building the sources
======================

``make eco1-sources`` copies ``rtl/`` and ``tb/`` into ``build/eco1`` and
applies every ``eco/eco1_*.patch`` there with ``patch -p1 --fuzz=0``, in
name order. A hunk that is rejected or would need fuzz stops the target and
removes the copy, so a patch must be renewed whenever the file under it
changes. ``design_eco1.json`` equals ``design.json`` except that its RTL and
bench files are taken from ``build/eco1``, so it can be read only after the
target has run.

3 RTL change
============

The change adds the ports and registers listed below. Every existing
register keeps its name.

======================================== ========= ============================
Object                                   Width     Description
======================================== ========= ============================
``u_registers.hysteresis``               12        Width register on ``aclk``,
                                                   reset to 0 by ``aresetn``
``mdu_registers.sensor_hysteresis``      12        Output of the width
``mdu_sensor_interface.hysteresis``      12        Input of the width
``u_sensor_interface.clear_level``       12        Clear level, combinational
======================================== ========= ============================

The width is written together with the set level, in the same
``always_ff`` and under the same enable, so its flops are synchronous-reset
flops on ``aclk`` with no clock gate, as the set level's are. The alert
stays one register on ``clk`` with its enable ``done``. Only its data input
changes.

=====
ECO 2
=====

4 Contents
==========

Release 1.3 is a functional ECO on the routed database of release 1.2. It
makes the sensor interface await one conversion after ``rst_n`` before it
serves a readout (interface document, section 4), and makes
``MERGE_LOOP_MAX`` take the loop into every CTU but the first of a picture
(specification, section 3.7). Its patches apply after those of ECO 1. The
folder contains the following files for it.

====================== ========================================================
File                   Content
====================== ========================================================
``eco2_rtl.patch``     Change of ``u_sensor_interface`` and ``u_merge_builder``
``eco2_tb.patch``      Change of the testbench
``eco2_registers.txt`` Registers and sensor input whose cones the ECO edits
``design_eco2.json``   Design description of release 1.3, reading the
                       patched copies
====================== ========================================================

``make eco2-sources`` copies ``rtl/`` and ``tb/`` into ``build/eco2`` and
applies every ``eco/eco1_*.patch`` and then every ``eco/eco2_*.patch``,
under the same rules as ECO 1.

5 RTL change
============

The change adds one register and edits the next-state logic of the
registers and the sensor input listed below. Every existing register keeps
its name.

============================================ =========================================
Object                                       Change
============================================ =========================================
``u_sensor_interface.flushing``              New flop on ``sensor_clk``, set by the
                                             sensor side's reset and cleared by the
                                             first ``done`` after it
``u_sensor_interface.converting``            Stays low while ``flushing``
``u_sensor_interface.request_seen``          Holds while ``flushing``, out of reset
``u_thermal_sensor/start``                   Also high at the first edge after the
                                             sensor side's reset
``u_merge_builder.merge_loop_strobe`` and    Taken for a list with a left or an above
``merge_loop_cycles``                        neighbour, not only a left one
============================================ =========================================

The new flop has a synchronous set from ``sensor_rst`` like the other
sensor-side flops, and no clock gate. The testbench change makes the
``sensor`` run expect the interface's own start after ``rst_n`` and end
with a readout requested across a short ``rst_n``, gives the first readout
after each ``rst_n`` one more conversion time, and makes the ``pan`` run
begin with the picture ``narrow`` of ``tests/cases``, one CTU wide and two
rows high.
