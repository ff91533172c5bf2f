..
   ==========================================================================
   views-ec3e627.rst
   Hand-off views of the ec3e627 database
   ==========================================================================

======================================
Hand-off views of the ec3e627 database
======================================

``make views`` ran after ``make signoff`` in the clean checkout of
``runs/signoff-clean-ec3e627`` and took 10 minutes 26 seconds on one
thread. Each delivered constraint file was read back in a fresh OpenSTA
session with the netlist and the SPEF, and gave the sign-off run's worst
slacks to the picosecond, as the following lines show (setup, then hold,
in ps).

.. code-block:: text

   func   slow        18.436     3.684
   func   typical    130.529     1.967
   func   fast       173.136    -5.719
   shift  slow       263.355     3.684
   shift  typical    425.703     1.967
   shift  fast       512.689    -5.719

Committed views
===============

The LEF abstract, the two Liberty models, the six delivered constraint
files and the macro power table are committed in ``views/`` and named
under ``[[rebuilt]]``, so that every whole run compares them with the
views it builds. Each carries one line saying that ``make views`` wrote
it (a comment in the LEF, the constraints and the table, the library's
``comment`` attribute in Liberty). ``make views`` now adds that line to
every build, and the committed copies were made by the same step
(``make views-headers``) on this run's views. A configuration run of
``signoff run --only rebuilt`` with those copies as the build passed 11 of
11 items. ``make signoff`` now builds the views before the sign-off run.

``make views-check-bad`` on these views made the read-back check fail on
both of its bad inputs, as it should:

.. code-block:: text

   FAIL .../renamed_pin.sdc does not read cleanly: Warning 363: renamed_pin.sdc line 38, pin 'u_merge_builder.stage_record[43]$_DFFE_PP_/CLK_renamed' not found.
   FAIL ports with constrained paths and no arc in .../bad/ashcroft_mdu_slow.lib: res_valid
   check failed on both bad inputs as it should

The GDS, the netlists and the SPEF are built and not committed.

The following table gives what the views hold.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - ``ashcroft_mdu.lef``
     - 315.792 x 198.720 um; 328 signal pins on M4, 219 on M5, VDD and VSS
       on M9; obstructions over M1 to M7 and the implant layers, and the
       block's own M8 straps shape by shape
   * - ``ashcroft_mdu_slow.lib``, ``ashcroft_mdu_fast.lib``
     - one cell with 547 signal pins and 873 timing arcs: 720 against
       ``clk``, 149 against ``aclk`` and 4 against ``sensor_clk``, each
       written in a session with one corner loaded and without the port
       drivers
   * - ``ashcroft_mdu_{func,shift}_{slow,typical,fast}.sdc``
     - the constraints of each mode with the port budgets' reference pins
       resolved at that corner, standing alone
   * - ``ashcroft_mdu_macro_power.txt``
     - 6 mW per 256x128 SRAM and 3 mW for the 128x64 SRAM (estimates, the
       SRAMs are abstract and have no power view), 1.05 mW for the sensor
       (its sheet), 112.05 mW in all

Not checked
===========

The views come from a database that is not signed off (hold at FF,
slew, clock slew and port window misses, ``runs/signoff-clean-ec3e627``).
The flow has changed since that commit at the clock stage and at global
route, so the next whole run will build different Liberty models and
constraints, and ``rebuilt`` will show by how much.
