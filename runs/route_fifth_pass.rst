Detailed route of the split tree, stopped
=========================================

The fifth build (clock gates split by strip, ``clock_gate_split.rst``,
run B) was routed from its global route with ``make route THREADS=8``,
alone on the machine. The stages before the route were up to date, so
the router started at once.

Router passes at 8 threads
--------------------------

==== ============== ========== ========================
pass elapsed        violations fourth route
==== ============== ========== ========================
pin  16 min 43      (access)   14 min 47
0    1 h 18 min 33  37,170     1 h 06 min 34, 36,349
1    30% in 32 min  27,880     1 h 27 min 37, 5,682
==== ============== ========== ========================

Pass 0 needed 10 h 10 min of processor time against 8 h 37 min on the
fourth route, for the same kind and number of markers and 1.2% less wire
(609,032 um against 616,560 um)::

    [INFO DRT-0199]   Number of violations = 37170.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4
    Metal Spacing      214      0    657      0   4420      0    581      0
    Recheck             25      0   7160      0   4925      0   1312      0
    eolKeepOut           0      0   7884      0   1046      0   1290      0
    [INFO DRT-0267] cpu time = 10:10:20, elapsed time = 01:18:33, memory = 33723.57 (MB), peak = 35626.18 (MB)

With every pass 18% slower than on the fourth route, the six passes would
have ended about 6 h 40 min after the session began, past the time by
which a session's work must be committed. We stopped the router in pass 1
after 2 h 10 min. No routed database was written.

Route stage thread count
------------------------

The router holds about 34 GB for the design whatever its thread count,
and each thread adds about 0.65 GB in its busiest pass (38.9 GB peak at 8
threads on the fourth route), so nothing else of size can run beside it.
The route stage now has a thread count of its own, ``ROUTE_THREADS``,
pinned at 12. The other stages keep ``THREADS=8``.

A measurement run at 12 threads started from the same global route and
was stopped in pass 1, at the session's end. Pass 0 ended with the same
37,170 violations as at 8 threads::

    [INFO DRT-0267] cpu time = 11:12:28, elapsed time = 00:59:00, memory = 35421.30 (MB), peak = 38160.10 (MB)

==================== ============ ============
figure               8 threads    12 threads
==================== ============ ============
pin access           16 min 43    11 min 00
pass 0               78 min 33    59 min 00
pass 1, first half   about 53 min 40 min 30
peak resident memory 35.6 GB (0)  40.7 GB (1)
==================== ============ ============

Twelve threads take a quarter off pass 0 and about a fifth off pass 1.
Six passes at that rate would still take about 5 h 10 min, so threads
alone do not bring the route inside a session. The peak of 40.7 GB, read
every minute from the process, leaves 6.9 GB of the machine.

Global-route layer adjustment
-----------------------------

The global route of run B left M2 and M3 at 56% and 53% of their derated
capacity, against 29%, 24%, 17% and 3% on M4 to M7::

    Layer         Resource        Demand        Usage (%)
    M2              417775        233555           55.90%
    M3              662457        350649           52.93%
    M4              685052        196724           28.72%
    M5              680833        161317           23.69%
    M6              574110         96641           16.83%
    M7              514240         13922            2.71%

Of the 37,170 violations after pass 0, 30,785 (83%) are on M2 and M3.
Pass 1 gained less from threads than pass 0, which suggests that its
batches of tiles wait on their slowest tiles, where M2 and M3 are full;
the time of each tile was not measured. The global route's derating of M2 and M3 is therefore raised from 0.5 and
0.4 to 0.65 and 0.55, which moves wire to M4 and above. The global route
was built again with it (``make grt``, 41 min), from the same tree
stage:

=========================== ============== ==============
figure                      0.5 and 0.4    0.65 and 0.55
=========================== ============== ==============
M2 demand (share)           233,555 (56%)  167,411 (62%)
M3 demand (share)           350,649 (53%)  292,802 (60%)
M4 to M7 demand             468,604        597,411
wire length                 801,860 um     806,956 um
overflow                    none           none
hold buffers (RSZ-0032)     672            535
hold buffer cells           4,193          4,183
setup at SS                 -5.8 ps        +0.0 ps
hold at FF                  +8.2 ps        +9.5 ps
instances                   119,096        119,080
=========================== ============== ==============

M2 and M3 lose 28% and 17% of their demand for 0.6% more wire. The
worst setup endpoint is lane 2's ring (``stage2_blend_sum[8]``, +0.01
ps), and lane 0's ``stage2_blend_sum[13]``, which failed by 5.8 ps
before, now has +4.0 ps. Whether the router's passes get shorter is
decided by the next route.

Supply strap pitch
------------------

Most of the markers after the router's second pass on the fourth route
lay on M3 beside the via stacks from the M2 rails to the M5 straps
(``route_fourth_pass.rst``), so a wider M5 pitch would give the router
less to repair. We measured what it costs in drop with the flow's own
analysis on the fifth build's placement, the grid built again with the
M5 pitch changed, the default switching activity of the timer (337 mW
in all, against 111.7 mW on the sign-off workload) and the top layer as
the source. The absolute figures are therefore far above sign-off's; the
ratio is what we read.

=================== ============== ==============
M5 strap pitch      worst VDD drop worst VSS drop
=================== ============== ==============
1.8 um (current)    4.19%          4.92%
3.6 um              7.43%          7.63%
=================== ============== ==============

Doubling the pitch raises the worst drop by a factor of 1.6 to 1.8. The
sign-off figures of 0.93% and 0.98% would then come near 1.7%, against
the limit of 2.5%, of which integration also wants a share. The pitch is
unchanged, because a new grid would need a build from the floorplan and
costs drop, while the layer adjustment below needs only a new global
route.

Not done
--------

* No routed database of the fifth build exists, so its extraction,
  sign-off and the pending rows that it should clear wait for the route.
  Its global route is kept in the build folder for the next session.
* The 12-thread run was stopped in pass 1, so its figures for later
  passes and its peak memory there are not known.
* The cause of the 18% more processor time per pass was not found.
