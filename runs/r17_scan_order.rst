r17 to r19: scan chains in tree order
=====================================

Release 1.0 kept the 16 chains in the bands in which they were stitched at
global placement and put each in the order of its leaves. A chain then
passed from leaf to leaf 2,297 times, and 672 of those joins got a lockup
latch because their shift hold slack was under the 10 ps repair margin.
These three runs kept the builder's LVT tree of release 1.0 and changed
only the chain order and the latch rule: a join gets a latch only where its
shift hold misses by more than 15 ps, and hold repair mends the rest.

- r17 kept each chain's flops and its two passes (east along the lower half
  of its band, west along the upper half) and sorted each pass by the clock
  net two levels above the leaf, then one level above, then the leaf.
- r18 also put sibling leaves from the latest clock arrival to the earliest.
- r19 stitched the chains again along a depth-first walk of each clock's
  tree, branches from the latest arrival to the earliest and the flops of a
  leaf from nearest to nearest, cut into 15 equal ``clk`` chains and the
  ``s_axi_aclk`` chain.

In r17 and r18 almost every scan hold buffer sat at a join between branches
of the tree. Of the 1,535 in r18, 1,365 joined leaves whose grandparents
differ, 117 leaves with a common grandparent and 3 siblings. A band of 500
by 6 um passes through hundreds of such branches, and sorting within a pass
cannot join them. The walk in r19 meets each branch once.

.. list-table::
   :header-rows: 1

   * - routed layout
     - r15
     - r17
     - r18
     - r19
   * - joins between leaves
     - 2,297
     - 3,504
     - 3,503
     - 938
   * - lockup latches
     - 672
     - 2
     - 3
     - 0
   * - scan shift hold buffers
     - 356
     - 1,428
     - 1,535
     - 49
   * - hold buffers in all
     - 2,122
     - 2,796
     - 2,876
     - 1,445
   * - setup / hold slack, flow (ps)
     - +22.3 / +9.5
     - +32.0 / +9.7
     - not read
     - +14.9 / +10.2

The figures for r15 are the sign-off's; the others are the flow's final
report and ``make hold-classes``. The walk was kept. The other classes
hardly moved in these runs (1,040 to 1,061 other functional paths, 160 to
163 on ``warp_grid_in``), since the tree was the same.
