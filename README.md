# LORCHA-RAST

LORCHA-RAST is the spot-overlap dose rasterizer of a laser mask writer's
data-path ASIC. It takes fractured trapezoids on a 128-bit valid/ready
stream, renders their coverage on an 8 x 8 subpixel grid, convolves it with a
programmable 5 x 5 spot profile, quantizes the dose to 64 gray levels by error
diffusion and maps each level through a calibration table to an 8-bit
modulator drive code, 16 spots a cycle at 1.4 GHz. It is built in ASAP7 as one
top level, `lorcha_rast`, holding four copies of the hardened partition
`rast_lane`, with about 287,000 standard cells and 40 SRAMs.

![Top level after routing, lanes along the north edge](runs/img/lorcha_rast_route.png)

The design is **not signed off**. The lane partition `rast_lane` gives
**SIGNOFF PASS** in a whole run of the sign-off command
(`runs/lane-signoff.rst`). The top level `lorcha_rast` passes 28 checks of
its whole run and ends SIGNOFF OPEN on the one left: its mutant check
catches 24 of 30 mutants where 26 are needed (`runs/top-signoff.rst`). By the arguments in `runs/mutants.rst`, none of the six
survivors changes an output under any legal input. The RTL is frozen at commit 12191cb
(`runs/rtl-freeze.rst`). The late kit update is taken as an ECO on both
closed levels (`runs/kit-eco.rst`): on the updated kit the lane gives
**SIGNOFF PASS**, and the top passes 29 checks and stays open on the same
mutant check. Open items stand in `signoff/pending` and in the table below.

## Targets and results

Sign-off figures are the sign-off command's own, from the whole runs in
`runs/lane-signoff.rst` and `runs/top-signoff.rst`, on the layouts that
commit bccf7ef builds. Timing and power that touch the SRAMs rest on their
typical views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 20 ps uncertainty | 714 ps, setup slack >= 0 | lane +91.8 ps, top +73.4 ps | lane-signoff, top-signoff |
| Hold at SS and FF, 8 ps uncertainty | >= 0 | lane +17.8 ps, top +17.8 ps | lane-signoff, top-signoff |
| Both modes, `func` and `shift` | met | met at both levels | lane-signoff, top-signoff |
| Flat timing across both levels, both modes | >= 0 | setup +1.6 ps at SS, hold +16.5 ps at FF | `make flat` on the layouts of bccf7ef, eco-ports |
| Setup reserve for the late kit update | lane 65 ps, top 30 ps at SS (from the trials) | lane +91.8 ps, top +73.4 ps (flow +88.8, +45.8) | eco-trial, sign-off |
| Spots per cycle | >= 15.8 | 16.0 | bench `workload` |
| Standard cells | about 290,000 | 287,331 (4 x 65,660 + 24,691) synthesized | rtl-freeze |
| SRAMs | 40 | 40 (9 a lane, 4 at the top) | rtl-freeze |
| Utilization at the floorplan | 62% at both levels | lane 62.0%, top 61.9% | rtl-freeze |
| Aspect ratio | about 2.5:1 | 671.5 x 278.4 um, 2.41:1 | rtl-freeze |
| Channels between lanes | <= 12 um | 10.01 to 10.06 um | floorplan check, ci |
| Monitor keep-out, 20 x 20 um | no cell, macro or signal wire | held | floorplan check, ci |
| Routing layers | lane M1 to M6, top to M7, M8 and M9 supply | held | floorplan check, sign-off routing |
| SLVT share | <= 25% per level | lane 7.7%, top 5.3% | route and ECO stages, ci |
| Clock-pin slew at TT | <= 60 ps | lane 32.4 ps, top 34.3 ps | lane-signoff, top-signoff |
| Scan chains | <= 1,000 flops, one domain | 84 chains, longest 915, all shift | scan shift, ci |
| Static IR drop | 0.5% lane, 2.5% top | lane 0.45%, top 2.15% with the lanes drawing 106 mW each (estimates) | lane-signoff, top-signoff |
| DRC and LVS | no error beyond a stock block's | both levels pass | lane-signoff, top-signoff |
| Equivalence of the final netlists | proved | both levels proved | ci, sign-off equiv |
| Late kit update | no banned cell, targets met on the new extraction, outline, pins and macros unchanged | ECO of the closed layouts: lane 1,089 and top 19 cells swapped, 0 left; sign-off on the updated kit: lane PASS (setup +69.5 ps, hold +16.7 ps), top open on mutants only (setup +66.8 ps, hold +18.5 ps, IR 2.16%); flat timing of the updated levels setup +7.9 ps, hold +16.8 ps; frozen ports, pins, outline and clock tree, macros held by the ECO script | kit-eco, ci-632a2bb |
| Mutants | 85% of 30, 70% of 20 in control | lane 87% and 95%; top 80% (open) and 90% | lane-signoff, top-signoff |
| Coverage | 90% of lines and branches | lines 99.5%, branches 98.5% | top-signoff |

## Building

The test command is `make ci`. It runs the bench, coverage, mutants and the
model's own test, then the flow of both levels through detailed routing, the
top's ECO stage and GDS, the equivalence proof of both final netlists, the
routed-figure check (slack in both modes and the setup reserve), flat timing
in both modes, the four-state reset simulation, the scan shift simulation,
early sign-off on each placed layout, the floorplan check, the hand-off
views, and the kit update's ECO of both levels with its banned-cell check,
routed-figure check and equivalence proofs. `.ci/run` installs what it needs
and calls it. A clean clone of commit 632a2bb passed in 30 minutes with 8
threads, CI's own PATH and an empty home folder, and built byte for byte the
closed and updated layouts that sign-off judged (`runs/ci-632a2bb.rst`,
`runs/ci-04d6a85.rst`).
`make signoff` rebuilds both levels to GDS and runs the whole sign-off of
the lane, then of the top, the project's own checks, and the whole sign-off
of both updated levels.

| Target | What it does |
|---|---|
| `make synth` | synthesis of the lane, then of the top with the lane as a block |
| `make floorplan`, `make place` | floorplan, power grid, scan swap and stitch, placement of both levels |
| `make cts`, `make route`, `make final` | clock tree, routing, GDS and final netlist of both levels |
| `make eco-lorcha_rast` | the top's ECO on its routed database, which gives every input path 30 ps of hold |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC of both levels in `build/handoff` |
| `make flat` | flat timing of the top with its four lanes, both modes |
| `make four-state`, `make scan-shift` | the four-state reset simulation and the shift through every chain |
| `make kit`, `make kit-eco` | the updated kit, and the late kit update as an ECO on both closed levels in `build/eco`, with the banned-cell check, the routed-figure check and the equivalence proof |
| `make signoff-kit-eco` | the whole sign-off of both levels after the kit update (`eco/`) |
| `make handoff-kit` | the hand-off views of both levels after the kit update in `build/handoff_kit` |
| `make images` | small pictures of both final layouts |
| `make equiv` | the equivalence proof of each level's final netlist with its RTL |
| `make abstract` | the lane's LEF and its SS, TT and FF timing views |
| `make check` | the floorplan and scan targets of both placed levels |
| `make bench`, `make coverage`, `make mutants` | the testbench, coverage and the mutant check through `signoff` |
| `make model-test` | the reference model's own test |
| `make signoff-early` | `signoff run --early` on each placed level |
| `make signoff` | the whole sign-off of both levels |

Stages are redone when the content of their inputs changes. `THREADS`
(default 8) pins the thread count of every step, and a stage run with another
count is redone. Results go to `build/`.

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, place-and-route, simulation and equivalence tools named with
their versions in [tools/README.rst](tools/README.rst), as well as Verilator,
OpenROAD, KLayout and the ASAP7 kit under `$FLOW_HOME/platforms/asap7`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rast_pkg.sv` holds `ROWS_PER_BAND` and the scan chain counts |
| `tb/` | the self-checking testbench and the SRAM simulation models |
| `model/` | the bit-exact reference model and its test |
| `tests/` | the case generator and the cases it writes |
| `constraints/` | SDC of each level, modes `func` and `shift` |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO, final and abstract stages |
| `scripts/` | the floorplan check, flat timing, cell counts, bump sources, stamps |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `eco/` | sign-off configuration of both levels after the late kit update |
| `runs/` | the run table and the records of runs that decided something |
| `tools/` | everything that names the tools |
