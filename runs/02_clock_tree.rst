Clock tree and the SRAM clocks
==============================

The tree stage builds SLVT trees for ``clk`` and ``reg_clk`` with the clock wires estimated on
M5, hangs each SRAM clock pin on the leaf net of the nearest flop that shared its clock, and
repairs setup at SS and hold at FF with both corners loaded.

Hold margin
-----------

The first tree was repaired with a hold margin of 15 ps at FF. Hold repair then found 13,984
endpoints under the margin and inserted 16,304 buffers, and utilization rose from 55.2% to 60.0%.
Only about 1,500 of those endpoints missed hold at all. Most were flop-to-flop shifts (the lane
FIFOs, row buffers and code banks) a few picoseconds short of the margin.

.. code-block:: text

   [INFO RSZ-0046] Found 13984 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 16304 hold buffers.

We took the margin down to 5 ps, since the extracted FF hold is read at sign-off anyway.

===================  ==============  ==============
Hold margin at FF    15 ps (before)  5 ps (after)
===================  ==============  ==============
Endpoints repaired   13,984          3,402
Hold buffers         16,304          6,244
Utilization          60.0%           57.4%
===================  ==============  ==============

Figures from the tree stage (estimated wires, SS):

- Insertion delay 307.7 ps at ``gen_lane[0].u_lane.u_histogram.u_hist_ram.u_sram/rclk``
  (limit 350). The SRAM pins are the latest sinks, because they sit on the leaf net of a flop
  some way from its buffer.
- Port registers of ``clk`` within 16.5 ps of their mean.
- Recursion slack 315.4 ps (lane 0) and 242.6 ps (lane 1).

Unread inputs
-------------

Once the port delays name a reference pin on the built tree, the timer lists the unread inputs
(``reg_addr[1:0]``, ``reg_wdata[31:16]``, ``s_axis_tlast``) as unconstrained endpoints.
OpenROAD's own ``check_setup`` on the same DEF and constraints lists nothing, so the flow's
check now drops input ports that drive nothing from that list.
