Integration notes
=================

These notes are for the SoC top and the two neighbouring blocks. The block
is ``dde``, a hard block of 505.494 x 103.680 um (core 501.174 x 99.360 um),
placed in the slot between the ISP statistics block (north) and the warp
engine (south), long axis east-west. It is handed over as views built from
the routed layout by ``make views``:

.. list-table::
   :header-rows: 1

   * - view
     - file
     - committed
   * - LEF abstract
     - ``views/dde.lef``
     - yes
   * - Liberty port timing model, ``func`` mode, SS and FF
     - ``views/dde_ss.lib``, ``views/dde_ff.lib``
     - yes
   * - routed GDS
     - ``build/flow/results/6_final.gds``
     - no
   * - netlist with and without fillers and taps
     - ``build/flow/views/dde.v``, ``dde_logic.v``
     - no
   * - SPEF at SS and FF
     - ``build/flow/views/dde_ss.spef``, ``dde_ff.spef``
     - no
   * - SDC of both modes as signed off, 1.188 GHz grade
     - ``views/dde_func.sdc``, ``views/dde_shift.sdc``
     - yes
   * - SDC of both modes as signed off, 1.32 GHz grade
     - ``views/dde_fast_func.sdc``, ``views/dde_fast_shift.sdc``
     - yes

``make check-views`` holds the LEF to the routed DEF (pin names, layers,
shapes, edges and order) and the two models to flat timing of the routed
block at their corners, within 2 % or 2 ps. It runs at both grades' periods
in ``make signoff``. The sign-off compares the committed LEF, models and
SDC files with the ones just built.

Release 1.3
-----------

Release 1.3 is a new base layout of the design of release 1.2, with
``STATUS.FRAME_SENT`` (see :doc:`interface`) in the RTL, spare clusters
for later metal-only changes, and the plan's hold margins. No port, pin,
layer or outline changes, and the LEF abstract is byte-identical to that
of releases 1.1 and 1.2 (``cmp`` of the rebuilt ``dde.lef`` with the
committed one). The Liberty models change, and so do the clock insertion
delays below. Software that waits for a frame's descriptors polls
``STATUS.FRAME_SENT`` and clears it by writing 1 to bit 1. Release 1.2's
views and layout come from its own commit (see the README).

Release 1.4
-----------

Release 1.4 adds ``STATUS.OUTPUT_STALL`` (bit 2, see :doc:`interface`)
as a metal-only change of release 1.3. Its four registers and 32 gates
are spare cells of release 1.3, rewired in M2 to M7, so no cell is added,
removed, moved or resized, and the LEF abstract is byte-identical to that
of release 1.3. Software reads the bit once a frame beside ``FRAME_SENT``
and clears it by writing 1 to bit 2. Software that ignores bit 2 sees no
change, and with the matcher always ready the bit stays clear.

The masks to re-cut are those of the layers that differ from release
1.3's GDS in the layer-by-layer comparison of ``make eco-masks``:

.. list-table::
   :header-rows: 1

   * - layers
     - compared with release 1.3
   * - M2, M3, M4, M5, M6, M7
     - changed: re-cut
   * - V1, V2, V3, V4, V5, V6
     - changed: re-cut
   * - cell layers (active, gate, V0 and the implants), M1, V7, M8, V8, M9
     - no difference

The Liberty models change for the AXI4-Lite inputs that feed the new
status bit and its read path. Their setup arcs grow by up to 356 ps at SS
(``s_axi_wdata[2]``; ``s_axi_wstrb[0]`` 201 ps, ``s_axi_awaddr[7:2]``,
``s_axi_awvalid`` and ``s_axi_wvalid`` about 155 ps, ``s_axi_araddr[7:2]``
about 45 ps) and by up to 182 ps at FF, because the clear of bit 2 runs
through spare gates of x1 strength. They stay inside the 40 % port budget
(the new status register has +380.7 ps of setup at SS). The arcs of
``s_axi_rdata[2]`` change shape, and no other port moves by more than
2 ps. The top takes ``eco/views/dde_ss.lib`` and ``eco/views/dde_ff.lib``
of commit ``b51d98d`` for release 1.4, and ``views/dde.lef`` for both
releases.

Release 1.5
-----------

Release 1.5 is a new base layout with the output-stall change of release
1.4 in the RTL, closed at 1.32 GHz and signed off at both speed grades:
1.188 GHz (``dde``) and 1.32 GHz (``dde_fast``), as parts binned from one
mask set. The function, ports, pins, pin order and every cycle count of
:doc:`interface` are those of release 1.4, and the LEF abstract is
byte-identical to it. The top sees these changes:

- One SDC per grade and mode. The grades differ only in the clock periods
  (``clk`` 0.842 or 0.758 ns, ``s_axi_aclk`` twice that), the port delays
  that follow them as percentages, and the reset's bound in ``shift``.
- New Liberty models, because every cell moved. One pair of models serves
  both grades: the arcs of a port do not depend on the period, and the view
  check compares them with flat timing at both periods.
- Every mask changes, since the layout is new. The spare clusters of
  release 1.3 stand in the same plan, all free again.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
   * - west
     - ``pix_*``, ``s_axi_*``, ``s_axi_aclk``, ``s_axi_aresetn``, ``rst_n``,
       ``scan_*``, ``test_mode``
     - M4
   * - east
     - ``desc_*``
     - M4
   * - north
     - ``warp_grid_in[95:0]``, in a window centred on the block
     - M5
   * - south
     - ``warp_grid_out[95:0]`` under the same window, ``clk`` just east of
       it
     - M5

Every pin's place is in :doc:`pins`, which is generated from the routed
DEF. The warp-grid bits keep one order on both edges, bit 0 at the west end of
the window, at a 0.432 um pitch, so that each bit runs straight down
through its one register. We propose this order to both neighbours: the ISP
statistics block drives bit ``i`` at the same x as our ``warp_grid_in[i]``,
and the warp engine takes it at the same x from ``warp_grid_out[i]``. The
bus is registered exactly once inside, so it arrives one ``clk`` cycle
later.

Clocks and resets
-----------------

- ``clk`` enters on the south edge just east of the warp-grid window, and
  ``s_axi_aclk`` on the west edge among the AXI pins (M5 and M4, see
  :doc:`pins`).
- ``s_axi_aclk`` must be ``clk`` divided by two, with rising edges aligned
  at the block's pins. The block is signed off with up to 20 ps of skew
  between the two pins, added to the uncertainty between the clocks. The
  top must hold the skew between the two pins within 20 ps at every corner.
- The models contain the clock insertion delay as clock-tree arcs of the
  clock pins, and these arcs are the reference for the top's tree. For
  the rising edge over the models' input slew range they give:

  .. list-table::
     :header-rows: 1

     * - arc
       - SS
       - FF
     * - ``clk`` to registers, latest
       - 284.0 to 315.2 ps
       - 199.0 to 217.0 ps
     * - ``clk`` to SRAMs (clocked early), earliest
       - 140.4 to 171.5 ps
       - 103.2 to 121.1 ps
     * - ``s_axi_aclk`` to registers, latest
       - 263.8 to 282.7 ps
       - 174.7 to 183.1 ps

  ``s_axi_aclk`` is delayed inside the block to the mean insertion of
  ``clk`` at FF. A top balanced for an earlier release must be balanced
  again to these arcs.
- ``rst_n`` is asynchronous and synchronized inside. ``s_axi_aresetn`` is
  synchronous to ``s_axi_aclk`` and must meet the AXI input budget.
- The matcher shares ``rst_n``. A core reset can cut a descriptor between
  beats, and the matcher discards the partial descriptor on the same reset.
- In functional use ``scan_en``, ``test_mode`` and ``scan_in`` are held
  low.

Port budgets
------------

The block takes the share of the period below at each port, counted from
the mean clock arrival at its registers. The rest belongs to the top and
the neighbour. The models were written with these budgets in place, and
their setup and hold arcs already contain the block's 5 % derates. Their
clock-to-output and clock-tree arcs do not, so the top applies its own
derates to them. For hold, the budgets give a minimum input delay of zero
at the registers' mean clock arrival, so the block pads its input paths and
the neighbours need no minimum output delay of their own. ``rst_n`` carries
a setup arc to ``clk`` in the model, but it is asynchronous, and the top
must only bound its delay to one ``clk`` period.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block
   * - ``pix_*``
     - ``clk``
     - 45 %
   * - ``desc_*``
     - ``clk``
     - 55 %
   * - ``warp_grid_*``
     - ``clk``
     - 40 %
   * - ``s_axi_*``
     - ``s_axi_aclk``
     - 40 %
   * - every port in ``shift``
     - both at 10 ns
     - 40 %

Power
-----

The block's supply pins are its 94 M7 straps, 0.544 um wide, VDD and VSS
alternating at a 10.8 um pitch along the block. M8 and M9 are left free for
the top's grid. We assume M8 straps across the block at a pitch of 21.6 um
for each net, which puts a feed point on every M7 strap of that net every
21.6 um. ``signoff/dde_feed_points.toml`` lists these points, and the
block's static IR drop was analysed with ideal sources there.

The drops of the two levels add. The block's share of the drop is 3 % per
rail from the feed points to the cells. The top's grid must keep its own
drop from the bumps to these feed points within what the SoC's budget
leaves after the block's 3 %.

The sign-off counts each SRAM at the power the requirements state (3 mW per
256x128 bank, 2 mW per 256x64 bank, 1 mW for the luma buffer, 41 mW for
the 17) on top of the power its Liberty view gives. That view draws about
3.4 mW per macro whatever its size (1.345 pJ on every clock edge, none
gated, and 0.13 mW of leakage), 57.2 mW for the 17. The SRAM part of the
block's power is therefore 98.2 mW, and the IR analysis draws the same
currents. If the stated figures are the SRAMs' whole power, both the power
and the IR drop are overstated by the Liberty part. Either way the SRAM
figures are estimates, because the views are typical only.

Keep-outs
---------

- The abstract obstructs M1 to M7 over the whole block, with an opening of
  one track pitch around each signal pin, so the top reaches every pin on
  its own layer from outside the block. Nothing of the top may route over
  the block below M8.
- No halo is needed outside the die: the block's own rows, taps and end
  caps stay inside its core margin of 2.16 um.
- The warp-grid pins on the north and south edges line up bit for bit, so
  the neighbours' wires run straight in without crossing.

What the top must check
-----------------------

- The skew between the ``clk`` and ``s_axi_aclk`` pins, within 20 ps at
  every corner.
- Its own IR drop to the feed points, which adds to the block's.
- Antennas on its own wires into these pins. The ASAP7 technology has no
  antenna rules in its LEF, so the abstract carries no gate or diffusion
  areas, and the block's sign-off covers only the wires inside it.
- Flat timing of the block's ports with the neighbours, since the models
  were checked against the block alone. Flat timing at the top can read
  hold inside the block a few picoseconds worse than the block alone, and
  the block's hold slack at FF is +10.0 ps (r36, and the same in the
  release run r37).

Descriptor seams
----------------

Strips overlap by the SoC's 18-column apron, one column short of an exact
central difference on each side. The two outermost emitted columns beside
each seam therefore use a one-sided gradient and differ slightly from a
frame-wide computation, as the specification states.
