Specification
=============

Barnstaple-DFE is the receive-side detector of an eight-lane bit-error-rate
tester at 34 Gb/s per lane. Each lane takes 32 six-bit ADC samples in every
cycle of the 1.0625 GHz core clock (941 ps). It equalizes them with a
decision-feedback equalizer whose taps are fully unrolled, adapts the taps, the
data level and the front end's CTLE peaking code by sign-sign LMS, and checks
the decisions against PRBS7, PRBS15 or PRBS31. The eight lanes carry 256 UI per
cycle, which is 272 Gb/s.

The design is built in the ASAP7 PDK at two levels. The lane tile holds one
lane, is hardened once and is placed eight times. The top holds the APB slave,
configuration fan-out, error aggregation, the snapshot recorder, four 256x64
SRAMs and their memory BIST. What is seen at the ports and registers of both
levels is defined in the Interface manual, and this specification refers to its
sections rather than repeating them.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - cells (estimate)
     - contents
   * - lane tile
     - ``lane_tile``
     - 23,000
     - speculative slicers, DFE resolution, error slicers, LMS adaptation, PRBS
       checker, registers and snapshot port
   * - top
     - ``bert_top``
     - 12,000 own, 196,000 with the tiles
     - eight ``lane_tile``, four ``fakeram_256x64``, APB slave and bridge,
       configuration fan-out, error aggregation, snapshot controller, memory
       BIST

The parameter ``NUM_TAPS`` of ``lane_tile`` sets the number of DFE taps (1 to
3) and is 3. Every UI is compared with 2^NUM_TAPS data thresholds. The top
instantiates the tile without overriding it. The first full synthesis of the
tile gave 10,557, 13,205 and 17,852 cells for one, two and three taps, so
three taps, nearest to the estimate of 23,000, are kept.

Cells come from the ASAP7 R, L and SL libraries, with SLVT cells at most 25% of
the cell count. The xp cells are not used. Signals route on M1 to M6 inside
the tile and up to M7 at the top. M8 and M9 carry only the power mesh.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source port
     - period
     - registers
   * - ``core_clk``
     - ``core_clk``
     - 941 ps
     - every tile, the core half of the bridge, fan-out, aggregation,
       snapshot controller, BIST and SRAMs
   * - ``apb_clk``
     - ``apb_clk``
     - 10 ns, asynchronous to ``core_clk``
     - APB slave and the APB half of the bridge
   * - ``scan_clk``
     - ``scan_clk``
     - 10 ns
     - every flop in ``shift`` and ``capture`` modes

Every clock has a setup uncertainty of 28 ps and a hold uncertainty of 8 ps.
Timing uses 5% OCV derates, early and late, on cells and nets at every corner,
and 10% on the SRAMs, whose only timing view is typical. Setup closes at SS
(0.63 V, 100 C) and hold at SS and FF.

The two functional clocks meet only in the bridge and in the reset
synchronizers. Each crossing path is bounded to 941 ps with its clock latency
ignored, and is excluded from hold checks. The bound keeps the launch of the
qualified data ahead of its toggle, and hold does not apply because the data
are held stable for the whole handshake. In ``capture`` mode both trees carry
``scan_clk``, so these paths belong to one clock and are timed for setup and
hold like any other path.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_mode``
     - timed at
   * - ``func``
     - 0
     - 0
     - 0
     - tile and top
   * - ``bist``
     - 0
     - 0
     - 1
     - top only, since the tiles run functionally as in ``func``
   * - ``shift``
     - 1
     - 1
     - any
     - tile and top
   * - ``capture``
     - 1
     - 0
     - 0
     - tile and top

``test_mode`` and ``mbist_mode`` are static. They are changed only while both
resets are asserted. In ``shift`` mode a clock mux at the root of each of the
top's trees selects ``scan_clk``, so one test clock reaches every flop, and the
tile's ``core_clk`` port carries ``scan_clk``. A capture cycle (``test_mode``
1, ``scan_en`` 0) runs on the same test clock. Its paths are not all covered by
``func``, because the APB and core trees then share one clock, and the
crossings between them, which ``func`` bounds without a hold check, become
ordinary paths between trees of different insertion delay. The ``capture``
mode therefore times every path of ``scan_clk`` at both levels, the crossings
included, with every port budgeted against ``scan_clk`` as in ``shift``. It
also leaves ``scan_en`` free as an input at 40% of the period, so the cycle
from the last shift edge to the capture edge times the fall of ``scan_en``
into every scan flop and clock-gate test enable. Flat timing across the
hierarchy covers the same mode.

The constraints of the layout flow leave ``scan_en`` free, so that timing repair
sees shift and functional paths together. Only the sign-off ``shift`` mode
holds it at 1 by case analysis. A clock gate with its test enable held at 1
passes no edge in the timer, so a flow constraint that held ``scan_en`` would
leave the shift paths behind the gates without hold repair.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - synchronizer
     - minimum length
   * - ``core_rst_n``
     - ``core_clk``
     - two stages in the top, then one register to every tile (``rst_n``)
     - 64 ``core_clk`` cycles (60.2 ns)
   * - ``apb_rst_n``
     - ``apb_clk``
     - two stages in the top
     - 6 ``apb_clk`` cycles (60 ns)

Every flop has a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. The only exceptions are the reset synchronizers, which assert
at once and release on the clock, and which stay out of the scan chains. A
synchronous reset acts only on a clock edge, so the clock-gate wrapper passes
the clock whenever its domain's reset is asserted. The tiles' reset is
registered once more in the top with equal delay to every tile, so all tiles
leave reset in the same cycle.

A reset of one domain alone leaves the other domain running, with the outcome
of every access given in Interface, section "Resets". The bridge carries it out
as follows.

* Each half of the bridge is held in reset by its own reset and by the other
  half's reset status, which crosses through a two-stage synchronizer.
* The request and acknowledge toggles cross through three stages, one more than
  the reset status. A toggle launched at or after a reset therefore arrives
  after the status that describes it.
* While either status is set, a half ignores the toggles. When the status
  clears, the half takes the toggle values that it then sees as its starting
  point, so that the two halves stay in step.
* While the core domain is in reset, the APB half answers every access to the
  core domain with ``apb_pslverr``, and the tiles ignore ``adc_valid``.
* While the APB domain is in reset, the core half drops any request that it
  has not yet carried out.

Bridge round trip
~~~~~~~~~~~~~~~~~

The round trip of one access, from the request toggle to the acknowledge seen
by the APB half, is bounded as below. The core domain must finish every access
within the 10 cycles of the second row.

.. list-table::
   :header-rows: 1

   * - step
     - at most
   * - request toggle through the core half's three stages
     - 4 core cycles, 3.8 ns
   * - register or snapshot memory access in the core domain, up to the
       acknowledge toggle
     - 10 core cycles, 9.4 ns
   * - acknowledge toggle through the APB half's three stages
     - 3 APB cycles, 30 ns
   * - round trip
     - 43 ns

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The core reset must be seen by the APB half and must discard every toggle that
was launched before that. The core status reaches the APB half through its two
stages at most 20 ns after assertion. A request toggle launched in the last APB
cycle before that reaches the core half's third stage 3.8 ns later, so the
core domain must stay in reset for at least 24 ns. An acknowledge launched just
before assertion arrives at most 30 ns after it, while the APB half still sees
the status. The minimum of 64 core cycles (60.2 ns) is 2.5 times the 24 ns and
longer than a whole round trip, so every access in flight at assertion has
ended one way or the other before release. It is also six APB cycles, so the
APB half's synchronizer samples the status on at least five edges.

The APB reset must be seen by the core half and must outlast every acknowledge
that the core half can still launch. The APB status reaches the core half at
most 2 core cycles (1.9 ns) after assertion, after which no new acknowledge is
launched. An acknowledge launched just before that reaches the APB half's third
stage within 32 ns, and the APB half must still be in reset then so that it
takes that toggle as its starting point. This needs four APB cycles. The
minimum of 6 APB cycles (60 ns) adds two cycles of margin and also spans a whole
round trip.

A synchronizer whose first stage goes metastable can take one cycle more. The
core status then reaches the APB half within 30 ns, and the core reset must
last 35 ns. An acknowledge reaches the APB half's third stage within 42 ns,
which needs five APB cycles of the APB reset. Both minimum lengths cover this.
The extra cycle also lets an access that the core carried out just before
``core_rst_n`` fell complete normally one APB cycle later, at most 5 APB cycles
after the falling edge (Interface, section "Resets").

After ``core_rst_n`` rises, the core synchronizer and the tile register release
the core domain within 3 core cycles (2.8 ns), and the cleared status reaches
the APB half within 3 APB cycles (30 ns, two stages and the phase of the
clocks). This is why an access that starts 4 APB cycles after the rising edge
completes normally, as Interface, section "Resets" states.

Lane tile
---------

The tile is one pipeline in ``core_clk``. It accepts a word in every cycle in
which ``adc_valid`` is high. The word format, the decision and error rules,
the adaptation arithmetic, the checker and the counters are defined in
Interface, section "Lane tile".

Release 1.1 adds the CTLE code window. The ``CTLE_LIMIT`` register at lane
address 0x03 holds ``code_min`` and ``code_max``, and adaptation steps the code
only toward or inside that window, as Interface, section "Adaptation", gives.
The adaptation compares the code with the two fields in stage 6, where release
1.0 compared it with the constants 0 and 15, so no stage or latency changes. At
its reset value the tile behaves as in release 1.0, apart from the register
itself, which reads 0x0000_0F00 where release 1.0 read 0. Ports, the snapshot
record and the top's address map are unchanged, so the top's RTL and layout and
the tile's abstract are the same in both releases, while the tile's netlist,
layout, parasitics and timing views are new. The change is made as an
engineering change order on the routed 1.0 tile (see Integration, section
"Release 1.1").

Pipeline
~~~~~~~~

With word ``n`` at the pins in cycle ``t`` and words in every cycle, the
registers of word ``n`` are loaded at the edges below. Every tile input is
registered in stage 0 and every output comes from a register.

.. list-table::
   :header-rows: 1

   * - stage
     - loaded at the end of cycle
     - unit
     - register contents
   * - 0
     - ``t``
     - ``adc_in``
     - ``adc_data``, ``adc_valid``
   * - 1
     - ``t+1``
     - ``spec_slicer``
     - each UI compared with the 2^NUM_TAPS data thresholds, one for each sign
       pattern of the previous NUM_TAPS decisions
   * - 2
     - ``t+2``
     - ``dfe_resolve``
     - in each of four 8-UI column groups, the 8 decisions and the exit state
       for every one of the 2^NUM_TAPS entry states
   * - 3
     - ``t+3``
     - ``dfe_resolve``
     - the column groups chained, and the 32 decisions and exit state selected
       by the exit state of the previous word
   * - 4
     - ``t+4``
     - ``err_slicer``
     - each UI, delayed to match, compared with the error threshold chosen by
       its own and its previous NUM_TAPS decisions
   * - 5
     - ``t+5``
     - ``lms_adapt``
     - the sign-sign correlations of the word as popcounts (each tap, the
       level, the pre-cursor term)
   * - 6
     - ``t+6``
     - ``lms_adapt``
     - tap, level and CTLE accumulators, updated with their steps and
       saturated
   * - 7
     - ``t+7``
     - ``lms_adapt``
     - data and error thresholds, one copy in each column group
   * - 3 to 6
     - ``t+3`` to ``t+6``
     - ``prbs_check``
     - reference compare, error bits, pattern classes, counters

The results of each stage at the pins and registers, and their timing when
words arrive with gaps, are given in Interface, section "Timing at the pins".

Fixed latencies
~~~~~~~~~~~~~~~

Two loops are fixed by the function, and no pipelining can shorten them.

The DFE loop is one cycle. The exit state of word ``n`` in the stage 3 register
selects the decisions and the exit state of word ``n+1`` at the next edge. The
path is a 2^NUM_TAPS-to-1 select of a NUM_TAPS-bit state (8 to 1 of 3 bits),
followed by the chain of the four column groups. Stage 2 resolves every column
group for every entry state in advance, so stage 3 holds only the selects.

The adaptation loop is 8 cycles. It runs from the input register (stage 0, end
of cycle ``t``) through the accumulators (stage 6) and the thresholds (stage
7) to the slicer register that first uses the update, which is stage 1 of word
``n+7`` at the end of cycle ``t+8``. The limit for loop stability is 10
cycles, so 2 cycles are in reserve. The exact relation, which the model follows
cycle for cycle, is in Interface, section "Adaptation".

A word with ``adc_valid`` low is dropped. Stages 0 to 5 move only with accepted
words, so the decision state, the checker and the adaptation hold. UI 0 takes
its previous decisions from the held exit state of the last accepted word, and
the pre-cursor term of UI 31 waits for UI 0 of the next accepted word. The
slicers of a word use the thresholds of the adaptation state that its place in
the stream selects, not the newest ones, so a gap changes no decision.

Column groups
~~~~~~~~~~~~~

The word is split into four column groups of 8 UIs, west to east in UI order,
each under its own 48 ADC pins. Each group holds its input register,
speculative slicers, its part of the resolution, its error slicers, the sample
delay line from stage 0 to stage 4, its partial popcounts and its own copy of
the thresholds. The 192-bit word then never crosses the tile. Only the exit
states of the column chain, the partial popcounts and one horizontal threshold
bus run between the groups.

Flop estimate
~~~~~~~~~~~~~

The flop count sets most of the tile's area. The estimate below was made for
``NUM_TAPS`` = 2, and the first synthesis gave 2,788 flops for two taps and
3,462 for three.

.. list-table::
   :header-rows: 1

   * - group
     - flops
   * - input register, speculative decisions, resolution, sample delay line
     - 1,100
   * - error decisions, correlations, accumulators, thresholds in four copies
     - 600
   * - checker, counters and their shadows
     - 1,000
   * - registers, snapshot record, port registers
     - 300
   * - total
     - 3,000

PRBS checker
~~~~~~~~~~~~

The checker synchronizes itself on the received decisions and then compares
them with its free-running reference, so each bit error is counted once. It
refuses an all-zero or all-one load, declares lock only after a whole word
without error, and drops lock when its reference history goes to zero, so that
a dead lane never reads as free of errors. It accepts the inverted sequence and
keeps an inversion bit. The pattern classes are taken from the reference
generator, not from the decisions, because a decision error also flips the
following decision through the DFE feedback. Its rules are in Interface,
section "PRBS checker".

Accepted UIs and checked bits are counted in 56 bits, which wrap after about 24
days at 34 Gb/s. A 48-bit count would wrap after 2.3 hours, short of the 24.5
hours (3e15 bits) that a BER of 1e-15 needs at 95% confidence.

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - work
   * - ``apb_slave``
     - ``apb_clk``
     - APB3 slave with wait states and ``pslverr``
   * - ``apb_bridge``
     - both
     - toggle handshake with address and data held stable and sampled as
       qualified data, reset status of each half synchronized to the other
   * - ``cfg_fanout``
     - ``core_clk``
     - register bus to the eight tiles, one registered stage for each pair of
       tiles, and the registered read-data return
   * - ``err_aggregate``
     - ``core_clk``
     - sum of the eight per-word error counts, 48-bit total, lock summary
   * - ``snap_ctrl``
     - ``core_clk``
     - events, capture commands, staging FIFO, ring-buffer writes into the
       SRAMs
   * - ``mbist``
     - ``core_clk``
     - March C- at speed on all four SRAMs in parallel, failure log, stored
       point, ``mbist_done`` and ``mbist_fail``
   * - ``sram_256x64``
     - ``core_clk``
     - wrapper of ``fakeram_256x64`` with the port mux for BIST, APB reads and
       record writes, and the read-data register beside the macro

The registers, the address map, the snapshot rules and the BIST interface are
in Interface, section "Top".

SRAM port
~~~~~~~~~

The wrapper gives each SRAM port to one requester a cycle. In ``bist`` mode the
BIST owns it. Otherwise an APB read of snapshot memory wins over a record write
in the same cycle, and the displaced write goes out in the next free cycle.
The read data are registered beside each SRAM before any compare or mux,
because an SRAM read followed by the BIST compare takes about 800 ps at SS.
The kit's SRAM model ORs each write into the old word, so the project's own
simulations use a model with plain writes, which also injects stuck-at faults
for the BIST tests.

Snapshot staging
~~~~~~~~~~~~~~~~

A capture is a ``snap_capture`` to all eight tiles. Its records return four
cycles later, one registered stage out through the fan-out, two in the tile
and one back. They are written as two records into each SRAM, which takes two
cycles. An entry of the staging FIFO is therefore held for about six cycles
from the capture to its last write. At the shortest interval of 2 cycles, a
capture is issued every other cycle, so three captures are in flight at once,
and the FIFO has three entries. An entry is reserved when its capture is
issued, so an issued capture is never lost, and the pending bit is set only
when no entry is free.

At interval 2 each SRAM port is busy in every cycle. Every APB read of
snapshot memory then delays one write by a cycle, the FIFO fills, and a later
event is merged into the pending capture and counted in ``SNAP_MERGED``. This
is the power-virus setting. At the reset interval of 1024 cycles, a ring of
256 records holds 128 captures, which is 123 us.

Memory BIST
~~~~~~~~~~~

The memory BIST follows the diagnostic scheme of "Testing Parametric Cores: A
Multi-Layer Test Program to Improve and Automate the EDA-ATE Link" (Sections II
and IV). There, a BIST that gives only go/no-go tells nothing of where a memory
fails, so the BIST is run several times. Each run collects a bounded number of
failures, and the next run is started with new input that moves its focus past
the failures already collected. The number of runs grows with the number of
failing words. Here the tester's role is taken by APB accesses, and the new
input of each run is the stored point, which the BIST keeps itself.

A run applies March C- (10N) with a programmable data background to all four
SRAMs in parallel, one operation per cycle. It takes 2,560 cycles, about 2.4 us.
The elements run upward and downward, so the position of a failure is kept as
a point in execution order (operation count and SRAM number), never as an
address. Failures of several SRAMs in one cycle are logged in SRAM order. When
the eighth entry is logged the run stops and stores that entry's point.

A repeat run, started by APB command without a reset, executes the whole
algorithm again from the start, so that the memory holds what each element
expects, and logs only failures past the stored point. The diagnostic sequence
is:

#. Assert both resets, set ``mbist_mode``, release the resets.
#. Write ``BIST_BG`` and start a new run.
#. Wait for ``mbist_done``. If ``mbist_fail`` is low, the SRAMs pass.
#. Read the log. If the log is full, start a repeat run and go back to step 3.
#. A run that completes without filling the log ends the sequence.

``F`` failing operations are collected in ``floor(F/8) + 1`` runs. The last run
logs fewer than eight entries, none when ``F`` is a multiple of eight. Each run
takes 2.4 us, and reading its 26 status, point and log words over APB takes
about 1.5 us more. The classification of the failures (single cells, rows or
columns) is done off chip from the logged addresses and differences. A fault
that does not repeat from run to run can be logged in one run and missed in the
next, so its count is a lower bound.

Floorplan and clocking
----------------------

Tile outline
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
     - from
   * - scan flops
     - 1,095 um2
     - 3,000 SDFHx1 of 0.365 um2
   * - other cells
     - 1,900 um2
     - 20,000 of about 0.095 um2 (NAND2x1 is 0.0875 um2, XOR2 and full
       adders are larger)
   * - clock gates, tree and hold buffers
     - about 200 um2
     - about 7%
   * - cell area
     - 3,200 um2
     -
   * - core at 62% utilization
     - 5,160 um2
     - 3,200 / 0.62
   * - outline at 1:1.6
     - 57.0 x 91.0 um
     - 1,056 sites of 54 nm by 337 rows of 270 nm

The outline is set from the cell area of the first full synthesis at 62%
utilization and 1:1.6, and is locked at RTL freeze. Utilization stays high
because the eight tiles make up most of the die.

The RTL is frozen. The first full synthesis with three taps gave 17,856 cells
and 2,858 um2 with the scan flops and taps counted, so the tile's core is
53.73 x 86.13 um (1:1.603, 61.8% starting utilization) and its die, with 1.08 um
of margin on every side, is 55.89 x 88.29 um (4,934.5 um2, measured by the
tile's sign-off run in ``runs/signoff.csv``). The top's die is then 530.50 x
147.03 um, with 9.77 um channels between the tiles. Later RTL changes need a
reason from a report, a review or a failing test, named in the commit.

The outline is now a limit of the specification. The locked limits of each
level bound the die area (``die_area_um2``): at most 4,935 um2 for
``lane_tile`` and 78,000 um2 for ``bert_top``, so a layout that grows past the
frozen outline fails sign-off.

Tile placement
~~~~~~~~~~~~~~

The data flow runs south to north. The four column groups stand side by side
from the south edge, each 14.25 um wide under its 48 ADC pins. The column
chain of ``dfe_resolve``, the LMS accumulators and the threshold generation
form a band across the middle, which feeds each group's threshold register
over one horizontal bus. The checker's counters, ``lane_regs`` and the north
pins form the top band.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - pitch on M5
   * - south
     - ``adc_data`` in UI order west to east, ``adc_valid``, ``ctle_code``
     - 197
     - one every six tracks (0.288 um), 13.8 um for the 48 pins of a group
   * - north
     - ``core_clk`` and ``rst_n`` at the centre, register bus, snapshot port,
       error outputs, scan ports
     - 136
     - about one every eight tracks

Tile clock
~~~~~~~~~~

``core_clk`` enters at the north centre. Its buffers are spread over the
columns and not clustered in the slicer band, which is the tile's power hot
spot. The skew inside the tile is at most 80 ps. The registers on port paths
are clocked within 25 ps of the tile's mean arrival at every corner, inside the
port-register window of sign-off (5% of the period or 30 ps in ASAP7).

Top placement
~~~~~~~~~~~~~

The tiles stand in one row, all in orientation R0, with channels that hold no
cells. A south strip holds the port buffers of ``adc_*`` and ``ctle_code``
under each tile. The north strip holds the four SRAMs and the top units between
them, with ``apb_slave`` at the centre. SRAM ``m`` is centred over the channel
between tiles ``2m`` and ``2m+1``. SRAMs 0 and 1 are placed in orientation MY
and SRAMs 2 and 3 in R0, so that their pins face the die centre.

.. list-table::
   :header-rows: 1

   * - item
     - position or size
   * - die
     - 530.50 x 147.03 um
   * - edge margin, west and east
     - 7.344 and 7.614 um
   * - tile ``n``
     - origin at x = 7.344 + 65.664 n um, y = 7.007 um
   * - tile row
     - 8 x 55.89 um and 7 channels of 9.774 um, 515.54 um
   * - south strip
     - rows from y = 1.08 to 6.75 um
   * - north strip
     - rows from y = 96.39 to 145.80 um, above a 1.09 um gap over the tiles
   * - SRAM ``m`` (16.72 x 42 um)
     - centred at x = 67.976 + 131.328 m um, y = 103.68 to 145.68 um
   * - ``apb_slave``
     - region of 40 x 20 um centred at x = 265.25 um, y = 125.95 to 145.95 um

Top clocks
~~~~~~~~~~

``core_clk``, ``apb_clk`` and ``scan_clk`` enter on the north edge. The top's
``core_clk`` tree drives its own registers, the SRAM clock pins and the eight
tile clock pins. The SRAM clock pins hang on the register tree rather than on a
tree of their own, so each SRAM is clocked with the registers around it. The
tree is built so that the mean clock arrival at the tiles' registers lies
within 25 ps of the mean at the top's own registers at every corner. This is
well inside the 100 ps allowed from tile to top, and the flat timing across the
hierarchy measures it.

Tile port budgets
~~~~~~~~~~~~~~~~~

The tile's port budgets are derived from the top's and carry the 25 ps offset
both ways. The top's buffer and wire between a south port and the tile pin are
allowed 40 ps. On the north ports the top's part is 40% of the period, which
holds a flop of ``cfg_fanout`` or of the snapshot controller and at most
70 um of wire.

.. list-table::
   :header-rows: 1

   * - tile ports
     - maximum delay
     - derivation
     - minimum delay
   * - ``adc_data``, ``adc_valid``
     - input 395 ps
     - 330 + 40 + 25
     - input -25 ps
   * - ``ctle_code``
     - output 445 ps
     - 380 + 40 + 25
     - output -25 ps
   * - north inputs
     - input 376 ps
     - 40% of 941
     - input -25 ps
   * - north outputs
     - output 376 ps
     - 40% of 941
     - output -25 ps

The minimum delays cover a tile clocked 25 ps away from the top in either
direction. An input may then arrive 25 ps before the tile's edge, and an output
must hold 25 ps past it. After the setup uncertainty, the tile keeps 518 ps
from the ADC pins to its input registers and 468 ps from its ``ctle_code``
registers to the pins.

Power grid and IR drop
----------------------

Grid
~~~~

The tile's grid has M1 and M2 rails, M5 straps running north to south and M6
straps running east to west, with its supply pins on M6. The top adds M7 straps
north to south, which land on the tiles' M6 pins, and an M8 and M9 mesh fed
from bumps on a 50 um grid. VDD and VSS bumps alternate in a checkerboard over
the whole die. The supply sources of the top's analysis are points on every
M9 strap under each bump pad of 16 um or more, never whole straps.

Bump map
~~~~~~~~

Bump columns stand at x = 20 + 50 k um (k = 0 to 10) and rows at y = 25, 75 and
125 um. The bump in column ``k`` and row ``r`` (0 at the south) is VDD when
``k + r`` is even and VSS otherwise.

.. list-table::
   :header-rows: 1

   * - rail
     - bumps
     - die area per bump
     - nearest bumps of the rail
   * - VDD
     - 17
     - 4,760 um2
     - 71 um on the diagonal
   * - VSS
     - 16
     - 5,060 um2
     - 71 um on the diagonal

Power-virus power
~~~~~~~~~~~~~~~~~

The power virus runs every lane on alternating PRBS7 with uncorrelated noise in
every ADC bit, adaptation at its largest step, every counter active and the
snapshot interval at 2. The loss-of-lock threshold is set to its maximum, so
that the checkers stay locked and every error counter counts. The throughput
figure comes from the accepted-UI counters, not from the checked bits. The
figures below are estimates until the workload's power is measured.

.. list-table::
   :header-rows: 1

   * - part
     - power
   * - one tile
     - 9 mW, 1.7 W/mm2 over its outline
   * - eight tiles
     - 72 mW
   * - four SRAMs
     - 12 mW (3 mW each)
   * - top logic
     - a few mW
   * - die
     - about 90 mW, 130 mA at 0.7 V

IR drop split
~~~~~~~~~~~~~

The static drop may be 3% per rail at 1.25 times the virus power. Static drop
scales with current, so this is 2.4% at the virus power. The drops of the two
levels add, and the limit is split between them.

.. list-table::
   :header-rows: 1

   * - level
     - share at virus power
     - measured from
     - at 0.7 V
   * - tile
     - 0.5%
     - its M6 pins
     - 3.5 mV
   * - top
     - 1.9%
     - the bumps
     - 13.3 mV
   * - sum
     - 2.4%, which is 3% at 1.25 times
     -
     -

Most of the drop lies in the top's M8 and M9 mesh between bumps that are 71 um
apart, while the tile's dense M5 and M6 straps are estimated to need about
0.3%. A tile draws
about 13 mA, so its grid from the M6 pins to the rails must stay below about
0.27 ohm. Over the tiles each VDD bump feeds about 5,000 um2 at 1.7 W/mm2,
about 12 mA, so the mesh from a bump to the M6 pins under it must stay below
about 1.1 ohm. The M8 and M9 straps are sized for this.

A hot spot is cleared with added straps and vias and by spreading clock
buffers, never by lowering utilization or the clock. Every strap added inside
the tile takes M2, M5 and M6 tracks from the slicer thresholds, the popcount
trees and the 192-bit word, so straps are added only where the IR map shows a
hot spot.

Scan
----

Scan uses SDFH flops, which have only a QN output, so the chains invert. The
flops are swapped in after the floorplan and stitched by location after a
first global placement. Clock gates are ICG cells behind a wrapper, with their
test enable on ``scan_en``.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - contents of one chain
     - flops per chain (estimate)
   * - tile
     - 4
     - a quarter of the tile's flops
     - 750
   * - top
     - 16
     - two tile chains and a share of the top's own flops
     - 1,660

The top's own flops are estimated at 2,500, so each top chain holds about 160
of them. A chain of 1,660 flops shifts in 16.6 us at 100 MHz. The APB-domain
flops form a segment in top chain 7, after the tile's two chains and behind a
lockup latch, with a second latch into the chain's share of core flops. Every
tile's chain input therefore stays on its own top port, and functional mode
sees the tiles' inputs exactly as the RTL wires them.
Lockup latches also sit wherever a chain passes from one clock tree to another,
between the top and a tile and between two tiles. No chain ends on the first
stage of a synchronizer, and the reset synchronizers are left out of the
chains.

Capture
~~~~~~~

A capture loads every chain, holds the inputs, lowers ``scan_en`` after the
last shift edge, gives one ``scan_clk`` edge and raises ``scan_en`` again to
unload. The resets are held released and ``mbist_mode`` is 0. The sources
outside the chains behave as follows in the capture cycle.

.. list-table::
   :header-rows: 1

   * - source
     - value at the capture edge
   * - SRAM read data
     - the word read at the last shift edge if the SRAM was enabled there,
       else the word of an earlier read, since its controls come from scan
       flops that change on every shift edge
   * - reset synchronizers
     - 1, since both resets are released and every shift edge clocks a 1 in
   * - the top's reset registers (``core_reset_n``, ``tile_reset_n``)
     - the loaded value, which drives the top's own reset and each tile's
       ``rst_n`` in the capture cycle, and they capture 1 from the
       synchronizers
   * - clock-gate latches
     - the functional enable of the loaded state, latched while ``scan_clk``
       is low with ``scan_en`` already 0
   * - lockup latches
     - no effect, since they lie only on scan paths
   * - primary inputs
     - held by the tester through the cycle, with ``test_mode`` 1, ``scan_en`` 0
       and ``mbist_mode`` 0

No ATPG pattern set, stuck-at coverage figure or at-speed logic test exists
for this design, since it has no on-chip clock control. The capture
simulation in Verification below checks the captured state against the RTL.

Verification
------------

A word-level Python model is written from this specification ahead of the RTL.
It is exact to the bit and to the cycle at the word level, and it writes the
expected vectors that the testbenches read from ``tests/cases/``. Each level has
a self-checking testbench written from this specification and the Interface
manual. The workload run of each level is the power virus and prints the
throughput from the accepted-UI counters.

The project's own scripts cover what the sign-off command does not measure:
scan shift through every chain on the final netlists, a scan capture checked
against the RTL on the final netlists, a four-state simulation
in which no control output is unknown after reset, flat timing across the
hierarchy in every mode at SS and FF with the tile-to-top offset, the BIST run
on the final netlist, utilization, clock skew, the SLVT share, pin sides,
channel widths, macro orientation, routing layers and the bump map.
