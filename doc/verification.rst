Verification
============

The reference for every test is :doc:`specification` with the Python model
``model/dde_model.py``, which is bit exact to it and computes strip by strip
as the engine does. The model's cases drive the top-level testbench, and
its functions give the expected values of the unit tests.

What runs
---------

.. list-table::
   :header-rows: 1

   * - level
     - where
     - what it shows
   * - model tests
     - ``tests/test_model.py``
     - strip layout at 1280 x 720 and other widths, seam difference, flat
       regions, marker rules, byte layout, cases regenerate exactly
   * - unit tests
     - ``tests/unit/``, run by ``make unit-test``
     - front end and filters, slices (every slice at every arrival phase,
       random slot gaps), gather, lanes (244 descriptors, entries filled to
       their bound), register block, output FIFO, input unit, cell
       wrappers; slice, gather and lanes at 16 and 8 lanes
   * - testbench
     - ``tb/dde_tb.sv``, ten runs
     - every beat and tag of the workload, gaps and stalls, idle flush,
       strip width 128, each reset alone, marker errors, registers and
       collisions, ``desc_ready`` toggling; pixel rate
   * - RTL assertions
     - in every run
     - both latency bounds in clock cycles, the flush length, no access
       collision in a cell bank, no overflow of the lanes' storage or the
       output FIFO
   * - sign-off
     - ``make bench-signoff``
     - the testbench in the sign-off's simulator, coverage of lines and
       branches, mutants

Latency bounds
--------------

.. list-table::
   :header-rows: 1

   * - bound
     - limit
     - 16 lanes
     - 8 lanes
   * - filter output to cell-bank write
     - 16
     - 9 to 10
     - 9 to 12
   * - cell-bank read to lane input
     - 6
     - 5
     - 5

The slice test measures its share of each at the ports, and the top's
assertions check the whole path in every bench run.

Mutants
-------

The sign-off draws 30 mutants over all modules and 20 in control logic, and
the bars are 26 of 30 and 14 of 20. The first draws left eight survivors.
Two got better tests: an abort mark that arrives while the previous strip
still flushes (the markers case now repeats strip 0), and the exact cycle
of ``bvalid`` and of a read right after a write (the registers run). The
run after that caught 26 of 30 and 18 of 20. The six that remain change no
port in any functional test we can write:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no test reaches it
   * - ``dde_station`` data gate always enabled (descriptor station)
     - the station's data register then loads every cycle, and the FIFO
       takes it only with its valid bit
   * - ``dde_output`` occupancy bit 13 never cleared
     - at 16 lanes the beats of a descriptor arrive on consecutive cycles,
       so the FIFO is never empty with its read pointer inside a group
   * - SRAM chip enable not gated by ``scan_en``
     - a scan-mode feature; raising ``scan_en`` in the testbench would shift
       the chains of the netlist
   * - bit 8 of a stored cell value stuck at 0
     - no image gives a cell value of 256: the gradients of columns x and
       x + 2 share a pixel, which bounds a cell at 221 (the specification
       derives it), and a search over random images found at most 144
   * - reset value of the input unit's geometry valid bit
     - that bit only enables the geometry station's data register, whose
       extra capture is overwritten at every frame start before it is read
   * - reset value of a broadcast station's valid bit
     - one false write into the east slices just after reset is shifted out
       by at least 13 writes of the first strip before any emitted gather
       reads that column

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - target
     - what it shows
   * - four-state reset
     - ``make xcheck``, with ``NETLIST=`` for a netlist
     - from an unknown start, no control output is unknown from the edge
       at which the interface says the reset has acted, in reset and after
   * - scan shift
     - ``make scan-shift``
     - every chain traced in the netlist and 256 bits shifted through each
   * - SLVT share
     - ``make slvt-share``
     - SLVT cells at most 32 % of the standard cells
   * - floorplan and scan targets
     - ``make check-floorplan``
     - utilization, shape, macro places and orientation, halos, pin sides
       and warp-grid order, scan chains, routing layers
   * - bus report
     - ``make bus-report``
     - each planned bus's stations, each within 10 um of its planned place,
       and the worst slack of every stage
   * - hand-off views
     - ``make check-views``
     - the LEF's pins against the routed DEF, the Liberty models' port arcs
       against flat timing at SS and FF, within 2 % or 2 ps

Each was seen to fail on its bad inputs in ``tests/cases/``, and
``make checks-cases``, ``make check-floorplan-cases``,
``make bus-report-cases`` and ``make check-views-cases`` repeat that. On the
routed layout, in r14 and r15, all of them pass.

Planted faults
--------------

The sign-off plants four faults of this design's own in a copy of the
project, and each must fail a check that passes without it:

.. list-table::
   :header-rows: 1

   * - fault
     - caught by
   * - one more register stage on the cell-return path
       (``tests/faults/cell_return_extra_stage.patch``)
     - the bench, through the assertion on the path's planned 5 cycles.
       One stage makes 6 cycles, still inside the bound, so the bound's
       own assertion needs two.
   * - a second register in the warp-grid feedthrough
       (``tests/faults/warp_grid_extra_stage.patch``)
     - the bench's compare of ``warp_grid_out``, one cycle after
       ``warp_grid_in``
   * - the filter broadcast lengthened to 16 and 17 cycles
       (``tests/faults/filter_to_bank_delay.patch``)
     - the bench, through the 16-cycle bound's assertion. The descriptors
       stay correct, so that assertion is the only guard.
   * - the descriptor station moved 50 um east in the routed DEF
     - the bus report

What the sign-off left estimated
--------------------------------

The sign-off's gate-level runs, equivalence and RTL checks pass on the
routed netlist. The RTL check rests 346 of 51,631 compare points (the
slices' vertical-filter partial sums) on 20,000 random cycles instead of a
proof. A scan flop swapped with another flop of its chain, with both sides
rewired consistently, still gives a valid chain, so the scan check cannot
see it.
