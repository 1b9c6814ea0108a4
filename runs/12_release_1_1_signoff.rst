Release 1.1 sign-off
====================

``make signoff`` ran on commit eadce4b in a fresh clone with an empty build
folder, with 8 threads for the layout and sign-off steps, in one call that
was not restarted. The commit adds to the change order a restore pass that
puts back the 1.0 wires of untouched nets which the router moved (Integration
notes, section "Release 1.1"; ``11_release_1_1.rst``, section "Rerouted
nets"), adds the full proof of the routed 1.0 tile netlist and its planted
fault to ``make signoff``, and leaves ``signoff/pending`` out.

Verdicts
--------

::

    SIGNOFF PASS lane_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bert_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS lane_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bert_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The figures of all four runs are in ``runs/signoff.csv``, which
``signoff run --record`` wrote; the ``record`` check, which compares a run
with that file, applies only with the release bars (below).

Own checks on the 1.1 layouts
-----------------------------

``make eco-checks`` and ``make eco-handoff-sims`` in this run
(``doc/checks.rst``, section "Checks of release 1.1"), every one passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clearance from the top (``make eco-clearance``)
     - 0 conflicts; the planted M6 shape gave 13 conflicts and failed, as it
       must (``make eco-clearance-fault``)
   * - carved abstract (``make eco-abstract-fault``)
     - the planted box of tile metal failed the carve, as it must; the 1.1
       LEF differs from 1.0's in its obstructions only (1,463 lines differ,
       size, pins and pin shapes equal; ``reports/abstract.rpt``), so it is
       not equal byte for byte
   * - layout targets, tile
     - pass: utilization 67.6%, SLVT 10.1% (2,101 of 20,714 cells), 333 pins
       on their edges, 21,410 routed nets within M1 to M6
   * - layout targets, top
     - pass: as in 1.0 (SLVT 1.1%, channels 9.77 um and empty, 21,813 routed
       nets within M1 to M7, bumps at 50 um in a checkerboard)
   * - reset state
     - pass on the patched RTL and the routed netlists: 44 control bits of
       the tile and 36 of the top for 400 cycles
   * - scan shift, tile netlist
     - pass: chains of 868, 868, 876 and 868 flops; the 8 new flops are in
       chain 2
   * - scan shift, top netlists
     - pass: 16 chains of 1,981 to 2,115 flops
   * - flat slack
     - pass in ``func``, ``bist`` and ``shift`` at SS and FF: worst setup
       +38.3 ps (SS; 1.0 +39.0), worst hold +6.1 ps (FF; 1.0 +5.9); across
       the tile boundary +101.4 ps setup (SS) and +22.6 ps hold (FF,
       ``shift``)
   * - skew
     - 25.2 ps in a tile, 36.7 ps tile to top (SS); tiles' mean offset
       within +9.6 ps (SS) and +8.9 ps (FF), against 25 ps
   * - tile model against flat timing
     - within +1.02 ps (setup) and +1.54 ps (hold), against 25 and 8 ps
   * - combined static drop at 1.25 times virus power
     - 1.42% in the tiles (VDD, lanes 3 and 4) and 1.63% at SRAM 1, against
       3%
   * - memory BIST on the routed netlists
     - pass: 4 cases, failures logged once and in order over resumed runs
   * - scan length and stuck flop per chain on the routed netlists
     - pass: 4 tile chains and 16 top chains, each length as traced and
       each stuck flop found at its position

The counter proofs and the settling sweeps read only RTL that the change
leaves alone and are left out at 1.1, which ``make checks`` prints
("checks of the RTL alone left out: formal sim-settling"); they ran on the
1.0 RTL earlier in this run.

The change order
----------------

From ``make eco`` in this run (``build/lane_tile_eco/logs/eco.log``):

::

    eco: 192 cells added
    eco: 114 cells removed, 114 empty nets removed
    eco: 475 nets routed anew
    eco: 1939 untouched nets moved by the route
    eco: restore pass 1: clean, 206 nets with their start wires
    eco: restore pass 2: clean, 206 nets with their start wires
    eco: 206 untouched nets have their start wires back
    eco: 1867 untouched nets moved by the route
    eco: restore pass 1: clean, 130 nets with their start wires
    eco: restore pass 2: clean, 130 nets with their start wires
    eco: after the repair, 130 untouched nets have their start wires back

The second restore runs after the repair, whose routing moved wires again;
its count of moved nets includes those that the first pass had not put
back. The second try of each pass put back no further net.

.. list-table::
   :header-rows: 1

   * - frozen figure of the tile (sign-off ``frozen``, ``goals``)
     - release 1.1
     - goal
   * - cells added
     - 198 (192 of the patch, 6 repair buffers)
     - at most 240
   * - cells removed
     - 114
     - at most 130
   * - cells resized, moved
     - 0, 0
     - 0, 0
   * - nets rerouted
     - 2,338
     - at most 2,500

Pins, pin order, outline, placement and clock tree are unchanged but for the
names that ``frozen.except`` lists. The top's own layout is unchanged: its
``frozen`` check compares every item of its layout and counts 0 cells added,
removed, resized or moved and 0 nets rerouted, and its ``routing`` check
passes against the carved abstract (0 opens, 0 shorts, 0 violations).

Timing before and after
-----------------------

Worst slack of each sign-off run, in ps (sign-off ``slack``):

.. list-table::
   :header-rows: 1

   * - check
     - tile 1.0
     - tile 1.1
     - top 1.0
     - top 1.1
   * - setup, func, SS / TT / FF
     - +42.4 / +207.5 / +284.2
     - +41.1 / +206.8 / +282.9
     - +108.9 / +215.6 / +276.6
     - +104.5 / +213.0 / +274.8
   * - hold, func, SS / TT / FF
     - +21.1 / +12.6 / +5.9
     - +21.1 / +12.6 / +6.1
     - +24.6 / +13.8 / +8.6
     - +24.6 / +13.8 / +8.6
   * - setup, shift, SS
     - +5,495.4
     - +5,491.6
     - +929.7
     - +929.7
   * - output setup, func, SS
     - +182.3
     - +150.3
     -
     -

The tile's setup margin at SS is +41.1 ps in every mode against the +40 ps
that the change must keep, and hold at FF is +6.1 ps with the 8 ps
uncertainty. The top's bist mode has the same worst paths and figures as func. The top's
worst setup path in shift mode is the input ``apb_rst_n`` into its
synchronizer, under ``set_max_delay``; its worst register path clocked by
``scan_clk`` has +4,596.4 ps, in 1.0 as in 1.1.
The top's worst setup path is, as in the run of 22403fd, ``scan_out[1]`` of
lane 0 into ``scan_lockup_0``, a lockup latch with time borrowing left
(``11_release_1_1.rst``). The tile's output ``ctle_code[0]`` lost 32 ps of
its 182 ps of output setup margin, since the code register's new next-state
logic lies in the crowded rows below the register band.

.. list-table::
   :header-rows: 1

   * - other figure
     - tile 1.0
     - tile 1.1
     - top 1.1
   * - skew in the tile (SS)
     - 24.4 ps
     - 25.2 ps
     -
   * - static drop at virus power
     - 0.22% (1.54 mV)
     - 0.22% (1.54 mV)
     - 1.30% (9.12 mV, at SRAM 1)
   * - power at the workload (TT)
     - 10.63 mW
     - 10.63 mW
     - 117.2 mW
   * - DRC (windows of the sample)
     - pass (36 of 54)
     - pass (36 of 54)
     - pass (162 of 810)
   * - mutants caught, all / control logic
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20

Further runs of ``make signoff``
--------------------------------

- The top's deck on the 1.1 layout with two other draws of windows
  (``make eco-top-drc-seeds``): ``--seed 2`` and ``--seed 3`` each passed
  (162 of 810 windows; 166,760 to 167,423 markers in the 16 rules that stock
  blocks also break, which the deck does not judge).
- ``make eco-equiv``: the 1.1 netlist equal to the patched RTL, both proofs
  (whole tile and register by register) with all 163 points compared.
- ``make tile-equiv-routed``: the routed 1.0 netlist equal to the 1.0 RTL,
  both proofs with all 163 points compared; ``make tile-equiv-fault``: with
  ``u_lms_adapt.count[2][3]`` inverted, both proofs found the difference.
- ``make views``: the hand-off sets of both releases (``build/views``,
  ``build/views_1.1``), each with its manifest; the 1.1 tile's LEF is the
  carved abstract and differs from 1.0's (``cmp`` stops at line 3,661, in the
  obstructions).

The call started at 03:07 and ended at 07:25 UTC with exit status 0. CI
(``bash .ci/run`` in a clean clone of the same commit, empty HOME) ran beside
its first half hour and passed, and the release runs below ran beside its last
hour; neither shares a build folder with it.

Release bars
------------

``signoff run --release`` ran on both 1.1 configurations after the sign-off
runs, on the same layouts and build folder (``build/release/lane_tile_eco``
with 4 threads, ``build/release/bert_top_eco`` with 7). With the release bars
the ``record`` check compares each run's figures with ``runs/signoff.csv``,
and nothing may be pending. The 1.0 configurations were not run again with
the release bars: their layouts and configurations are those that passed them
at 5f79cc9 (``10_release.rst``), and this run's ``make signoff`` gave the same
figures.

::

    SIGNOFF PASS lane_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS bert_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Both passed, with ``lock``, ``goals`` and ``record`` among their checks: the
tile run took 26 minutes (06:22 to 06:48 UTC) and the top run 55 minutes
(06:48 to 07:42 UTC). Release 1.1 is signed off at both levels.
