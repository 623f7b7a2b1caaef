r15: release run, clean rebuild: SIGNOFF PASS at the release bars
=================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` ran from a fresh clone of
commit ``beace82`` (flow, constraints and RTL as in ``2585f3e``), with an
empty build folder, standing beside the locked limits. It rebuilt synthesis
to the GDS and the hand-off views, ran the sign-off command at the release
bars, then the own checks, and took 41 minutes. The routed DEF is byte for
byte that of r12, r13 and r14.

The sign-off passed 31 checks, with nothing open::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  slack        42 of 42 items passed, 547 s
   PASS  routing      6 of 6 items passed, 1499 s
   PASS  ir           2 of 2 items passed, 1641 s
   PASS  drc          3 of 3 items passed, 1704 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       4 of 4 items passed, 156 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dde: 31 passed; not applicable: frozen, antenna, levels

``frozen`` does not apply (no ECO), ``antenna`` does not (the kit has no
antenna rules) and ``levels`` does not (no hardened block inside).
``record`` found every main figure within its tolerance of
``runs/signoff.csv`` (r14). The whole summary with its notes and the own
checks' result lines is in ``r15_release_excerpt.txt``, and the bus report
in ``r15_bus_report.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack, ``func`` (ps)
     - +22.3
     - +118.3
     - +166.7
   * - hold slack, ``func`` (ps)
     - +19.8
     - +18.2
     - +9.5
   * - setup slack, ``shift`` (ps)
     - +523.5
     - +619.0
     - +671.4
   * - hold slack, ``shift`` (ps)
     - +19.8
     - +18.2
     - +9.5

- Static IR drop 0.96 % (6.7 mV) on the worse rail, limit 3 %; an
  estimate, since the SRAM power is the stated figure.
- Power on the workload at TT: 107.9 mW, of which the SRAMs' 98.2 mW
  (41 mW stated and 57.2 mW from their Liberty views, as corrected in
  release 1.1; see :doc:`../doc/integration`).
- Clock skew 60.9 ps, skew at port registers 19.1 ps, clock slew 45.1 ps,
  insertion delay 334.8 ps (``clk``) and 344.3 ps (``s_axi_aclk``) at SS.
- 52,801 placed cells, 748,567 um of wire on M2 to M7, 594,219 vias,
  0 router violations, no DRC marker beyond the 58,670 stock ones, which
  the deck's 113 sampled windows of 561 hold.
- Coverage: lines 100 %, branches 342 of 343. Mutants: 26 of 30 and 18 of
  20; the six survivors are those of ``doc/verification.rst``.
- Own checks: four-state reset check on the RTL and the final netlist,
  scan shift through all 16 chains (16,527 flops), SLVT share 9.1 %,
  floorplan check, bus report (ten buses, stations within 1.9 um, worst
  stage +111.3 ps in ``push_report``) and view check (14 of 14) all pass.

The DRC deck runs on a sample of 113 of the die's 561 windows of 10 um.
Three more draws of the same size on the same GDS
(``signoff run signoff/dde.toml --only drc --seed N`` with N = 2, 3 and 4)
also passed, with 58,658, 61,043 and 59,611 markers in rules that stock
blocks break too. The draws may overlap, so together they still do not
cover every window.

Hold buffers of the released layout by class (``make hold-classes`` on the
routed database of r15), against r05 and r10:

.. list-table::
   :header-rows: 1

   * - class
     - r05
     - r10
     - r15
   * - scan shift
     - 1,393
     - 328
     - 356, and 672 lockup latches
   * - SRAM read data
     - 100
     - 71
     - 39
   * - SRAM inputs
     - 9
     - 17
     - 3
   * - clk and s_axi_aclk crossing
     - 144
     - 67
     - 76
   * - input ports
     - 679
     - 281
     - 268 (``warp_grid_in`` 177, ``s_axi_wdata`` 46, ``pix_data`` 32,
       others 13)
   * - other functional
     - 1,786
     - 1,081
     - 1,380
   * - total
     - 4,111
     - 1,845
     - 2,122

The causes and fixes of each class are in ``r10_hold_at_global_route.rst``.
From r10 to r12, whose change was the fixed bus stations, the
register-to-register paths between gated clock branches took about 300
more; that class follows from the derates on the unshared clock paths and
was left as it is.

Limits of what this run shows: paths through the SRAMs are estimates from
typical-only views; the equivalence of the final netlist rests on random
simulation for 345 of 51,739 compare points; the DRC deck ran on a sample
of windows, as the command does at this size (four draws passed).
