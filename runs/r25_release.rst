r25: release 1.1, release run on a clean rebuild: SIGNOFF PASS
==============================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` ran from a fresh clone of
commit ``f0aa0df`` (flow, constraints and RTL as in ``fb50acb``) with an
empty build folder. It rebuilt synthesis to the GDS and the hand-off views,
ran the sign-off command at the release bars, then the own checks, and took
27 minutes. The routed DEF is byte for byte that of r24.

The sign-off passed 31 checks, with nothing open::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  slack        42 of 42 items passed, 519 s
   PASS  routing      6 of 6 items passed, 731 s
   PASS  ir           2 of 2 items passed, 804 s
   PASS  drc          3 of 3 items passed, 1155 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       4 of 4 items passed, 112 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dde: 31 passed; not applicable: frozen, antenna, levels

``frozen`` does not apply (no ECO), ``antenna`` does not (the kit has no
antenna rules) and ``levels`` does not (no hardened block inside).
``record`` found every main figure within its tolerance of
``runs/signoff.csv`` (r24). The own checks passed: the four-state reset
check on the RTL and the final netlist, scan shift through all 16 chains,
the SLVT share (3.8 %), the floorplan check, the bus report and the view
check (14 of 14). The figures are those of r24
(:doc:`r24_recorded_signoff`). The whole summary with its notes and the
own checks' result lines is in ``r25_release_excerpt.txt``.

The DRC deck runs on a sample of 113 of the die's 561 windows of 10 um.
Two more draws of the same size on the GDS of this run
(``signoff run signoff/dde.toml --only drc --seed N`` with N = 2 and 3)
also passed, with 54,447 and 56,837 markers in rules that stock blocks
break too. The draws may overlap, so together they still do not cover
every window.
