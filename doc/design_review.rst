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
plan alone (S-1 to S-15). Every finding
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
