Design review
=============

The design was checked before implementation against worked cases of its
function, limits, mode changes and budgets. Each row gives a case that failed
in the design as first drawn, the change made, and the run that shows the fix.
Severity S marks a fault that loses data, hangs or misses a target, and M one
that gives a wrong figure or a small loss of margin. Test runs are named as the
testbenches name them, with the tile's runs marked "tile" and the top's "top".

.. list-table::
   :header-rows: 1
   :widths: 5 30 5 35 25

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With seven log entries filled, SRAMs 0 and 3 fail at the same address in
       one cycle, so one failure is never logged. In a downward element, a
       stop point kept as an address makes a repeat run log the same failures
       again and never reach lower addresses.
     - S
     - Failures of one cycle are logged in SRAM order. The stored point is the
       operation count of the algorithm and the SRAM number.
     - top ``test=bist``: seven earlier faults and two in one cycle, then
       repeat runs until every injected fault is logged exactly once, in both
       address orders
   * - R2
     - A dead lane (ADC idle, all decisions 0) loads a zero reference, matches
       every word and reports no errors.
     - S
     - All-zero and all-one loads are refused, lock needs one whole word
       without error, and a zero reference history drops lock.
     - tile ``test=dead``, and a load that contains a bit error adds no burst of
       errors (tile ``test=checker``)
   * - R3
     - With the data pair swapped, the loaded reference disagrees on 64 of
       every 127 bits and the lane keeps losing lock.
     - S
     - The checker accepts the inverted sequence and shows an inversion bit.
     - tile ``test=checker``: inverted PRBS7, PRBS15 and PRBS31 each lock,
       count injected errors exactly and set the bit
   * - R4
     - After a decision error at UI i-1, the DFE feedback also flips UI i, so a
       class built from decisions reads 001 where 011 was sent.
     - M
     - Pattern classes are taken from the reference generator.
     - tile ``test=checker``: injected errors after known patterns land in
       the right class counters
   * - R5
     - With noise in the sign bit the virus workload loses lock, and a
       throughput figure from checked bits falls below 32 per cycle.
     - M
     - The figure comes from the accepted-UI counter, and the workload sets
       the loss-of-lock threshold to its maximum.
     - tile and top ``test=workload``: 32 UI per cycle per lane (256 at the
       top), with every error counter moving
   * - R6
     - A 48-bit checked-bit counter wraps after 2.3 hours, before a
       measurement down to a BER of 1e-15 ends (24.5 hours).
     - M
     - Accepted UIs and checked bits are counted in 56 bits.
     - tile ``test=regs``: both halves of each wide counter read through the
       shadow capture. The carry past bit 31 needs 2^27 words, more than
       the testbench runs, and is not simulated. It is proved by the counter
       proofs (``make formal``) for the tile's wide and class counters and the
       top's 48-bit total, with each proof seen to fail on planted faults
       (``make formal-faults``).
   * - R7
     - After a write, ``core_rst_n`` alone clears the core half's toggle state
       while the APB half still holds its request, so the old write is
       replayed after reset and the next acknowledge is taken for the wrong
       access. The APB reset alone is the mirror case.
     - S
     - Each half is held in reset by its own reset or the other half's
       synchronized status and ignores the toggles meanwhile. The windows
       around a reset are specified.
     - top ``test=reset_core``, ``test=reset_apb``, ``test=reset_both``: each
       reset alone in every cycle of a bridge transfer, an access in the first
       cycle after each reset, resets at their minimum length from a random
       start
   * - R8
     - During reset the valid pipeline is 0, the clock gate passes no edge,
       and registers behind it (``ctle_code``) keep an unknown value.
     - S
     - The clock-gate wrapper passes the clock while its domain's reset is
       asserted.
     - four-state reset simulation, on the RTL and the netlist, and tile
       ``test=reset``
   * - R9
     - Lane 0 finds PRBS31 in cycle t and lanes 3 and 5 in cycle t+1. The
       second event arrives while the staging register drains and is lost.
     - S
     - A pending bit starts the next capture. Only an event that finds it
       already set is merged and counted.
     - top ``test=snapshot``: pattern changes in several lanes one, two and
       three cycles apart, with and without a colliding APB read, every change
       shown in a record
   * - R10
     - A repeat BIST run that is started through a reset finds its stored
       point cleared, so it logs the same first failures again.
     - S
     - Runs and repeat runs are started by APB command in ``bist`` mode,
       without a reset.
     - top ``test=bist`` (repeat runs without reset), top ``test=modes``
       (``mbist_mode`` changed only under reset)
   * - R11
     - Case analysis of ``scan_en`` = 1 ties the test pin of each clock gate,
       the timer then passes no edge, and the layout flow leaves shift paths
       behind the gates without hold repair while sign-off times them.
     - S
     - The flow's constraints leave ``scan_en`` free. Only the sign-off
       ``shift`` mode sets it.
     - signoff slack in ``shift`` mode, hold at SS and FF, and the scan
       shift simulation on the final netlist
   * - R12
     - Across an ``adc_valid`` gap, UI 0 takes stale previous decisions and
       the pre-cursor term of UI 31 uses a dropped word.
     - M
     - UI 0 uses the held exit state, UI 31 waits for the next accepted word,
       and the model follows the same rule.
     - tile ``test=gaps``: random gaps give the decisions, taps and counts of
       the same stream without gaps
   * - R13
     - 16 scan ports and 32 tile chains leave no chain for the APB-domain
       flops.
     - M
     - The APB flops form a segment of one chain, behind a lockup latch. It
       follows the tile's chains, so that the tiles' chain inputs stay on
       their ports.
     - scan shift simulation through every chain
   * - R14
     - At 9 mW per tile (about 2 W/mm2) and bumps of one rail 71 um apart, the
       top's mesh drops near 2.9% at virus power against a share of 1.6%,
       while the tile needs about 0.3%.
     - S
     - The split is 0.5% in the tile and 1.9% at the top at virus power (3% in
       all at 1.25 times). M8 and M9 are sized for the bump spacing, and the
       sources are points under the bump pads.
     - signoff ir at both levels on the virus workload, with IR maps before
       and after the fixes
   * - R15
     - With the tile clocked 85 ps after the top's mean, 1,544 ADC bits fail
       hold by 60 to 75 ps at the top.
     - S
     - The top's tree holds the tiles' mean arrival within 25 ps of the top's,
       and the tile budgets carry 25 ps both ways.
     - flat timing script in every mode at SS and FF, with the offset
       reported
   * - R16
     - An 80 ps spread between the tile's south and north port registers puts
       one group 47 ps from the mean, outside sign-off's port-register window.
     - M
     - The tile's port registers are clocked within 25 ps of its mean.
     - signoff clocks on ``lane_tile``
   * - R17
     - The tile's area was estimated with logic cells smaller than the
       smallest allowed gate.
     - M
     - The estimate is 3,200 um2, about 57 x 91 um, and the die about 540 x
       150 um. The outline is set from the first synthesis and locked at RTL
       freeze.
     - cell area of the first full synthesis, kept in the run records, and the
       utilization check on the placed tile
   * - C1
     - A reset of one domain alone makes a false request or a false
       completion when the handshake toggle and the reset status cross through
       separate synchronizers and the toggle arrives first.
     - S
     - Each toggle passes one more synchronizer stage than the reset status,
       and the toggles are ignored after a status change.
     - top ``test=reset_core``, ``test=reset_apb``, ``test=reset_both``: each
       reset alone and both together at their minimum length, in every core
       cycle of a write and of a read, with an access in the first APB cycle
       after the release. ``make sim-settling`` runs them with synchronizers
       that settle one cycle late at random (16 seeds), and
       ``make sim-settling-fault`` shows that toggles of two stages fail them.
       The settling runs first failed the R7 bound of 4 APB cycles for a
       normal completion after ``core_rst_n`` falls: a late core status lets
       an access carried out before the edge complete in the fifth cycle.
       No write was lost or repeated. Interface, section "Resets", now gives
       5 cycles, which the settling runs check, and the bench with ideal
       synchronizers still checks 4.
   * - C2
     - One staging register cannot sustain a capture every two cycles, and an
       APB read then lets a record be overwritten before it is written.
     - S
     - A staging FIFO of three entries. An entry is reserved when its capture
       is issued, and the pending bit is set only when no entry is free.
     - top ``test=snapshot`` with colliding APB reads, and top
       ``test=workload`` at interval 2
   * - E1
     - The first text of the release 1.1 change was worked against the
       interface manual alone (window edges, a write in the cycle of a step,
       ``code_min`` above ``code_max``, reset in mid-adaptation, scan and
       clock of the new register). It said that the code moves only inside
       the window, which an outside code contradicts, did not give the first
       word that uses a new window, said that the tile behaves as 1.0 at reset
       although 0x03 now reads 0x0000_0F00, and did not say where the new
       flops are scanned and clocked.
     - M
     - The stepping rules are stated for codes outside the window and for an
       empty window, with examples, and the first word that uses a
       ``CTLE_LIMIT`` write is given. The specification names 0x03 as the one
       difference at reset. The integration notes place the new flops in a
       scan chain and on a leaf of the ``core_clk`` tree. Interface,
       "Adaptation", gives the reset values of ``PA`` and ``IC``, that a
       ``CTLE_CODE`` write leaves them, and that they and the code hold with
       ``ADAPT_CTRL[4]`` at 0. No case turns CTLE adaptation off between words.
     - tile ``test=ctle_window`` (window edges with ``PA`` and ``IC``
       cleared, codes outside the window, ``code_min`` above ``code_max``),
       ``test=ctle_timing`` (a write in the cycle of a step and of a word),
       ``test=ctle_limit`` (reset in mid-adaptation, read-back); top
       ``test=ctle_window`` and ``test=ctle_reset``; scan and clock of the
       new flops in the sign-off ``clocks`` check and ``make eco-checks``
       (Verification of release 1.1; Integration notes, section "Release
       1.1")
   * - E2
     - The first version of the release 1.2 threshold recovery was worked
       against the specification and the change alone, with a cell on a
       setup path at SS and a hold path at FF, a clock mux built from a
       gate, the tile's outputs at the top's boundary, shift-mode hold
       through swapped flops, and pairs of masters that differ. The
       functional session swapped the ``scan_en`` buffer tree, which every
       sign-off mode holds constant, without timing it: under the tile's
       flow constraints its worst path fell from +79.9 to -57.2 ps. The
       pair check did not compare origin, foreign offset, symmetry or pin
       vias, and passed a pair that lowers the threshold. The stated reason
       for swapping flops gave 0.03 fF where ``SDFHx4``'s clock pin differs
       by 0.06 fF, and the views were said to stay those of 1.1 although
       they move by up to 0.7 ps. The first draft also let the top's
       ``AO22`` clock mux swap, since it looked for clock pins by a property
       that the mux output does not carry.
     - M
     - A cell that no path of a session times waits for a session that
       times it, and the last session reads the flow's constraints, which
       time ``scan_en`` (against a floor of 42 ps in the tile). The pair
       check compares every placement field and pin via and refuses a
       lowering pair. Clock-network cells are found by walking every clock
       from its source to the register clock pins. The integration notes
       give the 0.06 fF and the 0.7 ps. Still open from that review: no rule
       keeps synchronizer flops at their flavour (all are RVT, so none
       changed); the restore passes look at 1,000 paths, one an
       endpoint; a later session does not time the modes before it again,
       which sign-off does.
     - the cases, worked on the first trial: a swapped inverter at +42.06 ps
       setup (SS) and +29.68 ps hold (FF) through it; 243 clock-network
       cells in the tile and 430 at the top with none changed, both
       ``AO22x2`` clock muxes kept; clock arrival at swapped flops within
       0.44 ps; boundary margins of at least +101 ps setup and +43 ps hold;
       shift-mode hold into swapped flops at +8.72 ps (1.1: +8.19 ps);
       ``vt_pairs.py`` failing on ``INVx1`` against ``INVx2`` and on a
       moved pin. Then ``make vt`` (the flow session of each level),
       ``make vt-pairs-fault``, and sign-off of ``lane_tile_vt`` and
       ``bert_top_vt`` (``runs/13_release_1_2.rst``)

No fault was found in the DFE word boundary and the LMS signs, the 8-cycle
adaptation loop, the record layout, the number of SRAMs and their mapping, the
pin counts per edge, the hardest paths at 941 ps, the reset lengths, the scan
shift time, or the memory that sign-off needs at either level.
