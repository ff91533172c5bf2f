..
   ==========================================================================
   scan-shift-93eaad6.rst
   Scan shift simulation through every chain of the placed netlist
   ==========================================================================

=========================
Scan shift simulation
=========================

``make scan-sim`` at commit ``93eaad6``, on the placed database of
``place-811eebb`` (``tests/scan/run_scan_shift.py``): the netlist is written
from the database without tap cells, each chain's flop count is traced
from ``scan_in[k]`` to ``scan_out[k]``, and Icarus Verilog shifts 1,400
cycles of a pseudo-random stream into all 16 chains at once, with
``scan_en`` and ``test_mode`` high and every clock port on the shift
clock. The SRAMs and the sensor are port-only stand-ins, since no macro
output reaches a chain in shift.

.. code-block:: text

   chain 0: 544 flops, stream repeated 544 cycles later, not inverted
   chain 1: 545 flops, stream repeated 545 cycles later,     inverted
   ...
   chain 13: 545 flops, stream repeated 545 cycles later,     inverted
   chain 14: 171 flops, stream repeated 171 cycles later,     inverted
   chain 15: 24 flops, stream repeated 24 cycles later, not inverted
   SCAN PASS
   run with chain 3 one flop short: failed on chain 3 alone, as it should

Every output bit after the chain has filled equals the input bit exactly
the traced length earlier, inverted when the length is odd (each SDFHx1
stage inverts), with no unknown value. The simulation is functional: the
kit's models run without their timing, and the flops' outputs carry a 10 ps
delay so that zero-delay clock buffers cannot race the data. Shift timing
at the fast corner, the other half of the review's DR-8 coverage, needs
the clock tree and has not run. The run takes about 7.5 minutes (two
simulations of 3.5 minutes each).
