EDEC specification
=================

EDEC is the latent arithmetic decoder of the learned-image codec. The
hyperprior network writes a mean and a scale index for every latent into
per-lane parameter maps, the bitstream arrives as 64-bit substream chunks,
and EDEC returns signed 16-bit latents, eight to a 128-bit word. The block
has ``LANES`` lanes, each with three interleaved substreams, and each lane
decodes one bin per core cycle. The specification allows 4 to 8 lanes; the
trial synthesis set ``LANES`` to 4 (see Size and lane count below).

The block is one flat level, ``edec``, in ASAP7 at 900 MHz, with four
SRAM macros a lane (16 in all). Ports, registers and the rules that hold at them are in
:doc:`interface`. This document gives the coding algorithm that the
reference model, the encoder and the RTL share, the pipeline, the memories,
the clocks and resets, and the floorplan.

Coding algorithm
----------------

Every rule in this section is bit-exact. The Python model in ``model/``
implements it and is the reference for the testbench.

Latent parameters
~~~~~~~~~~~~~~~~~

A parameter-map word holds eight latents. Latent ``i`` of a word occupies
bits ``16*i+15 : 16*i``: the scale index in the low byte and the mean in the
high byte.

* The mean is a signed two's-complement number with two fraction bits
  (range -32.00 to +31.75). Its integer part ``mean_int`` is the mean
  shifted right arithmetically by two (the floor), and its fraction is
  ``mean[1:0]``.
* The scale index is unsigned. The table sees it saturated at 31:
  ``scale5 = min(scale, 31)``.
* The CDF table address is ``{scale5[4:0], mean[1:0]}`` (7 bits).
* The context group is ``scale5[4:2]`` (0 to 7).

The coded value is ``q = latent - mean_int``. Decoding gives
``latent = mean_int + q``, saturated to the signed 16-bit range. The
encoder codes only ``|q| <= 32769`` and limits larger ones to that, so a
latent more than 32769 from ``mean_int`` comes back as ``mean_int`` plus or
minus 32769 (latent -32768 with mean 31.75 returns -32738). Because the
decoded value always lies between ``mean_int`` and the encoded latent, the
output saturation acts only on a stream whose ``q`` was coded directly,
such as ``q = 32769`` with mean 31.75, which returns 32767.

Binarization
~~~~~~~~~~~~

A latent is coded as a sequence of bins. Bin kinds and their values:

=========  ======================================  =====================
bin        value 0 means                            probability source
=========  ======================================  =====================
zero       ``q == 0``, latent done                  table field 0, context
sign       ``q > 0``                                table field 1, context
gt1        ``|q| == 1``, latent done                table field 2, context
gt2        ``|q| == 2``, latent done                table field 3, context
exponent   unary class code, see below              context only
mantissa   plain bit                                one half (bypass)
=========  ======================================  =====================

For ``|q| >= 3`` let ``a = |q| - 3`` and the exponent class
``k = floor(log2(a + 1))``, which is at most 14. The class is sent in
unary: ``k`` exponent bins of value 1, then one of value 0, except that
class 14 has no closing 0. The ``k`` mantissa bits of ``a + 1 - 2**k``
follow, most significant first. A latent takes 1 to 32 bins.

The table fields are conditional on the bins before them: the gt1 field is
the probability that ``|q| == 1`` given ``q != 0``, and the gt2 field that
``|q| == 2`` given ``|q| >= 2``, for either sign. The model's default table
takes each field from a Gaussian of the latent around the mean, with
``sigma = 0.11 * exp(0.17 * scale5)``.

Contexts
~~~~~~~~

Every substream has 42 private contexts:

* ``kind * 8 + group`` for the zero, sign, gt1 and gt2 bins
  (kind 0 to 3, group from the scale), contexts 0 to 31;
* ``32 + min(j, 9)`` for the ``j``-th exponent bin of a latent
  (``j`` from 0), contexts 32 to 41.

A context holds two 16-bit estimates of the probability that its bin is 0,
a fast one and a slow one, in units of 2\ :sup:`-16`. Context ``c`` of
substream ``s`` lives in the context store at word ``21*s + c/2``, in half
``c mod 2`` (half 0 is bits 31:0, half 1 bits 63:32; in each half the fast
estimate is in the low 16 bits). A start marks every context of the lane as
unset; an unset context reads as 0x8000 for both estimates.

The context probability is ``p_ctx = (fast + slow) >> 1``. After a
context-coded bin with value ``b`` both estimates adapt, with the fast
shift ``rf`` and the slow shift ``rs`` (register ``RATES``)::

    b == 0:  est = est + ((65535 - est) >> r)
    b == 1:  est = est - (est >> r)

Probability and range split
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For zero, sign, gt1 and gt2 bins the table probability ``p_cdf`` of that
bin kind is blended with the context, using the kind's 8-bit weight ``w``
(register ``WEIGHT``)::

    p = p_ctx + ((w * (p_cdf - p_ctx)) >>> 8)     (arithmetic shift, floor)

Exponent bins use ``p = p_ctx``, and mantissa bins ``p = 0x8000``. The
split uses ten probability bits, clamped so that neither part of the range
can be empty, whatever the table, weights and context history::

    p10   = min(max(p >> 6, 1), 1022)
    split = (R[15:7] * p10) >> 3

Because ``R >= 0x8000`` after every renormalization, both ``split`` and
``R - split`` are at least 32.

Arithmetic decoder
~~~~~~~~~~~~~~~~~~

Each substream has a 16-bit range ``R`` and a 16-bit offset ``V``. At the
start of a substream's first word, ``R = 0xFFFF`` and ``V`` takes the first
16 bits of the substream. For each bin::

    if V < split:  b = 0, R = split
    else:          b = 1, V = V - split, R = R - split
    n = leading zeros of R (16 bits, 0 to 10)
    R = R << n
    V = (V << n) | next n bits of the substream

Substream bits are taken from each 64-bit chunk most significant bit
first. A substream that decodes ``N`` shift bits in total consumes exactly
``N + 16`` bits. The encoder writes ``ceil((N + 16) / 64)`` chunks and pads
the last one with zeros. When a job ends, the rest of each substream's last
chunk is discarded. A substream that decodes no word has no chunks.

Word assignment and output order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A job decodes map words 0 to ``LEN - 1`` of its lane (``LEN`` from 1 to
256). Substream ``s`` decodes in ring slot ``s``, so its ``k``-th bin of the
job is at ring time ``3*k + s``. Words 0, 1 and 2 go to substreams 0, 1
and 2. After that, each further word, in address order, goes to the
substream that is next to finish its current word, which is the one whose
last bin has the earliest ring time. Ring times never tie, so in terms of
bin counts the word goes to the substream with the fewest bins so far, the
lower substream on equal counts. A substream decodes its word's eight
latents in order, and its first bin of a new word follows the last bin of
the old one in its next slot.

Words leave the lane in the order in which their last bins were decoded.
Stalls stop the whole ring, so this order depends only on the bin counts,
and the encoder, which knows the bin counts from the binarization, builds
the three substreams with the same rule. The last word to leave carries
``lat_last``.

Pipeline
--------

Lane
~~~~

The decoder loop is a three-stage ring. Each stage holds a different
substream in every cycle, so a substream closes its loop in three cycles
and the lane decodes one bin per cycle.

1. Context state from the context store (read launched at the end of
   stage 3 of the same substream's previous bin, with a one-entry bypass
   when that bin updated the same context word), blend, the deferred offset
   shift and refill, and the previous bin's context write from a register.
2. Range split (multiply of ``R[15:7]`` by ``p10``) and the next bin's
   context address for both bin values.
3. Compare, bin decision, new range and shift amount, the two-rate update
   into a register, the binarizer's next state and the 2:1 choice of the
   next context address.

The ring stalls as a whole when the substream in stage 1 lacks the bits
for its refill, when its word queue is empty, or when its output word
cannot be stored. A single substream never stalls alone.

The parameter fetch reads whole map words (both banks, one address) in
address order into a queue two words deep. The table lookup reads one table
word per latent, in the latent's substream slot, so one single-port read
per cycle serves all three substreams.

Latent address to blended probability takes at most six cycles, counted
with the fetch queue empty: address register (cycle 0), map read (1), bank
output registers beside the macros (2), latent select and table address
(3), table read registered (4), blend registered in loop stage 1 (5 or 6,
as the ring slot falls). A map read is issued only in a cycle that lets its
table read meet the substream's slot, and writes never delay it. An
assertion in the lane checks the bound in every simulation.

Dispatcher, map write path and packer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The dispatcher registers the west inputs, checks the tags, counts credits
for the ``3*LANES`` substream FIFOs (four chunks each) and sends chunks
east over a bus with one register per logic strip. The map write path
carries writes east the same way, with per-lane credits that cover every
register on the way, so an accepted write is never dropped. At the lane the
fetch has the map port first and a colliding write waits in a one-word
buffer. The packer merges finished words on a 128-bit bus running west to
east with one merge stage per strip, and drives the ``lat_`` outputs
through a skid buffer at the east edge. Each stage grants round-robin by
lane tag among the word from the west, which can belong to any lane west of
the stage, and the words of its strip's own lanes. A lane served in the
current round waits until no waiting candidate is left unserved, and a new
round then starts. A word can therefore wait a whole round, so each lane
has five output places: one for the word that each substream assembles,
claimed at its first latent, and two for finished words.

Memories
--------

=====  ======================  ===========  ==============================  ====================
count  macro                   shape        use                             wrapper
=====  ======================  ===========  ==============================  ====================
2/lane ``fakeram_256x64``      256 x 64     parameter map, banks 0 and 1    ``edec_map_ram``
1/lane ``fakeram7_128x64``     128 x 64     Gaussian-CDF table              ``edec_cdf_ram``
1/lane ``fakeregfile_64x64``   64 x 64 2P   context store, bit write mask   ``edec_ctx_ram``
=====  ======================  ===========  ==============================  ====================

The withdrawn 256x128 shape is not used. Bank 0 holds latents 0 to 3 of
each map word (``pm_data[63:0]``), bank 1 latents 4 to 7. A table word
holds the zero, sign, gt1 and gt2 probabilities in bits 15:0, 31:16,
47:32 and 63:48.

The project writes its own simulation model of each macro under the
macro's name (``rtl/models/``). A write replaces the addressed word (the
context store under its bit mask). A single-port read returns the word as
it was before a write in the same cycle. A context-store read of the word
written in the same cycle returns the old word. Read data is held until the
next read.

Clocks, resets and test
-----------------------

``clk`` (900 MHz) runs the core and ``rp_clk`` (200 MHz) the register
port. They are asynchronous, and only the register port's toggle handshake
crosses between them.

Each reset input is synchronized in its own domain for both assertion and
release (two flip-flops), and every flip-flop of the domain is reset
synchronously from that registered reset. The same registered reset forces
``bs_ready``, ``pm_ready`` and ``lat_valid`` low and holds every clock gate
open, in the same cycle, so no port takes a transfer while the logic
behind it is in reset and a gated flop sees its reset from any start
state. The exceptions are the toggles of the register-port handshake and
the table-write path into the lanes, including the two clock gates of each
lane's table-write buffer. Their state is cleared, and those gates are held
open, only while both resets are asserted, so that a register access
outlasts a reset of either domain alone and a table write that the lanes
have taken outlasts a core reset alone. Each reset also reaches the other
domain through a synchronizer.
The reset behaviour at the ports and the minimum reset lengths are in
:doc:`interface`.

In test mode (``test_mode`` = 1) the reset synchronizers are bypassed, so
the reset pins act at once, and the SRAM enables are held off. Clock gates
open on ``scan_en``. Full scan uses 20 chains, each in one clock domain.
The chains invert, because the scan flip-flop has only an inverted output.

Size and lane count
-------------------

The first synthesis, at six lanes, gave 139,475 cells, 30,890 flip-flops
and 19,115 um2 of standard cells, against a planned 48,000 placed
instances. The named storage of a lane (chunk FIFOs, word queue, bank
registers, output words, ring and parameter registers) comes to about
5,000 flip-flops, far above the plan's estimate, and the sign-off allows at
most 1.5 times its planned 96,000 cells in the synthesized netlist. We
therefore set ``LANES`` to 4, the nearest setting to 48,000: it
synthesizes to 106,110 cells, 20,074 flip-flops and 13,741 um2 (record
``runs/trial_synthesis.rst``). No setting meets the plan, so the planned
size is corrected to the four-lane figure, and the project's instance check
holds the routed instance count to 121,000.

Floorplan
---------

The core is a 1.3:1 rectangle sized for 53% utilization, counted as
standard-cell area over the core less the macros and the keep-out:

* cell area 13,741 um2 from synthesis, so 25,926 um2 of free area;
* macros 7,999 um2 (16 macros) and the keep-out 484 um2;
* core area 34,409 um2, so a height of 162.7 um, taken down to the
  2.16 um grid of rows and tracks: core 210.816 x 162.000 um, die
  215.136 x 166.320 um, utilization 53.5% at the floorplan.

The outline was fixed at RTL freeze. The present RTL, with five output
places a lane, synthesizes to 13,771 um2 and fills 53.7% of the same
outline.

Each lane's macros form a wall flush with the north edge: map bank 0, map
bank 1, table and context store, 133.6 um tall, which leaves a band of
28.4 um of rows under every wall. The walls stand back to back in two
pairs, so three logic strips run north to south::

    west | strip 0: dispatcher, lane 0 | wall 0, wall 1 | strip 1: lanes 1, 2 | wall 2, wall 3 | strip 2: lane 3, packer | east

Even lanes face west (R0) and odd lanes east (MY), so every pin face opens
into its lane's strip, and the context store stands on the inner half of
its wall with a notch of rows in front of its pins. Strip widths follow the
synthesized cell area of the units in each strip (35.9, 66.8 and 41.3 um).
Every pin face keeps 6 um free of macros and blockages, and the east strip
is at least 28 um wide, so the 22 x 22 um keep-out at the northeast corner
(placement blockage and routing blockage on M1 to M7) lies over logic rows
and clear of wall 3's pins. Because the core is taller than 136 um, no
macro is turned.

Pins: ``bs_`` and ``pm_`` on the west edge, ``lat_`` on the east edge below
the keep-out, and the register port, clocks, resets and test pins on the
south edge. The power grid has M1 and M2 rails, M5 and M6 straps (M5 over
every macro, joining its M4 supply pins) and a mesh on M8 and M9, whose M9
straps are the block's supply pins. Signals use M1 to M7 only.

RTL freeze
----------

The RTL was frozen at commit ``5d5b1e7``. It has changed once since, at
``987bc21``: the
sign-off rtl check could not read 44 register arrays whose entries are
written on separate gated clocks, so each entry became a register of its
own, with the same gating (record ``runs/signoff_placed.rst``). The
synthesized netlist of the changed RTL (105,747 cells, 13,643 um2 of
cells, 53.2% of the free area) gives the same outline as before, which is
now fixed:

======== ===================== =====================
outline  width x height (um)   origin (um)
======== ===================== =====================
die      215.136 x 166.320     0, 0
core     210.816 x 162.000     2.16, 2.16
======== ===================== =====================

From here on an RTL change needs a reason from a report, a review finding
or a failing test, written in its commit.

Clock tree and routing
----------------------

Both clocks enter on the south edge. The tree uses LVT buffers only
(``BUFx4``, ``BUFx8`` and ``BUFx12`` with a ``BUFx24`` root), like the
flip-flops, and its wires are estimated and routed on M4 to M7. The 175
clock gates of the RTL hang on the root tree, and each drives a subtree of
its own. A gate whose flops were placed on both sides of a wall pair gets a
copy in the far strip after global placement, with the same clock, enable
and scan-enable nets, so that no leaf wire crosses the macros. The copies
are clock groups of their own in the scan order.

After the tree is built, the latency of every gated subtree and every
ungated leaf is brought to one target at SS. A gate that comes out more
than 20 ps late first moves to a nearby earlier leaf. Buffers in front of
the early entries then bring them to the 99th percentile of all entries,
and the macro clock pins 60 ps ahead of it.

The macros' clock pins are taken off the clock net before the tree is
built and joined afterwards to the nearest ungated leaf of the register
tree. Left on the net, they would get a tree of their own, clocked well
ahead of the flip-flops that drive their inputs, and every macro input
would need hold buffers.

Once the tree exists, the SDC is read again, because the port budgets are
taken at the mean clock arrival of the port registers. Setup is repaired at
SS and hold at FF with a margin of 10 ps. For the hold repair ``scan_en``
and ``test_mode`` are left free, so the shift paths between neighbouring
scan flops get their buffers as well.

Signals are routed on M2 to M7 (M1 is used inside the cells only) and the
clock on M4 to M7. Filler cells of both threshold flavours are placed
after detailed routing. They carry only the supply rails, so no wire can
break a spacing rule against them. Decap cells are left out, because their
M1 obstructions would have to be placed before the router.

Budgets
-------

At SS a flip-flop-to-flip-flop stage has 1,111 ps less 33 ps of
uncertainty, 5% of derate on the data path, and about 75 ps of clock to
output and setup, which leaves about 950 ps of logic and wire. Ring stage 1
begins with the context store's clock to output (218 ps in its typical
view, 240 ps with the 10% derate), and a path that ends on a macro pin has
about 780 ps, because the macros need 50 ps of setup and their inputs get
hold buffers. Stage 3 therefore ends on flip-flops, and on the context
store's read address only through the 2:1 choice.

Test plan
---------

The testbench drives EDEC at its ports only. Every output word is compared
with the reference model through cases that a generator builds from the
model: map words, table, chunks, the expected words in output order, the bin
count of each lane and the ring time of each word's last bin. In every run
the bench checks the rules of :doc:`interface` in every cycle (ready low in
reset, data held until taken, ``bs_room`` credits, the ``rp_ack`` timing and
a single acknowledge per access), and the six-cycle assertion in each lane
is active. Every run also checks that a lane reads idle in the first
``STATUS`` read after its ``lat_last`` unless it was started again. The
sign-off takes at most twelve runs, so several requirements share a run.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - run
     - stimulus
     - checks
   * - ``test=workload``
     - Full jobs on all lanes (case ``workload``).
     - Bit-exact words, ``BINS``, at least 0.9 bins per cycle on each
       lane; prints ``FIGURE lane_bins_per_cycle``.
   * - ``test=backpressure +seed=2``
     - Random ``lat_ready``, a paced source with gaps in random order,
       gaps between map writes, staggered starts.
     - Bit-exact words, no overflow error bit, all credits back.
   * - ``test=mapwrite``
     - A map write in every cycle to decoding and to idle lanes.
     - Bit-exact words, write bursts before ``pm_ready`` falls equal at
       start and end.
   * - ``test=regs``
     - Every register, unlisted addresses, writes during decode, a table
       load to a waiting lane.
     - Reset values, read-back, W1C, ``STATUS`` and ``BINS`` during
       decode, settings taken at the start only.
   * - ``test=malformed``
     - Bad tags, an overfilled substream, a flush, then a clean job.
     - Other lanes bit-exact, error bits, flush within 32 cycles.
   * - ``test=rst_core``
     - ``rst_n`` alone at 25 ns in eight phases of traffic, and in every
       half core cycle of a pending ``WEIGHT`` write and a pending start,
       from 9 ns before it is presented to 23.5 ns after. ``rst_n`` alone
       across a ``TAB_HI`` write to an idle lane, to all lanes and to a
       decoding lane, from before it is presented to beyond its
       acknowledge (cases ``table_before``, ``table_after``,
       ``table_kept`` and ``table_written`` decode the words concerned).
     - No handshake in reset, the access delayed and performed once,
       ``STATUS`` in the first access after release, reset values, a clean
       job. The ``TAB_HI`` write is performed exactly once, either in
       every lane it names (``TAB_ADDR`` then reads 0) or after the reset
       in lane 0's word 0 (``TAB_ADDR`` reads 0x001), as the decoded
       words show.
   * - ``test=rst_rp``
     - ``rp_rst_n`` alone at 25 ns in every 0.61 ns of a ``TAB_HI``
       transfer, after odd and even access counts, while lanes decode.
     - ``TAB_ADDR`` moved once or not at all, core jobs bit-exact.
   * - ``test=rst_both``
     - Both resets at 25 ns in random traffic states, and in every
       0.67 ns of a start access.
     - ``ID`` in the first access after release, reset values, no replayed
       start, a clean job.
   * - ``test=rst_min +verilator+rand+reset+2``
     - Power-up from random register contents with both resets at 25 ns.
       Then twelve rounds from random traffic states: each reset alone,
       both together, and both with the pins falling or rising apart by
       1 to 11 ns and overlapping by exactly 25 ns.
     - A ``TAB_HI`` write presented in the first cycle after each release
       is performed exactly once. After a core reset, the next job's map
       writes and chunks wait on their ports from the first cycle and the
       job is bit-exact. After a port reset alone, the running jobs are
       bit-exact.
   * - ``test=long_short``
     - Cases ``mixed`` and ``unequal``, case ``zeros`` (256 words of eight
       one-bin latents on each lane), then cases ``single`` and ``steady``
       one lane at a time with all chunks in the lane before the start.
       Case ``refill_a`` with the chunk that only its last word's final
       refill reads held back, then ``refill_b`` started after
       ``lat_last``. Cases ``merge`` (64 words of one-bin latents on every
       lane) and ``merge_short`` (32 words on lane 0, 256 on the others)
       with ``lat_ready`` high one cycle in 3 and in 4.
     - Per-lane order and rates; at least 0.9 bins per cycle on ``zeros``.
       The first word of every ``single`` and ``steady`` job leaves the
       same number of cycles after the ``rp_clk`` edge that takes the start
       plus its ring time, whatever the job's length. No ``lat_last``
       while the refill chunk is missing, the lane idle after
       ``lat_last``, the next job taken and bit-exact. The lanes' word
       counts at the port within 3 of each other while every lane has
       words left. ``BENCH_LANES=8 scripts/bench.sh`` checks the word
       counts and the ``zeros`` floor at eight lanes in ``make signoff``,
       where the lanes together finish about one word a cycle, as many as
       the port takes.
   * - ``test=corner_cases``
     - Cases ``outlier``, ``saturate``, ``rewrite_a``, ``rewrite_b`` and
       ``clamp`` (blends at the top of the ten-bit range).
     - Bit-exact words, clamps at both ends.
   * - ``test=test_mode``
     - Table and map writes in test mode, ``rst_n`` in test mode.
     - SRAMs untouched, the reset pin acting at once.

The reset requirements are covered as follows.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - requirement
     - runs
   * - each reset alone in mid-traffic
     - ``rst_core``, ``rst_rp``, ``rst_min``
   * - an access in the first cycle after each reset ends
     - ``rst_min`` (every kind of reset), ``rst_core``
   * - each reset at 25 ns, alone and together, from a random start state
     - ``rst_min``; ``rst_core``, ``rst_rp`` and ``rst_both`` also use 25 ns
   * - a reset in each cycle of a register-port transfer
     - ``rst_core`` (``rst_n``), ``rst_rp`` (``rp_rst_n``), ``rst_both``
       (both)

Only the first word of a timed job is checked for its cycle, because the
number of finished words a lane holds for the packer is left open at the
ports. Later words of a job can leave a few cycles late while the merge
serves other lanes.

The ``zeros`` case passes its floor at 0.944 bins per cycle on the slowest
lane at four lanes and 0.942 at eight. A lane can hold two finished words
while its three substreams assemble the next ones, so the ring waits for
an output place on at most 6 of about 2,160 busy cycles, although the
substreams finish their words in consecutive slots. Every lane loses about
92 cycles because the next word's latent-0 table read can only be granted
in the latent-7 slot, three cycles before the claim, and arrives one cycle
late. The Lane section does not list this stall cause, and a workload rich
in zero latents falls below the figure goal of 0.95. It is open.
