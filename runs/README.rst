Runs
====

One row for each run that decided something. Setup is at the slow corner
(ASAP7 SS) and hold at the fast one (FF), with 5 % derates and 25 ps setup
and 8 ps hold uncertainty. From r09 on the layout figures are the flow's own
final report, with its extraction, and the sign-off runs give their own. Before the clock tree the clocks are ideal, so
hold is not judged there. Overflow and DRC counts need a routed design.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - r01
     - synthesis, 16 and 8 lanes
     - -64.6 (16 lanes)
     - 
     - 
     - 
     - 
     - 42,453 cells, 7,644.5 um2
     - :doc:`r01_trial_synthesis`
   * - r02
     - detailed placement
     - -43.1
     - -1,302
     - 
     - 
     - 
     - core 500.2 x 99.4 um, 54 %
     - :doc:`r02_first_placement`
   * - r03
     - detailed placement with setup repair
     - +21.6
     - 0
     - 
     - 
     - 
     - core 500.2 x 99.4 um, 54 %
     - :doc:`r02_first_placement`
   * - r04
     - detailed placement, RTL of ``bd9fd98``
     - +26.1
     - 0
     - 
     - 
     - 
     - core 501.2 x 99.4 um, 54 %
     - :doc:`r04_rtl_fixes`
   * - r05
     - routed, GDS
     - +29.6
     - 0
     - +7.5
     - 0
     - 0 (sign-off router check)
     - 52,580 cells, 55 %
     - :doc:`r05_first_route`
   * - r06
     - whole sign-off on r05
     - +29.6
     - 0
     - +7.5
     - 0
     - 0 (stock markers only)
     - die 505.5 x 103.7 um
     - :doc:`r06_first_signoff`
   * - r07
     - whole sign-off on r05, recorded: SIGNOFF PASS
     - +29.6
     - 
     - 
     - 
     - 
     - 
     - :doc:`r06_first_signoff`
   * - r08
     - trial: one-site row halo at the SRAMs, routed
     - +14.1
     - 0
     - +5.6
     - 0
     - 0 (flow's report too)
     - SLVT 14.5 %
     - :doc:`r08_rail_halo_trial`
   * - r09
     - routed, GDS: row halo, stations moved to plan, lockup latches,
       delay cells for hold
     - +18.4
     - 0
     - +8.6
     - 0
     - 0 (flow's report too)
     - 52,860 cells, 2,450 hold buffers
     - :doc:`r09_closure_layout`
   * - r10
     - routed, GDS: no hold repair at global route
     - +20.0
     - 0
     - +10.4
     - 0
     - 0
     - 52,255 cells, 1,845 hold buffers
     - :doc:`r10_hold_at_global_route`
   * - r11
     - clean rebuild with ``make signoff``: stopped
     - +20.0
     - 0
     - +10.4
     - 0
     - 0
     - bus report failed one station (11.9 um)
     - :doc:`r11_first_clean_rebuild`
   * - r12
     - routed, GDS: stations on fixed legal sites
     - +12.3
     - 0
     - +10.1
     - 0
     - 0
     - 52,661 cells, 2,122 hold buffers
     - :doc:`r12_fixed_stations`
   * - r13
     - clean rebuild, whole sign-off of r12: 27 passed, 2 failed
     - +22.3
     - 0
     - +9.5
     - 0
     - 0 (stock markers only)
     - die 505.5 x 103.7 um
     - :doc:`r13_clean_signoff`
   * - r14
     - clean rebuild, whole sign-off recorded: SIGNOFF PASS
     - +22.3
     - 0
     - +9.5
     - 0
     - 0 (stock markers only)
     - die 505.5 x 103.7 um, 52,801 cells
     - :doc:`r14_recorded_signoff`
   * - r15
     - clean rebuild, release run: SIGNOFF PASS, nothing open
     - +22.3
     - 0
     - +9.5
     - 0
     - 0 (stock markers only)
     - die 505.5 x 103.7 um, 52,801 cells
     - :doc:`r15_release`
   * - r16
     - clock tree designed by hand, to repair at the clock-tree stage; dropped
     - -5.6
     - -6.8
     - +8.9
     - 
     - 
     - 51,698 cells at the clock-tree stage
     - :doc:`r16_designed_tree`
   * - r17
     - builder's tree, chains ordered by tree within their bands; routed
     - +32.0
     - 0
     - +9.7
     - 0
     - 0
     - 
     - :doc:`r17_scan_order`
   * - r18
     - as r17, sibling leaves by clock arrival; routed
     - not read
     - not read
     - not read
     - 0
     - 0
     - 
     - :doc:`r17_scan_order`
   * - r19
     - builder's tree, chains stitched along the tree; routed
     - +14.9
     - 0
     - +10.2
     - 0
     - 0
     - 
     - :doc:`r17_scan_order`
   * - r20
     - gate copies by region, SLVT tree, chains as in r18; routed
     - not read
     - not read
     - not read
     - 0
     - 0
     - 
     - :doc:`r20_region_gates`
   * - r21
     - gate copies by region, SLVT tree, chains along the tree; routed
     - +16.8
     - 0
     - +5.5
     - 0
     - 0
     - 
     - :doc:`r20_region_gates`
   * - r22
     - as r21 with SLVT gates and larger sink clusters; stopped at the
       clock-tree stage
     - not read
     - not read
     - not read
     - 
     - 
     - 
     - :doc:`r20_region_gates`
   * - r23
     - clean rebuild, whole sign-off: failed on structure and two hold
       paths at FF
     - +22.3
     - 0
     - -3.9
     - 0
     - 0 (stock markers only)
     - die 505.5 x 103.7 um, 48,987 cells
     - :doc:`r23_first_signoff_11`
   * - r24
     - release 1.1, clean rebuild, whole sign-off recorded: SIGNOFF PASS
     - +30.4
     - 0
     - +3.4
     - 0
     - 0 (stock markers only)
     - die 505.5 x 103.7 um, 49,160 cells
     - :doc:`r24_recorded_signoff`
   * - r25
     - release 1.1, clean rebuild, release run: SIGNOFF PASS, nothing open
     - +30.4
     - 0
     - +3.4
     - 0
     - 0 (stock markers only)
     - die 505.5 x 103.7 um, 49,160 cells
     - :doc:`r25_release`
   * - r26
     - release 1.2 ECO on the 1.1 database, two sign-off runs without the
       testbench patch: layout checks pass on the second
     - +30.3
     - 0
     - +3.4
     - 0
     - 0 (stock markers only)
     - 116 cells added, 6 removed, 0 moved
     - :doc:`r26_first_eco`
   * - r27
     - clean rebuild of 1.1 (SIGNOFF PASS), then the ECO: first pass
       synthesized the frozen RTL; after the fix all but record pass
     - +30.3
     - 0
     - +3.4
     - 0
     - 0 (stock markers only)
     - 116 cells added, 6 removed, 0 moved
     - :doc:`r27_eco_clean_base`
   * - r28
     - release 1.2, recorded clean rebuild: SIGNOFF PASS at both levels,
       every own check passing
     - +30.3
     - 0
     - +3.4
     - 0
     - 0 (stock markers only)
     - 116 cells added, 6 removed, 0 moved; 49,270 cells
     - :doc:`r28_recorded_signoff`

   * - r29
     - whole sign-off of the 1.3 layout (working build); failed only on
       ``rebuilt`` before the new models were committed
     - +30.0
     - 0
     - +9.4
     - 0
     - 0 (stock markers only)
     - 864 spare cells; 50,119 cells
     - :doc:`r29_spares_layout`

   * - r30
     - release 1.3, recorded clean rebuild of ``6834f80``: SIGNOFF PASS,
       every own check passing; the layout of r29
     - +30.0
     - 0
     - +9.4
     - 0
     - 0 (stock markers only)
     - 864 spare cells; 50,119 cells
     - :doc:`r30_recorded_signoff`

   * - r31
     - release 1.3, release run on a clean rebuild of ``63e1491``: SIGNOFF
       PASS at the release bars, nothing open; the DEF of r30
     - +30.0
     - 0
     - +9.4
     - 0
     - 0 (stock markers only)
     - 864 spare cells; 50,119 cells
     - :doc:`r31_release`

   * - r32
     - release 1.4, metal-only ECO from spare cells on the routed database
       of 1.3: one touched pin under the hold margin (-1.8 ps) took a spare
       delay cell; taken flops keep their spare names; the proof compares
       with the patched synthesis at the release's settings
     - +30.0
     - 0
     - +9.4
     - 0
     - 0
     - 36 spares taken, no cell added; 95 nets rerouted
     - :doc:`r32_spare_eco`

   * - r33
     - releases 1.3 and 1.4, recorded sign-off of both levels: SIGNOFF PASS
       and every own check on each; ``runs/signoff.csv`` renewed
     - +30.0
     - 0
     - +9.4
     - 0
     - 0 (stock markers only)
     - 50,119 cells on both; masks M2 to M7, V1 to V6
     - :doc:`r33_recorded_signoff`

   * - r34
     - releases 1.3 and 1.4, release runs of both levels on a clean rebuild
       of ``670c66c`` (the ECO level on ``bd1b57b``, records only after
       it): SIGNOFF PASS at the release bars on each, nothing open; the
       DEFs of r33
     - +30.0
     - 0
     - +9.4
     - 0
     - 0 (stock markers only)
     - 50,119 cells on both; no cell added, removed, moved or resized
     - :doc:`r34_release`

   * - r35
     - release 1.5, the merged RTL closed at 0.758 ns: worst paths by
       class on release 1.3's layout at 0.758 ns and after each repair;
       routed
     - +17.7 at 0.758 ns
     - 0
     - +10.4
     - 0
     - 0
     - 51,944 cells, 10.9 % SLVT, 1,101 hold buffers
     - :doc:`r35_fast_grade_layout`

   * - r36
     - release 1.5, recorded sign-off of both grades on ``27d062e``:
       SIGNOFF PASS on ``dde`` (0.842 ns) and ``dde_fast`` (0.758 ns),
       every own check at both; ``runs/signoff.csv`` renewed
     - +77.9 at 0.842 ns, +22.6 at 0.758 ns
     - 0
     - +10.0
     - 0
     - 0 (stock markers only)
     - 52,246 placed cells, 10.9 % SLVT; IR 1.17 % at 0.758 ns
     - :doc:`r36_recorded_signoff`

   * - r37
     - release 1.5, release run of both grades on a fresh clone of
       ``929386d``: SIGNOFF PASS at the release bars on ``dde`` (31
       checks) and ``dde_fast`` (30), nothing open, every own check; the
       DEF of r36
     - +77.9 at 0.842 ns, +22.6 at 0.758 ns
     - 0
     - +10.0
     - 0
     - 0 (stock markers only)
     - 52,246 placed cells, 10.9 % SLVT
     - :doc:`r37_release`
