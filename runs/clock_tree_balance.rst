Clock tree balance and lockup latches
=====================================

Both runs start from the floorplan with the 0.192 um joint gap between
stacked macros, at ``THREADS=8``. The first is the flow as committed at
``abbd9f4``, taken through the clock tree and the global route. The second
adds three changes and is taken from global placement onwards:

* the scan stitch orders each chain by clock group (one clock gate's
  subtree, or the ungated tree) and puts a lockup latch (``DLLx1``,
  transparent while its clock is low, clocked by the group that the chain
  leaves) where a chain passes to another group;
* after the tree is built, a script balances the latency of every clock
  gate and every ungated leaf to the latest one at SS, with one buffer in
  front of each early entry per round, and clocks the macros 60 ps ahead
  of the registers;
* hold repair keeps a 20 ps setup margin.

The stage writes the latency of every group at SS and FF before and after
the balance (``reports/4_cts_clock_built.txt``, ``reports/4_cts_clock.txt``).

Cause
-----

The tree builder handles the 175 clock gates as sinks of the root tree and
builds a subtree under each. Each subtree is tight (a few ps), but the
subtrees land anywhere between 400 and 518 ps at SS, and the ungated
leaves spread from 368 to 534 ps. A scan chain cut by location passes
between these groups hundreds of times, and each pass is a hold check
across up to 166 ps of skew. This is where most of the 12,180 hold
buffers of the first run sat.

Tree figures
------------

Latency of the ``clk`` registers (clock-gate pins and macro pins aside)::

    first run, after the tree and hold repair
    ss latency   min 367.9  5% 406.6  median 454.3  95% 499.6  max 534.3 ps
    ss skew      166.5 ps      ff skew  116.5 ps

    second run, tree as built
    ss latency   min 360.0  5% 387.4  median 415.4  95% 450.7  max 464.6 ps
    ss skew      104.7 ps      ff skew   70.5 ps

    second run, after the balance
    ss latency   min 448.4  5% 455.6  median 467.1  95% 479.4  max 500.7 ps
    ss skew       52.3 ps      ff skew   34.2 ps
    macro clock pins   20, ss latency 395.4 to 419.4 ps

The balance took five rounds (463, 372, 71, 9 and 1 buffers, 916 in all)
against a target of 464.1 ps. The first run's figures were taken with the
same report script on its tree database, after its hold repair.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - lockup latches
     - none
     - 647
   * - clock delay buffers
     - none
     - 916
   * - medians of the gated subtrees at SS
     - 399.8 to 517.7 ps
     - 454.1 to 480.0 ps
   * - register skew at SS / FF
     - 166.5 / 116.5 ps
     - 104.7 / 70.5 before the balance, 52.3 / 34.2 after
   * - endpoints failing hold before repair
     - 16,407
     - 4,908
   * - hold buffers
     - 12,180
     - 1,165
   * - instances after the tree
     - 127,357
     - 118,513
   * - setup at SS after the tree
     - -10.3 ps
     - +9.3 ps
   * - hold at FF after the tree
     - -35.8 ps
     - +9.1 ps
   * - global route: instances
     - 128,000
     - 118,686
   * - global route: setup at SS, TNS
     - -30.0 ps, -864.4 ps
     - +4.8 ps, 0
   * - global route: hold at FF
     - +0.8 ps
     - +2.4 ps (156 more hold buffers, 1,321 in all)
   * - global route: overflow
     - none
     - none (30.2% usage)

At the global route the second run met setup at SS and hold at FF with
no overflow. The hold buffer counts above are the repair's own
(RSZ-0032), which does not count cells. The global route's database
holds 3,750 hold buffer cells, so the aim of fewer than 3,000 was not
met (``clock_gate_split.rst``, "Hold buffers counted").

Tool lines
----------

First run::

    [INFO RSZ-0046] Found 16407 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 12180 hold buffers.

Second run::

    [INFO FLW-0036] Inserted 647 lockup latches.
    [INFO FLW-0064] Clock balance round 1: 475 entries, target 464.1 ps, deficit up to 128.0 ps, 463 buffers.
    [INFO FLW-0064] Clock balance round 6: 475 entries, target 464.1 ps, deficit up to 10.0 ps, 0 buffers.
    [INFO FLW-0065] Inserted 916 clock delay buffers.
    [INFO RSZ-0046] Found 4908 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1165 hold buffers.

Setup margin
------------

On the second route the worst setup path (+0.9 ps) ran from the bit
buffer's head pointer, through two ``BUFx3`` at fanouts 22 and 27, to the
ring's stage-2 offset register. With the balanced tree that path is no
longer among the worst at the global route. The worst four are clock-gate
enables of the fetch's table slot and the ring's blend sum, all between
+4.8 and +5.2 ps::

    g_lane[1].u_lane.u_fetch.g_slot[0].u_table_gate.u_icg/ENA   1369.63 1364.86    4.77 (MET)
    g_lane[3].u_lane.u_ring.stage2_blend_sum[5]$_DFFE_PP_/D      1511.12 1506.04    5.07 (MET)
    g_lane[2].u_lane.u_fetch.g_slot[0].u_table_gate.u_icg/ENA   1365.27 1360.20    5.08 (MET)
    g_lane[0].u_lane.u_ring.stage2_blend_carry[16]$_DFFE_PP_/D   1500.25 1495.09    5.16 (MET)

We therefore left the head register as it is and made no RTL change for
setup.

Not checked
-----------

* The second run has not been routed yet (a detailed route takes about
  three hours). Skew and hold after extraction are not known.
* The flow reports hold in mode ``func`` at FF, over both loaded corners.
  Hold in mode ``shift`` and hold at SS were repaired (the scan controls are
  free during hold repair) but not reported apart, so the aim of hold met
  with margin in both modes at SS and FF is judged at sign-off only.
* The balance targets the median of each group. Spread inside an ungated
  leaf stays as the tree builder left it (the widest ungated spread after
  the balance is 452.7 to 492.9 ps at SS).
* The macros' 60 ps advance is taken from the stage budget of the
  specification. The setup slack of the paths that end on macro pins was
  not listed separately.
* The balance was first tried on the first run's tree database, after its
  hold repair, with a chain of buffers sized from an assumed 20 ps a
  buffer. One buffer gave 39 ps there, the first round overshot and the
  second round raised its own target to 782.6 ps, so the script now adds
  one buffer per round and keeps the target of the first round.
