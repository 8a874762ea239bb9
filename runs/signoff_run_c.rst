Sign-off run on run C
=====================

Run C of the fifth build (``route_fifth_pass.rst``) went through the
final stage, the GDS and the views, and then through one whole run of
signoff 1.6d in modes ``func`` and ``shift`` at SS, TT and FF::

    signoff run signoff/edec.toml -D build=build/edec -j 7 --record

It ran on the layout of commit ``1cbdb2f``, with the ECO stage left out
(``ECO=no``), and took about 1 h. The verdict::

    SIGNOFF FAIL edec (not signed off): 23 passed; failed: crossings, routing, clocks, rebuilt; open: slack, electrical; not applicable: frozen, antenna, levels, faults, record

Crossings, routing and clocks failed only because ``signoff/pending``
still held the fourth route's rows for them, and nothing failed under
those rows. The rows were removed. ``rebuilt`` failed because the run
began before the views of run C had been copied into ``views/``; a run of
that check alone afterwards passed (5 of 5). What stays open is hold on
seven endpoints and the slew of one pin.

Results
-------

=========================== ============================================= ==================
check                       run C                                         fourth route
=========================== ============================================= ==================
routing                     0 violations, 0 opens, 0 shorts, 603,119 um    1 M3 marker
drc, lvs                    pass                                          pass
grid, ir                    pass, 0.93% on VDD, 0.98% on VSS (estimate)   pass after a fix
power                       111.7 mW at TT on the workload (estimate)     111.7 mW
setup at SS                 +9.3 ps                                       +5.8 ps
hold                        -8.2 ps at FF on 6 endpoints, -2.1 ps at SS   -3.4 ps at FF on 17
                            on 1; met at TT
clock slew at TT            55.1 ps (limit 60)                            232.8 ps
data slew at SS             1 pin, 354.0 ps (limit 320)                   7 pins, 357.1 ps
port-register skew at SS    35.0 ps (limit 55.6)                          26.3 ps
crossings                   pass once the stale row is removed            1 fail
equiv, rtl, gatesim         pass                                          pass
bench, coverage, mutants    16 of 16; 100% lines, 99.6% branches;         same
                            28 of 30 and 18 of 20
=========================== ============================================= ==================

The hold misses at FF are one path class. The dispatcher's input
register ``in_data[0]`` drives lane 0's bit-buffer entries through one
inverter, and the gated clock of those entries arrives 83 ps after the
register's::

    0.2274 ^ u_dispatch.in_data[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.3117 v g_lane[0].u_lane.u_bits.g_substream[1].g_entry[1].data[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    0.3108 ^ g_lane[0].u_lane.u_bits.g_substream[1].g_entry[1].data[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    -0.0082   slack (VIOLATED)

The hold repair at the global route left +9.5 ps at FF on its own
estimate, so the extraction moved these paths by about 18 ps. The miss at
SS is the scan input of lane 3's ring register ``stage2_blend_sum[9]``
from ``scan_in[16]``. The slew miss is the scan input of the same ring's
``stage2_blend_sum[4]``.

The project's own checks on this layout are in ``route_fifth_pass.rst``:
all pass but register skew (79.0 ps at SS against the aim of 60 ps).
The views check passed with 36 items once the abstract script and the
check took the keep-out blockage that now reaches the die edges.

Not done
--------

* No ECO ran on this database, so the hold and slew misses stand.
* The project's fault runs (``check-faults`` and the others that ``make
  signoff`` calls) were not run on this layout, apart from the views
  faults, which were caught. The fault of a keep-out blockage missing
  from the layout has no planted case.
* The run was not ``make signoff`` from a clean checkout.
