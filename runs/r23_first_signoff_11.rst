r23: whole sign-off of the new tree, failed on structure and hold
=================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from a fresh clone of
commit ``01c5e26`` with an empty build folder. The layout and the views
rebuilt exactly (``rebuilt`` passed), and the sign-off failed two checks::

   FAIL  structure    6 of 7 items passed, 34 s
           fail listed: 1 [[allow]] names that match no finding: latch scan_lockup_*
   FAIL  slack        40 of 42 items passed, 374 s
           fail hold/func/FF: -0.00387 ns (at least 0), warp_grid_in[4] to
             u_feedthrough.warp_grid_out[4]$_DFF_P_/D; 1 of 34938 endpoints miss
           fail hold/shift/FF: -0.00387 ns (at least 0), ...; 2 of 34937 endpoints miss
   SIGNOFF FAIL dde (not signed off): 28 passed; failed: structure, slack;
     not applicable: frozen, antenna, levels, record

The structure failure is the configuration's: the chains stitched along the
tree need no lockup latch, and an allowance that matches nothing fails. It
was removed (commit ``f17531d``).

The hold misses are on warp-grid inputs, whose minimum input delay of 0
counts from a reference pin at the registers' mean clock arrival. The flow
read its constraints at the start of the route stage, before any
parasitics, and so chose its reference pin on timing without wires. The
sign-off chooses it on extracted timing, one corner at a time, and there
it stood about 10 ps earlier at FF (``u_lanes.quantize_inverted[98]/CLK``,
176.1 ps with the early derate). The flow's own final report, read the
same way, showed +5.5 ps. The route stage now extracts the routed wires and
reads the constraints again before its routed repair, and the final report
does the same after reading its SPEF (r24).

Everything else passed, the own checks too. The figures of this layout
against release 1.0 are in :doc:`r24_recorded_signoff`, whose layout
differs only by the routed repair.
