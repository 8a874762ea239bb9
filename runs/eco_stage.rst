ECO stage on the routed database
================================

The ECO stage (``make eco``) runs on the detailed route's database and
feeds the final stage, so it is part of ``make gds`` and ``make signoff``.
It has three steps. The repair step (``flow/5_3_extract.tcl``, then
``flow/5_3_eco.tcl``) extracts the routed database in one session and, in
a second, puts the timer on that SPEF, repairs slew, capacitance, hold and
setup, and places the new cells without moving any other. It then removes
every signal wire and gives the changed nets new guides by an incremental
global route. The route step (``flow/5_4_eco_route.tcl``) routes the whole
block again in a new session from the guides that the first route saved,
writes the database, puts the fillers back, extracts for its report, and
stops with an error if the router leaves markers or unrouted nets. The
swap step (``flow/5_5_eco_vt.tcl``) swaps LVT cells to SLVT on paths that
the second route left short of setup.

An extraction rewrites every wire of its session in order and drops the
router's patch shapes (section "Patches lost to the extraction"). Until
this form the repair step extracted in its own session, so the wires that
the earliest forms kept had lost their patches, and the route step
extracted before it wrote its database, so the second route lost its
patches too, which the sign-off run found (``signoff_eco.rst``). A route
that kept the first route's wires with their patches was tried once
more, and it failed for another reason (section "Run on run C, wires
kept"), so the block is still routed twice, about 4 h each at 12 threads.

Patches lost to the extraction
------------------------------

The whole sign-off run on the second route's database failed routing
(35,724 violations) and drc (29,198 V1.M2.EN.2 and corner spacing), while
the router had ended with no marker (``signoff_eco.rst``). Run C's routed
database, read in a new session, gives the cause::

    write_def                                  201,042 RECT patches in the nets
    extract_parasitics, then write_def         0 RECT patches in the nets

The patches are the router's short M2 and M3 pieces at vias and pin
access (``NEW M2 ( 104697 132111 ) RECT ( -23 -9 0 9 )``). The route step
extracted the new route for its report and then wrote the database, so the
database had none. The repair step had always extracted in its own
session, so the wires that the earlier forms kept had no patches either,
which explains the broken nets of the first try and of the fourth route,
though that was not tested apart from the run below.

The fix:

- ``flow/5_3_extract.tcl`` extracts in a session of its own and the repair
  reads its SPEF, so the wires of the repair's session keep their
  patches;
- the route step writes both databases before its extraction;
- the final stage fails when the DEF's nets hold no ``RECT``, a test that
  fails on the second route's DEF and passes on run C's.

In this form the repair step made the same repair as before in 6 min
52 s::

    [INFO FLW-0081] 82 cells added, 0 resized, 162 nets changed, 114130 wires removed.

The route step then ran in this form in 4 h 25 min (15,873 s), of which
the router took 4 h 05 min, beside a build on three other cores of the
machine. Each router pass left the same count as in the run below
(33,410, 4,464, 3,236, 105, 8 and 0 markers), the stage's report equals
that run's figure for figure, and the swap step swapped the same 35 cells
(+15.2 ps at SS). The database keeps its patches now: the nets of the
final DEF hold 199,010 ``RECT`` patches. The GDS stream stopped on the
first of them, since its rewriter took ``RECT`` for a via name::

    GDS: via RECT in a net's route is not of the form VIAnm

It now passes a patch route through unchanged. The stream then split no
segment and KLayout joined no path. The sign-off run on this database is
in ``signoff_eco.rst``.

Run on run C, wires kept
------------------------

With the extraction in its own session, the repair step was run once with
only the wires of changed nets removed, and the route step kept the rest.
The repair gave the same 82 cells as before and removed 80 wires::

    [INFO FLW-0081] 82 cells added, 0 resized, 162 nets changed, 80 wires removed.

The router joined the kept wires this time: no net was reported broken.
But it did not converge, and it stopped in its third pass, about 1 h 45 min
after pin access, on a pin of an untouched flip-flop::

    [INFO DRT-0199]   Number of violations = 1865.
    [INFO DRT-0199]   Number of violations = 1539.
    [ERROR DRT-1231] Pin g_lane\[1\].u_lane.u_words.g_buffer\[0\].stored_word\[48\]$_DFF_P_/SI does not have access point

Of the 1,539 markers after the second pass, 1,429 were metal spacing on
M1 and M2 at clock nets, which carry the tree's rule of double spacing
(for example ``clknet_0_g_lane[0].u_lane.u_bits.g_substream[2].entry_clock[0]``
against ``VDD`` at 9.95 47.26 um on M1). The first route ended with these
wires and no marker. Why the router in a new session judges them
differently was not traced. Each pass took about 45 min, as a pass of the
whole block does, so this form would not have been faster either. The
pass figures:

======== ============== =================
pass     markers        time
======== ============== =================
pin acc. n/a            about 11 min
0        1,865          45 min 21 s
1        1,539          44 min 54 s
2        stopped        13 min (DRT-1231)
======== ============== =================

The repair step went back to removing every signal wire.

Mended RTL, wires kept, clock rule taken off
--------------------------------------------

The try above was repeated on the first route of the mended RTL
(``port_faults.rst``), this time with the tree's rule of double spacing
taken off the 424 clock root nets before the route. The repair removed
the wires of the changed nets only::

    [INFO FLW-0081] 49 cells added, 0 resized, 95 nets changed, 46 wires removed.
    [INFO FLW-0088] Double-spacing rule taken off 424 clock nets.

The first pass then reached 20% in 1 min 29 s with no violation, so the
spacing markers of the try above came from that rule. It stopped there,
on a pin that the repair had not touched::

    [ERROR DRT-1231] Pin g_lane\[3\].u_lane.u_params.g_substream\[2\].stored_word\[49\]$_DFF_P_/SE does not have access point

The pin is a scan enable input of lane 3 on a net whose wire was kept,
with no new cell within 2 um, the same kind of pin as in the control runs
of the earlier form (section "Cause and fix"). A pin-access run alone on
the repair's database (``pin_access``) left 2,496 pins without a
preferred access point, the count of that control run, most of them macro
pins. How the first route reached those pins was not traced. The route
step therefore removes every remaining wire and routes the whole block,
and the clock root nets keep their rule.

Run on run C, whole block routed again
--------------------------------------

The stage ran on run C's routed database (``route_fifth_pass.rst``), with
the repair at 8 threads and the route at 12, alone on the machine. The
repair step took 9 min 10 s. On the extraction it found the sign-off
run's hold misses and the one slew pin, split one clock leaf, and added
82 cells::

    worst slack max 9.3
    worst slack min -8.2
    [INFO FLW-0086] 1 clock nets over 75 ps at SS, 1 clock buffers added.
    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
    [INFO RSZ-0046] Found 121 endpoints with hold violations.
    [INFO FLW-0081] 82 cells added, 0 resized, 162 nets changed, 114130 wires removed.

The legaliser moved the new cells only (95.5 um in all, 11.5 um at
most). The hold repair counts an endpoint as violating below its 8 ps
margin, and it stopped at +6.0 ps on
``g_lane[0].u_lane.u_fetch.g_slot[1].stored_word[109]``, which it could
not raise in its last 60 iterations. Why it could not was not traced.

The route step took 4 h 05 min (14,684 s), of which the router took
3 h 46 min. It ended with no marker, and ``check_antennas`` found no
violation. Each pass left about what run C's first route left after the
same pass, and the first two passes took about as long:

======== ============== ============== =================
pass     markers, ECO   markers, run C time, ECO
======== ============== ============== =================
pin acc. n/a            n/a            11 min 23 s
0        33,410         33,268         57 min 16 s
1        4,464          4,492          1 h 11 min 12 s
2        3,236          3,049          55 min 32 s
3        105            143            35 min 08 s
4        8              6              6 min 41 s
5        0              0              3 s
======== ============== ============== =================

The router's own peak was 41.5 GB, and the process read 42.5 GB at its
highest in samples taken every minute.

The second route moved setup by up to 18 ps. Three ring endpoints of lane
0 came out short, while hold and slew stayed met::

    g_lane[0].u_lane.u_ring.stage2_offset[12]$_DFFE_PP_/D  -8.65 (VIOLATED)
    g_lane[0].u_lane.u_ring.stage2_offset[15]$_DFFE_PP_/D  -6.85 (VIOLATED)
    g_lane[0].u_lane.u_ring.stage2_offset[7]$_DFFE_PP_/D   -4.82 (VIOLATED)

These are the paths from the bit buffer's head pointer that bind setup in
every route of this block. A third step (``flow/5_5_eco_vt.tcl``) now
reads the second route's SPEF and swaps cells from LVT to SLVT, which
keeps every wire, since the twins share layout and pins. It took five
runs to reach its present form:

#. The resizer (``repair_timing -setup -match_cell_footprint``) stopped
   with signal 11 in the global router's ``addDirtyNet``, called from
   ``swapMaster``, because the router's callbacks on a cell swap need its
   incremental mode.
#. With an incremental global route around it, the resizer grew a buffer
   on the same footprint (``BUFx12f`` to ``BUFx16f``), which needs new
   wires, and the step's own check stopped it as it must::

       [ERROR FLW-0093] Instance place12475 changed from BUFx12f_ASAP7_75t_SL to BUFx16f_ASAP7_75t_SL, which is not a threshold swap.

#. Held to threshold swaps (``-sequence vt_swap``), the resizer swapped
   two cells and gave +13.5 ps. The end of the incremental global route
   then routed the nets of the two cells again and removed their wires.
   The final stage does not look for unrouted nets, and the sign-off run
   on that layout found them (LVS: 5 of 114,218 nets open, 16 M2 shapes
   of the database missing from the GDS). That run was stopped.
#. Without the end of the incremental route, the wires were still gone,
   so the router's callback removes them at the swap itself. The step now
   counts nets without wires, and this run stopped on the check, as it
   must::

       [ERROR FLW-0097] 5 nets have lost their wires.

#. The step now makes the swaps itself through the database, with no
   resizer and no global router. It takes every LVT cell on a path that
   is within 3 ps of its setup limit, leaves the clock tree's cells alone
   (a first try stopped on ODB-0368 at a tree buffer, which is
   ``dont_touch``), and times again. One round swapped 35 cells and took
   5 min 08 s::

       [INFO FLW-0098] Round 0: 3 endpoints under 3 ps, 35 cells on their paths.
       [INFO FLW-0095] 35 cells swapped between LVT and SLVT.

========================== ========== =============== ===============
figure (flow's timer)      run C      second route    after the swaps
========================== ========== =============== ===============
setup WNS, SS (ps)         +9.3       -8.7            +15.2
setup TNS, SS (ps)         0.0        -20.3           0.0
hold WNS (ps)              -8.2       +6.0            +6.0
hold TNS (ps)              -33.1      0.0             0.0
max slew violations        1          0               0
worst clock pin, SS (ps)   79.0       76.0            76.0
buffers (BUF, HB)          13,067     13,149          13,149
cells without fillers      119,080    119,162         119,162
router markers             0          0               0
nets without wires         0          0               0
========================== ========== =============== ===============

Hold is taken with ``scan_en`` and ``test_mode`` free, over both corners.
The sign-off run on the result is recorded in ``signoff_eco.rst``.

Margins
-------

The second route moves slack by a few picoseconds against the extraction
that the repair reads, so the margins are wider than those of the first
tries (slew 2%, capacitance 2%, hold 4 ps).

=============== ========
margin          value
=============== ========
slew            5%
capacitance     5%
hold            8 ps
setup           2 ps
=============== ========

The hold repair runs with ``scan_en`` and ``test_mode`` free and keeps the
setup margin, so that no hold buffer goes on a path within 2 ps of its
setup limit. Both controls are held at 0 for the setup repair. Every
resize keeps the cell's footprint (``-match_cell_footprint``).

Earlier form, on the second route
---------------------------------

This and the following sections describe the earlier form of the stage,
which routed only the changed nets again. The stage extracts the database, writes the SPEF and reads it back for
the slow and the fast corner. The repair then gave::

    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0046] Found 57 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 50 hold buffers.
    [INFO RSZ-0094] Found 2 endpoints with setup violations.
    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    [INFO FLW-0081] 52 cells added, 1 resized, 109 nets to route, 57 wires removed.

Every cell that was placed before the repair is locked while the new ones
are legalised, and the stage stops (FLW-0080) if any of them has moved
afterwards. The legaliser moved the 52 new cells only (91.9 um in all,
14.2 um at most). This removes one fault of the first try, whose legaliser
moved 290 existing cells: a comparison of its database before the route
with the routed one shows them. A net is routed again when its pins differ
from before the repair or when it reaches a new or resized cell.

The figures below come from the extracted SPEF of the routed database.
After the repair the 109 changed nets have no parasitics, as in the
resizer's own view, so the right-hand column is an estimate until the
route exists.

========================== ========== ==============
figure                     before     after repair
========================== ========== ==============
setup WNS, SS (ps)         +0.9       +12.3
setup TNS, SS (ps)         0.0        0.0
hold WNS, FF (ps)          -11.1      +4.0
hold TNS, FF (ps)          -19.3      0.0
hold WNS, scan free (ps)   -11.1      +4.0
max slew violations        3          0
max capacitance violations 0          0
buffers (BUF, HB)          22,310     22,362
cells without fillers      127,599    127,651
router markers             n/a        not reached
========================== ========== ==============

The three slew violators before the repair were ``place12718/A``,
``_139971_/A2`` and ``_139972_/B``, 0.8 to 1.7 ps over the 320 ps limit.

Route
-----

The router ran in the same session, after ``global_route
-end_incremental``. It loaded guides for every net (905,868 guides) and
recomputed pin access in 16 min 28 s. Its first pass then took 64 min and
44 GB at four threads, about what a pass over the whole block costs, and
ended with::

    Completing 100% with 3110253 violations.
    Error: checkConnectivity break, net _000000_
    ...
    Error: checkConnectivity break, net pm_data[101]

16,755 nets were broken. Only 109 nets had been changed, so at least
16,646 of them kept their wires from the route. The run ended in the
connectivity check, and no database or marker report was written. The
first try had the same outcome (3,050,711 markers, 5,031 broken nets)
with a legaliser that moved cells, so the moved cells were not the cause.

The first try's guess that only the changed nets had guides does not hold
in this OpenROAD either. The guides that ``-save_guide_updates`` kept in
the database are loaded on ``read_db`` (``grt::have_routes`` is true and
the router reads them), and every one of the 122,824 signal nets carries
a ``ROUTED`` wire.

Cause and fix
-------------

A router in a new session routes every net that has a guide, whether the
net has kept wires or not, so the first pass is a full route laid over the
old wires. That is where the three million markers and the broken nets
came from. The stage now clears the guides of every net that it did not
change, after ``global_route -end_incremental``::

    [INFO FLW-0083] Guides cleared on 113581 kept nets.

On a copy of the second route's database, with the guides cleared, the
router loaded 1,359 guides, recomputed pin access in 17 min at four
threads and reached 10% of its first pass in 6 min 45 s with no
violations, at 19 GB. We stopped it there to keep memory for a main
route, so that trial has no final figures.

Three control runs on the unchanged routed database, made before the
cause was found, are kept for the record:

- ``detailed_route`` alone (fresh pin access) reached 20% of the first
  pass in 11 min 45 s at 26.9 GB and stopped with DRT-1231 on two scan
  enable pins of lane 3 (``u_ring.stage2_count[2]`` and
  ``u_fetch.g_slot[0].stored_word[119]``), nets that no ECO had touched.
- With ``-no_pin_access`` (the access points kept in the database) it
  stopped at once on the same two pins, so they have no access point in
  the stored data either.
- With the wires of the nets on pins without a stored access point
  removed (2,496 pins, most of them macro pins) and ``-no_pin_access``,
  the first pass grew to 9.7 GB in two and a half minutes and stopped on
  the 14 GB limit that we set for the run (mmap error 12).

Clock leaves
------------

The tree of the current flow has clock leaves whose buffer sits far from
some of its sinks, mostly gated subtrees of lane 1's bit buffer with flops
on both sides of wall pair 0 (``placement_by_lane.rst``). On the global
route's estimate the worst clock pin reads 277.4 ps at SS, and 101 pins
read over 75 ps. The limit is 60 ps at TT, and on this tree the slow
libraries give 1.44 times the typical slew (median over the clock pins,
1.50 at most), so the stage works to 75 ps at SS.

For each clock net with a pin over 75 ps at SS on extracted parasitics,
the sinks more than 15 um from the driver are moved to a copy of the leaf
buffer (``eco_clock_N``, same cell, same input net), which is placed on
the far sink nearest their centre. The centre itself can fall on a wall.
The first version put a new ``BUFx12`` behind the leaf buffer in place of
a copy; the skew figures below made us change it. Only buffers are copied,
and a net driven by any other cell is reported (FLW-0087) and left as it
is. The resizer's legaliser crashes on the first inserted buffer (signal 8
in ``dpl::Opendp::pointOffMacro``) unless a placement check has set up its
grid, so the stage runs ``check_placement`` first. The copies are ordinary
cells to the rest of the stage: they are legalised with the hold buffers
and their nets are routed with the other changed nets.

On the global route's estimate 11 nets have a pin over 75 ps. Eight are
leaves of lane 1's bit buffer (gated subtrees ``entry_clock`` and
``current_clock``), each a ``BUFx12`` at x 73 to 75 um with one sink
beside it and six to eight sinks at x 24 to 35 um, across wall pair 0.
The other three are delay buffers (``BUFx4``) of the tree stage's latency
balance with two to seven sinks beyond 15 um.

Register skew of the split
--------------------------

The register skew check (``scripts/check_skew.tcl``) was run on the
global route's database with SPEF files written from the timer's own
estimates, since no extraction of this flow exists yet. Its fault run,
one ungated leaf with its resistances raised 200 times, failed as it must
(591.3 ps) on the same input on which the clean check passed.

.. list-table::
   :header-rows: 1

   * - estimate (SPEF written by the timer)
     - skew, SS
     - skew, FF
     - latest flip-flop
   * - placement, clock wires as M5
     - 51.2 ps
     - 34.2 ps
     - lane 1 bit buffer
   * - same, after the split with a ``BUFx12`` behind the leaf
     - 77.4 ps
     - 43.8 ps
     - lane 1 bit buffer
   * - global route, as routed
     - 123.7 ps
     - 92.4 ps
     - lane 1 bit buffer

On the placement estimate the long leaves cost little delay, so the split
with an added buffer only adds that buffer's delay to the far sinks and
moves them 22.5 ps past the latest flip-flop before it. A second probe
split the same leaves and then ran the tree stage's latency balance again
(placement estimate, clock wires as M5). The balance added 895 buffers in
two rounds, raised every group by about 50 ps, and left 75.4 ps of skew,
because the spread is then inside the split groups: the balance works on
each group's median.

A third probe (``build/clone_probe``, not kept) compared three ways of
splitting the 11 nets on the global route's database, each followed by
legalisation and an incremental global route, and read the flip-flops'
clock arrivals on the global route's estimate and on the placement
estimate. The figures are the timer's own, with the checker's selection of
flip-flops (clk domain, macros aside). The placement figure of the
unsplit tree is the check's own.

.. list-table::
   :header-rows: 1

   * - split
     - cells
     - skew SS, global route
     - skew FF, global route
     - skew SS, placement
     - worst clock pin SS, global route
   * - none
     - 0
     - 124.7 ps
     - 93.1 ps
     - 51.2 ps
     - 277.4 ps
   * - ``BUFx12`` behind the leaf, far sinks
     - 11
     - 88.1 ps
     - 52.0 ps
     - 77.4 ps
     - 74.2 ps
   * - same, near sinks behind a second ``BUFx12``
     - 22
     - 83.0 ps
     - 46.1 ps
     - 73.1 ps
     - 74.2 ps
   * - copy of the leaf buffer, far sinks
     - 11
     - 59.7 ps
     - 37.6 ps
     - 58.5 ps
     - 74.2 ps

The copy keeps the number of stages, so the far sinks lose the slew of
the long wire and gain no buffer delay. It is the only split that keeps
the skew within 60 ps on both estimates, by 0.3 ps and 1.5 ps, and the
stage now uses it. The latest flip-flops are still lane 1's bit buffer
(511.8 ps against 452.1 ps at the earliest), so the margin rests on that
lane's placement across wall pair 0 (``placement_by_lane.rst``). The
final extraction decides.

Pin access
----------

A trial on the unchanged second route stopped with DRT-1231 on two pins
of nets that no repair had touched (below, control runs). The stage now
runs ``pin_access`` once after the incremental global route, and every
net with a standard-cell pin that has no preferred access point loses its
wires and keeps its guides, so the router routes it again (FLW-0088,
FLW-0089). The router then runs with ``-no_pin_access``. If it still
stops with DRT-1231, the stage reads the pin from the router's log,
removes that net's wires and starts the route again, twice at most
(FLW-0090).
The list of such pins and the retry have not yet met a real case.

Run with extraction and router stubbed
--------------------------------------

To prove the stage up to the route before a routed database existed, it
ran on the global route's database of the current flow with extraction,
SPEF and the router replaced by stubs, so that the timer stood on the
global route's estimate. It ended as it must on a database without wires
(FLW-0082, 113,729 unrouted nets) after writing its report::

    [INFO FLW-0086] 11 clock nets over 75 ps at SS, 11 clock buffers added.
    [INFO RSZ-0032] Inserted 7 hold buffers.
    [INFO RSZ-0051] Resized 42 instances: 1 up, 0 up match, 0 down, 41 VT
    [INFO FLW-0081] 20 cells added, 42 resized, 148 nets to route, 0 wires removed.

========================== ========== ==============
figure (global-route est.) before     after
========================== ========== ==============
setup WNS, SS (ps)         +4.8       +2.2
hold WNS, FF (ps)          +2.4       +5.0
clock-pin slew, SS (ps)    277.4      74.2
buffers (BUF, HB)          12,639     12,659
cells without fillers      118,686    118,706
========================== ========== ==============

A second run of the same kind, after the change to leaf copies and the
pin-access list, read SPEF files that the timer had written from the
global route's estimate, so that the stage took the same path as on an
extracted database (``read_spef``, then edits). Only extraction, pin
access and the router were stubbed. It ended as it must with FLW-0082
after 10 min 41 s at three threads, 7.4 GB peak::

    [INFO FLW-0086] 9 clock nets over 75 ps at SS, 9 clock buffers added.
    [INFO RSZ-0032] Inserted 38 hold buffers.
    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    [INFO FLW-0081] 47 cells added, 1 resized, 102 nets to route, 0 wires removed.
    [INFO FLW-0089] 0 pins without an access point.
    [INFO FLW-0083] Guides cleared on 113654 kept nets.

========================== ========== ==============
figure (SPEF of estimate)  before     after
========================== ========== ==============
setup WNS, SS (ps)         +13.6      +2.6
hold WNS, FF (ps)          +2.0       +4.0
clock-pin slew, SS (ps)    274.8      97.2
buffers (BUF, HB)          12,639     12,686
cells without fillers      118,686    118,733
========================== ========== ==============

The clock-pin figure after the repair is not a result. The worst pin
(94 to 97 ps) sits on a delay buffer's net whose two far sinks moved to a
copy, and the timer still reads that net's old parasitics, with the wire
to the far sinks, from the SPEF. The placement probe above, which
estimates every net again, gave 74.2 ps for the same split. The access
list was empty because the global route's database holds the access
points of its own session. A first try of this run, with the parasitics
from the estimator as in the first stubbed run, stopped in the resizer
with EST-0104 (inconsistent parasitics state) after the copies were made
through the database API. With the parasitics from a SPEF, which is the
stage's real case, the resizer ran.

Runs on the fourth route
------------------------

The stage ran twice on the fourth route's database (``make views
THREADS=8``, then a trial in a scratch folder), and both runs were
stopped in the router's first pass. The repair itself behaved as on the
stubbed runs. On the extracted SPEF it found +5.8 ps of setup and -3.4 ps
of hold, and it added 142 cells::

    worst slack max 5.8
    worst slack min -3.4
    [INFO FLW-0086] 10 clock nets over 75 ps at SS, 10 clock buffers added.
    [INFO RSZ-0038] Inserted 3 buffers in 2 nets.
    [INFO RSZ-0032] Inserted 129 hold buffers.
    [INFO RSZ-0098] No setup violations found
    [INFO FLW-0081] 142 cells added, 0 resized, 286 nets to route, 144 wires removed.
    [INFO FLW-0089] 0 pins without an access point.

In the first run the guides of the 113,565 untouched nets were cleared,
as the stage then did. The router's first pass went from no violations
at 20% of the die to 1,242,558 at 30%, with warnings on the short
segments of untouched nets near the markers, and its memory reached
43.9 GB at 40% after 32 minutes. We stopped it before it ran the machine
out of memory::

    [INFO FLW-0083] Guides cleared on 113565 kept nets.
    [INFO DRT-0157] Number of guides:     3522
        Completing 20% with 0 violations.
        Completing 30% with 1242558 violations.
        Completing 40% with 1242558 violations.
        elapsed time = 00:32:11, memory = 43860.72 (MB).

The router's source was read to find out what it does with a routed
database in a new session. It loads every net's wires and marks the nets
that have them as routed. In its first three passes it routes only the
nets without wires and keeps the others as they are. From the fourth pass
on it may rip up any net that has guides. A net without guides can never
be ripped up, but its shapes are still checked, so the clearing of guides
made the untouched nets immovable and did not make the pass any shorter.
It also explains the 5,031 open nets of the first try on the second route,
where nets whose wires the incremental global route had removed kept no
guides. Where the 1.2 million violations come from was not found, because
the run was stopped before the router wrote its marker report.

The stage now keeps every guide, joins the new cells' supply pins before
the route, writes the router's marker report after every pass, and takes
a bound on the router's passes (``ECO_ROUTE_END_ITER``). A second run with
these changes and a bound of three passes ran in a scratch folder beside
the sign-off run. Its first pass had no violation at 10% of the die after
7 minutes, at 20.8 GB, and the system's out-of-memory killer ended it when
the two runs together filled the 47 GB of the machine (it had been given
the highest out-of-memory score for that case, and the sign-off run
went on).

After the sign-off run found the first stage of the core reset
synchronizer driving a lockup latch (``signoff_fourth_route.rst``), the
stage also takes out every lockup latch whose input comes from a flop
that samples ``rst_n`` or ``rp_rst_n`` (FLW-0091), hangs the next scan
input on that flop, and writes a chain list without the latch for the
final scan-shift simulation. On the fourth route's database, without the
repair and the route, it found exactly one::

    [INFO FLW-0091] Lockup latch lockup_4_139 after u_core_reset.meta$_DFF_P_ taken out.

A first version that took any flop fed from a port also took out
``lockup_0_25`` after a parameter-map input register, and was narrowed to
the reset ports.

A third run, alone on the machine after the sign-off run was stopped,
kept every guide, took out the lockup latch, and was bounded to one
router pass (``ECO_ROUTE_END_ITER=1``). The repair added 143 cells and
left 289 nets to route. The router's first pass then met the same wall as
the first run, so clearing the guides was not its cause::

    [INFO FLW-0081] 143 cells added, 0 resized, 289 nets to route, 146 wires removed.
        Completing 10% with 0 violations.
        Completing 20% with 0 violations.
        Completing 30% with 1242509 violations.

The count rose to 1,986,120 at 60% of the die and ended the pass at
3,161,906 after 1 h 40 min, with 45 GB of the machine's 47 GB in use. The
router's connectivity check after the pass then reported 16,717 nets
with a pin that their wires do not reach and 15,930 connectivity breaks,
on nets that the repair never touched (``_000000_``, ``rp_wdata[12]``),
and the run ended there without a database::

        Completing 100% with 3161906 violations.
    Error: net19889 2 pin not visited #guides = 9
    Error: checkConnectivity break, net _000000_

So a router in a new session does not take the kept wires of about
16,000 nets as joined to their pins, and the millions of violations
follow from that, whatever the guides. It matches the 5,031 broken nets of
the first try on the second route. Why the wires read back from the
database do not reach the pins (access points chosen again by
``pin_access``, or wire ends that the database does not keep) was not
found. The stage cannot be used in this form. The next attempts are to
leave out ``pin_access`` and ``-no_pin_access`` so that the router takes
the access points saved with the route, or to move the repair into the
routing stage's own session, where the router keeps its state and routes
only the changed nets.

Each pass of the router over the routed die therefore takes over an hour
(7 minutes a tenth of the die) and 21 to 44 GB, whatever the number of
changed nets. A stage of one to three passes costs 1.5 to 4 hours on this
machine and cannot run beside another large job. Until a run ends with
no marker and no open net, ``make final`` reads the routed database and
the ECO stage stays out of the chain (``ECO=yes`` puts it back).

Control on a small design
-------------------------

To tell a fault of the router from one of this block's database, the
same sequence ran on the platform's own small example (``gcd``, routed by
the installed flow scripts into a scratch folder, two threads). A new
session read the routed database, took out the fillers, put a
``BUFx2`` in front of one load of each of 20 nets, legalised, removed the
wires of the 40 nets so changed and ran the incremental global route and
three router passes. Both forms of the stage's route ended clean, the
one with ``pin_access`` and ``-no_pin_access`` and the one with the
router's own pin access::

    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0195] Start 3rd guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.

A third run on a database routed with ``-save_guide_updates``, as this
block's route stage does, also ended with no marker, and none of the
three printed a connectivity error. So a router in a new session can
join kept wires, and the 16,717 broken nets of the third run on the
fourth route come from something in this block's database that the small
design does not have. What that is was not found. The small design fits
in few routing tiles, so a fault at the edges of the router's tiles
would not show there.

The same edits made in the routing session itself, after a first route
of the small design, also ended with no marker. There the second
``detailed_route`` did not read the design again (no DRT-0150 line): it
kept its own objects and recomputed pin access for the 450 instances
near the changes only. On this block the stage reads the routed
database in a new session, so the kept wires come from the database,
which is where the fault shows. A repair inside the route stage's
session would avoid that read, but every router pass over this die takes
about an hour, so it would lengthen the route stage past the time that a
session leaves for it. It was not tried on this block.

Checks of the stage itself
--------------------------

The report and the final checks were run once with the router replaced
by a stub, so that the 109 changed nets stayed without wires. The stage
stopped as it must::

    unrouted_nets       109
    [ERROR FLW-0082] The router left 0 markers and 109 unrouted nets.

Failed or not checked
---------------------

- The stage still routes the whole block a second time, which doubles
  the time from placement to GDS (about 4 h at 12 threads for each route).
- Why a router in a new session finds about 1,500 spacing markers at the
  clock nets' kept wires, which the first route left clean, was not
  traced.
- The repair's 8 ps hold margin did not cover the second route's move of
  setup (up to 18 ps on the ring). The threshold swap after the route
  covers setup only; a hold loss of the same size would need another
  round of repair and route.
- The changed nets have no parasitics between the repair and the second
  route's extraction. Setting up the placement estimate after the SPEF is
  read stops with EST-0104 (inconsistent parasitics state), so the repair
  sees those nets as pin loads alone.
- The latch removal found no latch to take out on run C.
- The swap step takes every LVT cell on a short path, 35 cells where the
  resizer needed two. Its leakage cost is small: ``report_power`` with
  the kit's TT Liberty on the second route's database and on the swapped
  one gives 159.4 and 159.7 uW of standard-cell leakage (65.2 and
  65.5 uW in combinational cells), beside 2.06 mW in the macros' views.
  The SLVT share stays far under its limit.
