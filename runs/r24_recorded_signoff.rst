r24: release 1.1, whole sign-off of a clean rebuild, recorded
=============================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from a fresh clone of
commit ``fb50acb`` with an empty build folder. The layout and views were
rebuilt (``rebuilt`` passed against the committed LEF and models), and the
sign-off passed at the locked limits::

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  equiv        6 of 6 items passed, 104 s
   PASS  slack        42 of 42 items passed, 469 s
   PASS  ir           2 of 2 items passed, 880 s
   PASS  clocks       16 of 16 items passed, 962 s
   PASS  drc          3 of 3 items passed, 1188 s
   PASS  mutants      2 of 2 items passed, 1261 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       4 of 4 items passed, 119 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dde: 30 passed; not applicable: frozen, antenna, levels, record

The own checks passed too: the four-state reset check on the RTL and the
final netlist, scan shift through all 16 chains (16,527 flops), the SLVT
share (3.8 % of 49,160 cells), the floorplan check, the bus report (ten
buses, stations within 1.9 um of the plan, worst stage +107.0 ps, in
``r24_bus_report.txt``) and the view check (14 of 14). The run took 28
minutes. ``r24_signoff_excerpt.txt`` holds the whole summary with its notes
and the own checks' result lines.

``runs/signoff.csv`` holds the figures of this run.

Before it, the route stage was changed after r23 and tried on the same
placed design, reading the sign-off's hold at FF with ``--only slack``:

.. list-table::
   :header-rows: 1

   * - hold margin, clock tree / routed (ps)
     - port budgets read
     - hold buffers
     - sign-off hold at FF (ps)
   * - 10 / 5 (r21, r23)
     - before any parasitics
     - 833
     - -3.9 (two warp-grid inputs)
   * - 10 / 5
     - on extracted wires
     - 1,204
     - not run
   * - 10 / 3
     - on extracted wires
     - 1,104
     - +8.6
   * - 10 / 1
     - on extracted wires
     - 1,036
     - +8.5
   * - 10 / 0
     - on extracted wires
     - 1,014
     - +8.5
   * - 5 / 0 (r24)
     - on extracted wires
     - 985
     - +3.4

With the budgets read on extracted wires the flow's worst hold slack equals
the sign-off's, so the routed repair needs no margin of its own. The layout
tool's session holds both corners and picks one reference pin for both,
while the sign-off picks one per corner; at FF the flow's pin stands a
little earlier, so the routed repair still pads some port paths that the
sign-off would pass.

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r15 (1.0)
     - r24 (1.1)
   * - setup slack, ``func``, SS / TT / FF (ps)
     - +22.3 / +118.3 / +166.7
     - +30.4 / +127.2 / +168.8
   * - hold slack, ``func``, FF / SS / TT (ps)
     - +9.5 / +19.8 / +18.2
     - +3.4 / +18.5 / +13.9
   * - ``shift`` setup at SS / hold at FF (ps)
     - +523.5 / +9.5
     - +559.9 / +3.4
   * - ``clk`` mean arrival, SS / FF (ps)
     - 334.8 / 210.0
     - 275.6 / 191.4
   * - ``s_axi_aclk`` mean arrival, SS / FF (ps)
     - 344.3 / 208.9
     - 294.9 / 194.2
   * - clock skew / at port registers / slew (ps)
     - 60.9 / 19.1 / 45.1
     - 37.0 / 19.3 / 29.2
   * - clock tree buffers
     - 1,282
     - 963, and 91 gate copies
   * - hold buffers / lockup latches
     - 2,122 / 672
     - 985 / 0
   * - placed cells
     - 52,801
     - 49,160
   * - wire (um) / vias
     - 748,567 / 594,219
     - 569,513 / 534,646
   * - power at TT (mW)
     - 107.93
     - 108.22
   * - clock network / sequential / combinational (mW)
     - 4.70 / 3.88 / 1.16
     - 5.32 / 3.78 / 0.98
   * - SRAMs (mW), 41.0 of it stated
     - 98.19
     - 98.13
   * - leakage (mW)
     - 2.32
     - 2.36
   * - static IR drop, VDD / VSS
     - 0.77 % / 0.96 %
     - 1.60 % / 1.49 %
   * - SLVT share
     - 9.1 %
     - 3.8 %

Setup improved because the shorter tree leaves the worst lane paths more of
the period. Hold at FF is thinner (+3.4 against +9.5 ps), since the routed
repair no longer keeps a margin. The clock network draws 0.62 mW more with
fewer buffers; we take the SLVT cells and the gate copies to be the cause,
which was not measured apart. The IR drop rose to 1.60 %, its worst point
beside two SLVT tree buffers at x 452.3, y 82.9 um, still well inside 3 %.
Both power and IR count each SRAM at its stated power plus its Liberty
view's 3.4 mW (:doc:`../doc/integration`).

Hold buffers by class (``make hold-classes`` on the final layout):

.. list-table::
   :header-rows: 1

   * - class
     - r15 (1.0)
     - r24 (1.1)
   * - other functional
     - 1,380
     - 545
   * - scan shift
     - 356
     - 37
   * - input port ``warp_grid_in``
     - 177
     - 169
   * - other input ports
     - 91
     - 76
   * - ``clk`` and ``s_axi_aclk`` crossing
     - 76
     - 87
   * - SRAM read data
     - 39
     - 71
   * - SRAM input
     - 3
     - 0
   * - total
     - 2,122
     - 985
   * - scan lockup latches
     - 672
     - 0

The functional class fell most, because a gate's copy and its registers now
stay in one region and the derates act on a shorter unshared path. The scan
class fell with the chains stitched along the tree.

The input ports keep most of theirs. Each takes hold with a minimum
external delay of 0 from the mean clock arrival, so its path to the
register must cover the register's own lateness over the mean, its hold
time, the 8 ps uncertainty and the derates on both clock paths. The
warp-grid registers hang on a deep ungated branch, about 17 ps after the
mean at FF and 36 ps once the derates are applied (r23's worst path), and
their paths are straight wires with no logic, so each bit needs nearly two
buffers. The new tree took 8 of 177. A register clocked right at the mean
would still need its path to cover the hold time, the uncertainty and
about 18 ps of derates, so most of these buffers stay with any tree.

The crossing class grew from 76 to 87. The two trees start at two pins and
share no path, so the derates on both insertions (about 20 ps at FF) stay
in the hold budget beside the 20 ps pin skew and the 8 ps uncertainty; the
lower insertion of the new tree takes only a few picoseconds off that. The
``s_axi_aclk`` tree is matched at FF and comes out about 18 ps later than
``clk`` at SS (294.7 against 276.7 ps), which costs a few more.

The SRAM read-data class grew with the SLVT tree, whose corners differ more
than the SRAMs' own strings, so the SRAM leads at SS reach 119.5 ps. These
paths were not traced one by one.
