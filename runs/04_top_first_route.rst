Top: first routed layout
========================

The first top layout that ran from synthesis to extraction on the tile's
routed views showed four faults. Figures are from the flow's own constraints,
in which ``scan_en`` and ``test_mode`` are left free.

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - after the fixes
   * - setup slack, SS
     - +35.7 ps
     - +69.1 ps (flow), +76.3 ps (sign-off timing, func)
   * - hold slack
     - -95.3 ps
     - +5.2 ps (flow), +8.1 ps (sign-off timing, FF)
   * - router violations
     - 75
     - 8, then see below
   * - tiles' mean clock arrival against the top's registers, SS and FF
     - +70.8 ps, +44.5 ps
     - -21.0 ps, +10.1 ps
   * - clock slew at the SRAM clock pins
     - 112.9 ps
     - 29.5 ps

Router violations. Two causes were read from the violation report. The top's
M6 straps ran into each tile to reach its first M7 strap and ended 0.07 um from
the tile's own M6, so the grid now keeps M6 straps out of the tiles while it is
built. The tile's M5 pins are 84 nm stubs at its edge, and vias dropped from M6
landed partly off them, so the tile row is lowered by 13 nm to put an M6 track
across the middle of both pin rows. That cleared all 75 on the tile views of
that time. The next tile views had an M6 wire of the tile's own inside its
north pin row (at ``reg_rdata[8]``, one violation a tile), which the tile now
prevents with an M6 obstruction 0.6 um deep along its north and south edges.

Clock offset. The tree builder hung the tiles shallow on the shared tree and
balanced them on placement estimates. The tiles now have their own branch from
the root, the top's register tree is delayed behind seven root buffers sized
for the worse corner, and the offset is measured again after extraction. The
tile model's latency carries a correction of +15 ps, taken from one comparison
with flat timing.

Hold. The -95.3 ps path ran in ``scan_clk`` from the core reset synchronizer to
the APB status synchronizer. A post-route stage now extracts, reads both
corners, repairs hold and routes incrementally. Sign-off then showed
``apb_prdata`` hold at -3.4 ps in ``shift`` at FF, a path that the flow never
timed, so the flow's constraints now time the ports against ``scan_clk`` as the
``shift`` constraints do.

Not run on this layout: drc, lvs, ir, grid, routing, antenna, equiv, placement
and macros of sign-off, flat timing in ``bist`` and ``shift``, and the scan
shift simulation.
