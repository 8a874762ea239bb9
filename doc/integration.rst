EDEC integration notes
======================

EDEC is one hard block, ``edec``, in ASAP7, placed at the integrating level
as a macro with its own power grid up to M9. These notes give what the
integrating level needs from the hand-off views. The behaviour at the ports
is in *EDEC interface*. Figures below come from the layout of the mended
RTL after the ECO stage, judged in the run record *Sign-off on the layout
of the mended RTL*, unless a section names another run. The hand-off views
are built from that layout. It is the layout of the RTL before each lane
got its fifth output place (commit ``f275112``), which changes no port and
no pin. The present RTL's layout is not finished yet, so its figures and
views will replace these.

Hand-off views
--------------

``make views`` writes the views into ``views/`` under the build folder, from
the final database. The abstract LEF and the Liberty models are committed
under ``views/`` as well, and sign-off holds them equal to the rebuilt ones.

==========================  ==========================================================
view                        contents
==========================  ==========================================================
``edec.gds``                final stream, with the SRAM macros as empty cells
``edec.lef``                abstract with outline, pins and obstructions, keep-out open
``edec.v``                  final netlist without physical cells (taps, fillers)
``edec_pg.v``               the same netlist with ``VDD`` and ``VSS`` ports, for LVS
``edec_func.sdc``           block constraints in mode ``func``, as signed off
``edec_shift.sdc``          block constraints in mode ``shift``, as signed off
``edec.spef``               parasitics of the final extraction
``edec_func_ss.lib``        timing model, mode ``func``, SS
``edec_func_tt.lib``        timing model, mode ``func``, TT
``edec_func_ff.lib``        timing model, mode ``func``, FF
``edec_shift_ff.lib``       timing model, mode ``shift``, FF
``setup_kit.py``            kit set-up that leaves the withdrawn ``fakeram_256x128`` out
==========================  ==========================================================

The kit view that the block was built with is made by::

    FLOW_HOME=/path/to/OpenROAD-flow-scripts/flow python3 setup_kit.py build/kit

The two SDC files keep the block's driving cells (``BUFx4_ASAP7_75t_L``),
loads (5 fF) and port budgets, written against the block's mean clock
arrival. The integrating level replaces all three with its real drivers,
loads and arrival times.

Outline and pins
----------------

The die is 215.136 x 166.320 um with its origin at (0, 0), and the core is
210.816 x 162.000 um at (2.16, 2.16). Every signal pin sits on the die edge.

=====  =====  =======================================================  =====
side   layer  pins                                                     count
=====  =====  =======================================================  =====
west   M4     ``bs_*`` and ``pm_*``, from y = 3.5 to 162.8 um          224
east   M4     ``lat_*``, from y = 3.7 to 139.7 um, below the keep-out  142
south  M5     ``clk``, ``rst_n``, ``rp_*``, ``scan_*``, ``test_mode``  125
=====  =====  =======================================================  =====

The supply pins are the block's M9 straps, which the integrating level
connects from above:

====  =====  ==============================================================
pin   layer  shapes
====  =====  ==============================================================
VDD   M9     20 straps, 1.6 um wide, x = 6.96 to 212.16 um every 10.8 um
VSS   M9     20 straps, 1.6 um wide, x = 3.36 to 208.56 um every 10.8 um
====  =====  ==============================================================

The straps run from y = 2.151 to 164.169 um. The abstract obstructs M1 to
M9 over the whole block except the keep-out opening below and a strip of
0.68 um along the north edge, where the layout has no shape. No wire of
the integrating level may cross the block.

Keep-out
--------

A 22 x 22 um square at the northeast corner of the core, from (190.976,
142.160) to (212.976, 164.160) um, holds no cell and no wire of the block
on M1 to M7. The SoC places its process and thermal monitor there. The
abstract leaves M1 to M7 open from the keep-out's southwest corner to the
north and east die edges (190.976, 142.160 to 215.136, 166.320 um), so
that the monitor can be wired in from outside the block on M1 to M7. The
block's routing blockage covers the same area, so no wire of the block
runs there.

The block's M8 mesh and M9 supply straps pass over the keep-out and stay
obstructed, so the monitor must not use M8 or M9 there.

Power and IR drop
-----------------

Power is 111.6 mW at TT on the sign-off workload, of which 86.5 mW is
in the SRAM macros. The
static drop, from ideal supplies at the 20 M9 pins of each net at 0.7 V,
is within the limit of 2.5% per rail:

====  ==============  =======================  =======================
rail  drop            worst at                 left to the chip's grid
====  ==============  =======================  =======================
VDD   6.50 mV, 0.93%  context store of lane 2  1.57% (11.0 mV)
VSS   6.88 mV, 0.98%  context store of lane 2  1.52% (10.6 mV)
====  ==============  =======================  =======================

The last column is what remains of the limit for the chip's grid up to
the block's M9 pins.

Clocks
------

Both clocks enter on the south edge. ``clk`` (900 MHz) runs the core, with
19,805 flip-flop clock pins and the macros. ``rp_clk`` (200 MHz) runs the
register port with 86 registers. The two are asynchronous. The insertion
delays from the clock pin to the registers are below.
The means and the port-register spread come from the sign-off run, with a
``BUFx4_ASAP7_75t_L`` driving each clock pin. The flip-flop range comes
from the project's skew check on the same extraction, at SS and FF only.

========  ======  ==============  ====  ===============
clock     corner  min to max      mean  port registers
========  ======  ==============  ====  ===============
clk       SS      392 to 443      391   24
clk       TT      not measured    296   17
clk       FF      209 to 241      243   16
rp_clk    SS      not measured    94    2
rp_clk    TT      not measured    71    2
rp_clk    FF      not measured    58    2
========  ======  ==============  ====  ===============

All figures are in ps. The last column is the largest distance of a port
register (598 on ``clk``, 81 on ``rp_clk``, those that sample or drive a
port) from the mean. The mean and the flip-flop range are not taken over
the same pins, so the mean can fall below the range. The latest flip-flop on ``clk``
is in lane 1's fetch and the earliest in lane 3's ring, 51.0 ps apart at
SS against the project's aim of 60 ps. The port budgets in the block's SDC are taken at the
register nearest the mean arrival, so the integrating level balances its
clock at the block's clock pins against the mean figures.

Resets and start-up
-------------------

``rst_n`` resets the core and ``rp_rst_n`` the register port. Both are
asynchronous inputs, synchronized inside the block, and active low.

==========================  ===============================================
rule                        value
==========================  ===============================================
minimum length, each reset  25 ns (five ``rp_clk`` cycles, 22 ``clk`` cycles)
minimum overlap of both     25 ns
clocks during reset         both running
``test_mode``, ``scan_en``  held at 0 in operation
==========================  ===============================================

After power-up both resets are asserted together, with the clocks running,
for at least the minimum length. The first register access may follow in
the first ``rp_clk`` cycle after release. The SRAMs power up with unknown
contents, and a reset keeps map and table contents, so software then
boots the block in this order:

#. Tables: write ``TAB_ADDR`` (bit 11 set to load every lane), then for
   each of the 128 words ``TAB_LO`` and ``TAB_HI``. Each ``TAB_HI`` write
   commits the word and advances the address.
#. Weights and rates: ``WEIGHT`` and ``RATES`` if the reset values
   (0x80808080 and 0x00000074) do not suit, and ``LEN`` of each lane.
#. Parameter maps: the lane's ``LEN`` map words over the ``pm_`` port.
#. Start: ``CTRL`` bit ``l`` for lane ``l``. Chunks may arrive on the
   ``bs_`` port before or after the start, as ``bs_room`` allows.

Scan
----

The block has 20 full-scan chains, stitched by location after placement,
each in one clock domain, and ordered by clock group (one clock gate's
subtree, or the ungated tree). A lockup latch (``DLLx1``, transparent
while its clock is low) sits where a chain passes from one group to the
next, so shift hold does not rest on the skew between groups. As stitched
by the current flow (``reports/scan_chains.txt`` of the global placement):

=========  ======  ===============================================  ==============
chains     clock   length (flops)                                   lockup latches
=========  ======  ===============================================  ==============
0 to 18    clk     1,042 or 1,043                                   24 to 45 a chain, 671 in all
19         rp_clk  86                                                none
=========  ======  ===============================================  ==============

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. The scan flop has
only an inverted output, so a chain of odd length gives its ``scan_in``
bit inverted at ``scan_out``. A lockup latch does not invert and adds no
shift cycle. Shift runs with ``test_mode`` = 1 and ``scan_en`` = 1 at up
to 100 MHz on both clocks, and capture keeps ``test_mode`` = 1 with
``scan_en`` = 0. In test mode the reset pins act at once and the SRAMs
are disabled.

Timing models
-------------

The Liberty models are written by ``write_timing_model`` from the final
database and the final extraction, each in a session with only its own
corner loaded. Mode ``func`` has SS, TT and FF. Mode ``shift`` has FF only,
since at the tester rate of 10 ns its setup is met by 4.73 ns at SS and
only hold can be at risk across the block's edge.

The models leave out:

* clock uncertainty, driving cells, loads and port budgets, which the
  integrating level sets for itself;
* the block's timing derates (5% on cells and nets, 10% on the macros).
  ``write_timing_model`` ignores ``set_timing_derate``: a model written
  without the derates has exactly the same arcs;
* paths inside the block, which sign-off covers at the block's own level.

We compared arcs against the block's sign-off paths on the second route.
The comparison was not repeated on the models of later routes. Each arc was put in
the block's own context (its SDC with drivers and budgets), and the slack
that it gives is set against the sign-off slack of the same port:

======  ====================  ======  ===============  ==========  ==========
corner  check                 arc     slack, sign-off  from model  difference
======  ====================  ======  ===============  ==========  ==========
SS      ``bs_data[4]`` setup  -88.4   292.6            320.0       +27.4
SS      ``pm_data[0]`` setup  -138.8  291.7            325.5       +33.8
SS      ``rp_req`` setup      353.0   2021.0           2043.4      +22.4
SS      ``lat_valid`` output  715.8   219.8            257.7       +37.9
SS      ``bs_ready`` output   650.7   233.1            267.8       +34.7
SS      ``rp_ack`` output     305.7   2208.4           2228.4      +20.0
SS      ``scan_in[11]`` hold  275.7   -6.0             10.3        +16.3
SS      ``bs_data[4]`` hold   144.1   117.7            142.0       +24.3
FF      ``bs_data[4]`` hold   120.1   45.4             53.0        +7.6
FF      ``pm_data[0]`` hold   137.3   30.3             23.4        -6.9
FF      ``scan_in[11]`` hold  170.5   0.3              2.6         +2.3
FF      ``bs_data[4]`` setup  -96.0   434.2            457.7       +23.5
FF      ``lat_valid`` output  420.7   411.2            425.0       +13.8
======  ====================  ======  ===============  ==========  ==========

All figures are in ps, outputs at 5 fF. The models are up to 38 ps
optimistic at SS and 24 ps at FF, which is the derate they leave out, and
they hide the hold miss of ``scan_in[11]`` at SS. Until the models carry
the derates, the integrating level must time the block's ports with at
least 40 ps of extra setup and hold margin, or flat with the netlist and
SPEF.

Estimates
---------

The SRAM macros have LEF abstracts and one typical Liberty view, which
every corner reads with a 10% derate. So the following figures are
estimates:

* macro power (86.5 mW of the 111.6 mW) and the IR drop that rests on it;
* every path that starts or ends at a macro pin, in the block's sign-off
  and in the models;
* DRC and LVS, which see the macros as empty cells.

Open items
----------

The block is not signed off. These items stand open:

* data slew on one net, up to 349.0 ps against 320 ps at FF, and clock
  pin slew on three pins, 60.8 ps against 60 ps at TT, both after the ECO
  route, in the sign-off's pending list;
* the layout of the present RTL, through the ECO stage and sign-off;
* release 1.0 from a clean checkout of the present commit (run record
  *Release 1.0* for the part built from an earlier one).

Beside these, the models lack the derates (see Timing models).
