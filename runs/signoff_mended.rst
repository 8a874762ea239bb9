Sign-off on the layout of the mended RTL
========================================

The layout of the mended RTL (``port_faults.rst``) went through the
first route, the ECO stage, the final stage, the GDS and the views, built
by the flow at commit ``24c98ef``, and then through one whole run of
signoff 1.6d in modes ``func`` and ``shift`` at SS, TT and FF::

    signoff run signoff/edec.toml -D build=build/edec -j 8 --record

It took 27 min, the routing check among them, which had not finished on
the ECO database before the mend. The verdict::

    SIGNOFF FAIL edec (not signed off): 26 passed; failed: gatesim, clocks; open: electrical; not applicable: frozen, antenna, levels, faults, record

Results
-------

=========================== ==================================================
check                       result
=========================== ==================================================
lock, rebuilt, size         pass (100,190 logic cells against 144,000)
placement, structure        pass
design, bench, coverage     pass (bench 16 of 16)
mutants                     pass, the same three survivors as before
equiv, rtl                  pass
crossings                   pass (8 of 8)
grid, ir                    pass, 0.93% on VDD, 0.98% on VSS (estimate)
routing                     pass, 0 violations, 0 opens, 0 shorts, 602,832 um
drc, lvs                    pass
slack, corners              pass (36 of 36, 11 of 11)
power                       111.6 mW at TT on the workload (estimate)
macros, constrained, sdc    pass
exceptions, goals           pass
electrical                  open: data slew on one net (below)
clocks                      fail: clock pin slew at TT (below)
gatesim                     fail: every final-netlist run from one random start state (below)
=========================== ==================================================

=================== ========== ========== ==========
slack (ps)          SS         TT         FF
=================== ========== ========== ==========
setup, func         +10.9      +171.8     +256.0
hold, func          +11.7      +11.1      +5.0
setup, shift        +4,732.7   +4,812.7   +4,857.1
hold, shift         +12.1      +11.1      +5.0
=================== ========== ========== ==========

Port-register skew is 23.7 ps at SS against the 55.6 ps limit. The
project's register skew check (``make check-skew``) reads 51.0 ps at SS
and 31.3 ps at FF over 19,805 flip-flops, under the aim of 60 ps, so its
row left ``signoff/pending``.

Data slew
---------

Inputs of one net are over the 320 ps limit at every corner::

    fail slew/func/FF: 23 pins over; worst _162456_/B 0.349 ns (at most 0.32), _162729_/B 0.349 ns (at most 0.32)
    fail slew/func/TT: 12 pins over; worst _162456_/B 0.3318 ns (at most 0.32), ...
    fail slew/func/SS: 10 pins over; worst _162456_/B 0.3271 ns (at most 0.32), ...

All of them are inputs of ``net11106``, a ``BUFx12`` with 58 NAND loads in
lane 0's strip (``port_faults.rst``). On the first route's extraction the
same pins read up to 315 ps. A run of the repair's commands alone on that
extraction gave::

    [INFO RSZ-0034] Found 5 slew violations.
    [INFO RSZ-0038] Inserted 6 buffers in 5 nets.

and left ``net11106`` at 315.3 ps, so ``repair_design`` takes only pins
over the limit itself as violations, and its 5% margin does not widen
that. The second route then raised the net by 11%. The item is in
``signoff/pending``.

Clock slew
----------

Three clock pins read 60.8 ps at TT against the limit of 60 ps::

    fail slew/func/TT: 60.825 ps (at most 60), g_lane[2].u_lane.u_ring.stage2_mean[2]$_DFFE_PP_/CLK; 3 of 20562 pins over

They are on ``eco_clock_0_net``, the net of the one leaf copy that the
ECO repair made. The copied cell is a ``BUFx4`` delay buffer of the tree
stage, and its 16 far sinks lie over 36 x 21 um, from lane 1's ring
through the dispatcher to lane 2's fetch. On the ECO route's extraction
its pins read up to 82.6 ps at SS, against 82.5 ps on the first route
before the split, so the copy moved the worst pin and did not lower it.
The item is in ``signoff/pending``.

Gate-level runs
---------------

Every run on the final netlist failed from one of its random start
states (seed 1) at the same time, while the other start states, the
synthesized netlist and the RTL passed::

    fail final/test=regs: fails from seed1: BENCH FAIL test=regs t=11.300 ns: rp_ack with no access presented

At 11.3 ns the register-port reset has been low for two ``rp_clk``
edges. The second edge is the one at which the synchronized reset takes
effect, and ``rp_ack`` shows for one cycle what that edge loaded, which
from a random state can be 1. The interface allows an acknowledge raised
at that edge to show for that one cycle. The bench judged the cycle
anyway in its idle state, where no access is presented. The check now
leaves that cycle to the reset checks (``tb/edec_tb.sv``, idle state of
the register-port monitor), which still require ``rp_ack`` low from the
next edge on.

With that change the bench, coverage, mutant and gate-level checks ran
again on the same layout (section "After the bench change").

After the bench change
----------------------

The four functional checks ran again on the same layout::

    signoff run signoff/edec.toml -D build=build/edec -j 10 --only bench,gatesim,coverage,mutants --out build/signoff_runs/bench_fix

    PASS  bench        16 of 16 items passed, 98 s
    PASS  coverage     3 of 3 items passed, 101 s
    PASS  gatesim      24 of 24 items passed, 443 s
    PASS  mutants      2 of 2 items passed, 555 s

The gate-level runs now pass from every start state, on the synthesized
and the final netlist. Mutants read 28 of 30 and 18 of 20, against 29 of
30 in the whole run: mutant 8 (``edec_lane_add.sv:54``, a propagate
input of the probability unit's adder inverted) was proved equivalent in
the whole run and was not proved in this one, so it counts as a
survivor here. Why the proof did not close was not traced. This run
shared the machine with the fault runs of the project's checks. The other
survivors are the three of ``port_faults.rst``. The whole sign-off run
has not been repeated with the changed bench.

Next form of the ECO repair
---------------------------

The repair now works to 272 ps (85% of the slew limit) by
``set_max_transition`` ahead of ``repair_design``, and splits the far
sinks of a slow clock leaf into groups that fit in 15 um, with a copy of
the leaf buffer for each group. A trial of the repair alone on the first
route's database and extraction (scratch build folder, not routed)
gave::

    [INFO FLW-0086] 1 clock nets over 75 ps at SS, 2 clock buffers added.
    [INFO RSZ-0034] Found 13 slew violations.
    [INFO RSZ-0038] Inserted 16 buffers in 13 nets.
    [INFO RSZ-0046] Found 44 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 44 hold buffers.
    [INFO FLW-0081] 62 cells added, 3 resized, 119 nets changed, 57 wires removed.

against 49 cells added in the form that was routed. The ECO route of this
form, the stages after it and a whole sign-off run have not run yet, so
whether it clears both slew items is not known.

Fault runs of the project's checks
----------------------------------

``make -k check-faults check-fault-xprop check-fault-scan-shift
check-fault-latency check-fault-views check-fault-skew`` ran on this
build with the changed bench. Every damaged input that ran was caught (13
faults of the floorplan, scan, withdrawn-shape, threshold, views and skew
checks, and the four-state run without a reset). The latency fault run
did not run: its bench build of the damaged RTL stopped on the script's
30 min time-out twice, once beside other runs and once alone on the
machine::

    make[1]: *** [/opt/sim/share/verilator/include/verilated.mk:283: Vedec_tb___024root__0.o] Terminated
    FAIL  latency: the bench does not build, see build/checks/faults/latency/build.log

So the latency check was not seen to fail on a bad input in this session,
and ``check-fault-latency`` stands as a miss. Why the build is now slower
than the time-out was not traced.
