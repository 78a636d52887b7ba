# Pershore-FPC

Pershore-FPC is the error-bounded FP32 compressor of the storage offload processor, built as an ASAP7 hard macro at 800 MHz. Two lanes each take 16 x 16 x 16 blocks of FP32 values on a 128-bit AXI4-Stream input, one value per lane per cycle, convert them to fixed point with an LSB of a sixteenth of the job's bound, predict each value with the 3D Lorenzo predictor from reconstructed neighbours, quantize the residual, and send the codes out on a 128-bit AXI4-Stream output as bit-packed packets under a per-chunk canonical Huffman code of at most 15 bits. Every value comes back within its bound 2^k. A request and acknowledge register port on its own 200 MHz clock starts the jobs.

![Routed layout](doc/layout.png)

The routed block of run 07 (drawn by `make layout_picture`): lane 0's plane and histogram SRAMs against the north edge and lane 1's, mirrored, against the south edge, input pins on the west edge, output pins on the east edge, register, clock and test pins on the south edge. The M8/M9 power mesh covers the core.

The specification is in `doc/` (the plan with floorplan and clocking, the interface with every port, register and the stream format, and the design review), with the integration notes for the chip that takes the block as a hard macro. The runs that decided something are recorded in `runs/`.

## Targets

Figures come from run 07, the whole sign-off of commit `3713581` (`make signoff SIGNOFF_FLAGS=--record`, recorded in `runs/signoff.csv` and `runs/07_third_signoff.rst`), unless the row says otherwise. SS is 0.63 V and 100 C, with 5% OCV, and the SRAM timing views are typical only, so paths through the SRAMs are estimates.

| Target | Limit | Measured | Verdict |
|---|---|---|---|
| Core clock `clk`, setup at SS | 1.25 ns (800 MHz), 3% uncertainty | worst slack +262 ps, all setup and hold items pass in `func` and `shift` at SS, TT and FF | met |
| Register clock `reg_clk` | 5 ns, asynchronous | included in the slack items above; crossings bounded to 1.25 ns | met |
| Hold at FF | 10 ps uncertainty | worst slack +6.4 ps | met |
| Scan shift | 10 ns | setup +593 ps at SS, hold +6.4 ps at FF | met |
| Port budgets | 500 ps in, 560 ps out, 2.5 ns register port | held by the sign-off `sdc` and `slack` checks | met |
| Insertion delay to every flop and SRAM | at most 350 ps at SS | 317.2 ps at `gen_lane[1].u_lane.u_histogram.u_hist_ram.u_sram/rclk` | met |
| Skew at the port registers | 5% of the period or 30 ps | 6.8 ps | met |
| Clock slew at TT | at most 60 ps | 32.2 ps | met |
| SLVT share | at most 32% of cells | 1.67% of placed cells | met |
| Outline | 1.6:1, long side east-west, 53% at the start of placement | core 205.04 x 128.25 um (1.599), 53.3% | met |
| Pin edges | input west, output east, register port, clocks and test south | as required | met |
| Layers | signals M1 to M7, power M8 and M9 | as required; every rail stack has one V5 cut, not four | open |
| Static IR drop | at most 2% on each rail | VDD 7.89% (49.7 mV), VSS 12.64% (79.6 mV), both at lane 1's histogram SRAM | open |
| DRC | no class beyond a stock block's | one V0.M1.AUX.3 marker | open |
| LVS, routing, antennas | clean | clean; ASAP7 has no antenna rules | met |
| Throughput | at least 1996 values per kcycle | 1998 | met |
| Chunk-end stall | at most 47 cycles | 39 | met |
| Bit-exact against the model | every bench run | seven runs pass on the RTL and, in `gatesim`, on the synthesized and final netlists | met |
| Recursion slack at SS | reported | lane 0 +283.1 ps, lane 1 +303.3 ps | reported |
| Size | about 50,000 placed cells | 77,280 cells synthesized, 91,147 placed | over plan |
| Coverage | 90% of lines and branches | 100% and 99.8% | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 | met |
| Power | reported | 40.7 mW in the workload run at SS, SRAMs as estimates | reported |

## Status

The block is **not signed off**. Run 07 ended `SIGNOFF FAIL` on two checks, IR drop and DRC. Both now stand in `signoff/pending` with their figures. Every other check passes, as do the project's own checks (`scripts/project_checks.sh`: floorplan and scan targets, insertion delay, recursion slack, SLVT share, scan flush through all 16 chains, and the four-state run after reset).

Open items:

- Static IR drop is 7.89% on VDD and 12.64% on VSS against 2%. The SRAMs' M4 stripes and the rails reach the M8 straps through via stacks with one V5 cut each, one VDD strap crosses each histogram SRAM, and the VSS bumps leave the south and north bands 45 um away. The next layout adds M8 straps over the SRAMs, bumps of both supplies in every row, and multi-cut V5 vias; `runs/07_third_signoff.rst` has the analysis.
- Every rail and SRAM stack has a single V5 cut, where the design review asks for four a level (listed as `pershore_fpc_stack_cuts`; the placement check in CI reports it as open).
- One DRC marker (V0.M1.AUX.3) where the router left short M1 pieces on a cell pin.
- The block is about 80% above the planned 50,000 placed cells with two lanes, mostly the two 64-entry code tables of each lane and the builder's storage (`runs/00_first_synthesis.rst`); three lanes would be further off, so `LANES` stays 2.
- Two control mutants survive that analysis shows harmless, one that no zero-delay bench can see (a clock gate on an inverted clock), and one line of the `test_mode` path that functional runs cannot reach.

The block is one flat level, so flat timing across a hierarchy does not apply, and the whole IR-drop limit belongs to this level. The SRAM models are our own, since the kit ships a stub and a model that ORs its writes; figures that rest on the SRAMs' typical-only views or on their 5 mW and 2 mW power estimates are estimates.

## Building and testing

The project needs the machine's installed tools: the `signoff` sign-off command, which is the project's sign-off; synthesis, place and route, simulation and equivalence tools, which `tools/README.rst` names with their versions and steps; and OpenROAD, Yosys, Verilator, KLayout and Python 3. `tools/` holds every tool command; the flow scripts in `flow/` use OpenROAD's commands only.

| Command | What it does | Time |
|---|---|---|
| `make test` | what CI runs (`.ci/run`): the model's tests, the committed vectors against their generator, the bench with coverage and mutants, the flow through stitched global placement with the floorplan and scan check, equivalence of that netlist with the RTL, and the early sign-off of the placed layout | 15 min |
| `make route` | synthesis, floorplan, taps, power grid, scan swap, global placement, scan stitching, detailed placement, clock tree with repair, routing and fill; each stage keeps a checkpoint in `build/` and reruns only when its inputs' content changes | 3 min |
| `make signoff` | the above, the GDS and the layout picture, then the whole `signoff run signoff/pershore_fpc.toml` and the project's own checks (`scripts/project_checks.sh`) | 40 min |
| `python3 model/gen_cases.py` | regenerates the bench's vectors in `tests/cases/` | 5 s |
| `make views` | the hand-off views of the routed block in `build/views/`, then their read-back check (`scripts/check_views.py`); `ROUTED_DB` names the routed database and `SIGNOFF_REPORT` the sign-off report to compare with | 3 min |

`build/` is a working folder; on a development machine it is a link to a folder under /var/cache.

## Hand-off views

The top takes the block as a hard macro. `make views` writes these views of the routed database into `build/views/`, and the run record "First hand-off views" (run 08) has their first build.

| File | Contents |
|---|---|
| `pershore_fpc.gds` | link to the merged and filled GDS that sign-off judges |
| `pershore_fpc.lef` | abstract of 209.358 x 132.57 um, signal pins on M4 to M7 at their edges, VDD and VSS on the M9 straps, M1 to M7 closed, M8 blocked over the block's straps only |
| `pershore_fpc_ss.lib`, `pershore_fpc_ff.lib` | timing models of the func mode, each written with its own corner's libraries |
| `pershore_fpc_ss.spef`, `pershore_fpc_ff.spef` | parasitics from the kit's rules and the sign-off's cut resistances (one extraction, since ASAP7 has one rules model) |
| `pershore_fpc.v`, `pershore_fpc_physical.v` | final netlist without and with taps and fill, the second with supply connections |
| `pershore_fpc_func.sdc`, `pershore_fpc_shift.sdc` | the constraints the block was closed to, written from the routed design |

The models' setup and hold arcs include the block's 5% derates and leave out clock uncertainty. Their clock-to-output arcs carry no derate, so the top must derate the block's delay arcs as it does any cell's. In run 08 the views read back +261.5 ps of setup at SS and +6.4 ps of hold at FF, against +261.7 ps and +6.4 ps at sign-off.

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
