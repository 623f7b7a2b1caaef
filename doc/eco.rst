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

Without them the ECO targets stop with a message. Release 1.2 was made
this way on release 1.1, which had no spare cells, so it placed new cells
on free sites of every layer (commit ``ad1f6dd`` holds its patches and
configuration). From release 1.3 the layout carries spare clusters (see the
section "Spare cells" of :doc:`specification`), and the next change is to
be made in the metal and via layers alone.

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
     - ``1_synth.v`` of the patched RTL
   * - netlist edits
     - ``eco/eco_netlist.py``
     - ``e0_edits.tcl``: cells to add, pins to connect, cells to remove
   * - edit and placement
     - ``eco/eco_edit.tcl``
     - ``e0_start.def`` (the start), ``e1_edit.odb``, the touched nets
   * - routing and hold
     - ``eco/eco_route.tcl``
     - ``e2_route.odb``, ``5_route.odb``
   * - finish
     - ``flow/finish.tcl`` of the main flow
     - ``6_final.odb``, DEF, netlist, SPEF
   * - GDS and views
     - ``flow/merge_gds.py``, ``flow/views.mk``
     - ``6_final.gds``, ``views/`` of the ECO's folder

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
the layout that then drives nothing is removed, and so are gates left
without a load after it. A register of a one-bit bus that the patch widens
(``u_count_st2.out_data`` becomes ``u_count_st2.out_data[0]``) keeps its
old name in the layout and pairs with the new one.

For release 1.2 this gave 24 new registers, one changed endpoint
(``u_axi_regs.s_axi_rdata[1]``), 91 new gates and 6 removed cells: the
three gates and three delay cells of the old cone of ``s_axi_rdata[1]``.
The pairing rests on simulation and is no proof. After the edit the same
simulation compares every endpoint of the edited netlist with the patched
one (``eco check``), and the sign-off proves the final netlist equal to
the patched netlist of synthesis.

Placement, clock and scan
-------------------------

Every cell of the start database is locked while the new cells are
legalized, and gets its status back afterwards. A new gate starts at the
mean place of the cells on its nets, and a new register at its neighbour.

The neighbour of a new register is a register of the layout on the same
gated clock in the patched netlist, one that feeds it or reads it where
there is one, else the one whose name shares the longest start with it.
The new register is a scan flop and takes the neighbour's clock leaf and
scan enable, so it hangs under the same clock gate copy as the registers
beside it. It joins the neighbour's chain right after it, which is its
place in tree order. Where a buffer on the way to the next scan input also
drives functional loads, the chain is cut after that buffer, so that the
functional loads keep their source.

The new data registers of the counter-events stations (``u_sent_st1``,
``u_count_st2`` to ``u_count_st4``) have the station's data register as
neighbour, so they stand at the station's planned place in
:doc:`bus_plan` and share its clock gate.

Routing and hold
----------------

The global router updates the routes of the nets whose pins changed,
whose wires are removed first. The detailed router keeps every other wire,
and may move a few neighbours to make room. The touched nets are then timed
on extracted wires with the port budgets chosen again, as in the main
flow. The data pins of registers on touched nets keep the main flow's
5 ps hold margin, and each pin below it gets a delay cell in front of it.
The general hold repair is not run, because the paths that the edit did not
touch met hold at sign-off, and their padding would count as changed
cells. In release 1.2 one pin needed a delay cell: ``s_axi_rdata[1]``,
whose old cone carried three.

Metal-only changes
------------------

With spares the edit step maps each new cell onto a spare of its kind in
the nearest cluster instead of creating it, and moves no cell. The patched
netlist is first synthesized with only the cluster's cell kinds allowed,
and the registers follow the recipe of the specification (reset term in
the data input, hold mux for an enabled register, an inverter for
``QN``). The edit then disconnects the spare's inputs from the tie net,
connects them and its output, renames a flop taken into a bus station into
the station's hierarchy and leaves clock, scan enable and chain as they
are. Routing uses M2 to M7 as before, and the ``[frozen]`` table then also
holds the cells and their places. This mapping is not written yet: the
scripts above create cells, as release 1.2 needed.

Sign-off
--------

The ECO's configuration includes the release's limits and names the
patched copy's design file, with the release's bench runs and those of the
change. Its ``[frozen]`` table starts from the release's routed database
(as DEF) and keeps ports, pins, pin order, outline, placement and the clock
tree, except for the cells that the change adds or removes, which it
lists. Release 1.2 set these targets:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - result
   * - ``cells_added``
     - at most 200
     - 116
   * - ``cells_removed``
     - at most 20
     - 6
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - at most 400
     - 348

``make eco-signoff`` runs the sign-off on that configuration and the
project's own checks on the ECO's netlist and layout: the proof of the
patched synthesis against the patched RTL, the ECO check's bad netlist,
the four-state reset check, scan shift through every chain, the SLVT
share, the floorplan check (with a chain spread for the new registers),
the bus report and the view check. Once a change exists, ``make signoff``
should run it after the release's own sign-off.

Limits
------

- The names of removed cells in a ``[frozen]`` table are those of the
  rebuilt release, which repeats exactly at ``THREADS=8``. A rebuild at
  another thread count may give other names, and the table then fails.
- The ECO needs the release's routed database, so CI can run only the
  ECO's bench on the patched RTL.
- The proof tool finds no relation between the registers of the patched
  RTL and the routed netlist, and ends undecided there. The routed netlist
  rests on the sign-off's own proof against the patched netlist of
  synthesis, which the proof tool proves equal to the patched RTL.
