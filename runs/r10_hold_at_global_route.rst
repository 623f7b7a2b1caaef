r10: hold repair moved off the global-route estimate
====================================================

In r09 the route stage's hold repair found 234 endpoints under its 10 ps
margin and inserted 1,395 buffers, 420 of them on SRAM read data. On the
final layout those SRAM paths meet hold by 70 ps or more at both corners
even without their buffers. A probe of the global-route state shows why.
There the register tree's trunk nets are estimated from the global routes,
and one SRAM read path reads as follows at the slow corner::

   198.70 ^ sram_clock_buffer_10_214533/Y (BUFx12f_ASAP7_75t_L)
   201.60 ^ gen_slice[5].u_slice.u_cell_bank.u_macro/clk (fakeram_256x128)
   ...
    70.87  209.40 ^ clkbuf_4_4_0_clk/Y (BUFx12f_ASAP7_75t_L)
   ...
   389.51 ^ gen_slice[5].u_slice.ret_data[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The SRAM leads its registers by 188 ps on this estimate and by 106 ps once
routed and extracted. The short SRAM clock strings are hardly changed by the
estimate, while the long trunk of the register tree grows by up to 80 ps.

Four variants of the route stage were run from the same clock-tree database
(8 threads, 2 to 5 minutes each):

.. list-table::
   :header-rows: 1

   * - variant
     - setup (ps)
     - hold (ps)
     - hold buffers
     - of which SRAM read data
   * - r09 as it was
     - +18.4
     - +8.6
     - 2,450
     - 420
   * - A: no setup repair at global route
     - +6.5
     - +7.7
     - 2,421
     - 435
   * - B: setup repair on failing paths only
     - +11.8
     - +8.7
     - 2,420
     - 422
   * - C: hold margin 0 at global route
     - +19.7
     - +7.6
     - 2,554
     - 491
   * - D: no hold repair at global route
     - +20.0
     - +10.4
     - 1,845
     - 71

Setup repair at global route is therefore not the cause, and a lower
margin does not help, because the estimate errs by far more than the
margin. Variant D is the flow now: hold is repaired once at the clock tree
(placement estimate, 10 ps margin) and once on the extracted routed layout
(5 ps margin). The figures are the flow's own, with its extraction.

Hold buffers by class, r05 against r10 (``make hold-classes``):

.. list-table::
   :header-rows: 1

   * - class
     - r05
     - r10
     - cause and fix
   * - scan shift
     - 1,393
     - 328
     - skew between clock leaves at chain joins; 712 lockup latches (r09).
       The rest are joins whose slack fell under the margin after the latches
       were placed.
   * - SRAM read data
     - 100
     - 71
     - clock latency overestimated at global route; no hold repair there
   * - SRAM inputs
     - 9
     - 17
     - the SRAMs' 50 ps hold, partly met by their clock lead
   * - clk and s_axi_aclk crossing
     - 144
     - 67
     - the 20 ps pin-skew allowance on top of 8 ps of uncertainty; kept,
       because the allowance is a limit of the top
   * - input ports
     - 679
     - 281
     - the locked budgets leave a minimum input delay of zero at the
       registers' mean clock arrival; padded, with delay cells since r09
       (``warp_grid_in`` 443 to 171)
   * - other functional
     - 1,786
     - 1,081
     - register-to-register paths between different clock gates, whose
       clock paths part near the root, so that the 5 % derates apply to
       most of the insertion delay; padded, with delay cells since r09
   * - total
     - 4,111
     - 1,845
     - 

The largest remaining class, register to register between gated branches,
is mostly the lanes' slot shift (232), the gather into the lane inputs
(105) and the lanes into the descriptor station (38). It follows from the
derates on the uncommon part of the clock paths and was left as it is.
