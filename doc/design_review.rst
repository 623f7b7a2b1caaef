Design review
=============

The block plan was reviewed before any design work, against the
requirements alone, by working concrete cases through it. A second review
of the plan added three cases (R-1 to R-3). The clock plan of release 1.1
was reviewed twice in the same way: first as a tree designed by hand (C-1
to C-5), then as built, with gate copies by region under the tree
builder's tree and chains stitched along it (C-6 to C-10). The change of
release 1.2, ``STATUS.FRAME_SENT``, was reviewed before its patch was
written, against the requirements, the plan and the change alone (E-1 to
E-16). The spare-cell plan of release 1.3 was reviewed before its flow
stage was written, against the requirements, the specification and the
plan alone (S-1 to S-15). Rows M-1 onward review the output-stall change
of release 1.4 from the requirements, the plan and the change's
specification alone, and give the fix that each took. Rows F-1 onward
review the 1.32 GHz speed grade of release 1.5 from the requirements, the
plan, the grade's limits and its specification (the section "Speed grades"
of :doc:`specification`) alone, before any RTL change was decided. Every finding
below changed the
plan or the specification, or states why it did not, and names the test or
run that covers it. Test names are bench runs (``+test=...`` of
``tb/dde_tb.sv``), unit tests under ``tests/unit/``, model tests in
``tests/test_model.py`` and sign-off checks. Runs are those of ``runs/``,
and r14 is the whole sign-off of the clean rebuild, repeated by the
release run r15. For release 1.1, r24 is the recorded whole sign-off and
r25 the release run.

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
   * - C-1
     - Five cells in series with long trunk wires gave 283 to 364 ps of
       insertion at SS, not the planned 200 ps.
     - moderate
     - Confirmed by r16 (351 ps). The hand-built tree was dropped for the
       tree builder's with SLVT buffers and gate copies by region
       (287 ps). The 250 ps aim is missed and its limit stated in the
       specification.
     - r16, r21; ``clock_latency`` figure of r24 and r25
   * - C-2
     - Nothing balanced a gate copy with 20 leaves against one with 2, so
       branches under one tap differed by 81 ps at SS.
     - serious
     - Confirmed by r16 (registers spread over 235 ps). The tree builder
       balances gated branches against the rest to a 30 ps skew target.
     - sign-off ``clocks`` check (port registers against the mean) and
       ``clock_skew`` figure, r24 and r25
   * - C-3
     - On the root or a trunk net of the hand-built tree, the far SRAMs
       could not lead by 60 ps at FF and stay under 110 ps at SS.
     - moderate
     - Confirmed by r16 (28.5 to 86.5 ps at FF). The SRAMs hang on early
       nets of the builder's tree, as in release 1.0.
     - SRAM offsets in ``4_cts_timing.rpt``; hold at FF on every SRAM
       input, r24
   * - C-4
     - The ``s_axi_aclk`` tree matched at SS came 13 ps early at FF, and
       the crossing missed hold by 18 ps.
     - moderate
     - The tree is matched at FF, where hold binds. The crossing's
       remaining hold need is repaired (86 buffers in r21).
     - hold at FF on the crossing paths, r24; ``make hold-classes``
   * - C-5
     - Registers of a gate that were too few for a copy of their own
       joined a copy 180 um away.
     - minor
     - Every region's share of a gate gets its own copy, however small.
     - ``flow/clock_gates.tcl`` log (91 copies), r21
   * - C-6
     - With the tree's corner ratio, a lead of 80 ps at FF is 117 ps at
       SS, so the SRAM window is 60 to 75 ps at FF at best. As built, 13
       of 17 SRAMs lead by less than 60 ps at FF (42.7 ps at least).
     - serious
     - The window stays an aim. Where no net reaches it, the nearest
       offset is taken and hold repair pads the SRAM inputs (one buffer
       in r21). The specification gives the built range and says that
       the upper bound protects setup into the SRAM.
     - hold at FF and SS on every SRAM input, r24
   * - C-7
     - The two trees share no path, so the derates cost 19.6 ps at FF on
       the crossing, beyond the 20 ps pin skew and 8 ps uncertainty.
     - moderate
     - The specification states the budget, and the crossing keeps its
       hold buffers.
     - hold at FF and SS on the crossing paths, r24
   * - C-8
     - A gate copy at its registers' centroid moves away from its enable
       and gets its clock earlier, so the clock-gating check at
       ``u_output.port_gate.gate_slice6`` was -13.3 ps during repair.
     - moderate
     - The clock-gating check is timed and repaired like any path; the
       specification says so.
     - sign-off ``slack`` (gating items), r24
   * - C-9
     - The integration notes still gave the insertion of release 1.0, 61
       ps off at SS for a top that balances to them.
     - moderate
     - The figures are taken again from the rebuilt timing views.
     - ``views/dde_ss.lib`` and ``views/dde_ff.lib``, ``rebuilt`` check
   * - C-10
     - The plan kept SLVT for repair only, but the tree's buffers are
       SLVT.
     - minor
     - The specification and the flow settings state the exception. The
       SLVT share is 2.2 % against 32 %.
     - ``make slvt-share`` in r24
   * - E-1
     - An AXI reset acts at the bit, and the event reaches it six or seven
       ``clk`` edges after the take. A last beat taken at ``clk`` edge 115,
       inside a reset sampled low up to edge 120 and high at 122, set the
       bit at 122, while the interface said a beat taken in the reset sets
       nothing.
     - serious
     - The interface states the rule at the setting edge: the bit is set
       there unless that edge samples ``s_axi_aresetn`` low.
     - ``+test=frame_sent_cuts`` (a last beat taken inside an AXI reset,
       nothing set); ``+test=frame_sent_cuts +then=frame_sent_resets``
       (last beats at eight offsets from 10 cycles before to 1 after the
       edge that samples ``s_axi_aresetn`` high again, and two with the
       reset at one edge only, at and just before the setting edge; a core
       reset at and one edge after the setting edge), passing in the bench
       check of the tree of commit 066fd5b
   * - E-2
     - A marker error right after a frame's last pixel (a frame start that
       fails its check, or an error on the next frame's second pixel) had
       no stated outcome for the frame still in its flush.
     - moderate
     - The specification states that an abort mark acts only between
       strips or while a strip takes pixels, so the finished frame's flush
       runs in full and its last descriptor sets the bit; a row in the
       interface.
     - ``+test=frame_sent +then=frame_sent_edges``: frames of three
       strips, each followed by a marker error while its last strip
       flushes, once as a frame start that fails its check two cycles
       after the last pixel and once as an error on the next frame's
       second pixel; the bit set by the last descriptor and the error
       counted. Also ``+test=markers``
   * - E-3
     - "Once ``FRAME_SENT`` reads set, ``DESCRIPTORS`` counts the last
       descriptor" is false after a core reset, which clears the counter
       and keeps the bit.
     - moderate
     - The interface qualifies the sentence.
     - ``+test=frame_sent`` (the counter at the first edge that reads the
       bit set), ``+test=frame_sent_cuts`` (the bit kept over a core
       reset), ``+test=core_reset`` (the counter cleared)
   * - E-4
     - With ``HEIGHT`` 18, outside its range, no descriptor is emitted and
       the bit never sets, which the documents did not say.
     - moderate
     - ``FRAME_SENT`` is free outside the register ranges (specification
       and interface).
     - no test, since the outcome is free
   * - E-5
     - The cycle counts held only under one reading of the plan: the take
       registered in the east, a hold register in the west on the core
       reset, and the event taken as the station's valid bit with its data
       bit. Without the valid bit, a station's stale data bit would set the
       bit again after a clear.
     - minor
     - The specification lists the registers from the take to the bit,
       edge by edge.
     - ``+test=frame_sent`` (setting edge at both phases, and every later
       read of the bit against the model after each clear)
   * - E-6
     - "A read at the setting edge returns it clear" is wrong when the bit
       was already set by an earlier frame.
     - minor
     - The interface says the value from before the set.
     - ``+test=frame_sent`` (a clear one edge before the set);
       ``+test=frame_sent +then=frame_sent_edges`` (reads before, at and
       after the setting edges of two frames with the bit still set by an
       earlier frame, and a clear with no later frame, read for 10,000
       cycles)
   * - E-7
     - ``FRAMES`` was said to step ten rows before the last descriptor
       (about one strip row and the lanes' latency, 641 cycles at
       ``W`` = 64), and the next frame's slots were said to run while the
       last descriptors are in the lanes, which the flush assertion rules
       out.
     - minor
     - Both sentences corrected.
     - flush assertion in every run; ``+test=frame_sent``
   * - E-8
     - The wire counts at the centre's west edge (261) and the widths of the
       beat-sent rows ignored the new bits.
     - minor
     - 262 wires, and the shared station's 2 + 1 bits, in the bus plan.
     - bus report, r26 and r27
   * - E-9
     - Next frame entering while the previous frame's last descriptors are
       still in the engine, with the geometry changed between them: found
       sound, because the frame-end bit rides with its tag.
     - none
     - 
     - ``+test=frame_sent`` (last beats held at the port while the next
       frame enters, 64 x 20 and 144 x 24 both ways)
   * - E-10
     - Marker error in the last strip, early or on its last pixel, and on
       its first pixel: sound, because the frame-end gather comes after the
       strip's last pixel.
     - none
     - 
     - ``+test=frame_sent_cuts``; model test
       ``test_broken_last_strip_sends_no_frame_end``
   * - E-11
     - Frame start where none is expected, in the middle of a frame and in
       its last strip: sound, the cut frame sends no frame end and the new
       one does.
     - none
     - 
     - ``+test=frame_sent_cuts``
   * - E-12
     - Core reset alone in mid-frame, and while a frame's last beat waits:
       sound; a reset within the six edges after the take is free.
     - none
     - 
     - ``+test=frame_sent_cuts``
   * - E-13
     - AXI reset alone in mid-frame, with an access in the first cycle
       after it: sound, the core finishes on its own copy.
     - none
     - 
     - ``+test=frame_sent_cuts``
   * - E-14
     - A read and a write of 1 in the setting cycle, with byte strobes: set
       wins, and each bit clears alone.
     - none
     - 
     - ``+test=frame_sent``
   * - E-15
     - The event's way from the output FIFO in the east to the registers in
       the west against the 842 ps stage: the longest hop of the counter
       events is 107.5 um, about 300 ps with the flops, on the planned
       stations.
     - none
     - 
     - bus report (counter events +512.5 ps, r26); sign-off slack
   * - E-16
     - Back-to-back frames: two frame ends are at least 28 descriptors
       apart, so the two-cycle hold never merges two events.
     - none
     - 
     - ``+test=frame_sent`` (nine frames in one stream)
   * - S-1
     - A new valid bit in a lane, made from a spare flop with a hold mux on
       the lanes' gate enable. ``SDFHx1`` has no reset pin and the plan put
       no reset term into its data input, so after a core reset the lane
       left reset with a stale valid bit (DR-4 again), and the bit was
       unknown after power-up.
     - serious
     - A register that its unit resets takes the unit's synchronized core
       reset in its data input, and the hold mux selects on the whole gate
       enable, reset included. The cluster has two NAND2 and two NOR2 for
       such terms, counted in the remap.
     - the ECO's proof against the patched RTL and the four-state reset
       check on its netlist, as :doc:`eco` lists them; not run, since no
       change takes a spare yet
   * - S-2
     - The remap allowed two or three cluster gates for a wide gate, but an
       OA332 takes seven and an AO33 six, and the count left out the hold
       mux of every enabled register. Slices 0 to 3 then needed 72.7 gates
       against the 72 planned.
     - moderate
     - The 1.2 change is remapped by kind, with reset terms, hold muxes and
       output inverters (164 gates, 96 inverters, 13 XOR, 24 flops), and the
       cluster grew to eight gates and four inverters. Every region holds the
       remapped change once and the raw change twice. The remap is by hand;
       a synthesis limited to the cluster's kinds was not run.
     - floorplan check (clusters by region with their exact cells); the
       remap table in the specification
   * - S-3
     - The 1.2 counts by region showed no east cell and one west flop,
       although the output unit and the registers' unit own more registers
       of that change. A bit added to every FIFO entry needs 16 flops.
     - moderate
     - The counts are those of the cells' places in the 1.2 layout, and the
       specification says so. Most FIFO registers stand in the slices 4 to
       7 region, whose 18 clusters hold 36 flops.
     - the count from the 1.2 layout (r28); floorplan check counts by region
   * - S-4
     - A change may edit M2 to M7 only, but signal routing may use M1. A tie
       wire joined on M1 two sites away could not be freed without cutting
       M1.
     - moderate
     - Signal routing starts at M2, and the floorplan check requires that
       setting, so no net has an M1 wire beyond the pin shapes.
     - floorplan check (routing layers M2 to M7)
   * - S-5
     - The station keep-outs covered whole channels, so clusters moved 11 to
       15 um off their grid points and a cell in slice 5's channel lay
       38.1 um from a cluster, against the 35 um stated.
     - minor
     - Clusters go to the place of their grid cell's most central cell and
       keep 1 um from station cells. The bound is 40 um, checked on the
       final places.
     - floorplan check (distance) on the placed and final layouts; case
       ``floorplan_spare_cluster_moved.sed``
   * - S-6
     - A 3 um keep-out from a station's planned place left a cluster room
       only inside two stations' 4 um bands, and the plan did not say
       whether clusters or stations take their sites first.
     - minor
     - Stations are fixed first. Clusters keep 1 um from every station
       cell, and the legalizer never moves a station cell, so a spare in a
       band only shares it as other logic does.
     - floorplan check (station clearance); bus report on the final layout
   * - S-7
     - A spare flop taken into a counter-events station sits outside the
       station's hierarchy, so the bus report would neither place nor time
       it.
     - minor
     - The change renames such a flop into the station's hierarchy.
     - bus report on the ECO's layout; not run, since no change takes a
       spare yet
   * - S-8
     - Only the spare flops' cell type was to be checked, the spare cells
       were not fixed, and a CI flow that ends before the clusters exist
       would check nothing.
     - moderate
     - Spares are fixed once legal. The floorplan check holds every claim of
       the plan on the placed layout in CI and on the final layout in
       ``make signoff``, and fails on four bad inputs.
     - floorplan check; cases ``floorplan_spare_*.sed``
   * - S-9
     - Figures recomputed: 54 clusters, 864 spare cells and 108 flops,
       1.75 % of 49,270 placed cells, 2.1 % with the ties; column pitches
       of 22.9, 30.3, 22.2, 30.3 and 24.9 um.
     - sound
     -
     - floorplan check (cluster count and cells)
   * - S-10
     - Tie cells: 33 inputs on two ties, 17 and 16. Tied inputs hold every
       spare output constant, and the timer takes tied pins as constants,
       not as unconstrained endpoints.
     - sound
     -
     - floorplan check (tie loads); sign-off fanout and unconstrained
       endpoints
   * - S-11
     - Scan with a spare taken: clock, scan enable and chain keep their
       wires, so the chain's order, length and inversions stay. The flop
       captures its tied 0 before the change and its function after it.
     - sound
     -
     - scan shift through every chain
   * - S-12
     - Wrong clock gate or clock: every spare flop is ungated, a gated
       register becomes a hold mux, and ``s_axi_aclk`` spares stand only in
       the west. A spare on the wrong clock of the pair passes timing as a
       crossing, so only a functional check finds it.
     - sound
     -
     - the ECO's proof and bench on its netlist
   * - S-13
     - Hold through a used spare: new paths are padded with the clusters'
       delay cells, and untouched paths keep 5 ps after routing. Every path
       with a changed net is timed again by the ECO's sign-off.
     - sound
     -
     - sign-off hold at FF and SS on the ECO's extracted parasitics
   * - S-14
     - Lanes and stations: the centre's clusters reach every lane cell, and
       clusters stand within a few um of the counter-events stations on
       ``clk``, against a stage slack of over 300 ps.
     - sound
     -
     - sign-off slack and bus report on the ECO
   * - S-15
     - Utilization and outline: 118 um2 of spare and tie cells is 0.24 % of
       the core, so the frozen outline stays.
     - sound
     -
     - floorplan check (utilization); the die-area goal
   * - M-1
     - Register row and edge count. ``STATUS`` bit 2 is RW1C, resets to 0
       and belongs to the AXI domain. A slot withheld in the cycle that
       ends at ``clk`` edge 101 (``E1``) loads ``output_stall`` at 101 and
       the hold registers at 102, which keep the event for the samples at
       103 and 104. With ``s_axi_aclk`` on the odd edges the bit is set at
       103 and the first read that sees it is taken at 105. On the even
       edges it is set at 104 and the first such read is taken at 106.
       Both match the interface (``E3`` or ``E4``, read at ``E5`` or
       ``E6``).
     - sound
     - None needed.
     - ``+test=registers +then=output_stall``, at both ``s_axi_aclk``
       phases (r33)
   * - M-2
     - Read at the setting edge. The row in "When requests meet" says that
       the read returns the bit clear. With the bit still set by an
       earlier stall that software has not cleared, a read taken at the
       setting edge of a new withheld slot returns it set. This is E-6
       again.
     - minor
     - The interface now says that the read returns the value from
       before the set.
     - ``+test=registers +then=output_stall`` (read at the setting
       edge); a read at the setting edge with the bit already set is not
       run
   * - M-3
     - Write of 1 at the setting edge, and during a stall. Set wins, which
       is right for one event. At 16 lanes a stall withholds a decision
       every second cycle, so the hold registers stay high and every
       ``s_axi_aclk`` edge sets the bit. A write of 1 in mid-stall then
       never clears it, and a read two edges later returns it set,
       although the interface says that the bit "is set again soon after a
       clear". At 8 lanes (``ALIGN`` 4) the decision comes every fourth
       cycle and the spacing is 16 cycles, so the hold is high at every
       second ``s_axi_aclk`` edge only, and there the clear does hold for
       one ``s_axi_aclk`` cycle. "Every second cycle" and "8-cycle
       spacing" are true at 16 lanes only.
     - minor
     - The interface gives the decision period as ``ALIGN`` cycles and
       the spacing as ``SLOT_CYCLES``, and says that at 16 lanes a write
       of 1 during a stall leaves the bit set. The specification names
       both lane counts.
     - ``+test=registers +then=output_stall`` (clear during a stall
       overridden, 16 lanes). The 8-lane build is not run
   * - M-4
     - ``OUTPUT_STALL`` set at the same edge as ``FRAME_SENT`` or
       ``MARKER_ERROR``. Each bit has its own set term, so both are set
       and a later write of 1 clears one alone. The ``FRAME_SENT`` half
       cannot occur. A slot is withheld only with more than 8 beats
       committed. When the eighth beat of a frame's last descriptor is
       taken at ``T``, the next frame has at most one descriptor committed
       until the controller sees that beat in the cycle after ``T + 2``.
       The last withheld slot therefore has ``E1`` at ``T + 2`` at the
       latest and sets the bit by ``T + 5``, while ``FRAME_SENT`` is set
       at ``T + 6`` or ``T + 7``. A marker error can be placed to meet the
       stall.
     - sound
     - None needed.
     - ``+test=registers +then=output_stall`` (frame end with all three
       bits set, a write of 1 to bit 2 leaves bits 0 and 1). The same-
       edge meeting with ``MARKER_ERROR`` is not run
   * - M-5
     - Stall in a flush, and at a marker error. Flush and drain slots need
       the same credit as pixel slots, so a stall withholds them and sets
       the bit at ``E3`` or ``E4``. A stall across a marker error first
       withholds the slots of the pixels reported ahead of the abort mark
       and then the drain slots, and ``MARKER_ERROR`` is set through the
       input unit's own hold. With the DMA idle and no flush or drain
       running no slot is due, so the same stall sets nothing.
     - sound
     - None needed.
     - ``+test=registers +then=output_stall`` (flush stall, idle stall).
       A stall in the drain after a marker error is not run
   * - M-6
     - Core reset alone during a stall, and a withheld slot at the edge
       the reset takes effect. With ``R`` at edge 100, a slot with ``E1``
       = 100 loads the reset into ``output_stall``, and one with ``E1`` =
       99 is lost when the hold registers reset at 100. One with ``E1`` =
       98 sets the bit at 100 only if 100 is an ``s_axi_aclk`` edge, and
       one with ``E1`` = 97 sets it at 99 or 100. The bit keeps its value,
       no slot is withheld in reset, and after it no slot can be withheld
       before two descriptors are committed, thousands of cycles later.
     - sound
     - None needed.
     - not run: the bench does not place ``R`` against ``E1`` to ``E3``;
       the four-state reset check on the ECO's netlist (r33) covers the
       reset values
   * - M-7
     - Access in the first cycle after a core reset. The interface says
       that a read then returns ``OUTPUT_STALL`` "as it was before the
       reset". With the bit clear and a withheld slot whose ``E3`` is
       ``R`` on an ``s_axi_aclk`` edge, the bit is set at ``R`` itself,
       and the read after the reset returns it set. A write of 1 during
       the core reset also changes it, since the AXI domain is not in
       reset.
     - minor
     - The interface now says that the read returns the bit as edge
       ``R`` left it.
     - ``+test=registers +then=output_stall`` (core reset during a
       stall, read in the first ``s_axi_aclk`` cycle after it)
   * - M-8
     - AXI reset alone during a stall at 16 lanes, with ``s_axi_aresetn``
       sampled low at ``s_axi_aclk`` edges 200 to 210 and high at 212. The
       hold registers are on the core reset and the core keeps
       withholding, so the bit is clear at every edge up to 210 and set at
       212, and a read taken at 214 returns it set, as the row's exception
       says. A single event whose ``E3`` is 209 or 210 is lost, and one
       whose ``E3`` is 211 or 212 sets the bit at 212.
     - sound
     - None needed.
     - ``+test=registers +then=output_stall`` (AXI reset at the setting
       edge and the edge before, during a stall, and idle)
   * - M-9
     - Stall that ends before the event reaches the west. In back-to-back
       slots a one-cycle ``desc_ready`` drop at ``S + 13`` delays the
       eighth beat of the slot started at ``S`` to ``S + 14``, and the
       decision at ``S + 15`` is withheld after the stall is over. The
       event is then in ``output_stall`` and the hold registers, so the
       bit is still set at ``E3`` or ``E4``. The interface row is worded
       for any matcher stall, however, and a stall that withholds no slot
       sets nothing, for example a one-cycle drop while slots run 10
       cycles apart, or any stall while at most 8 beats are committed.
     - minor
     - The interface row now reads "withheld slot whose matcher stall
       ends before the bit is set", and a stall that withholds no slot
       sets nothing.
     - ``+test=registers +then=output_stall`` (one held beat in a steady
       stream)
   * - M-10
     - The setting edge is given from ``D``, a decision cycle that no port
       shows. With the DMA at 133 Mpixel/s slots start 8 or 10 cycles
       apart, as each pixel's report reaches the controller. A one-cycle
       ``desc_ready`` drop that delays the eighth beat of the slot started
       at ``S`` withholds the decision at ``S + 15`` only if the next two
       slots are due at ``S + 8`` and ``S + 16``. Whether they are depends
       on the slot starts, the report delay and the cycle in which a final
       pass commits its beats, none of which is stated in terms of the
       ports, so a testbench written from the interface cannot tell
       whether the bit must be set.
     - moderate
     - The interface says that in a steady stream its numbers fix the
       withheld slot from the ports. The testbench derives the decision
       cycle from a one-cycle hold of a stream's last beat, confirms it
       by the gap that the late slot leaves, and checks the setting edge
       exactly there. Elsewhere it takes the bit as free after a waiting
       beat, until a clear 200 cycles later.
     - ``+test=registers +then=output_stall``; the other eleven runs
       hold bit 2 at 0 where no beat waited
   * - M-11
     - The interface says the bit tells software that the matcher's
       back-pressure slowed the engine "so that the pixel rate fell below
       the DMA's". With the DMA at 133 Mpixel/s, slots start 8 or 10
       cycles apart. A stall that withholds two slots, short enough for
       the input buffer to hold the pixels that arrive meanwhile, sets the
       bit, and the 148.5 M/s headroom then drains the backlog without
       ``pix_ready`` falling. The DMA's rate is unchanged.
     - minor
     - The interface now says that the bit reports a slot held back by
       the output credit, which slows the engine below the DMA's rate
       once it lasts.
     - none beyond the bench's setting rule; a short stall at 133
       Mpixel/s is not run
   * - M-12
     - "With the matcher always ready the bit stays clear", from the flow
       control arithmetic. Slot ``n`` starts at ``S`` and its eighth
       credit is back at ``S + 15``, the decision cycle of the slot at
       ``S + 16``, when only slot ``n + 1`` holds 8 beats. With 8 + 8 =
       16 = ``OUT_DEPTH`` nothing is withheld, and slots further apart
       have more room. The margin is 0 cycles at 16 lanes (8 at 8
       lanes). One more cycle in the credit return (``c`` = 16) would
       withhold every second decision, space slots 8 and 10 cycles apart
       (132 M/s, below the 132.7 M/s of 720p120) and set the bit in every
       frame.
     - sound
     - None for release 1.4. A later change to the beat-sent return must
       keep ``c`` at 15 or less, or deepen the FIFO.
     - ``+test=workload`` on the patched RTL: bit 2 reads 0 and the rate
       stays 142.6 Mpixel/s (r33)
   * - M-13
     - Spare flops against the clusters within 40 um. Within 40 um of the
       nearest point of the decision logic (x = 44 to 62 um, y = 86 to 101
       um) stand clusters 8 (2 ``clk`` flops), 5, 4 and 2 (1 ``clk`` and 1
       ``s_axi_aclk`` each), 11 and 7 (2 ``clk`` each), and only cluster 8
       is within 40 um of every point of it. Within 40 um of the status
       registers (x = 7 to 11 um) stand clusters 2 (9 to 20 um) and 5 (28
       to 40 um), with 2 ``clk`` and 2 ``s_axi_aclk`` flops in all. Beside
       ``credit_ok`` stand clusters 17 and 20 (4 ``clk`` flops), which the
       change does not need. ``output_stall`` takes a flop of cluster 8,
       the two hold registers the ``clk`` flops of clusters 2 and 5, and
       the status bit the ``s_axi_aclk`` flop of cluster 2. The change
       fits, and it uses up every ``clk`` spare within 40 um of the
       register unit.
     - sound
     - None. The mapping took ``clk`` flops of clusters 11 and 14
       (slices 0 to 3) and the ``s_axi_aclk`` flop of cluster 5; the
       spare report lists the flops left by region.
     - floorplan check with the spares taken (r33); spare report in r32
   * - M-14
     - Spare flop on the wrong clock. Clusters 2 and 5, the nearest to the
       register unit, hold one flop of each clock (flop 0 on ``clk``, flop
       1 on ``s_axi_aclk``), and the status bit and both hold registers
       map to them. A mapping by cell kind alone, as :doc:`eco` words it
       ("a spare of its kind in the nearest cluster"), gives the second
       register that lands in one of them its ``s_axi_aclk`` flop
       (``spare_02_sdfhx1_1`` or ``spare_05_sdfhx1_1``). A hold register
       on ``s_axi_aclk`` samples only at every second ``clk`` edge, so at
       one phase of ``E2`` the bit is set one ``s_axi_aclk`` cycle late or
       the event is lost, depending on how the pair is built. At 16 lanes
       that phase is fixed by the edge at which the core left reset, so
       one bench run sees one phase only. Timing passes the path as a
       crossing of the pair, the ECO check and a proof of next-state
       functions by register name do not compare clock pins, and the
       floorplan check finds the flop on the clock that the spare plan
       gave it. A status bit on a ``clk`` spare would more likely show, as
       setup from the AXI inputs, which keep only 168 ps after their 674
       ps input delay.
     - moderate
     - The mapping takes a flop's clock as part of its kind, and the ECO
       check compares each taken flop's clock with its register's in the
       patched netlist.
     - ECO check; case ``eco_check_spare_wrong_clock.sed`` fails it
       (r32)
   * - M-15
     - Hold with only the clusters' ``HB1xp67``. The crossing from the
       hold registers (``clk``) to the status bit (``s_axi_aclk``) needs 8
       ps of uncertainty, 20 ps of pin skew allowance, about 20 ps of
       derates at FF (C-7) and the 5 ps routed margin, 53 ps in all, plus
       the skew between leaves of two trees that share no path (of the
       order of the 30 ps skew target). Clock-to-output (about 45 ps at
       FF, scaled from 66 ps at SS by 192/277) and two or three spare
       gates give about 60 to 70 ps. The estimate ranges from met to about
       25 ps short before the flop's own hold time, and the 1.3 layout
       shows more. There the same crossing carries three delay cells at
       each status bit's data pin (an ``HB3xp67`` or ``HB2xp67`` and two
       ``HB1xp67`` at ``marker_status`` and ``frame_status``), while
       :doc:`eco` gives a pin below margin one delay cell and a cluster
       has one ``HB1xp67``. Three lie within 40 um of the status spare in
       cluster 2 (clusters 2, 5 and 1), and the hold registers,
       ``output_stall`` (clusters 8, 5 and 11) and ``s_axi_rdata[2]`` draw
       on the same ones. The path from the ungated status spare to
       ``s_axi_rdata[2]``, which sits behind the read-data clock gate,
       adds that branch's delay to the capture clock.
     - moderate
     - A touched pin under the 5 ps routed margin stops the route stage,
       and the pins listed in ``eco/spare_hold.txt`` take a spare delay
       cell. One pin needed it (``s_axi_rdata[2]``, -1.8 ps without,
       +10.7 ps with one ``HB1xp67``). ``stall_status`` met hold with
       none (+19.8 ps at the route stage).
     - the ECO's sign-off hold at FF and SS (r33)
   * - M-16
     - Changed endpoint ``s_axi_rdata[2]``. In the 1.3 layout its data pin
       is fed from an ``AO221x1`` through an ``HB3xp67`` and an
       ``HB1xp67``. Bit 2 of ``STATUS`` now reads the stall bit, so the
       endpoint changes, as ``s_axi_rdata[1]`` did in release 1.2, where
       the edit removed its old cone of three gates and three delay cells.
       A metal-only change can remove no cell, and a new cone that
       bypasses the old chain also loses the padding that this pin's hold
       needed.
     - moderate
     - The old cone's five cells stay in place with their inputs tied,
       so ``cells_removed`` is 0. The new cone bypasses the old delay
       chain and takes one spare delay cell instead (M-15).
     - ECO check, ``[frozen]`` figures, the ECO's sign-off hold (r33)
   * - M-17
     - Gate count against the clusters. The change needs 4 flops, 13 NOR2,
       7 NAND2, 6 INV, 3 OAI22 and 2 AOI22. The west and slices 0 to 3
       regions hold 24 clusters, 48 cells of each two-input kind, so the
       totals fit. NOR2 binds, at two a cluster. 13 NOR2 need seven
       clusters, more than the six of the whole west region, while only
       clusters 2, 5 and 8 lie within 40 um of the logic. Nearest-free
       assignment with 8 NOR2 at the register unit (9, 95 um) and 5 at the
       decision logic (53, 93 um), an assumed split, takes the register
       unit's from clusters 2, 5, 1 and 8 (up to 58 um) and the decision
       logic's from 4, 11 and 7 (up to 54 um). Mapped the other way round,
       the register unit's last NOR2 come from cluster 11 (94 um) and
       cluster 0 in the south-west corner (96 um). Either way x1 gates
       drive wires of 50 to 96 um where the plan assumes 40 um.
     - moderate
     - Not changed: the mapping takes the nearest free spare cell by
       cell. The farthest spare stands 55.8 um from its cell's place,
       and 9 of the west region's 12 NOR2 are taken. It is listed as a
       limit in :doc:`eco`.
     - spare report (r32); the ECO's sign-off slew, capacitance and
       setup (r33)
   * - M-18
     - Floorplan check on the ECO's layout. ``make eco-signoff`` runs the
       floorplan check, which requires each cluster's exact cells, every
       spare input on a low tie, open gate outputs and flop outputs on the
       chain alone. Taking ``spare_08_sdfhx1_0`` as ``output_stall``
       renames it, moves its data input off the tie and joins its ``QN``
       to the hold register's logic, so the check fails on three counts
       for every taken flop and on two for every taken gate.
     - moderate
     - The floorplan check reads the list of taken spares, holds the
       spare rules on the free ones, and keeps clock, scan enable and
       chain checks on all 108 spare flops.
     - floorplan check with the spares taken (r33)
   * - M-19
     - Targets of a metal-only ECO. :doc:`eco` gives only the targets of
       release 1.2 (up to 200 cells added and 20 removed). Under them the
       present scripts, which create cells and insert delay cells for
       hold, would pass release 1.4 with new cells, and nothing compares
       M1 and the layers below it with the release.
     - moderate
     - ``signoff/dde_eco.toml`` sets ``cells_added``, ``cells_removed``,
       ``cells_moved`` and ``cells_resized`` at 0 and ``nets_rerouted``
       at most 180. The mask comparison shows every layer below M2
       unchanged in the GDS.
     - ``[frozen]`` and goals, the mask comparison (r33)
   * - M-20
     - Lengths of the event's way. The specification says that "the whole
       way is under 60 um, well inside the plan's 120 um a stage", but
       ``credit_ok`` stands at x = 162 um and feeds the withheld flag, so
       the stage into ``output_stall`` spans 100 to 118 um in x and up to
       about 130 um in all. The bus plan gives 160 um from the credit
       register and says that the ECO's bus report times these stages, yet
       the report covers only the buses of its table, and the event has no
       entry there.
     - minor
     - The specification gives the ``credit_ok`` stage as 100 to 130 um,
       and the bus plan leaves the timing to the sign-off.
     - the ECO's sign-off setup (r33)
   * - F-1
     - The bench's period. The specification ties only the constraints to the
       grade. If the sustained bench ran at 0.842 ns for ``dde_fast``, it
       could measure at most 148.3 Mpixel/s against 147.8, and the power
       taken from its activity would be 10 % low.
     - moderate
     - The specification states that each grade's bench runs at its own
       period (the design file of ``dde_fast`` gives 0.758 and 1.516 ns)
       and that each grade's power and IR drop take its own run's activity.
     - ``+test=workload`` in the ``dde_fast`` sign-off (r36)
   * - F-2
     - Latency counts. "9 to 10 cycles" gave no count per slice, and an added
       write-path cycle could move a slice's read-modify-write onto its
       gather reads. Two added stages on the read path would give 7 cycles
       against 6.
     - moderate
     - No stage was added. The specification gives the counts as the RTL's
       parameters give them: 9 or 10 at the farthest slices, by the phase
       of the rewrite that the bank schedule fixes, and 5 on the read path.
     - the bound and bank-schedule assertions in every bench run, at both periods (r36)
   * - F-3
     - The 20 ps pin skew between the two clocks is in no locked limit. A
       crossing path with 15 ps of hold at FF passes 8 ps of uncertainty
       but fails 28 ps.
     - moderate
     - None needed. The functional constraints already set 45 ps of setup and
       28 ps of hold uncertainty between the clocks, so repair and the
       sign-off time every crossing path with them. The limits are minima.
     - hold at FF and setup at SS on the crossing paths in both sign-offs (r36)
   * - F-4
     - Port budgets and insertion. Timed from the ``clk`` pin, ``desc_data``
       would keep 24 ps for clock-to-output and wire at 0.758 ns after 278
       ps of insertion.
     - moderate
     - The specification states that port budgets count from the registers'
       mean clock arrival, as the constraints and the integration notes
       already do.
     - the sign-off's port budgets and port-register skew, and the view check at both periods (r36)
   * - F-5
     - SRAM power keys. ``fakeram_256x128`` and ``fakeram_256x64`` against
       ``fakeram7_256x32``: a key that matches no macro would leave its power
       out of the IR analysis.
     - minor
     - None needed. These are the kit's own macro names, and the sign-off
       reads power for every macro instance.
     - ``power`` and ``ir`` in both sign-offs (r36)
   * - F-6
     - Figure name. The plan names ``pixel_rate_mps`` and the limits
       ``bench_pixel_rate_mps``.
     - minor
     - None needed. The bench prints ``FIGURE pixel_rate_mps`` and the
       sign-off records it with its ``bench_`` prefix, where the goal reads it.
     - ``goals`` in both sign-offs (r36)
   * - F-7
     - Binning. Both grades are signed off at SS, so no part falls to the
       slower grade on speed.
     - minor
     - The specification says that both grades are signed off at every
       corner, so the grade is the SoC's choice of bin.
     - none; a statement of the specification
   * - F-8
     - Stage timing at 0.758 ns. A register stage keeps about 689 ps of data
       delay at SS after uncertainty and derates. The SRAM read with row
       select gains the SRAM clock lead, the SRAM address and data paths
       lose it, and a 120 um hop and the 3-cycle vertical filter fit.
     - sound
     - None needed.
     - worst paths by class after placement, tree and routing (r35); the bus report at both periods (r36)
   * - F-9
     - The crossing at 1.516 ns. Setup keeps 758 ps less 45 ps of uncertainty
       and the derates on two unshared trees. Hold does not depend on the
       period.
     - sound
     - None needed.
     - hold at FF on the crossing paths (r35, r36)
   * - F-10
     - Ports at the grade's budgets. Inside the block there are 392 ps for
       the DMA, 316 ps for the descriptor output, 430 ps for the warp grid
       and 885 ps for AXI4-Lite at 0.758 ns.
     - sound
     - None needed.
     - the sign-off's port budgets in ``func`` at SS (r36)
   * - F-11
     - Hold after the tree. The SRAM clock lead leaves about 2 ps at FF over
       the 50 ps SRAM hold and 8 ps uncertainty, and SLVT swaps shorten
       minimum paths.
     - sound
     - The specification states which tree the grade uses: the plan of
       release 1.3, built again on the new placement.
     - hold at FF with the hold margins, and hold buffers by class (r35, r36)
   * - F-12
     - IR drop at the grade's power. SRAM power rises from 41.0 to 45.6 mW
       and logic power by 11 %, so the 1.188 GHz drop must stay under
       about 2.7 % for the faster grade to meet 3 %.
     - sound
     - None needed if the run meets 3 %.
     - ``ir`` in the ``dde_fast`` sign-off, with its own activity (r36)
   * - F-13
     - SLVT share. 32 % of about 52,600 cells is 16,800; SLVT leakage is
       carried by both grades on the one layout.
     - sound
     - None needed. The flow and the SLVT script report the share.
     - ``make slvt-share``, power and IR of both grades (r36)
   * - F-14
     - The 1.188 GHz grade on the same layout. Port budgets grow with the
       period, minimum delays are 0, the reset bound is looser, and hold
       does not depend on the period.
     - sound
     - None needed.
     - the ``dde`` sign-off at 0.842 ns on the layout closed at 0.758 ns (r36)
   * - F-15
     - Throughput at 0.758 ns. The engine can reach 164.75 Mpixel/s, and the
       credit round trip counts in cycles, so the 16-beat FIFO still allows
       back-to-back slots.
     - sound
     - None needed.
     - ``+test=workload`` at 0.758 ns (r36)
