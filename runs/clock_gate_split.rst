Clock gates split by strip
==========================

The fourth route failed clock slew at TT on 75 pins (232.8 ps against
60 ps) and read 115.8 ps of register skew at SS in the project's own
check. Both come from one cause. A third of lane 1's bit buffer lies west
of wall pair 0 (``placement_by_lane.rst``), and each of its 15 clock gates
drives flops on both sides of the pair. The tree builder places the
leaf buffers of such a subtree near the gate, so leaf wires run across the
33 um of macros to the far flops. The tree stage estimates those wires at
about a third of their extracted slew, so it neither sees nor repairs
them. The tree stage's own latency report showed the same gates 20 to
34 ps wide, where every other gate is within a few ps::

    group (fourth route, after the balance)                 sinks  ss_min  ss_max
    g_lane[1].u_bits.g_substream[0].g_entry[2].u_gate        71   467.1   500.7
    g_lane[1].u_bits.g_substream[0].g_entry[0].u_gate        70   467.1   492.8
    g_lane[0].u_bits.g_substream[0].g_entry[0].u_gate        67   455.6   457.8

Both builds below start from the floorplan of the committed flow (keep-out
blockage to the die edges, synchronizer first stages at the head of their
scan group) at ``THREADS=8``. Neither was routed in this session, because
a detailed route takes about 5.5 hours and would not have ended inside it.

Fix in global placement
-----------------------

Region constraints by lane were not tried. By the placer's developers'
account, which was not tested here, this OpenROAD release treats a
region's area as taken for every cell outside the region. Synthesis keeps
the names of the flops only, so the unnamed logic of lanes 1 and 2 would
be pushed out of their own strip. The split works on the placed flops
instead. After global placement, and before the scan stitch, every clock
gate whose flops lie in more than one strip gets a copy for each further
strip. The copy takes the same clock, enable and scan-enable nets, stands
at the centre of the flops of its strip and drives them. The gate itself
keeps the strip with most flops. The stitch then sees each copy as a
clock group of its own and puts lockup latches at its edges. The stage
reports::

    [INFO FLW-0044] 2 wall pairs between 3 strips.
    [INFO FLW-0045] g_lane\[1\].u_lane.u_bits.g_substream\[0\].g_entry\[0\].u_gate.u_icg_strip0
                    drives 23 flops in strip 0, 41 stay with ... in strip 1.
    [INFO FLW-0046] Split 18 clock gates across wall pairs with 18 clones.
    [INFO FLW-0036] Inserted 650 lockup latches.

The 18 gates are the 15 of lane 1's bit buffer, lane 0's output-word gate
and two of lane 3's table lookup, the same gates that were wide in the
fourth route's report. The floorplan check (47 items), the scan check
(109 items) and the early sign-off run (lock, placement, sdc) pass on the
split placement.

Run A: split only (``222c9d2``)
-------------------------------

The split gates came out of the tree tight, but the latency balance took
its target from the latest entry, which was now the copy of lane 0's
output-word gate beside the keep-out corner. The tree builder had put one
of its own delay buffers in front of that copy, and its registers came out
131 ps after the typical gate::

    [INFO FLW-0064] Clock balance round 1: 493 entries, target 548.0 ps, deficit up to 207.3 ps, 492 buffers.
    ...
    [INFO FLW-0065] Inserted 2518 clock delay buffers.

So every other entry was brought up to 548 ps. Register skew fell to
30.2 ps at SS, but the tree stage ended at 121,655 instances, and the
global route at 122,105 instances with -17.8 ps of setup at SS, over the
ceiling of 121,000 routed instances. It was not taken further.

Run B: late gates moved first (``bb4c34b``)
-------------------------------------------

Two changes to the balance, both in the tree stage:

* A gate whose registers come out more than 20 ps after the typical gate
  is moved to the nearest ungated leaf within 25 um whose buffer is at
  least 20 ps earlier than the gate's clock pin. With no such leaf, a gate
  behind the tree builder's delay buffers is connected ahead of them.
* The balance aims at the 99th percentile of the entries' median
  latencies, not the latest, so that a few late entries do not cost a
  buffer in front of every other one.

A trial on run A's built tree, in a session of its own with the tree
stage's clock wire model, moved 18 gates and gave::

    ss latency   min 447.9  5% 452.9  median 464.9  95% 476.0  max 489.9 ps
    ss skew       41.9 ps      ff skew  32.3 ps
    907 delay buffers, target 460.8 ps

The tree stage of run B reproduced the trial to the tenth of a ps. Its
hold repair at FF found 4,554 endpoints (-66.5 ps at worst) and inserted
3,521 hold buffers, for 1.5% of area, so the count is over the 3,000
that the closure plan aimed at (the fourth route's tree stage had as
many, see "Hold buffers counted" below). The stage ended at 118,411 instances, +9.8 ps of setup at SS
and +7.5 ps of hold::

    [INFO FLW-0067] Moved 18 late clock gates to earlier nets.
    [INFO FLW-0065] Inserted 907 clock delay buffers.
    ss latency   min 447.9  5% 452.9  median 464.9  95% 476.0  max 489.9 ps
    ss skew      41.9 ps (registers, clock-gate pins aside)
    ff skew      32.3 ps

Every copy made by the split lies within 2 ps of its own median. The
global route had no overflow (29.8% usage, 801,860 um), inserted 672 hold
buffers and ended at 119,096 instances::

    setup_wns_ps        -5.8 (slow)
    setup_tns_ps        -5.8
    hold_wns_ps         8.2 (fast)

The one failing endpoint is lane 0's ring (``claimed[7]`` to
``u_ring.stage2_blend_sum[13]``), whose capture clock arrives at 410.7 ps
against 485.2 ps at the launch on the global route's parasitics, 29.0 ps
of it taken back by reconvergence pessimism. The repair before the last
incremental route had left +5.1 ps. It was not routed: at 5.5 hours the
detailed route could not end inside the session.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - fourth route
     - run A
     - run B
   * - gates split
     - 0
     - 18
     - 18
   * - delay buffers of the balance
     - 916
     - 2,518
     - 907
   * - register latency at SS, median (ps)
     - 467.1
     - 550.3
     - 464.9
   * - register skew at SS / FF, tree stage (ps)
     - 52.3 / 34.2
     - 30.2 / 26.0
     - 41.9 / 32.3
   * - instances after the tree stage
     - 118,513
     - 121,655
     - 118,411
   * - hold buffers at the tree stage (RSZ-0032)
     - 1,165
     - 67
     - 3,521
   * - hold buffers at the global route (RSZ-0032)
     - 156
     - 436
     - 672
   * - hold buffer cells in the global route's database
     - 3,750
     - not counted
     - 4,193
   * - instances after the global route
     - 118,686
     - 122,105
     - 119,096
   * - setup / hold at the global route (ps)
     - +4.8 / +2.4
     - -17.8 / +9.7
     - -5.8 / +8.2
   * - overflow at the global route
     - none
     - none
     - none

The global route of runs A and B also carries the new repair margins
(15% on slew, 10 ps on hold), set from the fourth route's extraction,
where pins that the estimate passed read up to 11.6% over the slew limit
and hold fell 8.4 ps from the repair to sign-off.

Not checked
-----------

* Clock slew and register skew on extracted parasitics. Only a detailed
  route and the final extraction can show whether the split cleared the
  75 slow clock pins.
* Run B's tree was not compared with run A's in one timer session, only
  through the stage reports.
* The -5.8 ps ring path and the capture clock of lane 0's ring on the
  global route's parasitics were not traced further.

Hold buffers counted
--------------------

The repair's own count (RSZ-0032) is not a count of cells. Our reading,
from the equal areas, is that it counts insertion points, each of which
can take a chain of cells; the repair's source was not read. We counted the cells named
``hold*`` in the databases instead, and sorted each by the pin that its
chain ends on (one inverter passed through). The tree stage's databases
hold 3,594 such cells on the fourth route (367 um2) and 3,521 on run B
(359 um2), so the 1,165 of the fourth route's log, and the 1,321 at its
global route that ``clock_tree_balance.rst`` gives, understate the cells
by about a factor of three. Neither build met the aim of fewer than
3,000.

.. list-table::
   :header-rows: 1

   * - hold buffers at the global route, by where the chain ends
     - fourth route
     - run B
   * - scan input of the next flip-flop (shift paths)
     - 922
     - 963
   * - data input of a flip-flop, directly or through one inverter
     - 711
     - 816
   * - macro input
     - 465
     - 482
   * - from an input port (minimum input delay 0)
     - 448
     - 458
   * - through other logic
     - 1,204
     - 1,474
   * - total
     - 3,750
     - 4,193

Run B's 443 more cells come from the global route's repair, whose hold
margin went from 0 to 10 ps (672 against 156 at that stage). The input
ports' share follows from their zero minimum input delay, and the macro
inputs' from the macros' 55 ps hold. The shift and flip-flop classes are
short paths between flip-flops of one clock group, whose leaves still
differ by up to the group's skew. Nothing was changed for this count. A
lower hold margin at the global route would cost the 8.4 ps that hold
lost from the repair to sign-off on the fourth route (above).

