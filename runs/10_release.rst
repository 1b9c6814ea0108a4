Release bars
============

``make release`` ran ``signoff run --release`` on both levels right after the
``make signoff`` of commit 5f79cc9 (``08_final_signoff.rst``), on the same
layouts and build folder, in 29 minutes. Both levels passed. With the release
bars the ``record`` check compares the run's figures with ``runs/signoff.csv``
(within 2%) and passes, and nothing is pending. The same bars had also passed
on the layouts of the run at commit ef6ba15.

lane_tile
---------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   macros       the layout holds no macro
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 10 s
    PASS  grid         7 of 7 items passed, 17 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    6 of 6 items passed, 29 s
    PASS  design       14 of 14 items passed, 38 s
    PASS  equiv        5 of 5 items passed, 62 s
    PASS  parasitics   3 of 3 items passed, 77 s
    PASS  electrical   13 of 13 items passed, 79 s
    PASS  slack        30 of 30 items passed, 80 s
    PASS  corners      11 of 11 items passed, 86 s
    PASS  lvs          7 of 7 items passed, 106 s
    PASS  crossings    2 of 2 items passed, 187 s
    PASS  exceptions   3 of 3 items passed, 203 s
    PASS  constrained  19 of 19 items passed, 203 s
    PASS  clocks       10 of 10 items passed, 203 s
    PASS  sdc          20 of 20 items passed, 203 s
    PASS  routing      5 of 5 items passed, 216 s
    PASS  bench        12 of 12 items passed, 310 s
    PASS  coverage     3 of 3 items passed, 312 s
    PASS  rtl          6 of 6 items passed, 334 s
    PASS  gatesim      18 of 18 items passed, 353 s
    PASS  power        3 of 3 items passed, 360 s
    PASS  ir           2 of 2 items passed, 378 s
    PASS  drc          3 of 3 items passed, 386 s
            note: the deck ran on 36 of the die's 54 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 432 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lane_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

bert_top
--------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 16 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  structure    7 of 7 items passed, 21 s
    PASS  design       14 of 14 items passed, 29 s
    PASS  grid         7 of 7 items passed, 36 s
    PASS  equiv        6 of 6 items passed, 60 s
    PASS  crossings    12 of 12 items passed, 105 s
    PASS  lvs          7 of 7 items passed, 181 s
    PASS  parasitics   3 of 3 items passed, 191 s
    PASS  electrical   19 of 19 items passed, 191 s
    PASS  slack        63 of 63 items passed, 191 s
    PASS  corners      14 of 14 items passed, 191 s
    PASS  macros       11 of 11 items passed, 279 s
    PASS  rtl          6 of 6 items passed, 308 s
    PASS  routing      6 of 6 items passed, 371 s
    PASS  coverage     3 of 3 items passed, 375 s
    PASS  power        5 of 5 items passed, 422 s
    PASS  ir           2 of 2 items passed, 618 s
    PASS  bench        13 of 13 items passed, 626 s
    PASS  gatesim      16 of 16 items passed, 663 s
    PASS  clocks       21 of 21 items passed, 786 s
    PASS  constrained  26 of 26 items passed, 786 s
    PASS  exceptions   3 of 3 items passed, 786 s
    PASS  sdc          31 of 31 items passed, 788 s
    PASS  drc          3 of 3 items passed, 1139 s
            note: the deck ran on 162 of the die's 810 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1320 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bert_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The DRC deck ran on the same share of windows as in a normal run (36 of 54 in
the tile, 162 of 810 at the top). The tile's deck was also run with two other
draws of windows (``signoff run signoff/lane_tile.toml --only drc --seed 2``
and ``--seed 3``) on the layouts of ef6ba15, which are the same, and both
passed. The top was not run with other draws.
