Surviving mutants
=================

The sign-off's mutant check on the five-place RTL (commit ``f275112``)
passed with four survivors, the same as on the earlier forms::

    signoff run signoff/edec.toml --only lock,design,bench,coverage,mutants --out build/signoff_runs/places -j 4

    PASS  mutants      2 of 2 items passed, 711 s
    note: survivor 8 (all): rtl/edec_lane_add.sv:54: g_lane[2].u_lane.u_ring.u_probability.g_level[0].propagate_in[2] inverted in 'propagate_in[position] & propagate_in[position-DISTANCE]', in the logic of g_lane[2].u_lane.u_ring.u_probability.g_level[0].propagate_out
    note: survivor 29 (all): rtl/edec_lane_ring.sv:207: g_lane[1].u_lane.u_ring.stage1_shift[1] stuck at 1 in 'stage1_shift != 5'd0', in the logic of g_lane[1].u_lane.u_ring.stall (Yosys's $reduce_bool, pin A, bit 1 of 5)
    note: survivor 97 (control): rtl/edec_lane_ring.sv:207: 'stage1_shift != 5'd0' stuck at 1, in the logic of g_lane[1].u_lane.u_ring.stall
    note: survivor 105 (control): rtl/edec_lane_fetch.sv:445: g_lane[2].u_lane.u_fetch.bank_valid stuck at 1 in 'slot_valid[0] | bank_valid', in the logic of g_lane[2].u_lane.u_fetch.coming_valid

We looked for a test for each and found that none of the four changes
anything at the ports, so no test can catch them. The proofs below were
run with Yosys in a scratch folder outside the repository. Each mutation
was also made by hand in a copy of the RTL (in every lane), and all twelve
bench runs gave logs equal to the real RTL's line for line, per-lane cycle
counts and latency lines included.

Mutants 29 and 97
-----------------

Both hold the term ``stage1_shift != 5'd0`` of the ring stall at 1, so the
ring would stall when the bits are short although no shift is due. The bit
buffer computes ``bits_ready`` from the same shift and substream, and with
a shift of 0 the head is never needed, because the read position is at
most 63. ``sat -set shift 0 -prove bits_ready 1`` on ``edec_lane_bits``,
with every flip-flop left free, proves ``bits_ready`` high for a shift of
0, and the same run with a shift of 1 finds a counterexample. The stall is
therefore the same function with and without the term.

Mutant 105
----------

It holds ``coming_valid`` at 1. Its one reader is the ring's context
prediction when stage 1 does not claim. The fetch keeps three words held or
in flight from the fourth busy cycle until its last fetch, and at most two
of them are in flight, so slot 0 or the bank register holds a word whenever
a word is left to claim. A substream that still has a word to claim
therefore never takes the prediction while ``coming_valid`` is low. This
argument is not a formal proof. An assertion added to a copy of the lane,
which checked ``coming_valid`` at every such prediction with words left,
held in all twelve bench runs.

Mutant 8
--------

It inverts one propagate input of the probability adder's first level. The
sum does change, but its only reader is the clamp compare with 1023. That
compare changes only for operands whose low 16 bits of the blend's sum and
carry vectors add up to 114,688 or more, and ``sat`` over every estimate,
weight and table probability gives at most 113,024, so the clamp is the
same function in both readings of the mutant's text. The margin is small
(1,664), which may be why the sign-off's own proof closed on one earlier
run and not on the others. Its proofs of these four mutants stop at their
20 s CPU limit with empty logs, so it counts them as survivors.
