Zeros rate after the round-robin merge
======================================

The merge that grants by lane tag in rounds (``port_faults.rst``) kept the
lanes' word counts within one of each other, but it lowered the rate of
case ``zeros``. At eight lanes the slowest lane fell below the 0.9 floor
of the test plan. The eight-lane bench build, with the new part
``+only=zeros`` of ``long_short``, printed on that RTL (commit
``d15fc8d``)::

    lane 5 case zeros: 256 words, 2048 bins in 2277 cycles, 0.8994 bins per cycle
    lane 6 case zeros: 256 words, 2048 bins in 2288 cycles, 0.8951 bins per cycle
    lane 7 case zeros: 256 words, 2048 bins in 2295 cycles, 0.8924 bins per cycle
    BENCH FAIL test=long_short t=13256.452 ns: lane 7 decodes 0.892 bins per cycle with no stall source (case zeros), the design decodes one per cycle

Cause
-----

A lane had four output places. Each substream claims one at the first
latent of its word, so three are held by the words in assembly and only
one finished word can wait for the packer before the next claim stalls the
ring. The three substreams finish their eight-bin words in consecutive
cycles, and the merge takes one word of a lane a round, so a lane that
finishes two words while others wait stalls. At eight lanes the port takes
about as many words as the lanes finish. We counted in simulation the
cycles in which each lane's ring waited for an output place:

======== ====================================================
lanes    ring cycles waiting for an output place, lane 0 up
======== ====================================================
4        84, 93, 97, 179
8        84, 171, 98, 105, 110, 114, 204, 212
======== ====================================================

With fair orders the lanes stay in step, so they all finish at once and stall at
once.

Trials
------

Each trial was built at four and eight lanes (Verilator at ``-O0``, same
results as the bench build) and run on ``zeros`` and on the two merge
cases. The figure is the slowest lane's bins per cycle, and the spread is
the widest gap between the lanes' word counts at the port while every lane
had words left (the bench allows 3).

=============================== ====== ======= ======= ===============
merge order                     places zeros 4 zeros 8 spread 4 / 8
=============================== ====== ======= ======= ===============
by lane tag in rounds           4      0.9054  0.8924  1 / 1
per-stage rotation (earlier)    4      0.9070  0.9022  27 / 241
lane-cyclic pointer per stage   4      0.9054  0.9014  2 / 4
own lanes first in a round      4      0.8459  0.7418  1 / 1
west weighted by its lanes      4      0.8459  0.7418  1 / 1
by lane tag in rounds           5      0.9438  0.9420  1 / 1
by lane tag in rounds           6      0.9438  0.9420  1 / 1
=============================== ====== ======= ======= ===============

No order of the merge alone met both the floor and the round-robin rule,
and the two that serve every lane evenly kept all lanes in step at 0.742.
A fifth place lets a lane hold two finished words while every substream
assembles, which covers a word's wait of one round. A sixth place gained
nothing.

Fix
---

``edec_lane_words`` has four buffer entries behind its output register
(five places, commit ``f275112``). The merge is unchanged. After the fix
the ring waits for an output place on 0 to 6 cycles a lane at eight lanes
and 0 or 1 at four, and what is left of the loss is the latent-0 table
read (about 92 cycles a lane), which the specification lists as open.

=========================== ========== ==========
figure                      before     after
=========================== ========== ==========
zeros, 4 lanes              0.9054     0.9438
zeros, 5 lanes              not run    0.9433
zeros, 6 lanes              not run    0.9429
zeros, 7 lanes              not run    0.9425
zeros, 8 lanes              0.8924     0.9420
workload (``test=workload``) 0.9908    0.9913
mixed                       0.6016     0.6066
unequal                     0.8885     0.8885
merge spread, 4 and 8 lanes 1 and 1    1 and 1
=========================== ========== ==========

The four-lane bench passed all twelve runs on the fixed RTL in the
``-O0`` build. The cost is one 137-bit entry and its clock gate a lane.
Synthesis of the fixed RTL gave 105,859 cells and 13,771.5 um2, against
106,240 and 13,734.2 before (``port_faults.rst``).

Layout of the five-place RTL
----------------------------

The block was laid out again from synthesis, built by the flow at commit
``5daddf0`` (the stages up to the tree have the same inputs at
``58fdc1b``). The placement stage's picture, written by
``flow/layout_png.py``, is below.

.. image:: zeros_places_place.png

The tree stage ended at +8.2 ps setup and +9.4 ps hold, with
118,242 instances. The global-route stage then reported::

    instances           119087
    setup_wns_ps        -60.2 (slow)
    setup_tns_ps        -1596.2
    hold_wns_ps         8.8 (fast)

although its second setup repair had ended at +5.053 ps. The legalization
after that repair (1,269.8 um of displacement, 12.6 um at most) made the
difference. The 38 failing endpoints are lane 1's blend registers, all
behind one buffer (``place12084``, BUFx10, 45 loads over 13 x 35 um, 68.5
fF), whose far load read a slew of 252.4 ps and a wire delay of 82.8 ps::

    45   68.5   67.7   36.2  782.3 v place12084/Y (BUFx10_ASAP7_75t_L)
              252.4   82.8  865.1 v _109879_/A (NAND2x1_ASAP7_75t_L)

The detailed route had started, and we stopped it in its pin access,
because the ECO repair changes only footprint-equal cells and could not
win back 60 ps. On the stage's database a further ``repair_timing -setup``
went from -60.2 to +5.1 ps, and the legalization after it kept +5.1 ps.
The stage (``flow/5_1_grt.tcl``) now repairs setup once more after the
legalization and legalizes again, which moved cells by 0.3 um in all.
It ends with 119,089 instances, +5.1 ps setup and +8.8 ps hold, and no
overflow (812,426 um of global route).

The first detailed route, at 12 threads, took 2 h 05 min (7,981 s for the
stage, beside the project's checks on two cores for part of it) and ended
with no marker and 607,163 um of wire. Its passes left about what the
route of the four-place RTL left:

======== ====================== ======================
pass     markers, five places   markers, four places
======== ====================== ======================
0        33,333                 33,009
1        4,615                  4,182
2        3,319                  2,963
3        150                    137
4 to 7   5, 2, 2, 0             0
======== ====================== ======================

The ECO repair (``flow/5_3_eco.tcl``) read the route's extraction at
+18.3 ps setup at SS and +1.6 ps hold at FF, with 81 pins within its slew
margin and a clock pin slew of up to 132.3 ps at SS on four leaf nets::

    [INFO FLW-0086] 4 clock nets over 75 ps at SS, 9 clock buffers added.
    [INFO RSZ-0038] Inserted 16 buffers in 13 nets.
    [INFO RSZ-0046] Found 396 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 479 hold buffers.
    [INFO FLW-0081] 504 cells added, 1 resized, 999 nets changed, 495 wires removed.

The second route, the threshold swaps, the final stage, the views and the
whole sign-off run on this layout have not been run yet.

Second route and threshold swaps
--------------------------------

The ECO route (``flow/5_4_eco_route.tcl``, 12 threads, alone on the
machine) took 2 h 30 min (router's own figure, peak 39,967 MB) and ended
with no marker. Its extraction, against the repair stage's figures::

    figure                     before        after
    setup_wns                    18.3       -205.3
    setup_tns                     0.0      -1032.8
    hold_wns                      1.6         -3.5
    hold_tns                      0.0         -4.3
    slew                           81            0
    clock_slew                  132.3         71.6

The setup misses are the dispatcher's credit registers of substream 8
(``u_dispatch.g_credit[8].room`` and ``count``), on the input path from
``bs_lane[1]``. The input buffer at the west edge drives a net that runs
about 100 um east to the dispatcher's decode logic, and a hold buffer
(``hold19998``, HB4xp67) sits halfway along it and drives the register
``u_dispatch.in_lane[1]`` together with two decode gates::

     4   25.2  114.4   41.2 1027.9 ^ input14140/Y (BUFx3_ASAP7_75t_L)
     3   13.2  256.3  201.5 1274.5 ^ hold19998/Y (HB4xp67_ASAP7_75t_L)
                                  -205.3   slack (VIOLATED)

Only the register needs the hold delay, but the decode gates see it too.
The hold misses are three input pins of lane 2's context store
(``waddr_in[1]`` at -3.48 ps, ``waddr_in[4]``, ``wdata_in[20]``).

The swap step swapped 187 cells to SLVT and lifted setup to -99.3 ps
(TNS -165.3 ps), and then stopped as it should on the hold miss::

    [ERROR FLW-0096] Hold is negative after the swap (-3.5 ps).

The final stage, the views and the whole sign-off run were not run on
this layout. The next step is a repair of these six endpoints on the
routed database: the hold buffer moved to the register's own pin, the
decode gates joined to the input buffer's net again, and hold delay added
at lane 2's context store. The route's databases are kept in the build
folder.
