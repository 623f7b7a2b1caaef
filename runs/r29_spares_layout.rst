r29: release 1.3, spare clusters and the plan's hold margins
============================================================

The first layouts of release 1.3 took the RTL of release 1.2 (the locked
copy), the spare-cell stage and the hold margins of the plan (10 ps at the
clock tree, 5 ps after routing). The outline was first computed again from
50 % utilization of the new netlist and came out 0.43 um narrower (core
500.742 um), so the run was stopped at global placement and the frozen
core became a setting (``CORE_FROZEN``).

Spare placement
---------------

Each try placed the clusters on the placed design, and the floorplan check
measured the largest distance from a standard cell to a full cluster:

.. list-table::
   :header-rows: 1

   * - cluster place
     - station clearance
     - largest distance (um)
     - largest move (um)
   * - grid point, moved off keep-outs
     - 3 um, 539 of 1,387 station cells (a glob missed the slice stations)
     - 40.0; 5 clusters too near a station
     - 10.7
   * - middle of the grid cell's spread along both diagonals
     - 3 um, all station cells
     - 46.4
     - 28.0
   * - the grid cell's most central cell
     - 3 um
     - 45.6
     - 28.2
   * - the same
     - 1 um
     - 45.8, at the east port buffers
     - 10.0
   * - the same, with the signal pins counted
     - 1 um
     - 36.9
     - 10.0

A 3 um clearance from every station cell covers whole slice channels at
the stations near 158, 203, 315 and 363 um, and pushed clusters up to
28 um away. The east port buffers come after the spare stage, so the pins
stand in for them. After the review the cluster grew from 12 to 16
spares. The final layout then had one cluster at the core's south-east
corner, on a pin's point, and a cell 40.2 um from any cluster. A cluster
now goes only to a placed cell's place: 39.6 um on the final layout.

Layouts
-------

The flow's own final report (its extraction) and ``make hold-classes``:

.. list-table::
   :header-rows: 1

   * - layout
     - setup (ps)
     - hold (ps)
     - hold buffers
   * - 12-spare clusters, first placement
     - +11.9
     - +10.5
     - not counted
   * - 12-spare clusters, central cells
     - +30.1
     - +9.9
     - 1,155
   * - 16-spare clusters
     - +9.3
     - +10.2
     - not counted
   * - 16-spare clusters, placed cells only (kept)
     - +23.2
     - +9.4
     - 959

The setup figure of the flow's report swings by 20 ps between layouts that
differ only in a few clusters, and the hold buffers by 200. The last
layout is the one kept. Its whole sign-off (``make signoff THREADS=8`` on
the working build at commit ``1f7dfcc``, 33 minutes) passed every check
but ``rebuilt``, because the committed Liberty models were still those of
release 1.1. The LEF abstract came out byte-identical to release 1.1's::

   FAIL  rebuilt      1 of 3 items passed, 0 s
         fail views/dde_ss.lib: 1 entries differ from build/flow/views/dde_ss.lib: (its groups)
         fail views/dde_ff.lib: 1 entries differ from build/flow/views/dde_ff.lib: (its groups)
   PASS  slack        42 of 42 items passed, 465 s
   PASS  drc          3 of 3 items passed, 1496 s
   SIGNOFF FAIL dde (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, antenna, levels

Setup was +30.0 ps at SS and hold +9.4 ps at FF, against +30.3 and +3.4 in
release 1.2. Every own check passed, the floorplan check with its spare
items on the final layout. The models were then committed (``0becc60``).

Clock network power
-------------------

``make clock-power`` splits the sign-off's clock-network figure by class,
at TT with the workload's activity. It reads the flow's parasitics, which
put it 0.5 % over the sign-off's own figure on this layout and 0.6 % on
release 1.1's. The release 1.1 column is the same script on the layout of
r28, and no layout of release 1.0 was at hand:

.. list-table::
   :header-rows: 1

   * - class (mW)
     - release 1.1 (r28)
     - release 1.3 (r29)
   * - tree buffers, all SLVT
     - 2.06 (963)
     - 2.47 (1,038)
   * - SRAM clock strings
     - 0.49 (49)
     - 0.42 (46)
   * - ``s_axi_aclk`` delay buffers
     - 0.06 (15)
     - 0.06 (14)
   * - clock gates and region copies
     - 0.21 (206 and 91)
     - 0.21 (206 and 102)
   * - leaf nets, switching
     - 1.12
     - 1.23
   * - trunk nets, switching
     - 1.41
     - 1.49
   * - sum (sign-off's figure)
     - 5.35 (5.32)
     - 5.88 (5.85)

The gate copies cost little: 0.07 mW of their own, and all gate outputs
together switch 0.04 mW, because each gate stands beside the buffer it
drives. With every SLVT clock buffer of release 1.1 swapped for its LVT
twin on the same layout and activity, its clock network fell from 5.32 to
4.65 mW, so the SLVT flavour accounts for about 0.68 mW, more than the
whole rise from release 1.0. That swap was a measurement only; an LVT tree
would have been built differently. Release 1.3 adds 75 tree buffers and
the leaf load of 132 more clock sinks (the 108 spare flops and the 24
registers of the frame-sent change), about 0.5 mW. The register and SRAM
clock pins' own internal power (3.1 and 54.3 mW) lies outside the
sign-off's clock-network figure, in sequential and SRAM power.
