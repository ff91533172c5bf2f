..
   ==========================================================================
   eco-trial-first.rst
   First timing ECO on the routed database
   ==========================================================================

=======================================
First timing ECO on the routed database
=======================================

``make eco`` on the routed database of the first full pass (chains by clock
gate, commit ``e53a8c8`` with the route stages of this session),
``NUM_CORES=8``. The stage extracts the routed wires with the kit's rules,
reads the flow's constraints again, and times both corners in one session.

What it saw
===========

.. code-block:: text

   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 878 endpoints with hold violations.
           0 |  0 |  0 |  0 | +0.0% | -153.320 | -16622.428 | u_ctu_buffer.in_valid$_SDFF_PP0_/D

The worst path starts at the input ``cur_valid``. Its input delay counts
from the port budgets' reference register, a lane register whose clock
arrival was given as 330 ps, while the capturing register's arrival was
515 ps at the slow corner. At the clock tree stage, with placement wires,
both groups of registers lay between 575 and 715 ps. The reference
register's latency appears to have been taken from the fast corner, which
the two-corner session mixes into the slow one (the sign-off command's own
notes describe the same effect for generated clocks). A one-corner timing
session (the sign-off run) does not share it.

What the repair did
===================

The hold repair took the total from -16,622 ps to -372 ps with 461 new or
resized cells and stopped at -54 ps on ``status_waiting``. The incremental
global route rerouted 596 nets with 21 overflows, and the incremental
detailed route ended its first pass with 2,077,700 violations. The run was
stopped there and no database was written.

Decision
========

The ECO stage now times the routed database and passes it on unchanged
(``ECO_REPAIR = 0``). Its repair waits for two changes: timing one corner
at a time, as the sign-off run does, and an incremental detailed route that
keeps the router's layer and access settings. The first sign-off run gives
the misses that such an ECO must fix.
