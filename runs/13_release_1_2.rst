Release 1.2: threshold recovery
===============================

Release 1.2 swaps cells of the routed 1.1 databases to a higher-threshold
twin of their master where slack allows (Integration notes, section "Release
1.2"). The pass was tried three times in the build of the 1.1 sign-off
(commits 54040a3 to e13825f, ``make vt`` and ``signoff run`` on the 1.2
configurations without ``--record``), and ``make signoff`` then ran on commit
e13825f in a fresh clone with an empty build folder, built all three
releases and gave SIGNOFF PASS for all six configurations.

Verdicts
--------

::

    SIGNOFF PASS lane_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bert_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS lane_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bert_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS lane_tile_vt: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bert_top_vt: 30 passed; not applicable: antenna, rebuilt, faults, record

``signoff run --release`` on the same layouts, in the same clone while
``make signoff`` went on::

    SIGNOFF PASS lane_tile_vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS bert_top_vt: 31 passed; not applicable: antenna, rebuilt, faults

The figures of all six runs are in ``runs/signoff.csv``, which
``signoff run --record`` wrote. Every figure of release 1.0 and 1.1 equals
that of the ``make signoff`` of eadce4b.

``make signoff`` ran on the machine's 15 cores, three recipes at a time, each
sign-off run on four cores and each layout stage on eight threads, from 10:05
to 15:33 UTC: 5 h 28 min, past the target of about 4.5 hours for the whole
run (the ``make signoff`` of eadce4b took 4 h 18 min for two releases, one
step at a time). The top's sign-off runs are the long pole: on four cores
each they took 1 h 50 min (1.0) and 1 h 38 min (1.1 and 1.2, side by side),
against 51 min on eight cores alone in the run of eadce4b, and the 1.1 top's
two extra DRC draws (both passed) took 35 and 40 minutes one after the other
once its sign-off had passed. The release runs and the DRC draws of the 1.2
layouts below ran beside ``make signoff`` and slowed it. Commit ff7cfb8 then
let each top run follow its own tile's run, and its ``make signoff`` took
2 h 34 min with the same figures (``14_make_signoff_schedule.rst``).

Swaps
-----

The floors are those of ``flow/lane_tile/vt_settings.tcl`` and
``flow/bert_top/vt_settings.tcl``: setup 42.0 ps and hold 6.0 ps in the
tile, 102.0 and 8.4 ps at the top, in the pass's own timing, against sign-off
margins of 40 and 5.9 ps, and 100 and 8.0 ps. The guard band is derived in the
Integration notes.

Each session's report is ``reports/vt_MODE.swaps.rpt`` of ``build/lane_tile_vt``
and ``build/bert_top_vt``. In the tile the functional session swapped 1,992
cells and gave 33 back for setup, ``shift`` timed none of the 232 cells that
``func`` left untimed, and the flow session swapped 199 of them. At the top,
``func`` swapped 327, ``bist`` 12 that only it times, ``shift`` none, and the
flow session gave 9 back, on paths that the flow constraints time under the
102 ps floor (their worst setup is +96.0 ps, on a path without a swapped
cell). No session gave a cell back for hold.

.. list-table::
   :header-rows: 1

   * - swap
     - tile
     - top
   * - SLVT to RVT
     - 620
     - 112
   * - SLVT to LVT
     - 403
     - 29
   * - LVT to RVT
     - 1,135
     - 189
   * - total (sign-off ``cells_resized``)
     - 2,158
     - 330
   * - pairs of masters in use, all of one footprint
     - 141
     - 87

Cells by flavour, without fill, taps and decaps (``mix`` in the reports):

.. list-table::
   :header-rows: 1

   * - level
     - RVT
     - LVT
     - SLVT
     - SLVT share
   * - tile 1.1
     - 15,820
     - 2,793
     - 2,101
     - 10.1%
   * - tile 1.2
     - 17,575
     - 2,061
     - 1,078
     - 5.2%
   * - top 1.1 (own cells)
     - 18,657
     - 288
     - 213
     - 1.1%
   * - top 1.2 (own cells)
     - 18,958
     - 128
     - 72
     - 0.4%

Leakage and power
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - tile 1.1
     - tile 1.2
     - top 1.1
     - top 1.2
     - source
   * - leakage at TT, sign-off ``leakage_power_mw``
     - 0.02937 mW
     - 0.01547 mW (-47.3%; goal at most 0.02056)
     - 0.52122 mW
     - 0.51931 mW (the SRAMs' 0.5156 mW in both)
     - sign-off ``power``
   * - of it, the level's own cells at TT
     - 29.37 uW
     - 15.47 uW
     - 5.62 uW
     - 3.71 uW
     - ``power/instances.tsv`` of the sign-off runs, the SRAMs left out
   * - leakage at SS (0.63 V, 100 C), own cells
     - 0.1904 mW
     - 0.1179 mW (-38.1%)
     - 0.0501 mW
     - 0.0394 mW (-21.3%)
     - ``make vt-leakage``
   * - virus power, sign-off ``power_mw``
     - 10.633 mW
     - 10.540 mW
     - 117.215 mW
     - 116.46 mW
     - sign-off ``power``
   * - internal, switching (tile)
     - 6.900, 3.703 mW
     - 6.832, 3.693 mW
     - 
     - 
     - sign-off ``power``
   * - static drop at virus power
     - 0.2204%
     - 0.2201%
     - 1.3027%
     - 1.300%
     - sign-off ``ir``
   * - combined drop at 1.25 times virus power
     - 1.42% in the tiles, 1.63% at SRAM 1
     - 1.41% in the tiles, 1.62% at SRAM 1
     - 
     - 
     - ``make check-ir-combined`` in ``make eco-checks`` and ``make vt-checks``

The top's virus power holds the eight tiles' power from the tile's sign-off
report, so it falls with the tile's. The tile's internal power fell by 1%
with the swaps, on the same workload and activity.

Timing
------

Worst setup and hold slack of the sign-off runs, in ps, 1.1 against 1.2
(``setup_slack_MODE_CORNER_ns`` and ``hold_slack_MODE_CORNER_ns``):

.. list-table::
   :header-rows: 1

   * - level, mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - tile ``func``, 1.1
     - +41.1
     - +21.1
     - +206.8
     - +12.6
     - +282.9
     - +6.1
   * - tile ``func``, 1.2
     - +41.5
     - +27.4
     - +206.9
     - +15.6
     - +283.3
     - +6.2
   * - tile ``shift``, 1.1
     - +5,491.6
     - +21.1
     - +5,642.2
     - +12.6
     - +5,718.3
     - +6.1
   * - tile ``shift``, 1.2
     - +5,491.6
     - +27.4
     - +5,642.3
     - +15.6
     - +5,718.7
     - +6.2
   * - top ``func``, 1.1
     - +104.5
     - +24.6
     - +213.0
     - +13.8
     - +274.8
     - +8.6
   * - top ``func``, 1.2
     - +104.6
     - +32.8
     - +213.0
     - +18.7
     - +274.8
     - +11.2
   * - top ``bist``, 1.1
     - +104.5
     - +24.6
     - +213.0
     - +13.8
     - +274.8
     - +8.6
   * - top ``bist``, 1.2
     - +104.6
     - +32.8
     - +213.0
     - +18.7
     - +274.8
     - +11.2
   * - top ``shift``, 1.1
     - +929.7
     - +24.6
     - +932.4
     - +13.8
     - +933.3
     - +8.6
   * - top ``shift``, 1.2
     - +929.7
     - +33.2
     - +932.4
     - +20.4
     - +933.3
     - +11.4

The swaps raised the tile's worst setup by 0.4 ps: a swapped cell loads its
driver less, and no swap was kept on a path under the floor. Hold rose by
6.3 ps at SS and 0.1 ps at FF. The tile's clock
skew stayed 25.2 ps and its port-register skew 12.6 ps (SS).

The top's worst setup path is the same as in 1.1 (a tile scan output into a lockup latch) and gained 0.1 ps; its worst hold rose from +8.6 to +11.2 ps. ``make vt-checks`` (flat timing across the hierarchy, in every mode at SS and FF): worst setup +38.7 ps (1.1: +38.3), worst hold +6.2 ps (1.1: +6.1), against +35 and +5.9 ps; across the tile boundary +101.4 ps setup (SS) and +22.6 ps hold (FF, ``shift``), as in 1.1; skew 25.2 ps in a tile and 36.7 ps tile to top, mean offsets within +9.5 ps (SS) and +8.9 ps (FF); the tile's views within +1.02 ps (setup) and +1.54 ps (hold) of flat timing.

Frozen figures
--------------

Sign-off ``frozen`` against the 1.1 databases (the tile's
``build/lane_tile_eco/final.def``, the top's 1.0 sign-off database, whose
layout 1.1 kept): 0 changes of ports, logic, clock tree, placement, pins, pin
order, outline, and of M1 to M9 and V1 to V8, at both levels, with no
``except``. Goals: cells added, removed and moved 0, nets rerouted 0, cells
resized 2,158 (tile, goal at most 2,158, the trial's count) and 330
(top, at most 330).

Own checks on the 1.2 layouts
-----------------------------

``make vt-checks`` and ``make vt-handoff-sims`` in this run (Project checks,
section "Checks of release 1.2"), every one passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - footprint of every pair in use
     - 141 pairs in the tile and 87 at the top pass; the planted pin move
       fails, as it must (``make vt-pairs-fault``)
   * - views against 1.1 (``reports/metal.rpt``)
     - equal but for the flavour, as above; the 1.1 abstract against 1.0's
       differs, as it must
   * - leakage at SS (``make vt-leakage``)
     - tile -38.1%, top's own cells -21.3%; 1.1 against itself fails, as it
       must
   * - equivalence of the 1.2 tile netlist with the 1.1 RTL
       (``make vt-equiv``)
     - both jobs equivalent, 163 of 163 compare points compared
   * - layout targets, tile
     - pass: utilization 67.6%, SLVT 5.2% (1,078 of 20,714 cells), 333 pins
       on their edges, routed nets within M1 to M6
   * - layout targets, top
     - pass: SLVT 0.4% (72 of 19,158 cells), channels 9.77 um and empty,
       1,703 pins on their edges, routed nets within M1 to M7
   * - reset state
     - pass on the 1.1 RTL and the 1.2 netlists: 44 control bits of the tile
       and 36 of the top for 400 cycles
   * - scan shift
     - pass: 4 tile chains of up to 876 flops, 16 top chains of up to 2,115
   * - flat slack
     - pass in ``func``, ``bist`` and ``shift`` at SS and FF: worst setup
       +38.7 ps (1.1: +38.3), worst hold +6.2 ps (1.1: +6.1); across the tile
       boundary +101.4 ps setup (SS) and +22.6 ps hold (FF, ``shift``)
   * - skew
     - 25.2 ps in a tile, 36.7 ps tile to top (SS); tiles' mean offset
       within +9.5 ps (SS) and +8.9 ps (FF), against 25 ps
   * - tile model against flat timing
     - within +1.02 ps (setup) and +1.54 ps (hold), against 25 and 8 ps
   * - combined static drop at 1.25 times virus power
     - 1.41% in the tiles and 1.62% at SRAM 1 (1.1: 1.42% and 1.63%),
       against 3%
   * - memory BIST on the routed netlists
     - pass: 4 cases
   * - scan length and stuck flop per chain on the routed netlists
     - pass: 4 tile chains and 16 top chains

The own checks of 1.0 and 1.1 passed in the same run with the figures of the
``make signoff`` of eadce4b.

The SLVT cells left
-------------------

``make vt-kept`` groups the tile's 1,078 SLVT cells by the endpoint of the
worst setup path through each, in ``func`` at SS (``reports/kept.rpt``). Most
stay because every twin would put a path under the 42 ps floor: they lie on
the tile's hardest paths, whose worst slack in the pass is +38 to +45 ps.

.. list-table::
   :header-rows: 1

   * - endpoints of the paths
     - SLVT cells
     - worst setup slack through them (pass, ps)
   * - ``u_dfe_chain.entry_maps[*]``
     - 394
     - +39
   * - ``u_lane_counters.class_count[*][*]``
     - 201
     - +38
   * - ``column[*].u_err_slicer.thresholds[*]``
     - 79
     - +42
   * - ``u_prbs_check.window_sum[*]``, ``reference[*]``, ``class_counts[*]``,
       ``state``
     - 138
     - +41
   * - ``u_lane_counters`` (``ui_count``, ``checked_count``,
       ``error_count``, ``snap_errors``)
     - 82
     - +41
   * - ``u_lms_adapt`` (``tap_acc``, ``ctle_code``, ``level_acc``,
       ``count``, ``interval_count``)
     - 83
     - +42
   * - ``column[*].u_spec_slicer.thresholds[*]``,
       ``column[*].u_dfe_resolve.resolved[*]``
     - 35
     - +42
   * - ``u_lane_regs.reg_rdata[*]``
     - 3
     - +42
   * - clock gates (kept by rule)
     - 23
     - 
   * - on port paths (kept by rule)
     - 16
     - 
   * - untimed in ``func``, kept by the flow session's floor
       (``scan_en`` tree)
     - 24
     - 

At the top, 14 of the 72 SLVT cells are clock-network cells (the two clock
muxes among them) and the rest lie on paths whose slack a swap would take
under 102 ps.

Views and metal
---------------

``reports/metal.rpt``::

    lane_tile.lef equals 1.1's but for the obstructions on the threshold implant layers
    lane_tile.carved.lef equals 1.1's but for the obstructions on the threshold implant layers
    lane_tile.spef equals 1.1's but for the date line and the cell names of the pin entries

So neither file equals 1.1's byte for byte, and no metal, via or parasitic
changed. The negative control, the 1.1 carved abstract against the 1.0 one,
reports ``DIFFERS ... in 2148 lines beyond the threshold flavour``. Sign-off
``frozen`` found 0 changes on every metal and via layer at both levels.

What failed on the way
----------------------

The first draft looked for clock-network cells by the timer's ``is_clock``
property of their outputs. The top's ``u_apb_clock_mux.u_mux``, an
``AO22x2`` gate, does not carry it, went from SLVT to RVT, and moved the
``apb_clk`` tree by 5 ps: the hold of ``u_apb_bridge.hold_wdata[7]`` fell
from +8.8 to +7.0 ps in the pass. The pass now walks every clock from its
source to the register clock pins (``tools/layout/cones.tcl``).

The first candidate list held fill and decap cells, which have a flavour too,
and 6,834 swaps were counted instead of 2,669; cells without an output pin
are now left out. Taking the cells in order of slack, largest first, gave
-41.4% of leakage at TT and -32.6% at SS; in order of leakage (area, ten times
for SLVT) the same floors gave -50.0% and -40.0%, since the large SLVT flops
and buffers then take the slack first.

The first trial (commit 54040a3) swapped 2,191 tile and 339 top cells and its
tile configuration passed every check but ``record`` (no ``--record``). A
review of its cases found that the functional session had swapped 8 of the
10 buffers on the worst path of the ``scan_en`` tree, which every sign-off
mode holds constant: under the tile's flow constraints that path went from
+79.9 to -57.2 ps, on 230 endpoints. Holding every untimed cell at its
flavour cost a third of the saving (-31.7% at SS, and about -33.7% at TT as
estimated from the 1.1 run's leakage by instance, with 214 SLVT buffers
kept), so the flow constraints, which time ``scan_en`` against
376 ps, now judge those cells in a session of their own: 199 of the 232 swap
and the tree keeps 42 ps. The same review found the gaps of the pair check
and the wrong figure for the flops' clock pins (Design review, row E2).

The comparison of the views with 1.1's first compared the files byte for
byte and failed on the abstract's implant obstructions and on the SPEF's
cell names and date line, which follow the flavour by construction; it now
compares everything else (``scripts/flow/metal_compare.py``).

Further runs
------------

Beside ``make signoff``, in the same clone: ``signoff run --only drc`` on the
1.2 tile with ``--seed 2`` and ``--seed 3`` passed
(``build/signoff/lane_tile_vt_drc_seed2`` and ``seed3``), and on the 1.2 top
with ``--seed 2`` passed (``build/signoff/bert_top_vt_drc_seed2``). The swaps
change the cells' implant layers, which the deck's window sample may miss, so
these draws add windows; every draw passed.

Not run or not checked
----------------------

- ``.ci/run`` passed on commit 9cb30bc from a clean clone with an empty HOME
  in 23.8 minutes with nothing else running; it was not run again on the
  later record commits.
- No check compares the combined drop with 1.1's; the figures above were read
  from the two reports.
- The review cases of the Design review, row E2, were worked on the first
  trial, not on the layouts of e13825f.
