r13: clean rebuild and whole sign-off of the r12 layout
=======================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone of commit
``579bc74`` with an empty build folder and 8 threads. It rebuilt synthesis
to the GDS and the hand-off views, ran the whole sign-off and the own
checks, and took 60 minutes (11 for the layout). The routed DEF is byte for
byte the one of r12.

The sign-off passed 27 checks and failed two::

   FAIL  rebuilt      1 of 3 items passed, 1 s
           fail views/dde_ss.lib: 1 entries differ from build/flow/views/dde_ss.lib: (its groups)
           fail views/dde_ff.lib: 1 entries differ from build/flow/views/dde_ff.lib: (its groups)
   FAIL  faults       3 of 4 items passed, 276 s
           fail moved_bus_station: the command exited with 0 and did not print 'um from its place'
   SIGNOFF FAIL dde (not signed off): 27 passed; failed: rebuilt, faults; not applicable: lock, frozen, antenna, levels, record

- The committed Liberty models were still those of r10, because the views
  were not rebuilt after the stations were fixed in r12. They are now.
- The moved-station case rewrote only ``PLACED`` cells, and the station
  cells are now ``FIXED`` in the DEF, so the planted fault moved nothing.
  The case now moves either.
- ``lock`` had nothing to compare because the clone stood where the locked
  limits are not reachable. The next run stands beside them.

Everything else passed. The figures, which the next run repeats on the same
layout:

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

- Worst setup path at SS: ``u_lanes.second_root.pairs[13]`` to
  ``u_lanes.second_root.remainder[11]``, in the lanes' square root.
- Worst hold path at FF: ``u_front.product_column[7]`` to
  ``u_front.grad_column[7]``.
- Static IR drop: VDD 0.77 %, VSS 0.96 % (6.7 mV), limit 3 %.
- Power on the workload run at TT: 107.9 mW, of which the SRAMs' stated
  98.2 mW. (Corrected in release 1.1: the stated SRAM power is 41 mW, and
  the sign-off adds 57.2 mW from the SRAMs' Liberty views to it; see
  :doc:`../doc/integration`.)
- Clock skew 60.9 ps, skew at port registers 19.1 ps, clock slew 45.1 ps.
- Routing: 748,567 um of wire, 0 router violations, 0 opens or shorts,
  nothing above M7. DRC: no marker beyond the stock ones.
- Coverage: lines 100 %, branches 342 of 343. Mutants: 26 of 30 and 18 of
  20 in control logic.

The own checks passed on the final netlist and layout: the four-state reset
check, scan shift through all 16 chains (16,527 flops, 256 bits each), the
SLVT share (9.1 % of 52,801 cells), the floorplan check, the bus report
(the same report as ``r15_bus_report.txt``, every station within 1.9 um of its place) and the
view check (LEF pins and shapes, and 1,788 model arcs at each corner, all
within 0.6 ps of flat timing).
