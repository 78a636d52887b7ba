Timing sign-off of the first clean route
========================================

We ran the sign-off timing groups (slack, electrical, clocks) on the layout of run 03b, with
parasitics extracted by the sign-off command.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   FAIL  slack        33 of 36 items passed
     fail hold/shift/SS: -0.035632 ns (at least 0), rst_n to u_core_reset_sync.sync_stage[0]$_DFF_P_/D;
          2 of 41152 endpoints miss, by 0.05344 ns in all
     fail hold/shift/TT: -0.030587 ns ...
     fail hold/shift/FF: -0.028991 ns ...

Every functional item met setup and hold at SS, TT and FF. The only misses are hold in shift
mode, on the two reset pins into the first stage of their reset synchronizers. In functional mode
the constraints take the hold check off those paths, and the flow repairs hold in that mode alone,
so the shift-mode hold of the reset inputs was never repaired.

The fix is a hold repair with the shift constraints after the functional repair (or a hold buffer
on each reset input). It is not made yet. The clocks check had not reported when this record was
written, and the whole sign-off run (logic, layout, decks) has not been run on this layout.
