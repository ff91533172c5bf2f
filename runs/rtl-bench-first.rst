..
   ==========================================================================
   rtl-bench-first.rst
   First testbench run on the full RTL
   ==========================================================================

==============================
First bench run on the RTL
==============================

The bench ran on the full RTL at ``LANES`` = 16 through
``signoff run signoff/ashcroft_mdu.toml --only lock,design,bench``. Lock and
design passed. All 11 bench runs failed, each at its first error, as the
tool reported:

.. code-block:: text

   run/test=workload: sink: cycle 29968: picture wl_a CTU 0 header:
       expected 80110000908f0000, received 80110000f98f0000
   run/test=stalls,seed=1: picture sm_a CTU 0 header:
       expected 8031000000bf0000, received 80310000fcbf0000
   run/test=core_reset: core_reset (a): no stream ready within 2000 cycles
       of the reset release
   run/test=registers: reset value: 0x020 reads 0x00000002, expected
       0x00000000
   run/test=sensor: sampling interval of 512 cycles: 829 cycles between
       sensor starts, expected 512 within 72

Diagnosis so far. Every picture run reaches its first CTU's header beat, so
the streams, windows, passes and the result path work end to end. The tag,
CTU address, list length and scored mask match the model. The split bits and
the index of the search centre differ, so the candidate costs or their
comparison differ from the specification's section 3.4. The partition beats
behind the header were not compared, since the sink stops at the first
error. The other three failures are independent:

* ``STATUS``\ [1] (waiting) reads 1 after reset, while the interface
  document gives 0 as the reset value. The streams do wait for a committed
  set after reset, so the document's reset value has to be settled first.
* After ``rst_n`` in mid-picture no stream raises its ready within 2,000
  cycles, although a set was committed.
* The sampling interval starts readouts 829 cycles apart at a setting of
  512. The interface document lets the interval restart at each readout
  start, so the extra 317 cycles point at the restart being taken at the
  readout's end.

Nothing was fixed in this run. The failures stand as the bench row of
signoff/pending.
