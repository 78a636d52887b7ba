# Low-power RTL equivalence

The low-power RTL moves the lane FIFO entries (12), the predictor's row words (16 `row_top` and 16 `row_current`) and the packer's word entries (8) off the lane clock and onto gates of their own. Each of these gates hangs from the free clock and takes `lane_enable && own enable`, with `test_mode` on its test enable, and each register keeps its own load enable behind its gate. Only `fpc_lane`, `fpc_lane_fifo`, `fpc_predictor` and `fpc_packer` change, and the ports of `fpc_lane` do not.

We prove the low-power RTL against release 1.1's RTL with the equivalence checker. The golden is release 1.1's RTL, and the candidate is the low-power RTL after synthesis with every register kept. Each proof is run twice, with `test_mode` free and with `test_mode` held at 0. The commands are in `tools/`.

## Wrappers

The whole top did not give an answer within the budget, so we prove each changed block in a wrapper that drives it as `fpc_lane` does. A wrapper has the block's ports plus `free_clk`, `lane_enable` and `test_mode`. It makes `lane_clk` with a `fpc_clock_gate` on `free_clk`, `lane_enable` and `test_mode`, as `u_lane_cg` does, and feeds it to the block. Under `LOW_POWER` the block also gets `free_clk`, `lane_enable` and `test_mode`, which is how the low-power `fpc_lane` connects it.

| Wrapper | Block | Clock | Start |
|---|---|---|---|
| `lane_fifo_check` | `fpc_lane_fifo` | `free_clk` | any state |
| `predictor_check` | `fpc_predictor` with its plane SRAM | `free_clk` | one edge with `lane_enable` high |
| `packer_check` | `fpc_packer` | `free_clk` | any state |
| none | `fpc_lane` | `clk` | three edges with `rst` high |

The predictor needs its start edge because a word gate's latch can power up open while the lane gate's latch is shut. The first edge can then load a row word that release 1.1 leaves alone. The lane holds `lane_enable` high through every core reset, so the edge is always there.

The gated registers are renamed to release 1.1's array names in the candidate (`g_row_top[w].word` to `row_top[w]`, for example), so the checker can pair them. This changes instance names alone.

## Composition

The low-power `fpc_lane` is release 1.1's `fpc_lane` with each changed block replaced, together with the lane gate in front of it, by the low-power version of its wrapper. The lane enable is the same expression in both, now named `lane_enable`. Each wrapper proof shows that for every start state of the low-power wrapper there is a state of the release 1.1 wrapper from which the outputs agree on every cycle, for every input sequence. The rest of the lane sees a block only through its outputs, and the block's inputs all come from registers on `clk` or `lane_clk` and the logic between them. So the lane's inputs and outputs are unchanged by the substitution, including the feedback through the rest of the lane. The wrappers' copies of the lane gate can differ from the shared gate only before the first edge, which falls inside the lane reset. Both lanes of the top are instances of `fpc_lane`, whose `LANE` parameter is not read inside it, and nothing outside the lanes changes, so the top follows.

The direct proof of `fpc_lane` checks the same result on the whole lane, from the lane reset.

## Broken copy

In a copy of the low-power FIFO, entry 5 loads on every edge of its gate (`if (entry_write || e == 5)`). With `test_mode` free the checker must report a difference, because test mode opens every gate on every edge. With `test_mode` held at 0 the copy is equivalent, since the entry's gate then opens only when its own write is true.

## Results

| Proof | `test_mode` free | `test_mode` held at 0 |
|---|---|---|
| `lane_fifo_check` | equivalent, 7 s | equivalent, 7 s |
| `predictor_check` | equivalent, 9 s | equivalent, 10 s |
| `packer_check` | equivalent, 35 s | equivalent, 34 s |
| `fpc_lane` | equivalent, 319 s | equivalent, 1258 s |
| broken `lane_fifo_check` | not equivalent, 10 s | equivalent, 10 s |

Every pass is in the checker's replace mode with registers free, so the golden may power up in whatever state serves. The control rule on clock pulses is the checker's best-effort guard, and no clock crossing is signed off. The `fpc_lane` proof lets registers that the reset does not set be chosen after the reset.

## Not proved

- The candidate is the synthesized low-power RTL, so the link from that netlist back to the low-power RTL rests on synthesis's own self-check.
- The whole top was not proved directly. With both clocks, `scan_en` held at 0, the reset named (`rst_n` and `reg_rst_n` low for 40 cycles) and the gated registers renamed, the checker found no relation between the registers within 1500 s (759 registers without a partner). The top rests on the lane proof and the argument above.
- The times were taken with a second proof running beside them on the same cores.

## Second low-power RTL

The second low-power RTL changes two things against the first. The fine gates of the lane FIFO entries, the predictor's row words and the packer's word entries now hang from the lane clock, the `clk` port of these blocks, and their enables no longer include the lane enable, so the blocks lose their `free_clk` and `lane_enable` ports. The data registers of the stream units also get gates of their own, each with `test_mode` on its test enable and with the registers' own load enables kept behind it.

| Gate | Registers | Enable |
|---|---|---|
| `u_axis_in.u_head_cg` | `head_data`, `head_dest` | `head_free && (skid_valid \|\| take)` |
| `u_axis_in.u_skid_cg` | `skid_data`, `skid_dest` | `!skid_valid && !head_free && take` |
| `u_axis_out.u_out_cg` | `m_axis_tdata`, `m_axis_tdest`, `m_axis_tlast` | `rst \|\| out_free && (spare_valid \|\| fetch \|\| m_axis_tvalid)` |
| `u_axis_out.u_spare_cg` | `spare_data`, `spare_dest`, `spare_last` | `fetch && !out_free` |

The port gates leave registers alone in cycles where release 1.1 loads values that are never read. So `head_data` and `skid_data`, and with them the `beat_data` bus to both lanes, differ from release 1.1's in cycles without a push, and `spare_data` differs while `spare_valid` is low. The stream units and the top are therefore not equal to release 1.1's outright, and the proofs below compare `beat_data` only under a push.

We prove each changed unit on its own and then the top with those units as black boxes. The golden is release 1.1's RTL and the candidate the second low-power RTL synthesized with every register kept, with the gated registers renamed to release 1.1's array names as before. Every proof runs with `test_mode` free and again with `test_mode` held at 0, in the checker's replace mode. For every power-up of the candidate, followed by the proof's start, the golden has a state from which the outputs agree on every cycle, for every input sequence. Each proof has a time limit, and only an equivalent verdict passes. A difference, no answer or a run past its limit fails `make lp2_rtl_equivalence`. The commands are in `tools/`.

### Proofs

| Proof | Top (wrappers in `formal/`) | Golden | Candidate | Clocks | Start |
|---|---|---|---|---|---|
| FIFO | `lp2_lane_fifo_check` | `fpc_lane_fifo` | `fpc_lane_fifo` | `free_clk` | any state |
| Predictor | `lp2_predictor_check` | `fpc_predictor` with its plane SRAM | the same | `free_clk` | any state |
| Packer | `lp2_packer_check` | `fpc_packer` | `fpc_packer` | `free_clk` | any state |
| Lane | `fpc_lane` | `fpc_lane` | `fpc_lane` | `clk` | three edges with `rst` high |
| Mask in the golden | `lp2_masked_lane` | release 1.1's lane, push data masked | release 1.1's lane, push data as given | `clk` | three edges with `rst` high |
| Mask in the candidate | `lp2_masked_lane` | release 1.1's lane, push data as given | release 1.1's lane, push data masked | `clk` | three edges with `rst` high |
| Input stream | `lp2_axis_in_check` | `fpc_axis_in` | `fpc_axis_in` | `clk` | one edge with `rst` high |
| Output stream | `lp2_axis_out_check` | `fpc_axis_out` | `fpc_axis_out` | `clk` | one edge with `rst` high |
| Top | `pershore_fpc` | release 1.1's top with stand-ins | low-power top with stand-ins | `clk`, `reg_clk` | any state |

The block wrappers copy those of the first low-power layout, with a copy of the lane gate on `free_clk`, `lane_enable` and `test_mode` in front of the block. Under `LOW_POWER` the block now gets only `test_mode` besides its usual ports. The predictor needs no start edge this time, because a word gate now sees an edge only when the lane gate passes one. The lane proof compares the two `fpc_lane` modules directly, from three edges with `rst` high, and lets registers that the reset does not set be chosen after the reset.

`lp2_masked_lane` is a lane whose `beat_data` pin reaches `fpc_lane` unchanged, or as `beat_push ? beat_data : '0` when `LP2_PUSH_MASK` is defined. The two mask proofs compare release 1.1's lane with and without the mask, once each way, so release 1.1's lane reads its push data only under its push. Synthesis folds the mask into the FIFO's write enable, which is why they take seconds. Together with the lane proof, the mask in the golden gives the step that the top needs for the low-power lane. For every start state of the low-power lane, release 1.1's lane has a state that matches it, and that lane in turn has a matching state behind the mask, so the low-power lane with any push data acts as release 1.1's lane behind the mask.

The same step is also proved directly by `make lp2_masked_lane_equivalence`, with the low-power lane as the candidate and release 1.1's masked lane as the golden. It takes as long as the lane proof, so it stays out of the main job.

`lp2_axis_in_check` passes every output of `fpc_axis_in` but `beat_data`, which it gives as `beat_push != '0 ? beat_data : '0`. So `beat_push`, `s_axis_tready` and `drop` are compared on every cycle and `beat_data` whenever a lane is pushed. `lp2_axis_out_check` passes every output of `fpc_axis_out`, and so compares `m_axis_tdata`, `m_axis_tdest` and `m_axis_tlast` on every cycle. Both start from one edge with `rst` high and leave `rst` free after it. They need that start, since the input unit relies on `s_axis_tready` being low while `skid_valid` is high, and the output unit on the data pins reading zero while `m_axis_tvalid` is low. Both wrappers fix `LANES` at 2, as the top does.

The top proof reads each tree's `pershore_fpc`, reset synchronizers and register block, with the stand-ins of `formal/lp2_top_boxes.sv` in place of `fpc_lane`, `fpc_axis_in` and `fpc_axis_out`. Each stand-in holds a black box with release 1.1's pins, and the input box has one more output.

- The lane stand-in passes `beat_push ? beat_data : '0` to its box, in both designs.
- The stream stand-ins leave the low-power units' `test_mode` pin open.
- In the candidate, the input stand-in gives its box's `beat_data` under a push and a second box output, `idle_data`, otherwise. The golden never reads `idle_data`, so the two designs' `beat_data` agree only under a push, as the input stream proof allows.

The code builder is a black box as well. Neither patch touches it, and make compares `fpc_code_builder.sv` and `fpc_clock_gate.sv` of the two trees before the top proof. The checker compares the five boxes at their pins, and the two clocks need the control rule off.

### Composition

Start from the second low-power top. By the lane proof and the mask in the golden, each lane can be replaced by release 1.1's lane behind the mask. For every start state of the low-power lane the masked lane has one from which the outputs agree on every cycle for every input sequence, so the feedback through the rest of the top is unchanged. By the stream proofs, each stream unit can be replaced by release 1.1's, whose `beat_data` may differ outside a push. These proofs hold for any `test_mode`, so the open `test_mode` pin of the stand-ins loses nothing. The design is now the top proof's candidate with units in its boxes, and the top proof shows that it agrees with the golden whatever the boxes hold, a `beat_data` that differs outside a push included. The golden holds release 1.1's lanes behind the mask, and by the mask in the candidate each can be replaced by release 1.1's own lane, which gives release 1.1's top.

The lane and stream proofs start from a reset, so the result holds for runs that begin with one. The lanes need three edges with `rst` high and the stream units one. The core reset synchronizer holds `rst` high for at least 33 edges once `rst_n` has been low for three cycles of `clk`, and such a start covers both. The argument gives release 1.1's top, at the first edge of that reset, the state that each unit's proof picks for the unit. The checker grants the golden that choice unit by unit, since the golden powers up in whatever state serves, but no proof shows that a power-up of the whole golden top reaches those states through the few edges before `rst` rises.

### Broken copies

`make lp2_rtl_equivalence_broken` runs the stream proofs on two copies of the second low-power RTL, each with one port gate's enable narrowed. It passes only when the checker reports a difference (exit 1) in all four jobs.

- `u_out_cg` without `rst`. A reset that finds the output gate shut leaves the data registers as they were, so the data pins can read a word while `m_axis_tvalid` is low, where release 1.1's read zero. The checker found `m_axis_tdata` to differ.
- `u_head_cg` without `skid_valid`. When the head takes its beat from the skid register, it keeps its old data, and the lane is pushed a stale beat. The checker found `beat_data` to differ.

Both faults show with `test_mode` held at 0, which the free jobs include, so all four jobs must fail.

Two more faults were tried once by hand. With the mask taken out of the lane stand-in, the top proof found `beat_data` of `gen_lane[0]`'s box to differ (2 s and 4 s). On a copy of release 1.1's FIFO that also loads the head entry when no push comes (`else if (push_data[127]) beats[read_index] <= push_data`), the mask in the candidate found `word_data` to differ (43 s and 40 s).

### Equivalent gate mutants

The mutant run (`make lp2_mutants`) leaves two port gate mutants alive as equivalent. One is the skid gate enable without `!skid_valid` (`skid_no_valid`), the other the output gate enable without `spare_valid` (`out_no_spare`). `make lp2_equivalent_mutants` proves each against the unmodified second low-power unit. The mutant copy is made by the mutant script's own edit, so its text is that of the mutant run. The wrappers `lp2_axis_in_gates` and `lp2_axis_out_gates` pass every output of the unit and the enables of both its data gates, so `beat_data` and every gate pulse are compared on every cycle after one edge with `rst` high. The jobs run with `test_mode` free and held at 0, with the stream proofs' start and a limit of 60 s each, and only an equivalent verdict passes. The target is run by hand and is not part of the main job.

The gate enables are needed in the comparison. With the unit's outputs alone, the skid gate without `take` and the skid gate without `!head_free` were also proved equivalent, because an extra pulse finds `skid_valid` low, when `skid_data` is never read, and the beat that sets `skid_valid` is loaded in the same cycle by both designs. `make lp2_equivalent_mutants_broken` runs the same jobs on the skid gate without `take` and on the output gate without `m_axis_tvalid`, and passes only when all four jobs report a difference. The checker found `skid_load` to differ after 6 frames and `out_load` after 4.

### Results

| Proof | `test_mode` free | `test_mode` held at 0 | Limit |
|---|---|---|---|
| FIFO | equivalent, 7 s | equivalent, 6 s | 60 s |
| Predictor | equivalent, 7 s | equivalent, 7 s | 60 s |
| Packer | equivalent, 28 s | equivalent, 29 s | 90 s |
| Lane | equivalent, 146 s | equivalent, 157 s | 360 s |
| Mask in the golden | equivalent, 7 s | equivalent, 7 s | 60 s |
| Mask in the candidate | equivalent, 7 s | equivalent, 7 s | 60 s |
| Input stream | equivalent, 6 s | equivalent, 5 s | 60 s |
| Output stream | equivalent, 27 s | equivalent, 25 s | 60 s |
| Top | equivalent, 2 s | equivalent, 1 s | 60 s |
| Masked lane, direct (own target) | equivalent, 149 s | equivalent, 166 s | 360 s |
| Broken output gate | not equivalent, 2 s | not equivalent, 3 s | 60 s |
| Broken head gate | not equivalent, 1 s | not equivalent, 2 s | 60 s |
| Skid gate without `!skid_valid`, against the unmodified unit | equivalent, 9 s | equivalent, 9 s | 60 s |
| Output gate without `spare_valid`, against the unmodified unit | equivalent, 2 s | equivalent, 2 s | 60 s |
| Skid gate without `take`, against the unmodified unit | not equivalent, 0 s | not equivalent, 1 s | 60 s |
| Output gate without `m_axis_tvalid`, against the unmodified unit | not equivalent, 2 s | not equivalent, 1 s | 60 s |

`make lp2_rtl_equivalence` took 501 s from empty folders, synthesis included, with four threads, on a machine shared with other runs at a load of 15 to 18 on 15 cores, and `make lp2_rtl_equivalence_broken` took 9 s after it. An earlier run under a load of 15 to 20 took 625 s, with the lane at 223 s and 243 s. `make lp2_equivalent_mutants` took 24 s from empty folders, synthesis included, and `make lp2_equivalent_mutants_broken` 5 s. The limits add up to 1740 s, but only a run in which every proof reaches its limit would take that long, and such a run fails. The limit of each proof is the checker's own budget, and a run that overstays it by two minutes is stopped.

Every pass is in replace mode with registers free, so the golden may power up in whatever state serves. The lane and mask proofs let registers that no reset sets be chosen after the reset. The control rule is the checker's best-effort guard, off in the top proof, so glitches on clocks and resets and the crossings between `clk` and `reg_clk` go unchecked there.

### Not proved

- The candidate is the synthesized second low-power RTL, so the link from that netlist back to the RTL rests on synthesis's own self-check.
- The composition above is an argument, not a proof that the checker ran. It rests on the stand-ins having the units' pins and connections, on the top reading `beat_data` only through the lanes' masks (which the top proof checks with `idle_data`), and on the reset start described under Composition.
- The code builder is taken as unchanged because its files are the same, not by a proof.
- The stream wrappers and the top are proved with `LANES` at 2 only.

## Release 1.1.1

Release 1.1.1 changes the stream units, the lane, the register block and the top, and replaces the lane FIFOs with a shared beat pool, so the proofs above do not cover it. `make r111_rtl_equivalence` proves its fine and port gates transparent on its own RTL instead. The golden is a copy of release 1.1.1's RTL with nine gate enables tied to `1'b1` (the head, skid, output and spare gates, the pool's entry and link gates, the packer's entry gate and the predictor's two row word loops), and the candidate is the unmodified RTL after synthesis. The lane gate, the builder, snapshot and bank gates and the pool's own gate are the same in both. The input stream unit is proved in `r111_axis_in_check`, which passes `beat_data` only under a push, because the pool writes an entry only then.

The stream units, the packer, the predictor and the lane are equivalent with `test_mode` free and held at 0. The beat pool's two proofs end without an answer, so the target fails. The register block, the reset synchronizer and the top are not proved. The figures are in run 46.

## Surviving mutants

`make survivor_equivalence` checks the two control mutants that the sign-off leaves alive on releases 1.1.1 and 1.2.1. The code builder's mutant loads `deepest` on every edge. The checker gives no answer on it, so ABC's signal correspondence stands in on a miter of the two copies' cycle models (`formal/survivor_gate_stub.sv` passes the clock, and each gated block takes its gate's enable), and proves it from the all-zero power-up. The predictor's mutant resets `fetch_valid` to 1. On the lane it differs at pins that nobody reads in those cycles, and behind `survivor_masked_lane` with the register file's model the checker gives no answer, so it is not proved. Run 46 has the verdicts.
