Final sign-off at one commit
============================

``make signoff`` ran once on commit 5f79cc9 in a fresh clone with an empty build
folder, on 8 cores of a shared machine, and finished in 47 minutes. It built the
tile from RTL to GDS and its views, signed it off, built the top on those
views, signed it off, and ran the project's own checks, the hand-off
simulations and the views. Every step passed. Both sign-off runs wrote their
figures to ``runs/signoff.csv``. The tile's layout is identical to the one
signed off in commit 0fd28d6 (same DEF), and the top's is the one of
``07_tile_views_extraction.rst``. A first such run at commit ef6ba15 gave the
same layouts, figures and verdicts, except that one more mutant survived at
the top; the test that catches it was added in 5f79cc9.

lane_tile
---------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   macros       the layout holds no macro
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 8 s
    PASS  grid         7 of 7 items passed, 14 s
    PASS  size         2 of 2 items passed, 24 s
    PASS  structure    6 of 6 items passed, 27 s
    PASS  design       14 of 14 items passed, 31 s
    PASS  equiv        5 of 5 items passed, 68 s
    PASS  parasitics   3 of 3 items passed, 76 s
    PASS  corners      11 of 11 items passed, 77 s
    PASS  electrical   13 of 13 items passed, 78 s
    PASS  slack        30 of 30 items passed, 79 s
    PASS  crossings    2 of 2 items passed, 80 s
    PASS  lvs          7 of 7 items passed, 100 s
    PASS  coverage     3 of 3 items passed, 220 s
    PASS  routing      5 of 5 items passed, 279 s
    PASS  power        3 of 3 items passed, 283 s
    PASS  rtl          6 of 6 items passed, 287 s
    PASS  bench        12 of 12 items passed, 314 s
    PASS  exceptions   3 of 3 items passed, 349 s
    PASS  clocks       10 of 10 items passed, 349 s
    PASS  constrained  19 of 19 items passed, 350 s
    PASS  sdc          20 of 20 items passed, 350 s
    PASS  ir           2 of 2 items passed, 363 s
    PASS  gatesim      18 of 18 items passed, 384 s
    PASS  drc          3 of 3 items passed, 392 s
    PASS  mutants      2 of 2 items passed, 447 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lane_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

bert_top
--------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 18 s
    PASS  size         2 of 2 items passed, 24 s
    PASS  structure    7 of 7 items passed, 25 s
    PASS  grid         7 of 7 items passed, 39 s
    PASS  design       14 of 14 items passed, 40 s
    PASS  equiv        6 of 6 items passed, 64 s
    PASS  crossings    12 of 12 items passed, 116 s
    PASS  parasitics   3 of 3 items passed, 129 s
    PASS  electrical   19 of 19 items passed, 129 s
    PASS  slack        63 of 63 items passed, 130 s
    PASS  corners      14 of 14 items passed, 130 s
    PASS  lvs          7 of 7 items passed, 201 s
    PASS  rtl          6 of 6 items passed, 259 s
    PASS  macros       11 of 11 items passed, 441 s
    PASS  coverage     3 of 3 items passed, 504 s
    PASS  power        5 of 5 items passed, 568 s
    PASS  clocks       21 of 21 items passed, 679 s
    PASS  constrained  26 of 26 items passed, 679 s
    PASS  exceptions   3 of 3 items passed, 679 s
    PASS  sdc          31 of 31 items passed, 681 s
    PASS  gatesim      16 of 16 items passed, 683 s
    PASS  ir           2 of 2 items passed, 726 s
    PASS  bench        13 of 13 items passed, 726 s
    PASS  routing      6 of 6 items passed, 735 s
    PASS  drc          3 of 3 items passed, 1397 s
    PASS  mutants      2 of 2 items passed, 1562 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bert_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The mutants checks left one survivor at each level. In the tile it is the
loss-of-lock window sum of a verify word, which is 0 at every entry to verify
and is cleared in hunt before it is read. At the top it is the enable register
of SRAM 0 stuck at 1, which makes the macro read on idle cycles and changes
only its enable pin, since every user samples the read data at the request's
fixed delay. Two earlier survivors are caught now. The PRBS15 arm of the fit,
never taken, loads a word that fits PRBS7 or PRBS31 as a PRBS15 reference and
locks one word early after a handover to PRBS15, which the ``seeded15`` case
shows. The reset term of a resolve clock gate, judged unreachable in
``06_final_signoff.rst``, would let a column keep the last two words before a
reset, and the checker would hunt on them. ``test=lanes`` now sends such a pair
into every column before a reset and reads STATUS two words after it. Both
levels catch 20 of 20 control mutants.

Own checks
----------

``make checks`` ran every check with its inputs present and left none out::

    FORMAL PASS in 42 s
    48 passed, 0 failed (111.6 s)  (settling sweeps, 3 tests on 16 seeds)
    LAYOUT TARGETS PASS (tile: utilization 67.4%, SLVT 10.1%)
    LAYOUT TARGETS PASS (top: SLVT 1.1%, channels 9.77 um, bumps 17 VDD and 16 VSS)
    RESET X PASS: 400 samples of 44 control bits (tile RTL and netlist)
    RESET X PASS: 400 samples of 36 control bits (top RTL and netlists)
    SCAN SHIFT PASS: 4 chains, longest 868 flops, 256 bits checked
    SCAN SHIFT PASS: 16 chains, longest 2107 flops, 2912 bits checked
    FLAT TIMING PASS (setup +39.0 ps at SS, hold +5.9 ps at FF, boundary setup +106.0 ps, boundary hold +29.0 ps)
    TILE MODEL PASS (largest difference +1.00 ps setup, +1.73 ps hold)
    PASS static drop 1.63% (11.39 mV) at 1.25 times the analysed power, worst on VDD in gen_sram[1].u_sram.u_macro

Worst paths
-----------

The tables list the five worst setup and hold paths of each level and mode
over the corners SS, TT and FF, from the sign-off runs' timing reports
(``scripts/checks/worst_paths.py``).

Inside the tile, setup is limited by long carry and compare chains: the LMS
sign counter of tap 0 fed by an error slicer, the 51-bit word count of accepted
UIs (a ripple of AND and OR gates from bit 6 to bit 55), the checker's window
sum and a class counter. All sit within 2 ps of each other at +42.4 to
+44.5 ps, so no single path stands out. Hold at FF is limited by the scan
connections between neighbouring flops (the ``SI`` pins), which the stitching by
location makes short, at +5.9 ps with 8 ps of hold uncertainty on top. In
``shift`` the setup paths are the tile's reset input into the first registers,
with 5.5 ns to spare at 100 MHz, and hold is the same scan connections as in
``func``.

tile, func setup

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ps)
     - corner
   * - ``column[2].u_err_slicer.errors[0]$_SDFF_PP0_``
     - ``u_lms_adapt.count[0][4]$_SDFFE_PP0P_``
     - +42.4
     - SS
   * - ``u_lane_counters.ui_count[6]$_SDFF_PP0_``
     - ``u_lane_counters.ui_count[55]$_SDFF_PP0_``
     - +42.4
     - SS
   * - ``u_prbs_check.reference[25]$_SDFF_PP0_``
     - ``u_prbs_check.window_sum[11]$_SDFFE_PP0P_``
     - +43.6
     - SS
   * - ``u_lane_counters.ui_count[6]$_SDFF_PP0_``
     - ``u_lane_counters.ui_count[54]$_SDFF_PP0_``
     - +43.9
     - SS
   * - ``u_lane_counters.class_count[3][0]$_SDFF_PP0_``
     - ``u_lane_counters.class_count[3][15]$_SDFF_PP0_``
     - +44.5
     - SS

tile, func hold

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ps)
     - corner
   * - ``u_lane_counters.ui_held[7]$_SDFF_PP0_``
     - ``u_lane_counters.error_count[39]$_SDFF_PP0_``
     - +5.9
     - FF
   * - ``u_lane_counters.class_shadow[242]$_SDFF_PP0_``
     - ``u_lane_counters.ui_count[51]$_SDFF_PP0_``
     - +6.2
     - FF
   * - ``u_lms_adapt.count[0][1]$_SDFFE_PP0P_``
     - ``u_lms_adapt.count[0][2]$_SDFFE_PP0P_``
     - +7.8
     - FF
   * - ``u_lane_counters.class_shadow[210]$_SDFF_PP0_``
     - ``u_lane_counters.class_count[4][18]$_SDFF_PP0_``
     - +8.1
     - FF
   * - ``column[1].u_err_slicer.delay_first[5]$_SDFF_PP0_``
     - ``column[0].u_dfe_resolve.decisions[4]$_SDFF_PP0_``
     - +8.2
     - FF

tile, shift setup

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ps)
     - corner
   * - ``rst_n``
     - ``column[0].u_adc_in.samples[1]$_SDFF_PP0_``
     - +5495.4
     - SS
   * - ``rst_n``
     - ``column[0].u_adc_in.samples[27]$_SDFF_PP0_``
     - +5495.5
     - SS
   * - ``rst_n``
     - ``column[0].u_adc_in.samples[31]$_SDFF_PP0_``
     - +5495.7
     - SS
   * - ``rst_n``
     - ``column[0].u_adc_in.samples[26]$_SDFF_PP0_``
     - +5496.5
     - SS
   * - ``rst_n``
     - ``column[0].u_adc_in.samples[32]$_SDFF_PP0_``
     - +5499.1
     - SS

tile, shift hold

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ps)
     - corner
   * - ``u_lane_counters.ui_held[7]$_SDFF_PP0_``
     - ``u_lane_counters.error_count[39]$_SDFF_PP0_``
     - +5.9
     - FF
   * - ``u_lane_counters.class_shadow[242]$_SDFF_PP0_``
     - ``u_lane_counters.ui_count[51]$_SDFF_PP0_``
     - +6.2
     - FF
   * - ``u_lms_adapt.count[0][1]$_SDFFE_PP0P_``
     - ``u_lms_adapt.count[0][2]$_SDFFE_PP0P_``
     - +7.8
     - FF
   * - ``u_lane_counters.class_shadow[210]$_SDFF_PP0_``
     - ``u_lane_counters.class_count[4][18]$_SDFF_PP0_``
     - +8.1
     - FF
   * - ``column[1].u_err_slicer.delay_first[5]$_SDFF_PP0_``
     - ``column[0].u_dfe_resolve.decisions[4]$_SDFF_PP0_``
     - +8.2
     - FF

At the top, setup in ``func`` and ``bist`` is limited by the tiles' ``scan_out``
pins into the lockup latches that join the tiles' chains. These paths are
timed to the latch's opening edge at the top's register tree, which carries
the balancing delay, and have up to 425 ps of time borrowing left beyond the
figure. The first path between flops is the bridge's ``bus_addr`` into the
BIST's read response mux at +114.5 ps. Hold at FF is limited by scan
connections inside the snapshot controller and the BIST (``SI`` pins) and by
the APB write data from the port into the bridge's holding register, which
has a minimum input delay of 0 against the macro's mean clock arrival. In
``shift`` the setup paths are the two reset inputs into their synchronizers,
timed by a maximum delay of one core period.

top, func setup

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ps)
     - corner
   * - ``gen_lane[3].u_lane_tile``
     - ``scan_lockup_7``
     - +108.9
     - SS
   * - ``gen_lane[0].u_lane_tile``
     - ``scan_lockup_0``
     - +112.6
     - SS
   * - ``gen_lane[6].u_lane_tile``
     - ``scan_lockup_14``
     - +114.0
     - SS
   * - ``gen_lane[7].u_lane_tile``
     - ``scan_lockup_16``
     - +114.4
     - SS
   * - ``u_apb_bridge.bus_addr[6]$_DFFE_PP_``
     - ``u_mbist.resp_rdata[3]$_SDFF_PP0_``
     - +114.5
     - SS

top, func hold

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ps)
     - corner
   * - ``u_snap_ctrl.arrival_valid[3]$_SDFF_PP0_``
     - ``u_snap_ctrl.arrival_entry[6]$_DFF_P_``
     - +8.6
     - FF
   * - ``u_snap_ctrl.arrival_entry[6]$_DFF_P_``
     - ``u_snap_ctrl.arrival_entry[1]$_DFF_P_``
     - +9.3
     - FF
   * - ``apb_pwdata[7]``
     - ``u_apb_bridge.hold_wdata[7]$_DFFE_PP_``
     - +11.2
     - FF
   * - ``u_mbist.stage_read[5]$_SDFF_PP0_``
     - ``u_mbist.log_element[16]$_DFFE_PP_``
     - +11.4
     - FF
   * - ``u_mbist.at_point$_DFF_P_``
     - ``u_cfg_fanout.resp_rdata[17]$_SDFF_PP0_``
     - +11.7
     - FF

top, bist setup

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ps)
     - corner
   * - ``gen_lane[3].u_lane_tile``
     - ``scan_lockup_7``
     - +108.9
     - SS
   * - ``gen_lane[0].u_lane_tile``
     - ``scan_lockup_0``
     - +112.6
     - SS
   * - ``gen_lane[6].u_lane_tile``
     - ``scan_lockup_14``
     - +114.0
     - SS
   * - ``gen_lane[7].u_lane_tile``
     - ``scan_lockup_16``
     - +114.4
     - SS
   * - ``u_apb_bridge.bus_addr[6]$_DFFE_PP_``
     - ``u_mbist.resp_rdata[3]$_SDFF_PP0_``
     - +114.5
     - SS

top, bist hold

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ps)
     - corner
   * - ``u_snap_ctrl.arrival_valid[3]$_SDFF_PP0_``
     - ``u_snap_ctrl.arrival_entry[6]$_DFF_P_``
     - +8.6
     - FF
   * - ``u_snap_ctrl.arrival_entry[6]$_DFF_P_``
     - ``u_snap_ctrl.arrival_entry[1]$_DFF_P_``
     - +9.3
     - FF
   * - ``apb_pwdata[7]``
     - ``u_apb_bridge.hold_wdata[7]$_DFFE_PP_``
     - +11.2
     - FF
   * - ``u_mbist.stage_read[5]$_SDFF_PP0_``
     - ``u_mbist.log_element[16]$_DFFE_PP_``
     - +11.4
     - FF
   * - ``u_mbist.at_point$_DFF_P_``
     - ``u_cfg_fanout.resp_rdata[17]$_SDFF_PP0_``
     - +11.7
     - FF

top, shift setup

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ps)
     - corner
   * - ``apb_rst_n``
     - ``u_apb_reset_sync.stage[0]$_DFF_PN0_``
     - +929.7
     - SS
   * - ``apb_rst_n``
     - ``u_apb_reset_sync.stage[1]$_DFF_PN0_``
     - +929.7
     - SS
   * - ``apb_rst_n``
     - ``u_apb_reset_sync.stage[1]$_DFF_PN0_``
     - +932.4
     - TT
   * - ``apb_rst_n``
     - ``u_apb_reset_sync.stage[0]$_DFF_PN0_``
     - +932.5
     - TT
   * - ``core_rst_n``
     - ``u_core_reset_sync.stage[1]$_DFF_PN0_``
     - +932.8
     - SS

top, shift hold

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ps)
     - corner
   * - ``u_snap_ctrl.arrival_valid[3]$_SDFF_PP0_``
     - ``u_snap_ctrl.arrival_entry[6]$_DFF_P_``
     - +8.6
     - FF
   * - ``u_snap_ctrl.arrival_entry[6]$_DFF_P_``
     - ``u_snap_ctrl.arrival_entry[1]$_DFF_P_``
     - +9.3
     - FF
   * - ``u_mbist.stage_read[5]$_SDFF_PP0_``
     - ``u_mbist.log_element[16]$_DFFE_PP_``
     - +11.4
     - FF
   * - ``u_mbist.at_point$_DFF_P_``
     - ``u_cfg_fanout.resp_rdata[17]$_SDFF_PP0_``
     - +11.7
     - FF
   * - ``u_mbist.after_point$_SDFF_PP1_``
     - ``u_err_aggregate.total_upper[0]$_SDFF_PP0_``
     - +12.1
     - FF

Not run in this ``make signoff``: the release bars (``make release``, recorded
in ``10_release.rst``), and ``make formal-faults`` and
``make sim-settling-fault``, which are run by hand.
