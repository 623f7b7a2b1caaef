Bus plan
========

The block is a single row of five regions from west to east, and its units
talk over registered buses that run along the row. Every bus station is a
``dde_station`` instance, which holds a data register behind a clock gate
and a valid bit, and moves its data in every cycle. Each stage between two
registers of a bus therefore has one cycle of ``clk`` (0.842 ns). This note gives
every bus its width, its layers and a planned place for each station, and
describes how ``scripts/bus_report.tcl`` checks a layout against the plan.

Regions
-------

All places are x in um from the west core edge. The core is 501.2 um wide
and 99.36 um high.

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - units
   * - west
     - 0 to 45.4
     - input unit, registers, front end, horizontal filters
   * - slices 0 to 3
     - 45.4 to 227.4
     - four slices at a 45.5 um pitch
   * - centre
     - 227.4 to 293.4
     - slot controller, gather, lanes, warp-grid register
   * - slices 4 to 7
     - 293.4 to 475.4
     - four slices at a 45.5 um pitch
   * - east
     - 475.4 to 501.2
     - output FIFO

Slice ``s`` starts at 45.4 + 45.5 ``s`` for ``s`` < 4 and at
293.4 + 45.5 (``s`` - 4) for the others. Its cell bank (16.72 um wide)
stands at the west end, then come the channel of
45.5 - 2 x 16.72 - 2 = 10.06 um, the magnitude bank and the 2 um gap. A
slice's own stations are planned in the middle of its channel, at the
slice start + 16.72 + 5.03 = +21.75 um:

.. list-table::
   :header-rows: 1

   * - slice
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - channel centre (um)
     - 67.2
     - 112.7
     - 158.2
     - 203.7
     - 315.2
     - 360.7
     - 406.2
     - 451.7

A bus end in the west or east region is taken at the region's edge that
faces the slices (45.4 and 475.4 um), because those regions are narrow and
their units meet the buses there. A bus end in the centre is taken at its
middle (260.4 um).

Stage budget
------------

A stage has 842 ps. The constraints take 25 ps of uncertainty, the
receiving flop needs 44 ps of setup (54 ps at a clock gate's enable), and a
station's flop gives its output 66 to 102 ps after the clock, depending on
its load. That leaves about 670 ps for wire, repeaters and whatever logic
the units put at either end of a bus.

On the placed layout a repeated wire costs about 1.2 ps per um. The gather
start from ``u_gstart_st1_east`` to slice 7, for example, crosses 294 um in
362 ps after the clock-to-output delay. We therefore keep every hop at 120 um or less,
which is about 145 ps or a fifth of the stage. The rest covers the clock
skew, the router's detours around the banks and the unit logic at the bus
ends. The filter broadcast shows why the stations are needed. Slice 7's
channel is 406 um from the filters, which would cost about 490 ps in one
hop, nearly three quarters of the stage.

Layers
------

The SRAM views block M1 to M4 over the whole macro, and every horizontal
line across a slice meets one of its two banks, because the cell bank
covers the lower 84 um and the magnitude bank the upper 42 um. A bus therefore
crosses a slice on M6, the horizontal layer above the banks, since M7, the
top routing layer, runs vertically. In the channels, the centre and the
west and east regions, a bus drops through M5 to M4 to reach its stations
and units.

M6 has 1,552 tracks at its 0.064 um pitch over the core height. The
supply straps (a pair of 0.288 um straps every 5.4 um) take about 12 of
every 84, which leaves about 1,320. The busiest cut is the east edge of
the centre, which carries the following wires:

- 76 of the filter broadcast (19 to each of slices 4 to 7)
- 148 of the cell return (37 from each of slices 4 to 7)
- 152 of the descriptor (151 before release 1.2)
- 9 of the gather start
- 3 of the beat sent, which also feed the counter events (2 before
  release 1.2)

These 388 wires take 29 % of the free M6 tracks. The west edge of the
centre carries 262 (261 before release 1.2). The warp grid runs north to south on M5, its pin
layer, at the pins' 0.432 um pitch across 41 um of the centre.

Buses
-----

.. list-table::
   :header-rows: 1

   * - bus
     - width
     - from, to
     - stations
     - length (um)
     - longest hop (um)
     - layers
   * - filter broadcast
     - 80 + 8 + 1, then 40 + 8 + 1 per half and 10 + 8 + 1 per slice
     - horizontal filters to every slice
     - 3 stages, 11 instances
     - 406
     - 113
     - M6, M4
   * - cell return
     - 36 + 1 per slice
     - every slice to the gather
     - 2 per slice, 16 instances
     - 193
     - 64
     - M6, M4
   * - descriptor
     - 128 + 21 + 1 + 1 + 1 (frame end from release 1.2)
     - lanes to the output FIFO
     - 1
     - 215
     - 108
     - M6, M4
   * - warp grid
     - 96
     - north pins to south pins
     - none, one register row
     - 99
     - 50
     - M5
   * - geometry
     - 11 + 10 + 9 + 16
     - input unit's frame copy to the slot controller
     - 1
     - 215
     - 108
     - M6, M4
   * - gather start
     - 8 + 1
     - slot controller to every slice
     - 2 stages, 10 instances
     - 193
     - 97
     - M6, M4
   * - step
     - 1 + 1
     - slot controller to the front end
     - 2
     - 215
     - 72
     - M6, M4
   * - push report
     - 4 + 1
     - input unit to the slot controller
     - 2
     - 215
     - 72
     - M6, M4
   * - counter events
     - 2 + 1 (frame sent from release 1.2)
     - output FIFO to the registers
     - 4, the first shared with the beat sent
     - 430
     - 108
     - M6, M4
   * - beat sent
     - 1 + 1 (its station, shared with the counter events, holds 2 + 1 from
       release 1.2)
     - output FIFO to the slot controller
     - 1
     - 215
     - 108
     - M6, M4

The output-stall event of release 1.4 runs from the slot controller's
decision registers (x = 44 to 62 um) and its credit register (x = 162 um)
to the register unit's status registers (x = 7 to 11 um) in the west, over
at most 60 um from the decision registers and 130 um from the credit
register, which already feeds the decision logic there. It has no
station. In release 1.4 its registers were spare flops near that logic,
and on that layout (r32) their setup slack at SS was +256.5 ps into
``output_stall`` (the worst path starts at the report queue's head),
+388.2 ps and +349.6 ps into the two hold registers, +380.7 ps into the
status bit (from the AXI4-Lite write inputs) and +458.4 ps into
``s_axi_rdata[2]``. From release 1.5 the event is in the RTL, its
registers are placed with the logic around them, and the sign-off times
its stages with every other path.

The geometry station's valid bit drives nothing, so the layout holds its 46
data registers and clock gate only.

Planned places
--------------

.. list-table::
   :header-rows: 1

   * - bus
     - stage
     - station
     - planned x (um)
   * - filter broadcast
     - 1
     - ``u_bcast_st1``
     - 158.2
   * -
     - 2
     - ``u_bcast_st2_west``, ``u_bcast_st2_east``
     - 136.4, 260.4
   * -
     - 3
     - ``gen_slice[s].u_bcast_st3``, ``s`` = 0 to 7
     - 67.2, 112.7, 158.2, 203.7, 315.2, 360.7, 360.7, 360.7
   * - cell return
     - 1
     - ``gen_slice[s].u_return_st1``
     - 131.6, 161.9, 192.2, 222.6, 296.9, 327.2, 357.6, 387.9
   * -
     - 2
     - ``gen_slice[s].u_return_st2``
     - 196.0, 211.1, 226.3, 241.5, 278.6, 293.8, 309.0, 324.1
   * - descriptor
     - 1
     - ``u_desc_st1``
     - 367.9
   * - warp grid
     - 1
     - ``u_feedthrough``
     - 250.1, at y = 49.7
   * - geometry
     - 1
     - ``u_geometry_st1``
     - 152.9
   * - gather start
     - 1
     - ``u_gstart_st1_west``, ``u_gstart_st1_east``
     - 163.8, 356.0
   * -
     - 2
     - ``gen_slice[s].u_gstart_st2``
     - 67.2, 112.7, 158.2, 203.7, 315.2, 360.7, 406.2, 451.7
   * - step
     - 1, 2
     - ``u_step_st1``, ``u_step_st2``
     - 188.7, 117.1
   * - push report
     - 1, 2
     - ``u_report_st1``, ``u_report_st2``
     - 117.1, 188.7
   * - counter events
     - 1 to 4
     - ``u_sent_st1``, ``u_count_st2``, ``u_count_st3``, ``u_count_st4``
     - 367.9, 287.3, 206.7, 126.0
   * - beat sent
     - 1
     - ``u_sent_st1``
     - 367.9

The places follow from the bus ends and the 120 um limit:

- Filter broadcast. ``u_bcast_st1`` sits in slice 2's channel, 112.8 um
  from the filters, and feeds ``u_bcast_st2_west`` at the boundary of
  slices 1 and 2 (within 70 um of the channels of slices 0 to 3) and
  ``u_bcast_st2_east`` in the middle of the centre. The last station sits
  in its slice's channel, except that slices 6 and 7 take theirs in
  slice 5's. The way to slice 7 is then 112.8, 102.2, 100.3 and 91.0 um.
- Cell return. The two stations cut the way from a slice's channel to the
  gather in thirds.
- Gather start. The second station sits in its slice's channel, so that
  the read address starts close to the cell bank, and each first station
  halfway between the centre and the farthest channel of its half.
- Step and push report. The two stations cut the 215 um between the west
  region and the centre in thirds.
- Geometry, descriptor and beat sent. The one station sits halfway.
- Counter events. ``u_sent_st1`` keeps the beat sent's place, and the
  other three cut the remaining 322.5 um to the registers into four hops
  of 80.6 um. From release 1.2 each station also carries the frame-sent
  event. Its new data register stands at the station's planned place,
  beside the descriptor-sent register, and shares the station's clock
  gate. The plan data names stations by instance, so it covers the new
  registers unchanged.
- Warp grid. The register rows stand under the pin window, which is
  centred on the core (x = 250.1), at mid-height (y = 49.7), 50 um from
  either pin edge.

The flow holds every station at its place. After a first global placement,
``flow/bus_stations.tcl`` reads the plan, finds each station's cells by
their hierarchical names, and moves them into a band that reaches 4 um to
either side of the planned x. The cells keep the heights that the first
placement gave them, which follow the wires they serve, and a cell that
lands on an SRAM is pushed above or below it. The warp-grid register row is
also moved to its planned y. The station cells are then fixed while a
second, incremental global placement places the rest of the logic around
them. Last, each station cell takes the nearest free site in its band and
stays fixed for the rest of the flow, so that neither legalization, repair
nor the clock tree can move it. Repair buffers on the wires between
stations are placed where the placer needs them.

The tolerance along the bus is 10 um. A station whose mean register place
lies further than that from its planned x (for the warp grid, from its
planned x and y) fails the bus report.

The plan itself is data in ``scripts/bus_plan.tcl``. For every bus it
holds the pattern that its station names match and, stage by stage, each
station's name and planned x (x and y for the warp grid).

Bus report
----------

``make bus-report`` runs the report on the newer of the routed
(``6_final.def``) and the placed (``3_place.def``) layout in the flow's
results, or on the layout given as ``DEF=``, and writes
``build/bus/bus_report.rpt``. It reads the technology, cell and SRAM LEFs
and the slow-corner Liberty views as the flow settings name them,
``constraints/func.sdc``, and parasitics that are estimated from the
placement, or taken from ``SPEF=`` or extracted with the platform's rules
on a routed layout. A routed layout is timed with propagated clocks.

The report works as follows:

- A station is the level of the hierarchy whose name matches a bus, and
  every cell below it belongs to it. Its place is the mean of its
  registers and clock gate, and its spread is the east-west extent of
  these.
- The slack of stage ``k`` is the worst setup slack of every path that
  ends in a station of stage ``k``, at its data and valid registers or at
  its clock gate's enable, which also carries the reset. The last stage
  takes every path that starts at a station of the last stage. Shift
  paths into the scan inputs are left out.
- The warp grid's register row counts as that bus's one station. Because
  ``u_sent_st1`` also starts the counter events, the beat sent's last
  stage includes the hop to ``u_count_st2``.

A bus fails when a planned station is missing or lies more than 10 um from
its planned place, when a station that matches the bus is not in the plan, when a stage has negative slack or when a
stage has no timed path. A ``dde_station`` instance that matches no bus
fails the report as well. The report prints one PASS or FAIL line per bus
and exits with 1 on any failure.

``make bus-report-cases`` runs the cases in ``tests/cases/``, each of which
must fail with a FAIL line:

- ``bus_station_renamed.def.sed`` renames slice 6's last broadcast station
  in the layout
- ``bus_station_moved.def.sed`` moves the descriptor station 50 um east
- ``bus_clock_300ps.sdc.sed`` sets a 300 ps clock
- ``bus_plan_step_three_stations.tcl`` expects a third step station

Results on the routed layout
----------------------------

On the routed layout of release 1.5 (r36, propagated clocks, parasitics
extracted from the routing) every bus has its planned stations, every
station lies within 2.6 um of its planned place and spreads over at most
9.1 um, and every stage meets its cycle at both grades.
``runs/r36_signoff_excerpt.txt`` holds the report's verdict lines. The
worst stage of each bus is the same at both grades.

.. list-table::
   :header-rows: 1

   * - bus
     - stations
     - worst stage
     - slack at 0.842 ns (ps)
     - slack at 0.758 ns (ps)
   * - filter broadcast
     - 11/11
     - 2 (1 to 2)
     - +491.7
     - +407.7
   * - cell return
     - 16/16
     - 3 (2 to destination)
     - +445.0
     - +361.0
   * - descriptor
     - 1/1
     - 2 (1 to destination)
     - +526.0
     - +442.0
   * - warp grid
     - 1/1
     - 1 (source to 1)
     - +304.9
     - +254.5
   * - geometry
     - 1/1
     - 2 (1 to destination)
     - +447.2
     - +363.2
   * - gather start
     - 10/10
     - 2 (1 to 2)
     - +511.2
     - +427.2
   * - step
     - 2/2
     - 3 (2 to destination)
     - +385.1
     - +301.1
   * - push report
     - 2/2
     - 1 (source to 1)
     - +168.2
     - +84.2
   * - counter events
     - 4/4
     - 3 (2 to 3)
     - +536.5
     - +452.5
   * - beat sent
     - 1/1
     - 2 (1 to destination)
     - +460.3
     - +376.3

The tightest stage is the first of the push report, from the input unit
to ``u_report_st1``, with 168 ps to spare at 0.842 ns and 84 ps at 0.758
ns. Every other stage has more than 250 ps at either grade, so the routed
wires and the clock skew have not made any hop critical.
