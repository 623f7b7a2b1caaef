r28: release 1.2, recorded clean rebuild
========================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from a fresh clone of
commit ``9514cff`` with an empty build folder, in 56 minutes: release 1.1
rebuilt and signed off, then the ECO built on its routed database and
signed off. Both levels passed::

   SIGNOFF PASS dde: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS dde_eco: 30 passed; not applicable: antenna, levels, faults, record

Record is not applicable in a run that records; the rows of both levels
are in ``runs/signoff.csv``. Every own check passed at both levels: the
proof of the patched synthesis (equivalent), the ECO check's bad netlist,
the four-state reset check, scan shift through all 16 chains, SLVT share,
the floorplan check, the bus report and the view check. The sign-off's
lines of the ECO are in ``r28_signoff_excerpt.txt``.

The layouts repeat exactly: the DEF of release 1.1 has the md5 of r24 and
r25 (``9e81f5ab``), and the ECO's DEF that of r27 (``5a5797f1``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup at SS, hold at FF (ps)
     - +30.4, +3.4
     - +30.3, +3.4
   * - ``clk`` insertion at SS and FF (ps)
     - 275.6, 191.4
     - 275.7, 191.4
   * - skew, at port registers (ps)
     - 37.0, 19.3
     - 37.2, 19.5
   * - cells at synthesis, placed
     - 42,928, 49,160
     - 42,720, 49,270
   * - cells added, removed, moved; nets routed again
     - 
     - 116, 6, 0; 348
   * - wire (um), vias
     - 569,513, 534,646
     - 572,129, 536,480
   * - power at TT (mW): total, clock, sequential, combinational
     - 108.22, 5.32, 3.78, 0.98
     - 108.23, 5.33, 3.79, 0.99
   * - IR drop, VDD
     - 1.60 %
     - 1.60 %
   * - coverage (lines, branches), mutants
     - 100 %, 342 of 343, 26 of 30
     - 811 of 811, 346 of 347, 26 of 30

The ECO adds about 0.02 mW with its 24 registers and their gates. Its
timing is that of release 1.1 within 0.1 ps, because the only path that
met at sign-off and was changed is the one that the new cone of
``s_axi_rdata[1]`` replaced.

Not run here: the review cases that have no bench run yet (E-1 beats just
before the end of an AXI reset, E-2 for a frame's last strip, E-6 a read at
the setting edge with the bit still set), and the release bars
(``--release``).
