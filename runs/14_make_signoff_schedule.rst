make signoff of the three releases in one working session
=========================================================

``make signoff`` builds releases 1.0, 1.1 and 1.2 from a clean checkout,
signs off their six configurations, and runs every own check and hand-off
simulation on each release's layouts. It is meant to fit one working session
with room: about 4.5 hours on this machine's 15 cores and 48 GiB. This record
holds the two clean runs of the whole target and what changed between them.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - commit
     - schedule
     - wall time
     - result
   * - e13825f
     - three recipes at a time, every sign-off run on four cores; the 1.1 and
       1.2 tops' runs wait for the whole 1.0 top run, whose exported database
       their ``[frozen]`` start is; the 1.1 top's two DRC draws one after the
       other after its run; the release runs and further DRC draws of the 1.2
       layouts ran beside it in the same clone
     - 5 h 28 min (10:05 to 15:33 UTC)
     - SIGNOFF PASS on all six, missed the 4.5 hours (``13_release_1_2.rst``)
   * - aab3a29
     - the top's runs on six cores, the two DRC draws side by side
     - not run: superseded by ff7cfb8 before any ``make signoff`` ran it
     -
   * - ff7cfb8
     - three recipes at a time on five cores each; the ``[frozen]`` start of
       the 1.1 and 1.2 tops written by ``make top-frozen-start`` (a run of
       the 1.0 top's ``placement`` check alone), so each top run follows its
       own tile's run; the DRC draws follow the 1.0 top's run; nothing else
       ran on the machine
     - 2 h 34 min (17:06:01 to 19:40:29 UTC)
     - SIGNOFF PASS on all six, exit 0

The cause of the first miss was read from the sign-off runs' own folders of
e13825f: the machine sat half idle. Each top run's longest check was
``mutants`` (6,539 s in the 1.0 top's run), the 1.1 and 1.2 tops' runs began
only at 12:41, when the 1.0 top's run ended, and from then on two runs on
four cores each, and at the end one DRC draw on four, held the machine. The
only input that those two runs took from the 1.0 top's run was the database
that sign-off exports from the 1.0 top's DEF (``layout/final.odb``), which it
writes in the run's first seconds. A run of the ``placement`` check alone
(16 s, ``--out build/signoff/bert_top_start``) wrote a ``final.odb`` byte for
byte equal (md5 2e350af8) to that of the whole 1.0 top run of e13825f, so
``signoff/bert_top_eco.toml`` and ``signoff/bert_top_vt.toml`` now start
``[frozen]`` from it. With three top runs side by side, six cores each would
ask for 18 of the 15 cores, so every sign-off run gets five, and three
recipes at a time fill the machine.

Timeline of ff7cfb8
-------------------

From the ``.signoff`` marker and ``report.json`` of each run folder under
``build/signoff`` (UTC; the tile's flow and synthesis came first, from
17:06):

.. list-table::
   :header-rows: 1

   * - run
     - start
     - end
     - minutes
     - longest check
   * - ``lane_tile``
     - 17:17:03
     - 17:37:15
     - 20
     - ``mutants``, 1,211 s
   * - ``bert_top_start`` (``--only placement``)
     - 17:22:16
     - 17:22:35
     - 0.3
     - ``placement``
   * - ``bert_top``
     - 17:37:23
     - 18:47:48
     - 70
     - ``mutants``, 4,225 s
   * - ``lane_tile_eco``
     - 17:45:30
     - 18:08:11
     - 23
     - ``mutants``, 1,361 s
   * - ``lane_tile_vt``
     - 17:51:21
     - 18:14:05
     - 23
     - ``mutants``, 1,364 s
   * - ``bert_top_eco``
     - 18:08:25
     - 19:13:42
     - 65
     - ``mutants``, 3,917 s
   * - ``bert_top_vt``
     - 18:14:29
     - 19:16:56
     - 62
     - ``mutants``, 3,746 s
   * - ``bert_top_eco``, ``drc --seed 2``
     - 18:56:11
     - 19:23:58
     - 28
     - ``drc``, 1,667 s
   * - ``bert_top_eco``, ``drc --seed 3``
     - 19:13:51
     - 19:40:28
     - 27
     - ``drc``, 1,598 s

The own checks and hand-off simulations of release 1.0 ran from 18:47 to
18:55, those of 1.1 and 1.2 from 19:24 to 19:28, and the views of the three
releases were written by 19:29. The last DRC draw was the last recipe.

A sampler of ``free`` and the load average every 30 s ran beside it (not
committed): the most memory in use was 27.9 GB, at 18:26 with the three top
runs side by side, and the one-minute load average peaked at 16.7.

Results
-------

::

    SIGNOFF PASS lane_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lane_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lane_tile_vt: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bert_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS bert_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS bert_top_vt: 30 passed; not applicable: antenna, rebuilt, faults, record
    PASS  drc          3 of 3 items passed, 1667 s     (bert_top_eco, --seed 2)
    PASS  drc          3 of 3 items passed, 1598 s     (bert_top_eco, --seed 3)

``runs/signoff.csv`` as the six ``--record`` runs rewrote it is byte for byte
the committed file of e13825f, so every sign-off figure of the three
releases equals that run's (``13_release_1_2.rst``, ``12_release_1_1_signoff.rst``).
``make signoff`` ended with exit 0, so every own check and hand-off simulation
passed on the layouts of each release, and the planted faults failed as they
must (among them ``VT PAIRS FAIL 2 of 141 pairs differ``, ``LEAKAGE FAIL``,
``TILE CLEARANCE FAIL: 13 conflicts``, ``ABSTRACT CARVE FAIL`` and the
inverted counter bit of ``make tile-equiv-fault``).

``build/views_1.2`` was compared with that of e13825f: every file is equal
but the SPEF (the ``*DATE`` line alone differs), the GDS (KLayout's
``LayoutDiff`` found the same cells and shapes in both, at both levels; the
bytes that differ were not read one by one) and the ``MANIFEST`` files, which
list their checksums.

Release bars on the 1.2 layouts
-------------------------------

After ``make signoff`` had ended, ``signoff run --release`` ran on the two
1.2 configurations in the same clone, the tile's on seven cores and the top's
on eight, side by side:

::

    SIGNOFF PASS lane_tile_vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS bert_top_vt: 31 passed; not applicable: antenna, rebuilt, faults

The tile's run took 14 minutes (19:49:53 to 20:03:52 UTC) and the top's 41
(19:49:53 to 20:31:24). With the release bars ``record`` compares each run's
figures with ``runs/signoff.csv`` and ``lock`` the locked files, and nothing
may be pending; both passed.

The 1.1 top's configuration changed in ff7cfb8 (the path of its ``[frozen]``
start, to a database byte for byte equal to the old one), so its release run
was repeated too, on seven cores, once the tile's had ended (20:08:00 to
20:53:19 UTC)::

    SIGNOFF PASS bert_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The 1.0 configurations were not run with the release bars on ff7cfb8: they
passed them at 5f79cc9 (``10_release.rst``), their configurations are
unchanged since, and this run gave the same figures. The tile of 1.1 passed
them at eadce4b (``12_release_1_1_signoff.rst``) and its configuration is
unchanged too.
