Tile views from the sign-off extraction
=======================================

``make check-tile-model`` compares the tile's Liberty views with flat timing
of both levels on the worst paths across the tile boundary. On the layouts of
commit 0fd28d6 it failed on hold at SS in every mode::

    FAIL func SS hold: largest difference +8.13 ps (model minus flat), out gen_lane[0].u_lane_tile/snap_record[7], 100 pairs, bound 8 ps
    PASS func FF hold: largest difference +3.92 ps (model minus flat), ...

Hold out of the tiles was optimistic by 4.6 to 8.1 ps at SS and 2.3 to 3.9 ps
at FF, and setup out of the tiles pessimistic by 2.1 to 9.8 ps. The views were
timed on the router's own extraction of the routed tile (``12_finish.spef``),
whose median net carries 14% more capacitance than the extraction that the
sign-off command and the flat run read. The views' clock-to-output arcs were
therefore slower than the tile's paths. Views written in a scratch folder
from the sign-off parasitics gave differences of -2.9 to +1.5 ps.

The views now read a SPEF from OpenROAD's extractor
(``flow/common/extract.tcl``: the PDK's rules, the platform's via resistances,
the routed DEF). It equals the sign-off run's ``SS.spef`` of the same layout
byte for byte after the header. The tile's layout did not change. The top was
rebuilt from synthesis on the new views, since its flow reads them at every
stage.

.. list-table::
   :header-rows: 1

   * - figure (top)
     - views from the router's extraction (0fd28d6)
     - views from OpenROAD's extraction
   * - view minus flat, hold, worst of all modes (SS / FF)
     - +8.13 / +3.92 ps
     - +1.73 / +1.36 ps
   * - view minus flat, setup, worst of all modes (SS / FF)
     - -0.52 / -0.29 ps
     - +1.00 / +0.82 ps
   * - sign-off setup, worst of all modes
     - +119.6 ps
     - +108.9 ps
   * - sign-off hold, worst of all modes
     - +7.1 ps
     - +8.6 ps
   * - flat boundary setup (func, SS)
     - +121.2 ps
     - +106.0 ps
   * - tiles' mean clock offset, flat (SS)
     - -2.8 to -13.3 ps
     - -2.3 to +8.7 ps
   * - tile-to-top skew, flat (SS)
     - 47.5 ps
     - 35.6 ps
   * - synthesized cells
     - 13,650
     - 13,395

The top's worst setup paths are now the tiles' ``scan_out`` pins into the top's
lockup latches (``scan_lockup_*``, +108.9 to +114.0 ps) and one path from the
bridge's ``bus_addr`` into the BIST's read response (+114.5 ps). The latch paths
are timed to the latch's opening edge, with up to 425 ps of time borrowing
left. They lost setup because the clock balancing of the top placed the tiles
about 9 ps later than before. The balancing step (``delay_register_tree`` in
``flow/bert_top/tile_offset.tcl``) delays the top's register tree one buffer at
a time and stops once the tiles' mean offset is within half its 25 ps budget.
With the new views it stopped after 12 buffers at +9.6 ps, where the old views
had led it to 13 buffers at -0.9 ps.

A second attempt let the balancing go on while a buffer brought the mean
closer to zero (13 buffers, -2.1 ps). It was judged at the flow's final report
and dropped: setup fell to +31.8 ps on ``u_apb_bridge.bus_wdata[31]``, where
hold repair had put 12 buffers (about 340 ps at SS) in front of the register.
The flow's constraints leave ``test_mode`` and ``scan_en`` free, so hold from
the APB registers to the core registers is also repaired for capture at
``scan_clk``, and the 13th buffer of the register tree made that hold longer.
The first attempt's flow is kept, and the top's setup margin of +119.6 ps is
not restored (+108.9 ps). Not tried: a flow that repairs hold for each sign-off
mode alone, which would drop the capture-mode hold that no mode signs off.

Every other check of the top passed on the rebuilt layout, as did the own
checks. ``make checks`` also showed that the bump map that ``check-layout-top``
reads (``build/bert_top/bumps.txt``) had been written by hand in an earlier
build and that no target made it. It is now made with the top
(``build/bert_top/reports/bumps.rpt``).
