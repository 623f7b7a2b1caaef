ECO procedure
=============

A functional change to a released layout is made as an ECO on that
release's routed database. The RTL, constraints, testbench and flow of the
release stay as they are, so that ``make`` rebuilds its database exactly.
The change brings four files, which ``eco/eco.mk`` expects:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``eco/rtl.patch``
     - the change to ``rtl/``
   * - ``eco/tb.patch``
     - the change to ``tb/``, written from the changed interface
   * - ``eco/design.json``
     - the design file of the patched copy under ``build/eco/src``
   * - ``signoff/dde_eco.toml``
     - the ECO's sign-off configuration: the same limits, a ``[frozen]``
       table on the release's routed database and the ECO's own targets

Without them the ECO targets stop with a message. Release 1.2 was made on
release 1.1, which had no spare cells, so it placed new cells on free
sites of every layer (commit ``ad1f6dd`` holds its patches, configuration
and scripts). Release 1.3 carries spare clusters (see the section "Spare
cells" of :doc:`specification`), and release 1.4, which adds
``STATUS.OUTPUT_STALL``, is made from them in the metal and via layers
alone (commit ``b51d98d`` holds its change's files). From release 1.5 the
change is in the RTL, and main holds no change. The scripts below are
those of a metal-only change, and a change also brings
``eco/spare_hold.txt``, the pins that take a spare delay cell.

Stages
------

Each stage saves a database, and ``make eco`` runs them in order.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - output
   * - patched copy
     - ``eco/eco.mk`` (``eco-src``)
     - ``build/eco/src``: ``rtl/`` and ``tb/`` with ``eco/rtl.patch`` and
       ``eco/tb.patch`` applied
   * - synthesis
     - the main flow's synthesis script and settings
     - ``1_synth.v`` of the patched RTL, which the proof, the ECO check
       and the sign-off compare the layout with
   * - synthesis for spares
     - the same, with only the cluster's kinds of cell
       (``ECO_SPARE_KINDS``)
     - ``spares/results/1_synth.v``, from which the patch is taken
   * - netlist edits
     - ``eco/eco_netlist.py``
     - ``e0_edits.tcl``: cells of the patch, pins to connect, cells left
       without a load
   * - spare mapping
     - ``eco/spare_map.py``
     - ``e0_spares.tcl``, the list of spares taken (``e0_taken.txt``) and
       its report
   * - edit
     - ``eco/eco_edit.tcl``
     - ``e0_start.def``, ``e1_edit.odb``, the touched nets, the ECO check
   * - routing
     - ``eco/eco_route.tcl``
     - ``e2_route.odb``, ``5_route.odb``, the hold of the touched pins
   * - finish
     - ``flow/finish.tcl`` of the main flow
     - ``6_final.odb``, DEF, netlist, SPEF
   * - GDS and views
     - ``flow/merge_gds.py``, ``flow/views.mk``
     - ``6_final.gds``, ``views/`` of the ECO's folder

Synthesis for spares
--------------------

The patched RTL is synthesized twice. The netlist of the main flow's
settings has the structure of the release's own synthesis, so the
sign-off's proof decides every register of the layout against it. With a
netlist of the cluster's kinds alone, 288 registers behind the front end's
multipliers stayed undecided. For the patch, the patched RTL is synthesized with every cell of the library barred but
the cluster's kinds: ``INVx1``, ``NAND2x1``, ``NOR2x1``, ``AOI22x1``,
``OAI22x1``, ``XOR2x2``, the delay cell ``HB1xp67`` (which synthesis needs
as its buffer), the ties, and ``DFFHQNx1``, which stands for the cluster's
``SDFHx1`` in functional mode. Synthesis then builds the register recipe
of the specification by itself: a synchronous reset becomes a term in the
data input, an enable a multiplexer from the flop's output, and the flop's
``QN`` an inverter where the true value is needed. A new register that
sits behind a clock gate in the patched netlist stops the mapping, because
a spare flop is ungated and the hold multiplexer would have to select on
the gate's whole enable.

Netlist edits
-------------

Registers keep their names from synthesis to the layout, but gates and
nets do not. We therefore simulate the patched netlist and the routed
netlist of the release on the same 4,096 random patterns, with the same
values at every register, input port and SRAM output, and with
``scan_en`` and ``test_mode`` held low. A net of the patched netlist is
paired with a net of the layout when both have the same values in every
pattern and depend on the same registers and ports. Nets that are 1 (or 0)
in fewer than one pattern in a hundred, such as wide compares, are never
paired, because random values rarely tell such functions apart. Clock nets
and nets behind the scan inputs are never paired either.

An endpoint (a register's data input, a clock gate's enable, an SRAM input
or an output) has changed when its values differ or when it reads a new
register. The cone of every new or changed register is copied from the
patched netlist gate by gate, down to paired nets, registers and ports. An
input port is taken after the buffer that the layout put on it. A gate of
the layout that then drives nothing is listed, and so are gates left
without a load after it. A register of a one-bit bus that the patch widens
(``u_count_st2.out_data`` becomes ``u_count_st2.out_data[0]``) keeps its
old name in the layout and pairs with the new one.

For release 1.4 this gives 4 new registers, one changed endpoint
(``u_axi_regs.s_axi_rdata[2]``), 31 new gates and 5 cells left without a
load: the three gates and two delay cells of the old cone of
``s_axi_rdata[2]``.
The pairing rests on simulation and is no proof. After the edit the same
simulation compares every endpoint of the edited netlist with the patched
one (``eco check``), and checks that each taken spare flop runs on the
clock of its register, since a flop on the other clock of the pair would
pass timing as a crossing. The sign-off proves the final netlist equal to
the patched netlist of synthesis. Two bad netlists
(``tests/cases/eco_check_*.sed``) must fail the ECO check.

Spare mapping
-------------

``eco/spare_map.py`` gives each cell of the patch a spare. A cell's place is
the mean of the layout cells on its nets and of the other new cells, and it
takes the nearest free spare of its kind. A flop's kind includes its clock,
so an ``s_axi_aclk`` register takes one of the six such flops of the west
region. The places are taken again once every cell has a spare, and the
assignment is made a second time from them.

- A taken gate leaves the tie for the function's nets and drives a new
  net.
- A taken flop leaves the tie at its data input. Clock, scan enable and
  chain keep their wires, and its output net, which stays on the chain,
  becomes the register's net. The flop keeps its spare name, so that the
  layout shows no cell added or removed, and the list of taken spares
  names the register that it stands for. A flop taken into a bus station
  would be renamed into the station's hierarchy for the bus report. No
  flop of release 1.4 is a station.
- A gate that the patch leaves without a load cannot be removed by a
  metal-only change. It stays in place, and its inputs go to the nearest
  low tie with room left (17 inputs a tie).
- A register pin listed in ``eco/spare_hold.txt`` gets a spare delay cell
  in front of it (see below).

The report lists each cell with its spare, region and distance from its
place, the tied inputs, and the spares left by region and kind. For
release 1.4 it gives 36 spares (4 flops), 17 tied inputs of 5 cells, and a
farthest spare 55.8 um from its place. All but one of the west region's
NOR2 gates are then taken.

Edit and routing
----------------

``eco/eco_edit.tcl`` applies the mapped edits to the release's routed
database and fails if the cell count changes. Spare gates, ties and tie
nets are do-not-touch, and the mark is lifted for each edit and put back.
Every net whose pins changed loses its wires. The global router updates
their routes, and the detailed router routes them on M2 to M7, leaving
every other wire in place.

The touched nets are then timed on extracted wires with the port budgets
chosen again, as in the main flow. The data pins of registers on touched
nets keep the main flow's routed hold margin of 5 ps. A metal-only change
cannot add a delay cell, so a pin under the margin stops the stage, and it
is listed in ``eco/spare_hold.txt`` for the mapping to put a spare
``HB1xp67`` in front of it. In release 1.4 one pin needed it:
``s_axi_rdata[2]``, whose old cone carried two delay cells. With the spare
delay cell its hold is +10.7 ps at the route stage.

Sign-off
--------

The ECO's configuration includes the release's limits and names the
patched copy's design file, with the release's bench runs and those of the
change. Its ``[frozen]`` table starts from the release's routed DEF and
keeps ports, pins, pin order, outline, placement, base layers and the
clock tree, and the layers V7, M8, V8 and M9. M1 is not in the table: a
new V1 via to a spare's pin counts as an M1 change there, although its M1
shape lies inside the cell's pin. The mask comparison holds M1 instead.
Release 1.4 sets these targets:

.. list-table::
   :header-rows: 1

   * - figure
     - target
   * - ``cells_added``, ``cells_removed``, ``cells_moved``,
       ``cells_resized``
     - 0
   * - ``nets_rerouted``
     - at most 180, twice the 90 nets that the edit touches

``make eco-signoff`` runs the sign-off on that configuration and the
project's own checks on the ECO's netlist and layout: the proof of the
patched synthesis against the patched RTL, the ECO check's bad netlists,
the four-state reset check, scan shift through every chain, the SLVT
share, the floorplan check with the list of taken spares (the spare rules
hold for the free ones, and every spare keeps its place, clock, scan
enable and chain), the bus report, the view check and the mask comparison
(``eco-masks``). ``make signoff`` runs it after the release's own
sign-off.

The mask comparison (``eco/mask_diff.py``) compares the two GDS files layer
by layer by XOR of their shapes, and fails if a cell layer, M1 or a layer
above M7 differs. The layers that differ are the masks to re-cut, which
:doc:`integration` lists.

Limits
------

- The names of cells in a ``[frozen]`` table and in ``eco/spare_hold.txt``
  are those of the rebuilt release, which repeats exactly at
  ``THREADS=8``. A rebuild at another thread count may give other names.
- The ECO needs the release's routed database, so CI can run only the
  ECO's bench on the patched RTL.
- The proof tool finds no relation between the registers of the patched
  RTL and the routed netlist, and ends undecided there. The routed netlist
  rests on the sign-off's own proof against the patched netlist of
  synthesis, which the proof tool proves equal to the patched RTL.
- The mapping takes the nearest free spare cell by cell. It does not
  rebalance kinds (a NOR2 as an AND-OR gate with a tied input), so a
  kind in short supply is taken from farther clusters.
