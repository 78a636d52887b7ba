# Pershore-FPC

Pershore-FPC is the error-bounded FP32 compressor of the storage offload processor, built as an ASAP7 hard macro. Two lanes each take 16 x 16 x 16 blocks of FP32 values on a 128-bit AXI4-Stream input, one value per lane per cycle, convert them to fixed point with an LSB of a sixteenth of the job's bound, predict each value with the 3D Lorenzo predictor from reconstructed neighbours, quantize the residual, and send the codes out on a 128-bit AXI4-Stream output as bit-packed packets under a per-chunk canonical Huffman code of at most 15 bits. Every value comes back within its bound 2^k. A request and acknowledge register port on its own 200 MHz clock starts the jobs.

The chip takes two layouts of the block, releases 1.1.1 and 1.2.1, both new layouts that carry the mends of five faults found in the earlier hand-off parts (listed under Status). Release 1.1.1 is the 800 MHz part: release 1.1's function with a count of each job's outliers, the clock gates and RVT cells of the second low-power layout of release 1.1, the mends, and a shared pool of 22 input beats in place of the lanes' twelve-beat FIFOs. It draws 33.93 mW in the workload run and 1.85 mW idle apart from the SRAM estimates. Release 1.2.1 is the 1 GHz part: release 1.2's function, which lets software clear `DROP_COUNT` with a write, with the same mends and pool, laid out as the 1 GHz grade's revision B was, with 96 groups of spare cells. Both keep release 1.0's outline, pins and pin order, and both are fed by the chip's bumps on a wider M9 mesh of 21 VDD and 22 VSS straps. Every release, with all its figures, is described in [Pershore-FPC releases](doc/releases.rst).

![Release 1.1.1](doc/r111_layout.png)

Release 1.1.1's routed layout of run 42, drawn by `make r111_gds` (`flow/picture.tcl`). The M9 straps, 2.0 um wide every 6.0 um a supply, cover most of the core. Lane 0's SRAMs sit against the north edge and lane 1's, mirrored, against the south edge. Input pins are on the west edge, output pins on the east edge, and the other pins on the south edge, as in every layout of the block.

## Targets

SS is 0.63 V and 100 C with 5% OCV. The SRAM timing views are typical only, so paths through the SRAMs are estimates. The figures are those of run 42, the whole sign-off of both parts with `--record` on the development build, whose layout inputs are those of commit `f0f6ff5`. Run 44, the release runs of both parts from a clean checkout of commit `f0f6ff5` with the locked files beside it, found every recorded figure equal and rebuilt both routed DEFs bit for bit.

| Target | Limit | Release 1.1.1 at 800 MHz | Release 1.2.1 at 1 GHz | Verdict |
|---|---|---|---|---|
| Setup at SS, `clk` | 1.25 ns, for the 1 GHz part 1.0 ns; 3% uncertainty | +76.2 ps, lane 0's histogram count to its SRAM's write data | +92.4 ps, in lane 1's predictor | met |
| `reg_clk` crossings | 5 ns, asynchronous; bounded by one core period | bounded to 1.25 ns | bounded to 1.0 ns | met |
| Hold at FF | 10 ps uncertainty | +7.7 ps, a scan input of lane 1's packer | +6.9 ps, `scan_in[3]` to a scan input | met |
| Scan shift, setup and hold | 10 ns | +587 ps, +7.7 ps | +410 ps, +6.9 ps | met |
| Port budgets, output setup and hold | 500 ps in, 560 ps out, 2.5 ns register port | +448 ps, +42 ps | +217 ps, +40 ps | met |
| Insertion delay | at most 350 ps at SS | 333.4 ps at lane 0's histogram SRAM | 336.1 ps at lane 1's histogram SRAM | met |
| Port register skew | 5% of the period or 30 ps | 9.4 ps | 11.4 ps | met |
| Clock slew at TT | at most 60 ps | 34.5 ps | 31.8 ps | met |
| SLVT share | at most 32% of cells | 2.01%; RVT 96.73%, LVT 1.27% | 1.83%; LVT 98.17% | met |
| Outline | 1.6:1, 53% at the start of placement | 1.0 outline, 54.1% | 1.0 outline, 54.3%; 55.2% with spares, 0.7 points over the project's bound (open, `tb/pending`) | met; one project item open |
| Pins | input west, output east, the rest south | ports, pins, pin order and outline of the 1.0 routed DEF, `frozen` | the same, `frozen` | met |
| Layers | signals M1 to M7, power M8 and M9 | 0 signal nets above M7 | 0 signal nets above M7 | met |
| Static IR drop on the chip's bump feed | 2% a rail in all; the block's share at most 1.7% | VDD 1.286%, VSS 1.249% | VDD 1.601%, VSS 1.550% | met |
| DRC | no class beyond a stock block's | none judged, 59 of 294 windows | none judged, 59 of 294 windows | met |
| DRC, whole die | all 294 windows checked, none judged | 294 of 294 by 12 draws, none judged (run 45) | 294 of 294 by 13 draws, none judged (run 45) | met |
| LVS, routing, antennas | clean | clean | clean | met |
| Spare reach | every cell within 20 um of a spare of every kind | no spares | 16.7 um, 2,112 spares unused | met |
| Throughput, chunk-end stall | at least 1996 values per kcycle, at most 47 cycles | 1999, 39 | 1999, 39 | met |
| A lane beside the other's chunk end | at most 4 cycles over its time alone | 0 extra, 8206 cycles (`neighbour_stall`) | 0 extra, 8206 cycles | met |
| Bit-exact against the model | every bench run | 11 runs, with `neighbour_stall`, `short_resets`, `held_drop` and `held_start`, on the RTL and both netlists | 12 runs, the same and `clears` | met |
| Coverage, mutants | 90% of lines and branches; 85% of all, 70% in control | 100%, 98.2%; 30 of 30, 18 of 20 | 100%, 99.6%; 30 of 30, 18 of 20 | met |
| Recursion slack at SS | reported | +113.8 ps, +115.3 ps | +141.0 ps, +113.6 ps | reported |
| Size | about 50,000 placed cells | 88,894 placed | 94,942 placed, spares included | over plan |
| Power in the workload run at SS | 800 MHz part at most 34.0 mW; the 1 GHz part reported | 33.93 mW | 48.11 mW | met |
| Idle power, SRAM estimates apart | 800 MHz part at most 2.2 mW, by the project's own power run | 1.846 mW | not measured | met |
| Views check | every item | 15 of 15 | 15 of 15 | met |

## Status

Five faults were found in the earlier hand-off layouts, the second low-power layout of release 1.1 and release 1.2, and in every earlier release: a lane could lose up to 42 cycles at the other lane's chunk end; a two-cycle register reset could hand the next access the acknowledge of the abandoned one, and the ports could complete a handshake in the first cycle of their reset; a dropped beat waiting behind a blocked one was counted late; the IR figure was judged on a feed along the whole M9 straps, with the whole 2% given to the block; and a lane took a `START` as a new job while its job's last beats still waited at the output and `CTRL.ACTIVE` read 1. Releases 1.1.1 and 1.2.1 carry all five mends, each with a bench run or a check that fails without it.

Both parts are **signed off**. `make r111_signoff SIGNOFF_FLAGS=--record` and `make r121_signoff SIGNOFF_FLAGS=--record` each ended `SIGNOFF PASS` with 29 checks on the development build (run 42). `make r111_signoff SIGNOFF_FLAGS=--release` and `make r121_signoff SIGNOFF_FLAGS=--release` each ended `SIGNOFF PASS` with 30 checks, the lock and the 23 recorded figures among them, from a clean checkout of commit `f0f6ff5` (run 44). The project's checks, the feed check and, for release 1.1.1, the idle power check passed. Release 1.2.1's placement check leaves one item open: with its 2,112 spare cells the core is 55.2% used, 0.7 points over the project's own bound of 53 +/- 1.5%, because the pool adds about one point; the specification's 53% at the start of placement is met at 54.3%. The item is listed as `utilization_with_spares` in `tb/pending`.

The whole-die DRC is **met** on both parts (run 45). Draws of the sign-off's DRC with 11 and 12 seeds chosen to cover the die, run by the command of `make r111_drc_draws` and `make r121_drc_draws` on the routed DEFs and GDS files of commit `f0f6ff5`, and the whole sign-off's own draw of run 42 checked all 294 windows of each layout; `make r111_drc_die` and `make r121_drc_die` ended `PASS drc whole die: 294 of 294 windows checked` by 12 and 13 draws, with no marker in a judged rule, and their tables equal the committed ones.

Release 1.1.1's clock gates are proved transparent on its own RTL for the stream units, the packer, the predictor and the lane, with `test_mode` free and held at 0 (`make r111_rtl_equivalence`, run 46). The beat pool's two proofs end without an answer, so that target fails and is listed as open; the register block and the top are not proved. Of the two control mutants that the sign-off leaves alive on both parts, the code builder's is proved equivalent and the predictor's is not decided (run 46). The earlier layouts stay buildable and signed off with their faults named in the release notes; the chip no longer takes them.

## Sign-off and tools

The project's sign-off is the installed `signoff` command (`signoff run` on a configuration in `signoff/`), followed by the project's own checks. Only a run that ends `SIGNOFF PASS` signs a layout off. The tools of each step and their versions are named in the tool notes in [`tools/`](tools/README.rst); OpenROAD, OpenSTA, Yosys, Verilator and KLayout serve beside them.

## Main make targets

| Command | What it does | Time |
|---|---|---|
| `make test` | what CI runs | 96 min (CI's run of `.ci/run` on commit `1dc42a0`, 5,780 s) |
| `make r111_signoff`, `make r111_views` | release 1.1.1, the 800 MHz hand-off part, in `build/r111/` with its whole sign-off, the project's checks, the feed check and the idle power check, then its views | 50 min, 8 min |
| `make r121_signoff`, `make r121_views` | release 1.2.1, the 1 GHz hand-off part, in `build/r121/` with its whole sign-off, the project's checks, the spare check and the feed check, then its views and spare table | 50 min, 8 min |
| `make r111_test`, `make r121_test`, `make r111_early`, `make r121_early` | the bench of each with the runs of the mends, and each layout through stitched global placement with its early sign-off | |
| `make r111_drc_draws`, `make r111_drc_die`, `make r121_drc_draws`, `make r121_drc_die` | by hand: each part's DRC draws with the seeds of `R111_DRC_SEEDS` or `R121_DRC_SEEDS`, then its whole-die window table of those draws and the whole sign-off's own, compared with run 43's; it fails while a window is unchecked | 34 to 46 min a draw at `CORES=2`, seven side by side (run 45), 2 min |
| `make lp2_signoff`, `make lp2_views` | the second low-power layout of release 1.1, the earlier 800 MHz part, in `build/lp2/` with its whole sign-off, the project's checks and the idle power check, then its views | 33 min, 2 min |
| `make lp2_power_levers`, `make lp2_power_tree`, `make lp2_idle_check` | the project's own power runs of the lever trials at placement and after the clock tree, and the idle check of the routed layout | 9 min, 10 min, 4 min |
| `make r111_rtl_equivalence`, `make r111_rtl_equivalence_broken` | release 1.1.1's RTL proved equal to itself with its fine and port gates tied open, unit by unit, `test_mode` free and held at 0, and a broken copy that must differ; fails while the beat pool's proofs end without an answer (run 46) | 50 min, 1 min |
| `make survivor_equivalence`, `make survivor_equivalence_broken` | by hand: the two surviving control mutants of both parts checked against the unmodified units; fails while the predictor's mutant is undecided (run 46) | 60 min, 52 min |
| `make lp2_rtl_equivalence` | the second low-power RTL proved equal to release 1.1's at every level, `test_mode` free and held at 0 | 9 min |
| `make lp2_drc_draws`, `make lp2_drc_die` | by hand: the second low-power layout's DRC draws (`LP2_DRC_SEEDS`), then its whole-die window table | 35 min a draw, 2 min |
| `make lp_signoff`, `make lp_views` | the first low-power layout of release 1.1 in `build/lp/` with its whole sign-off and the project's checks, then its views | 41 min, 2 min |
| `make lp_power_split`, `make lp_power_levers`, `make lp_power` | release 1.1's power split from its sign-off power check, and the project's own power runs of the lever trials at placement and of both routed layouts on the workload and idle | 13 min, 7 min a run |
| `make lp_rtl_equivalence` | the low-power RTL proved equal to release 1.1's, `test_mode` free and held at 0 | 28 min |
| `make lp_drc_draws`, `make lp_drc_die` | by hand: the low-power layout's DRC draws (`LP_DRC_SEEDS`), each in its own folder, then its whole-die window table, compared with `runs/30_lp_drc_windows.tsv` | 35 min a draw, 2 min |
| `make outliers_signoff`, `make outliers_views` | release 1.1's first layout in `build/outliers/` with its whole sign-off, then its views | 32 min, 2 min |
| `make drop_clear_signoff`, `make drop_clear_views` | the same for release 1.2, the earlier 1 GHz part, in `build/drop_clear/` | 40 min, 2 min |
| `make drop_clear_drc_draws`, `make drop_clear_drc_die` | the same DRC targets for release 1.2 (`DROP_CLEAR_SEEDS` and `DROP_CLEAR_DIE_SEEDS`), compared with `runs/26_drop_clear_drc_windows.tsv` | 30 min a draw, 3 min |

Every target and every folder of the repository are described in [Pershore-FPC building and testing](doc/building.rst).

## Hand-off views

`make r111_views` writes the 800 MHz part's views into `build/r111/views/` and `make r121_views` the 1 GHz part's into `build/r121/views/`, each from the routed database that its sign-off judged. The targets of the earlier layouts (`make lp2_views`, `make drop_clear_views` and others) still write theirs.

| File | Contents |
|---|---|
| `pershore_fpc.gds` | link to the merged and filled GDS that sign-off judges |
| `pershore_fpc.lef` | abstract of 209.358 x 132.57 um, signal pins on M4 to M7, VDD and VSS on the M9 straps (21 and 22 straps of 2.0 um on releases 1.1.1 and 1.2.1) |
| `pershore_fpc_ss.lib`, `pershore_fpc_ff.lib` | timing models of the func mode |
| `pershore_fpc_ss.spef`, `pershore_fpc_ff.spef` | parasitics |
| `pershore_fpc.v`, `pershore_fpc_physical.v` | final netlist without and with taps and fill |
| `pershore_fpc_func_ss.sdc`, `pershore_fpc_func_ff.sdc`, `pershore_fpc_shift_ss.sdc`, `pershore_fpc_shift_ff.sdc` | the constraints the block was closed to, for each mode and corner; the port delays name the reference register that the sign-off picks at that corner |
| `pershore_fpc_spares.tsv` | release 1.2.1: every spare cell |
| `pershore_fpc_patch.tsv`, `pershore_fpc_masks.tsv` | release 1.2 only: the spares used and the pins moved, the changed masks |

The models' setup and hold arcs include the block's 5% derates and leave out clock uncertainty. Release 1.1.1's views read back +76.2 ps of setup at SS and +7.7 ps of hold at FF, and release 1.2.1's +92.4 ps and +6.9 ps, as at sign-off; the views check passes every item on both, with the 148 `clk` outputs of the models within 0.16 and 0.23 ps of the block (run 42). The read-back is timed in OpenSTA, as the sign-off is, since the place and route tool's timer reads some AO32x1 arcs slower (run 39). Views written before run 39 have one constraints file a mode, whose reference registers were picked at SS; on release 1.2.1 that file read hold at FF 2.2 ps under the sign-off.

## Weak or unchecked

- Paths through the SRAMs, the power and the IR drop are estimates, since the SRAM timing views are typical only and the SRAM power is estimated. The IR figures of releases 1.1.1 and 1.2.1 rest on the chip's bump feed as the integration notes give it.
- The whole-die DRC seeds of both parts were chosen by reckoning the sign-off's window draw outside the project (run 43), and 82 and 67 windows were checked by one draw only (run 45).
- Release 1.2.1's core is 55.2% used with its spares, over the project's own bound (`tb/pending`), and its hold at FF is +6.9 ps, on a scan input's path. Flat timing at the top may read a few ps less.
- Release 1.1.1 draws 33.93 mW in the workload run against the goal of 34.0 mW, a margin of 0.07 mW, and its hold at FF is +7.7 ps.
- Release 1.1.1's beat pool is not proved with its entry and link gates tied open, since the checker gives no answer, and its own gate is left in both copies because the pool relies on the lanes to keep that gate safe. The register block and the top are not proved either (run 46). The pool rests on the bench, the gate check and the mutants.
- The predictor's surviving mutant (`fetch_valid` reset to 1 in lane 1) is argued equivalent, not proved. At the lane's own pins it changes the packer's word data while `word_valid` is low and the histogram SRAM's address pins while it neither reads nor writes, which the argument does not cover. The code builder's survivor is proved on cycle models of the RTL, not on a netlist (run 46).
- A new job can still lose a few cycles once at its start, when the source gives it one beat and then a whole run of the other lane (*Pershore-FPC interface*, section Input stream).
- No views have been tried in a top, and shift mode is not read back from the models. Their clock-to-output arcs carry no derate, so the top must derate the block's delay arcs as any cell's (run 08).
- Idle power is measured by the project's own power run, whose encoder units read 13 to 20% above the sign-off's on the workload (run 27).
- Each die carries 55,000 to 66,000 markers a draw (runs 42 and 43) in the rules that stock blocks break too, which the sign-off counts and does not judge.
- Release 1.2.1's 2,112 spares carry no timing path, so a later fix must be timed on its own.
- The bench run `held_start` holds the output from the third-to-last beat of the job's packet, so that the last two beats wait in the output register and its spare, and runs at the workload's bound. Whether the packer is empty while the job's last two words wait there depends on the packet and on the cycle the hold starts, so a hold from the cycle after the last input beat meets the case for some jobs only, and only for those would a run built that way fail without the mend.
- Release 1.2.1's bench holds twelve runs, the most that the sign-off's bench check allows, so a further run must take the place of one.

Each release's full list is in [Pershore-FPC releases](doc/releases.rst).

## Documents

The specification is the [design plan](doc/plan.rst), the [interface](doc/interface.rst) and the [design review](doc/design_review.rst). The [integration notes](doc/integration.rst) describe each hand-off part for the chip, and `runs/` records the runs that decided something.
