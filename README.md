# Pershore-FPC

Pershore-FPC is the error-bounded FP32 compressor of the storage offload processor, built as an ASAP7 hard macro at 800 MHz. Two lanes each take 16 x 16 x 16 blocks of FP32 values on a 128-bit AXI4-Stream input, one value per lane per cycle, convert them to fixed point with an LSB of a sixteenth of the job's bound, predict each value with the 3D Lorenzo predictor from reconstructed neighbours, quantize the residual, and send the codes out on a 128-bit AXI4-Stream output as bit-packed packets under a per-chunk canonical Huffman code of at most 15 bits. Every value comes back within its bound 2^k. A request and acknowledge register port on its own 200 MHz clock starts the jobs. Release 1.1 adds a count of each job's outliers, the values sent verbatim, as a functional ECO on the signed-off 1.0 layout. The 1 GHz grade is release 1.1 implemented again from synthesis with the core clock at 1.0 ns, in the same outline and with the same pins, for the chip's faster part. Its revision B is the same grade laid out again with 96 groups of spare cells through the core, so that the next release can be a change in the metal and via layers alone. Release 1.2 is that change: software can clear `DROP_COUNT` with a write, and nine of revision B's spares and 24 rerouted nets make it on revision B's base layers.

![Routed layout](doc/layout.png)

The signed-off block of run 11 (drawn by `make layout_picture`), whose placement release 1.1 keeps cell for cell: lane 0's plane and histogram SRAMs against the north edge and lane 1's, mirrored, against the south edge, input pins on the west edge, output pins on the east edge, register, clock and test pins on the south edge. The M8/M9 power mesh covers the core. The 469 cells that release 1.1 adds are drawn over run 13's layout in `doc/outliers_cells.png` (by `scripts/outliers_picture.py`, a target of `flow/outliers.mk`).

![1 GHz grade](doc/grade_1g_layout.png)

The 1 GHz grade's signed-off layout of run 17 (drawn by `make grade_1g_gds`, with `flow/picture.tcl`): the same floorplan, pins and M9 straps as release 1.0, with its cells placed anew.

![Revision B](doc/grade_1g_spares_layout.png)

Revision B's signed-off layout of run 20 (drawn by `make grade_1g_spares_gds`, with `flow/spares_picture.tcl`), with its 96 spare groups framed and named. The groups stand on a grid of 12 by 8, and the four whose grid points fall on the SRAMs or the hold room fold into three rows in the channels between each lane's SRAMs.

![Release 1.2](doc/drop_clear_layout.png)

Release 1.2's signed-off layout of run 23 (drawn by `make drop_clear_picture`, with `flow/drop_clear_picture.tcl`), with the routing layers hidden: the 24 changed nets and the nine used spares, framed and named by group, south of the register block. The reset branches that lose the count's pins run north into the core. `doc/drop_clear_detail.png` is the area around the used spares, with the cells drawn.

The specification is in `doc/` (the plan with floorplan and clocking, the interface with every port, register and the stream format, and the design review), with the integration notes for the chip that takes the block as a hard macro. The runs that decided something are recorded in `runs/`.

## Targets

Release 1.2's figures come from run 23, its whole sign-off (`make drop_clear_signoff SIGNOFF_FLAGS=--record` on commit `eef2893`, `runs/23_drop_clear_signoff.rst`), on the layout of run 22 (`runs/22_drop_clear_patch.rst`), and the worst new paths from the final stage's own timing of that layout (`make drop_clear_paths`). Revision B's figures come from run 20, its whole sign-off (`make grade_1g_spares_signoff SIGNOFF_FLAGS=--record` on commit `39fb83e`, `runs/20_spares_signoff.rst`). The 1 GHz grade's figures come from run 17, its whole sign-off (`make grade_1g_signoff SIGNOFF_FLAGS=--record` on commit `e38e49b`, `runs/17_grade_signoff.rst`), whose layout the release run 18 rebuilt bit for bit from a clean checkout. The release 1.1 figures come from run 13, the whole sign-off of the ECO (`make outliers_signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit `21606c9`, `runs/13_outliers_eco.rst`). The release 1.0 figures come from run 11, the whole sign-off of commit `28ac6b4` (`runs/11_release_signoff.rst`). All five are recorded in `runs/signoff.csv`. A cell that names no figure holds as in the column to its left. SS is 0.63 V and 100 C, with 5% OCV, and the SRAM timing views are typical only, so paths through the SRAMs are estimates.

| Target | Limit | Release 1.2 (run 23) | Revision B (run 20) | 1 GHz grade (run 17) | Release 1.1 (run 13) | Release 1.0 (run 11) | Verdict |
|---|---|---|---|---|---|---|---|
| Core clock `clk`, setup at SS | 1.25 ns (800 MHz), for the grade 1.0 ns (1 GHz); 3% uncertainty | +111.3 ps, revision B's path; worst new path +195.6 ps (core reset through the new reset nets); all 36 setup and hold items pass | +111.3 ps (lane 1 predictor); all 36 setup and hold items pass in `func` and `shift` at SS, TT and FF | +94.7 ps, through a histogram SRAM (an estimate); all 36 setup and hold items pass in `func` and `shift` at SS, TT and FF | +88.0 ps, at the new outlier counter; all 36 items pass | +262 ps | met |
| Register clock `reg_clk` | 5 ns, asynchronous; crossings bounded by one core period | crossings bounded to 1.0 ns; the new select flop's crossing +535.1 ps | crossings bounded to 1.0 ns | crossings bounded to 1.0 ns | crossings bounded to 1.25 ns | same | met |
| Hold at FF | 10 ps uncertainty | +7.4 ps, revision B's link; worst new path +32.6 ps (the select flop's D), no hold buffer | +7.4 ps (a spare flop's scan link) | +7.4 ps (a lane 1 code table path) | +6.2 ps (a 1.0 scan path) | +6.2 ps | met |
| Scan shift | 10 ns | setup +437.5 ps at SS, hold +7.4 ps at FF | setup +437 ps at SS, hold +7.4 ps at FF | setup +437 ps at SS, hold +7.4 ps at FF | +499 ps, +6.2 ps | +598 ps, +6.2 ps | met |
| Port budgets | 500 ps in, 560 ps out, 2.5 ns register port | held by `sdc` and `slack`; output setup +281 ps at SS, output hold +36 ps at FF | held by `sdc` and `slack`; output setup +284 ps at SS, output hold +36 ps at FF | held by `sdc` and `slack`; output setup +283 ps at SS, output hold +40 ps at FF | held; +381 ps, +42 ps | held | met |
| Insertion delay to every flop and SRAM | at most 350 ps at SS | 327.3 ps, revision B's pin; `clock_tree` frozen | 327.3 ps at `gen_lane[0].u_lane.u_histogram.u_hist_ram.u_sram/wclk`, spare flops among the 20,593 sinks | 313.5 ps at `gen_lane[1].u_lane.u_histogram.u_hist_ram.u_sram/rclk` | 318.7 ps, same pin | 317.2 ps, same pin | met |
| Skew at the port registers | 5% of the period or 30 ps | 4.5 ps | 3.6 ps | 7.1 ps | 5.4 ps | 5.4 ps | met |
| Clock slew at TT | at most 60 ps | as revision B (`clocks` passes, tree frozen) | 30.9 ps | 31.2 ps | 32.3 ps | 32.3 ps | met |
| SLVT share | at most 32% of cells | 1.71% | 1.71% | 1.69% of placed logic cells | 1.67% | 1.66% | met |
| Outline | 1.6:1, long side east-west, 53% at the start of placement | revision B's, `frozen` | the 1.0 outline, 53.4% at the start of placement, 54.4% with the spares | the 1.0 outline, 53.4% at the start of placement | core 205.04 x 128.25 um (1.599), 53.3%; die 27,755 um2 against the goal of 27,755 um2 | same as 1.1 | met |
| Pins | input west, output east, register port, clocks and test south | revision B's (`frozen` ports, pins, pin order, outline); abstract equal to revision B's pin for pin | ports, pins, pin order and outline equal to the 1.0 routed DEF (`frozen`) | ports, pins, pin order and outline equal to the 1.0 routed DEF (`frozen`) | unchanged by the ECO (`frozen`) | as required | met |
| Layers | signals M1 to M7, power M8 and M9 | M8, M9, V7 and V8 unchanged (`frozen`); M1 to M7 and V1 to V6 made again | signals routed on M2 to M7, power on M8 and M9, the grade's grid | signals routed on M2 to M7, power on M8 and M9; at least four cuts on every level of every power stack | same | same | met |
| Static IR drop | at most 2% on each rail, from the block's M9 pins | VDD 1.57%, VSS 1.56% | VDD 1.57% (9.88 mV), VSS 1.56% (9.85 mV), at histogram SRAMs | VDD 1.57% (9.88 mV), VSS 1.56% (9.85 mV), at histogram SRAMs | 1.49% (9.37 mV), 1.54% (9.70 mV) | same as 1.1 | met |
| DRC | no class beyond a stock block's | no marker in a judged rule in 38 draws, which checked all 39 windows that the changed nets touch | no marker in a judged rule (59 of 294 windows sampled) | no marker in a judged rule (59 of 294 windows sampled) | same | same | met |
| LVS, routing, antennas | clean | clean | clean; ASAP7 has no antenna rules and no LVS deck | clean; ASAP7 has no antenna rules and no LVS deck | same | same | met |
| ECO: 1.0 cells moved or removed | 0 | 0 moved, removed or resized against revision B (`base_layers`) | not an ECO | not an ECO | 0 moved, 0 removed, 0 resized | | met |
| ECO: cells added | the patch's logic with its hold and scan buffers, 469 | none; 9 spares used, 37 pins moved, 24 nets rerouted (the goal's bound) | not an ECO | not an ECO | 469 (56 flops, 330 gates, 29 OR gates, 50 scan and 4 hold buffers); 1,451 nets rerouted | | met |
| Spare cells | 96 groups of 22 LVT cells; every placed logic cell within 20 um of a spare of every kind | 2,103 unused, worst reach to an unused spare 16.6 um; the used ones carry exactly the patch table's connections | 96 groups, 2,112 cells, 254.7 um2, worst reach 16.6 um; ties, open outputs, clocks, chains and places checked on the routed layout | none | none | none | met |
| Throughput | at least 1996 values per kcycle | 1998 | 1998 (2.0 Gvalues/s) | 1998 (2.0 Gvalues/s) | 1998 (1.6 Gvalues/s) | 1998 | met |
| Chunk-end stall | at most 47 cycles | 39 | 39 | 39 | 39 | 39 | met |
| Bit-exact against the model | every bench run | eight runs of the 1.2 bench pass on the RTL and, in `gatesim`, on the 1.2 synthesized netlist and the final netlist | seven runs of the 1.1 bench pass on the RTL and, in `gatesim`, on the grade's synthesized netlist and revision B's final netlist | seven runs of the 1.1 bench pass on the RTL and, in `gatesim`, on the grade's synthesized and final netlists | the same on 1.1's netlists | seven runs of the 1.0 bench | met |
| Recursion slack at SS | reported | lane 0 +124.2 ps, lane 1 +145.6 ps | lane 0 +124.2 ps, lane 1 +145.6 ps | lane 0 +121.8 ps, lane 1 +145.2 ps | +303.6 ps, +299.6 ps | +313.2 ps, +301.8 ps | reported |
| Size | about 50,000 placed cells | 78,026 synthesized (the proof's reference), 92,423 placed | 77,294 synthesized, 92,423 placed (2,112 spares) | 77,294 cells synthesized, 89,850 placed | 77,624, 91,536 | 77,280, 91,067 | over plan |
| Coverage | 90% of lines and branches | 100% and 99.8% | 100% and 99.8% | 100% and 99.8% | same | same | met |
| Mutants | 85% of all, 70% in control | 29 of 30 (this draw), 17 of 20; four hand-made mutants of the clear each fail the bench | 29 of 30, 16 of 20 | 29 of 30, 16 of 20; survivors argued equivalent (`runs/09_mutants.rst`, `runs/13_outliers_eco.rst`) | same | same | met |
| Power | reported | 50.94 mW, 0.4 uW over revision B | 50.94 mW in the workload run at SS, SRAMs as estimates; the spares cost 0.53 mW, mostly in the clock tree | 50.41 mW in the workload run at SS, SRAMs as estimates (6.25 mW and 2.5 mW each) | 40.75 mW in 1.1's workload run; the new cells draw 0.05 mW, which 1.1's longer run hides in the average (about 40.82 mW over 1.0's run, `runs/13_outliers_eco.rst`) | 40.75 mW | reported |

## Status

Release 1.2 is **signed off**. Run 23 ended `SIGNOFF PASS` for `signoff/pershore_fpc_1g_drop_clear.toml` with 29 checks passing: `frozen` held revision B's base layers, clock tree, ports, pins, pin order, outline and M8, M9, V7 and V8 with no change, `equiv` proved the final netlist against the patched RTL's synthesis, `crossings` passed with the new select flop behind its qualified enable, and all four goals passed, 24 nets rerouted among them. All seven project checks passed on the 1.2 layout once the four-state run was handed the patched copy's own design file, the spare check with the patch table among them (`runs/23_drop_clear_signoff.rst`). Run 24, one `make drop_clear_signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit `bf7edf2` with the locked files beside it, ended `SIGNOFF PASS` under the release bars (30 checks, the lock and run 23's recorded figures compared) with every project check passing. The same checkout rebuilt the routed DEFs of releases 1.0 and 1.1, the grade's first layout and revision B with their recorded SHA-256 values and release 1.2's bit for bit, and release 1.2's views read back clean (`runs/24_drop_clear_release.rst`). The patch needed no closure step, and the first try at choosing spares, which would have put one gate 50 um away, was changed before routing (`runs/22_drop_clear_patch.rst`). The changed nets' wires touch 39 of the die's 294 DRC windows. Run 23's draw and further `--only drc` draws with seeds 1 to 39 (but 22 and 23), 38 in all, checked every one of them with no marker in a judged rule (`runs/23_drop_clear_signoff.rst`).

Revision B of the 1 GHz grade is **signed off** as well. Run 20 ended `SIGNOFF PASS` for `signoff/pershore_fpc_1g_spares.toml` with 29 checks passing, `frozen` (ports, pins, pin order and outline against release 1.0's routed DEF) and the three goals among them, and all seven project checks passed on its layout, the spare check among them (`runs/20_spares_signoff.rst`). Run 21, one `make grade_1g_spares_signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit `8c35f6a` with the locked files beside it, ended `SIGNOFF PASS` under the release bars (30 checks, the lock and run 20's recorded figures compared) with every project check passing. The same checkout rebuilt the routed DEFs of releases 1.0 and 1.1 and of the grade's first layout with their recorded SHA-256 values and revision B's bit for bit, and revision B's views read back clean (`runs/21_spares_release.rst`). The spare stage needed one change after its first try, recorded with the first placement (`runs/19_spares_first_layout.rst`).

The 1 GHz grade's first layout is **signed off** as well. Run 17 ended `SIGNOFF PASS` for `signoff/pershore_fpc_1g.toml` with 29 checks passing, `frozen` (ports, pins, pin order and outline against release 1.0's routed DEF) and the three goals among them. The project's own checks (`scripts/project_checks.sh`) failed there once, because the four-state run was handed the grade's design file and could not find the RTL. With release 1.1's design file handed over instead, all six pass on run 17's layout. Run 18, one `make grade_1g_signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit `d88db65` with the locked files beside it, ended `SIGNOFF PASS` under the release bars (30 checks, the lock and run 17's recorded figures compared), and every project check passed in it. The same checkout rebuilt release 1.0's and release 1.1's routed DEFs with the SHA-256 values recorded before the grade's work began, and the grade's views read back clean (`runs/18_grade_release.rst`). The power grid at the grade's 50.41 mW is in `runs/16_grade_power_grid.rst`, and no other closure step was needed after the first layout (`runs/15_grade_first_layout.rst`).

Release 1.1 stays signed off as runs 13 and 14 record it (`runs/14_outliers_release.rst`), and release 1.0 as run 11 and `runs/12_release.rst` record it. `make outliers_signoff` and `make signoff` rebuild them. `tb/pending` holds only the locked row that allows later releases to list items of the 1.0 bench, and no item is open.

What remains weak or unchecked:

- Release 1.2 makes every signal mask again (M1 to M7, V1 to V6), not only the lower ones, because the four reset branches that lose the count's reset pins run up to M7 and are routed again whole. Trimming a branch's wiring back from the pins it loses would keep the upper masks, and the flow does not do that.
- The 1.2 bench cannot see at the ports in which core cycle the clear acts, so the rule that a beat dropped in the clear's own cycle is not counted is checked exactly only by the model's tests. In traffic the bench accepts any single cut inside the write's window. The interface note's bound of four core cycles from a dropped beat to the count is a promise the bench relies on, not a measured figure (the RTL takes two).
- Release 1.2's changed windows took 38 DRC draws to cover, because the reset branches spread the change over 39 windows. Several were taken by only one or two draws, so a plain sign-off of a later change would check little of it. The windows that the changes do not touch were sampled as in revision B.
- The 1.2 abstract equals revision B's pin for pin but not byte for byte: the database read from the DEF lists the supply pins first. The GDS differs from one stream to the next only in the dates of its cell records.
- The plan put two of the four kept-out groups in the channels between a lane's SRAMs. The spare stage puts all four there, folded into three rows, because a one-row group does not fit a channel and the groups moved along the rows left 22 cells beyond the 20 um reach (run 19).
- Revision B's spares cost 0.53 mW of power, against about 0.22 mW in the plan, mostly in the clock tree that drives the 192 spare flops, and 13.8 ps of insertion delay (327.3 ps against 350 ps): the tree builder gave the branch to lane 0's histogram SRAM one more buffer level with the 192 more sinks (`runs/20_spares_signoff.rst`).
- Revision B's core chains are 13 flops longer than the first layout's, so a scan pattern set made for one does not fit the other.

- The block is about 80% above the planned 50,000 placed cells with two lanes, mostly the two 64-entry code tables of each lane and the builder's storage (`runs/00_first_synthesis.rst`). Three lanes would be further off, so `LANES` stays 2.
- Hold at FF is +7.4 ps in the grade and +6.2 ps in releases 1.0 and 1.1. Flat timing at the top may read a few ps less.
- The grade's worst setup path (+94.7 ps) runs through a histogram SRAM, whose timing view is typical only.
- Release 1.1's worst setup path is the outlier counter's ripple carry, +88.0 ps against 1.0's +262 ps. Synthesized at 1.0 ns, the grade's counter is a faster structure (+142 ps at its first placement).
- In release 1.1, 25 of the 56 new flops join a chain over a link of more than 40 um, up to 143 um, because the chains are vertical strips. Each such link is buffered at both ends.
- The SRAM timing views are typical only, and the SRAM power is the specification's estimate, so paths through the SRAMs, the power and the IR drop are estimates.
- The IR figure is the block's share, fed over its M9 pins. The chip must tie to every M9 strap along its length and keep its own share of the drop (`doc/integration.rst`).
- The sign-off DRC samples 59 of the die's 294 windows, and the other windows were not checked. In the grade, three more draws (`--seed 1` to `3`) passed too, but no draw took in the V8 arrays of the four M8 strap extensions that run 16 added at the histogram SRAMs (`runs/16_grade_power_grid.rst`).
- Five mutants of 1.0 survive and are argued equivalent, not proved (`runs/09_mutants.rst`). No drawn mutant falls in the release 1.1 logic, and three hand-made ones there survive as equivalent by construction (`runs/13_outliers_eco.rst`).
- The timing models' clock-to-output arcs carry no derate, so the top must derate the block's delay arcs as any cell's (`runs/08_views.rst`). No release's views have been tried in a top.
- Release 1.1's power figure is lower than 1.0's although its new cells draw 48.6 uW, because its bench's workload run is 0.335% longer. The corrected comparison is an estimate (`runs/13_outliers_eco.rst`).

The block is one flat level, so flat timing across a hierarchy does not apply. The SRAM models are our own, since the kit ships a stub and a model that ORs its writes.

## Building and testing

The project needs the machine's installed tools: the `signoff` sign-off command, which is the project's sign-off; synthesis, place and route, simulation and equivalence tools, which `tools/README.rst` names with their versions and steps; and OpenROAD, Yosys, Verilator, KLayout and Python 3. `tools/` holds every tool command; the flow scripts in `flow/` use OpenROAD's commands only.

| Command | What it does | Time |
|---|---|---|
| `make test` | what CI runs (`.ci/run`): the model's tests, the committed vectors against their generator, the bench with coverage and mutants, the flow through stitched global placement with the floorplan and scan check, equivalence of that netlist with the RTL, the early sign-off of the placed layout, `make outliers_test`, `make grade_1g_early`, `make grade_1g_spares_early`, `make drop_clear_test` and `make drop_clear_mutants` | 28 min |
| `make route` | synthesis, floorplan, taps, power grid, scan swap, global placement, scan stitching, detailed placement, clock tree with repair, routing and fill; each stage keeps a checkpoint in `build/` and reruns only when its inputs' content changes | 5 min |
| `make eco` | the ECO stage on the routed database (`flow/eco.tcl`), which repairs setup or hold and reroutes the touched nets when the routed slack asks for it, and otherwise keeps the routed layout | 1 min |
| `make signoff` | the above, the ECO stage, the GDS, the layout picture and the hand-off report, then the whole `signoff run signoff/pershore_fpc.toml` and the project's own checks (`scripts/project_checks.sh`) | 40 min |
| `make report` | the hand-off report of the final layout (`build/reports/handoff_report.txt`): the insertion delay range per clock at SS and FF with its pins, and each lane's recursion slack at SS with its path, one corner a session | 30 s |
| `python3 model/gen_cases.py` | regenerates the bench's vectors in `tests/cases/` | 5 s |
| `make outliers_signoff` | release 1.1: the 1.0 flow to its ECO stage, the patched sources in `build/outliers/src/` (`eco/*.patch` on a copy of the frozen 1.0 sources), their synthesis, the ECO stages (`flow/outliers_*.tcl`: logic, placement, scan, routing, repair), the GDS, the pictures and the hand-off report, then the whole `signoff run signoff/pershore_fpc_outliers.toml` and the project's checks on the ECO layout | 32 min |
| `make outliers_test` | the patched model's tests, its vectors against their generator, and the patched bench | 2 min |
| `make outliers_views` | the hand-off views of the ECO layout in `build/outliers/views/`, with their read-back check | 2 min |
| `make grade_1g_signoff` | the 1 GHz grade: release 1.0's routed DEF for the pin table (`scripts/pin_table.py`), release 1.1's patched sources, then the flow's own stages in `build/1g/` with `GRADE=1g` (constraints at 1.0 ns from `constraints/grade.tcl`) and the grade's settings (`flow/grade_1g_settings.tcl`), the GDS, the picture and the hand-off report, then the whole `signoff run signoff/pershore_fpc_1g.toml` and the project's checks on the grade's layout | 42 min |
| `make grade_1g_early` | the grade through stitched global placement with its floorplan and scan check, and its early sign-off | 6 min |
| `make grade_1g_spares_signoff` | revision B: the grade's sources and global placement, then the spare stage (`flow/spares.tcl`, settings in `flow/grade_1g_spares_settings.tcl`) and the flow's own stages from scan stitching in `build/1g_spares/`, the GDS, the picture with the spares marked and the hand-off report, then the whole `signoff run signoff/pershore_fpc_1g_spares.toml` and the project's checks on revision B's layout, the spare check (`scripts/check_spares.py`) among them | 30 min |
| `make grade_1g_spares_early` | revision B through its spare stage and scan stitching with the floorplan and scan check, and its early sign-off | 4 min |
| `make grade_1g_spares_views` | revision B's hand-off views in `build/1g_spares/views/` with their read-back check, and the table of spare cells | 2 min |
| `make grade_1g_spares_check_broken` | run by hand: the spare check on two broken copies of revision B's routed DEF (one group removed, one input moved to another group's tie), which must both fail | 1 min |
| `make drop_clear_signoff` | release 1.2: revision B brought up to date, the patched sources in `build/drop_clear/src/` (release 1.1's patches, then `eco/drop_clear_rtl.patch` and `eco/drop_clear_bench.patch`), their synthesis at 1.0 ns, the gate table written again from both netlists and compared with `eco/drop_clear_patch.tsv`, the patch stage (`flow/drop_clear_patch.tcl`), the routing of the changed nets with every other net held (`flow/drop_clear_route.tcl`, `scripts/splice_nets.py`), the final stage, the GDS, the pictures, the list of changed masks, the new paths in both modes and the hand-off report, then the whole `signoff run signoff/pershore_fpc_1g_drop_clear.toml` and the project's checks on the 1.2 layout, the spare check with the patch table among them | 40 min |
| `make drop_clear_test` | the 1.2 model's tests, its vectors against their generator, and the 1.2 bench | 2 min |
| `make drop_clear_mutants` | the four hand-made mutants of the clear (`scripts/drop_clear_mutants.py`), each of which must fail the bench | 4 min |
| `make drop_clear_views` | release 1.2's hand-off views in `build/drop_clear/views/` with their read-back check, the abstract compared with revision B's, the patch table, the spare table and the changed masks | 2 min |
| `make drop_clear_table_check` | the gate table written again from revision B's netlist and the patched synthesis, compared with the committed one | 2 min |
| `make drop_clear_spares_check_broken` | run by hand: the spare check on a copy of the 1.2 layout with a used spare input back on its tie, which must fail | 1 min |
| `make drop_clear_drc_draws DROP_CLEAR_SEEDS=...`, `make drop_clear_drc_windows` | the sign-off's DRC with further seeds, each in its own folder, and the table of the windows that the changed nets touch with the draws that checked them (`scripts/drc_windows.py`) | 15 min a draw |
| `make grade_1g_views` | the grade's hand-off views in `build/1g/views/`, with their read-back check | 2 min |
| `make views` | the hand-off views of the routed block in `build/views/`, then their read-back check (`scripts/check_views.py`); `ROUTED_DB` names the routed database and `SIGNOFF_REPORT` the sign-off report to compare with | 3 min |

`build/` is a working folder; on a development machine it is a link to a folder under /var/cache.

## Hand-off views

The top takes the block as a hard macro. `make drop_clear_views` writes these views of release 1.2's layout into `build/drop_clear/views/`, with `pershore_fpc_patch.tsv` (the spares used and the pins moved), `pershore_fpc_spares.tsv` (every spare, with the gate that uses it) and `pershore_fpc_masks.tsv` (the layers whose masks change). `make grade_1g_spares_views` writes these views of revision B's layout into `build/1g_spares/views/`, with `pershore_fpc_spares.tsv`, the table of spare cells (instance, master, group, grid column and row, place and orientation) for a metal-only fix. `make grade_1g_views` writes them for the 1 GHz grade's first layout into `build/1g/views/`, `make outliers_views` those of the release 1.1 layout into `build/outliers/views/`, and `make views` those of release 1.0 into `build/views/`. The run record "First hand-off views" (run 08) has their first build.

| File | Contents |
|---|---|
| `pershore_fpc.gds` | link to the merged and filled GDS that sign-off judges |
| `pershore_fpc.lef` | abstract of 209.358 x 132.57 um, signal pins on M4 to M7 at their edges, VDD and VSS on the M9 straps, M1 to M7 closed, M8 blocked over the block's straps only |
| `pershore_fpc_ss.lib`, `pershore_fpc_ff.lib` | timing models of the func mode, each written with its own corner's libraries |
| `pershore_fpc_ss.spef`, `pershore_fpc_ff.spef` | parasitics from the kit's rules and the sign-off's cut resistances (one extraction, since ASAP7 has one rules model) |
| `pershore_fpc.v`, `pershore_fpc_physical.v` | final netlist without and with taps and fill, the second with supply connections |
| `pershore_fpc_func.sdc`, `pershore_fpc_shift.sdc` | the constraints the block was closed to, written from the routed design |

The models' setup and hold arcs include the block's 5% derates and leave out clock uncertainty. Their clock-to-output arcs carry no derate, so the top must derate the block's delay arcs as it does any cell's. From run 23's layout release 1.2's views read back +111.1 ps of setup at SS and +7.3 ps of hold at FF, against +111.3 ps and +7.4 ps at sign-off, and its abstract equals revision B's pin for pin. From run 20's layout revision B's views read back +111.1 ps of setup at SS and +7.3 ps of hold at FF, against +111.3 ps and +7.4 ps at sign-off. From run 17's layout the grade's views read back +94.7 ps of setup at SS and +7.4 ps of hold at FF, as at sign-off (`runs/18_grade_release.rst`). From the layout of run 14 the release 1.1 views read back +87.8 ps of setup at SS and +6.2 ps of hold at FF, against +88.0 ps and +6.2 ps at sign-off (`runs/14_outliers_release.rst`). Release 1.0's read back +261.8 ps and +6.2 ps (`runs/12_release.rst`).

## Release

Release 1.2 is commit `bf7edf2`, the checkout of run 24. Its layout is rebuilt from a clean checkout by `make drop_clear_signoff` into `build/drop_clear/` (`build/drop_clear/pershore_fpc.gds`, the final database `13_final.odb` with its DEF, the pictures, the patch table `reports/patch_used.tsv`, the changed masks `reports/changed_masks.tsv` and the hand-off report `build/drop_clear/reports/handoff_report.txt`, whose release copy is `runs/23_handoff_report.txt`), and its views by `make drop_clear_views`. It starts from revision B's routed database in `build/1g_spares/`. Its RTL and bench are release 1.1's with `eco/drop_clear_rtl.patch` and `eco/drop_clear_bench.patch` on top, which make applies in `build/drop_clear/src/`. The commits after `bf7edf2` change documents and run records and name the DRC draws' seeds in `flow/drop_clear.mk`, none of which enters a layout.

Revision B of the 1 GHz grade is commit `8c35f6a`, the checkout of run 21. Its layout is rebuilt from a clean checkout by `make grade_1g_spares_signoff` into `build/1g_spares/` (`build/1g_spares/pershore_fpc.gds`, the routed database `10_eco.odb` with its DEF, the picture `spares_layout.png`, and the hand-off report `build/1g_spares/reports/handoff_report.txt`, whose release copy is `runs/20_handoff_report.txt`), and its views and table of spare cells by `make grade_1g_spares_views`. It reuses the grade's synthesized netlist and global placement in `build/1g/`. The commits after `8c35f6a` change documents and run records and add the hand-run target `grade_1g_spares_check_broken`, none of which enters a layout.

The first layout of the 1 GHz grade is commit `d88db65`, the checkout of run 18. Its layout is rebuilt from a clean checkout by `make grade_1g_signoff` into `build/1g/` (`build/1g/pershore_fpc.gds`, the routed database `10_eco.odb` with its DEF, and the hand-off report `build/1g/reports/handoff_report.txt`, whose release copy is `runs/17_handoff_report.txt`), and its views by `make grade_1g_views`. Its RTL and bench are release 1.1's, which make patches in `build/outliers/src/`. The commits after `d88db65` change only documents and run records.

Release 1.1 is commit `fda3087`, the checkout of run 14. Its layout is rebuilt from a clean checkout by `make outliers_signoff` into `build/outliers/` (`build/outliers/pershore_fpc.gds`, the routed database `15_repair.odb` with its DEF, and the hand-off report `build/outliers/reports/handoff_report.txt`, whose release copy is `runs/13_handoff_report.txt`), and its views by `make outliers_views`. The RTL and bench of 1.1 are the frozen 1.0 sources with `eco/outliers_rtl.patch` and `eco/outliers_bench.patch` applied, which make does in `build/outliers/src/`.

Release 1.0 is commit `a0e1a92` (tagged `v1.0` where the tag was kept). Its layout is the one that run 11 signed off, rebuilt from a clean checkout by `make signoff`, and its views come from that layout with `make views`, both into `build/` (`build/pershore_fpc.gds`, `build/views/`, and the hand-off report `build/reports/handoff_report.txt`, whose release copy is `runs/11_handoff_report.txt`). `signoff run signoff/pershore_fpc.toml --release` passed on it (SIGNOFF PASS, 29 checks), as `runs/12_release.rst` records.

Since those releases, `rtl/`, `model/`, `tests/` and the bench are unchanged (`tb/` gained only the locked pending list), and `eco/` gained release 1.2's two patches and gate table, which only release 1.2's build applies. Release 1.1's build names its own two patches. The constraints now read the core period, its uncertainty and the crossing bound from `constraints/grade.tcl`, the floorplan and power stages gained steps that only the grade's settings turn on, and the spare stage runs only in revision B's build. A clean checkout of `d88db65` rebuilds release 1.0's routed DEF and release 1.1's with the SHA-256 values of runs 11, 13 and 14 (`runs/18_grade_release.rst`).

The integration notes for the chip, `doc/integration.rst`, describe release 1.1 and, in sections of their own, the 1 GHz grade, its revision B and release 1.2 on revision B. A clean checkout of `8c35f6a` rebuilds the routed DEFs of releases 1.0 and 1.1 and of the grade's first layout with the SHA-256 values of runs 11 to 18 (`runs/21_spares_release.rst`).

## RTL freeze

The RTL is frozen at commit `44a4107`, and since release 1.0 every RTL change is a patch in `eco/`. The outline that 53% utilization gives at the start of placement, derived in the plan's Floorplan section, is a die of 209.36 x 132.57 um with a core of 205.04 x 128.25 um. Later RTL changes need a reason from a report, a review or a failing test.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file, with the SRAMs, clock gates and synchronizers behind wrappers |
| `sim/` | our own simulation models of the SRAMs and the clock gate cells, and the scan and four-state benches |
| `tb/` | the self-checking top-level testbench of release 1.0 (seven runs) and the pending list |
| `eco/` | the release 1.1 and 1.2 patches of the RTL and of the bench, model and vectors, the table of the read terms that the 1.1 ECO ORs into their flops, and release 1.2's gate table (`drop_clear_patch.tsv`, written by `scripts/drop_clear_table.py`) |
| `model/` | the Python reference model, its decoder and tests, and the vector generator |
| `tests/cases/` | the generated vectors |
| `constraints/` | the SDC of the `func` and `shift` modes, and the period and crossing bound of each speed grade |
| `flow/` | one Tcl script a stage, and the settings by stage; `outliers_*` are the release 1.1 ECO stages, `grade_1g*` the 1 GHz grade's make targets and settings, `grade_1g_spares*` revision B's, `spares.tcl` its spare stage, and `drop_clear*` release 1.2's stages and make targets |
| `scripts/` | the project's own checks (the spare check among them), the scripts that the ECOs and the grade run (patches, gate table, splice of routed nets, changed masks, DRC windows, pin table, design files, mutants of the clear) and the power comparison |
| `signoff/` | the sign-off configurations of release 1.0, of the release 1.1 ECO, of the 1 GHz grade, of its revision B and of release 1.2, and the locked limits of 1.0 and of the grade |
| `tools/` | the tool commands, the synthesis script and the tool notes |
| `runs/` | the runs table, `signoff.csv` and a record of each run that decided something |
| `doc/` | the specification and the integration notes |
