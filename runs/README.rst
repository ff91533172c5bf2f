..
   ==========================================================================
   README.rst
   Table of implementation and bench runs
   ==========================================================================

====
Runs
====

Each run that decided something has a record in this folder. The table
below lists them. A dash means that the run did not reach that stage.

========================= ============ ===== ===== ===== ======== ===== =====
Run                       Stage        WNS   TNS   Hold  Overflow DRC   Area
========================= ============ ===== ===== ===== ======== ===== =====
``rtl-bench-first``       RTL bench    -     -     -     -        -     -
``rtl-bench-9d72937``     RTL bench    -     -     -     -        -     -
``quick-synth``           synthesis    -     -     -     -        -     8,089
========================= ============ ===== ===== ===== ======== ===== =====

The quick synthesis is a plain Yosys count outside the flow (area in um2,
standard cells only). No flow synthesis, placement or routing run of the
real RTL has been recorded yet.
