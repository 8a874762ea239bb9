# EDEC

EDEC is the binarized latent arithmetic decoder of a phone application
processor's learned-image codec. It reads 64-bit substream chunks and a
per-latent mean and scale from its parameter maps, decodes three
interleaved substreams per lane at one bin per cycle, and returns signed
16-bit latents eight to a 128-bit word. It is one flat block, `edec`, in
ASAP7 at 900 MHz, with four lanes and 16 SRAM macros on the memory release
that withdrew the 256x128 shape.

![routed layout](runs/layout.png)

The design is **not signed off**. The RTL was changed at commits
`84758ea` and `3e075d7` to mend three faults at the ports: a table write
that a core reset could make run twice, a lane left busy after its last
word while a chunk of final refill bits was missing, and a merge that gave
the lanes west of a stage less than their share (`runs/port_faults.rst`).
The mended RTL has been laid out from an empty build folder through the
first route, the ECO stage and its second route, built by the flow at
commit `24c98ef`. The whole sign-off run on that layout
(`runs/signoff_mended.rst`) passed 26 checks, among them slack in both
modes at every corner, routing, DRC, LVS, crossings, IR drop and mutants.
It failed on three:

- data slew on one net, up to 349.0 ps against 320 ps at FF (23 pins,
  all inputs of `net11106`), which the ECO repair left because its slew
  repair takes only pins over the limit, and the second route raised it
  by 11%;
- clock pin slew, 60.8 ps at TT against 60 ps on 3 pins, all on the one
  clock leaf copy that the ECO repair made;
- the gate-level runs of the final netlist from one random start state,
  where the bench judged an acknowledge in the cycle after the port's
  reset takes effect, which the interface allows. The bench now leaves
  that cycle to its reset checks, and a run of bench, coverage, mutants
  and gate-level checks on the same layout passes (mutants 28 of 30 there,
  since one mutant that the whole run proved equivalent was not proved).

Both slew items are in `signoff/pending` with their cause. They need a
change to the ECO repair and another ECO route.

Open:

- the ECO repair's present form, which repairs slew to 85% of the limit
  and splits a slow clock leaf's far sinks into 15 um groups, has been
  tried on the first route but not routed: its ECO route (about 1 h 40 min
  on this machine) and a whole sign-off run are next
  (`runs/signoff_mended.rst`);
- release 1.0: built in parts from a clean clone of commit `172c2e8`,
  whose first part reached the global route with databases equal to the
  working build's byte for byte (`runs/release_1_0.rst`);
- the hold cells (4,101 at the global route) are over the aim of 3,000
  (`runs/port_faults.rst`);
- `make check-fault-latency` fails: its bench build of the damaged RTL
  stopped on the script's 30 min time-out twice, so the latency check was
  not seen to fail on a bad input in this build (`runs/signoff_mended.rst`).

The RTL was frozen at commit `5d5b1e7` and changed since at `987bc21`,
because the sign-off rtl check could not read its gated register arrays
(`runs/signoff_placed.rst`), and at `84758ea` and `3e075d7` for the port
faults. The outline that the 53% rule gives is unchanged: die 215.136 x
166.320 um, core 210.816 x 162.000 um.

## Targets and results

Every figure comes from the mended RTL and its layout after the ECO stage,
from the whole sign-off run on it (`runs/signoff_mended.rst`, figures in
`runs/signoff.csv`) or from the project's own checks on the same build.

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS | 1111 ps, setup | +10.9 ps (extracted) | sign-off slack |
| hold | no negative slack at any corner | +5.0 ps at FF, +11.7 ps at SS, +11.1 ps at TT, in both modes | sign-off slack |
| register-port clock | 5000 ps | met in both modes at every corner | sign-off slack |
| scan shift | 100 MHz | setup met by 4.73 ns at SS; shift simulation through all 20 chains passes | sign-off slack, mode `shift`; `make check-scan-shift-final` |
| throughput, lowest lane | at least 0.95 bins per cycle | 0.9908 (workload, 10,631 cycles) | sign-off bench |
| port rules of the interface | as specified | bench passes, with the port-fault checks in `rst_core` and `long_short`, which fail on the RTL before the mend; merge also at eight lanes | sign-off bench, `make check-merge-lanes8` |
| withdrawn 256x128 shape | none in netlist or GDS | none in the synthesized and final netlists, the GDS, the views and the kit view | `make checks-final`, views check |
| latent address to probability | at most 6 cycles | 6 cycles at most in the workload, map-write, register and long/short runs | `make check-latency` |
| SLVT share | at most 28% of cells | 0.82% (943 of 114,904 cells) | `make check-vt-final` |
| outline | 1.3:1, 53% utilization | core 210.816 x 162.000 um, 53.5% at the floorplan | `make checks` |
| keep-out, pin sides, macro orientation, layers | as specified | pass on the routed database and the views | `make check-routed`, views check |
| static IR drop | at most 2.5% per rail | 0.93% on VDD, 0.98% on VSS (estimate: abstract macros) | sign-off ir |
| DRC and LVS | no error class beyond a stock block's | DRC passes (3 of 3 items); LVS passes with no open net (macros as black boxes) | sign-off drc and lvs |
| routing | no violation, open or short | 0 of each, 602,832 um of wire | sign-off routing |
| data slew and capacitance | Liberty limits | capacitance met; slew up to 349.0 ps against 320 ps on 23 pins of one net (open) | sign-off electrical |
| clock slew | 60 ps at TT | 60.8 ps on 3 pins (open) | sign-off clocks |
| register skew (clk flip-flops) | at most 60 ps at SS, the project's aim | 51.0 ps at SS, 31.3 ps at FF; port-register skew 23.7 ps at SS against the 55.6 ps limit | `make check-skew`; sign-off clocks |
| power | reported | 111.6 mW at TT on the workload (estimate) | sign-off power |
| lanes and macros | 4 to 8 lanes, 4 macros a lane | 4 lanes, 16 macros | `runs/trial_synthesis.rst` |
| placed instances | 48,000 estimated; corrected plan at four lanes: about 110,000 before the clock tree, at most 121,000 routed | 119,548 routed, fillers aside | final stage |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20; three survivors, which no run catches, are listed in `runs/port_faults.rst` | sign-off mutants |
| coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | sign-off coverage |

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
12) pins. At 12 threads the route took 1 h 31 min on the mended RTL and
peaks at 41 GB, so it must run alone on a machine of 48 GB
(`runs/port_faults.rst`). The ECO stage routes the block a second time,
which takes as long (`runs/eco_stage.rst`).
