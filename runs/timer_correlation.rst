Timer correlation on the routed database
========================================

The final stage of the second route times its own extraction with both
corners in one session and reports hold at -11.1 ps. On the same database,
sign-off reads hold at -6.0 ps at SS and -4.8 ps at FF, and both timers
read setup at +0.9 ps (Whole sign-off run on the routed database). We timed
``6_final.odb`` again in OpenROAD sessions of our own, with the flow's
Liberty files, kit RC script and SDC, 4 threads and 2.2 to 3.7 GB each.
Every session wrote the worst slack of each endpoint check at each corner
(41,775 setup and 41,769 hold checks). Sign-off keeps the same list for
every mode and corner, so every check was compared, not only the worst
paths.

.. list-table::
   :header-rows: 1

   * - session
     - corners
     - parasitics
     - SDC
   * - a
     - SS and FF together
     - the flow's SPEF
     - read before the SPEF, as in the final stage
   * - a2
     - SS and FF together
     - the flow's SPEF
     - read after the SPEF
   * - b
     - SS alone, FF alone
     - the flow's SPEF
     - read before the SPEF
   * - c
     - SS alone, FF alone
     - sign-off's ``SS.spef`` and ``FF.spef``
     - read after the SPEF, with sign-off's session settings
   * - d
     - sign-off's own slack lists (signoff 1.6d)
     -
     -
   * - e
     - SS and FF together
     - ``5_1_grt.odb`` with ``estimate_parasitics -global_routing``
     - read before the estimate

Mode ``func`` was used throughout, and session a was repeated in mode
``shift`` and with the scan controls free. Worst slack in ps:

.. list-table::
   :header-rows: 1

   * - session
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - e
     - -1.82
     - +12.38
     - +244.59
     - +2.97
   * - a
     - +0.86
     - -11.13
     - +266.34
     - -4.76
   * - a2
     - +0.86
     - -6.11
     - +265.36
     - -4.76
   * - b
     - +0.86
     - -11.13
     - +258.52
     - -4.76
   * - c
     - +0.86
     - -5.95
     - +263.86
     - -4.76
   * - d
     - +0.86
     - -5.96
     - +263.86
     - -4.76

Sessions a and e reproduce the worst slacks and endpoint lists in the
reports of the final stage and of the global route. Note that the final report labels its hold figure
``(fast, extracted)``, but ``worst_slack_cmd min`` takes the worst over
both scenes. The -11.1 ps is an SS path, and the FF scene alone ends at
-4.76 ps, as sign-off does.

Causes
------

*Extraction and sign-off's settings.* Sign-off's three SPEF files are the
flow's own, byte for byte apart from the ``*DATE`` line. Sign-off sets the
cut-layer resistances before it extracts, and the output does not change.
The derates come from the same SDC, and on-chip variation, CRPR in mode
``same_pin``, recovery and removal checks and gating checks are already on
in the flow's session::

    crpr 1 mode same_pin gated 1 recovery 1 analysis on_chip_variation

Session c equals sign-off on every one of the 83,544 checks at each corner
to within 0.01 ps. Extraction, derates and settings add nothing.

*Reference register of the port budgets.* ``at_mean_arrival`` picks the
register nearest the mean clock arrival at the moment the SDC is read. The
final stage reads the SDC before the SPEF, so the pick is made with no wire
load, and it lands on another register than sign-off's::

    flow      -reference_pin [get_pins {g_lane[2].u_lane.u_params.g_substream[1].stored_word[11]$_DFF_P_/CLK}] [get_ports {scan_in[11]}]
    sign-off  -reference_pin [get_pins {g_lane[3].u_lane.u_fetch.slot_table_valid[1]$_SDFFE_PP0P_/CLK}] [get_ports {scan_in[11]}]

At SS the clock reaches the flow's reference 5.18 ps earlier on its early
arrival and 0.78 ps earlier on its late one. Every path from an input port
then reads 5.18 ps less hold slack and 0.78 ps more setup slack than
sign-off, and every path to an output port the reverse. At FF the
shift is 0.88 ps on hold and 2.48 ps on setup. Register-to-register paths
are not touched (within 0.01 ps). This is the whole gap between -11.1 and
-6.0 ps on ``scan_in[11]`` to ``stage2_blend_sum[14]/SI`` of lane 2.

*Corners in one session.* With one corner loaded (session b) the flow reads
every register path as with both (0.00 ps). The corners only meet in the
reference pick, which has to serve both. With the SPEF read first (session
a2) the ports are left 0.16 ps from sign-off at SS and 1.57 ps at FF. In
the flow's order, FF alone picks a third register and moves the ports by
5.89 ps of hold and 5.34 ps of setup.

*Modes.* Mode ``shift`` in the flow's timer matches sign-off's shift run in
the same way (registers within 0.01 ps, ports as above). With the scan
controls free, as the hold repairs see the design, hold on a register
endpoint is never more than 0.01 ps more optimistic than the worse of
sign-off's two modes.

*Global-route estimate.* Here the timer is the same, and the parasitics
differ. On the estimate the clock tree arrives 34 to 38 ps later at SS and
21 to 24 ps later at FF, because the clock nets carry 21% more capacitance
and 23% more resistance than extraction gives. Launch and capture move
together, and the longer common path earns 2 to 3 ps more CRPR credit at
SS and 1.7 ps more at FF. The data paths decide the rest. For register
endpoints under 50 ps after routing, the median parts of the change in ps
(estimate less extraction, positive where the estimate reads more slack)
are:

.. list-table::
   :header-rows: 1

   * - part
     - setup SS (166 endpoints)
     - hold SS (7,653)
     - hold FF (35,628)
   * - launch clock and clock to output
     - -35.3
     - +35.3
     - +21.6
   * - data path
     - -17.9
     - +0.1
     - +0.7
   * - capture clock
     - +34.7
     - -37.4
     - -23.9
   * - library check
     - +0.1
     - -0.3
     - -0.1
   * - CRPR
     - +2.3
     - +2.9
     - +1.7
   * - slack
     - -19.2
     - +1.3
     - +0.7
   * - slack, 1% to 99%
     - -40.2 to +0.3
     - -9.6 to +11.5
     - -7.8 to +8.2

Setup is pessimistic on the estimate, since the critical paths have long
nets. Hold is optimistic by up to 12.5 ps on register endpoints near zero,
where the estimate overstates a short net. The worst FF miss,
``g_lane[2].u_lane.u_fetch.back_data[60]``, went from +4.15 to -4.76 ps.
Its data path was 9.9 ps slower on the estimate, because ``place13131``
drove 19.6 fF there against 13.2 fF extracted. Port paths lose more. The
SS miss went from +27.73 ps to -5.96 ps at sign-off, mostly on the net
from ``input14514`` to the flop, about 100 um of M2 along the bottom edge
of the die. The estimate gives that net 19.3 fF and 4.9 kohm,
and extraction gives 9.4 fF (0.09 fF/um with no neighbours) and 3.3 kohm,
so its wire delay fell from 40.2 to 18.5 ps. Summed over every signal net,
the estimate has 27% more capacitance and 27% more resistance than
extraction, and 14% and 15% more on nets over 0.5 fF.

*Layer RC.* A least-squares fit of each net's extracted capacitance and
resistance to its routed length on each layer (101,143 nets, with the vias
of each cut layer as further terms) gives the values below, in fF/um and ohm/um. The resistance fit equals the
extraction rules' own table, and the via fit (17.5, 17.7, 17.8, 12.2, 12.3
and 8.6 ohm on V1 to V6) lies within 0.6 ohm of the kit script's vias.

.. list-table::
   :header-rows: 1

   * - layer
     - routed wire (mm)
     - C, kit script
     - C, extraction
     - R, kit script
     - R, extraction
   * - M1
     - 0.0
     - 1e-10
     - not fitted
     - 70.4
     - 31.3 (rules)
   * - M2
     - 114.4
     - 0.1845
     - 0.1532
     - 46.2
     - 29.7
   * - M3
     - 199.7
     - 0.1540
     - 0.1702
     - 36.3
     - 31.3
   * - M4
     - 135.0
     - 0.1894
     - 0.1716
     - 20.3
     - 18.0
   * - M5
     - 75.3
     - 0.1716
     - 0.1576
     - 19.3
     - 19.0
   * - M6
     - 53.9
     - 0.1761
     - 0.1725
     - 11.9
     - 11.9
   * - M7
     - 4.5
     - 0.1470
     - 0.1507
     - 12.5
     - 12.5

On the routed lengths the kit script's values give 3.1% more capacitance
and 8.2% more resistance than extraction on signal nets, and 5.8% and 8.5%
on clock nets. M2 carries the largest error (1.20 times the capacitance
and 1.56 times the resistance). The rest of the estimate's excess comes
from the lengths and topology of the global route, not from the layer
values.

*Slew and capacitance.* After routing, the flow and sign-off list the same
three slew violators at FF (``place12718/A`` at 321.68 ps, ``_139971_/A2``
at 321.32 ps, ``_139972_/B`` at 320.84 ps) and the same worst load
(``_102932_/Y``, 17.51 fF of 23.04 fF). On the estimate those three pins
read 283.1 to 283.7 ps. With the limits lowered to 150 ps and 8 fF, each
listed pin was compared between sessions e and a. For pins at 240 to
320 ps on the estimate, the extracted slew is 1.181 times the estimate at
the 99th percentile at SS (1.244 at most) and 1.235 times at FF. For
drivers over 15 fF on the estimate, the extracted load is 1.168 times at
the 99th percentile (1.353 at most).

Differences by cause
--------------------

Figures are the flow's slack less sign-off's in ps, so a positive figure
is optimistic. Where a figure is given for input ports, output ports take
the opposite sign.

.. list-table::
   :header-rows: 1

   * - cause
     - register paths
     - port paths
     - sessions
   * - extractor and cut resistances
     - 0
     - 0
     - SPEF files
   * - derates, OCV, CRPR, check settings
     - ±0.01
     - ±0.01
     - c, d
   * - SDC read before the SPEF
     - ±0.01
     - inputs, hold -5.18 and setup +0.78 at SS, hold -0.88 and setup +2.48 at FF
     - a, d
   * - both corners in one session
     - 0.00
     - ±0.16 at SS, ±1.57 at FF
     - a2, d
   * - FF alone in the flow's order
     - 0.00
     - inputs, hold +5.89 and setup -5.34
     - b, d
   * - mode (shift, scan controls free)
     - ±0.01
     - as in mode func
     - a, d
   * - global-route estimate, setup
     - median -19.2 under 50 ps
     - inputs gain 5.3 ps or more near zero
     - e, d
   * - global-route estimate, hold
     - up to +12.5 under 20 ps, +22.1 under 40 ps
     - up to +33.7 at SS, +31.6 at FF
     - e, d
   * - slew and load after routing
     - 0
     - 0
     - a, d
   * - slew on the estimate
     - extracted up to 1.244 times the estimate (pins at 240 to 320 ps)
     -
     - e, a
   * - load on the estimate
     - extracted 1.168 times at the 99th percentile (drivers over 15 fF)
     -
     - e, a

On a sample of twenty setup and twenty hold endpoints at SS (the ten worst
of sign-off and ten drawn below 200 ps), session a differs from sign-off by
at most 0.01 ps on setup and 5.18 ps on hold (port paths), session c by
0.01 ps, and session e by up to 43.2 ps on setup and 33.7 ps on hold. At
FF (ten setup endpoints, since none lies below 200 ps, and twenty hold) the
largest differences are 2.48 and 0.88 ps for a and 4.27 and 15.10 ps for e.

Margins
-------

Loss is the slack on the estimate less the slack at sign-off, for
endpoints that the estimate puts near zero. The margins cover the losses
measured on this database.

.. list-table::
   :header-rows: 1

   * - margin
     - global route
     - figure
     - after routing
     - figure
   * - setup
     - 5 ps, as now
     - largest loss 1.68 ps over 561 register endpoints under 40 ps
     - 1 ps
     - input ports +0.78 ps at SS (+2.48 ps at FF, where setup has 260 ps to spare), registers 0.01 ps
   * - hold
     - 13 ps
     - largest loss 12.5 ps at SS and 11.0 ps at FF under 20 ps, 99th percentile 9.5 and 7.2 ps under 40 ps
     - 2 ps
     - registers 0.01 ps and FF ports 1.57 ps with the SPEF read first, output ports 5.18 ps at SS (6 ps) until then
   * - slew
     - 20%
     - extracted up to 1.244 times the estimate on pins at 240 to 320 ps
     - 0
     - same slews in the flow and at sign-off
   * - capacitance
     - 15%
     - 1.168 times at the 99th percentile for drivers over 15 fF
     - 0
     - same loads in the flow and at sign-off

The hold margin of 5 ps at global route left the nine hold misses of the
sign-off run. Port hold paths lost up to 33.7 ps from the estimate to
sign-off, on long nets along the die edge. We do not propose a global hold
margin of that size. Those paths should be repaired after routing, where
the flow's timer agrees with sign-off, or get a margin of their own. The
figures after routing hold only where every net is extracted, since a net
that a repair adds is estimated until the next extraction.

Suggested flow changes, not made:

* Read the SPEF before the SDC in the final stage and in any repair on
  extracted parasitics, so that the port budgets use sign-off's reference
  register.
* Report the worst hold of each scene in the final report, in place of
  the worst over both under the label ``fast``.

Not checked
-----------

* The margins were derived, not tried. No repair was run with them, so
  their cost in hold buffers, area and setup is unknown.
* The flow does not time the TT corner, so sign-off's TT hold (+0.7 ps)
  and its clock slew at TT (69.3 ps against 60 ps) have no counterpart
  here.
* One database state was compared, the second route and its global
  route. The uncommitted ECO stage was not run.
* The slew at each endpoint was not dumped (the path end returns the edge
  only), so slew was compared only on pins over 150 ps.
* Register clock-pin slews, which sign-off's clock check uses, were not
  compared.
* M1 carries no routed wire and was not fitted, and the M7 fit rests on
  4.5 mm of wire and 22 single-layer nets.
* The estimate was compared with extraction only after the last
  incremental route of the global-route stage, not during its repairs.

Changes that followed
---------------------

The final stage now reads the SDC after the SPEF and lists the worst hold
paths at each corner. Run again on the second route, it reports hold at
-6.1 ps at SS (``g_lane[2].u_lane.u_ring.stage2_blend_sum[14]`` SI) and
-4.76 ps at FF (``g_lane[2].u_lane.u_fetch.back_data[60]``), against
sign-off's -6.0 and -4.8 ps.

The global-route stage was run once on the balanced tree with the margins
proposed above (hold 13 ps with a 5 ps setup margin, slew 20%,
capacitance 15%), against the run with the old margins (hold 5 ps, none
on slew and load):

========================== ============= ==============
figure                     old margins   new margins
========================== ============= ==============
endpoints inside the hold  134           2,709
margin after the route
hold buffers added         156           2,535
instances                  118,686       121,109
setup WNS / TNS, SS (ps)   +4.8 / 0      -7.3 / -10.3
hold WNS, FF (ps)          +2.4          +5.6
========================== ============= ==============

The new margins put 3,700 hold buffers in the block, above the 3,000 that
the size plan allows, and the instance count above the routed ceiling
before routing, and they cost setup. The stage went back to the old
margins. The 12.5 ps that the estimate hides is left to the repair on
extracted parasitics after routing, where the two timers agree.
