Releases 1.1.1 and 1.2.1: whole sign-off
========================================

The whole sign-off of both new layouts with ``--record``, on the development build of commit
``be0cf4a`` (layouts at eight threads, sign-off with eight jobs): ``make r121_signoff
SIGNOFF_FLAGS=--record`` (44 minutes in the sign-off command) and then ``make r111_signoff
SIGNOFF_FLAGS=--record`` (46 minutes). The layouts are those of run 38; their routed DEFs have the
SHA-256 values given in the release notes, and a clean checkout rebuilt both bit for bit (run 40).

Release 1.2.1
-------------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 772 s
   PASS  electrical   13 of 13 items passed, 766 s
   PASS  power        4 of 4 items passed, 2089 s
   PASS  ir           2 of 2 items passed, 2530 s
           note: static, with ideal supplies: VDD at the 777 points of power.sources; VSS at the 792 points of power.sources
   PASS  mutants      2 of 2 items passed, 2617 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS pershore_fpc_1g-r121: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  pershore_fpc_floorplan  utilization at the start of placement 54.3% (target 53%) utilization with 2112 spare cells (254.7 um2) 55.3% OPEN utilization with spares 55.3% is not within 1.5 points of 53% (listed as utilization_with_spares) ... 852 passed, 0 failed, 1 open
   PASS  pershore_fpc_insertion_delay  clk 328.0 gen_lane[0].u_lane.u_histogram.u_hist_ram.u_sram/wclk sinks 20486; ... worst 328.0 (limit 350)
   PASS  pershore_fpc_spares  PASS spare check: 6 of 6 passed, 22.1 s
   project checks: 0 failed, 0 open
   PASS block share: ir_drop_pct at most 1.7
   PASS feed points VDD: 777 points on 21 M9 straps
   PASS feed points VSS: 792 points on 22 M9 straps

Setup +116.7 ps at SS (lane 0's histogram SRAM read to its write), hold +3.3 ps at FF
(``scan_in[1]`` to a scan input in lane 1's predictor), IR 1.5952% on VDD and 1.5473% on VSS,
48.18 mW in the workload run, bench 11 runs, gatesim 22 of 22, coverage 100% of lines and 99.6%
of branches, mutants 30 of 30 and 18 of 20 in control, 64,282 unjudged stock markers in 59
windows.

The summary line of the project's checks said 0 open although the placement check had one item
open, because that check passes with its listed items. ``scripts/project_checks.sh`` now counts
such a check as open (commit ``780162d``); the release run 40 shows the corrected line.

Release 1.1.1
-------------

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1025 s
   PASS  slack        36 of 36 items passed, 1032 s
   PASS  power        4 of 4 items passed, 2447 s
   PASS  ir           2 of 2 items passed, 2686 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS pershore_fpc_lp2-r111: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  pershore_fpc_floorplan  utilization at the start of placement 54.1% (target 53%) ... 851 passed, 0 failed, 0 open
   PASS  pershore_fpc_insertion_delay  clk 345.5 gen_lane[0].u_lane.u_histogram.u_hist_ram.u_sram/wclk sinks 20293; ... worst 345.5 (limit 350)
   PASS  pershore_fpc_port_paths  PASS pershore_fpc_port_paths: 182 of 182 outputs QN -> INVx2_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL -> port
   PASS block share: ir_drop_pct at most 1.7
   PASS feed points VDD: 777 points on 21 M9 straps
   PASS feed points VSS: 792 points on 22 M9 straps
   PASS pershore_fpc_idle_power: idle 1.873 mW without the SRAM estimates, limit 2.2 mW

The slew miss of run 36 is gone: the worst slew is 0.2774 ns at an SE pin of the builder (limit
0.32). Setup +51.2 ps at SS (lane 1's encoder to its packer), hold +8.4 ps at FF
(``reg_wdata[5]``), power 33.847 mW against the goal of 34.0, IR 1.2856% on VDD and 1.2451% on
VSS, bench 10 runs, gatesim 20 of 20, coverage 100% and 98.2%, mutants 30 of 30 and 18 of 20,
60,902 unjudged stock markers in 59 windows.

Views
-----

``make r121_views`` first failed one item: hold at FF read back 1.1 ps from the views against
3.3 ps at sign-off. The views' one func SDC was written in a session at SS without parasitics, so
its port delays named ``gen_lane[1].u_lane.u_fp2fix.fixed[0]`` as the reference register, where
the sign-off's session at FF picks ``gen_lane[1].u_lane.u_encoder.gen_bank[0].rev_table[31][12]``,
2.2 ps later. Both SPEFs gave the same 1.08 ps with the views' SDC, so the constraints were the
cause. The views now hold one SDC a mode and corner, each written with that corner's parasitics
(commit ``10ccd49``): 3.1 ps read back against 3.3 ps.

``make r111_views`` then failed on setup: 43.2 ps read back against 51.2 ps. OpenSTA reads 51.24 ps
from the same netlist, SPEF and SDC; the place and route tool's timer reads the AO32x1 arc B1 to Y
of ``_117564_`` at 60.4 ps where OpenSTA reads 52.9 ps, with the same input slew of 64.9 ps and
load. The read-back now runs in OpenSTA, the sign-off's timer (commit ``d8409b3``).

.. code-block:: text

   release 1.1.1  PASS  readback setup ss      51.2 ps from the views, 51.2 ps at sign-off
                  PASS  readback hold ff       8.4 ps from the views, 8.4 ps at sign-off
                  views: 15 passed, 0 failed
   release 1.2.1  PASS  readback setup ss      116.7 ps from the views, 116.7 ps at sign-off
                  PASS  readback hold ff       3.1 ps from the views, 3.3 ps at sign-off
                  views: 15 passed, 0 failed

Not run
-------

The whole-die DRC draws of either part, and the equivalence proofs of the low-power RTL against
release 1.1's on release 1.1.1's RTL.
