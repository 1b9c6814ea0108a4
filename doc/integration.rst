Integration notes
=================

``bert_top`` is delivered as one hard macro of 530.50 x 147.03 um in the ASAP7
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

Tile ``n`` of the row spans x = 7.344 + 65.664 n to 63.234 + 65.664 n um, and
its 197 south pins (192 ADC bits, ``adc_valid`` and 4 CTLE bits) lie within
that span. Hold at the ADC, CTLE and APB pins is timed with minimum input and
output delays of 0 against the macro's mean clock arrival, and the chip's paths
must respect them.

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
chip's package and bumps are outside that budget. At the virus workload the
macro draws 117 mW (eight tiles of 10.6 mW, the SRAMs at 3 mW each and the top's
own logic), about 167 mA at 0.7 V.

``make check-ir-combined`` adds the top's drop at each tile to the tile's own
worst drop, scales the sum to 1.25 times the virus power, and judges it with
the top's own worst point against the 3% of the specification. The top's
analysis draws each tile's current at one node, so the top's part is its drop
at that node.

.. list-table::
   :header-rows: 1

   * - rail
     - top at the worst tile
     - tile's own worst
     - together, at 1.25 times
     - top's own worst, at 1.25 times
   * - VDD
     - 6.39 mV (tile 4)
     - 1.54 mV
     - 9.91 mV, 1.42%
     - 11.39 mV, 1.63%, at SRAM 1
   * - VSS
     - 5.01 mV (tile 6)
     - 1.39 mV
     - 8.00 mV, 1.14%
     - 10.83 mV, 1.55%, at SRAM 1

The worst point that integration sees is on VDD at SRAM 1 in the north strip
(199.3, 124.8 um from the macro's south-west corner), 1.63% at 1.25 times the
virus power, and it rests on the SRAM estimate. Inside the tiles the worst
point is in tile 4 at (281.1, 15.4 um), 1.42%. Both are within 3%.

The drop maps of each rail at the virus workload are in ``doc/images/ir``,
drawn by ``make ir-images`` (``scripts/checks/ir_map.py``) on one scale, red at
10 mV. The tile has maps before and after its strap fix
(``runs/03_tile_static_drop.rst``). The top's grid has not changed since its
first routed layout, so no top fix was needed and its map stands alone.

Hand-off views
--------------

``make views`` builds every view from a clean checkout and the installed tools
and collects them under ``build/views/lane_tile`` and ``build/views/bert_top``,
each folder with a ``MANIFEST`` of SHA-256 sums. The top is handed over as its
routed database, not as an abstract.

.. list-table::
   :header-rows: 1

   * - file
     - built from
     - corner or mode
     - caveats
   * - ``lane_tile.lef``
     - the tile's routed database, after its own M6 routing guides along the
       pin rows are removed
     - any
     - abstract with signal pins, obstructions on M1 to M6 and the supply
       pins on the M6 straps
   * - ``lane_tile_ss.lib``, ``lane_tile_tt.lib``, ``lane_tile_ff.lib``
     - the routed tile with its extracted parasitics and the ``func``
       constraints without the driving cells, one timer session a corner
     - SS, TT, FF; ``func``
     - a timing model, not the tile's layout: see "Timing model accuracy"
   * - ``lane_tile.gds``
     - the routed DEF merged with the PDK's cell layouts
     - any
     -
   * - ``lane_tile.v``
     - the routed database
     - any
     - scan inserted, fill and tap cells included
   * - ``lane_tile_ss.spef``, ``_tt``, ``_ff``
     - extraction of the routed tile with the PDK's rules and the platform's
       via resistances
     - SS, TT, FF
     - the PDK's extraction rules have one corner, so the three files hold
       the same extraction
   * - ``lane_tile.func.sdc``, ``lane_tile.shift.sdc``
     - each mode's constraints, read on the routed tile with the tree as built
       and written back by the timer
     - ``func``, ``shift``
     - port delays that follow the clock tree are resolved at SS
   * - ``bert_top.odb``, ``bert_top.def``
     - the end of the top's flow, as signed off
     - any
     - the ``.odb`` is the router's own database format; the DEF is the
       portable copy
   * - ``bert_top.gds``
     - the routed DEF merged with the PDK's cell layouts and the tile's GDS
     - any
     - the SRAMs are empty cells of their outline, since the PDK gives no
       layout for them
   * - ``bert_top.v``
     - the routed database
     - any
     - instances ``lane_tile`` and ``fakeram_256x64`` as macros
   * - ``bert_top_ss.spef``, ``_tt``, ``_ff``
     - extraction of the routed top as for the tile
     - SS, TT, FF
     - the top's own wires; each tile's parasitics are in its own SPEF
   * - ``bert_top.func.sdc``, ``bert_top.bist.sdc``, ``bert_top.shift.sdc``
     - as for the tile
     - ``func``, ``bist``, ``shift``
     - as for the tile

The SRAM model is typical-only, derated by 10% at every corner, and has no
layout, so SRAM paths, the SRAMs' 3 mW each and the top's drop near them are
estimates.

The memory BIST and the scan chains of both levels are simulated on the routed
netlists by ``make handoff-sims``, recorded in
``runs/09_handoff_simulations.rst``. The drop maps are described under "Power
and bumps".

Timing model accuracy
~~~~~~~~~~~~~~~~~~~~~

The top's sign-off times each tile by its Liberty view, which the sign-off
command does not compare with the tile's layout. ``make check-tile-model``
(Project checks, section "Tile timing model") takes the 50 worst setup and the
50 worst hold paths into and out of the tiles from flat timing of both levels,
times the same start, tile pin and end at the top with the views, and bounds
the difference (the view's slack less the flat slack) at +25 ps for setup and
+8 ps for hold.

.. list-table::
   :header-rows: 1

   * - mode
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - ``func``
     - +1.00 ps
     - +1.73 ps
     - +0.82 ps
     - +1.36 ps
   * - ``bist``
     - +1.00 ps
     - +1.73 ps
     - +0.82 ps
     - +1.36 ps
   * - ``shift``
     - +0.99 ps
     - +1.73 ps
     - +0.82 ps
     - +1.36 ps

The largest difference is +1.73 ps, for hold out of a tile's ``snap_record``
at SS, so the views are within 2 ps of the tile's layout on these paths. The
figures come from the final sign-off runs (``runs/08_final_signoff.rst``).
Views written from the router's own extraction had been optimistic by up to
8.1 ps for hold out of the tiles (``runs/07_tile_views_extraction.rst``).

Estimates
---------

The following rest on estimates or on models of limited accuracy, and are
marked so wherever they are quoted.

* The SRAMs are the PDK's ``fakeram_256x64``, which comes as an abstract, a
  typical timing view and a behavioural model, with no layout. The timing view
  is derated by 10% at every corner, and paths through an SRAM are estimates.
* Each SRAM is taken at 3 mW, and the power and IR figures include that.
* The power figures take their activity from the virus workload of the
  testbenches, simulated without cell delays, so glitch power is left out.

Release 1.1
-----------

Release 1.1 adds the ``CTLE_LIMIT`` register (Interface, section "Adaptation").
It is made as an engineering change order on the routed 1.0 tile, so that
release 1.0 stays buildable as signed off. The RTL, model, case and testbench
changes are patches in ``eco/``, which ``make eco-src`` applies to a copy of the
sources under ``build/eco/src``. ``make eco`` then synthesizes the patched RTL,
compares every net of the new netlist with the routed 1.0 netlist on 4,096
random values at the registers and ports, and copies into the routed database
only the cells of the changed registers' input cones that the 1.0 netlist does
not already hold. The registers whose cones are taken are listed in
``eco/registers``, and a register missing there makes ``make eco-equiv`` fail.
The old cones' cells that lose every load are removed, every 1.0 cell stays
locked in place through placement and repair, and only the nets whose pins
changed are routed again. The router moves wires that are already in the
design to make way for them, so a restore pass follows the route and again the
repair (``tools/layout/eco_restore.tcl``): every net that the change leaves
alone and whose wire moved gets its 1.0 wire back, the router's own
design-rule check then names the violations, one such net in each violation
takes its routed wire again, round by round until the route is clean, and a
second pass tries the nets that went back once more. A pass that does not end
clean keeps every routed wire, and a violation left after it fails the stage.
The tile's last stage then fills the rows and writes the database, netlist,
DEF and GDS.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
   * - registers with a changed input cone
     - 12 (``ctle_code[3:0]``, ``reg_rdata[3:0]``, ``reg_rdata[11:8]``)
   * - new registers
     - 8 (``code_min[3:0]``, ``code_max[3:0]``)
   * - patch from the netlists
     - 170 cone cells, 14 inverters and 8 flops, on 231 nets of the 1.0
       netlist
   * - cells added, removed, resized, moved (sign-off ``frozen``)
     - 198 (the patch and 6 repair buffers), 114, 0, 0
   * - nets routed again (sign-off ``frozen``)
     - 2,338: the 475 nets with changed pins and the nets around them whose
       routed wire the restore pass could not take back
   * - tile setup, hold at sign-off
     - +41.1 ps (SS), +6.1 ps (FF), against +42.4 and +5.9 ps in 1.0
   * - skew in the tile
     - 25.2 ps (SS), against 24.4 ps in 1.0

The new flops are scan flops (``SDFHx1``) and join the chain link nearest to
them, between ``u_lms_adapt.ctle_code[3]`` and
``u_prbs_check.error_count[3]``. That tile chain grows from 868 to 876
flops. Each flop drives the chain from ``QN``, and eight more inversions keep
the chain's polarity.
They take their clock from the leaf nets of the ``core_clk`` tree that clock
their nearest 1.0 lane registers (``clknet_leaf_31_core_clk`` and
``clknet_leaf_32_core_clk``). ``lane_regs`` has no clock gate, because its
registers load through their enables, so the new flops are on the same
ungated branch as every other lane register. The new flops lie just below the
top band that holds the other lane registers. Placing them inside it moved 12
cells by up to 15.4 um into the full band and left 732 routing violations.

The ports, pins, outline and the size and pins of the abstract are those of
release 1.0. The top keeps its 1.0 layout and takes the 1.1 tile's GDS,
netlist and views (``make eco-top``, ``signoff/bert_top_eco.toml``). Its wires
were routed against the 1.0 abstract, and some run over the tile on M2 to M6
through the gaps in its obstructions. The change order therefore routes with
keep-outs around the top's own shapes over all eight tiles
(``scripts/flow/eco_keepout.py``, ``build/lane_tile_eco/keepout.tcl``): each
shape of the top is grown by four minimum spacings and brought into the tile's
frame, the area around the tile's pins and its drawn metal is left open, and
the keep-outs are removed again before the database is written. Without them
the first runs put new tile metal under the top's wires, and the top's
sign-off ``routing`` check found shorts between the top's nets and the 1.1
abstract. A keep-out over every gap of the 1.0 abstract was also tried, and
its route did not close (367 violations at the pins). ``make eco-clearance``
(Project checks, section "Checks of release 1.1") checks every shape that the
change adds against the top's own shapes.

The abstract's obstructions are written by growing the tile's shapes until
neighbours merge, so a change anywhere in a region can close a gap that the
top routes through, although no new metal comes near the top's wire. The LEF
written from the 1.1 tile closed ten such gaps under the top's M5 and M6
wires, and the top's sign-off ``routing`` check reported them as shorts, each
at a place where the nearest tile metal lay as far away as in release 1.0.
``scripts/flow/abstract_carve.py`` therefore reopens, in the written
obstructions, the gaps of the 1.0 abstract within three spacings of each of
the top's shapes, except over the tile's own metal, and fails
if any drawn shape of the tile is then left outside the obstructions and pins.
Metal that touches a pin counts as the pin, since the top's wire of that net
lands on it. Channels cut without the 1.0 gaps as a limit left spacing and
end-of-line faults at the pin rows. The result, ``lane_tile.carved.lef``, is
the abstract that the top's sign-off reads and the LEF of the hand-off set. It
differs from 1.0's in its obstructions only
(``build/lane_tile_eco/reports/abstract.rpt``). ``make eco-abstract-fault``
draws a box of tile metal under one of the top's M6 wires and passes only when
the carve fails.

The hand-off set of release 1.1 (``make views``) is in ``build/views_1.1``:
the 1.1 tile's LEF, Liberty at SS, TT and FF, GDS, netlist, SPEF and an SDC
for each mode, and the top's database, DEF, netlist, SPEF and SDCs of release
1.0 with the GDS that holds the 1.1 tile. The figures of the sign-off runs are
in ``runs/12_release_1_1_signoff.rst``, from the ``make signoff`` of commit
eadce4b; ``runs/11_release_1_1.rst`` records the runs that led there.

Release 1.2
-----------

Release 1.2 gives back leakage on the routed 1.1 databases of both levels
without moving a cell or touching a wire: a cell takes the higher-threshold
twin of its master (SLVT to LVT or RVT, LVT to RVT) of the same function and
drive where timing allows. The RTL, model, cases and testbenches are those of
release 1.1, and releases 1.0 and 1.1 still build and sign off as released.
``make vt`` runs the pass (``flow/common/vt_swap.tcl``) in one timer session a
mode, with the SS and FF corners loaded, the views' parasitics read before the
mode's sign-off constraints, and those constraints' OCV and uncertainty.

The pass takes the cells in order of leakage, largest first (cell area, ten
times over for an SLVT cell), tries the RVT twin and then the LVT twin, and
keeps a swap when the worst setup slack of the paths through the cell at SS
stays at or above the floor, its hold slack at FF does not fall below the
hold floor (or below its own value where that is lower), and its output slew
stays below 250 ps. A swap that fails every twin is undone. After the pass,
any setup path under the floor that passes a swapped cell and any hold path
under the hold floor beside a swapped cell (a swapped cell has a smaller input
capacitance, which speeds up its driver's other loads) gets its cells back,
round by round. The sessions follow the modes: the tile runs ``func``, then
``shift``, then its flow constraints, and the top runs ``func``, ``bist``,
``shift`` and its flow constraints. Each session takes back what its own mode
needs, and swaps only cells that no session before it could time. A cell that
no sign-off mode times is judged by the flow's constraints, which leave
``scan_en`` free: every sign-off mode holds ``scan_en`` constant, so its
buffer tree (232 cells in the tile, 214 of them SLVT) is timed nowhere else.
The tile's views, written in ``func``, carry no arc through that tree, so the
flow session may change port-path cells among those cells; the flow's input
budget of ``scan_en`` (376 ps in the tile, 4 ns against ``scan_clk`` at the
top) then keeps the same floor as every other path.

.. list-table::
   :header-rows: 1

   * - rule
     - tile
     - top
   * - setup floor in the pass's timing (sign-off margin)
     - 42.0 ps (+40 ps at SS)
     - 102.0 ps (+100 ps at SS)
   * - hold floor in the pass's timing (sign-off margin)
     - 6.0 ps (+5.9 ps at FF)
     - 8.4 ps (+8.0 ps at FF)
   * - cells that keep their flavour
     - clock gates, latches, every cell that drives a clock network, and the
       cells on paths from the input ports and to the output ports
     - clock gates, the clock muxes, lockup latches and every cell that drives
       a clock network

The guard band between the floors and the sign-off margins covers the
difference between the pass's timing and sign-off's. The pass times with the
kit's Liberty and the views' extraction, and sign-off with its own extraction
and corrected copies of the sequential libraries. On the 1.1 tile the pass
read the worst setup 2.8 ps below sign-off (+38.3 against +41.1 ps) and
4.3 ps below on a path clocked through a clock gate, and hold within 0.02 ps.
On the 1.1 top it read setup 0.8 ps below sign-off and hold 0.2 ps above it,
so the top's hold floor keeps 0.4 ps.

Flip-flops may change flavour. Their clock pins differ by at most 0.06 fF
between flavours (``SDFHx4``), so the tree's insertion and skew stay those of
1.1: in the first trial the clock arrival at the swapped flops moved by at
most 0.44 ps, and the tile's skew stayed 25.2 ps at sign-off. Clock-network
cells are found by walking every clock from its source through buffers, gates
and muxes to the register clock pins, so a clock mux built from an ``AO22``
gate is held like a buffer. Synchronizer flops have no rule of their own; all
of them are RVT, so none changed. The tile's port-path cells keep their flavour so that the tile's
Liberty views, and the top's boundary paths through them, stay close to 1.1's.
They are not equal: swapped cells share clock and net loads with the port
registers, and in the first trial an output's clock-to-output fell by up to
0.69 ps and an input's setup rose by up to 0.20 ps (SS).

Every pair of masters that a session used is compared in the kit's LEF files
(``scripts/flow/vt_pairs.py``): size, class, site, every pin with its
direction, use and shapes, and the obstructions on every layer except the
threshold implants. A pair that differs stops the stage, and
``make vt-pairs-fault`` moves one pin shape of a master in use and passes only
when the check fails. The check also refuses a pair that does not raise the
threshold, and compares origin, foreign offset, symmetry and pin vias. None of
the pairs in use (141 at the tile, 87 at the top) differs.

The views are written again from the 1.2 tile, as for release 1.1
(``make vt-views``). ``build/lane_tile_vt/reports/metal.rpt`` compares them
with 1.1's (``scripts/flow/metal_compare.py``). Neither the abstract nor the
SPEF equals 1.1's byte for byte. The abstract carries the cells' threshold
implant layers (``RVTN``, ``LVTN``, ``SLVTN`` and their P twins) as
obstructions, which follow each cell's flavour. The SPEF names the cell of
every pin entry (``*I *59357:A I *D BUFx6f_ASAP7_75t_R``) and has a date line.
Without those, both equal 1.1's, every wire and parasitic included. The top
keeps release 1.0's layout, takes the flavour changes of its own cells
(``build/bert_top_vt``) and the 1.2 tile's GDS and carved abstract, and reads
the 1.0 top's SPEF, whose wires are unchanged.

The hand-off set of release 1.2 (``make views``) is in ``build/views_1.2``: the
1.2 tile's carved LEF, Liberty at SS, TT and FF, GDS, netlist, SPEF and an SDC
for each mode, and the top's 1.2 database, DEF, netlist and GDS with the 1.0
top's SPEF and SDCs. The figures of its sign-off runs and the runs that led
there are in ``runs/13_release_1_2.rst``; the ``make signoff`` of commit
ff7cfb8, which built and signed off the three releases in 2 h 34 min with the
same figures, is in ``runs/14_make_signoff_schedule.rst``.

Release 1.3
-----------

Release 1.3 signs off the capture cycle of a scan test at both levels. The
routed 1.2 databases meet the new ``capture`` mode as they are, so release
1.3 is those layouts unchanged: every cell, pin, clock tree and wire of 1.2,
with the same views. What it adds for integration is the capture timing and
the constraints that describe it.

In a capture cycle ``test_mode`` is 1, so ``scan_clk`` reaches every flop of
the macro through both top trees, and ``scan_en`` is 0 at the capture edge.
The tester must lower ``scan_en`` after the last shift edge so that it
arrives within 40% of the ``scan_clk`` period (4 ns) from the clock's mean
arrival, and keep every data input stable with the same budget, as in
``shift``. Flat timing across the hierarchy meets this with at least 4.6 ns
of setup slack and 18.9 ps of hold slack on ``scan_en`` (SS and FF), and at
least 24.3 ps of hold on the paths between the APB and core trees, which are
ordinary paths of one clock in this mode (``runs/15_release_1_3.rst``).

The hand-off set of release 1.3 (``make views``) is in ``build/views_1.3``:
release 1.2's files with ``lane_tile.capture.sdc`` and
``bert_top.capture.sdc`` added, written from the capture constraints on the
routed databases as for the other modes. The tile's Liberty views stay those
of ``func``, so they carry no arc on ``scan_en``. A top that times the tile
by them does not see ``scan_en`` into the tile in ``capture``, and the flat
run covers those paths.

Release 1.4
-----------

Release 1.4 mends two faults of the delivered RTL. A ``SNAP_CMD`` clear that
met an entry half written into an SRAM split the entry's pair of records, so
that every later pair held lane ``2m`` at an odd record. A ``TAP`` or
``LEVEL`` write in a gap between words reloaded the slicers' threshold copies
while words in the pipeline still had to use them, so the outcome depended on
the write's cycle in the gap. The rules that the mended design keeps are in
Interface, the ``SNAP_CMD`` row and section "Adaptation". Nothing else of the
interface changes: ports, pins, pin order, outline and the abstract's size
and pins are release 1.3's.

The change is made as the change order of release 1.1 was, on the routed 1.3
databases of both levels, so that releases 1.0 to 1.3 stay buildable as
signed off. The RTL, bench, model and case changes are patches in
``eco/1.4``, which ``make fix-src`` applies after the 1.1 patches to a copy
under ``build/fix/src``, and ``eco/1.4/lane_tile.registers`` and
``eco/1.4/bert_top.registers`` list the registers whose next state the change
alters. ``make fix`` takes the changed registers' input cones into the routed
tile and top (``flow/common/eco.tcl``), holds every other cell in place,
routes the nets whose pins changed, and puts back the wires of the nets that
the route moved where the result stays clean. The top takes the 1.4 tile's
views and abstract.

.. list-table::
   :header-rows: 1

   * - item
     - tile
     - top
   * - registers with a changed input cone
     - 1 (``u_lms_adapt.refresh``)
     - 36 (``write_pointer`` and ``wrap`` of ``u_snap_ctrl``)
   * - new registers
     - none
     - 4 (``clear_waiting[3:0]``)
   * - patch from the netlists
     - 1 gate on 3 nets of the 1.3 netlist
     - 95 cone cells, 4 inverters and 4 flops, on 92 nets of the 1.3 netlist
   * - cells added, removed, resized, moved (sign-off ``frozen``)
     - 1, 1, 0, 0
     - 138 (the patch, 19 setup and 16 hold buffers), 82, 0, 0
   * - nets routed again (sign-off ``frozen``)
     - 9
     - 347
   * - setup, hold at sign-off
     - +41.5 ps (SS), +6.2 ps (FF), as in 1.3
     - +104.8 ps (SS), +11.1 ps (FF), against +104.6 and +11.2 ps in 1.3

The four new flops are scan flops (``SDFHx1``). They take their clock from
the leaf nets of the ``core_clk`` tree that clock their neighbours in
``snap_ctrl``, and join the top's scan chain between
``u_snap_ctrl.access_sram[3]`` and ``u_snap_ctrl.access_sram[2]``, so that
chain grows by four flops. Their reset loads slowed the reset tree's root net
into ``err_aggregate``, which the change order's repair buffers off (19 setup
and 16 hold buffers), and the top's setup margin is that of release 1.3.

The hand-off set of release 1.4 (``make views``) is in ``build/views_1.4``:
the 1.4 tile's carved LEF, Liberty at SS, TT and FF, GDS, netlist, SPEF and an
SDC for each of ``func``, ``shift`` and ``capture``, and the 1.4 top's
database, DEF, netlist, GDS, SPEF and an SDC for each of ``func``, ``bist``,
``shift`` and ``capture``. The top's parasitics and constraints are written
from its 1.4 layout, since its wires changed. The runs are recorded in
``runs/16_release_1_4.rst``.
