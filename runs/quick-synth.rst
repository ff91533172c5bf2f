..
   ==========================================================================
   quick-synth.rst
   First cell count of the full RTL
   ==========================================================================

=========================
First cell count
=========================

A first count of the full RTL at ``LANES`` = 16 was taken with a plain Yosys
script outside the flow: read_slang of the design.json files, ``synth
-flatten``, dfflibmap and ``abc -D 941`` on the LVT libraries at the slow
corner. It has no clock gate inference, no scan swap and no ORFS settings,
so it is only a size estimate. Yosys's statistics read:

.. code-block:: text

   60780 8.09E+03 cells
   10264 3.74E+03   DFFHQx4_ASAP7_75t_L
       6    2.274   DFFASRHQNx1_ASAP7_75t_L
      23    6.036   ICGx1_ASAP7_75t_L
   Chip area for module '\ashcroft_mdu': 8089.275600

The count includes the 19 SRAMs and the sensor. About 60,760 logic cells
stand against the planned 50,000 (22% over), and 8,089 um2 against the
planned 6,500 um2. The flops map to DFFHQx4 here, which the flow bars
because it has no scan twin, so the flow's area will differ. Setting
``LANES`` within 8 to 24 to come nearest 50,000 waits for the flow's own
count.
