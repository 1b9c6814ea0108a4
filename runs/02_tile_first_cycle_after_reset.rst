Tile bench: the first cycle after reset
=======================================

The tile bench, written from the interface manual, failed 8 of its 9 runs on
the RTL. Every case file applies its stimulus from the first cycle after
``rst_n`` rises, and the tile dropped what it received in that cycle:

- ``test=reset``: "write in the first cycle after reset takes effect" and "read
  in the first cycle after reset" failed.
- ``lane/prbs7``: ``CHK_CTRL`` read 3 where the case had written 0.
- ``lane/dead``: ``UI_LO`` read 0xC60 where 100 words give 0xC80.

The tile registered ``rst_n`` once and reset every register from that copy, so
the port registers stayed cleared one cycle longer than the pin. The port
registers (word valid, samples, register request, ``snap_capture``) now take
``rst_n`` as it arrives, and the rest of the tile leaves reset at the same edge
at which the first request is registered.

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - tile bench runs passing
     - 1 of 9
     - 9 of 9
