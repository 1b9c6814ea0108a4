Release 1.3: the capture mode
=============================

Releases 1.0 to 1.2 sign off ``func``, ``shift`` and, at the top, ``bist``.
A scan test also has a capture cycle, and the specification said that the
``func`` timing at 941 ps covered it. That does not hold at the top. With
``test_mode`` at 1 both top trees carry ``scan_clk``, so the crossings
between ``apb_clk`` and ``core_clk``, which ``func`` bounds by
``set_max_delay`` with the hold check left out, become paths of one clock
between trees of different insertion delay. The fall of ``scan_en`` between
the last shift edge and the capture edge was timed by no mode either, since
every mode held it constant. No simulation applied a capture pulse.

Release 1.3 adds a ``capture`` mode to the sign-off of both levels
(``constraints/lane_tile/capture.sdc``, ``constraints/bert_top/capture.sdc``),
times it in flat timing across the hierarchy, and adds a capture simulation
on the routed netlists that is checked against the 1.1 RTL
(``make sim-capture-netlist``).

Constraints
-----------

In ``capture`` the top holds ``test_mode`` at 1 and ``mbist_mode`` at 0 by
case analysis, and the tile's ``core_clk`` port carries ``scan_clk``. Every
data port is budgeted at 40% of the 10 ns period against ``scan_clk``, as in
``shift``. ``scan_en`` is left free as an input with the same budget, so the
capture cycle times its fall into every scan flop and clock-gate test enable
beside the captured paths, and the shift paths are timed again with it. The
only exceptions are those of the two asynchronous reset ports
(``set_max_delay`` 941 ps with ``-ignore_clock_latency`` and
``set_false_path -hold``), as in ``shift``. No exception lies inside
``scan_clk``, so none needs a proof or a bench assertion.

Trial on the routed 1.2 databases
---------------------------------

The capture mode was first timed on the 1.2 layouts of the ``make signoff``
of ff7cfb8, by ``signoff run --only`` on the two new configurations and by
``make check-flat-timing FLAT_MODES=capture``:

.. list-table::
   :header-rows: 1

   * - timing in ``capture``
     - SS
     - TT
     - FF
   * - tile, sign-off, setup / hold (ps)
     - +5,477.7 / +27.4
     - +5,627.0 / +15.6
     - +5,709.6 / +6.2
   * - top with the tile's views, sign-off, setup / hold (ps)
     - +929.7 / +33.2
     - +932.4 / +20.4
     - +933.3 / +11.4
   * - flat, both levels, setup / hold (ps)
     - +929.7 / +27.4
     -
     - +933.3 / +6.2
   * - flat, ``apb_clk`` tree to ``core_clk`` tree, setup / hold (ps)
     - +5,013.9 / +102.7
     -
     - +5,023.1 / +24.3
   * - flat, ``core_clk`` tree to ``apb_clk`` tree, setup / hold (ps)
     - +4,593.6 / +256.5
     -
     - +4,765.3 / +140.2
   * - flat, ``scan_en`` to every scan flop and clock gate, setup / hold (ps)
     - +4,606.6 / +55.7
     -
     - +5,291.4 / +18.9

The top's worst setup in ``capture`` is the reset ports' 941 ps bound, and
its worst hold is a scan path of the SRAM BIST logic (``u_mbist.stage_read[5]``
to ``u_mbist.log_element[16]``, +11.4 ps at FF), the same kind of path that
sets ``shift``. The worst crossing in hold ends at ``u_apb_bridge.bus_addr[4]``
at FF (+24.3 ps), and the worst ``scan_en`` hold endpoint is the SE pin of ``u_apb_bridge.u_apb_status_sync.stage[1]``
(+18.9 ps at FF).

Every figure is met with margin to spare, so no hold repair was needed.
Release 1.3 is therefore the routed 1.2 layouts unchanged, with the capture
mode signed off. Its configurations (``signoff/lane_tile_scan.toml``,
``signoff/bert_top_scan.toml``) point at the 1.2 files and freeze every cell,
pin, the clock tree and every metal and via layer against the 1.2 databases as
sign-off exports them, with ``cells_added``, ``cells_removed``,
``cells_moved``, ``cells_resized`` and ``nets_rerouted`` all at 0. Leakage,
virus power and drop may not exceed 1.2's, and the margins of 1.2 (tile
+40 ps setup and +5.9 ps hold, top +100 and +8.0 ps) now hold over the capture
mode too.

Sign-off findings on the way
----------------------------

The first runs of the new configurations failed three times, each on the
configuration, not on the layout:

* ``crossings`` at the top: ``core_rst_n`` and ``apb_rst_n`` to their
  synchronizers had no ``[[crossing]]`` entry for ``capture``. The reset
  entries of ``bert_top.common.toml`` are given for ``func`` and ``bist``,
  so ``bert_top_scan.toml`` lists the same scheme for ``capture``.
* ``sdc`` at the top: ``input_delay/capture: scan_en: no [[timing.port]] gives
  input_ns``. ``scan_en`` carries an input delay in ``capture`` alone, so it
  gained a budget of 40% in that mode.
* ``frozen`` at the tile: ``frozen.start is the final layout itself`` with
  the 1.2 DEF as the start. Both levels now start from the 1.2 layout as
  sign-off exports it, written by a run of the ``placement`` check alone
  (``make scan-tile-frozen-start``, ``make scan-top-frozen-start``), whose
  ``final.odb`` equals byte for byte that of the whole 1.2 run (md5 879a2fe2 for
  the tile, 5c183ffc for the top).

With these, a whole run of ``lane_tile_scan`` passed (28 checks, 21 minutes on
five cores), and ``bert_top_scan`` passed ``frozen``, ``crossings``,
``electrical``, ``slack``, ``exceptions``, ``clocks``, ``constrained`` and
``sdc``.

The tile-model check (``check-tile-model``) stopped in ``capture`` with a timer
error on the setup paths into the tile (``209 path objects do not have a pin
property``). The tile's Liberty views are written from its ``func``
constraints and carry no arc on ``scan_en``, so a ``capture`` comparison
could not pair the ``scan_en`` paths anyway. The check runs in ``func``,
``bist`` and ``shift`` for release 1.3 as for 1.2, and flat timing alone
judges capture paths across the tile's edge. The same gap holds at the top's
sign-off, which times each tile by those views: ``scan_en`` into the tiles is
timed in ``capture`` only by the flat run.

The new lines of the flat run were seen to fail on a planted input: with the
hold uncertainty of ``scan_clk`` raised from 8 to 40 ps in a copy of the top's
``capture.sdc``, the run at FF reported ``FAIL capture FF scan_en hold: worst
-13.1 ps`` and ``FAIL capture FF apb to core hold: worst -7.7 ps`` and ended
``FLAT TIMING FAIL``.

Capture simulation
------------------

On the 1.2 netlists (the same files as 1.3's), before the ``make signoff``
below:

.. list-table::
   :header-rows: 1

   * - level
     - patterns
     - bits compared
     - bits masked
     - flops that captured 0 and 1
     - wall time
   * - tile
     - 128
     - 445,440
     - none
     - 3,479 of 3,480
     - about 11 s
   * - top
     - 160
     - 5,082,304
     - 19,776, each behind an SRAM output unknown at the capture edge
     - 31,877 of 31,888
     - about 2 min

The flops that capture one value only are those whose next state is fixed
while the resets are released: the tile's ``reset`` (0), and at the top
``core_reset_n``, ``tile_reset_n[0..7]`` and the first stages of the two reset
status synchronizers of the bridge (1). The tile's chain map agrees with the
stitching's order file, chain by chain, apart from the eight ``code_min`` and
``code_max`` flops that the 1.1 change order added to chain 2. The copy of the
tile with the output of ``_27582_`` (an OR2 that feeds the D pin of
``u_lane_counters.checked_count[29]`` through an AO32) inverted gave 27
mismatched bits in 128 patterns and ``SCAN CAPTURE FAIL``, so
``make sim-capture-fault`` passed.

What was not run or stays weak
------------------------------

* The capture simulation runs without timing, on the cell models with their
  specify blocks off, like the other hand-off simulations. Capture timing
  rests on the static timing above.
* The reference takes each SRAM's read data from the netlist run, since the
  SRAM's read in the last shift edge depends on the chain contents during the
  shift. The SRAM read itself is therefore not checked against an independent
  value, and bits behind an unknown read are masked.
* The reset synchronizers outside the chains are only checked to be 1 at the
  capture edge, and the primary outputs are not compared.
* Only the tile has a planted capture fault. The map from a flop to its RTL
  register relies on the instance names that synthesis kept, with two naming
  rules for packed arrays that the passing comparison confirms only
  indirectly.
* No ATPG pattern set, stuck-at coverage figure or at-speed logic test exists.

make signoff of f04536d
-----------------------

``make signoff`` of commit f04536d ran in a fresh clone with an empty build
folder, in one call, from 23:20:10 to 02:51:39 UTC (12,689 s, 3 h 31 min),
and ended with exit 0. It built releases 1.0 to 1.2 as before and signed off
all eight configurations with ``--record``:

::

    SIGNOFF PASS lane_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lane_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lane_tile_vt: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lane_tile_scan: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bert_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS bert_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS bert_top_vt: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS bert_top_scan: 30 passed; not applicable: antenna, rebuilt, faults, record

``runs/signoff.csv`` as those runs rewrote it equals the committed file of
ff7cfb8 row for row, with the rows of ``lane_tile_scan`` and
``bert_top_scan`` added, so every figure of releases 1.0 to 1.2 is unchanged.
The 1.3 figures equal 1.2's (tile setup +41.5 ps and hold +6.2 ps, top
+104.6 and +11.2 ps over every mode, ``capture`` included), and the frozen
goals read 0 for every count at both levels. The capture figures of the
sign-off runs are those of the trial above. ``make scan-checks`` gave
``FLAT TIMING PASS`` with the ``capture`` lines of the trial to the tenth of a
picosecond, ``TILE MODEL PASS`` in the three modes of 1.2, and the
``scan-handoff-sims`` gave the same capture results as the trial (tile 128
patterns and 445,440 bits, top 160 patterns and 5,082,304 bits with 19,776
masked, and ``SCAN CAPTURE FAULT PASS``). Both further DRC draws of the 1.1
top passed, and ``build/views_1.3`` was written with each level's
``capture`` SDC.

.. list-table::
   :header-rows: 1

   * - run
     - start
     - end
     - minutes
   * - ``lane_tile``
     - 23:28:39
     - 23:46:18
     - 18
   * - ``bert_top``
     - 23:46:25
     - 00:58:10
     - 72
   * - ``lane_tile_eco``
     - 23:51:56
     - 00:11:15
     - 19
   * - ``lane_tile_vt``
     - 23:57:14
     - 00:16:35
     - 19
   * - ``lane_tile_scan``
     - 00:11:28
     - 00:35:50
     - 24
   * - ``bert_top_eco``
     - 00:16:43
     - 01:26:24
     - 70
   * - ``bert_top_vt``
     - 00:36:19
     - 01:42:33
     - 66
   * - ``bert_top_eco``, ``drc --seed 2``
     - 00:58:33
     - 01:26:05
     - 28
   * - ``bert_top_eco``, ``drc --seed 3``
     - 01:26:06
     - 01:54:27
     - 28
   * - ``bert_top_scan``
     - 01:42:41
     - 02:47:18
     - 65

Three recipes ran at a time, each sign-off run on five cores. The
``bert_top_scan`` run was the last long recipe: it waited for a free slot
from 00:58, when its ``[frozen]`` start was written, to 01:42, because make
gave the slots that freed first to the 1.1 top's DRC draws and the 1.1
checks, although the draws come after it in the target list. Had it taken
the slot at 00:58, the call would have ended about 40 minutes sooner. The most
memory in use was 32.3 GB (00:56, three top runs side by side). The release
run of ``lane_tile_scan`` (below) ran beside the call from 01:31 to 01:55, on
four cores.

Release bars
------------

``signoff run --release`` on the layouts of that build:

::

    SIGNOFF PASS lane_tile_scan: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS bert_top_scan: 31 passed; not applicable: antenna, rebuilt, faults

The tile's ran from 01:31 to 01:55 on four cores, beside the ``make signoff``
call, and the top's from 02:51 to 03:31 on eight, after it. ``record`` passed
in both against the rows that the call had written.
