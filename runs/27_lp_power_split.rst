Release 1.1: where the power goes, and the levers at placement
==============================================================

Run 27 measures release 1.1's power before any low-power work and judges each lever on a placed netlist. The split comes from the sign-off's own power check on release 1.1's routed layout (``make lp_power_split``: ``signoff run signoff/pershore_fpc_outliers.toml --only power`` with its own ``--out``, on the layout rebuilt to SHA-256 fed723b2...). It read 40.748 mW, as in run 13, over a workload run of 146,048.9 ns. ``scripts/power_table.py`` summed its per-instance table by group, unit and register group.

Split of release 1.1
--------------------

.. code-block:: text

   group                               internal switching   leakage  estimate  total mW
   SRAM                                  10.938     0.020     0.516    14.000    25.474
   sequential                             7.957     0.240     0.505     0.000     8.702
   clock network                          1.491     2.159     0.208     0.000     3.859
   combinational                          0.867     1.130     0.717     0.000     2.714

   unit                                internal switching   leakage  estimate  total mW
   lane 0 predictor                       2.932     0.208     0.203     5.000     8.342
   lane 1 predictor                       2.934     0.205     0.203     5.000     8.341
   lane 1 histogram                       3.794     0.065     0.145     2.000     6.004
   lane 0 histogram                       3.782     0.049     0.141     2.000     5.972
   clock tree                             1.483     2.158     0.205     0.000     3.846
   lane 0 fifo                            1.056     0.080     0.063     0.000     1.199
   lane 1 fifo                            1.041     0.048     0.062     0.000     1.150
   lane 0 packer                          0.811     0.071     0.073     0.000     0.955
   lane 1 packer                          0.810     0.071     0.070     0.000     0.951
   code builder                           0.247     0.015     0.301     0.000     0.563

   register group                      internal switching   leakage  estimate  total mW
   lane 0 u_fifo.beats                    1.016     0.003     0.037     0.000     1.056
   lane 1 u_fifo.beats                    1.009     0.003     0.038     0.000     1.050
   lane 1 u_packer.fifo_data              0.660     0.002     0.025     0.000     0.687
   lane 0 u_packer.fifo_data              0.659     0.002     0.025     0.000     0.686
   lane 0 u_predictor.row_current         0.348     0.002     0.012     0.000     0.362
   lane 0 u_predictor.row_top             0.348     0.002     0.012     0.000     0.362
   lane 1 u_predictor.row_current         0.341     0.001     0.013     0.000     0.356
   lane 1 u_predictor.row_top             0.339     0.001     0.013     0.000     0.353
   lane 1 stage_raw                       0.174     0.017     0.005     0.000     0.196
   lane 0 stage_raw                       0.177     0.014     0.005     0.000     0.195

   total 40.748 mW: cells and SRAM Liberty 26.748, SRAM estimates 14.000, of which leakage 1.947

The plan's first split held about 10.3 mW of SRAM model power and 16.4 mW of standard cells. The table gives 11.47 mW for the SRAM models' own Liberty power (0.52 mW of it leakage) and 15.27 mW for the standard cells (clock network, sequential and combinational, with 1.43 mW of leakage). With the 14 mW of estimates fixed and the SRAM models' share unchanged, the 36.7 mW goal asks the standard cells for at most 11.23 mW, a cut of 4.05 mW or 27%.

The eight register groups of the lane FIFOs, packer words and predictor rows draw 4.91 mW, almost all of it internal power of flops that are clocked while they hold. The builder's 4,676 flops draw 0.35 mW and the encoders' 5,154 about 0.38 mW, because their gates already stop them.

SRAM clocks
-----------

The gate-level run of the lever trial ``base`` below counts the SRAM pins' time high. The histogram register files' read and write enables are high 84.4% of the run, exactly the share for which the lane clock runs, so those SRAMs are accessed in every cycle that clocks them. The plane SRAMs' chip enable is high 81.5% against the lane clock's 84.6%. Gating the plane SRAM clocks in the other cycles would save about 3.7% of their 3.9 mW of Liberty power, some 0.14 mW, and would add a gate level ahead of sinks that set the insertion delay. This lever was not taken.

Own power run
-------------

The project's own power run (``flow/power_run.mk``) simulates a stage's netlist with release 1.1's bench in the simulator, counts every net's toggles and time high from the workload run, and has the router's timer compute a per-instance table at SS with the stage's SPEF, or at placement with wires estimated from placement and ideal clocks. On release 1.1's routed layout it read 41.000 mW against the sign-off's 40.748 mW (+0.6%). Its groups were within 0.12 mW of the sign-off's (sequential +0.073, clock network +0.060, combinational +0.118) and its units within 3% but the encoders, which read 13% and 20% high. The run counts no glitches, and registers without a reset start at zero. Placed netlists have no clock tree, so placed runs are compared only with placed runs.

The idle figure of release 1.1 comes from the same run on the same routed netlist with the idle bench (``power/idle_tb.sv``, committed): both lanes idle between jobs, no ``START``, ``clk`` at 800 MHz and ``reg_clk`` at 200 MHz running, counted from 160 ns, after the resets (``make lp_power_outliers``). It reads 17.656 mW, of which 14.000 mW are the SRAM estimates, which assume full activity and so overstate idle power. The measured 3.656 mW are 2.345 mW of leakage, 1.385 mW of sequential cells (mostly flops on the free clock: the input and output registers of the AXI ports and the register block), 0.804 mW of clock network and 0.518 mW of SRAM models. On the workload the same run reads 41.000 mW.

Levers at placement
-------------------

Each lever was placed in the same outline with the flow's stages (``make lp_levers``) and run on the workload (``make lp_power_levers``).

.. list-table::
   :header-rows: 1

   * - Trial
     - What it holds
     - Sequential
     - Combinational
     - Clock gates
     - Leakage
     - Total (mW)
     - Against ``base``
   * - ``base``
     - release 1.1's RTL in the flow's own settings
     - 8.840
     - 2.485
     - 1.318
     - 1.663
     - 38.120
     -
   * - ``rvt``
     - the same with RVT allowed in synthesis
     - 7.894
     - 1.788
     - 1.280
     - 0.767
     - 36.435
     - -1.685
   * - ``gates``
     - the 104 clock gates, LVT and SLVT only
     - 4.546
     - 2.449
     - 0.594
     - 1.687
     - 33.054
     - -5.066
   * - ``placed``
     - both, the low-power layout's own placement
     - 3.871
     - 1.750
     - 0.580
     - 0.782
     - 31.673
     - -6.447

The clock gates are the larger lever, 5.07 mW, and RVT adds 1.69 mW, of which 0.90 mW is leakage and the rest lower internal power of the RVT cells. Together they save 6.45 mW at placement, more than the 4.05 mW the goal asks. The SRAM clocks, downsizing after routing and the data toggles of the FIFO head select and of a stalled lane's code-table reads were therefore not taken; the combinational cells draw 1.75 mW in all at placement, so the last two could not have given more than a fraction of that.

Not run or unchecked
--------------------

- The placed figures leave out the clock tree and use estimated wires, so they rank the levers but do not predict the routed figure (run 28 reads 33.77 mW routed against 31.67 mW placed).
- The own run was calibrated on release 1.1's routed layout only. Its encoder figures differ from the sign-off's by up to 20%, which we have not explained.
