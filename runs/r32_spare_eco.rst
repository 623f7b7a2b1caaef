r32: release 1.4, the output-stall change from spare cells
==========================================================

These runs built the metal-only ECO of release 1.4 on the routed database
of release 1.3, which the main flow rebuilt from its cached stages with the
DEF of r30 and r31 (md5 ``619c1660``). They decided the mapping, the hold
of the changed endpoint, the ``[frozen]`` table and the netlist that the
sign-off compares with.

Mapping
-------

Synthesis of the patched RTL with only the cluster's kinds took 15 s and
gave 66,092 cells. The netlist edits found 4 new registers, one changed
endpoint (``u_axi_regs.s_axi_rdata[2]``), 31 new gates and 5 cells left
without a load, and the mapping gave each a spare:

::

  Spare mapping: 36 spares taken (4 flops), no cell added, 17 inputs of 5 dead gates tied, farthest spare 55.8 um from its place
  u_axi_regs.stall_delayed$_DFF_P_         sdfhx1:clk         spare_14_sdfhx1_1      slices 0 to 3  0.4
  u_axi_regs.stall_status$_SDFF_PP0_       sdfhx1:s_axi_aclk  spare_05_sdfhx1_1      west           26.2
  u_axi_regs.stall_stretched$_DFF_P_       sdfhx1:clk         spare_11_sdfhx1_0      slices 0 to 3  7.0
  u_slot_control.output_stall$_DFF_P_      sdfhx1:clk         spare_11_sdfhx1_1      slices 0 to 3  0.2
  eco_hold_1                               hb1xp67            spare_02_hb1xp67_0     west           5.8
    west: ... nand2x1 7/12, nor2x1 3/12, ... sdfhx1:s_axi_aclk 5/6 (left of each kind)

The gates took 13 NOR2, 7 NAND2, 6 inverters, 3 OAI22, 2 AOI22 and one
delay cell. NOR2 is the scarce kind: 9 of the west region's 12 are taken,
and the farthest gate (55.8 um) is a NOR2 that the nearer clusters had no
more of.

Hold of the changed endpoint
----------------------------

The first route left one touched pin under the routed margin:

::

  hold: 32 register data pins on touched nets, 1 under the margin
  Error: eco_route.tcl, 80 hold: under the margin of 5 ps: u_axi_regs.s_axi_rdata\[2\]$_DFF_P_/D

In release 1.3 this pin was fed through an ``HB3xp67`` and an
``HB1xp67`` that the new cone bypasses (review row M-16). The pin went into
``eco/spare_hold.txt``, and the mapping put the spare delay cell of
cluster 2 in front of it: +10.7 ps at the route stage, +10.5 ps at FF in
the sign-off.

Frozen table and proof
----------------------

The first sign-off of the ECO (with the flops renamed to their registers)
failed ``frozen`` on three counts:

::

  fail placement: 4 changes: spare_05_sdfhx1_1 (removed), spare_11_sdfhx1_0 (removed), ...
  fail clock_tree: 8 changes: ... u_axi_regs.stall_delayed$_DFF_P_ (added) and 3 more
  fail layer/M1: 83 changes: _006492_ (VIA12 new at 4.995 56.547), ...

A renamed flop counts as a cell removed and one added, so taken flops now
keep their spare names and the list of taken spares gives their
registers. The M1 changes are the bottom shapes of new V1 vias on spare
pins. The mask comparison of the two GDS files found M1 unchanged, because
those shapes lie inside the cells' M1 pins, so M1 left the ``[frozen]``
layers and the mask comparison holds it. The same run failed ``equiv``
with 288 registers behind the front end's multipliers undecided against
the synthesis of spare kinds alone. Against the patched RTL's synthesis at
the release's settings the proof passed in 96 s, so that netlist became
the one the sign-off, the proof and the ECO check compare with. The timing
checks of that run did not start, because the sign-off was run outside
make and the SDC reads ``SIGNOFF_HOME`` from make. Run through make, or
with the variable set, they passed.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (r30)
     - release 1.4 (these runs)
   * - cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
   * - nets rerouted
     - 
     - 95 (90 touched by the edit)
   * - spares taken
     - 
     - 36 of 864 (4 of 108 flops)
   * - setup SS / TT / FF (ps)
     - +30.0 / +121.6 / +166.6
     - +30.0 / +122.2 / +166.7
   * - hold FF / TT / SS (ps)
     - +9.4 / +17.2 / +31.1
     - +9.4 / +17.2 / +31.1
   * - new paths, setup at SS (ps)
     - 
     - ``output_stall`` +256.5, ``stall_stretched`` +349.6,
       ``stall_delayed`` +388.2, ``stall_status`` +380.7,
       ``s_axi_rdata[2]`` +458.4
   * - new paths, hold at FF (ps)
     - 
     - ``s_axi_rdata[2]`` +10.5, ``stall_stretched`` +18.6,
       ``stall_delayed`` +40.0, ``stall_status`` +43.2,
       ``output_stall`` +81.1
   * - wire length (um)
     - 573,912
     - 575,593
   * - masks that differ
     - 
     - M2 to M7, V1 to V6; cell layers, M1 and V7 to M9 unchanged

Not run here: the four-state reset check, scan shift, floorplan check, bus
report, view check and mask comparison ran on this layout outside the
sign-off and passed. They are repeated by the recorded run r33.
