Design review
=============

The plan was reviewed before design work by three independent passes that
had only the requirements and the plan, each hunting one kind of fault:
ordinary operation, limits and mode changes, and budgets. A second reading
of the plan added cases S1 to S5. Each row below gives the failing case
that was shown, its severity, the fix now in the specification, and the
test or run that covers it. Run names are the testbench's plusargs
(``test=...``) or the records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With a fixed word-to-substream assignment and in-order release, a
       34-bin word 0 beside 8-bin words 1 to 5 holds the finished words
       back: 66 bins take 102 cycles (0.65 per cycle).
     - serious
     - The next word goes to the substream that finishes first, the ring
       stalls only as a whole, words leave as they complete with their
       address, and the encoder follows the same rule.
     - ``test=long_short`` (case ``mixed``): per-lane order against the
       model and per-lane bins per cycle.
   * - R2
     - A map write in cycle 1 moves the map read, so the table read misses
       the substream's slot: address to probability takes 8 cycles, and a
       256-word burst 263.
     - serious
     - The fetch has the map port first, a colliding write waits in a
       one-word buffer, ``pm_ready`` comes from per-lane credits, and map
       reads are issued to meet the slot.
     - The six-cycle assertion in the lane, active in every run;
       ``test=mapwrite`` writes to decoding lanes in every cycle;
       ``test=long_short`` checks that a job's first word leaves a fixed
       number of cycles after its start plus its ring time, whatever the
       job's length.
   * - R3
     - One throughput figure over one span for all lanes hides a slow
       lane (0.907 for six good lanes and one 10% longer), and a 64-cycle
       context sweep caps a 1,000-bin job at 0.94.
     - moderate
     - The figure is the lowest per-lane figure, each over its own span,
       on full 2,048-latent jobs, and contexts carry per-word valid flags
       in place of a sweep.
     - ``test=workload`` prints ``FIGURE lane_bins_per_cycle``;
       ``test=long_short`` runs unequal lanes and holds case ``zeros``
       (one-bin latents only) to 0.9 bins per cycle.
   * - R4
     - The kit's model of ``fakeram_256x64`` ORs each write into the
       array, so 0x15 over 0x2A reads 0x3F, and an uninitialised array
       gives X on the first latent.
     - moderate
     - The project models every macro itself, with a plain write and a
       stated read-during-write result.
     - ``test=corner_cases`` rewrites a lane's map with other data between
       two jobs.
   * - R5
     - Toggle handshake across independently reset domains: ``rst_n``
       alone with a write pending loses the write, and with none pending
       replays the held access; ``rp_rst_n`` alone replays too.
     - serious
     - The handshake is re-initialised only when both resets are
       asserted; ``rst_n`` alone delays a pending access, ``rp_rst_n``
       alone swallows its acknowledge, and the port takes nothing while
       the core is in reset.
     - ``test=rst_core``, ``test=rst_rp`` and ``test=rst_both``: each reset
       in each cycle of a transfer, after odd and even access counts;
       ``test=rst_min``: an access presented in the first cycle after each
       release, performed exactly once.
   * - R6
     - A synchronous reset behind a closed clock gate never reaches the
       gated flops, and the packer then sends ``lat_valid`` with random
       data before any start.
     - serious
     - The clock-gate wrapper holds its gate open while its domain's
       reset is asserted, and the minimum reset length covers the latch
       and one gated edge.
     - Gate-level runs from random starts (sign-off ``gatesim``), the
       four-state simulation, ``test=rst_both`` at minimum length, and
       ``test=rst_min``: power-up from random register contents with both
       resets at the minimum length, then each reset alone and together at
       the minimum length.
   * - R7
     - ``rst_n`` falling just after an edge lets ``bs_ready`` accept a
       chunk while the dispatcher clears, and writes in the strip
       registers are lost.
     - moderate
     - The registered reset forces ``bs_ready``, ``pm_ready`` and
       ``lat_valid`` low in the cycle it clears the logic; the interface
       states that writes accepted just before the reset may be lost.
     - ``test=rst_core``: ``rst_n`` at each phase of traffic, checking
       that no handshake completes in reset; ``test=rst_min``: map writes
       and chunks presented from the first cycle after release reach the
       next job.
   * - R8
     - A chunk against the ``bs_room`` rule or with a bad tag waits at the
       shared input and hangs every lane.
     - moderate
     - Tags are checked at the input register; a bad chunk is dropped and
       sets a sticky error bit; only that lane's output is undefined until
       it is flushed.
     - ``test=malformed``: rule-breaking source and bad tags, other lanes
       bit-exact, then a flush and a clean job.
   * - R9
     - A 22 um east strip puts the keep-out in front of 71 of the 75 pins
       of lane 5's map bank 0.
     - serious
     - Every macro pin face keeps a 6 um band free of macros and
       blockages, and the east strip is at least 28 um wide.
     - The floorplan check, seen to fail on a 22 um east strip; the placed
       layout.
   * - R10
     - A 6,000 um2 cell estimate cannot hold 18,700 flops; 16 chains would
       carry 1,240 flops each; about 2,200 macro inputs need hold buffers.
     - moderate
     - Outline and strips from the trial synthesis; 20 chains of at most
       about 1,100 flops; ``LANES`` chosen with repair, tree and tap cells
       counted.
     - Trial synthesis record in ``runs/``; the scan check; the placed
       instance count.
   * - R11
     - Stage 3 ending on context-store pins leaves about 780 ps of logic,
       not 950.
     - moderate
     - The context write goes one cycle later from a register, with the
       bypass covering the re-read; both candidate addresses are formed in
       stage 2.
     - Placed timing of the loop stages at SS in ``runs/``.
   * - R12
     - A core shorter than a wall leaves a pin face against another macro.
     - moderate
     - Under 136 um the context store turns R90 under the table.
     - The floorplan check (pin faces clear) on the trial floorplan.
   * - S1
     - The mean's integer part never reached the output, and an 8-bit
       scale index with a fraction cannot form a 7-bit table address.
     - serious
     - The mean has two fraction bits; the latent is ``mean_int + q``,
       saturated to 16 bits; the address is the scale saturated at 31 with
       the fraction.
     - Model test (mean 3.25 decodes to 3); ``test=corner_cases`` (case
       ``saturate``).
   * - S2
     - After a dropped chunk, a start can neither keep nor empty the FIFOs
       safely, since the source may already have sent the next job's
       chunks.
     - serious
     - A start keeps the FIFOs; a per-lane flush empties them, with a
       status bit, and is required after an error.
     - ``test=malformed`` (flush, then a clean job).
   * - S3
     - The source cannot tell when ``bs_room`` includes its chunks, so a
       third chunk can overflow a FIFO.
     - serious
     - Credits are counted at the west input register, so ``bs_room`` in
       cycle t+1 counts every chunk accepted up to cycle t.
     - ``test=workload`` and ``test=backpressure``: a source that sends
       whenever the bit is high, with the overflow error bit checked clear.
   * - S4
     - A blend of 0 gives a split of 0, so an outlier cannot be coded and
       renormalization has no valid shift.
     - serious
     - The ten-bit probability is clamped to 1 to 1022 after truncation,
       so both parts of every split are at least 32.
     - Model test of the clamp; ``test=corner_cases`` (case ``outlier``:
       smallest scale, weights 0x00 and 0xFF; case ``clamp``: blends at the
       top of the ten-bit range).
   * - S5
     - Asynchronous reset assertion reaches ports, clock gates and SRAM
       controls untimed, so ``pm_ready`` can fall inside a neighbour's
       setup window.
     - serious
     - Both resets are synchronized for assertion and release, and the
       registered reset forces the ports, opens the gates and clears the
       logic in one cycle.
     - ``test=rst_core``, ``test=rst_rp`` and ``test=rst_min``; the
       sign-off timing of the reset paths.
