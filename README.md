# EDEC

EDEC is the binarized latent arithmetic decoder of a phone application
processor's learned-image codec. It reads 64-bit substream chunks and a
per-latent mean and scale from its parameter maps, decodes three
interleaved substreams per lane at one bin per cycle, and returns signed
16-bit latents eight to a 128-bit word. It is one flat block, `edec`, in
ASAP7 at 900 MHz, with four lanes and 16 SRAM macros on the memory release
that withdrew the 256x128 shape.

![placement of the present RTL](runs/zeros_places_place.png)

The design is **not signed off**. The RTL was changed at commits
`84758ea` and `3e075d7` to mend three faults at the ports: a table write
that a core reset could make run twice, a lane left busy after its last
word while a chunk of final refill bits was missing, and a merge that gave
the lanes west of a stage less than their share (`runs/port_faults.rst`).
The round-robin merge of that change slowed case `zeros`, and at eight
lanes its slowest lane fell to 0.8924 bins per cycle against the 0.9
floor. Commit `f275112` gives each lane a fifth output place, so a lane
holds two finished words while its substreams assemble the next ones, and
the slowest lane now reads 0.9420 at eight lanes and 0.9438 at four
(`runs/zeros_places.rst`).

The present RTL is laid out from an empty build folder with the flow at
commit `5daddf0`, through the second (ECO) route. The first route ended
with no marker and its extraction read +18.3 ps setup and +1.6 ps hold.
The ECO repair added 504 cells, and the second route also ended with no
marker, but its extraction read -205.3 ps setup at SS on three credit
registers of the dispatcher, behind a hold buffer halfway along a 100 um
input net, and -3.5 ps hold at FF on three pins of lane 2's context store.
The threshold swaps lifted setup to -99.3 ps and the stage then stopped
on the hold miss (`runs/zeros_places.rst`). The final stage and the whole
sign-off run have not been run on this layout. The layout of the four-place RTL before this change
(`runs/signoff_mended.rst`) passed 26 sign-off checks and failed on data
slew on one net, on clock pin slew on one ECO leaf copy and on a bench
fault since mended. Its figures are given below only where they are
marked as such, because they are not figures of the present RTL.

Open:

- a repair on the routed database of the six endpoints that the second
  route left short (three setup, three hold), then the final stage, the
  views and the whole sign-off run;
- the two slew rows in `signoff/pending`, which give the four-place
  layout's figures until the present layout is signed off;
- release 1.0: a clean clone of commit `172c2e8` reached the global route
  with databases equal to the working build's byte for byte
  (`runs/release_1_0.rst`), but that commit predates the fifth output
  place, so the release must be built again from the present commit;
- the hold cells (4,125 at the global route) are over the aim of 3,000
  (`runs/zeros_places.rst`).

The RTL was frozen at commit `5d5b1e7` and changed since at `987bc21`,
because the sign-off rtl check could not read its gated register arrays
(`runs/signoff_placed.rst`), at `84758ea` and `3e075d7` for the port
faults and at `f275112` for the fifth output place. The outline that the
53% rule gives is unchanged: die 215.136 x 166.320 um, core 210.816 x
162.000 um.

## Targets and results

Figures of the present RTL come from the sign-off run of bench, coverage
and mutants on it (`runs/zeros_places.rst`), from the project's own checks
and from its build up to the global route. Figures that need the routed
layout are from the four-place layout (`runs/signoff_mended.rst`, figures
in `runs/signoff.csv`) and say so.

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS | 1111 ps, setup | -205.3 ps on the second route's extraction, -99.3 ps after the threshold swaps (open); four-place layout +10.9 ps extracted | ECO route and swap stages; sign-off slack |
| hold | no negative slack at any corner | -3.5 ps at FF on the second route's extraction (open); four-place layout +5.0 ps at FF, +11.7 ps at SS, +11.1 ps at TT | ECO route and swap stages; sign-off slack |
| register-port clock | 5000 ps | met at the global route; four-place layout met in both modes at every corner | global-route stage; sign-off slack |
| scan shift | 100 MHz | four-place layout: setup met by 4.73 ns at SS, shift simulation through all 20 chains passes | sign-off slack, mode `shift`; `make check-scan-shift-final` |
| throughput, lowest lane | at least 0.95 bins per cycle | 0.9913 (workload, 10,624 cycles) | sign-off bench |
| zeros floor | at least 0.9 bins per cycle | 0.9438 at four lanes, 0.9420 at eight | sign-off bench, `make check-bench-lanes8` |
| port rules of the interface | as specified | bench passes, with the port-fault checks in `rst_core` and `long_short`, which fail on the RTL before the mend; merge and zeros also at eight lanes | sign-off bench, `make check-bench-lanes8` |
| withdrawn 256x128 shape | none in netlist or GDS | none in the synthesized netlist and the kit view; four-place layout: none in the final netlist, the GDS and the views | `make checks`; `make checks-final`, views check |
| latent address to probability | at most 6 cycles | 6 cycles at most in the workload, map-write, register and long/short runs; the check fails on a lookup damaged to 7 | `make check-latency`, `make check-fault-latency` |
| SLVT share | at most 28% of cells | four-place layout: 0.82% (943 of 114,904 cells) | `make check-vt-final` |
| outline | 1.3:1, 53% utilization | core 210.816 x 162.000 um, 53.7% at the floorplan | `make checks` |
| keep-out, pin sides, macro orientation, layers | as specified | pass at the floorplan and global placement; four-place layout: pass on the routed database and the views | `make checks`; `make check-routed`, views check |
| static IR drop | at most 2.5% per rail | four-place layout: 0.93% on VDD, 0.98% on VSS (estimate: abstract macros) | sign-off ir |
| DRC and LVS | no error class beyond a stock block's | four-place layout: DRC passes (3 of 3 items), LVS passes with no open net (macros as black boxes) | sign-off drc and lvs |
| routing | no violation, open or short | first and second route: no router marker; four-place layout: 0 of each, 602,832 um of wire | route stage; sign-off routing |
| data slew and capacitance | Liberty limits | four-place layout: capacitance met, slew up to 349.0 ps against 320 ps on 23 pins of one net (open) | sign-off electrical |
| clock slew | 60 ps at TT | four-place layout: 60.8 ps on 3 pins (open) | sign-off clocks |
| register skew (clk flip-flops) | at most 60 ps at SS, the project's aim | four-place layout: 51.0 ps at SS, 31.3 ps at FF; port-register skew 23.7 ps at SS against the 55.6 ps limit | `make check-skew`; sign-off clocks |
| power | reported | four-place layout: 111.6 mW at TT on the workload (estimate) | sign-off power |
| lanes and macros | 4 to 8 lanes, 4 macros a lane | 4 lanes, 16 macros | `runs/trial_synthesis.rst` |
| placed instances | 48,000 estimated; corrected plan at four lanes: about 110,000 before the clock tree, at most 121,000 routed | 119,593 after the ECO repair, fillers aside | ECO repair stage |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20; the four survivors change nothing at the ports (`runs/mutant_survivors.rst`) | sign-off mutants |
| coverage | 90% of lines and branches | passes (3 of 3 items) | sign-off coverage |

The requirements estimated about 48,000 placed instances. The design as
specified does not meet that figure at any lane count: a lane holds about
5,000 flip-flops against the 3,100 that the estimate assumed
(`runs/trial_synthesis.rst`). The plan was corrected to the four-lane
figures, and the project's instance check holds the routed count to
121,000.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review |
| `model/` | bit-exact Python reference model and encoder |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the macro models |
| `tb/`, `tests/` | top-level testbench, four-state simulation, test cases and their generator |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | kit set-up, Yosys synthesis and OpenROAD stages, one script per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the open items |
| `runs/` | run table, run records, layout picture and report excerpts |
| `views/` | abstract LEF and Liberty timing models, generated by `make views` (the timing models leave out the 5% derate, so they read up to 38 ps optimistic; `doc/integration.rst`) |

## Building and testing

The flow needs the machine's tools: Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout's Python module, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the sign-off command `signoff`,
which is the project's sign-off and is not part of this repository.

    make test          # what CI runs: functional sign-off checks, flow through global placement, own checks
    make place         # synthesis, floorplan and placement into build/edec/
    make gds           # clock tree, routing, ECO repair and second route, final database and GDS (ECO=no leaves the ECO stage out)
    make views         # hand-off views in build/edec/views (doc/integration.rst); LEF and Liberty are also committed in views/
    make eco           # ECO repair on the routed database's extraction, the block routed again from the saved guides, threshold swaps
    make signoff       # rebuild to the views, the whole sign-off run and the project's own checks

The test command is `make test`; `.ci/run` installs what it needs and calls
it. Stages keep a hash of their inputs, so a checkout laid anew with the
same contents redoes nothing. `THREADS` (default 8) pins every tool's
thread count, except the detailed route's, which `ROUTE_THREADS` (default
12) pins. At 12 threads the route took 1 h 31 min on the four-place RTL and
peaks at 41 GB, so it must run alone on a machine of 48 GB
(`runs/port_faults.rst`). The ECO stage routes the block a second time,
which takes as long (`runs/eco_stage.rst`).
