r27: clean rebuild of release 1.1, then the ECO
===============================================

``make signoff THREADS=8`` ran from a fresh clone of commit ``3053fe9``
with an empty build folder. Release 1.1 rebuilt exactly (DEF md5
``9e81f5ab``, as r24 and r25) and signed off (``SIGNOFF PASS dde: 31
passed``, record 16 of 16), with every own check passing. The ECO that
followed failed the sign-off on two checks::

   FAIL  rebuilt      fail eco/views/dde_ss.lib: 1 entries differ from build/eco/flow/views/dde_ss.lib
   FAIL  frozen       fail listed: 30 frozen.except names that match no change:
                        u_axi_regs.frame_delayed$_SDFF_PP0_, ...

The ECO had synthesized the frozen RTL, not the patched copy: the main make
exports the design's file list, and the make below it for the copy's
synthesis took that list instead of the one in ``eco/design.json``. The
netlist edits were then empty and the layout unchanged, so the frozen
table's names matched nothing. In the working build the copy had been
synthesized by hand first, which hid it. The copy's list is now given on
the command line, and the edit stage stops when the patch changes no
register. The committed timing views of 1.2 had also been written before
the fixes of r26 and were written again (commit ``0555d15``).

The ECO then ran again on the same rebuilt release 1.1, from an empty ECO
folder, with ``make eco-signoff THREADS=8`` at commit ``0555d15`` (31
minutes). Every check passed but record, which has no row for ``dde_eco``
before a recorded run::

   SIGNOFF FAIL dde_eco (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

and every own check passed: the proof of the patched synthesis
(equivalent), the bad netlist case of ``eco check``, the four-state reset
check, scan shift through all 16 chains (16,551 flops), SLVT 3.8 %, the
floorplan check with the ECO's chain spread, the bus report and the view
check.
