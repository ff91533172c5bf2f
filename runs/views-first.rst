..
   ==========================================================================
   views-first.rst
   First build of the hand-off views
   ==========================================================================

=================================
First build of the hand-off views
=================================

``make views`` builds the hand-off views of Ashcroft-MDU from the final
database into ``build/views``. The first build ran on the final database of
the clean-checkout run of commit ``b13b945`` (``runs/signoff-clean-b13b945``),
copied into the work build, as ``make -o final views``: this branch's
stages after ``b13b945`` had not been rebuilt, so the final stage was not
remade. It took 14 minutes on one thread. The following table lists the
views.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Made by
   * - ``ashcroft_mdu.gds``
     - layout, SRAM and sensor cells empty
     - final stage (``6_final.gds``)
   * - ``ashcroft_mdu.lef``
     - abstract: outline, 547 signal pins, VDD and VSS on M9, obstructions
     - ``write_abstract_lef``, obstructions rewritten
   * - ``ashcroft_mdu.v``
     - netlist without physical cells
     - ``write_verilog -remove_cells``
   * - ``ashcroft_mdu_physical.v``
     - netlist with taps, fillers, decaps and supply connections
     - ``write_verilog -include_pwr_gnd``
   * - ``ashcroft_mdu.spef``
     - parasitics of the one extraction corner
     - final stage (``6_final.spef``, OpenRCX)
   * - ``ashcroft_mdu_{func,shift}_{slow,typical,fast}.sdc``
     - constraints of each mode and corner, standing alone
     - ``write_sdc`` after the mode's constraints
   * - ``ashcroft_mdu_{slow,fast}.lib``
     - timing models of ``func``
     - ``write_timing_model``, one corner a session
   * - ``thermal_sensor.lef``, ``thermal_sensor_{ss,tt,ff}.lib``
     - the sensor's own views
     - copied from ``views/``
   * - ``ashcroft_mdu_macro_power.txt``
     - macro power figures
     - from ``signoff/ashcroft_mdu.limits.toml``
   * - ``ashcroft_mdu_slacks.txt``
     - worst slacks of the read-back check
     - ``flow/views_check.tcl``

Constraints
===========

The mode constraints take each port budget from the register nearest the
mean clock arrival (``at_mean_arrival`` of the sign-off kit's ``sdc.tcl``),
which chip integration does not have. The views session reads the final
database and its SPEF at one corner, sources the mode's constraints and
writes them out with ``write_sdc``, so that each budget names the chosen
register's clock pin as ``-reference_pin``. The register differs by corner,
hence one file per mode and corner. Times are in ps and loads in fF, the
units of the kit's Liberty, stated by a ``set_units`` line at the top.

The first build timed on the kit's sequential libraries. Its ``shift``
constraints took other reference registers than the sign-off run (clk at the
slow corner: ``u_sensor_interface.ticks[13]`` against
``u_merge_builder.multiplicand[13]``), and its shift hold slacks differed.
The sign-off timing reads copies of those libraries without the ``when``
condition ``(ENA) + (!ENA * SE)`` on the clock gates' falling delay arc. The
views now read such copies too, made in ``build/views/logs/liberty``: 10
lines are removed from each of the nine libraries, and each copy equals the
sign-off run's but for blank lines.

Apart from units and digits, each file has the same lines as the sign-off
run's own written constraints of that mode and corner
(``timing/MODE/CORNER/effective.sdc``). Each is also read in a fresh
``sta`` with the views' netlist, the SPEF and the corner's libraries.
Nothing is printed while they are read, and the only drivers without
parasitics are those without a load (591: unread inputs, unused SRAM
outputs, the clock tree's dummy loads). The following table compares the
worst slacks in ps with the sign-off run of the same database
(``report.json`` of ``runs/signoff-clean-b13b945``). The last column is the
first build's, on the kit's libraries, whose setup slacks were the same.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, sign-off
     - Setup, read back
     - Hold, sign-off
     - Hold, read back
     - Hold, kit libraries
   * - func slow
     - -28.687
     - -28.687
     - -2.608
     - -2.608
     - -2.608
   * - func typical
     - 161.126
     - 161.126
     - -0.381
     - -0.381
     - -0.381
   * - func fast
     - 228.115
     - 228.115
     - -14.400
     - -14.400
     - -14.400
   * - shift slow
     - 371.395
     - 371.395
     - -2.608
     - -2.608
     - 21.397
   * - shift typical
     - 552.451
     - 552.451
     - -0.381
     - -0.381
     - 10.783
   * - shift fast
     - 645.740
     - 645.740
     - -14.400
     - -14.400
     - -3.131

Timing models
=============

Each corner's model is written in a session of its own from the views'
netlist and SPEF, under the ``func`` constraints of that corner without
``set_driving_cell``, which ``write_timing_model`` would count into every
arc. The command itself sets port delays, port loads and derates aside, so
the models carry neither the 5% timing derate nor the 10% on the SRAMs and
the sensor. Both models have the same arcs, listed in the following table.

.. list-table::
   :header-rows: 1

   * - Arc
     - Slow
     - Fast
   * - setup rising
     - 376
     - 376
   * - hold rising
     - 373
     - 373
   * - clock to output (rising edge)
     - 124
     - 124
   * - clock tree path (min, max)
     - 3, 3
     - 3, 3

Of 547 ports, 499 have arcs, against clk, aclk or sensor_clk as their
interface. The 48 without are the three clocks, scan_en and test_mode (held
at 0 in ``func``), the 41 unread inputs and the two constant response bits
that the sign-off configuration allows. The read-back check fails on any
port that has a constrained path in the design and no arc in the model.
Clock to output of ``res_valid`` at 5.76 fF reads 704.1 ps slow and 427.9 ps
fast.

Abstract, netlists and parasitics
=================================

``write_abstract_lef -bloat_occupied_layers`` obstructs every occupied layer
over the whole block. The script keeps that for the implant layers and M1 to
M7, clipped to the outline (the row implants overhang it by 23 nm), drops
the M8 and M9 obstructions and obstructs the 35 M8 strap shapes one by one.
VDD (13 straps) and VSS (14 straps) are pins on M9. The signal pins lie on
M4 (328) and M5 (219) at the edges, inside the M4 and M5 obstructions.

The netlist without physical cells equals the final stage's ``6_final.v``
byte for byte. Thirty masters count as physical (decaps, fillers, taps).
The final stage's OpenRCX extraction with the kit's single rule file is the
flow's own, so the SPEF is taken from it and serves every corner. It equals
the sign-off run's ``parasitics/SS.spef`` (and ``TT`` and ``FF``, which are
one file) but for the ``*DATE`` line.

The macro power figures come from the locked limits. The SRAM figures are
estimates, since the kit's SRAMs are abstract and have no power view; the
sensor's comes from its sheet (1.5 mA at 0.7 V).

.. code-block:: text

   macro              instances   mW each  mW total  basis
   fakeram7_128x64            1      3.00      3.00  estimate, abstract SRAM without power view
   fakeram_256x128           18      6.00    108.00  estimate, abstract SRAM without power view
   thermal_sensor             1      1.05      1.05  sensor sheet, 1.5 mA at 0.7 V
   total                                     112.05

Check of the check
==================

``make views-check-bad`` runs the read-back check on the ``func`` slow
constraints with every reference pin renamed, and on the slow model without
the clock-to-output arc of ``res_valid``. Both must fail.

.. code-block:: text

   FAIL .../renamed_pin.sdc does not read cleanly: Warning 363: renamed_pin.sdc
     line 37, pin 'u_merge_builder.multiplicand[13]$_DFFE_PP_/CLK_renamed' not found
   FAIL ports with constrained paths and no arc in logs/bad/ashcroft_mdu_slow.lib: res_valid
   check failed on both bad inputs as it should

Not checked
===========

- The views of this branch's head: they come with the next final stage.
- The abstract in a chip-level route: pin access through the M4 and M5
  obstructions and the M8 strap obstructions were not tried, and the cut
  layers carry no obstruction, as ``write_abstract_lef`` writes none.
- The models against the flat timing in a context: no arc was compared with
  a path of the block, and no typical model was written.
- The GDS beyond the final stage's own merge.
- The delivered constraints in a timer other than OpenSTA.
