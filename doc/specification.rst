Dense descriptor engine specification
=====================================

The dense descriptor engine ``dde`` computes a SIFT-flow descriptor for every
pixel of a luma frame. Frames arrive from the frame-store DMA in vertical
strips, one 16-bit pixel word per transfer, and every descriptor leaves as
eight 128-bit beats with the frame coordinate of its pixel. The block runs at
1.188 GHz (``clk``, 0.842 ns) with an AXI4-Lite slave on ``s_axi_aclk``
(594 MHz, divided from ``clk`` and synchronous to it). It is one flat ASAP7
block with 17 SRAMs.

This document is the reference for the RTL, the Python model
(``model/dde_model.py``) and the testbench. The ports and registers are
specified in :doc:`interface`, and the review findings in
:doc:`design_review`.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``LANES``
     - 16 (8 allowed)
     - normalization lanes, a divisor of 128
   * - ``SLOT_CYCLES``
     - 128 / ``LANES``
     - clock cycles in a pixel slot (8 at 16 lanes)
   * - ``ALIGN``
     - 32 / ``LANES``
     - a slot starts only on a cycle whose number is a multiple of ``ALIGN``
   * - ``FLUSH_EXTRA``
     - see `Flush`_
     - slots after the ``W`` flush slots of a strip
   * - ``OUT_DEPTH``
     - see `Flow control`_
     - output FIFO depth in beats, a multiple of 8

Strips and emitted descriptors
------------------------------

A frame is ``F`` columns by ``H`` rows (fields ``WIDTH`` and ``HEIGHT`` of
register ``FRAME_SIZE``, 1280 x 720 at reset). It is cut into strips of
``W`` columns (``STRIP_WIDTH``, 256 at reset). Every strip holds all ``H``
rows of its columns, and the DMA sends each strip in raster order, row by
row, strip after strip.

Strip ``k`` starts at frame column ``s(k)``:

- ``s(0) = 0``
- ``s(k+1) = min(s(k) + W - 18, F - W)``

Strip ``k`` is the last strip of the frame when ``s(k) = F - W``. The strip
count is therefore ``ceil((F - W) / (W - 18)) + 1`` for ``F > W``, and 1 for
``F = W``. At the reset geometry the six strips start at 0, 238, 476, 714,
952 and 1024.

A strip emits the descriptors of strip rows 9 to ``H - 10`` and of strip
columns ``e(k)`` to ``W - 10``, where

- ``e(0) = 9``
- ``e(k+1) = s(k) + W - 9 - s(k+1)``

so every frame column from 9 to ``F - 10`` is emitted exactly once. A strip's
one-sided gradient at its first and last column reaches only the outermost
emitted column beside a seam (strip column 9 when ``e(k) = 9``, and strip
column ``W - 10``), through the outer tap of the outer cell column, so
these descriptors differ slightly from a frame-wide computation. At the
reset geometry ``e(k) = 9`` for the first five strips and ``e(5) = 175``.
Descriptors leave in the order of their pixels in the DMA stream: strip by
strip, and row by row within a strip. The tag of a descriptor is its frame
coordinate ``(s(k) + x, y)``.

The register ranges are 32 to 256 for ``W``, ``W`` to 2047 for ``F`` and 20
to 1023 for ``H``. Outside them the descriptors are unspecified, but the
engine keeps accepting pixels and never stalls.

Arithmetic
----------

Every step below is exact integer arithmetic, and the model follows it bit
for bit. ``>>`` is an arithmetic shift right (rounding toward minus
infinity), and ``isqrt(n)`` is the largest integer whose square is at most
``n``. ``L(x, y)`` is the luma of strip column ``x`` and row ``y``.

Gradient
~~~~~~~~

The gradient of pixel ``(x, y)`` is a central difference, one-sided at the
strip's first and last column and at the frame's first and last row::

    gx = L(min(x+1, W-1), y) - L(max(x-1, 0), y)
    gy = L(x, min(y+1, H-1)) - L(x, max(y-1, 0))

Both lie in -255 to 255. Row ``y`` grows downward.

Magnitude and angle
~~~~~~~~~~~~~~~~~~~

The absolute values are folded into the first octant and rotated by an
eight-step CORDIC in vectoring mode:

- ``ax = |gx|``, ``ay = |gy|``, ``swap = (ay > ax)``
- ``X0 = 4 max(ax, ay)``, ``Y0 = 4 min(ax, ay)``, ``Z0 = 0``
- for ``i`` = 0 to 7, with ``A = (256, 151, 80, 41, 20, 10, 5, 3)``:
  if ``Y >= 0`` then ``X' = X + (Y >> i)``, ``Y' = Y - (X >> i)``,
  ``Z' = Z + A[i]``, else ``X' = X - (Y >> i)``, ``Y' = Y + (X >> i)``,
  ``Z' = Z - A[i]``
- magnitude ``m = X8 >> 2`` (at most 594, 10 bits)
- angle ``z = min(max(Z8, 0), 256)``, in units of 45/256 degrees

``X`` stays within 0 to 2379 and ``Y`` within -2379 to 2379. The CORDIC gain
(about 1.647) is left in ``m``, because normalization removes it.

Orientation binning
~~~~~~~~~~~~~~~~~~~

The octant ``o`` and the fraction ``f`` (0 to 256) place the gradient angle
at ``(o + f/256) x 45`` degrees:

.. list-table::
   :header-rows: 1

   * - signs
     - ``swap = 0``
     - ``swap = 1``
   * - ``gx >= 0``, ``gy >= 0``
     - ``o = 0``, ``f = z``
     - ``o = 1``, ``f = 256 - z``
   * - ``gx < 0``, ``gy >= 0``
     - ``o = 3``, ``f = 256 - z``
     - ``o = 2``, ``f = z``
   * - ``gx < 0``, ``gy < 0``
     - ``o = 4``, ``f = z``
     - ``o = 5``, ``f = 256 - z``
   * - ``gx >= 0``, ``gy < 0``
     - ``o = 7``, ``f = 256 - z``
     - ``o = 6``, ``f = z``

Orientation ``o`` receives ``(m (256 - f)) >> 8``, orientation
``(o + 1) mod 8`` receives ``(m f) >> 8``, and the other six receive 0. We
call the result ``G[o](x, y)``, 10 bits unsigned.

Triangle filters and cells
~~~~~~~~~~~~~~~~~~~~~~~~~~

With the weights ``w = (1, 2, 3, 4, 3, 2, 1)`` for offsets -3 to 3:

- horizontal: ``Hf[o](x, y) = (sum w[k] G[o](x+k, y)) >> 4``, 10 bits
- vertical: ``C[o](x, y) = (sum w[k] Hf[o](x, y+k)) >> 5``, 9 bits. A cell
  whose taps all lie inside the strip is at most 221, because the gradients
  of columns x and x + 2 share a pixel and cannot both reach 128 with the
  same sign, so bit 8 of such a cell is always zero

A tap outside the strip or the frame has an unspecified value. No emitted
descriptor reads one, because its cells lie 6 columns and rows inside the
emitted window, and the filters reach 3 further.

Descriptor layout
~~~~~~~~~~~~~~~~~

The descriptor of pixel ``(x, y)`` holds the 128 cell values
``C[o](x - 6 + 4c, y - 6 + 4r)`` for ``c``, ``r`` in 0 to 3 and ``o`` in 0
to 7. Value ``v`` (0 to 127) travels in beat ``b = v / 16`` as byte
``j = v mod 16``, in bits ``8j+7:8j`` of ``desc_data``, with

- column index ``c = b / 2``
- orientation ``o = 2 (j / 4) + (b mod 2)``
- row index ``r = j mod 4``

This order follows the gather schedule (even orientations in even beats),
so that no unit reorders values. The matcher sees a fixed permutation of
the usual layout, and a Euclidean distance does not depend on it.

Normalization
~~~~~~~~~~~~~

With ``d[v]`` the 128 cell values and ``CLIP`` the 16-bit register
``CLIP_LEVEL`` (13107, about 0.2, at reset):

- ``S1 = sum d[v]^2`` (below 2^24)
- ``n1 = isqrt(16 S1)`` (14 bits)
- ``t = (n1 CLIP) >> 18`` (clip level in cell units, 12 bits)
- ``u[v] = min(d[v], t)``
- ``S2 = sum u[v]^2``
- ``n2 = isqrt(16 S2)``
- ``r = 0`` if ``n2 = 0``, else ``floor(2^24 / n2)`` (23 bits)
- ``q[v] = min(255, (u[v] r) >> 13)``, the 8-bit output byte

Clipping at ``t`` before any division is the same as clipping the
normalized vector at ``CLIP / 65536``. A descriptor of a flat region
(``S1 = 0``) is all zeros. ``q`` is ``512 u / sqrt(S2)`` rounded down and
saturated.

Pixel input
-----------

``pix_data`` carries the luma in bits 7:0 and six markers in bits 13:8.
Bits 15:14 must be zero. Every pixel carries the markers that are true of
it, so a line marker stands on every pixel of its line and a strip marker
on every pixel of its strip:

.. list-table::
   :header-rows: 1

   * - bit
     - marker
     - true for strip column ``x``, row ``y`` of strip ``k``
   * - 8
     - first pixel of line
     - ``x = 0``
   * - 9
     - last pixel of line
     - ``x = W - 1``
   * - 10
     - first line of strip
     - ``y = 0``
   * - 11
     - last line of strip
     - ``y = H - 1``
   * - 12
     - first strip of frame
     - ``k = 0``
   * - 13
     - last strip of frame
     - ``s(k) = F - W``

A pixel with bits 8, 10 and 12 set and bits 15:14 clear is a frame start.
The geometry (``F``, ``H``, ``W``, ``CLIP``) is copied from the registers
when a frame start is accepted, and holds for the whole frame.

The engine waits for a frame start after reset, after a marker error and
after the last pixel of a frame, and drops every word that is not one
without counting it. A frame start is checked against the geometry it
copies, and one that fails counts as a marker error and opens no frame.
Within a frame the engine expects the pixels of the geometry in order, and
checks every marker bit and bits 15:14 of every pixel. A pixel that differs
from the expectation is a marker error:

- ``STATUS.MARKER_ERROR`` is set and ``MARKER_ERRORS`` counts one.
- The strip in progress is abandoned. Descriptors whose gather was issued
  before the error still leave, and no later descriptor of that frame does.
  If the error is found after ``p`` pixels of the strip passed their checks
  (the bad word is not counted), the gathers of items
  ``i <= p - 1 - (10 W + 14)`` were issued, and those inside the emitted
  window leave. An error on a strip's first pixel leaves the previous strip
  complete.
- Input is dropped until the next frame start, which is accepted at once.
  ``pix_ready`` while input is dropped is given in :doc:`interface`.

A frame start where a pixel of the frame is expected is such a marker
error, and it opens the new frame at once. An unexpected frame start that
fails its check counts two marker errors and opens no frame.

A pixel that is dropped is not counted again, so one broken line counts
once. The new frame starts on an emptied pipeline: its first slot waits
until the abandoned strip's descriptors have left the lanes.

Slots
-----

The engine works in pixel slots of ``SLOT_CYCLES`` cycles. The slot
controller in the centre starts a slot when all of these hold:

- at least ``SLOT_CYCLES`` cycles have passed since the last slot start
- the cycle number is a multiple of ``ALIGN``
- the west input buffer holds a pixel, or the slot is a flush slot
- the output FIFO has room for 8 beats beyond every beat already committed

In a slot, three kinds of work step once: the front end and the horizontal
filters take one pixel (or one flush column), every slice issues the reads
of one gather, and the lanes' final pass sends one descriptor if one is
ready. Everything else (bus stations, the vertical filter, the bank
read-modify-writes, the cell return and the lanes' first passes) moves on
valid bits in every cycle, so the latency bounds below hold in clock
cycles whatever gaps the DMA or the matcher leave.

Slot ``n`` of a strip carries pixel ``n`` of the strip's raster order, for
``n`` from 0 to ``H W - 1``, and slots ``H W`` onward are flush slots. A slot
writes the cells of column item ``n - 4W - 4`` (strip column
``(n - 4) mod W``), and issues the gather of descriptor item
``n - 10W - 14``, where item ``i`` is strip pixel ``(i mod W, i / W)``. The
four slots between a cell write and the gather that reads it give the write
time to land.

Flush
~~~~~

After the last pixel of every strip the controller runs
``W + FLUSH_EXTRA`` flush slots without taking a pixel. The first ``W`` of
them feed the last row's one-sided gradient (the front end replicates row
``H - 1``), and the rest issue the last gathers and let the lanes send
their last descriptors. The gather of the strip's last descriptor, item
``(H-10) W + W - 10``, falls in slot ``H W + W + 4``, so ``FLUSH_EXTRA``
covers those 5 slots plus the lanes' slot lag:

``FLUSH_EXTRA = 4 + ceil((t_v + t_r + 1) / SLOT_CYCLES) + ceil((t_i + 1) / SLOT_CYCLES)``

with ``t_v`` the cycle of a gather's last lane vector after its slot start,
``t_r`` the lanes' latency from the last vector to ``final_ready`` and
``t_i`` the latency from ``final_go`` to ``idle``. This gives 12 at 16
lanes and 10 at 8 lanes. The RTL holds ``FLUSH_EXTRA`` with an assertion:
the lanes are idle in the decision cycle of every strip's first slot.

Memories
--------

.. list-table::
   :header-rows: 1

   * - bank
     - macro
     - word (address = strip column)
     - accesses per slot
   * - luma buffer
     - ``fakeram7_256x32``
     - ``L(x, y-1)`` in 7:0, ``L(x, y-2)`` in 15:8
     - 1 read, and 1 write in a pixel slot
   * - magnitude bank (one per orientation)
     - ``fakeram_256x64``
     - ``Hf`` of the 6 previous rows, 10 bits each, newest in 9:0
     - 1 read, 1 write
   * - cell bank (one per orientation)
     - ``fakeram_256x128``
     - ``C`` of the 13 newest rows, 9 bits each, newest in 8:0
     - 1 read, 1 write, 4 gather reads

Every write is a read-modify-write of the whole word, which shifts the
rows up by one field and puts the new value in the lowest. Unused bits are
written as zero. The chip enables are held low while ``scan_en`` is high.

The cell bank holds 13 rows because a gather of a descriptor whose newest
cell row is ``R`` still needs row ``R - 12`` of the columns to its left
after row ``R`` has been written there. A gather reads rows ``R - 12``,
``R - 8``, ``R - 4`` and ``R`` (fields 12, 8, 4 and 0) of one column and
returns them as a 36-bit vector, ``R - 12`` in bits 8:0.

Cell-bank schedule
~~~~~~~~~~~~~~~~~~

Each cell bank has one port and six accesses per slot. Slice ``s`` issues
the gather read of column index ``c`` (column ``x - 6 + 4c``) in gather
cycle ``psi(s) + ALIGN c``, counted from the slice's gather start, with

- 16 lanes: ``psi(s) = s mod 2`` (even slices on even cycles)
- 8 lanes: ``psi(s) = 2 (s mod 2) + s / 4``, which is 0, 2, 0, 2, 1, 3, 1,
  3 for ``s`` from 0 to 7 (slices ``s`` and ``s + 2`` together)

so that in every cycle the lanes receive the values of one beat (16 lanes)
or one half beat (8 lanes). Slot starts are aligned to ``ALIGN``, and every
slice receives its gather start and its filter data at fixed offsets from
the slot start, so each access keeps one phase modulo ``ALIGN``. A slice's
read-modify-write uses only cycles of phase ``psi(s) + ALIGN/2`` modulo
``ALIGN``, and never meets a gather read, whatever gap separates two slots.
The slice checks this with an assertion. The phase of a bank access is that of the
cycle in which its chip enable is at the macro pins, and the access is
clocked in at the end of that cycle.

Latency bounds
--------------

.. list-table::
   :header-rows: 1

   * - bound
     - from
     - to
     - limit
   * - filter to bank
     - the horizontal filter's output register holds column ``x``
     - the cycle that ends with the edge that writes column ``x`` into the
       cell bank, farthest slice
     - 16 cycles
   * - bank to lanes
     - a gather read is clocked into the cell bank
     - its values are in the lanes' input register
     - 6 cycles

Both are RTL parameters, held by assertions that every bench run executes,
and measured at the ports of the slice and gather unit tests with random
input gaps and output stalls, at both lane counts.

The lanes raise ``final_ready`` 27 cycles (16 lanes) or 35 cycles (8
lanes) after a descriptor's last vector is in their input register. The
final pass reads the entry from the cycle of ``final_go``, and the first
beat follows 2 (or 3) cycles later. The slot controller gives ``final_go``
in every slot that finds ``final_ready`` high. The lanes hold 6 (or 5)
descriptors, which covers every issue whose first vector reaches the input
register at most 13 (or 29) cycles after ``issue_valid``.

Flow control
------------

The input side has a small buffer at the west edge. In a frame
``pix_ready`` is high when the buffer has room, and in core reset it is
low. While input is dropped it follows the rule in :doc:`interface`. The
slot controller sees the buffer's fill a few cycles late, and the buffer
is deep enough that a sustained stream is not throttled by that round trip.

The output FIFO sits at the east edge. The slot controller counts beats
committed to it (reserved by a final pass and not yet reported as sent) and
starts a slot only when ``OUT_DEPTH`` allows 8 more. With ``c`` the cycles
from a slot start until the controller has taken back the credit of the
slot's eighth beat, back-to-back slots need
``OUT_DEPTH >= 8 (1 + floor(c / SLOT_CYCLES))``, a multiple of 8. The
credit of the eighth beat is back 15 cycles after the slot start at 16
lanes and 23 at 8 lanes, so ``OUT_DEPTH`` is 16 at both.

Frame sent (from release 1.2)
-----------------------------

The matcher may start its pass over a frame only when every descriptor of
the frame has been taken, which ``STATUS.FRAME_SENT`` reports (see
:doc:`interface`). The slot controller sets a frame-end bit on the gather
of each frame's last descriptor, the item ``(W - 10, H - 10)`` of the strip
with ``s(k) = F - W``, counted on the frame's own copy of the geometry. The
bit stands beside the 21-bit tag, and it travels with the tag through the
lanes' tag queue, the descriptor bus and the output FIFO, so it stays with
its descriptor whatever follows. The next frame's pixels may be accepted
while the previous frame's last descriptors are still in the lanes, and its
first slots may run while they are on the descriptor bus or in the FIFO.

The event reaches the bit through these registers, with ``T`` the ``clk``
edge that takes the eighth beat of a descriptor with the frame-end bit:

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - reset
   * - ``T``
     - frame-sent register of the output unit, loaded with the take
     - core
   * - ``T + 1`` to ``T + 4``
     - frame-sent bit of the counter-events stations ``u_sent_st1``,
       ``u_count_st2``, ``u_count_st3`` and ``u_count_st4``
     - core (the valid bit)
   * - ``T + 5``
     - the two hold registers in the west, which keep the event for two
       cycles (``T + 5`` to ``T + 7``)
     - core
   * - first ``s_axi_aclk`` edge from ``T + 6``
     - ``STATUS.FRAME_SENT``
     - AXI

The event is the valid bit of ``u_count_st4`` and its frame-sent bit
together, because a station's data registers keep their last value. The
``DESCRIPTORS`` counter steps at ``T + 5`` from the same station. Exactly
one ``s_axi_aclk`` edge falls in the hold, and two frame ends are at least
28 descriptors apart, so no event is merged or lost. A set and a clear at
the same edge leave the bit set, and an edge that samples
``s_axi_aresetn`` low leaves it clear.

The gather of a frame's last descriptor is issued in the last strip's
flush, after every pixel of the frame was accepted. An abort mark is
acted on only between strips or while a strip takes pixels, so a marker
error after a frame's last pixel (a frame start that fails its check, or an
error in the next frame) leaves the flush of that frame whole. An abandoned
strip issues no further gathers, so a broken frame never sets the
frame-end bit. A core reset empties the tag queue, the FIFO and the
stations, which drops a frame-end bit or an event in flight. Outside the
register ranges no frame-end bit may be sent (with ``H`` below 20 no row is
emitted), so ``FRAME_SENT`` is free there.

Output stall (from release 1.4)
-------------------------------

The SoC's frame scheduler needs to know whether the matcher's back-pressure
slowed the engine during a frame, which ``STATUS.OUTPUT_STALL`` reports
(see :doc:`interface`). The slot controller flags a withheld slot: a
decision cycle in which the spacing and phase allow a start and a pixel,
flush or drain slot is due, but the credit check fails. Its own register
``output_stall`` takes that flag, and the register unit holds it for two
cycles and sets the status bit, as it does for the marker error. With
``D`` the decision cycle:

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - reset
   * - ``E1``, the end of ``D``
     - ``output_stall`` of the slot controller
     - core
   * - ``E2``
     - the two hold registers of the register unit, which keep the event
       for two cycles (``E2`` to ``E4``)
     - core
   * - first ``s_axi_aclk`` edge from ``E3``
     - ``STATUS.OUTPUT_STALL``
     - AXI

Exactly one ``s_axi_aclk`` edge falls in the hold, so no event is lost on
the way. At 16 lanes withheld slots follow each other every second cycle
and keep the hold high for as long as the stall lasts, and at 8 lanes they
come every fourth cycle, so every hold still sets the bit. A set and a clear at the same
edge leave the bit set, and an edge that samples ``s_axi_aresetn`` low
leaves it clear. A core reset clears ``output_stall`` and the hold
registers, which drops an event in flight, and a reset slot controller
withholds nothing.

The event needs no bus station. In release 1.3 the slot controller's
decision registers (``slot_open``, ``state``, ``head``) stand at x = 44 to
62 um near the north edge, beside the input unit whose reports they read,
and the credit register ``credit_ok`` at x = 162 um. The status registers
of the register unit stand at x = 7 to 11 um. The way from the decision
registers is under 60 um, and the one from ``credit_ok`` 100 to 130 um,
as long as the path that already feeds the start decision there. Both are
single stages of the plan (see :doc:`bus_plan`), timed by the sign-off.

Release 1.4 was a metal-only change of release 1.3 (see :doc:`eco`), and
from release 1.5 the change is in the RTL, placed and timed like the rest
of the logic. In release 1.4 its four registers and their logic were spare
cells, mapped as the section "Spare cells" says. ``output_stall`` and the two hold registers took
``clk`` spares and the status bit one of the six ``s_axi_aclk`` spares of
the west region. None of them is enabled or gated, so no hold multiplexer
was needed, and each takes its unit's reset in its data input. A taken
flop kept its spare's name, so that the layout showed no cell added or
removed, and the mapping's list gave the register that it stood for.

Throughput
----------

At 16 lanes one slot takes 8 cycles, so the engine takes 148.5 Mpixel/s and
completes at most 148.5 M descriptors/s. A strip costs
``H W + W + FLUSH_EXTRA`` slots. A frame of 1280 x 720 needs six strips of
720 x 256 pixels, 132.7 Mpixel/s at 120 frames/s, and the flush adds about
0.15 %. At 8 lanes a slot takes 16 cycles and the engine serves 720p at 60
frames/s.

Speed grades (from release 1.5)
-------------------------------

From release 1.5 one layout serves two speed grades, as parts binned from
one mask set. The 1.188 GHz grade is the one specified above. The 1.32 GHz
grade (``dde_fast``) runs ``clk`` at 0.758 ns, eight cycles per 165 MHz
pixel slot, with ``s_axi_aclk`` at 1.516 ns, still divided by two from
``clk``. The function, the ports, every cycle count of :doc:`interface` and
both latency bounds are the same in both grades. The layout is closed at
0.758 ns and signed off at both periods, and the constraints take the grade
from the variable ``CLK_PERIOD``. Both grades are signed off at every corner,
so the grade of a part is the SoC's choice of bin and not a property of this
block. The sustained bench runs at each grade's own period, and each grade's
power and IR drop take the activity of its own run.

.. list-table:: Timing budget (ps, SS unless noted)
   :header-rows: 1

   * - item
     - 1.188 GHz
     - 1.32 GHz
   * - ``clk`` period
     - 842
     - 758
   * - ``s_axi_aclk`` period
     - 1,684
     - 1,516
   * - uncertainty, setup and hold
     - 25 and 8
     - 25 and 8
   * - between ``clk`` and ``s_axi_aclk``, with the 20 ps pin skew
     - 45 and 28
     - 45 and 28
   * - derates, cells and nets (SRAMs 10 %)
     - 5 %
     - 5 %
   * - ``clk`` insertion at SS and FF (mean at the registers, r36)
     - 268 and 183
     - the same tree
   * - derate on 100 ps of unshared clock path
     - 10
     - 10
   * - DMA input and output, 45 %
     - 379
     - 341
   * - descriptor output and ``desc_ready``, 55 %
     - 463
     - 417
   * - warp-grid input and output, 40 %
     - 337
     - 303
   * - AXI4-Lite input and output, 40 % of ``s_axi_aclk``
     - 674
     - 606
   * - left inside the block for a register-to-register path
     - 817
     - 733

Port budgets count from the registers' mean clock arrival, as the
integration notes state, so the insertion delay is not charged to a port
path. A port path inside the block has the period less its budget and the
setup uncertainty, so a DMA input has 438 ps at 1.188 GHz and 392 ps at
1.32 GHz.
The AXI ports keep more than 880 ps at either grade. The crossing between
the clocks is timed on one ``clk`` period, because an ``s_axi_aclk`` edge is
also a ``clk`` edge, and loses the 20 ps pin skew on top of the uncertainty.

No pipeline stage was added for the faster grade. At 0.758 ns the placed
design met setup with ideal clocks, and after the tree the remaining misses
(lane arithmetic and the front end's filter sums) were repaired by sizing
and by SLVT cells on the failing paths, within the 32 % share. Both latency
bounds therefore keep the counts that the RTL's parameters give: at the
farthest slices 9 or 10 cycles from filter output to cell-bank write (the
extra cycle waits for the phase of the slice's rewrite, which the bank
schedule fixes), against 16, and 5 cycles from cell-bank read to lane
input, against 6. The slot keeps its 8 cycles. The clock tree follows the
plan of release 1.3 (gate copies by region under the tree builder's tree),
built again on the new placement, with an insertion delay of 268 ps at SS
(r36).

At 1.32 GHz the SRAMs take their stated power scaled by the clock ratio
(3.333, 2.222 and 1.111 mW), and IR drop is judged against the same 3 %
per rail. A pixel rate of 147.8 Mpixel/s, the 133 Mpixel/s of 720p120 scaled
by the same ratio, is the faster grade's throughput target.

Clocks and resets
-----------------

``clk`` times everything but the AXI4-Lite slave, which runs on
``s_axi_aclk`` at half the rate. The SoC divides ``s_axi_aclk`` from
``clk``, so their rising edges are aligned at the block's pins, and the
two are timed as one synchronous pair. The integration notes give the
skew allowed between the two pins, which the constraints add to the
uncertainty between the clocks.

``rst_n`` is asynchronous at the pin. It is synchronized by two flops with
asynchronous clear (``dde_reset_sync``) and then distributed over pipeline
stages, and the core's synchronous reset takes effect at a fixed edge count
given in :doc:`interface`. The core reset opens every clock gate, so that
gated flops see it. ``s_axi_aresetn`` is synchronous to ``s_axi_aclk`` and
reaches the whole slave in the cycle it is sampled.

Clock tree
~~~~~~~~~~

Hold padding in release 1.0 came mostly from the 5 % derates acting on
clock paths that two registers do not share. Its gates sat where placement
left them, and a gate's registers could lie 250 um apart (a lane entry),
so the branches of two gates parted near the root. The tree of release 1.1
keeps every gated branch inside one floorplan region:

- A clock gate whose registers lie in several regions (west, slices 0 to
  7, centre, east, as in :doc:`bus_plan`) is copied, one copy for each
  region, with the same enable and test enable. The copies are proved as
  enables by the equivalence check, like the gates themselves.
- Every gate and copy is placed at the centroid of its registers. The gates
  of bus stations stay in the stations' bands. A copy far from its enable's
  source gets its clock earlier than its registers, and the clock-gating
  check on its enable is timed and repaired like any other path.
- The tree builder then builds ``clk`` from the pin to the gates and the
  ungated registers and below each gate to its registers, with a 30 ps skew
  target. It clusters the sinks by place, which keeps the branches of one
  region together.
- The tree's buffers are SLVT (``BUFx24`` at the root, ``BUFx12f`` below),
  an exception to the rule that SLVT serves repair only. That takes about a
  sixth off the insertion delay, and with it off what the derates cost on
  unshared paths. They are counted against the SLVT share with the repair
  cells.

We first built the tree as a design of our own: root, three trunk buffers,
a tap per region, gate copies for every few leaves and leaves of up to 24
registers (run r16). It came out slower than the builder's tree (351 ps at
SS) with a spread of 235 ps between registers. Its trunk nets carry long
wires and many loads, and the gate level added several hundred gate copies,
each with the input load of a large buffer. Its SRAM branches could not
reach the lead window below, so it was dropped.

The insertion delay is 267.6 ps at SS and 182.8 ps at FF (the sign-off's
mean arrival at the registers, r36). We aimed at 250 ps.
Eight or nine cells stand between the pin and a register, about 25 ps each
at SS, and the root net alone adds about 20 ps of wire.

The SRAM clock pins should lead the registers' mean clock arrival by 60 to
80 ps at the fast corner and by at most 110 ps at the slow one, so that
hold at their inputs is met by skew. The upper bound keeps the setup budget
of the paths into the SRAMs and the hold of the registers an SRAM feeds,
whose typical view gives 218 ps of clock-to-output at every corner. Each
SRAM hangs on an early net of the tree through a short
string of buffers of its own, and where no net gives a lead in the window
the nearest one is taken. In the tree of release 1.5 the leads are 35.2
to 60.9 ps at FF and 65.5 to 96.9 ps at SS (the clock-tree step's report,
r36's layout), so 16 of the 17 SRAMs lead by less than 60 ps at FF. Hold
repair pads the SRAM inputs that the skew does not cover.

The ``s_axi_aclk`` tree is delayed at its root to the ``clk`` tree's mean
insertion at the fast corner, where hold binds. The two trees share no
path, so the crossing's hold budget holds the 8 ps uncertainty, the 20 ps
pin skew allowance and the derates on both insertions (about 20 ps at FF).
Hold repair covers that on the crossing paths.

A core reset alone empties the pipeline, ends a descriptor in transfer,
drops ``pix_ready`` and ``desc_valid``, clears the core counters and waits
for a frame start. The registers keep their values. An AXI reset alone
returns the registers to their defaults and drops any pending response,
while the core finishes the frame on its copy of the geometry.

Modes
-----

``func`` is the functional mode. ``shift`` is scan shift at 100 MHz on both
clocks, with ``scan_en`` and ``test_mode`` high. In ``func`` the SoC holds
``scan_in`` low. ``test_mode`` holds every
clock gate open. Every flop is a scan flop except the two reset synchronizer
stages. There are 16 chains, stitched by location after global placement,
and the ``s_axi_aclk`` domain has a chain of its own.

Once the clock tree stands, the chains are stitched again along a
depth-first walk of each clock's tree. At every tree cell the walk takes the
branches from the latest clock arrival at the fast corner to the earliest,
and the flops of a leaf from nearest to nearest. The walk takes scan flops
only, so the two reset synchronizer stages never join a chain. The ``clk``
walk is cut into 15 chains of equal length, and the ``s_axi_aclk`` walk is
the last chain. Consecutive flops then share their leaf or hang on sibling leaves,
and a join between branches mostly captures no later than it launches, so
shift hold needs little padding. Where a join still misses hold in
``shift`` by more than 15 ps, a lockup latch on the launching leaf, open
while that clock is low, passes the data on. Release 1.0 kept the chains in
bands by location and needed 672 latches.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - region
     - function
   * - ``dde_input``
     - west
     - pixel register, marker checks, frame copy of the geometry, input
       buffer, push reports to the slot controller
   * - ``dde_axi_regs``
     - west
     - AXI4-Lite slave, registers, ``STATUS`` (with ``FRAME_SENT`` from
       release 1.2 and ``OUTPUT_STALL`` from release 1.4), core counters
   * - ``dde_front``
     - west
     - luma buffer, gradients, CORDIC, orientation binning
   * - ``dde_hfilter``
     - west
     - eight horizontal triangle filters in shift registers
   * - ``dde_slice`` (x8)
     - slices
     - magnitude bank, vertical filter, cell bank, gather reads
   * - ``dde_slot_control``
     - centre
     - slot starts, flush, strip origins, emitted window, tags, credits
   * - ``dde_gather``
     - centre
     - gather register, lane vector assembly
   * - ``dde_lanes``
     - centre
     - first passes (norms, clip), final pass (scale, quantize, beats)
   * - ``dde_output``
     - east
     - output FIFO, port registers
   * - ``dde_feedthrough``
     - centre
     - the warp-grid register
   * - ``dde_station``
     - buses
     - one bus station: a data register and a valid bit

The wrappers ``dde_sram_256x128``, ``dde_sram_256x64``, ``dde_sram_256x32``,
``dde_clock_gate`` and ``dde_reset_sync`` hold the only kit cells and
macros of the RTL.

Slot steps
~~~~~~~~~~

The slot controller sends every slot start west as a step, over stations,
with a flag that tells a pixel step from a flush step. A pixel step pops
one pixel from the input buffer. The front end counts steps from the
strip's first pixel, so it knows the strip column and row of every step
without carrying them. The input unit reports every accepted pixel to the
controller in order, with a frame-start flag and a strip-end flag, and
reports a marker error as an abort mark in the same order. The controller
thus knows which slot carries a frame's first pixel, where a strip ends
and where a strip was abandoned.

After an abort mark the controller issues no emitting gather for the
abandoned strip, runs ``FLUSH_EXTRA`` drain steps so the lanes empty, and
then waits for the next frame start.

Every unit that uses the geometry copies it at the step or slot of the
frame's first pixel, because the input unit may already have taken the
next frame's first pixel while the last strip is still being flushed.

Buses
~~~~~

Every bus station is a register that moves its data in every cycle, with
a valid bit. :doc:`bus_plan` gives each station's planned place and layers. All slices receive the filter broadcast after the same number
of stations, and all cell returns reach the gather after the same number,
so every slice keeps the same schedule apart from its phase ``psi(s)``.

.. list-table::
   :header-rows: 1

   * - bus
     - width
     - from, to
     - stations
   * - step
     - 1 + 1
     - slot controller to front end
     - 2
   * - push report
     - 4 + 1
     - input unit to slot controller
     - 2
   * - filter broadcast
     - 8 x 10 + 8 + 1
     - horizontal filter to every slice
     - 3
   * - gather start
     - 8 + 1
     - slot controller to every slice
     - 2
   * - cell return
     - 36 + 1 per slice
     - every slice to the gather
     - 2
   * - descriptor
     - 128 + 21 + 1 + 1 + 1 (frame end from release 1.2)
     - lanes to the output FIFO
     - 1
   * - beat sent
     - 1 + 1 (its station, shared with the counter events, holds 2 + 1 from
       release 1.2)
     - output FIFO to the slot controller
     - 1
   * - geometry
     - 11 + 10 + 9 + 16
     - input unit's frame copy to the centre
     - 1
   * - counter events
     - 2 + 1 (frame sent from release 1.2)
     - output FIFO to the registers, the beat-sent station first
     - 4

Floorplan
---------

The block is one row of five regions, west interface, slices 0 to 3,
centre, slices 4 to 7 and east interface, whose places and contents
:doc:`bus_plan` gives. In a slice the cell bank stands on the south edge
and the magnitude bank on the north edge at the east end, so the slice's
logic fills the channel between them and the area under the magnitude
bank. Pin edges of the SRAMs keep a 2 um halo.

Spare cells (from release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.3 the layout carries clusters of spare cells, so that a
later change can be made in the metal and via layers alone. We sized them
from the one functional change made so far, the frame-sent ECO of release
1.2, which added 116 cells. The ECO placed each new register beside a
register of its clock leaf and each gate near its loads, so we count the
cells by their place in the 1.2 layout, not by unit. Most registers of the
output FIFO, for example, stand in the slices 4 to 7 region.

.. list-table::
   :header-rows: 1

   * - region
     - cells added in 1.2
     - of them flops
     - spare cells at least
     - spare flops at least
   * - west
     - 16
     - 1
     - 32
     - 2
   * - slices 0 to 3
     - 80
     - 15
     - 160
     - 30
   * - centre
     - 5
     - 2
     - 10
     - 4
   * - slices 4 to 7
     - 15
     - 6
     - 30
     - 12
   * - east
     - 0
     - 0
     - 0
     - 0

The last two columns are twice the change. A change made with spares
cannot pick its cell types, so we also remapped the 92 gates of the 1.2
change by hand onto the cluster's kinds: a three-input AND-OR term takes a
NAND2 and an inverter, an AO33 five gates and an inverter, an OA332 seven
gates, an AND5 four gates and an inverter, an XNOR an XOR and an inverter.
Each of the three registers with a synchronous reset and the one with an
enable adds a gate and an inverter. That gives about 164 NAND, NOR, AOI
and OAI gates, 96 inverters, 13 XOR gates and 24 flops (the inverters
include one for each flop's ``QN``).

.. list-table::
   :header-rows: 1

   * - region
     - 1.2 change remapped (gates, inverters, XOR, flops)
     - spares (gates, inverters, XOR, flops)
   * - west
     - 27, 16, 0, 1
     - 48, 24, 6, 12
   * - slices 0 to 3
     - 122, 62, 13, 15
     - 144, 72, 18, 36
   * - centre
     - 1, 4, 0, 2
     - 72, 36, 9, 18
   * - slices 4 to 7
     - 14, 14, 0, 6
     - 144, 72, 18, 36
   * - east
     - 0, 0, 0, 0
     - 24, 12, 3, 6

So every region holds twice the raw change and once the remapped one.
The cluster has the kinds and ratio that the remap asks for:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - use
   * - ``SDFHx1``
     - 2
     - scan flop, the design's own register
   * - ``INVx1``
     - 4
     - polarity, and the flop's inverted output
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - two-input logic, reset terms
   * - ``AOI22x1``, ``OAI22x1``
     - 2 each
     - AND-OR logic, and a hold mux for an enabled register
   * - ``XOR2x2``
     - 1
     - parity and compare
   * - ``HB1xp67``
     - 1
     - delay cell for hold
   * - ``TIELOx1``
     - 2
     - ties the 33 spare inputs low, at most 17 each
   * - ``TIEHIx1``
     - 1
     - a constant one for the change, unloaded

Clusters stand on a grid of three rows across the core (33.1 um each) and
a whole number of columns in each region, at most 31 um wide:

.. list-table::
   :header-rows: 1

   * - region
     - columns
     - clusters
     - spare cells
     - spare flops
   * - west
     - 2
     - 6
     - 96
     - 12 (6 on ``s_axi_aclk``)
   * - slices 0 to 3
     - 6
     - 18
     - 288
     - 36
   * - centre
     - 3
     - 9
     - 144
     - 18
   * - slices 4 to 7
     - 6
     - 18
     - 288
     - 36
   * - east
     - 1
     - 3
     - 48
     - 6
   * - block
     - 18
     - 54
     - 864
     - 108

The 864 spare cells are 1.75 % of the 49,270 placed cells of release 1.2,
and 2.1 % with the 162 tie cells. Their area is 118 um2, 0.24 % of the core,
so the outline stays as frozen.

A cluster serves the standard cells of its grid cell. After global
placement, with the bus stations fixed, it is placed at the place of the
one cell of its grid cell that is nearest, in Manhattan distance, to the
farthest of them (the signal pins count as cells, since their buffers come
later). From there it moves to the nearest point that is clear of every
SRAM and its halo and 1 um clear of every bus station cell. In the slices
the SRAMs leave the channels, the area under the magnitude banks and the
pockets above the cell banks, so a cell can be farther from its cluster
than half a column and half a row (31.7 um). The plan allows 40 um from
every standard cell to the nearest full cluster. The legalizer puts the
cluster's cells on free sites beside its place, and they are then fixed,
so later legalization leaves the cluster whole. Spare cells may stand in a
station's band like any other logic, because the station cells are
already fixed there.

The tie cells drive the spare gates' inputs and the flops' data inputs, so
no input floats and no spare switches. Spare gate outputs are left open.
Spare gates, tie cells and tie nets are marked do-not-touch, so repair
neither resizes nor removes them. The spare flops cannot be marked that
way, because the tree builder must take them as sinks.

Every spare flop is a scan flop of the ungated tree. Its clock pin hangs on
``clk`` (in the west region one flop of each cluster on ``s_axi_aclk``, as
the AXI slave lies there), its scan enable on ``scan_en``, and it sits in
the chains of its clock like any register, stitched in tree order. Scan
shift thus tests the spare flops, and their outputs drive only the next
scan input or a ``scan_out`` gate. Signal routing starts at M2, so no net
has an M1 wire beyond a cell's own pin shapes.

A metal-only change that takes a spare:

- moves a gate's inputs from the tie net to the function's nets and joins
  its output to the loads,
- moves a flop's data input from the tie net to its function and joins its
  output ``QN``, which stays on the chain, to the new loads. Clock, scan
  enable and chain keep their wires, so the tree and the chain order do
  not change. ``SDFHx1`` has only an inverted output, so the change inverts
  its data or adds an inverter,
- gives a register that its unit resets the unit's synchronized core reset
  in its data input (a NOR2 or a NAND2 and an inverter), because
  ``SDFHx1`` has no reset pin,
- builds a register that holds its value (an enabled or gated register) as
  a hold mux from an ``AOI22x1`` or ``OAI22x1`` and the flop's output. The
  mux selects on the unit's whole gate enable, reset term included. The
  spare flop then runs on the ungated tree and costs the clock power of one
  register,
- takes a flop of the right clock. An ``s_axi_aclk`` register takes one of
  the six in the west region. A path between a spare on one clock and a
  register on the other is timed as a crossing of the synchronous pair,
- renames a spare flop that it takes into a bus station into the station's
  hierarchy, so that the bus report places and times it with the station,
- meets hold on its new paths with the cluster's delay cell and those of
  neighbouring clusters, one or more in a row, and keeps the delay cells
  that stand in front of a changed endpoint where they still serve. The restored hold margins of release 1.3 (10 ps at
  the clock tree, 5 ps after routing) keep the paths that the change does
  not touch clear of hold repair,
- changes M2 to M7 and vias V1 to V6 only. Cells, M1 and the rails, and the
  top's M8 and M9, stay as they are.

The floorplan check holds the plan on the placed layout in CI and on the
final layout in ``make signoff``: the clusters by region with their exact
cells, the 40 um distance, the station clearance, the ties (each input on a
low tie of its own cluster, at most 17 a tie, the high tie unloaded), the
open gate outputs, the flops' outputs on the chain alone, and each flop's
clock, ungated, its scan enable and its chain.

Release 1.4 took 36 spares: 4 flops (three on ``clk`` in slices 0 to 3,
the ``s_axi_aclk`` flop of one west cluster), 13 NOR2, 7 NAND2, 6
inverters, 3 OAI22, 2 AOI22 and one delay cell, all in the west and
slices 0 to 3 regions. The west region has 3 of its 12 NOR2 and 7 of its
12 NAND2 left, and every other kind at least 5 of 6 or 10 of 12; the
other regions are nearly whole. The spare report of the ECO
(``e0_spares.rpt``) lists what is left by region and kind.

RTL freeze
----------

The RTL is frozen at the state of commit ``bd9fd98``, after the first full
pass through routing and a whole sign-off run called for no further RTL
change. At that netlist (16 lanes, 7,691.8 um2 of cells at synthesis and
17,204.9 um2 of SRAMs), 50 % starting utilization and the 5:1 shape give:

.. list-table::
   :header-rows: 1

   * - outline
     - width (um)
     - height (um)
     - area (um2)
   * - die
     - 505.494
     - 103.680
     - 52,409.6
   * - core
     - 501.174
     - 99.360
     - 49,796.7

These figures come from the floorplan of runs r04 to r06. The die area joins
the limits as a goal, and a later RTL change needs a reason from a report,
a review or a failing test.
