Port faults mended in the RTL
=============================

Three faults of the RTL were seen at the ports in simulation, at
``LANES`` = 4 and 8, with both clocks at or slightly above their rated
frequencies. All three were mended in one change of the RTL (commits
``84758ea`` and ``3e075d7``), and each got a bench check that fails on the
RTL before the change (``c79ac7d``) and passes after it. The block was then
laid out again from an empty build folder, so far up to the global route.

Table write repeated across a core reset
----------------------------------------

A ``TAB_HI`` write sends ``tw_valid`` to its lanes in its execute cycle E
and waits for every lane's ``tw_done`` before the acknowledge toggles. A
lane registers the macro write at the end of E+2, so the macro is written
at the end of E+3, and the toggle flips at the end of E+5. A core reset
alone that was first seen in E+3 to E+5 returned the engine to idle and
cleared ``TAB_ADDR`` and ``TAB_LO``, but left the acknowledge toggle, so
the engine ran the access a second time against the reset values. Lane 3's
word 0x4C and lane 0's word 0 were then both written, and ``TAB_ADDR`` read
0x001.

The fix makes a ``TAB_HI`` write that the core has executed complete in
its lanes through a core reset alone:

- the engine stays in its table wait through the reset and acknowledges
  the write once the reset has ended and every lane is done;
- the engine's pending lanes and each lane's table-write buffer, request
  registers and ``tw_done`` are cleared only with both resets
  (``table_rst``), and the two clock gates of the buffer open with that
  reset, not with the core reset, so the buffered word survives;
- ``TAB_ADDR`` moves on in the cycle after the execute cycle, since the
  lanes take the address in that cycle, so an executed write leaves
  ``TAB_ADDR`` at its reset value after the reset.

A write the core had not executed is still performed once after the
reset, at lane 0's word 0.

Lane busy after its last word
-----------------------------

A job ended when its last word had left and ``ring_pending`` was clear.
``ring_pending`` includes the deferred shift and refill of each
substream's last bin, which waits for chunk bits, while the word assembly
let the last word leave before that refill. With a chunk that held only
final refill bits still missing, the lane showed busy after ``lat_last``,
and a start written then was ignored.

The fix holds the job's last word in the lane's output register until
every substream has taken its final refill bits. The first form used a
copy of ``ring_pending`` registered one cycle late, and ``long_short``
failed, since a job whose first word is its last (case ``single``) gave
that word one cycle later than the other jobs::

    BENCH FAIL test=long_short t=44094.479 ns: lane 0: first word (addr 00, ring time 21, case steady, LEN 82) left 21 cycles after the start edge plus its ring time, 22 in the first timed job

The ring now registers the value that ``ring_pending`` takes in the next
cycle, which is exact once no bin is live and no word is claimed, the only
state in which the job's last word waits. The word then leaves in the same
cycle as before whenever its bits are there.

Merge not round-robin among lanes
---------------------------------

Each merge stage of the packer granted round-robin among its three inputs,
the bus from the west and the strip's two lanes. The west bus carries every
lane to the west of the stage, so it got the share of one lane. The fix
grants by lane tag. A stage keeps a mask of the lanes it has served in the
current round, a lane in the mask waits while any waiting candidate is not
in it, and the round starts again when none is left. This costs a mask of
``LANES`` flops and a tag decode in each stage.

Bench checks
------------

The checks sit in existing runs, because the sign-off allows the bench
twelve runs. ``rst_core`` sweeps ``rst_n`` across a ``TAB_HI`` write to an
idle lane, to all lanes and to a decoding lane, from before the access is
presented to beyond its acknowledge. The table is write-only at the ports,
so after each step the bench decodes short jobs whose latents use exactly
the words concerned, once for each outcome, from cases that the generator
builds with both tables (``table_before``, ``table_after``, ``table_kept``
and ``table_written``). ``long_short`` holds back the one chunk that only
the last word's final refill reads (case ``refill_a``), and it runs equal
jobs on every lane with ``lat_ready`` high one cycle in 3 and in 4 (cases
``merge`` and ``merge_short``). Every run also checks that a lane reads
idle in the first ``STATUS`` read after its ``lat_last``.

On the RTL before the mend the bench fails in both runs::

    BENCH FAIL test=rst_core t=49571.709 ns: TAB_HI write to an idle lane, rst_n falling 7.11 ns after it was presented, TAB_ADDR 001 (performed  after it): lane 3's word 4c does not decode as unchanged
    BENCH FAIL test=long_short t=50881.578 ns: lane 0: last word (lat_last) left before substream 1 had the chunk holding its final refill bits
    BENCH FAIL test=long_short t=50906.300 ns: STATUS 00000001 shows lane 0 busy in the first read after its last word
    BENCH FAIL test=long_short t=53479.096 ns: case merge, lat_ready one cycle in 3: word counts of the waiting lanes 16 apart (lanes 0..3 48 49 48 64 when the first finished), round-robin allows 3
    BENCH FAIL test=long_short t=56528.791 ns: case merge_short, lat_ready one cycle in 4: word counts of the waiting lanes 26 apart (lanes 0..3 32 32 32 57 when the first finished), round-robin allows 3

On the mended RTL all twelve runs pass in 42.8 s, against a budget that
went from 40 to 45 s for the new checks. The workload's lowest lane gives
0.9908 bins per cycle over 10,631 cycles (0.9907 before). The sign-off's
functional checks on the mended RTL and this bench
(``signoff run --only lock,design,bench,coverage,mutants``) pass:

=================== ============================== ==============================
check               before the mend                mended
=================== ============================== ==============================
bench               16 of 16 items                 16 of 16 items
coverage            100% of lines, 99.6% branches  100% of lines, 99.6% branches
mutants, all        28 of 30                       29 of 30
mutants, control    18 of 20                       18 of 20
=================== ============================== ==============================

Three mutants survive, and no run catches them. Two are one change, the
term ``stage1_shift != 5'd0`` of lane 1's ring stall held at 1
(``edec_lane_ring.sv`` line 207, drawn once over all modules and once in
control logic), which stalls the ring when the bits are short although no
shift is due. The third holds lane 2's ``bank_valid`` at 1 in the fetch's
``coming_valid`` (``edec_lane_fetch.sv`` line 445). They were not traced
further here.

The merge check also runs at ``LANES`` = 8, from run-time copies of
``rtl/edec.sv`` and the bench with that lane count
(``BENCH_LANES=8 scripts/bench.sh``, part of ``make signoff``). It fails on
the RTL before the mend and passes on the mended RTL::

    BENCH FAIL test=long_short t=8864.669 ns: case merge, lat_ready one cycle in 2: word counts of the waiting lanes 52 apart (lanes 0..7 12 13 12 37 36 60 60 64 when the first finished), round-robin allows 3
    BENCH FAIL test=long_short t=15955.071 ns: case merge_short, lat_ready one cycle in 4: word counts of the waiting lanes 241 apart (lanes 0..7 15 16 16 47 47 141 141 256 when the first finished), round-robin allows 3

    test=long_short,only=merge   PASS       1.87

An eight-lane build takes about an hour on this machine, because one
generated file compiles for most of it.

Layout of the mended RTL
------------------------

The working build folder was empty at the start, so every stage ran from
the committed files at ``3e075d7`` with ``THREADS=8``:

============== ========
stage          time (s)
============== ========
2_floorplan    110
3_1_gpl        1,409
3_2_place      408
4_cts          1,498
5_1_grt        1,621
============== ========

.. list-table::
   :header-rows: 1

   * - figure
     - before the mend (run C)
     - mended RTL
   * - synthesized cells
     - 105,747
     - 106,240
   * - synthesized area (um2)
     - 13,643.3
     - 13,734.2
   * - utilization at the floorplan (same outline)
     - 53.2%
     - 53.5%
   * - instances after the tree stage
     - 118,411
     - 118,923
   * - setup / hold after the tree stage (ps)
     - +9.8 / +7.5
     - +10.0 / +9.6
   * - instances after the global route
     - 119,080
     - 119,499
   * - setup at SS / hold at FF after the global route (ps)
     - +0.0 / +9.5
     - +4.3 / +9.1
   * - hold buffers at the global route (RSZ-0032), hold cells in its database
     - 535, 4,183
     - 548, 4,101
   * - global route wire, overflow
     - 806,956 um, none
     - 807,749 um, none

``make checks`` passed on this build (floorplan, global placement, scan
chains and shift simulation, withdrawn shape, threshold share, four-state
run). The placement stage's picture of the mended RTL
(``port_faults_place.png``, written by ``flow/layout_png.py``) is below. It
was not compared cell by cell with the placement before the mend.

.. image:: port_faults_place.png

A hold margin of 20 ps at the global route's repair was tried first,
since on run C a path that this repair left at +9.5 ps at FF read -8.2 ps
after extraction. The repair then found 17,304 endpoints inside the margin,
against 581 with the margin of 10 ps, because the tree stage leaves most
short paths between 10 and 20 ps. It was stopped before it ended, as its
buffers would have taken the block over the routed instance limit, and the
margin stays at 10 ps.

Detailed route and ECO stage
----------------------------

``make gds`` then ran from the global route on, at 12 router threads and
8 for the other stages. This machine routes faster than the one of run C.
The first route took 1 h 31 min, and its passes left about what run C's
did:

======== ============== ============== =================
pass     markers        run C          time
======== ============== ============== =================
0        33,009         33,268         20 min 24 s
1        4,182          4,492          27 min 18 s
2        2,963          3,049          21 min 26 s
3        137            143            14 min 07 s
4        0              6              2 min 25 s
======== ============== ============== =================

The ECO repair (4 min 09 s) read the first route's extraction::

    worst slack max 7.6
    worst slack min 1.7
    [INFO FLW-0086] 1 clock nets over 75 ps at SS, 1 clock buffers added.
    [INFO RSZ-0038] Inserted 6 buffers in 5 nets.
    [INFO RSZ-0046] Found 40 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 42 hold buffers.
    [INFO FLW-0081] 49 cells added, 0 resized, 95 nets changed, 46 wires removed.

Hold was met before the repair (+1.7 ps), and the 40 endpoints are those
under its 8 ps margin. The stitch of the mended RTL put no lockup latch
after a reset synchronizer, so none was taken out. A first ECO route that
kept the first route's wires stopped on DRT-1231 (``eco_stage.rst``,
section "Mended RTL, wires kept, clock rule taken off"), and the route
step again removes every wire and routes the whole block. That route took
1 h 33 min and ended with no marker (33,154, 4,309, 3,164, 185, 3, 1, 1
and 0 markers after its passes) and no antenna violation. The swap step
found no path within its 3 ps margin and swapped no cell.

========================== ============ ============ ============
figure (flow's timer)      first route  ECO route    final stage
========================== ============ ============ ============
setup WNS, SS (ps)         +7.6         +10.9        +10.9
setup TNS, SS (ps)         0.0          0.0          0.0
hold WNS, both corners     +1.7         +5.0         +5.0
max slew violations        57           23           23
worst clock pin, SS (ps)   82.5         82.6         n/a
buffers (BUF, HB)          12,909       12,958       n/a
cells without fillers      119,499      119,548      119,548
router markers             0            0            n/a
========================== ============ ============ ============

Hold is taken with ``scan_en`` and ``test_mode`` free.

The 23 slew violations after the ECO route are the inputs of one net,
``net11106``, which a ``BUFx12`` at 18.4 x 99.9 um drives to 58 NAND
gates spread over 17 x 23 um of lane 0's strip. They read up to
349.0 ps against the 320 ps limit at SS. On the first route's extraction
the same inputs read up to 315.4 ps, and the 57 violations there lay on
other nets, which the repair buffered. With its 5% margin the repair
works to 304 ps, so ``net11106`` was inside the margin on the extraction,
yet the repair left it as it was. Why was not traced. The second route's
wire then put it over the limit. The item is in ``signoff/pending``.

Sign-off
--------

The whole sign-off run on this layout, the project's final checks and
what failed are in ``signoff_mended.rst``. ``make -k checks-final``
passed on the same build: routed floorplan and instance count (119,548
against 121,000), withdrawn shape, threshold share (0.82% SLVT), four-state
run, latency (6 cycles at most), scan shift through all 20 chains, the
eight-lane merge run, the views check, and register skew (51.0 ps at SS,
31.3 ps at FF, against the aim of 60 ps).

The layout picture of the final stage is ``layout.png``.
