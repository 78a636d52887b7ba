Low-power layout of release 1.1: sign-off
=========================================

Run 28 is ``make lp_signoff SIGNOFF_FLAGS=--record THREADS=8 CORES=8`` on the development build of commit ``aff252f``. It ended ``SIGNOFF PASS`` for ``signoff/pershore_fpc_lp.toml`` in 41 minutes, with 29 checks passing and ``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable, and every project check passed. The 15 figures were written to ``runs/signoff.csv`` and committed in ``aca8ecf``. The routed DEF ``build/lp/10_eco.def`` has SHA-256 92729a581aa4e045aba35c1b3e1fc128566a246825eba4671a541eaaf6d0a5ed.

.. code-block:: text

   PASS  goals        4 of 4 items passed
         power_mw 33.768 (at most 36.7)
         bench_values_per_kcycle 1998 (at least 1996), bench_chunk_stall_cycles 39 (at most 47)
         die_area_um2 27755 (at most 27755)
   PASS  frozen       4 of 4 items passed (ports, pins, pin_order, outline: 0 changes)
   PASS  equiv        20506 of 20506 registers' next states proved equal to the synthesised netlist
   PASS  rtl          20506 of 20506 registers' next states proved equal to the RTL
   PASS  coverage     lines 100 %, branches 99.074 % (428 of 432)
   PASS  mutants      29 of 30 caught, control 17 of 20
   PASS  ir           VDD 1.4857 %, 9.36 mV; VSS 1.5397 %, 9.7 mV
   SIGNOFF PASS pershore_fpc_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   project checks: 0 failed, 0 open

What the layout is
------------------

The low-power layout is release 1.1's patched RTL with ``eco/lp_rtl.patch``, synthesized with RVT allowed and laid out anew with the flow's own stages in release 1.0's outline and pins (``flow/lp.mk``, ``flow/lp_settings.tcl``). Synthesis gave 76,722 cells and 20,504 registers, against 77,624 for release 1.1, and placement 86,108 cells against 91,536. Synthesis maps 113 clock-gate wrappers, the 104 new ones and release 1.1's nine, and infers none. The 104 new gates hold 7,184 flops: 12 FIFO entries of 128 flops, 32 row words of 32 flops and 8 packer entries of 129 flops in each lane. Each new gate hangs from the free clock, so no flop sits behind more than one gate.

The recovery stage found 869 clock network cells and kept them, and 2,123 cells on SRAM paths, which took the 60 ps margin. Of 1,562 LVT and SLVT data cells with an RVT twin, 596 went to RVT, which moved the flow's leakage figure from 1.0311 to 1.0206 mW and its worst setup at SS from +36.5 to +30.1 ps. The ECO stage then found hold at +6.1 ps at FF in its own timer and kept the routed layout.

.. list-table::
   :header-rows: 1

   * - Cells (placed logic)
     - Release 1.1 (run 13)
     - Low-power layout (run 28)
   * - RVT
     - 0.00%
     - 97.06%
   * - LVT
     - 98.33%
     - 1.16%
   * - SLVT
     - 1.67%
     - 1.78%

Power
-----

Both runs are the sign-off's own power check on the workload (``test=workload``) at SS, with the specification's SRAM estimates. Their workload runs are equally long, 146,048.9 ns, since the bench and the function are release 1.1's.

.. list-table::
   :header-rows: 1

   * - mW
     - Release 1.1 (run 27)
     - Low-power layout (run 28)
     - Change
   * - SRAM estimates
     - 14.000
     - 14.000
     -
   * - SRAM models' Liberty power
     - 11.474
     - 11.468
     - -0.006
   * - Sequential cells
     - 8.702
     - 3.742
     - -4.960
   * - Clock network
     - 3.859
     - 2.817
     - -1.042
   * - Combinational cells
     - 2.714
     - 1.740
     - -0.974
   * - Total
     - 40.748
     - 33.768
     - -6.980 (-17.1%)
   * - of which leakage
     - 1.947
     - 1.090
     - -0.857

By unit, with each unit's clock gates and the cells that ``scripts/power_table.py`` puts with its registers, and the predictors and histograms with their SRAMs and estimates (the clock tree holds the root, tree and SRAM clock buffers):

.. list-table::
   :header-rows: 1

   * - Unit (mW)
     - Release 1.1 (run 27)
     - Low-power layout
     - Change
   * - lane 0 predictor
     - 8.342
     - 7.640
     - -0.702
   * - lane 1 predictor
     - 8.341
     - 7.625
     - -0.716
   * - lane 1 histogram
     - 6.004
     - 5.938
     - -0.067
   * - lane 0 histogram
     - 5.972
     - 5.934
     - -0.037
   * - clock tree
     - 3.846
     - 2.614
     - -1.232
   * - lane 0 fifo
     - 1.199
     - 0.144
     - -1.055
   * - lane 1 fifo
     - 1.150
     - 0.131
     - -1.020
   * - lane 0 packer
     - 0.955
     - 0.372
     - -0.583
   * - lane 1 packer
     - 0.951
     - 0.368
     - -0.583
   * - code builder
     - 0.563
     - 0.285
     - -0.278
   * - axis in
     - 0.435
     - 0.353
     - -0.082
   * - lane 0 control
     - 0.424
     - 0.357
     - -0.067
   * - lane 1 control
     - 0.422
     - 0.357
     - -0.066
   * - lane 1 encoder
     - 0.384
     - 0.227
     - -0.156
   * - axis out
     - 0.370
     - 0.309
     - -0.062
   * - lane 0 encoder
     - 0.364
     - 0.235
     - -0.129
   * - lane 0 quantizer
     - 0.310
     - 0.271
     - -0.038
   * - lane 1 quantizer
     - 0.298
     - 0.251
     - -0.047
   * - regs
     - 0.144
     - 0.123
     - -0.022
   * - lane 0 fp2fix
     - 0.133
     - 0.115
     - -0.018
   * - lane 1 fp2fix
     - 0.127
     - 0.109
     - -0.018

The standard cells fell from 15.27 to 8.30 mW, 46%, against the 27% that the goal asks. By unit the FIFOs fell from 1.20 to 0.14 mW a lane, the packers from 0.95 to 0.37, the predictors, estimates apart, from 3.34 to 2.64 and the clock tree from 3.85 to 2.61. By register group each lane's FIFO entries fell from 1.056 to 0.038 mW, its packer words from 0.686 to 0.162, and each row array from about 0.36 to 0.03. The clock network's leakage rose from 0.21 to 0.35 mW, because the 104 new gates are SLVT and repair sized most of them to ``ICGx8DC``.

Idle
----

The project's own power runs (``make lp_power``) put both routed layouts, with their extractions, on the workload and on the idle bench (``power/idle_tb.sv``: both lanes idle between jobs, ``clk`` at 800 MHz and ``reg_clk`` at 200 MHz running, counted from 160 ns, after the resets). The idle figures keep the specification's SRAM estimates of 14 mW, which are taken at full activity, so they overstate idle power; the columns of cells and SRAM models are the measured part.

.. list-table::
   :header-rows: 1

   * - mW, own power run
     - Release 1.1 idle
     - Low-power idle
     - Release 1.1 workload
     - Low-power workload
   * - SRAM models (estimates apart)
     - 0.518
     - 0.518
     - 11.474
     - 11.468
   * - Sequential cells
     - 1.385
     - 0.815
     - 8.775
     - 3.755
   * - Clock network
     - 0.804
     - 1.426
     - 3.919
     - 2.834
   * - Combinational cells
     - 0.949
     - 0.196
     - 2.832
     - 1.840
   * - Total with the 14 mW of estimates
     - 17.656
     - 16.955
     - 41.000
     - 33.898
   * - of which leakage
     - 2.345
     - 1.192
     - 1.985
     - 1.099

On the workload the own run reads 33.898 mW against the sign-off's 33.768 mW (+0.4%), as it read 41.000 against 40.748 mW on release 1.1. Idle, the low-power layout saves 1.15 mW of leakage but its clock network draws 0.62 mW more than release 1.1's. With the lanes idle, release 1.1's tree stops at the two lane gates, while the 104 new gates hang from the trunk, so the trunk buffers and the gates' clock pins keep switching. The idle saving is therefore 0.70 mW, 4%, against 6.98 mW on the workload.

Timing and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 13)
     - Low-power layout (run 28)
   * - Setup at SS, ``clk``
     - +88.0 ps (the outlier counter)
     - +38.4 ps, ``gen_lane[0].u_lane.u_fp2fix.round_sign`` to ``fixed[30]``
   * - Hold at FF, both modes
     - +6.2 ps
     - +6.2 ps, ``gen_lane[0].u_lane.u_histogram.copy_address[0]`` to a code-table flop's scan input
   * - Output setup at SS, output hold at FF
     - +381 ps, +42 ps
     - +344 ps (``m_axis_tvalid``), +51 ps (``scan_out[9]``)
   * - Scan shift, setup at SS and hold at FF
     - +499 ps, +6.2 ps
     - +583 ps, +6.2 ps
   * - Insertion delay of ``clk`` at SS
     - 318.7 ps at lane 1's histogram SRAM ``rclk``
     - 303.8 ps at ``gen_lane[1].u_lane.u_histogram.u_hist_ram.u_sram/rclk``, earliest 172.1 ps at a row word flop
   * - Insertion delay of ``clk`` at FF
     - 118.4 to 198.6 ps
     - 111.5 to 189.0 ps
   * - Recursion slack at SS
     - lane 0 +303.6 ps, lane 1 +299.6 ps
     - lane 0 +153.9 ps, lane 1 +87.9 ps
   * - Port register skew (SS), clock slew (TT)
     - 5.4 ps, 32.3 ps
     - 6.7 ps, 29.4 ps
   * - Static IR drop
     - VDD 1.49%, VSS 1.54%
     - VDD 1.49% (9.36 mV), VSS 1.54% (9.70 mV)
   * - Outline at the start of placement
     - 53.3%
     - 53.4% (floorplan check, 51.5% to 54.5%)
   * - Coverage
     - 100%, 99.8%
     - 100%, 99.1%
   * - Drawn mutants
     - 29 of 30, 16 of 20
     - 29 of 30, 17 of 20

Setup margin fell from +88.0 to +38.4 ps and the recursion slack to +87.9 ps in lane 1, because RVT cells are slower and synthesis and recovery spend slack on them. Both stay positive with the 3% setup uncertainty, and the recovery kept +25 ps at every swapped cell. Three of the four uncovered branches are the ``else`` of the load enables kept under the new gates (``fpc_lane_fifo.sv`` line 60, ``fpc_predictor.sv`` lines 156 and 200). With ``test_mode`` at 0 a gate opens only when its enable is true, so those branches are reachable in test mode alone. The fourth is release 1.1's own (``fpc_encoder.sv`` line 128).

Function
--------

- ``equiv`` proved the final netlist equal to the low-power synthesis, and ``rtl`` the synthesis equal to the low-power RTL. ``gatesim`` passed all seven bench runs on both netlists from four start states.
- ``make lp_rtl_equivalence`` proved the low-power RTL equal to release 1.1's with ``test_mode`` free and held at 0: the FIFO, predictor and packer each in a wrapper that makes the lane clock as the lane does (7 to 35 s each), and the whole ``fpc_lane`` from its reset (319 s free, 1,258 s held). The top was not proved directly. With both clocks and the reset named the checker found no relation between the registers within 1,500 s, so the top rests on the lane proof and the substitution argument in ``formal/README.md``. ``make lp_rtl_equivalence_broken``, with FIFO entry 5 loading on every gated edge, gave ``NOT-EQUIVALENT (exit 1)`` with ``test_mode`` free in 10 s.
- ``make lp_gate_check`` passed all seven bench runs with every new gate opened at least once in the workload run. ``make lp_mutants`` killed all 16 mutants: the eight held-open and stuck-open ones by the gate check alone, since they change no function, and the eight held-shut and wrong-entry ones by the bench (six of seven runs each, one of seven for the packer's wrong entry) and the gate check. It took 7 minutes.

What failed or was found on the way
-----------------------------------

- The first layout's project checks failed the scan flush and the four-state run. Repair before the tree had sized 37 of the clock gates to LVT and RVT twins (35 and 2), and the scan flush has no model of an RVT gate. The clock gates are now kept SLVT (``ICG*_ASAP7_75t_L`` and ``_R`` barred in ``flow/lp_settings.tcl``), as the plan asks of the clock network. The four-state run had been handed the build's design file, whose RTL paths count from the project root; it now gets the sources' own.
- The recovery stage's first version checked only the cells of its current round, and its final check found three cells swapped in earlier rounds below their margin. Every swapped cell is now checked after each round.
- The RVT XOR and XNOR cells' FF views lack arcs that their SS views have (the timer warns STA-1122), so they are barred in the low-power flow.
- The views' own check fails on one item. ``make lp_views`` reads back +38.2 ps of setup at SS and +6.2 ps of hold at FF against +38.4 and +6.2 ps at sign-off, and 14 of 15 items pass. The SS model's clock-to-output arc of ``m_axis_tvalid`` is 511.12 ps against 513.92 ps in the block, 2.80 ps apart against the check's 2 ps. The other 147 outputs are within 0.33 ps. The output buffer of ``m_axis_tvalid`` (``BUFx3`` SLVT, as in release 1.1) is driven by a repair inverter ``INVx1`` RVT, where release 1.1 has an ``INVx2`` LVT. The block itself was timed at the model's load points with the views' SDC and SPEF: ``m_axis_tvalid`` arrives at 506.60 ps with 5.76 fF, 513.92 ps with 10 fF, 530.81 ps with 20 fF and 574.55 ps with 46.08 fF. A straight line between 5.76 and 46.08 fF gives 513.75 ps at 10 fF, within 0.2 ps of the block, so the model's interpolation is not the cause, and the model's own table values for that arc are below the block's. Why the model writer gives that one arc 2.8 ps less was not found. The model is optimistic on that port by 2.8 ps, and the top must add 3 ps to it or time the port flat.

Not run or unchecked
--------------------

- Downsizing after routing, SRAM clock gating and the data toggles were not taken (run 27).
- The sign-off's DRC checked 59 of the die's 294 windows, with no judged marker and 60,687 stock markers. The whole die is run 30.
