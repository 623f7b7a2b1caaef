r31: release 1.3, release run on a clean rebuild: SIGNOFF PASS
==============================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` ran from a fresh clone of
commit ``63e1491`` with an empty build folder, placed where the lock check
reads the locked copy. That commit differs from r30's ``6834f80`` in the
recorded figures (``runs/signoff.csv``) and in documents and records only.
The run rebuilt synthesis to the GDS and the hand-off views, ran the
sign-off command at the release bars, then the own checks, and took 72
minutes, beside a CI run for part of it. The routed DEF is byte for byte
that of r30 (md5 ``619c1660``).

The sign-off passed 31 checks, with nothing open::

   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  lock         2 of 2 items passed, 2 s
   PASS  slack        42 of 42 items passed, 813 s
   PASS  bench        16 of 16 items passed, 856 s
   PASS  coverage     3 of 3 items passed, 1572 s
   PASS  ir           2 of 2 items passed, 2413 s
   PASS  gatesim      24 of 24 items passed, 3100 s
   PASS  drc          3 of 3 items passed, 3132 s
   PASS  mutants      2 of 2 items passed, 3309 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       4 of 4 items passed, 374 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dde: 31 passed; not applicable: frozen, antenna, levels

``lock`` found none of the 40 locked files (``rtl/``, the constraints,
the limits and the test cases) missing or changed. ``frozen`` does not apply (no ECO), ``antenna``
does not (the kit has no antenna rules) and ``levels`` does not (no
hardened block inside). ``record`` found every main figure within its
tolerance of ``runs/signoff.csv`` (r30). At the release bars the extra
bench does not count: coverage and mutants are the design's own twelve
runs alone, lines 100 %, branches 99.7 %, mutants 26 of 30 and 18 of 20,
with the six survivors listed in ``doc/verification.rst``. The own checks
passed: the four-state reset check on the RTL and the final netlist, scan
shift through all 16 chains, SLVT share (4.1 %), the floorplan check with
its spare items, the bus report and the view check (14 of 14). The figures
are those of r30 (:doc:`r30_recorded_signoff`). The summary with its notes
and the own checks' result lines is in ``r31_release_excerpt.txt``.

The DRC deck runs on a sample of 113 of the die's 561 windows of 10 um.
Two more draws of the same size on the GDS of this run
(``signoff run signoff/dde.toml --only drc --seed N`` with N = 2 and 3,
each with its own output folder) also passed, with 55,864 and 58,162
markers in rules that stock blocks break too. The draws may overlap, so
together they still do not cover every window.
