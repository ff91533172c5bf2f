..
   ==========================================================================
   cts-trial-44ca193.rst
   First clock tree and global route of the placed design
   ==========================================================================

=====================================
First clock tree and global route
=====================================

``make global-route NUM_CORES=8`` at commit ``44ca193``, from the placed
database of ``place-811eebb``: the flow's stock clock tree (one tree per
clock, SRAMs and clock gates on their own macro branch), the flow SDC read
again with the tree built, setup and hold repair, then global routing. It
is a trial: it shows what the next pass has to change, and detailed
routing was not started.

Clock tree
==========

Latency at the registers, slow corner, with the tree built:

.. code-block:: text

   clk         334.8 to 827.9 ps, 493.1 ps skew (15 balancing buffers in
               series at the root of the register branch)
   aclk        about 84 ps at the registers
   sensor_clk  151.0 to 304.0 ps

The tree builder balanced the register branch of ``clk`` against the macro
branch (19 SRAMs and the clock gates), which put a chain of 15 BUFx24
delay buffers at the root of the register branch, while ``aclk``, whose
registers have no macro branch, arrived about 250 to 350 ps earlier.

Repair
======

After the tree the setup repair left a worst setup slack of -2.0 ps. Hold
repair found 4,863 failing endpoints, inserted about 9,100 buffers (2.2%
of the area) and stopped with one endpoint failing by 213 ps
(``u_registers.interval[12]`` in ``aclk`` to
``u_sensor_interface.interval_due`` in ``clk``): the ``aclk`` launch comes
84 ps after the edge, the ``clk`` capture 427 ps after it, and no number of
buffers on a path of a few gates closes that. It is the difference between
the two trees, not the path.

Global route
============

.. code-block:: text

   Layer   Resource   Demand    Usage    Overflow
   M2       980,500   221,952   22.64%   0
   M3     1,245,662   326,231   26.19%   0
   M4       971,608   175,873   18.10%   0
   M5     1,186,088   181,332   15.29%   0
   M6       981,302   193,408   19.71%   0
   M7       986,088    52,000    5.27%   0
   Total  6,351,248 1,150,796   18.12%   0
   Total wirelength: 767,914 um

No layer overflows anywhere, the sensor's band included.

Two scratch trees
=================

The tree alone was then built twice more in scratch sessions from the
placed database (no repair, not saved), to see where the skew comes from:

.. code-block:: text

   stock tree                       clk 277.6 to 640.6 ps (363 ps skew);
                                    before repair, worst setup -117.0 ps,
                                    worst hold -423.4 ps (aclk to clk)
   SRAM clock pins taken off before
   the tree, each joined after it   clk 262.1 to 1,292.2 ps (1,030 ps skew),
   to the nearest leaf buffer of    the SRAMs latest; worst hold -775.5 ps
   its own branch                   at an SRAM data input

Joining each SRAM to the nearest existing leaf loads that leaf with the
SRAM's clock pin and a long wire to the macro's edge, so the SRAMs came
last. Hanging them on the register branch needs buffers of their own, sized
and placed at the pins, and balanced with the registers.

In both, ``aclk`` reached its registers at 80 to 180 ps.

Three more scratch trees, each from the same placed database:

.. code-block:: text

   -balance_levels                  clk 277.6 to 640.6 ps (363 ps skew),
                                    the same tree as the stock one
   -no_insertion_delay              clk 178.7 to 684.0 ps (505 ps skew)
   all 73 clock gates ICGx1 -> x4   clk 251.3 to 590.6 ps (339 ps skew)
   all 73 clock gates ICGx1 -> x8DC clk 258.3 to 606.9 ps (349 ps skew)

The latest sinks sit behind clock gates (``u_ctu_buffer``,
``u_bank_select``, the lanes' gates), the earliest on free branches: the
tree builder balances the gated branches against the free ones only
coarsely, and neither its options nor stronger gates change that much.

What the next pass changes
==========================

* Hang the SRAMs' clock pins on the register branch after the tree is
  built, as the plan says, so that no macro branch forces the balancing
  chain.
* Balance ``aclk`` to ``clk`` at their roots: both enter synchronous, and
  every path between them needs their insertion delays within the 10 ps
  that the ports allow plus margin.
* Build the gated branches under control: a trunk of the project's own to
  the clock gates and the free leaf clusters, with the tree builder run on
  the leaf nets only, so that gated and free registers get the same depth.
* Then judge hold again before any detailed routing.
