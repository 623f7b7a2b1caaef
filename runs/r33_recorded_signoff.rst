r33: recorded sign-off of releases 1.3 and 1.4
==============================================

Both levels were signed off with ``--record`` on the working build of the
main checkout, whose RTL, patches, layout scripts and configurations are
those of commit ``bd1b57b`` (release 1.3 by ``make signoff``, the ECO level
by ``make eco-signoff`` beside it, both at ``THREADS=8``), and
``runs/signoff.csv`` was committed from them (``bd1b57b``). The base layout is the DEF of r30 and r31 (md5
``619c1660``), and the ECO's DEF is that of r32 (md5 ``19a4161b``).

::

  SIGNOFF PASS dde: 30 passed; not applicable: frozen, antenna, levels, record
  SIGNOFF PASS dde_eco: 30 passed; not applicable: antenna, levels, faults, record
  PASS  frozen       11 of 11 items passed
  figures: ... cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=95
  mask diff: PASS (base layers GATE, V0, M1, V7, M8, V8, M9: unchanged)

Every own check passed on both levels: the four-state reset check (RTL and
final netlist), scan shift through all 16 chains (16,659 flops, the four
taken spare flops among them), the SLVT share (4.1 %), the floorplan check
(on release 1.4 with the 36 taken spares), the bus report (ten buses, worst
stage +108.7 ps, the same on both levels), the view check (14 of 14), and on
the ECO level the proof of the patched synthesis against the patched RTL,
the ECO check's two bad netlists and the mask comparison. The release 1.3
rows of ``runs/signoff.csv`` came out unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - spares taken by region
     - 
     - west 24 (1 flop), slices 0 to 3 12 (3 flops), others 0
   * - cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
   * - nets rerouted
     - 
     - 95
   * - masks changed
     - 
     - M2 to M7, V1 to V6
   * - setup SS / FF (ps)
     - +30.0 / +166.6
     - +30.0 / +166.7
   * - hold FF / SS (ps)
     - +9.4 / +31.1
     - +9.4 / +31.1
   * - hold on touched register pins, FF (ps)
     - 
     - +10.5 at ``s_axi_rdata[2]`` (one spare delay cell), the others
       +18.6 or more
   * - IR drop VDD / VSS
     - 0.90 % / 1.08 %
     - 0.90 % / 1.08 %
   * - power at TT (mW)
     - 108.90 (clock 5.85)
     - 108.90 (clock 5.85)
   * - wire length (um)
     - 573,912
     - 575,593
   * - bench, 12 runs
     - 44 s
     - 51 s

Both bench figures were taken while three sign-offs shared the machine,
and the sign-off notes that over 40 s makes gate-level runs and mutants
slow; on a lighter load the patched bench took 34.8 s. The mutant draw is
that of release 1.3, with the same five survivors, so no mutant fell in
the new logic. The power of the change is below the figure's resolution:
the four flops and 32 gates add about 0.002 mW.

Not run here: a release check of either level, which r34 runs from a clean
checkout.
