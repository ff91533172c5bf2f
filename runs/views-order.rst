..
   ==========================================================================
   views-order.rst
   Fixed order of the timing groups in the models
   ==========================================================================

==============================================
Fixed order of the timing groups in the models
==============================================

A clean checkout of ``dcf20c2`` rebuilt the signed-off build figure for
figure and failed only ``rebuilt``, on the fast Liberty model:

.. code-block:: text

   FAIL  rebuilt      10 of 11 items passed, 0 s
           fail views/ashcroft_mdu_fast.lib: 4 entries differ from build/views/ashcroft_mdu_fast.lib:
           ashcroft_mdu/rst_n/timing/related_pin (clk against sensor_clk), ...

The two setup groups of ``rst_n``, against ``clk`` and against
``sensor_clk``, came out in the other order with the same values.
``write_timing_model`` gives a pin's timing groups in the order of its
clocks in a hash table, which two sessions on one database need not share.

1. Fix
======

``flow/lib_order.py`` reads a Liberty file group by group and puts the
timing children of every group in the order of ``related_pin``,
``related_output_pin``, ``timing_type``, ``timing_sense`` and ``when``,
with the group's text as the last key, in the places that the writer gave
them. It stops on a line that it cannot parse. ``make views`` runs it on
both models, and their comment line names it with the model writer. The
order within a pin has no meaning in Liberty, so no timing changes.

``make views-repeat``, a step of ``make signoff``, writes every view twice
more from the same final database into ``build/views_repeat/1`` and
``2``, in separate ``make views`` runs with their own tool sessions, and
compares every file with ``build/views``. It then runs the order check on
both models.

2. Run
======

On a copy of the build of ``runs/signoff-clean-731be66``, ``make views``
and ``make views-repeat`` gave:

.. code-block:: text

   build/views/ashcroft_mdu_slow.lib: 879 timing groups, 3 groups put in order
   build/views/ashcroft_mdu_fast.lib: 879 timing groups, 4 groups put in order
   views_repeat/1/ashcroft_mdu_fast.lib: 879 timing groups, 3 groups put in order
   views_repeat/2/ashcroft_mdu_fast.lib: 879 timing groups, 3 groups put in order
   repeat 1: 19 views compared
   repeat 2: 19 views compared
   VIEWS REPEAT PASS

The first fast model came out with ``rst_n`` the other way round (four
groups moved, against three in the repeats), so the fault showed again
in this run and the ordering removed it. The three groups moved in every
model are the clock pins, whose ``max_clock_tree_path`` group now stands
before ``min_clock_tree_path``. The ordered models equal the committed
models of the signed-off build put through the same script, and the LEF,
the six constraint files and the macro power table equal the committed
ones byte for byte. The views took 7 min, the two repeats side by side
15 min.

3. Bad input
============

``make views-order-bad``, a CI step, swaps the two timing groups of
``rst_n`` in a copy of the committed fast model:

.. code-block:: text

   out of order: build/views_order_bad/ashcroft_mdu_fast.lib:470: pin("rst_n") {
   build/views_order_bad/ashcroft_mdu_fast.lib: 879 timing groups, 1 groups out of order
   order check and compare failed on the swapped copy as they should, and ordering restores it

4. Not checked
==============

* Only the timing groups are ordered. Pins, buses and templates came out
  in one order in every run so far, and ``views-repeat`` would show a
  change there.
* The whole clean-checkout run of the release commit is recorded in
  ``runs/release-1.1``.
