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
     - worst and total setup and hold slack of both levels together, and the worst paths through the tile boundary, in ``func``, ``bist`` and ``shift`` at SS and FF, and from release 1.3 in ``capture``, with ``scan_en`` and the domain crossings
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
   * - tile timing model
     - slack of the worst paths across the tile boundary timed with the tile's Liberty view, less their flat slack, in ``func``, ``bist`` and ``shift`` at SS and FF
     - setup at most +25 ps, hold at most +8 ps
     - tile port budgets, clocks
     - ``check-tile-model``
   * - scan shift
     - each chain traced in the final netlist, then a random pattern shifted through it and compared at ``scan_out`` after the chain's length, inverted where the chain inverts
     - every bit, 4 chains in the tile, 16 at the top
     - scan
     - ``check-scan``
   * - scan capture
     - one capture edge on the final netlists, every unloaded bit against one clock edge of the 1.1 RTL from the same state and inputs
     - no differing bit; masked bits only behind an unknown SRAM read
     - scan, capture
     - ``sim-capture-netlist``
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
   * - static drop together
     - the top's drop at each tile plus the tile's own worst drop, and the
       top's own worst point, at 1.25 times virus power
     - at most 3% of the supply
     - static IR drop
     - ``check-ir-combined``
   * - counter proofs
     - carries of the tile's wide and class counters and of the top's error
       total, for every count
     - every proof and cover passes
     - design review R6
     - ``formal``
   * - synchronizer settling
     - the bridge's reset sweeps with synchronizers that settle one cycle late
       at random
     - no failed check on 16 seeds
     - design review C1
     - ``sim-settling``

The flat run reads the final netlist and the parasitics of each level, the
tile's once for each of its eight instances, and then each mode's sign-off
constraints with the clock tree taken as built. Port delays therefore refer to
the register nearest the mean clock arrival, as at sign-off. Because the tiles
are macros at the top's sign-off, that register is chosen among the top's own
registers. A driver whose net has loads but no extracted wires fails the run.

Clock arrivals are taken midway between the early and late arrival of the
rising edge at the clock pin of each register, with the derates of the mode's
constraints. SRAM clock pins are left out, as sign-off leaves them out of its
own skew figure. The tile to top skew and the mean offset compare the tiles with
the top registers below the same clock root as the tiles. In ``shift`` the APB
flops hang on the APB root and meet the tiles' chains only through a lockup
latch, so they are listed but not compared.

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

Each level's inputs are taken from its sign-off run (``TILE_SIGNOFF_RUN``,
``TOP_SIGNOFF_RUN``, by default ``build/signoff/lane_tile`` and
``build/signoff/bert_top``), from its ``layout`` and ``parasitics`` folders.
Until the top's run exists, the top's DEF, netlist and parasitics come from the
end of its flow under ``build/bert_top``. Another input can be given with
``CHECK_TILE_DEF``, ``CHECK_TOP_DEF``, ``CHECK_TILE_NETLIST``,
``CHECK_TOP_NETLIST``, ``CHECK_TILE_SPEF`` and ``CHECK_TOP_SPEF``; a parasitics
folder holds one file a corner (``SS.spef``, ``FF.spef``). For maps that are
compared before and after a fix, ``IR_MAP_RUNS`` selects the runs and
``IR_MAP_SCALE_MV`` gives both maps the same colour scale.

Tile timing model
-----------------

The top's sign-off times each tile as its Liberty view of the corner, which is
written from the tile's layout with the tile's ``func`` constraints less the
driving cells, and does not compare that view with the tile's layout.
``check-tile-model`` compares it with flat timing. In each mode at SS and FF,
a first timer session reads both final netlists and their parasitics as the
flat run does, and selects the 50 worst setup and the 50 worst hold paths into
the tile's input pins and out of its output pins, one path for each start, tile
pin and end as seen from the top. A second session reads the top's netlist and
parasitics with the tile's view of the same corner and the same constraints,
and times the same pairs.

A pin of the view stands for every register behind it, so each pair is formed
as below. The flat path of a pair can therefore end or start at another
register of the tile than the selected path.

.. list-table::
   :header-rows: 1

   * - direction
     - flat path
     - path with the view
   * - into the tile
     - worst path from the top's start through the tile pin to any register
       of the tile
     - from the top's start to the tile pin, checked by the pin's setup or
       hold arc
   * - out of the tile
     - worst path from any register of the tile through the tile pin to the
       top's end
     - from the tile's clock pin through its clock-to-output arc and the tile
       pin to the top's end

The difference is the slack with the view less the flat slack. A positive
difference means that the view is optimistic and can hide a miss at the top.
``table.rpt`` under ``build/checks/tile_model/<mode>_<corner>`` lists every pair
with its start, tile pin, end, both slacks and the difference, followed by the
largest difference of setup and of hold. The check fails when the largest
difference exceeds its bound, when a flat path cannot be paired with a tile pin
or timed with the view, and when a session stops or leaves out a section of its
report.

.. list-table::
   :header-rows: 1

   * - check
     - bound on the difference
   * - setup
     - +25 ps
   * - hold
     - +8 ps

The tile's port budgets carry 25 ps at every port for the tile's registers to
be clocked away from the top's mean arrival (Specification, section "Tile port
budgets"). The view folds the tile's clock latency into its arcs, so an error
in an arc shifts the tile's registers in time as seen from the top, as such an
offset does, and the setup bound is 25 ps. Hold has only the 8 ps of hold
uncertainty as its margin against what the timing does not model
(Specification, section "Clocks"). A view that is more optimistic than that
uses up the whole margin, so the hold bound is 8 ps. The flat run still judges
the real slack of every path, and the bounds only limit how far the view may
differ from it.

The timer keeps a limited number of path objects in one session, so each check
of the flat side runs in a session of its own. ``TILE_MODEL_PATHS`` sets the
number of paths of each check and direction (50), and above about 100 a
session stops and the check fails. ``CHECK_TILE_VIEWS`` selects another folder
of views and ``TILE_MODEL_DIR`` another output folder, which is how a planted
fault is shown to fail.

On the layouts signed off in commit 0fd28d6 the check failed on hold at SS
by +8.13 ps. Those views were written from the parasitics of the router's own
extraction, whose wire capacitance is about 14% above that of the sign-off
extraction that the flat run reads, so their clock-to-output arcs were slower
than the flat paths. The views now read OpenROAD's extraction, which equals
the sign-off extraction, and the largest difference is +1.73 ps
(``runs/07_tile_views_extraction.rst``).

Hand-off simulations
--------------------

``make handoff-sims`` runs the memory BIST and the scan chains through the
routed netlists of both sign-off runs (``layout/final.v`` of
``TILE_SIGNOFF_RUN`` and ``TOP_SIGNOFF_RUN``), in four states with the kit's
cell models and without timing. The top's eight tile instances take the tile's
routed netlist, and the SRAMs take the project's model with stuck-at fault
injection, which is the only fault type that the model offers. There is no
fallback to a netlist of the flow. A missing netlist, a simulator error or a
wrong result fails the target, and the logs are kept under ``build/handoff``.

``sim-bist-netlist`` runs the top bench with ``test=bist`` on the netlist. The
bench plays the BIST cases of the model through APB, compares every
``BIST_STATUS``, ``BIST_POINT`` and log entry with the expected values, and
checks ``mbist_done`` and ``mbist_fail`` against the status at the end of
every run. Because the bench counts its errors and does not stop, the target
passes only on its ``BENCH PASS`` line.

.. list-table::
   :header-rows: 1

   * - case
     - injected faults
     - runs
     - expected result
   * - ``clean``
     - none
     - new, repeat
     - ``mbist_done`` high, ``mbist_fail`` low, empty log
   * - ``two_faults``
     - SRAM 1 address 17 bit 5 stuck at 1, SRAM 2 address 200 bit 63 stuck
       at 0
     - new
     - 5 entries in order of points
   * - ``background``
     - background 0xA5C30F96, SRAM 3 address 255 bits 40 and 3 stuck at 1,
       SRAM 0 address 0 bit 0 stuck at 0
     - new, repeat
     - 7 entries in both runs, no stored point
   * - ``r1_sequence``
     - 11 stuck bits in all four SRAMs
     - new, then 3 repeats
     - 8, 8, 8 and 7 entries, each stored point past the last, 31 failures
       logged once each

``sim-scan-netlist`` traces the chains of each level as ``check-scan`` does and
runs the scan bench twice on each level. The length run shifts the random
pattern of ``check-scan``, fills every chain with zeros and then shifts in a
single one. The cycle in which it reaches ``scan_out`` must equal the traced
length, and no other bit may differ from the fill. The stuck run forces the
output net of one flop in each chain, to 0 in even chains and 1 in odd chains.
The flops are spread evenly from the first flop of chain 0 to the last flop of
the last chain, and they reach into the tiles at the top.

For the stuck run each chain is filled with zeros, the forces are applied, and
the chain is unloaded while ones are shifted in. The forces are then released
and the same is done with the fills swapped. A flop at position ``p`` (1 at
``scan_in``) of a chain of ``L`` flops turns one unload to the stuck level at
unload cycle ``L - p``, and the other stays at its fill level up to cycle ``L``.
The bench infers ``p`` from the first cycle and passes when every chain shows
this pattern and the inferred position equals the forced one.

``sim-capture-netlist`` checks a capture on each level's routed netlist against
one clock edge of the 1.1 RTL. The chains are traced as above, and the trace
also writes the map from each chain position to its flop and the RTL register
bit that the flop's instance name carries (``--map``). At the tile the map is
compared with the stitching's own order file, ``build/lane_tile/scan_order.tcl``.
Each pattern loads a state into every chain, holds values at the data inputs
(``test_mode`` 1, ``mbist_mode`` 0, resets released, the functional clocks
low), lowers ``scan_en`` a quarter period after the last shift edge, gives one
``scan_clk`` edge, raises ``scan_en`` and unloads every chain while the next
pattern loads. The RTL bench deposits the same state into the RTL registers by
hierarchical reference, drives the same inputs, gives one clock edge and writes
every register. ``scripts/checks/scan_capture.py`` compares each unloaded bit
with the RTL's, inverted where the chain inverts.

The patterns come from 8,192 random candidates a level. Half of them load each
register whole as zeros, ones, a small value, a sparse or a dense word, so that
address decodes and comparisons with constants are reached. The RTL bench
screens every candidate and keeps the first 128 and each later one that gives
some register bit a value it has not captured before. Only the kept patterns
run on the netlist. Sources outside the chains are treated as the
specification's section "Capture" gives them. The SRAM read data at the
capture edge is taken from the netlist run and forced on the RTL's SRAM
outputs, and a bit whose cone holds an unknown SRAM output is masked and
counted. The reset synchronizers must read 1 at every capture edge. The run
fails on a mismatch, on an unknown bit in the netlist where the RTL is known,
on an unknown in the RTL with no SRAM behind it, on a short or unreadable file,
and when no bit is compared. It prints the masked bits by cause and each flop
that captured one value only, with the cause found in its cone.
``sim-capture-fault`` runs the tile's patterns on a copy of the tile netlist
with one gate output inverted on a capture path, and passes only when that run
fails with mismatches.

``HANDOFF_TILE_NETLIST`` and ``HANDOFF_TOP_NETLIST`` select other netlists.
``HANDOFF_TILE_CHAINS`` and ``HANDOFF_TOP_CHAINS`` give another table of chain
lengths to compare against, and ``HANDOFF_BIST_ROOT`` another folder that
holds ``tests/cases/bist``, which is how a planted fault is shown to fail.

Synchronizer settling
---------------------

All other builds of the top bench use the ideal synchronizer cell. ``make
sim-settling`` builds it with a model of the synchronizer cell
(``tb/models/sync_cell_settling.sv``) in place of ``rtl/lib/sync_cell.sv`` and
runs ``test=reset_core``, ``test=reset_apb`` and ``test=reset_both`` with 16
seeds (``SETTLING_SEEDS``). At each change of its input the model takes the new
value into its first stage at the first clock edge or, drawn at random from
the seed, one edge later, which is the cycle that a metastable first stage can
cost. All four synchronizers of the bridge are replaced: the request and
acknowledge toggles of three stages and the two reset status crossings of two.

Each of the three tests ends with a sweep that asserts its resets, each at its
minimum length, in every core cycle of one write and of one read from the setup
phase to the end of the transfer (88 offsets). The next access starts in the
first APB cycle after the release, or after the swept access where that ends
later. Every offset runs once with an even and once with an odd number of
completed accesses since the last reset, so that the reset finds both handshake
toggles in either state. The writes go to ``CTLE_CODE`` of lane 3, because
``ctle_code`` shows every write that takes effect, also one that a core reset
clears a few cycles later. The sweep fails on:

- a write that completes normally and never shows at ``ctle_code`` (lost), or
  shows twice (repeated), or shows after the release,
- a read that completes normally with data other than its register's, or with
  ``apb_pslverr`` and data other than 0,
- an access after the release that ends with ``apb_pslverr`` where the core
  domain was not reset, or a write after the release that does not show
  exactly once after a normal end and never after ``apb_pslverr``.

The APB reset alone leaves the tiles running, so its sweep turns on CTLE
adaptation with a threshold of 1 and feeds lane 3 constant samples. The code
then climbs by one step a word, and a repeated write lands on a code that has
moved and shows as a second arrival. A write repeated onto a code that stands
still leaves no trace at the pins.

The settling runs are built with ``SYNC_SETTLING`` defined, which lets a write
that the core carried out before ``core_rst_n`` fell complete normally up to 5
APB cycles after the falling edge, as Interface, section "Resets" allows. The
bench with the ideal cell keeps the bound of 4 cycles.

``make sim-settling-fault`` runs the same tests on four seeds with a scratch
copy of the bridge under ``build/settling/fault``, in which both toggles have
two stages, as many as the reset status. It passes only when a run fails with
a lost or repeated write or a read of another access's data.

.. list-table::
   :header-rows: 1

   * - target
     - runs
     - result
     - time
   * - ``sim-settling``
     - 48 (3 tests, seeds 1 to 16)
     - pass
     - 86 to 115 s
   * - ``sim-settling-fault``
     - 12 (3 tests, seeds 1 to 4)
     - fault seen in 8 runs: after a core reset, writes lost and reads that
       return the previous read's data (every seed), after an APB reset,
       repeated writes (every seed). Both resets together hold both halves in
       reset, and no run failed there.
     - 21 s

With ideal synchronizers the same faulty bridge passes all three tests (seeds
1 and 2), so the fault shows only through the settling model. The R7 sweep of
``test=reset_core`` also ran under the model and found writes that the core
domain had carried out before the reset completing normally more than 4 APB
cycles after ``core_rst_n`` fell (44.4 ns in the case traced), past the bound
that the bench then allowed. Interface, section "Resets", now gives 5 cycles,
and the bench checks that.

Counter proofs
--------------

The accepted-UI counter first carries past bit 31 after 2^27 words, and the
error counts later still. No simulation reaches that, so the carries of the
tile's counters and of the top's error total are proved formally.
``make formal`` runs one proof on ``lane_counters`` and one on
``err_aggregate`` with SymbiYosys. Each proof instantiates the unchanged RTL in
a property wrapper under ``tb/formal``, beside a reference model that counts in
plain wide arithmetic, and asserts in every cycle that the unit's counts and
outputs equal the reference.

The solver starts from any state in which the unit's counts equal the
reference. That set holds the state after reset and every state reached later.
k-induction then shows that no cycle can break the equality, so the proof holds
for every count and every carry, the wraps included, and is not limited to a
depth. Both proofs use the SMT engine with Z3. Yices is not used, because the
installed version can pass a false property on wide sums.

.. list-table::
   :header-rows: 1

   * - unit
     - property, in every cycle
   * - ``lane_counters``
     - ``ui_count`` and ``checked``, held as word counts in bits ``[55:5]``,
       equal 32 times the accepted and the locked words, modulo 2^56
   * - ``lane_counters``
     - ``errors`` equals the sum of ``word_errors`` over accepted words, modulo
       2^48
   * - ``lane_counters``
     - each class counter equals its error bits, or all ones from 2^32 - 1 on
   * - ``lane_counters``
     - a capture copies all eleven counts to the shadows in one cycle, with
       the counts before a clear of the same cycle
   * - ``lane_counters``
     - after a clear every counter is 0, also when a word finished in the
       clear's cycle
   * - ``err_aggregate``
     - the adder tree gives the sum of the eight ``err_count`` three cycles
       later
   * - ``err_aggregate``
     - the total, with the carry still pending into the upper part, equals the
       sum of the words modulo 2^48
   * - ``err_aggregate``
     - the response to ``ERR_TOTAL_LO`` is bits ``[31:0]`` of that total, and
       ``ERR_TOTAL_HI`` then returns bits ``[47:32]`` of the same total
   * - ``err_aggregate``
     - ``LOCK_SUMMARY`` returns ``err_locked`` of two cycles before, and every
       other access returns 0
   * - ``err_aggregate``
     - after an ``ERR_CMD`` clear the total is 0, also when a word was added in
       the clear's cycle

The counters and shadows of the tile sit behind clock gates. The proof clocks
the unit with a core clock that changes at every solver step, and models the
kit's ICG cell by its function, a latch that is open while the clock is low and
an AND gate. The kit's own model is built from user-defined primitives, which
the formal front end cannot read. ``scan_enable`` is held low, because a shift
opens every gate. The inputs of both units come from free registers on the core
clock. At the top this allows an access in every cycle, which includes every
sequence that the bridge issues. The unit decodes word addresses of the global
page, 0x08 to 0x0A for the registers at 0x0020 to 0x0028.

Each proof also has a cover task, which must reach every case below from its
start state. It shows that the assumptions leave these cases open, so a proof
cannot pass by excluding them.

- carries past bit 31 of ``ui_count``, ``checked`` and ``errors``
- the wrap of ``ui_count`` and ``errors``
- the saturation of a class counter
- a capture and a clear in one cycle, and a clear with a word
- a read of ``ERR_TOTAL_LO`` while the carry is pending, also where the carry
  changes bit 32, and a read of ``ERR_TOTAL_HI`` right after that low read
- the carry into bit 32 of the total, and the wrap of the total

``make formal`` passes only when every task ends with the status PASS. UNKNOWN,
which a failed induction gives, a time-out, an error and a missing status fail
the target. Each task has a limit of 300 s, and ``FORMAL_WALL`` (600 s) ends a
run that hangs.

``make formal-faults`` applies each sed script under ``tests/cases/formal`` to
a copy of its unit under ``build/formal/faults``, runs the same proof on the
copy, and passes only when the proof ends with FAIL. A script that leaves the
unit unchanged fails the target. Every fault below gave a counterexample at
the first clock edge.

.. list-table::
   :header-rows: 1

   * - fault
     - failed assertion
   * - ``errors`` counter 32 bits wide
     - ``errors`` against the reference
   * - ``checked`` counter ending at bit 31
     - ``checked`` against the reference
   * - clear does not open the counters' clock gate
     - a counter against the reference
   * - class counters wrap instead of saturating
     - class counter against the reference
   * - upper part read without the pending carry
     - latched high word and read data
   * - high word latched without the pending carry
     - latched high word
   * - clear keeps the pending carry
     - total against the reference

.. list-table::
   :header-rows: 1

   * - task
     - result
     - time
   * - ``lane_counters``, prove, depth 4 steps (2 cycles)
     - PASS, base case and induction
     - 22 s
   * - ``lane_counters``, cover
     - PASS, 8 cases
     - 1 s
   * - ``err_aggregate``, prove, depth 3 cycles
     - PASS, base case and induction
     - 2 s
   * - ``err_aggregate``, cover
     - PASS, 6 cases
     - 1 s
   * - ``make formal-faults``
     - PASS, 7 of 7 faults caught
     - 10 s

``make formal`` took 25 s on a machine shared with other runs, with at most two
solver processes at a time. The proofs leave out ``snap_errors`` and
``err_count`` of ``lane_counters``, the shift mode, and the other units of both
levels. ``make checks`` and the CI run ``make formal``; ``make formal-faults``
is run by hand.

Static drop together
--------------------

``check-ir-combined`` reads the voltage tables of both sign-off runs
(``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``), the top's routed DEF for
the tiles' placements and the tile's abstract for its size. For each tile and
rail it adds the top's drop at the tile's node to the tile's own worst drop,
scales the sum by ``IR_COMBINED_SCALE`` (1.25), and judges it against 3% of
the supply, which it takes as the highest voltage of the top's VDD table
rounded up to 10 mV. The top's own worst point is judged the same way. A
missing table, column or tile node fails the check. It was seen to fail with
a limit of 1% (``--limit-pct 1.0``) and with the top's ``ir`` folder missing.

Equivalence of the routed tile
------------------------------

CI proves the placed, scan-stitched netlist (``7_legalize.v``) equal to the
RTL. ``make tile-equiv-routed`` does the same for the routed netlist that is
signed off (``build/lane_tile/12_finish.v``). The sign-off command's ``rtl``
check of release 1.0 left 87 of its 10,504 compare points to 20,000 random
cycles, because its own solver did not decide them. This target proves them
with the equivalence checker.

.. list-table::
   :header-rows: 1

   * - registers left undecided by the ``rtl`` check
     - bits
   * - ``u_lms_adapt.count``
     - 25
   * - ``u_prbs_check.class_counts``
     - 34
   * - ``u_prbs_check.window_sum``
     - 13
   * - ``u_prbs_check.window_count``
     - 8
   * - ``u_prbs_check.error_count``
     - 5
   * - ``u_prbs_check.state``
     - 2

The reference is written from the file list with ``scan_out`` removed, and
``scan_en`` is held at 0. The netlist is copied without ``scan_out`` and
without the fill, tap and decap cells, which have no logic and no connected
pin (19,842 instances in release 1.0). The checker is then told to refuse
any other cell that it has no model for, so no cell is dropped unseen. Clock
tree buffers, hold buffers and the clock gates are read as logic. The tile
has no lockup latches.

Two proofs run on the same inputs, and each must end with a proof of
equivalence. A difference, a refused input, a time-out (``EQUIVALENCE_WALL``,
1800 s) or no answer fails the target.

.. list-table::
   :header-rows: 1

   * - proof
     - registers
     - pulses on clocks and resets
   * - whole tile
     - compared through the outputs, so that a register may be moved or
       merged
     - checked, as in the placed-netlist proof
   * - register by register
     - each register of the RTL paired with one flop, whose next state must
       equal the RTL's (a flop may hold the complement)
     - not checked, because in this mode the rule flags the data of the flop
       that registers ``port_reset``

The variables below select the inputs. A file list whose sources lie beside
it in a copied tree, but which names them from the checkout (as
``build/eco/src/rtl/lane_tile.f`` does), is refused, because it would read the
frozen RTL. The hints are the stage files of the netlist's synthesis. They
only guide the search and are not trusted, so a wrong set can slow a proof
but not pass it.

.. list-table::
   :header-rows: 1

   * - variable
     - default
   * - ``TILE_EQUIV_ROUTED_NETLIST``
     - ``build/lane_tile/12_finish.v``
   * - ``TILE_EQUIV_ROUTED_FILELIST``
     - ``rtl/lane_tile.f``
   * - ``TILE_EQUIV_ROUTED_HINTS``
     - ``build/lane_tile/synth/stages``, empty for none
   * - ``TILE_EQUIV_ROUTED_DIR``
     - ``build/lane_tile/equiv_routed``
   * - ``TILE_EQUIV_ROUTED_REPORT``
     - ``build/lane_tile/reports/equiv_routed.rpt``
   * - ``TILE_EQUIV_ROUTED_AFTER``
     - ``build/lane_tile/12_finish.odb``, the target that writes the netlist

Another netlist gets a target of its own from the macro
``netlist_equivalence`` in ``mk/equiv.mk``, with the same variables under
another prefix. The call must come after the macro in that file, because
``mk/eco.mk`` is read before it.

``make tile-equiv-fault`` copies the routed netlist with the next state of
``u_lms_adapt.count[2][3]`` inverted (``EQUIV_FAULT_REGISTER``) and passes
only when both proofs report a difference.

``make signoff`` runs ``make tile-equiv-routed`` and ``make tile-equiv-fault``
after the views of both releases. In the ``make signoff`` of commit eadce4b
(``runs/12_release_1_1_signoff.rst``) the routed 1.0 netlist was proved equal
to the 1.0 RTL by both proofs (22.1 s and 114.2 s), with all 163 points
compared, and both proofs found the inverted bit (51.2 s and 79.8 s); the
1.1 netlist was proved equal to the patched RTL by ``make eco-equiv`` (49.3 s
and 48.7 s). Other jobs ran on the machine at the same time.

The runs below were made on the release 1.0 layout, with 8 threads. The
times are those of each proof, and the sum is close to the target's time.
Other jobs ran on the machine at the same time, and a repeat of the first run
took 8.5 and 76.5 s.

.. list-table::
   :header-rows: 1

   * - netlist
     - RTL
     - hints
     - result
     - whole tile
     - register by register
   * - ``12_finish.v``
     - 1.0
     - 1.0
     - equivalent
     - 6.2 s
     - 56.2 s
   * - ``12_finish.v``
     - 1.0
     - none
     - equivalent
     - 16.5 s
     - 29.3 s
   * - sign-off ``layout/final.v``
     - 1.0
     - 1.0
     - equivalent
     - 6.5 s
     - 55.0 s
   * - ECO ``final.v``, first netlist of the ECO stage
     - ECO
     - ECO
     - equivalent
     - 17.5 s
     - 69.7 s
   * - ECO ``final.v``
     - ECO
     - none
     - equivalent
     - 29.9 s
     - 35.2 s
   * - ECO ``final.v``
     - ECO
     - 1.0
     - equivalent
     - 97.2 s
     - 67.3 s
   * - ``12_finish.v``, ``u_lms_adapt.count[2][3]`` inverted
     - 1.0
     - 1.0
     - difference in both, the flop named among the suspects
     - 25.5 s
     - 46.5 s
   * - ``12_finish.v``
     - ECO
     - none
     - difference in both, ``code_min`` and ``code_max`` without a partner
     - 11.8 s
     - 15.9 s
   * - ``12_finish.v``
     - ``build/eco/src/rtl/lane_tile.f``
     - 1.0
     - refused before the proofs
     - none
     - none

Every proof of 1.0 compared all 88 outputs and paired all 3,497 storage
elements of both designs (3,472 flops and the latches of 25 clock gates), with
no point left open, cut or skipped. The ECO netlist has 3,505. The report of
the checker gives these counts but no list of registers by name, so the
points above were also planted as faults, one at a time, as
``tile-equiv-fault`` does, without hints and with 4 threads. Bit 5 of the
LMS counters, which sign-off did prove, was added. Every faulty netlist failed
the target. A fault that took no answer is one that the checker neither
proved nor showed at the ports within its search, and it fails as a difference
does.

.. list-table::
   :header-rows: 1

   * - register
     - faults
     - difference, whole tile
     - difference, register by register
     - no answer
     - time of a fault
   * - ``u_lms_adapt.count`` bits 0 to 4
     - 25
     - 25
     - 25
     - none
     - 23 to 47 s
   * - ``u_lms_adapt.count`` bit 5
     - 5
     - 5
     - 5
     - none
     - 23 to 40 s
   * - ``u_prbs_check.class_counts``
     - 34
     - 34
     - 32
     - 2 register by register (bits 42 and 46)
     - 25 to 86 s
   * - ``u_prbs_check.error_count``
     - 5
     - 5
     - 5
     - none
     - 21 to 22 s
   * - ``u_prbs_check.state``
     - 2
     - 2
     - 2
     - none
     - 24 s
   * - ``u_prbs_check.window_count``
     - 6 of 8 (bits 0 to 5)
     - none
     - none
     - 6 in both
     - 438 to 504 s
   * - ``u_prbs_check.window_sum``
     - 2 of 13 (bits 0 and 12)
     - 1 (bit 12)
     - none
     - bit 0 in both, bit 12 register by register
     - 263 to 496 s

The runs of the window registers took about eight minutes each, so
``window_count`` bits 6 and 7 and ``window_sum`` bits 1 to 11 were not run.
These faults were not shown as a difference, but the proofs of the netlists
above, which the checker completed, include those registers.

The ECO netlist mixes gates of the 1.0 synthesis with the cones of the ECO
synthesis, and proved equivalent with either set of hints and without any. It
was fastest without hints, so hints can be left out for a netlist that was
edited after synthesis.

Checks of release 1.1
---------------------

``make eco-checks`` runs ``make checks`` on the 1.1 tile and the top that
holds it, with the inputs of the two 1.1 sign-off runs
(``build/signoff/lane_tile_eco`` and ``build/signoff/bert_top_eco``), the
1.1 tile's views and abstract, and the file lists of the patched RTL in
``designs/lane_tile_eco.json`` and ``designs/bert_top_eco.json``. Its results go
to ``build/checks_eco``. ``make eco-handoff-sims`` runs the memory BIST and scan
simulations on the 1.1 netlists into ``build/handoff_eco``. The counter proofs
and the settling sweeps read only RTL that the change leaves alone (the
counters, the aggregation and the APB bridge), so they are left out at 1.1
(``CHECK_RTL_STEPS`` empty), and ``make checks`` says so.

The top keeps the routing that it made against the 1.0 abstract, while the
wires that the change order adds follow the tile's own routing, so the 1.1
abstract differs from 1.0's in its obstructions. ``make eco-clearance`` reads
the 1.0 and 1.1 tile GDS and the 1.1 top GDS, takes every shape on M1 to M9 and
V1 to V8 that the 1.1 tile has and the 1.0 tile has not, places it at each of
the eight tile instances, and fails where it comes closer than the layer's
minimum spacing to a shape of the top's own (the top's cells and vias, not the
tiles'). Where the top's shape and the tile's shape both touch one pin of the
tile, they belong to that pin's net, and the spot is counted apart as a pin
contact, which the top's sign-off ``lvs`` decides. ``make eco-clearance-fault``
draws one of the top's M6 shapes over the first tile into the 1.1 tile and
passes only when the check fails.

Checks of release 1.2
---------------------

``make vt-checks`` runs ``make checks`` on the 1.2 tile and the top that holds
it, with the inputs of the two 1.2 sign-off runs (``build/signoff/lane_tile_vt``
and ``build/signoff/bert_top_vt``), the 1.2 tile's views and abstract, and the
file lists of the 1.1 RTL, into ``build/checks_vt``; ``make vt-handoff-sims``
runs the memory BIST and scan simulations on the 1.2 netlists into
``build/handoff_vt``. The counter proofs and the settling sweeps are left out,
as at 1.1, because release 1.2 changes no RTL. Three checks belong to the
change itself, and each is seen to fail on a planted input:

.. list-table::
   :header-rows: 1

   * - check
     - passes when
     - planted input that must fail
   * - ``scripts/flow/vt_pairs.py``, in each session of ``make vt``
     - every pair of masters swapped raises the threshold and has the same
       size, class, site, origin, foreign offset, symmetry, pins (direction,
       use, shapes, vias) and obstructions, threshold implants aside
     - ``make vt-pairs-fault``: the first pin shape of a master in use
       moved by one site
   * - ``scripts/flow/metal_compare.py`` (``reports/metal.rpt``)
     - the 1.2 abstracts and SPEF equal 1.1's but for the implant
       obstructions, the SPEF date line and the cell names of its pin entries
     - the 1.1 carved abstract against the 1.0 abstract, whose obstructions
       the change order altered
   * - ``scripts/checks/leakage_compare.py`` (``make vt-leakage``)
     - at SS (0.63 V, 100 C) the tile's own cells leak at least 30% less than
       in 1.1 and the top's own cells less than in 1.1
     - release 1.1 against itself

The leakage at SS comes from ``scripts/checks/leakage.tcl``: one timer session
a database with the SS Liberty of every flavour, the views' parasitics and the
``func`` constraints, whose ``report_power`` groups give the sequential,
combinational and clock cells (the tiles and SRAMs at the top are macros and
left out).

Checks of release 1.3
---------------------

``make scan-checks`` runs ``make checks`` on the inputs of the two 1.3
sign-off runs (``build/signoff/lane_tile_scan`` and
``build/signoff/bert_top_scan``), which hold the 1.2 layouts, into
``build/checks_scan``, with flat timing in ``capture`` as well as ``func``,
``bist`` and ``shift``. In ``capture`` the flat run also reports the worst
setup and hold from ``scan_en`` to every scan flop and clock-gate test
enable of both levels, and the worst paths from the top's registers on the
``apb_clk`` tree to those on the ``core_clk`` tree and back, found by tracing
each register's clock pin through buffers, inverters and clock gates to its
root mux. The tile-model check stays in the modes of 1.2, because the tile's
views carry no arc on ``scan_en`` (``runs/15_release_1_3.rst``).
``make scan-handoff-sims`` runs the BIST, scan shift and scan capture
simulations and the planted capture fault on the 1.3 netlists into
``build/handoff_scan``.

Checks of release 1.4
---------------------

``make fix-checks`` runs ``make checks`` on the inputs of the two 1.4
sign-off runs (``build/signoff/lane_tile_fix`` and
``build/signoff/bert_top_fix``) into ``build/checks_fix``, with flat timing
in the four modes as for release 1.3, and the tile's clearance check of
release 1.1 on the 1.4 tile against the 1.4 top (``make fix-clearance``, and
``make fix-clearance-fault`` with one of the top's shapes drawn into the tile,
which must fail). ``make fix-handoff-sims`` runs the BIST, scan shift and scan
capture simulations and the planted capture fault on the 1.4 netlists into
``build/handoff_fix``, with the mended RTL as the capture reference.
``make fix-equiv`` proves the routed 1.4 tile netlist equal to the mended RTL
with every compare point, as ``make vt-equiv`` does for release 1.2.

Results
-------

The table gives each check of ``make checks`` and ``make handoff-sims`` in the
``make signoff`` of commit 5f79cc9 (``runs/08_final_signoff.rst``). Every check
ran on the sign-off outputs of both levels (``layout``, ``parasitics`` and
``ir`` of each run), and the top's netlist was linked with the tile's.

.. list-table::
   :header-rows: 1

   * - check
     - level
     - result
     - input
   * - layout targets
     - tile
     - pass: utilization 67.4%, SLVT 10.1%, 333 pins on their edges, 21,326 routed nets within M1 to M6, supply pins on M6
     - routed DEF
   * - layout targets
     - top
     - pass: SLVT 1.1%, channels 9.77 um and empty, SRAMs placed as planned, 1,703 pins on their edges, 21,813 routed nets within M1 to M7, bumps at 50 um in a checkerboard
     - routed DEF, bump map
   * - reset state
     - tile
     - pass on RTL and netlist, 44 control bits for 400 cycles
     - RTL, final netlist
   * - reset state
     - top
     - pass on RTL and netlist, 36 control bits for 400 cycles
     - RTL, final netlists
   * - scan shift
     - tile
     - pass: 4 chains of 868 flops
     - final netlist
   * - scan shift
     - top
     - pass: 16 chains of 1,981 to 2,107 flops, each through two tile chains, with one lockup latch (two in chain 7, which carries the APB segment)
     - final netlists
   * - flat slack
     - both
     - pass in ``func``, ``bist`` and ``shift`` at SS and FF: worst setup +39.0 ps (SS), worst hold +5.9 ps (FF); across the tile boundary +106.0 ps setup (SS) and +22.8 ps hold (FF, ``shift``)
     - final netlists and parasitics
   * - clock skew
     - both
     - pass: 24.4 ps in a tile, 35.6 ps tile to top (SS); 14.1 and 23.8 ps at FF
     - as flat slack
   * - clock offset
     - both
     - pass: the tiles' mean arrivals lie between -2.3 and +8.7 ps (SS) and +0.5 and +8.4 ps (FF) from the top's mean
     - as flat slack
   * - tile timing model
     - both
     - pass: largest difference +1.00 ps for setup and +1.73 ps for hold (SS), +0.82 and +1.36 ps (FF), in every mode, 100 pairs of each check
     - tile views, as flat slack
   * - static drop together
     - both
     - pass: 1.42% in the tiles (tile 4, VDD) and 1.63% at SRAM 1 (VDD) at 1.25 times virus power
     - IR results, routed DEF, tile abstract
   * - IR maps
     - tile
     - drawn: worst static drop 1.54 mV on VDD and 1.39 mV on VSS
     - IR results
   * - IR maps
     - top
     - drawn: worst static drop 9.11 mV on VDD and 8.66 mV on VSS, from the bumps
     - IR results
   * - counter proofs
     - both
     - pass: both units proved by k-induction, every cover reached
     - RTL
   * - synchronizer settling
     - top
     - pass: 48 runs (3 tests on 16 seeds)
     - RTL
   * - memory BIST
     - top
     - pass: 4 cases, 10 runs, every status, point and log word as expected, the pins checked at every end
     - final netlists
   * - scan length and stuck flops
     - both
     - pass: 4 and 16 chains at their traced length, every forced flop found at its position
     - final netlists

``make formal-faults`` (7 of 7 planted faults caught) and
``make sim-settling-fault`` (lost and repeated writes with two-stage toggles)
are run by hand and were not part of that run.

