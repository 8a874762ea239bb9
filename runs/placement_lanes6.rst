Placement at six lanes
======================

The first placement (``flow/3_place.tcl`` of the time, 8 threads) ran on
the six-lane netlist of 15:43, before ``LANES`` was set to 4. It decided
two things: the ring's stage 1 is the critical path with wires, and the
chains are too long at six lanes.

From the stage's report at SS, functional mode::

   worst slack max -224.97
   tns max -83477.71
   worst slack min -14.95
   g_lane[2].u_lane.u_ring.stage2_probability[9]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1054.36 1279.34 -224.97 (VIOLATED)
   g_lane[3].u_lane.u_ring.stage2_probability[9]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1054.44 1273.77 -219.33 (VIOLATED)

and from the stitcher::

   [INFO FLW-0042] Chains on clk: 1621 1621 1621 1622 ... flops.
   [WARNING FLW-0034] A clk chain holds 1621 flops, over 1100.

Diagnosis: every failing endpoint was the blended probability at the end of
ring stage 1, which ran from the context store's output through the blend
multiply and a full carry-propagate add. The fix in the lane RTL ends stage
1 in carry-save form and folds the clamp into stage 2's multiply; one lane
then met 1111 ps before placement with +80 to +156 ps, depending on the ABC
script. At four lanes the chains come to about 1,000 flops each.

=================  ============  ===========
figure             six lanes     after
=================  ============  ===========
setup WNS at SS    -225 ps       see the four-lane placement
instances          150,018       see the four-lane placement
longest chain      1,622 flops   see the four-lane placement
=================  ============  ===========
