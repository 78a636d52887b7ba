# Pershore-FPC

Pershore-FPC is the error-bounded FP32 compressor of the storage offload processor, built as an ASAP7 hard macro. Two lanes each take 16 x 16 x 16 blocks of FP32 values on a 128-bit AXI4-Stream input, one value per lane per cycle, convert them to fixed point with an LSB of a sixteenth of the job's bound, predict each value with the 3D Lorenzo predictor from reconstructed neighbours, quantize the residual, and send the codes out on a 128-bit AXI4-Stream output as bit-packed packets under a per-chunk canonical Huffman code of at most 15 bits. Every value comes back within its bound 2^k. A request and acknowledge register port on its own 200 MHz clock starts the jobs.

The chip takes two layouts of the block. Release 1.1 runs at 800 MHz and adds a count of each job's outliers, the values sent verbatim, to release 1.0 as a functional ECO. Release 1.2 is for the chip's faster part at 1 GHz. It lets software clear `DROP_COUNT` with a write, as a change in the metal and via layers alone on revision B of the 1 GHz grade, the layout of release 1.1 synthesized at 1.0 ns with 96 groups of spare cells. Every release, with all its figures, is described in [Pershore-FPC releases](doc/releases.rst).

![Release 1.1 routed layout](doc/outliers_layout.png)

Release 1.1's routed layout of run 13, which run 14 rebuilt bit for bit, drawn by `make build/outliers/layout.png` (`flow/picture.tcl`). Lane 0's SRAMs sit against the north edge and lane 1's, mirrored, against the south edge. Input pins are on the west edge, output pins on the east edge, and the other pins on the south edge.

## Targets

SS is 0.63 V and 100 C with 5% OCV. The SRAM timing views are typical only, so paths through the SRAMs are estimates.

| Target | Limit | Release 1.1 at 800 MHz | Release 1.2 on the 1 GHz grade | Verdict |
|---|---|---|---|---|
| Setup at SS, `clk` | 1.25 ns, for the grade 1.0 ns; 3% uncertainty | +88.0 ps, new outlier counter (run 13) | +111.3 ps on the lane 1 predictor, revision B's held figure (run 20); new paths +195.6 ps (run 23) | met |
| `reg_clk` crossings | 5 ns, asynchronous; bounded by one core period | bounded to 1.25 ns (run 13) | bounded to 1.0 ns; select flop +535.1 ps (run 23) | met |
| Hold at FF | 10 ps uncertainty | +6.2 ps, a 1.0 scan path (run 13) | +7.4 ps on a spare flop's scan link, revision B's held figure (run 20); new paths +32.6 ps (run 23) | met |
| Scan shift, setup and hold | 10 ns | +499 ps, +6.2 ps (run 13) | +437.5 ps, +7.4 ps (run 23) | met |
| Port budgets, output setup and hold | 500 ps in, 560 ps out, 2.5 ns register port | +381 ps, +42 ps (run 13) | +281 ps, +36 ps (run 23) | met |
| Insertion delay | at most 350 ps at SS | 318.7 ps at lane 1's histogram SRAM (run 13) | 327.3 ps at lane 0's histogram SRAM, revision B's held figure (run 20) | met |
| Port register skew | 5% of the period or 30 ps | 5.4 ps (run 13) | 4.5 ps (run 23) | met |
| Clock slew at TT | at most 60 ps | 32.3 ps (run 13) | 30.9 ps, revision B's held figure (run 20) | met |
| SLVT share | at most 32% of cells | 1.67% (run 13) | 1.71% (run 23) | met |
| Outline | 1.6:1, 53% at the start of placement | 1.599, 53.3% (run 13) | 1.0 outline, 53.4%, 54.4% with spares, revision B's held figures (run 20) | met |
| Pins | input west, output east, the rest south | unchanged, `frozen` (run 13) | ports, pins, pin order and outline of the 1.0 routed DEF, revision B's held figures (run 20); `frozen` (run 23) | met |
| Layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7 (run 13) | M8, M9, V7 and V8 `frozen`; M1 to M7 and V1 to V6 made again (run 23) | met |
| Static IR drop | at most 2% a rail from the M9 pins | 1.49%, 1.54% (run 13) | 1.57%, 1.56% (run 23) | met |
| DRC | no class beyond a stock block's | none judged, 59 of 294 windows (run 13) | none judged, all 39 changed windows in 38 draws (run 23) | met |
| DRC, whole die | all 294 windows checked, none judged | 294 of 294 windows in 22 draws, 0 judged; 293,860 stock markers in 15 rules (run 25) | 294 of 294 windows in 45 draws, 0 judged; 294,521 stock markers in 15 rules (run 26) | met |
| LVS, routing, antennas | clean | clean (run 13) | clean (run 23) | met |
| ECO cells | 1.1: 0 moved, 469 added; 1.2: 0 moved or added | 0 moved, 469 added, 1,451 nets rerouted (run 13) | 0 moved, 9 spares used, 24 nets rerouted (run 23) | met |
| Spare reach | every cell within 20 um of a spare of every kind | no spares | 16.6 um to an unused spare, 2,103 left (run 23) | met |
| Throughput, chunk-end stall | at least 1996 values per kcycle, at most 47 cycles | 1998, 39 (run 13) | 1998, 39 (run 23) | met |
| Bit-exact against the model | every bench run | 7 runs, RTL and netlists (run 13) | 8 runs, RTL and netlists (run 23) | met |
| Coverage, mutants | 90% of lines and branches; 85% of all, 70% in control | 100%, 99.8%; 29 of 30, 16 of 20 (run 13) | 100%, 99.8%; 29 of 30, 17 of 20 (run 23) | met |
| Recursion slack at SS | reported | +303.6 ps, +299.6 ps (run 13) | +124.2 ps, +145.6 ps (run 23) | reported |
| Size | about 50,000 placed cells | 91,536 placed (run 13) | 92,423 placed (run 23) | over plan |
| Power | reported | 40.75 mW (run 13) | 50.94 mW (run 23) | reported |

## Status

Both hand-off layouts are **signed off**, with every project check passing: release 1.1 in run 13 and in its release run 14 from a clean checkout of `fda3087`, release 1.2 in run 23 and in its release run 24 from a clean checkout of `bf7edf2` (`SIGNOFF PASS`, 30 checks under the release bars). No item is on the pending list (`tb/pending`).

Every DRC window of both hand-off layouts has been checked. Release 1.1's whole-die DRC, run 25, drew the sign-off's DRC with 22 seeds (`OUTLIERS_DRC_SEEDS` in `flow/outliers.mk`), and `make outliers_drc_die` ended `PASS drc whole die: 294 of 294 windows checked by 22 draws, 0 with judged markers`. Release 1.2's, run 26, counts run 23's 38 draws and 7 more (`DROP_CLEAR_DIE_SEEDS` in `flow/drop_clear.mk`), and `make drop_clear_drc_die` ended `PASS drc whole die: 294 of 294 windows checked by 45 draws, 0 with judged markers`. The draw favours windows that hold more signal wires, so those over the SRAMs come up about once in a hundred draws, and the seeds that took them were chosen as run 25 describes. Both tables are committed (`runs/25_outliers_drc_windows.tsv`, `runs/26_drop_clear_drc_windows.tsv`). No fix was needed, so no new layout was made. A clean clone of commit `7da3c5d` rebuilt all five routed DEFs with their recorded SHA-256 values (run 26). Nothing is open.

The figures come from runs 13 and 14 (commits `21606c9` and `fda3087`), run 20 (`39fb83e`), runs 23 and 24 (`eef2893` and `bf7edf2`), and runs 25 and 26 (commit `31de598`, which names the draws and holds the tables).

## Sign-off and tools

The project's sign-off is the installed `signoff` command (`signoff run` on a configuration in `signoff/`), followed by the project's own checks. Only a run that ends `SIGNOFF PASS` signs a layout off. The tools of each step and their versions are named in the tool notes in [`tools/`](tools/README.rst).

## Main make targets

| Command | What it does | Time |
|---|---|---|
| `make test` | what CI runs | 28 min |
| `make outliers_signoff`, `make outliers_views` | release 1.1's layout in `build/outliers/` with its whole sign-off, then its views | 32 min, 2 min |
| `make drop_clear_signoff`, `make drop_clear_views` | the same for release 1.2 in `build/drop_clear/` | 40 min, 2 min |
| `make outliers_drc_draws`, `make outliers_drc_die` | by hand: release 1.1's DRC draws (`OUTLIERS_DRC_SEEDS`), each in its own folder, then its whole-die window table, compared with `runs/25_outliers_drc_windows.tsv` | 30 min a draw, 1.5 min |
| `make drop_clear_drc_draws`, `make drop_clear_drc_die` | the same for release 1.2 (`DROP_CLEAR_SEEDS` and `DROP_CLEAR_DIE_SEEDS`), compared with `runs/26_drop_clear_drc_windows.tsv` | 30 min a draw, 3 min |

Every target and every folder of the repository are described in [Pershore-FPC building and testing](doc/building.rst).

## Hand-off views

`make outliers_views` writes release 1.1's views into `build/outliers/views/` and `make drop_clear_views` release 1.2's into `build/drop_clear/views/`, each from the routed database that its sign-off judged.

| File | Contents |
|---|---|
| `pershore_fpc.gds` | link to the merged and filled GDS that sign-off judges |
| `pershore_fpc.lef` | abstract of 209.358 x 132.57 um, signal pins on M4 to M7, VDD and VSS on the M9 straps |
| `pershore_fpc_ss.lib`, `pershore_fpc_ff.lib` | timing models of the func mode |
| `pershore_fpc_ss.spef`, `pershore_fpc_ff.spef` | parasitics |
| `pershore_fpc.v`, `pershore_fpc_physical.v` | final netlist without and with taps and fill |
| `pershore_fpc_func.sdc`, `pershore_fpc_shift.sdc` | the constraints the block was closed to |
| `pershore_fpc_patch.tsv`, `pershore_fpc_spares.tsv`, `pershore_fpc_masks.tsv` | release 1.2 only: the spares used and the pins moved, every spare with the gate that uses it, the changed masks |

The models' setup and hold arcs include the block's 5% derates and leave out clock uncertainty. Release 1.1's views read back +87.8 ps of setup at SS and +6.2 ps of hold at FF, against +88.0 ps and +6.2 ps at sign-off (run 14). Release 1.2's read back +111.1 ps and +7.3 ps, against +111.3 ps and +7.4 ps, and its abstract equals revision B's pin for pin (run 24).

## Weak or unchecked

- Paths through the SRAMs, the power and the IR drop are estimates, since the SRAM timing views are typical only and the SRAM power is estimated. The IR figure is the block's share from its M9 pins, and the chip must tie to every M9 strap along its length.
- No views have been tried in a top, and shift mode is not read back from the models. Their clock-to-output arcs carry no derate, so the top must derate the block's delay arcs as any cell's (run 08).
- Release 1.1 keeps +88.0 ps of setup on the outlier counter's ripple carry and +6.2 ps of hold on a 1.0 scan path. 25 of its 56 new flops join a chain over a link of more than 40 um, up to 143 um, buffered at both ends (run 13).
- Release 1.1's power reads below 1.0's although its new cells draw 48.6 uW, because its workload run is 0.335% longer. The corrected comparison is an estimate (run 13).
- Release 1.2 makes every signal mask again (M1 to M7, V1 to V6), because the reset branches that lose the count's pins reach M7 and are routed again whole.
- The 1.2 bench cannot see in which core cycle the clear acts, so the rule for a beat dropped in that cycle is checked exactly only by the model's tests.
- Every DRC window was checked, 37 of release 1.1's and 24 of release 1.2's by one draw only. Each die carries about 294,000 markers of the 15 rules that stock blocks break too, which the sign-off counts and does not judge, among them the tie cells' `LIG.LISD.S.7` and `V0.S.1` (runs 25, 26).
- Release 1.2's 2,103 unused spares carry no timing path, so a later fix must be timed on its own (runs 20, 23).

Each release's full list is in [Pershore-FPC releases](doc/releases.rst).

## Documents

The specification is the [design plan](doc/plan.rst), the [interface](doc/interface.rst) and the [design review](doc/design_review.rst). The [integration notes](doc/integration.rst) describe each hand-off part for the chip, and `runs/` records the runs that decided something.
