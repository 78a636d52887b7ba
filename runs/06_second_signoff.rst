Second whole sign-off
=====================

The second whole sign-off ran on commit ``44a4107``, the frozen RTL with the fixes of the first
run (record 05). It passed 24 checks, among them structure, crossings and clocks, which had
failed before, and failed four:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
     fail port_buffers: 1 ports meet logic with no buffer or pad between: m_axis_tready
   FAIL  slack        34 of 36 items passed
     fail hold/func/FF: -6.3e-05 ns (at least 0), scan_in[2] to gen_lane[1].u_lane.u_predictor.row_current[11][0]$_DFFE_PP_/SI; 1 of 41150 endpoints miss
   FAIL  drc          3 of 5 items passed
     fail rule/M5.W.3: 3475 of 'M5 horizontal width may not be an even integer multiple of its minimum width' at (106.16, 54.84) ...; stock blocks have none
     fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' at (193.80, 55.76); stock blocks have none
   FAIL  ir           0 of 2 items passed
     fail drop/VDD: 16.697 % (at most 2), 105 mV at gen_lane[0].u_lane.u_histogram.u_hist_ram.u_sram (101.59, 121.944)
     fail drop/VSS: 15.792 % (at most 2), 99.5 mV at gen_lane[0].u_lane.u_histogram.u_hist_ram.u_sram (101.59, 121.176)

Diagnosis and fixes
-------------------

- Port buffer. Setup repair at the clock tree stage removed the buffer that detailed placement
  had put on ``m_axis_tready``. The port buffers are now marked don't-touch once they are placed,
  so later repair can size them but not remove them.
- Hold. The flow's hold repair after global routing left the scan input path 5 ps above zero by
  its own estimate, and the sign-off extraction read it 0.06 ps below. That repair now works to a
  margin of 10 ps at FF; the clock tree stage keeps 5 ps, so the hold buffers stay few.
- M5 width. Narrowing the M8 straps to 0.544 um (record 05) made every stack's M5 landing
  exactly 0.480 um wide, twenty times the minimum width, which the deck bars. The straps are now
  0.62 um: M7 takes 0.62 um (limit 0.64) and M5 six cuts' worth, 0.594 um.
- IR drop. The feed points stood on a checkerboard of 50 um with only two rows of bumps, both in
  the south half, so the north lane's SRAMs were fed from 45 um away over M9. Each supply now has
  its own 50 um bump grid over the whole die, the VSS grid offset by half a pitch.
- The V0 marker moved to another OR2x2 cell; it stays open.

Figures of this run: setup +245 ps at SS, hold -0.06 ps at FF, clock latency 211 ps, skew 13 ps,
clock slew 32.6 ps, 89,409 placed cells at 57.8%, 40.6 mW.
