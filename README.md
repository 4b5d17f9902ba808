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

The design is **not signed off**. Both levels are built at full size through
synthesis, floorplan, placement, clock tree and detailed routing to GDS in CI,
and the RTL passes its testbench. The lane partition `rast_lane` gives
**SIGNOFF PASS** in a whole run of the sign-off command (`runs/lane-signoff.rst`).
The top level `lorcha_rast` has not yet passed a whole run: its first run
(`runs/top-signoff.rst`) passed equivalence, gate simulation, crossings,
power, grid, LVS and corners and failed on the reset inputs' slew and shift
hold. The late kit update has been tried on the lane only. Open items stand in `signoff/pending`
and in the table below.

## Targets and results

Figures come from the CI run of commit 12191cb (`runs/ci-12191cb.rst`) unless
the row names another run. Flow timing uses the flow's own extraction and the
SRAMs' typical views, so it is an estimate until sign-off times the same
layout. The lane's sign-off figures are the sign-off command's own.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 20 ps uncertainty | 714 ps, setup slack >= 0 | lane +48.8 ps (sign-off); top +55.0 ps routed (flow) | lane-signoff, ci-12191cb |
| Hold at FF, 8 ps uncertainty | >= 0 | lane +5.8 ps (sign-off); top +17.0 ps routed (flow) | lane-signoff, ci-12191cb |
| Flat timing across both levels | >= 0 | setup +28.9 ps at SS; hold -0.3 ps at FF on one scan input (open) | ci-12191cb |
| Setup reserve for the late kit update | 65 ps at SS (from the trial) | not kept yet: lane +48.8 ps, top +55.0 ps | eco-trial |
| Spots per cycle | >= 15.8 | 16.0 | bench `workload` |
| Standard cells | about 290,000 | 287,308 (4 x 65,660 + 24,668) synthesized | ci-12191cb |
| SRAMs | 40 | 40 (9 a lane, 4 at the top) | ci-12191cb |
| Utilization at the floorplan | 62% at both levels | lane 62.0%, top 61.9% | ci-12191cb |
| Aspect ratio | about 2.5:1 | 671.5 x 278.4 um, 2.41:1 | ci-12191cb |
| Channels between lanes | <= 12 um | 10.01 to 10.06 um | ci-12191cb |
| Monitor keep-out, 20 x 20 um | no cell, macro or signal wire | held (floorplan check) | ci-12191cb |
| Routing layers | lane M1 to M6, top to M7, M8 and M9 supply | held (floorplan check) | ci-12191cb |
| SLVT share | <= 25% per level | lane 0.7%, top 1.7% | ci-12191cb |
| Clock-pin slew at TT | <= 60 ps | lane 33.8 ps (sign-off); top 47.1 ps (flow) | lane-signoff, ci-12191cb |
| Scan chains | <= 1,000 flops, one domain | 84 chains, longest 915, all shift | ci-12191cb |
| Static IR drop | 0.5% lane, 2.5% top | lane 0.452% (estimate); top not measured yet | lane-signoff |
| DRC and LVS | no error beyond a stock block's | lane passes; top LVS passes, DRC not finished | lane-signoff, top-signoff |
| Equivalence of the final netlists | proved | both levels proved | ci-12191cb |
| Late kit update | no banned cell, targets met on the new extraction | lane trial: 1,200 cells swapped, 0 left, +6.0 ps | eco-trial |
| Mutants | 85% of 30, 70% of 20 in control | lane passes; top 80% and 90% (open) | lane-signoff, ci-12191cb |
| Coverage | 90% of lines and branches | passes | lane-signoff |

## Building

The test command is `make ci`. It runs the bench, mutants and the model's own
test, then the flow of both levels through detailed routing to GDS, the
equivalence proof of both final netlists, the routed-figure check, flat
timing, the four-state reset simulation, the scan shift simulation, early
sign-off on each placed layout and the floorplan check. `.ci/run` installs
what it needs and calls it. It took 23 minutes with 8 threads at commit
12191cb. `make signoff` rebuilds both levels to GDS and runs the whole
sign-off of the lane, then of the top, and the project's own checks.

| Target | What it does |
|---|---|
| `make synth` | synthesis of the lane, then of the top with the lane as a block |
| `make floorplan`, `make place` | floorplan, power grid, scan swap and stitch, placement of both levels |
| `make cts`, `make route`, `make final` | clock tree, routing, GDS and final netlist of both levels |
| `make flat` | flat timing of the top with its four lanes |
| `make four-state`, `make scan-shift` | the four-state reset simulation and the shift through every chain |
| `make kit`, `make eco-trial-rast_lane` | the updated kit, and the late kit update tried on the routed lane |
| `make images` | small pictures of both final layouts |
| `make equiv` | the equivalence proof of each level's final netlist with its RTL |
| `make abstract` | the lane's LEF and its SS, TT and FF timing views |
| `make check` | the floorplan and scan targets of both placed levels |
| `make bench`, `make mutants` | the testbench and the mutant check through `signoff` |
| `make model-test` | the reference model's own test |
| `make signoff-early` | `signoff run --early` on each placed level |
| `make signoff` | the whole sign-off of both levels |

Stages are redone when the content of their inputs changes. `THREADS`
(default 8) pins the thread count of every step. Results go to `build/`.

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
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and final stages |
| `scripts/` | the floorplan check, flat timing, cell counts, bump sources, stamps |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the run table and the records of runs that decided something |
| `tools/` | everything that names the tools |
