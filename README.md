# EDEC

EDEC is the binarized latent arithmetic decoder of a phone application
processor's learned-image codec. It reads 64-bit substream chunks and a
per-latent mean and scale from its parameter maps, decodes three
interleaved substreams per lane at one bin per cycle, and returns signed
16-bit latents eight to a 128-bit word. It is one flat block, `edec`, in
ASAP7 at 900 MHz, with four lanes and 16 SRAM macros on the memory release
that withdrew the 256x128 shape.

![routed layout](runs/layout.png)

The design is **not signed off**. It was placed, routed and streamed to
GDS, and the whole sign-off run on that layout, in modes `func` and
`shift` at SS, TT and FF, ended in SIGNOFF FAIL with four failing checks:
hold (-6.0 ps at SS, -4.8 ps at FF on 9 endpoints), clock slew at TT on 7
pins, data slew at FF on 3 pins, and 8 M4 spacing markers where stacked
macros meet (`runs/signoff_routed.rst`). Every miss stands in
`signoff/pending`.

Since that run the flow has changed in three ways, none of them routed
yet. The walls have a gap between stacked macros, which removes the cause
of the spacing markers. The scan chains are ordered by clock group with a
lockup latch where a chain passes from one group to another, and the clock
tree stage balances the latency of the gated subtrees and ungated leaves.
At the global route this gives 52.3 ps of register skew at SS (166.5
before), 1,321 hold buffers (12,180 before), 118,686 instances, +4.8 ps of
setup at SS, +2.4 ps of hold at FF and no overflow
(`runs/clock_tree_balance.rst`). An ECO stage on the routed database
repairs hold, slew and the long clock leaves on extracted parasitics and
routes the changed nets again. It is part of `make gds`
(`runs/eco_stage.rst`). The detailed route of this flow took 5 h 35 min on
the current machine and ended with one router marker, an M3 spacing
against the power grid (`runs/route_fourth_pass.rst`). The ECO stage, the
final stage, the views and the sign-off run have not yet run on it, so no
layout of the current flow has been signed off yet.

The RTL was frozen at commit `5d5b1e7` and changed once since, at
`987bc21`, because the sign-off rtl check could not read its gated register
arrays (`runs/signoff_placed.rst`). The outline that the 53% rule gives is
unchanged: die 215.136 x 166.320 um, core 210.816 x 162.000 um.

## Targets and results

Figures are from the whole sign-off run on the second route of the RTL at
`987bc21` (`runs/signoff_routed.rst`, figures in `runs/signoff.csv`) unless
the row names another run.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS | 1111 ps, setup | +0.9 ps (extracted) | sign-off, `runs/signoff_routed.rst` |
| hold | no negative slack at any corner | -6.0 ps at SS (1 endpoint), -4.8 ps at FF (8 endpoints), +0.7 ps at TT (open) | sign-off |
| register-port clock | 5000 ps | met, +2,021 ps at SS | flow report after extraction, `runs/route_second_pass.rst` |
| scan shift | 100 MHz | setup met by 5.36 ns at SS; hold as in mode func | sign-off, mode `shift` |
| throughput, lowest lane | at least 0.95 bins per cycle | 0.9907 (workload, 10,631 cycles) | sign-off bench |
| withdrawn 256x128 shape | none in netlist or GDS | none in the synthesized and final netlists, the GDS and the kit view | `make checks-final` |
| latent address to probability | at most 6 cycles | 6 cycles at most in the workload, map-write, register and long/short runs | `make check-latency` |
| SLVT share | at most 28% of cells | 0.66% (816 of 122,961 cells) | `make checks-final` |
| outline | 1.3:1, 53% utilization | core 210.816 x 162.000 um, 53.2% at the floorplan, 68.42% after routing (open) | floorplan report, `make checks-final` |
| keep-out, pin sides, macro orientation, layers | as specified | pass on the routed database; no signal wire above M7 | `make checks-final`, sign-off routing |
| static IR drop | at most 2.5% per rail | 1.04% on VDD, 0.95% on VSS (estimate: abstract macros) | sign-off ir |
| DRC and LVS | no error class beyond a stock block's | pass (deck on 75 of 374 windows; macros as black boxes) | sign-off drc, lvs |
| routing | no marker | 8 markers, M4 spacing at the macro joints (open) | sign-off routing |
| clock and data slew | Liberty and sign-off limits | 69.3 ps on 7 clock pins at TT, 3 data pins at FF over 320 ps by 1.7 ps at most (open) | sign-off clocks, electrical |
| register skew (clk flip-flops) | at most 60 ps at SS, the project's aim | not yet measured on a layout; 51.2 ps on the placement estimate and 123.7 ps on the global route's estimate of the current tree | `make check-skew`, `runs/eco_stage.rst` |
| power | reported | 109.5 mW, of which 86.6 mW in the macros (estimate) | sign-off power |
| lanes and macros | 4 to 8 lanes, 4 macros a lane | 4 lanes, 16 macros | `runs/trial_synthesis.rst` |
| placed instances | 48,000 estimated; corrected plan at four lanes: about 110,000 before the clock tree, at most 121,000 routed | 109,029 after global placement, 118,513 after the clock tree (`runs/clock_tree_balance.rst`); 127,599 after the last route, with the tree of that time | `make checks` |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20; of the four survivors, three are proved to change nothing at the ports and one is argued (test plan in the specification) | sign-off mutants on the current bench |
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
    make gds           # clock tree, routing, ECO repair, final database and GDS
    make views         # hand-off views in build/edec/views (doc/integration.rst); LEF and Liberty are also committed in views/
    make eco           # ECO repair on the routed database
    make signoff       # rebuild to GDS, the whole sign-off run and the project's own checks

The test command is `make test`; `.ci/run` installs what it needs and calls
it. Stages keep a hash of their inputs, so a checkout laid anew with the
same contents redoes nothing. `THREADS` (default 8) pins every tool's
thread count.
