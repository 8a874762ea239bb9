Sign-off runs on the fourth route
=================================

The fourth route (``route_fourth_pass.rst``) went through the final
stage, the GDS, the views and two whole sign-off runs with signoff 1.6d,
in modes ``func`` and ``shift`` at SS, TT and FF. The ECO stage did not
run to its end (``eco_stage.rst``), so the final stage read the routed
database itself (``ECO=no``).

- Run 1: ``make signoff THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record``
  at commit ``8f160ee``, 1 h 5 min for the command, then the project's own
  checks.
- Run 2: the same layout in a kept folder (``build/fourth_route``), with
  the final stage of commit ``dac49b5``, which joins the supply pins of the
  tree's delay buffers, then
  ``signoff run signoff/edec.toml -D build=build/fourth_route -j 7 --record``
  (the own checks were to follow with ``BUILD=build/fourth_route``).

The verdict of run 1::

    SIGNOFF FAIL edec (not signed off): 22 passed; failed: crossings, grid, routing, ir; open: slack, clocks, electrical; not applicable: frozen, antenna, levels, faults, record

Run 2 was stopped after 36 minutes, once its ir check had passed, to
free the machine for the ECO stage. By then 22 checks had run: grid, ir,
power, lvs, equiv, gatesim, bench, coverage, size, structure, placement,
macros, parasitics and corners passed, and crossings, electrical and slack
were open on the rows that ``signoff/pending`` now lists. Mutants, drc,
routing, rtl, constrained, exceptions, clocks and sdc did not run, and the
run wrote no verdict, so ``runs/signoff.csv`` holds run 1's figures.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - run 1
     - run 2
   * - lock, rebuilt, design, bench, coverage, mutants
     - pass: 16 of 16 bench runs, 100% of lines and 99.6% of branches, mutants 28 of 30 and 18 of 20
     - pass (mutants not run)
   * - gatesim, equiv, rtl
     - pass: 24 of 24 gate runs; all 20,057 registers and 188 outputs proved equal to the synthesized netlist
     - pass (rtl not run)
   * - size, structure, placement, macros
     - pass: 99,650 synthesized cells (buffers and ties aside), 114,042 placed cells, 16,719 um2
     - pass
   * - grid
     - **fail**: 1,832 supply pins on no net, those of the 916 clock delay buffers
     - pass
   * - ir
     - **error**: the delay buffers' current could not be counted
     - pass: 6.51 mV (0.93%) on VDD, 6.88 mV (0.98%) on VSS, static, from ideal supplies at the M9 pins (estimate: abstract macros)
   * - power
     - pass: 111.7 mW at TT on the workload, 86.6 mW of it in the macros (estimate)
     - pass
   * - drc, lvs
     - pass: no marker in the rules that stock blocks keep; no open, short or untapped well
     - lvs pass; drc not run
   * - routing
     - **fail**: 1 marker, M3 spacing between VSS and net14992 at (121.312, 103.697) um
     - not run
   * - crossings
     - **fail**: the first stage of the core reset synchronizer also drives lockup latch ``lockup_4_139``
     - open, as run 1
   * - slack, setup
     - pass: +5.8 ps at SS, +147.6 ps at TT, +218.3 ps at FF (mode func)
     - pass, as run 1
   * - slack, hold
     - open: -3.4 ps at FF on 17 of 42,209 endpoints, +7.3 ps at SS, +2.6 ps at TT, in both modes
     - open, as run 1
   * - clocks
     - open: clock slew 232.8 ps at TT on 75 of 20,529 pins (limit 60 ps); port skew 26.3 ps at SS (limit 55.6 ps)
     - not run
   * - electrical
     - open: 7 pins at SS over the 320 ps slew limit, worst 357.1 ps
     - open, as run 1

Against the second route's run (``signoff_routed.rst``) the M4 markers at
the wall joints are gone (the joint gap), hold at SS is met, hold at FF
is -3.4 ps in place of -4.8 ps, the instance count is 118,686 in place of
127,599 and the routed utilization 65.13% in place of 68.42%. Clock slew
is far worse.

Project checks
--------------

============================== ======================================================
check                          result (run 1)
============================== ======================================================
floorplan and scan, routed     pass, 46 items; utilization 65.13% (allowed 52 to 68%);
                               118,686 instances against the ceiling of 121,000
withdrawn shape                pass in both netlists, the GDS and the kit view
SLVT share                     pass, 0.87% (988 of 114,042 cells)
four-state simulation          pass, and fails as it must without a reset
latency                        **did not run**: the Verilator build of the bench
                               hit the check's 900 s time-out, in the sign-off run
                               and twice more beside the ECO stage
scan shift, routed             pass
views                          **fail**: 1 M3 wire inside the keep-out opening of the
                               abstract (below)
register skew                  **fail**: 115.8 ps at SS (limit 60), 85.3 ps at FF
fault runs                     every damaged input failed as it must
============================== ======================================================

Causes
------

*Clock slew.* The worst pin, ``g_lane[1].u_lane.u_bits.g_substream[0].g_entry[1].data[44]``,
hangs on a leaf net of a gated subtree of lane 1's bit buffers. The leaf
buffer sits at (73.3, 66.0) um beside the subtree's branch points, and six
of its flip-flops sit at x 27 to 32 um, across wall pair 0, up to 75 um
away. A probe on the routed database (placement estimate) lists 18 clock
nets with a sink more than 65 um from the driver: the leaves of lane 1's
bit buffers, and trunk nets of the register tree whose branch buffers the
walls pushed up to 130 um from their sinks (347 ps at SS on the estimate).
The same estimate gives about 75 ps at SS for the leaf that extraction
puts at 232.8 ps at TT, so the tree stage, which sized the leaves on the
estimate, saw no problem. The root is lane 1's logic on both sides of
wall pair 0 (``placement_by_lane.rst``). The same far sinks are the
latest registers of the domain, which gives the register skew of 115.8
ps.

A trial of the tree stage (4 threads, scratch folder) added
``repair_clock_nets -max_wire_length 60`` after the tree and split every
leaf with a pin over 50 ps at SS (estimate) by a copy of its buffer. It
made the skew worse, 92.3 ps at SS against 52.3 ps on the estimate,
because a copy hangs on the net above the leaf, so the long wire moves up
one level and the far flip-flops of lane 1 come out 47 ps later than the
rest of their group (550.5 ps at most against a median of 503.6 ps). It was
not kept. The split on extracted parasitics in the ECO stage has the same
weakness and was judged only on estimates.

*Hold.* The 17 endpoints at FF are fetch slot words and table registers
of lane 0, captured by gated clocks that arrive up to 55 ps after the
ungated clock of the bank output registers that launch them::

    0.2363 ^ g_lane[0].u_lane.u_fetch.u_bank1.read_data[59]$_DFFE_PP_/CLK
    0.2917 ^ g_lane[0].u_lane.u_fetch.g_slot[1].stored_word[123]$_DFFE_PP_/CLK
   -0.0034   slack (VIOLATED)

The ECO stage's repair on the extracted database found 121 such endpoints
and added 129 hold buffers, but its route did not finish.

*Electrical slew.* The worst pin is a scan input of lane 3's ring
(``stage2_blend_carry[7]/SI``, 357.1 ps at SS); the other six are the
scan-enable pins of lane 2's parameter clock gates, 1.1 ps over at most.
The ECO stage's repair found the same two nets.

*Grid and IR.* ``global_connect`` skips do-not-touch cells (ODB-0383), and
the tree stage marks its 916 delay buffers do-not-touch before any later
stage joins their supply pins. The final stage now lifts the flag for the
connection (run 2). The tree stage now joins them before it sets the
flag (``8f248f2``), which takes effect at the next build.

*Crossings.* The scan order changed clock group right after
``u_core_reset.meta``, so the lockup latch between the groups takes its
input from the synchronizer's first stage. The ECO stage now takes such a
latch out and hangs the next scan input on the first stage, as the
sign-off check accepts for the other synchronizers. The stitch script
now puts synchronizer first stages at the head of their group
(``8f248f2``). Global placement rebuilt in a scratch folder with it puts
``u_core_reset.meta`` first in chain 4 with no latch after it, and the scan
check passes its 109 items.

*Keep-out.* Net ``net13516`` runs on M2 along y = 164.205 um, 0.045 um
above the core, and down M3 at x = 213.201 um, 0.225 um east of the core,
through the northeast corner. The routing blockage of the keep-out covers
the core's corner only, and the abstract opens the corner up to the die
edge, so the views check found the wire in the opening. The floorplan
stage now runs the blockage on to the die edges (``8f248f2``), and its
check passes on the rebuilt floorplan; no route has been made with it.

Not run or not checked
----------------------

- The ECO stage, so none of its repairs are in this layout.
- The latency check (above). The bench's own assertion on the six-cycle
  bound held in all 16 bench runs of run 1, on the same RTL as the last
  passing latency check. The check was run alone on the next day, at
  ``bb4c34b`` with the same RTL, and passed: the longest latency was
  6 cycles in each of its four runs, after a bench build of 13 minutes.
- The M3 marker was not looked at beyond its position, beside an M2-to-M5
  supply via stack.
- Paths through the macros rest on their typical-only abstract timing
  views, and the macro power on the requirements' estimates.
