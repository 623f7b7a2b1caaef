Design review
=============

The block plan was reviewed before any design work, against the
requirements alone, by working concrete cases through it. A second review
of the plan added three cases (R-1 to R-3). Every finding below changed the
plan or the specification, or states why it did not, and names the test or
run that covers it. Test names are bench runs (``+test=...`` of
``tb/dde_tb.sv``), unit tests under ``tests/unit/``, model tests in
``tests/test_model.py`` and sign-off checks. Runs are those of ``runs/``,
and r14 is the whole sign-off of the clean rebuild, repeated by the
release run r15.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Slots started only on a pixel, so the last 243 descriptors of a
       strip waited for the next strip, and the last frame never finished.
     - serious
     - ``W + FLUSH_EXTRA`` flush slots after every strip, held by an
       assertion; the geometry is copied at a frame start.
     - ``+test=idle``; flush assertion in ``rtl/dde.sv``
   * - DR-2
     - With every stage frozen between slots, a 10-cycle DMA pause
       stretched the bounds to 18 and 15 cycles.
     - serious
     - Only the pixel step, the gather issue and the final pass step with
       slots; the rest moves on valid bits.
     - latency assertions in every run; ``+test=gaps``; slice and gather
       unit tests
   * - DR-3
     - An 8-beat output FIFO seen late by the controller allowed one slot
       every 9 to 15 cycles.
     - serious
     - ``OUT_DEPTH`` derived from the round trip in the specification.
     - ``+test=workload`` figure ``pixel_rate_mps`` at least 133;
       ``+test=ready_toggle``
   * - DR-4
     - A synchronous reset behind shut clock gates left lane valid bits
       set.
     - serious
     - The core reset opens every clock gate.
     - ``+test=core_reset`` with the lanes full; four-state check after
       reset; gate-level runs from all ones
   * - DR-5
     - No rule placed the right-aligned last strip, so its tags were wrong
       or its descriptors doubled.
     - serious
     - ``s(k+1) = min(s(k) + W - 18, F - W)`` and the first emitted column
       ``e(k)``.
     - model layout test at 1280 x 720; ``+test=workload`` and
       ``+test=wide`` end on a right-aligned strip
   * - DR-6
     - At 8 lanes the even and odd read pattern gave 16 values a cycle to
       8 lanes, and the last read waited 13 cycles.
     - serious if 8 lanes
     - The read phase ``psi(s)`` follows ``LANES``.
     - slice and gather unit tests at 16 and 8 lanes
   * - DR-7
     - A core reset cut a descriptor between beats.
     - moderate
     - The interface states that the matcher, on the same reset, discards
       the partial descriptor.
     - ``+test=core_reset`` with a stalled beat
   * - DR-8
     - Ready and response signals stayed high into reset.
     - moderate
     - ``s_axi_aresetn`` acts in the cycle it is sampled; the core reset
       edge counts are given.
     - ``+test=core_reset``, ``+test=axi_reset``
   * - DR-9
     - A cell-built SRAM clock offset shrinks to 30 ps at the fast corner,
       below the SRAMs' 50 ps hold.
     - moderate
     - Size the offset at the fast corner.
     - sign-off hold at the fast corner on every SRAM input, r14 and r15
   * - DR-10
     - Two clock trees built apart needed about 200 ps of hold padding on
       the crossing registers.
     - moderate
     - Build the ``s_axi_aclk`` tree to the ``clk`` tree's insertion at
       the crossing registers.
     - sign-off hold at the fast corner on the crossing paths, r14 and r15
   * - DR-11
     - The 18-column apron is one column short on each side of a strip.
     - moderate
     - None, because the apron is the SoC's; the one-sided gradient is
       specified and the model computes strip by strip.
     - model seam test
   * - DR-12
     - The IR-drop limit is shared with the top's grid.
     - moderate
     - None; 3 % is this block's share.
     - sign-off ``ir`` check from the planned feed points, r14 and r15
   * - DR-13
     - A flat region has a zero norm.
     - minor
     - Such a descriptor is all zeros.
     - model flat test; the flat rectangle of the ``strips`` case
   * - DR-14
     - Slices at a 44 um pitch with halos did not fit their band.
     - minor
     - Slices back to back at a 45.5 um pitch, halos on pin edges only.
     - ``scripts/check_floorplan.py`` in CI and in r14 and r15
   * - DR-15
     - 96 warp-grid flops in one row did not fit the centre, and the clock
       pin sat in the window.
     - minor
     - Three or four rows under the window; the clock pin beside it.
     - ``scripts/check_floorplan.py``; the bus report's warp-grid station
       and slack on the routed layout, r14 and r15
   * - R-1
     - After a lost line the next first-line marker belonged to strip 3,
       which passed as strip 2 with tags 238 columns low.
     - serious
     - After a marker error or reset the engine resumes only at a frame
       start (first pixel, first line and first strip together), and the
       abandoned strip drains without emitting.
     - ``+test=markers``; model test of the abandoned strip
   * - R-2
     - The 2:1 crossing had 8 ps of hold margin for skew between the two
       clock pins.
     - moderate
     - A 20 ps pin-to-pin skew allowance is added to the uncertainty
       between the clocks, and the integration notes make it a limit of
       the top.
     - sign-off timing with ``constraints/func.sdc``, r14 and r15
   * - R-3
     - Strip origins were fixed for 256 columns although ``W`` is
       programmable.
     - serious
     - Strip origins, strip count and first emitted column follow the
       programmed ``W``.
     - model layout tests at several widths; ``+test=wide``
