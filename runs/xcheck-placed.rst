..
   ==========================================================================
   xcheck-placed.rst
   Four-state reset run of the placed netlist
   ==========================================================================

===========================
Four-state reset run
===========================

``make xcheck`` (``tests/xcheck/run_reset_x.py``) on the placed database of
``place-811eebb``: the netlist without tap cells, the kit's cell models in
Icarus Verilog (every flop starts unknown), SRAMs that read unknown and a
sensor that never converts. ``rst_n`` and ``aresetn`` are low for 40
``clk`` cycles, ``clk`` runs at 10 ns, ``aclk`` on every other ``clk``
edge, ``sensor_clk`` at 23 ns, and all inputs are idle.

.. code-block:: text

   reset:   XCHECK PASS: control outputs known from cycle 10 of the reset to cycle 600
   noreset: cycle 10: control outputs xxxxx00x0x (ref, cur, col ready, res_valid, alert, aw, w, b, ar, r)
            XCHECK FAIL: control outputs unknown in 591 cycles from cycle 10
   run without reset: failed, as it should

The control outputs are the three stream ready outputs, ``res_valid``,
``thermal_alert`` and the AXI4-Lite ready and valid outputs. Data outputs
(``res_data``, ``s_axi_rdata``, responses) and ``scan_out`` are not judged.
The run takes about half a minute, at commit ``437edc6``.
