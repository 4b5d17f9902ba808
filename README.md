# LORCHA-RAST

LORCHA-RAST is the spot-overlap dose rasterizer of a laser mask writer's
data-path ASIC. It takes fractured trapezoids on a 128-bit valid/ready
stream, renders their coverage on an 8 x 8 subpixel grid, convolves it with a
programmable 5 x 5 spot profile, quantizes the dose to 64 gray levels by error
diffusion and maps each level through a calibration table to an 8-bit
modulator drive code, 16 spots a cycle at 1.4 GHz. It is built in ASAP7 as one
top level, `lorcha_rast`, holding four copies of the hardened partition
`rast_lane`, with about 287,000 standard cells and 40 SRAMs.

![Top level after routing, lanes along the north edge](runs/img/lorcha_rast_release_1.4.png)

## Release 1.4

Release 1.4 mends commit acceptance after a ring reset that cut a commit.
Each lane now drives `lvl_pending` while it holds a configuration whose
`lvl_switch` has not yet left it, and the top accepts no commit while any
lane's is high, so every lane's switch to a commit loads that commit's
table and the pending table's two-cycle path holds in every sequence
(specification, sections "Ring reset alone" and "Timing plan"). The
`reset_ring` run checks it band by band and failed on the RTL before the
mend. The scan shift and the chain, keep-out and layer checks now also
judge every final layout, on both kits and in the 1.5 GHz grade.

The RTL change gave both levels new netlists, so both were laid out again,
taken through the kit update's ECO, and the grade was built again on the
updated kit (`runs/release-1.4.rst`). The layouts keep release 1.3's
outline, macro placements and top-level ports; the lane gained the pin
`lvl_pending` in its row of `lvl_*` pins. The verdicts below come from whole
sign-off runs, one at a time, in the working build of commit 479430d, whose
scripts rebuild every layout named. The release run on a clean clone, `make
signoff handoff handoff-kit handoff-1500`, was not made; CI passed on a
clean clone of commit 479430d in 29.6 minutes and built the six final DEFs
that the sign-off runs judged, byte for byte (`runs/ci-479430d.rst`).

| Level | 1.4 GHz, installed kit | 1.4 GHz, updated kit (ECO) | 1.5 GHz grade, updated kit |
|---|---|---|---|
| `rast_lane` | **SIGNOFF PASS**, signed off | **SIGNOFF PASS**, signed off | **SIGNOFF PASS** (`rast_lane_1500`), signed off |
| `lorcha_rast` | **SIGNOFF OPEN**, 28 checks pass, open on mutants alone, not signed off | **SIGNOFF OPEN**, 29 checks pass, open on mutants alone, not signed off | **SIGNOFF OPEN** (`lorcha_rast_1500`), 29 checks pass, open on mutants alone, not signed off |

The design as a whole is **not signed off** at either grade: the top's
mutant check catches 24 of 30 mutants where 26 are needed, in all three
configurations, which share the RTL and the testbench. No survivor changes
an output of the top in any cycle of the testbench, five of the six are
proved unreachable under the specification's input rules (`make formal`),
and the pair left reaches only a lane output while its valid is low
(`runs/mutants.rst`). The sign-off command does not count those proofs, so
the items stay in `signoff/pending`.

At 16 spots a cycle the block renders **22.4 G spots a second at 1.4 GHz
and 24.0 G at 1.5 GHz**.

## Targets and results, 1.4 GHz

Timing and power that touch the SRAMs rest on their typical views and are
estimates.

| Target | Specification | Measured (release 1.4 runs, commit 479430d) |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 20 ps uncertainty | 714 ps, setup slack >= 0 | lane +83.3 ps, top +96.3 ps |
| Hold at SS and FF, 8 ps uncertainty | >= 0 | lane +6.2 ps, top +12.8 ps |
| Both modes, `func` and `shift` | met | met at both levels |
| Flat timing across both levels, both modes | >= 0 | setup +78.9 ps at SS, hold +10.1 ps at FF |
| Setup reserve for the late kit update | lane 65 ps, top 30 ps at SS | lane +83.3 ps, top +96.3 ps |
| Spots per cycle | >= 15.8 | 16.0 (bench `workload`) |
| Spots per second | | 22.4 G |
| Standard cells | about 290,000 | 286,580 synthesized (4 x 65,475 + 24,680); 324,432 placed and routed (4 x 72,100 + 36,032), 345,818 with tap and end cells |
| SRAMs | 40 | 40 (9 a lane, 4 at the top) |
| Utilization at the floorplan | 62% at both levels | lane 61.9%, top 61.9% (floorplan stage) |
| Die area (frozen outline) | lane <= 26,170 um2, top <= 186,923 um2 | 26,169.6 and 186,922.7 um2 |
| Aspect ratio | about 2.5:1 | 671.5 x 278.4 um, 2.41:1 |
| Channels between lanes | <= 12 um | 10.01 to 10.06 um |
| Monitor keep-out, 20 x 20 um | no cell, macro or signal wire | held on the final layouts of both kits: no cell, macro, signal wire or via in it (`make check-final`, `make check-final-kit`) |
| Routing layers | lane M1 to M6, top to M7, M8 and M9 supply | held on the final layouts of both kits: signal wires and vias on M1 to M6 in the lane and M1 to M7 at the top |
| SLVT share | <= 25% per level | lane 6.8%, top 6.0% (route stage) |
| Clock-pin slew at TT | <= 60 ps | lane 32.3 ps, top 34.6 ps |
| Scan chains | <= 1,000 flops, one domain, no end on a synchronizer's first stage | 84 chains traced in the final databases of both kits, 12 at the top (799 to 806 and 343 to 344 flops) and 18 in each lane (910 to 915 and 166), longest 915, each in one domain, none ending on a first stage; shift passes in all (`make scan-shift-final`, `make scan-shift-final-kit`) |
| Static IR drop | 0.5% lane, 2.5% top | lane 0.45%, top 2.14% (estimates) |
| Power at TT on the workload | | lane 105.4 mW, block 475.0 mW (estimates) |
| DRC and LVS | no error beyond a stock block's | both levels pass |
| Equivalence of the final netlists | proved | both levels proved |
| Late kit update | no banned cell, targets met on the new extraction, outline, pins and macros unchanged | lane 1,224 and top 7 cells swapped, 0 left; updated lane setup +45.3 ps, hold +8.5 ps; updated top setup +81.2 ps, hold +13.3 ps; flat setup +35.7 ps and hold +11.3 ps; frozen check passes; worst signal-net slew of the updated top 199.8 ps, 37.6% under the limit |
| Mutants | 85% of 30, 70% of 20 in control | lane 26 of 30 and 19 of 20; top 24 of 30 (open) and 18 of 20 |
| Coverage | 90% of lines and branches | lane 99.8% and 99.3%, top 99.5% and 98.5% |

The placed and routed counts are sign-off's, without tap, end and fill
cells. Of the cells added after synthesis at the top, hold buffers are
2,120, the clock tree 973 and repeaters and slew buffers 7,727; a lane
keeps 1,506, 529 and 4,797 (`scripts/added_cells.py` on the final DEFs).

## Targets and results, 1.5 GHz grade

The grade's period is set once, in `constraints/grades.toml`, and the
budgets that follow from it are in the specification's timing plan
(`make grade-flow` builds it in `build/g1500`). Timing and power that touch
the SRAMs are estimates, as above, and the SRAMs' powers in the grade's
limits are the 1.4 GHz figures scaled by frequency.

| Target | Specification | Measured (release 1.4 runs, commit 479430d) |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 20 ps uncertainty | 666 ps, setup slack >= 0 | lane +33.2 ps, top +20.8 ps |
| Hold at SS and FF, 8 ps uncertainty | >= 0 | lane +8.5 ps, top +12.4 ps |
| Both modes, `func` and `shift` | met | met at both levels |
| Flat timing across both levels, both modes | >= 0 | setup +4.2 ps at SS, hold +10.7 ps at FF (shift: setup +244.7 ps, hold +10.7 ps), after the top's output ECO |
| Drive codes from the mean clock arrival | 666 - 355 - 20 = 291 ps | met, flat and at the top alone |
| Spots per cycle | >= 15.8 | 16.0 (bench `workload` at 666 ps) |
| Spots per second | | 24.0 G |
| Banned cells of the updated kit | none | 0 at either level |
| Outline, ports, pin shapes, pin order | as the 1.4 GHz design | frozen check passes at both levels |
| Macro placements | as the 1.4 GHz design | unchanged, none moved |
| Standard cells | | 67,355 and 24,691 synthesized; 74,746 and 36,652 placed and routed |
| Die area | lane <= 26,170 um2, top <= 186,923 um2 | 26,169.6 and 186,922.7 um2 |
| SLVT share | <= 25% per level | lane 6.3%, top 5.9% (ECO stages) |
| Clock-pin slew at TT | <= 60 ps | lane 32.2 ps, top 34.6 ps |
| Port skew at the top | <= 30 ps | 25.1 ps |
| Static IR drop | 0.5% lane, 2.5% top | lane 0.484%, top 2.30% (estimates) |
| Power at TT on the workload | | lane 113.2 mW, block 510.1 mW (estimates) |
| DRC, LVS, equivalence | as for the 1.4 GHz design | pass at both levels |
| Scan chains, keep-out, routing layers | as the 1.4 GHz design | the same 84 chains traced in the final databases, shift passes in all; keep-out and layers held on the final layouts (`make check-final-1500`, `make scan-shift-final-1500`) |
| Mutants | 85% of 30, 70% of 20 in control | lane 26 of 30 and 19 of 20; top 24 of 30 (open) and 18 of 20 (the 1.4 GHz RTL and bench) |
| Coverage | 90% of lines and branches | lane 99.8% and 99.3%, top 99.5% and 98.5% |

Against the 1.4 GHz block on the updated kit in the same runs, the grade
gives up 12.1 ps of setup in the lane, 60.4 ps at the top alone and 31.5 ps
flat, places 1,422 more cells in a lane and 613 more at the top, and draws
about 7% more power, as its SRAM powers are scaled by frequency
(`runs/release-1.4.rst`). Its nearest figures to a limit are its flat setup,
+4.2 ps, and the top's port skew, 25.1 of 30 ps. Crosstalk is not analysed by
the sign-off (the specification's timing plan); a probe of release 1.3's
layouts with the coupling capacitance counted 1.5 times found the grade's top
short by 6.6 ps on the trapezoid inputs, and was not repeated on these.

The grade's flow differs from the 1.4 GHz one in four steps. On the updated
kit's wires a register's clock pin over the flow's 55 ps gets a small buffer
halfway along its wire, and each SRAM's clock pin a strong one at the pin.
The top's setup repair on the global routes goes on to the ends within reach
when the drive-code outputs, timed from flat timing's reference on estimated
wires, look out of reach. The lane ends with the input ports' hold ECO on its
routed database, with its own 15 ps margin. The top ends with an ECO of its
drive-code outputs against flat timing's reference measured on its routed
database (`flow/eco_outputs.tcl`), which took flat setup from -14.1 ps to
+4.2 ps.

## Building

The test command is `make ci`. It runs three lists of steps side by side. The
source checks (bench, coverage, mutants and the model's own test) run on six
cores, and serve both grades, which share the RTL and testbench. Beside them,
on eight threads each, run the 1.5 GHz grade's flow of both levels through
detailed routing and its ECO stages with its equivalence proofs, routed-figure, banned-cell and
floorplan checks, flat timing, early sign-off, the floorplan check and the
scan shift on its final layouts and the fault test of those two checks, and
the flow of both levels through
detailed routing, the top's ECO stage and GDS, the equivalence proof of both
final netlists, the routed-figure check (slack in both modes and the setup
reserve), flat timing in both modes, the four-state reset simulation, the
scan shift simulation on the placed and on the final databases, the mutant
proofs, early sign-off on each placed layout, the floorplan check of the
placed and of the final layouts, the hand-off views, and the kit update's
ECO of both levels with its banned-cell check, routed-figure check,
equivalence proofs, flat timing, floorplan check and scan shift of the
updated final layouts, and the design-rule headroom of both levels on both
kits. `.ci/run` installs what it needs and calls it. A clean clone of
commit 86fb6dd passed in 28.2 minutes with CI's own PATH and an empty home
folder, at low priority beside the grade's sign-off, and a clean clone of
commit da09a55 in 27.5 minutes on an otherwise idle machine
(`runs/ci-86fb6dd.rst`), and CI passed on the release 1.3 commit 4f36e5e
in 27.4 minutes. A clean clone of commit 479430d, with the checks of the
final layouts and the grade's ECO stages, passed in 29.6 minutes at low
priority beside a sign-off (`runs/ci-479430d.rst`). A clean clone of the
release 1.2 commit dbf5c91 passed in 22.3 minutes, before the grade was
added (`runs/ci-dbf5c91.rst`). The
checks of the final layouts add about 80 s to the 1.4 GHz flow list, which
sets CI's time, and about 120 s to the grade's, which stays the shorter
(`runs/final-checks.rst`; measured step by step, not in a whole CI run).
`make signoff` rebuilds both levels to GDS and runs the whole sign-off of
the lane, then of the top, the project's own checks (on the placed and on
the final layouts), the design-rule headroom reports, the whole sign-off of
both updated levels and the checks of their final layouts, the fault test
of the final-layout checks, and then the 1.5 GHz grade's whole sign-off and
checks; with `SIGNOFF_RECORD=--record` it
writes each verdict's figures to `runs/signoff.csv`.

| Target | What it does |
|---|---|
| `make synth` | synthesis of the lane, then of the top with the lane as a block |
| `make floorplan`, `make place` | floorplan, power grid, scan swap and stitch, placement of both levels |
| `make cts`, `make route`, `make final` | clock tree and the second stitch of the chains in its order, routing, GDS and final netlist of both levels |
| `make eco-lorcha_rast` | the top's ECO on its routed database, which gives every input path 18 ps of hold |
| `make eco-rast_lane_1500`, `make outputs-lorcha_rast_1500` | the grade lane's input-port hold ECO with the lane's 15 ps margin, and the grade top's ECO of its drive-code outputs against flat timing's reference measured on its routed database (`flow/eco_outputs.tcl`) |
| `make handoff` | GDS, LEF, Liberty and SPEF (SS, TT, FF), netlist and SDC of each mode of both levels in `build/handoff` |
| `make flat` | flat timing of the top with its four lanes, both modes |
| `make headroom`, `make headroom-kit` | the nets nearest their slew, capacitance and fanout limits at SS in both modes, on each level's final layout, before and after the kit update (`build/*/reports/headroom.txt`) |
| `make congestion` | the top's global route at the tree stage by layer, region and class of net, and a picture of its overflowed edges |
| `make four-state`, `make scan-shift` | the four-state reset simulation, and the shift through every chain of both placed levels |
| `make scan-shift-final`, `make scan-shift-final-kit` | the shift through every chain of both final databases, before and after the kit update, with each chain traced from `scan_in` to `scan_out` in the database itself (`build/checks/scan_final/LEVEL/`, `build/eco/checks/scan_final/LEVEL/`) |
| `make kit`, `make kit-eco` | the updated kit, and the late kit update as an ECO on both closed levels in `build/eco`, with the banned-cell check, the routed-figure check and the equivalence proof |
| `make signoff-kit-eco` | the whole sign-off of both levels after the kit update (`eco/`) |
| `make handoff-kit` | the hand-off views of both levels after the kit update in `build/handoff_kit` |
| `make images` | small pictures of both final layouts |
| `make equiv` | the equivalence proof of each level's final netlist with its RTL |
| `make abstract` | the lane's LEF and its SS, TT and FF timing views |
| `make check` | the floorplan and scan targets of both placed levels |
| `make check-final`, `make check-final-kit` | the same targets on both final layouts, before and after the kit update: the chains as routed, no cell, macro, signal wire or via in the keep-out, signal wires and vias within each level's layers (`build/*/reports/check_final.txt`) |
| `make test-final-checks` | faults planted in copies of the final DEFs and the lane's final netlist, each of which the final check or the scan shift must fail (`tests/final_faults.py`) |
| `make bench`, `make coverage`, `make mutants` | the testbench, coverage and the mutant check through `signoff` |
| `make model-test` | the reference model's own test |
| `make render-probe` | bands near the render budget at R = 2, 3 and 4 through the testbench, with the decider's wait cycles in `build/probes/*/summary.txt` |
| `make formal` | the proofs that five of the top's surviving mutants change no output |
| `make signoff-early` | `signoff run --early` on each placed level |
| `make signoff` | the whole sign-off of both levels on both kits, and of the 1.5 GHz grade |
| `make grade-flow` | the 1.5 GHz grade's lane and top to GDS on the updated kit in `build/g1500` |
| `make signoff-1500`, `make handoff-1500` | the grade's whole sign-off and project checks, and its hand-off views in `build/handoff_1500` |
| `make flat-1500`, `make equiv-1500`, `make check-banned-1500`, `make headroom-1500`, `make images-1500` | the grade's flat timing, equivalence proofs, banned-cell check, design-rule headroom and pictures |
| `make check-final-1500`, `make scan-shift-final-1500`, `make test-final-checks-1500` | the grade's final-layout check, the shift through its final databases, and the fault test on its final layouts |
| `make grade-designs` | checks that the grade's design descriptions follow `constraints/grades.toml` (`scripts/grade_designs.py` writes them) |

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
| `tests/` | the case generator and the cases it writes, and the fault test of the final-layout checks |
| `constraints/` | SDC of each level, modes `func` and `shift` |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO, final and abstract stages |
| `scripts/` | the floorplan check and the scan chain trace that it shares with the scan shift, flat timing, design-rule headroom, lane-port OCV, congestion report and map, cell counts, added cells and hold buffers by path group, hold losses, bump sources, stamps |
| `formal/` | the mutant proofs and the simulation of each survivor beside the RTL |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `eco/` | sign-off configuration of both levels after the late kit update |
| `runs/` | the run table and the records of runs that decided something |
| `tools/` | everything that names the tools |
