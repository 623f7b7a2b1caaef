r36: release 1.5, recorded sign-off of both grades
==================================================

``make signoff THREADS=8 SIGNOFF_LEVELS=2 SIGNOFF_JOBS=6
SIGNOFF_ARGS=--record`` ran on commit ``27d062e`` in the working build of
r35 (the same layout, rebuilt from synthesis after a constraint edit that
changed no value). Both levels gave SIGNOFF PASS, ``dde`` with 30 checks
passed and ``dde_fast`` with 29 (it has no planted faults of its own), and
every own check passed at both grades. The run took 95 minutes beside the
status bench's trial runs, of which the mutants took 85. ``runs/signoff.csv``
was renewed for ``dde`` and gained the rows of ``dde_fast``; the rows of
the 1.4 ECO level, which left main, are gone.
``runs/r36_signoff_excerpt.txt`` has each level's checks.

.. list-table:: One layout at both grades (sign-off figures)
   :header-rows: 1

   * - figure
     - release 1.3 (r30), 0.842 ns
     - ``dde``, 0.842 ns
     - ``dde_fast``, 0.758 ns
   * - setup at SS, TT, FF (ps)
     - +30.0, +121.6, +166.6
     - +77.9, +148.8, +186.7
     - +22.6, +111.0, +148.9
   * - worst setup path at SS
     - 
     - ``desc_ready`` to the output FIFO's clock-gate enable
     - lane arithmetic: the quantizer into ``beat_data[11]``
   * - hold at FF, TT, SS (ps)
     - +9.4, +17.2, +31.1
     - +10.0, +18.1, +26.7
     - the same
   * - ``shift`` setup, hold (ps)
     - +528.6, +9.4
     - +560.0, +10.0
     - +476.0, +10.0
   * - ``clk`` insertion at SS, FF (ps)
     - 273.0, 188.2
     - 267.6, 182.8 (``s_axi_aclk`` 270.2, 177.0)
     - the same
   * - skew, at port registers, clock slew
     - 28.0, 10.0 ps, 30.4 ps
     - 35.9, 18.2 ps, 30.3 ps
     - the same
   * - bus report, worst stage
     - +108.7 ps (``push_report``)
     - +168.2 ps (``push_report``)
     - +84.2 ps (``push_report``)
   * - warp-grid feedthrough stage
     - +285.1 ps
     - +304.9 ps
     - +254.5 ps
   * - pixel rate (Mpixel/s)
     - 142.6
     - 142.6 (at least 133)
     - 158.4 (at least 147.8)
   * - power at TT (mW)
     - 108.9
     - 108.7: clock network 5.60, sequential 3.96, combinational 1.07,
       SRAMs 98.12
     - 120.5: clock network 6.21, sequential 4.39, combinational 1.18,
       SRAMs 108.76
   * - static IR drop VDD, VSS
     - 0.90 %, 1.08 %
     - 1.05 %, 1.03 %
     - 1.17 %, 1.15 % (at most 3 %)
   * - SLVT share
     - 4.1 %
     - 10.9 % of 52,192 cells
     - the same
   * - cells at synthesis, placed
     - 42,720, 50,119
     - 44,256, 52,246
     - the same
   * - wire, DRC, LVS
     - 573,912 um
     - 584,125 um, 0 router violations, DRC (113 of 561 windows) and LVS
       pass
     - the same
   * - bench runs, in the sign-off's simulator
     - 36.3 s
     - 56 s beside the other level's sign-off
     - 49 s beside the other level's sign-off
   * - coverage; mutants
     - 100 %, 346 of 347; 26 of 30, 18 of 20
     - 100 %, 352 of 353; 27 of 30, 18 of 20 with the extra bench
     - 100 %, 352 of 353; 26 of 30, 18 of 20

The ``dde_fast`` IR and power are taken from its own workload at 0.758 ns,
with the SRAMs at the stated power scaled by the clock ratio.

Clock network power by class (``make clock-power``, TT, each grade's own
activity):

.. list-table::
   :header-rows: 1

   * - class
     - 0.842 ns (mW)
     - 0.758 ns (mW)
   * - 1,005 SLVT tree buffers
     - 2.27
     - 2.51
   * - 47 SRAM clock string buffers
     - 0.45
     - 0.50
   * - 297 clock gates and region copies
     - 0.20
     - 0.23
   * - 13 ``s_axi_aclk`` delay buffers
     - 0.05
     - 0.06
   * - leaf and trunk wiring (switching)
     - 2.66
     - 2.96
   * - clock network
     - 5.64 (sign-off 5.60)
     - 6.25 (sign-off 6.21)

The clock network is 5.85 mW in release 1.3, with 1,038 tree buffers; the
new tree has 1,005. At 0.758 ns the worst setup path is lane arithmetic
(+22.6 ps), the class that r35 found failing on release 1.3's layout. At
0.842 ns it is a port path (``desc_ready`` into the output FIFO's
clock-gate enable), whose 55 % budget grows less than the internal paths'
time. Hold is the same at both grades, as it must be, since no hold check
depends on the period. The bench ran over
40 s at both levels because the two sign-offs and other runs shared the
machine; CI times it on an idle machine.

Not checked here: the status bench (``tests/output_stall/``), which was
added to ``signoff/dde.toml`` after this run and counts for coverage and
mutants from the next run on.
