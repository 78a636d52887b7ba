Release 1.0
===========

Release 1.0 takes the layout that run 11 signed off. Run 11 built it with ``make signoff`` from
a clean checkout of commit ``28ac6b4``, and ``make views THREADS=8`` then wrote the hand-off views
from the same build folder in 1 min 43 s. The commits after ``28ac6b4`` change only documents,
run records and the tools notes, so the tagged commit rebuilds the same layout.

Views
-----

The read-back check passed all 15 items on the views of run 11's layout:

.. code-block:: text

   PASS  lef pins               387 ports on their edges and layers
   PASS  lef size               LEF 209.358 x 132.57 um, DEF die 209.358 x 132.57 um
   PASS  model clock_to_output clk worst 482.14 ps (m_axis_tdata[104]) in the model, 482.36 ps (m_axis_tdata[104]) in the block; 148 ports within 0.36 ps
   PASS  model setup clk        worst 93.26 ps (m_axis_tready) in the model, 93.26 ps (m_axis_tready) in the block; 147 ports within 0.00 ps
   PASS  signoff def            the report judged this 10_eco.def
   PASS  readback setup ss      261.8 ps from the views, 262.0 ps at sign-off
   PASS  readback hold ff       6.2 ps from the views, 6.2 ps at sign-off
   views: 15 passed, 0 failed

Release bars
------------

``signoff run signoff/pershore_fpc.toml --release -j 8`` ran on a clean checkout of commit
``fae1995`` with the locked limits beside it, on the build folder of run 11, and took 36 minutes.
It compared the limits with the lock and the figures with ``runs/signoff.csv``, and passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  ir           2 of 2 items passed, 2141 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pershore_fpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of run 11 (setup +262.0 ps at SS, hold +6.2 ps at FF, 40.75 mW).

Not run
-------

The views have not been read into a top, the physical netlist has not been through LVS at a
top, and shift mode is not read back from the timing models (see "First hand-off views").
