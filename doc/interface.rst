Interface
=========

This is what the engine shows at its ports and registers. The function
behind it is given in :doc:`specification`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 1.188 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``s_axi_aclk``
     - in
     - 1
     -
     - west
     - AXI4-Lite clock, ``clk`` divided by 2, rising edges aligned
   * - ``s_axi_aresetn``
     - in
     - 1
     - ``s_axi_aclk``
     - west
     - AXI4-Lite reset, active low, synchronous
   * - ``pix_valid``
     - in
     - 1
     - ``clk``
     - west
     - pixel word valid
   * - ``pix_ready``
     - out
     - 1
     - ``clk``
     - west
     - pixel word taken when both are high
   * - ``pix_data``
     - in
     - 16
     - ``clk``
     - west
     - luma in 7:0, markers in 13:8, zero in 15:14
   * - ``desc_valid``
     - out
     - 1
     - ``clk``
     - east
     - descriptor beat valid
   * - ``desc_ready``
     - in
     - 1
     - ``clk``
     - east
     - beat taken when both are high
   * - ``desc_data``
     - out
     - 128
     - ``clk``
     - east
     - 16 bytes of the descriptor, byte ``j`` in bits ``8j+7:8j``
   * - ``desc_last``
     - out
     - 1
     - ``clk``
     - east
     - high on the eighth beat
   * - ``desc_x``
     - out
     - 11
     - ``clk``
     - east
     - frame column of the pixel, constant over the eight beats
   * - ``desc_y``
     - out
     - 10
     - ``clk``
     - east
     - frame row of the pixel
   * - ``s_axi_aw*``
     - 
     - 
     - ``s_axi_aclk``
     - west
     - ``awvalid``, ``awready``, ``awaddr[7:0]``
   * - ``s_axi_w*``
     - 
     - 
     - ``s_axi_aclk``
     - west
     - ``wvalid``, ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``
   * - ``s_axi_b*``
     - 
     - 
     - ``s_axi_aclk``
     - west
     - ``bvalid``, ``bready``, ``bresp[1:0]``
   * - ``s_axi_ar*``
     - 
     - 
     - ``s_axi_aclk``
     - west
     - ``arvalid``, ``arready``, ``araddr[7:0]``
   * - ``s_axi_r*``
     - 
     - 
     - ``s_axi_aclk``
     - west
     - ``rvalid``, ``rready``, ``rdata[31:0]``, ``rresp[1:0]``
   * - ``warp_grid_in``
     - in
     - 96
     - ``clk``
     - north
     - warp grid from the ISP statistics block
   * - ``warp_grid_out``
     - out
     - 96
     - ``clk``
     - south
     - ``warp_grid_in`` one cycle later
   * - ``scan_en``
     - in
     - 1
     - 
     - west
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - 
     - west
     - holds every clock gate open
   * - ``scan_in``
     - in
     - 16
     - both
     - west
     - chain inputs, chain 15 on ``s_axi_aclk``
   * - ``scan_out``
     - out
     - 16
     - both
     - west
     - chain outputs

The AXI4-Lite slave has no ``awprot`` or ``arprot`` port, and every
response is OKAY. ``scan_out`` is driven low in the RTL. The layout
stitches the chains and drives each ``scan_out`` from the last flop of its
chain through an AND with ``scan_en``, so it stays low in functional use. In functional use ``scan_en`` and ``test_mode`` are
low.

Registers
---------

Addresses are byte addresses. Bits not listed read as zero and ignore
writes, and so do addresses not listed. Write strobes select bytes. The two
lowest address bits are ignored, so every access addresses a whole 32-bit
word. The slave takes one write and one read every two ``s_axi_aclk``
cycles at most.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - function
   * - 0x00
     - ``FRAME_SIZE``
     - 10:0 ``WIDTH``, 25:16 ``HEIGHT``
     - RW
     - 1280, 720
     - frame width ``F`` and height ``H`` in pixels
   * - 0x04
     - ``STRIP_WIDTH``
     - 8:0
     - RW
     - 256
     - strip width ``W``
   * - 0x08
     - ``CLIP_LEVEL``
     - 15:0
     - RW
     - 13107
     - clip level, as a fraction of 65536
   * - 0x0C
     - ``STATUS``
     - 0 ``MARKER_ERROR``, 1 ``FRAME_SENT`` (from release 1.2), 2
       ``OUTPUT_STALL`` (from release 1.4)
     - RW1C
     - 0, 0, 0
     - ``MARKER_ERROR`` is set by a marker error. ``FRAME_SENT`` is set
       when the last beat of a frame's last descriptor is taken.
       ``OUTPUT_STALL`` is set when a slot is held back by the output
       credit alone. Writing 1 to a bit clears it
   * - 0x10
     - ``MARKER_ERRORS``
     - 15:0
     - RO
     - 0
     - marker errors, wrapping; cleared by a core reset
   * - 0x14
     - ``DESCRIPTORS``
     - 31:0
     - RO
     - 0
     - descriptors sent (their last beats taken), wrapping; cleared by a
       core reset
   * - 0x18
     - ``FRAMES``
     - 15:0
     - RO
     - 0
     - frames whose last pixel was accepted, wrapping; cleared by a core
       reset

Once ``desc_valid`` is high, ``desc_valid`` and every ``desc_*`` output
hold until the beat is taken, except at a core reset. While input is
dropped (after reset, after a marker error and after a frame's last pixel,
see :doc:`specification`, Pixel input), ``pix_ready`` stays high unless
the input buffer is full.

``STATUS.MARKER_ERROR`` is kept by the AXI reset domain, so an AXI reset
clears it and a core reset does not. The three counters belong to the core
and are read across the 2:1 clock boundary directly.

Frame sent (from release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``STATUS.FRAME_SENT`` tells software that the matcher has taken every
descriptor of a frame. A frame's last descriptor is the last one that its
last strip emits, with the tag ``(F - 10, H - 10)`` of the frame's own
geometry. The bit is set when the eighth beat of that descriptor is taken.
No earlier descriptor sets it, and a frame that a marker error or a core
reset cut short never sends its last descriptor, so it never sets the bit.
``FRAMES`` still counts frames whose last pixel was accepted, which happens
about one strip row (``W + 5`` slots) and the lanes' latency before the
frame's last descriptor is sent.

The bit belongs to the AXI reset domain, like ``MARKER_ERROR``. It stays
set until software writes 1 to bit 1 of ``STATUS`` or an AXI reset clears
it. Writing 1 to bit 0 leaves it, and writing 1 to bit 1 leaves
``MARKER_ERROR``. Once ``FRAME_SENT`` reads set, ``DESCRIPTORS`` already
counts the frame's last descriptor, unless a core reset has cleared the
counter since. With geometry register values outside their ranges,
``FRAME_SENT`` is free.

Output stall (from release 1.4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``STATUS.OUTPUT_STALL`` tells software that the matcher's back-pressure
held back a slot, which slows the engine below the DMA's pixel rate once
it lasts. Software
reads it once a frame, beside ``FRAME_SENT``, and clears it by writing 1 to
bit 2.

The slot controller decides on a slot start in the cycle before phase 0,
once ``SLOT_CYCLES`` (8 at 16 lanes) have passed since the last start, and
again every ``ALIGN`` cycles (2 at 16 lanes, 4 at 8 lanes) until a slot
starts. A
slot is withheld when, in that cycle, every start condition holds but the
FIFO's room: the spacing and the phase allow a start, and a pixel waits in
the head of the report queue (between strips or while a strip takes
pixels) or the strip is in its flush or in the drain after an abort, but
more than 8 beats are committed to the 16-beat output FIFO and not yet seen
taken. A withheld slot sets the bit. While a stall lasts, a withheld slot
comes every ``ALIGN`` cycles, so a write of 1 to bit 2 leaves the bit set
(at 16 lanes the hold never drops) or it is set again within two
``s_axi_aclk`` cycles (at 8 lanes). The controller sees a beat taken at
edge ``T`` from the cycle after edge ``T + 2``. The slot grid and the
commit of a final pass are internal. In a steady stream the numbers above
fix the withheld slot from the ports, and the testbench checks the setting
edge there.

With the matcher always ready, credit never holds a slot back, so the bit
stays clear and the workload's rate is unchanged. A matcher stall while the
DMA leaves the engine idle sets nothing, because no slot waits: between
frames, or while a strip waits for pixels, the controller has no start to
make.

In a flush or a drain a slot is due at every decision, whether or not it
carries a descriptor, so every decision that finds more than 8 beats
committed and not seen taken withholds a slot. There the ports show the
slot grid only while descriptors leave at the slot rate, and the rule of a
steady stream holds while they do. Beyond that:

- A stall sets the bit when ``desc_ready`` is low at every edge from one
  that offers a beat of a descriptor, any of its beats, until
  ``2 SLOT_CYCLES`` edges after the edge that offered its first beat (16
  at 16 lanes, 32 at 8 lanes), and the two descriptors that leave after
  it are its neighbours in the same emitted row. The three final passes
  fall in consecutive slots, so the third one's slot finds more than 8
  beats of the first two committed and not seen taken. Across the end of
  an emitted row the stall must be longer by one slot for each column
  outside the emitted window.
- A stall that begins after every descriptor of the strip was taken sets
  nothing in that flush or drain.
- Otherwise the bit is free. A stall that begins with only one or two
  descriptors of the strip left to be taken is such a case, because the
  outcome depends on how many flush or drain slots follow the last final
  pass.

With ``D`` the cycle of a withheld slot and ``E1`` the ``clk`` edge that
ends it, the bit is set at the first ``s_axi_aclk`` edge from ``E3``, the
third ``clk`` edge after ``D``, so at ``E3`` or ``E4``. A read whose
address is taken at that edge or earlier returns the value from before the
set, and a read whose address is taken at a later edge returns it set, so
a read taken at ``E5`` or ``E6`` sees it. The bit belongs to the AXI reset
domain, like the other two status bits. Writing 1 to bit 0 or bit 1 leaves
it, and writing 1 to bit 2 leaves them. Before release 1.4 bit 2 read zero,
so software that ignores it is unaffected.

Geometry registers (``FRAME_SIZE``, ``STRIP_WIDTH``, ``CLIP_LEVEL``) may be
written at any time. The engine copies them when it accepts a frame start,
and each frame keeps one value of each for its whole length. Which frame a
write reaches is given in `When requests meet`_.

When requests meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - write address before, with or after write data
     - all three are accepted; the slave holds whichever comes first and
       answers when it has both
   * - timing of a write and a read
     - a write takes effect at the edge that takes the later of its
       address and data, and ``bvalid`` is high from the cycle after that
       edge; ``rvalid`` is high from the cycle after the edge that takes
       the read address
   * - a second write before ``bready`` took the first response
     - ``awready`` and ``wready`` stay low until the response is taken
   * - a second read before ``rready`` took the first response
     - ``arready`` stays low until the response is taken
   * - read and write in the same cycle, same register
     - a read whose address is taken at the same edge as the later of a
       write's address and data returns the value from before the write
   * - ``STATUS`` write of 1 in the cycle a marker error sets it
     - the bit stays set
   * - ``STATUS`` write of 1 to bit 1 at the edge that sets
       ``FRAME_SENT`` (from release 1.2)
     - the bit stays set
   * - last beat of a frame taken, and ``STATUS`` read (from release 1.2)
     - ``FRAME_SENT`` is set at the first ``s_axi_aclk`` edge at least six
       ``clk`` edges after the edge that takes the beat. A read whose
       address is taken at that edge or earlier returns the value from
       before the set, and a read whose address is taken at a later edge
       returns it set, so a read taken 8 or 9 ``clk`` edges after the
       beat sees it
   * - next frame's pixels accepted while the last descriptors of the
       previous frame are still in the engine (from release 1.2)
     - ``FRAME_SENT`` is set by the previous frame's last descriptor,
       whatever the new frame's geometry
   * - marker error after a frame's last pixel was accepted: a frame start
       that fails its check, or an error in the next frame (from release
       1.2)
     - the frame is whole, its flush runs in full and its last descriptor
       sets ``FRAME_SENT``
   * - marker error in the last strip of a frame (from release 1.2)
     - the frame's last descriptor is never sent and ``FRAME_SENT`` is not
       set by that frame; descriptors of the strip whose gathers were
       issued before the error still leave
   * - frame start where it is not expected (from release 1.2)
     - the cut frame never sets ``FRAME_SENT``; the new frame sets it when
       its own last descriptor is taken
   * - core reset that takes effect (the third edge after ``rst_n``
       falls) at the edge that takes a frame's last beat or at one of the
       six edges after it (from release 1.2)
     - the event may be lost on its way west, so whether ``FRAME_SENT``
       is set is free. A core reset that takes effect at a later edge
       leaves the bit set
   * - ``STATUS`` write of 1 to bit 2 at the edge that sets
       ``OUTPUT_STALL`` (from release 1.4)
     - the bit stays set
   * - ``STATUS`` read at the edge that sets ``OUTPUT_STALL`` (from
       release 1.4)
     - the read returns the value from before the set, and a read taken at
       a later edge returns it set
   * - ``OUTPUT_STALL`` and ``FRAME_SENT`` or ``MARKER_ERROR`` set at one
       ``s_axi_aclk`` edge (from release 1.4)
     - both are set, and a write of 1 to one bit clears that bit alone
   * - write of 1 to bits 0, 1 and 2 together (from release 1.4)
     - all three clear, except a bit that the same edge sets
   * - matcher stall during a strip's flush, or during the drain after
       a marker error (from release 1.4)
     - ``OUTPUT_STALL`` as `Output stall (from release 1.4)`_ gives for
       a flush or a drain, and a marker error also sets ``MARKER_ERROR``,
       each by its own event
   * - matcher stall with no pixel waiting and no flush or drain running
       (from release 1.4)
     - ``OUTPUT_STALL`` stays clear
   * - withheld slot whose matcher stall ends before the bit is set (from
       release 1.4)
     - the bit is set all the same, at the edge given above. A stall that
       withholds no slot sets nothing
   * - marker error seen in ``STATUS`` and in ``MARKER_ERRORS``
     - ``STATUS.MARKER_ERROR`` is set at the first ``s_axi_aclk`` edge at
       least three ``clk`` edges after the edge that takes the bad pixel
       word, so it may trail the counter by one ``s_axi_aclk`` cycle
   * - counter read in the cycle the counter steps
     - the value from before the step; a counter shows an event at most 8
       ``clk`` cycles after it happens at the port
   * - write of a geometry register near a frame start
     - a write that takes effect at or before the ``clk`` edge that takes
       the frame start's word applies to that frame, and one that takes
       effect at a later edge applies from the next frame start
   * - write to a read-only register or an unmapped address
     - ignored, response OKAY
   * - marker error, and frame start where it is not expected
     - see :doc:`specification`, Pixel input

Resets
------

The synchronizer's two stages and two distribution stages give the edge
counts below, and the testbench checks them.

.. list-table::
   :header-rows: 1

   * - event
     - effect at the ports
   * - ``rst_n`` falls
     - from the third rising edge of ``clk`` after it, ``pix_ready``,
       ``desc_valid`` and ``desc_last`` are low and the core is in reset; a beat in transfer
       is cut, and the matcher, on the same reset, discards its partial
       descriptor
   * - ``rst_n`` rises
     - the core leaves reset at the fourth rising edge after it;
       ``pix_ready`` is high in the cycle after the fifth edge, so the
       first pixel is taken at the sixth
   * - ``s_axi_aresetn`` sampled low
     - from that edge ``awready``, ``wready``, ``arready``, ``bvalid`` and
       ``rvalid`` are low, registers return to their reset values, a
       pending response is lost. ``STATUS.FRAME_SENT`` stays clear at
       every edge that samples ``s_axi_aresetn`` low, so a frame's last
       beat whose setting edge (the first ``s_axi_aclk`` edge at least six
       ``clk`` edges after the take) samples it low is lost, and one
       taken up to seven ``clk`` edges before the edge that samples it
       high again sets the bit after the reset (from release 1.2)
   * - ``rst_n`` low (from release 1.2)
     - ``STATUS.FRAME_SENT`` keeps its value, and the frame in progress
       never sets it
   * - ``s_axi_aresetn`` sampled low (from release 1.4)
     - ``STATUS.OUTPUT_STALL`` stays clear at every edge that samples
       it low. A withheld slot whose setting edge samples it low is lost,
       and one whose setting edge samples it high again sets the bit
   * - ``rst_n`` low (from release 1.4)
     - ``STATUS.OUTPUT_STALL`` keeps its value. With ``R`` the edge at
       which the core reset takes effect (the third edge after ``rst_n``
       falls), a withheld slot whose ``E1`` or ``E2`` is ``R`` or later
       is lost. One whose ``E3`` is ``R`` sets the bit if ``E3`` is an
       ``s_axi_aclk`` edge, so that case is free, and one whose ``E3``
       comes before ``R`` sets it. In reset no slot is withheld
   * - ``s_axi_aresetn`` sampled high again (``OUTPUT_STALL`` from
       release 1.4)
     - ``awready``, ``wready`` and ``arready`` are high in the first
       ``s_axi_aclk`` cycle after the edge that samples it high. A read of
       ``STATUS`` taken at the first edge after it returns
       ``OUTPUT_STALL`` clear, unless a stall in progress set it at the
       edge that sampled the reset high
   * - ``rst_n`` high again (from release 1.4)
     - a ``STATUS`` read in the first ``s_axi_aclk`` cycle after the core
       leaves reset returns ``OUTPUT_STALL`` as edge ``R`` left it,
       changed since only by writes and AXI resets, because no slot can be
       withheld until the FIFO fills again
