..
   ==========================================================================
   cts-trial5-branch-balance.rst
   SRAMs on the register tree and clock branches balanced
   ==========================================================================

======================================================
SRAMs on the register tree and clock branches balanced
======================================================

The clock tree stage and global route ran from the placement of commit
``dd715c0`` (``NUM_CORES=4``), against the same placement with the stock
stage. Not routed.

Diagnosis
=========

The tree builder puts every sink that is not a register on its macro
tree, the clock gates with the SRAMs (``CTS-0011 Clock net "clk" for
macros has 44 sinks``), with an average sink wire of 333 um. It then aims
every branch at its slowest estimate and puts 14 BUFx24 (about 360 ps) in
front of the register tree (``CTS-0036 inserted 128 delay buffers``). Its
estimates do not survive legalization: measured after the tree, the clock
gates' branches lie from -39.8 ps (``u_window_loader``) to +28.3 ps
(``u_ctu_buffer``) about clk's mean, and the port registers are mostly in
those two branches. Inside ``u_bank_select`` one level-2 buffer drives 13
leaves over 177 um, which spreads that branch by 50 to 60 ps.

Change
======

* The 19 SRAM clock pins leave ``clk`` before the tree is built.
* After the tree, each clock gate's branch nearest the root is measured
  against clk's mean register latency. A branch more than 16 ps early gets
  a BUFx24 at its clock input, one more than 16 ps late skips one of the
  tree builder's delay buffers, and no branch moves back.
* The SRAMs are grouped into five tiers. Each tier is fed from a tap on the
  register tree, through a tier buffer, with one buffer at each SRAM pin,
  and the tap moves along the root delay line until the tier lands 25 ps
  before the register mean (528 to 536 ps and 512 ps against 550 ps).

A first form with one buffer per tier gave the far SRAM pin 342 ps of
slew and -155 ps of hold, and a form that kept the macro tree and only
balanced the branches (5,036 hold buffers) was also run.

Figures
=======

The following table gives the clock tree stage (both corners, placement
parasitics) and global route (40 ps setup and 2 ps hold margin).

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock stage
     - This change
   * - Hold before repair (tree)
     - -87.9 ps, 2,909 endpoints, -37,510 ps in all
     - -82.7 ps, 2,430 endpoints, -22,678 ps in all
   * - Setup / hold after repair (tree)
     - +0.11 / -6.10 ps
     - +1.13 / -8.40 ps
   * - Hold buffers (tree)
     - 5,354
     - 4,420 in the database (the RSZ-0032 line reports 2,263)
   * - ``clk`` registers (tree)
     - 477 to 579 ps
     - 489 to 547 ps
   * - Setup / hold after repair (global route)
     - +40.1 / +2.06 ps
     - +39.9 / +2.11 ps
   * - Port registers from the mean (global route)
     - 49.7 ps, 129 of 404 over
     - 17.7 ps, none over
   * - Overflow, wire length (global route)
     - 0, 773,248 um
     - 0, 770,504 um

Open
====

Hold at the SRAM inputs after the tree's repair is 2.3 ps worse than with
the stock stage (-8.4 ps at ``ref_bank[1]`` ``wd_in[117]``) and closes at
global route. The north row's SRAM pin buffers found no row space beside
their pins and were placed up to 83 um away. ``u_bank_select`` keeps 50 to
75 ps of spread inside its branch. None of this has been routed or timed
by the sign-off run yet.

The hold buffer count of this stage was first taken from its log, which
reports 2,263. Its database holds 4,420 (``hold14668`` to ``hold19089``),
counted in ``runs/cts-trial8-chain-copies``; the stock stage's log and
database agree.
