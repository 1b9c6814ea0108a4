Release 1.4: two mends as change orders on the 1.3 layouts
===========================================================

Two faults were found in the delivered RTL (the frozen RTL with the release
1.1 patches). In the top, a ``SNAP_CMD`` clear that reached ``snap_ctrl``
while an SRAM was between the two records of an entry reset that SRAM's write
pointer but not ``record_half``, so the entry's second record went to record
0 and every later pair held lane ``2m`` at an odd record. In the tile, the
``refresh`` register of ``lms_adapt`` reloaded the slicers' threshold copies
two cycles after a ``TAP`` or ``LEVEL`` write in any cycle, so a write two or
more cycles before the end of a gap reached the decisions of words that were
still in the pipeline, and the outcome depended on the write's cycle in the
gap. Release 1.4 mends both (``eco/1.4``) and is made as release 1.1 was: a
patch of its own applied by make to a copy of the sources, and a scripted
change order on the routed 1.3 database of each level.

Mends and tests
---------------

``snap_ctrl`` now clears each SRAM's pointer and wrap flag only where no
entry is half written into it, and otherwise after the entry's second record
(four new flops, ``clear_waiting``). ``lms_adapt`` refreshes the copies only
while no word has been accepted since reset. A review of the first version of
that mend, which used ``~filled[0]`` alone, found that a write presented in
the cycle of the first word still refreshed the copies in a following gap, so
the mend also leaves out the cycle of an accepted word (``~advance``). The
same review searched every other clear or reload of the tile and the top for
the same cause and found none whose outcome the documents leave open.

The tests are written from the bug reports and the Interface manual, and
were run on the release 1.1 RTL and on the mended RTL, in two and in four
states:

.. list-table::
   :header-rows: 1

   * - test
     - what it does
     - 1.1 RTL
     - mended RTL
   * - tile ``+test=gaps`` (with the gap writes), ``+test=gap_write``
     - a PRBS7 stream through main cursor 14 and post-cursor 5, ``LEVEL`` = 40
       or ``TAP1`` = 19 written in every cycle of gaps of 1, 3 and 6 cycles
       (20 plays), every word's errors, lock, code and ``snap_record``
       against the model
     - fail at every placement but the gap's last cycle
     - pass
   * - top ``+test=snap_clear``
     - timer captures at ``SNAP_INTERVAL`` 2 and 3, a clear 0 to 15 APB
       cycles after the start (10 ns is 10.63 core cycles, so the clear's core
       cycle moves against the entries), then pointers even at rest and pairs
       0, 1 and the last in lane order with one stamp per pair and one
       interval between captures
     - 17 of 32 clears fail, exactly those that met a first record
     - pass

The clear's arrival was measured with a copy of ``snap_ctrl`` that printed
the SRAM's state: at interval 2 the 32 placements met 10 first records and 6
second records, at interval 3 7 first records, 4 second records and 5 cycles
without a write. The model (``eco/1.4/03_model_gap_write.patch``) takes a
``TAP`` or ``LEVEL`` write after the sixth word as the manual gives it,
replacing ``A[m-5]``, and writes the snapshot record of each word for the
new cases ``gap_level`` and ``gap_tap``. The other cases regenerate byte for
byte.

The tile's bench already has the twelve runs that sign-off's bench check
allows, so the gap writes run inside ``+test=gaps``, and ``+test=gap_write``
runs them alone. A thirteenth entry failed the check (``13 runs (at most
12)``). Both benches first read their cases from the 1.1 copy, where the new
cases do not exist; the 1.4 patch points them at ``build/fix/src``.

Change orders
-------------

``make fix`` synthesizes the mended RTL, compares the nets of the new netlist
with the routed 1.3 netlist on 4,096 random patterns, and copies into the
routed database only the cells of the changed registers' cones that the 1.3
netlist does not hold (``reports/patch.rpt``):

.. list-table::
   :header-rows: 1

   * - patch
     - tile
     - top
   * - registers rewired, added
     - 1, 0
     - 36, 4
   * - cone cells, inverters
     - 1, 0
     - 95, 4
   * - nets of the 1.3 netlist reused
     - 3
     - 92
   * - old cone cells that may be swept
     - 24
     - 202

The change-order stage (``flow/common/eco.tcl``, shared with release 1.1's
tile) locks every 1.3 cell, places the new cells beside the cells they
connect to, routes only the nets whose pins changed, puts back the wires that
the route moved where the route stays clean, and repairs with the 1.3 cells'
sizes held. Three trials decided its settings:

.. list-table::
   :header-rows: 1

   * - trial
     - result
     - decision
   * - tile with the release 1.1 settings (setup aim 30 ps)
     - 6 repair buffers on paths that the change leaves alone, which the
       repair's extraction read at 20.5 ps; sign-off reads the unchanged 1.3
       tile at +41.5 ps
     - the tile's 1.4 repair aims at misses only
       (``flow/lane_tile/fix_settings.tcl``); sign-off then read +41.5 ps
       with 1 cell added
   * - top with slew and capacitance repair
     - 2,277 buffers on 2,255 of the top's nets into the tiles, which the
       repair's extraction read over a limit that sign-off passes; setup fell
       from 53.7 to 6.4 ps in that extraction
     - the top's repair leaves limits alone (``eco_repair_limits`` 0, a
       fourth argument of the repair hook in ``tools/layout/hooks.tcl``)
   * - top with setup aim 0
     - sign-off setup +77.3 ps against the goal of +100 ps, on the reset
       tree's root net (``core_reset_n`` through ``_14864_`` and the
       rebuffers) into ``u_err_aggregate.pair_sum[21]``, which the new
       pointer logic loads
     - the top's repair aims at 80 ps in its own extraction, which reads
       that path 24 ps below sign-off: 19 buffers and 16 hold buffers, and
       sign-off read +104.8 ps

Both layouts then met their goals, which were set from the patch reports
before the runs: the tile at most 10 cells added, 2 removed and 40 nets
rerouted, the top 150, 202 and 400, none moved or resized, and the 1.2
margins. The wires of the nets that the route moved are put back where the
route stays clean; three nets of the tile and two of the top kept their new
routes, since putting them back left violations.

Sign-off
--------

In the build of commit 92a389c (the top's configuration and layout are the
same at 73907dc, whose only change is the keys of the top's change order):

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane_tile_fix``
     - ``bert_top_fix``
   * - verdict, checks
     - SIGNOFF PASS, 28
     - SIGNOFF PASS, 30
   * - ``--release``
     - SIGNOFF PASS, 29
     - SIGNOFF PASS, 31
   * - run time, cores
     - 14 min, 6
     - 31 min, 10
   * - setup (SS), hold (FF)
     - +41.5 ps, +6.2 ps
     - +104.8 ps, +11.1 ps
   * - cells added, removed, resized, moved
     - 1, 1, 0, 0
     - 138, 82, 0, 0
   * - nets rerouted
     - 9
     - 347
   * - synthesized cells (size bar)
     - 17,783 (34,500)
     - 13,859 (18,000)
   * - leakage at TT, virus power, drop
     - 0.01547 mW, 10.54 mW, 0.220%
     - 0.5193 mW, 116.48 mW, 1.300%
   * - mutants, control mutants
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - lines, branches covered
     - 98.8%, 97.2%
     - 99.2%, 97.9%

::

    SIGNOFF PASS lane_tile_fix: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bert_top_fix: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS lane_tile_fix: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS bert_top_fix: 31 passed; not applicable: antenna, rebuilt, faults

The surviving mutants are in release 1.0 logic: ``u_prbs_check.state[1]``
inverted in the loss-of-lock window at the tile, and the SRAM wrapper's
``enable_q`` stuck at 1 at the top. ``make fix-equiv`` proved the routed tile
netlist equal to the mended RTL with every one of 163 compare points
(``lane_tile_routed`` and ``lane_tile_registers``, exit 0). ``lock`` and
``size`` ran on all ten configurations with the locked limits of 23,000 and
12,000 planned cells: every one passed, the largest synthesized netlists
being 18,142 cells (tile, 1.1 to 1.3) and 13,859 (top, 1.4).

Own checks and hand-off simulations
-----------------------------------

``make fix-checks`` and ``make fix-handoff-sims`` on the two runs:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clearance of the tile's change from the top's shapes
     - 0 conflicts; the planted top shape gives 13 and fails
   * - abstract of the 1.4 tile
     - differs from 1.3's in its obstructions only (7,717 lines); size,
       pins and pin shapes equal
   * - layout targets
     - tile 67.6% utilization, SLVT 5.2%; top SLVT 0.4%, channels 9.77 um
       and empty, 21,869 routed nets within M1 to M7, bumps as before
   * - flat timing, four modes
     - setup +38.7 ps (SS), hold +6.2 ps (FF); ``capture``: ``scan_en``
       +4,605.8 ps setup and +18.9 ps hold, APB to core tree +24.1 ps hold,
       core to APB tree +140.2 ps
   * - skew
     - 25.1 ps in a tile, 36.4 ps tile to top, tiles' mean offset +9.3 ps
       (SS) and +8.7 ps (FF)
   * - tile timing model
     - within +1.02 ps (setup) and +1.55 ps (hold) of flat timing
   * - static drop together
     - 1.62% at SRAM 1 and 1.41% in the tiles at 1.25 times virus power
   * - reset state
     - 44 and 36 control bits known for 400 cycles, RTL and netlists
   * - scan
     - tile 4 chains of up to 876 flops, top 16 chains of up to 2,115
       (31,892 flops, four more than 1.3), lengths and one stuck flop a chain
       found
   * - capture simulation
     - tile 128 patterns, 445,440 bits, 3,479 of 3,480 flops both values; top
       155 patterns, 4,924,700 bits, 18,560 masked behind unknown SRAM
       reads, 31,881 of 31,892 flops both values; the planted fault gives 27
       bits and fails
   * - memory BIST
     - 4 cases pass on the netlists

``make fix-handoff`` then wrote the hand-off set under ``build/views_1.4``
(both levels' files of every mode, with their manifests).

The first ``make fix-checks`` stopped with ``cannot run: missing bump map``,
because the build had not made the top's bump report
(``build/bert_top/reports/bumps.rpt``, a product of ``make top``); with it
made, every check passed.

Clean rebuild
-------------

``make fix fix-tile-views`` in a clean clone of 73907dc with an empty build
folder rebuilt releases 1.0 to 1.4 from the committed files. Its first try, at
8476c5a, stopped because the key of the top's patch stamped the 1.3 top's
netlist before that was built; the keys now name the stages' keys. The routed
DEFs of all five releases, the 1.4 netlists, the 1.4 tile's carved abstract
and SS Liberty, and both patch scripts are byte for byte those of the build
that was signed off (md5 dff39821 for the 1.4 tile's DEF, b9f6864f for the
top's).

In the same clone, pulled to ac737b6, ``make fix-signoff-checks
SIGNOFF_CORES=6 TOP_SIGNOFF_CORES=9`` ran from 15:42:04 to 16:40:08 UTC with
exit 0: ``lane_tile_fix`` SIGNOFF PASS (28 checks), ``bert_top_fix`` SIGNOFF
PASS (30 checks), every figure of both reports equal to the first runs' but
the simulation time, and ``make fix-checks`` and ``make fix-handoff-sims``
passing with the results above.

``make signoff``
----------------

``make signoff`` ran in a fresh clone of 0ea36e4 with an empty build folder
from 17:02:37 to 20:22:56 UTC (3 h 20 min, three recipes at a time on the
default cores) and ended with exit 0. It rebuilt every release from the
committed files and gave SIGNOFF PASS for all ten configurations:
``lane_tile`` (27 checks), ``bert_top`` (29), ``lane_tile_eco``,
``lane_tile_vt``, ``lane_tile_scan`` and ``lane_tile_fix`` (28 each),
``bert_top_eco``, ``bert_top_vt``, ``bert_top_scan`` and ``bert_top_fix``
(30 each). Its ``--record`` left ``runs/signoff.csv`` unchanged, so every
recorded figure of the ten configurations equals the committed one. The
equivalence proofs (with the planted counter fault found by both jobs), the
own checks and hand-off simulations of every release, the top's deck with
two more draws on the 1.1 layout and the views of all five releases passed
in the same run (the deck's two draws: ``drc`` alone with ``--seed 2`` and
``--seed 3``, each passing). All 26 DEFs that the clone's layout stages wrote,
every release's final one among them, equal those of the build that was
signed off first, byte for byte (the 1.4 tile's md5 dff39821, the top's
b9f6864f). The two 1.4 reports differ from the first runs' only in
run times, the top bench's simulation time and the build folder's name in
paths; the 1.4 synthesis and proof reports only in run time and memory.

After it, in the same clone, ``signoff run --release`` passed on
``lane_tile_fix`` (29 checks, ``record`` among them, 20:38 to 20:54 UTC on
six cores) and on ``bert_top_fix`` (31 checks, 20:38 to 21:11 UTC on nine),
with the figures above.

CI
--

``bash .ci/run`` passed on commit 62d90f2 in a clean clone with an empty
HOME in 891 s. The ``ci`` target now runs the function checks of the frozen
RTL and of release 1.4 (``ci-function-tile-fix``, ``ci-function-top-fix``)
and ``make model-test-fix``; release 1.1's function checks are left to
``make signoff``. It passed again on 11c667f, after the records of the
``make signoff`` above, in 964 s.

What was not run or stays weak
------------------------------

* ``snap_clear`` gives the lanes no words, and a clear between a pair's two
  writes with the second held off by a snapshot read cannot be reached from
  one APB master. The top's bench runs about 42 s in two states.
* The change orders' repair reads setup about 20 ps below sign-off, so its
  aims are set from sign-off's figures of the trials, not from its own.
* The top's equivalence with the mended RTL rests on sign-off's ``rtl``
  check; the project's own proof covers the tile only, as in earlier
  releases.
