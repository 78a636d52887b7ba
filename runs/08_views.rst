First hand-off views
====================

The views of the routed layout that run 07 signed off were written and read back with
``make views THREADS=4`` on commit ``e6f627a``, from ``build/9_route.odb`` and its DEF. The whole
target took 2 min 45 s, and the check compared the views with the report of run 07's sign-off,
whose DEF and GDS have the same SHA-256 as ours.

=====================  =======  ================================================
Session                Time     Writes
=====================  =======  ================================================
abstract               4.4 s    ``pershore_fpc.lef``
netlist                2.1 s    ``pershore_fpc.v``, ``pershore_fpc_physical.v``
sdc_func, sdc_shift    4.0 s,   ``pershore_fpc_func.sdc``, ``pershore_fpc_shift.sdc``
                       4.1 s
extract                109.5 s  ``pershore_fpc_ss.spef``, ``pershore_fpc_ff.spef``
model_ss, model_ff     13.0 s,  ``pershore_fpc_ss.lib``, ``pershore_fpc_ff.lib``
                       11.6 s
check_ports            4.8 s    the block's own port timing at SS
check_readback_ss, ff  3.1 s,   worst slacks of the views at SS and FF
                       3.3 s
check_views.py         4.5 s    the verdict
=====================  =======  ================================================

Extraction
----------

The router's own extraction, with the kit's rules file and the sign-off's cut resistances, gave
84.25 pF of wire capacitance where the sign-off's gives 76.52 pF. The views then read back a
setup slack of 252.5 ps at SS, and the check failed:

.. code-block:: text

   FAIL  readback setup ss      252.5 ps from the views, 261.7 ps at sign-off

None of the router's extraction options or older engines came closer than 256.0 ps (the tools
notes list them under Views). OpenROAD's extraction of the DEF now writes the SPEF. It is the
sign-off's SPEF line for line below the header, and the views read back within 0.2 ps. The
kit's rules file has one model, so the SS and FF files hold the same extraction.

=======================  ==================  ===================  ==========
Figure                   Router extraction   OpenROAD extraction  Sign-off
=======================  ==================  ===================  ==========
Wire capacitance         84.25 pF            76.52 pF             76.52 pF
Setup WNS, SS, func      +252.5 ps           +261.5 ps            +261.7 ps
Hold WNS, FF, func       not read            +6.4 ps              +6.4 ps
=======================  ==================  ===================  ==========

The routed summary of the route stage (``routed_summary.txt``, +252.5 ps) comes from the same
extraction as the first column, so the flow reads setup about 9 ps worse than sign-off does.

Timing model
------------

The models are written from ``constraints/func.sdc`` less its ``set_driving_cell`` line, one
corner a session. Against the block's own timing on the routed database with the same SDC and
SPEF, at zero input slew and without clock uncertainty, the setup and hold arcs agree to
0.01 ps. The clock-to-output arcs do not carry the SDC's derates, so the late ones read 5% low
and the early ones 5% high:

===================================  ==========  =============  ===============
Worst at SS                          Model       Model x 1.05   Block
===================================  ==========  =============  ===============
clock to ``m_axis_tdest[0]`` (clk)   457.32 ps   480.18 ps      480.32 ps
clock to ``reg_rdata[2]`` (reg_clk)  232.58 ps   244.21 ps      244.41 ps
setup of ``m_axis_tready`` (clk)     92.78 ps    not derated    92.78 ps
setup of ``reg_addr[9]`` (reg_clk)   59.29 ps    not derated    59.29 ps
===================================  ==========  =============  ===============

A top that derates the block's delay arcs by its own 5%, as it does any cell's, gets the block's
figures back. The top must not exempt the block from its derates, and must not derate its setup
and hold arcs again. The check applies the SDC's late derate to the clock-to-output arcs and
allows 2 ps, for the reason that the check script states.

The model turns the reset pins' bound of one core period without clock latency into a setup
arc counted from the clock port (-160 ps for ``rst_n`` at SS), so the check leaves ``rst_n`` and
``reg_rst_n`` out of the comparison. In the func models ``scan_en`` and ``test_mode`` have no
arcs, because case analysis holds them.

Abstract
--------

The LEF has the die of 209.358 x 132.57 um, the 387 signal pins on M4 to M7 at their edges, and
VDD and VSS as the twelve M9 straps each. M1 to M7 are closed over the die. On M8 only the 76
strap shapes of the block are obstructions, so the chip can route between them, and M9 has no
obstruction beside the supply pins.

Check
-----

.. code-block:: text

   PASS  lef pins               387 ports on their edges and layers
   PASS  lef supplies           VDD and VSS on M9
   PASS  lef obstructions       M1 to M7 closed, M8 over the block's own shapes
   PASS  lef size               LEF 209.358 x 132.57 um, DEF die 209.358 x 132.57 um
   PASS  physical netlist       the same ports with VDD and VSS
   PASS  liberty pins ss        387 pins in pershore_fpc_ss.lib
   PASS  liberty pins ff        387 pins in pershore_fpc_ff.lib
   PASS  model clock_to_output clk worst 480.18 ps (m_axis_tdest[0]) in the model, 480.32 ps ...
   PASS  model clock_to_output reg_clk worst 244.21 ps (reg_rdata[2]) in the model, 244.41 ps ...
   PASS  model setup clk        worst 92.78 ps (m_axis_tready) in the model, 92.78 ps ...
   PASS  model setup reg_clk    worst 59.29 ps (reg_addr[9]) in the model, 59.29 ps ...
   PASS  signoff def            the report judged this 9_route.def
   PASS  signoff gds            the report judged this pershore_fpc.gds
   PASS  readback setup ss      261.5 ps from the views, 261.7 ps at sign-off
   PASS  readback hold ff       6.4 ps from the views, 6.4 ps at sign-off
   views: 15 passed, 0 failed

``make views_check_broken`` moves ``m_axis_tdata[0]`` to the west edge in a copy of the LEF and
renames ``s_axis_tvalid`` in a copy of the SS model. It failed as it must:

.. code-block:: text

   FAIL  lef pins               m_axis_tdata[0] lies on M6 at the west, not on the east edge
   FAIL  liberty pins ss        s_axis_tvalid missing; s_axis_tvalid_in is not in the netlist
   FAIL  model setup clk        no arc for s_axis_tvalid
   views: 12 passed, 3 failed

With a report path that does not exist, the check failed on ``signoff report``.

Open and unchecked
------------------

- Shift mode is not read back. With ``test_mode`` at 1 the timer passes no clock edge through
  the clock gates, where the sign-off's timing does, and reads 577.8 ps against 592.9 ps. Func
  binds both sign-off slacks.
- The FF model, the hold arcs and the early clock-to-output arcs are not compared in the check.
  By hand the hold arcs agreed to 0.01 ps at SS.
- The abstract has not been placed and routed in a top, and the physical netlist has not been
  through LVS.
- ``pershore_fpc.gds`` is a relative link into the build folder, so a copy of the views needs
  ``cp -L``.
- OpenROAD's extraction warns of a loop in the wire of ``rst_n`` at its input buffer
  (``[WARNING RCX-0111] Net 222 rst_n has a loop at x=109.95um y=2.23um``), as it did at sign-off.
