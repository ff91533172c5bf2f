..
   ==========================================================================
   README.rst
   Patches of ECO 1 on the locked sources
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
