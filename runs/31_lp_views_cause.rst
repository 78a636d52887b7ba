Low-power layout of release 1.1: the model arc of m_axis_tvalid
================================================================

Run 31 finds why the views check of the low-power layout reads the SS model's clock-to-output arc of ``m_axis_tvalid`` 2.80 ps below the block (run 28). It ran on the development build of commit ``a34ce13``, whose routed DEF ``build/lp/10_eco.def`` has run 28's SHA-256, 92729a581aa4e045aba35c1b3e1fc128566a246825eba4671a541eaaf6d0a5ed. ``make lp_views THREADS=4`` wrote the views again and gave the same miss. No sign-off report was in the build, so that item failed as well:

.. code-block:: text

   FAIL  model clock_to_output clk worst 511.12 ps (m_axis_tvalid) in the model, 513.92 ps (m_axis_tvalid) in the block; 148 ports within 2.80 ps
   FAIL  signoff report         build/lp/signoff/pershore_fpc_lp/report.json is missing
   views: 10 passed, 2 failed

Cause
-----

The cause was found, and it lies in the check, not in the model. The model's load axis is the whole capacitance of the output net. The first point of each of its clock-to-output tables is the net's own wire and pin capacitance with nothing outside, and the model gives the pin that same capacitance. A timer that reads the model adds the pin's capacitance to the load on the port, so a top with 10 fF on ``m_axis_tvalid`` looks the arc up at 11.657 fF. The check looks it up at 10 fF, the SDC's load alone.

For most outputs that difference is small, because their nets hold 0.150 to 0.289 fF. The output buffer of ``m_axis_tvalid`` (``output5417``, ``BUFx3`` SLVT) is placed 11.5 um west and 5.2 um north of its pin and reaches it with 16.5 um of wire, so its net holds 1.657 fF. The arc rises by 1.609 ps a fF between its 5.76 and 46.08 fF points, so the missing 1.657 fF is 2.67 ps, or 2.80 ps with the 5% late derate. Looked up at 11.657 fF the model gives 489.449 ps, and 513.92 ps with the derate, which is the block's figure.

.. code-block:: text

   model    pin("m_axis_tvalid")  capacitance : 1.6567
            template_7  index_2("1.6567,5.76,46.08,92.16")
            cell_rise at 0 ps clock slew: 472.28, 479.96, 544.84, 618.39
   block    1    0.674   25.042   22.816  475.556 ^ rebuffer2000/Y (INVx1_ASAP7_75t_R)
                        25.042    0.033  475.588 ^ output5417/A (BUFx3_ASAP7_75t_SL)
            1   11.657   47.237   32.351  507.939 ^ output5417/Y (BUFx3_ASAP7_75t_SL)
                        49.590    5.981  513.920 ^ m_axis_tvalid (out)
   in top      11.657   49.595  489.449  489.449 ^ u_block/m_axis_tvalid (pershore_fpc)

The last line is the SS model alone under a top with 10 fF on every output, timed by the router's timer. The model is therefore right for a top that reads it, and the top does not need the 3 ps that run 28 asked it to add to the arc.

Measurement
-----------

``make lp_views_pin_load THREADS=4`` (``flow/views_cause.mk``, ``scripts/model_pin_load.py`` and ``scripts/model_pin_load.tcl``) writes ``build/lp/views_work/pin_load``. It reports the block's paths to ``m_axis_tvalid`` and ``m_axis_tdest[0]`` with the views' SDC and SPEF, with the table points of every cell arc on them, and times the SS model in a top. It then compares every output three ways: the model at the SDC's load as the check reads it, the model at that load and the pin's own capacitance, and the model in the top. Every figure includes the 5% late derate.

.. list-table::
   :header-rows: 1

   * - Output
     - Net's own capacitance
     - Block
     - Model at 10 fF (the check)
     - Model at 10 fF and the pin's capacitance
     - Model in a top
   * - ``m_axis_tvalid``
     - 1.657 fF
     - 513.92 ps
     - 511.12 ps
     - 513.92 ps
     - 513.92 ps
   * - ``m_axis_tdest[0]``
     - 0.197 fF
     - 472.11 ps
     - 471.93 ps
     - 472.25 ps
     - 472.25 ps
   * - ``m_axis_tdata[81]``
     - 0.289 fF
     - 383.30 ps
     - 382.97 ps
     - 383.42 ps
     - 383.42 ps
   * - All 182 outputs of both clocks, largest difference from the block
     -
     -
     - 2.80 ps (``m_axis_tvalid``)
     - 0.35 ps (``m_axis_tdata[29]``)
     - 0.35 ps (``m_axis_tdata[29]``)

The path of ``m_axis_tdest[0]`` confirms the explanation. It has the same cells as that of ``m_axis_tvalid``: an ``SDFHx1`` RVT flop, an ``INVx1`` RVT and two ``INVx1`` RVT repair inverters, then a ``BUFx3`` SLVT output buffer. Its buffer stands 2.5 um from the pin with 2.6 um of wire, and the check reads it within 0.18 ps. With the pin's capacitance, every output's model is later than the block, by 0.35 ps at most, so the up to 0.3 ps that the check's comment puts down to interpolation is mostly the same omission.

Fix
---

``scripts/check_views.py`` now looks each clock-to-output arc up at the SDC's load plus the pin's own capacitance from the model, as a timer that reads the model does. Run again on the same views, the low-power layout's model items all pass:

.. code-block:: text

   PASS  model clock_to_output clk worst 513.92 ps (m_axis_tvalid) in the model, 513.92 ps (m_axis_tvalid) in the block; 148 ports within 0.35 ps
   PASS  model clock_to_output reg_clk worst 294.05 ps (reg_rdata[2]) in the model, 293.81 ps (reg_rdata[2]) in the block; 34 ports within 0.24 ps

The changed check was seen to fail on a copy of these views whose SS model gives ``m_axis_tvalid`` a capacitance of 0, which puts the lookup back at 10 fF: ``FAIL model clock_to_output clk ... 148 ports within 2.80 ps``. The only item that still fails on this build is ``signoff report``, because no sign-off ran in it. The model of the first layout was right, and so its views are correct as handed off. Only the check and the advice to add 3 ps at the top were wrong.

What was ruled out
------------------

- Slews and loads outside the Liberty tables. On the path of ``m_axis_tvalid`` every input slew lies within the tables' 5 to 320 ps (19.8 ps at the flop's clock, 21.4 to 105.7 ps at the inverters and the buffer). The one point outside is the last repair inverter, ``rebuffer2000``, which drives 0.673 fF against the first load point of 0.72 fF, so the timer extrapolates. The path of ``m_axis_tdest[0]`` has the same point at 0.692 fF and agrees. A clamp at 0.72 fF would make that inverter's delay 22.22 ps instead of 21.73 ps, later and not earlier than the block.
- The clock port. The block times ``clk`` at 0 ps slew, and the check reads the model's row at 0 ps. The model equals the block once the load is right, so the clock's arrival and transition are treated alike. The model's SDC has no driving cell.
- The load axis. Run 28 found the block's arrival a straight line in the load, and the model read at the right load gives the block's figure, so its interpolation costs nothing here. The output slew table plays no part in the delay.

Not run or unchecked
--------------------

- The early arcs, the FF model and the setup and hold arcs were not compared this way. A top with a wire of its own on the port was not tried.
- Release 1.1 and the other layouts were not measured. The 0.35 ps that stays with the pin's capacitance was not explained.
- With an ideal clock in the top, the router's timer gave the model's clock pin a network delay of -276.86 ps, so the top's clocks are propagated. Why was not looked into.
- ``make lp_views`` ran the stages from detailed placement to the ECO again, for release 1.0 and the low-power layout, together with the low-power GDS and picture, before it wrote the views. Both routed DEFs came out with their recorded SHA-256.
