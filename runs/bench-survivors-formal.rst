..
   ==========================================================================
   bench-survivors-formal.rst
   Equivalence proofs of the surviving mutants
   ==========================================================================

===========================================
Equivalence proofs of the surviving mutants
===========================================

The three mutants that survive ``runs/bench-survivors`` had been argued
equivalent from the RTL only. Each now has a formal run of its own in
``formal/miter.py`` (``make formal``), and all three are proved equal to
the RTL by k-induction. The clock gate and weights reset mutants are each
proved a second time with ``scan_en`` free, and the above-right proof never
held it, so all three are proved with the clock gates' test enable free as
well. The bench is unchanged, because no mutant turned out to be
observable at the ports of the modules kept.

Method
======

The proof reads the RTL as the mutants check does (yosys-slang, ``proc``,
``flatten``, ``opt_expr -mux_undef``), once as it is and once with the
mutant: a one-line edit of a copy of the source, or for the clock gate the
changed pin in the model. Only the modules that the mutant can reach are
kept. Every other module, and every SRAM, is cut out: its outputs become
inputs shared by both copies, and its inputs are compared. An SRAM's
address and write enable are compared only with ``ce``, and its write data
only with ``ce`` and ``we``, because the macro reads them only then. Since
the cut modules are the same in both designs and see the same inputs,
equality at the cut carries to the block's outputs. Each kit ICG is
replaced by the enable it applies: a register behind it loads on ``clk``
when ``ENA`` or ``SE`` is high. Reads past the end of an array are 0 in
both copies, as in the netlist that the mutants check draws from.

Both copies start from one arbitrary state, with the core reset asserted
in the first cycle, since the design is used only after a reset. From then
on every input is free, later resets included, except that two proofs
(``sad_gate_open``, ``weights_active_reset``) hold ``scan_en`` at 0.
``test_mode`` reaches only the cut reset synchronizers and sensor
interface, so it never needs a value. The wrapper
asserts in every cycle that every output and every register of the two
copies are equal, apart from a listed set of registers. Each of these has
an invariant instead, which says that it may differ only where nothing
reads it. A few invariants of the design itself (for example that the rows
of a pass follow each other through the array stages) complete the
induction. SymbiYosys proves all assertions together by k-induction with
Yices (``smtbmc``): the base case from the start to depth k, and the
induction step over k cycles.

.. code-block:: text

   read_slang --top ashcroft_mdu -j 1 --single-unit --compat vcs --ignore-timing
     --ignore-assertions --unroll-limit 100000 --blackboxed-module ... rtl/*.sv
   proc; flatten; memory_map; opt_expr -mux_undef -mux_bool; opt_clean
   [options] mode prove, depth k   [engines] smtbmc yices
   [script] read_json model.json; read_verilog -formal proof.sv; prep -top proof

Results
=======

The following table gives the outcome of each survivor. Times are
wall-clock at two processes (base case and induction side by side) with
Yosys 0.69, SBY 0.68 and Yices 2.7.0.

.. list-table::
   :header-rows: 1
   :widths: 30 28 12 30

   * - Mutant
     - Modules kept
     - Depth
     - Outcome
   * - ``mdu_sequencer.sv:226`` (draw 1), ``forward_above_right`` reduced to
       ``search_width == 2``
     - sequencer, merge builder
     - 4
     - proved, 100 s
   * - ``mdu_clock_gate.sv:13`` (draw 14), ``SE`` of the SAD array's gate
       inverted, so the gate is held open
     - sequencer, SAD array and lanes, decision
     - 2
     - proved with ``scan_en`` at 0, 8 min
   * - ``mdu_clock_gate.sv:13``, as above, ``scan_en`` free
     - as above
     - 2
     - proved, 6.5 min
   * - ``mdu_sequencer.sv:511`` (control draw 97), ``weights_active`` reset
       to 1
     - sequencer, SAD array and lanes, decision, window loader, bank
       select, current-CTU buffer
     - 2
     - proved with ``scan_en`` at 0, 16 min
   * - ``mdu_sequencer.sv:511``, as above, ``scan_en`` free
     - as above
     - 2
     - proved, 22 min

Above-right forwarding. The mutant's flag differs from the RTL's only when
the next CTU has no above-right neighbour in the window of the search
(``next_above_right`` is 0), so the registered flag, the ``above_right``
register that it selects and stage entry 2 of the merge loop differ only
where the entry is not valid, or where the register is read from the SRAM
again before it is compared. Every output of the two modules and every
other register is equal in every cycle.

SAD array gate. The mutant inverts the gate's test enable, so with
``scan_en`` at 0 the gate is held open. ``scan_en`` is held at 0 for the
proof, as in functional operation (specification, section 6.3). Proved:
every output of the sequencer, the SAD array and the decision, and every
register other than the broadcast copies, the minimum tree, the lane
pipelines and the decision's cost stage, is equal in every cycle. Those
registers are equal whenever a valid row or cost reads them: the copies
while no row is past stage 3, each lane's pipeline ahead of its next live
row (which begins a pass and clears the block sum at line 0), the tree and
the cost stage whenever their valid bit is set. The mutant changes only
which idle cycles load these registers, so only power shows it.

With ``scan_en`` free (``sad_gate_open_scan``) the difference is reversed
in every cycle with ``scan_en`` at 1. The RTL's gate is then open and the
mutant's follows its enable (the core reset or a row in stages 3 to 13),
while the other ten gates of the four modules are open in both designs.
The RTL's copies and tree registers load in every such cycle and the
mutant's only on the enable. Both designs still load them whenever a row is
in stages 3 to 13, so they can differ only in the idle cycles that the
invariants above already allow. The lanes have the same enable in both
designs and take a differing copy only ahead of their next live row. The
proof passes with the invariants and depth of the ``scan_en`` = 0 run, so
every output of the sequencer, the SAD array and the decision is equal in
every cycle, whatever the sequence of ``scan_en`` and ``test_mode``.

The registers themselves do differ. A bounded run of the same model (SBY
mode ``bmc``, depth 4), asserting only that the first broadcast copy is
equal, failed at step 2, after an idle cycle with ``scan_en`` at 1. That
run is not part of ``formal/miter.py``.

Weights after reset. The mutant starts a weight sweep of up to 34 cycles at
every reset. The window loader is kept, because its ``field_loaded`` needs
4,096 beats after a reset: while the sweep and its writes last, the loader
is still in the first word of field 0, so no CTU can begin and the RTL's
sequencer stays idle. What the sweep leaves behind differs only where it is
not read: bank 0 of the rate weights until the first candidate pass
rewrites it in every lane, the sequencer's gated registers until the
first weight sweep of the RTL reloads them, the bank select, the array
stages and the lane pipelines ahead of the first row, and the SRAM
addresses while ``ce`` is low. Every output of the seven modules and every
other register is equal in every cycle.

The proof was run twice, once with ``scan_en`` held at 0 as for the clock
gate (``weights_active_reset``) and once with ``scan_en`` and ``test_mode``
free (``weights_active_reset_scan``). Both pass with the same invariants
and at the same depth. In the model all 14 clock gates of the seven
modules take ``scan_en`` on ``SE``, so the second run lets any gate be open
in any cycle, in both copies alike. A register behind an open gate loads
in both copies at once, so in those cycles the mutant's sweep no longer
opens the sequencer's and the lanes' gates in one copy only. The sweep and
its lambda writes still end before the loader can complete a field.

Both ``scan_en`` free runs cover the RTL, where ``scan_en`` only opens
the gates. They do not cover a shift of the netlist, in which every scan
register takes the data of its chain instead of its function. A shift leaves one
arbitrary state, and a reset after it gives the proof's own start, so the
result applies again from that reset on. Capture cycles that follow a
shift without a reset are not covered by either run.

Bad inputs
==========

Each proof was run once on a change that is not equivalent, and rejected
it (``make formal-bad``):

.. code-block:: text

   forward_above_right_lost (forward_above_right stuck at 0): UNKNOWN
     induction step fails at read_above_right equal, and at
     forward_above_right_q equal or next_above_right_q low
     base case to depth 4 passes: the first CTU whose above-right block is
     its own predecessor lies deeper than 4 cycles
   sad_gate_closed (ENA of the SAD array's gate stuck at 0): UNKNOWN
     induction step fails at the broadcast copy invariant
   sad_gate_closed_scan (the same, with scan_en free): UNKNOWN
     induction step fails at the broadcast copy invariant
     (group_1 pixel_18), after 238 s
   weights_active_reset_unloaded (the mutant, with the window loader cut
   out, so that field_loaded is free): UNKNOWN
     induction step fails at read_row equal at the loader's inputs
   weights_active_reset_scan_unloaded (the same, with scan_en free): UNKNOWN
     induction step fails at lambda_write equal or the sequencer quiet,
     after 218 s

In every case the base case passes to the proof's depth, so the rejection
is a failed induction step and not a trace from reset; the first
difference at an output lies deeper than 2 to 4 cycles.

Figures
=======

The following table compares the survivors before and after this run. The
sign-off mutants check counts as before, since its own prover stops after
about a minute; ``signoff run signoff/ashcroft_mdu.toml --only
bench,coverage,mutants -j 1`` on this RTL passed with the same three
survivors (16 of 16 bench runs, mutants check 913 s).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bench-survivors``
     - This run
   * - Mutants caught (signoff)
     - 28 of 30, control 19 of 20
     - 28 of 30, control 19 of 20
   * - Survivors proved equivalent
     - 0 of 3
     - 3 of 3
   * - Survivors open
     - 3
     - 0
   * - Survivors proved with ``scan_en`` free
     - 0 of 3
     - 3 of 3

Not checked
===========

* The clock gate mutant is proved equal at the RTL ports only. In a
  netlist with it, the SAD array's gate would pass the shift clock only
  when its enable, taken from the shifting stage valid bits, happens to be
  high, so the chains through the copies and the tree would not shift
  reliably. That is a scan test fault and not a functional one (``scan_en``
  is 0 in functional operation). It needs a shift of the netlist to show,
  and no run here models one.
* Capture cycles that follow a shift without a reset are not covered by
  any run.
* A bench check on the gated clock caught the clock gate mutant in shift
  but reached inside the design, which the sign-off ``design`` check
  rejects, so it was withdrawn (``runs/bench-gate-shift``).
* The proofs hold for ``LANES`` = 8 and the RTL only, not for the netlists
  and so not for a shift of the netlist's scan chains.
