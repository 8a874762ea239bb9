Runs
====

One row per run that decided something. Slack is at SS in mode ``func``
with ideal clocks until the tree is built; hold is judged after the tree.
Area is standard-cell area without taps.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - trial synthesis, six lanes
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 19,115
     - ``trial_synthesis.rst``
   * - trial synthesis, four lanes
     - synthesis
     - +92 (no wires)
     - 0
     - -20 (no wires, FF)
     - none
     - none
     - 13,741
     - ``trial_synthesis.rst``
   * - placement, six lanes
     - detailed placement
     - -225
     - -83,478
     - not judged
     - not run
     - none
     - not recorded
     - ``placement_lanes6.rst``
   * - placement, four lanes
     - detailed placement
     - -1.7
     - -1.7
     - not judged
     - not run
     - none
     - 15,050
     - ``placement_lanes4.rst``
   * - placement, four lanes, repeat with denser grid
     - detailed placement
     - -9.6
     - -46
     - not judged
     - 0 (judgement route)
     - none
     - 15,054
     - ``placement_lanes4.rst``
   * - clock tree, first pass
     - clock tree and repair
     - +8.9
     - 0
     - -70.0 (FF, SI pins)
     - not run
     - none
     - not recorded
     - ``clock_tree.rst``
   * - global route, first pass
     - global route and repair
     - -36.7
     - -376.5
     - +0.3 (FF)
     - 0
     - none
     - not recorded
     - ``clock_tree.rst``
   * - detailed route, first pass
     - stopped in pass 3
     - not timed
     - not timed
     - not timed
     - 0
     - 5,591 (router, after pass 2)
     - not recorded
     - ``route_first_pass.rst``
   * - clock tree, second pass (automatic clustering)
     - clock tree and repair
     - +9.4
     - 0
     - -68.0 (FF, SI pins)
     - not run
     - none
     - not recorded
     - ``clock_tree.rst``
   * - global route, second pass (M2, M3 derated)
     - global route and repair
     - -39.4
     - -585.9
     - -50.1 (FF)
     - 0
     - none
     - not recorded
     - ``clock_tree.rst``
   * - placement after the RTL change (987bc21)
     - detailed placement
     - -15.6
     - -146.2
     - not judged
     - 0 (judgement route)
     - none
     - 15,086
     - ``placement_lanes4.rst``
   * - global route, second pass (987bc21)
     - global route and repair
     - -1.8
     - -3.8
     - +3.0 (FF)
     - 0
     - none
     - not recorded
     - ``route_second_pass.rst``
   * - detailed route, second pass
     - detailed route, five passes, fill
     - not timed
     - not timed
     - not timed
     - 0
     - 8 (router)
     - 17,563
     - ``route_second_pass.rst``
   * - whole sign-off run on the second route
     - sign-off (extracted, SS, TT, FF)
     - +0.9
     - 0
     - -6.0 (SS), -4.8 (FF)
     - 0
     - 8 (routing check), 0 judged by the deck
     - 17,563
     - ``signoff_routed.rst``
   * - ECO on the second route, first try
     - repair, then stopped in the router's first pass
     - +12.3 (estimated for new nets)
     - 0
     - +4.0 (estimated for new nets)
     - 0
     - 3,050,711 (router, pass 0), 5,031 broken nets
     - not recorded
     - ``eco_first_try.rst``
   * - joint gap, flow as at ``abbd9f4``
     - global route
     - -30.0
     - -864.4
     - +0.8 (12,180 hold buffers)
     - none
     - not routed
     - not recorded
     - ``clock_tree_balance.rst``
   * - joint gap, balanced tree and lockup latches
     - global route
     - +4.8
     - 0
     - +2.4 (1,321 hold buffers)
     - none
     - not routed
     - not recorded
     - ``clock_tree_balance.rst``
   * - timer correlation on the second route
     - final stage, timed again
     - +0.9
     - 0
     - -6.1 (SS), -4.76 (FF), as sign-off
     - none
     - not judged
     - not recorded
     - ``timer_correlation.rst``
   * - ECO on the second route, guides cleared on kept nets
     - router's first pass, stopped at 10% to keep memory for a main route
     - not timed
     - not timed
     - not timed
     - none
     - 0 at 10% of pass 0
     - not recorded
     - ``eco_stage.rst``
   * - ECO stage with extraction and router stubbed, on the global route
     - repair and legalisation of new cells
     - +2.2 (global-route estimate)
     - 0
     - +5.0 (FF)
     - none
     - not routed
     - not recorded
     - ``eco_stage.rst``
   * - ECO stage with leaf copies, router stubbed, on SPEF of the global route's estimate
     - repair and legalisation of new cells
     - +2.6 (estimate)
     - 0
     - +4.0 (FF)
     - none
     - not routed
     - not recorded
     - ``eco_stage.rst``
   * - third route, balanced tree and joint gap
     - detailed route, stopped in pass 2 at the end of the session
     - +4.8 (global route)
     - 0
     - +2.4 (FF, global route)
     - none
     - 5,682 after pass 1 (router)
     - not recorded
     - ``route_third_pass.rst``
   * - fourth route, balanced tree and joint gap
     - detailed route, fill
     - +4.8 (global route)
     - 0
     - +2.4 (FF, global route)
     - none
     - 1 (router, M3 spacing against VSS)
     - not recorded
     - ``route_fourth_pass.rst``
   * - ECO stage on the fourth route, guides of untouched nets cleared
     - detailed route, stopped in pass 0 at 1,242,558 violations and 44 GB
     - +5.8 (extracted, before repair)
     - 0
     - -3.4 (extracted, before repair)
     - none
     - not finished
     - not recorded
     - ``eco_stage.rst``
   * - ECO stage on the fourth route, all guides kept
     - detailed route, pass 0, ended by the out-of-memory killer beside a sign-off run
     - +5.8 (extracted, before repair)
     - 0
     - -3.4 (extracted, before repair)
     - none
     - not finished
     - not recorded
     - ``eco_stage.rst``
   * - sign-off run 1 on the fourth route, final stage on the routed database
     - sign-off, SIGNOFF FAIL
     - +5.8
     - 0
     - -3.4 (FF)
     - none
     - 1 (sign-off routing, M3)
     - 16,719
     - ``signoff_fourth_route.rst``
   * - sign-off run 2 on the fourth route, supply pins of the delay buffers joined
     - sign-off, stopped after the ir check (0.93% on VDD, 0.98% on VSS)
     - +5.8
     - 0
     - -3.4 (FF)
     - none
     - 1 (sign-off routing, M3)
     - 16,719
     - ``signoff_fourth_route.rst``
   * - tree stage trial, trunk repair and leaf split at 50 ps
     - clock tree, stopped in the timing repair
     - not recorded
     - not recorded
     - not recorded
     - not run
     - none
     - not recorded
     - ``signoff_fourth_route.rst`` (92.3 ps of skew at SS against 52.3 ps, not kept)
   * - floorplan and global placement with the keep-out, scan-order and tree-supply fixes (scratch folder)
     - global placement
     - not recorded
     - not recorded
     - not judged
     - not run
     - none
     - not recorded
     - ``signoff_fourth_route.rst`` (floorplan and scan checks pass)
   * - fifth build, run A: clock gates split by strip, balance to the latest entry
     - global route
     - -17.8 (global route)
     - -106.1
     - +9.7 (FF, global route)
     - none
     - not routed
     - not recorded
     - ``clock_gate_split.rst`` (122,105 instances, over the ceiling; not kept)
   * - fifth build, run B: late gates moved, balance to the 99th percentile
     - global route
     - -5.8 (global route)
     - -5.8
     - +8.2 (FF, global route)
     - none
     - not routed
     - not recorded
     - ``clock_gate_split.rst``
   * - fifth build, run B, detailed route at 8 threads
     - detailed route, stopped in pass 1 (on course for 6 h 40 min)
     - -5.8 (global route)
     - -5.8
     - +8.2 (FF, global route)
     - none
     - 37,170 after pass 0 (router)
     - not recorded
     - ``route_fifth_pass.rst``
   * - fifth build, run B, detailed route at 12 threads
     - detailed route, stopped in pass 1 (pass 0 in 59 min, 40.7 GB)
     - -5.8 (global route)
     - -5.8
     - +8.2 (FF, global route)
     - none
     - 37,170 after pass 0 (router)
     - not recorded
     - ``route_fifth_pass.rst``
   * - fifth build, run C: global route with M2 and M3 derated to 0.65 and 0.55
     - global route
     - +0.0 (global route)
     - 0
     - +9.5 (FF, global route)
     - none
     - not routed
     - not recorded
     - ``route_fifth_pass.rst``
   * - fifth build, run C, detailed route at 12 threads
     - GDS and views (4 h 09 min route, no marker)
     - +9.3 (final stage, extracted)
     - 0
     - -8.2 (FF, final stage, extracted)
     - none
     - 0 (router)
     - 16,781
     - ``route_fifth_pass.rst``
   * - fifth build, run C, whole sign-off run
     - sign-off (FAIL on stale pending rows; open: hold, one slew)
     - +9.3 (SS, extracted)
     - 0
     - -8.2 (FF, 6 endpoints)
     - none
     - 0 (sign-off routing and drc)
     - 16,781
     - ``signoff_run_c.rst``
   * - run C, ECO repair on the extraction and second route from the saved guides
     - ECO route (4 h 05 min at 12 threads, no marker)
     - -8.7 (extracted, 3 ring endpoints of lane 0)
     - -20.3
     - +6.0 (both corners, scan controls free)
     - none
     - 0 (router)
     - 16,789
     - ``eco_stage.rst``
   * - run C, ECO threshold swap (35 cells to SLVT)
     - GDS and views
     - +15.2 (final stage, extracted)
     - 0
     - +4.1 (final stage, both corners; +4.9 at FF in sign-off)
     - none
     - 0 (router)
     - 16,789
     - ``eco_stage.rst``
   * - run C after the ECO, part of a sign-off run (lvs, slack, electrical, parasitics, corners)
     - sign-off, five checks (FAIL on LVS: 16 M2 shapes missing from the GDS)
     - +15.2 (SS, extracted)
     - 0
     - +4.9 (FF), +11.7 (SS)
     - none
     - 0 router markers; sign-off routing and drc not run
     - 16,789
     - ``signoff_eco.rst``
   * - run C after the ECO, whole sign-off run with the fixed GDS stream
     - sign-off (FAIL on routing and drc: the route step's extraction had dropped the router's patches)
     - +15.2 (SS, extracted)
     - 0
     - +4.9 (FF), +11.7 (SS)
     - none
     - 35,724 (sign-off routing), 30,833 (sign-off drc)
     - 16,789
     - ``signoff_eco.rst``
   * - run C, ECO with the first route's wires kept (extraction in its own session)
     - ECO route, stopped in its third pass by DRT-1231 (pin without access point)
     - not timed
     - not timed
     - not timed
     - none
     - 1,539 (router, after the second pass; 1,429 at clock nets' double spacing on M1 and M2)
     - 16,789
     - ``eco_stage.rst``
   * - run C, ECO in the fixed form (extraction in its own session, databases written before the route's extraction)
     - GDS and views (4 h 25 min route step, no marker, 199,010 patches kept)
     - +15.2 (final stage, extracted)
     - 0
     - +4.1 (final stage, both corners)
     - none
     - 0 (router)
     - 16,789
     - ``eco_stage.rst``
   * - run C after the ECO in the fixed form, whole sign-off run
     - sign-off, stopped with the routing check unfinished (every other check passed, drc and lvs among them)
     - +15.2 (SS, extracted)
     - 0
     - +4.9 (FF), +11.7 (SS)
     - none
     - drc pass; routing not judged
     - 16,789
     - ``signoff_eco.rst``
   * - mended RTL (port faults), empty build folder
     - global route
     - +4.3
     - 0
     - +9.1 (FF, estimate)
     - none
     - not routed
     - 13,734 (synthesis)
     - ``port_faults.rst``
   * - mended RTL, first route
     - detailed route (1 h 31 min at 12 threads, no marker)
     - +7.6 (extracted, flow's timer)
     - 0
     - +1.7 (both corners, extracted)
     - none
     - 0 (router)
     - not recorded
     - ``port_faults.rst``
   * - mended RTL, ECO with the first route's wires kept and the clock rule taken off
     - ECO route, stopped at 20% of its first pass by DRT-1231 (pin without access point), 0 markers until then
     - not timed
     - not timed
     - not timed
     - none
     - 0 (router, at 20%)
     - not recorded
     - ``eco_stage.rst``
   * - mended RTL after the ECO stage, whole sign-off run
     - sign-off: 26 checks passed; gatesim (bench) and clocks failed; electrical open
     - +10.9 (SS, extracted)
     - 0
     - +5.0 (FF), +11.7 (SS)
     - none
     - drc pass; routing 0 violations
     - 16,878
     - ``signoff_mended.rst``
   * - fifth output place a lane (zeros rate), synthesis
     - synthesis
     - +92.1 (no wires)
     - 0
     - -20.1 (no wires, FF)
     - none
     - none
     - 13,771
     - ``zeros_places.rst``
   * - five-place RTL, global route before the last setup repair
     - global route (route started and stopped)
     - -60.2
     - -1,596
     - +8.8 (FF, estimate)
     - none
     - not routed
     - not recorded
     - ``zeros_places.rst``
   * - five-place RTL, global route with setup repaired after the legalization
     - global route
     - +5.1
     - 0
     - +8.8 (FF, estimate)
     - none
     - not routed
     - not recorded
     - ``zeros_places.rst``
   * - five-place RTL, first route and ECO repair
     - ECO repair (first route 2 h 05 min at 12 threads, no marker)
     - +18.3 (extracted, flow's timer)
     - 0
     - +1.6 (FF, extracted)
     - none
     - 0 (router)
     - not recorded
     - ``zeros_places.rst``
   * - five-place RTL, second route (ECO route) and threshold swaps
     - swap step (stopped on hold, FLW-0096)
     - -205.3 after the route, -99.3 after the swaps (extracted, flow's timer)
     - -1,032.8, then -165.3
     - -3.5 (FF, extracted)
     - none
     - 0 (router)
     - not recorded
     - ``zeros_places.rst``
