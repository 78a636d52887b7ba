# Pershore-FPC

Pershore-FPC is the error-bounded FP32 compressor of the storage offload processor, built as an ASAP7 hard macro at 800 MHz. Two lanes each take 16 x 16 x 16 blocks of FP32 values on a 128-bit AXI4-Stream input, one value per lane per cycle, convert them to fixed point with an LSB of a sixteenth of the job's bound, predict each value with the 3D Lorenzo predictor from reconstructed neighbours, quantize the residual, and send the codes out on a 128-bit AXI4-Stream output as bit-packed packets under a per-chunk canonical Huffman code of at most 15 bits. Every value comes back within its bound 2^k. A request and acknowledge register port on its own 200 MHz clock starts the jobs. Release 1.1 adds a count of each job's outliers, the values sent verbatim, as a functional ECO on the signed-off 1.0 layout.

![Routed layout](doc/layout.png)

The signed-off block of run 11 (drawn by `make layout_picture`), whose placement release 1.1 keeps cell for cell: lane 0's plane and histogram SRAMs against the north edge and lane 1's, mirrored, against the south edge, input pins on the west edge, output pins on the east edge, register, clock and test pins on the south edge. The M8/M9 power mesh covers the core. The 469 cells that release 1.1 adds are drawn over run 13's layout in `doc/outliers_cells.png` (by `scripts/outliers_picture.py`, a target of `flow/outliers.mk`).

The specification is in `doc/` (the plan with floorplan and clocking, the interface with every port, register and the stream format, and the design review), with the integration notes for the chip that takes the block as a hard macro. The runs that decided something are recorded in `runs/`.

## Targets

The release 1.1 figures come from run 13, the whole sign-off of the ECO (`make outliers_signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit `21606c9`, recorded in `runs/signoff.csv` and `runs/13_outliers_eco.rst`). The release 1.0 figures come from run 11, the whole sign-off of commit `28ac6b4` (`runs/11_release_signoff.rst`). Rows that name no run hold in both. SS is 0.63 V and 100 C, with 5% OCV, and the SRAM timing views are typical only, so paths through the SRAMs are estimates.

| Target | Limit | Release 1.1 (run 13) | Release 1.0 (run 11) | Verdict |
|---|---|---|---|---|
| Core clock `clk`, setup at SS | 1.25 ns (800 MHz), 3% uncertainty | +88.0 ps, at the new outlier counter; all 36 setup and hold items pass in `func` and `shift` at SS, TT and FF | +262 ps | met |
| Register clock `reg_clk` | 5 ns, asynchronous | in the slack items; crossings bounded to 1.25 ns | same | met |
| Hold at FF | 10 ps uncertainty | +6.2 ps (a 1.0 scan path) | +6.2 ps | met |
| Scan shift | 10 ns | setup +499 ps at SS, hold +6.2 ps at FF | +598 ps, +6.2 ps | met |
| Port budgets | 500 ps in, 560 ps out, 2.5 ns register port | held by the sign-off `sdc` and `slack` checks | same | met |
| Insertion delay to every flop and SRAM | at most 350 ps at SS | 318.7 ps at `gen_lane[1].u_lane.u_histogram.u_hist_ram.u_sram/rclk` | 317.2 ps, same pin | met |
| Skew at the port registers | 5% of the period or 30 ps | 5.4 ps | 5.4 ps | met |
| Clock slew at TT | at most 60 ps | 32.3 ps | 32.3 ps | met |
| SLVT share | at most 32% of cells | 1.67% of placed cells | 1.66% | met |
| Outline | 1.6:1, long side east-west, 53% at the start of placement | core 205.04 x 128.25 um (1.599), 53.3%; die 27,755 um2 against the goal of 27,755 um2 | same | met |
| Pin edges | input west, output east, register port, clocks and test south | as required, unchanged by the ECO (`frozen`) | as required | met |
| Layers | signals M1 to M7, power M8 and M9 | signals routed on M2 to M7, power on M8 and M9; at least four cuts on every level of every power stack | same | met |
| Static IR drop | at most 2% on each rail, from the block's M9 pins | VDD 1.49% (9.37 mV), VSS 1.54% (9.70 mV), at histogram SRAMs; estimates, since the SRAM currents are | 1.49%, 1.54% | met |
| DRC | no class beyond a stock block's | no marker in a judged rule (59 of 294 windows sampled) | same | met |
| LVS, routing, antennas | clean | clean; ASAP7 has no antenna rules and no LVS deck | same | met |
| ECO: 1.0 cells moved or removed | 0 | 0 moved, 0 removed, 0 resized, ports, pins, pin order and outline unchanged | | met |
| ECO: cells added | the patch's logic with its hold and scan buffers, 469 | 469 (56 flops, 330 gates, 29 OR gates, 50 scan and 4 hold buffers); 1,451 nets rerouted | | met |
| Throughput | at least 1996 values per kcycle | 1998 | 1998 | met |
| Chunk-end stall | at most 47 cycles | 39 | 39 | met |
| Bit-exact against the model | every bench run | seven runs of the 1.1 bench pass on the RTL and, in `gatesim`, on the synthesized and final netlists | seven runs of the 1.0 bench | met |
| Recursion slack at SS | reported | lane 0 +303.6 ps, lane 1 +299.6 ps (`make outliers_report`) | +313.2 ps, +301.8 ps | reported |
| Size | about 50,000 placed cells | 77,624 cells synthesized, 91,536 placed | 77,280, 91,067 | over plan |
| Coverage | 90% of lines and branches | 100% and 99.8% | same | met |
| Mutants | 85% of all, 70% in control | 29 of 30, 16 of 20; survivors argued equivalent (`runs/09_mutants.rst`, `runs/13_outliers_eco.rst`) | same | met |
| Power | reported | 40.75 mW in the workload run at SS, SRAMs as estimates | 40.75 mW | reported |

## Status

Release 1.1 is **signed off**. Run 13 ended `SIGNOFF PASS` for `signoff/pershore_fpc_outliers.toml` with 29 checks passing and none open, `frozen` and the ECO's goals among them. The project's own checks (`scripts/project_checks.sh`: floorplan and scan targets, insertion delay, recursion slack, SLVT share, scan flush through all 16 chains, and the four-state run after reset) failed there on a path bug of the script and all pass on run 13's ECO layout with the mended script. Run 14, one `make outliers_signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit `fda3087` with the locked files beside it, ended `SIGNOFF PASS` under the release bars (30 checks, the lock and run 13's recorded figures compared), and every project check passed in it (`runs/14_outliers_release.rst`). The same checkout still rebuilds release 1.0's routed DEF with the SHA-256 of a clean rebuild of `a0e1a92` (`runs/13_outliers_eco.rst`). `tb/pending` holds only the locked row that allows later releases to list items of the 1.0 bench, and no item is open.

Release 1.0 stays signed off as run 11 and `runs/12_release.rst` record it, and `make signoff` rebuilds it.

What remains weak or unchecked:

- The block is about 80% above the planned 50,000 placed cells with two lanes, mostly the two 64-entry code tables of each lane and the builder's storage (`runs/00_first_synthesis.rst`). Three lanes would be further off, so `LANES` stays 2.
- Hold at FF is +6.2 ps, on a 1.0 scan path. Flat timing at the top may read a few ps less. The ECO's new paths were buffered to at least 8 ps in the flow's view.
- The outlier counter's carry is a ripple that synthesis chose, and it holds the worst setup slack of release 1.1, +88.0 ps against 1.0's +262 ps.
- 25 of the 56 new flops join a chain over a link of more than 40 um, up to 143 um, because the chains are vertical strips. Each such link is buffered at both ends.
- The SRAM timing views are typical only, and the SRAM power is the specification's estimate, so paths through the SRAMs, the power and the IR drop are estimates.
- The IR figure is the block's share, fed over its M9 pins. The chip must tie to every M9 strap along its length and keep its own share of the drop (`doc/integration.rst`).
- The sign-off DRC samples 59 of the die's 294 windows, and the other windows were not checked.
- Five mutants of 1.0 survive and are argued equivalent, not proved (`runs/09_mutants.rst`). No drawn mutant falls in the release 1.1 logic, and three hand-made ones there survive as equivalent by construction (`runs/13_outliers_eco.rst`).
- The timing models' clock-to-output arcs carry no derate, so the top must derate the block's delay arcs as any cell's (`runs/08_views.rst`).

The block is one flat level, so flat timing across a hierarchy does not apply. The SRAM models are our own, since the kit ships a stub and a model that ORs its writes.

## Building and testing

The project needs the machine's installed tools: the `signoff` sign-off command, which is the project's sign-off; synthesis, place and route, simulation and equivalence tools, which `tools/README.rst` names with their versions and steps; and OpenROAD, Yosys, Verilator, KLayout and Python 3. `tools/` holds every tool command; the flow scripts in `flow/` use OpenROAD's commands only.

| Command | What it does | Time |
|---|---|---|
| `make test` | what CI runs (`.ci/run`): the model's tests, the committed vectors against their generator, the bench with coverage and mutants, the flow through stitched global placement with the floorplan and scan check, equivalence of that netlist with the RTL, the early sign-off of the placed layout, and `make outliers_test` | 12 min |
| `make route` | synthesis, floorplan, taps, power grid, scan swap, global placement, scan stitching, detailed placement, clock tree with repair, routing and fill; each stage keeps a checkpoint in `build/` and reruns only when its inputs' content changes | 5 min |
| `make eco` | the ECO stage on the routed database (`flow/eco.tcl`), which repairs setup or hold and reroutes the touched nets when the routed slack asks for it, and otherwise keeps the routed layout | 1 min |
| `make signoff` | the above, the ECO stage, the GDS, the layout picture and the hand-off report, then the whole `signoff run signoff/pershore_fpc.toml` and the project's own checks (`scripts/project_checks.sh`) | 40 min |
| `make report` | the hand-off report of the final layout (`build/reports/handoff_report.txt`): the insertion delay range per clock at SS and FF with its pins, and each lane's recursion slack at SS with its path, one corner a session | 30 s |
| `python3 model/gen_cases.py` | regenerates the bench's vectors in `tests/cases/` | 5 s |
| `make outliers_signoff` | release 1.1: the 1.0 flow to its ECO stage, the patched sources in `build/outliers/src/` (`eco/*.patch` on a copy of the frozen 1.0 sources), their synthesis, the ECO stages (`flow/outliers_*.tcl`: logic, placement, scan, routing, repair), the GDS, the pictures and the hand-off report, then the whole `signoff run signoff/pershore_fpc_outliers.toml` and the project's checks on the ECO layout | 32 min |
| `make outliers_test` | the patched model's tests, its vectors against their generator, and the patched bench | 2 min |
| `make outliers_views` | the hand-off views of the ECO layout in `build/outliers/views/`, with their read-back check | 2 min |
| `make views` | the hand-off views of the routed block in `build/views/`, then their read-back check (`scripts/check_views.py`); `ROUTED_DB` names the routed database and `SIGNOFF_REPORT` the sign-off report to compare with | 3 min |

`build/` is a working folder; on a development machine it is a link to a folder under /var/cache.

## Hand-off views

The top takes the block as a hard macro. `make outliers_views` writes these views of the release 1.1 layout into `build/outliers/views/`, and `make views` those of release 1.0 into `build/views/`. The run record "First hand-off views" (run 08) has their first build.

| File | Contents |
|---|---|
| `pershore_fpc.gds` | link to the merged and filled GDS that sign-off judges |
| `pershore_fpc.lef` | abstract of 209.358 x 132.57 um, signal pins on M4 to M7 at their edges, VDD and VSS on the M9 straps, M1 to M7 closed, M8 blocked over the block's straps only |
| `pershore_fpc_ss.lib`, `pershore_fpc_ff.lib` | timing models of the func mode, each written with its own corner's libraries |
| `pershore_fpc_ss.spef`, `pershore_fpc_ff.spef` | parasitics from the kit's rules and the sign-off's cut resistances (one extraction, since ASAP7 has one rules model) |
| `pershore_fpc.v`, `pershore_fpc_physical.v` | final netlist without and with taps and fill, the second with supply connections |
| `pershore_fpc_func.sdc`, `pershore_fpc_shift.sdc` | the constraints the block was closed to, written from the routed design |

The models' setup and hold arcs include the block's 5% derates and leave out clock uncertainty. Their clock-to-output arcs carry no derate, so the top must derate the block's delay arcs as it does any cell's. From the layout of run 14 the release 1.1 views read back +87.8 ps of setup at SS and +6.2 ps of hold at FF, against +88.0 ps and +6.2 ps at sign-off (`runs/14_outliers_release.rst`). Release 1.0's read back +261.8 ps and +6.2 ps (`runs/12_release.rst`).

## Release

Release 1.1 is commit `fda3087`, the checkout of run 14. Its layout is rebuilt from a clean checkout by `make outliers_signoff` into `build/outliers/` (`build/outliers/pershore_fpc.gds`, the routed database `15_repair.odb` with its DEF, and the hand-off report `build/outliers/reports/handoff_report.txt`, whose release copy is `runs/13_handoff_report.txt`), and its views by `make outliers_views`. The RTL and bench of 1.1 are the frozen 1.0 sources with `eco/outliers_rtl.patch` and `eco/outliers_bench.patch` applied, which make does in `build/outliers/src/`. The commits after `fda3087` change only documents and run records.

Release 1.0 is commit `a0e1a92` (tagged `v1.0` where the tag was kept). Its layout is the one that run 11 signed off, rebuilt from a clean checkout by `make signoff`, and its views come from that layout with `make views`, both into `build/` (`build/pershore_fpc.gds`, `build/views/`, and the hand-off report `build/reports/handoff_report.txt`, whose release copy is `runs/11_handoff_report.txt`). `signoff run signoff/pershore_fpc.toml --release` passed on it (SIGNOFF PASS, 29 checks), as `runs/12_release.rst` records. `rtl/`, `model/`, `tests/`, the bench, the constraints and the flow scripts of 1.0 are unchanged since (`tb/` gained only the locked pending list), and a clean checkout of `fda3087` rebuilds 1.0's routed DEF with the same SHA-256 as one of `a0e1a92`.

The integration notes for the chip, `doc/integration.rst`, describe release 1.1.

## RTL freeze

The RTL is frozen at commit `44a4107`, and since release 1.0 every RTL change is a patch in `eco/`. The outline that 53% utilization gives at the start of placement, derived in the plan's Floorplan section, is a die of 209.36 x 132.57 um with a core of 205.04 x 128.25 um. Later RTL changes need a reason from a report, a review or a failing test.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file, with the SRAMs, clock gates and synchronizers behind wrappers |
| `sim/` | our own simulation models of the SRAMs and the clock gate cells, and the scan and four-state benches |
| `tb/` | the self-checking top-level testbench of release 1.0 (seven runs) and the pending list |
| `eco/` | the release 1.1 patches of the RTL and of the bench, model and vectors, and the table of the read terms that the ECO ORs into their flops |
| `model/` | the Python reference model, its decoder and tests, and the vector generator |
| `tests/cases/` | the generated vectors |
| `constraints/` | the SDC of the `func` and `shift` modes |
| `flow/` | one Tcl script a stage, and the settings by stage; `outliers_*` are the release 1.1 ECO stages |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configurations of release 1.0 and of the release 1.1 ECO, and the locked limits |
| `tools/` | the tool commands, the synthesis script and the tool notes |
| `runs/` | the runs table, `signoff.csv` and a record of each run that decided something |
| `doc/` | the specification and the integration notes |
