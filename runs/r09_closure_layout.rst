r09: closure changes to the layout
==================================

This run rebuilt the layout from synthesis with four changes aimed at what
r05 left open: the rail markers beside the SRAMs, the bus stations that the
placer moved at will, the 4,111 hold buffers, and the router's own report.

Rail markers. The rows now stop one site (0.054 um) short of every SRAM,
as the r08 trial did, and the route stage fails on any marker that the
router's own check (``drt::check_drc``) still finds. The router reported
none.

Bus stations. Two ways of holding them were tried:

- A placement region for each planned place, with the station's cells in
  its group, before global placement. The placer then placed every region
  on its own, the wire length rose from 364,000 to 619,000 um and the
  placed design missed setup by 138 ps on long repeater chains. Dropped.
- The stations moved after a first global placement and fixed for a
  second, incremental one. A rigid move kept each station's own spread, up
  to 380 um for ``u_bcast_st1``, so the cells are now moved into a band of
  4 um on either side of the planned x and keep only their heights. This
  is the flow's way now (``flow/bus_stations.tcl``).

With the band, the wire length after the second placement is 466,000 um,
every station lies within 6 um of its plan and spreads over at most 21 um,
and placed setup slack is +24.3 ps (r04: +26.1 ps).

Hold buffers. A script (``make hold-classes``) now counts them by the path
they pad. Two causes were found in r05:

- Shift paths where a chain passes from one clock leaf to another. All 685
  shift paths with less than the repair margin (10 ps) of hold slack were
  such joins, and none of the 14,311 joins within a leaf was. A lockup
  latch on the launching leaf, open while that clock is low, now takes the
  data at each join whose shift path has less than the margin. The tree
  stage placed 712 of them at 2,327 joins.
- Hold repair could use only ``BUFx2`` and ``BUFx4``, since the delay cells
  fall under the pattern that keeps the small cells out of synthesis. They
  are now freed for hold repair alone.

The first finish stage stopped because repair had resized a lockup latch
to ``DLLx2`` and the chain trace knew only ``DLLx1``. The trace now takes
any size or threshold voltage of the latch, and the stage was run again.

.. list-table::
   :header-rows: 1

   * - figure (flow's own reports)
     - r05
     - r09
   * - placed setup WNS (ps)
     - +26.1 (r04)
     - +24.3
   * - final setup WNS, slow corner (ps)
     - 
     - +18.4
   * - final hold WNS, fast corner (ps)
     - 
     - +8.6
   * - router markers
     - 4,124
     - 0
   * - hold buffers
     - 4,111
     - 2,450
   * - lockup latches
     - 0
     - 712
   * - SLVT share
     - 5.7 %
     - 1.3 %
   * - cells
     - 52,580
     - 52,860

The hold buffers on SRAM read data rose from 100 to 420. r10 follows that
up.
