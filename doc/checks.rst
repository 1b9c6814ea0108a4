Project checks
==============

Sign-off judges each level on its own. The checks below cover the targets that
it does not measure: the floorplan of both levels, timing across the hierarchy,
the scan chains and the state of the control outputs after reset. Each check
fails when an input is missing or cannot be read. ``make checks`` runs every
check whose inputs exist and names the ones it left out.

.. list-table::
   :header-rows: 1

   * - check
     - what it measures
     - limit
     - target in the specification
     - make target
   * - utilization
     - cell area of the tile (fill and decap left out) over its row area
     - at least 62%
     - tile outline
     - ``check-layout-tile``
   * - SLVT share
     - cells of the SLVT flavour (suffix ``_SL``) among the logic cells of a level
     - at most 25%
     - Vt mix
     - ``check-layout-tile``, ``check-layout-top``
   * - pin sides
     - tile: ``adc_*`` and ``ctle_*`` on the south edge with the UIs west to east, the rest north, ``core_clk`` within 10% of the width from the north centre; top: ``adc_*`` and ``ctle_*`` on the south edge under their tile, the rest north
     - every pin
     - tile outline, top
     - ``check-layout-tile``, ``check-layout-top``
   * - routing layers
     - layers of signal pins and wires, and of the tile's supply pins
     - tile M1 to M6, top up to M7, tile supply pins on M6
     - tile outline, top
     - ``check-layout-tile``, ``check-layout-top``
   * - tile row
     - height and orientation of the eight tiles
     - one row, R0
     - top
     - ``check-layout-top``
   * - channels
     - gap between neighbouring tiles, and logic cells inside it
     - at most 10 um, no cell
     - top
     - ``check-layout-top``
   * - SRAM placement
     - SRAM ``n`` north of the tiles and over tiles ``2n`` and ``2n+1``, its pins toward its own wrapper logic
     - every SRAM
     - top
     - ``check-layout-top``
   * - bump map
     - pitch, nets of neighbouring bumps, distance of the outer bumps from the die edge
     - 50 um, VDD and VSS in a checkerboard, at most one pitch
     - top
     - ``check-layout-top``
   * - flat slack
     - worst and total setup and hold slack of both levels together, and the worst paths through the tile boundary, in ``func``, ``bist`` and ``shift`` at SS and FF
     - no negative slack
     - clocks, modes
     - ``check-flat-timing``
   * - clock skew
     - spread of the clock arrival over the registers of each tile, and the largest difference between a tile register and a top register
     - 80 ps in a tile, 100 ps tile to top
     - skew
     - ``check-flat-timing``
   * - clock offset
     - mean arrival at the registers of each tile less the mean at the top's own registers
     - within 25 ps
     - tile budgets, which carry this offset
     - ``check-flat-timing``
   * - scan shift
     - each chain traced in the final netlist, then a random pattern shifted through it and compared at ``scan_out`` after the chain's length, inverted where the chain inverts
     - every bit, 4 chains in the tile, 16 at the top
     - scan
     - ``check-scan``
   * - reset state
     - control outputs for 400 cycles after both resets at their minimum length with the inputs quiet, on RTL and on the final netlists
     - no X or Z
     - resets
     - ``check-reset-x``
   * - IR maps
     - static drop of each rail from a sign-off run, drawn as a heat map
     - none, a picture for the IR record
     - static IR drop
     - ``check-ir-maps``

The flat run reads the final netlist and the parasitics of each level, the
tile's once for each of its eight instances, and then each mode's sign-off
constraints with the clock tree taken as built. Port delays therefore refer to
the register nearest the mean clock arrival, as at sign-off. Because the tiles
are macros at the top's sign-off, that register is chosen among the top's own
registers. A driver whose net has loads but no extracted wires fails the run.

Clock arrivals are taken midway between the early and late arrival of the
rising edge at the clock pin of each register, with the derates of the mode's
constraints. SRAM clock pins are left out, as sign-off leaves them out of its
own skew figure. The tile to top skew and the mean offset compare the tiles with
the top registers below the same clock root as the tiles. In ``shift`` the APB
flops hang on the APB root and meet the tiles' chains only through a lockup
latch, so they are listed but not compared.

The control outputs of the reset check are ``ctle_code``, ``err_count``,
``err_locked``, ``snap_event`` and ``reg_rdata`` of the tile, and ``ctle_code``,
``apb_pready``, ``apb_pslverr``, ``mbist_done`` and ``mbist_fail`` of the top.
``snap_record``, ``apb_prdata`` and ``scan_out`` carry data only after a
request, so they are not checked.

The chain tracer follows each ``scan_in`` pin through buffers, inverters,
lockup latches and tile instances to ``scan_out``, counts the flops, and counts
an inversion for each inverter and each flop that drives the chain from ``QN``.
It fails where a net feeds more than one chain element or a chain ends short
of its output.

Each level's inputs are taken from its sign-off run (``TILE_SIGNOFF_RUN``,
``TOP_SIGNOFF_RUN``, by default ``build/signoff/lane_tile`` and
``build/signoff/bert_top``), from its ``layout`` and ``parasitics`` folders.
Until the top's run exists, the top's DEF, netlist and parasitics come from the
end of its flow under ``build/bert_top``. Another input can be given with
``CHECK_TILE_DEF``, ``CHECK_TOP_DEF``, ``CHECK_TILE_NETLIST``,
``CHECK_TOP_NETLIST``, ``CHECK_TILE_SPEF`` and ``CHECK_TOP_SPEF``; a parasitics
folder holds one file a corner (``SS.spef``, ``FF.spef``). For maps that are
compared before and after a fix, ``IR_MAP_RUNS`` selects the runs and
``IR_MAP_SCALE_MV`` gives both maps the same colour scale.

Results
-------

The table gives the last run of each check, on the layouts signed off in commit 0fd28d6. Every check ran on the sign-off
outputs of both levels (``layout``, ``parasitics`` and ``ir`` of each run), and
the top's netlist was linked with the tile's.

.. list-table::
   :header-rows: 1

   * - check
     - level
     - result
     - input
   * - layout targets
     - tile
     - pass: utilization 67.4%, SLVT 10.1%, 333 pins on their edges, 21,326 routed nets within M1 to M6, supply pins on M6
     - routed DEF
   * - layout targets
     - top
     - pass: SLVT 0.6%, channels 9.77 um and empty, SRAMs placed as planned, 1,703 pins on their edges, 22,417 routed nets within M1 to M7, bumps at 50 um in a checkerboard
     - routed DEF
   * - reset state
     - tile
     - pass on RTL and netlist, 44 control bits for 400 cycles
     - RTL, final netlist
   * - reset state
     - top
     - pass on RTL and netlist, 36 control bits for 400 cycles
     - RTL, final netlists
   * - scan shift
     - tile
     - pass: 4 chains of 868 flops
     - final netlist
   * - scan shift
     - top
     - pass: 16 chains of 1,981 to 2,107 flops, each through two tile chains, with one lockup latch (two in chain 7, which carries the APB segment)
     - final netlists
   * - flat slack
     - both
     - pass in ``func``, ``bist`` and ``shift`` at SS and FF: worst setup +39.0 ps (SS), worst hold +5.9 ps (FF)
     - final netlists and parasitics
   * - clock skew
     - both
     - pass: 24.4 ps in a tile, 47.5 ps tile to top (SS); 14.1 and 32.1 ps at FF
     - as flat slack
   * - clock offset
     - both
     - pass: the tiles' mean arrivals lie at most 13.3 ps (SS) and 5.1 ps (FF) ahead of the top's mean. The layout before the tile branch was balanced tile by tile failed with 30.0 ps at SS (``runs/05_top_signoff_offset_and_scan.rst``)
     - as flat slack
   * - IR maps
     - tile
     - drawn: worst static drop 1.54 mV on VDD and 1.39 mV on VSS
     - IR results
   * - IR maps
     - top
     - drawn: worst static drop 9.10 mV on VDD and 8.64 mV on VSS, from the bumps
     - IR results

The top's flow reports the tiles' mean offset from the tiles' timing views as
-20.1 ps at SS and +10.7 ps at FF, averaged over the eight tiles. The flat run
averages -22.2 ps and +1.3 ps, and the tiles spread over 16 ps at SS and 30 ps
at FF. The offset must be balanced per tile to meet the plan.
