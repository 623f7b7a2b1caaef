r16: clock tree designed by hand, dropped at the clock-tree stage
=================================================================

Release 1.0 left the ``clk`` tree to the tree builder: 1,282 buffers of one
size, 341 ps of insertion at SS, and 2,122 hold buffers and 672 lockup
latches on the routed layout (r15). We first built the tree as planned in
the specification of commit ``6979dad``: a root at the pin, three trunk
buffers on the core's mid-line, taps for every region, a copy of each clock
gate for every few leaves of its registers in a region, and leaves of up to
24 registers (``flow/clock_tree.tcl`` of commit ``17f2ddb``). The placed
design was that of r15.

The first builds were read stage by stage on single clock paths. A lane
register's path at SS, from the log::

   clock_root          BUFx24   fanout  3  in   8.3  out  38.9
   clock_trunk_west    BUFx24   fanout 27  in 106.5  out 174.2
   clock_tap_slice3_1  BUFx12   fanout  7  in 200.4  out 251.4
   ...entry_gate.gate_slice3_0  ICGx2  fanout 2  in 261.6  out 300.2

Two causes stood out. The root and trunk nets carry 100 to 200 um of wire
and many loads, so each costs 45 to 70 ps of wire and a slow edge before
the first tap. And splitting the gates into a copy for every few leaves
made 267 copies, each with the clock input load of a large buffer, which
the taps then had to drive. Smaller tap cells, more taps and larger leaves
moved the mean arrival between 300 and 310 ps at SS, no lower, and the
registers spread over 235 ps (134.5 to 370.1 ps), because nothing balanced
a gate with one leaf against one with four.

The SRAMs could not be hung in their lead window either. The root net's
loads arrive 89 ps into the tree at FF and the trunk nets' 140 ps, against
a register mean of 196 ps, so a branch from the root was too early for a
string of buffers and one from a trunk too late. All 17 SRAMs took the
nearest offset, between 28.5 and 86.5 ps at FF.

The last build was run through repair:

.. list-table::
   :header-rows: 1

   * - at the clock-tree stage
     - r15 (builder's tree)
     - r16 (designed tree)
   * - mean register arrival, SS / FF (ps)
     - 340.8 / 211.3
     - 350.7 / 256.2
   * - hold buffers added by repair
     - 1,133
     - 3,794
   * - lockup latches
     - 672
     - 64
   * - worst setup slack (ps)
     - +3.6
     - -5.6

The design was dropped without routing. The review of the clock plan had
predicted the slow trunk, the unbalanced gate level and the empty SRAM
window (rows C-1 to C-3 of :doc:`../doc/design_review`). What it kept was
the copying of gates by region and the ordering of scan chains by the
tree, which r17 to r21 took further.
