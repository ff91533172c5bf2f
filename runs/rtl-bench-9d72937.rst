..
   ==========================================================================
   rtl-bench-9d72937.rst
   Bench run on the RTL of commit 9d72937
   ==========================================================================

=================================
Bench run on the committed RTL
=================================

The CI script ran on a fresh clone of commit 9d72937, whose RTL fixed the
cost comparison behind the header mismatches of the first bench run. The
function groups gave:

.. code-block:: text

   PASS  design       14 of 14 items passed, 10 s
   OPEN  bench        11 of 16 items passed, 107 s
   FIGURE ctu_cycles 26924
   FIGURE merge_loop_cycles 3

The runs ``stalls`` (seeds 1 and 2), ``partial``, ``pan``, ``temporal`` and
``counters`` pass, so every result beat of those pictures equals the
model's, with random gaps and back-pressure on every stream. The workload
matched every result beat of both pictures and measured 26,924 cycles for
the longest CTU interval (limit 30,000) and a merge loop of 3 cycles
(limit 6), then failed on its final idle check. Five runs still fail:

=============== ===========================================================
Run             First error
=============== ===========================================================
``workload``    Idle ``STATUS`` reads 0x2 (waiting), expected 0
``registers``   ``STATUS`` reads 0x2 after reset, expected the reset value 0
``core_reset``  No stream raises its ready within 2,000 cycles of a
                ``rst_n`` release in mid-picture
``axi_reset``   After ``aresetn`` alone the bench's next picture gives no
                results within 300,000 cycles
``sensor``      Readouts start 829 cycles apart at an interval of 512
=============== ===========================================================

The first two share one cause. The RTL sets ``STATUS``\ [1] whenever the
streams wait for a committed set, including when no source offers a
header. The interface document now defines the bit as a header held for
lack of a committed set, so its reset value of 0 holds and the RTL has to
follow. The other three have not been diagnosed.

Before and after:

=============================== ================ ==================
Figure                          First bench run  Commit 9d72937
=============================== ================ ==================
Bench runs passing              0 of 11          6 of 11
CTU cycles (limit 30,000)       not reached      26,924
Merge loop (limit 6)            not reached      3
=============================== ================ ==================
