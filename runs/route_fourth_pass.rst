Detailed route of the balanced tree
===================================

This is the first completed detailed route of the current flow: walls with
a gap between stacked macros, scan chains ordered by clock group with
lockup latches, and the balanced clock tree (``clock_tree_balance.rst``).
It ran with ``make route THREADS=8`` from the global route that the
previous session had built (``route_third_pass.rst``), whose scripts are
unchanged, so the stages before the route were up to date and the router
started at once. The router's figures repeat the third route's exactly
where that one got to (36,349 and 5,682 violations after passes 0 and 1),
so the route is deterministic at a fixed thread count.

Router passes
-------------

==== ============== ========== ========================
pass elapsed        violations second route
==== ============== ========== ========================
pin  14 min 47      (access)   8 min 44
0    1 h 06 min 34  36,349     37 min 11, 35,267
1    1 h 27 min 37  5,682      47 min 55, 5,485
2    1 h 25 min 10  4,194      43 min 03, 4,092
3    1 h 02 min 59  209        29 min 14, 208
4    10 min 42      5          4 min 17, 17
end  3 min          1          0 min 51, 8
==== ============== ========== ========================

Peak memory was 38.9 GB, in pass 1. The whole stage took 5 h 35 min
(20,108 s), and the router's last step left one marker::

    [INFO DRT-0199]   Number of violations = 1.
    violation type: Metal Spacing
        srcs: net:net14992 net:VSS
        bbox = (121.3050, 103.6960) - (121.3200, 103.6970) on Layer M3

``check_antennas`` found no violation. The marker is of the same kind as
most of the markers after pass 1 (below), a signal wire on M3 against the
power grid's via stack. The ECO stage's route is expected to clear it,
since it routes again around its changed nets, but it was not run.

The stage's ``global_connect`` after the fill skipped 916 clock delay
buffers because they are marked do not touch (ODB-0383). Whether their
supply pins were connected in an earlier stage was not checked.

Where the markers are
---------------------

We read the marker report after pass 1 (5,682 markers). 2,424 of them
involve a supply net, and 1,732 of those are M3 spacing against VDD or
VSS. Their x positions repeat every 1.8 um, the pitch of the M5 straps:
every one of the 2,258 supply markers on M3 lies 0.3 to 0.6 um past a
strap's offset, where the power grid's via stacks from the M2 rails up to M5 land
on M3 and M4 in every row. The dense M5 straps were chosen for the rails'
drop, and the drop at the last sign-off was 1.04% against 2.5%, so a wider
strap pitch is the first thing to try to shorten the route. It changes the
floorplan stage, and the static drop must be measured again after it.

=========================== =======
class after pass 1          markers
=========================== =======
M3 spacing                  1,820
M2 end-of-line keep-out     1,071
M2 recheck                  452
M3 recheck                  336
M3 short                    312
M3 end-of-line keep-out     276
M4 end-of-line keep-out     272
other                       1,143
=========================== =======

Not done
--------

* The ECO stage, the final stage, the views and the sign-off run were not
  run on this route in this session, because the ECO alone takes about an
  hour and a half and would not have ended before the session's landing.
* No extraction of the routed database was run, so its setup, hold,
  slew and register skew are not known yet.
* The supply connections of the 916 do-not-touch clock delay buffers.
