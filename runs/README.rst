..
   ==========================================================================
   README.rst
   Table of implementation and bench runs
   ==========================================================================

====
Runs
====

Each run that decided something has a record in this folder, failed ones
too. The table below lists them. Slacks are in ps at the slow corner for
setup and the worst corner for hold, with placement parasitics and ideal
clocks; overflow is global placement's final overflow; area is the placed
design area in um2 (cells, macros and sensor). A dash means that the run did
not reach that stage or measure that figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - ``rtl-bench-first``
     - RTL bench
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``rtl-bench-9d72937``
     - RTL bench
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``quick-synth``
     - synthesis outside the flow
     - -
     - -
     - -
     - -
     - -
     - 8,089 (cells only)
   * - ``synth-lanes``
     - flow synthesis at 8, 12, 16 lanes
     - -
     - -
     - -
     - -
     - -
     - 32,090 at 8 lanes (synthesized)
   * - ``place-a5e248a``
     - detailed placement
     - -61.6
     - -224.2
     - -
     - 0.20
     - -
     - -
   * - ``place-811eebb``
     - detailed placement
     - +20.0
     - 0
     - -8.9
     - 0.20
     - -
     - 33,381
   * - ``cts-trial-44ca193``
     - clock tree, global route (stopped in the repair after it)
     - -2.0
     - -2.0
     - -213
     - 0 (global route)
     - -
     - -
   * - ``cts-trial2-5d4473c``
     - clock tree with ``aclk`` balanced, global route
     - +0.08
     - 0
     - -7.8
     - 0 (global route)
     - -
     - -
   * - ``scan-shift-93eaad6``
     - scan shift simulation of the placed netlist
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``xcheck-placed``
     - four-state reset run of the placed netlist
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``bench-8f23462``
     - RTL bench, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``grt-setup-margin``
     - global route, 40 ps setup margin
     - +31.1
     - 0
     - -1.13
     - 0
     - -
     - -
   * - ``place-port-registers``
     - global route, port registers by their pins
     - +37.3
     - 0
     - +2.02
     - 0
     - -
     - -
   * - ``signoff-clean-b13b945``
     - whole sign-off run from a clean checkout
     - -28.7
     - -229.7
     - -14.4
     - 0
     - 0
     - 34,428
   * - ``signoff-clean-4ec4efd``
     - whole sign-off run from a clean checkout, inset floorplan
     - +1.6 (sign-off, SS)
     - 0
     - -10.2 (FF), +2.1 (SS)
     - 0 (global route)
     - 0 (router), 0 (sign-off drc)
     - 34,206 (cells and macros, no fill)
   * - ``signoff-clean-370413c``
     - whole sign-off run from a clean checkout, clock sink and slew fixes
     - +14.4 (sign-off, SS)
     - 0
     - -18.0 (FF), -0.9 (TT), +0.3 (SS)
     - 0 (global route)
     - 0 (router), 0 (sign-off drc)
     - 34,383 (cells and macros, no fill)
   * - ``signoff-cfb6fe8``
     - sign-off run with calibrated global-route parasitics, stages to the
       tree reused from ``5bf4dc1``; views committed
     - +30.4 (sign-off, SS)
     - 0
     - -9.6 (FF, 5 endpoints), +5.1 (TT), +12.5 (SS)
     - 0 (global route)
     - 0 (router), 0 (sign-off drc)
     - 34,386 (cells and macros, no fill)
   * - ``signoff-clean-b15e81d``
     - whole sign-off run from a clean checkout, sorted synthesis and the
       ECO's threshold-voltage swaps; views committed
     - +7.8 (sign-off, SS)
     - 0
     - +2.0 (FF), +12.6 (TT), +18.5 (SS)
     - 0 (global route)
     - 0 (router), 0 (sign-off drc)
     - 34,350 (cells and macros, no fill)
   * - ``signoff-clean-dbe4a4a``
     - second whole sign-off run from a clean checkout in another folder;
       ``rebuilt`` passes on the committed views
     - +7.8 (sign-off, SS)
     - 0
     - +2.0 (FF), +12.6 (TT), +18.5 (SS)
     - 0 (global route)
     - 0 (router), 0 (sign-off drc)
     - 34,350 (cells and macros, no fill)
   * - ``release-1.0``
     - release 1.0 (``109040a``): whole sign-off run from a clean
       checkout and ``signoff run --release`` on it
     - +11.7 (sign-off, SS)
     - 0
     - -10.8 (FF, 5 endpoints), +4.9 (TT), +19.6 (SS)
     - 0 (global route)
     - 0 (router), 0 (sign-off drc)
     - 34,431 (cells and macros, no fill)
   * - ``eco-window-repeater``
     - ECO port window swaps and a slew repeater on the routed database of
       the clean-checkout build; views committed
     - +7.7 (sign-off, SS)
     - 0
     - +2.6 (FF), +12.4 (TT), +18.6 (SS)
     - 0 (global route)
     - 0 (router), 0 (sign-off drc)
     - 34,350 (cells and macros, no fill)
   * - ``signoff-clean-731be66``
     - closing whole sign-off run from a clean checkout: SIGNOFF PASS,
       every project check passed, same build as ``eco-window-repeater``
     - +7.7 (sign-off, SS)
     - 0
     - +2.6 (FF), +12.4 (TT), +18.6 (SS)
     - 0 (global route)
     - 0 (router), 0 (sign-off drc)
     - 34,350 (cells and macros, no fill)
   * - ``release-1.1``
     - clean-checkout ``make signoff`` of ``6797dda`` and ``signoff run
       --release``: SIGNOFF PASS in both, every project check passed, the
       signed-off build bit for bit
     - +7.7 (sign-off, SS)
     - 0
     - +2.6 (FF), +12.4 (TT), +18.6 (SS)
     - 0 (global route)
     - 0 (router), 0 (sign-off drc)
     - 34,350 (cells and macros, no fill)
   * - ``views-order``
     - views of the signed-off build written three times, with the
       models' timing groups put in a fixed order: equal every time
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``eco1-function``
     - ECO 1 bench, coverage and mutants on the patched sources: pass,
       mutants 28 of 30 and 19 of 20, the new logic's mutant caught
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``eco-vt-swap``
     - threshold-voltage swaps in the ECO: sign-off run on the routed
       database of ``cfb6fe8``, ECO sessions on that of release 1.0
     - +30.4 (sign-off, SS); +11.7 (release build, ECO timing)
     - 0
     - +0.3 (FF), +13.5 (TT), +20.4 (SS); +0.8 (FF, release build, ECO
       timing)
     - -
     - 0 (sign-off drc, ``cfb6fe8``)
     - 34,385 (cells and macros, no fill)
   * - ``synth-repeat``
     - synthesis alone, repeated in two checkout folders
     - -
     - -
     - -
     - -
     - -
     - 48,931 cells (synthesized)
   * - ``signoff-clean-5bf4dc1``
     - whole sign-off run from a clean checkout, global-route hold margins,
       bump map, placement on 4 threads
     - +13.7 (sign-off, SS)
     - 0
     - -6.6 (FF, 5 endpoints), +3.5 (TT), +10.8 (SS)
     - 0 (global route)
     - 0 (router), 0 (sign-off drc)
     - 34,374 (cells and macros, no fill)
   * - ``grt-calibrated-rc``
     - global route with wire capacitance calibrated to the extraction,
       measured on three routed runs and replayed from the tree of
       ``5bf4dc1``
     - +40.8 (SS, flow constraints, calibrated)
     - 0
     - -0.96 (FF, calibrated, 4 endpoints under 10 ps)
     - 0 (global route)
     - -
     - -
   * - ``signoff-clean-ec3e627``
     - whole sign-off run from a clean checkout, synthesis fix
     - +18.4 (sign-off, SS)
     - 0
     - -5.7 (FF), +3.7 (SS)
     - 0 (global route)
     - 0 (router), 0 (sign-off drc)
     - 34,267 (cells and macros, no fill)
   * - ``cts-trial5-branch-balance``
     - global route, SRAMs on the register tree
     - +39.9
     - 0
     - +2.11
     - 0
     - -
     - -
   * - ``bench-survivors``
     - RTL bench, coverage, mutants (28 of 30, control 19 of 20)
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``bench-survivors-formal``
     - equivalence proofs of the surviving mutants (3 of 3 proved, all with ``scan_en`` free)
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``bench-gate-shift``
     - RTL bench with a clock gate check in shift, mutants (29 of 30,
       control 19 of 20); withdrawn, since the sign-off design check
       rejects a bench bound inside the design
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``cts-trial3-sram-hang``
     - clock tree with the SRAMs on register leaves (stopped)
     - -432.3
     - -
     - -598.5
     - -
     - -
     - -
   * - ``cts-trial4-sram-tiers`` (4a)
     - clock tree and global route with a buffer per SRAM tier (stopped)
     - +0.5 (global route)
     - -
     - +2.1 (global route); -117.8 at the SRAMs before repair
     - -
     - -
     - -
   * - ``cts-trial4-sram-tiers`` (4b)
     - clock tree with the tier buffers moved up the tree
     - +1.0
     - 0.0
     - -11.9; -104.5 at the SRAMs before repair
     - -
     - -
     - -
   * - ``eco-trial-first``
     - ECO repair on the routed database (stopped in its detailed route)
     - -
     - -
     - -153.3 (two-corner session)
     - 21 (incremental global route)
     - 2,077,700 (router, first pass)
     - -
   * - ``signoff-first-pass``
     - GDS and whole sign-off run, first pass
     - -19.4 (sign-off, SS)
     - -136.9
     - -17.7 (SS), -10.9 (FF)
     - 0 (global route)
     - 0 (router), 0 (sign-off drc); 3 shorts
     - 34,198 (cells and macros, no fill)
   * - ``signoff-first-pass`` (second pass)
     - GDS and whole sign-off run, grid fixed
     - -42.4 (sign-off, SS)
     - -384.0
     - -16.9 (SS), -10.2 (FF)
     - 0 (global route)
     - 1 (router), 0 (sign-off drc); 3 shorts
     - 34,199 (cells and macros, no fill)
   * - ``cts-trial6-gate-retap``
     - clock tree without delay buffers, clock gates moved up the tree (tree stage only)
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``rtl-check-diagnosis``
     - sign-off rtl check on the synthesized, floorplan, placed and final
       databases of ``b13b945``, and on synthesis without ROM inference
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``cts-trial7-gate-clones``
     - global route, clock gates copied per register cluster
     - +40.0
     - 0
     - +2.15
     - 0 (global route)
     - -
     - 8,582 (cells)
   * - ``cts-trial8-chain-copies``
     - global route, clock gate copies cut along the scan chains
     - +39.7
     - 0
     - +1.43
     - 0 (global route)
     - -
     - -
   * - ``ir-bump-lattice``
     - static IR drop on the routed database of ``signoff-clean-b13b945`` with the grid rebuilt; floorplan and placement of the inset core
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``eco-repair-trial``
     - ECO repair on the routed database of ``b13b945`` (full-design route not ended)
     - +10.9 (SS, before routing)
     - -
     - +2.0 (FF, before routing)
     - -
     - 1,034 (router, 30% of its first pass; 756,867 with extraction in the session)
     - -
   * - ``place-repeat-8-threads``
     - placement of two clean checkouts at 8 threads compared
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``views-ec3e627``
     - hand-off views of the database of ``signoff-clean-ec3e627``, committed
     - +18.4 (read back)
     - -
     - -5.7 (read back)
     - -
     - -
     - -
   * - ``views-first``
     - hand-off views of the database of ``signoff-clean-b13b945``
     - -28.7 (read back)
     - -
     - -14.4 (read back)
     - -
     - -
     - -
   * - ``grt-slew-clock-sink``
     - global route, clock tree and global route rerun on the placement of ``ec3e627``
     - +40.4 (global route, both corners)
     - 0
     - +2.39 (global route)
     - -
     - -
     - -
   * - ``ir-sensor-bumps``
     - static IR drop on the routed database of ``ec3e627`` with the grid
       rebuilt, lattice sites moved aside for the sensor bumps and the
       sensor grid's edges drawn in
     - -
     - -
     - -
     - -
     - 13 (sign-off routing check of the rebuilt grid, all at the new via
       stacks under the old wiring)
     - -
   * - ``hold-fast-corner``
     - global route with 10 ps hold margins, from the placement of the
       clean-checkout run of ``ec3e627``, and that run's routed database
       timed at FF
     - +40.27 (SS, sign-off constraints, global route)
     - 0
     - +9.42 (FF, global route); -5.72 (FF, routed, before the change)
     - 0 (global route)
     - -
     - -
   * - ``eco1-netlist-edit``
     - ECO 1 netlist edit on release 1.1's routed database, new cells
       placed, 11 hold buffers, routed globally, not detail-routed
     - +7.7 (SS, release 1.1's SPEF with the touched nets estimated)
     - 0
     - +2.6 (FF) after the hold repair, -52.4 (FF, 1 endpoint) before it
     - 0 (incremental global route)
     - -
     - -
   * - ``eco-route-probe``
     - probe of the ECO route's first four passes on release 1.1's build:
       527, 499, 499, 2 markers as before; 429 of the first pass between
       kept wires and the rails, 28 on the ECO's nets; 292 kept nets
       rerouted
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``eco1-spacing-probe``
     - study: the 49 ECO nets beside kept clock wires routed again with
       the clock tree's double spacing; 22 pairs left, 451 other nets
       rerouted, six clock roots among them; not taken
     - -
     - -
     - -
     - -
     - 0
     - -
   * - ``eco1-coupling-bound``
     - study: coupling between clock nets and ECO 1's nets scaled by 0 and
       2 (static Miller bound) and timed at each corner; no endpoint
       fails, hold into ``u_registers.commit`` falls to +1.846 at FF
     - +7.688 (SS, unchanged by the bound)
     - 0
     - +1.846 (FF, clock side slowed); +2.585 with the sign-off extraction
     - -
     - -
     - -
   * - ``eco1-route``
     - ECO 1 detail-routed in 21 min at 30 GB with the clock tree's rule
       lifted from kept nets (43 kept nets rerouted), setup repaired by 18
       flavor swaps of new cells, final stage, views; sign-off of the ECO
       configuration SIGNOFF PASS in the ECO's working folder
     - +7.688 (SS, sign-off); -83.9 before the swaps
     - 0
     - +2.585 (FF, sign-off)
     - 0
     - 0
     - 8,161.9 um2 of cells
   * - ``eco2-function``
     - ECO 2's patched sources: bench, coverage and mutants; the two new
       checks fail on release 1.2's RTL and pass on release 1.3's
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``eco2-route``
     - ECO 2 on release 1.2's routed database, rebuilt from an empty build
       folder: edit (48 added, 30 removed), detailed route in 17 min at
       28.8 GB (4 kept nets rerouted), no swaps, final stage, views;
       SIGNOFF PASS of the ECO 2 configuration
     - +7.669 (SS, sign-off)
     - 0
     - +2.584 (FF, sign-off)
     - 0
     - 0
     - 8,163.6 um2 of cells
   * - ``eco2-clock-slew``
     - study: release 1.3 timed with 64 pairs of transitions at the
       ``clk`` and ``aclk`` ports in place of the delivered driving cell;
       window of ``aclk``'s arrival against ``clk``'s for each pair
     - +7.757 (SS, 5 ps at both ports)
     - -
     - +2.050 (FF, 5 ps at both ports)
     - -
     - -
     - -
   * - ``eco2-coupling-bound``
     - study: coupling between clock nets and both ECOs' nets on release
       1.3 scaled by 0 and 2 and timed at each corner; no endpoint fails,
       hold into ``u_registers.commit`` falls to +1.858 at FF
     - +7.669 (SS, unchanged by the bound)
     - 0
     - +1.858 (FF, clock side slowed); +2.584 with the sign-off extraction
     - -
     - -
     - -
   * - ``eco2-shift-trace``
     - study: the shift-mode SS setup path of releases 1.2 and 1.3
       compared stage by stage; ECO 2's loads on ``rst_n``'s buffer and on
       ``sensor_released``'s net cost 15.2 ps; no repair needed
     - +227.158 (SS, shift; +242.331 in release 1.2)
     - 0
     - -
     - -
     - -
     - -
   * - ``release-1.3``
     - clean-checkout ``make signoff`` of ``1c8582c`` (base, ECO 1, ECO 2)
       and ``signoff run --release``: SIGNOFF PASS in both, every project
       check passed, every database equal to the working build's
     - +7.669 (sign-off, SS)
     - 0
     - +2.584 (FF), +12.088 (TT), +19.479 (SS)
     - -
     - 0 (router), 0 (sign-off drc)
     - 8,163.6 um2 of cells

Releases are listed by commit in ``releases.rst``.

Layout pictures: ``place-811eebb.png`` and ``place-811eebb-congestion.png``
(placement), ``route-first-pass.png`` (signal routing of the second routed
pass), ``route-first-pass-clocks.png`` (its clock trees) and
``route-first-pass-congestion.png`` (its routing congestion), the last three
from the flow's final report, scaled down. The clock tree trials' slacks
are with the tree built and placement parasitics, and their overflow is
the global router's. The slacks of ``signoff-first-pass`` are the sign-off
run's, on extracted wires, one corner at a time; its area is the cells
and macros of the final database without fill. ``runs/signoff.csv`` holds
the second run's main figures, as signoff recorded them.
