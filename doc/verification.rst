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
     - ``tb/dde_tb.sv``, twelve runs; the two frame-sent runs go on with a
       second test named by ``+then=`` (see below)
     - every beat and tag of the workload, gaps and stalls, idle flush,
       strip width 128, each reset alone, marker errors, registers and
       collisions, ``desc_ready`` toggling; pixel rate
   * - RTL assertions
     - in every run
     - both latency bounds in clock cycles, the flush length, no access
       collision in a cell bank, no overflow of the lanes' storage or the
       output FIFO
   * - extra bench
     - ``[[extra_bench]]`` in ``signoff/dde.toml``: ``tb/dde_tb.sv`` with
       ``+test=scan_en``
     - ``scan_en`` raised on the RTL over the slots of four pixels: the
       SRAM chip enables are held off, descriptors near those columns must
       differ from the model and all others match, and an assertion bound
       into every SRAM macro (``tests/scan_en/``) holds its chip enable
       low while ``scan_en`` is high. It counts for coverage and mutants
       while working, not at a release
   * - status bench
     - ``[[extra_bench]]`` in ``signoff/dde.toml``:
       ``tests/output_stall/dde_status_tb.sv``, four runs
     - ``STATUS`` against output stalls, marker errors and core resets,
       in cases that the testbench leaves out (see below); counts for
       coverage and mutants like the extra bench above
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
run after that caught 26 of 30 and 18 of 20.

The chip enable of slice 2's cell bank left on while ``scan_en`` is high was
one of the survivors of that run, because the extra bench only asks that
some descriptor near its window differs. It is now caught by an assertion
in ``tests/scan_en/dde_chip_enable_check.sv``, which the extra bench
compiles. At every rising edge of a macro's clock, the macro's ``ce_in``
must be low while the top-level ``scan_en`` port is high. The file binds
the check into the three macro modules, so every SRAM instance has one.
We bind to the macros and not to the wrappers because the mutants check
simulates a flattened netlist, in which the wrappers are gone and the
macros are the only SRAM instances. The reference is the top port and not
the wrapper's input, so a ``scan_en`` cut on its way to one wrapper is seen
as well.

On copies of the RTL with the ``scan_en`` term removed from each wrapper in
turn, or with slice 2's cell bank given a low ``scan_en``, the
``+test=scan_en`` run fails on this assertion at that macro's first access
inside the window. With the term removed from all three wrappers and the
run let go on past its first error, all 17 macros fail it, so the window
reaches every SRAM instance. On the design it passes. In the mutants check with the
assertion, the mutant fails that run, and the draws give 27 of 30 and 18 of
20. At a release only the design's own testbench counts, and it still gives
26 of 30. The five that remain change no port in any functional test we can
write:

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

Frame-sent runs (from release 1.2)
----------------------------------

Release 1.2 ran the sign-off on a patched copy; from release 1.3 the
testbench is release 1.1's with ``eco/tb.patch`` applied and further runs
added, on the RTL that holds the change. The testbench patch was written from
:doc:`interface` by someone other than the author of the RTL patch. It
models ``STATUS.FRAME_SENT`` cycle by cycle and compares every ``STATUS``
read of every run with the model at the edge that took the read address.
The new runs hold a frame's last beat at the port while the next frame
enters, release it at either phase of ``s_axi_aclk``, and place reads,
clears and resets at the edges that :doc:`interface` names:

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``+test=frame_sent``
     - the read latency at both phases, no set before the last beat,
       ``DESCRIPTORS`` at the first edge that reads the bit set, a clear
       at, before and after the setting edge, byte strobes, the next frame
       entering with the geometry changed both ways, a frame end taken
       without a hold
   * - ``+test=frame_sent_cuts``
     - a marker error on the last pixel of a frame, a frame start in the
       last strip, each bit cleared alone, a core reset in mid-frame and
       while a last beat waits, an AXI reset in mid-frame with an access in
       the first cycle after it, a last beat taken inside an AXI reset
   * - ``+then=frame_sent_edges`` (after ``frame_sent``, from release 1.3)
     - a marker error right after a frame's last pixel in its last strip,
       in both forms; reads around the setting edge with the bit still set
       by an earlier frame; a clear with no later frame
   * - ``+then=frame_sent_resets`` (after ``frame_sent_cuts``, from
       release 1.3)
     - last beats at ten offsets around the end of an AXI reset, so that
       the setting edge falls on each side of it; a core reset at and just
       after the setting edge

On the RTL of release 1.1 every run that completes a frame fails. The
author of the testbench patch also wrote a version of the change of their
own and ran 17 variants of it, each with one behaviour off by a cycle or a
rule (set early or late, clear winning, either bit clearing the other,
strobes ignored, the AXI reset keeping the bit, the core reset clearing
it, a set at every strip end or at the first beat, the next frame's
geometry, ``DESCRIPTORS`` late, an event kept over an AXI reset). The
bench caught every one. The coverage of the patched RTL is 811 of 811
lines and 346 of 347 branches, and the mutants 26 of 30 and 18 of 20, the
same six survivors as in release 1.1 and none in the new logic. The
runs added in release 1.3 were written from :doc:`interface` by someone
other than the author of the RTL change. With them and the extra bench,
the bench check of commit 066fd5b's tree gave 26 of 30 and 18 of 20
(survivors: the descriptor station's data gate, occupancy bit 13, the
``scan_en`` term of slice 2's cell bank, a stored cell bit; in control,
the geometry valid bit's and a broadcast station's reset values). The
twelve runs took 41 to 44 s together in that check, on a loaded machine,
against the 40 s the sign-off asks for; in the recorded run r30 they took
36.3 s, and 47 s in a bench check beside a layout run.

A better test for the ``scan_en`` survivor was tried on release 1.3's
tree and not kept. Its window moved to strip row 21, so that its four
slots issue the gathers of emitted descriptors (row 11) whose cells were
all stored before ``scan_en`` rose. A bank whose reads went through would
leave the bytes of its orientation in the model's order, since the
normalization maps every value of a descriptor through one non-decreasing
function, so the test asked that no orientation keep that order. The run
stopped on the lanes' assertion that every cell value entering the lanes
is at most 297, in the design as with the mutant: a read with the chip
enable off returns unknown data (the macro model's X), and the assertion
belongs to the frozen RTL. Counting differing bytes by orientation in the
kept window did not separate the two either (orientation 2: 998 bytes in
the design, 1,075 with the mutant; the others 710 to 1,317), because the
window's lost magnitude-bank and luma accesses reach the cells of every
orientation. A test that isolates one cell bank would need a window of
single cycles placed on that bank's accesses alone; it is not written.

Release 1.2's ECO added two own checks, which stay in ``eco/`` for the
next change. ``eco check`` simulates the edited netlist
against the patched netlist of synthesis on 4,096 patterns after the
edit; on the first ECO's netlist, which fed a station with the wrong bit,
it failed, and ``make eco-check-cases`` fails it again on a netlist with
one inverter made a buffer. ``make eco-equivalence`` proves the patched
netlist of synthesis equal to the patched RTL, and the sign-off's own
``equiv`` proves the routed ECO netlist equal to that netlist.

Weaknesses of the frame-sent tests: exact timing is checked mostly on
last beats that the sink held and released in one cycle, and only one
frame end that the sink took at once is checked at its edge. Only strip
width 64 is run with data checks, at one seed, with fixed cut positions.
Reads pause from about 100 pixels before to 32 cycles after each marker
error. The variants show what the checks catch in a version of the change
written for the test, not how the real patch could fail.

Output-stall runs (release 1.4)
-------------------------------

The output-stall change came as an ECO in release 1.4 and is part of the
RTL from release 1.5. Its testbench patch, written from :doc:`interface`
alone, is now part of ``tb/dde_tb.sv``. It adds one test,
``output_stall``, chained after ``registers``, so the bench keeps its
twelve runs:

- a steady stream in a 64 x 20 frame, in which one last beat is held for
  one cycle. The interface's numbers then fix the withheld slot, and the
  test checks the setting edge exactly: a read at that edge returns the
  old value, a clear at that edge loses to the set, a read one edge later
  sees the bit, and a clear one edge later holds. The gap that the late
  slot leaves confirms the slot from the ports. A core reset moves the slot
  grid to the other ``s_axi_aclk`` phase, and the test runs there again,
- a long stall in mid-strip with pixels offered (no pixel taken, 16 beats
  in a row on release, a clear during the stall overridden), a stall in a
  frame's flush, and a stall with the engine idle (bit clear),
- clears of each bit leaving the others, an AXI reset at and before the
  setting edge, during a stall and when idle, and a core reset during a
  stall (the bit kept, and read in the first cycle after the reset ends).

The eleven other runs hold bit 2 at 0 wherever no beat has waited since
the last clear, so ``workload``, ``idle`` and ``registers`` check it
exactly. After a waiting beat the bit is free until a clear at least 200
cycles later. Eleven faults planted in the status bit in scratch copies
(never set, cleared by a write to bit 0 or bit 1, clear winning over set,
set one edge early or late, a hold of three cycles, an AXI reset that
keeps the bit or lets a set through, a core reset that clears it, the bit
always set) each made a run end in BENCH FAIL.

Status bench (release 1.5)
--------------------------

The testbench is locked, so the cases that it leaves out stand in a bench
of their own, ``tests/output_stall/dde_status_tb.sv``, written from
:doc:`interface` alone. It drives its own frames of one strip and reads
only the ports. Each run passes at both grades' periods.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``drain_stall``
     - a matcher stall with no pixel waiting leaves ``STATUS`` at 0; a bad
       pixel then starts the drain in a stall. A read at the edge that sets
       ``MARKER_ERROR`` sees nothing, four edges later it sees
       ``MARKER_ERROR`` alone, and deep in the stall both bits are set,
       each by its own event. The seed puts the bad pixel on either phase
       of ``s_axi_aclk``. The descriptors of the cut frame match its
       count and tags, and a whole frame after it sets only ``FRAME_SENT``
   * - ``same_edge``
     - ``OUTPUT_STALL`` and ``MARKER_ERROR`` set at one edge, on both
       phases: a read at that edge sees neither, later reads see both, and
       a write of 1 to one bit clears that bit alone
   * - ``clear_all``
     - a write of 1 to bits 0, 1 and 2 at the edge that sets each bit in
       turn, with the other two set before: only the bit being set
       survives, and a read at that edge returns the old value
   * - ``reset_sweep``
     - a core reset taking effect at ``E1`` - 1 to ``E1`` + 5, each with
       ``E3`` on both phases (14 rounds): lost at ``E1`` or ``E2`` or
       earlier, free at ``E3``, set after ``E3``, checked in reset and
       after it ends

The four runs take about 6 s together. A copy that inverts the expected
value of any one of its 175 checks fails, and so do copies of the RTL in
which clear wins over set on ``OUTPUT_STALL`` (``clear_all``) or the core
reset leaves the stall's hold registers set (``reset_sweep``). Two points
came out of writing it:

- The interface said that ``MARKER_ERROR`` is set at the first
  ``s_axi_aclk`` edge "at least two ``clk`` edges after the error". The
  RTL sets it at the first such edge at least three edges after the edge
  that takes the bad word, which is the same when that edge is even and
  one ``s_axi_aclk`` cycle later when it is odd. The interface now states
  the count from the take, and ``drain_stall`` checks it on both phases.
- ``OUTPUT_STALL`` and ``FRAME_SENT`` cannot be set at one edge from the
  ports: the last withheld slot sets its bit at least one edge before the
  frame's last beat can set ``FRAME_SENT`` (review row M-4). The
  ``same_edge`` run therefore pairs ``OUTPUT_STALL`` with ``MARKER_ERROR``.

Two rules of :doc:`interface` are read from the RTL and checked only in
part. For a matcher stall in a flush or a drain, ``drain_stall`` and the
locked bench's flush stall are cases of the rule with three or more
descriptors left, but no run holds a stall to the ``2 SLOT_CYCLES`` bound
or across the end of an emitted row. For a geometry write near a frame
start, the input unit test writes the registers before the frame start's
word, and no run writes at the edge that takes it. The read channel's
``arready`` while a response waits, and the two marker errors of an
unexpected frame start that fails its check, are checked by the register
and input unit tests.

Not run: the 8-lane build of the whole block (the slice, gather and lanes
unit tests run at both lane counts).

What the sign-off left estimated
--------------------------------

The sign-off's gate-level runs, equivalence and RTL checks pass on the
routed netlist. The RTL check rests 346 of 51,631 compare points (the
slices' vertical-filter partial sums) on 20,000 random cycles instead of a
proof. A scan flop swapped with another flop of its chain, with both sides
rewired consistently, still gives a valid chain, so the scan check cannot
see it.
