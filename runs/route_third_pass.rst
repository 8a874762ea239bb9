Detailed route of the balanced tree (stopped)
=============================================

This route is the first of the flow with the joint gap between stacked
macros, the scan chains ordered by clock group with lockup latches, and
the balanced clock tree (``clock_tree_balance.rst``). The build started
from an empty ``build/`` at ``bd72bb6`` on a new machine, with
``THREADS=8``, and the stages before the route use scripts that are
unchanged since then. Every stage up to the global route repeated the
figures of the earlier run of the same scripts exactly: 647 lockup
latches, 916 clock delay buffers, 1,165 hold buffer insertions at the
tree (3,594 cells, ``clock_gate_split.rst``), and at
the global route 118,686 instances, +4.8 ps of setup at SS, +2.4 ps of
hold at FF and no overflow.

Router passes
-------------

The router took twice as long per pass as on the second route, with about
the same number of markers. Its CPU time over elapsed time stays near 7.8,
so the eight threads were busy, and pin access, which depends only on the
cells and not on the routing, took 17 min 01 s against 8 min 44. This
machine routes at about half the speed of the one that made the second
route, so a full route here takes about five hours.

==== ============== ========== ========================
pass elapsed        violations second route
==== ============== ========== ========================
pin  17 min 01      (access)   8 min 44
0    1 h 09 min 16  36,349     37 min 11, 35,267
1    1 h 40 min 40  5,682      47 min 55, 5,485
2    not finished   not known  43 min 03, 4,092
==== ============== ========== ========================

Peak memory was 38.6 GB in pass 1.

Why it stopped
--------------

A session's runs end when it stops, and the route would not have finished
before the end of this one, so it was stopped during pass 2 and no routed
database was written. The markers after passes 0 and 1 are within 3.6% of
the second route's, so nothing in the new tree or the joint gap makes the
block harder to route.

Not done
--------

* No routed database of the current flow exists yet. The ECO stage, the
  final stage, the views and the sign-off run were not run on it.
* The router's marker classes were not read after pass 1.
* The route should start at once in a session, since the stages before it
  keep their results by content and take no time when they are unchanged.
