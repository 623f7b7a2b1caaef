r35: release 1.5, the merged RTL closed at 0.758 ns
===================================================

Release 1.5 starts from the RTL of release 1.4 (release 1.3's with the
output-stall change merged) and closes one layout at the 1.32 GHz grade's
0.758 ns, to be signed off at both grades. Before any RTL change we read
the worst setup endpoints at SS by class (``make worst-paths``) on three
designs: release 1.3's routed layout timed at 0.758 ns, and the new
layout before and after each repair.

Release 1.3's layout at 0.758 ns
--------------------------------

Timed on its own extraction, the layout that was closed at 0.842 ns misses
in three classes only. The lane arithmetic (square sums, the first root,
the scale divider and the quantizer) and the front end's filter sums are
full-cycle logic paths of LVT cells. The crossing misses are four enables
of the AXI shadow station's clock gate.

.. list-table::
   :header-rows: 1

   * - class
     - failing endpoints
     - worst (ps)
     - TNS (ps)
   * - lane arithmetic
     - 380
     - -60.8
     - -11,952
   * - other (front end and horizontal filter)
     - 62
     - -53.3
     - -1,502
   * - ``clk`` and ``s_axi_aclk`` crossing
     - 4
     - -25.8
     - -41
   * - port, clock-gate enable, scan, SRAM input, bus hop, SRAM read
     - 0
     - +2.0 or more
     - 0

None of the misses is a bus hop, an SRAM read or a port, so no pipeline
stage is needed, and both latency bounds and every cycle count of the
interface can stay. The cause is cell speed on logic paths, and the fix at
that cause is sizing and SLVT cells on the failing paths, within the 32 %
share (release 1.3 used 4.1 %).

The new layout
--------------

The flow is that of release 1.3 with the constraints at 0.758 ns
(``CLK_PERIOD``). Nothing else changed: the same floorplan, stations,
spare clusters, tree plan and hold margins.

.. list-table:: Worst endpoint by class at SS (ps), and failing endpoints
   :header-rows: 1

   * - class
     - global placement, before repair
     - after the placement's repair
     - after the tree and its repair
   * - lane arithmetic
     - -99.2 (234)
     - +7.1
     - +8.4
   * - other
     - -49.5 (3)
     - +18.2
     - +25.3
   * - port
     - +68.1
     - +75.1
     - -1.8 (1, ``desc_ready`` to a clock-gate enable)
   * - crossing
     - +76.8
     - +103.6
     - +14.6
   * - scan
     - unbuffered ``scan_en`` (16,692)
     - +91.4
     - +13.4
   * - clock-gate enable
     - +192.2
     - +165.1
     - +89.4
   * - bus hop
     - +84.5
     - +86.9
     - +113.4
   * - SRAM input
     - +335.3
     - +289.5
     - +160.1
   * - SRAM read data
     - +447.6
     - +447.3
     - +527.7

Before placement, ``scan_en`` has no buffer tree yet, which the design
repair gives it. The placement's setup repair (LVT only, ideal clocks)
brought every class to positive slack at 54.6 % utilization. After the
tree, the first repair with LVT cells left -29.8 ps and 233 endpoints (lane
arithmetic); the second, with SLVT cells freed, met setup with 7,338
threshold swaps, at 16.3 % SLVT. The flow's own report after the tree gave
+8.0 ps setup and +9.1 ps hold; the one miss of the table above (-1.8 ps)
is a session that reads the port budgets again against its own mean
arrival. The clock insertion is 278.0 ps at SS and 187.8 ps at FF (273.0
and 188.2 in release 1.3).

Routing
-------

Global routing left no edge over its capacity (49 gcell edges over the
adjusted capacity, all with free tracks), and repair there swapped 5,013
cells back to LVT. Detailed routing ended with 0 violations and 583,798 um
of wire. On extracted wires the router's repair added 451 hold buffers
for the 5 ps margin (-3.5 ps on ``warp_grid_out[1]`` before it).

.. list-table:: Flow's final report
   :header-rows: 1

   * - figure
     - release 1.3 (r29, 0.842 ns)
     - r35 (0.758 ns)
   * - setup at SS
     - +30.0 ps at 0.842 ns
     - +17.7 ps at 0.758 ns
   * - hold at FF
     - +9.4 ps
     - +10.4 ps
   * - SLVT share
     - 4.1 %
     - 10.9 % (5,672 of 51,944 cells)
   * - hold buffers (``make hold-classes``)
     - 959
     - 1,101: other functional 661, ``warp_grid_in`` 150, crossing 99,
       scan shift 86, other inputs 105
   * - LEF abstract
     - 
     - byte-identical to release 1.4's

The hold buffers rise by 142 over release 1.3's 959, 134 of them on other
functional paths: the SLVT cells and upsized drivers that setup repair put
on the lane and front-end paths also shorten the short paths through the
same cells. Synthesis, placement, tree, routing and views took 10 minutes
at 8 threads. The sign-off of both grades on this layout is r36.
