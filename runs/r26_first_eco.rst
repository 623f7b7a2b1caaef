r26: first ECO of release 1.2, two sign-off runs
================================================

The ECO flow ran on the routed database of release 1.1 (the build of commit
``fb50acb``, DEF identical to r24 and r25) with the RTL patch of commit
``3eab019`` and without a testbench patch. Both sign-off runs took about 20
minutes at ``-j 8``. The bench results are expected to fail here, because
the testbench of release 1.1 reads ``STATUS`` as 0 at the end of each run
and the frame-sent run is not written yet.

First run
---------

The ECO flow of commit ``879e15e`` added 116 cells and removed 6. The
sign-off failed, apart from the bench, on these lines::

   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axi_wdata[1]
   FAIL  parasitics   fail SS: 72 of 53712 loaded nets have no or partial parasitics (unrouted or open?)
   FAIL  slack        fail hold/func/FF: -0.00715 ns, u_output.g_group[1].stored[21]$_DFF_P_/QN
                        to u_output.desc_frame_end$_DFF_P_/D
   FAIL  rtl          fail registers: 32 of 16549 registers' next states differ from the RTL:
                        u_axi_regs.descriptors[0], ...
   FAIL  equiv        fail registers: 32 of 16554 registers' next states differ ...
                        note: 3 registers of the synthesised netlist have no partner:
                        u_count_st2.out_data[0], u_count_st3.out_data[0], u_count_st4.out_data[0]
   ERROR power        the workload test=workload fails on the final netlist:
                        DESCRIPTORS read 0 during traffic

The causes, each found in the edited netlist:

- A new flop was cut into its chain at the first pin after its neighbour on
  the way to the next scan input. After ``u_sent_st1.out_data`` that pin was
  a buffer which also drove the data input of ``u_count_st2.out_data``, so
  the descriptor-sent bit of the second station took the frame-sent bit,
  and ``DESCRIPTORS`` never counted. The chain is now cut after any buffer
  that also drives functional loads.
- The database keeps the brackets of register names escaped. The new
  registers were created with plain brackets, so the DEF gave them as bus
  bits, and the sign-off's timer found no instance for their SPEF entries
  (``STA-1648 instance u_output.g_group\[0\].stored\[21\]$_DFF_P_:SI not
  found``). The 72 nets without parasitics and the hold miss at
  ``desc_frame_end`` both came from that. New names are now escaped.
- The cone of ``s_axi_rdata[1]`` read ``s_axi_wdata[1]`` at the port,
  before the layout's port buffer. Input ports are now paired with the
  buffered net.

An own check now simulates the edited netlist against the patched one after
the edit. On the netlist of this run it failed as it must::

   FAIL eco check: u_count_st2.out_data D differs from the patched netlist
   eco check: FAIL (18802 endpoints compared over 4096 patterns, 0 registers missing, 1 endpoints differ)

Second run
----------

With the fixes (commit ``94fe580``) every check that does not depend on the
bench passed: frozen, equiv, rtl, placement, routing, parasitics, slack,
electrical, crossings, clocks, grid, drc (113 of 561 windows) and lvs. The
bench, coverage, mutants, gate-level runs, power and IR fail on the
``STATUS`` reads of the old testbench, and record on the missing row for
``dde_eco``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r24)
     - ECO, second run
   * - cells added, removed, moved
     - 
     - 116, 6, 0
   * - nets rerouted
     - 
     - 348
   * - setup at SS (ps)
     - +30.4
     - +30.3
   * - hold at FF (ps)
     - +3.4
     - +3.4
   * - wire (um)
     - 569,513
     - 572,129
   * - cells at synthesis
     - 42,928
     - 42,720

The flow's own report after the edit's routing gave +0.47 ps of hold at
``s_axi_rdata[1]``, whose old cone had carried three delay cells. The route
stage now adds a delay cell before every register data pin on a touched
net that misses the main flow's 5 ps margin, and only there. One was
needed.

The proof tool ended undecided on the routed netlist (9,051 registers
without a partner, 12 minutes) and proved the patched netlist of synthesis
equal to the patched RTL. The routed netlist rests on the sign-off's
``equiv``, which proved it equal to that netlist.

The own checks on the second run's layout: scan shift passed on all 16
chains (16,551 flops), SLVT 3.8 %, the bus report passed for all ten buses
(worst stage +107.0 ps, counter events +512.5 ps). The floorplan check
failed on the chains at first, for two reasons of its own: it did not take
the clock inverter that repair puts on one chain as a repeater (the main
flow runs it on the placed design, where there is none), and it held the
clk chains to one flop of difference, where the ECO's registers make them
differ by up to six. It now takes the inverter, and the ECO gives it a
spread of 25, one flop more for each new register.
