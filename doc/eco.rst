Release 1.2 ECO
===============

Release 1.2 adds ``STATUS.FRAME_SENT`` (see :doc:`interface` and the
section "Frame sent" of :doc:`specification`) as a functional ECO on the
routed database of release 1.1. The RTL, the constraints, the testbench and
the flow of release 1.1 stay as they are, so that ``make`` rebuilds its
database exactly. The change to the RTL and to the testbench is kept as two
patches in ``eco/``, which ``make`` applies to a copy under
``build/eco/src``. Release 1.1 has no spare cells, so the ECO may use every
layer: new cells take free sites, and no cell of the start database moves.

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
netlist of release 1.1 on the same 4,096 random patterns, with the same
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

For release 1.2 this gives 24 new registers, one changed endpoint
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

Sign-off
--------

``signoff/dde_eco.toml`` includes the same limits as release 1.1
(``signoff/dde.limits.toml``), names the patched copy's design file
(``eco/design.json``) with the bench runs of release 1.1 and those of the
change, and holds a ``[frozen]`` table whose start is the routed database
of release 1.1 (as DEF). It keeps ports, pins, pin order, outline,
placement and the clock tree, except for the 24 new registers, which are
new sinks of the tree, and the six removed cells. Its own targets are:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - reason
   * - ``cells_added``
     - at most 200
     - 24 registers and about 100 gates from the plan
   * - ``cells_removed``
     - at most 20
     - the old cone of ``s_axi_rdata[1]``
   * - ``cells_moved``
     - 0
     - no start cell moves
   * - ``nets_rerouted``
     - at most 400
     - the nets of the new cells, and the clock leaves, scan enables and
       chain joins they meet

``make signoff`` rebuilds release 1.1 and signs it off, and then builds and
signs off the ECO with the project's own checks on its netlist and layout.

Limits
------

- The names of the removed cells in the ``[frozen]`` table are those of the
  rebuilt release 1.1, which repeats exactly at ``THREADS=8``. A rebuild at
  another thread count may give other names, and the table then fails.
- The ECO needs the routed database of release 1.1, about half an hour of
  the main flow, so CI runs only the ECO's bench on the patched RTL.
- The proof tool finds no relation between the registers of the patched
  RTL and the routed netlist, and ends undecided there. The routed netlist
  rests on the sign-off's own proof against the patched netlist of
  synthesis, which the proof tool proves equal to the patched RTL.
