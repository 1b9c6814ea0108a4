Release 1.1 change order
========================

Release 1.1 adds ``CTLE_LIMIT`` to the lane tile as an engineering change
order on the routed 1.0 tile (Integration notes, section "Release 1.1").
``make signoff`` ran on commit 22403fd in a fresh clone with an empty build
folder, on a machine that ran CI at the same time. It built and signed off
release 1.0 at both levels with every own check and hand-off simulation
passing, as in ``08_final_signoff.rst``, then made the change order, the 1.1
views, the carved abstract and the equivalence proof, and ran the 1.1 tile's
sign-off. That run failed one goal (below), and make stopped there. With the
goal's row added to ``signoff/pending`` (commit f87b32a, no other change),
``make eco-top-signoff eco-signoff-checks eco-top-drc-seeds`` continued on the
same build folder. It ran the 1.1 tile's sign-off again, which gave the same
figures and SIGNOFF OPEN, and went on to the 1.1 top.

Patch
-----

From the synthesized patched RTL (18,142 cells against 17,856), the change
order takes the input cones of 12 changed and 8 new registers. 231 nets of
the routed 1.0 netlist carry values that the cones need, and 14 more are used
through an inverter. ``reports/patch.rpt``:

::

    changed registers 20
    registers unchanged in function 0
    nets of the routed design reused 231
    inverters added 14
    registers added 8
    cone cells added 170
    old cone cells 549
    new nets 192

Frozen figures and the tile
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - goal
   * - cells added
     - 198 (the patch and 6 repair buffers)
     - at most 240
   * - cells removed
     - 114
     - at most 130
   * - cells resized, moved
     - 0, 0
     - 0, 0
   * - nets rerouted
     - 2,665
     - at most 2,500, missed in this run

Pins, pin order, outline, placement and clock tree are unchanged except for
the 114 swept cells and the 8 new clock sinks that the ``except`` list names.
The first runs, without keep-outs, rerouted 2,229 nets, and the goal was set
from them. The keep-outs around the top's wires make the router move more
neighbours of the 475 touched nets. Of four further attempts to bring the
count down after this run, the fourth, a pass that puts back the 1.0 wires of
untouched nets that the router moved, met the goal and is now part of the
change order (section "Rerouted nets" below, and ``12_release_1_1_signoff.rst``).

.. list-table::
   :header-rows: 1

   * - check of the tile
     - release 1.0
     - release 1.1
   * - setup, func, SS / TT / FF
     - +42.4 / +207.5 / +284.2 ps
     - +41.3 / +206.9 / +282.9 ps
   * - hold, func, SS / TT / FF
     - +21.1 / +12.6 / +5.9 ps
     - +21.1 / +12.6 / +6.1 ps
   * - setup, shift, SS
     - +5,495.4 ps
     - +5,493.7 ps
   * - hold, shift, FF
     - +5.9 ps
     - +6.1 ps
   * - skew in the tile
     - 24.4 ps
     - 25.1 ps
   * - placed cells, utilization
     - 20,630, 67.4%
     - 20,714, 67.6%
   * - power, static drop
     - 10.60 mW, 0.22%
     - 10.63 mW, 0.22%

The 1.1 tile's sign-off (second run, same figures as the first):

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   macros       the layout holds no macro
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 11 s
    PASS  grid         7 of 7 items passed, 17 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  structure    6 of 6 items passed, 41 s
    PASS  frozen       6 of 6 items passed, 53 s
    PASS  parasitics   3 of 3 items passed, 67 s
    PASS  electrical   13 of 13 items passed, 68 s
    PASS  slack        30 of 30 items passed, 69 s
    PASS  design       14 of 14 items passed, 70 s
    PASS  corners      11 of 11 items passed, 70 s
    PASS  crossings    2 of 2 items passed, 90 s
    PASS  lvs          7 of 7 items passed, 124 s
    PASS  routing      5 of 5 items passed, 232 s
    PASS  coverage     3 of 3 items passed, 252 s
    PASS  exceptions   3 of 3 items passed, 279 s
    PASS  constrained  19 of 19 items passed, 279 s
    PASS  clocks       10 of 10 items passed, 279 s
    PASS  sdc          20 of 20 items passed, 279 s
    PASS  equiv        5 of 5 items passed, 293 s
    PASS  bench        15 of 15 items passed, 428 s
    PASS  rtl          6 of 6 items passed, 447 s
    PASS  gatesim      24 of 24 items passed, 502 s
    PASS  drc          3 of 3 items passed, 536 s
    PASS  mutants      2 of 2 items passed, 586 s
    PASS  power        3 of 3 items passed, 586 s
    PASS  ir           2 of 2 items passed, 612 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        7 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN lane_tile_eco (not signed off): 27 passed; open: goals; not applicable: macros, antenna, rebuilt, levels, faults, record

The top with the 1.1 tile
-------------------------

The top's own layout is release 1.0's: ``frozen`` compares 26 items, every
layer from M1 to M9 among them, and finds no change, and its goals of no
added, removed, resized or moved cell and no rerouted net are met. Its
``routing`` check passes against the carved abstract. Every check passes
except ``levels``, which is open because the tile's own run is.

.. list-table::
   :header-rows: 1

   * - check of the top
     - release 1.0
     - release 1.1
   * - setup, func and bist, SS / TT / FF
     - +108.9 / +215.6 / +276.6 ps
     - +104.4 / +213.0 / +274.8 ps
   * - hold, every mode, SS / TT / FF
     - +24.6 / +13.8 / +8.6 ps
     - +24.6 / +13.8 / +8.6 ps
   * - setup, shift, SS, register paths clocked by ``scan_clk`` (the
       mode's worst, +929.7 ps in both, is the input ``apb_rst_n`` under
       ``set_max_delay``)
     - +4,596.4 ps
     - +4,596.4 ps
   * - power, static drop
     - 116.9 mW, 1.30%
     - 117.2 mW, 1.30%

The worst setup path at the top is, as in release 1.0, a tile's scan output
into a lockup latch of the top (which in release 1.0 had 425 ps of time borrowing left). In
release 1.1 it is ``scan_out[1]`` of lane 0 into ``scan_lockup_0`` (+104.4 ps)
instead of ``scan_out[3]`` of lane 3 into ``scan_lockup_7`` (+108.9 ps): the
new views give the chain ends near the change a few picoseconds later.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 38 s
    PASS  size         2 of 2 items passed, 51 s
    PASS  structure    7 of 7 items passed, 58 s
    PASS  frozen       26 of 26 items passed, 102 s
    PASS  design       14 of 14 items passed, 102 s
    PASS  equiv        6 of 6 items passed, 147 s
    PASS  parasitics   3 of 3 items passed, 182 s
    PASS  electrical   19 of 19 items passed, 189 s
    PASS  slack        63 of 63 items passed, 190 s
    PASS  crossings    12 of 12 items passed, 194 s
    PASS  corners      14 of 14 items passed, 194 s
    PASS  grid         7 of 7 items passed, 196 s
    PASS  rtl          6 of 6 items passed, 212 s
    PASS  lvs          7 of 7 items passed, 337 s
    PASS  routing      6 of 6 items passed, 609 s
    PASS  clocks       21 of 21 items passed, 715 s
    PASS  constrained  26 of 26 items passed, 715 s
    PASS  exceptions   3 of 3 items passed, 715 s
    PASS  bench        15 of 15 items passed, 718 s
    PASS  power        5 of 5 items passed, 719 s
    PASS  sdc          31 of 31 items passed, 722 s
    PASS  macros       11 of 11 items passed, 723 s
    PASS  coverage     3 of 3 items passed, 803 s
    PASS  ir           2 of 2 items passed, 917 s
    PASS  gatesim      20 of 20 items passed, 925 s
    PASS  drc          3 of 3 items passed, 1717 s
            note: the deck ran on 162 of the die's 810 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1919 s
    OPEN  levels       0 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN bert_top_eco (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

Own checks on the 1.1 layouts
-----------------------------

``make eco-checks`` ran ``make checks`` on the two 1.1 sign-off runs, with the
clearance, clearance-fault and carve-fault checks first. The counter proofs
and settling sweeps were left out, as they read only RTL that the change does
not touch. Every check passed.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0 (same run)
     - release 1.1
   * - flat setup, hold (worst of func, bist, shift at SS and FF)
     - +39.0, +5.9 ps
     - +38.1, +6.1 ps
   * - across the tile boundary, setup and hold
     - +106.0, +22.8 ps
     - +101.2, +22.6 ps
   * - skew in a tile, tile to top, tiles' mean offset
     - 24.4, 35.6, 8.7 ps
     - 25.2, 36.7, 9.6 ps
   * - tile timing model, largest difference setup and hold
     - +1.00, +1.73 ps
     - +1.02, +1.54 ps
   * - scan chains of the tile and the top
     - 4 of 868; 16 of up to 2,107
     - 4 of up to 876 (3,480 flops); 16 of up to 2,115 (31,888 flops)
   * - reset state, RTL and netlists
     - pass
     - pass
   * - static drop together at 1.25 times virus power
     - 1.42% in the tiles, 1.63% at SRAM 1
     - 1.42% in the tiles (tiles 3 and 4, VDD), 1.63% at SRAM 1 (11.40 mV)
   * - clearance of the added shapes from the top
     - 
     - no conflict; 13 conflicts with a top M6 shape drawn into the tile

The flat figures move by a few picoseconds where the new views and the
rerouted nets touch the tiles' scan ends and the read-data outputs, and stay
inside every target.

Hand-off simulations, deck and views
------------------------------------

``make eco-handoff-sims`` passed on the 1.1 routed netlists: the memory BIST
through the top, and scan length and one stuck flop in each chain at both
levels (4 tile chains, 16 top chains, every forced flop found at its
position). The views of both releases were written (``build/views`` and
``build/views_1.1``, each with its manifest).

The top's deck ran on the 1.1 layout with two further draws of windows, each
in its own folder. ``--seed 2`` passed (3 of 3 items, 162 of 810 windows).
``--seed 3`` passed too. The restarted make ended without error.


Rerouted nets
-------------

After this run the goal on rerouted nets had four further attempts, each made
as a scratch run of ``make eco`` on the build folder of this run, with the
flow of commit 7231121 and the one change named. The first three are not part
of the flow; the fourth is.

Where the count comes from. The global route of the 475 touched nets leaves
an overflow of 229 tracks on 73 gcell edges, and its tightest area,
(34.2, 75.2) to (36.5, 77.5) um, holds 174% of what detailed routing can fill.
The 192 new cells stand between y = 63 and 76 um, most of them at x = 24 to
36 um, just below the band of the lane registers. The detailed route closes
only by moving the wires of untouched nets: a comparison of the nets of the
1.0 and 1.1 DEFs, written for this study and not part of the flow, finds the
wiring of about 2,070 untouched nets changed, nearly all of them in the rows
between y = 56 and 84 um. The global route itself changes no untouched net's
guides; the neighbours are moved by the detailed route.

.. list-table::
   :header-rows: 1

   * - attempt
     - reason
     - result
   * - 1, the change order as built: keep-outs 4 spacings around the top's
       shapes, every other wire free to move
     - the top's routing check and the clearance check need the change to
       keep off the top's wires
     - route closed; 2,665 nets rerouted (sign-off ``frozen`` of this run)
   * - 2, keep-outs 2 spacings around the top's shapes
       (``eco_keepout.py --margin 2``)
     - the keep-out and the router's own spacing still keep new metal 3
       spacings from the top's wires, the channel that the carved abstract
       opens, and free 36% of the M3 and 15% of the M6 keep-out area
     - global route unchanged (229 tracks on 73 edges), route closed; 2,707
       nets rerouted (sign-off ``--only frozen`` on that layout)
   * - 3, every untouched net held: its wire taken off and kept, its shapes
       standing as fixed special wiring while the touched nets route, then
       given back (the round trip wrote a DEF equal byte for byte to the
       start's on the 1.0 tile)
     - the router moves wires that are merely loaded, whatever their type;
       special wiring it does not move
     - the router found no way into 12 pins of new cells until the 982 held
       nets within 0.15 um of their pins on M1 to M3 were let go. Rounds
       that let go of the held nets near each round's violations (759, 189
       and 38 nets) left 153 violations, and the routing of the repair with
       every net free left 51; a second run that also let go of 1,647 nets in
       and around the 100 overfull gcell edges before routing left 80 after
       four rounds and was stopped. The route did not close.
   * - 4, the touched nets' old wires kept, for the router to go on from
     - 289 of the touched nets existed in 1.0, and a net that only lost or
       gained a few pins keeps most of its wire
     - with every such wire kept the route left 12 violations and the stage's
       setup slack fell to +17.9 ps (1,690 nets would have changed, by the
       comparison above); with only the 52 nets that merely gained pins kept,
       27 violations were left after two calls and the run was stopped. The
       route did not close.

   * - 5, the route as in attempt 1, then a restore pass: every untouched
       net that the route moved gets its 1.0 wire back, and the nets that
       the router's check names in a violation take their routed wire
       again, one net per violation, round by round until the route is
       clean; the same after the repair, whose routing moves wires too
       (``tools/layout/eco_restore.tcl``)
     - many moves of the router serve only its early iterations, and a net
       whose 1.0 wire conflicts with nothing new need not move
     - at 6 threads: 1,939 untouched nets moved, 206 went back after the
       route and 130 after the repair, the route stayed clean, and sign-off
       ``--only frozen`` counted 2,338 rerouted nets (one pass without the
       second restore: 2,468). Goal met; the change order now runs the pass,
       and the figures of the flow at 8 threads are in
       ``12_release_1_1_signoff.rst``.

Probes judged at the global route, not routed further: one or two sites of
padding beside each new cell raised the tightest area to 215% and 209% (the
area is too full for the cells to spread); an incremental global placement
of the new cells, routability-driven or at a density of 0.6, raised the
overflow to 352 and 372 tracks; steering the touched nets to M4 to M6 raised
it to 651.

What failed on the way
----------------------

The first runs of the stage showed five faults, each fixed before this run.

* Three 1.0 cells moved by a few sites. The repair after routing legalizes
  its buffers, and the 1.0 cells had been unlocked before it. They now stay
  locked until the repair has ended.
* The new flops were named with plain brackets, while the netlist reader names
  the 1.0 registers with escaped ones. Sign-off's parasitics left the 20 nets
  at the new flops unannotated, and its power and IR runs could not match the
  SPEF to the layout. The names are now escaped as the reader does.
* Fencing the new flops into the top band with the other ``lane_regs``
  registers moved 12 cells by up to 15.4 um into a full band and left 732
  routing violations. The new flops stay just below the band.
* The top's sign-off reported 45 routing faults between its wires and the
  1.1 abstract (shorts on M3 to M6 at the tiles' north edge and over the
  tiles), and the clearance check, once its spacings were read in the GDS's
  units, found one M3 spot of new tile metal within spacing of a top wire. The
  change order now routes with keep-outs around the top's shapes; a first set
  of keep-outs over every gap of the 1.0 abstract did not route (367
  violations at the pins).
* With the keep-outs, the written abstract still closed ten gaps that the top
  routes through, with no tile metal nearer than in release 1.0. The carved
  abstract reopens them. Channels cut without the 1.0 gaps as a limit left 80
  spacing faults at the pin rows, and one cut that kept a spacing around the
  tile's metal left one spacing fault at tile 5; the carve that followed
  passed the top's ``routing`` check.

The clearance check had first passed with its spacings four times too small
(the GDS is in 0.25 nm units). The model, case and testbench patches, and
what they found, are in Verification of release 1.1.
