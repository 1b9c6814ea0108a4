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

Clock arrivals are the late arrivals of the rising edge at the clock pin of each
register, with the derates of the mode's constraints. SRAM clock pins are left
out, as sign-off leaves them out of its own skew figure. The flat run reads the
final netlist and the parasitics of each level from its sign-off run, the tile's
once for each of its eight instances.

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

The layouts default to the latest stage under ``build/lane_tile`` and
``build/bert_top``. Another can be given with ``CHECK_TILE_DEF``,
``CHECK_TOP_DEF``, ``CHECK_TILE_NETLIST`` and ``CHECK_TOP_NETLIST``. For maps
that are compared before and after a fix, ``IR_MAP_RUNS`` selects the runs and
``IR_MAP_SCALE_MV`` gives both maps the same colour scale.
