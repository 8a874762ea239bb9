Release 1.0
===========

Release 1.0 is built by ``make signoff`` in a clean clone of the
repository with an empty build folder, and then judged by
``signoff run signoff/edec.toml --release``. From scratch the build holds
two detailed routes. On the machine of the first clone each took about
4 h and the whole build about 12 h, and on the present one the routes of
the mended RTL took 1 h 31 min and 1 h 41 min (``port_faults.rst``). The
release is built in parts, so that each part fits in a working session. Each part runs ``make`` again in the same clone
and build folder, and the stage hashes let it go on from the last stage
that finished. Nothing is copied into that build folder from another
build.

The release has no verdict yet. This record holds the parts run so far.

Parts
-----

The first clone, made at commit ``e9b9528`` before the port-fault mend
(``port_faults.rst``), reached the global route in a first part of
2 h 57 min, with databases equal to the working build's byte for byte.
It was lost with the machine before a second part could run, and its RTL
is no longer the design's, so the release was started again.

The second clone was made at commit ``172c2e8``, which holds the mended
RTL, into a folder of its own under ``/var/cache``, with an empty build
folder:

==== ========== =============================== ============
part commit     stages                          time
==== ========== =============================== ============
1    ``172c2e8`` kit set-up to global route      1 h 29 min
==== ========== =============================== ============

The first part ran ``make grt`` beside the detailed route of the working
build, held to three of the machine's cores by ``taskset``, while the
route was held to the other twelve. The tools kept their pinned thread
counts (8), so the stages ran slower than alone but gave the same
results:

============== ==========
stage          time (s)
============== ==========
0_kit          2
1_synth        172
1_synth_timing 29
2_floorplan    63
3_1_gpl        974
3_2_place      252
4_cts          1,163
5_1_grt        1,888
============== ==========

Synthesis gave the same 106,240 cells and 13,734.2 um2 as the working
build of the mended RTL. The synthesized netlist and the placed,
clock-tree and global-route databases of the clean build equal the
working build's byte for byte (``cmp`` of ``1_synth.v``, ``3_place.odb``,
``4_cts.odb`` and ``5_1_grt.odb``), and so do the stage hashes of every
stage up to the global route.

Not run yet
-----------

The first detailed route, the ECO stage, the final stage, the GDS, the
views, the whole sign-off run, the project's own checks and
``signoff run --release`` have not run in the clone.
