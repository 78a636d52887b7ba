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
