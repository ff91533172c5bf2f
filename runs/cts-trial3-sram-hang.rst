..
   ==========================================================================
   cts-trial3-sram-hang.rst
   SRAM clock pins hung on the nearest register leaf
   ==========================================================================

=================================================
SRAM clock pins hung on the nearest register leaf
=================================================

``make global-route`` from the placement of commit ``09d6694`` (chains
stitched by clock gate), ``NUM_CORES=8``, with a clock tree stage that took
the 19 SRAM clock pins off ``clk`` before the tree was built and joined each
afterwards to the nearest tree buffer that drives ungated ``clk`` registers.
The run was stopped after the clock tree stage.

Result
======

Only 40 of the tree's 605 leaf buffers drive ungated ``clk`` registers, and
none of them lies near the west and east SRAM tiers, whose neighbouring
registers all sit behind the bank select and CTU buffer clock gates. Four
leaves took all 19 SRAMs, at 8 to 234 um from their pins:

.. code-block:: text

   ref_field[0].ref_bank[1].u_sram.u_macro clock on clknet_leaf_39_clk_regs, 233.6 um from its pin
   ref_field[0].ref_bank[2].u_sram.u_macro clock on clknet_leaf_18_clk_regs, 10.0 um from its pin
   ctu_buffer[1].u_sram.u_macro clock on clknet_leaf_39_clk_regs, 153.5 um from its pin

The SRAM clocks then arrived hundreds of ps after the registers'. Repair
after the tree:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair
     - After repair
   * - Worst setup (SRAM read into ``u_bank_select.field_words_q``)
     - -613.5 ps, 603 endpoints
     - -432.3 ps, 384 endpoints
   * - Worst hold (register into SRAM ``wd_in``)
     - -745.3 ps, 3,559 endpoints
     - -598.5 ps

Decision
========

The change was taken out. In the tree of ``runs/cts-trial2-5d4473c`` the
tree builder's own macro tree clocked the SRAMs at 585 to 700 ps, inside
the ungated registers' 613 to 682 ps, so the macro tree stays until a leaf
can be built next to each SRAM tier (a buffer of the register tree's own
depth at each tier). The item stays open.
