Sign-off of both levels
=======================

The tile was signed off first, then the top on the tile's views, layout and
run. The lines below are the verdicts of those runs as printed by the sign-off
command, each check with its item count and the run time at which it ended.
Their figures are in ``runs/signoff.csv``.

lane_tile
---------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   macros       the layout holds no macro
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 10 s
    PASS  design       14 of 14 items passed, 24 s
    PASS  size         2 of 2 items passed, 24 s
    PASS  structure    6 of 6 items passed, 26 s
    PASS  equiv        5 of 5 items passed, 63 s
    PASS  crossings    2 of 2 items passed, 81 s
    PASS  lvs          7 of 7 items passed, 82 s
    PASS  grid         7 of 7 items passed, 117 s
    PASS  routing      5 of 5 items passed, 159 s
    PASS  electrical   13 of 13 items passed, 255 s
    PASS  parasitics   3 of 3 items passed, 256 s
    PASS  slack        30 of 30 items passed, 256 s
    PASS  corners      11 of 11 items passed, 256 s
    PASS  bench        12 of 12 items passed, 268 s
    PASS  power        3 of 3 items passed, 321 s
    PASS  coverage     3 of 3 items passed, 364 s
    PASS  rtl          6 of 6 items passed, 369 s
    PASS  exceptions   3 of 3 items passed, 398 s
    PASS  constrained  19 of 19 items passed, 398 s
    PASS  clocks       10 of 10 items passed, 398 s
    PASS  sdc          20 of 20 items passed, 398 s
    PASS  ir           2 of 2 items passed, 404 s
    PASS  gatesim      18 of 18 items passed, 440 s
    PASS  drc          3 of 3 items passed, 479 s
    PASS  mutants      2 of 2 items passed, 539 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lane_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

bert_top
--------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 26 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    7 of 7 items passed, 32 s
    PASS  design       14 of 14 items passed, 45 s
    PASS  grid         7 of 7 items passed, 48 s
    PASS  equiv        6 of 6 items passed, 124 s
    PASS  crossings    12 of 12 items passed, 151 s
    PASS  parasitics   3 of 3 items passed, 173 s
    PASS  electrical   19 of 19 items passed, 176 s
    PASS  slack        63 of 63 items passed, 178 s
    PASS  corners      14 of 14 items passed, 181 s
    PASS  rtl          6 of 6 items passed, 219 s
    PASS  lvs          7 of 7 items passed, 288 s
    PASS  macros       11 of 11 items passed, 426 s
    PASS  bench        13 of 13 items passed, 467 s
    PASS  routing      6 of 6 items passed, 518 s
    PASS  power        5 of 5 items passed, 562 s
    PASS  coverage     3 of 3 items passed, 608 s
    PASS  clocks       21 of 21 items passed, 619 s
    PASS  constrained  26 of 26 items passed, 619 s
    PASS  exceptions   3 of 3 items passed, 619 s
    PASS  gatesim      16 of 16 items passed, 620 s
    PASS  sdc          31 of 31 items passed, 620 s
    PASS  ir           2 of 2 items passed, 685 s
    PASS  drc          3 of 3 items passed, 1319 s
    PASS  mutants      2 of 2 items passed, 1556 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bert_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's mutants check at this sign-off left three survivors over all
modules (a slicer compare bit of lane 1, the reset term of a clock gate in
lane 3, and an SRAM enable that changes only the macro's idle pins) and two in
control logic (the PRBS15 arm of the fit in lane 5, and bit 4 of the
loss-of-lock window count in lane 2). The tile's left two, both in the
loss-of-lock window sum of a verify word.

Four cases were then added (``margin15``, ``margin31``, ``margin_gaps`` and
``mismatch15``: fixed taps with samples just either side of a threshold in
every UI, a 25-word loss-of-lock window, and a checker set to PRBS15 that is
sent other sequences). Measured again with ``--only
design,bench,coverage,mutants`` on both levels, the slicer compare, the window
count and one of the tile's two survivors are caught: the tile catches 29 of
30, the top 28 of 30 and 19 of 20 in control logic. What survives:

- top, the PRBS15 arm of the fit: it is taken only when PRBS15 is programmed,
  and its only visible effect is a lock one word early after a PRBS7 word
  whose last 15 bits seed a PRBS15 stream. No case builds that stream yet.
- top, the clock gate's reset term: no output reads the resolve registers'
  reset value before the first word overwrites it.
- top, the SRAM enable: it changes only the macro's idle pins.
- tile, the window sum of a verify word: the sum is either 0 or cleared in
  hunt before the next verify word.

The layouts, the RTL and the workload were not changed by these cases, so the
sign-off figures above stand; the gate-level runs of the new cases were
checked with ``--only gatesim`` on both levels.
