r37: release 1.5, release run of both grades
============================================

``make signoff THREADS=8 SIGNOFF_LEVELS=2 SIGNOFF_JOBS=7
SIGNOFF_ARGS=--release`` ran on a fresh clone of ``929386d`` in an empty
build folder, on an otherwise idle machine. Synthesis, layout, GDS and
views were built from the clone, and the routed DEF is the same file as
that of r35 and r36 (MD5 ``4888fd17``), so the figures are those of r36.

Both levels gave SIGNOFF PASS at the release bars, with nothing open:

- ``dde`` (1.188 GHz): 31 passed, lock 3 of 3, rebuilt 5 of 5, record 16
  of 16, faults 4 of 4, goals 2 of 2; not applicable: frozen, antenna,
  levels
- ``dde_fast`` (1.32 GHz): 30 passed, lock 3 of 3, rebuilt 5 of 5, record
  16 of 16, goals 2 of 2 (158.4 Mpixel/s against 147.8); not applicable:
  frozen, antenna, levels, faults

Every own check passed: the four-state reset check on the RTL and the
final netlist, scan shift through all 16 chains, the SLVT share (10.9 %),
the floorplan check on the final layout with the spare clusters, the bus
report at both grades and the view check at both grades. The run took about 93
minutes, the layout 10 of them.

``runs/r37_release_excerpt.txt`` holds each level's checks and the own
checks' verdict lines. The record check compared every figure with
``runs/signoff.csv`` of r36 and found all of them equal. At the release
bars coverage and mutants count the design's own bench alone: 100 % of
lines, 352 of 353 branches, and 26 of 30 and 18 of 20 mutants at both
grades, with the survivors of ``doc/verification.rst``.

The twelve bench runs took 43 s in each of the two sign-offs; alone on an
idle machine they took 43 s at 0.842 ns and 48 s at 0.758 ns (``--only
bench``), over the 40 s guideline. The two
frame-sent runs with their chained tests take 18 to 20 s of that.

Not run at the release bars: the two extra benches (``scan_en`` and the
status bench), which the command leaves out there. Both ran, and passed,
in the coverage and mutants of CI on ``929386d``.
