r30: release 1.3, recorded clean rebuild
========================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from a fresh clone of
commit ``6834f80`` with an empty build folder, in 76 minutes on a machine
that also built testbenches beside it. The layout's inputs (RTL, constraints,
flow and settings) are those of r29's layout at ``1f7dfcc``; later commits
added bench runs, the extra bench and documents. The sign-off passed::

   SIGNOFF PASS dde: 29 passed; not applicable: lock, frozen, antenna, levels, record

``lock`` has nothing to compare in a clone outside the project's own
checkout, and ``record`` is not applicable in a run that records: the 14
figures are in ``runs/signoff.csv`` (commit ``639d2ee``). The rows named
``dde_eco`` in that file are release 1.2's ECO level, whose configuration
left main; no run reads them now. Every own check passed on the final
netlist and layout: the four-state reset check, scan shift through all 16
chains (16,659 scan flops), SLVT share (4.1 %), the floorplan check with its
spare items, the bus report and the view check (14 of 14). The sign-off's
lines and the own checks' summaries are in ``r30_signoff_excerpt.txt``.

The figures equal those of r29 to the last digit that r29 gave (setup,
hold, power, IR, clock arrivals, the hold buffers and the clock power by
class below), so the clean rebuild gives the layout that r29 signed off.
The routed DEF's md5 is ``619c1660``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r28)
     - release 1.3 (r30)
   * - spare cells
     - none
     - 54 clusters, 864 spares (108 scan flops), 162 ties; farthest cell
       39.6 um from a full cluster
   * - setup at SS, TT, FF (ps)
     - +30.3, +128.0, +168.2
     - +30.0, +121.6, +166.6
   * - hold at FF, TT, SS (ps)
     - +3.4, +13.9, +18.5
     - +9.4, +17.2, +31.1
   * - ``shift`` setup, hold (ps)
     - +556.3, +3.4
     - +528.6, +9.4
   * - hold buffers (``make hold-classes``)
     - 983
     - 959: other functional 527, ``warp_grid_in`` 152, crossing 73,
       scan shift 80, other inputs 127
   * - ``clk`` insertion at SS and FF (ps)
     - 275.7, 191.4
     - 273.0, 188.2
   * - skew, at port registers (ps)
     - 37.2, 19.5
     - 28.0, 10.0
   * - cells at synthesis, placed
     - 42,720, 49,270
     - 42,720, 50,119
   * - wire (um), vias
     - 572,129, 536,480
     - 573,912, 547,094
   * - IR drop, VDD and VSS
     - 1.60 %, 1.49 %
     - 0.90 %, 1.08 %
   * - power at TT (mW): total, clock, sequential, combinational
     - 108.23, 5.33, 3.79, 0.99
     - 108.90, 5.85, 3.96, 0.96
   * - clock network by class (``make clock-power``, mW)
     - 
     - SLVT tree buffers 2.47 (1,038), SRAM clock strings 0.42, gates and
       copies 0.21 (206 and 102), ``s_axi_aclk`` delay 0.06, leaf nets
       1.23, trunk nets 1.49; sum 5.88 against the sign-off's 5.85
   * - bench runs, coverage, mutants
     - 12 runs; 811 of 811 lines, 346 of 347 branches; 26 of 30, 18 of 20
     - 12 runs in 36.3 s; lines 100 %, branches 99.7 %; 26 of 30 and 18
       of 20 (86.7 % and 90 % by the design's own bench alone)

The clock network's 0.52 mW over release 1.2 comes from 75 more tree
buffers and the 132 new clock sinks (108 spare flops and the 24 registers
of the frame-sent change), as r29 explains. The worst IR point is beside
the leaf buffer ``clkbuf_leaf_38_clk`` (VDD 6.27 mV, VSS 7.59 mV); the
cause of the fall from release 1.2 was not measured apart.

The release bars (``--release``) ran next, in r31 (:doc:`r31_release`).
