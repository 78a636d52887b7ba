# Pershore-FPC

Pershore-FPC is the error-bounded FP32 compressor of the storage offload processor, built as an ASAP7 hard macro at 800 MHz. Two lanes each take 16 x 16 x 16 blocks of FP32 values on a 128-bit AXI4-Stream input, one value per lane per cycle, convert them to fixed point with an LSB of a sixteenth of the job's bound, predict each value with the 3D Lorenzo predictor from reconstructed neighbours, quantize the residual, and send the codes out on a 128-bit AXI4-Stream output as bit-packed packets under a per-chunk canonical Huffman code of at most 15 bits. Every value comes back within its bound 2^k. A request and acknowledge register port on its own 200 MHz clock starts the jobs.

![Routed layout](doc/layout.png)

The signed-off block of run 11 (drawn by `make layout_picture`): lane 0's plane and histogram SRAMs against the north edge and lane 1's, mirrored, against the south edge, input pins on the west edge, output pins on the east edge, register, clock and test pins on the south edge. The M8/M9 power mesh covers the core.

The specification is in `doc/` (the plan with floorplan and clocking, the interface with every port, register and the stream format, and the design review), with the integration notes for the chip that takes the block as a hard macro. The runs that decided something are recorded in `runs/`.

## Targets

Figures come from run 11, the whole sign-off of commit `28ac6b4` (`make signoff SIGNOFF_FLAGS=--record` from a clean checkout, recorded in `runs/signoff.csv` and `runs/11_release_signoff.rst`), unless the row says otherwise. SS is 0.63 V and 100 C, with 5% OCV, and the SRAM timing views are typical only, so paths through the SRAMs are estimates.

| Target | Limit | Measured | Verdict |
|---|---|---|---|
| Core clock `clk`, setup at SS | 1.25 ns (800 MHz), 3% uncertainty | worst slack +262 ps, all 36 setup and hold items pass in `func` and `shift` at SS, TT and FF | met |
| Register clock `reg_clk` | 5 ns, asynchronous | included in the slack items above; crossings bounded to 1.25 ns | met |
| Hold at FF | 10 ps uncertainty | worst slack +6.2 ps (a scan path) | met |
| Scan shift | 10 ns | setup +598 ps at SS, hold +6.2 ps at FF | met |
| Port budgets | 500 ps in, 560 ps out, 2.5 ns register port | held by the sign-off `sdc` and `slack` checks | met |
| Insertion delay to every flop and SRAM | at most 350 ps at SS | 317.2 ps at `gen_lane[1].u_lane.u_histogram.u_hist_ram.u_sram/rclk`; the range per clock and corner is in `runs/11_handoff_report.txt` | met |
| Skew at the port registers | 5% of the period or 30 ps | 5.4 ps | met |
| Clock slew at TT | at most 60 ps | 32.3 ps | met |
| SLVT share | at most 32% of cells | 1.66% of placed cells | met |
| Outline | 1.6:1, long side east-west, 53% at the start of placement | core 205.04 x 128.25 um (1.599), 53.3%; die 27,755 um2 against the goal of 27,755 um2 | met |
| Pin edges | input west, output east, register port, clocks and test south | as required | met |
| Layers | signals M1 to M7, power M8 and M9 | signals routed on M2 to M7, power on M8 and M9; at least four cuts on every level of every power stack | met |
| Static IR drop | at most 2% on each rail, from the block's M9 pins | VDD 1.49% (9.39 mV), VSS 1.54% (9.71 mV), both at a histogram SRAM; estimates, since the SRAM currents are | met |
| DRC | no class beyond a stock block's | no marker in a judged rule (59 of 294 windows sampled) | met |
| LVS, routing, antennas | clean | clean; ASAP7 has no antenna rules and no LVS deck | met |
| Throughput | at least 1996 values per kcycle | 1998 | met |
| Chunk-end stall | at most 47 cycles | 39 | met |
| Bit-exact against the model | every bench run | seven runs pass on the RTL and, in `gatesim`, on the synthesized and final netlists | met |
| Recursion slack at SS | reported | lane 0 +313.2 ps, lane 1 +301.8 ps (`make report`) | reported |
| Size | about 50,000 placed cells | 77,280 cells synthesized, 91,067 placed | over plan |
| Coverage | 90% of lines and branches | 100% and 99.8% | met |
| Mutants | 85% of all, 70% in control | 29 of 30, 16 of 20; every survivor is equivalent (`runs/09_mutants.rst`) | met |
| Power | reported | 40.75 mW in the workload run at SS, SRAMs as estimates | reported |

## Status

The block is **signed off**: run 11 ended `SIGNOFF PASS` with 27 checks passing and none open, and the project's own checks (`scripts/project_checks.sh`: floorplan and scan targets, insertion delay, recursion slack, SLVT share, scan flush through all 16 chains, and the four-state run after reset) all pass. `signoff/pending` is empty. The release run is recorded in `runs/12_release.rst`.

What remains weak or unchecked:

- The block is about 80% above the planned 50,000 placed cells with two lanes, mostly the two 64-entry code tables of each lane and the builder's storage (`runs/00_first_synthesis.rst`). Three lanes would be further off, so `LANES` stays 2.
- Hold at FF is +6.2 ps. Flat timing at the top may read a few ps less, and the ECO stage can raise it (`eco_hold_margin` in `flow/settings.tcl`, tried once on a scratch copy in `runs/10_power_grid.rst`).
- The SRAM timing views are typical only, and the SRAM power is the specification's estimate, so paths through the SRAMs, the power and the IR drop are estimates.
- The IR figure is the block's share, fed over its M9 pins. The chip must tie to every M9 strap along its length and keep its own share of the drop (`doc/integration.rst`).
- The sign-off DRC samples 59 of the die's 294 windows. A second draw of 59 windows also passed (`runs/11_release_signoff.rst`), and the remaining windows were not checked.
- Five mutants survive and are argued equivalent, not proved (`runs/09_mutants.rst`). The clock gate mutant is invisible only in a zero-delay bench, and one line of the `test_mode` path cannot be reached in functional runs.
- The timing models' clock-to-output arcs carry no derate, so the top must derate the block's delay arcs as any cell's (`runs/08_views.rst`).

The block is one flat level, so flat timing across a hierarchy does not apply. The SRAM models are our own, since the kit ships a stub and a model that ORs its writes.

## Building and testing

The project needs the machine's installed tools: the `signoff` sign-off command, which is the project's sign-off; synthesis, place and route, simulation and equivalence tools, which `tools/README.rst` names with their versions and steps; and OpenROAD, Yosys, Verilator, KLayout and Python 3. `tools/` holds every tool command; the flow scripts in `flow/` use OpenROAD's commands only.

| Command | What it does | Time |
|---|---|---|
| `make test` | what CI runs (`.ci/run`): the model's tests, the committed vectors against their generator, the bench with coverage and mutants, the flow through stitched global placement with the floorplan and scan check, equivalence of that netlist with the RTL, and the early sign-off of the placed layout | 15 min |
| `make route` | synthesis, floorplan, taps, power grid, scan swap, global placement, scan stitching, detailed placement, clock tree with repair, routing and fill; each stage keeps a checkpoint in `build/` and reruns only when its inputs' content changes | 5 min |
| `make eco` | the ECO stage on the routed database (`flow/eco.tcl`), which repairs setup or hold and reroutes the touched nets when the routed slack asks for it, and otherwise keeps the routed layout | 1 min |
| `make signoff` | the above, the ECO stage, the GDS, the layout picture and the hand-off report, then the whole `signoff run signoff/pershore_fpc.toml` and the project's own checks (`scripts/project_checks.sh`) | 40 min |
| `make report` | the hand-off report of the final layout (`build/reports/handoff_report.txt`): the insertion delay range per clock at SS and FF with its pins, and each lane's recursion slack at SS with its path, one corner a session | 30 s |
| `python3 model/gen_cases.py` | regenerates the bench's vectors in `tests/cases/` | 5 s |
| `make views` | the hand-off views of the routed block in `build/views/`, then their read-back check (`scripts/check_views.py`); `ROUTED_DB` names the routed database and `SIGNOFF_REPORT` the sign-off report to compare with | 3 min |

`build/` is a working folder; on a development machine it is a link to a folder under /var/cache.

## Hand-off views

The top takes the block as a hard macro. `make views` writes these views of the routed database into `build/views/`, and the run record "First hand-off views" (run 08) has their first build. The release views come from the layout of run 11.

| File | Contents |
|---|---|
| `pershore_fpc.gds` | link to the merged and filled GDS that sign-off judges |
| `pershore_fpc.lef` | abstract of 209.358 x 132.57 um, signal pins on M4 to M7 at their edges, VDD and VSS on the M9 straps, M1 to M7 closed, M8 blocked over the block's straps only |
| `pershore_fpc_ss.lib`, `pershore_fpc_ff.lib` | timing models of the func mode, each written with its own corner's libraries |
| `pershore_fpc_ss.spef`, `pershore_fpc_ff.spef` | parasitics from the kit's rules and the sign-off's cut resistances (one extraction, since ASAP7 has one rules model) |
| `pershore_fpc.v`, `pershore_fpc_physical.v` | final netlist without and with taps and fill, the second with supply connections |
| `pershore_fpc_func.sdc`, `pershore_fpc_shift.sdc` | the constraints the block was closed to, written from the routed design |

The models' setup and hold arcs include the block's 5% derates and leave out clock uncertainty. Their clock-to-output arcs carry no derate, so the top must derate the block's delay arcs as it does any cell's. From the layout of run 11 the views read back +261.8 ps of setup at SS and +6.2 ps of hold at FF, against +262.0 ps and +6.2 ps at sign-off (`runs/12_release.rst`).

## Release

Release 1.0 is the commit tagged `v1.0`. Its layout is the one that run 11 signed off, rebuilt from a clean checkout by `make signoff`, and its views come from that layout with `make views`, both into `build/` (`build/pershore_fpc.gds`, `build/views/`, and the hand-off report `build/reports/handoff_report.txt`, whose release copy is `runs/11_handoff_report.txt`). The integration notes for the chip are `doc/integration.rst`. `signoff run signoff/pershore_fpc.toml --release` passed on it (SIGNOFF PASS, 29 checks, the lock and the recorded figures compared), as `runs/12_release.rst` records.

## RTL freeze

The RTL is frozen at commit `44a4107`. The outline that 53% utilization gives at the start of placement, derived in the plan's Floorplan section, is a die of 209.36 x 132.57 um with a core of 205.04 x 128.25 um. Later RTL changes need a reason from a report, a review or a failing test.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file, with the SRAMs, clock gates and synchronizers behind wrappers |
| `sim/` | our own simulation models of the SRAMs and the clock gate cells, and the scan and four-state benches |
| `tb/` | the self-checking top-level testbench (seven runs) |
| `model/` | the Python reference model, its decoder and tests, and the vector generator |
| `tests/cases/` | the generated vectors |
| `constraints/` | the SDC of the `func` and `shift` modes |
| `flow/` | one Tcl script a stage, and the settings by stage |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `tools/` | the tool commands, the synthesis script and the tool notes |
| `runs/` | the runs table, `signoff.csv` and a record of each run that decided something |
| `doc/` | the specification and the integration notes |
