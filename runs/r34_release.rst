r34: release 1.4 at the release bars
====================================

A fresh clone of ``670c66c`` in a folder beside the locked copies (so that the lock check reads the
locked copies) was built from an empty ``build/`` at ``THREADS=8``:
release 1.3 through the GDS and the views, then the ECO of release 1.4
through its GDS and views. The rebuilt DEFs are those of r30 to r33 (md5
``619c1660`` for release 1.3, ``19a4161b`` for release 1.4). The two
levels were then signed off with ``--release`` side by side, each with 7
processes: ``make base-signoff`` on ``670c66c``, and ``make eco-signoff``
after the clone was brought to ``bd1b57b``, whose changes from
``670c66c`` are ``runs/signoff.csv`` and records only.

::

  SIGNOFF PASS dde: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS dde_eco: 31 passed; not applicable: antenna, levels, faults
  PASS  lock         3 of 3 items passed (dde), 2 of 2 (dde_eco)
  PASS  record       16 of 16 items passed (each level)
  PASS  frozen       11 of 11 items passed (dde_eco)

The own checks of both levels (four-state reset, scan shift, SLVT share,
floorplan check, bus report, view check) and those of the ECO (proof of
the patched synthesis, ECO check cases, mask comparison) passed; the
verdict lines are in ``r34_release_excerpt.txt``. The release 1.3 level
took 75 minutes. The twelve bench runs took 46 s on the patched copy with
both levels running, over the sign-off's 40 s guideline, which is a note
and not a bar.

Every own check passed on both levels. The figures are those of r33:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - setup SS, hold FF (ps)
     - +30.0, +9.4
     - +30.0, +9.4
   * - cells added, removed, moved, resized; nets rerouted
     - 
     - 0, 0, 0, 0; 95
   * - spares taken
     - 
     - 36 (4 flops)
   * - masks that differ from release 1.3
     - 
     - M2 to M7, V1 to V6
   * - IR drop VDD / VSS, power
     - 0.90 % / 1.08 %, 108.9 mW
     - 0.90 % / 1.08 %, 108.9 mW

Not run: ``make signoff`` in one piece from this clone. Its two sign-off
targets ran separately, as described above, to fit the two levels into
the time at hand.
