r20 to r22: clock gates by region and an SLVT tree
==================================================

With the chains in tree order (r19), most hold buffers left were on
functional paths between registers under different clock gates (1,061 of
1,445). In release 1.0 a gate sat where placement put it, often beside its
enable logic, and its registers could lie 250 um apart (each lane entry has
1,152). The branches of two gates then parted near the root, and the 5 %
derates acted on most of the insertion.

``flow/clock_gates.tcl`` copies every gate once for each floorplan region
that holds some of its registers (91 copies for 206 gates), with the same
enable and test enable, and places each gate and copy at the centroid of
its registers; station gates stay in their bands. The tree builder then
clusters the gates with the registers around them. Its buffers became SLVT
(``BUFx24`` root, ``BUFx12f`` below, the SRAM strings and the
``s_axi_aclk`` delay too).

- r20: gate copies and SLVT tree, chains ordered as in r18.
- r21: the same with the chains stitched along the tree (r19).
- r22: SLVT clock gates as well, sink clusters of up to 32 registers within
  60 um, and three buffer sizes to choose from. The mean insertion moved by
  2 ps (284.6 ps at SS), and four SRAMs lost their early branch (leads down
  to -3.1 ps at FF). It was stopped before routing.

An SLVT tree without gate copies, tried at the clock-tree stage alone, gave
281.7 ps at SS and 188.3 ps at FF, and 1,312 hold buffers there against
810 with the copies (r21).

.. list-table::
   :header-rows: 1

   * - routed layout
     - r15
     - r19
     - r20
     - r21
   * - mean register arrival, SS / FF (ps)
     - 340.8 / 211.3
     - 340.6 / 211.2
     - 286.9 / 196.4
     - 287.0 / 196.4
   * - other functional hold buffers
     - 1,380
     - 1,061
     - 625
     - 405
   * - ``warp_grid_in``
     - 177
     - 161
     - 143
     - 136
   * - other input ports
     - 91
     - 91
     - 92
     - 73
   * - ``clk`` and ``s_axi_aclk`` crossing
     - 76
     - 79
     - 86
     - 86
   * - SRAM inputs and read data
     - 42
     - 4
     - 80
     - 75
   * - scan shift
     - 356
     - 49
     - 1,558
     - 58
   * - hold buffers in all
     - 2,122
     - 1,445
     - 2,584
     - 833
   * - lockup latches
     - 672
     - 0
     - 4
     - 0
   * - setup / hold slack, flow (ps)
     - +22.3 / +9.5
     - +14.9 / +10.2
     - not read
     - +16.8 / +5.5

r21 was kept and went to the whole sign-off (r23). Two classes grew with
the SLVT tree, and their paths were not traced one by one. The SRAM strings
are SLVT too, and their leads spread more between the corners (42.7 to
75.1 ps at FF, 75.5 to 119.5 ps at SS), so an SRAM that leads by more at SS
likely leaves its readers less hold there. The ``s_axi_aclk`` tree is
balanced to ``clk`` at FF and comes out 11.7 ps later at SS, which likely
accounts for the crossing class growing from 79 to 86.
