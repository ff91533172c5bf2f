..
   ==========================================================================
   design_review.rst
   Review findings against the plan and their coverage
   ==========================================================================

=====================
Design review results
=====================

1 Findings
==========

The plan was reviewed once before design work. Each finding below is
restated in the project's terms with its failing case, its severity, the fix
that the specification adopted, and the bench run or flow run that covers
it. Bench runs are named by their ``+test`` plusarg; records of the runs are
in ``runs/``. The status says whether the covering run has been made and what
it gave:

* passed: the run was made on the stated commit and passed;
* measured: the run gives a figure, stated with its limit;
* built, not run: the fix is in the design, and the run that would show it
  is not part of the flow yet;
* open: the run was made and misses, or the fix is not complete.

.. list-table::
   :header-rows: 1
   :widths: 6 8 28 28 16 14

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-1
     - serious
     - The ninth CTU row of a 544-line field holds 32 coded lines. A 64x64
       result, or a lower 32x32 one, could be emitted with costs summed over
       padding.
     - Picture height register. In a partial row the 64x64 split is forced,
       the lower 32x32 blocks and their 16x16 blocks are left out of all sums
       and marked absent, and ``cur_`` carries 128 beats per CTU.
     - ``partial``, ``stalls``: results of a picture with a partial last row
       checked beat by beat against the model
     - passed
   * - DR-2
     - serious
     - A candidate of (+40, 0) into an older field reads 8 pixels past the
       window, the bank ring returns wrapped pixels, and the wrong cost can
       make it the search centre.
     - Every candidate gets the window test. One outside the window keeps
       its list place, is never scored and never becomes the centre.
     - ``pan``: a pan of more than 32 pixels a field
     - passed
   * - DR-3
     - moderate
     - Refills hidden behind the search need the loader to write one field
       while another field is read; enabling only the searched field's banks
       makes a row start take about 30,000 cycles.
     - Reads enable the searched field's four banks, the loader enables the
       one bank that it writes, and each macro has its own address.
     - ``workload``: ``ctu_cycles`` over a CTU row start
     - measured: 26,916 cycles against 30,000
   * - DR-4
     - moderate
     - Current-CTU buffers east of the array send every ``cur_`` beat across
       the die and back as the current word.
     - Both current-CTU buffers sit in the west tiers; the aligner and the
       current word come from the west.
     - Placement run, its layout picture, and the floorplan check (macro
       zones, tiers, orientations, pin sides), on the placed and on the
       final database
     - passed (``runs/place-811eebb``, ``runs/signoff-first-pass``)
   * - DR-5
     - serious
     - ``rst_n`` pulses in mid-CTU while the sources keep streaming; after the
       reset a CTU's beat 101 is taken as beat 0.
     - Header beats marked by ``*_first`` carry a picture tag. After a core
       reset every stream discards beats up to the header whose tag matches
       the set taken.
     - ``core_reset`` (a) and (b): ``rst_n`` alone in mid-traffic with sources
       that are not reset, results checked from the next picture
     - passed
   * - DR-6
     - serious
     - A picture start between two configuration writes mixes two services'
       settings; ``aresetn`` in mid-picture lets the next picture take reset
       values.
     - Commit bit; only a committed set is taken at a picture start, into two
       shadow sets. ``aresetn`` clears the commit bit.
     - ``registers`` (writes straddling a picture start, commit sweep),
       ``axi_reset``
     - passed
   * - DR-7
     - moderate
     - A ``rst_n`` shorter than one ``sensor_clk`` period after an odd number
       of readouts reports a stale readout; a second request in flight
       cancels the first toggle.
     - The ``clk`` domain stays in reset until the sensor side's reset is
       synchronized back. A request while busy is refused and flagged.
     - ``sensor``: short ``rst_n`` after an odd readout count, request while
       busy
     - passed
   * - DR-8
     - moderate
     - With the clock gates' test enable on ``scan_en`` held at 1 in the flow
       SDC, shift paths get no hold repair; ``sensor_clk`` would clock the
       sensor at 10 ns in shift.
     - The flow SDC leaves ``scan_en`` and ``test_mode`` free; the sign-off
       modes hold them. ``test_mode`` stops the sensor clock and holds
       ``start`` low.
     - ``sensor`` (sensor clock stopped in test mode); the scan shift
       simulation through every chain; sign-off timing in ``shift`` at the
       fast corner
     - passed: in the signed-off build ``shift`` hold passes at every
       corner (+2.6 ps at FF, +18.6 ps at SS) and setup has 252.4 ps at SS
       (``runs/eco-window-repeater``, and the same in the closing
       clean-checkout run ``runs/signoff-clean-731be66``), as in the
       clean-checkout runs of
       ``b15e81d`` and ``dbe4a4a`` (+2.0 ps at FF); the bench part and the
       scan shift simulation on the placed and the final netlist passed.
       Earlier: ``shift`` timing at FF after routing
       misses hold by 5.7 ps on 17 endpoints and setup passes with
       263 ps at SS (``runs/signoff-clean-ec3e627``); in the run of
       ``370413c`` it misses by 18.0 ps on 92 endpoints, like ``func``
       (``runs/signoff-clean-370413c``); in the run of ``cfb6fe8`` by
       9.6 ps on 5 endpoints, the same as ``func`` (``runs/signoff-cfb6fe8``);
       in release 1.0 by 10.8 ps on the same 5 as ``func``
       (``runs/release-1.0``). With the threshold-voltage swaps of the ECO,
       ``shift`` hold passed at every corner on the database of ``cfb6fe8``
       (+0.3 ps at FF, ``runs/eco-vt-swap``); that ECO is not in release 1.0
   * - DR-9
     - moderate
     - A one-``aclk`` strobe is high on two ``clk`` edges, so a
       toggle-on-strobe flips twice; counters in ``aclk`` miss one-cycle
       events.
     - ``aclk`` events cross as toggles made into one-``clk`` pulses;
       counters and sticky status live in ``clk``.
     - ``sensor`` (one readout from one register write), ``counters`` (a
       stall counter against the bench's own count)
     - passed
   * - DR-10
     - moderate
     - The window needs ``LANES`` + 15 pixels; offset tables were wrong at 9
       and 24 lanes.
     - Window of ``LANES`` + 15 pixels, offsets from -floor(``LANES``/2) to
       ``LANES`` - 1 - floor(``LANES``/2).
     - Lint and elaboration at ``LANES`` 8, 9, 16 and 24 in CI, and the
       model's self-test of the offsets at those values
     - passed
   * - DR-11
     - serious
     - M7 straps only over the array leave the macro tiers fed sideways along
       M6, with 9% drop or more on the east side.
     - M7 straps over the whole core, densest over the tiers, joined to M6
       and M8 with the kit's cut pitches.
     - IR run of the first full pass, per rail, with the stated bump model
     - passed: in the closing clean-checkout run VDD drops 2.71% at the
       north-east SRAM and VSS rises 2.28%, with the lattice sites beside
       the sensor moved 25 um east and the sensor grid's edges between
       rails (``runs/signoff-clean-731be66``, the same in
       ``runs/eco-window-repeater``), against 3.55% and 2.80% with the
       first grid (``runs/signoff-clean-b13b945``). Earlier: 2.71% and
       2.27% (``runs/signoff-clean-ec3e627``, on bump feed points computed
       for the previous die, 0.432 um narrower); with the grid rebuilt on
       that database, VDD reads at most 1.54% within 10 um of the sensor's
       halo, against 1.91% with the sites left out
       (``runs/ir-sensor-bumps``)
   * - DR-12
     - serious
     - The sensor on the shared mesh in the hot array drops 2.3 to 2.9%
       against 1%.
     - The sensor's own M6 and M7 straps, kept apart from the array's mesh,
       fed by a dedicated VDD and VSS bump on its own M9 risers, which are
       joined to the nearest lattice bumps.
     - The project's IR script at the sensor supply pins
     - passed: 0.478% (VDD) and 0.335% (VSS) at the sensor pins with the
       sensor bumps in the closing clean-checkout run
       (``runs/signoff-clean-731be66``; the same in
       ``runs/signoff-clean-ec3e627``), against 2.07% and 1.15% before
       (``runs/signoff-clean-b13b945``)
   * - DR-13
     - moderate
     - About 690 east-west wires run in line with the sensor, where only M6
       crosses it.
     - Only the east groups' read bits cross the sensor's band; loader writes
       to the east banks use the south strip.
     - Congestion map around the sensor
     - measured: the global route has no overflow on any layer (18.45% of
       the resources used) and detailed routing ended with no violation after six passes; the
       congestion map is ``runs/route-clean-ec3e627-congestion.png``
       (``runs/signoff-clean-ec3e627``). In the signed-off build detailed
       routing again left no violation and sign-off ``routing`` and ``drc``
       passed (``runs/eco-window-repeater``, congestion map
       ``runs/route-eco-2a5b1ae-congestion.png``), and again in the closing
       clean-checkout run with the same layout
       (``runs/signoff-clean-731be66``)

2 Second reading
================

A second reading of the plan found the cases below. Each is settled in the
interface document or the specification and covered as shown.

.. list-table::
   :header-rows: 1
   :widths: 6 8 28 28 16 14

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - SR-1
     - serious
     - One shadow set serves the last CTU of picture N and the preparation
       of picture N+1, so either the tag and lambda or the temporal scaling
       of one picture is wrong.
     - Two shadow sets: a load set for the streams and the temporal scaling,
       filled before any beat of the new picture is taken, and a search set
       for search and results, copied after the old picture's last decision.
     - ``registers``, ``workload`` (pictures of two services in turn)
     - passed
   * - SR-2
     - serious
     - After ``rst_n`` alone the input streams restart on different pictures
       and stay misaligned.
     - Header beats carry the picture tag; each stream discards beats until
       its header's tag matches the set taken.
     - ``core_reset`` (b)
     - passed
   * - SR-3
     - serious
     - After ``rst_n`` alone the result receiver cannot tell a header from a
       motion beat.
     - Bit 63 is 1 in a header beat only; a header ends any unfinished CTU.
     - ``core_reset`` (c)
     - passed
   * - SR-4
     - serious
     - Resetting one of the ``aclk`` and ``clk`` domains alone creates or
       loses toggle events.
     - While either domain is in reset the ``clk`` copy follows the toggle
       and no pulse is made; AXI ready and responses are held while the
       ``clk`` domain is in reset.
     - ``axi_reset``, ``core_reset`` (d)
     - passed
   * - SR-5
     - moderate
     - No ``clk`` to ``aclk`` arrival difference is stated, so the chip's
       clock skew breaks hold between them.
     - At most 10 ps at the ports, stated as an integration requirement and
       added to the uncertainty between the two clocks in every SDC.
     - Sign-off timing in ``func`` at both corners
     - passed: in the signed-off build setup and hold pass at every corner
       in ``func``, the ``clk`` to ``aclk`` paths included
       (``runs/eco-window-repeater``, and the closing clean-checkout run
       ``runs/signoff-clean-731be66``); the worst hold slack between the
       two clocks is +3.9 ps at FF (``u_registers.commit_taken`` to
       ``u_registers.commit``). Earlier: hold at FF missed by 1.4 ps on
       a ``clk`` to ``aclk`` path (``u_sensor_interface.busy`` to
       ``u_registers.read_data[17]``), beside the 5.7 ps miss inside
       ``clk``; only the worst path of each clock pair was read
       (``runs/signoff-clean-ec3e627``). In the run of ``370413c`` hold at
       TT misses by 0.9 ps on one such path (``u_registers.readouts[21]``
       to ``read_data[21]``) (``runs/signoff-clean-370413c``). In the run
       of ``cfb6fe8`` TT hold passes (+5.1 ps) and the worst FF miss is
       inside ``clk``; its other four misses were not read (``runs/signoff-cfb6fe8``).
       In release 1.0 TT hold passes (+4.9 ps) and the worst FF miss is again
       inside ``clk`` (``runs/release-1.0``). With the ECO's swaps, hold
       passed at every corner on the database of ``cfb6fe8``
       (``runs/eco-vt-swap``). Weakness found later on release 1.3: the
       constraints drive the clock ports by a ``BUFx2_ASAP7_75t_L``, which
       puts ``clk`` 9.4 to 15.3 ps after ``aclk`` at the ports, so the
       window that the chip may use depends on the ports' transitions and
       is less than 10 ps late for ``aclk`` when both transitions are equal
       and above about 18 ps; integration notes section 4.1 now gives the
       window (``runs/eco2-clock-slew``)
   * - SR-6
     - serious
     - Asynchronous reset assertion reaches synchronous-reset flops inside
       their setup window.
     - Each reset synchronizer drives its domain through two plain flops
       after the asynchronous stages.
     - ``axi_reset``; sign-off crossings
     - passed: ``axi_reset``, and the sign-off crossings check on the
       final netlist (``runs/signoff-first-pass``)

3 ECO 1 review cases
====================

The plan of ECO 1 (the alert's clear level, interface document section
4.1) was reviewed once, by reading. The cases it raised are listed below
with the test or run that covers each and its status, in the terms of
section 1.

.. list-table::
   :header-rows: 1
   :widths: 6 36 30 28

   * - Id
     - Case
     - Covered by
     - Status
   * - EC-1
     - A driver written for release 1.1 writes ``SENSOR_THRESHOLD`` whole
       with 0 in the new bits. A clear level that took 0 from such a write
       would latch the alert, which would then never clear.
     - The encoding (a width, 0 at reset, so that 0 gives the single
       level); ``alert`` run of the ECO 1 bench, its 1.1-style write of
       0x0000_0A00 and its reset-value case
     - passed: ``alert`` on the patched RTL, and the same run fails its
       width checks on the RTL of release 1.1 (``runs/eco1-function``)
   * - EC-2
     - The old cones of the changed registers are removed start cells,
       which ``[frozen]`` placement counts as moved or removed.
     - The ``except`` list of the ECO 1 sign-off configuration; its
       ``frozen`` check
     - passed on the ECO build: at global route ``frozen`` failed on the
       92 removed cells with only the added cells listed
       (``runs/eco1-netlist-edit``); on the final database of the ECO
       build it passes 6 of 6 with the 92 removed cells under except, from
       the generated ``signoff/ashcroft_mdu_eco1_frozen.toml``, with 364
       cells added and none resized or moved, also from a fresh clone on a
       copy of release 1.1's build (``runs/eco1-route``) and in the
       clean-checkout ``make signoff`` and ``--release`` run of release 1.2
       (``runs/release-1.2``)
   * - EC-3
     - The base configuration's ``[[rebuilt]]`` would compare the views of
       release 1.2 with the build of release 1.1.
     - A view folder for each build; the clean-checkout ``make signoff``
       with both configurations
     - passed: the clean-checkout ``make signoff`` of release 1.2 gave
       SIGNOFF PASS with both configurations, the base one's
       ``[[rebuilt]]`` passing 11 of 11 on release 1.1's build with
       ``views/`` and the ECO one's 12 of 12 on the ECO build with
       ``views_eco1/``, and both passed again under ``--release``
       (``runs/release-1.2``)
   * - EC-4
     - New ``aclk`` sinks and new cells beside ``u_registers`` take
       picoseconds from paths with 2.6 to 3.9 ps of hold.
     - Whole-design timing after the edit at every corner; sign-off
       ``slack`` of the ECO build
     - passed on the ECO build: after the detailed route sign-off found
       -83.9 ps of setup at SS on the new alert path, which 18 flavor swaps
       of the ECO's own cells repaired; the sign-off ``slack`` of the ECO
       build then passes 42 of 42 with release 1.1's worst figures (setup
       +7.688 ps SS, hold +2.585 ps FF and +12.045 ps TT), also from a
       fresh clone on a copy of release 1.1's build (``runs/eco1-route``);
       with the coupling between clock nets and ECO nets at twice its
       value, the hold into ``u_registers.commit`` at FF is +1.85 ps and no
       endpoint fails (``runs/eco1-coupling-bound``); the clean-checkout
       ``make signoff`` and ``--release`` run of release 1.2 gave the same
       slacks (``runs/release-1.2``)
   * - EC-5
     - The router reroutes kept nets after its first passes, so the ECO's
       route may move wires far from its own nets.
     - The nets-rerouted goal, set from a measured route; the ECO route
       record
     - passed on the ECO build: the probe of the repeater ECO's route
       found 429 of its 527 first-pass markers between kept clock wires
       with the tree's non-default rule and the rails (``runs/eco-route-probe``);
       ECO 1's route lifts the rule from kept nets for the route, reroutes
       43 kept nets, all beside its own, in 21 min at 30 GB, and sets the
       goal at 950 from the 903 nets that sign-off counts; the price, 64
       new wire segments inside the clock tree's double spacing, is
       counted and listed open (``runs/eco1-route``); the clean-checkout
       run of release 1.2 rerouted the same 43 kept nets and passed the
       goal with 903 (``runs/release-1.2``)

4 ECO 2 cases
=============

ECO 2 repairs two faults of release 1.2 (interface document, sections 4
and 6.2, and specification, section 3.7). The faults and the hazards of
their repair are listed below with the test or run that covers each and
its status, in the terms of section 1.

.. list-table::
   :header-rows: 1
   :widths: 6 36 30 28

   * - Id
     - Case
     - Covered by
     - Status
   * - E2-1
     - A readout accepted just after a short ``rst_n`` completes with the
       conversion that the sensor went on with from before the reset.
     - ``sensor`` run: readout across a 40 ps ``rst_n`` pulse, at least
       one conversion long, with a start of its own in its own mode
     - passed on release 1.3, and failed on release 1.2 (123 cycles, no
       start of its own) (``runs/eco2-function``)
   * - E2-2
     - ``MERGE_LOOP_MAX`` never takes the loop into a row start, so a
       picture one CTU wide reads 0.
     - ``pan`` run: picture ``narrow``, ``MERGE_LOOP_MAX`` of 1 to 6
     - passed on release 1.3 (3), and failed on release 1.2 (0)
       (``runs/eco2-function``)
   * - E2-3
     - The flush relies on the sensor ignoring a start while it converts
       and ending every conversion with one ``done``, which its sheet does
       not state.
     - Specification, section 5.1, which states the behaviour; the
       project's sensor model
     - open: only the model has been run; chip integration must confirm
       the behaviour for the sensor
   * - E2-4
     - The first readout after ``rst_n`` waits for the flush and takes up
       to one more conversion time.
     - Interface document, section 4; the ``sensor`` and ``alert`` runs,
       which allow the first readout after each ``rst_n`` one more
       conversion time and hold every other readout to the old bound
     - passed (``runs/eco2-function``)
   * - E2-5
     - Each ``rst_n`` makes one conversion that no readout counts, and a
       request during the flush must neither start the sensor nor be lost.
     - ``sensor`` run: exactly one sensor start after a short ``rst_n``
       with the sensor idle; the second request of E2-1 taken during the
       flush
     - passed (``runs/eco2-function``)
   * - E2-6
     - The flush flop joins scan chain 15 and turns its polarity over.
     - Scan shift runs on the edited and final databases, with chain 15
       held at 25 flops, and a length check that must fail one flop short
     - passed on both databases, chain 15 traced at 25 flops and inverted,
       and the length check failed one flop short; the integration notes
       give the new polarity (``runs/eco2-route``)
   * - E2-7
     - ECO 2's route leaves 13 segment pairs of new wires inside the clock
       tree's double spacing, beside the ``sensor_clk`` and ``aclk`` roots,
       on top of ECO 1's 64, and sign-off times no crosstalk.
     - ``make eco2-coupling-bound``: the coupling between the clock nets
       and both ECOs' nets scaled by 0 and 2 and timed in mode ``func`` at
       SS, TT and FF
     - passed: no endpoint fails in any copy, the worst being the hold into
       ``u_registers.commit`` at FF at +1.858 ps with the clock side
       slowed; timing windows and noise were not analysed
       (``runs/eco2-coupling-bound``)
