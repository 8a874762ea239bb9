Detailed route of the split tree
================================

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

Route of run C
--------------

The global route of run C (M2 and M3 derated to 0.65 and 0.55) was
routed in detail with ``make route`` at 12 threads, alone on the machine,
in the first hours of a session. The router ended with no marker after
its sixth pass, and ``check_antennas`` found no violation::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 43:07:52, elapsed time = 03:52:32, memory = 35730.11 (MB), peak = 40354.73 (MB)
    [INFO ANT-0002] Found 0 net violations.
    5_2_route: done in 14946 s

==== ============= ========== ====================== ========================
pass elapsed       violations run B, 12 threads       fourth route, 8 threads
==== ============= ========== ====================== ========================
pin  13 min 34     (access)   11 min 00              14 min 47
0    1 h 09 min 58 33,268     59 min 00, 37,170      1 h 06 min 34, 36,349
1    1 h 04 min 24 4,492      stopped                1 h 27 min 37, 5,682
2    54 min 26     3,049                             1 h 25 min 10, 4,194
3    37 min 12     143                               1 h 02 min 59, 209
4    6 min 14      6                                 10 min 42, 5
5    12 s          0                                 3 min, 1
==== ============= ========== ====================== ========================

The whole stage, with fill and the database written, took 4 h 09 min
(14,946 s) against 5 h 35 min for the fourth route. The wire is 603,119
um with 1,136,964 vias. M2 carries 90,776 um and M3 178,092 um, against
93,454 um and 180,387 um after pass 0.

The derating did what it was meant to do. Pass 0 left 10% fewer
markers than on run B, and the passes after it ended lower than the
fourth route's at every step. Pass 0 itself took 11 minutes longer than
run B's at the same thread count, for 1 h 19 min more processor time.
Pin access, which does the same work on the same placement, also took
17% more processor time (2 h 31 min against 2 h 09 min), and ``top``
showed 7.9% of the processor time stolen by the host, so the machine was
slower this session and the gain from the derating is larger than the
elapsed times show.

Memory, read every minute from the process, peaked at 41.3 GB in pass 1
and stayed under 40 GB after it. Passes 3 to 5 ran with about 9 GB of the
machine free.

Routed database
---------------

The final stage extracted the routed database and timed it with the
flow's timer (``6_final.txt``)::

    instances           410711
    setup_wns_ps        9.3 (slow, extracted)
    setup_tns_ps        0.0
    hold_wns_ps         -8.2 (worst of both corners, extracted)

The count includes 291,631 fill cells. Without them the block has
119,080 instances, under the ceiling of 121,000 that the corrected plan
sets (118,686 on the fourth route). The worst setup path is lane
0's ring, from the stage-1 substream register through two buffer trees
of fanout 51 and 56 to ``stage2_offset[12]``, and its capture clock
arrives 68 ps before its launch clock. Hold fails at the fast
corner on six endpoints, all the first bit of lane 0's bit-buffer entries
(``u_bits.g_substream[*].g_entry[*].data[0]``, worst -8.2 ps), and at the
slow corner on one scan input of lane 3's ring (-2.4 ps). One scan input
of lane 3's ring (``stage2_blend_sum[4]/SI``) has 354.0 ps of slew against
320 ps.

The project's own checks on the final database:

=========================== ============== ==================
check                       fourth route   run C
=========================== ============== ==================
instances (ceiling 121,000) 118,686        119,080
routed utilization          65.13%         65.37%
register skew at SS         115.8 ps       79.0 ps (aim 60)
register skew at FF         85.3 ps        51.1 ps
SLVT share                  0.87%          0.88%
withdrawn shape             none           none
latency bound               did not run    6 cycles
=========================== ============== ==================

The register skew is still over the aim. The latest flip-flop is lane 1's
bit buffer (491.7 ps at SS) and the earliest the packer's stage 2 (412.7
ps), against 41.9 ps at the tree stage, so the routed clock wires add
about 37 ps of spread that the tree stage's estimate did not see.

Not done
--------

* The whole sign-off run on this database has not been run. The
  session's remaining time after the route held the final stage, the views
  and a run of the timing checks alone.
* The ECO stage was not run on this database, so the hold and slew misses
  above stand.
* The cause of the slower machine was not found beyond the stolen
  processor time that ``top`` showed.
