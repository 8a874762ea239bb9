Sign-off on run C after the ECO stage
=====================================

The ECO stage (``eco_stage.rst``) turned run C into a new database: 82
cells added on the extraction, the whole block routed again from the saved
guides, and LVT cells swapped to SLVT on three short setup paths. This
record holds what the sign-off command has judged on it so far.

A stopped whole run
-------------------

A whole run started on the database of the swap step's third form, in
which the resizer had swapped two cells::

    signoff run signoff/edec.toml -D build=build/edec -j 8 --record

Its LVS found the nets of the two swapped cells without wires::

    FAIL  lvs          5 of 7 items passed, 645 s
            fail gds/wires: 16 wires, vias or pins of the database are missing from the GDS: on M2 at 128.814 37.683 um, ...
            fail opens: 5 of 114218 nets open: _045363_ (_099840_/B on M1 at 29.403 64.665 um does not reach _099739_/Y), net12476 (...), ...

The DEF had no ``ROUTED`` statement for those nets. The global router's
incremental mode, which the resizer's swaps went through, had removed
their wires, and neither the swap step nor the final stage counted nets
without wires. The run was stopped after 18 minutes. Before that it had
passed lock, size, placement, structure, design, grid, bench, coverage,
equiv and crossings. Its ``rebuilt`` check failed at once, because the
views had been cleared for rebuilding; a run of that check alone after
the views were rebuilt passed 5 of 5. The swap step now makes its swaps
through the database and stops on any net without wires
(``eco_stage.rst``).

Part of a run on the fixed database
-----------------------------------

After the fix, the final stage and the GDS were rebuilt and five checks
ran on the new layout::

    signoff run signoff/edec.toml -D build=build/edec -j 6 --only lvs,slack,electrical,parasitics,corners --out build/signoff_runs/eco_partial

    FAIL  lvs          6 of 7 items passed, 520 s
            fail gds/wires: 16 wires, vias or pins of the database are missing from the GDS: on M2 at 128.814 37.683 um, on M2 at 118.554 42.003 um, ...
    PASS  parasitics   3 of 3 items passed, 850 s
    PASS  electrical   13 of 13 items passed, 850 s
    PASS  corners      11 of 11 items passed, 853 s
    PASS  slack        36 of 36 items passed, 854 s

=================== ========== ========== ==========
slack (ps)          SS         TT         FF
=================== ========== ========== ==========
setup, func         +15.2      +172.0     +243.9
hold, func          +11.7      +12.6      +4.9
setup, shift        +4,760.8   +4,819.8   +4,843.8
hold, shift         +11.9      +11.6      +4.9
=================== ========== ========== ==========

Against run C before the ECO, hold went from -8.2 ps to +4.9 ps at FF and
setup from +9.3 ps to +15.2 ps at SS, and the slew miss (354.0 ps) is
gone. The hold and slew rows left ``signoff/pending``.

The LVS opens of the stopped run are gone. The 16 missing M2 shapes are
at the same places as in the stopped run, so the swap did not cause them.
The GDS stream (``flow/6_gds.py``, KLayout's DEF reader) warns on the
second route's DEF that it joins paths with short-edged segments on M2,
and run C's GDS, which passed this item, came from the first route. The
shapes lost there have not been traced yet, so the item stands in
``signoff/pending``.

The 16 missing M2 shapes
------------------------

The first missing shape lies on net ``_002588_``. Its route in the DEF
ends with an M2 segment of 3 nm whose end point has no extension::

    NEW M3 ( 130077 35559 ) ( * 37683 ) VIA23 ( 128820 * ) ( 128817 * 0 )

The database builds one rectangle per segment, each with the default
extension of half the wire width (9 nm on M2) at a point without its own
extension, so the M2 metal ends at x = 128.811 um. KLayout's DEF reader
joins a first or last segment shorter than half the width into the rest of
the path and gives the joined path the short end's extension, so its metal
ends at 128.817 um. The 6 nm between them, centred at the reported 128.814
um, is what LVS found missing. The stream warned once for each such path::

    Warning: Joining path (or parts of it) because of short-edged begin or end segments (layer M2 (20/0), first point 520308,150732) (line=662974, cell=, file=6_final.def)

The first route's DEF had no such end, which is why run C passed the item.
Twenty paths on the ECO database had one, one of them a point repeated
after a via to carry a zero start extension.

The stream now writes each such end segment as a route of its own before
KLayout reads the DEF, which gives the same rectangles as the database
(``GDS: 20 short end segments written as paths of their own``), and the
GDS stage fails when its log holds a joining warning. That test fails on
the log of the earlier stream (20 warnings, exit 1) and passes on the new
one. LVS alone on the new GDS::

    signoff run signoff/edec.toml -D build=build/edec --only lvs --out build/signoff_runs/lvs_fix

    FAIL  lvs          7 of 8 items passed, 207 s
            fail pending/gds/wires: nothing fails under the pending row edec:lvs:gds/wires: remove the row

The row left ``signoff/pending``. The views rebuilt from the new GDS match
the committed LEF and Liberty files byte for byte.

Whole run on the ECO database
-----------------------------

With the new GDS the whole run was repeated at commit ``88e5591``::

    signoff run signoff/edec.toml -D build=build/edec -j 7 --record

    FAIL  routing      5 of 23 items passed, 5147 s
            fail rules/Corner_Spacing/M2: 564 in .../routing/violations.txt: _000000_ and _005778_ at 195.399 129.933 um, ...
            fail rules/Corner_Spacing/M3: 5924 in .../routing/violations.txt: ...
            fail rules/Corner_Spacing/M4: 2914 in .../routing/violations.txt: ...
    FAIL  drc          3 of 9 items passed, 2623 s
            fail rule/V1.M2.EN.2: 29198 of 'enclosure of V1 by M2 on one side : 5nm' at (104.70, 132.11) in edec, ...
            fail rule/M3.S.6: 1446 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (99.03, 128.82) in edec, ...
    SIGNOFF FAIL edec (not signed off): 27 passed; failed: routing, drc; not applicable: frozen, antenna, levels, faults, record

Every other check passed, among them lvs (7 of 7), slack (36 of 36),
electrical, clocks (clock slew 53.3 ps against 60 ps), power
(111.7 mW at TT, estimate), ir (0.98%, estimate), gatesim, mutants, rtl,
equiv, crossings and rebuilt. The run wrote its 17 figures to
``runs/signoff.csv``.

The first V1.M2.EN.2 lies at a flip-flop's clock pin, where a leaf net
drops from M3 by a stacked VIA23 and VIA12. The GDS holds only the two
vias' M2 pads, each 5 nm past the cut, and the deck wants more on one
side. Run C's route had an M2 patch there from the router,
``NEW M2 ( 104697 132111 ) RECT ( -23 -9 0 9 )``. Its DEF holds 201,042
such patches in the nets, and the ECO database's none. A test on run C's
routed database gave the cause: after ``extract_parasitics`` in the same
session, ``write_def`` writes the wires in order and without a single
patch. The route step of the ECO stage extracted its new route for its
report before it wrote the database, so the database, its DEF and the
GDS lost every patch, and LVS, which compares the GDS with that database,
could not see it. The router's own marker count, taken before the
extraction, was zero.

The route step now writes its databases before the extraction, and the
final stage fails when the DEF's nets hold no patch. That test fails on
the present ECO DEF (``test`` exit 1) and passes on run C's route.

Own checks
----------

After the whole run, the project's checks and fault runs were run on the
same database::

    make -k checks-final check-faults check-fault-xprop check-fault-scan-shift check-fault-latency check-fault-views check-fault-skew

    PASS  floorplan check of build/edec/6_final.odb: 47 items, 0 failing
    PASS  withdrawn macro check: 4 items, 0 failing
    PASS  slvt share               0.91% of 114518 cells (1046 _SL), at most 28%
    PASS  latency check of rtl: 4 runs
    XPROP PASS
    PASS  scan shift check of build/edec/reports/5_3_eco_scan_chains.txt: 21 items, 0 failing, 249 s
    PASS  views check of build/edec/views: 36 items, 0 failing
    FAIL  register skew  77.0 ps at SS against 60.0 ps, latest g_lane[1].u_lane.u_bits.g_substream[0].g_entry[1].data[51]$_DFF_P_/CLK 490.4 ps, ...

Routed utilization is 65.41% and the instance count 119,162 against the
ceiling of 121,000. Register skew stays in ``signoff/pending``. Every
planted fault was caught but one: the latency fault run failed because
its bench, built from scratch, passed the script's 900 s build time-out::

    FAIL  fault not caught: 'bash scripts/check_latency.sh build/checks/faults/latency_rtl build/checks/faults/latency' exited 2 (expected 1), see build/checks/faults/latency.log

The time-out is now 1800 s. The fault run alone then built in about
16 min and caught the planted fault (1,004 s in all)::

    PASS  fault caught: FAIL  workload         lane 0 word 0 claimed 7 cycles after its address register

Whole run on the ECO route in its fixed form
--------------------------------------------

The ECO stage ran again with its extraction in a session of its own and
its databases written before the route step's extraction
(``eco_stage.rst``). The router left the same markers pass by pass as in
the route above, the final stage gave the same slack, and the DEF's nets
now hold 199,010 patches. The whole run on that database::

    signoff run signoff/edec.toml -D build=build/edec -j 8 --record

    PASS  rebuilt      5 of 5 items passed, 2 s
    PASS  lvs          7 of 7 items passed, 662 s
    PASS  slack        36 of 36 items passed, 913 s
    PASS  clocks       16 of 16 items passed, 2182 s
    PASS  drc          3 of 3 items passed, 2579 s
    PASS  mutants      2 of 2 items passed, 2637 s

The routing check had not finished when the run had to stop, 53 minutes
in. It had checked tile 17 (29 markers, M2 spacing and end-of-line keep-out
at y 54.990 and 97.956 um, which are its own tile cut lines) and tile 21
(13 markers, M4 end-of-line at y 25.296 and 59.856 um), split each in
three and checked the parts again (111, 46, 31 and 24, 10, 11 markers),
and had started on tile 13. Its verdict, and so the run's, is unknown,
and ``runs/signoff.csv`` was not rewritten, since the run records only
at its end.

========================== ====================== ======================
check                      patches lost (88e5591) fixed form (f4e9ca0)
========================== ====================== ======================
routing                    35,724 violations      not finished
drc                        30,833 violations      pass, 3 of 3
lvs                        7 of 7                 7 of 7
slack                      36 of 36               36 of 36
checks passed              27 of 29               every finished check
========================== ====================== ======================

The row ``edec:drc`` left ``signoff/pending``. The row ``edec:routing``
stays, with the reason that the check did not finish. The rebuilt views equal the committed
ones byte for byte. The GDS stage first stopped on the patches, which its
DEF rewriter did not know, and now passes them through
(``eco_stage.rst``).

The project's own checks and fault runs on this database
(``make -k checks-final`` and the fault targets) gave the same results as
above: every check passed but register skew (77.0 ps at SS, 51.2 ps at
FF, listed), and every planted fault was caught, the latency fault
included.

Not done
--------

* The routing check on this database, to its end.
* ``make signoff`` from a clean checkout, which holds two detailed routes
  and takes about 12 h. It is built in parts (``release_1_0.rst``).
