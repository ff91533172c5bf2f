..
   ==========================================================================
   releases.rst
   Releases of the block, by commit
   ==========================================================================

========
Releases
========

A release is one commit on ``main`` that holds the flow, the constraints
and the committed views of one build. Releases are named by their commit,
since the repository carries no tags. Commits after a release that change
only documents, run records and studies outside ``make signoff`` leave its
build unchanged.

The following table lists every release with its state and its run record.

.. list-table::
   :header-rows: 1
   :widths: 10 12 30 48

   * - Release
     - Commit
     - Record
     - State
   * - 1.0
     - ``109040a``
     - ``runs/release-1.0``
     - Superseded by 1.1 and not for integration. Routed to GDS but not
       signed off: hold at FF, the port window, slew at SS and ``rebuilt``
       missed.
   * - 1.1
     - ``6797dda``
     - ``runs/release-1.1``
     - Signed off, superseded by 1.2. The flow of ``731be66`` with the
       timing groups of the Liberty models in a fixed order. A clean
       checkout gave SIGNOFF PASS in ``make signoff`` (30 checks, ``lock``
       and ``record`` among them) and in ``signoff run --release``.
   * - 1.2
     - ``fe21dd5``
     - ``runs/release-1.2``
     - Signed off, superseded by 1.3, with the views in ``views_eco1/``.
       ECO 1 (the alert's clear level) on release 1.1's routed database.
       A clean checkout gave SIGNOFF PASS in ``make signoff`` for release
       1.1's build with the base configuration (30 checks) and for the ECO
       build with ``signoff/ashcroft_mdu_eco1.toml`` (31 checks), and in
       ``signoff run --release`` for both.
   * - 1.3
     - ``1c8582c``
     - ``runs/release-1.3``, ``runs/eco2-route``
     - Signed off, for integration, with the views in ``views_eco2/``.
       ECO 2 (the sensor interface's flush after ``rst_n`` and the merge
       loops into row starts) on release 1.2's routed database. A clean
       checkout gave SIGNOFF PASS in ``make signoff`` with
       ``signoff/ashcroft_mdu_eco2.toml`` (31 checks, ``lock``,
       ``frozen`` and ``record`` among them) and in ``signoff run
       --release``, every project check passed, and every database
       equalled that of the working build of ``runs/eco2-route``.
