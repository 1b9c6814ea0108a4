Integration notes
=================

``bert_top`` is delivered as one hard macro of about 540 x 150 um in the ASAP7
PDK, with the eight lane tiles, the four SRAMs and its power mesh inside. It is
instanced by name with no parameters. Every port is a scalar or a flat packed
vector, and lane ``n`` of a lane-wide port takes the bits given in Interface,
section "Top". The function of each port and register is defined there, and
the sizes, margins and derivations in the Specification.

Pins
----

Budgets are measured from the mean clock arrival at the macro's registers.
The ADC and CTLE pins are timed with a BUFx4_ASAP7_75t_R driver and a 4 fF
load, the APB pins with the same driver and 10 fF.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - budget in ``func`` and ``bist``
   * - ``core_clk``, ``apb_clk``, ``scan_clk``
     - in
     - 1 each
     - north
     - clocks
   * - ``core_rst_n``, ``apb_rst_n``
     - in
     - 1 each
     - north
     - asynchronous
   * - ``adc_data``
     - in
     - 1536
     - south, lane ``n`` under tile ``n``, UI order west to east
     - input 330 ps after ``core_clk``
   * - ``adc_valid``
     - in
     - 8
     - south, under each tile
     - input 330 ps after ``core_clk``
   * - ``ctle_code``
     - out
     - 32
     - south, under each tile
     - output 380 ps before ``core_clk``
   * - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_pwdata``
     - in
     - 16, 1, 1, 1, 32
     - north
     - input 5 ns after ``apb_clk``
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - north
     - output 5 ns before ``apb_clk``
   * - ``test_mode``, ``scan_en``, ``mbist_mode``
     - in
     - 1 each
     - north
     - static, ``scan_en`` timed against ``scan_clk`` in shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - north
     - timed against ``scan_clk`` in shift
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 1 each
     - north
     - static after a run, from ``core_clk`` registers

Tile ``n`` of the row spans x = 7 + 67 n to 64 + 67 n um, and its 197 south
pins (192 ADC bits, ``adc_valid`` and 4 CTLE bits) lie within that span. Hold
at the ADC, CTLE and APB pins is timed with minimum input and output delays of
0 against the macro's mean clock arrival, and the chip's paths must respect
them.

``mbist_done`` and ``mbist_fail`` change only at the end of a BIST run and stay
until the next run or a reset. They can be sampled by another clock once
``mbist_done`` has been high for two of its cycles.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - relation
   * - ``core_clk``
     - 1.0625 GHz (941 ps)
     - the front end's word clock, which ``adc_data`` and ``ctle_code`` follow
   * - ``apb_clk``
     - 100 MHz
     - asynchronous to ``core_clk``
   * - ``scan_clk``
     - 100 MHz
     - used only with ``test_mode`` at 1

Both resets are asynchronous and active low, and are synchronized inside. The
flops have synchronous resets, so a reset acts only while its clock runs. Hold
``core_rst_n`` low for at least 64 ``core_clk`` cycles and ``apb_rst_n`` for
at least 6 ``apb_clk`` cycles, with the clocks running. Either reset may be
asserted alone, with the outcomes given in Interface, section "Resets".

``test_mode`` and ``mbist_mode`` may change only while both resets are
asserted. ``mbist_mode`` selects the memory BIST mode, in which the BIST owns
the SRAMs and snapshot recording stops. ``test_mode`` selects ``scan_clk`` for
every flop of the macro and must be 0 in operation.

Power and bumps
---------------

The macro has two supplies, VDD at 0.7 V and VSS, fed only from bumps on a
50 um grid over the whole macro. Bump columns stand at x = 20 + 50 k um
(k = 0 to 10) and rows at y = 25, 75 and 125 um, measured from the macro's
south-west corner. The bump in column ``k`` and row ``r`` (0 at the south) is
VDD when ``k + r`` is even and VSS otherwise, which gives 17 VDD and 16 VSS
bumps. Each bump pad must be 16 um or more, because the mesh is fed at the M9
straps under the pads. The macro holds no supply pins on its edges.

The macro takes a static drop of at most 1.9% on each rail from the bumps to
the tiles' supply pins and 0.5% inside a tile, at the power-virus workload. The
chip's package and bumps are outside that budget. The macro's own virus power
is estimated at about 90 mW, about 130 mA at 0.7 V.

Hand-off views
--------------

The Makefile builds each view from a clean checkout and the installed tools.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the whole macro with the tiles merged, and the SRAMs as empty cells of
       their outline, since the PDK gives them as abstracts only
   * - LEF
     - outline, signal pins on their edges, obstructions up to M9, supply pins
       on the M9 straps under the bumps
   * - Liberty
     - one timing view for each corner (SS and FF)
   * - netlist
     - the final routed netlist with scan inserted
   * - SPEF
     - parasitics at each corner
   * - SDC
     - one constraint set for each mode (``func``, ``bist``, ``shift``)
   * - tile abstract and timing model
     - LEF and Liberty of ``lane_tile``, for a chip that places tiles itself
   * - IR maps
     - the drop of each rail at the virus workload, before and after the hot
       spots were cleared
   * - simulations
     - the BIST run and the scan shift through every chain, on the final
       netlist

Estimates
---------

The following rest on estimates or on models of limited accuracy, and are
marked so wherever they are quoted.

* The SRAMs are the PDK's ``fakeram_256x64``, which comes as an abstract, a
  typical timing view and a behavioural model, with no layout. The timing view
  is derated by 10% at every corner, and paths through an SRAM are estimates.
* Each SRAM is taken at 3 mW, and the power and IR figures include that.
* The virus power of a tile (9 mW) and of the whole macro are estimates until
  the workload's activity has been applied to the final netlist.
* Cell counts (23,000 per tile, 12,000 in the top) and the area of the tile
  are estimates until the outline is locked at RTL freeze. The die size
  follows the tile outline.
