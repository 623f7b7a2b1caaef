r12: bus stations on fixed legal sites
======================================

After the final global placement, each of the 1,382 station cells takes
the nearest free site in its band (4 um either side of the planned x),
clear of taps and SRAMs, and is fixed. The largest move was 11 um, nearly
all of it in height. Detailed placement then moved the other cells by
0.2 um on average.

.. list-table::
   :header-rows: 1

   * - figure (flow's own reports)
     - r10
     - r12
   * - placed setup WNS (ps)
     - +24.3
     - +18.6
   * - station offset, placed, worst (um)
     - 6.0
     - 1.9
   * - station spread, placed, worst (um)
     - 21.2
     - 6.8
   * - final setup WNS, slow corner (ps)
     - +20.0
     - +12.3
   * - final hold WNS, fast corner (ps)
     - +10.4
     - +10.1
   * - hold buffers
     - 1,845
     - 2,122
   * - lockup latches
     - 712
     - 672
   * - SLVT share
     - 1.3 %
     - 9.1 %

The fixed stations cost 6 ps of placed slack and 8 ps at the end, which
repair bought with SLVT cells, still far under the 32 % limit. The first
finish stage stopped on a chain whose shift path repair had given three
inverters, one of them a ``CKINVDCx20``, which the chain trace did not
take for an inverter. The trace now does, and the stage was run again.

Worst setup endpoint of each class at the slow corner
(``make worst-paths``, the flow's extraction):

.. list-table::
   :header-rows: 1

   * - class
     - slack (ps)
     - endpoint
     - from
   * - lane arithmetic
     - +12.3
     - ``u_lanes.first_root.remainder[3]``
     - ``u_lanes.first_root.root[4]``
   * - other
     - +22.8
     - ``u_hfilter.partial_2[6][13]``
     - ``u_front.grad_value[61]``
   * - port
     - +29.7
     - ``u_output.port_gate.gate/ENA``
     - ``desc_ready``
   * - clk and s_axi_aclk crossing
     - +67.4
     - ``u_report_st1.data_gate.gate/ENA``
     - ``u_axi_regs.frame_height_low[1]``
   * - bus hop
     - +138.5
     - ``gen_slice[5].u_return_st1.data_gate.gate/ENA``
     - ``rst_slices_east``
   * - SRAM read data
     - +582.2
     - ``gen_slice[3].u_slice.cell_word_q[2]``
     - cell bank ``rd_out[2]``

All 20 worst endpoints are lane arithmetic: the square-root remainders
(8), the quantized beat (9), the sums of squares (2) and a clip level
stage (1), between +12.3 and +20.5 ps. These stages sit together in the centre and are deep in logic,
so their margin is set by synthesis and sizing, not by wires. No bus hop,
SRAM read or crossing is near the limit, so no RTL change was taken.
