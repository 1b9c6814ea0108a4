Tile sign-off: static drop on the M2 rails
==========================================

The first whole sign-off of the routed tile passed every check but two:
``record`` (no row yet in ``runs/signoff.csv``) and ``ir``, at 10.4 mW of virus
power::

    FAIL  ir           0 of 2 items passed, 414 s
            fail drop/VDD: 0.568 % (at most 0.5), 3.98 mV at _28346_ (54.54, 8.37)
            fail drop/VSS: 0.61929 % (at most 0.5), 4.33 mV at output1276 (54.297, 8.1)

The drop was not spread over the area. Read row by row, two rails stood out
along their whole width: y = 8.37 um (mean 2.83 mV against about 0.5 mV
elsewhere) and y = 76.41 um (mean 2.04 mV). They are the edges of the fenced
bands, where the input and slicer registers of the four columns and the
counters of the north band are packed most densely. The grid was the same
there as anywhere else (ten M2 to M5 via stacks per rail), so the current
of those rows flowed along the 18 nm M2 rail for up to 2.7 um to the next M5
strap. Drop along a rail grows with the square of that distance.

The M5 strap pitch was halved from 5.4 um to 2.7 um. Placement density was
left as it was.

.. list-table::
   :header-rows: 1

   * - figure
     - M5 at 5.4 um
     - M5 at 2.7 um
   * - worst drop, VDD
     - 3.98 mV (0.568%)
     - 1.56 mV (0.223%)
   * - worst drop, VSS
     - 4.33 mV (0.619%)
     - 1.39 mV (0.199%)
   * - mean drop on the rail at y = 8.37 um
     - 2.83 mV
     - 1.13 mV
   * - setup and hold slack at sign-off
     - +45.8 ps, +6.7 ps
     - +49.5 ps, +8.1 ps
   * - cell area
     - 3,064 um2
     - 3,087 um2

The maps of both runs are in ``doc/images/ir/`` (``lane_tile_before_*`` and
``lane_tile_after_*``, drawn by ``scripts/checks/ir_map.py`` on one scale, red
at 4.33 mV). Both runs take sources at the tile's M6 pins, so the top's own
drop comes on top of these figures.
