First synthesis and the number of taps
======================================

The tile was synthesized at full size for one, two and three DFE taps, at SS
with RVT and LVT cells, the xp cells barred and a 941 ps clock with 28 ps of
uncertainty. Synthesis sizes until it meets the clock, so the slack says
little. The margin was read by a second run at 800 ps with RVT cells alone.

.. list-table::
   :header-rows: 1

   * - ``NUM_TAPS``
     - cells
     - flops
     - area (um2)
     - worst slack at 800 ps, RVT
   * - 1
     - 10,557
     - 2,444
     - 1,535
     -
   * - 2
     - 13,205
     - 2,788
     - 1,873
     - -11 ps
   * - 3
     - 17,852
     - 3,462
     - 2,576
     - -87 ps

Three taps lie nearest the 23,000-cell estimate, so ``NUM_TAPS`` was set to 3.
No value comes within 20% of the estimate. The function was kept as it is,
without padding. The worst paths at three taps were the column popcounts into
the correlation sums, the slicer into the resolution maps and the class
popcount. Two RTL changes had taken the checker's reference generator off the
error count (slack from -31 to +8 ps at two taps) and composed the DFE chain in
the resolve stage, which had been the worst path at three taps.

The top synthesized to 13,311 own cells with the tiles as black boxes. Its
48-bit error total was split into a 16-bit half and a carry added one cycle
later, which removed its first worst path.
