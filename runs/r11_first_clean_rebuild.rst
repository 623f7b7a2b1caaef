r11: first clean rebuild, stopped by a moved station
====================================================

``make signoff`` ran from a fresh clone of commit ``34ebc93`` with an empty
build folder, 8 threads. The layout came out byte for byte as r10's, and
the whole flow, views and own checks took 11 minutes. Two things failed:

- The sign-off command refused ``--release`` together with ``--record``::

     SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

  The record and the release are now two runs on the same build.
- The bus report failed one station::

     FAIL counter_events: stations 4/4, stages 5, worst +344.2 ps; u_count_st2 11.9 um from its place

  ``u_count_st2`` has three cells. Legalization after the final global
  placement moved its data register 16 um east out of a crowded top row,
  and the clock tree then moved its clock gate next to that register.

The fix (r12) places every station cell on a free legal site in its band
as soon as the final global placement stands, and keeps it fixed from there
on. A first attempt that held the bands as placement regions instead made
legalization keep every other cell out of the 36 bands, moved cells by
30 um on average, and missed setup by 250 ps after placement; it was
dropped.

The own checks, the view check and the rest of the flow passed in this run.
