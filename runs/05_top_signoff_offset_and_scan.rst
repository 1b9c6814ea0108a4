Top: first whole sign-off, tile offset and chain 7
===================================================

The first whole sign-off of the top passed 27 checks, among them slack in
``func``, ``bist`` and ``shift`` at SS, TT and FF (setup +131 ps, hold +6.2 ps),
drc, lvs, routing, ir (1.30%, 9.09 mV, against 1.9%), mutants and levels. It
failed ``equiv`` and ``rtl`` and had no row yet in ``runs/signoff.csv``::

    FAIL  equiv        3 of 6 items passed, 154 s
            fail outputs: 15 of 84 outputs differ from the synthesised netlist: scan_out[0], ...
            fail macros: 1 of 2228 macro inputs differ from the synthesised netlist: gen_lane[3].u_lane_tile/scan_in[2]

The scan ports were not yet declared as inserted, which an ``[[inserted]]``
entry mended. The tile input remained: the APB-domain segment headed chain 7,
so in functional mode the chain input of tile 3 came from an APB flop and not
from ``scan_in[7]`` as in the RTL. The segment now follows the tile's two
chains behind a lockup latch, with a second latch into the chain's share of
core flops, and every tile's chain input stays on its port.

Flat timing of the same layout passed every mode and corner, but the tiles'
mean clock arrival lay up to 30.0 ps ahead of the top's registers at SS
against the 25 ps that the tile budgets assume. The average was -22.2 ps; the
spread came from the tree builder, which gave the centre pair a BUFx4 and the
others a BUFx12f. The tile branch is now a binary tree of equal BUFx12f cells
along the row. With equal tiles, each still read about 29 ps more at FF than
at SS, because the RVT buffers that delay the top's register tree slow down
more at SS than the tile's own tree, so those buffers are now SLVT (13 cells,
0.7% of the top's cells). The flow's estimate of the offset is corrected by
15 ps at SS and 7 ps at FF, measured against sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - tile
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - SS before (ps)
     - -16.6
     - -23.5
     - -20.7
     - -30.0
     - -29.5
     - -21.2
     - -21.8
     - -13.9
   * - SS after (ps)
     - -10.2
     - -9.8
     - -2.8
     - -3.0
     - -4.5
     - -5.1
     - -12.1
     - -13.3
   * - FF before (ps)
     - +10.7
     - +3.6
     - +6.6
     - -17.4
     - -17.0
     - +5.9
     - +5.2
     - +13.0
   * - FF after (ps)
     - -3.5
     - -3.3
     - -0.7
     - -0.8
     - -0.6
     - -1.1
     - -3.9
     - -5.1

Shift-mode hold at FF in flat timing rose from +0.3 to +5.9 ps, and the
tile-to-top skew is at most 47.5 ps against 100 ps.
