# Pershore-FPC

Pershore-FPC is the error-bounded FP32 compressor of the storage offload processor, built as an ASAP7 hard macro. Two lanes each take 16 x 16 x 16 blocks of FP32 values on a 128-bit AXI4-Stream input, one value per lane per cycle, convert them to fixed point with an LSB of a sixteenth of the job's bound, predict each value with the 3D Lorenzo predictor from reconstructed neighbours, quantize the residual, and send the codes out on a 128-bit AXI4-Stream output as bit-packed packets under a per-chunk canonical Huffman code of at most 15 bits. Every value comes back within its bound 2^k. A request and acknowledge register port on its own 200 MHz clock starts the jobs.

The chip takes two layouts of the block. At 800 MHz it takes the second low-power layout of release 1.1: release 1.0's function with a count of each job's outliers, the values sent verbatim, laid out again with clock gates on the wide enable registers, behind each lane's gate, and on the stream units' data registers, and with RVT cells. It draws 33.33 mW in the workload run and 1.82 mW idle apart from the SRAM estimates, where release 1.1's first layout draws 40.75 and 3.66 mW and the first low-power layout 33.77 and 2.96 mW. Release 1.2 is for the chip's faster part at 1 GHz. It lets software clear `DROP_COUNT` with a write, as a change in the metal and via layers alone on revision B of the 1 GHz grade, the layout of release 1.1 synthesized at 1.0 ns with 96 groups of spare cells. Every release, with all its figures, is described in [Pershore-FPC releases](doc/releases.rst).

![Second low-power layout of release 1.1](doc/lp2_layout.png)

The second low-power layout of release 1.1 of run 33, drawn by `make lp2_gds` (`flow/picture.tcl`). Lane 0's SRAMs sit against the north edge and lane 1's, mirrored, against the south edge. Input pins are on the west edge, output pins on the east edge, and the other pins on the south edge, as in every layout of the block.

## Targets

SS is 0.63 V and 100 C with 5% OCV. The SRAM timing views are typical only, so paths through the SRAMs are estimates.

| Target | Limit | Release 1.1, second low-power layout, at 800 MHz | Release 1.2 on the 1 GHz grade | Verdict |
|---|---|---|---|---|
| Setup at SS, `clk` | 1.25 ns, for the grade 1.0 ns; 3% uncertainty | +54.2 ps, lane 0's predictor (run 33) | +111.3 ps on the lane 1 predictor, revision B's held figure (run 20); new paths +195.6 ps (run 23) | met |
| `reg_clk` crossings | 5 ns, asynchronous; bounded by one core period | bounded to 1.25 ns (run 33) | bounded to 1.0 ns; select flop +535.1 ps (run 23) | met |
| Hold at FF | 10 ps uncertainty | +9.2 ps, at `reg_wdata[4]` (run 33) | +7.4 ps on a spare flop's scan link, revision B's held figure (run 20); new paths +32.6 ps (run 23) | met |
| Scan shift, setup and hold | 10 ns | +535 ps, +9.2 ps (run 33) | +437.5 ps, +7.4 ps (run 23) | met |
| Port budgets, output setup and hold | 500 ps in, 560 ps out, 2.5 ns register port | +466 ps, +47 ps (run 33) | +281 ps, +36 ps (run 23) | met |
| Insertion delay | at most 350 ps at SS | 335.6 ps at lane 1's histogram SRAM; flops behind two gates at most 256.0 ps (run 33) | 327.3 ps at lane 0's histogram SRAM, revision B's held figure (run 20) | met |
| Port register skew | 5% of the period or 30 ps | 14.8 ps (run 33) | 4.5 ps (run 23) | met |
| Clock slew at TT | at most 60 ps | 34.4 ps (run 33) | 30.9 ps, revision B's held figure (run 20) | met |
| SLVT share | at most 32% of cells | 2.01%; RVT 96.65%, LVT 1.33% (run 33) | 1.71% (run 23) | met |
| Outline | 1.6:1, 53% at the start of placement | 1.0 outline, 53.4% (run 33) | 1.0 outline, 53.4%, 54.4% with spares, revision B's held figures (run 20) | met |
| Pins | input west, output east, the rest south | ports, pins, pin order and outline of the 1.0 routed DEF, `frozen` (run 33) | ports, pins, pin order and outline of the 1.0 routed DEF, revision B's held figures (run 20); `frozen` (run 23) | met |
| Layers | signals M1 to M7, power M8 and M9 | 0 signal nets above M7 (run 33) | M8, M9, V7 and V8 `frozen`; M1 to M7 and V1 to V6 made again (run 23) | met |
| Static IR drop | at most 2% a rail from the M9 pins | 1.49%, 1.54% (run 33) | 1.57%, 1.56% (run 23) | met |
| Static IR drop on the chip's bump feed | the block's share, at most 1.7% a rail, of the 2% | not judged on this layout; release 1.1.1's new layout not yet judged | not judged on this layout; release 1.2.1's new layout 1.595%, 1.547% (run 38) | open |
| DRC | no class beyond a stock block's | none judged, 59 of 294 windows (run 33) | none judged, all 39 changed windows in 38 draws (run 23) | met |
| DRC, whole die | all 294 windows checked, none judged | 294 of 294 windows in 15 draws, 0 judged; 285,255 stock markers in 16 rules (run 35) | 294 of 294 windows in 45 draws, 0 judged; 294,521 stock markers in 15 rules (run 26) | met |
| LVS, routing, antennas | clean | clean (run 33) | clean (run 23) | met |
| ECO cells | 1.2: 0 moved or added | a new layout, not an ECO | 0 moved, 9 spares used, 24 nets rerouted (run 23) | met |
| Spare reach | every cell within 20 um of a spare of every kind | no spares | 16.6 um to an unused spare, 2,103 left (run 23) | met |
| Throughput, chunk-end stall | at least 1996 values per kcycle, at most 47 cycles | 1998, 39 (run 33) | 1998, 39 (run 23) | met |
| Bit-exact against the model | every bench run | 7 runs with a core reset under back-pressure, RTL and netlists; equal to release 1.1's RTL at every level (run 33) | 8 runs, RTL and netlists (run 23) | met |
| Coverage, mutants | 90% of lines and branches; 85% of all, 70% in control | 100%, 98.2%; 29 of 30, 17 of 20; 47 of 47 gate mutants (run 33) | 100%, 99.8%; 29 of 30, 17 of 20 (run 23) | met |
| Recursion slack at SS | reported | +90.9 ps, +96.4 ps (run 33) | +124.2 ps, +145.6 ps (run 23) | reported |
| Size | about 50,000 placed cells | 88,213 placed (run 33) | 92,423 placed (run 23) | over plan |
| Power in the workload run at SS | 800 MHz part at most 34.0 mW; the grade reported | 33.33 mW, against 33.77 mW for the first low-power layout and 40.75 mW for release 1.1's first layout (run 33) | 50.94 mW (run 23) | met |
| Idle power, SRAM estimates apart | 800 MHz part at most 2.2 mW, by the project's own power run | 1.823 mW, against 2.955 and 3.656 mW (run 33) | not measured | met |
| Views check | every item | 15 of 15 (run 33) | 15 of 15 (run 24) | met |

## Status

Four faults were found in both hand-off layouts: a lane can lose up to 42 cycles at the other lane's chunk end, a two-cycle register reset can hand the next access the acknowledge of the abandoned one, and the ports can complete a handshake in the first cycle of their reset, a dropped beat waiting behind a blocked one is counted late, and the IR figure was judged on a feed along the whole M9 straps. Releases 1.1.1 (`make r111_signoff`) and 1.2.1 (`make r121_signoff`) carry all four mends and are **not yet signed off**: no whole sign-off has run on their present layouts. Both hold the input beats in a shared pool of 22 and pass their bench with `neighbour_stall` at 0 extra cycles. Both are judged on the chip's bump feed (bump columns 50 um apart a supply, feed points at the V9 arrays under them) with the block's share bounded at 1.7% of the 2%, on M9 straps widened to 2.0 um at a 6.0 um pitch. Release 1.2.1's new layout passes the electrical and IR checks there, at 1.595% on VDD and 1.547% on VSS at 1 GHz (run 38, `--only electrical,ir`). Release 1.1.1's layout before this one failed the slew check, with 27 SE pins of the test_mode net at up to 0.41 ns against 0.32 ns (run 38; 0.394 ns in run 36). Its new layout repairs the scan_en and test_mode nets with their case analysis lifted, and the flow's own timing finds no slew violator on it. The sign-off has not judged it yet. Release 1.2.1's core is 55.3% used with its spare cells, 0.8 points over the placement check's bound, and that item is listed in `tb/pending` (run 38). Until the parts sign off, the layouts below remain the parts of record, with the faults above.

Both hand-off layouts are **signed off**. The 800 MHz part, the second low-power layout of release 1.1, passed in run 33 with `--record` and in its release run 34 from a clean checkout of `624b0fc` (`SIGNOFF PASS`, 30 checks under the release bars), at 33.33 mW against the goal of 34.0 mW, and every project check passed, with the idle power check at 1.823 mW against 2.2 mW and the views check at 15 of 15. Release 1.2 passed in run 23 and in its release run 24 from a clean checkout of `bf7edf2`, with every project check passing. No item of theirs is on the pending list (`tb/pending`). The first low-power layout (runs 28 to 30) and release 1.1's first layout (runs 13, 14) stay buildable and signed off, and are described in the release notes. The first low-power layout's views check failed one item in run 28, through an error of the check that run 31 found and corrected.

Every DRC window of both hand-off layouts has been checked by the sign-off's own DRC, with no marker in a judged rule. The second low-power layout's whole-die DRC, run 35, drew it with 15 seeds (`LP2_DRC_SEEDS` in `flow/lp2.mk`), and `make lp2_drc_die` ended `PASS drc whole die: 294 of 294 windows checked by 15 draws, 0 with judged markers`. Release 1.2's, run 26, counts 45 draws, the first low-power layout's, run 30, 14 draws, and release 1.1's first layout's, run 25, 22 draws. The draw favours windows that hold more signal wires, so the seeds of runs 30 and 35 were chosen from the sign-off's window ranking reckoned outside the project, as those runs describe. The tables are committed (`runs/35_lp2_drc_windows.tsv`, `runs/30_lp_drc_windows.tsv`, `runs/26_drop_clear_drc_windows.tsv`, `runs/25_outliers_drc_windows.tsv`). The checkout of run 34 rebuilt all seven routed DEFs with their recorded SHA-256 values.

The figures come from runs 31 to 35 (commits `624b0fc`, the release checkout, and `6c586b9`, which holds run 35's table), runs 20, 23 and 24 (`39fb83e`, `eef2893` and `bf7edf2`) and run 26 (`31de598`), the first low-power layout's from runs 27 to 30 and release 1.1's first layout's from runs 13, 14 and 25.

## Sign-off and tools

The project's sign-off is the installed `signoff` command (`signoff run` on a configuration in `signoff/`), followed by the project's own checks. Only a run that ends `SIGNOFF PASS` signs a layout off. The tools of each step and their versions are named in the tool notes in [`tools/`](tools/README.rst).

## Main make targets

| Command | What it does | Time |
|---|---|---|
| `make test` | what CI runs | 37 min |
| `make lp2_signoff`, `make lp2_views` | the second low-power layout of release 1.1, the 800 MHz hand-off part, in `build/lp2/` with its whole sign-off, the project's checks and the idle power check, then its views | 33 min, 2 min |
| `make lp2_power_levers`, `make lp2_power_tree`, `make lp2_idle_check` | the project's own power runs of the lever trials at placement and after the clock tree, and the idle check of the routed layout | 9 min, 10 min, 4 min |
| `make lp2_rtl_equivalence` | the second low-power RTL proved equal to release 1.1's at every level, `test_mode` free and held at 0 | 9 min |
| `make lp2_drc_draws`, `make lp2_drc_die` | by hand: the second low-power layout's DRC draws (`LP2_DRC_SEEDS`), then its whole-die window table | 35 min a draw, 2 min |
| `make lp_signoff`, `make lp_views` | the first low-power layout of release 1.1 in `build/lp/` with its whole sign-off and the project's checks, then its views | 41 min, 2 min |
| `make lp_power_split`, `make lp_power_levers`, `make lp_power` | release 1.1's power split from its sign-off power check, and the project's own power runs of the lever trials at placement and of both routed layouts on the workload and idle | 13 min, 7 min a run |
| `make lp_rtl_equivalence` | the low-power RTL proved equal to release 1.1's, `test_mode` free and held at 0 | 28 min |
| `make lp_drc_draws`, `make lp_drc_die` | by hand: the low-power layout's DRC draws (`LP_DRC_SEEDS`), each in its own folder, then its whole-die window table, compared with `runs/30_lp_drc_windows.tsv` | 35 min a draw, 2 min |
| `make outliers_signoff`, `make outliers_views` | release 1.1's first layout in `build/outliers/` with its whole sign-off, then its views | 32 min, 2 min |
| `make drop_clear_signoff`, `make drop_clear_views` | the same for release 1.2 in `build/drop_clear/` | 40 min, 2 min |
| `make drop_clear_drc_draws`, `make drop_clear_drc_die` | the same DRC targets for release 1.2 (`DROP_CLEAR_SEEDS` and `DROP_CLEAR_DIE_SEEDS`), compared with `runs/26_drop_clear_drc_windows.tsv` | 30 min a draw, 3 min |

Every target and every folder of the repository are described in [Pershore-FPC building and testing](doc/building.rst).

## Hand-off views

`make lp2_views` writes the 800 MHz part's views into `build/lp2/views/` and `make drop_clear_views` release 1.2's into `build/drop_clear/views/`, each from the routed database that its sign-off judged. `make lp_views` and `make outliers_views` still write those of the first low-power layout and of release 1.1's first layout.

| File | Contents |
|---|---|
| `pershore_fpc.gds` | link to the merged and filled GDS that sign-off judges |
| `pershore_fpc.lef` | abstract of 209.358 x 132.57 um, signal pins on M4 to M7, VDD and VSS on the M9 straps |
| `pershore_fpc_ss.lib`, `pershore_fpc_ff.lib` | timing models of the func mode |
| `pershore_fpc_ss.spef`, `pershore_fpc_ff.spef` | parasitics |
| `pershore_fpc.v`, `pershore_fpc_physical.v` | final netlist without and with taps and fill |
| `pershore_fpc_func.sdc`, `pershore_fpc_shift.sdc` | the constraints the block was closed to |
| `pershore_fpc_patch.tsv`, `pershore_fpc_spares.tsv`, `pershore_fpc_masks.tsv` | release 1.2 only: the spares used and the pins moved, every spare with the gate that uses it, the changed masks |

The models' setup and hold arcs include the block's 5% derates and leave out clock uncertainty. The second low-power layout's views read back +53.1 ps of setup at SS and +9.3 ps of hold at FF, against +54.2 ps and +9.2 ps at sign-off, and the views check passes every item, with all 148 `clk` outputs of the model within 0.15 ps of the block (run 33). Release 1.2's read back +111.1 ps and +7.3 ps, against +111.3 ps and +7.4 ps, and its abstract equals revision B's pin for pin (run 24). The views check once read the first low-power layout's model 2.8 ps early on `m_axis_tvalid`, because it looked the arc up without the pin's own capacitance. The check is corrected, and that model agrees within 0.35 ps (run 31).

## Weak or unchecked

- Paths through the SRAMs, the power and the IR drop are estimates, since the SRAM timing views are typical only and the SRAM power is estimated. The IR figure is the block's share from its M9 pins, and the chip must tie to every M9 strap along its length.
- No views have been tried in a top, and shift mode is not read back from the models. Their clock-to-output arcs carry no derate, so the top must derate the block's delay arcs as any cell's (run 08).
- The second low-power layout's recursion slack is +90.9 and +96.4 ps, since recovery swaps the loops' cells to RVT, and its insertion delay is 335.6 ps against the limit of 350 ps, since the lane branches are one gate deeper (run 33).
- The second low-power RTL is proved equal to release 1.1's at every level, but the top's result is a written composition of its proofs and holds for runs that start with a core reset (`formal/README.md`).
- Idle power is measured by the project's own power run, whose encoder units read 13 to 20% above the sign-off's on the workload (run 27). The second low-power layout's scan outputs have one inversion more than the first's, so test patterns must be made for it.
- The corrected views check (run 31) ran on both low-power layouts and on release 1.2's views, written again in the checkout of run 34, whose model items pass with the 148 `clk` outputs within 0.23 ps. The earlier layouts' views passed the check before the correction and were not checked again.
- Release 1.2 makes every signal mask again (M1 to M7, V1 to V6), because the reset branches that lose the count's pins reach M7 and are routed again whole.
- The 1.2 bench cannot see in which core cycle the clear acts, so the rule for a beat dropped in that cycle is checked exactly only by the model's tests.
- Every DRC window was checked, 50 of the second low-power layout's and 24 of release 1.2's by one draw only. Each die carries 280,000 to 295,000 markers of the rules that stock blocks break too, which the sign-off counts and does not judge, among them the tie cells' `LIG.LISD.S.7` and `V0.S.1` and, on both low-power layouts, 11 `GATE.S.1` markers in one window (runs 26, 30, 35).
- Release 1.2's 2,103 unused spares carry no timing path, so a later fix must be timed on its own (runs 20, 23).

Each release's full list is in [Pershore-FPC releases](doc/releases.rst).

## Documents

The specification is the [design plan](doc/plan.rst), the [interface](doc/interface.rst) and the [design review](doc/design_review.rst). The [integration notes](doc/integration.rst) describe each hand-off part for the chip, and `runs/` records the runs that decided something.
