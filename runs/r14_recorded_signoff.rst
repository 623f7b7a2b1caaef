r14: clean rebuild, whole sign-off recorded: SIGNOFF PASS
=========================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from a fresh clone of
commit ``2585f3e``, with an empty build folder, standing beside the locked
limits. It rebuilt synthesis to the GDS and the hand-off views (the routed
DEF is again that of r12), ran the whole sign-off and the own checks, and
took 60 minutes (11 for the layout).

The sign-off ended in SIGNOFF PASS with 30 checks passed; ``frozen``,
``antenna``, ``levels`` and ``record`` were not applicable to this run.
``lock`` passed, the four planted faults each failed
their check, and the three ``[[rebuilt]]`` views equalled the committed
ones. The run wrote ``runs/signoff.csv`` (commit ``bc2476c``).

Its figures are those of r13 (same layout): setup +22.3 ps at SS, hold
+9.5 ps at FF, ``shift`` setup +523.5 ps, IR drop VSS 0.96 % and VDD
0.77 %, power 107.9 mW, clock skew 60.9 ps, 748,567 um of wire with no
router violation, lines 100 % and branches 342 of 343, mutants 26 of 30
and 18 of 20.

The own checks passed: four-state reset check, scan shift through all 16
chains (16,527 flops), SLVT share 9.1 %, floorplan check, bus report (all
ten buses, stations within 1.9 um) and the view check (14 of 14 items).

The report itself stood in the build folder of a machine that was replaced
afterwards, so no excerpt of it is kept here; the release run r15 repeats
the sign-off and keeps its excerpt.
