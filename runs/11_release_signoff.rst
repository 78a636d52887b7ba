Fourth whole sign-off
=====================

The fourth whole sign-off ran ``make signoff SIGNOFF_FLAGS=--record THREADS=8 CORES=8`` from a
clean checkout of commit ``28ac6b4``, with an empty build folder, on eight cores. The whole run
took 38 min 54 s, of which the flow from synthesis to GDS took about 5 minutes, and wrote
``runs/signoff.csv``. It is the first run that ends in SIGNOFF PASS, and the project's own checks
all pass:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1913 s
   PASS  drc          3 of 3 items passed, 1871 s
   PASS  slack        36 of 36 items passed, 647 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS pershore_fpc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  pershore_fpc_floorplan  utilization at the start of placement 53.3% (target 53%) core 205.04 x 128.25 um, aspect ratio 1.599 851 passed, 0 failed, 0 open
   PASS  pershore_fpc_insertion_delay  clk 317.2 gen_lane[1].u_lane.u_histogram.u_hist_ram.u_sram/rclk;reg_clk 70.3 u_regs.reg_rdata[29]$_DFFE_PP_/CLK; worst 317.2 (limit 350)
   PASS  pershore_fpc_recursion_slack  lane 0 +313.2;lane 1 +301.8;
   project checks: 0 failed, 0 open

The checkout had no locked limits beside it, so the sign-off's ``lock`` item was not applicable in
this run. CI compares the limits with the lock on every landing, and the release run compares
them again.

What changed since run 07
-------------------------

- Every power stack has five V5 cuts, and the SRAMs are crossed by an M8 strap of each net every
  3.24 um (run record "Power grid, supply feed and the M1 marker").
- Both supplies are fed over the block's M9 pins, the boundary that the chip ties to.
- The router starts at M2, and a scripted ECO stage runs on the routed database before the GDS.
  On this layout it found setup and hold met and kept the routed layout.
- The hand-off report (``make report``) now gives the insertion delay and the recursion slack
  that the project's checks judge, from the ECO stage's layout with one corner a session.

Figures
-------

========================================  ======================  ======================
Figure                                    Run 07                  Run 11
========================================  ======================  ======================
Setup at SS                               +261.7 ps               +262.0 ps
Hold at FF                                +6.4 ps                 +6.2 ps
Static IR drop, VDD                       7.89% (bump grid)       1.49% (9.39 mV)
Static IR drop, VSS                       12.64% (bump grid)      1.54% (9.71 mV)
DRC markers in judged rules               1                       0
Insertion delay at SS                     317.2 ps                317.2 ps
Recursion slack, lane 0 and lane 1        +283.1, +303.3 ps       +313.2, +301.8 ps
Cell area                                 14,304 um2              14,298 um2
Placed logic cells                        91,147                  91,067
Wire length                               504,611 um              504,466 um
Power in the workload run at SS           40.74 mW                40.75 mW
========================================  ======================  ======================

Run 07's recursion figure for lane 0 was the worst path from a ``west_recon`` register, which is a
path to the output code register and not the loop. The hand-off report finds each lane's loop by
query and gives the loop's own path, so lane 0 reads 30 ps more. Both the report and the placement
figures come from the place-and-route tool's extraction, which reads about 9 ps slower than the
sign-off's.

The worst hold path at FF is a scan path, ``u_builder.length_count[1][33]`` to the scan input of
``gen_lane[1].u_lane.u_packer.fifo_data[6][115]``, in both modes.

What was not judged
-------------------

- The DRC deck ran on 59 of the die's 294 windows, as the sign-off samples them, and 61,384
  markers lie in 13 rules that stock blocks break too and are not judged. A second draw of 59
  windows on the same GDS (``signoff run --only drc --seed 2``, 18 minutes) also passed, with
  66,081 markers in 14 unjudged rules. The remaining windows were not checked.
- ASAP7 has no antenna rules and no LVS deck, so the LVS check traced metal and vias to the cells'
  pins and extracted no device.
- SRAM timing and power rest on typical-only views and on the 5 mW and 2 mW estimates, so the
  paths through the SRAMs, the power and the IR drop are estimates.
